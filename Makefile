# Hailstone-CT build

THREADS ?= 4

# The layout is built at the 1.1 GHz grade's period, exactly 909 ps, and serves the 1.0 GHz grade too.
export CORE_PERIOD := 909

# Grade that the own checks judge: 1000 or 1100 (MHz). It gives the core period to those checks' commands
# alone, never as a make variable, so that a check's grade never redoes the layout. The 1.0 GHz grade keeps
# the folders' plain names, and the 1.1 GHz grade's take the suffix _1100.
GRADE ?= 1000
GRADE_PERIOD := $(or $(if $(filter 1000,$(GRADE)),1000),$(if $(filter 1100,$(GRADE)),909),$(error GRADE is 1000 or 1100, not '$(GRADE)'))
GRADE_SUFFIX := $(if $(filter 1100,$(GRADE)),_1100)
GRADE_CHECKS := build/checks$(GRADE_SUFFIX)
VICTIM_ENTRIES ?= 24
VT ?= RVT LVT
STA ?= sta

include tools/tools.mk
include murphi/model.mk
include flow/layout.mk
include flow/top_layout.mk
include scripts/checks.mk
include eco/eco.mk
include handoff.mk
include scripts/register_file_corners.mk
include scripts/worst_paths.mk
include scripts/miss_sort.mk
include scripts/constraint_comparison.mk
include scripts/pin_plan.mk
include ci.mk

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: synth-bank synth-top eq-bank sta-bank sta-top cells FORCE

SOURCES := $(sort $(wildcard rtl/*.sv))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
KIT_LIBRARIES := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBRARIES = $(KIT_LIBRARIES)/asap7sc7p5t_SEQ_$(firstword $(VT))_SS_nldm_220123.lib \
            $(foreach vt,$(VT),$(foreach group,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 \
              AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120,$(KIT_LIBRARIES)/asap7sc7p5t_$(group).lib.gz))
MEMORY_LIBRARY := $(KIT_LIBRARIES)/fakeregfile_64x64.lib

# A stamp holds the hash of a stage's input files and settings. It is rewritten only when that hash
# changes, so a stage is redone when the content of its inputs changes, whatever their dates.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis of the bank
synth-bank: build/synth/hailstone_bank/synth.v

build/synth/hailstone_bank/inputs.sha: FORCE
	$(call stamp,$(SOURCES) $(CONSTRAINTS) tools/synthesis.tcl,$(SYNTHESIS_VERSION) $(VT) VICTIM_ENTRIES=$(VICTIM_ENTRIES) CORE_PERIOD=$(CORE_PERIOD))

build/synth/hailstone_bank/synth.v: build/synth/hailstone_bank/inputs.sha
	$(SYNTHESIS) top hailstone_bank sources "$(SOURCES)" sdc constraints/hailstone_bank_func.sdc \
	  out $(@D) threads $(THREADS) vt "$(VT)" parameters VICTIM_ENTRIES=$(VICTIM_ENTRIES) \
	  macros fakeregfile_64x64 > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; false; }
	@grep -h "FLOW-040" $(@D)/synth.log

# synthesis of the top, with the bank as a black box
synth-top: build/synth/hailstone_ct/synth.v

build/synth/hailstone_ct/inputs.sha: FORCE
	$(call stamp,$(SOURCES) $(CONSTRAINTS) tools/synthesis.tcl,$(SYNTHESIS_VERSION) $(VT) CORE_PERIOD=$(CORE_PERIOD) $(TOP_EFFORT))

# The top's cell count moves by about 2% with the order in which synthesis meets the gates, more than its
# target leaves, so the top is built at high effort, which also builds at medium and keeps the better.
TOP_EFFORT := effort high

build/synth/hailstone_ct/synth.v: build/synth/hailstone_ct/inputs.sha
	$(SYNTHESIS) top hailstone_ct sources "$(SOURCES)" sdc constraints/hailstone_ct_func.sdc \
	  out $(@D) threads $(THREADS) vt "$(VT)" blackbox hailstone_bank $(TOP_EFFORT) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; false; }
	@grep -h "FLOW-040" $(@D)/synth.log

# Equivalence of a bank netlist with the RTL, the synthesized one by default. Scan is held off and the
# scan outputs, which the RTL ties low, are left out. The reference's only x values are the default arms
# that if/else-if chains in clocked blocks get (u_pipeline.live, u_pipeline.overflow_seen and the
# arbiter's credits), which the register's hold path masks, so the check runs with golden_x free and lets
# no x stand for any value.
EQ_NETLIST ?= build/synth/hailstone_bank/synth.v
EQ_HINTS ?= build/synth/hailstone_bank/hints
EQ_IGNORED ?=
EQ_FOLDER = build/eq/hailstone_bank/$(basename $(notdir $(EQ_NETLIST)))

eq-bank: $(EQ_FOLDER)/verdict.txt

$(EQ_FOLDER)/inputs.sha: $(EQ_NETLIST) FORCE
	$(call stamp,$(EQ_NETLIST) $(SOURCES) $(MEMORY_LIBRARY) tools/equivalence.tcl,$(SYNTHESIS_VERSION) $(EQUIVALENCE_VERSION) $(VT) VICTIM_ENTRIES=$(VICTIM_ENTRIES) $(EQ_IGNORED) golden_x=free)

$(EQ_FOLDER)/verdict.txt: $(EQ_FOLDER)/inputs.sha
	$(EQUIVALENCE) top hailstone_bank work $(@D)/run \
	  sources "$(SOURCES)" netlist $(EQ_NETLIST) hints $(EQ_HINTS) \
	  libraries "$(LIBRARIES) $(MEMORY_LIBRARY)" parameters VICTIM_ENTRIES=$(VICTIM_ENTRIES) \
	  clocks core_clk constants "scan_en 0" remove scan_out ignored "$(EQ_IGNORED)" golden_x free \
	  threads $(THREADS) budget $(EQUIVALENCE_BUDGET_S) > $@.new || { cat $@.new; rm $@.new; false; }
	@mv $@.new $@
	@cat $@

# slow-corner timing of the synthesized netlists
sta-bank: build/sta/hailstone_bank/timing.txt
sta-top: build/sta/hailstone_ct/timing.txt

build/sta/hailstone_bank/inputs.sha: build/synth/hailstone_bank/synth.v FORCE
	$(call stamp,build/synth/hailstone_bank/synth.v $(CONSTRAINTS) scripts/timing_report.tcl,$(STA))

build/sta/hailstone_ct/inputs.sha: build/synth/hailstone_ct/synth.v FORCE
	$(call stamp,build/synth/hailstone_ct/synth.v $(CONSTRAINTS) scripts/timing_report.tcl $(wildcard build/views/hailstone_bank/hailstone_bank_slow.lib),$(STA))

build/sta/hailstone_bank/timing.txt: build/sta/hailstone_bank/inputs.sha
	NETLIST=build/synth/hailstone_bank/synth.v TOP=hailstone_bank SDC=constraints/hailstone_bank_func.sdc \
	  VIEWS="$(MEMORY_LIBRARY)" $(STA) -no_splash -exit scripts/timing_report.tcl > $@.new 2>&1
	@mv $@.new $@
	@grep -A1 "^worst slack\|^tns\|^wns" $@ | head -8

build/sta/hailstone_ct/timing.txt: build/sta/hailstone_ct/inputs.sha
	NETLIST=build/synth/hailstone_ct/synth.v TOP=hailstone_ct SDC=constraints/hailstone_ct_func.sdc \
	  VIEWS="$(wildcard build/views/hailstone_bank/hailstone_bank_slow.lib)" \
	  $(STA) -no_splash -exit scripts/timing_report.tcl > $@.new 2>&1
	@mv $@.new $@
	@grep -A1 "^worst slack\|^tns\|^wns" $@ | head -8

# cell counts and threshold mix
cells: build/cells/hailstone_bank.txt build/cells/hailstone_ct.txt

build/cells/%.sha: build/synth/%/synth.v FORCE
	$(call stamp,build/synth/$*/synth.v scripts/vt_mix.tcl,)

build/cells/%.txt: build/cells/%.sha
	tclsh scripts/vt_mix.tcl -blocks "fakeregfile_64x64 hailstone_bank" build/synth/$*/synth.v > $@.new
	@mv $@.new $@
	@cat $@
