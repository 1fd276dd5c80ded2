# ==============================================================
# views.mk : hand-off views of one outline
# ==============================================================

.PHONY: views

# --------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------

VIEW_CORNERS := ss tt ff

views: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/tfoe_$(corner).lib) \
       $(BUILD)/views/tfoe.lef $(BUILD)/views/tfoe.sdc $(BUILD)/views/tfoe.v $(BUILD)/views/tfoe.gds

# Each corner is written in a session of its own. With several corners
# loaded, every model gets the slow corner's clock-to-output.
$(eval $(call inputs,views,flow/scripts/views.tcl constraints/func.sdc))
$(BUILD)/views/tfoe_%.lib: $(BUILD)/final/final.odb $(BUILD)/inputs/views.sha256
	mkdir -p $(BUILD)/views
	VIEW_CORNER=$* $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(BUILD)/views/views_$*.log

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
