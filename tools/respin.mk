# Gate counts of the respin patches, included by the top Makefile after
# tools.mk

RESPIN_DIR := build/$(TOP)/respin
RESPIN_SDC := constraints/$(TOP)_module.sdc
RESPIN_LOGIC := eco/respin_logic.sv
RTL_CH_W := $(shell sed -n 's/.*localparam int CH_W *= *\([0-9]*\).*/\1/p' rtl/$(TOP).sv)
RESPIN_PARAMETERS := NUM_CHANNELS=$(NUM_CHANNELS) CH_W=$(RTL_CH_W)

# The parameters that a unit declares, for a unit alone refuses the others
unit_parameters = $(foreach parameter,$(RESPIN_PARAMETERS),\
  $(if $(shell grep -l 'parameter int $(firstword $(subst =, ,$(parameter)))\b' rtl/$(1).sv),$(parameter)))
RESPIN_SEEDS := 1 2 3

# Units that a patch changes, less the top, which the whole design counts
respin_units = $(filter-out $(TOP),$(shell sed -n 's|^+++ b/rtl/\(.*\)\.sv$$|\1|p' eco/$(1).patch))
RESPIN_BASE_UNITS := $(sort $(foreach patch,$(RESPIN_PATCHES),$(call respin_units,$(patch))))

# Each patch is counted against the tree that it applies to
respin_previous = $(patsubst %:$(1),%,$(filter %:$(1),$(join base $(RESPIN_PATCHES),$(addprefix :,$(RESPIN_PATCHES)))))
respin_index = $(strip $(foreach count,1 2 3 4 5 6 7 8 9,$(if $(filter $(1),$(word $(count),$(RESPIN_PATCHES))),$(count))))
respin_upto = $(if $(call respin_index,$(1)),$(wordlist 1,$(call respin_index,$(1)),$(RESPIN_PATCHES)))

# The logic of each change alone, base and patched: module and parameters.
# The base of the flag is no logic at all.
RESPIN_LOGIC_padding_rule := padding_rule_logic
RESPIN_LOGIC_BASE_padding_rule := DATA_BYTES=1
RESPIN_LOGIC_PATCHED_padding_rule := DATA_BYTES=8
RESPIN_LOGIC_underrun_flag := underrun_flag_logic
RESPIN_LOGIC_BASE_underrun_flag := FLAG=0
RESPIN_LOGIC_PATCHED_underrun_flag := FLAG=1
RESPIN_LOGIC_publish_margin_stop := publish_margin_stop_logic
RESPIN_LOGIC_BASE_publish_margin_stop := FIX=0
RESPIN_LOGIC_PATCHED_publish_margin_stop := FIX=1
RESPIN_LOGIC_grant_marks := grant_marks_logic
RESPIN_LOGIC_BASE_grant_marks := FIX=0
RESPIN_LOGIC_PATCHED_grant_marks := FIX=1
RESPIN_LOGIC_credit_release_stepping := release_window_logic
RESPIN_LOGIC_BASE_credit_release_stepping := FIX=0
RESPIN_LOGIC_PATCHED_credit_release_stepping := FIX=1
RESPIN_LOGIC_return_after_handback := return_count_logic
RESPIN_LOGIC_BASE_return_after_handback := KEEP=0
RESPIN_LOGIC_PATCHED_return_after_handback := KEEP=1
RESPIN_LOGIC_round_two_return := round_two_return_logic
RESPIN_LOGIC_BASE_round_two_return := SKIP=0
RESPIN_LOGIC_PATCHED_round_two_return := SKIP=1
RESPIN_LOGIC_switch_cut_rest := switch_cut_rest_logic
RESPIN_LOGIC_BASE_switch_cut_rest := ROOM=0
RESPIN_LOGIC_PATCHED_switch_cut_rest := ROOM=1
RESPIN_LOGIC_handback_in_flight := handback_in_flight_logic
RESPIN_LOGIC_BASE_handback_in_flight := HANDBACK=0
RESPIN_LOGIC_PATCHED_handback_in_flight := HANDBACK=1
RESPIN_LOGIC_publish_after_load := read_table_logic
RESPIN_LOGIC_BASE_publish_after_load := TABLE=0
RESPIN_LOGIC_PATCHED_publish_after_load := TABLE=1
RESPIN_LOGIC_credit_release := credit_release_logic
RESPIN_LOGIC_BASE_credit_release := FIX=0
RESPIN_LOGIC_PATCHED_credit_release := FIX=1
RESPIN_LOGIC_priority_rerank := priority_rerank_logic
RESPIN_LOGIC_BASE_priority_rerank := MOVE=0 NUM_CHANNELS=$(NUM_CHANNELS)
RESPIN_LOGIC_PATCHED_priority_rerank := MOVE=1 NUM_CHANNELS=$(NUM_CHANNELS)

# Fixes that wait for an all-layer revision, in eco/all_layer: their logic
# alone is counted the same way, though no respin applies them
ALL_LAYER_PATCHES := $(basename $(notdir $(wildcard eco/all_layer/*.patch)))

# Sources, base and patched: a copy of the tracked files with the patches
# up to the variant's own
RESPIN_PATCH_FILES := $(addprefix eco/,$(addsuffix .patch,$(RESPIN_PATCHES)))

$(RESPIN_DIR)/%/source.done: $(RTL_FILES) $(RESPIN_PATCH_FILES)
	$(call respin_tree,$(@D)/source,$(call respin_upto,$*))
	@touch $@

# One build through respin.tcl: folder, top, SDC, parameters, seed, cells,
# sources, and what the sources come from
define respin_run
$(1)/summary.rpt: $(8) $(3) tools/respin.tcl tools/synth.tcl
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@echo "synthesis of $(2) into $(1)"
	@if ! SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTHESIS) tools/respin.tcl $(2) $$(@D) $(3) "$(4)" $(5) $(6) \
	    $(7) > $$(@D)/synth.log 2>&1; then \
	  grep -E 'ERROR|Error' $$(@D)/synth.log | head -20; rm -f $$@; exit 1; \
	fi
endef

respin_sources = $(addprefix $(RESPIN_DIR)/$(1)/source/,$(RTL_FILES))

# The whole design as make synth builds it: variant
define respin_top
$(RESPIN_DIR)/$(1)/$(TOP)/summary.rpt: $(RESPIN_DIR)/$(1)/source.done $(FUNC_SDC) tools/synth.tcl
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@echo "synthesis of $(TOP), NUM_CHANNELS=$(NUM_CHANNELS), into $$(@D)"
	@if ! SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTHESIS) tools/synth.tcl $$(@D) $(FUNC_SDC) NUM_CHANNELS=$(NUM_CHANNELS) \
	    $(call respin_sources,$(1)) > $$(@D)/synth.log 2>&1; then \
	  grep -E 'ERROR|Error' $$(@D)/synth.log | head -20; rm -f $$@; exit 1; \
	fi
endef

$(foreach unit,$(RESPIN_BASE_UNITS),\
  $(eval $(call respin_run,$(RESPIN_DIR)/base/$(unit),$(unit),$(RESPIN_SDC),$(call unit_parameters,$(unit)),0,all,$(call respin_sources,base),$(RESPIN_DIR)/base/source.done))\
  $(foreach seed,$(RESPIN_SEEDS),\
    $(eval $(call respin_run,$(RESPIN_DIR)/base/$(unit)_seed$(seed),$(unit),$(RESPIN_SDC),$(call unit_parameters,$(unit)),$(seed),all,$(call respin_sources,base),$(RESPIN_DIR)/base/source.done))))

$(foreach patch,$(RESPIN_PATCHES),\
  $(foreach unit,$(RESPIN_BASE_UNITS),\
    $(eval $(call respin_run,$(RESPIN_DIR)/$(patch)/$(unit),$(unit),$(RESPIN_SDC),$(call unit_parameters,$(unit)),0,all,$(call respin_sources,$(patch)),$(RESPIN_DIR)/$(patch)/source.done)))\
  $(foreach variant,BASE PATCHED,$(foreach cells,all spare,\
    $(eval $(call respin_run,$(RESPIN_DIR)/logic/$(patch)_$(variant)_$(cells),$(RESPIN_LOGIC_$(patch)),$(RESPIN_SDC),$(RESPIN_LOGIC_$(variant)_$(patch)),0,$(cells),$(RESPIN_LOGIC),$(RESPIN_LOGIC))))))

$(foreach variant,base $(RESPIN_PATCHES),$(eval $(call respin_top,$(variant))))

$(foreach patch,$(ALL_LAYER_PATCHES),$(foreach variant,BASE PATCHED,$(foreach cells,all spare,\
  $(eval $(call respin_run,$(RESPIN_DIR)/logic/$(patch)_$(variant)_$(cells),$(RESPIN_LOGIC_$(patch)),$(RESPIN_SDC),$(RESPIN_LOGIC_$(variant)_$(patch)),0,$(cells),$(RESPIN_LOGIC),$(RESPIN_LOGIC))))))

# Rows of the tables: label, base folder, patched folder. The base of a
# patch is the tree before it.
RESPIN_UNIT_ROWS := $(foreach patch,$(RESPIN_PATCHES),$(foreach unit,$(call respin_units,$(patch)),\
  $(patch)/$(unit),$(RESPIN_DIR)/$(call respin_previous,$(patch))/$(unit),$(RESPIN_DIR)/$(patch)/$(unit)))
RESPIN_TOP_ROWS := $(foreach patch,$(RESPIN_PATCHES),\
  $(patch)/$(TOP),$(RESPIN_DIR)/$(call respin_previous,$(patch))/$(TOP),$(RESPIN_DIR)/$(patch)/$(TOP))
RESPIN_LOGIC_ROWS := $(foreach patch,$(RESPIN_PATCHES),$(foreach cells,all spare,\
  $(patch)/$(cells),$(RESPIN_DIR)/logic/$(patch)_BASE_$(cells),$(RESPIN_DIR)/logic/$(patch)_PATCHED_$(cells)))
RESPIN_SEED_ROWS := $(foreach unit,$(RESPIN_BASE_UNITS),$(foreach seed,$(RESPIN_SEEDS),\
  $(unit)/seed$(seed),$(RESPIN_DIR)/base/$(unit),$(RESPIN_DIR)/base/$(unit)_seed$(seed)))

respin_summaries = $(foreach row,$(1),$(word 2,$(subst $(comma), ,$(row)))/summary.rpt $(word 3,$(subst $(comma), ,$(row)))/summary.rpt)
comma := ,

# One line for each row: cells, logic cells (without buffers and ties),
# registers and area, base, patched and the difference
define respin_table
	@echo "$(2)"
	@printf "  %-28s %8s %8s %6s %6s %5s %9s %9s %6s\n" "" base patched cells logic regs base_um2 um2 area
	@for row in $(1); do \
	  IFS=, read -r label base patched <<< "$$row"; \
	  awk -v label=$$label \
	    'FNR == NR { base[$$1] = $$2; next } { new[$$1] = $$2 } \
	     END { printf "  %-28s %8d %8d %+6d %+6d %+5d %9.1f %9.1f %+6.1f\n", label, \
	       base["cells"], new["cells"], new["cells"] - base["cells"], \
	       new["cells_without_buffers_and_ties"] - base["cells_without_buffers_and_ties"], \
	       new["registers"] - base["registers"], \
	       base["cell_area_um2"], new["cell_area_um2"], new["cell_area_um2"] - base["cell_area_um2"] }' \
	    $$base/summary.rpt $$patched/summary.rpt; \
	done
endef

.PHONY: respin-gates respin-units all-layer-gates

ALL_LAYER_ROWS := $(foreach patch,$(ALL_LAYER_PATCHES),$(foreach cells,all spare,\
  $(patch)/$(cells),$(RESPIN_DIR)/logic/$(patch)_BASE_$(cells),$(RESPIN_DIR)/logic/$(patch)_PATCHED_$(cells)))

all-layer-gates: $(call respin_summaries,$(ALL_LAYER_ROWS))
	$(call respin_table,$(ALL_LAYER_ROWS),Logic of the fixes that wait for an all-layer revision$(comma) all cells and spare kinds)

respin-units: $(call respin_summaries,$(RESPIN_UNIT_ROWS) $(RESPIN_LOGIC_ROWS) $(RESPIN_SEED_ROWS))
	$(call respin_table,$(RESPIN_UNIT_ROWS),Units alone$(comma) base and patched)
	$(call respin_table,$(RESPIN_SEED_ROWS),Base units with other seeds)
	$(call respin_table,$(RESPIN_LOGIC_ROWS),Logic of the change alone$(comma) all cells and spare kinds)

respin-gates: respin-units $(call respin_summaries,$(RESPIN_TOP_ROWS))
	$(call respin_table,$(RESPIN_TOP_ROWS),Whole design at NUM_CHANNELS=$(NUM_CHANNELS))

include tools/respin_eco.mk
