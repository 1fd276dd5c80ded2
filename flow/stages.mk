# ==============================================================
# stages.mk : clock tree, routing, finish, views and sign-off
# ==============================================================

# The stage scripts take their build folder from the environment.
export BUILD

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: cts route eco finish views signoff

# --------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------

cts: $(BUILD)/cts/tfoe_cts.odb

$(eval $(call inputs,cts,flow/scripts/cts.tcl $(STAGE_TCL) constraints/func.sdc))
$(BUILD)/cts/tfoe_cts.odb: $(BUILD)/place/tfoe_place.odb $(BUILD)/inputs/cts.sha256
	mkdir -p $(BUILD)/cts
	$(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(BUILD)/cts/cts.log

# --------------------------------------------------------------
# Routing
# --------------------------------------------------------------

route: $(BUILD)/route/tfoe_route.odb

$(eval $(call inputs,route,flow/scripts/route.tcl $(STAGE_TCL) constraints/func.sdc))
$(BUILD)/route/tfoe_route.odb: $(BUILD)/cts/tfoe_cts.odb $(BUILD)/inputs/route.sha256
	mkdir -p $(BUILD)/route
	$(OPENROAD) flow/scripts/route.tcl 2>&1 | tee $(BUILD)/route/route.log

# --------------------------------------------------------------
# ECO
# --------------------------------------------------------------

eco: $(BUILD)/eco/tfoe_eco.odb

$(eval $(call inputs,eco,flow/scripts/eco.tcl flow/scripts/eco.sh $(STAGE_TCL) constraints/func.sdc))
$(BUILD)/eco/tfoe_eco.odb: $(BUILD)/route/tfoe_route.odb $(BUILD)/inputs/eco.sha256
	flow/scripts/eco.sh $(OPENROAD)

# --------------------------------------------------------------
# Finish
# --------------------------------------------------------------

finish: $(BUILD)/final/final.gds

$(eval $(call inputs,finish,flow/scripts/finish.tcl flow/scripts/check_supplies.tcl))
$(BUILD)/final/final.odb: $(BUILD)/eco/tfoe_eco.odb $(BUILD)/inputs/finish.sha256
	mkdir -p $(BUILD)/final
	$(OPENROAD) flow/scripts/finish.tcl 2>&1 | tee $(BUILD)/final/finish.log

# KLayout finds the LEFs through paths relative to the DEF's folder, so
# its technology file is made next to the DEF.
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
               $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
STREAM_GDS  := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
               $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# The SRAMs have no layout and stay empty cells in the stream.
$(BUILD)/final/final.gds: $(BUILD)/final/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/final/klayout.lyt \
	  --lef-files $(STREAM_LEFS) \
	  --reference-dir $(BUILD)/final
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
	  -rd design_name=tfoe \
	  -rd in_def=$(BUILD)/final/final.def \
	  -rd in_files="$(STREAM_GDS)" \
	  -rd tech_file=$(BUILD)/final/klayout.lyt \
	  -rd layer_map= \
	  -rd seal_file= \
	  -rd out_file=$(BUILD)/final/final.stream.gds \
	  -rm $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/final/stream.log
	mv $(BUILD)/final/final.stream.gds $@

# --------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------

VIEW_CORNERS := ss tt ff

views: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/tfoe_$(corner).lib) \
       $(BUILD)/views/tfoe.lef $(BUILD)/views/tfoe.sdc $(BUILD)/views/tfoe.v $(BUILD)/views/tfoe.gds

# Each corner is written in a session of its own. With several corners
# loaded, every model gets the slow corner's clock-to-output.
$(eval $(call inputs,views,flow/scripts/finish.tcl constraints/func.sdc))
$(BUILD)/views/tfoe_%.lib: $(BUILD)/final/final.odb $(BUILD)/inputs/views.sha256
	mkdir -p $(BUILD)/views
	VIEW_CORNER=$* $(OPENROAD) flow/scripts/finish.tcl 2>&1 | tee $(BUILD)/views/views_$*.log

$(BUILD)/views/tfoe.lef: $(BUILD)/views/tfoe_ss.lib

$(BUILD)/views/tfoe.sdc: constraints/func.sdc
	mkdir -p $(BUILD)/views
	cp $< $@

$(BUILD)/views/tfoe.v: $(BUILD)/final/final.odb
	mkdir -p $(BUILD)/views
	cp $(BUILD)/final/final.v $@

$(BUILD)/views/tfoe.gds: $(BUILD)/final/final.gds
	mkdir -p $(BUILD)/views
	cp $< $@

# --------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------

# Every check runs even when one before it fails, and the target fails
# if any of them did.
signoff: finish views
	status=0; \
	signoff run signoff/tfoe.toml --out build/signoff/tfoe || status=1; \
	python3 scripts/scan_shift.py || status=1; \
	scripts/four_state.sh || status=1; \
	CHECK_DB=$(BUILD)/final/final.odb $(OPENROAD) scripts/utilization.tcl || status=1; \
	CHECK_DB=$(BUILD)/route/tfoe_route.odb CHECK_SPEF=$(BUILD)/route/tfoe_route.spef $(OPENROAD) scripts/clock_report.tcl || status=1; \
	exit $$status

# --------------------------------------------------------------
# Layout picture
# --------------------------------------------------------------

PYTHON_EXE ?= python3

runs/route.png: $(BUILD)/final/final.gds scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $< $@
