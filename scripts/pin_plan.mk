# Pin plan of both levels from their final layouts

.PHONY: pin-plan pin-plan-bad

PIN_PLAN ?= doc/pin_plan.rst
PIN_PLAN_LEF = $(BANK_VIEWS)/hailstone_bank.lef

pin-plan: $(TOP_LAYOUT)/6_final.odb $(PIN_PLAN_LEF)
	tclsh scripts/pin_plan.tcl $(TOP_LAYOUT)/final.def $(BANK_LAYOUT)/final.def $(PIN_PLAN_LEF) $(PIN_PLAN) pin-plan

# The pin plan must fail, and write no page, on two copies of the top's DEF: one in which in_ready has
# lost its placement, and one in which it stands 5 um inside the south edge.
PIN_PLAN_BAD := build/checks/pin_plan_bad

pin-plan-bad: $(TOP_LAYOUT)/6_final.odb $(PIN_PLAN_LEF)
	@rm -rf $(PIN_PLAN_BAD)
	@mkdir -p $(PIN_PLAN_BAD)
	awk '/^    - in_ready \+ NET/ {print; skip = 1; next} skip && /;$$/ {print "      ;"; skip = 0; next} !skip' \
	  $(TOP_LAYOUT)/final.def > $(PIN_PLAN_BAD)/unplaced.def
	sed '/^    - in_ready + NET/,/;$$/s/+ PLACED ( \([0-9]*\) [0-9]* )/+ PLACED ( \1 5000 )/' \
	  $(TOP_LAYOUT)/final.def > $(PIN_PLAN_BAD)/inside.def
	@for case in unplaced inside; do \
	  tclsh scripts/pin_plan.tcl $(PIN_PLAN_BAD)/$$case.def $(BANK_LAYOUT)/final.def $(PIN_PLAN_LEF) \
	    $(PIN_PLAN_BAD)/$$case.rst pin-plan-bad > $(PIN_PLAN_BAD)/$$case.log; \
	  echo $$? > $(PIN_PLAN_BAD)/$$case.status; \
	  echo "$$case: exit $$(cat $(PIN_PLAN_BAD)/$$case.status), $$(head -1 $(PIN_PLAN_BAD)/$$case.log)"; \
	done
	@if grep -q "^FAIL.*port in_ready has no placed pin" $(PIN_PLAN_BAD)/unplaced.log \
	  && grep -q "^FAIL.*pin in_ready is not on the die edge" $(PIN_PLAN_BAD)/inside.log \
	  && [ "$$(cat $(PIN_PLAN_BAD)/unplaced.status)" != 0 ] && [ "$$(cat $(PIN_PLAN_BAD)/inside.status)" != 0 ] \
	  && [ ! -e $(PIN_PLAN_BAD)/unplaced.rst ] && [ ! -e $(PIN_PLAN_BAD)/inside.rst ]; then \
	  echo "PASS pin plan on bad inputs: both failed as they must"; \
	else \
	  echo "FAIL pin plan on bad inputs: a misplaced pin was not caught"; false; \
	fi
