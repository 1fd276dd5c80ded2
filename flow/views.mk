# ==============================================================
# views.mk : hand-off views of one outline
# ==============================================================

.PHONY: views model-compare

VIEWS        := $(BUILD)/views
VIEW_CORNERS := ss tt ff
VIEW_MODES   := func shift
VIEW_LIBS    := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(NAME)_$(corner).lib)
VIEW_SDCS    := $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(NAME)_$(mode).sdc)
VIEW_SESSION  = VIEW_NAME=$(NAME) $(OPENROAD) flow/scripts/views.tcl

views: $(VIEWS)/$(NAME).gds $(VIEWS)/$(NAME).v $(VIEWS)/$(NAME).lef $(VIEWS)/$(NAME).pins \
       $(VIEWS)/$(NAME)_rcmax.spef $(VIEWS)/$(NAME)_rcmin.spef $(VIEW_LIBS) $(VIEW_SDCS)

$(eval $(call inputs,views,flow/scripts/views.tcl flow/scripts/libraries.tcl $(SDC_PREFIX) constraints/func.sdc constraints/shift.sdc))
$(eval $(call inputs,pins,scripts/pin_list.tcl))

# --------------------------------------------------------------
# Layout and netlist
# --------------------------------------------------------------

$(VIEWS)/$(NAME).gds: $(BUILD)/final/final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(NAME).v: $(BUILD)/final/final.odb
	mkdir -p $(VIEWS)
	cp $(BUILD)/final/final.v $@

# --------------------------------------------------------------
# Abstract and pin list
# --------------------------------------------------------------

$(VIEWS)/$(NAME).lef: $(BUILD)/final/final.odb $(BUILD)/inputs/views.sha256
	mkdir -p $(VIEWS)/work
	VIEW=lef $(VIEW_SESSION) 2>&1 | tee $(VIEWS)/work/lef.log

$(VIEWS)/$(NAME).pins: $(BUILD)/final/final.odb $(BUILD)/inputs/pins.sha256
	mkdir -p $(VIEWS)/work
	PIN_DB=$(BUILD)/final/final.odb PIN_LIST=$@ $(OPENROAD) scripts/pin_list.tcl 2>&1 | tee $(VIEWS)/work/pins.log

# --------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------

# The platform has one set of extraction rules, so the minimum RC file
# is a copy of the maximum RC one.
$(VIEWS)/$(NAME)_rcmax.spef: $(BUILD)/final/final.odb $(BUILD)/inputs/views.sha256
	mkdir -p $(VIEWS)/work
	VIEW=spef $(VIEW_SESSION) 2>&1 | tee $(VIEWS)/work/spef.log

$(VIEWS)/$(NAME)_rcmin.spef: $(VIEWS)/$(NAME)_rcmax.spef
	cp $< $@

# --------------------------------------------------------------
# Timing models and constraints
# --------------------------------------------------------------

# Each corner is written in a session of its own. With several corners
# loaded, every model gets the slow corner's clock-to-output.
$(VIEW_LIBS): $(VIEWS)/$(NAME)_%.lib: $(VIEWS)/$(NAME)_rcmax.spef $(BUILD)/inputs/views.sha256
	VIEW=lib VIEW_CORNER=$* $(VIEW_SESSION) 2>&1 | tee $(VIEWS)/work/lib_$*.log

$(VIEW_SDCS): $(VIEWS)/$(NAME)_%.sdc: $(VIEWS)/$(NAME)_rcmax.spef $(BUILD)/inputs/views.sha256
	VIEW=sdc VIEW_MODE=$* $(VIEW_SESSION) 2>&1 | tee $(VIEWS)/work/sdc_$*.log

# --------------------------------------------------------------
# Model against flat timing
# --------------------------------------------------------------

model-compare: $(VIEWS)/$(NAME)_ss.lib $(VIEWS)/$(NAME).lef $(VIEWS)/$(NAME).v
	python3 scripts/model_compare.py --build $(BUILD) --name $(NAME) --openroad "$(OPENROAD)"
