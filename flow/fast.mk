# ==============================================================
# fast.mk : speed grade tfoe_fast at 1228.8 MHz
# ==============================================================

# The grade takes release 1.0's RTL with ECO 1's patch and its own,
# applied in that order to a copy, so that the released sources stay
# as they are. Its synthesis and scan stages write into its own folder,
# and the shared stages take it from the floorplan on with GRADE=fast.
GRADE_BUILD   ?= build/tfoe_fast
GRADE_PATCHES ?= eco/tfoe_eco1.patch eco/tfoe_fast.patch
GRADE_SOURCE  := $(GRADE_BUILD)/source
GRADE_SYNTH   := $(GRADE_BUILD)/synth
GRADE_PERIOD  := 813.8
GRADE_MAKE    := $(MAKE) --no-print-directory GRADE=fast OUTLINE=reduced GRADE_BUILD=$(GRADE_BUILD) \
                 GRADE_PATCHES="$(GRADE_PATCHES)"

.PHONY: fast-source fast-synth fast-scan fast-place fast-trial

# --------------------------------------------------------------
# Patched sources
# --------------------------------------------------------------

fast-source: $(GRADE_SOURCE)/design.json

# A file that the grade's patch adds to rtl/ goes into the file list
# ahead of the top module.
$(eval $(call inputs,fast_source,$(GRADE_PATCHES) design.json $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv),$(GRADE_BUILD)))
$(GRADE_SOURCE)/design.json: $(GRADE_BUILD)/inputs/fast_source.sha256
	rm -rf $(GRADE_SOURCE)
	mkdir -p $(GRADE_SOURCE)
	cp -r rtl tb $(GRADE_SOURCE)/
	for patch in $(GRADE_PATCHES); do \
	  patch -d $(GRADE_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 -c "import json, os; \
	  design = json.load(open('design.json')); \
	  added = sorted('rtl/' + name for name in os.listdir('$(GRADE_SOURCE)/rtl') if 'rtl/' + name not in design['files']); \
	  files = design['files'][:-1] + added + design['files'][-1:]; \
	  design['files'] = ['$(GRADE_SOURCE)/' + name for name in files]; \
	  design['bench']['files'] = ['$(GRADE_SOURCE)/' + name for name in design['bench']['files']]; \
	  design['clocks'][0].update(period_ns=$(GRADE_PERIOD) / 1000, target_ns=$(GRADE_PERIOD) / 1000); \
	  json.dump(design, open('$@', 'w'), indent=2)"

# --------------------------------------------------------------
# Synthesis and scan
# --------------------------------------------------------------

fast-synth: $(GRADE_SYNTH)/1_synth.odb

GRADE_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=flow/config.mk \
              NUM_CORES=$(NUM_CORES) \
              WORK_HOME=$(GRADE_SYNTH) \
              RESULTS_DIR=$(GRADE_SYNTH) \
              LOG_DIR=$(GRADE_SYNTH)/logs \
              REPORTS_DIR=$(GRADE_SYNTH)/reports \
              OBJECTS_DIR=$(GRADE_SYNTH)/objects \
              DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
              ABC_CLOCK_PERIOD_IN_PS=$(GRADE_PERIOD)

$(eval $(call inputs,fast_synth,flow/config.mk flow/scripts/unit_cells.tcl,$(GRADE_BUILD)))
$(GRADE_SYNTH)/1_synth.odb: $(GRADE_SOURCE)/design.json $(GRADE_BUILD)/inputs/fast_synth.sha256
	rm -rf $(GRADE_SYNTH)
	TMPDIR=/tmp $(GRADE_ORFS) \
	  VERILOG_FILES="$$(python3 -c "import json; print(' '.join(json.load(open('$(GRADE_SOURCE)/design.json'))['files']))")" synth
	cp $(GRADE_SYNTH)/1_2_yosys.v $(GRADE_SYNTH)/1_synth.v
	$(SRC_PATHS) $(GRADE_SYNTH)/1_synth.v
	SYNTH_DB=$@ $(OPENROAD) flow/scripts/unit_cells.tcl | tee $(GRADE_SYNTH)/unit_cells.log

fast-scan: $(GRADE_BUILD)/scan/tfoe_scan.odb

# ECO 1's request hold register has an asynchronous clear and no scan
# twin, so it keeps its place in the reg_clk chain behind a scan mux.
GRADE_SCAN_MUX := u_reg_port/held_request*

$(eval $(call inputs,fast_scan,flow/scripts/scan.tcl $(STAGE_TCL),$(GRADE_BUILD)))
$(GRADE_BUILD)/scan/tfoe_scan.odb: $(GRADE_SYNTH)/1_synth.odb $(GRADE_BUILD)/inputs/fast_scan.sha256
	mkdir -p $(GRADE_BUILD)/scan
	SCAN_SOURCE=$(GRADE_SYNTH)/1_synth.odb SCAN_DIR=$(GRADE_BUILD)/scan SCAN_MUX_FLOPS='$(GRADE_SCAN_MUX)' \
	  $(OPENROAD) flow/scripts/scan.tcl 2>&1 | tee $(GRADE_BUILD)/scan/scan.log

# --------------------------------------------------------------
# Trial and placement
# --------------------------------------------------------------

fast-place: $(GRADE_BUILD)/scan/tfoe_scan.odb
	$(GRADE_MAKE) place

# The trial places the tapeout RTL, release 1.0's with ECO 1's patch
# alone, at the grade's period on the reduced outline.
fast-trial:
	$(MAKE) --no-print-directory GRADE_BUILD=build/tfoe_fast_trial GRADE_PATCHES=eco/tfoe_eco1.patch fast-place fast-placed-report

# Placed timing by unit, port and SRAM group, and the utilization that
# the placed cells would reach with the growth of release 1.1's tapeout
# level from its placement to its final database.
# Release 1.1's tapeout level: 10,595.5 um2 of cells and taps placed,
# and 53.33% of the 36,763 um2 core at its final database with 8,618.4
# um2 of macros, so 392 um2 of growth.
RELEASE_GROWTH_UM2 := 392

.PHONY: fast-placed-report
fast-placed-report: fast-place
	SDC_PREFIX=constraints/tfoe_fast.sdc PLACED_SDC=constraints/tfoe_fast_placed.sdc \
	CHECK_DB=$(GRADE_BUILD)/place/tfoe_place.odb CHECK_REPORT=$(GRADE_BUILD)/place/placed.rpt \
	CHECK_GROWTH=$(RELEASE_GROWTH_UM2) $(OPENROAD) scripts/placed_report.tcl

# --------------------------------------------------------------
# Level build and sign-off
# --------------------------------------------------------------

.PHONY: build-fast signoff-fast signoff-grade fast-checks scan-shift-fast scan-shift-fast-fault \
        chain-compare-fast chain-compare-fast-fault four-state-fast reg-reset-fast reg-reset-fast-netlist \
        pin-compare-fast early-fast

# The port registers are held to 5% of the period of the mean arrival
# from the clock tree on, so the spread is checked on the tree's own
# database before routing.
build-fast: fast-scan
	rm -f $(LEVELS_BUILT)/tfoe_fast
	$(GRADE_MAKE) cts
	SDC_PREFIX=constraints/tfoe_fast.sdc PORT_SPREAD_LIMIT=40.7 CHECK_DB=$(GRADE_BUILD)/cts/tfoe_cts.odb \
	  $(OPENROAD) scripts/clock_report.tcl | tee $(GRADE_BUILD)/cts/clock_report.log
	$(GRADE_MAKE) finish views
	mkdir -p $(LEVELS_BUILT) && touch $(LEVELS_BUILT)/tfoe_fast

signoff-fast:
	test -f $(LEVELS_BUILT)/tfoe_fast || { echo "ERROR: tfoe_fast was not built"; exit 1; }
	$(GRADE_MAKE) signoff-outline

# The grade and what its [frozen] table starts from: the base outline's
# synthesis and scan, the reduced outline and ECO 1 to their final
# databases. ECO 1's views and sign-off are not rebuilt here.
signoff-grade:
	status=0; \
	$(MAKE) --no-print-directory -k -j3 scan eco1-synth fast-scan || status=1; \
	$(MAKE) --no-print-directory scan fast-scan || exit 1; \
	$(MAKE) --no-print-directory -k -j3 build-reduced-final build-fast || status=1; \
	$(MAKE) --no-print-directory OUTLINE=reduced ECO=eco1 finish || status=1; \
	$(MAKE) --no-print-directory -k signoff-fast || status=1; \
	$(MAKE) --no-print-directory -k fast-checks || status=1; \
	exit $$status

# --------------------------------------------------------------
# Own checks of the grade
# --------------------------------------------------------------

GRADE_MODELS     := $(GRADE_SOURCE)/tb/models/ICGx5_ASAP7_75t_L.sv
GRADE_SCAN_SHIFT := python3 scripts/scan_shift.py --netlist $(GRADE_BUILD)/final/final.v \
                    --chains $(GRADE_BUILD)/scan/tfoe_chains.txt --models $(GRADE_MODELS)

scan-shift-fast: fast-source
	$(GRADE_SCAN_SHIFT) --work build/checks/scan_fast

# Chain 7 loses one flop in the broken copy and must fail alone.
scan-shift-fast-fault: fast-source
	mkdir -p build/checks/scan_fast/fault
	! $(GRADE_SCAN_SHIFT) --work build/checks/scan_fast --fault | tee build/checks/scan_fast/fault/check.log
	grep -q "^chain  7 .* FAIL" build/checks/scan_fast/fault/check.log
	test $$(grep -c " PASS$$" build/checks/scan_fast/fault/check.log) -eq 15

# The reg_clk chain keeps release 1.1's length and order, ECO 1's
# request hold register included.
chain-compare-fast: fast-scan
	python3 scripts/chain_compare.py $(BASE)/scan/tfoe_chains.txt $(GRADE_BUILD)/scan/tfoe_chains.txt --chain 15

# The grade's list with the first two flops of chain 15 swapped must
# fail on order alone.
CHAIN_FAULT := build/checks/chains/fault

chain-compare-fast-fault: fast-scan
	mkdir -p $(CHAIN_FAULT)
	awk '/^chain /{chain = $$2; line = 0; print; next} chain == 15 && ++line <= 2 {held[line] = $$0; if (line == 2) {print held[2]; print held[1]}; next} {print}' \
	  $(GRADE_BUILD)/scan/tfoe_chains.txt > $(CHAIN_FAULT)/tfoe_chains.txt
	! python3 scripts/chain_compare.py $(BASE)/scan/tfoe_chains.txt $(CHAIN_FAULT)/tfoe_chains.txt --chain 15 | tee $(CHAIN_FAULT)/check.log
	grep -q "^FAIL  order: 2 positions differ" $(CHAIN_FAULT)/check.log
	grep -q "^PASS  length" $(CHAIN_FAULT)/check.log

four-state-fast: fast-source
	scripts/four_state.sh --design $(GRADE_SOURCE)/design.json --work build/checks/four_state_fast

# The tapeout level's committed list, which its sign-off holds equal to
# its built one, against the grade's.
PINS_FAST ?= views/tfoe_fast.pins

pin-compare-fast:
	python3 scripts/pin_compare.py --same views/tfoe_reduced_eco1.pins $(PINS_FAST)

# ECO 1's register-port reset bench, in the grade's copy as ECO 1's patch
# leaves it, on the grade's RTL and netlist.
GRADE_REG_RESET := scripts/reg_reset.sh --bench $(GRADE_SOURCE)/tb/reg_reset_tb.sv --models $(GRADE_SOURCE)/tb/models

reg-reset-fast: fast-source
	$(GRADE_REG_RESET) --rtl $(GRADE_SOURCE)/rtl --work build/checks/reg_reset_fast

reg-reset-fast-netlist: fast-source
	$(GRADE_REG_RESET) --netlist $(GRADE_BUILD)/final/final.v --work build/checks/reg_reset_fast_netlist

fast-checks:
	status=0; \
	for check in scan-shift-fast scan-shift-fast-fault chain-compare-fast chain-compare-fast-fault four-state-fast \
	             reg-reset-fast reg-reset-fast-netlist; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory pin-compare-fast PINS_FAST=$(GRADE_BUILD)/views/tfoe_fast.pins || status=1; \
	exit $$status

# --------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------

# The grade's function checks on its patched RTL, then its synthesis and
# scan stage, on which the early check and the chain comparison run.
.PHONY: test-fast
test-fast: fast-source
	signoff run signoff/tfoe_fast.toml --only lock,design,bench -j 4 --out build/signoff/ci-fast
	$(MAKE) --no-print-directory NUM_CORES=4 fast-scan

early-fast: fast-synth
	signoff run signoff/tfoe_fast.toml --early $(GRADE_SYNTH)/1_synth.v --out build/signoff/ci-early-fast
