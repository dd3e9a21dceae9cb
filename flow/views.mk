# spd_engine: hand-off views of the routed block; included by the Makefile after the back end
#
# Liberty models at SS, TT and FF, the abstract LEF and the func SDC, each corner in
# an OpenROAD run of its own. VIEWS_FROM names the routed database (the ECO's, for
# instance); its netlist and DEF lie beside it. A corner run takes about 3 min and
# 2.4 GB at 4 threads, most of it in extraction.

VIEWS_FROM ?= $(FINAL)
VIEWS_DIR := $(FLOW)/views
VIEW_CORNERS := SS TT FF
VIEW_SCRIPT := $(SCRIPTS)/views.tcl
VIEW_CHECK := scripts/check_views.py

VIEW_NETLIST := $(VIEWS_FROM:.odb=.v)
VIEW_DEF := $(VIEWS_FROM:.odb=.def)
VIEW_LEF := $(VIEWS_DIR)/$(TOP).lef
VIEW_SDC := $(VIEWS_DIR)/$(TOP).sdc
VIEW_LIBERTY := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)

.PHONY: views
views: $(VIEW_LIBERTY) $(VIEW_LEF) $(VIEW_SDC)
	$(PYTHON) $(VIEW_CHECK) --top $(TOP) --netlist $(VIEW_NETLIST) --def $(VIEW_DEF) \
	  --lef $(VIEW_LEF) --sdc $(VIEW_SDC) \
	  $(foreach corner,$(VIEW_CORNERS),--liberty $(corner)=$(VIEWS_DIR)/$(TOP)_$(corner).lib)

# $(call view_corner,corner,abstract,further outputs of the run)
define view_corner
$(VIEWS_DIR)/$(1).sha: $(VIEWS_FROM) FORCE
	$$(call stamp,$(VIEWS_FROM) $(VIEW_SCRIPT) $(SDC) $(COMMON),CORNER=$(1) ABSTRACT=$(2))

$(VIEWS_DIR)/$(TOP)_$(1).lib $(3) &: $(VIEWS_DIR)/$(1).sha
	$$(call run,views_$(1),env SPD_IN=$(VIEWS_FROM) SPD_OUT=$(VIEWS_DIR) SPD_CORNER=$(1) \
	  SPD_ABSTRACT=$(2) $(OPENROAD) $(VIEW_SCRIPT))
endef

# The LEF and SDC come with the SS model
$(eval $(call view_corner,SS,1,$(VIEW_LEF) $(VIEW_SDC)))
$(eval $(call view_corner,TT,0,))
$(eval $(call view_corner,FF,0,))
