# Layout stages from floorplan to GDS

LAYOUT_DIR ?= build/ulpa/layout
LAYOUT_NETLIST ?= build/ulpa/synth/ulpa.v
LAYOUT_SDC ?= constraints/ulpa_func.sdc constraints/ulpa_grant_latency.sdc constraints/ulpa_layout.sdc
LAYOUT_ENV = NETLIST=$(LAYOUT_NETLIST) SDC="$(LAYOUT_SDC)" LAYOUT_DIR=$(LAYOUT_DIR)

floorplan_inputs = flow/config.tcl flow/setup.tcl flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl \
  $(LAYOUT_NETLIST) $(LAYOUT_SDC)
place_inputs = flow/config.tcl flow/setup.tcl flow/place.tcl flow/scan.tcl flow/spares.tcl \
  $(LAYOUT_SDC) $(LAYOUT_DIR)/floorplan.sum
cts_inputs = flow/config.tcl flow/setup.tcl flow/cts.tcl $(LAYOUT_SDC) $(LAYOUT_DIR)/place.sum
grt_inputs = flow/config.tcl flow/setup.tcl flow/grt.tcl $(LAYOUT_SDC) $(LAYOUT_DIR)/cts.sum
droute_inputs = flow/config.tcl flow/setup.tcl flow/droute.tcl $(LAYOUT_SDC) $(LAYOUT_DIR)/grt.sum
eco_inputs = flow/config.tcl flow/setup.tcl flow/eco.tcl $(LAYOUT_SDC) $(LAYOUT_DIR)/droute.sum
final_inputs = flow/config.tcl flow/setup.tcl flow/final.tcl flow/gds.py $(LAYOUT_SDC) $(LAYOUT_DIR)/eco.sum

# Settings that the environment may override, for trials
layout_settings = ^(DIE_WIDTH|DIE_HEIGHT|PLACE_DENSITY|RAIL_STRAP_PITCH|CROSS_STRAP_PITCH|SUPPLY_PIN_PITCH|THREADS)=

.PHONY: floorplan place cts grt droute eco final picture route-timing check-floorplan layout-force

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
place: $(LAYOUT_DIR)/2_place.odb
cts: $(LAYOUT_DIR)/3_cts.odb
grt: $(LAYOUT_DIR)/5_1_grt.odb
droute: $(LAYOUT_DIR)/5_2_route.odb
eco: $(LAYOUT_DIR)/5_3_eco.odb
final: $(LAYOUT_DIR)/final.gds
picture: $(LAYOUT_DIR)/place.png $(LAYOUT_DIR)/final.png
route-timing: $(LAYOUT_DIR)/reports/7_route_SS.rpt $(LAYOUT_DIR)/reports/7_route_FF.rpt

# A stage runs again only when the content of its inputs or its command
# changed. The checksum file is rewritten only then, so its time stamp
# stands for the content.
$(LAYOUT_DIR)/%.sum: layout-force
	@mkdir -p $(@D)/logs
	@{ sha256sum $($*_inputs) && echo '$(PNR) $(LAYOUT_ENV)' && { env | grep -E '$(layout_settings)' || true; } | sort; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

layout-force: ;

$(LAYOUT_DIR)/place.sum: $(LAYOUT_DIR)/1_floorplan.odb

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/floorplan.sum
	$(LAYOUT_ENV) $(PNR) flow/floorplan.tcl > $(LAYOUT_DIR)/logs/1_floorplan.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/1_floorplan.log; exit 1; }

$(LAYOUT_DIR)/2_place.odb: $(LAYOUT_DIR)/place.sum
	$(LAYOUT_ENV) $(PNR) flow/place.tcl > $(LAYOUT_DIR)/logs/2_place.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/2_place.log; exit 1; }

$(LAYOUT_DIR)/cts.sum: $(LAYOUT_DIR)/2_place.odb
$(LAYOUT_DIR)/grt.sum: $(LAYOUT_DIR)/3_cts.odb
$(LAYOUT_DIR)/droute.sum: $(LAYOUT_DIR)/5_1_grt.odb
$(LAYOUT_DIR)/eco.sum: $(LAYOUT_DIR)/5_2_route.odb
$(LAYOUT_DIR)/final.sum: $(LAYOUT_DIR)/5_3_eco.odb

$(LAYOUT_DIR)/3_cts.odb: $(LAYOUT_DIR)/cts.sum
	$(LAYOUT_ENV) $(PNR) flow/cts.tcl > $(LAYOUT_DIR)/logs/3_cts.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/3_cts.log; exit 1; }

$(LAYOUT_DIR)/5_1_grt.odb: $(LAYOUT_DIR)/grt.sum
	$(LAYOUT_ENV) $(PNR) flow/grt.tcl > $(LAYOUT_DIR)/logs/5_1_grt.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/5_1_grt.log; exit 1; }

$(LAYOUT_DIR)/5_2_route.odb: $(LAYOUT_DIR)/droute.sum
	$(LAYOUT_ENV) $(PNR) flow/droute.tcl > $(LAYOUT_DIR)/logs/5_2_route.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/5_2_route.log; exit 1; }

$(LAYOUT_DIR)/5_3_eco.odb: $(LAYOUT_DIR)/eco.sum
	$(LAYOUT_ENV) $(PNR) flow/eco.tcl > $(LAYOUT_DIR)/logs/5_3_eco.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/5_3_eco.log; exit 1; }

# The GDS merge runs in KLayout
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.sum
	$(LAYOUT_ENV) $(PNR) flow/final.tcl > $(LAYOUT_DIR)/logs/6_final.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/6_final.log; exit 1; }
	klayout -zz -r flow/gds.py -rd def=$(LAYOUT_DIR)/final.def -rd gds=$@.new \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 \
	  -rd macro_lef=$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef > $(LAYOUT_DIR)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/6_gds.log; exit 1; }
	mv $@.new $@

# Extracted timing of the routed block, one corner a session
$(LAYOUT_DIR)/reports/7_route_%.rpt: $(LAYOUT_DIR)/final.gds flow/report.tcl
	CORNER=$* $(LAYOUT_ENV) $(PNR) flow/report.tcl > $(LAYOUT_DIR)/logs/7_route_$*.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/7_route_$*.log; exit 1; }

$(LAYOUT_DIR)/place.png: $(LAYOUT_DIR)/2_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DIR=$(LAYOUT_DIR) $(OPENROAD) -exit flow/picture.tcl \
	  > $(LAYOUT_DIR)/logs/picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/picture.log; exit 1; }

$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/final.gds flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=final LAYOUT_DIR=$(LAYOUT_DIR) $(OPENROAD) -exit flow/picture.tcl \
	  > $(LAYOUT_DIR)/logs/picture_final.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/picture_final.log; exit 1; }

check-floorplan: $(LAYOUT_DIR)/2_place.odb
	python3 checks/floorplan_check.py --layout-dir $(LAYOUT_DIR)

# Spare map of the routed layout, with the cells that a later metal change
# (SPARE_MAP_RESPIN, its DEF) or a list of cell names (SPARE_MAP_USED) takes
SPARE_MAP_DEF ?= $(LAYOUT_DIR)/final.def
SPARE_MAP_RESPIN ?=
SPARE_MAP_USED ?=
SPARE_MAP_WIRES ?=
SPARE_MAP_DIR ?= build/$(TOP)/spare_map
SPARE_MAP_PICTURE ?= $(SPARE_MAP_DIR)/spares.png

.PHONY: spare-map

spare-map:
	@mkdir -p $(SPARE_MAP_DIR) $(dir $(SPARE_MAP_PICTURE))
	@set -o pipefail; python3 flow/spare_map.py --def $(SPARE_MAP_DEF) \
	  $(if $(SPARE_MAP_RESPIN),--respin $(SPARE_MAP_RESPIN)) $(if $(SPARE_MAP_USED),--used $(SPARE_MAP_USED)) \
	  $(if $(SPARE_MAP_WIRES),--wires $(SPARE_MAP_WIRES)) \
	  --picture $(SPARE_MAP_PICTURE) | tee $(SPARE_MAP_DIR)/spare_map.rst


# The small routed picture at the head of the README
$(LAYOUT_DIR)/final_small.png: $(LAYOUT_DIR)/final.gds flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=final PICTURE_WIDTH=640 PICTURE_FILE=$@ LAYOUT_DIR=$(LAYOUT_DIR) \
	  $(OPENROAD) -exit flow/picture.tcl > $(LAYOUT_DIR)/logs/picture_small.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/picture_small.log; exit 1; }

.PHONY: picture-small
picture-small: $(LAYOUT_DIR)/final_small.png

# Widest nets of a routed revision at SS, with a fanout limit on the signal
# nets. FANOUT_LAYOUT names the revision, whose files are no prerequisites,
# so that make never rebuilds its layout; a checksum of them stands in. The
# report names the nets over the limit; check-fanout fails on them, and the
# released revisions still have some (doc/plan.rst, Fanout).
FANOUT_LAYOUT ?= $(LAYOUT_DIR)
FANOUT_DIR ?= $(FANOUT_LAYOUT)/reports/fanout
FANOUT_LIMIT ?= 48
FANOUT_NETS ?= 20
FANOUT_THREADS ?= 4
FANOUT_REPORT = $(FANOUT_DIR)/fanout_SS.rpt

.PHONY: fanout-report check-fanout check-fanout-fault

fanout-report: $(FANOUT_REPORT)
	@sed -n '/^Sinks/,/^$$/p' $< | head -n $$(( $(FANOUT_NETS) + 1 ))
	@grep -E '^(PASS|FAIL) fanout' $< || { echo "fanout-report: no verdict in $<"; exit 1; }

check-fanout: fanout-report
	@grep -q '^PASS fanout' $(FANOUT_REPORT)

$(FANOUT_DIR)/layout.sha256: layout-force
	@mkdir -p $(@D)
	@test -f $(FANOUT_LAYOUT)/final.odb || { echo "no routed layout in $(FANOUT_LAYOUT)"; exit 1; }
	@{ cd $(FANOUT_LAYOUT) && sha256sum final.odb; echo 'FANOUT_LIMIT=$(FANOUT_LIMIT) FANOUT_NETS=$(FANOUT_NETS)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(FANOUT_REPORT): $(FANOUT_DIR)/layout.sha256 flow/fanout.tcl flow/setup.tcl flow/config.tcl $(LAYOUT_SDC)
	FANOUT_DIR=$(FANOUT_DIR) FANOUT_LIMIT=$(FANOUT_LIMIT) FANOUT_NETS=$(FANOUT_NETS) THREADS=$(FANOUT_THREADS) \
	  $(LAYOUT_ENV) LAYOUT_DIR=$(FANOUT_LAYOUT) $(PNR) flow/fanout.tcl > $(FANOUT_DIR)/fanout.log 2>&1 \
	  || { tail -20 $(FANOUT_DIR)/fanout.log; exit 1; }

# With a limit of one sink the same revision must fail
check-fanout-fault:
	@mkdir -p $(FANOUT_DIR)
	@if $(MAKE) --no-print-directory check-fanout FANOUT_LIMIT=1 FANOUT_DIR=$(FANOUT_DIR)/fault \
	    > $(FANOUT_DIR)/fault.log 2>&1; then \
	  echo "check-fanout-fault: a limit of one sink passed"; exit 1; fi
	@grep -q '^FAIL fanout: [0-9]* signal nets over 1 sinks' $(FANOUT_DIR)/fault/fanout_SS.rpt \
	  || { echo "check-fanout-fault: the limit of one sink was not reported"; tail -5 $(FANOUT_DIR)/fault.log; exit 1; }
	@grep '^FAIL fanout' $(FANOUT_DIR)/fault/fanout_SS.rpt

# Slack of the grant FIFO's write pointer into its first synchronizer stage
# under the grant latency bound (constraints/ulpa_grant_latency.sdc), at SS
# and FF, on the routed revision that GRANT_LATENCY_LAYOUT names. The
# report gives the figures and fails only when it cannot judge;
# check-grant-latency fails on a negative slack, which every revision of
# the stepping still has (doc/plan.rst, Grant latency and throughput).
GRANT_LATENCY_LAYOUT ?= $(LAYOUT_DIR)
GRANT_LATENCY_DIR ?= $(GRANT_LATENCY_LAYOUT)/reports/grant_latency
GRANT_LATENCY_SDC ?= constraints/ulpa_grant_latency.sdc
GRANT_LATENCY_CORNERS := SS FF
GRANT_LATENCY_SUMMARIES = $(foreach corner,$(GRANT_LATENCY_CORNERS),$(GRANT_LATENCY_DIR)/grant_latency_$(corner).sum)

.PHONY: grant-latency-report check-grant-latency check-grant-latency-fault

grant-latency-report: $(GRANT_LATENCY_SUMMARIES)
	@status=0; for summary in $^; do \
	  grep -E '^(PASS|FAIL) grant latency' $$summary || { cat $$summary; status=1; }; \
	done; exit $$status

check-grant-latency: grant-latency-report
	@! grep -q '^FAIL' $(GRANT_LATENCY_SUMMARIES)

$(GRANT_LATENCY_DIR)/layout.sha256: layout-force
	@mkdir -p $(@D)
	@test -f $(GRANT_LATENCY_LAYOUT)/final.odb || { echo "no routed layout in $(GRANT_LATENCY_LAYOUT)"; exit 1; }
	@{ cd $(GRANT_LATENCY_LAYOUT) && sha256sum final.odb; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(GRANT_LATENCY_DIR)/grant_latency_%.sum: $(GRANT_LATENCY_DIR)/layout.sha256 flow/grant_latency.tcl flow/setup.tcl \
    flow/config.tcl $(FUNC_SDC) $(GRANT_LATENCY_SDC)
	CORNER=$* GRANT_LATENCY_DIR=$(GRANT_LATENCY_DIR) GRANT_LATENCY_SDC=$(GRANT_LATENCY_SDC) THREADS=4 \
	  SDC="$(FUNC_SDC)" LAYOUT_DIR=$(GRANT_LATENCY_LAYOUT) $(PNR) flow/grant_latency.tcl \
	  > $(GRANT_LATENCY_DIR)/grant_latency_$*.log 2>&1 || { tail -20 $(GRANT_LATENCY_DIR)/grant_latency_$*.log; exit 1; }

# A bound that names the second synchronizer stage leaves the pointer's
# paths without it, and the report must refuse to judge them
check-grant-latency-fault:
	@mkdir -p $(GRANT_LATENCY_DIR)/fault
	@sed 's/stage1\*/stage2*/' $(GRANT_LATENCY_SDC) > $(GRANT_LATENCY_DIR)/fault/wrong_stage.sdc
	@if $(MAKE) --no-print-directory grant-latency-report GRANT_LATENCY_DIR=$(GRANT_LATENCY_DIR)/fault \
	    GRANT_LATENCY_SDC=$(GRANT_LATENCY_DIR)/fault/wrong_stage.sdc GRANT_LATENCY_CORNERS=SS \
	    > $(GRANT_LATENCY_DIR)/fault.log 2>&1; then \
	  echo "check-grant-latency-fault: a bound on the wrong stage was judged"; exit 1; fi
	@grep '^FAIL input' $(GRANT_LATENCY_DIR)/fault/grant_latency_SS.sum \
	  || { echo "check-grant-latency-fault: the wrong stage was not reported"; tail -5 $(GRANT_LATENCY_DIR)/fault.log; exit 1; }
