# Murphi models of PDU order across grants, run outside CI

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_NAMES := ulpa_order ulpa_pipeline
MODEL_PLANTS_ulpa_order := 1 2 3 4 5 6 7 8
MODEL_PLANTS_ulpa_pipeline := 1 2 3 4 5 6 7 8 9
MODEL_REACH_ulpa_order := 1 2 3 4 5 6
MODEL_REACH_ulpa_pipeline := 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17

# The verifier's thread count is fixed when it is generated
RUMUR ?= rumur
MODEL_THREADS ?= 4
RUMUR_FLAGS ?= --threads $(MODEL_THREADS)
MODEL_CC ?= cc
MODEL_CFLAGS ?= -std=gnu11 -O2 -mcx16
MODEL_LIBS ?= -lpthread

.PHONY: model model-planted model-reach $(MODEL_NAMES:%=model-%)

model: $(MODEL_NAMES:%=model-%)

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

.PRECIOUS: $(MODEL_BUILD)/%.c

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< $(MODEL_LIBS)

# The verifier exits non-zero on an error; the grep also fails a run that
# ended without its summary.
$(MODEL_NAMES:%=model-%): model-%: $(MODEL_BUILD)/%.bin
	@echo "model $*"
	@$< > $(MODEL_BUILD)/$*.log 2>&1 || { grep -v '^	 thread' $(MODEL_BUILD)/$*.log | tail -n 60; echo "model $*: FAILED"; exit 1; }
	@grep -q 'No error found' $(MODEL_BUILD)/$*.log || { echo "model $*: no result"; exit 1; }
	@grep -E 'states, .* rules fired' $(MODEL_BUILD)/$*.log

# Each planted fault must be caught. A variant is the model with its PLANT
# constant changed, so the design and its faults share one source.
model-planted: | $(MODEL_BUILD)
	@for name in $(MODEL_NAMES); do \
	  case $$name in \
	    ulpa_order) plants="$(MODEL_PLANTS_ulpa_order)";; \
	    ulpa_pipeline) plants="$(MODEL_PLANTS_ulpa_pipeline)";; \
	  esac; \
	  for plant in $$plants; do \
	    base=$(MODEL_BUILD)/$${name}_plant$$plant; \
	    test "$$(grep -c '^  PLANT: 0;' $(MODEL_DIR)/$$name.m)" = 1 || exit 1; \
	    sed "s/^  PLANT: 0;/  PLANT: $$plant;/" $(MODEL_DIR)/$$name.m > $$base.m || exit 1; \
	    $(RUMUR) $(RUMUR_FLAGS) --output $$base.c $$base.m || exit 1; \
	    $(MODEL_CC) $(MODEL_CFLAGS) -o $$base.bin $$base.c $(MODEL_LIBS) || exit 1; \
	    if $$base.bin > $$base.log 2>&1; then \
	      echo "$$name plant $$plant: NOT CAUGHT"; exit 1; \
	    fi; \
	    grep -q 'error(s) found' $$base.log || { echo "$$name plant $$plant: no result"; exit 1; }; \
	    echo "$$name plant $$plant: $$(grep -m1 -E 'Assertion failed|invariant .* failed|deadlock|liveness' $$base.log | sed 's/^[[:space:]]*//; s/^.*: //')"; \
	  done; \
	done

# Each situation that the document says the models reach must be reached.
# A variant makes reaching it an error, which the run must then report.
model-reach: | $(MODEL_BUILD)
	@for name in $(MODEL_NAMES); do \
	  case $$name in \
	    ulpa_order) situations="$(MODEL_REACH_ulpa_order)";; \
	    ulpa_pipeline) situations="$(MODEL_REACH_ulpa_pipeline)";; \
	  esac; \
	  for situation in $$situations; do \
	    base=$(MODEL_BUILD)/$${name}_reach$$situation; \
	    test "$$(grep -c '^  REACH: 0;' $(MODEL_DIR)/$$name.m)" = 1 || exit 1; \
	    sed "s/^  REACH: 0;/  REACH: $$situation;/" $(MODEL_DIR)/$$name.m > $$base.m || exit 1; \
	    $(RUMUR) $(RUMUR_FLAGS) --counterexample-trace off --output $$base.c $$base.m || exit 1; \
	    $(MODEL_CC) $(MODEL_CFLAGS) -o $$base.bin $$base.c $(MODEL_LIBS) || exit 1; \
	    if $$base.bin > $$base.log 2>&1; then \
	      echo "$$name situation $$situation: NOT REACHED"; exit 1; \
	    fi; \
	    grep -q 'reached: ' $$base.log || { echo "$$name situation $$situation: no result"; exit 1; }; \
	    echo "$$name situation $$situation: $$(grep -m1 -o 'reached: [^"]*' $$base.log)"; \
	  done; \
	done
