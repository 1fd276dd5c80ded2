# ==============================================================
# Makefile : tfoe implementation flow
# ==============================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# A stage that fails leaves no database for the next one to take.
.DELETE_ON_ERROR:

# The release rules run whole stages from recursive make lines, which
# make runs even in a dry run.
ifneq ($(findstring n,$(firstword -$(MAKEFLAGS))),)
ifneq ($(filter signoff build-% signoff-% level-checks,$(MAKECMDGOALS)),)
$(error a dry run of $(MAKECMDGOALS) would run its stages: give the stage targets instead)
endif
endif

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

NUM_CORES := 8

# Both outlines share the synthesis and scan stages of the base outline
# and build everything from the floorplan on in a folder of their own.
OUTLINE ?= base
BASE    := build/tfoe
ifeq ($(OUTLINE),base)
BUILD := $(BASE)
NAME  := tfoe
else ifeq ($(OUTLINE),reduced)
BUILD := build/tfoe_reduced
NAME  := tfoe_reduced
else
$(error OUTLINE is base or reduced)
endif
export OUTLINE

# ECO=eco1 selects the reduced outline's functional ECO 1, which starts
# from that outline's final database and has a folder of its own.
ECO ?=
ifeq ($(ECO),eco1)
ifneq ($(OUTLINE),reduced)
$(error ECO 1 is made on the reduced outline)
endif
BUILD := build/tfoe_reduced_eco1
NAME  := tfoe_reduced_eco1
else ifneq ($(ECO),)
$(error ECO is empty or eco1)
endif

# GRADE=fast selects the 1228.8 MHz speed grade: the reduced outline
# with ECO 1's logic and a patch of its own, synthesized, scan-inserted
# and built in its own folder (flow/fast.mk).
GRADE ?=
SCAN_DB      := $(BASE)/scan/tfoe_scan.odb
SDC_PREFIX   :=
PLACED_SDC   :=
REROUTE_SEED := $(OUTLINE)
# Port registers within 5% of the core period of the mean clock arrival
# (PORT_SPREAD_LIMIT, ps), which the clock-tree stage aims at with
# PORT_GROUP_TARGET ps (flow/scripts/cts.tcl), or on the base outline
# with PORT_SUBTREE_TARGET ps (flow/scripts/port_subtrees.tcl); clock
# pins over CLOCK_SINK_SLEW ps at SS get a buffer of their own in the
# ECO round (flow/scripts/eco.tcl).
PORT_SPREAD_LIMIT := 45.2
CLOCK_SINK_SLEW   := 60
ifeq ($(OUTLINE)$(ECO)$(GRADE),base)
PORT_GROUP_TARGET   :=
PORT_SUBTREE_TARGET := 25.0
else
PORT_GROUP_TARGET   := 25.0
PORT_SUBTREE_TARGET :=
endif
ifeq ($(GRADE),fast)
ifneq ($(OUTLINE)$(ECO),reduced)
$(error the speed grade is built on the reduced outline, without ECO)
endif
GRADE_BUILD  ?= build/tfoe_fast
BUILD        := $(GRADE_BUILD)
NAME         := tfoe_fast
SCAN_DB      := $(BUILD)/scan/tfoe_scan.odb
SDC_PREFIX   := constraints/tfoe_fast.sdc
PLACED_SDC   := constraints/tfoe_fast_placed.sdc
REROUTE_SEED := fast
PORT_SPREAD_LIMIT := 40.7
else ifneq ($(GRADE),)
$(error GRADE is empty or fast)
endif
export PORT_SPREAD_LIMIT CLOCK_SINK_SLEW
ifneq ($(PORT_GROUP_TARGET),)
export PORT_GROUP_TARGET
else
unexport PORT_GROUP_TARGET
endif
ifneq ($(PORT_SUBTREE_TARGET),)
export PORT_SUBTREE_TARGET
else
unexport PORT_SUBTREE_TARGET
endif

# The grade's file sets the core period ahead of each mode's SDC. The
# placed file models the clock tree's SRAM lead while clocks are ideal.
FUNC_SDC := $(SDC_PREFIX) constraints/func.sdc $(PLACED_SDC)
export SCAN_DB SDC_PREFIX PLACED_SDC REROUTE_SEED

# Die side in um, set by the 50% rule on the scan netlist.
W ?= 207.36
export W

# --------------------------------------------------------------
# Memory
# --------------------------------------------------------------

# Stages that can run side by side each claim their peak, as the gate
# sampled it, from a pool of MEMORY_BUDGET_GB and wait until it is free
# (runs/memory.rst).
MEMORY_BUDGET_GB ?= 40
export MEMORY_BUDGET_GB
MEMORY_POOL    ?= build/.memory/pool
MEMORY_GATE    := python3 scripts/memory_gate.py --pool $(MEMORY_POOL)
MEMORY_ROUTE   := 32
MEMORY_STAGE   := 3

OPENROAD_RUN := openroad -exit -no_init -threads $(NUM_CORES)

# The route and ECO rounds run alone in memory, so the router takes 14
# threads (runs/memory.rst, section 3).
ROUTE_THREADS_route_tfoe            := 14
ROUTE_THREADS_route_tfoe_reduced    := 14
ROUTE_THREADS_eco_tfoe              := 14
ROUTE_THREADS_eco_tfoe_reduced      := 14
ROUTE_THREADS_eco_tfoe_reduced_eco1 := 14
ROUTE_THREADS_route_tfoe_fast       := 14
ROUTE_THREADS_eco_tfoe_fast         := 14
OPENROAD_ROUTE = openroad -exit -no_init -threads $(ROUTE_THREADS_$(1)_$(NAME))
OPENROAD      = $(MEMORY_GATE) --gb $(MEMORY_STAGE) --name $(NAME)-$(notdir $@) -- $(OPENROAD_RUN)

# The placed layout picture is drawn without a display.
export QT_QPA_PLATFORM := offscreen

STAGE_TCL := flow/scripts/libraries.tcl flow/scripts/corners.tcl flow/scripts/read_constraints.tcl flow/scripts/constraint_faults.tcl \
             flow/scripts/check_supplies.tcl

# A stage is redone when the content of its inputs changes, not their
# dates: it depends on a list of its inputs' checksums, which is
# rewritten only when one of them differs. The databases that pass
# from stage to stage are compared by date, since a stage rewrites
# its database only when it runs.
define inputs
$(or $(3),$(BUILD))/inputs/$(1).sha256: FORCE
	@mkdir -p $$(dir $$@)
	@sha256sum $(2) | cmp -s - $$@ || sha256sum $(2) > $$@
endef

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: synth scan floorplan global-place place ci-flow early \
        check-floorplan check-floorplan-fault density-map test test-function test-early \
        test-checks test-eco1 ci-flow-base ci-flow-reduced early-base early-reduced early-eco1 scan-shift scan-shift-fault four-state four-state-fault reg-reset reg-reset-fault ci-flows \
        pin-compare pin-compare-fault pin-compare-eco1 pin-compare-eco1-fault \
        build-hashes build-hashes-record build-hashes-fault \
        build-hashes-eco1-synth build-hashes-eco1-fault

# --------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------

# The platform sets DONT_USE_CELLS itself, so DFFHQx4, which has no
# scan twin, is barred from the command line.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=flow/config.mk \
        NUM_CORES=$(NUM_CORES) \
        WORK_HOME=$(BASE)/synth \
        RESULTS_DIR=$(BASE)/synth \
        LOG_DIR=$(BASE)/synth/logs \
        REPORTS_DIR=$(BASE)/synth/reports \
        OBJECTS_DIR=$(BASE)/synth/objects \
        DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
        ABC_CLOCK_PERIOD_IN_PS=904.2

synth: $(BASE)/synth/1_synth.odb

$(eval $(call inputs,synth,$(RTL_FILES) flow/config.mk,$(BASE)))
$(BASE)/synth/1_synth.odb: $(BASE)/inputs/synth.sha256
	rm -rf $(BASE)/synth
	TMPDIR=/tmp $(ORFS) synth
	cp $(BASE)/synth/1_2_yosys.v $(BASE)/synth/1_synth.v
	$(OPENROAD) flow/scripts/unit_cells.tcl | tee $(BASE)/synth/unit_cells.log

# --------------------------------------------------------------
# Scan insertion
# --------------------------------------------------------------

scan: $(BASE)/scan/tfoe_scan.odb

$(eval $(call inputs,scan,flow/scripts/scan.tcl $(STAGE_TCL),$(BASE)))
$(BASE)/scan/tfoe_scan.odb: $(BASE)/synth/1_synth.odb $(BASE)/inputs/scan.sha256
	mkdir -p $(BASE)/scan
	$(OPENROAD) flow/scripts/scan.tcl 2>&1 | tee $(BASE)/scan/scan.log

# --------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------

floorplan: $(BUILD)/floorplan/tfoe_floorplan.odb

$(eval $(call inputs,floorplan,flow/scripts/floorplan.tcl $(STAGE_TCL)))
$(BUILD)/floorplan/tfoe_floorplan.odb: $(SCAN_DB) $(BUILD)/inputs/floorplan.sha256 \
                                       $(BUILD)/floorplan/side
	mkdir -p $(BUILD)/floorplan
	$(OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(BUILD)/floorplan/floorplan.log

# The die side is a make variable, so its value is kept in a file
# that changes only when W does.
$(BUILD)/floorplan/side: FORCE
	@mkdir -p $(dir $@)
	@echo $(W) | cmp -s - $@ || echo $(W) > $@

# --------------------------------------------------------------
# Placement
# --------------------------------------------------------------

global-place: $(BUILD)/place/tfoe_global.odb

$(eval $(call inputs,global_place,flow/scripts/global_place.tcl $(STAGE_TCL) $(FUNC_SDC)))
$(BUILD)/place/tfoe_global.odb: $(BUILD)/floorplan/tfoe_floorplan.odb $(BUILD)/inputs/global_place.sha256
	mkdir -p $(BUILD)/place
	$(OPENROAD) flow/scripts/global_place.tcl 2>&1 | tee $(BUILD)/place/global_place.log

place: $(BUILD)/place/tfoe_place.odb

$(eval $(call inputs,place,flow/scripts/place.tcl flow/scripts/layout_image.tcl $(STAGE_TCL) $(FUNC_SDC)))
$(BUILD)/place/tfoe_place.odb: $(BUILD)/place/tfoe_global.odb $(BUILD)/inputs/place.sha256
	$(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(BUILD)/place/place.log

# --------------------------------------------------------------
# Checks
# --------------------------------------------------------------

ci-flow: global-place
	CHECK_OUTLINE=$(OUTLINE) CHECK_DB=$(BUILD)/place/tfoe_global.odb $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan: place
	CHECK_OUTLINE=$(OUTLINE) CHECK_DB=$(BUILD)/place/tfoe_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# A copy of the placed database with a snapshot bank turned R180,
# est_valid on the north edge, rpt_valid on the notch's east edge and
# reg_irq 1 um in from the east edge must fail on each count.
check-floorplan-fault: place
	$(OPENROAD) flow/scripts/floorplan_fault.tcl
	! CHECK_OUTLINE=$(OUTLINE) CHECK_DB=build/flow/fault/$(OUTLINE)/tfoe_fault.odb $(OPENROAD) scripts/check_floorplan.tcl | tee build/flow/fault/$(OUTLINE)/check.log
	grep -q "is R180" build/flow/fault/$(OUTLINE)/check.log
	grep -q "est_valid at .* is off the west span" build/flow/fault/$(OUTLINE)/check.log
	grep -q "rpt_valid at .* is on the notch's east edge" build/flow/fault/$(OUTLINE)/check.log
	grep -q "reg_irq at .* is off the east span" build/flow/fault/$(OUTLINE)/check.log
	test $(OUTLINE) = base || grep -q "reg_irq at x = .* is not on the east edge" build/flow/fault/$(OUTLINE)/check.log

# Placement density in 10 um bins and in the north band
density-map: place
	$(OPENROAD) scripts/density_map.tcl

early: place
	signoff run signoff/$(NAME).toml --early $(BUILD)/place/tfoe_place.odb --out build/signoff/early-$(NAME)

# --------------------------------------------------------------
# Own checks
# --------------------------------------------------------------

scan-shift: scan
	python3 scripts/scan_shift.py

# Chain 7 loses one flop in the broken copy and must fail alone.
scan-shift-fault: scan
	mkdir -p build/checks/scan/fault
	! python3 scripts/scan_shift.py --fault | tee build/checks/scan/fault/check.log
	grep -q "^chain  7 .* FAIL" build/checks/scan/fault/check.log
	test $$(grep -c " PASS$$" build/checks/scan/fault/check.log) -eq 15

four-state: $(RTL_FILES) tb/four_state_tb.sv
	scripts/four_state.sh

four-state-fault: $(RTL_FILES) tb/four_state_tb.sv
	mkdir -p build/checks/four_state/fault
	! scripts/four_state.sh --fault | tee build/checks/four_state/fault/check.log
	grep -q "rpt_valid=x" build/checks/four_state/fault/check.log

reg-reset: $(RTL_FILES) tb/reg_reset_tb.sv
	scripts/reg_reset.sh

# The broken copy has no gate on reg_ack and must fail in the cases
# where reg_rst_n falls while reg_ack is high, and in those alone.
reg-reset-fault: $(RTL_FILES) tb/reg_reset_tb.sv
	mkdir -p build/checks/reg_reset/fault
	! scripts/reg_reset.sh --fault | tee build/checks/reg_reset/fault/check.log
	grep -q "^case a[0-9]* .* FAIL$$" build/checks/reg_reset/fault/check.log
	! grep -q "^case [bd][0-9]* .* FAIL$$" build/checks/reg_reset/fault/check.log

# --------------------------------------------------------------
# Pin comparison of the outlines
# --------------------------------------------------------------

# The committed lists by default; make signoff gives the built ones.
PINS_BASE    ?= views/tfoe.pins
PINS_REDUCED ?= views/tfoe_reduced.pins

pin-compare:
	python3 scripts/pin_compare.py $(PINS_BASE) $(PINS_REDUCED)

# The reduced list with reg_addr[3] and reg_addr[4] swapped must fail
# on their y and their order, and pass every other check.
pin-compare-fault:
	mkdir -p build/checks/pins/fault
	! python3 scripts/pin_compare.py views/tfoe.pins tests/cases/pins_east_swap.pins | tee build/checks/pins/fault/check.log
	grep -q "^FAIL  east order: 2 fault" build/checks/pins/fault/check.log
	grep -q "^FAIL  east pins: 2 fault" build/checks/pins/fault/check.log
	test $$(grep -c "^PASS " build/checks/pins/fault/check.log) -eq 4

# ECO 1 keeps every pin of the reduced outline. The committed lists by
# default; make signoff gives the built ones.
PINS_ECO1 ?= views/tfoe_reduced_eco1.pins

pin-compare-eco1:
	python3 scripts/pin_compare.py --same $(PINS_REDUCED) $(PINS_ECO1)

# The list with reg_addr[3] and reg_addr[4] swapped must fail on pins
# and pass on the outline.
pin-compare-eco1-fault:
	mkdir -p build/checks/pins/fault_eco1
	! python3 scripts/pin_compare.py --same views/tfoe_reduced.pins tests/cases/pins_east_swap.pins | tee build/checks/pins/fault_eco1/check.log
	grep -q "^FAIL  pins: 2 fault" build/checks/pins/fault_eco1/check.log
	grep -q "^PASS  outline" build/checks/pins/fault_eco1/check.log

# --------------------------------------------------------------
# Build hashes
# --------------------------------------------------------------

# A rebuild of the same commit must give the netlists and databases of
# the run that HASH_LIST records, byte for byte. A run without such a
# list writes one for its record.
HASH_LIST   ?= runs/refine-4.sha256
HASH_RECORD := build/hashes/levels.sha256

build-hashes:
	python3 scripts/build_hashes.py --check $(HASH_LIST)

build-hashes-record:
	mkdir -p $(dir $(HASH_RECORD))
	python3 scripts/build_hashes.py > $(HASH_RECORD).part
	mv $(HASH_RECORD).part $(HASH_RECORD)

# ECO 1's synthesis alone, which CI builds: its netlists must not
# depend on where the checkout or its build folder lie.
ECO1_SYNTH_FILES := $(addprefix tfoe_reduced_eco1/synth/,1_synth.v 1_synth.odb flat.v)

build-hashes-eco1-synth:
	python3 scripts/build_hashes.py --files $(ECO1_SYNTH_FILES) --check $(HASH_LIST)

# ECO 1's netlist with its src paths through a build link elsewhere, as
# before they were written under build/, must fail on that file alone.
HASH_FAULT_ECO1 := build/checks/hashes/fault_eco1

build-hashes-eco1-fault:
	rm -rf $(HASH_FAULT_ECO1)
	mkdir -p $(HASH_FAULT_ECO1)/root/tfoe_reduced_eco1/synth
	cp build/tfoe_reduced_eco1/synth/1_synth.odb $(HASH_FAULT_ECO1)/root/tfoe_reduced_eco1/synth/
	sed 's|"build/tfoe_reduced_eco1/|"../../var/cache/elsewhere/build/tfoe_reduced_eco1/|g' \
	  build/tfoe_reduced_eco1/synth/1_synth.v > $(HASH_FAULT_ECO1)/root/tfoe_reduced_eco1/synth/1_synth.v
	! python3 scripts/build_hashes.py --root $(HASH_FAULT_ECO1)/root \
	  --files tfoe_reduced_eco1/synth/1_synth.v tfoe_reduced_eco1/synth/1_synth.odb \
	  --check $(HASH_LIST) | tee $(HASH_FAULT_ECO1)/check.log
	grep -q "^FAIL  tfoe_reduced_eco1/synth/1_synth.v: differs" $(HASH_FAULT_ECO1)/check.log
	grep -q "^PASS  tfoe_reduced_eco1/synth/1_synth.odb" $(HASH_FAULT_ECO1)/check.log

# Two files listed, one of them then changed: the check must fail on
# that one and pass the other.
HASH_FAULT := build/checks/hashes/fault

build-hashes-fault:
	rm -rf $(HASH_FAULT)
	mkdir -p $(HASH_FAULT)/root
	cp views/tfoe.pins views/tfoe_reduced.pins $(HASH_FAULT)/root/
	python3 scripts/build_hashes.py --root $(HASH_FAULT)/root --files tfoe.pins tfoe_reduced.pins > $(HASH_FAULT)/list
	echo "# changed" >> $(HASH_FAULT)/root/tfoe_reduced.pins
	! python3 scripts/build_hashes.py --root $(HASH_FAULT)/root --files tfoe.pins tfoe_reduced.pins \
	  --check $(HASH_FAULT)/list | tee $(HASH_FAULT)/check.log
	grep -q "^FAIL  tfoe_reduced.pins: differs" $(HASH_FAULT)/check.log
	grep -q "^PASS  tfoe.pins" $(HASH_FAULT)/check.log

# --------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------

# The function checks, those of ECO 1 and of the speed grade on their
# patched RTL, and the flow run side by side: 6 threads for the
# simulations of the release 1.0 RTL, 4 for each patched RTL, 8 for
# each outline's flow, which run side by side too. The early checks
# then run beside the own checks.
test:
	$(MAKE) -j4 test-function ci-flows test-eco1 test-fast
	$(MAKE) -j4 test-early test-checks

ci-flows: scan
	$(MAKE) -j2 ci-flow-base ci-flow-reduced

ci-flow-base:
	$(MAKE) OUTLINE=base ci-flow

ci-flow-reduced:
	$(MAKE) OUTLINE=reduced ci-flow

test-function:
	python3 -m pytest -q tests
	signoff run signoff/tfoe.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-function

test-eco1: eco1-source
	signoff run signoff/tfoe_reduced_eco1.toml --only lock,design,bench -j 4 --out build/signoff/ci-eco1
	$(MAKE) NUM_CORES=4 eco1-synth

# Every level's constraints at its earliest database: the two outlines
# at global placement, ECO 1 on its patched synthesis.
test-early: early-base early-reduced early-eco1 early-fast

early-base:
	signoff run signoff/tfoe.toml --early build/tfoe/place/tfoe_global.odb --out build/signoff/ci-early

early-reduced:
	signoff run signoff/tfoe_reduced.toml --early build/tfoe_reduced/place/tfoe_global.odb --out build/signoff/ci-early-reduced

early-eco1:
	signoff run signoff/tfoe_reduced_eco1.toml --early $(ECO1_SYNTH)/1_synth.v --out build/signoff/ci-early-eco1

test-checks: ci-flow
	$(MAKE) four-state four-state-fault reg-reset reg-reset-fault scan-shift scan-shift-fault check-floorplan-fault pin-compare pin-compare-fault
	$(MAKE) OUTLINE=reduced check-floorplan-fault
	$(MAKE) reg-reset-eco1 reg-reset-eco1-fault four-state-eco1 pin-compare-eco1 pin-compare-eco1-fault build-hashes-fault \
	  build-hashes-eco1-synth build-hashes-eco1-fault
	$(MAKE) four-state-fast reg-reset-fast chain-compare-fast chain-compare-fast-fault

-include flow/stages.mk
-include flow/views.mk
-include flow/eco1.mk
-include flow/fast.mk

FORCE:
