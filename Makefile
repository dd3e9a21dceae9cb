# spd_engine flow

NUM_THREADS ?= 8
RELEASE ?= 0
LANES ?= 2
ALWAYS_ON_TRUNK ?= 0
MAP_VT ?= LVT SLVT
DESIGN ?= design.json
# Other LANES values build in a folder of their own (build/flow_lanes4)
FLOW ?= build/flow$(if $(filter-out 2,$(LANES)),_lanes$(LANES))$(if $(filter 1,$(ALWAYS_ON_TRUNK)),_trunk)
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow

TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN)"))["top"])')
RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')

SCRIPTS := flow/scripts
SDC := flow/sdc/spd_engine.sdc
SETTINGS := flow/settings.tcl
COMMON := $(SCRIPTS)/load.tcl $(SETTINGS)

export FLOW_HOME NUM_THREADS
export SPD_TOP := $(TOP)
export SPD_SCRIPTS := $(SCRIPTS)
export SPD_SDC := $(SDC)
export SPD_MODE := func
export TMPDIR := $(abspath $(FLOW))/tmp

OPENROAD := openroad -exit -no_init -threads $(NUM_THREADS)

# A stage reruns when the content of its inputs changes, not their dates. Its stamp
# $(call stamp,files,settings) holds the hashes of its scripts, settings and previous
# checkpoint, and is rewritten only when they differ.
define stamp
	@mkdir -p $(dir $@) $(TMPDIR)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call run,stage,command)
define run
	@echo "== $(1)"
	@mkdir -p $(dir $@)
	@start=$$(date +%s); \
	if $(2) > $(dir $@)$(1).log 2>&1; then \
	  echo "== $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 40 $(dir $@)$(1).log; echo "== $(1) failed, see $(dir $@)$(1).log"; exit 1; \
	fi
endef

SYNTH := $(FLOW)/synth/$(TOP).v
FLOORPLAN := $(FLOW)/floorplan/$(TOP).odb
TAPS := $(FLOW)/taps/$(TOP).odb
PDN := $(FLOW)/pdn/$(TOP).odb
SCAN := $(FLOW)/scan/$(TOP).odb
GPL := $(FLOW)/gpl/$(TOP).odb
PLACE := $(FLOW)/place/$(TOP).odb

.PHONY: all synth floorplan taps pdn scan gpl place picture ci ci-flow check-floorplan clean-flow FORCE
all: place
synth: $(SYNTH) $(FLOW)/synth/synth_timing.rpt
floorplan: $(FLOORPLAN)
taps: $(TAPS)
pdn: $(PDN)
scan: $(SCAN)
gpl: $(GPL)
place: $(PLACE)

# Synthesis and its timing
$(FLOW)/synth/inputs.sha: FORCE
	$(call stamp,$(DESIGN) $(RTL) $(SCRIPTS)/synth.tcl $(SCRIPTS)/abc.script,LANES=$(LANES) MAP_VT=$(MAP_VT))

$(SYNTH): $(FLOW)/synth/inputs.sha
	$(call run,synth,env SPD_OUT=$(FLOW)/synth SPD_FILES="$(RTL)" SPD_LANES=$(LANES) \
	  SPD_MAP_VT="$(MAP_VT)" SPD_PERIOD_PS=909 SPD_ABC_SCRIPT=$(SCRIPTS)/abc.script \
	  yosys -c $(SCRIPTS)/synth.tcl)

$(FLOW)/synth/report.sha: $(SYNTH) FORCE
	$(call stamp,$(SYNTH) $(SCRIPTS)/synth_report.tcl $(COMMON) $(SDC),)

$(FLOW)/synth/synth_timing.rpt: $(FLOW)/synth/report.sha
	$(call run,synth_report,env SPD_OUT=$(FLOW)/synth $(OPENROAD) $(SCRIPTS)/synth_report.tcl)

# Floorplan, macros and pins
$(FLOW)/floorplan/inputs.sha: $(SYNTH) FORCE
	$(call stamp,$(SYNTH) $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/macros.tcl $(SCRIPTS)/pins.tcl $(COMMON),)

$(FLOORPLAN): $(FLOW)/floorplan/inputs.sha
	$(call run,floorplan,env SPD_NETLIST=$(SYNTH) SPD_OUT=$(FLOW)/floorplan $(OPENROAD) $(SCRIPTS)/floorplan.tcl)

# $(call stage,name,previous checkpoint,further inputs)
define stage
$(FLOW)/$(1)/inputs.sha: $(2) FORCE
	$$(call stamp,$(2) $(SCRIPTS)/$(1).tcl $(3) $(COMMON),)

$(FLOW)/$(1)/$(TOP).odb: $(FLOW)/$(1)/inputs.sha
	$$(call run,$(1),env SPD_IN=$(2) SPD_OUT=$(FLOW)/$(1) $(OPENROAD) $(SCRIPTS)/$(1).tcl)
endef

$(eval $(call stage,taps,$(FLOORPLAN),))
$(eval $(call stage,pdn,$(TAPS),))
$(eval $(call stage,scan,$(PDN),))
$(eval $(call stage,gpl,$(SCAN),$(SCRIPTS)/pins.tcl $(SCRIPTS)/scan_stitch.tcl $(SDC)))
$(eval $(call stage,place,$(GPL),$(SDC) $(SCRIPTS)/spares.tcl))

# CI flow and checks
# A check is mode:flow. Flow 1 leaves scan_en free in the functional mode as the flow
# does, and 0 holds it low by case analysis as the sign-off does. Shift leaves it free
# in both.
CI_CHECKS := func:1 func:0 shift:0
ci-flow: $(GPL)
	@for check in $(CI_CHECKS); do \
	  mode=$${check%:*}; flow=$${check#*:}; log=$(FLOW)/gpl/ci_checks_$${mode}_$${flow}.log; \
	  echo "== ci checks, mode $$mode, flow constraints $$flow"; \
	  env SPD_IN=$(GPL) SPD_MODE=$$mode SPD_FLOW=$$flow $(OPENROAD) $(SCRIPTS)/ci_checks.tcl > $$log 2>&1 \
	    || { grep -A3 "^FAIL" $$log | head -n 60; tail -n 3 $$log; exit 1; }; \
	  tail -n 1 $$log; \
	done

# Floorplan and scan targets
CHECK_FLOORPLAN ?= $(FLOORPLAN)
CHECK_PLACED ?= $(GPL)
check-floorplan: $(CHECK_FLOORPLAN) $(CHECK_PLACED)
	env CHECK_FLOORPLAN=$(CHECK_FLOORPLAN) CHECK_PLACED=$(CHECK_PLACED) $(OPENROAD) scripts/check_floorplan.tcl

ci:
	scripts/ci.sh

# Full sign-off (hours)
.PHONY: signoff
signoff:
	env NUM_THREADS=$(NUM_THREADS) FLOW=$(FLOW) RELEASE=$(RELEASE) scripts/signoff_all.sh

clean-flow:
	rm -rf $(FLOW)

FORCE:

# Layout picture
$(FLOW)/place/$(TOP).png: $(PLACE) $(SCRIPTS)/picture.tcl $(SCRIPTS)/picture.py
	env SPD_IN=$(PLACE) SPD_BOXES=$(FLOW)/place/boxes.txt $(OPENROAD) $(SCRIPTS)/picture.tcl > $(FLOW)/place/picture.log 2>&1
	klayout -zz -r $(SCRIPTS)/picture.py -rd boxes=$(FLOW)/place/boxes.txt -rd png=$@

picture: $(FLOW)/place/$(TOP).png

# Project checks
include flow/checks.mk

# Clock tree, routing and finish
-include flow/back_end.mk

# Hand-off views
include flow/views.mk
include flow/handoff.mk
