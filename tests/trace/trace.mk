# Bubble trace: one run of the testbench beside a monitor of the trimmer and
# the context, and the stall behind every bubble named by bubble_causes.py

TRACE_TEST ?= scratch_bubbles
TRACE_PLUSARGS ?=
TRACE_DIR = $(SIM_DIR)/trace/$(TRACE_TEST)
TRACE_FILES := tests/trace/ulpa_bubble_trace.sv tests/trace/ulpa_trace_top.sv

.PHONY: trace-bubbles
trace-bubbles: $(SIM_DIR)/directed/fakeram_256x64.v $(CELL_MODELS)
	@rm -rf $(TRACE_DIR) && mkdir -p $(TRACE_DIR)
	@cd $(TRACE_DIR) && $(BENCH_RUN) $(addprefix $(CURDIR)/,$(SIM_DIR)/directed/fakeram_256x64.v $(CELL_MODELS) \
	    $(RTL_FILES) $(BENCH_FILES) $(TRACE_FILES)) \
	  --top ulpa_trace_top +test=$(TRACE_TEST) +period_ns=1 $(TRACE_PLUSARGS) > sim.log 2>&1 || true
	@grep '^BENCH' $(TRACE_DIR)/sim.log | tail -n 1
	@python3 tests/trace/bubble_causes.py $(TRACE_DIR) --each > $(TRACE_DIR)/causes.txt
	@grep '^CAUSE' $(TRACE_DIR)/causes.txt
	@echo "each bubble in $(TRACE_DIR)/causes.txt"
