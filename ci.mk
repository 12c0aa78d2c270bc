# Continuous integration: function at both levels, the bank's flow through placement, equivalence of the
# placed bank, the early sign-off of both levels, the floorplan check and the spare check of both placed
# levels. Each step leaves a verdict file, and the summary counts them.

.PHONY: ci ci-summary

CI := build/ci
CI_STEPS := function-bank function-top flow equivalence early-bank early-top floorplan spares
CI_FUNCTION := lock,design,bench,coverage,mutants

ci: $(CI_STEPS:%=$(CI)/%.verdict)
	@$(MAKE) --no-print-directory ci-summary

ci-summary:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  verdict=$$(cat $(CI)/$$step.verdict 2>/dev/null || echo "FAIL no verdict"); \
	  echo "$$step: $$verdict"; \
	  case "$$verdict" in PASS*) passed=$$((passed + 1));; *) failed=$$((failed + 1));; esac; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# A step records PASS or FAIL with the line that decided it, and make goes on to the other steps.
define verdict
{ if $(1) > $(CI)/$(2).log 2>&1; then echo "PASS" > $(CI)/$(2).verdict; \
  else echo "FAIL see $(CI)/$(2).log: $$(tail -1 $(CI)/$(2).log)" > $(CI)/$(2).verdict; fi; }
endef

# sign-off's function checks, the bank tested where it stands in the top's bench
$(CI)/function-bank.verdict:
	@mkdir -p $(CI)
	@$(call verdict,signoff run signoff/hailstone_bank.toml --only $(CI_FUNCTION) --out $(CI)/signoff_bank,function-bank)

$(CI)/function-top.verdict:
	@mkdir -p $(CI)
	@$(call verdict,signoff run signoff/hailstone_ct.toml --only $(CI_FUNCTION) --out $(CI)/signoff_ct,function-top)

# synthesis and the bank's layout through placement, which stops on an unconstrained endpoint, a
# constraint that matches nothing, a misplaced macro or an unconnected supply; then the top's placement
$(CI)/flow.verdict:
	@mkdir -p $(CI)
	@$(call verdict,$(MAKE) --no-print-directory synth-bank bank-place synth-top top-place,flow)

$(CI)/equivalence.verdict: $(CI)/flow.verdict
	@$(call verdict,$(MAKE) --no-print-directory eq-bank EQ_NETLIST=build/layout/hailstone_bank/3_place.v,equivalence)

$(CI)/early-bank.verdict: $(CI)/flow.verdict
	@$(call verdict,signoff run signoff/hailstone_bank.toml --early build/layout/hailstone_bank/3_place.def --out $(CI)/early_bank,early-bank)

$(CI)/early-top.verdict: $(CI)/flow.verdict
	@$(call verdict,signoff run signoff/hailstone_ct.toml --early build/synth/hailstone_ct/synth.v --out $(CI)/early_top,early-top)

$(CI)/floorplan.verdict: $(CI)/flow.verdict
	@$(call verdict,$(MAKE) --no-print-directory check-floorplan,floorplan)

$(CI)/spares.verdict: $(CI)/flow.verdict
	@$(call verdict,$(MAKE) --no-print-directory check-spares SPARE_STAGE=3_place,spares)
