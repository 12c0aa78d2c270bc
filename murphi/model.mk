# Murphi models of the bank, run with make model outside CI

MODEL_OUT := build/model
MODEL_NAMES := bank_messages bank_pipeline
MODEL_BINARIES := $(MODEL_NAMES:%=$(MODEL_OUT)/%)

.PHONY: model

# A run fails on any error, an unreached cover, a liveness failure or a time-out.
model: $(MODEL_BINARIES)
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  if ! timeout 300 $(MODEL_OUT)/$$name > $(MODEL_OUT)/$$name.log 2>&1; then \
	    tail -n 60 $(MODEL_OUT)/$$name.log; \
	    echo "model $$name failed, see $(MODEL_OUT)/$$name.log"; \
	    exit 1; \
	  fi; \
	  grep -q 'No error found' $(MODEL_OUT)/$$name.log || { echo "model $$name gave no result"; exit 1; }; \
	  grep 'states,' $(MODEL_OUT)/$$name.log; \
	done

# four threads, fixed when the checker is generated
$(MODEL_BINARIES): $(MODEL_OUT)/%: murphi/%.m
	mkdir -p $(MODEL_OUT)
	rumur --threads 4 --deadlock-detection stuck --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -pthread
