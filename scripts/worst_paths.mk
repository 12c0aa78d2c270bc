# Worst setup and hold paths of the bank, the top and the flat assembly, placed on the floorplan

.PHONY: worst-paths worst-paths-bad

PATHS_FOLDER ?= build/worst_paths
PATHS_BANK_NETLIST ?= build/layout/hailstone_bank/final.v
PATHS_BANK_SPEF ?= build/layout/hailstone_bank/final.spef
PATHS_BANK_DEF ?= build/layout/hailstone_bank/final.def
PATHS_BANK_SLOW_VIEW ?= build/views/hailstone_bank/hailstone_bank_slow.lib
PATHS_BANK_FAST_VIEW ?= build/views/hailstone_bank/hailstone_bank_fast.lib
PATHS_TOP_NETLIST ?= build/layout/hailstone_ct/final.v
PATHS_TOP_SPEF ?= build/layout/hailstone_ct/final.spef
PATHS_TOP_DEF ?= build/layout/hailstone_ct/final.def
PATHS_BANK_SDC ?= constraints/hailstone_bank_func.sdc
PATHS_TOP_SDC ?= constraints/hailstone_ct_func.sdc
PATHS_FLAT_SDC ?= constraints/hailstone_ct_func.sdc constraints/hailstone_bank_memory.sdc

# Layouts can be rebuilt while the timer runs, so every session reads copies, which are replaced only
# when every source is readable and none changed while it was copied. Copies of a level's netlist,
# extraction and DEF dated more than five minutes apart were caught in the middle of a rebuild. The list of
# inputs records where each copy came from, its date and hash, and the commit.
PATHS_INPUTS := $(PATHS_FOLDER)/inputs
PATHS_SOURCES := $(PATHS_BANK_NETLIST):bank.v $(PATHS_BANK_SPEF):bank.spef $(PATHS_BANK_DEF):bank.def \
  $(PATHS_BANK_SLOW_VIEW):bank_slow.lib $(PATHS_BANK_FAST_VIEW):bank_fast.lib \
  $(PATHS_TOP_NETLIST):top.v $(PATHS_TOP_SPEF):top.spef $(PATHS_TOP_DEF):top.def

PATHS_COPIES = $(foreach pair,$(PATHS_SOURCES),$(PATHS_INPUTS)/$(lastword $(subst :, ,$(pair))))
PATHS_CONSTRAINTS = $(sort $(PATHS_BANK_SDC) $(PATHS_TOP_SDC) $(PATHS_FLAT_SDC) $(wildcard constraints/*.sdc))

$(PATHS_INPUTS)/inputs.sha: FORCE
	@status=0; for pair in $(PATHS_SOURCES); do \
	  source=$${pair%:*}; \
	  if [ ! -r $$source ] || [ ! -s $$source ]; then \
	    echo "FAIL worst paths: cannot read $$source"; status=1; \
	  fi; \
	done; exit $$status
	@rm -rf $(@D)/staging
	@mkdir -p $(@D)/staging
	@for pair in $(PATHS_SOURCES); do \
	  source=$${pair%:*}; copy=$(@D)/staging/$${pair##*:}; \
	  cp -p $$source $$copy; \
	  cmp -s $$source $$copy || { echo "FAIL worst paths: $$source changed while it was copied"; exit 1; }; \
	done
	@for level in bank top; do \
	  dates=$$(cd $(@D)/staging && stat -c %Y $$level.v $$level.spef $$level.def | sort -n); \
	  if [ $$(( $$(echo "$$dates" | tail -1) - $$(echo "$$dates" | head -1) )) -gt 300 ]; then \
	    echo "FAIL worst paths: the $$level's netlist, extraction and DEF come from different builds"; exit 1; \
	  fi; \
	done
	@for pair in $(PATHS_SOURCES); do \
	  copy=$${pair##*:}; \
	  cmp -s $(@D)/staging/$$copy $(@D)/$$copy || mv $(@D)/staging/$$copy $(@D)/$$copy; \
	done; rm -rf $(@D)/staging
	@{ echo "copies checked $$(date -u '+%Y-%m-%d %H:%M') at commit $$(git rev-parse --short HEAD)," \
	  "$$(git status --porcelain --untracked-files=no | wc -l) tracked files changed"; \
	  for pair in $(PATHS_SOURCES); do \
	    source=$${pair%:*}; copy=$(@D)/$${pair##*:}; \
	    echo "$$(basename $$copy) $$source $$(date -u -r $$copy '+%Y-%m-%d %H:%M')" \
	      "$$(sha256sum < $$copy | cut -c1-16)"; \
	  done; } > $(@D)/inputs.txt
	$(call stamp,$(PATHS_COPIES) scripts/worst_paths.tcl $(PATHS_CONSTRAINTS),$(STA))

# One timer session per level and corner: setup at the slow corner, hold at the fast one
PATHS_ENVIRONMENT = PLATFORM_DIR=$(PLATFORM_DIR) OUTPUT=$(PATHS_FOLDER) \
  BANK_NETLIST=$(PATHS_INPUTS)/bank.v BANK_SPEF=$(PATHS_INPUTS)/bank.spef BANK_DEF=$(PATHS_INPUTS)/bank.def \
  TOP_NETLIST=$(PATHS_INPUTS)/top.v TOP_SPEF=$(PATHS_INPUTS)/top.spef TOP_DEF=$(PATHS_INPUTS)/top.def
PATHS_TIMER = $(STA) -no_splash -exit scripts/worst_paths.tcl
PATHS_REPORTS := $(foreach level,bank top flat,$(foreach check,setup hold,\
  $(PATHS_FOLDER)/$(level)_$(check).txt))

worst-paths: $(PATHS_REPORTS)
	@status=0; for report in $^; do \
	  echo "== $$(basename $$report .txt)"; \
	  sed -n '/^rank/,/^PASS\|^FAIL/p' $$report; \
	  grep -q "^FAIL" $$report && tail -1 $$report; \
	  grep -q "^PASS worst paths" $$report || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL worst paths: a session failed"; fi; exit $$status

# A report is kept whether the session passes or fails; the summary above gives the verdict.
$(PATHS_REPORTS): $(PATHS_FOLDER)/%.txt: $(PATHS_INPUTS)/inputs.sha
	@mkdir -p $(@D)
	$(PATHS_ENVIRONMENT) LEVEL=$(word 1,$(subst _, ,$*)) CHECK=$(word 2,$(subst _, ,$*)) \
	  BANK_VIEW=$(PATHS_INPUTS)/bank_$(if $(findstring setup,$*),slow,fast).lib \
	  SDC="$(PATHS_$(if $(findstring bank_,$*),BANK,$(if $(findstring top_,$*),TOP,FLAT))_SDC)" \
	  $(PATHS_TIMER) > $@.new 2>&1 || true
	@mv $@.new $@
	@grep "^PASS\|^FAIL" $@

# The script must fail on a bank DEF cut off before its components, and on constraints without a clock,
# which leave no path to report.
PATHS_BAD := $(PATHS_FOLDER)/bad

worst-paths-bad: $(PATHS_INPUTS)/inputs.sha
	@mkdir -p $(PATHS_BAD)
	sed '/^COMPONENTS/,$$d' $(PATHS_INPUTS)/bank.def > $(PATHS_BAD)/cut.def
	echo "set_load 10 [all_outputs]" > $(PATHS_BAD)/no_clock.sdc
	$(PATHS_ENVIRONMENT) OUTPUT=$(PATHS_BAD) BANK_DEF=$(PATHS_BAD)/cut.def LEVEL=bank CHECK=setup \
	  SDC="$(PATHS_BANK_SDC)" $(PATHS_TIMER) > $(PATHS_BAD)/cut.txt 2>&1; echo "exit $$?" >> $(PATHS_BAD)/cut.txt
	$(PATHS_ENVIRONMENT) OUTPUT=$(PATHS_BAD) LEVEL=bank CHECK=setup SDC=$(PATHS_BAD)/no_clock.sdc \
	  $(PATHS_TIMER) > $(PATHS_BAD)/no_clock.txt 2>&1; echo "exit $$?" >> $(PATHS_BAD)/no_clock.txt
	@for run in cut no_clock; do \
	  echo "$$run: $$(grep -h '^FAIL' $(PATHS_BAD)/$$run.txt) ($$(tail -1 $(PATHS_BAD)/$$run.txt))"; \
	done
	@if grep -q "^FAIL" $(PATHS_BAD)/cut.txt && grep -q "^exit [1-9]" $(PATHS_BAD)/cut.txt \
	  && grep -q "^FAIL.*no setup path" $(PATHS_BAD)/no_clock.txt \
	  && grep -q "^exit [1-9]" $(PATHS_BAD)/no_clock.txt; then \
	  echo "PASS worst paths on bad inputs: both failed as they must"; \
	else \
	  echo "FAIL worst paths on bad inputs: a bad input was not caught"; false; \
	fi
