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

include tools/tools.mk
include tools/padding.mk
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

# Bubbles inside a MAC PDU of long subPDUs, which the released RTL leaves
# and revision 2.0 mends. The first three come from the review of the
# run-ahead hand-back (Design review, R16 to R18), the last from the trace
# of a grant that returns to a channel in its second round (R23).
DIRECTED_TESTS += handback_in_flight return_after_handback publish_after_load round_two_return

# A grant that stops on a head PDU stored within the model's publish margin
# before it, swept over that margin. With the underrun flag it also checks
# the flag against the grant's own view of its first channel.
DIRECTED_TESTS += publish_margin_stop

# An SDU sent within the credit bound of the status packets and dropped,
# because ingress carries its free counts from one SDU to the next without
# the releases in between (doc/design_review.rst, R19)
DIRECTED_TESTS += credit_back_to_back

# A switch into a channel whose head is a cut rest, in round one and in
# round two (Design review, R20)
DIRECTED_TESTS += switch_cut_rest switch_cut_rest_round_two

# Short subPDUs and queued grants at random, every bubble held against the
# throughput rules (+seed=n for another draw, +strict=reason to withdraw one
# allowance). It meets the faults above and others together.
DIRECTED_MISSES := scratch_bubbles

# Two causes that its trace found: a queued grant whose first channel leaves
# at the first decision before the second channel is read, and a grant that
# round one fills exactly and that still waited for a round-two read, which
# revision 2.0 mends
DIRECTED_MISSES += start_switch
DIRECTED_TESTS += round_two_end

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

# A grant that finds the block idle and takes a short PDU of the first
# channel whole, with the next channel served in round two only, held to
# the 12 edges over SDU sizes, channel numbers and grant phases. The same
# grants with that channel in round one are the control.
DIRECTED_TESTS += round_two_next_latency

# The same sweep held to the 12 edges alone. A grant may start in the
# cycle after a packet that leaves the trimmer's armed choice as it is.
DIRECTED_TESTS += settings_packet_latency

# Grants sampled in the core cycle after the one-beat MAC PDU of a grant
# before, on a channel of short subPDUs, while the trimmer still re-arms from
# that grant's end. 500 of them, each held to the 12 edges.
DIRECTED_TESTS += grant_end_short_latency

# Settings packets for empty and loaded channels with grants 0 to 12
# cycles after them, every grant checked against the model
DIRECTED_TESTS += settings_beside_grants

# The same 12-edge sweep after packets of every kind around one channel
# with data: its settings and priority, credit changes of an empty channel,
# empty channels moved ahead of it and back behind it, geometry, and the
# second of two packets
DIRECTED_TESTS += settings_packet_any_latency

# The kinds of that sweep that leave the numbers of the armed ranks as
# they are
DIRECTED_TESTS += settings_packet_kept_latency

# The sweep after packets for two channels with staged data. The kept run
# holds a priority move behind the first channel and cap changes of it to
# the 12 edges. The whole run adds moves across the first channel, credit
# and enable changes of it, which the trimmer makes wait for a reload; the
# RTL has no fix for them.
DIRECTED_TESTS += settings_staged_kept_latency
DIRECTED_MISSES += settings_staged_latency

# Settings packets whose new fields go into the trimmer's loaded reads and
# visit: PBR step, bucket at the cap, LCID and polling of each of three
# loaded channels, and such a packet at every step of a reload. Credit
# turned on and off for an empty channel ahead of the data, with the
# underrun flag held to the model, and a staged channel disabled and
# enabled. Every grant is checked against the model.
DIRECTED_TESTS += settings_loaded_fields settings_during_reload credit_flip_underrun enable_flip_staged

# Pairs of packets four cycles apart (loaded fields, a credit flip ahead of
# the data, a priority move behind it, geometry), the pair's grant held to
# 12 edges; packets just after a grant's MAC PDU; a publish to the packet's
# channel in the cycle of its new fields; random settings of six channels.
# Every grant is checked against the model.
DIRECTED_TESTS += settings_pair_loaded settings_after_grant_end settings_publish_race settings_random_mix

# A PDU for an empty channel ahead of the data, then 30 settings packets
# four cycles apart that each pass the trimmer's checks, for the channel
# with data or for an empty channel behind it, and a grant sampled more
# than 100 cycles after the PDU was stored, which must take it.
DIRECTED_TESTS += settings_chain_publish settings_chain_publish_behind

# A one-beat SDU for the first channel in LCP order, a packet that passes
# the trimmer's checks 5 to 8 cycles after its beat, and a grant sampled 9
# to 11 cycles after the beat, which must start with the new PDU.
# +no_packet leaves the packet out and keeps the timing.
DIRECTED_TESTS += settings_publish_margin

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

# The design file of a patched tree, with every source path into the tree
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
print(f"{out}: the design file of {tree}")
endef
export respin_design

# The padding rule's revision: the patched tree and its design file, the
# ECO on the routed layout with its GDS, the layers below M1 against the
# base and the synthesis of the patched RTL, all in build/ulpa/padding
PADDING_TREE := $(ECO_DIR)/tree
PADDING_DESIGN := $(ECO_DIR)/design.json
PADDING_CONFIG := signoff/$(TOP)_padding.toml

.PHONY: padding padding-tree padding-design padding-bench
padding-tree:
	$(call respin_tree,$(PADDING_TREE),$(PADDING_PATCH))

padding-design: padding-tree
	@python3 -c "$$respin_design" $(PADDING_TREE) $(PADDING_DESIGN)

padding: padding-design final
	@$(MAKE) --no-print-directory respin-eco respin-eco-base-layers respin-eco-synth

# The patched tree's directed runs, padding_rule among them
padding-bench: padding-tree
	@$(MAKE) -C $(PADDING_TREE) --no-print-directory directed

# The spare map of the padding rule's layout, with the wires of the nets
# that its ECO changed
PADDING_SPARE_DIR := build/$(TOP)/spare_map/padding
PADDING_SPARE_PICTURE ?= $(PADDING_SPARE_DIR)/spares_padding.png

.PHONY: padding-spare-map
padding-spare-map:
	@$(MAKE) --no-print-directory spare-map SPARE_MAP_RESPIN=$(ECO_DIR)/final.def SPARE_MAP_WIRES=$(ECO_DIR)/eco_nets.txt \
	  SPARE_MAP_DIR=$(PADDING_SPARE_DIR) SPARE_MAP_PICTURE=$(PADDING_SPARE_PICTURE)

# The same tree with the base RTL must fail padding_rule, since the base
# still cuts a segment where the rule pads
PADDING_FAULT_TREE := $(ECO_DIR)/fault_tree

.PHONY: padding-bench-fault
padding-bench-fault:
	$(call respin_tree,$(PADDING_FAULT_TREE),$(PADDING_PATCH))
	@cp --parents -t $(PADDING_FAULT_TREE) $(RTL_FILES)
	@if $(MAKE) -C $(PADDING_FAULT_TREE) --no-print-directory directed DIRECTED_TESTS=padding_rule \
	    > $(PADDING_FAULT_TREE)/directed.log 2>&1; then \
	  echo "padding-bench-fault: padding_rule passed on the base RTL"; exit 1; \
	fi
	@grep -m 3 '^BENCH FAIL' $(PADDING_FAULT_TREE)/directed.log
	@grep -q '^padding_rule: FAIL' $(PADDING_FAULT_TREE)/directed.log

early: $(PLACED_DEF)
	signoff run $(CONFIG) -j 8 --early $(PLACED_DEF) --out build/signoff/early

early-synth: $(SYNTH_NETLIST)
	signoff run $(CONFIG) -j 8 --early $(SYNTH_NETLIST) --out build/signoff/early_synth

# make signoff builds the design to GDS, runs the project's own checks and
# then the sign-off command. A failure of any fails the target, after all
# have run.
SIGNOFF_SCRIPTS := check-floorplan check-floorplan-fault check-layout check-layout-fault \
  check-clock check-clock-fault xcheck xcheck-fault scan-sim scan-sim-fault \
  prove-first-pending prove-first-pending-fault equiv check-fanout check-fanout-fault \
  check-grant-latency check-grant-latency-fault
SIGNOFF_SCRIPT_ARGS := SCAN_NETLIST=$(LAYOUT_DIR)/final.v
SIGNOFF_THREADS ?= 6
# SIGNOFF_FLAGS=--release holds the run to the release bars
SIGNOFF_FLAGS ?=

# SIGNOFF_PADDING=1 adds, after the base, the padding rule's revision: make
# padding, its own checks and its sign-off run, which waits for the base's
# since two whole runs side by side take more than the machine's memory.
# It is off by default: the stepping on this revision has no record yet.
SIGNOFF_PADDING ?= 0
PADDING_SCRIPTS := padding-bench padding-bench-fault check-layout scan-sim check-base-layers check-base-layers-fault \
  padding-spare-map respin-eco-held respin-eco-held-fault respin-eco-map-fault respin-eco-paths \
  respin-eco-equiv-synth respin-eco-equiv-synth-fault
PADDING_SCRIPT_ARGS = LAYOUT_CHECK_DEF=$(ECO_DIR)/final.def SCAN_NETLIST=$(ECO_DIR)/final.v SCAN_TAG=_padding \
  CHECKS_DIR=$(ECO_DIR)/checks

define signoff_padding
	echo "=== padding, $$(date -u +%H:%M:%S)"; $(MAKE) --no-print-directory padding || status=1; \
	for script in $(PADDING_SCRIPTS); do \
	  echo "=== $$script on the padding rule, $$(date -u +%H:%M:%S)"; \
	  $(MAKE) --no-print-directory $$script $(PADDING_SCRIPT_ARGS) || status=1; \
	done; \
	echo "=== signoff run $(PADDING_CONFIG), $$(date -u +%H:%M:%S)"; \
	signoff run $(PADDING_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > build/signoff/$(TOP)_padding.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|ERROR|SIGNOFF)' build/signoff/$(TOP)_padding.log || tail -n 20 build/signoff/$(TOP)_padding.log;
endef

signoff: final
	@status=0; \
	for script in $(SIGNOFF_SCRIPTS); do \
	  echo "=== $$script, $$(date -u +%H:%M:%S)"; $(MAKE) --no-print-directory $$script $(SIGNOFF_SCRIPT_ARGS) || status=1; \
	done; \
	mkdir -p build/signoff; \
	echo "=== signoff run $(CONFIG), $$(date -u +%H:%M:%S)"; \
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > build/signoff/$(TOP).log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|ERROR|SIGNOFF)' build/signoff/$(TOP).log || tail -n 20 build/signoff/$(TOP).log; \
	$(if $(filter 1,$(SIGNOFF_PADDING)),$(signoff_padding)) \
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
