# ==============================================================
# stages.mk : clock tree, routing, finish and sign-off
# ==============================================================

# The stage scripts take their build folder from the environment.
export BUILD

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: cts route eco finish signoff signoff-outline

# --------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------

cts: $(BUILD)/cts/tfoe_cts.odb

# The clock settings are make variables, so their values are kept in a
# file that changes only when one of them does.
CLOCK_SETTINGS := $(strip $(PORT_SPREAD_LIMIT) $(PORT_GROUP_TARGET) $(CLOCK_SINK_SLEW) $(PORT_SUBTREE_TARGET))
$(BUILD)/inputs/clock_settings: FORCE
	@mkdir -p $(dir $@)
	@echo "$(CLOCK_SETTINGS)" | cmp -s - $@ || echo "$(CLOCK_SETTINGS)" > $@

# The base outline moves its port registers' subtrees after the tree
# (flow/scripts/port_subtrees.tcl); the other levels move single
# registers and gates inside cts.tcl.
CTS_TCL := flow/scripts/cts.tcl $(if $(PORT_SUBTREE_TARGET),flow/scripts/port_subtrees.tcl)

$(eval $(call inputs,cts,$(CTS_TCL) $(STAGE_TCL) $(FUNC_SDC)))
$(BUILD)/cts/tfoe_cts.odb: $(BUILD)/place/tfoe_place.odb $(BUILD)/inputs/cts.sha256 $(BUILD)/inputs/clock_settings
	mkdir -p $(BUILD)/cts
	$(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(BUILD)/cts/cts.log
ifneq ($(PORT_SUBTREE_TARGET),)
	$(OPENROAD) flow/scripts/port_subtrees.tcl 2>&1 | tee $(BUILD)/cts/port_subtrees.log
endif

# --------------------------------------------------------------
# Routing
# --------------------------------------------------------------

route: $(BUILD)/route/tfoe_route.odb

$(eval $(call inputs,route,flow/scripts/route.tcl $(STAGE_TCL) $(FUNC_SDC)))
$(BUILD)/route/tfoe_route.odb: $(BUILD)/cts/tfoe_cts.odb $(BUILD)/inputs/route.sha256
	mkdir -p $(BUILD)/route
	$(MEMORY_GATE) --gb $(MEMORY_ROUTE) --name route-$(NAME) -- \
	  $(call OPENROAD_ROUTE,route) flow/scripts/route.tcl 2>&1 | tee $(BUILD)/route/route.log

# --------------------------------------------------------------
# ECO
# --------------------------------------------------------------

# ECO 1 has a stage of its own (flow/eco1.mk).
ifeq ($(ECO),)
eco: $(BUILD)/eco/tfoe_eco.odb

$(eval $(call inputs,eco,flow/scripts/eco.tcl flow/scripts/eco.sh $(wildcard flow/eco_reroute_pins.$(REROUTE_SEED)) $(STAGE_TCL) $(FUNC_SDC)))
$(BUILD)/eco/tfoe_eco.odb: $(BUILD)/route/tfoe_route.odb $(BUILD)/inputs/eco.sha256 $(BUILD)/inputs/clock_settings
	$(MEMORY_GATE) --gb $(MEMORY_ROUTE) --name eco-$(NAME) -- flow/scripts/eco.sh $(call OPENROAD_ROUTE,eco)

# A round's new clock buffers are timed on estimates until they are
# routed, so its hold repair can fall short (run refine-2: the grade's
# split clock branches left -6.8 ps of hold at FF once extracted). Where
# the extracted figures at the end of a round show a violation or a
# negative slack, the round runs again on its own routed database and
# SPEF, in a folder of its own, and its database replaces the first.
ECO_AGAIN  := $(BUILD)/eco_again
# The test exits 0 on no miss and 3 on a miss; any other status, as on a
# report that is missing or cannot be read, stops the stage.
ECO_MISSED := python3 -c 'import re, sys; \
  text = open(sys.argv[1]).read() if len(sys.argv) > 1 else ""; \
  parts = text.split("After the round"); \
  values = [float(value) for value in re.findall(r"-?[0-9]+(?:[.][0-9]+)?", parts[-1])]; \
  sys.exit(0 if "No miss within the margins" in text else \
           2 if len(parts) != 2 or len(values) != 4 else \
           3 if values[0] > 0 or values[1] > 0 or min(values[2:]) < 0 else 0)'
$(BUILD)/eco/again.done: $(BUILD)/eco/tfoe_eco.odb
	rm -rf $(ECO_AGAIN)
	status=0; $(ECO_MISSED) $(BUILD)/eco/eco.rpt || status=$$?; \
	if [[ $$status -ne 0 && $$status -ne 3 ]]; then echo "ERROR: cannot read $(BUILD)/eco/eco.rpt"; exit 1; fi; \
	if [[ $$status -eq 3 ]]; then \
	  mkdir -p $(ECO_AGAIN)/route && \
	  cp $(BUILD)/eco/tfoe_eco.odb $(ECO_AGAIN)/route/tfoe_route.odb && \
	  cp $(BUILD)/eco/tfoe_eco.spef $(ECO_AGAIN)/route/tfoe_route.spef && \
	  BUILD=$(ECO_AGAIN) $(MEMORY_GATE) --gb $(MEMORY_ROUTE) --name eco-again-$(NAME) -- \
	    flow/scripts/eco.sh $(call OPENROAD_ROUTE,eco) && \
	  cp $(ECO_AGAIN)/eco/tfoe_eco.odb $(BUILD)/eco/tfoe_eco.odb && \
	  cp $(ECO_AGAIN)/eco/tfoe_eco.spef $(BUILD)/eco/tfoe_eco.spef || exit 1; \
	fi
	touch $@

ECO_DONE := | $(BUILD)/eco/again.done
endif

# --------------------------------------------------------------
# Finish
# --------------------------------------------------------------

finish: $(BUILD)/final/final.gds

$(eval $(call inputs,finish,flow/scripts/finish.tcl flow/scripts/check_supplies.tcl))
$(BUILD)/final/final.odb: $(BUILD)/eco/tfoe_eco.odb $(BUILD)/inputs/finish.sha256 $(ECO_DONE)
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
# Sign-off
# --------------------------------------------------------------

# Every level, the speed grade included. Every check runs even when one
# before it fails, and the target fails if any of them did. A route or ECO round (about 30 GB) and a sign-off
# run (19 to 21 GB) never fit in the pool together, so the three levels
# are built first, with the router's rounds taking turns on the pool
# while the smaller stages run beside them, and signed off after the
# last round (runs/memory.rst). ECO 1's synthesis runs beside the scan
# stage, since it needs only the patched RTL.
.PHONY: build-base build-reduced-final build-reduced build-eco1 signoff-base signoff-reduced \
        signoff-eco1 level-checks eco1-checks

signoff:
	status=0; \
	$(MAKE) --no-print-directory -k -j3 scan eco1-synth fast-scan || status=1; \
	$(MAKE) --no-print-directory scan || exit 1; \
	$(MAKE) --no-print-directory -k -j4 build-base build-reduced build-eco1 build-fast || status=1; \
	$(MAKE) --no-print-directory -k -j4 signoff-base signoff-reduced signoff-eco1 signoff-fast level-checks || status=1; \
	exit $$status

# A level is signed off only if its build ended without an error, so
# that a failed round is neither taken nor run again by the sign-off
# step. ECO 1's round needs only the reduced outline's final database.
LEVELS_BUILT := build/.levels

build-base:
	rm -f $(LEVELS_BUILT)/tfoe
	$(MAKE) --no-print-directory OUTLINE=base finish views
	mkdir -p $(LEVELS_BUILT) && touch $(LEVELS_BUILT)/tfoe

build-reduced-final:
	$(MAKE) --no-print-directory OUTLINE=reduced finish

build-reduced: build-reduced-final
	rm -f $(LEVELS_BUILT)/tfoe_reduced
	$(MAKE) --no-print-directory OUTLINE=reduced views
	mkdir -p $(LEVELS_BUILT) && touch $(LEVELS_BUILT)/tfoe_reduced

build-eco1: build-reduced-final
	rm -f $(LEVELS_BUILT)/tfoe_reduced_eco1
	$(MAKE) --no-print-directory OUTLINE=reduced ECO=eco1 finish views
	mkdir -p $(LEVELS_BUILT) && touch $(LEVELS_BUILT)/tfoe_reduced_eco1

signoff-base:
	test -f $(LEVELS_BUILT)/tfoe || { echo "ERROR: tfoe was not built"; exit 1; }
	$(MAKE) --no-print-directory OUTLINE=base signoff-outline

signoff-reduced:
	test -f $(LEVELS_BUILT)/tfoe_reduced || { echo "ERROR: tfoe_reduced was not built"; exit 1; }
	$(MAKE) --no-print-directory OUTLINE=reduced signoff-outline

signoff-eco1:
	test -f $(LEVELS_BUILT)/tfoe_reduced_eco1 || { echo "ERROR: tfoe_reduced_eco1 was not built"; exit 1; }
	$(MAKE) --no-print-directory OUTLINE=reduced ECO=eco1 signoff-outline

level-checks:
	status=0; \
	$(MAKE) --no-print-directory build-hashes-record || status=1; \
	$(MAKE) --no-print-directory pin-compare PINS_BASE=build/tfoe/views/tfoe.pins \
	  PINS_REDUCED=build/tfoe_reduced/views/tfoe_reduced.pins || status=1; \
	$(MAKE) --no-print-directory pin-compare-eco1 PINS_REDUCED=build/tfoe_reduced/views/tfoe_reduced.pins \
	  PINS_ECO1=build/tfoe_reduced_eco1/views/tfoe_reduced_eco1.pins || status=1; \
	python3 scripts/scan_shift.py || status=1; \
	scripts/four_state.sh || status=1; \
	$(MAKE) --no-print-directory eco1-checks || status=1; \
	$(MAKE) --no-print-directory fast-checks || status=1; \
	exit $$status

# A sign-off run's jobs and claim are set by level. Two runs of 3 jobs
# fit the pool together, and ECO 1's run of 6 jobs runs alone.
SIGNOFF_JOBS_tfoe              := 3
SIGNOFF_JOBS_tfoe_reduced      := 3
SIGNOFF_JOBS_tfoe_reduced_eco1 := 6
SIGNOFF_JOBS_tfoe_fast         := 6
MEMORY_SIGNOFF_3 := 20
MEMORY_SIGNOFF_6 := 22
SIGNOFF_JOBS   = $(SIGNOFF_JOBS_$(NAME))
MEMORY_SIGNOFF = $(MEMORY_SIGNOFF_$(SIGNOFF_JOBS))

# SIGNOFF_ARGS passes options such as --release or --record to the
# command. Its job count is set above, since the claim follows it.
SIGNOFF_ARGS ?=
ifneq ($(filter -j%,$(SIGNOFF_ARGS)),)
$(error SIGNOFF_ARGS must not set -j: a sign-off run's jobs and memory claim are set by level)
endif

signoff-outline: finish views
	status=0; \
	$(MEMORY_GATE) --gb $(MEMORY_SIGNOFF) --name signoff-$(NAME) -- \
	  signoff run signoff/$(NAME).toml --out build/signoff/$(NAME) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	CHECK_OUTLINE=$(OUTLINE) CHECK_DB=$(BUILD)/final/final.odb CHECK_REFERENCE=$(SCAN_DB) \
	  $(OPENROAD) scripts/utilization.tcl || status=1; \
	CHECK_DB=$(BUILD)/eco/tfoe_eco.odb CHECK_SPEF=$(BUILD)/eco/tfoe_eco.spef $(OPENROAD) scripts/clock_report.tcl || status=1; \
	$(MAKE) --no-print-directory model-compare || status=1; \
	exit $$status

# --------------------------------------------------------------
# Layout picture
# --------------------------------------------------------------

PYTHON_EXE ?= python3

runs/$(NAME).png: $(BUILD)/final/final.gds scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $< $@
