# Top clock tree, routing, fill, GDS with the four banks, and the top's views. A stamp holds each stage's
# inputs, the bank's final views among them, so a stage is redone when their content changes; make builds
# those views first.
.PHONY: top-cts top-route top-final top-views top-final-picture flat-timing flat-timing-bad

TOP_VIEWS := build/views/hailstone_ct
TOP_BANK_FINAL = BANK_LEF=$(BANK_VIEWS)/hailstone_bank.lef BANK_VIEWS=$(BANK_VIEWS)
TOP_BANK_INPUTS = $(BANK_VIEWS)/hailstone_bank.lef $(foreach corner,slow fast,$(BANK_VIEWS)/hailstone_bank_$(corner).lib)
TOP_BACK_END_COMMON := flow/read_corners.tcl flow/extract.tcl flow/top_settings.tcl flow/spare_mix.tcl $(LAYOUT_CONSTRAINTS)

top-cts: $(TOP_LAYOUT)/4_cts.odb
top-route: $(TOP_LAYOUT)/5_route.odb
top-final: $(TOP_LAYOUT)/final.gds
top-views: $(TOP_VIEWS)/hailstone_ct.lef $(foreach corner,slow typical fast,$(TOP_VIEWS)/hailstone_ct_$(corner).lib)

$(TOP_LAYOUT)/4_cts.sha: $(TOP_LAYOUT)/3_place.odb $(TOP_BANK_INPUTS) FORCE
	$(call stamp,$(TOP_LAYOUT)/3_place.odb $(TOP_BANK_INPUTS) flow/top_cts.tcl flow/scan.tcl flow/clock_groups.tcl $(LAYOUT_HOOKS) $(TOP_BACK_END_COMMON),$(BACK_END_VERSIONS))

$(TOP_LAYOUT)/4_cts.odb: $(TOP_LAYOUT)/4_cts.sha
	RESULTS=$(@D) SDC=$(TOP_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(TOP_BANK_FINAL) $(PNR_RUN) flow/top_cts.tcl \
	  > $(@D)/4_cts.log 2>&1 || { tail -20 $(@D)/4_cts.log; false; }
	@grep -h "^clock trunk\|^top registers\|^bank pin\|gate\(d\| group\)\|^ungated\|^worst slack\|^tns\|^Design area" $(@D)/4_cts.log | tail -15

$(TOP_LAYOUT)/5_route.sha: $(TOP_LAYOUT)/4_cts.odb $(TOP_BANK_INPUTS) FORCE
	$(call stamp,$(TOP_LAYOUT)/4_cts.odb $(TOP_BANK_INPUTS) flow/top_route.tcl $(LAYOUT_HOOKS) $(TOP_BACK_END_COMMON),$(BACK_END_VERSIONS))

$(TOP_LAYOUT)/5_route.odb: $(TOP_LAYOUT)/5_route.sha
	RESULTS=$(@D) SDC=$(TOP_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(TOP_BANK_FINAL) $(PNR_RUN) flow/top_route.tcl \
	  > $(@D)/5_route.log 2>&1 || { tail -20 $(@D)/5_route.log; false; }
	@grep -h "^worst slack\|^tns\|^Design area\|DRT-0199" $(@D)/5_route.log | tail -6

# repair on the extracted wires of the routed top
$(TOP_LAYOUT)/5_repair.sha: $(TOP_LAYOUT)/5_route.odb $(TOP_BANK_INPUTS) FORCE
	$(call stamp,$(TOP_LAYOUT)/5_route.odb $(TOP_BANK_INPUTS) flow/top_repair.tcl $(LAYOUT_HOOKS) $(TOP_BACK_END_COMMON),$(BACK_END_VERSIONS))

$(TOP_LAYOUT)/5_repair.odb: $(TOP_LAYOUT)/5_repair.sha
	RESULTS=$(@D) SDC=$(TOP_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) OPENROAD=$(OPENROAD) $(TOP_BANK_FINAL) $(PNR_RUN) flow/top_repair.tcl \
	  > $(@D)/5_repair.log 2>&1 || { tail -20 $(@D)/5_repair.log; false; }
	@grep -h "^routed repair\|^hold repair on\|^worst slack\|^tns" $(@D)/5_repair.log | tail -6

$(TOP_LAYOUT)/6_final.sha: $(TOP_LAYOUT)/5_repair.odb $(TOP_BANK_INPUTS) FORCE
	$(call stamp,$(TOP_LAYOUT)/5_repair.odb $(TOP_BANK_INPUTS) flow/top_final.tcl $(TOP_BACK_END_COMMON),$(BACK_END_VERSIONS))

$(TOP_LAYOUT)/6_final.odb: $(TOP_LAYOUT)/6_final.sha
	RESULTS=$(@D) SDC=$(TOP_SDC) OPENROAD=$(OPENROAD) $(TOP_BANK_FINAL) $(PNR_RUN) flow/top_final.tcl \
	  > $(@D)/6_final.log 2>&1 || { tail -20 $(@D)/6_final.log; false; }
	@grep -h "^worst slack\|^tns\|^Design area" $(@D)/6_final.log | tail -5

# GDS of the top with the bank's own GDS in each instance; the register files stay black boxes. The
# reader takes relative LEF paths from the DEF's folder, so the bank's are given in full.
$(TOP_LAYOUT)/final.gds: $(TOP_LAYOUT)/6_final.odb $(BANK_LAYOUT)/final.gds flow/stream_gds.py
	$(KLAYOUT) -zz -r flow/stream_gds.py -rd source=$(@D)/final.def -rd out=$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(PLATFORM_LEFS) $(abspath $(BANK_VIEWS)/hailstone_bank.lef)" \
	  -rd gds="$(PLATFORM_GDS) $(abspath $(BANK_LAYOUT)/final.gds)" -rd empty="$(GDS_BLACK_BOXES)" \
	  > $(@D)/final_gds.log 2>&1 || { tail -20 $(@D)/final_gds.log; false; }
	@tail -1 $(@D)/final_gds.log

# The routed top's pictures, the banks drawn as their abstracts: with its wires (runs/hailstone_ct.png is a
# copy), and with its spare islands alone (runs/hailstone_ct_spares.png)
top-final-picture: $(TOP_LAYOUT)/hailstone_ct_final.png $(TOP_LAYOUT)/hailstone_ct_spares.png

$(TOP_LAYOUT)/hailstone_ct_final.png: $(TOP_LAYOUT)/6_final.odb flow/picture.tcl
	DEF=$(@D)/final.def EXTRA_LEFS=$(BANK_VIEWS)/hailstone_bank.lef WIDTH=900 IMAGE=$@ $(PICTURE_RUN) \
	  > $(@D)/final_picture.log 2>&1 || { tail -5 $(@D)/final_picture.log; false; }

$(TOP_LAYOUT)/hailstone_ct_spares.png: $(TOP_LAYOUT)/6_final.odb flow/picture.tcl
	DEF=$(@D)/final.def EXTRA_LEFS=$(BANK_VIEWS)/hailstone_bank.lef SPARES=1 WIDTH=900 IMAGE=$@ $(PICTURE_RUN) \
	  > $(@D)/spares_picture.log 2>&1 || { tail -5 $(@D)/spares_picture.log; false; }
	@grep "^spares highlighted" $(@D)/spares_picture.log

# Views from constraints without the driving cells and from one corner a session, as for the bank
$(TOP_VIEWS)/constraints.sha: FORCE
	$(call stamp,$(LAYOUT_CONSTRAINTS),)

$(TOP_VIEWS)/constraints/hailstone_ct_func.sdc: $(TOP_VIEWS)/constraints.sha
	@mkdir -p $(@D)
	for file in $(LAYOUT_CONSTRAINTS); do sed '/set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done

$(TOP_VIEWS)/views.sha: $(TOP_LAYOUT)/6_final.odb $(BANK_VIEWS)/hailstone_bank_typical.lib $(TOP_BANK_INPUTS) FORCE
	$(call stamp,$(TOP_LAYOUT)/6_final.odb $(TOP_LAYOUT)/final.spef $(BANK_VIEWS)/hailstone_bank_typical.lib $(TOP_BANK_INPUTS) flow/top_views.tcl $(TOP_BACK_END_COMMON),$(BACK_END_VERSIONS))

$(TOP_VIEWS)/hailstone_ct.lef: $(TOP_VIEWS)/views.sha
	RESULTS=$(TOP_LAYOUT) VIEWS=$(@D) VIEW=abstract $(TOP_BANK_FINAL) $(PNR_RUN) flow/top_views.tcl \
	  > $(@D)/abstract.log 2>&1 || { tail -20 $(@D)/abstract.log; false; }

$(TOP_VIEWS)/hailstone_ct_%.lib: $(TOP_VIEWS)/views.sha $(TOP_VIEWS)/constraints/hailstone_ct_func.sdc
	RESULTS=$(TOP_LAYOUT) VIEWS=$(@D) VIEW=$* SDC=$(@D)/constraints/hailstone_ct_func.sdc $(TOP_BANK_FINAL) \
	  $(PNR_RUN) flow/top_views.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; false; }

# Flat timing of the assembly: both levels' final netlists and extractions, each bank port's budget against
# its flat slack, and the insertion delay and skew of core_clk from the corner, in each mode and corner.
# The grade gives the period, the bank's budgets and the written constraints.
FLAT_CHECKS := $(GRADE_CHECKS)/hailstone_ct
HANDOFF_WORK := build/handoff_work$(GRADE_SUFFIX)
GRADE_BUDGETS := signoff/hailstone_bank$(GRADE_SUFFIX).budgets.toml
FLAT_TIMING = PLATFORM_DIR=$(PLATFORM_DIR) BANK_NETLIST=$(BANK_LAYOUT)/final.v BANK_SPEF=$(BANK_LAYOUT)/final.spef \
  TOP_SPEF=$(TOP_LAYOUT)/final.spef BUDGETS=$(GRADE_BUDGETS) CORE_PERIOD=$(GRADE_PERIOD) $(STA) -no_splash -exit scripts/flat_timing.tcl
FLAT_REPORTS := $(foreach mode,func shift,$(foreach corner,slow fast,$(FLAT_CHECKS)/flat_$(mode)_$(corner).txt))

flat-timing: $(FLAT_REPORTS)
	@status=0; for report in $^; do tail -1 $$report; grep -q "^PASS flat timing" $$report || status=1; done; exit $$status

# A report is kept whether the check passes or fails; the summary above gives the verdict.
$(FLAT_CHECKS)/flat_func_slow.txt $(FLAT_CHECKS)/flat_func_fast.txt: $(HANDOFF_WORK)/hailstone_ct_func.sdc
$(FLAT_CHECKS)/flat_shift_slow.txt $(FLAT_CHECKS)/flat_shift_fast.txt: $(HANDOFF_WORK)/hailstone_ct_shift.sdc
$(FLAT_CHECKS)/flat_%.txt: $(TOP_LAYOUT)/6_final.odb $(BANK_LAYOUT)/6_final.odb scripts/flat_timing.tcl $(LAYOUT_CONSTRAINTS) \
  $(GRADE_BUDGETS)
	@mkdir -p $(@D)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) TOP_NETLIST=$(TOP_LAYOUT)/final.v \
	  TOP_SDC=$(HANDOFF_WORK)/hailstone_ct_$(word 1,$(subst _, ,$*)).sdc $(FLAT_TIMING) > $@.new 2>&1 || true
	@mv $@.new $@
	@grep "^insertion\|^skew\|^ports timed\|^PASS\|^FAIL" $@ | head -8

# The check must fail on two copies of the final top: one with its trunk buffers swapped for BUFx2, and one
# in which the first bank's cfg_flush pin is left open. An unused spare pin, tied or open at the top, is
# listed as having no path, and that rule must not pass an ordinary pin with none.
flat-timing-bad: $(TOP_LAYOUT)/6_final.odb $(BANK_LAYOUT)/6_final.odb $(HANDOFF_WORK)/hailstone_ct_func.sdc
	@mkdir -p $(FLAT_CHECKS)/bad
	sed 's/^ *BUF[A-Za-z0-9_]* clock_trunk_/ BUFx2_ASAP7_75t_R clock_trunk_/' $(TOP_LAYOUT)/final.v > $(FLAT_CHECKS)/bad/final.v
	if MODE=func CORNER=slow TOP_NETLIST=$(FLAT_CHECKS)/bad/final.v TOP_SDC=$(HANDOFF_WORK)/hailstone_ct_func.sdc \
	  $(FLAT_TIMING) > $(FLAT_CHECKS)/bad/flat.txt 2>&1; \
	then echo "the check passed a weak trunk"; false; else grep "^insertion\|^FAIL insertion" $(FLAT_CHECKS)/bad/flat.txt; fi
	sed 's/^\( *hailstone_bank u_bank0 (\.cfg_flush(\)[^)]*)/\1)/' $(TOP_LAYOUT)/final.v > $(FLAT_CHECKS)/bad/open_pin.v
	@if cmp -s $(TOP_LAYOUT)/final.v $(FLAT_CHECKS)/bad/open_pin.v; then echo "u_bank0's cfg_flush was not found"; false; fi
	if MODE=func CORNER=slow TOP_NETLIST=$(FLAT_CHECKS)/bad/open_pin.v TOP_SDC=$(HANDOFF_WORK)/hailstone_ct_func.sdc \
	  $(FLAT_TIMING) > $(FLAT_CHECKS)/bad/open_pin.txt 2>&1; \
	then echo "the check passed an open bank pin"; false; fi
	@grep "^port u_bank0/cfg_flush \|^port u_bank0/spare_in\[0\] \|^port u_bank0/spare_out\[0\] \|^FAIL" $(FLAT_CHECKS)/bad/open_pin.txt
	@grep -q "^FAIL u_bank0/cfg_flush has no timed path in func" $(FLAT_CHECKS)/bad/open_pin.txt

# The top's balanced mean clock arrival, flat, against release 1.3's at each corner, with the registers behind
# clock gates against the ungated ones at each level
CLOCK_GROUPS = PLATFORM_DIR=$(PLATFORM_DIR) BANK_NETLIST=$(BANK_LAYOUT)/final.v BANK_SPEF=$(BANK_LAYOUT)/final.spef \
  TOP_SPEF=$(TOP_LAYOUT)/final.spef $(STA) -no_splash -exit scripts/clock_groups.tcl
CLOCK_GROUPS_REPORTS := $(foreach corner,slow fast,$(FLAT_CHECKS)/clock_groups_$(corner).txt)

.PHONY: clock-groups clock-groups-bad
clock-groups: $(CLOCK_GROUPS_REPORTS)
	@status=0; for report in $^; do tail -1 $$report; grep -q "^PASS clock groups" $$report || status=1; done; exit $$status

# A report is kept whether the check passes or fails; the summary above gives the verdict.
$(FLAT_CHECKS)/clock_groups_%.txt: $(TOP_LAYOUT)/6_final.odb $(BANK_LAYOUT)/6_final.odb scripts/clock_groups.tcl $(LAYOUT_CONSTRAINTS)
	@mkdir -p $(@D)
	CORNER=$* TOP_NETLIST=$(TOP_LAYOUT)/final.v $(CLOCK_GROUPS) > $@.new 2>&1 || true
	@mv $@.new $@
	@grep -A1 "^top at\|^u_bank0 at" $@ | grep -v "^--"; grep "^top balanced" $@

# The check must fail on the final top with its root buffer swapped for BUFx2.
clock-groups-bad: $(TOP_LAYOUT)/6_final.odb $(BANK_LAYOUT)/6_final.odb
	@mkdir -p $(FLAT_CHECKS)/bad
	sed 's/^ *BUF[A-Za-z0-9_]* clkbuf_0_core_clk / BUFx2_ASAP7_75t_R clkbuf_0_core_clk /' $(TOP_LAYOUT)/final.v > $(FLAT_CHECKS)/bad/root.v
	if CORNER=slow TOP_NETLIST=$(FLAT_CHECKS)/bad/root.v $(CLOCK_GROUPS) > $(FLAT_CHECKS)/bad/clock_groups.txt 2>&1; \
	then echo "the check passed a weak root"; false; else grep "^top balanced\|^FAIL" $(FLAT_CHECKS)/bad/clock_groups.txt; fi

# Diagnosis of the top's tree before repair (the intake's hold and the early group's paths) and of the
# crosstalk cures on its global routes, net by net
.PHONY: top-diagnosis
TOP_DIAGNOSIS := build/diagnosis/hailstone_ct
DIAGNOSIS_RUN = SDC=$(TOP_SDC) $(TOP_BANK_FINAL) $(PNR_RUN)

top-diagnosis: $(TOP_DIAGNOSIS)/intake.txt $(TOP_DIAGNOSIS)/cures.txt

$(TOP_DIAGNOSIS)/intake.txt: $(TOP_LAYOUT)/4_cts.odb scripts/intake_diagnosis.tcl
	@mkdir -p $(@D)
	DB=$(TOP_LAYOUT)/4_tree.odb PATHS=$(@D)/intake_paths.txt SLACKS=$(@D)/group_slacks.txt $(DIAGNOSIS_RUN) \
	  scripts/intake_diagnosis.tcl > $(@D)/intake.log 2>&1 || { tail -20 $(@D)/intake.log; false; }
	@sed -n '/^registers:/,/^PASS/p' $(@D)/intake.log | grep -v "^\[" > $@
	@cat $@

$(TOP_DIAGNOSIS)/cures.txt: $(TOP_LAYOUT)/5_route.odb scripts/cure_reading.tcl
	@mkdir -p $(@D)
	DB=$(TOP_LAYOUT)/5_global_route_unrepaired.odb NETS=$(@D)/cure_nets.txt ALL_NETS=$(@D)/all_nets.txt \
	  $(DIAGNOSIS_RUN) scripts/cure_reading.tcl > $(@D)/cures.log 2>&1 || { tail -20 $(@D)/cures.log; false; }
	@sed -n '/^nets read/,/^PASS/p' $(@D)/cures.log | grep -v "^\[\|^ *[0-9]* |\|^ *final |\|^---\|^Iteration" > $@
	@cat $@
