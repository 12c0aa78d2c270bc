# Own checks of the RTL, the netlists and the layouts

.PHONY: check-reset check-reset-bad check-scan check-scan-bad FORCE

CHECK_FOLDER := build/checks

# Cell models. The kit's Verilog covers the RVT cells only, and its LVT and SLVT cells have the same
# functions, so run-time copies under their names stand in for them.
KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_FILES := asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
                  asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v
CELL_MODELS := $(foreach file,$(KIT_CELL_FILES),$(foreach suffix,R L SL,$(CHECK_FOLDER)/cells/$(suffix)_$(file)))
CLOCK_GATE_MODEL := $(KIT_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

$(CHECK_FOLDER)/cells/models.sha: $(addprefix $(KIT_CELL_MODELS)/,$(KIT_CELL_FILES))
	@mkdir -p $(@D)
	@for model in $^; do \
	  for suffix in R L SL; do \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$suffix'/g' $$model > $(@D)/$${suffix}_$$(basename $$model); \
	  done; \
	done
	@sha256sum $^ > $@

# One simulation and its verdict: $(1) run folder, $(2) testbench, $(3) files, $(4) plusargs.
# A missing file, a non-zero exit or a log without the testbench's PASS line is a FAIL.
define simulation_run
	@mkdir -p $(1)
	@rm -f $(1)/sim.log $(1)/verdict
	@missing=""; \
	for file in $(3); do [ -f $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then \
	  echo "FAIL missing$$missing" > $(1)/verdict; \
	else \
	  printf '%s\n' $(3) > $(1)/files.f; \
	  start=$$(date +%s.%N); \
	  $(call simulate,$(1)/files.f,$(2)) $(4) > $(1)/sim.log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.1f", $$2 - $$1}'); \
	  result=$$(grep -h "^PASS\|^FAIL" $(1)/sim.log | tail -1); \
	  if [ $$status -eq 0 ] && echo "$$result" | grep -q "^PASS"; then \
	    echo "PASS $$seconds s: $$result" > $(1)/verdict; \
	  else \
	    echo "FAIL $$seconds s, exit $$status: $${result:-no summary line}" > $(1)/verdict; \
	  fi; \
	fi
endef

# Prints the verdicts and fails on any FAIL
define summary
	@echo "$(1)"
	@for verdict in $(2); do \
	  printf '  %-28s %s\n' $$(basename $$(dirname $$verdict)) "$$(cat $$verdict 2>/dev/null || echo FAIL no verdict)"; \
	done
	@failed=$$(cat $(2) 2>/dev/null | grep -vc "^PASS"); \
	runs=$$(echo $(2) | wc -w); \
	if [ $$(cat $(2) 2>/dev/null | wc -l) -ne $$runs ] || [ $$failed -ne 0 ]; then \
	  echo "FAIL $(1): $$failed of $$runs runs failed"; false; \
	else \
	  echo "PASS $(1): $$runs runs"; \
	fi
endef

# Four-state reset check of the RTL, the bank netlist and the top netlist with its bank netlists, and the
# reset edge check of the top's RTL
RESET_FOLDER := $(CHECK_FOLDER)/reset
RESET_RUNS := rtl_top rtl_edges rtl_bank synth_bank synth_top
RTL_FILES := $(sort $(wildcard rtl/*.sv)) models/fakeregfile_64x64.sv
BANK_SYNTH := build/synth/hailstone_bank/synth.v
TOP_SYNTH := build/synth/hailstone_ct/synth.v

check-reset: $(foreach run,$(RESET_RUNS),$(RESET_FOLDER)/$(run)/verdict)
	$(call summary,reset check,$^)

$(RESET_FOLDER)/rtl_top/verdict: FORCE
	$(call simulation_run,$(@D),reset_check_tb,tests/reset_check_tb.sv $(RTL_FILES) $(CLOCK_GATE_MODEL))

# The edge check watches the synchronizers' outputs and the bank reset registers by their RTL names, which
# synthesis flattens and renames, so it runs on the RTL only. The netlists are covered by the four-state
# check's runs, which do not time the resets' changes.
$(RESET_FOLDER)/rtl_edges/verdict: FORCE
	$(call simulation_run,$(@D),reset_edge_check_tb,tests/reset_edge_check_tb.sv $(RTL_FILES) $(CLOCK_GATE_MODEL))

$(RESET_FOLDER)/rtl_bank/verdict: FORCE
	$(call simulation_run,$(@D),reset_check_bank_tb,tests/reset_check_bank_tb.sv $(RTL_FILES) $(CLOCK_GATE_MODEL))

$(RESET_FOLDER)/synth_bank/verdict: $(CHECK_FOLDER)/cells/models.sha FORCE
	$(call simulation_run,$(@D),reset_check_bank_tb,tests/reset_check_bank_tb.sv $(BANK_SYNTH) \
	  models/fakeregfile_64x64.sv $(CELL_MODELS))

$(RESET_FOLDER)/synth_top/verdict: $(CHECK_FOLDER)/cells/models.sha FORCE
	$(call simulation_run,$(@D),reset_check_tb,tests/reset_check_tb.sv $(TOP_SYNTH) $(BANK_SYNTH) \
	  models/fakeregfile_64x64.sv $(CELL_MODELS))

# The reset check must fail on a copy of the RTL in which l1_valid has lost its reset, and the reset edge
# check on a copy whose reset synchronizers assert as soon as their pin falls.
RESET_BAD_FOLDER := $(CHECK_FOLDER)/reset_bad
RESET_BAD_PATCH := tests/cases/reset_check_no_l1_valid_reset.patch
RESET_EDGE_BAD_FOLDER := $(CHECK_FOLDER)/reset_edge_bad
RESET_EDGE_BAD_PATCH := tests/cases/reset_sync_async_assertion.patch

check-reset-bad: $(RESET_BAD_PATCH) $(RESET_EDGE_BAD_PATCH)
	@rm -rf $(RESET_BAD_FOLDER)
	@mkdir -p $(RESET_BAD_FOLDER)
	@cp -r rtl $(RESET_BAD_FOLDER)/rtl
	patch -d $(RESET_BAD_FOLDER) -p1 < $(RESET_BAD_PATCH)
	$(call simulation_run,$(RESET_BAD_FOLDER)/rtl_top,reset_check_tb,tests/reset_check_tb.sv \
	  $(RESET_BAD_FOLDER)/rtl/*.sv models/fakeregfile_64x64.sv $(CLOCK_GATE_MODEL))
	@cat $(RESET_BAD_FOLDER)/rtl_top/verdict
	@grep -m3 -o "[0-9.]* ns: .*" $(RESET_BAD_FOLDER)/rtl_top/sim.log || true
	@if grep -q "^FAIL.*unknown control samples" $(RESET_BAD_FOLDER)/rtl_top/verdict; then \
	  echo "PASS reset check on bad input: it failed as it must"; \
	else \
	  echo "FAIL reset check on bad input: it did not fail on unknown control outputs"; false; \
	fi
	@rm -rf $(RESET_EDGE_BAD_FOLDER)
	@mkdir -p $(RESET_EDGE_BAD_FOLDER)
	@cp -r rtl $(RESET_EDGE_BAD_FOLDER)/rtl
	patch -d $(RESET_EDGE_BAD_FOLDER) -p1 < $(RESET_EDGE_BAD_PATCH)
	$(call simulation_run,$(RESET_EDGE_BAD_FOLDER)/rtl_edges,reset_edge_check_tb,tests/reset_edge_check_tb.sv \
	  $(RESET_EDGE_BAD_FOLDER)/rtl/*.sv models/fakeregfile_64x64.sv $(CLOCK_GATE_MODEL))
	@cat $(RESET_EDGE_BAD_FOLDER)/rtl_edges/verdict
	@grep -m3 -o "[0-9.]* ns: .*" $(RESET_EDGE_BAD_FOLDER)/rtl_edges/sim.log || true
	@if grep -q "FAIL reset edge check: [1-9][0-9]* reset changes off" $(RESET_EDGE_BAD_FOLDER)/rtl_edges/verdict; then \
	  echo "PASS reset edge check on bad input: it failed as it must"; \
	else \
	  echo "FAIL reset edge check on bad input: it did not fail on a reset change off a rising edge"; false; \
	fi

# Scan shift check of the placed and stitched netlists: bank, bank after routing when present, top
# with the placed banks, and the routed top with the routed banks when both are present. Chain lengths
# and inversions come from a trace of each netlist.
SCAN_FOLDER := $(CHECK_FOLDER)/scan
BANK_PLACED := build/layout/hailstone_bank/3_place.v
BANK_FINAL := build/layout/hailstone_bank/final.v
TOP_PLACED := build/layout/hailstone_ct/3_place.v
TOP_FINAL := build/layout/hailstone_ct/final.v
SCAN_RUNS := bank_place $(if $(wildcard $(BANK_FINAL)),bank_final) top_place \
  $(if $(wildcard $(TOP_FINAL)),$(if $(wildcard $(BANK_FINAL)),top_final))

# One scan run: $(1) run folder, $(2) top module, $(3) chains, $(4) testbench, $(5) netlists.
# The trace's verdict is kept apart, and the simulation runs with whatever chains it found.
define scan_run
	@mkdir -p $(1)
	@rm -f $(1)/chains.args $(1)/trace.verdict
	@if tclsh scripts/scan_chains.tcl -top $(2) -chains $(3) -args $(1)/chains.args -order $(1)/chains.txt \
	  $(5) > $(1)/trace.log 2>&1; then \
	  grep -h "^PASS" $(1)/trace.log > $(1)/trace.verdict; \
	else \
	  grep -h "^FAIL" $(1)/trace.log | head -1 > $(1)/trace.verdict; \
	  [ -s $(1)/trace.verdict ] || echo "FAIL scan trace: no result" > $(1)/trace.verdict; \
	fi
	@touch $(1)/chains.args
	$(call simulation_run,$(1),$(4),$(4:%=tests/%.sv) tests/scan_chain_driver.sv $(5) \
	  models/fakeregfile_64x64.sv $(CELL_MODELS),+four_state $$(cat $(1)/chains.args))
	@if grep -q "^PASS" $(1)/trace.verdict && grep -q "^PASS" $(1)/verdict; then \
	  echo "$$(cat $(1)/verdict); $$(sed 's/^PASS //' $(1)/trace.verdict)" > $(1)/verdict.new; \
	else \
	  echo "FAIL (trace: $$(head -1 $(1)/trace.verdict)) (shift: $$(cat $(1)/verdict))" > $(1)/verdict.new; \
	fi
	@mv $(1)/verdict.new $(1)/verdict
endef

check-scan: $(foreach run,$(SCAN_RUNS),$(SCAN_FOLDER)/$(run)/verdict)
	$(call summary,scan check,$^)

$(SCAN_FOLDER)/bank_place/verdict: $(CHECK_FOLDER)/cells/models.sha FORCE
	$(call scan_run,$(@D),hailstone_bank,8,scan_check_bank_tb,$(BANK_PLACED))

$(SCAN_FOLDER)/bank_final/verdict: $(CHECK_FOLDER)/cells/models.sha FORCE
	$(call scan_run,$(@D),hailstone_bank,8,scan_check_bank_tb,$(BANK_FINAL))

$(SCAN_FOLDER)/top_place/verdict: $(CHECK_FOLDER)/cells/models.sha FORCE
	$(call scan_run,$(@D),hailstone_ct,9,scan_check_tb,$(TOP_PLACED) $(BANK_PLACED))

$(SCAN_FOLDER)/top_final/verdict: $(CHECK_FOLDER)/cells/models.sha FORCE
	$(call scan_run,$(@D),hailstone_ct,9,scan_check_tb,$(TOP_FINAL) $(BANK_FINAL))

# The scan check must fail on two copies of the placed bank: one with the scan input of the 601st flop
# of chain 3 tied low, which the trace must find, and one with the test enable of a clock gate tied
# low, which only the simulation can find.
SCAN_BAD_FOLDER := $(CHECK_FOLDER)/scan_bad

check-scan-bad: $(CHECK_FOLDER)/cells/models.sha
	@rm -rf $(SCAN_BAD_FOLDER)
	@mkdir -p $(SCAN_BAD_FOLDER)
	tclsh scripts/scan_chains.tcl -top hailstone_bank -chains 8 -order $(SCAN_BAD_FOLDER)/order.txt \
	  $(BANK_PLACED) > $(SCAN_BAD_FOLDER)/order.log
	tclsh scripts/scan_break.tcl cut $(SCAN_BAD_FOLDER)/order.txt 3 600 $(BANK_PLACED) $(SCAN_BAD_FOLDER)/cut.v
	tclsh scripts/scan_break.tcl gate ICGx1 $(BANK_PLACED) $(SCAN_BAD_FOLDER)/gate.v
	$(call scan_run,$(SCAN_BAD_FOLDER)/cut,hailstone_bank,8,scan_check_bank_tb,$(SCAN_BAD_FOLDER)/cut.v)
	$(call scan_run,$(SCAN_BAD_FOLDER)/gate,hailstone_bank,8,scan_check_bank_tb,$(SCAN_BAD_FOLDER)/gate.v)
	@for run in cut gate; do echo "$$run: trace $$(cat $(SCAN_BAD_FOLDER)/$$run/trace.verdict)"; \
	  echo "$$run: $$(cat $(SCAN_BAD_FOLDER)/$$run/verdict)"; done
	@if grep -q "^FAIL.*chain 3" $(SCAN_BAD_FOLDER)/cut/trace.verdict \
	  && grep -q "^FAIL" $(SCAN_BAD_FOLDER)/cut/verdict \
	  && grep -q "^PASS" $(SCAN_BAD_FOLDER)/gate/trace.verdict \
	  && grep -q "^FAIL" $(SCAN_BAD_FOLDER)/gate/verdict; then \
	  echo "PASS scan check on bad inputs: both failed as they must"; \
	else \
	  echo "FAIL scan check on bad inputs: a broken netlist was not caught"; false; \
	fi

# Placed cells of each level by origin, from its final database. The script stops on a cell of no known
# origin, which it must do when given the other level's synthesized netlist.
.PHONY: cell-origins cell-origins-bad
ORIGINS = PLATFORM_DIR=$(PLATFORM_DIR) BANK_LEF=$(BANK_VIEWS)/hailstone_bank.lef $(LAYOUT_TOOL) -no_init -exit scripts/cell_origins.tcl

cell-origins: $(BANK_LAYOUT)/6_final.odb $(TOP_LAYOUT)/6_final.odb
	@mkdir -p $(CHECK_FOLDER)/cells
	DB=$(BANK_LAYOUT)/6_final.odb SYNTH=build/synth/hailstone_bank/synth.v $(ORIGINS) \
	  | grep -v "^\[INFO\|^read \|generated-by" > $(CHECK_FOLDER)/cells/origins_hailstone_bank.txt
	DB=$(TOP_LAYOUT)/6_final.odb SYNTH=build/synth/hailstone_ct/synth.v $(ORIGINS) \
	  | grep -v "^\[INFO\|^read \|generated-by" > $(CHECK_FOLDER)/cells/origins_hailstone_ct.txt
	@cat $(CHECK_FOLDER)/cells/origins_hailstone_bank.txt $(CHECK_FOLDER)/cells/origins_hailstone_ct.txt

cell-origins-bad: $(BANK_LAYOUT)/6_final.odb
	@mkdir -p $(CHECK_FOLDER)/cells
	if DB=$(BANK_LAYOUT)/6_final.odb SYNTH=build/synth/hailstone_ct/synth.v $(ORIGINS) \
	  > $(CHECK_FOLDER)/cells/origins_bad.txt 2>&1; then echo "the script passed a wrong netlist"; false; \
	else grep "^FAIL" $(CHECK_FOLDER)/cells/origins_bad.txt; fi

# The merge stage alone: for one warp and tag, every bank's lines must reach all 64 buckets evenly, and
# the signature must vary within a bucket.
.PHONY: fold-check fold-check-bad
FOLD_FOLDER := $(CHECK_FOLDER)/folds
FOLD_CHECK_FILES = tb/hailstone_ref.sv tests/fold_check_tb.sv
FOLD_CHECK_MODELS = rtl/hailstone_clock_gate.sv $(CLOCK_GATE_MODEL)

fold-check: $(FOLD_FOLDER)/rtl/verdict
	$(call summary,fold check of the merge stage,$^)

$(FOLD_FOLDER)/rtl/verdict: FORCE
	$(call simulation_run,$(@D),fold_check_tb,$(FOLD_CHECK_FILES) rtl/hailstone_merge.sv $(FOLD_CHECK_MODELS))

# The check must fail on each fold mutant that the top's sign-off lists, applied to a copy of the merge stage.
FOLD_MUTANTS := bucket_fold_unrotated signature_fold_unrotated bucket_key_top_bit_low signature_key_top_bit_low
FOLD_BAD_VERDICTS := $(FOLD_MUTANTS:%=$(FOLD_FOLDER)/bad/%/verdict)

fold-check-bad: $(FOLD_BAD_VERDICTS)
	@status=0; for verdict in $^; do \
	  echo "$$(basename $$(dirname $$verdict)): $$(cat $$verdict)"; \
	  grep -q "^FAIL fold check" $$(dirname $$verdict)/sim.log || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS fold check on bad inputs: every mutant failed as it must"; \
	else echo "FAIL fold check on bad inputs: a mutant passed or did not run"; false; fi

$(FOLD_FOLDER)/bad/%/verdict: tests/cases/%.patch FORCE
	@rm -rf $(@D)
	@mkdir -p $(@D)/rtl
	@cp rtl/hailstone_merge.sv $(@D)/rtl/
	patch -d $(@D) -p1 --batch --quiet < $<
	$(call simulation_run,$(@D),fold_check_tb,$(FOLD_CHECK_FILES) $(@D)/rtl/hailstone_merge.sv $(FOLD_CHECK_MODELS))

# The banks stay as released in 1.0: digests of their hand-off files against the record taken from
# release 1.0's build.
.PHONY: banks-same banks-same-bad
BANK_HANDOFF_FILES = $(BANK_LAYOUT)/final.gds $(BANK_LAYOUT)/final.def $(BANK_LAYOUT)/final.v $(BANK_LAYOUT)/final.spef \
  $(BANK_VIEWS)/hailstone_bank.lef $(foreach corner,slow typical fast,$(BANK_VIEWS)/hailstone_bank_$(corner).lib)
BANK_RECORD := tests/cases/release_1_0_bank.sha256
BANK_DIGESTS := $(CHECK_FOLDER)/banks

banks-same: $(BANK_HANDOFF_FILES)
	@mkdir -p $(BANK_DIGESTS)
	tclsh scripts/bank_digest.tcl $(BANK_HANDOFF_FILES) > $(BANK_DIGESTS)/banks.sha256
	@if grep -v "^#" $(BANK_RECORD) | diff - $(BANK_DIGESTS)/banks.sha256; then \
	  echo "PASS banks: $$(wc -l < $(BANK_DIGESTS)/banks.sha256) files equal release 1.0's"; \
	else echo "FAIL banks: some file differs from release 1.0's"; false; fi

# The comparison must fail on a copy of the bank's DEF whose die is made wider.
banks-same-bad: $(BANK_HANDOFF_FILES)
	@mkdir -p $(BANK_DIGESTS)/bad
	sed '0,/^DIEAREA ( 0 0 ) ( \([0-9]*\)/s//DIEAREA ( 0 0 ) ( 1\1/' $(BANK_LAYOUT)/final.def > $(BANK_DIGESTS)/bad/final.def
	tclsh scripts/bank_digest.tcl $(subst $(BANK_LAYOUT)/final.def,$(BANK_DIGESTS)/bad/final.def,$(BANK_HANDOFF_FILES)) \
	  | sed 's|$(BANK_DIGESTS)/bad/final.def|$(BANK_LAYOUT)/final.def|' > $(BANK_DIGESTS)/bad/banks.sha256
	@if grep -v "^#" $(BANK_RECORD) | diff - $(BANK_DIGESTS)/bad/banks.sha256 > /dev/null; then \
	  echo "the comparison passed a changed DEF"; false; \
	else echo "PASS banks comparison on bad input: the changed DEF was found"; fi

# The top's outline, pins and pin order against release 1.1's: each pin's edge, place, layer and shape,
# against the list that make pins-record wrote from release 1.1's routed top (commit 358474e, the ECO's
# final DEF).
.PHONY: pins-same pins-same-bad pins-record
PINS_RECORD := tests/cases/release_1_1_top_pins.txt
PINS_FOLDER := $(CHECK_FOLDER)/pins
PINS_DEF ?= $(TOP_LAYOUT)/final.def

pins-same: $(TOP_LAYOUT)/6_final.odb
	@mkdir -p $(PINS_FOLDER)
	tclsh scripts/pin_list.tcl $(TOP_LAYOUT)/final.def > $(PINS_FOLDER)/pins.txt
	@if grep -v "^#" $(PINS_RECORD) | diff - $(PINS_FOLDER)/pins.txt > $(PINS_FOLDER)/pins.diff; then \
	  echo "PASS pins: outline and $$(grep -vc '^outline' $(PINS_FOLDER)/pins.txt) pins equal release 1.1's, in the same order"; \
	else head -5 $(PINS_FOLDER)/pins.diff; echo "FAIL pins: the outline or a pin differs from release 1.1's"; false; fi

# The comparison must fail on a copy of the top's DEF whose clock pin is moved to the top edge.
pins-same-bad: $(TOP_LAYOUT)/6_final.odb
	@mkdir -p $(PINS_FOLDER)/bad
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(TOP_LAYOUT)/final.def BANK_LEF=$(BANK_VIEWS)/hailstone_bank.lef \
	  PORT=core_clk OUT=$(PINS_FOLDER)/bad/final.def $(OPENROAD) -no_init -exit scripts/move_pin.tcl > /dev/null
	tclsh scripts/pin_list.tcl $(PINS_FOLDER)/bad/final.def > $(PINS_FOLDER)/bad/pins.txt
	@if grep -v "^#" $(PINS_RECORD) | diff - $(PINS_FOLDER)/bad/pins.txt > /dev/null; then \
	  echo "the comparison passed a moved pin"; false; \
	else echo "PASS pins comparison on bad input: the moved pin was found"; fi

pins-record:
	{ echo "# Outline and pins of release 1.1's top (commit 358474e), written by make pins-record (scripts/pin_list.tcl)"; \
	  tclsh scripts/pin_list.tcl $(PINS_DEF); } > $(PINS_RECORD)

# The bank's outline and pins, written by make bank-pins-record from the bank's final DEF while the bank
# as built still equals release 1.0's (make banks-same).
.PHONY: bank-pins-record
BANK_PINS_RECORD := tests/cases/release_1_0_bank_pins.txt

bank-pins-record: $(BANK_HANDOFF_FILES)
	$(MAKE) --no-print-directory banks-same
	{ echo "# Outline and pins of release 1.0's bank (commit 0e5aee3), written by make bank-pins-record (scripts/pin_list.tcl)"; \
	  echo "# from the bank's final DEF of release 1.2's build, whose hand-off files make banks-same showed equal to release 1.0's"; \
	  tclsh scripts/pin_list.tcl $(BANK_LAYOUT)/final.def; } > $(BANK_PINS_RECORD)

# The bank's outline and pins against release 1.3's: each pin, the spare pins included, keeps its edge,
# place, layer, shape and order, and no pin is new. The record was written by scripts/pin_list.tcl from
# release 1.3's bank.
.PHONY: bank-pins-same bank-pins-same-bad
BANK_PINS_FOLDER := $(CHECK_FOLDER)/bank_pins
BANK_RELEASE_PINS := tests/cases/release_1_3_bank_pins.txt

bank-pins-same: $(BANK_LAYOUT)/6_final.odb
	@mkdir -p $(BANK_PINS_FOLDER)
	tclsh scripts/pin_list.tcl $(BANK_LAYOUT)/final.def > $(BANK_PINS_FOLDER)/pins.txt
	tclsh scripts/pin_compare.tcl $(BANK_RELEASE_PINS) $(BANK_PINS_FOLDER)/pins.txt

# The comparison must fail on three copies of the bank's DEF: one whose clock pin is moved to the top edge,
# one whose spare output is, and one with a fifth spare input beside the fourth on the east edge, a new pin
# that release 1.0's rule for spare pins would have let pass.
bank-pins-same-bad: $(BANK_LAYOUT)/6_final.odb
	@mkdir -p $(BANK_PINS_FOLDER)/bad
	awk '/^PINS [0-9]+ ;/ { $$2 = $$2 + 1 } { print } \
	  /^ *- spare_in\[3\] \+ NET/ { copying = 1; entry = "" } \
	  copying { if ($$2 == "PLACED") { $$5 = $$5 + 672 }; line = $$0; gsub(/spare_in\[3\]/, "spare_in[4]", line); entry = entry line "\n" } \
	  copying && /;$$/ { copying = 0; printf "%s", entry }' $(BANK_LAYOUT)/final.def > $(BANK_PINS_FOLDER)/bad/spare_in4.def
	@status=0; for port in core_clk 'spare_out[3]' 'spare_in[4]'; do \
	  case=$$(echo $$port | tr -d '[]'); \
	  if [ $$port != 'spare_in[4]' ]; then \
	    PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(BANK_LAYOUT)/final.def BANK_LEF=$(BANK_VIEWS)/hailstone_bank.lef \
	      PORT=$$port OUT=$(BANK_PINS_FOLDER)/bad/$$case.def $(OPENROAD) -no_init -exit scripts/move_pin.tcl > /dev/null; fi; \
	  tclsh scripts/pin_list.tcl $(BANK_PINS_FOLDER)/bad/$$case.def > $(BANK_PINS_FOLDER)/bad/$$case.txt || status=1; \
	  if tclsh scripts/pin_compare.tcl $(BANK_RELEASE_PINS) $(BANK_PINS_FOLDER)/bad/$$case.txt \
	    > $(BANK_PINS_FOLDER)/bad/$$case.verdict; then \
	    echo "the comparison passed a bank with $$port moved or added"; status=1; \
	  elif grep "^FAIL pin comparison" $(BANK_PINS_FOLDER)/bad/$$case.verdict | grep -qF "$$port"; then \
	    echo "$$port: $$(cat $(BANK_PINS_FOLDER)/bad/$$case.verdict)"; \
	  else echo "$$port: failed for another reason: $$(cat $(BANK_PINS_FOLDER)/bad/$$case.verdict)"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS bank pins comparison on bad inputs: both moved pins and the new pin were found"; \
	else echo "FAIL bank pins comparison on bad inputs"; false; fi

# Digests of the bank's hand-off files as built, which make signoff keeps with its verdicts. Once a
# release's bank is final, make bank-digests-record writes them as its record, after its pins have passed.
# Release 1.3's record stays as it was written; release 1.4's is the one written now.
.PHONY: bank-digests bank-digests-record
BANK_RELEASE := 1.4
BANK_RELEASE_RECORD := tests/cases/release_$(subst .,_,$(BANK_RELEASE))_bank.sha256

bank-digests: $(BANK_HANDOFF_FILES)
	@mkdir -p $(BANK_DIGESTS)
	tclsh scripts/bank_digest.tcl $(BANK_HANDOFF_FILES) > $(BANK_DIGESTS)/bank.sha256
	@cat $(BANK_DIGESTS)/bank.sha256

bank-digests-record: $(BANK_HANDOFF_FILES)
	$(MAKE) --no-print-directory bank-pins-same bank-digests
	{ echo "# Digests of release $(BANK_RELEASE)'s bank hand-off files, by scripts/bank_digest.tcl (make bank-digests-record)"; \
	  cat $(BANK_DIGESTS)/bank.sha256; } > $(BANK_RELEASE_RECORD)

# Threshold mix of each level's final netlist, with the taps, end caps, fill and decap set aside as the
# spares are. Release targets judge the SLVT share, so the mix itself sets no bound here.
FINAL_MIX := $(foreach level,hailstone_bank hailstone_ct,$(CHECK_FOLDER)/cells/final_mix_$(level).txt)

$(CHECK_FOLDER)/cells/final_mix_%.txt: build/layout/%/6_final.odb scripts/vt_mix.tcl
	@mkdir -p $(@D)
	tclsh scripts/vt_mix.tcl -max_slvt 1.0 -blocks "fakeregfile_64x64 hailstone_bank" -aside "TAPCELL* FILLER* DECAP*" \
	  build/layout/$*/final.v > $@.new
	@mv $@.new $@

# Targets of release 1.4 at the grade that sign-off does not measure: hold buffers and placed cells at the
# top, flat setup and hold, and each level's SLVT share. The check must fail on a copy of the cell origins
# with one hold buffer too many, and on a copy of the bank's mix with 36% of its cells SLVT.
.PHONY: release-targets release-targets-bad
RELEASE_TARGETS = tclsh scripts/release_targets.tcl $(GRADE)
RELEASE_TARGET_INPUTS = $(FLAT_CHECKS)/flat_func_slow.txt $(FLAT_CHECKS)/flat_func_fast.txt
RELEASE_TARGETS_BAD := $(GRADE_CHECKS)/release_targets_bad

release-targets: cell-origins $(RELEASE_TARGET_INPUTS) $(FINAL_MIX)
	$(RELEASE_TARGETS) $(CHECK_FOLDER)/cells/origins_hailstone_ct.txt $(RELEASE_TARGET_INPUTS) $(FINAL_MIX)

release-targets-bad: cell-origins $(RELEASE_TARGET_INPUTS) $(FINAL_MIX)
	@mkdir -p $(RELEASE_TARGETS_BAD)
	sed 's/^\(hold repair *\)[0-9]* /\1601 /' $(CHECK_FOLDER)/cells/origins_hailstone_ct.txt > $(RELEASE_TARGETS_BAD)/origins.txt
	awk '/^cells / { cells = $$2 } /^SLVT cells / { $$0 = sprintf("%-28s %8d", "SLVT cells", int(cells * 0.36)) } { print }' \
	  $(word 1,$(FINAL_MIX)) > $(RELEASE_TARGETS_BAD)/final_mix_hailstone_bank.txt
	@status=0; \
	if $(RELEASE_TARGETS) $(RELEASE_TARGETS_BAD)/origins.txt $(RELEASE_TARGET_INPUTS) $(FINAL_MIX) \
	  > $(RELEASE_TARGETS_BAD)/hold_buffers.txt; then echo "the check passed 601 hold buffers"; status=1; \
	else grep "^FAIL hold buffers" $(RELEASE_TARGETS_BAD)/hold_buffers.txt || status=1; fi; \
	if $(RELEASE_TARGETS) $(CHECK_FOLDER)/cells/origins_hailstone_ct.txt $(RELEASE_TARGET_INPUTS) \
	  $(RELEASE_TARGETS_BAD)/final_mix_hailstone_bank.txt $(word 2,$(FINAL_MIX)) > $(RELEASE_TARGETS_BAD)/slvt.txt; \
	then echo "the check passed a bank with 36% SLVT"; status=1; \
	else grep "^FAIL SLVT share of the bank" $(RELEASE_TARGETS_BAD)/slvt.txt || status=1; fi; \
	if [ $$status -eq 0 ]; then echo "PASS release targets on bad inputs: 601 hold buffers and 36% SLVT failed"; \
	else echo "FAIL release targets on bad inputs"; fi; exit $$status

# Mean clock arrival of the top's balanced core_clk registers, flat at the slow and fast corners, against
# release 1.3's. The neighbours are clocked to it, so it may move by the limit at most. The reference is a
# record that make mean-arrival-record writes from a build of release 1.3 (MEAN_ARRIVAL_SOURCE, laid out as
# build/ is).
.PHONY: mean-arrival mean-arrival-bad mean-arrival-record
MEAN_ARRIVAL_LIMIT := 5.0
MEAN_ARRIVAL_RECORD := tests/cases/release_1_3_mean_arrival.txt
MEAN_ARRIVAL_FOLDER := $(GRADE_CHECKS)/mean_arrival
MEAN_ARRIVAL_REPORTS := $(foreach corner,slow fast,$(MEAN_ARRIVAL_FOLDER)/mean_arrival_$(corner).txt)
MEAN_ARRIVAL = PLATFORM_DIR=$(PLATFORM_DIR) CORE_PERIOD=$(GRADE_PERIOD) $(STA) -no_splash -exit scripts/mean_arrival.tcl
MEAN_ARRIVAL_LAYOUTS = BANK_NETLIST=$(BANK_LAYOUT)/final.v BANK_SPEF=$(BANK_LAYOUT)/final.spef \
  TOP_SPEF=$(TOP_LAYOUT)/final.spef TOP_SDC=$(HANDOFF_WORK)/hailstone_ct_func.sdc
MEAN_ARRIVAL_SUMMARY = grep -h "^mean arrival\|^PASS\|^FAIL"

mean-arrival: $(MEAN_ARRIVAL_REPORTS)
	@status=0; for report in $^; do $(MEAN_ARRIVAL_SUMMARY) $$report; \
	  grep -q "^PASS mean arrival" $$report || status=1; done; exit $$status

# The limit is a setting of this file, so each report is made again at every call.
$(MEAN_ARRIVAL_FOLDER)/mean_arrival_%.txt: $(TOP_LAYOUT)/6_final.odb $(BANK_LAYOUT)/6_final.odb \
  $(HANDOFF_WORK)/hailstone_ct_func.sdc scripts/mean_arrival.tcl FORCE
	@mkdir -p $(@D)
	CORNER=$* TOP_NETLIST=$(TOP_LAYOUT)/final.v $(MEAN_ARRIVAL_LAYOUTS) REFERENCE=$(MEAN_ARRIVAL_RECORD) \
	  LIMIT=$(MEAN_ARRIVAL_LIMIT) $(MEAN_ARRIVAL) > $@.new 2>&1 || true
	@mv $@.new $@

# The check must fail at the slow corner on two bad inputs, each against the final layout's own mean, so
# that the layout's distance from release 1.3 plays no part: the final top with its trunk buffers swapped
# for BUFx2, which makes every arrival later, and a record whose mean is moved by just over the limit.
MEAN_ARRIVAL_BAD := $(MEAN_ARRIVAL_FOLDER)/bad

mean-arrival-bad: $(MEAN_ARRIVAL_FOLDER)/mean_arrival_slow.txt
	@mkdir -p $(MEAN_ARRIVAL_BAD)
	sed 's/^ *BUFx24_ASAP7_75t_L clock_trunk_/ BUFx2_ASAP7_75t_R clock_trunk_/' $(TOP_LAYOUT)/final.v > $(MEAN_ARRIVAL_BAD)/final.v
	sed -n 's/^mean arrival of core_clk at slow: \([0-9.]*\) ps/\1/p' $< | awk -v limit=$(MEAN_ARRIVAL_LIMIT) \
	  '{ printf "mean arrival of core_clk at slow: %.1f ps over 0 balanced top registers\n", $$1 + limit + 0.2 }' \
	  > $(MEAN_ARRIVAL_BAD)/moved_record.txt
	@status=0; for case in weak_trunk moved; do \
	  netlist=$(TOP_LAYOUT)/final.v; record=$<; \
	  [ $$case = weak_trunk ] && netlist=$(MEAN_ARRIVAL_BAD)/final.v; \
	  [ $$case = moved ] && record=$(MEAN_ARRIVAL_BAD)/moved_record.txt; \
	  if CORNER=slow TOP_NETLIST=$$netlist $(MEAN_ARRIVAL_LAYOUTS) REFERENCE=$$record LIMIT=$(MEAN_ARRIVAL_LIMIT) \
	    $(MEAN_ARRIVAL) > $(MEAN_ARRIVAL_BAD)/$$case.txt 2>&1; then echo "$$case: the check passed a bad input"; status=1; \
	  elif grep -q "^FAIL mean arrival at slow" $(MEAN_ARRIVAL_BAD)/$$case.txt; then \
	    echo "$$case: $$(grep "^FAIL" $(MEAN_ARRIVAL_BAD)/$$case.txt)"; \
	  else echo "$$case: failed for another reason: $$(grep -v "^Warning" $(MEAN_ARRIVAL_BAD)/$$case.txt | tail -1)"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS mean arrival on bad inputs: both failed as they must"; \
	else echo "FAIL mean arrival on bad inputs"; fi; exit $$status

MEAN_ARRIVAL_SOURCE ?= build
MEAN_ARRIVAL_RECORDING := $(CHECK_FOLDER)/mean_arrival_record

mean-arrival-record:
	@rm -rf $(MEAN_ARRIVAL_RECORDING)
	@mkdir -p $(MEAN_ARRIVAL_RECORDING)
	for corner in slow fast; do \
	  CORNER=$$corner TOP_NETLIST=$(MEAN_ARRIVAL_SOURCE)/layout/hailstone_ct/final.v \
	    BANK_NETLIST=$(MEAN_ARRIVAL_SOURCE)/layout/hailstone_bank/final.v BANK_SPEF=$(MEAN_ARRIVAL_SOURCE)/layout/hailstone_bank/final.spef \
	    TOP_SPEF=$(MEAN_ARRIVAL_SOURCE)/layout/hailstone_ct/final.spef TOP_SDC=$(MEAN_ARRIVAL_SOURCE)/handoff_work/hailstone_ct_func.sdc \
	    $(MEAN_ARRIVAL) > $(MEAN_ARRIVAL_RECORDING)/$$corner.txt 2>&1 || { grep "^FAIL\|^Error" $(MEAN_ARRIVAL_RECORDING)/$$corner.txt; exit 1; }; \
	done
	{ echo "# Flat mean clock arrival of core_clk at the top's balanced registers, the reference of make mean-arrival"; \
	  echo "# Written by make mean-arrival-record (scripts/mean_arrival.tcl) at commit $$(git rev-parse --short HEAD) from the"; \
	  echo "# final layouts and written functional constraints in $(MEAN_ARRIVAL_SOURCE)"; \
	  grep -h "^early group\|^mean arrival" $(MEAN_ARRIVAL_RECORDING)/slow.txt $(MEAN_ARRIVAL_RECORDING)/fast.txt; } \
	  > $(MEAN_ARRIVAL_RECORD)
	@cat $(MEAN_ARRIVAL_RECORD)

# Spare cells of both levels against the spare stage's records: islands and their cells, ties, open
# outputs, clocks, places, and the reach over the logic area. SPARE_STAGE=3_place checks the placed
# layouts, as CI does. The top's sign-off goal on placed cells takes a fixed number of spares off, which
# must be the number in the layout.
.PHONY: check-spares check-spares-bad
SPARE_STAGE ?= 6_final
SPARE_FOLDER := $(CHECK_FOLDER)/spares
SPARE_CHECK = PLATFORM_DIR=$(PLATFORM_DIR) VT="$(VT)" $(LAYOUT_TOOL) -no_init -exit scripts/check_spares.tcl
SPARE_TOP_LEF = $(if $(filter 3_place,$(SPARE_STAGE)),$(BANK_LAYOUT)/hailstone_bank.lef,$(BANK_VIEWS)/hailstone_bank.lef)
SPARE_SUMMARY = grep -h "^PASS\|^FAIL\|^  \|^spares by\|^reach"

check-spares: $(BANK_LAYOUT)/$(SPARE_STAGE).odb $(TOP_LAYOUT)/$(SPARE_STAGE).odb
	@mkdir -p $(SPARE_FOLDER)
	@status=0; \
	DB=$(BANK_LAYOUT)/$(SPARE_STAGE).odb RECORD=$(BANK_LAYOUT)/spares.txt SETTINGS=flow/bank_settings.tcl \
	  $(SPARE_CHECK) > $(SPARE_FOLDER)/hailstone_bank_$(SPARE_STAGE).txt 2>&1 || status=1; \
	echo "hailstone_bank, $(SPARE_STAGE):"; $(SPARE_SUMMARY) $(SPARE_FOLDER)/hailstone_bank_$(SPARE_STAGE).txt; \
	DB=$(TOP_LAYOUT)/$(SPARE_STAGE).odb RECORD=$(TOP_LAYOUT)/spares.txt SETTINGS=flow/top_settings.tcl BANK_LEF=$(SPARE_TOP_LEF) \
	  $(SPARE_CHECK) > $(SPARE_FOLDER)/hailstone_ct_$(SPARE_STAGE).txt 2>&1 || status=1; \
	echo "hailstone_ct, $(SPARE_STAGE):"; $(SPARE_SUMMARY) $(SPARE_FOLDER)/hailstone_ct_$(SPARE_STAGE).txt; \
	spares=$$(sed -n 's/^PASS count: \([0-9]*\) spares.*/\1/p' $(SPARE_FOLDER)/hailstone_ct_$(SPARE_STAGE).txt); \
	taken=$$(sed -n 's/^value = "placed_cells - \([0-9]*\)"$$/\1/p' signoff/hailstone_ct.toml); \
	if [ -n "$$spares" ] && [ "$$spares" = "$$taken" ]; then \
	  echo "PASS the top's placed cells goal takes off $$taken spares, as the layout holds"; \
	else echo "FAIL the top's placed cells goal takes off '$$taken' spares, the layout holds '$$spares'"; status=1; fi; \
	exit $$status

# The check must fail on three copies of the bank's final layout, each with the failure it must report: a
# spare gate removed, a spare output that drives a logic cell, and an island removed with its record, which
# leaves cells out of reach.
SPARE_BAD_CASES := removed:place loaded:outputs unreached:coverage

check-spares-bad: $(BANK_LAYOUT)/6_final.odb
	@rm -rf $(SPARE_FOLDER)/bad
	@mkdir -p $(SPARE_FOLDER)/bad
	@status=0; for entry in $(SPARE_BAD_CASES); do \
	  case=$${entry%%:*}; wanted=$${entry##*:}; copy=$(SPARE_FOLDER)/bad/$$case; \
	  if ! DB=$(BANK_LAYOUT)/6_final.odb RECORD=$(BANK_LAYOUT)/spares.txt CASE=$$case OUT=$$copy.odb RECORD_OUT=$$copy.txt \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_TOOL) -no_init -exit scripts/spare_break.tcl > $$copy.log 2>&1; then \
	    echo "$$case: the bad copy was not made"; status=1; continue; fi; \
	  if DB=$$copy.odb RECORD=$$copy.txt SETTINGS=flow/bank_settings.tcl $(SPARE_CHECK) > $$copy.check 2>&1; then \
	    echo "$$case: the check passed a bad layout"; status=1; \
	  elif grep -q "^FAIL $$wanted" $$copy.check; then \
	    echo "$$case: failed as it must"; grep -h "^FAIL\|^  " $$copy.check | sed 's/^/  /'; \
	  else echo "$$case: failed without the '$$wanted' failure"; grep -h "^FAIL" $$copy.check; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS spare check on bad inputs: all three failed as they must"; \
	else echo "FAIL spare check on bad inputs"; fi; exit $$status
