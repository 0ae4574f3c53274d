# Layout stages through placement

LAYOUT_DIR ?= build/ulpa/layout
LAYOUT_NETLIST ?= build/ulpa/synth/ulpa.v
LAYOUT_SDC ?= constraints/ulpa_func.sdc
LAYOUT_ENV = NETLIST=$(LAYOUT_NETLIST) SDC="$(LAYOUT_SDC)" LAYOUT_DIR=$(LAYOUT_DIR)

floorplan_inputs = flow/config.tcl flow/setup.tcl flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl \
  $(LAYOUT_NETLIST) $(LAYOUT_SDC)
place_inputs = flow/config.tcl flow/setup.tcl flow/place.tcl flow/scan.tcl flow/spares.tcl \
  $(LAYOUT_SDC) $(LAYOUT_DIR)/floorplan.sum

# Settings that the environment may override, for trials
layout_settings = ^(DIE_WIDTH|DIE_HEIGHT|PLACE_DENSITY|RAIL_STRAP_PITCH|CROSS_STRAP_PITCH|SUPPLY_PIN_PITCH|THREADS)=

.PHONY: floorplan place picture check-floorplan layout-force

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
place: $(LAYOUT_DIR)/2_place.odb
picture: $(LAYOUT_DIR)/place.png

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

$(LAYOUT_DIR)/place.png: $(LAYOUT_DIR)/2_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DIR=$(LAYOUT_DIR) $(OPENROAD) -exit flow/picture.tcl \
	  > $(LAYOUT_DIR)/logs/picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/picture.log; exit 1; }

check-floorplan: $(LAYOUT_DIR)/2_place.odb
	python3 checks/floorplan_check.py --layout-dir $(LAYOUT_DIR)
