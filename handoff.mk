# Hand-off views, and the sign-off of every level from the RTL to GDS

.PHONY: views signoff signoff-summary

HANDOFF := build/handoff

# GDS, LEF, Liberty, netlists, SPEF and constraints of both levels, as the integration notes list them
views: top-final top-views bank-views
	@mkdir -p $(HANDOFF)
	cp $(TOP_LAYOUT)/final.gds $(HANDOFF)/hailstone_ct.gds
	cp $(TOP_VIEWS)/hailstone_ct.lef $(BANK_VIEWS)/hailstone_bank.lef $(HANDOFF)/
	cp $(TOP_VIEWS)/hailstone_ct_*.lib $(BANK_VIEWS)/hailstone_bank_*.lib $(HANDOFF)/
	cp $(TOP_LAYOUT)/final.v $(HANDOFF)/hailstone_ct.v
	cp $(BANK_LAYOUT)/final.v $(HANDOFF)/hailstone_bank.v
	cp $(TOP_LAYOUT)/final.spef $(HANDOFF)/hailstone_ct.spef
	cp $(BANK_LAYOUT)/final.spef $(HANDOFF)/hailstone_bank.spef
	cp $(LAYOUT_CONSTRAINTS) $(HANDOFF)/
	@ls $(HANDOFF)

# Both levels are rebuilt as far as their GDS, the bank is judged first, since the top's check of its
# levels needs the bank's passing run, and then the project's own checks run.
SIGNOFF_STEPS := signoff-bank signoff-top floorplan clock reset scan flat-timing flat-ir cells

signoff signoff-summary: CI := build/verdicts

signoff: top-final bank-views
	@mkdir -p $(CI)
	@$(call verdict,signoff run signoff/hailstone_bank.toml,signoff-bank)
	@$(call verdict,signoff run signoff/hailstone_ct.toml,signoff-top)
	@$(call verdict,$(MAKE) --no-print-directory check-floorplan,floorplan)
	@$(call verdict,$(MAKE) --no-print-directory check-clock,clock)
	@$(call verdict,$(MAKE) --no-print-directory check-reset,reset)
	@$(call verdict,$(MAKE) --no-print-directory check-scan,scan)
	@$(call verdict,$(MAKE) --no-print-directory flat-timing,flat-timing)
	@$(call verdict,$(MAKE) --no-print-directory flat-ir,flat-ir)
	@$(call verdict,$(MAKE) --no-print-directory cells,cells)
	@$(MAKE) --no-print-directory signoff-summary

signoff-summary:
	@$(MAKE) --no-print-directory ci-summary CI=$(CI) CI_STEPS="$(SIGNOFF_STEPS)"

# The top's drop at the banks' power pins plus the bank's own, per rail, from the two sign-off reports
.PHONY: flat-ir
BANK_REPORT ?= build/signoff/hailstone_bank/report.json
TOP_REPORT ?= build/signoff/hailstone_ct/report.json

flat-ir:
	tclsh scripts/flat_ir_drop.tcl $(BANK_REPORT) $(TOP_REPORT)
