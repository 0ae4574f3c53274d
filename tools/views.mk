# Hand-off views of a routed revision, included by tools/tools.mk

# The design comes from the layout folder. Another layout names its own
# folder and a name, and the layout folder is only read.
VIEWS_LAYOUT ?= $(LAYOUT_DIR)
VIEWS_NAME ?= 2.3
VIEWS_DIR := build/$(TOP)/views/$(VIEWS_NAME)
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_THREADS ?= 4
VIEWS_PNR := $(OPENROAD_EXE) -no_init -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_ENV = LAYOUT_DIR=$(VIEWS_LAYOUT) VIEWS_DIR=$(VIEWS_DIR) VIEW_NAME=$(TOP) REVISION=$(VIEWS_NAME) \
  THREADS=$(VIEWS_THREADS)
VIEWS_CHECK := python3 flow/views_check.py --top $(TOP) --netlist $(VIEWS_DIR)/$(TOP).v

VIEWS_MODES := func shift
VIEWS_SDC_CORNERS := SS TT FF
VIEWS_LIB_CORNERS := SS FF
VIEWS_MODE_SDCS := $(foreach mode,$(VIEWS_MODES),constraints/$(TOP)_$(mode).sdc)
VIEWS_SETUP := flow/config.tcl flow/setup.tcl flow/views_setup.tcl

VIEWS_FILES := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef \
  $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_pg.v \
  $(foreach corner,$(VIEWS_SDC_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef) \
  $(foreach corner,$(VIEWS_LIB_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib) \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_SDC_CORNERS),$(VIEWS_DIR)/$(TOP)_$(mode)_$(corner).sdc))
VIEWS_CHECKS := $(VIEWS_WORK)/lef.check $(VIEWS_WORK)/liberty.check \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_SDC_CORNERS),$(VIEWS_WORK)/sdc_$(mode)_$(corner).check))

.PHONY: views views-revision views-fault

views:
	$(MAKE) --no-print-directory views-revision VIEWS_NAME=2.3 VIEWS_LAYOUT=$(LAYOUT_DIR)

views-revision: $(VIEWS_FILES) $(VIEWS_CHECKS)
	@cat $(VIEWS_CHECKS)
	@cd $(VIEWS_DIR) && ls -l $(notdir $(VIEWS_FILES))

# The revision's content
# Its files are no prerequisites, so that make never tries to rebuild the
# layout folder; a checksum of them stands in.
$(VIEWS_WORK)/layout.sha256: FORCE
	@mkdir -p $(@D) $(VIEWS_DIR)/logs
	@test -f $(VIEWS_LAYOUT)/final.odb -a -f $(VIEWS_LAYOUT)/final.gds \
	  || { echo "no routed layout in $(VIEWS_LAYOUT)"; exit 1; }
	@{ cd $(VIEWS_LAYOUT) && sha256sum final.odb final.gds; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_WORK)/layout.sha256
	cp $(VIEWS_LAYOUT)/final.gds $@.new
	mv $@.new $@

# Abstract, netlists and one extraction for every corner
$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_pg.v $(VIEWS_DIR)/$(TOP)_SS.spef &: \
    $(VIEWS_WORK)/layout.sha256 $(VIEWS_SETUP) flow/views.tcl
	CORNER=SS $(VIEWS_ENV) $(VIEWS_PNR) flow/views.tcl > $(VIEWS_DIR)/logs/views.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/logs/views.log; exit 1; }

$(VIEWS_DIR)/$(TOP)_TT.spef $(VIEWS_DIR)/$(TOP)_FF.spef: $(VIEWS_DIR)/$(TOP)_SS.spef
	ln -f $< $@

# Standalone constraints, one mode and corner a session
$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_DIR)/$(TOP)_SS.spef $(VIEWS_DIR)/$(TOP)_TT.spef $(VIEWS_DIR)/$(TOP)_FF.spef \
    $(VIEWS_MODE_SDCS) $(VIEWS_SETUP) flow/views_sdc.tcl
	stem=$*; CORNER=$${stem#*_} MODE_SDC=constraints/$(TOP)_$${stem%_*}.sdc STANDALONE_SDC=$@ \
	  PROJECT_SLACKS=$(VIEWS_WORK)/$*_project.tsv $(VIEWS_ENV) $(VIEWS_PNR) flow/views_sdc.tcl \
	  > $(VIEWS_DIR)/logs/sdc_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/sdc_$*.log; exit 1; }

# Timing models of the functional mode
# Each corner has a router session of its own, because with several
# corners loaded the fast model gets the slow clock-to-output.
$(VIEWS_DIR)/$(TOP)_SS.lib $(VIEWS_DIR)/$(TOP)_FF.lib: $(VIEWS_DIR)/$(TOP)_%.lib: \
    $(VIEWS_DIR)/$(TOP)_func_%.sdc $(VIEWS_SETUP) flow/views_model.tcl
	CORNER=$* MODE_SDC=$< MODEL_SDC=$(VIEWS_WORK)/model_$*.sdc $(VIEWS_ENV) $(VIEWS_PNR) flow/views_model.tcl \
	  > $(VIEWS_DIR)/logs/model_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/model_$*.log; exit 1; }

# Checks
# Each writes its report only once it has passed.
$(VIEWS_WORK)/lef.check: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v flow/views_check.py
	@$(VIEWS_CHECK) lef $< > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@

$(VIEWS_WORK)/liberty.check: $(VIEWS_DIR)/$(TOP)_SS.lib $(VIEWS_DIR)/$(TOP)_FF.lib $(VIEWS_DIR)/$(TOP).v \
    flow/views_check.py
	@$(VIEWS_CHECK) liberty $(VIEWS_DIR)/$(TOP)_SS.lib $(VIEWS_DIR)/$(TOP)_FF.lib > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@

# The standalone file is read in a session that never loads the sign-off's
# clock arrival procedures, and its port slacks are held against those of
# the project's SDC.
$(VIEWS_WORK)/sdc_%.check: $(VIEWS_DIR)/$(TOP)_%.sdc flow/views_sdc_check.tcl flow/views_check.py
	@stem=$*; CORNER=$${stem#*_} STANDALONE_SDC=$< STANDALONE_SLACKS=$(VIEWS_WORK)/$*_standalone.tsv \
	  $(VIEWS_ENV) $(VIEWS_PNR) flow/views_sdc_check.tcl > $(VIEWS_DIR)/logs/sdc_check_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/logs/sdc_check_$*.log; exit 1; }
	@$(VIEWS_CHECK) sdc $< $(VIEWS_WORK)/$*_project.tsv $(VIEWS_WORK)/$*_standalone.tsv > $@.new \
	  || { cat $@.new; exit 1; }
	@mv $@.new $@

# Each check must fail on a broken view: the abstract without its VDD pin,
# the slow model given as the fast one, the project's SDC that still needs
# the sign-off's files, and a standalone SDC with every input delay 20 ps
# late.
VIEWS_FAULT := $(VIEWS_DIR)/fault

views-fault: $(VIEWS_FILES) $(VIEWS_CHECKS)
	@rm -rf $(VIEWS_FAULT) && mkdir -p $(VIEWS_FAULT)
	@awk '/^  PIN VDD$$/ { skip = 1 } !skip { print } /^  END VDD$$/ { skip = 0 }' \
	  $(VIEWS_DIR)/$(TOP).lef > $(VIEWS_FAULT)/no_vdd.lef
	@if $(VIEWS_CHECK) lef $(VIEWS_FAULT)/no_vdd.lef > $(VIEWS_FAULT)/lef.log; then \
	  echo "views-fault: the abstract without VDD passed"; exit 1; fi
	@grep '^FAIL' $(VIEWS_FAULT)/lef.log
	@if $(VIEWS_CHECK) liberty $(VIEWS_DIR)/$(TOP)_SS.lib $(VIEWS_DIR)/$(TOP)_SS.lib > $(VIEWS_FAULT)/liberty.log; then \
	  echo "views-fault: the slow model as the fast one passed"; exit 1; fi
	@grep '^FAIL' $(VIEWS_FAULT)/liberty.log
	@if $(VIEWS_CHECK) sdc constraints/$(TOP)_func.sdc $(VIEWS_WORK)/func_SS_project.tsv \
	    $(VIEWS_WORK)/func_SS_project.tsv > $(VIEWS_FAULT)/signoff_arrival.log; then \
	  echo "views-fault: the SDC that needs the sign-off's files passed"; exit 1; fi
	@grep '^FAIL' $(VIEWS_FAULT)/signoff_arrival.log | head -n 3
	@awk '$$1 == "set_input_delay" && $$4 == "-max" { $$5 = sprintf("%.3f", $$5 + 20) } { print }' \
	  $(VIEWS_DIR)/$(TOP)_func_SS.sdc > $(VIEWS_FAULT)/late_inputs.sdc
	@CORNER=SS STANDALONE_SDC=$(VIEWS_FAULT)/late_inputs.sdc STANDALONE_SLACKS=$(VIEWS_FAULT)/late_inputs.tsv \
	  $(VIEWS_ENV) $(VIEWS_PNR) flow/views_sdc_check.tcl > $(VIEWS_FAULT)/late_inputs_session.log 2>&1 \
	  || { tail -20 $(VIEWS_FAULT)/late_inputs_session.log; exit 1; }
	@if $(VIEWS_CHECK) sdc $(VIEWS_FAULT)/late_inputs.sdc $(VIEWS_WORK)/func_SS_project.tsv \
	    $(VIEWS_FAULT)/late_inputs.tsv > $(VIEWS_FAULT)/late_inputs.log; then \
	  echo "views-fault: the late input delays passed"; exit 1; fi
	@grep '^FAIL' $(VIEWS_FAULT)/late_inputs.log | head -n 3
	@echo "views-fault: every broken view failed its check"
