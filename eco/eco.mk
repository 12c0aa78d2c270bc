# Functional ECO of the routed top, from a list of patches on the sources
.PHONY: eco-source eco-synth eco-final eco-views eco-picture

ECO := build/eco
ECO_SOURCE := $(ECO)/source
ECO_SOURCES = $(addprefix $(ECO_SOURCE)/,$(SOURCES))

# Inputs: the patches, none by default (make eco-final ECO_PATCHES="..."), and the routed database whose
# changed cones are replaced. The banks are used as built.
ECO_PATCHES ?=
ECO_START ?= $(TOP_LAYOUT)/6_final.odb

# patched copy of the sources, testbench and tests
eco-source: $(ECO_SOURCE)/patched

$(ECO_SOURCE)/inputs.sha: FORCE
	$(call stamp,$(SOURCES) $(wildcard tb/*.sv tests/*.sv) $(ECO_PATCHES),)

$(ECO_SOURCE)/patched: $(ECO_SOURCE)/inputs.sha
	rm -rf $(@D)/rtl $(@D)/tb $(@D)/tests
	mkdir -p $(@D)/tests
	cp -r rtl tb $(@D)/
	cp tests/*.sv $(@D)/tests/
	for patch in $(ECO_PATCHES); do patch -d $(@D) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# synthesis of the patched top, with the bank as a black box
eco-synth: $(ECO)/synth/hailstone_ct/synth.v

$(ECO)/synth/hailstone_ct/inputs.sha: $(ECO_SOURCE)/patched FORCE
	$(call stamp,$(ECO_SOURCES) $(CONSTRAINTS) tools/synthesis.tcl,$(SYNTHESIS_VERSION) $(VT))

$(ECO)/synth/hailstone_ct/synth.v: $(ECO)/synth/hailstone_ct/inputs.sha
	$(SYNTHESIS) top hailstone_ct sources "$(ECO_SOURCES)" sdc constraints/hailstone_ct_func.sdc \
	  out $(@D) threads $(THREADS) vt "$(VT)" blackbox hailstone_bank \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; false; }
	@grep -h "FLOW-040" $(@D)/synth.log

# the changed registers' fan-in cones in the patched netlist
ECO_LAYOUT := $(ECO)/layout/hailstone_ct
ECO_VIEWS := $(ECO)/views/hailstone_ct
ECO_RUN = FLOW=flow ECO_SETTINGS=eco/settings.tcl ECO_HOOKS=tools/eco_hooks.tcl SDC=$(TOP_SDC) $(TOP_BANK_FINAL) $(PNR_RUN)
ECO_COMMON := eco/settings.tcl flow/top_settings.tcl flow/read_corners.tcl $(LAYOUT_CONSTRAINTS)

$(ECO_LAYOUT)/cones.sha: $(ECO)/synth/hailstone_ct/synth.v $(TOP_BANK_INPUTS) FORCE
	$(call stamp,$(ECO)/synth/hailstone_ct/synth.v eco/cones.tcl $(ECO_COMMON),$(LAYOUT_VERSION))

$(ECO_LAYOUT)/cones.tcl: $(ECO_LAYOUT)/cones.sha
	NETLIST=$(ECO)/synth/hailstone_ct/synth.v CONES=$@ $(ECO_RUN) eco/cones.tcl \
	  > $(@D)/cones.log 2>&1 || { tail -20 $(@D)/cones.log; false; }
	@grep -h "^changed registers" $(@D)/cones.log

# copy of the cones into the start database, sweep, placement and incremental routing
$(ECO_LAYOUT)/2_route.sha: $(ECO_START) $(ECO_LAYOUT)/cones.tcl FORCE
	$(call stamp,$(ECO_START) $(ECO_LAYOUT)/cones.tcl $(TOP_BANK_INPUTS) eco/top_edit.tcl $(ECO_COMMON),$(BACK_END_VERSIONS))

$(ECO_LAYOUT)/2_route.odb: $(ECO_LAYOUT)/2_route.sha
	START=$(ECO_START) CONES=$(ECO_LAYOUT)/cones.tcl RESULTS=$(@D) $(ECO_RUN) eco/top_edit.tcl \
	  > $(@D)/2_route.log 2>&1 || { tail -20 $(@D)/2_route.log; false; }
	@grep -h "^eco \|^worst slack" $(@D)/2_route.log

# repair on extracted wires, with the crosstalk cures on
$(ECO_LAYOUT)/5_repair.sha: $(ECO_LAYOUT)/2_route.odb FORCE
	$(call stamp,$(ECO_LAYOUT)/2_route.odb $(TOP_BANK_INPUTS) eco/top_repair.tcl tools/eco_hooks.tcl $(ECO_COMMON),$(BACK_END_VERSIONS))

$(ECO_LAYOUT)/5_repair.odb: $(ECO_LAYOUT)/5_repair.sha
	RESULTS=$(@D) $(ECO_RUN) eco/top_repair.tcl > $(@D)/5_repair.log 2>&1 || { tail -20 $(@D)/5_repair.log; false; }
	@grep -h "^repair cells\|^worst slack\|^tns" $(@D)/5_repair.log

# fill, final timing and hand-off files, by the top's own final script
$(ECO_LAYOUT)/6_final.sha: $(ECO_LAYOUT)/5_repair.odb FORCE
	$(call stamp,$(ECO_LAYOUT)/5_repair.odb $(TOP_BANK_INPUTS) flow/top_final.tcl $(TOP_BACK_END_COMMON),$(BACK_END_VERSIONS))

$(ECO_LAYOUT)/6_final.odb: $(ECO_LAYOUT)/6_final.sha
	RESULTS=$(@D) SDC=$(TOP_SDC) $(TOP_BANK_FINAL) $(PNR_RUN) flow/top_final.tcl \
	  > $(@D)/6_final.log 2>&1 || { tail -20 $(@D)/6_final.log; false; }
	@grep -h "^worst slack\|^tns\|^Design area" $(@D)/6_final.log | tail -5

eco-final: $(ECO_LAYOUT)/final.gds

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/6_final.odb $(BANK_LAYOUT)/final.gds flow/stream_gds.py
	$(KLAYOUT) -zz -r flow/stream_gds.py -rd source=$(@D)/final.def -rd out=$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(PLATFORM_LEFS) $(abspath $(BANK_VIEWS)/hailstone_bank.lef)" \
	  -rd gds="$(PLATFORM_GDS) $(abspath $(BANK_LAYOUT)/final.gds)" -rd empty="$(GDS_BLACK_BOXES)" \
	  > $(@D)/final_gds.log 2>&1 || { tail -20 $(@D)/final_gds.log; false; }
	@tail -1 $(@D)/final_gds.log

eco-picture: $(ECO_LAYOUT)/hailstone_ct_final.png

$(ECO_LAYOUT)/hailstone_ct_final.png: $(ECO_LAYOUT)/6_final.odb flow/picture.tcl
	DEF=$(@D)/final.def EXTRA_LEFS=$(BANK_VIEWS)/hailstone_bank.lef IMAGE=$@ $(PICTURE_RUN) > $(@D)/final_picture.log 2>&1

# the ECO top's views, from one corner a session as for the top
eco-views: $(ECO_VIEWS)/hailstone_ct.lef $(foreach corner,slow typical fast,$(ECO_VIEWS)/hailstone_ct_$(corner).lib)

$(ECO_VIEWS)/views.sha: $(ECO_LAYOUT)/6_final.odb $(BANK_VIEWS)/hailstone_bank_typical.lib $(TOP_BANK_INPUTS) FORCE
	$(call stamp,$(ECO_LAYOUT)/6_final.odb $(ECO_LAYOUT)/final.spef $(BANK_VIEWS)/hailstone_bank_typical.lib $(TOP_BANK_INPUTS) flow/top_views.tcl $(TOP_BACK_END_COMMON),$(BACK_END_VERSIONS))

$(ECO_VIEWS)/hailstone_ct.lef: $(ECO_VIEWS)/views.sha
	RESULTS=$(ECO_LAYOUT) VIEWS=$(@D) VIEW=abstract $(TOP_BANK_FINAL) $(PNR_RUN) flow/top_views.tcl \
	  > $(@D)/abstract.log 2>&1 || { tail -20 $(@D)/abstract.log; false; }

$(ECO_VIEWS)/hailstone_ct_%.lib: $(ECO_VIEWS)/views.sha $(TOP_VIEWS)/constraints/hailstone_ct_func.sdc
	RESULTS=$(ECO_LAYOUT) VIEWS=$(@D) VIEW=$* SDC=$(TOP_VIEWS)/constraints/hailstone_ct_func.sdc $(TOP_BANK_FINAL) \
	  $(PNR_RUN) flow/top_views.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; false; }

# self-contained constraints of the ECO's top, resolved on its final layout as for the top
ECO_HANDOFF_WORK := $(ECO)/handoff_work
ECO_BANK_TIMING_VIEWS := $(foreach corner,slow fast,$(BANK_VIEWS)/hailstone_bank_$(corner).lib)
ECO_HANDOFF_SDC := $(foreach mode,func shift,$(ECO_HANDOFF_WORK)/hailstone_ct_$(mode).sdc)
ECO_HANDOFF_SDC_ENV = PLATFORM_DIR=$(PLATFORM_DIR) BANK_NETLIST=$(BANK_LAYOUT)/final.v BANK_SPEF=$(BANK_LAYOUT)/final.spef \
  TOP_NETLIST=$(ECO_LAYOUT)/final.v TOP_SPEF=$(ECO_LAYOUT)/final.spef BANK_VIEWS=$(BANK_VIEWS)

$(ECO_HANDOFF_WORK)/hailstone_ct_%.sha: $(ECO_LAYOUT)/6_final.odb $(ECO_BANK_TIMING_VIEWS) FORCE
	$(call stamp,$(ECO_BANK_TIMING_VIEWS) $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/final.spef $(LAYOUT_CONSTRAINTS) scripts/handoff_sdc.tcl,$(STA) $(PLATFORM_DIR))

$(ECO_HANDOFF_WORK)/hailstone_ct_%.sdc: $(ECO_HANDOFF_WORK)/hailstone_ct_%.sha
	LEVEL=hailstone_ct MODE=$* OUT=$@.new RECORD=$(@D)/hailstone_ct_$*.record $(ECO_HANDOFF_SDC_ENV) \
	  $(HANDOFF_SDC_STA) > $(@D)/hailstone_ct_$*.log 2>&1 || { grep -v "^Warning" $(@D)/hailstone_ct_$*.log | tail -20; false; }
	@grep "^at_mean_arrival\|^hailstone" $(@D)/hailstone_ct_$*.log
	LEVEL=hailstone_ct MODE=$* WRITTEN=$@.new RECORD=$(@D)/hailstone_ct_$*.record $(ECO_HANDOFF_SDC_ENV) \
	  $(WITHOUT_HELPER) $(HANDOFF_SDC_STA) > $(@D)/hailstone_ct_$*.proof 2>&1; status=$$?; grep "^PASS\|^FAIL" $(@D)/hailstone_ct_$*.proof; \
	  [ $$status -eq 0 ] && grep -q "^PASS .* read alone" $(@D)/hailstone_ct_$*.proof
	@mv $@.new $@

# Own checks of the ECO's top: flat timing with the banks, scan shift through every chain of the routed
# netlists, and the four-state reset check of the patched RTL and netlist
.PHONY: eco-flat-timing eco-flat-ir eco-check-scan eco-check-reset

ECO_FLAT_CHECKS := build/checks/hailstone_ct_eco
ECO_FLAT_TIMING = PLATFORM_DIR=$(PLATFORM_DIR) BANK_NETLIST=$(BANK_LAYOUT)/final.v BANK_SPEF=$(BANK_LAYOUT)/final.spef \
  TOP_SPEF=$(ECO_LAYOUT)/final.spef BUDGETS=signoff/hailstone_bank.budgets.toml $(STA) -no_splash -exit scripts/flat_timing.tcl
ECO_FLAT_REPORTS := $(foreach mode,func shift,$(foreach corner,slow fast,$(ECO_FLAT_CHECKS)/flat_$(mode)_$(corner).txt))

eco-flat-timing: $(ECO_FLAT_REPORTS)
	@status=0; for report in $^; do tail -1 $$report; grep -q "^PASS flat timing" $$report || status=1; done; exit $$status

$(ECO_FLAT_CHECKS)/flat_func_slow.txt $(ECO_FLAT_CHECKS)/flat_func_fast.txt: $(ECO_HANDOFF_WORK)/hailstone_ct_func.sdc
$(ECO_FLAT_CHECKS)/flat_shift_slow.txt $(ECO_FLAT_CHECKS)/flat_shift_fast.txt: $(ECO_HANDOFF_WORK)/hailstone_ct_shift.sdc
$(ECO_FLAT_CHECKS)/flat_%.txt: $(ECO_LAYOUT)/6_final.odb $(BANK_LAYOUT)/6_final.odb scripts/flat_timing.tcl $(LAYOUT_CONSTRAINTS)
	@mkdir -p $(@D)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) TOP_NETLIST=$(ECO_LAYOUT)/final.v \
	  TOP_SDC=$(ECO_HANDOFF_WORK)/hailstone_ct_$(word 1,$(subst _, ,$*)).sdc $(ECO_FLAT_TIMING) > $@.new 2>&1 || true
	@mv $@.new $@
	@grep "^insertion\|^skew\|^ports timed\|^PASS\|^FAIL" $@ | head -8

# the ECO top's own sign-off report
ECO_REPORT ?= build/signoff/hailstone_ct_eco/report.json

eco-flat-ir:
	tclsh scripts/flat_ir_drop.tcl $(BANK_REPORT) $(ECO_REPORT)

eco-check-scan: $(SCAN_FOLDER)/eco_final/verdict
	$(call summary,scan check of the ECO's top,$^)

$(SCAN_FOLDER)/eco_final/verdict: $(CHECK_FOLDER)/cells/models.sha $(ECO_LAYOUT)/6_final.odb FORCE
	$(call scan_run,$(@D),hailstone_ct,9,scan_check_tb,$(ECO_LAYOUT)/final.v $(BANK_FINAL))

ECO_RESET_RUNS := eco_rtl_top eco_synth_top

eco-check-reset: $(foreach run,$(ECO_RESET_RUNS),$(RESET_FOLDER)/$(run)/verdict)
	$(call summary,reset check of the ECO's top,$^)

$(RESET_FOLDER)/eco_rtl_top/verdict: $(ECO_SOURCE)/patched FORCE
	$(call simulation_run,$(@D),reset_check_tb,$(ECO_SOURCE)/tests/reset_check_tb.sv $(ECO_SOURCES) \
	  models/fakeregfile_64x64.sv $(CLOCK_GATE_MODEL))

$(RESET_FOLDER)/eco_synth_top/verdict: $(CHECK_FOLDER)/cells/models.sha $(ECO)/synth/hailstone_ct/synth.v FORCE
	$(call simulation_run,$(@D),reset_check_tb,$(ECO_SOURCE)/tests/reset_check_tb.sv $(ECO)/synth/hailstone_ct/synth.v \
	  $(BANK_SYNTH) models/fakeregfile_64x64.sv $(CELL_MODELS))

# Metal-only fix of a routed level: each new gate of a fix description taken from a free spare of its kind,
# the touched nets routed again, no cell added, moved, resized or removed. A trial runs it on a level's
# final layout and writes the level's final files into a folder of its own, which the frozen check compares
# with the start. Each trial names its level, start layout, fix description and the patch it stands for.
.PHONY: trial-top trial-bank

trial_level_top := hailstone_ct
trial_name_top := hold_reset
trial_start_top ?= $(TOP_LAYOUT)/6_final.odb
trial_fix_top ?= tests/cases/hold_reset_0x20.fix
trial_patch_top ?= tests/cases/hold_reset_0x20.patch

trial_level_bank := hailstone_bank
trial_name_bank := flush_spare_in
trial_start_bank ?= $(BANK_LAYOUT)/6_final.odb
trial_fix_bank ?= tests/cases/flush_spare_in.fix
trial_patch_bank ?= tests/cases/flush_spare_in.patch

METAL_COMMON := eco/metal_fix.tcl tools/eco_hooks.tcl flow/read_corners.tcl flow/spare_mix.tcl $(LAYOUT_CONSTRAINTS)
METAL_TIMING_COMMON := eco/metal_timing.tcl flow/read_corners.tcl $(LAYOUT_CONSTRAINTS)
TRIAL_PERIODS := 1000 909
TRIAL_FLOOR_PERIOD := 909
trial_settings_hailstone_ct := flow/top_settings.tcl
trial_settings_hailstone_bank := flow/bank_settings.tcl
trial_sdc_hailstone_ct := $(TOP_SDC)
trial_sdc_hailstone_bank := $(BANK_SDC)
trial_views_hailstone_ct = $(TOP_BANK_FINAL)
trial_views_hailstone_bank :=
trial_view_files_hailstone_ct = $(TOP_BANK_INPUTS)
trial_view_files_hailstone_bank :=
trial_lefs_hailstone_ct = $(PLATFORM_LEFS) $(abspath $(BANK_VIEWS)/hailstone_bank.lef)
trial_lefs_hailstone_bank = $(PLATFORM_LEFS)
trial_gds_hailstone_ct = $(PLATFORM_GDS) $(abspath $(BANK_LAYOUT)/final.gds)
trial_gds_hailstone_bank = $(PLATFORM_GDS)
TRIAL_LIBRARIES = $(LIBRARIES) $(foreach vt,$(wordlist 2,3,$(VT)),$(KIT_LIBRARIES)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
# The routed repair may give the top's trunk buffers the SLVT flavour, so the top's proof reads that library.
TRUNK_LIBRARY = $(KIT_LIBRARIES)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
trial_equivalence_hailstone_ct = libraries "$(TRIAL_LIBRARIES) $(TRUNK_LIBRARY)" clocks "core_clk reg_clk" \
  blackbox hailstone_bank rewire "u_bank0 scan_in scan_in\[7:0\]"
trial_equivalence_hailstone_bank = libraries "$(TRIAL_LIBRARIES) $(MEMORY_LIBRARY)" parameters VICTIM_ENTRIES=$(VICTIM_ENTRIES) \
  clocks core_clk

# $(call metal_trial,top|bank)
define metal_trial
TRIAL_$(1) := build/trial/$$(trial_level_$(1))_$$(trial_name_$(1))
TRIAL_RUN_$(1) = FLOW=flow ECO_HOOKS=tools/eco_hooks.tcl LEVEL_SETTINGS=$$(trial_settings_$$(trial_level_$(1))) \
  SDC=$$(trial_sdc_$$(trial_level_$(1))) $$(trial_views_$$(trial_level_$(1))) $$(PNR_RUN)

$$(TRIAL_$(1))/6_final.sha: $$(trial_start_$(1)) FORCE
	$$(call stamp,$$(trial_start_$(1)) $$(trial_fix_$(1)) $$(trial_settings_$$(trial_level_$(1))) $$(trial_view_files_$$(trial_level_$(1))) $$(METAL_COMMON),$$(BACK_END_VERSIONS))

# The start's DEF is copied beside the trial, where the trial's frozen check finds it.
$$(TRIAL_$(1))/6_final.odb: $$(TRIAL_$(1))/6_final.sha
	cp $$(dir $$(trial_start_$(1)))final.def $$(@D)/start.def
	START=$$(trial_start_$(1)) FIX=$$(trial_fix_$(1)) RESULTS=$$(@D) $$(TRIAL_RUN_$(1)) eco/metal_fix.tcl \
	  > $$(@D)/metal_fix.log 2>&1 || { tail -20 $$(@D)/metal_fix.log; false; }
	@grep -h "^spares in\|^allocated\|^metal fix\|^cut" $$(@D)/metal_fix.log

$$(TRIAL_$(1))/final.gds: $$(TRIAL_$(1))/6_final.odb flow/stream_gds.py
	$$(KLAYOUT) -zz -r flow/stream_gds.py -rd source=$$(@D)/final.def -rd out=$$@ \
	  -rd lyt=$$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$$(trial_lefs_$$(trial_level_$(1)))" \
	  -rd gds="$$(trial_gds_$$(trial_level_$(1)))" -rd empty="$$(GDS_BLACK_BOXES)" \
	  > $$(@D)/final_gds.log 2>&1 || { tail -20 $$(@D)/final_gds.log; false; }
	@tail -1 $$(@D)/final_gds.log

# Slack of the paths through the new gates at SS and FF, the spare's delay, and the same ends in the start,
# at each grade's period. At the 1.1 GHz grade's a fixed path must keep a setup slack of at least 0.
$$(TRIAL_$(1))/timing.txt: $$(TRIAL_$(1))/6_final.odb $$(METAL_TIMING_COMMON)
	for period in $$(TRIAL_PERIODS); do \
	  floor=""; if [ $$$$period = $$(TRIAL_FLOOR_PERIOD) ]; then floor=0; fi; \
	  CORE_PERIOD=$$$$period SETUP_FLOOR=$$$$floor DB=$$(@D)/6_final.odb SPEF=$$(@D)/final.spef \
	    ALLOCATION=$$(@D)/allocation.txt ENDPOINTS=$$(@D)/endpoints_$$$$period.txt $$(TRIAL_RUN_$(1)) eco/metal_timing.tcl \
	    > $$(@D)/timing_trial_$$$$period.log 2>&1 || { grep -v "^Warning" $$(@D)/timing_trial_$$$$period.log | tail -20; exit 1; }; \
	  CORE_PERIOD=$$$$period DB=$$(trial_start_$(1)) SPEF=$$(dir $$(trial_start_$(1)))final.spef \
	    START_ENDPOINTS=$$(@D)/endpoints_$$$$period.txt $$(TRIAL_RUN_$(1)) eco/metal_timing.tcl \
	    > $$(@D)/timing_start_$$$$period.log 2>&1 || { tail -20 $$(@D)/timing_start_$$$$period.log; exit 1; }; \
	done
	grep -h "^fixed path\|^spare delay\|^start path" \
	  $$(foreach period,$$(TRIAL_PERIODS),$$(@D)/timing_trial_$$(period).log $$(@D)/timing_start_$$(period).log) > $$@.new
	@mv $$@.new $$@
	@cat $$@

# Equivalence of the trial's netlist with the patched RTL. At the top the bank is a black box, whose first bank's chain inputs come from the top's own scan segment in
# the netlist and from the scan pins in the RTL, so the check takes them back to the pins (scan is held off).
$$(TRIAL_$(1))/source.sha: FORCE
	$$(call stamp,$$(SOURCES) $$(trial_patch_$(1)),)

$$(TRIAL_$(1))/source/patched: $$(TRIAL_$(1))/source.sha
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp -r rtl $$(@D)/
	patch -d $$(@D) -p1 --no-backup-if-mismatch < $$(trial_patch_$(1))
	touch $$@

$$(TRIAL_$(1))/equivalence.txt: $$(TRIAL_$(1))/6_final.odb $$(TRIAL_$(1))/source/patched tools/equivalence.tcl
	$$(EQUIVALENCE) top $$(trial_level_$(1)) work $$(@D)/equivalence \
	  sources "$$(addprefix $$(@D)/source/,$$(SOURCES))" netlist $$(@D)/final.v \
	  $$(trial_equivalence_$$(trial_level_$(1))) constants "scan_en 0" remove scan_out golden_x free \
	  threads $$(THREADS) budget $$(EQUIVALENCE_BUDGET_S) > $$@.new || { cat $$@.new; rm $$@.new; false; }
	@mv $$@.new $$@
	@cat $$@

# the sign-off command's frozen check against the start, with the trial's own configuration
$$(TRIAL_$(1))/frozen.verdict: $$(TRIAL_$(1))/final.gds signoff/trials/$$(trial_level_$(1))_$$(trial_name_$(1)).toml
	signoff run signoff/trials/$$(trial_level_$(1))_$$(trial_name_$(1)).toml --only frozen \
	  --out build/trial_$(1)_frozen > $$(@D)/frozen.log 2>&1; status=$$$$?; tail -3 $$(@D)/frozen.log; \
	  [ $$$$status -eq 0 ] && grep -q "^SIGNOFF PARTIAL" $$(@D)/frozen.log && ! grep -q "FAIL" $$(@D)/frozen.log
	@tail -1 $$(@D)/frozen.log > $$@
endef

$(eval $(call metal_trial,top))
$(eval $(call metal_trial,bank))

.PHONY: trials
trial-top: $(TRIAL_top)/frozen.verdict $(TRIAL_top)/equivalence.txt $(TRIAL_top)/timing.txt
trial-bank: $(TRIAL_bank)/frozen.verdict $(TRIAL_bank)/equivalence.txt $(TRIAL_bank)/timing.txt
trials: trial-bank trial-top

# The trial's equivalence must fail against the sources without the patch.
.PHONY: trial-equivalence-bad

trial-equivalence-bad: $(TRIAL_top)/6_final.odb tools/equivalence.tcl
	if $(EQUIVALENCE) top hailstone_ct work $(TRIAL_top)/equivalence_bad sources "$(SOURCES)" netlist $(TRIAL_top)/final.v \
	  $(trial_equivalence_hailstone_ct) constants "scan_en 0" remove scan_out golden_x free threads $(THREADS) \
	  budget $(EQUIVALENCE_BUDGET_S) > $(TRIAL_top)/equivalence_bad.txt; then \
	  echo "the trial's netlist passed against the unpatched sources"; false; else cat $(TRIAL_top)/equivalence_bad.txt; fi

# The stage must stop on a fix whose gate has no free spare within reach of every net it joins.
.PHONY: metal-fix-bad
METAL_BAD := build/trial/bad

metal-fix-bad: $(trial_start_top) tests/cases/out_of_reach.fix $(METAL_COMMON)
	@mkdir -p $(METAL_BAD)
	if START=$(trial_start_top) FIX=tests/cases/out_of_reach.fix RESULTS=$(METAL_BAD) $(TRIAL_RUN_top) eco/metal_fix.tcl \
	  > $(METAL_BAD)/metal_fix.log 2>&1; then echo "the stage took a gate beyond reach"; false; \
	else grep "no free .* spare within" $(METAL_BAD)/metal_fix.log; fi

# The floor must fail the top trial's fixed paths timed at a period that they cannot meet, 500 ps.
.PHONY: trial-timing-bad

trial-timing-bad: $(TRIAL_top)/6_final.odb $(METAL_TIMING_COMMON)
	if CORE_PERIOD=500 SETUP_FLOOR=0 DB=$(TRIAL_top)/6_final.odb SPEF=$(TRIAL_top)/final.spef \
	  ALLOCATION=$(TRIAL_top)/allocation.txt ENDPOINTS=$(TRIAL_top)/endpoints_bad.txt $(TRIAL_RUN_top) eco/metal_timing.tcl \
	  > $(TRIAL_top)/timing_bad.log 2>&1; then echo "the floor passed fixed paths timed at 500 ps"; false; \
	else grep "^FAIL fixed path" $(TRIAL_top)/timing_bad.log; fi

# Reserve for a metal-only fix at the 1.1 GHz grade: the end points of the bank, of the top alone and of the
# flat assembly by setup slack at SS at 909 ps, from the grade's written constraints, and how many have more
# than one spare gate with its wire to spare. 67 ps is the most that one spare AO22 with its wire took in
# release 1.3's trials. RESERVE_LAYOUTS and RESERVE_CONSTRAINTS let it count other layouts, such as an
# earlier release's, with their own written constraints at 909 ps.
.PHONY: reserve reserve-bad
RESERVE_PERIOD := 909
RESERVE_SLACK := 67
RESERVE_LAYOUTS ?= build/layout
RESERVE_BANK_VIEWS ?= $(BANK_VIEWS)
RESERVE_CONSTRAINTS ?= build/handoff_work_1100
RESERVE_FOLDER ?= build/checks_1100/reserve
RESERVE_SDC = $(RESERVE_CONSTRAINTS)/hailstone_bank_func.sdc $(RESERVE_CONSTRAINTS)/hailstone_ct_func.sdc
RESERVE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PERIOD=$(RESERVE_PERIOD) RESERVE=$(RESERVE_SLACK) \
  BANK_NETLIST=$(RESERVE_LAYOUTS)/hailstone_bank/final.v BANK_SPEF=$(RESERVE_LAYOUTS)/hailstone_bank/final.spef \
  TOP_NETLIST=$(RESERVE_LAYOUTS)/hailstone_ct/final.v TOP_SPEF=$(RESERVE_LAYOUTS)/hailstone_ct/final.spef \
  BANK_VIEWS=$(RESERVE_BANK_VIEWS)
RESERVE_STA = $(STA) -threads $(THREADS) -no_splash -exit scripts/reserve.tcl
RESERVE_SUMMARY = grep -v "^Warning" $(1).log | sed -n '/: setup slack of the end points\|^FAIL/,$$p' > $(1).txt
RESERVE_LEVELS := hailstone_bank:hailstone_bank hailstone_ct:hailstone_ct flat:hailstone_ct

reserve:
	$(MAKE) --no-print-directory GRADE=1100 $(RESERVE_SDC)
	@mkdir -p $(RESERVE_FOLDER)
	@status=0; for entry in $(RESERVE_LEVELS); do \
	  level=$${entry%%:*}; sdc=$(RESERVE_CONSTRAINTS)/$${entry#*:}_func.sdc; \
	  $(RESERVE_ENV) LEVEL=$$level SDC=$$sdc $(RESERVE_STA) > $(RESERVE_FOLDER)/$$level.log 2>&1 || status=1; \
	  $(call RESERVE_SUMMARY,$(RESERVE_FOLDER)/$$level); \
	  cat $(RESERVE_FOLDER)/$$level.txt; grep -q "^PASS reserve" $(RESERVE_FOLDER)/$$level.txt || status=1; \
	done; exit $$status

# The count must fail on the bank read with the 1.0 GHz grade's written constraints, and on the bank read
# with an extraction cut after its first net.
reserve-bad: $(BANK_LAYOUT)/6_final.odb
	$(MAKE) --no-print-directory GRADE=1000 build/handoff_work/hailstone_bank_func.sdc
	@mkdir -p $(RESERVE_FOLDER)/bad
	awk '/^\*D_NET/ { nets++ } nets < 2 { print }' $(BANK_LAYOUT)/final.spef > $(RESERVE_FOLDER)/bad/final.spef
	@status=0; \
	if $(RESERVE_ENV) LEVEL=hailstone_bank SDC=build/handoff_work/hailstone_bank_func.sdc $(RESERVE_STA) \
	  > $(RESERVE_FOLDER)/bad/period.log 2>&1; \
	then echo "the count passed the 1.0 GHz grade's constraints"; status=1; \
	else echo "period: $$(grep "^FAIL" $(RESERVE_FOLDER)/bad/period.log)"; \
	  grep -q "^FAIL core_clk has a period of 1000.0 ps" $(RESERVE_FOLDER)/bad/period.log || status=1; fi; \
	if $(RESERVE_ENV) LEVEL=hailstone_bank SDC=$(RESERVE_CONSTRAINTS)/hailstone_bank_func.sdc \
	  BANK_SPEF=$(RESERVE_FOLDER)/bad/final.spef $(RESERVE_STA) > $(RESERVE_FOLDER)/bad/unannotated.log 2>&1; \
	then echo "the count passed a bank without parasitics"; status=1; \
	else echo "unannotated: $$(grep "^FAIL" $(RESERVE_FOLDER)/bad/unannotated.log)"; \
	  grep -q "^FAIL .* loaded drivers without parasitics" $(RESERVE_FOLDER)/bad/unannotated.log || status=1; fi; \
	exit $$status
