# Own checks of the layout stages, included by the top Makefile

CHECKS_DIR ?= build/$(TOP)/checks
CHECK_THREADS ?= 4

.PHONY: check-layout check-layout-fault check-clock check-clock-fault check-floorplan-fault

# Utilization, SLVT share, spares, spare flop clocks and chains, and pins
LAYOUT_CHECK_DEF ?= $(LAYOUT_DIR)/final.def

check-layout:
	python3 checks/layout_check.py --def $(LAYOUT_CHECK_DEF)

# Four bad copies of the layout must fail: one with two keystream pins
# swapped, one with every second RVT or LVT cell made SLVT, one with a spare
# flop clocked from a gated leaf, and one with a spare flop's SI on its
# group's low tie, which cuts its chain.
SPARE_FAULT_CLOCK_FLOP ?= spare_0_flop_0
SPARE_FAULT_GROUP ?= 7
define run_layout_fault
	python3 checks/layout_check.py --def $(CHECKS_DIR)/$(1).def > $(CHECKS_DIR)/layout_$(1).log; \
	layout_status=$$?; grep -E '^(PASS|FAIL)' $(CHECKS_DIR)/layout_$(1).log; \
	if [ $$layout_status -eq 0 ] || ! grep -q '^FAIL $(2)' $(CHECKS_DIR)/layout_$(1).log; then \
	  echo "check-layout-fault: $(1) was not caught"; exit 1; \
	fi
endef

check-layout-fault:
	@mkdir -p $(CHECKS_DIR)
	@python3 tests/cases/alter_def.py $(LAYOUT_CHECK_DEF) $(CHECKS_DIR)/swapped_pins.def --swap-pins 'ks_data[0]' 'ks_data[1]'
	@$(call run_layout_fault,swapped_pins,pins: north order differs)
	@python3 tests/cases/alter_def.py $(LAYOUT_CHECK_DEF) $(CHECKS_DIR)/slvt_half.def --slvt-every 2
	@$(call run_layout_fault,slvt_half,SLVT share: .* limit 35%)
	@python3 tests/cases/alter_def.py $(LAYOUT_CHECK_DEF) $(CHECKS_DIR)/gated_spare.def --gate-clock $(SPARE_FAULT_CLOCK_FLOP)
	@$(call run_layout_fault,gated_spare,spare flops: .*$(SPARE_FAULT_CLOCK_FLOP) clock passes clock gate)
	@python3 tests/cases/alter_def.py $(LAYOUT_CHECK_DEF) $(CHECKS_DIR)/unchained_spare.def \
	  --move-pin spare_$(SPARE_FAULT_GROUP)_flop_1 SI spare_$(SPARE_FAULT_GROUP)_low
	@$(call run_layout_fault,unchained_spare,spare flops: .*spare_$(SPARE_FAULT_GROUP)_flop_1 SI is tied)

# Clock insertion delay and skew, one router session for each corner
CLOCK_CHECK_DEF ?= $(LAYOUT_DIR)/3_cts.def
CLOCK_CHECK_CORNERS ?= SS FF
CLOCK_CHECK = THREADS=$(CHECK_THREADS) $(PNR) checks/clock_check.tcl

define run_clock_check
	DEF=$(1) CORNER=$(2) $(CLOCK_CHECK) > $(3) 2>&1; clock_status=$$?; \
	grep -E '^(PASS|FAIL|[0-9]+ passed)' $(3) || tail -5 $(3); \
	test $$clock_status -eq 0
endef

check-clock:
	@mkdir -p $(CHECKS_DIR)
	@status=0; for corner in $(CLOCK_CHECK_CORNERS); do \
	  $(call run_clock_check,$(CLOCK_CHECK_DEF),$$corner,$(CHECKS_DIR)/clock_$$corner.log) || status=1; \
	done; exit $$status

# Two bad trees must fail at SS: the same layout with one spare flop moved to
# the far corner of the die, and the placed layout, which has no tree.
CLOCK_FAULT_FLOP ?= spare_0_flop_0
CLOCK_FAULT_UNBUILT_DEF ?= $(LAYOUT_DIR)/2_place.def

check-clock-fault:
	@mkdir -p $(CHECKS_DIR)
	@python3 tests/cases/alter_def.py $(CLOCK_CHECK_DEF) $(CHECKS_DIR)/far_flop.def --move-far $(CLOCK_FAULT_FLOP)
	@if $(call run_clock_check,$(CHECKS_DIR)/far_flop.def,SS,$(CHECKS_DIR)/clock_far_flop.log); then \
	  echo "check-clock-fault: the far flop passed"; exit 1; fi
	@grep -q '^FAIL clk_core skew at SS: .*$(CLOCK_FAULT_FLOP)' $(CHECKS_DIR)/clock_far_flop.log \
	  || { echo "check-clock-fault: the skew item did not name $(CLOCK_FAULT_FLOP)"; exit 1; }
	@if $(call run_clock_check,$(CLOCK_FAULT_UNBUILT_DEF),SS,$(CHECKS_DIR)/clock_unbuilt.log); then \
	  echo "check-clock-fault: the layout without a tree passed"; exit 1; fi
	@grep -q '^FAIL clk_core tree at SS: .*without a tree buffer' $(CHECKS_DIR)/clock_unbuilt.log \
	  || { echo "check-clock-fault: the missing tree was not reported"; exit 1; }

# Two bad copies of the placed layout must fail the floorplan check: one with
# two keystream pins swapped, and one with a staging macro out of its column.
FLOORPLAN_FAULT_MACRO ?= u_staging.g_bank\[3\].u_high.u_macro

define run_floorplan_fault
	python3 checks/floorplan_check.py --layout-dir $(LAYOUT_DIR) --def $(CHECKS_DIR)/$(1).def \
	  > $(CHECKS_DIR)/floorplan_$(1).log; floorplan_status=$$?; \
	grep -E '^FAIL' $(CHECKS_DIR)/floorplan_$(1).log | cut -c1-160; \
	if [ $$floorplan_status -eq 0 ] || ! grep -q '^FAIL $(2)' $(CHECKS_DIR)/floorplan_$(1).log; then \
	  echo "check-floorplan-fault: $(1) was not caught"; exit 1; \
	fi
endef

check-floorplan-fault: $(LAYOUT_DIR)/2_place.odb
	@mkdir -p $(CHECKS_DIR)
	@python3 tests/cases/alter_def.py $(PLACED_DEF) $(CHECKS_DIR)/placed_swapped_pins.def --swap-pins 'ks_data[0]' 'ks_data[1]'
	@$(call run_floorplan_fault,placed_swapped_pins,pins: )
	@python3 tests/cases/alter_def.py $(PLACED_DEF) $(CHECKS_DIR)/placed_far_macro.def --move-far '$(FLOORPLAN_FAULT_MACRO)'
	@$(call run_floorplan_fault,placed_far_macro,macros: )

# Layers below M1 of a metal-only change against the base GDS, flattened.
# The klayout module is imported, so the interpreter must be one that has it.
BASE_GDS ?= $(LAYOUT_DIR)/final.gds
RESPIN_GDS ?= $(ECO_DIR)/final.gds
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
ASAP7_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
BASE_LAYERS = $(KLAYOUT_PYTHON) checks/base_layers.py --top $(TOP) --platform $(ASAP7_PLATFORM) \
  --threads $(CHECK_THREADS)

.PHONY: check-base-layers check-base-layers-fault

check-base-layers:
	@mkdir -p $(CHECKS_DIR)
	@set -o pipefail; $(BASE_LAYERS) --base $(BASE_GDS) --respin $(RESPIN_GDS) | tee $(CHECKS_DIR)/base_layers.log

# The base against itself must pass, and a copy of the changed layout (of
# the base when none is named) with one cell moved by one site must fail on
# its placement and on at least one layer.
BASE_FAULT_INSTANCE ?= spare_0_flop_0
BASE_FAULT_GDS := $(CHECKS_DIR)/moved_cell.gds
SITE_LEF ?= $(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef

check-base-layers-fault:
	@mkdir -p $(CHECKS_DIR)
	@$(BASE_LAYERS) --base $(BASE_GDS) --respin $(BASE_GDS) > $(CHECKS_DIR)/base_layers_self.log; \
	self_status=$$?; grep -E '^(PASS|FAIL)' $(CHECKS_DIR)/base_layers_self.log; \
	if [ $$self_status -ne 0 ] || ! grep -q '^PASS base layers' $(CHECKS_DIR)/base_layers_self.log; then \
	  echo "check-base-layers-fault: the base GDS against itself did not pass"; exit 1; \
	fi
	@$(KLAYOUT_PYTHON) tests/cases/move_cell_gds.py $(or $(RESPIN_GDS),$(BASE_GDS)) $(BASE_FAULT_GDS) --top $(TOP) \
	  --instance '$(BASE_FAULT_INSTANCE)' --site-lef $(SITE_LEF)
	@$(BASE_LAYERS) --base $(BASE_GDS) --respin $(BASE_FAULT_GDS) > $(CHECKS_DIR)/base_layers_moved.log; \
	moved_status=$$?; grep -E '^(PASS|FAIL)' $(CHECKS_DIR)/base_layers_moved.log; \
	if [ $$moved_status -eq 0 ] || ! grep -q '^FAIL base layers' $(CHECKS_DIR)/base_layers_moved.log \
	    || ! grep -q '^FAIL instance placements: ' $(CHECKS_DIR)/base_layers_moved.log \
	    || ! grep -qE '^FAIL .* [0-9]+/[0-9]+: [0-9]+ differences' $(CHECKS_DIR)/base_layers_moved.log; then \
	  echo "check-base-layers-fault: the moved cell was not caught"; exit 1; \
	fi
	@rm -f $(BASE_FAULT_GDS)

