# Flow after placement

# Placed input database
PLACED ?= $(PLACE)
BACK_CORNERS := SS FF
KLAYOUT ?= klayout

CTS := $(FLOW)/cts/$(TOP).odb
CTS_REPAIR := $(FLOW)/cts_repair/$(TOP).odb
GRT := $(FLOW)/grt/$(TOP).odb
DRT := $(FLOW)/drt/$(TOP).odb
FINAL := $(FLOW)/final/$(TOP).odb
FINAL_GDS := $(FLOW)/final/$(TOP).gds
ECO := $(FLOW)/eco/$(TOP).odb
ECO_GDS := $(FLOW)/eco/$(TOP).gds
RECOVER := $(FLOW)/recover/$(TOP).odb
RECOVER_GDS := $(FLOW)/recover/$(TOP).gds

TRUNK := $(SCRIPTS)/trunk.tcl
VIEWS := $(SCRIPTS)/final_views.tcl
STREAM := $(SCRIPTS)/stream.sh

.PHONY: cts grt route finish eco recover
cts: $(CTS_REPAIR)
grt: $(GRT)
route: $(DRT)
finish: $(FINAL_GDS)
eco: $(ECO_GDS)
recover: $(RECOVER_GDS)

# $(call back_stage,folder,script,input,further inputs,corners)
define back_stage
$(FLOW)/$(1)/inputs.sha: $(3) FORCE
	$$(call stamp,$(3) $(SCRIPTS)/$(2).tcl $(4) $(COMMON),CORNERS=$(5)$(STAGE_SETTINGS_$(1)))

$(FLOW)/$(1)/$(TOP).odb: $(FLOW)/$(1)/inputs.sha
	$$(call run,$(1),env SPD_IN=$(3) SPD_OUT=$(FLOW)/$(1) SPD_CORNERS="$(5)" $(OPENROAD) $(SCRIPTS)/$(2).tcl)
endef

# Trial of one shared chain for the always-on registers, in a folder of its own
export SPD_ALWAYS_ON_TRUNK := $(ALWAYS_ON_TRUNK)
STAGE_SETTINGS_cts := $(if $(filter 1,$(ALWAYS_ON_TRUNK)), ALWAYS_ON_TRUNK=1)

$(eval $(call back_stage,cts,cts,$(PLACED),$(SDC) $(TRUNK) $(SCRIPTS)/restitch.tcl,SS))
$(eval $(call back_stage,cts_repair,cts_repair,$(CTS),$(SDC) $(TRUNK),$(BACK_CORNERS)))
$(eval $(call back_stage,grt,grt,$(CTS_REPAIR),$(SDC) $(TRUNK),$(BACK_CORNERS)))
$(eval $(call back_stage,drt,drt,$(GRT),$(TRUNK),SS))
$(eval $(call back_stage,final,finish,$(DRT),$(SDC) $(VIEWS),$(BACK_CORNERS)))

# ECO on the final extraction
$(eval $(call back_stage,eco,eco,$(FINAL),$(SDC) $(TRUNK) $(VIEWS) $(FLOW)/final/$(TOP).spef,$(BACK_CORNERS)))

# Leakage recovery on the ECO's extraction
$(eval $(call back_stage,recover,recover,$(ECO),$(SDC) $(TRUNK) $(VIEWS) $(FLOW)/eco/$(TOP).spef,$(BACK_CORNERS)))

# GDS
$(FINAL_GDS): $(FINAL) $(STREAM)
	$(call run,stream,$(STREAM) $(FLOW)/final $(TOP))

$(ECO_GDS): $(ECO) $(STREAM)
	$(call run,stream,$(STREAM) $(FLOW)/eco $(TOP))

$(RECOVER_GDS): $(RECOVER) $(STREAM)
	$(call run,stream,$(STREAM) $(FLOW)/recover $(TOP))

# Layout pictures
define picture_rule
$(FLOW)/$(1)/$(TOP).png: $(2) $(SCRIPTS)/picture.tcl $(SCRIPTS)/picture.py
	env SPD_IN=$(2) SPD_BOXES=$(FLOW)/$(1)/boxes.txt $(OPENROAD) $(SCRIPTS)/picture.tcl > $(FLOW)/$(1)/picture.log 2>&1
	klayout -zz -r $(SCRIPTS)/picture.py -rd boxes=$(FLOW)/$(1)/boxes.txt -rd png=$$@
endef
$(eval $(call picture_rule,final,$(FINAL)))
$(eval $(call picture_rule,eco,$(ECO)))
$(eval $(call picture_rule,recover,$(RECOVER)))

.PHONY: picture-final picture-eco picture-recover
picture-final: $(FLOW)/final/$(TOP).png
picture-eco: $(FLOW)/eco/$(TOP).png
picture-recover: $(FLOW)/recover/$(TOP).png
