# Hand-off of a routed database

# Source folder
ifdef VIEWS_FROM
HANDOFF_FROM ?= $(patsubst %/,%,$(dir $(VIEWS_FROM)))
endif
HANDOFF_FROM ?= $(FLOW)/recover
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR)_work
HANDOFF_STAGE := $(notdir $(HANDOFF_FROM))

# The database is taken as it stands: its absolute path matches no back-end rule, so
# make never rebuilds the stage from here.
HANDOFF_SOURCE := $(abspath $(HANDOFF_FROM))
HANDOFF_ODB := $(HANDOFF_SOURCE)/$(TOP).odb
HANDOFF_SPEF := $(HANDOFF_SOURCE)/$(TOP).spef

VIEW_SCRIPT := $(SCRIPTS)/views.tcl
TIMING_SCRIPT := $(SCRIPTS)/timing.tcl
VIEW_CHECK := scripts/check_views.py

HANDOFF_LIBERTY_CORNERS := SS TT FF
HANDOFF_TIMING_CORNERS := SS FF
HANDOFF_MODES := func shift
HANDOFF_LOADS := idle quarter full
HANDOFF_WORKLOAD_idle := test=idle
HANDOFF_WORKLOAD_quarter := test=quarter
HANDOFF_WORKLOAD_full := test=workload

HANDOFF_COPIES := $(addprefix $(HANDOFF_DIR)/$(TOP).,odb def v gds) \
  $(foreach corner,$(HANDOFF_TIMING_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
HANDOFF_VIEWS := $(foreach corner,$(HANDOFF_LIBERTY_CORNERS),$(HANDOFF_WORK)/views_$(corner).tsv)
HANDOFF_TIMING := $(foreach corner,$(HANDOFF_TIMING_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/timing_$(corner)_$(mode).done))
HANDOFF_POWER := $(foreach load,$(HANDOFF_LOADS),$(HANDOFF_DIR)/power/$(load).json $(HANDOFF_DIR)/power/$(load)_instances.tsv.gz)

.PHONY: handoff handoff-views
handoff handoff-views: export TMPDIR := $(abspath $(HANDOFF_WORK))/tmp

handoff: handoff-views $(HANDOFF_POWER)
	@{ \
	  commit=$$(git rev-parse HEAD); \
	  if [ -n "$$(git --no-optional-locks status --porcelain)" ]; then commit="$$commit (tree modified)"; fi; \
	  echo "# $(TOP) hand-off, commit $$commit"; \
	  echo "# from $(HANDOFF_FROM), $(TOP).odb sha256 $$(sha256sum $(HANDOFF_ODB) | cut -d' ' -f1)"; \
	  cd $(HANDOFF_DIR) && find . -type f ! -name 'MANIFEST*' | sed 's|^\./||' | LC_ALL=C sort | xargs sha256sum; \
	} > $(HANDOFF_DIR)/MANIFEST.new
	@mv $(HANDOFF_DIR)/MANIFEST.new $(HANDOFF_DIR)/MANIFEST
	@echo "== handoff: $(HANDOFF_DIR)/MANIFEST, $$(grep -vc '^#' $(HANDOFF_DIR)/MANIFEST) files"

# Views and their check
handoff-views: $(HANDOFF_COPIES) $(HANDOFF_VIEWS) $(HANDOFF_TIMING)
	$(PYTHON) $(VIEW_CHECK) --top $(TOP) --netlist $(HANDOFF_DIR)/$(TOP).v --def $(HANDOFF_DIR)/$(TOP).def \
	  --lef $(HANDOFF_DIR)/$(TOP).lef \
	  $(foreach mode,$(HANDOFF_MODES),--sdc $(mode)=$(HANDOFF_DIR)/$(TOP)_$(mode).sdc) \
	  $(foreach corner,$(HANDOFF_LIBERTY_CORNERS),--liberty $(corner)=$(HANDOFF_DIR)/$(TOP)_$(corner).lib \
	    --reference $(corner)=$(HANDOFF_WORK)/views_$(corner).tsv)

# Source copies. One SPEF serves SS and FF, because the kit's rules hold one RC corner.
$(HANDOFF_WORK)/source.sha: FORCE
	$(call stamp,$(HANDOFF_ODB) $(HANDOFF_SPEF),)

$(addprefix $(HANDOFF_DIR)/$(TOP).,odb def v gds): $(HANDOFF_DIR)/$(TOP).%: $(HANDOFF_SOURCE)/$(TOP).%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_SPEF)
	@mkdir -p $(@D)
	cp $< $@

# Timing and SDC, one session a corner and mode
# $(call handoff_timing,corner,mode)
define handoff_timing
$(HANDOFF_WORK)/timing_$(1)_$(2).sha: $(HANDOFF_WORK)/source.sha FORCE
	$$(call stamp,$(HANDOFF_WORK)/source.sha $(TIMING_SCRIPT) $(SDC) $(COMMON),$(1) $(2))

$(HANDOFF_WORK)/timing_$(1)_$(2).done: $(HANDOFF_WORK)/timing_$(1)_$(2).sha
	$$(call run,timing_$(1)_$(2),env SPD_IN=$(HANDOFF_ODB) SPD_SPEF=$(HANDOFF_SPEF) SPD_CORNER=$(1) \
	  SPD_MODE=$(2) SPD_OUT=$(HANDOFF_DIR) $(if $(filter SS,$(1)),SPD_SDC_OUT=$(HANDOFF_DIR)/$(TOP)_$(2).sdc) \
	  $(OPENROAD) $(TIMING_SCRIPT))
	@touch $$@
endef
$(foreach corner,$(HANDOFF_TIMING_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_timing,$(corner),$(mode)))))

# Liberty and LEF, one session a corner
# $(call handoff_views,corner,abstract)
define handoff_views
$(HANDOFF_WORK)/views_$(1).sha: $(HANDOFF_WORK)/source.sha $(HANDOFF_WORK)/timing_SS_func.done FORCE
	$$(call stamp,$(HANDOFF_WORK)/source.sha $(HANDOFF_DIR)/$(TOP)_func.sdc $(VIEW_SCRIPT) $(COMMON),$(1) $(2))

$(HANDOFF_WORK)/views_$(1).tsv: $(HANDOFF_WORK)/views_$(1).sha
	$$(call run,views_$(1),env SPD_IN=$(HANDOFF_ODB) SPD_SPEF=$(HANDOFF_SPEF) SPD_CORNER=$(1) \
	  SPD_ABSTRACT=$(2) SPD_FUNC_SDC=$(HANDOFF_DIR)/$(TOP)_func.sdc SPD_OUT=$(HANDOFF_DIR) \
	  SPD_WORK=$(HANDOFF_WORK) $(OPENROAD) $(VIEW_SCRIPT))
endef
$(eval $(call handoff_views,SS,1))
$(eval $(call handoff_views,TT,0))
$(eval $(call handoff_views,FF,0))

# Power at three loads, from the sign-off's own runs on bench activity. The sign-off
# reads build/flow/STAGE, so the database must lie there.
.PRECIOUS: $(HANDOFF_WORK)/power_%/report.json
$(HANDOFF_WORK)/power_%/report.json: $(HANDOFF_WORK)/source.sha
	@if [ "$(HANDOFF_SOURCE)" != "$(abspath build/flow/$(HANDOFF_STAGE))" ]; then \
	  echo "== power_$*: the sign-off reads build/flow/$(HANDOFF_STAGE), not $(HANDOFF_FROM)"; exit 1; fi
	@echo "== power_$*"
	@mkdir -p $(HANDOFF_WORK)
	@signoff run signoff/$(TOP).toml --only power -j 2 -D stage=$(HANDOFF_STAGE) \
	  -D workload=$(HANDOFF_WORKLOAD_$*) --out $(HANDOFF_WORK)/power_$* > $(HANDOFF_WORK)/power_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/power_$*.log; exit 1; }
	@$(PYTHON) -c 'import json, sys; status = json.load(open(sys.argv[1]))["checks"]["power"]["status"]; print("== power_$*:", status); sys.exit(status != "pass")' $@ \
	  || { mv $@ $@.failed; exit 1; }

$(HANDOFF_DIR)/power/%.json: $(HANDOFF_WORK)/power_%/report.json
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/power/%_instances.tsv.gz: $(HANDOFF_WORK)/power_%/report.json
	@mkdir -p $(@D)
	gzip -c $(HANDOFF_WORK)/power_$*/power/instances.tsv > $@
