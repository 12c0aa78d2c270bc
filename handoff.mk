# Hand-off views, and the sign-off of every level from the RTL to GDS

.PHONY: views check-package check-package-bad check-package-together-bad check-sdc-plain check-sdc-plain-bad signoff signoff-summary

HANDOFF := build/handoff
PIN_PLAN := doc/pin_plan.rst

# Constraints that read without the sign-off helper. The helper's reference registers are chosen on each
# level's final layout with both corners loaded and written out, every project file that the constraints
# source is inlined, and the text is then timed in a fresh session against the project's own.
HANDOFF_SDC := $(foreach level,hailstone_ct hailstone_bank,$(foreach mode,func shift,$(HANDOFF_WORK)/$(level)_$(mode).sdc))
HANDOFF_BANK_INPUTS = $(BANK_LAYOUT)/final.v $(BANK_LAYOUT)/final.spef
HANDOFF_SDC_ENV = PLATFORM_DIR=$(PLATFORM_DIR) BANK_NETLIST=$(BANK_LAYOUT)/final.v BANK_SPEF=$(BANK_LAYOUT)/final.spef \
  TOP_NETLIST=$(TOP_LAYOUT)/final.v TOP_SPEF=$(TOP_LAYOUT)/final.spef BANK_VIEWS=$(BANK_VIEWS) CORE_PERIOD=$(GRADE_PERIOD)
HANDOFF_BANK_VIEWS = $(foreach corner,slow fast,$(BANK_VIEWS)/hailstone_bank_$(corner).lib)
HANDOFF_SDC_STA = $(STA) -threads $(THREADS) -no_splash -exit scripts/handoff_sdc.tcl
# The proof runs in a mount namespace of its own, with an empty file system over the helper's folder.
WITHOUT_HELPER = unshare --mount --propagation private sh -c 'mount -t tmpfs none /opt/signoff && exec "$$@"' sh

$(HANDOFF_WORK)/hailstone_bank_%.sha: $(BANK_LAYOUT)/6_final.odb FORCE
	$(call stamp,$(HANDOFF_BANK_INPUTS) $(LAYOUT_CONSTRAINTS) scripts/handoff_sdc.tcl,$(STA) $(PLATFORM_DIR) CORE_PERIOD=$(GRADE_PERIOD))

$(HANDOFF_WORK)/hailstone_ct_%.sha: $(TOP_LAYOUT)/6_final.odb $(HANDOFF_BANK_VIEWS) FORCE
	$(call stamp,$(HANDOFF_BANK_VIEWS) $(TOP_LAYOUT)/final.v $(TOP_LAYOUT)/final.spef $(LAYOUT_CONSTRAINTS) scripts/handoff_sdc.tcl,$(STA) $(PLATFORM_DIR) CORE_PERIOD=$(GRADE_PERIOD))

$(HANDOFF_WORK)/%.sdc: $(HANDOFF_WORK)/%.sha
	name=$*; LEVEL=$${name%_*} MODE=$${name##*_} OUT=$@.new RECORD=$(@D)/$*.record $(HANDOFF_SDC_ENV) \
	  $(HANDOFF_SDC_STA) > $(@D)/$*.log 2>&1 || { grep -v "^Warning" $(@D)/$*.log | tail -20; false; }
	@grep "^at_mean_arrival\|^hailstone" $(@D)/$*.log
	name=$*; LEVEL=$${name%_*} MODE=$${name##*_} WRITTEN=$@.new RECORD=$(@D)/$*.record $(HANDOFF_SDC_ENV) \
	  $(WITHOUT_HELPER) $(HANDOFF_SDC_STA) > $(@D)/$*.proof 2>&1; status=$$?; grep "^PASS\|^FAIL" $(@D)/$*.proof; \
	  [ $$status -eq 0 ] && grep -q "^PASS .* read alone" $(@D)/$*.proof
	@mv $@.new $@

# Spare list of each level, from its final layout and checked against the spare stage's record
SPARE_LIST = PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_RUN) scripts/spare_list.tcl
HANDOFF_SPARES := $(HANDOFF_WORK)/hailstone_ct_spares.txt $(HANDOFF_WORK)/hailstone_bank_spares.txt

$(HANDOFF_WORK)/hailstone_bank_spares.txt: $(BANK_LAYOUT)/6_final.odb $(BANK_LAYOUT)/spares.txt scripts/spare_list.tcl
	@mkdir -p $(@D)
	DB=$< RECORD=$(BANK_LAYOUT)/spares.txt OUT=$@.new $(SPARE_LIST) > $(@D)/hailstone_bank_spares.log 2>&1 \
	  || { grep "^FAIL\|^Error" $(@D)/hailstone_bank_spares.log; false; }
	@mv $@.new $@

$(HANDOFF_WORK)/hailstone_ct_spares.txt: $(TOP_LAYOUT)/6_final.odb $(TOP_LAYOUT)/spares.txt $(BANK_VIEWS)/hailstone_bank.lef \
  scripts/spare_list.tcl
	@mkdir -p $(@D)
	DB=$< RECORD=$(TOP_LAYOUT)/spares.txt BANK_LEF=$(BANK_VIEWS)/hailstone_bank.lef OUT=$@.new $(SPARE_LIST) \
	  > $(@D)/hailstone_ct_spares.log 2>&1 || { grep "^FAIL\|^Error" $(@D)/hailstone_ct_spares.log; false; }
	@mv $@.new $@

# The written constraints hold only SDC commands, so that any timer reads them alike in a session of one
# corner or several. The check must fail on two copies of the top's: one with release 1.2's session test put
# back, and one that reads the grade's period from the environment again.
SDC_PLAIN_BAD := build/checks/sdc_plain_bad

check-sdc-plain: grade-constraints
	tclsh scripts/sdc_plain.tcl $(call grade_sdc,1000) $(call grade_sdc,1100) constraints/hailstone_bank_memory.sdc

check-sdc-plain-bad: $(HANDOFF_WORK)/hailstone_ct_func.sdc
	@mkdir -p $(SDC_PLAIN_BAD)
	{ cat $<; printf 'if {[llength [sta::scenes]] > 1} {\n  delete_clock [get_clocks core_clk_early]\n}\n'; } \
	  > $(SDC_PLAIN_BAD)/hailstone_ct_func.sdc
	sed 's/^set core_period [0-9]*$$/set core_period $$::env(CORE_PERIOD)/' $< > $(SDC_PLAIN_BAD)/hailstone_ct_func_env.sdc
	@if cmp -s $< $(SDC_PLAIN_BAD)/hailstone_ct_func_env.sdc; then echo "no period line to put the environment into"; false; fi
	@status=0; for entry in hailstone_ct_func:"sta::scenes" hailstone_ct_func_env:environment; do \
	  copy=$${entry%%:*}; wanted=$${entry#*:}; \
	  if tclsh scripts/sdc_plain.tcl $(SDC_PLAIN_BAD)/$$copy.sdc > $(SDC_PLAIN_BAD)/$$copy.txt; then \
	    echo "the check passed $$copy.sdc"; status=1; \
	  elif grep -q "$$wanted" $(SDC_PLAIN_BAD)/$$copy.txt; then echo "$$copy.sdc:"; sed 's/^/  /' $(SDC_PLAIN_BAD)/$$copy.txt; \
	  else echo "$$copy.sdc failed without naming $$wanted"; status=1; fi; \
	done; exit $$status

# Every file of a package with its sha256 and size, and the commit and worktree that it was built from
define manifest
@commit=$$(git rev-parse HEAD) && changes=$$(git status --porcelain) && \
{ echo "# Hailstone-CT hand-off package"; \
  echo "commit $$commit"; \
  if [ -z "$$changes" ]; then echo "worktree clean"; \
  else echo "worktree modified, $$(echo "$$changes" | wc -l) paths differ from the commit:"; echo "$$changes" | sed 's/^/  /'; fi; \
  echo "# sha256 bytes file"; \
  for file in $$(ls $(1) | grep -v "^MANIFEST"); do \
    echo "$$(sha256sum $(1)/$$file | cut -d' ' -f1) $$(stat -c %s $(1)/$$file) $$file"; \
  done; } > $(1)/MANIFEST.new
@mv $(1)/MANIFEST.new $(1)/MANIFEST.txt
endef

# One grade's written constraints, budgets and flat timing record into the package
define package_grade
for sdc in $(call grade_sdc,$(1)); do cp $$sdc $(HANDOFF)/$$(basename $$sdc .sdc)$(call grade_suffix,$(1)).sdc; done
tclsh scripts/budget_table.tcl $(call grade_budgets,$(1)) > $(HANDOFF)/hailstone_bank_budgets$(call grade_suffix,$(1)).csv
for report in $(call grade_flat,$(1)); do \
  grep -v "^Warning" $$report > $(HANDOFF)/$$(basename $$report .txt)$(call grade_suffix,$(1)).txt; done
endef

# Each grade's written constraints and flat timing record come from that grade's own run (make GRADE=1000
# or GRADE=1100), which keeps them in build/handoff_work and build/checks/hailstone_ct, with _1100 after the
# first folder's name for the 1.1 GHz grade. The package keeps the 1.0 GHz grade's files under release 1.3's
# names, and the 1.1 GHz grade's beside them with _1100 before the extension.
.PHONY: grade-constraints grade-flat-timing
grade_suffix = $(if $(filter 1100,$(1)),_1100)
grade_sdc = $(foreach level,hailstone_ct hailstone_bank,$(foreach mode,func shift,\
  build/handoff_work$(call grade_suffix,$(1))/$(level)_$(mode).sdc))
grade_flat = $(foreach mode,func shift,$(foreach corner,slow fast,\
  build/checks$(call grade_suffix,$(1))/hailstone_ct/flat_$(mode)_$(corner).txt))
grade_budgets = signoff/hailstone_bank$(call grade_suffix,$(1)).budgets.toml

grade-constraints:
	$(MAKE) --no-print-directory GRADE=1000 $(call grade_sdc,1000)
	$(MAKE) --no-print-directory GRADE=1100 $(call grade_sdc,1100)

grade-flat-timing: grade-constraints
	$(MAKE) --no-print-directory GRADE=1000 flat-timing
	$(MAKE) --no-print-directory GRADE=1100 flat-timing

# GDS of the top with its four banks and of the bank, LEF, Liberty by corner, netlists, SPEF, the pin plan
# and the spare lists, which serve both grades; each grade's self-contained constraints of both levels, the
# bank's budgets and the flat timing record without the timer's warnings; and the check that times the
# package alone
views: top-final top-views bank-views grade-flat-timing $(HANDOFF_SPARES) pin-plan scripts/budget_table.tcl \
       $(call grade_budgets,1000) $(call grade_budgets,1100) scripts/package_check.tcl
	rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	cp $(TOP_LAYOUT)/final.gds $(HANDOFF)/hailstone_ct.gds
	cp $(BANK_LAYOUT)/final.gds $(HANDOFF)/hailstone_bank.gds
	cp $(TOP_VIEWS)/hailstone_ct.lef $(BANK_VIEWS)/hailstone_bank.lef $(HANDOFF)/
	cp $(TOP_VIEWS)/hailstone_ct_*.lib $(BANK_VIEWS)/hailstone_bank_*.lib $(HANDOFF)/
	cp $(TOP_LAYOUT)/final.v $(HANDOFF)/hailstone_ct.v
	cp $(BANK_LAYOUT)/final.v $(HANDOFF)/hailstone_bank.v
	cp $(TOP_LAYOUT)/final.spef $(HANDOFF)/hailstone_ct.spef
	cp $(BANK_LAYOUT)/final.spef $(HANDOFF)/hailstone_bank.spef
	cp constraints/hailstone_bank_memory.sdc $(HANDOFF)/
	cp $(PIN_PLAN) $(HANDOFF)/pin_plan.rst
	cp $(HANDOFF_SPARES) $(HANDOFF)/
	$(call package_grade,1000)
	$(call package_grade,1100)
	cp scripts/package_check.tcl $(HANDOFF)/
	$(call manifest,$(HANDOFF))
	@sed -n '2,3p' $(HANDOFF)/MANIFEST.txt
	@ls $(HANDOFF)

# Flat timing of the package as it stands, read alone with the kit's Liberty, at both grades, in both modes
# and at both corners
PACKAGE_CHECKS := build/checks/handoff
PACKAGE_CHECK = PLATFORM_DIR=$(PLATFORM_DIR) STA=$(STA) THREADS=2 tclsh scripts/package_check.tcl

check-package:
	@mkdir -p $(PACKAGE_CHECKS)
	$(PACKAGE_CHECK) $(HANDOFF) $(PACKAGE_CHECKS)/package > $(PACKAGE_CHECKS)/package.txt 2>&1; status=$$?; \
	  cat $(PACKAGE_CHECKS)/package.txt; exit $$status

# The check must fail on copies of the package: without the bank's SPEF, with a bank SPEF cut after its
# first net, which leaves every bank instance unannotated, with a worst slack in the record moved by 5 ps,
# with a record that lacks its worst hold line, without the bank's spare list, with a top spare list that
# leaves out one spare and states the smaller count, with the 1.1 GHz grade's top constraints set to
# 1000 ps, and with the 1.1 GHz grade's record in func at slow replaced by the 1.0 GHz grade's. The copies
# share the package's files by hard links, and each changed file is replaced, never written through. Each
# copy but the first gets a manifest of its own, so that the check gets past the manifest to the fault. The
# cases that reach the timer run at one grade, in func at slow.
BAD_PACKAGE := $(PACKAGE_CHECKS)/bad
BAD_PACKAGE_CASES := no_spef unannotated moved unparsed no_spare_list spare_count period_1100 record_1100

check-package-bad:
	rm -rf $(BAD_PACKAGE)
	@mkdir -p $(BAD_PACKAGE)
	for case in $(BAD_PACKAGE_CASES); do cp -rl $(HANDOFF) $(BAD_PACKAGE)/$$case; done
	rm $(BAD_PACKAGE)/no_spef/hailstone_bank.spef
	rm $(BAD_PACKAGE)/unannotated/hailstone_bank.spef
	awk '/^\*D_NET/ { nets++ } nets < 2 { print }' $(HANDOFF)/hailstone_bank.spef > $(BAD_PACKAGE)/unannotated/hailstone_bank.spef
	$(call manifest,$(BAD_PACKAGE)/unannotated)
	rm $(BAD_PACKAGE)/moved/flat_func_slow.txt
	awk '/^worst flat setup slack/ { $$8 = sprintf("%+.1f", $$8 + 5) } { print }' $(HANDOFF)/flat_func_slow.txt \
	  > $(BAD_PACKAGE)/moved/flat_func_slow.txt
	$(call manifest,$(BAD_PACKAGE)/moved)
	rm $(BAD_PACKAGE)/unparsed/flat_shift_fast.txt
	grep -v "^worst flat hold slack" $(HANDOFF)/flat_shift_fast.txt > $(BAD_PACKAGE)/unparsed/flat_shift_fast.txt
	$(call manifest,$(BAD_PACKAGE)/unparsed)
	rm $(BAD_PACKAGE)/no_spare_list/hailstone_bank_spares.txt
	$(call manifest,$(BAD_PACKAGE)/no_spare_list)
	rm $(BAD_PACKAGE)/spare_count/hailstone_ct_spares.txt
	awk '/^spare_07_ao22_0 / { next } /^spares / { $$2 = $$2 - 1 } { print }' $(HANDOFF)/hailstone_ct_spares.txt \
	  > $(BAD_PACKAGE)/spare_count/hailstone_ct_spares.txt
	$(call manifest,$(BAD_PACKAGE)/spare_count)
	rm $(BAD_PACKAGE)/period_1100/hailstone_ct_func_1100.sdc
	sed 's/^set core_period 909$$/set core_period 1000/' $(HANDOFF)/hailstone_ct_func_1100.sdc \
	  > $(BAD_PACKAGE)/period_1100/hailstone_ct_func_1100.sdc
	@if cmp -s $(HANDOFF)/hailstone_ct_func_1100.sdc $(BAD_PACKAGE)/period_1100/hailstone_ct_func_1100.sdc; then \
	  echo "no 909 ps period to change"; false; fi
	$(call manifest,$(BAD_PACKAGE)/period_1100)
	rm $(BAD_PACKAGE)/record_1100/flat_func_slow_1100.txt
	cp $(HANDOFF)/flat_func_slow.txt $(BAD_PACKAGE)/record_1100/flat_func_slow_1100.txt
	$(call manifest,$(BAD_PACKAGE)/record_1100)
	@status=0; for case in $(BAD_PACKAGE_CASES); do \
	  grade=1000; case $$case in *_1100) grade=1100;; esac; \
	  if GRADES=$$grade MODES=func CORNERS=slow $(PACKAGE_CHECK) $(BAD_PACKAGE)/$$case $(BAD_PACKAGE)/$$case.logs \
	    > $(BAD_PACKAGE)/$$case.txt 2>&1; then echo "$$case: the check passed a bad package"; status=1; \
	  else echo "$$case:"; grep "^FAIL\|^parasitics" $(BAD_PACKAGE)/$$case.txt | sed 's/^/  /'; fi; \
	done; exit $$status

# The comparison of the top alone in one- and two-corner sessions must fail on a copy whose constraints
# keep the early branch as a generated clock, whose latency a two-corner session mixes between corners.
check-package-together-bad:
	rm -rf $(BAD_PACKAGE)/early_clock
	@mkdir -p $(BAD_PACKAGE)
	cp -rl $(HANDOFF) $(BAD_PACKAGE)/early_clock
	rm $(BAD_PACKAGE)/early_clock/hailstone_ct_func.sdc
	sed '/^create_clock -name core_clk /a create_generated_clock -name core_clk_early -source [get_ports core_clk] -divide_by 1 [get_pins {clock_early_*/Y}]' \
	  $(HANDOFF)/hailstone_ct_func.sdc > $(BAD_PACKAGE)/early_clock/hailstone_ct_func.sdc
	$(call manifest,$(BAD_PACKAGE)/early_clock)
	@if GRADES=1000 MODES=func $(PACKAGE_CHECK) $(BAD_PACKAGE)/early_clock $(BAD_PACKAGE)/early_clock.logs \
	  > $(BAD_PACKAGE)/early_clock.txt 2>&1; then echo "early_clock: the check passed a generated early clock"; false; \
	else grep "together\|^FAIL" $(BAD_PACKAGE)/early_clock.txt | sed 's/^/  /'; fi

# Both levels are rebuilt as far as their GDS and judged at both grades. The banks of both grades are
# judged first, side by side, since a top's check of its levels reads its grade's bank report, and then the
# tops one after the other, since a top's run takes most of the memory. The project's own checks then run,
# those that depend on the grade once for each, under step names that end in -1100 for the 1.1 GHz grade.
# The bank's pins are held to release 1.3's and its digests are recorded.
# SIGNOFF_FLAGS=--release applies the release bars, under which nothing may be open.
SIGNOFF_STEPS := signoff-bank signoff-top signoff-bank-1100 signoff-top-1100 floorplan clock reset scan \
  $(foreach step,flat-timing flat-ir mean-arrival,$(step) $(step)-1100) cells cell-origins \
  register-file-corners register-file-corners-1100 worst-paths bank-pins-same bank-digests pins-same \
  release-targets release-targets-1100 fold-check spares sdc-plain trials
SIGNOFF_FLAGS ?=

# A check at both grades: $(1) target, $(2) step name at 1.0 GHz
define verdicts_by_grade
@$(call verdict,$(MAKE) --no-print-directory $(1) GRADE=1000,$(2))
@$(call verdict,$(MAKE) --no-print-directory $(1) GRADE=1100,$(2)-1100)
endef

signoff signoff-summary: CI := build/verdicts

signoff: top-final bank-views
	@mkdir -p $(CI)
	@$(call verdict,signoff run signoff/hailstone_bank.toml $(SIGNOFF_FLAGS),signoff-bank) & \
	  $(call verdict,signoff run signoff/hailstone_bank_1100.toml $(SIGNOFF_FLAGS),signoff-bank-1100) & wait
	@$(call verdict,signoff run signoff/hailstone_ct.toml $(SIGNOFF_FLAGS),signoff-top)
	@$(call verdict,signoff run signoff/hailstone_ct_1100.toml $(SIGNOFF_FLAGS),signoff-top-1100)
	@$(call verdict,$(MAKE) --no-print-directory check-floorplan,floorplan)
	@$(call verdict,$(MAKE) --no-print-directory check-clock,clock)
	@$(call verdict,$(MAKE) --no-print-directory check-reset,reset)
	@$(call verdict,$(MAKE) --no-print-directory check-scan,scan)
	$(call verdicts_by_grade,flat-timing,flat-timing)
	$(call verdicts_by_grade,flat-ir,flat-ir)
	$(call verdicts_by_grade,mean-arrival,mean-arrival)
	@$(call verdict,$(MAKE) --no-print-directory cells,cells)
	@$(call verdict,$(MAKE) --no-print-directory cell-origins,cell-origins)
	$(call verdicts_by_grade,register-file-corners,register-file-corners)
	@$(call verdict,$(MAKE) --no-print-directory worst-paths,worst-paths)
	@$(call verdict,$(MAKE) --no-print-directory bank-pins-same,bank-pins-same)
	@$(call verdict,$(MAKE) --no-print-directory bank-digests,bank-digests)
	@$(call verdict,$(MAKE) --no-print-directory pins-same,pins-same)
	$(call verdicts_by_grade,release-targets,release-targets)
	@$(call verdict,$(MAKE) --no-print-directory fold-check,fold-check)
	@$(call verdict,$(MAKE) --no-print-directory check-spares,spares)
	@$(call verdict,$(MAKE) --no-print-directory check-sdc-plain GRADE=1000,sdc-plain)
	@$(call verdict,$(MAKE) --no-print-directory trials,trials)
	@$(MAKE) --no-print-directory signoff-summary

signoff-summary:
	@$(MAKE) --no-print-directory ci-summary CI=$(CI) CI_STEPS="$(SIGNOFF_STEPS)"

# The top's drop at the banks' power pins plus the bank's own, per rail, from the grade's two sign-off
# reports, which must be those of the grade's configurations
.PHONY: flat-ir flat-ir-bad
BANK_REPORT ?= build/signoff/hailstone_bank$(GRADE_SUFFIX)/report.json
TOP_REPORT ?= build/signoff/hailstone_ct$(GRADE_SUFFIX)/report.json
FLAT_IR_NAMES := hailstone_bank$(GRADE_SUFFIX) hailstone_ct$(GRADE_SUFFIX)

flat-ir:
	tclsh scripts/flat_ir_drop.tcl -names "$(FLAT_IR_NAMES)" $(BANK_REPORT) $(TOP_REPORT)

# The check must fail on two copies of the grade's bank report: one that names the other grade's
# configuration, and one whose drop on VDD is raised to 2.5%, which takes the flat sum over 3%.
FLAT_IR_BAD := $(GRADE_CHECKS)/flat_ir_bad
OTHER_GRADE_BANK := hailstone_bank$(if $(GRADE_SUFFIX),,_1100)

flat-ir-bad:
	@mkdir -p $(FLAT_IR_BAD)
	test -f $(BANK_REPORT)
	sed '0,/^ "name": "[^"]*",/s// "name": "$(OTHER_GRADE_BANK)",/' $(BANK_REPORT) > $(FLAT_IR_BAD)/other_grade.json
	sed '/"name": "drop\/VDD"/,/"text"/s/"text": "[0-9.]* %/"text": "2.5 %/' $(BANK_REPORT) > $(FLAT_IR_BAD)/high_drop.json
	@status=0; for entry in other_grade:"is the report of $(OTHER_GRADE_BANK)" high_drop:"FAIL VDD"; do \
	  case=$${entry%%:*}; wanted=$${entry#*:}; \
	  if tclsh scripts/flat_ir_drop.tcl -names "$(FLAT_IR_NAMES)" $(FLAT_IR_BAD)/$$case.json $(TOP_REPORT) \
	    > $(FLAT_IR_BAD)/$$case.txt 2>&1; then echo "$$case: the check passed a bad report"; status=1; \
	  elif grep -q "$$wanted" $(FLAT_IR_BAD)/$$case.txt; then echo "$$case: $$(grep "^FAIL" $(FLAT_IR_BAD)/$$case.txt | head -1)"; \
	  else echo "$$case: failed for another reason: $$(head -1 $(FLAT_IR_BAD)/$$case.txt)"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS flat IR drop on bad inputs: both failed as they must"; \
	else echo "FAIL flat IR drop on bad inputs"; fi; exit $$status
