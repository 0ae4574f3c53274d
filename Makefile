# ulpa from RTL to GDS on ASAP7

SHELL := /bin/bash
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

TOP := ulpa
CONFIG := signoff/$(TOP).toml
FUNC_SDC := constraints/$(TOP)_func.sdc

# build/ is a link into a cache that a fresh machine may not have yet
BUILD := $(shell folder=$$(readlink -m build); mkdir -p "$$folder" && echo "$$folder")
STAMPS := build/$(TOP)/stamps

# Design
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_CHANNELS := $(shell sed -n 's/.*parameter int NUM_CHANNELS *= *\([0-9]*\).*/\1/p' rtl/$(TOP).sv)

# Trial syntheses of other channel counts go to folders of their own
NUM_CHANNELS ?= $(RTL_CHANNELS)
ifeq ($(NUM_CHANNELS),$(RTL_CHANNELS))
SYNTH_DIR := build/$(TOP)/synth
else
SYNTH_DIR := build/$(TOP)/synth_$(NUM_CHANNELS)
endif
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
LAYOUT_DIR := build/$(TOP)/layout
PLACED_NETLIST := $(LAYOUT_DIR)/2_place.v
PLACED_DEF := $(LAYOUT_DIR)/2_place.def

# Content stamps
# A stamp holds the hashes of its inputs and is rewritten only when they
# change, so a stage reruns on new content and not on a newer date.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

FORCE:

$(STAMPS)/synth_$(NUM_CHANNELS).sha256: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(call content_stamp,NUM_CHANNELS=$(NUM_CHANNELS) $(TOOL_VERSIONS))

# Respin patches in the order that they apply, each to the tree that the
# ones before it leave. RESPIN_WITH picks some of them, which still apply in
# this order, so that one respin can take the flag alone. The fixes of
# throughput faults stand between the flag and the padding rule, so that
# the stepping carries them whether or not the padding rule is taken. Each
# is named after the directed run that shows its fault.
RESPIN_FIXES := publish_margin_stop grant_marks
RESPIN_PATCHES := underrun_flag $(RESPIN_FIXES) padding_rule

# Each fix's logic alone (tools/respin.mk) goes on spare gates: the unit it
# lies in, the outputs whose RTL nets it replaces, and ports named otherwise
# in the RTL
ECO_LOGIC_publish_margin_stop := --scope u_trimmer --replace underrun --spare-register eco_flag=u_status.underrun_flag
ECO_LOGIC_grant_marks := --scope u_grant_cdc --replace mark_write --rename mark_write_base=mark_write \
  --rename 'entry_mark_0=entry[0]@18' --rename 'entry_mark_1=entry[1]@18' \
  --rename 'entry_mark_2=entry[2]@18' --rename 'entry_mark_3=entry[3]@18'
ECO_LOGIC_return_after_handback := --scope u_context --replace table_count_return --rename table_count_fetched=table_count_return \
  --data-of table_count_now=table_count_live
ECO_LOGIC_round_two_return := --scope u_trimmer --replace cont_ok --rename cont_ok_base=cont_ok --rename cont_in_base=cont_in \
  --rename next_round2_1=next_queue@35 --rename next_channel_1=next_queue@41 \
  --data-of next_valid_0_base=next_valid --data-out next_valid_0_next=next_valid@0
ECO_LOGIC_switch_cut_rest := --scope u_trimmer --replace head_room --old "head_room=next_valid@0 & ~slot_full@1" \
  --rename next_valid_0=next_valid@0 --rename slot_full_1=slot_full@1
RESPIN_WITH ?= $(RESPIN_PATCHES)
RESPIN_APPLIED := $(filter $(RESPIN_WITH),$(RESPIN_PATCHES))
ifneq ($(sort $(RESPIN_PATCHES)),$(sort $(basename $(notdir $(wildcard eco/*.patch)))))
$(error RESPIN_PATCHES does not list the patches in eco/)
endif
ifneq ($(filter-out $(RESPIN_PATCHES),$(RESPIN_WITH)),)
$(error RESPIN_WITH names no patch in eco/: $(filter-out $(RESPIN_PATCHES),$(RESPIN_WITH)))
endif

# A copy of the tracked files with patches applied in order: folder,
# patches. A patch that needs fuzz or leaves a reject fails the copy.
TRACKED_FILES ?= git ls-files -z
define respin_tree
	@rm -rf $(1) && mkdir -p $(1)
	@$(TRACKED_FILES) | xargs -0 cp --parents -t $(1)
	@for patch in $(2); do \
	  echo "patch eco/$$patch.patch in $(1)"; \
	  (cd $(1) && patch -s -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - \
	    < $(CURDIR)/eco/$$patch.patch) || { echo "eco/$$patch.patch does not apply"; rm -rf $(1); exit 1; }; \
	done
	@echo "$(2)" > $(1)/eco/applied
endef

include tools/tools.mk
include tools/respin.mk
-include flow/layout.mk
-include model/model.mk
include checks/checks.mk
include tests/formal/formal.mk
include tests/trace/trace.mk

# The layout starts from the synthesized netlist and writes its views beside
# the placed database.
$(LAYOUT_DIR)/floorplan.sum: $(SYNTH_NETLIST)
$(LAYOUT_DIR)/place.sum: $(LAYOUT_DIR)/1_floorplan.odb
$(PLACED_NETLIST) $(PLACED_DEF): $(LAYOUT_DIR)/2_place.odb ;

# Synthesis
.PHONY: synth synth-trials
synth: $(SYNTH_NETLIST)

TRIAL_CHANNELS := 24 28 32

synth-trials:
	@for channels in $(TRIAL_CHANNELS); do $(MAKE) --no-print-directory synth NUM_CHANNELS=$$channels || exit 1; done
	@for channels in $(TRIAL_CHANNELS); do \
	  folder=build/$(TOP)/synth_$$channels; \
	  if [ $$channels = $(RTL_CHANNELS) ]; then folder=build/$(TOP)/synth; fi; \
	  echo "NUM_CHANNELS=$$channels"; sed 's/^/  /' $$folder/summary.rpt; \
	done

# Equivalence
.PHONY: equiv equiv-placed
equiv: $(EQUIV_DIR)/$(notdir $(SYNTH_DIR))/passed
equiv-placed: $(EQUIV_DIR)/placed/passed

# Sign-off runs
.PHONY: bench early early-synth signoff
bench:
	signoff run $(CONFIG) --only design,bench --out build/signoff/bench

# The respin's tree and its bench: the twelve runs of the sign-off bench and
# the directed runs, the patches' own among them
space := $(subst x,,x x)
RESPIN_NAME := $(subst $(space),+,$(or $(RESPIN_APPLIED),base))
RESPIN_TREE := $(RESPIN_DIR)/tree_$(RESPIN_NAME)

.PHONY: respin-tree respin-bench
respin-tree:
	$(call respin_tree,$(RESPIN_TREE),$(RESPIN_APPLIED))

respin-bench: respin-tree
	@status=0; \
	(cd $(RESPIN_TREE) && signoff run $(CONFIG) -j 4 --only design,bench --out $(BUILD)/signoff/respin_$(RESPIN_NAME)) \
	  || status=1; \
	$(MAKE) -C $(RESPIN_TREE) --no-print-directory directed || status=1; \
	exit $$status

# The bench on copies of the checkout with another default channel count.
# The testbench reads the count from the first status packet, so only the
# default in the top changes and the runs set no parameter.
BENCH_CHANNELS := 28 32
CHANNELS_PATTERN := parameter int NUM_CHANNELS *= *

define bench_runs
import json, sys
report = json.load(open(sys.argv[1]))
checks = report["checks"]
failed = any(checks.get(name, {}).get("status") != "pass" for name in ("design", "bench"))
runs = [item for item in checks.get("bench", {}).get("items", []) if item["name"].startswith("run/")]
for item in runs:
    print(f"  {sys.argv[2]} channels  {item['name'][4:]:<20} {item['status']:<5} {item['text']}")
    failed = failed or item["status"] != "pass"
if not runs:
    print(f"  {sys.argv[2]} channels  no bench run in the report")
sys.exit(1 if failed or not runs else 0)
endef
export bench_runs

.PHONY: bench-channels
bench-channels:
	@status=0; \
	for channels in $(BENCH_CHANNELS); do \
	  tree=build/$(TOP)/channels_$$channels/tree; \
	  out=$(BUILD)/signoff/bench_$$channels; \
	  echo "=== bench at NUM_CHANNELS=$$channels in $$tree"; \
	  rm -rf $$tree && mkdir -p $$tree; \
	  git ls-files -z | xargs -0 cp --parents -t $$tree || exit 1; \
	  test $$(grep -c "$(CHANNELS_PATTERN)[0-9]" $$tree/rtl/$(TOP).sv) -eq 1 || \
	    { echo "no single NUM_CHANNELS default in rtl/$(TOP).sv"; exit 1; }; \
	  sed -i "s/\($(CHANNELS_PATTERN)\)[0-9]\+/\1$$channels/" $$tree/rtl/$(TOP).sv; \
	  test "$$(sed -n 's/.*$(CHANNELS_PATTERN)\([0-9]*\).*/\1/p' $$tree/rtl/$(TOP).sv)" = $$channels || \
	    { echo "the NUM_CHANNELS default in the copy is not $$channels"; exit 1; }; \
	  (cd $$tree && signoff run $(CONFIG) -j 4 --only design,bench --out $$out) || status=1; \
	  test -f $$out/report.json || { echo "  $$channels channels  no report in $$out"; status=1; continue; }; \
	  python3 -c "$$bench_runs" $$out/report.json $$channels || status=1; \
	done; \
	test $$status -eq 0

# Directed runs of the testbench, each alone: four on throughput and one
# with the clock gates opened by scan enable. They are the runs of the extra
# bench in the sign-off configuration, which the bench check leaves to
# coverage and mutants.
DIRECTED_TESTS := segment_rest16 publish_trim half_ready short_between gate_hold

# Runs of the next stepping
DIRECTED_TESTS += underrun_flag

DIRECTED_DIR := $(SIM_DIR)/directed
BENCH_FILES := tb/ulpa_model_pkg.sv tb/ulpa_tb.sv

# The smallest cuts, which the padding rule turns into padding, and the
# refill of a run-ahead table after its fetch, which the design's config run
# also takes (+then=table_refill)
DIRECTED_TESTS += cut_seven_bytes table_refill

# Runs that fail on the released RTL: bubbles inside a MAC PDU of long
# subPDUs. The first three come from the review of the run-ahead hand-back
# (doc/design_review.rst, R16 to R18), the last from the trace of a grant
# that returns to a channel in its second round (doc/status.rst). They are
# listed in signoff/pending and wait for a functional change. The first two
# pass since the trimmer re-arms a cycle sooner after a grant, which moves
# their queued grants off the fetches that they met; the faults remain.
DIRECTED_MISSES := handback_in_flight return_after_handback publish_after_load round_two_return

# A grant that stops on a head PDU stored within the model's publish margin
# before it, swept over that margin. With the underrun flag it also checks
# the flag against the grant's own view of its first channel.
DIRECTED_TESTS += publish_margin_stop

# An SDU sent within the credit bound of the status packets and dropped,
# because ingress carries its free counts from one SDU to the next without
# the releases in between (doc/design_review.rst, R19)
DIRECTED_TESTS += credit_back_to_back

# A switch into a channel whose head is a cut rest, in round one and in
# round two (doc/design_review.rst, R20)
DIRECTED_MISSES += switch_cut_rest switch_cut_rest_round_two

# Short subPDUs and queued grants at random, every bubble held against the
# throughput rules (+seed=n for another draw, +strict=reason to withdraw one
# allowance). It meets the faults above and others together.
DIRECTED_MISSES += scratch_bubbles

# Two causes that its trace found: a queued grant whose first channel leaves
# at the first decision before the second channel is read, and a grant that
# round one fills exactly and that still waits for a round-two read
DIRECTED_MISSES += start_switch round_two_end

# Grants lost behind counts of earlier losses, each count taking an entry
# of the grant FIFO while the one before it waits behind a grant
DIRECTED_TESTS += grant_fifo_marks

# A settings packet that changes one channel's priority, with a grant
# sampled 0 to 45 cycles after it, held against a packet that changes only
# the PBR step. The trimmer moves the one channel in its order.
DIRECTED_TESTS += priority_change_latency

# A grant sampled 0 to 9 cycles after the last beat of the grant before,
# which the trimmer ended just ahead of it, held to the 12 edges
DIRECTED_TESTS += grant_end_latency

# The same sweep held to the 12 edges alone. A grant may start in the
# cycle after a packet that leaves the trimmer's armed choice as it is.
DIRECTED_TESTS += settings_packet_latency

# Settings packets for empty and loaded channels with grants 0 to 12
# cycles after them, every grant checked against the model
DIRECTED_TESTS += settings_beside_grants

.PHONY: directed-misses
directed-misses:
	@$(MAKE) --no-print-directory directed DIRECTED_TESTS="$(DIRECTED_MISSES)"

# The kit's memory model ORs every write into the old word, so the runs use
# a copy that overwrites it, as the sign-off bench does
$(DIRECTED_DIR)/fakeram_256x64.v: $(PLATFORM_VERILOG)/fakeram_256x64.v
	@mkdir -p $(@D)
	@sed 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' $< > $@.new
	@grep -q 'mem\[addr_in\] <= (wd_in);' $@.new || { echo "no write to correct in $<"; exit 1; }
	@mv $@.new $@

# More plusargs for every run, such as +seed=7 or +verbose
DIRECTED_PLUSARGS ?=

.PHONY: directed
directed: $(DIRECTED_DIR)/fakeram_256x64.v $(CELL_MODELS)
	@status=0; \
	for test in $(DIRECTED_TESTS); do \
	  log=$(DIRECTED_DIR)/$$test.log; \
	  $(BENCH_RUN) $(DIRECTED_DIR)/fakeram_256x64.v $(CELL_MODELS) $(RTL_FILES) $(BENCH_FILES) \
	    --top ulpa_tb +test=$$test +period_ns=1 $(DIRECTED_PLUSARGS) > $$log 2>&1; \
	  exit_code=$$?; \
	  if [ $$exit_code -eq 0 ] && [ "$$(grep '^BENCH' $$log | tail -n 1)" = "BENCH PASS" ] \
	      && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "$$test: pass"; \
	  else \
	    echo "$$test: FAIL (exit $$exit_code), log in $$log"; \
	    grep '^BENCH FAIL' $$log | head -n 10; \
	    status=1; \
	  fi; \
	done; \
	test $$status -eq 0

early: $(PLACED_DEF)
	signoff run $(CONFIG) -j 8 --early $(PLACED_DEF) --out build/signoff/early

early-synth: $(SYNTH_NETLIST)
	signoff run $(CONFIG) -j 8 --early $(SYNTH_NETLIST) --out build/signoff/early_synth

# The respin: the patched tree, the ECOs on the routed base, the design
# file that points into the tree, and its sign-off configuration
RESPIN_CONFIG := signoff/$(TOP)_respin.toml
RESPIN_DESIGN = $(RESPIN_DIR)/design_$(RESPIN_NAME).json

define respin_design
import json, sys
tree, out = sys.argv[1], sys.argv[2]
design = json.load(open(f"{tree}/design.json"))
into = lambda path: f"{tree}/{path}"
design["files"] = [into(path) for path in design["files"]]
design["inc"] = [into(path) for path in design["inc"]]
design["bench"]["files"] = [into(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [into(path) for path in design["bench"]["inc"]]
design["spec"] = into(design["spec"])
design["model"] = into(design["model"])
json.dump(design, open(out, "w"), indent=2)
print(f"{out}: the design file of {tree}, written by make respin-design")
endef
export respin_design

.PHONY: respin respin-design respin-signoff
respin-design: respin-tree
	@python3 -c "$$respin_design" $(RESPIN_TREE) $(RESPIN_DESIGN)

respin: respin-design respin-layout

# Revisions of the stepping, each a set of patches with its sign-off
# configuration. The flag alone and the flag with the padding rule are
# those of release 1.1, the two with the fix of the underrun view those of
# release 1.2, and the two with every fix of the stepping those of release
# 1.3.
revision_name = $(subst $(space),+,$(strip $(1)))
REVISION_FLAG := underrun_flag
REVISION_PADDING := underrun_flag padding_rule
REVISION_FIXES := underrun_flag publish_margin_stop
REVISION_FIXES_PADDING := underrun_flag publish_margin_stop padding_rule
REVISION_STEPPING := underrun_flag $(RESPIN_FIXES)
REVISION_ALL := $(RESPIN_PATCHES)
RESPIN_FLAG_CONFIG := signoff/$(TOP)_respin_flag.toml
RESPIN_FIXES_CONFIG := signoff/$(TOP)_respin_fixes.toml
RESPIN_FIXES_PADDING_CONFIG := signoff/$(TOP)_respin_fixes_padding.toml
RESPIN_STEPPING_CONFIG := signoff/$(TOP)_respin_1_3.toml
RESPIN_ALL_CONFIG := signoff/$(TOP)_respin_1_3_padding.toml
REVISION_CONFIG_$(call revision_name,$(REVISION_FLAG)) := $(RESPIN_FLAG_CONFIG)
REVISION_CONFIG_$(call revision_name,$(REVISION_PADDING)) := $(RESPIN_CONFIG)
REVISION_CONFIG_$(call revision_name,$(REVISION_FIXES)) := $(RESPIN_FIXES_CONFIG)
REVISION_CONFIG_$(call revision_name,$(REVISION_FIXES_PADDING)) := $(RESPIN_FIXES_PADDING_CONFIG)
REVISION_CONFIG_$(call revision_name,$(REVISION_STEPPING)) := $(RESPIN_STEPPING_CONFIG)
REVISION_CONFIG_$(call revision_name,$(REVISION_ALL)) := $(RESPIN_ALL_CONFIG)
REVISIONS_1_1 := REVISION_FLAG REVISION_PADDING
REVISIONS_1_2 := REVISION_FIXES REVISION_FIXES_PADDING
REVISIONS_1_3 := REVISION_STEPPING REVISION_ALL

# The configuration of the respin that RESPIN_WITH names
respin-signoff:
	@test -n "$(REVISION_CONFIG_$(RESPIN_NAME))" || { echo "no sign-off configuration for $(RESPIN_NAME)"; exit 1; }
	signoff run $(REVISION_CONFIG_$(RESPIN_NAME)) -j 6

# make signoff builds the base to GDS and every revision of the stepping
# by its ECOs on the base, runs the project's own checks, then the sign-off
# command on the base and the two revisions of release 1.3, one after the
# other: two whole runs side by side took more than the machine's 47 GB,
# and one was killed. The revisions of releases 1.1 and 1.2 are built to
# compare them with release 1.2 (check-respin-release); SIGNOFF_1_1=1 and
# SIGNOFF_1_2=1 also run their own checks and their sign-off. A failure of
# any fails the target, after all have run.
SIGNOFF_1_1 ?= 0
SIGNOFF_1_2 ?= 0
SIGNOFF_REVISIONS := $(if $(filter 1,$(SIGNOFF_1_1)),$(REVISIONS_1_1)) $(if $(filter 1,$(SIGNOFF_1_2)),$(REVISIONS_1_2)) \
  $(REVISIONS_1_3)
SIGNOFF_CONFIGS := $(CONFIG) $(foreach revision,$(SIGNOFF_REVISIONS),$(REVISION_CONFIG_$(call revision_name,$($(revision)))))
SIGNOFF_SCRIPTS := check-floorplan check-floorplan-fault check-layout check-layout-fault \
  check-clock check-clock-fault xcheck xcheck-fault scan-sim scan-sim-fault \
  prove-first-pending prove-first-pending-fault respin-gates check-base-release check-base-release-fault \
  check-respin-release check-respin-release-fault equiv fanout-report check-fanout-fault \
  grant-latency-revisions check-grant-latency-fault
SIGNOFF_SCRIPT_ARGS := SCAN_NETLIST=$(LAYOUT_DIR)/final.v
RESPIN_SCRIPTS := check-layout scan-sim check-base-layers check-base-layers-fault respin-spare-map fanout-report
RESPIN_SCRIPT_ARGS = LAYOUT_CHECK_DEF=$(RESPIN_ECO_DIR)/final.def SCAN_NETLIST=$(RESPIN_ECO_DIR)/final.v \
  SCAN_TAG=_respin_$(RESPIN_NAME) BASE_GDS=$(LAYOUT_DIR)/final.gds RESPIN_GDS=$(RESPIN_ECO_DIR)/final.gds \
  CHECKS_DIR=build/$(TOP)/checks/respin_$(RESPIN_NAME) FANOUT_LAYOUT=$(RESPIN_ECO_DIR) \
  FANOUT_DIR=build/$(TOP)/fanout/respin_$(RESPIN_NAME)
# The respin's last ECO step, as respin-layout made it
RESPIN_LAST = $(lastword $(RESPIN_APPLIED))
RESPIN_BEFORE = $(subst $(space),+,$(filter-out $(RESPIN_LAST),$(RESPIN_APPLIED)))
RESPIN_ECO_ARGS = ECO_NAME=respin/eco_$(RESPIN_NAME) ECO_PATCH=$(RESPIN_LAST) ECO_ORIGIN=$(LAYOUT_DIR) \
  $(if $(RESPIN_BEFORE),ECO_BASE=$(RESPIN_DIR)/eco_$(RESPIN_BEFORE) ECO_BASE_SOURCE=$(RESPIN_DIR)/eco_$(RESPIN_BEFORE)/source)
SIGNOFF_THREADS ?= 6
# SIGNOFF_FLAGS=--release holds the runs to the release bars
SIGNOFF_FLAGS ?=

# The grant latency report on the base and every revision of the stepping
.PHONY: grant-latency-revisions
grant-latency-revisions:
	@status=0; \
	echo "=== base"; $(MAKE) --no-print-directory grant-latency-report || status=1; \
	$(foreach revision,$(REVISIONS_1_1) $(REVISIONS_1_2) $(REVISIONS_1_3),\
	  echo "=== $(call revision_name,$($(revision)))"; \
	  $(MAKE) --no-print-directory grant-latency-report \
	    GRANT_LATENCY_LAYOUT=$(RESPIN_DIR)/eco_$(call revision_name,$($(revision))) || status=1;) \
	exit $$status

# The own checks of one respin, the one that RESPIN_WITH names
.PHONY: respin-scripts
respin-scripts:
	@status=0; \
	for script in $(RESPIN_SCRIPTS); do \
	  echo "=== $$script on the respin $(RESPIN_NAME)"; \
	  $(MAKE) --no-print-directory $$script $(RESPIN_SCRIPT_ARGS) || status=1; \
	done; \
	echo "=== respin-eco-equiv-synth on the respin $(RESPIN_NAME)"; \
	$(MAKE) --no-print-directory respin-eco-equiv-synth $(RESPIN_ECO_ARGS) || status=1; \
	exit $$status

signoff: final
	@status=0; \
	$(foreach revision,$(REVISIONS_1_1) $(REVISIONS_1_2) $(REVISIONS_1_3),\
	  echo "=== respin $($(revision)), $$(date -u +%H:%M:%S)"; \
	  $(MAKE) --no-print-directory respin RESPIN_WITH="$($(revision))" || status=1;) \
	for script in $(SIGNOFF_SCRIPTS); do \
	  echo "=== $$script, $$(date -u +%H:%M:%S)"; $(MAKE) --no-print-directory $$script $(SIGNOFF_SCRIPT_ARGS) || status=1; \
	done; \
	$(foreach revision,$(SIGNOFF_REVISIONS),\
	  $(MAKE) --no-print-directory respin-scripts RESPIN_WITH="$($(revision))" || status=1;) \
	mkdir -p build/signoff; \
	for config in $(SIGNOFF_CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  echo "=== signoff run $$config, $$(date -u +%H:%M:%S)"; \
	  signoff run $$config -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > build/signoff/$$name.log 2>&1 || status=1; \
	done; \
	for config in $(SIGNOFF_CONFIGS); do \
	  log=build/signoff/$$(basename $$config .toml).log; \
	  echo "=== $$log"; grep -E '^(PASS|FAIL|ERROR|SIGNOFF)' $$log || tail -n 20 $$log; \
	done; \
	exit $$status

# Continuous integration
# A step that fails but stands in signoff/pending under its own name is
# reported as a listed miss and does not fail the run.
CI_CHECKS ?= lock,design,bench,mutants,coverage
CI_STEPS := ci-checks xcheck xcheck-fault synth place equiv-placed scan-sim scan-sim-fault early check-floorplan check-floorplan-fault

.PHONY: ci ci-checks
ci-checks:
	signoff run $(CONFIG) -j 8 --only $(CI_CHECKS) --out build/signoff/ci

ci:
	@passed=0; failed=0; listed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  elif grep -q "^$$step[[:space:]]" signoff/pending 2>/dev/null; then \
	    listed=$$((listed + 1)); echo "=== $$step failed, a listed miss in signoff/pending"; \
	  else \
	    failed=$$((failed + 1)); echo "=== $$step failed"; \
	  fi; \
	done; \
	mkdir -p build/ci; \
	echo "$$listed listed misses (signoff/pending)"; \
	echo "$$passed passed, $$failed failed" | tee build/ci/summary.txt; \
	test $$failed -eq 0

.PHONY: clean
clean:
	rm -rf $(BUILD)/$(TOP) $(BUILD)/signoff
