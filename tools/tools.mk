# Tool commands and options, included by the top Makefile

SYNTHESIS := gatesyn
EQUIVALENCE := eqcheck
SIMULATOR := poppy
ROUTER := laypnr

# The layout scripts keep to OpenROAD's commands, and the router takes them
ifeq ($(OPENROAD_EXE),)
OPENROAD_EXE := $(shell command -v $(ROUTER))
endif
export OPENROAD_EXE

# Layout stages and pictures
LAYOUT_THREADS ?= 8
PNR := $(OPENROAD_EXE) -no_init -no_splash -exit -threads $(LAYOUT_THREADS)
OPENROAD := openroad -no_init -no_splash -threads $(LAYOUT_THREADS)

TOOL_VERSIONS = $(shell $(SYNTHESIS) --version; $(EQUIVALENCE) --version; $(ROUTER) --version)

SYNTH_THREADS ?= 8
EQUIV_THREADS ?= 8
EQUIV_WALL_S ?= 3600

# Slow-corner libraries, RVT first and the macro last
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS := $(foreach vt,RVT LVT SLVT, \
  $(NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(NLDM)/fakeram_256x64.lib
ALL_LIBS := $(CELL_LIBS) $(MACRO_LIBS)

# Synthesis
# The run reads a copy of the RTL, from which the equivalence reference is
# made too, so that an edit during the run cannot set the two apart. It writes
# into a fresh folder, which replaces the old one only once the run has
# passed, so the layout never reads half a netlist.
SOURCE_FILES := $(addprefix $(SYNTH_DIR)/source/,$(RTL_FILES))

$(SYNTH_DIR)/$(TOP).v: $(STAMPS)/synth_$(NUM_CHANNELS).sha256
	@rm -rf $(SYNTH_DIR).new
	@mkdir -p $(SYNTH_DIR).new/source
	@cp --parents $(RTL_FILES) $(SYNTH_DIR).new/source/
	@echo "synthesis of $(TOP), NUM_CHANNELS=$(NUM_CHANNELS), into $(SYNTH_DIR)"
	@start=$$(date +%s); \
	if ! SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTHESIS) tools/synth.tcl $(SYNTH_DIR).new $(FUNC_SDC) \
	    NUM_CHANNELS=$(NUM_CHANNELS) $(addprefix $(SYNTH_DIR).new/source/,$(RTL_FILES)) \
	    > $(SYNTH_DIR).new/synth.log 2>&1; then \
	  grep -E 'ERROR|Error' $(SYNTH_DIR).new/synth.log | head -20; \
	  echo "synthesis failed, see $(SYNTH_DIR).new/synth.log"; exit 1; \
	fi; \
	echo "seconds $$(( $$(date +%s) - start ))" >> $(SYNTH_DIR).new/summary.rpt
	@grep -E 'FLOW-040|FLOW-046|PROOF-001|Warning' $(SYNTH_DIR).new/synth.log | cut -c1-240
	@rm -rf $(SYNTH_DIR)
	@mv $(SYNTH_DIR).new $(SYNTH_DIR)
	@cat $(SYNTH_DIR)/summary.rpt

# Equivalence references from the synthesized copy of the RTL
REFERENCE_DIR := $(SYNTH_DIR)/reference
REFERENCE := $(SYNTHESIS) ref --top $(TOP) -G NUM_CHANNELS=$(NUM_CHANNELS) $(addprefix --lib ,$(ALL_LIBS))

$(REFERENCE_DIR)/$(TOP).v: $(SYNTH_NETLIST)
	@mkdir -p $(@D)
	@echo "equivalence reference of $(TOP) in $@"
	@$(REFERENCE) --findings $(@D)/findings.txt -o $@ $(SOURCE_FILES) > $(@D)/ref.log 2>&1

# Scan shifts only with scan_en high, and scan_out is new, so it goes.
$(REFERENCE_DIR)/$(TOP)_functional.v: $(SYNTH_NETLIST)
	@mkdir -p $(@D)
	@echo "equivalence reference of $(TOP) without scan_out in $@"
	@$(REFERENCE) --remove-port scan_out --findings $(@D)/findings_functional.txt -o $@ $(SOURCE_FILES) \
	  > $(@D)/ref_functional.log 2>&1

# Equivalence runs
# The checker refuses paths through symbolic links and inputs in its own
# folder, so each run sits under the real build folder with its inputs in in/.
EQUIV_DIR := $(BUILD)/$(TOP)/equiv
EQUIV_JOB := python3 tools/equiv_job.py --top $(TOP) --clock clk_core --clock clk_grant \
  $(addprefix --lib ,$(ALL_LIBS)) --wall $(EQUIV_WALL_S) --threads $(EQUIV_THREADS)

define run_equivalence
	@cd $(1) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -E 'Verdict|ERROR|error' run.log | tail -5; \
	echo "equivalence exit $$status, log in $(1)/run.log"; \
	test $$status -eq 0
endef

$(EQUIV_DIR)/$(notdir $(SYNTH_DIR))/passed: $(SYNTH_NETLIST) $(REFERENCE_DIR)/$(TOP).v
	@rm -f $@
	@echo "equivalence of $(SYNTH_NETLIST) to the RTL in $(@D)"
	@$(EQUIV_JOB) --dir $(@D) --golden $(REFERENCE_DIR)/$(TOP).v --netlist $(SYNTH_NETLIST) \
	  --findings $(REFERENCE_DIR)/findings.txt \
	  --hints $(SYNTH_DIR)/stages
	$(call run_equivalence,$(@D))
	@touch $@

$(EQUIV_DIR)/placed/passed: $(PLACED_NETLIST) $(REFERENCE_DIR)/$(TOP)_functional.v
	@rm -f $@
	@echo "equivalence of $(PLACED_NETLIST) to the RTL in $(@D)"
	@$(EQUIV_JOB) --dir $(@D) --golden $(REFERENCE_DIR)/$(TOP)_functional.v --netlist $(PLACED_NETLIST) \
	  --findings $(REFERENCE_DIR)/findings_functional.txt \
	  --remove-port scan_out --constant scan_en=0 --hints $(SYNTH_DIR)/stages
	$(call run_equivalence,$(@D))
	@touch $@

# Project simulations
# The kit's cell models come in RVT only; the LVT and SLVT cells have the
# same functions, so their models are the RVT ones renamed. Fill and taps
# of every flavour appear in the routed netlist.
PLATFORM_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog
RVT_MODELS := $(wildcard $(PLATFORM_VERILOG)/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
PHYSICAL_MODELS := $(PLATFORM_VERILOG)/stdcell/empty.v
SIM_DIR := build/$(TOP)/sim
CELL_MODELS := $(SIM_DIR)/cells.v

$(CELL_MODELS): $(RVT_MODELS) $(PHYSICAL_MODELS)
	@mkdir -p $(@D)
	@cat $(RVT_MODELS) > $@.new
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(RVT_MODELS) >> $@.new
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(RVT_MODELS) >> $@.new
	@cat $(PHYSICAL_MODELS) >> $@.new
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(PHYSICAL_MODELS) >> $@.new
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(PHYSICAL_MODELS) >> $@.new
	@mv $@.new $@

SIM_RUN := $(SIMULATOR) sim --timescale 1ns/1ps --seed 1 -nospecify

# Testbench runs beside other jobs keep to a few threads
SIM_THREADS ?= 4
BENCH_RUN := $(SIM_RUN) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

.PHONY: xcheck xcheck-fault scan-sim scan-sim-fault

# Four-state check of the RTL
xcheck: $(CELL_MODELS)
	@mkdir -p $(SIM_DIR)
	@$(SIM_RUN) $(PLATFORM_VERILOG)/fakeram_256x64.v $(CELL_MODELS) $(RTL_FILES) tests/ulpa_xcheck_tb.sv \
	  --top ulpa_xcheck_tb > $(SIM_DIR)/xcheck.log 2>&1 || true
	@grep '^XCHECK' $(SIM_DIR)/xcheck.log | tail -n 3
	@grep -q '^XCHECK PASS' $(SIM_DIR)/xcheck.log

# The same check on a copy with the reset synchronizer broken must fail
xcheck-fault: $(CELL_MODELS)
	@rm -rf $(SIM_DIR)/fault && mkdir -p $(SIM_DIR)/fault
	@cp --parents $(RTL_FILES) tests/ulpa_xcheck_tb.sv tests/faults/no_reset.patch $(SIM_DIR)/fault/
	@cd $(SIM_DIR)/fault && patch -s -p1 < tests/faults/no_reset.patch
	@cd $(SIM_DIR)/fault && $(SIM_RUN) $(PLATFORM_VERILOG)/fakeram_256x64.v $(abspath $(CELL_MODELS)) $(RTL_FILES) \
	  tests/ulpa_xcheck_tb.sv --top ulpa_xcheck_tb > xcheck.log 2>&1 || true
	@grep '^XCHECK' $(SIM_DIR)/fault/xcheck.log | tail -n 1
	@if grep -q '^XCHECK PASS' $(SIM_DIR)/fault/xcheck.log; then echo "xcheck-fault: the broken reset passed"; exit 1; fi
	@grep -q '^XCHECK FAIL' $(SIM_DIR)/fault/xcheck.log

# The assembler alone under random traffic: a plan of the head command's
# data alone never waits for its line, which is what leaves survivor 0 of
# the mutant draw unseen at the ports (tests/formal/mutants.rst)
HEAD_WAIT_CYCLES ?= 2000000
HEAD_WAIT_SEEDS ?= 1 2 3 4 5 6 7 8 9 10

.PHONY: head-wait head-wait-fault

head-wait:
	@mkdir -p $(SIM_DIR)/head_wait
	@status=0; \
	for seed in $(HEAD_WAIT_SEEDS); do \
	  log=$(SIM_DIR)/head_wait/seed$$seed.log; \
	  $(BENCH_RUN) rtl/ulpa_assembler.sv tests/assembler_wait_tb.sv --top assembler_wait_tb \
	    +seed=$$seed +cycles=$(HEAD_WAIT_CYCLES) > $$log 2>&1 || true; \
	  echo "seed $$seed: $$(grep '^HEADWAIT' $$log | tail -n 2 | tr '\n' ' ')"; \
	  grep -q '^HEADWAIT PASS' $$log || status=1; \
	done; \
	test $$status -eq 0

# With two reads a cycle turned off, a fresh head's second line lands late
# and the check must fail
head-wait-fault:
	@rm -rf $(SIM_DIR)/head_wait_fault && mkdir -p $(SIM_DIR)/head_wait_fault
	@cp --parents rtl/ulpa_assembler.sv tests/assembler_wait_tb.sv tests/faults/one_read.patch $(SIM_DIR)/head_wait_fault/
	@cd $(SIM_DIR)/head_wait_fault && patch -s -p1 < tests/faults/one_read.patch
	@cd $(SIM_DIR)/head_wait_fault && $(BENCH_RUN) rtl/ulpa_assembler.sv tests/assembler_wait_tb.sv \
	  --top assembler_wait_tb +seed=1 +cycles=200000 > head_wait.log 2>&1 || true
	@grep '^HEADWAIT' $(SIM_DIR)/head_wait_fault/head_wait.log | tail -n 2
	@if grep -q '^HEADWAIT PASS' $(SIM_DIR)/head_wait_fault/head_wait.log; then echo "head-wait-fault: the late line passed"; exit 1; fi
	@grep -q '^HEADWAIT FAIL' $(SIM_DIR)/head_wait_fault/head_wait.log

# Scan shift through every chain of the placed netlist
SCAN_NETLIST ?= $(LAYOUT_DIR)/2_place.v
SCAN_CHAINS ?= $(LAYOUT_DIR)/scan_chains.txt
# Logs of another netlist, such as the respin's, take a tag
SCAN_TAG ?=

scan-sim: $(CELL_MODELS)
	@mkdir -p $(SIM_DIR)
	@$(SIM_RUN) $(PLATFORM_VERILOG)/fakeram_256x64.v $(CELL_MODELS) $(SCAN_NETLIST) tests/ulpa_scan_tb.sv \
	  --top ulpa_scan_tb $$(awk '$$1 == "chain" { printf "+chain%d=%d ", $$2, $$4 }' $(SCAN_CHAINS)) \
	  > $(SIM_DIR)/scan$(SCAN_TAG).log 2>&1 || true
	@grep '^SCAN' $(SIM_DIR)/scan$(SCAN_TAG).log | tail -n 18
	@grep -q '^SCAN PASS' $(SIM_DIR)/scan$(SCAN_TAG).log

# With chain 0 given one flop short, the shift must show mismatches
scan-sim-fault: $(CELL_MODELS)
	@mkdir -p $(SIM_DIR)
	@$(SIM_RUN) $(PLATFORM_VERILOG)/fakeram_256x64.v $(CELL_MODELS) $(SCAN_NETLIST) tests/ulpa_scan_tb.sv \
	  --top ulpa_scan_tb $$(awk '$$1 == "chain" { printf "+chain%d=%d ", $$2, $$4 - ($$2 == 0) }' $(SCAN_CHAINS)) \
	  > $(SIM_DIR)/scan_fault$(SCAN_TAG).log 2>&1 || true
	@grep '^SCAN FAIL' $(SIM_DIR)/scan_fault$(SCAN_TAG).log || { echo "scan-sim-fault: a wrong chain length passed"; exit 1; }

# Hand-off views
include tools/views.mk
