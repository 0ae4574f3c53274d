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

# Layers below M1 of a metal-only respin against the base GDS, flattened.
# The klayout module is imported, so the interpreter must be one that has it.
BASE_GDS ?= $(LAYOUT_DIR)/final.gds
RESPIN_GDS ?= $(RESPIN_ECO_DIR)/final.gds
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
ASAP7_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
BASE_LAYERS = $(KLAYOUT_PYTHON) checks/base_layers.py --top $(TOP) --platform $(ASAP7_PLATFORM) \
  --threads $(CHECK_THREADS)

.PHONY: check-base-layers check-base-layers-fault

check-base-layers:
	@mkdir -p $(CHECKS_DIR)
	@set -o pipefail; $(BASE_LAYERS) --base $(BASE_GDS) --respin $(RESPIN_GDS) | tee $(CHECKS_DIR)/base_layers.log

# The base against itself must pass, and a copy of the respin (of the base
# when no respin is named) with one cell moved by one site must fail on its
# placement and on at least one layer.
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

# The base as released: the release's commit built afresh beside this build,
# and the two compared file by file and on every layer. The GDS carries the
# time it was written, so its checksum differs between builds; the DEF and
# the netlist must match byte for byte.
BASE_RELEASE_REV ?= fef39d7
BASE_RELEASE_TREE := build/$(TOP)/release_base/$(BASE_RELEASE_REV)
BASE_RELEASE_LAYOUT := $(BASE_RELEASE_TREE)/build/$(TOP)/layout
BASE_RELEASE_FILES := final.def final.v

.PHONY: check-base-release check-base-release-fault

$(BASE_RELEASE_LAYOUT)/final.gds:
	@rm -rf $(BASE_RELEASE_TREE) && mkdir -p $(BASE_RELEASE_TREE)
	git archive $(BASE_RELEASE_REV) | tar -x -C $(BASE_RELEASE_TREE)
	@echo "base of $(BASE_RELEASE_REV) to GDS in $(BASE_RELEASE_TREE)"
	@$(MAKE) -C $(BASE_RELEASE_TREE) --no-print-directory final > $(BASE_RELEASE_TREE)/final.log 2>&1 \
	  || { tail -20 $(BASE_RELEASE_TREE)/final.log; exit 1; }

check-base-release: $(BASE_RELEASE_LAYOUT)/final.gds
	@mkdir -p $(CHECKS_DIR)
	@status=0; for file in $(BASE_RELEASE_FILES); do \
	  released=$$(sha256sum < $(BASE_RELEASE_LAYOUT)/$$file | cut -c1-16); \
	  built=$$(sha256sum < $(LAYOUT_DIR)/$$file | cut -c1-16); \
	  if [ "$$released" = "$$built" ]; then echo "PASS $$file: sha256 $$built in both"; \
	  else echo "FAIL $$file: sha256 $$released as released, $$built here"; status=1; fi; \
	done | tee $(CHECKS_DIR)/base_release.log; \
	grep -q '^FAIL' $(CHECKS_DIR)/base_release.log && status=1; \
	set -o pipefail; $(BASE_LAYERS) --all-layers --base $(BASE_RELEASE_LAYOUT)/final.gds --respin $(LAYOUT_DIR)/final.gds \
	  | tee -a $(CHECKS_DIR)/base_release.log || status=1; \
	exit $$status

# The delivered respin against the base must fail on every-layer terms,
# since its metal differs
check-base-release-fault:
	@mkdir -p $(CHECKS_DIR)
	@$(BASE_LAYERS) --all-layers --base $(LAYOUT_DIR)/final.gds --respin $(RESPIN_GDS) \
	  > $(CHECKS_DIR)/base_release_fault.log; status=$$?; \
	grep -E '^FAIL' $(CHECKS_DIR)/base_release_fault.log | head -n 5; \
	if [ $$status -eq 0 ] || ! grep -qE '^FAIL M[1-7] .* [0-9]+ differences' $(CHECKS_DIR)/base_release_fault.log; then \
	  echo "check-base-release-fault: the respin's metal passed as the base"; exit 1; \
	fi

# The revisions of releases 1.1 and 1.2 as released: the commit of release
# 1.2 built afresh, base and the four respins, beside this build, whose own
# builds of the four revisions must have the same final DEF and netlist byte
# for byte, so that the verdicts of those releases stand for them. Release
# 1.2 built the revisions of release 1.1 to the same files as their own
# release commit.
RESPIN_RELEASE_REV ?= 343be0d
RESPIN_RELEASE_TREE := build/$(TOP)/release_respin/$(RESPIN_RELEASE_REV)
RESPIN_RELEASE_DIR := $(RESPIN_RELEASE_TREE)/build/$(TOP)/respin
RESPIN_RELEASE_REVISIONS := underrun_flag underrun_flag+padding_rule underrun_flag+publish_margin_stop \
  underrun_flag+publish_margin_stop+padding_rule
RESPIN_RELEASE_BUILT := $(RESPIN_RELEASE_TREE)/respin.done

.PHONY: check-respin-release check-respin-release-fault

$(RESPIN_RELEASE_BUILT):
	@rm -rf $(RESPIN_RELEASE_TREE).new && mkdir -p $(RESPIN_RELEASE_TREE).new
	git archive $(RESPIN_RELEASE_REV) | tar -x -C $(RESPIN_RELEASE_TREE).new
	@if [ -d $(RESPIN_RELEASE_TREE) ] && diff -rq -x build -x respin.done $(RESPIN_RELEASE_TREE).new $(RESPIN_RELEASE_TREE) > /dev/null; then \
	  rm -rf $(RESPIN_RELEASE_TREE).new; else rm -rf $(RESPIN_RELEASE_TREE) && mv $(RESPIN_RELEASE_TREE).new $(RESPIN_RELEASE_TREE); fi
	@echo "base and respins of $(RESPIN_RELEASE_REV) in $(RESPIN_RELEASE_TREE)"
	@$(MAKE) -C $(RESPIN_RELEASE_TREE) --no-print-directory final respin \
	  TRACKED_FILES="git -C $(CURDIR) ls-tree -r -z --name-only $(RESPIN_RELEASE_REV)" > $(RESPIN_RELEASE_TREE)/respin.log 2>&1 \
	  || { tail -20 $(RESPIN_RELEASE_TREE)/respin.log; exit 1; }
	@$(MAKE) -C $(RESPIN_RELEASE_TREE) --no-print-directory respin RESPIN_WITH="underrun_flag padding_rule" \
	  TRACKED_FILES="git -C $(CURDIR) ls-tree -r -z --name-only $(RESPIN_RELEASE_REV)" >> $(RESPIN_RELEASE_TREE)/respin.log 2>&1 \
	  || { tail -20 $(RESPIN_RELEASE_TREE)/respin.log; exit 1; }
	@touch $@

# Two revisions' folders against each other: released folder, built
# folder, log
define respin_release_compare
	for file in final.def final.v; do \
	  released=$$(sha256sum < $(1)/$$file | cut -c1-16); \
	  built=$$(sha256sum < $(2)/$$file | cut -c1-16); \
	  if [ "$$released" = "$$built" ]; then echo "PASS $(notdir $(2))/$$file: sha256 $$built in both"; \
	  else echo "FAIL $(notdir $(2))/$$file: sha256 $$released in $(RESPIN_RELEASE_REV), $$built here"; fi; \
	done >> $(3)
endef

check-respin-release: $(RESPIN_RELEASE_BUILT)
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/respin_release.log
	@$(foreach revision,$(RESPIN_RELEASE_REVISIONS),\
	  $(call respin_release_compare,$(RESPIN_RELEASE_DIR)/eco_$(revision),$(RESPIN_DIR)/eco_$(revision),$(CHECKS_DIR)/respin_release.log);)
	@cat $(CHECKS_DIR)/respin_release.log
	@test $$(grep -c '^PASS' $(CHECKS_DIR)/respin_release.log) -eq 8 && ! grep -q '^FAIL' $(CHECKS_DIR)/respin_release.log

# The flag and fix of that release against this build's revision of
# release 1.3 must fail, since the later fixes change its netlist
check-respin-release-fault: $(RESPIN_RELEASE_BUILT)
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/respin_release_fault.log
	@$(call respin_release_compare,$(RESPIN_RELEASE_DIR)/eco_$(call revision_name,$(REVISION_FIXES)),$(RESPIN_DIR)/eco_$(call revision_name,$(REVISION_STEPPING)),$(CHECKS_DIR)/respin_release_fault.log)
	@cat $(CHECKS_DIR)/respin_release_fault.log
	@if ! grep -q '^FAIL .*final.v' $(CHECKS_DIR)/respin_release_fault.log; then \
	  echo "check-respin-release-fault: the revision of release 1.3 passed as that of release 1.2"; exit 1; \
	fi
