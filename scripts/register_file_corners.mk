# Register file paths of the routed bank at the slow and fast corners, the macro scaled by the kit's corner ratios

.PHONY: register-file-corners register-file-corners-bad FORCE

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
STA ?= sta
REGISTER_FILE_FOLDER ?= build/register_file_corners$(GRADE_SUFFIX)
REGISTER_FILE_NETLIST ?= build/layout/hailstone_bank/final.v
REGISTER_FILE_SPEF ?= build/layout/hailstone_bank/final.spef
REGISTER_FILE_SDC ?= constraints/hailstone_bank_func.sdc
REGISTER_FILE_REPORTS := $(foreach corner,slow fast,$(REGISTER_FILE_FOLDER)/register_file_$(corner).txt)

# One session at the grade's period: $(1) corner, $(2) netlist, $(3) extraction, $(4) report. The report is
# kept whatever the outcome, and a run that ends without a verdict line gets one.
define register_file_run
	CORNER=$(1) PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(2) SPEF=$(3) SDC=$(REGISTER_FILE_SDC) CORE_PERIOD=$(GRADE_PERIOD) \
	  $(STA) -no_splash -exit scripts/register_file_corners.tcl > $(4).new 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && ! grep -q "^FAIL" $(4).new; then echo "FAIL exit $$status without a verdict" >> $(4).new; fi
	@mv $(4).new $(4)
endef

register-file-corners: $(REGISTER_FILE_REPORTS)
	@status=0; for report in $^; do \
	  grep "^PASS\|^FAIL" $$report; grep -q "^PASS register file paths" $$report || status=1; \
	done; exit $$status

# The layout may be rebuilt while this runs, so both corners read one copy of the inputs. A missing input
# is not copied, and the session then fails on it.
$(REGISTER_FILE_FOLDER)/inputs/copied: FORCE
	@mkdir -p $(@D)
	@rm -f $(@D)/final.v $(@D)/final.spef
	@if [ -f $(REGISTER_FILE_NETLIST) ]; then cp $(REGISTER_FILE_NETLIST) $(@D)/final.v; fi
	@if [ -f $(REGISTER_FILE_SPEF) ]; then cp $(REGISTER_FILE_SPEF) $(@D)/final.spef; fi
	@sha256sum $(@D)/final.v $(@D)/final.spef > $@ 2>/dev/null || true

$(REGISTER_FILE_FOLDER)/register_file_%.txt: $(REGISTER_FILE_FOLDER)/inputs/copied scripts/register_file_corners.tcl
	$(call register_file_run,$*,$(<D)/final.v,$(<D)/final.spef,$@)

# The check must fail on a bank without its extraction.
REGISTER_FILE_BAD := $(REGISTER_FILE_FOLDER)/bad

register-file-corners-bad:
	@mkdir -p $(REGISTER_FILE_BAD)
	$(call register_file_run,slow,$(REGISTER_FILE_NETLIST),$(REGISTER_FILE_BAD)/missing.spef,$(REGISTER_FILE_BAD)/slow.txt)
	@cat $(REGISTER_FILE_BAD)/slow.txt
	@if grep -q "^FAIL cannot read SPEF" $(REGISTER_FILE_BAD)/slow.txt; then \
	  echo "PASS register file check on a bad input: it failed as it must"; \
	else \
	  echo "FAIL register file check on a bad input: it did not fail on the missing extraction"; false; \
	fi
