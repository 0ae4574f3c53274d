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
