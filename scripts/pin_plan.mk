# Pin plan of both levels from their final layouts

.PHONY: pin-plan pin-plan-bad

PIN_PLAN ?= doc/pin_plan.rst
PIN_PLAN_LEF = $(BANK_VIEWS)/hailstone_bank.lef

pin-plan: $(TOP_LAYOUT)/6_final.odb $(PIN_PLAN_LEF)
	tclsh scripts/pin_plan.tcl $(TOP_LAYOUT)/final.def $(BANK_LAYOUT)/final.def $(PIN_PLAN_LEF) $(PIN_PLAN) pin-plan

# The pin plan must fail, and write no page, on four copies of the top's DEF: one in which in_ready has
# lost its placement, one in which it stands 5 um inside the south edge, one in which a spare input of
# u_bank0 has lost its tie cell, and one in which a spare output of u_bank0 is read at the top.
PIN_PLAN_BAD := build/checks/pin_plan_bad

pin-plan-bad: $(TOP_LAYOUT)/6_final.odb $(PIN_PLAN_LEF)
	@rm -rf $(PIN_PLAN_BAD)
	@mkdir -p $(PIN_PLAN_BAD)
	awk '/^    - in_ready \+ NET/ {print; skip = 1; next} skip && /;$$/ {print "      ;"; skip = 0; next} !skip' \
	  $(TOP_LAYOUT)/final.def > $(PIN_PLAN_BAD)/unplaced.def
	sed '/^    - in_ready + NET/,/;$$/s/+ PLACED ( \([0-9]*\) [0-9]* )/+ PLACED ( \1 5000 )/' \
	  $(TOP_LAYOUT)/final.def > $(PIN_PLAN_BAD)/inside.def
	sed '/( u_bank0 spare_in\[3\] )/s/( [^ ]* L ) //' $(TOP_LAYOUT)/final.def > $(PIN_PLAN_BAD)/untied.def
	sed '/( u_bank0 spare_out\[3\] )/s/ + USE SIGNAL/ ( spare_00_inv_0 A ) + USE SIGNAL/' \
	  $(TOP_LAYOUT)/final.def > $(PIN_PLAN_BAD)/read.def
	@for case in unplaced inside untied read; do \
	  tclsh scripts/pin_plan.tcl $(PIN_PLAN_BAD)/$$case.def $(BANK_LAYOUT)/final.def $(PIN_PLAN_LEF) \
	    $(PIN_PLAN_BAD)/$$case.rst pin-plan-bad > $(PIN_PLAN_BAD)/$$case.log; \
	  echo $$? > $(PIN_PLAN_BAD)/$$case.status; \
	  echo "$$case: exit $$(cat $(PIN_PLAN_BAD)/$$case.status), $$(head -1 $(PIN_PLAN_BAD)/$$case.log)"; \
	done
	@status=0; for entry in "unplaced:port in_ready has no placed pin" "inside:pin in_ready is not on the die edge" \
	  "untied:u_bank0/spare_in\[3\] is not held by a tie-low cell" "read:u_bank0/spare_out\[3\] is read at the top"; do \
	  case=$${entry%%:*}; wanted=$${entry#*:}; \
	  if ! grep -q "^FAIL.*$$wanted" $(PIN_PLAN_BAD)/$$case.log || [ "$$(cat $(PIN_PLAN_BAD)/$$case.status)" = 0 ] \
	    || [ -e $(PIN_PLAN_BAD)/$$case.rst ]; then echo "$$case: not caught as '$$wanted'"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS pin plan on bad inputs: all four failed as they must"; \
	else echo "FAIL pin plan on bad inputs: a misplaced pin or a spare pin's wrong hook-up was not caught"; false; fi
