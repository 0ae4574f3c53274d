# Metal-only respin of one patch on the spare cells of the routed layout,
# included by respin.mk

ECO_PATCH ?= padding_rule
ECO_SIGNAL ?= u_trimmer.cut_fits
ECO_NAME ?= respin_trial
ECO_BASE ?= $(LAYOUT_DIR)
# A change stacked on an earlier ECO takes that ECO's routed layout as its
# base and its patched RTL as its base RTL (ECO_BASE_SOURCE). The revision's
# own base, the routed layout before any ECO, is ECO_ORIGIN: the layers below
# M1 and sign-off's frozen table compare against it.
ECO_BASE_SOURCE ?=
ECO_ORIGIN ?= $(ECO_BASE)
ECO_DIR := build/$(TOP)/$(ECO_NAME)
ECO_REAL := $(BUILD)/$(TOP)/$(ECO_NAME)
# Constraints of the base layout: those of revision ECO_LAYOUT_REV when
# given, else the present ones
ECO_LAYOUT_REV ?=
ECO_SDC = $(if $(ECO_LAYOUT_REV),$(addprefix $(ECO_DIR)/constraints/,$(LAYOUT_SDC)),$(LAYOUT_SDC))
ECO_ENV = LAYOUT_DIR=$(ECO_DIR) ECO_PLAN=$(ECO_DIR)/plan.tcl SDC="$(ECO_SDC)"
ECO_MAP_FLAGS ?=
ECO_MAP = python3 flow/eco_map.py --netlist $(ECO_DIR)/base.v $(addprefix --liberty ,$(CELL_LIBS)) \
  --base $(ECO_DIR)/reference/base.json --patched $(ECO_DIR)/reference/patched.json --top $(TOP) \
  --signal $(ECO_SIGNAL) --constant scan_en=0 $(ECO_MAP_FLAGS)
# The base RTL must be that of the base layout: the revision ECO_BASE_REV
# when given, else the copy that the last synthesis read, which is newer
# than the layout once the RTL has moved on. No rule here starts synthesis.
ECO_BASE_REV ?=
ECO_BASE_SOURCES := $(addprefix $(ECO_DIR)/base_source/,$(RTL_FILES))
ECO_PATCHED_SOURCES := $(addprefix $(ECO_DIR)/source/,$(RTL_FILES))
ECO_MAP_INPUTS := $(ECO_DIR)/base.v $(ECO_DIR)/reference/base.json $(ECO_DIR)/reference/patched.json flow/eco_map.py

define eco_step
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	ECO_STEP=$(1) $(ECO_ENV) $(PNR) flow/respin_eco.tcl > $(ECO_DIR)/logs/$(2).log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/$(2).log; exit 1; }
endef

# The base is copied, so that its own folder is only ever read
$(ECO_DIR)/base.odb: $(ECO_BASE)/final.odb
	@mkdir -p $(@D)
	cp $< $@

$(ECO_DIR)/base.v: $(ECO_BASE)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(ECO_DIR)/base.def: $(ECO_BASE)/final.def
	@mkdir -p $(@D)
	cp $< $@

$(ECO_DIR)/constraints/done: $(ECO_BASE)/final.v
	@rm -rf $(@D) && mkdir -p $(@D)
ifneq ($(ECO_LAYOUT_REV),)
	git archive $(ECO_LAYOUT_REV) $(LAYOUT_SDC) | tar -x -C $(@D)
endif
	@touch $@

# The base RTL, once as it was and once with the patch, each written as a
# reference for the map and for equivalence
$(ECO_DIR)/base_source/done: $(ECO_BASE)/final.v
	@rm -rf $(@D) && mkdir -p $(@D)
ifneq ($(ECO_BASE_SOURCE),)
	cd $(ECO_BASE_SOURCE) && cp --parents -t $(abspath $(@D)) $(RTL_FILES)
else ifneq ($(ECO_BASE_REV),)
	git archive $(ECO_BASE_REV) $(RTL_FILES) | tar -x -C $(@D)
else
	cd $(SYNTH_DIR)/source && cp --parents -t $(abspath $(@D)) $(RTL_FILES)
endif
	@touch $@

# Only the RTL part of the patch is applied: its testbench and flow parts
# have no copy here, and a respin on spare cells changes logic alone. The
# part must apply without fuzz, since the patch is written against the tree
# with the patches before it.
$(ECO_DIR)/source/done: $(ECO_DIR)/base_source/done eco/$(ECO_PATCH).patch
	@rm -rf $(@D) && mkdir -p $(@D)
	@cd $(ECO_DIR)/base_source && cp --parents -t ../source $(RTL_FILES)
	awk '/^diff --git /{keep = $$3 ~ /^a\/rtl\//} keep' eco/$(ECO_PATCH).patch > $(ECO_DIR)/rtl.patch
	@test -s $(ECO_DIR)/rtl.patch || { echo "eco/$(ECO_PATCH).patch changes no RTL"; exit 1; }
	cd $(@D) && patch -s -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $(abspath $(ECO_DIR)/rtl.patch)
	@touch $@

$(ECO_DIR)/reference/base.json: $(ECO_DIR)/base_source/done
	@mkdir -p $(@D)
	$(REFERENCE) --findings $(@D)/base_findings.txt --json $@ -o $(@D)/base.v $(ECO_BASE_SOURCES) > $(@D)/base.log 2>&1

$(ECO_DIR)/reference/patched.json: $(ECO_DIR)/source/done
	@mkdir -p $(@D)
	$(REFERENCE) --findings $(@D)/patched_findings.txt --json $@ -o $(@D)/patched.v \
	  $(ECO_PATCHED_SOURCES) > $(@D)/patched.log 2>&1

$(ECO_DIR)/reference/base_functional.v: $(ECO_DIR)/base_source/done
	@mkdir -p $(@D)
	$(REFERENCE) --remove-port scan_out --findings $(@D)/base_functional_findings.txt -o $@ \
	  $(ECO_BASE_SOURCES) > $(@D)/base_functional.log 2>&1

$(ECO_DIR)/reference/patched_functional.v: $(ECO_DIR)/source/done
	@mkdir -p $(@D)
	$(REFERENCE) --remove-port scan_out --findings $(@D)/patched_functional_findings.txt -o $@ \
	  $(ECO_PATCHED_SOURCES) > $(@D)/patched_functional.log 2>&1

# Map: the nets on offer, their slack in the base, then the plan
$(ECO_DIR)/candidates.txt: $(ECO_MAP_INPUTS)
	$(ECO_MAP) --candidates $@ --report $(ECO_DIR)/candidates.rpt

$(ECO_DIR)/slacks.txt: $(ECO_DIR)/candidates.txt $(ECO_DIR)/base.odb $(ECO_DIR)/constraints/done flow/respin_eco.tcl
	$(call eco_step,slacks,8_0_slacks)

# The status flag has its own map, with a spare flop for the new register
# and no choice among the nets by slack
ECO_FLAG_MAP = python3 flow/eco_flag.py --netlist $(ECO_DIR)/base.v $(addprefix --liberty ,$(CELL_LIBS)) \
  --base $(ECO_DIR)/reference/base.json --patched $(ECO_DIR)/reference/patched.json --top $(TOP) \
  --constant scan_en=0

ifeq ($(ECO_PATCH),underrun_flag)
# Its inputs lie in the trimmer, status and assembler, so each spare gate
# takes the free group nearest to its own cells
export ECO_ANCHOR ?= pins
export ECO_GATE_PLACEMENT ?= nearest

$(ECO_DIR)/plan.tcl: $(ECO_MAP_INPUTS) flow/eco_flag.py
	$(ECO_FLAG_MAP) --plan $@ --report $(ECO_DIR)/map.rpt

.PHONY: respin-eco-flag-fault
respin-eco-flag-fault: $(ECO_MAP_INPUTS) flow/eco_flag.py
	@mkdir -p $(ECO_DIR)/faults
	@for fault in gate pins; do \
	  $(ECO_FLAG_MAP) --plan $(ECO_DIR)/faults/plan_$$fault.tcl --report $(ECO_DIR)/faults/map_$$fault.rpt \
	    --fault $$fault > $(ECO_DIR)/faults/map_$$fault.log; status=$$?; \
	  grep -E '^(fault|FAIL)' $(ECO_DIR)/faults/map_$$fault.log; \
	  if [ $$status -eq 0 ]; then echo "respin-eco-flag-fault: the $$fault fault was not caught"; exit 1; fi; \
	done
else ifneq ($(ECO_LOGIC_$(ECO_PATCH)),)
# A fix of the stepping: the synthesis of its logic alone from spare kinds
# (respin-units) on spare gates, each gate in the free group nearest to its
# cells. The two groups beside the trimmer's loop stay free for the padding
# rule, which comes last.
export ECO_ANCHOR ?= pins
export ECO_GATE_PLACEMENT ?= nearest
export ECO_KEEP_LOOP_GROUPS ?= 2
ECO_LOGIC_NETLIST := $(RESPIN_DIR)/logic/$(ECO_PATCH)_PATCHED_spare/$(RESPIN_LOGIC_$(ECO_PATCH)).v
ECO_LOGIC_MAP = python3 flow/eco_logic.py --netlist $(ECO_DIR)/base.v $(addprefix --liberty ,$(CELL_LIBS)) \
  --base $(ECO_DIR)/reference/base.json --patched $(ECO_DIR)/reference/patched.json --top $(TOP) \
  --logic $(ECO_LOGIC_NETLIST) --name $(ECO_PATCH) --constant scan_en=0 $(ECO_LOGIC_$(ECO_PATCH))

$(ECO_DIR)/plan.tcl: $(ECO_MAP_INPUTS) flow/eco_logic.py $(RESPIN_DIR)/logic/$(ECO_PATCH)_PATCHED_spare/summary.rpt
	$(ECO_LOGIC_MAP) --plan $@ --report $(ECO_DIR)/map.rpt

# A gate that reads a wrong net and a reader left on the old net must both
# fail the map's checks
.PHONY: respin-eco-logic-fault
respin-eco-logic-fault: $(ECO_MAP_INPUTS) flow/eco_logic.py $(RESPIN_DIR)/logic/$(ECO_PATCH)_PATCHED_spare/summary.rpt
	@mkdir -p $(ECO_DIR)/faults
	@for fault in gate pins; do \
	  $(ECO_LOGIC_MAP) --plan $(ECO_DIR)/faults/plan_$$fault.tcl --report $(ECO_DIR)/faults/map_$$fault.rpt \
	    --fault $$fault > $(ECO_DIR)/faults/map_$$fault.log; status=$$?; \
	  grep -E '^(fault|FAIL)' $(ECO_DIR)/faults/map_$$fault.log; \
	  if [ $$status -eq 0 ]; then echo "respin-eco-logic-fault: the $$fault fault was not caught"; exit 1; fi; \
	done
else
$(ECO_DIR)/plan.tcl: $(ECO_DIR)/slacks.txt $(ECO_MAP_INPUTS)
	$(ECO_MAP) --slacks $< --plan $@ --report $(ECO_DIR)/map.rpt
endif

# Layout
$(ECO_DIR)/8_1_connect.def: $(ECO_DIR)/plan.tcl $(ECO_DIR)/base.odb flow/respin_eco.tcl
	$(call eco_step,connect,8_1_connect)
	@grep -E '^(spare group|spare flop|spare gates|changed nets)' $(ECO_DIR)/logs/8_1_connect.log

$(ECO_DIR)/8_2_route.def: $(ECO_DIR)/8_1_connect.def
	$(call eco_step,route,8_2_route)

$(ECO_DIR)/8_3_spliced.def: $(ECO_DIR)/8_2_route.def flow/eco_splice.py
	python3 flow/eco_splice.py splice --layout $(ECO_DIR)/8_1_connect.def --routed $< \
	  --nets $(ECO_DIR)/eco_nets.txt --out $@

$(ECO_DIR)/final.odb: $(ECO_DIR)/8_3_spliced.def
	$(call eco_step,finish,8_3_finish)
	@grep -E 'Number of violations|ANT-000[12]' $(ECO_DIR)/logs/8_3_finish.log

$(ECO_DIR)/reports/7_route_SS.rpt: $(ECO_DIR)/final.odb $(ECO_DIR)/constraints/done flow/report.tcl
	CORNER=SS $(ECO_ENV) $(PNR) flow/report.tcl > $(ECO_DIR)/logs/7_route_SS.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/7_route_SS.log; exit 1; }

# The base timed the same way, for comparison
$(ECO_DIR)/base_timing/reports/7_route_SS.rpt: $(ECO_DIR)/base.odb $(ECO_DIR)/constraints/done flow/report.tcl
	@mkdir -p $(ECO_DIR)/base_timing/logs
	@ln -sf ../base.odb $(ECO_DIR)/base_timing/final.odb
	CORNER=SS $(ECO_ENV) LAYOUT_DIR=$(ECO_DIR)/base_timing $(PNR) flow/report.tcl \
	  > $(ECO_DIR)/base_timing/logs/7_route_SS.log 2>&1 || { tail -20 $(ECO_DIR)/base_timing/logs/7_route_SS.log; exit 1; }

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def=$(ECO_DIR)/final.def -rd gds=$@.new \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 \
	  -rd macro_lef=$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef > $(ECO_DIR)/logs/8_4_gds.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/8_4_gds.log; exit 1; }
	mv $@.new $@

# Setup through the moved pins, in the base and the respin, with the
# functional constraints alone (those of sign-off's func mode, the layout
# SDC without its additions) and with the layout's reserve, at SS and FF
ECO_FUNC_SDC = $(filter-out %/$(TOP)_layout.sdc,$(ECO_SDC))
ECO_PATH_CORNERS ?= SS FF
ECO_PATHS := $(foreach corner,$(ECO_PATH_CORNERS),$(foreach layout,base final,\
  $(foreach sdc,func layout,$(ECO_DIR)/paths/$(layout)_$(sdc)_$(corner).sum)))

define eco_paths_rule
$(ECO_DIR)/paths/$(1)_$(2)_$(4).sum: $(ECO_DIR)/$(1).odb $(ECO_DIR)/plan.tcl $(ECO_DIR)/constraints/done flow/respin_eco.tcl
	@mkdir -p $$(@D) $(ECO_DIR)/logs
	ECO_STEP=paths CORNER=$(4) LAYOUT_DIR=$(ECO_DIR) ECO_PLAN=$(ECO_DIR)/plan.tcl SDC="$$($(3))" ECO_PATHS_DB=$$< \
	  ECO_PATHS_OUT=$$(basename $$@) \
	  $$(PNR) flow/respin_eco.tcl > $(ECO_DIR)/logs/paths_$(1)_$(2)_$(4).log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/paths_$(1)_$(2)_$(4).log; exit 1; }
endef
$(foreach corner,$(ECO_PATH_CORNERS),$(foreach layout,base final,\
  $(eval $(call eco_paths_rule,$(layout),func,ECO_FUNC_SDC,$(corner)))\
  $(eval $(call eco_paths_rule,$(layout),layout,ECO_SDC,$(corner)))))

.PHONY: respin-eco respin-eco-timing respin-eco-paths respin-eco-held respin-eco-held-fault respin-eco-map-fault \
  respin-eco-equiv respin-eco-equiv-synth respin-eco-equiv-synth-fault respin-eco-equiv-base respin-eco-equiv-fault respin-eco-base-layers

respin-eco: $(ECO_DIR)/final.odb $(ECO_DIR)/final.gds respin-eco-held respin-eco-timing respin-eco-paths

.PHONY: respin-eco-synth
respin-eco-synth: $(ECO_DIR)/synth/$(TOP).v

respin-eco-paths: $(ECO_PATHS)
	@for summary in $(ECO_PATHS); do basename $$summary .sum; sed 's/^/  /' $$summary; done

respin-eco-timing: $(ECO_DIR)/reports/7_route_SS.rpt $(ECO_DIR)/base_timing/reports/7_route_SS.rpt
	@for layout in base_timing .; do \
	  echo "$$layout" | sed 's/^base_timing$$/base/; s/^\.$$/respin/'; \
	  sed 's/^/  /' $(ECO_DIR)/$$layout/reports/7_route_SS.rpt; \
	  echo "  loop: from the loop registers, then into the decision registers"; \
	  grep -E 'slack \(' $(ECO_DIR)/$$layout/reports/7_route_SS_loop.rpt | sed 's/^ */    /' | head -10; \
	done

# Held layout: cells, pins, the grid and every unchanged net as in the base
respin-eco-held: $(ECO_DIR)/final.odb $(ECO_DIR)/base.def
	python3 flow/eco_splice.py compare --base $(ECO_DIR)/base.def --respin $(ECO_DIR)/final.def \
	  --nets $(ECO_DIR)/eco_nets.txt

# A copy with one cell moved and one with a held net's first point moved
# by one unit must both fail.
ECO_FAULT_CELL ?= spare_0_flop_0

respin-eco-held-fault: $(ECO_DIR)/final.odb $(ECO_DIR)/base.def
	@mkdir -p $(ECO_DIR)/faults
	@python3 tests/cases/alter_def.py $(ECO_DIR)/final.def $(ECO_DIR)/faults/moved_cell.def --move-far $(ECO_FAULT_CELL)
	@python3 flow/eco_splice.py compare --base $(ECO_DIR)/base.def --respin $(ECO_DIR)/faults/moved_cell.def \
	  --nets $(ECO_DIR)/eco_nets.txt > $(ECO_DIR)/faults/moved_cell.log; status=$$?; \
	grep -E '^FAIL' $(ECO_DIR)/faults/moved_cell.log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL components' $(ECO_DIR)/faults/moved_cell.log; then \
	  echo "respin-eco-held-fault: the moved cell was not caught"; exit 1; \
	fi
	@line=$$(awk '/^NETS /{nets=1} nets && /^ *- /{name=$$2} nets && /\+ ROUTED M[0-9]+ \( [0-9]+ /{print NR, name; exit}' \
	  $(ECO_DIR)/final.def); set -- $$line; \
	if grep -qx "$$2" $(ECO_DIR)/eco_nets.txt; then echo "respin-eco-held-fault: $$2 is a changed net"; exit 1; fi; \
	echo "net $$2 moved at line $$1"; \
	awk -v target=$$1 'NR == target { match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3) + 1; \
	  $$0 = substr($$0, 1, RSTART + 1) x substr($$0, RSTART + RLENGTH - 1) } { print }' \
	  $(ECO_DIR)/final.def > $(ECO_DIR)/faults/moved_wire.def
	@python3 flow/eco_splice.py compare --base $(ECO_DIR)/base.def --respin $(ECO_DIR)/faults/moved_wire.def \
	  --nets $(ECO_DIR)/eco_nets.txt > $(ECO_DIR)/faults/moved_wire.log; status=$$?; \
	grep -E '^FAIL' $(ECO_DIR)/faults/moved_wire.log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL nets: 0 added, 0 removed, 1 changed' $(ECO_DIR)/faults/moved_wire.log; then \
	  echo "respin-eco-held-fault: the moved wire was not caught"; exit 1; \
	fi

# The map's own checks must fail when a new gate reads a wrong net (the
# proof over the cut), when a pin is left on the old comparison (the
# registers behind the pins) and when a net behind the cut is proved
# without one of its cut bits
define eco_map_fault
	@$(ECO_MAP) --slacks $(ECO_DIR)/slacks.txt --plan $(ECO_DIR)/faults/plan_$(1).tcl \
	  --report $(ECO_DIR)/faults/map_$(1).rpt --fault $(1) > $(ECO_DIR)/faults/map_$(1).log; status=$$?; \
	grep -E '^(fault|FAIL)' $(ECO_DIR)/faults/map_$(1).log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL $(2)' $(ECO_DIR)/faults/map_$(1).log; then \
	  echo "respin-eco-map-fault: the $(1) fault was not caught"; exit 1; \
	fi
endef

ECO_MAP_FAULTS ?= gate pins derived

respin-eco-map-fault: $(ECO_DIR)/slacks.txt $(ECO_MAP_INPUTS)
	@mkdir -p $(ECO_DIR)/faults
	$(if $(filter gate,$(ECO_MAP_FAULTS)),$(call eco_map_fault,gate,proof))
	$(if $(filter pins,$(ECO_MAP_FAULTS)),$(call eco_map_fault,pins,registers))
	$(if $(filter derived,$(ECO_MAP_FAULTS)),$(call eco_map_fault,derived,behind the cut))

# Equivalence in functional mode: the new netlist with the patched RTL, the
# base netlist with its own RTL, and the base netlist with the patched RTL,
# which must fail. On the routed R9 netlist eqcheck gave no answer (exit 2,
# no relation between the registers), for the base as for the respin, even
# with the resets named; the router rebuilt some 3,000 gates there. Sign-off's
# own equivalence below decides such netlists.
define eco_equivalence
	@rm -f $(1)/passed
	@$(EQUIV_JOB) --dir $(1) --golden $(ECO_DIR)/reference/$(3)_functional.v --netlist $(2) \
	  --findings $(ECO_DIR)/reference/$(3)_functional_findings.txt \
	  --remove-port scan_out --constant scan_en=0 --hints $(SYNTH_DIR)/stages
endef

respin-eco-equiv: $(ECO_DIR)/final.odb $(ECO_DIR)/reference/patched_functional.v
	@echo "equivalence of $(ECO_DIR)/final.v to the patched RTL in $(ECO_REAL)/equiv"
	$(call eco_equivalence,$(ECO_REAL)/equiv,$(ECO_DIR)/final.v,patched)
	$(call run_equivalence,$(ECO_REAL)/equiv)
	@touch $(ECO_REAL)/equiv/passed

# The synthesis of the patched RTL against that RTL, whole, as make equiv
# does for the base: with sign-off's equiv of the routed netlist to this
# synthesis, it proves what sign-off's own RTL comparison leaves to random
# cycles
respin-eco-equiv-synth: $(ECO_DIR)/synth/$(TOP).v $(ECO_DIR)/reference/patched.json
	@rm -f $(ECO_REAL)/equiv_synth/passed
	@echo "equivalence of $(ECO_DIR)/synth/$(TOP).v to the patched RTL in $(ECO_REAL)/equiv_synth"
	@$(EQUIV_JOB) --dir $(ECO_REAL)/equiv_synth --golden $(ECO_DIR)/reference/patched.v \
	  --netlist $(ECO_DIR)/synth/$(TOP).v --findings $(ECO_DIR)/reference/patched_findings.txt \
	  --hints $(ECO_DIR)/synth/stages
	$(call run_equivalence,$(ECO_REAL)/equiv_synth)
	@touch $(ECO_REAL)/equiv_synth/passed

# The base's synthesis against the patched RTL must not pass. On the flag
# it ends with no answer (exit 2), since the flag register has no partner.
respin-eco-equiv-synth-fault: $(SYNTH_NETLIST) $(ECO_DIR)/reference/patched.json
	@echo "equivalence of $(SYNTH_NETLIST) to the patched RTL in $(ECO_REAL)/equiv_synth_fault, which must fail"
	@$(EQUIV_JOB) --dir $(ECO_REAL)/equiv_synth_fault --golden $(ECO_DIR)/reference/patched.v \
	  --netlist $(SYNTH_NETLIST) --findings $(ECO_DIR)/reference/patched_findings.txt --hints $(SYNTH_DIR)/stages
	@cd $(ECO_REAL)/equiv_synth_fault && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -E 'Verdict' run.log | tail -1 | cut -c1-160; \
	echo "equivalence exit $$status, log in $(ECO_REAL)/equiv_synth_fault/run.log"; \
	if [ $$status -eq 0 ]; then echo "respin-eco-equiv-synth-fault: the base synthesis passed"; exit 1; fi

respin-eco-equiv-base: $(ECO_DIR)/base.v $(ECO_DIR)/reference/base_functional.v
	@echo "equivalence of the base netlist to its own RTL in $(ECO_REAL)/equiv_base"
	$(call eco_equivalence,$(ECO_REAL)/equiv_base,$(ECO_DIR)/base.v,base)
	$(call run_equivalence,$(ECO_REAL)/equiv_base)
	@touch $(ECO_REAL)/equiv_base/passed

respin-eco-equiv-fault: $(ECO_DIR)/base.v $(ECO_DIR)/reference/patched_functional.v
	@echo "equivalence of the base netlist to the patched RTL in $(ECO_REAL)/equiv_fault, which must fail"
	$(call eco_equivalence,$(ECO_REAL)/equiv_fault,$(ECO_DIR)/base.v,patched)
	@cd $(ECO_REAL)/equiv_fault && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -E 'Verdict|ERROR|error' run.log | tail -5; \
	echo "equivalence exit $$status, log in $(ECO_REAL)/equiv_fault/run.log"; \
	if [ $$status -eq 0 ]; then echo "respin-eco-equiv-fault: the base netlist passed against the patched RTL"; exit 1; fi

# Layers below M1 against the base GDS
respin-eco-base-layers: $(ECO_DIR)/final.gds
	$(MAKE) --no-print-directory check-base-layers BASE_GDS=$(ECO_ORIGIN)/final.gds RESPIN_GDS=$(ECO_DIR)/final.gds \
	  CHECKS_DIR=$(ECO_DIR)/checks

# Sign-off's own proofs: its equivalence of the new layout with a synthesis
# of the patched RTL, and its check that placement, clock tree, pins and the
# layers below M1 stand as in the base. The configuration is that of the
# block with the files of the respin and a [frozen] table.
$(ECO_DIR)/synth/$(TOP).v: $(ECO_DIR)/source/done $(ECO_DIR)/constraints/done tools/synth.tcl
	@rm -rf $(@D) && mkdir -p $(@D)
	SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTHESIS) tools/synth.tcl $(@D) \
	  $(if $(ECO_LAYOUT_REV),$(ECO_DIR)/constraints/$(FUNC_SDC),$(FUNC_SDC)) \
	  NUM_CHANNELS=$(NUM_CHANNELS) $(ECO_PATCHED_SOURCES) > $(@D)/synth.log 2>&1 \
	  || { grep -E 'ERROR|Error' $(@D)/synth.log | head -20; exit 1; }

$(ECO_DIR)/signoff.toml: $(CONFIG) $(ECO_DIR)/synth/$(TOP).v $(ECO_DIR)/final.gds $(ECO_DIR)/base.def
	@sed -e 's|^synth = .*|synth = "$(ECO_DIR)/synth/$(TOP).v"|' -e 's|^def = .*|def = "$(ECO_DIR)/final.def"|' \
	  -e 's|^gds = .*|gds = "$(ECO_DIR)/final.gds"|' $(CONFIG) > $@.new
	@printf '%s\n' '' '[frozen]' 'start = "$(ECO_ORIGIN)/final.def"' \
	  'keep = ["placement", "base_layers", "clock_tree", "ports", "pins", "outline"]' \
	  'reason = "metal-only respin on spare cells"' >> $@.new
	@grep -c '$(ECO_DIR)' $@.new | grep -qx 3 || { echo "$@: the files were not replaced"; exit 1; }
	@mv $@.new $@

.PHONY: respin-eco-signoff respin-eco-signoff-fault
respin-eco-signoff: $(ECO_DIR)/signoff.toml
	signoff run $< -j 8 --only equiv,frozen --out build/signoff/$(ECO_NAME)

# The base layout against the synthesis of the patched RTL must fail
respin-eco-signoff-fault: $(ECO_DIR)/signoff.toml
	@sed -e 's|^def = .*|def = "$(ECO_DIR)/base.def"|' -e 's|^gds = .*|gds = "$(ECO_BASE)/final.gds"|' \
	  -e '/^\[frozen\]/,$$d' $< > $(ECO_DIR)/signoff_fault.toml
	@signoff run $(ECO_DIR)/signoff_fault.toml -j 8 --only equiv --out build/signoff/$(ECO_NAME)_fault \
	  > $(ECO_DIR)/logs/signoff_fault.log 2>&1; \
	grep -E '^(PASS|FAIL) ' $(ECO_DIR)/logs/signoff_fault.log; \
	if ! grep -q '^FAIL  equiv' $(ECO_DIR)/logs/signoff_fault.log; then \
	  echo "respin-eco-signoff-fault: the base layout was not refuted"; exit 1; \
	fi

# The respin: each patch of RESPIN_WITH in order, as an ECO on the routed
# layout that the one before it left, the first on the base layout. Each
# step builds its layout, GDS and the synthesis of its patched RTL, and runs
# the held-layout check, its timing and the layers below M1 against the
# base. The last step's folder is the respin.
RESPIN_ECO_DIR = $(RESPIN_DIR)/eco_$(RESPIN_NAME)

.PHONY: respin-layout
respin-layout:
	@previous=; applied=; \
	for patch in $(RESPIN_APPLIED); do \
	  applied=$${applied:+$$applied+}$$patch; \
	  echo "=== ECO of $$patch in $(RESPIN_DIR)/eco_$$applied"; \
	  $(MAKE) --no-print-directory respin-eco respin-eco-base-layers respin-eco-synth \
	    ECO_NAME=respin/eco_$$applied ECO_PATCH=$$patch ECO_ORIGIN=$(LAYOUT_DIR) \
	    $${previous:+ECO_BASE=$(RESPIN_DIR)/eco_$$previous ECO_BASE_SOURCE=$(RESPIN_DIR)/eco_$$previous/source} \
	    || exit 1; \
	  previous=$$applied; \
	done
