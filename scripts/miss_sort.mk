# Failing setup end points of the bank, the top and the flat assembly, each sorted by cause

.PHONY: miss-sort miss-sort-bad

MISS_SORT_FOLDER ?= build/miss_sort
MISS_SORT_BANK_NETLIST ?= build/layout/hailstone_bank/final.v
MISS_SORT_BANK_SPEF ?= build/layout/hailstone_bank/final.spef
MISS_SORT_BANK_VIEW ?= build/views/hailstone_bank/hailstone_bank_slow.lib
MISS_SORT_TOP_NETLIST ?= build/layout/hailstone_ct/final.v
MISS_SORT_TOP_SPEF ?= build/layout/hailstone_ct/final.spef
MISS_SORT_BANK_SDC ?= constraints/hailstone_bank_func.sdc
MISS_SORT_TOP_SDC ?= constraints/hailstone_ct_func.sdc
MISS_SORT_FLAT_SDC ?= constraints/hailstone_ct_func.sdc constraints/hailstone_bank_memory.sdc
MISS_SORT_LEVELS ?= bank top flat

# At most this many end points of a level are described and sorted, worst first.
MISS_SORT_LIMIT ?= 400

# Sorting rules. A gated launch counts as late when its clock comes more than MISS_SORT_LATE_PS after the
# mean late arrival of the ungated registers, and a path counts as wire when net delay is more than
# MISS_SORT_WIRE_SHARE of its data path.
MISS_SORT_LATE_PS ?= 10
MISS_SORT_WIRE_SHARE ?= 0.15

# Layouts can be rebuilt while the timer runs, so every session reads copies. An extraction older than its
# netlist was caught in the middle of a rebuild. The list of inputs gives each copy's source, date and
# hash, and the commit.
MISS_SORT_INPUTS := $(MISS_SORT_FOLDER)/inputs
MISS_SORT_SOURCES := $(MISS_SORT_BANK_NETLIST):bank.v $(MISS_SORT_BANK_SPEF):bank.spef \
  $(MISS_SORT_BANK_VIEW):bank_slow.lib $(MISS_SORT_TOP_NETLIST):top.v $(MISS_SORT_TOP_SPEF):top.spef

$(MISS_SORT_INPUTS)/inputs.sha: FORCE
	@status=0; for pair in $(MISS_SORT_SOURCES); do \
	  source=$${pair%:*}; \
	  if [ ! -r $$source ] || [ ! -s $$source ]; then echo "FAIL miss sort: cannot read $$source"; status=1; fi; \
	done; exit $$status
	@if [ $(MISS_SORT_BANK_SPEF) -ot $(MISS_SORT_BANK_NETLIST) ] || [ $(MISS_SORT_TOP_SPEF) -ot $(MISS_SORT_TOP_NETLIST) ]; then \
	  echo "FAIL miss sort: an extraction is older than its netlist"; exit 1; \
	fi
	@rm -rf $(@D)/staging
	@mkdir -p $(@D)/staging
	@for pair in $(MISS_SORT_SOURCES); do \
	  source=$${pair%:*}; copy=$(@D)/staging/$${pair##*:}; \
	  cp -p $$source $$copy; \
	  cmp -s $$source $$copy || { echo "FAIL miss sort: $$source changed while it was copied"; exit 1; }; \
	done
	@for pair in $(MISS_SORT_SOURCES); do \
	  copy=$${pair##*:}; \
	  cmp -s $(@D)/staging/$$copy $(@D)/$$copy || mv $(@D)/staging/$$copy $(@D)/$$copy; \
	done; rm -rf $(@D)/staging
	@{ echo "copies checked $$(date -u '+%Y-%m-%d %H:%M') at commit $$(git rev-parse --short HEAD)," \
	  "$$(git status --porcelain --untracked-files=no | wc -l) tracked files changed, CORE_PERIOD=$(CORE_PERIOD)"; \
	  for pair in $(MISS_SORT_SOURCES); do \
	    source=$${pair%:*}; copy=$(@D)/$${pair##*:}; \
	    echo "$$(basename $$copy) $$source $$(date -u -r $$copy '+%Y-%m-%d %H:%M') $$(sha256sum < $$copy | cut -c1-16)"; \
	  done; } > $(@D)/inputs.txt
	$(call stamp,$(foreach pair,$(MISS_SORT_SOURCES),$(@D)/$(lastword $(subst :, ,$(pair)))) scripts/miss_sort.tcl \
	  $(sort $(MISS_SORT_BANK_SDC) $(MISS_SORT_TOP_SDC) $(MISS_SORT_FLAT_SDC) $(wildcard constraints/*.sdc)),\
	  $(STA) CORE_PERIOD=$(CORE_PERIOD) $(MISS_SORT_LIMIT) $(MISS_SORT_LATE_PS) $(MISS_SORT_WIRE_SHARE))

# One timer session a level
MISS_SORT_ENVIRONMENT = PLATFORM_DIR=$(PLATFORM_DIR) CORE_PERIOD=$(CORE_PERIOD) LIMIT=$(MISS_SORT_LIMIT) \
  LATE_LIMIT=$(MISS_SORT_LATE_PS) WIRE_LIMIT=$(MISS_SORT_WIRE_SHARE) \
  BANK_NETLIST=$(MISS_SORT_INPUTS)/bank.v BANK_SPEF=$(MISS_SORT_INPUTS)/bank.spef \
  BANK_VIEW=$(MISS_SORT_INPUTS)/bank_slow.lib TOP_NETLIST=$(MISS_SORT_INPUTS)/top.v TOP_SPEF=$(MISS_SORT_INPUTS)/top.spef
MISS_SORT_TIMER = $(STA) -no_splash -exit scripts/miss_sort.tcl
MISS_SORT_REPORTS := $(foreach level,$(MISS_SORT_LEVELS),$(MISS_SORT_FOLDER)/$(level).txt)

miss-sort: $(MISS_SORT_REPORTS)
	@status=0; for report in $^; do \
	  echo "== $$(basename $$report .txt)"; \
	  grep -v "^read \|^Warning" $$report | sed -n '/^core_clk registers/,$$p'; \
	  grep -q "^PASS miss sort" $$report || { tail -1 $$report; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL miss sort: a session failed"; fi; exit $$status

# A report is kept whether the session passes or fails; the summary above gives the verdict.
$(MISS_SORT_REPORTS): $(MISS_SORT_FOLDER)/%.txt: $(MISS_SORT_INPUTS)/inputs.sha
	@mkdir -p $(@D)
	$(MISS_SORT_ENVIRONMENT) OUTPUT=$(@D) LEVEL=$* SDC="$(MISS_SORT_$(shell echo $* | tr a-z A-Z)_SDC)" \
	  $(MISS_SORT_TIMER) > $@.new 2>&1 || true
	@mv $@.new $@
	@grep "^PASS\|^FAIL" $@

# The sort must fail on a bank extraction with every tenth net taken out, which leaves those nets without
# parasitics, and on constraints without a clock, which leave nothing timed.
MISS_SORT_BAD := $(MISS_SORT_FOLDER)/bad

miss-sort-bad: $(MISS_SORT_INPUTS)/inputs.sha
	@mkdir -p $(MISS_SORT_BAD)
	awk '/^\*D_NET/ { count++; skip = count % 10 == 0 } \
	  skip && /^\*END/ { skip = 0; next } !skip' $(MISS_SORT_INPUTS)/bank.spef > $(MISS_SORT_BAD)/cut.spef
	echo "set_load 10 [all_outputs]" > $(MISS_SORT_BAD)/no_clock.sdc
	$(MISS_SORT_ENVIRONMENT) OUTPUT=$(MISS_SORT_BAD) BANK_SPEF=$(MISS_SORT_BAD)/cut.spef LEVEL=bank \
	  SDC="$(MISS_SORT_BANK_SDC)" $(MISS_SORT_TIMER) > $(MISS_SORT_BAD)/cut.txt 2>&1; echo "exit $$?" >> $(MISS_SORT_BAD)/cut.txt
	$(MISS_SORT_ENVIRONMENT) OUTPUT=$(MISS_SORT_BAD) LEVEL=bank SDC=$(MISS_SORT_BAD)/no_clock.sdc \
	  $(MISS_SORT_TIMER) > $(MISS_SORT_BAD)/no_clock.txt 2>&1; echo "exit $$?" >> $(MISS_SORT_BAD)/no_clock.txt
	@for run in cut no_clock; do \
	  echo "$$run: $$(grep -h '^FAIL' $(MISS_SORT_BAD)/$$run.txt) ($$(tail -1 $(MISS_SORT_BAD)/$$run.txt))"; \
	done
	@if grep -q "^FAIL.*without parasitics" $(MISS_SORT_BAD)/cut.txt && grep -q "^exit [1-9]" $(MISS_SORT_BAD)/cut.txt \
	  && grep -q "^FAIL.*no core_clk" $(MISS_SORT_BAD)/no_clock.txt \
	  && grep -q "^exit [1-9]" $(MISS_SORT_BAD)/no_clock.txt; then \
	  echo "PASS miss sort on bad inputs: both failed as they must"; \
	else \
	  echo "FAIL miss sort on bad inputs: a bad input was not caught"; false; \
	fi
