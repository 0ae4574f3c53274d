# Proof that a grant's first command never waits, included by the top Makefile
# The removal of the trimmer's first_pending register rests on it. The
# properties go into a copy of the trimmer, before its endmodule.

FORMAL_DIR := build/$(TOP)/formal

define formal_copy
	@rm -rf $(FORMAL_DIR)/$(1) && mkdir -p $(FORMAL_DIR)/$(1)
	@sed '$$d' rtl/ulpa_trimmer.sv > $(FORMAL_DIR)/$(1)/body.sv
	@cat $(FORMAL_DIR)/$(1)/body.sv tests/formal/first_pending.sv > $(FORMAL_DIR)/$(1)/ulpa_trimmer.sv
	@echo endmodule >> $(FORMAL_DIR)/$(1)/ulpa_trimmer.sv
	@cp tests/formal/first_pending.sby $(FORMAL_DIR)/$(1)/
endef

.PHONY: prove-first-pending prove-first-pending-fault

prove-first-pending:
	$(call formal_copy,proof)
	@(cd $(FORMAL_DIR)/proof && sby -f first_pending.sby > sby.log 2>&1); \
	grep -E 'DONE|summary' $(FORMAL_DIR)/proof/sby.log | tail -3; \
	grep -q 'DONE (PASS' $(FORMAL_DIR)/proof/sby.log

# Without the guard that holds a chosen grant until its visit and head entry
# are ready, a bounded search of 12 cycles must find a start with no push.
prove-first-pending-fault:
	$(call formal_copy,fault)
	@grep -q '& (~armed_any | (visit & cur_valid));' $(FORMAL_DIR)/fault/ulpa_trimmer.sv \
	  || { echo "prove-first-pending-fault: no guard to remove in the trimmer"; exit 1; }
	@sed -i 's/& (~armed_any | (visit & cur_valid));/;/' $(FORMAL_DIR)/fault/ulpa_trimmer.sv
	@sed -i 's/^mode prove/mode bmc/; s/^depth 4/depth 12/' $(FORMAL_DIR)/fault/first_pending.sby
	@grep -q '~armed_any | (visit & cur_valid)' $(FORMAL_DIR)/fault/ulpa_trimmer.sv \
	  && { echo "prove-first-pending-fault: the guard was not removed"; exit 1; } || true
	@(cd $(FORMAL_DIR)/fault && sby -f first_pending.sby > sby.log 2>&1); \
	grep -E 'DONE|failed' $(FORMAL_DIR)/fault/sby.log | tail -2; \
	grep -q 'DONE (FAIL' $(FORMAL_DIR)/fault/sby.log \
	  || { echo "prove-first-pending-fault: no counterexample without the guard"; exit 1; }

# Surviving mutants
include tests/formal/mutants.mk
include tests/formal/assumptions.mk
