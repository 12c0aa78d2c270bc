# Layout through global placement, bank then top

.PHONY: bank-floorplan bank-grid bank-place bank-picture top-floorplan top-grid top-place top-picture \
        layout-place check-floorplan check-floorplan-bank check-floorplan-bad

LAYOUT_THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
BANK_NETLIST ?= build/synth/hailstone_bank/synth.v
TOP_NETLIST ?= build/synth/hailstone_ct/synth.v
BANK_SDC ?= constraints/hailstone_bank_func.sdc
TOP_SDC ?= constraints/hailstone_ct_func.sdc
BANK_LAYOUT := build/layout/hailstone_bank
TOP_LAYOUT := build/layout/hailstone_ct

LAYOUT_CONSTRAINTS := $(wildcard constraints/*.sdc)
LAYOUT_COMMON := flow/read_kit.tcl flow/scan.tcl flow/pins.tcl flow/spare_mix.tcl
# the spare stage and the mix of its islands, which the level settings read
SPARE_SCRIPTS := flow/spares.tcl flow/spare_mix.tcl
PNR_RUN = PLATFORM_DIR=$(PLATFORM_DIR) VT="$(VT)" $(LAYOUT_RUN)
# The gui runs offscreen, since highlights need it.
PICTURE_RUN = PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -exit flow/picture.tcl

# bank
bank-floorplan: $(BANK_LAYOUT)/1_floorplan.odb
bank-grid: $(BANK_LAYOUT)/2_grid.odb
bank-place: $(BANK_LAYOUT)/3_place.odb
bank-picture: $(BANK_LAYOUT)/hailstone_bank.png

# A stamp holds the hash of each stage's inputs, so a stage is redone when their content changes.
PLACE_VERSIONS = $(LAYOUT_VERSION) VT=$(VT) threads=$(LAYOUT_THREADS) CORE_PERIOD=$(CORE_PERIOD)
# The constraints must match what they name. A stage whose log shows an object not found has failed.
UNMATCHED = if grep -h "WARNING STA-[0-9]*\] .* not found" $(@D)/$(1).log; then echo "a constraint matches nothing"; false; fi

$(BANK_LAYOUT)/1_floorplan.sha: $(BANK_NETLIST) FORCE
	$(call stamp,$(BANK_NETLIST) flow/bank_floorplan.tcl flow/bank_settings.tcl $(LAYOUT_COMMON),$(PLACE_VERSIONS))

$(BANK_LAYOUT)/1_floorplan.odb: $(BANK_LAYOUT)/1_floorplan.sha
	NETLIST=$(BANK_NETLIST) RESULTS=$(@D) $(PNR_RUN) flow/bank_floorplan.tcl \
	  > $(@D)/1_floorplan.log 2>&1 || { tail -20 $(@D)/1_floorplan.log; false; }
	@grep -h "^bank \|^cells \|^scan swap" $(@D)/1_floorplan.log

$(BANK_LAYOUT)/2_grid.sha: $(BANK_LAYOUT)/1_floorplan.odb FORCE
	$(call stamp,$(BANK_LAYOUT)/1_floorplan.odb flow/bank_grid.tcl flow/bank_settings.tcl,$(PLACE_VERSIONS))

$(BANK_LAYOUT)/2_grid.odb: $(BANK_LAYOUT)/2_grid.sha
	RESULTS=$(@D) $(PNR_RUN) flow/bank_grid.tcl \
	  > $(@D)/2_grid.log 2>&1 || { tail -20 $(@D)/2_grid.log; false; }

$(BANK_LAYOUT)/3_place.sha: $(BANK_LAYOUT)/2_grid.odb FORCE
	$(call stamp,$(BANK_LAYOUT)/2_grid.odb flow/bank_place.tcl flow/gates.tcl flow/bank_settings.tcl flow/scan.tcl $(SPARE_SCRIPTS) $(LAYOUT_CONSTRAINTS),$(PLACE_VERSIONS))

$(BANK_LAYOUT)/3_place.odb: $(BANK_LAYOUT)/3_place.sha
	RESULTS=$(@D) SDC=$(BANK_SDC) $(PNR_RUN) flow/bank_place.tcl \
	  > $(@D)/3_place.log 2>&1 || { tail -20 $(@D)/3_place.log; false; }
	@$(call UNMATCHED,3_place)
	@grep -h "^gate " $(@D)/3_place.log
	@grep -h "^scan chain\|^spares:\|^worst slack\|^tns\|^Design area" $(@D)/3_place.log

$(BANK_LAYOUT)/hailstone_bank.png: $(BANK_LAYOUT)/3_place.odb flow/picture.tcl
	DEF=$(@D)/3_place.def IMAGE=$@ $(PICTURE_RUN) > $(@D)/picture.log 2>&1

# top, with the bank's abstract and timing view from its placement
top-floorplan: $(TOP_LAYOUT)/1_floorplan.odb
top-grid: $(TOP_LAYOUT)/2_grid.odb
top-place: $(TOP_LAYOUT)/3_place.odb
top-picture: $(TOP_LAYOUT)/hailstone_ct.png

TOP_BANK_VIEWS = BANK_LEF=$(BANK_LAYOUT)/hailstone_bank.lef BANK_LIB=$(BANK_LAYOUT)/hailstone_bank.lib

$(TOP_LAYOUT)/1_floorplan.sha: $(TOP_NETLIST) $(BANK_LAYOUT)/3_place.odb FORCE
	$(call stamp,$(TOP_NETLIST) $(BANK_LAYOUT)/hailstone_bank.lef flow/top_floorplan.tcl flow/top_settings.tcl $(LAYOUT_COMMON),$(PLACE_VERSIONS))

$(TOP_LAYOUT)/1_floorplan.odb: $(TOP_LAYOUT)/1_floorplan.sha
	NETLIST=$(TOP_NETLIST) RESULTS=$(@D) $(TOP_BANK_VIEWS) $(PNR_RUN) flow/top_floorplan.tcl \
	  > $(@D)/1_floorplan.log 2>&1 || { tail -20 $(@D)/1_floorplan.log; false; }
	@grep -h "^die \|^top cells\|^scan swap" $(@D)/1_floorplan.log

$(TOP_LAYOUT)/2_grid.sha: $(TOP_LAYOUT)/1_floorplan.odb FORCE
	$(call stamp,$(TOP_LAYOUT)/1_floorplan.odb flow/top_grid.tcl flow/top_settings.tcl,$(PLACE_VERSIONS))

$(TOP_LAYOUT)/2_grid.odb: $(TOP_LAYOUT)/2_grid.sha
	RESULTS=$(@D) $(TOP_BANK_VIEWS) $(PNR_RUN) flow/top_grid.tcl \
	  > $(@D)/2_grid.log 2>&1 || { tail -20 $(@D)/2_grid.log; false; }
	@grep -h "bumps:" $(@D)/2_grid.log

$(TOP_LAYOUT)/3_place.sha: $(TOP_LAYOUT)/2_grid.odb FORCE
	$(call stamp,$(TOP_LAYOUT)/2_grid.odb $(BANK_LAYOUT)/hailstone_bank.lib flow/top_place.tcl flow/top_settings.tcl flow/scan.tcl $(SPARE_SCRIPTS) $(LAYOUT_HOOKS) $(LAYOUT_CONSTRAINTS),$(PLACE_VERSIONS))

$(TOP_LAYOUT)/3_place.odb: $(TOP_LAYOUT)/3_place.sha
	RESULTS=$(@D) SDC=$(TOP_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(TOP_BANK_VIEWS) $(PNR_RUN) flow/top_place.tcl \
	  > $(@D)/3_place.log 2>&1 || { tail -20 $(@D)/3_place.log; false; }
	@$(call UNMATCHED,3_place)
	@grep -h "^scan chain\|^spares:\|^worst slack\|^tns\|^Design area" $(@D)/3_place.log

$(TOP_LAYOUT)/hailstone_ct.png: $(TOP_LAYOUT)/3_place.odb flow/picture.tcl
	DEF=$(@D)/3_place.def EXTRA_LEFS=$(BANK_LAYOUT)/hailstone_bank.lef IMAGE=$@ $(PICTURE_RUN) > $(@D)/picture.log 2>&1

layout-place: bank-place top-place bank-picture top-picture

# floorplan and scan targets of both placed levels
CHECK_FLOORPLAN = PLATFORM_DIR=$(PLATFORM_DIR) VT="$(VT)" $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

check-floorplan: $(BANK_LAYOUT)/3_place.odb $(TOP_LAYOUT)/3_place.odb
	BANK_START=$(BANK_LAYOUT)/1_floorplan.def BANK_DEF=$(BANK_LAYOUT)/3_place.def \
	  BANK_LEF=$(BANK_LAYOUT)/hailstone_bank.lef TOP_DEF=$(TOP_LAYOUT)/3_place.def $(CHECK_FLOORPLAN)

check-floorplan-bank: $(BANK_LAYOUT)/3_place.odb
	BANK_START=$(BANK_LAYOUT)/1_floorplan.def BANK_DEF=$(BANK_LAYOUT)/3_place.def $(CHECK_FLOORPLAN)

# The check must fail on a placed top whose clock pin was moved to the top edge.
check-floorplan-bad: $(BANK_LAYOUT)/3_place.odb $(TOP_LAYOUT)/3_place.odb
	@mkdir -p build/layout/bad
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(TOP_LAYOUT)/3_place.def BANK_LEF=$(BANK_LAYOUT)/hailstone_bank.lef \
	  PORT=core_clk OUT=build/layout/bad/hailstone_ct.def $(OPENROAD) -no_init -exit scripts/move_pin.tcl > /dev/null
	if BANK_START=$(BANK_LAYOUT)/1_floorplan.def BANK_DEF=$(BANK_LAYOUT)/3_place.def \
	  BANK_LEF=$(BANK_LAYOUT)/hailstone_bank.lef TOP_DEF=build/layout/bad/hailstone_ct.def $(CHECK_FLOORPLAN) \
	  > build/layout/bad/check.txt; then echo "the check passed a misplaced pin"; false; \
	else grep "^FAIL" build/layout/bad/check.txt; fi

# Bank clock tree, routing, fill, GDS and the views for the top. A stamp holds each stage's inputs, so a
# stage is redone when their content changes.
.PHONY: bank-cts bank-route bank-final bank-views check-clock check-clock-bad

BANK_VIEWS := build/views/hailstone_bank
BACK_END_COMMON := flow/read_corners.tcl flow/bank_settings.tcl flow/spare_mix.tcl $(LAYOUT_CONSTRAINTS)
BACK_END_VERSIONS = $(LAYOUT_VERSION) VT=$(VT) threads=$(LAYOUT_THREADS) CORE_PERIOD=$(CORE_PERIOD)
# options of the layout tool's own, which the scripts take from the tools' folder
LAYOUT_HOOKS ?= tools/layout_hooks.tcl
KLAYOUT ?= klayout
PLATFORM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
PLATFORM_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The register file has no layout, so it stays an empty cell in the GDS.
GDS_BLACK_BOXES = fakeregfile_64x64

bank-cts: $(BANK_LAYOUT)/4_cts.odb
bank-route: $(BANK_LAYOUT)/5_route.odb
bank-final: $(BANK_LAYOUT)/final.gds
bank-views: $(BANK_VIEWS)/hailstone_bank.lef $(foreach corner,slow typical fast,$(BANK_VIEWS)/hailstone_bank_$(corner).lib)

# The routed bank's pictures: with its wires (runs/hailstone_bank.png is a copy), and with its spare islands
# alone (runs/hailstone_bank_spares.png)
.PHONY: bank-final-picture
bank-final-picture: $(BANK_LAYOUT)/hailstone_bank_final.png $(BANK_LAYOUT)/hailstone_bank_spares.png

$(BANK_LAYOUT)/hailstone_bank_final.png: $(BANK_LAYOUT)/6_final.odb flow/picture.tcl
	DEF=$(@D)/final.def WIDTH=400 IMAGE=$@ $(PICTURE_RUN) > $(@D)/final_picture.log 2>&1 \
	  || { tail -5 $(@D)/final_picture.log; false; }

$(BANK_LAYOUT)/hailstone_bank_spares.png: $(BANK_LAYOUT)/6_final.odb flow/picture.tcl
	DEF=$(@D)/final.def SPARES=1 WIDTH=400 IMAGE=$@ $(PICTURE_RUN) > $(@D)/spares_picture.log 2>&1 \
	  || { tail -5 $(@D)/spares_picture.log; false; }
	@grep "^spares highlighted" $(@D)/spares_picture.log

$(BANK_LAYOUT)/4_cts.sha: $(BANK_LAYOUT)/3_place.odb FORCE
	$(call stamp,$(BANK_LAYOUT)/3_place.odb flow/bank_cts.tcl flow/scan.tcl flow/clock_groups.tcl $(BACK_END_COMMON),$(BACK_END_VERSIONS))

$(BANK_LAYOUT)/4_cts.odb: $(BANK_LAYOUT)/4_cts.sha
	RESULTS=$(@D) SDC=$(BANK_SDC) $(PNR_RUN) flow/bank_cts.tcl \
	  > $(@D)/4_cts.log 2>&1 || { tail -20 $(@D)/4_cts.log; false; }
	@grep -h "^worst slack\|^tns\|^Design area" $(@D)/4_cts.log | tail -5

$(BANK_LAYOUT)/5_route.sha: $(BANK_LAYOUT)/4_cts.odb FORCE
	$(call stamp,$(BANK_LAYOUT)/4_cts.odb flow/bank_route.tcl $(BACK_END_COMMON),$(BACK_END_VERSIONS))

$(BANK_LAYOUT)/5_route.odb: $(BANK_LAYOUT)/5_route.sha
	RESULTS=$(@D) SDC=$(BANK_SDC) $(PNR_RUN) flow/bank_route.tcl \
	  > $(@D)/5_route.log 2>&1 || { tail -20 $(@D)/5_route.log; false; }
	@grep -h "^worst slack\|^tns\|^Design area\|DRT-0199" $(@D)/5_route.log | tail -6

$(BANK_LAYOUT)/6_final.sha: $(BANK_LAYOUT)/5_route.odb FORCE
	$(call stamp,$(BANK_LAYOUT)/5_route.odb flow/bank_final.tcl $(BACK_END_COMMON),$(BACK_END_VERSIONS))

$(BANK_LAYOUT)/6_final.odb: $(BANK_LAYOUT)/6_final.sha
	RESULTS=$(@D) SDC=$(BANK_SDC) $(PNR_RUN) flow/bank_final.tcl \
	  > $(@D)/6_final.log 2>&1 || { tail -20 $(@D)/6_final.log; false; }
	@grep -h "^worst slack\|^tns\|^Design area" $(@D)/6_final.log | tail -5

$(BANK_LAYOUT)/final.gds: $(BANK_LAYOUT)/6_final.odb flow/stream_gds.py
	$(KLAYOUT) -zz -r flow/stream_gds.py -rd source=$(@D)/final.def -rd out=$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(PLATFORM_LEFS)" -rd gds="$(PLATFORM_GDS)" \
	  -rd empty="$(GDS_BLACK_BOXES)" > $(@D)/final_gds.log 2>&1 || { tail -20 $(@D)/final_gds.log; false; }
	@tail -1 $(@D)/final_gds.log

# Views come from constraints without the driving cells, which the timing model would count into every
# arc, and from one corner a session.
$(BANK_VIEWS)/constraints.sha: FORCE
	$(call stamp,$(LAYOUT_CONSTRAINTS),)

$(BANK_VIEWS)/constraints/hailstone_bank_func.sdc: $(BANK_VIEWS)/constraints.sha
	@mkdir -p $(@D)
	for file in $(LAYOUT_CONSTRAINTS); do sed '/set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done

$(BANK_VIEWS)/views.sha: $(BANK_LAYOUT)/6_final.odb FORCE
	$(call stamp,$(BANK_LAYOUT)/6_final.odb $(BANK_LAYOUT)/final.spef flow/bank_views.tcl $(BACK_END_COMMON),$(BACK_END_VERSIONS))

$(BANK_VIEWS)/hailstone_bank.lef: $(BANK_VIEWS)/views.sha
	RESULTS=$(BANK_LAYOUT) VIEWS=$(@D) VIEW=abstract $(PNR_RUN) flow/bank_views.tcl \
	  > $(@D)/abstract.log 2>&1 || { tail -20 $(@D)/abstract.log; false; }

$(BANK_VIEWS)/hailstone_bank_%.lib: $(BANK_VIEWS)/views.sha $(BANK_VIEWS)/constraints/hailstone_bank_func.sdc
	RESULTS=$(BANK_LAYOUT) VIEWS=$(@D) VIEW=$* SDC=$(@D)/constraints/hailstone_bank_func.sdc $(PNR_RUN) \
	  flow/bank_views.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; false; }

# Insertion delay and skew inside the bank, on the extracted final layout
CLOCK_CHECK = PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(BANK_SDC) $(OPENROAD) -no_init -exit

check-clock: $(BANK_LAYOUT)/6_final.odb
	@mkdir -p build/checks/hailstone_bank
	DEF=$(BANK_LAYOUT)/final.def CORNER=slow $(CLOCK_CHECK) scripts/insertion_delay.tcl \
	  > build/checks/hailstone_bank/insertion_delay.txt 2>&1; status=$$?; tail -2 build/checks/hailstone_bank/insertion_delay.txt; \
	  for corner in slow typical fast; do \
	    DEF=$(BANK_LAYOUT)/final.def CORNER=$$corner $(CLOCK_CHECK) scripts/clock_skew.tcl \
	      > build/checks/hailstone_bank/clock_skew_$$corner.txt 2>&1 || status=1; \
	    tail -2 build/checks/hailstone_bank/clock_skew_$$corner.txt; \
	  done; exit $$status

# Each check must fail on the final layout with a weak clock buffer: the root for the insertion delay, a
# leaf for the skew. The weak cell's pins miss the routed wires, so the bad layouts take the parasitics
# that the check extracts from the good one.
BAD_CLOCK = build/checks/hailstone_bank/bad

check-clock-bad: $(BANK_LAYOUT)/6_final.odb
	@mkdir -p $(BAD_CLOCK)
	DEF=$(BANK_LAYOUT)/final.def CORNER=slow SPEF_OUT=$(BAD_CLOCK)/final_slow.spef $(CLOCK_CHECK) \
	  scripts/insertion_delay.tcl > $(BAD_CLOCK)/good.txt 2>&1
	DEF=$(BANK_LAYOUT)/final.def INSTANCE=clkbuf_0_core_clk MASTER=BUFx2_ASAP7_75t_R OUT=$(BAD_CLOCK)/root.def \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -no_init -exit scripts/slow_clock_buffer.tcl > /dev/null
	if DEF=$(BAD_CLOCK)/root.def SPEF=$(BAD_CLOCK)/final_slow.spef CORNER=slow $(CLOCK_CHECK) \
	  scripts/insertion_delay.tcl > $(BAD_CLOCK)/insertion_delay.txt 2>&1; then echo "the check passed a weak root"; false; \
	else tail -2 $(BAD_CLOCK)/insertion_delay.txt; fi
	DEF=$(BANK_LAYOUT)/final.def INSTANCE=clkbuf_leaf_0_core_clk MASTER=BUFx2_ASAP7_75t_R OUT=$(BAD_CLOCK)/leaf.def \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -no_init -exit scripts/slow_clock_buffer.tcl > /dev/null
	if DEF=$(BAD_CLOCK)/leaf.def SPEF=$(BAD_CLOCK)/final_slow.spef CORNER=slow $(CLOCK_CHECK) \
	  scripts/clock_skew.tcl > $(BAD_CLOCK)/clock_skew.txt 2>&1; then echo "the check passed a weak leaf"; false; \
	else tail -2 $(BAD_CLOCK)/clock_skew.txt; fi
