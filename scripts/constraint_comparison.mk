# The flow's slack on the early group's paths against sign-off's, endpoint by endpoint, in a session of
# both corners as the flow's stages load them and in one of each corner as sign-off loads them. A flow
# database with its extraction and a sign-off output folder (signoff run ... --only slack --out DIR) are
# the inputs.

.PHONY: constraint-comparison

COMPARISON_LAYOUT ?= $(TOP_LAYOUT)
COMPARISON_DB ?= $(COMPARISON_LAYOUT)/6_final.odb
COMPARISON_SPEF ?= $(COMPARISON_LAYOUT)/final.spef
COMPARISON_SIGNOFF ?= build/signoff_slack
COMPARISON_FOLDER ?= build/checks/comparison
COMPARISON_SESSIONS := both:slow+fast slow:slow fast:fast
COMPARISON_RUN = DB=$(COMPARISON_DB) SPEF=$(COMPARISON_SPEF) SDC=$(TOP_SDC) $(TOP_BANK_FINAL) $(PNR_RUN) \
  scripts/constraint_comparison.tcl

constraint-comparison: scripts/constraint_comparison.tcl scripts/constraint_table.tcl
	@mkdir -p $(COMPARISON_FOLDER)
	@for session in $(COMPARISON_SESSIONS); do \
	  name=$${session%%:*}; corners=$$(echo $${session#*:} | tr + ' '); \
	  OUT=$(COMPARISON_FOLDER)/$$name.tsv CORNERS="$$corners" $(COMPARISON_RUN) > $(COMPARISON_FOLDER)/$$name.log 2>&1 \
	    || { tail -20 $(COMPARISON_FOLDER)/$$name.log; exit 1; }; \
	  grep "^clocks:\|endpoints," $(COMPARISON_FOLDER)/$$name.log | sed "s/^/$$name: /"; \
	done
	tclsh scripts/constraint_table.tcl $(COMPARISON_SIGNOFF) $(foreach session,$(COMPARISON_SESSIONS),$(firstword $(subst :, ,$(session)))=$(COMPARISON_FOLDER)/$(firstword $(subst :, ,$(session))).tsv) \
	  | tee $(COMPARISON_FOLDER)/table.txt
