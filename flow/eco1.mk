# ==============================================================
# eco1.mk : functional ECO 1 on the reduced outline
# ==============================================================

# The release 1.0 sources stay as they are. The patch is applied to a
# copy of rtl/ and tb/, whose synthesis gives the cone that the ECO
# stage copies into the reduced outline's final database.
ECO1_BUILD  := build/tfoe_reduced_eco1
ECO1_SOURCE := $(ECO1_BUILD)/source
ECO1_SYNTH  := $(ECO1_BUILD)/synth
ECO1_START  := build/tfoe_reduced/final

.PHONY: eco1-source eco1-synth eco1-early reg-reset-eco1 reg-reset-eco1-fault reg-reset-eco1-netlist \
        four-state-eco1 scan-shift-eco1 scan-shift-eco1-fault scan-shift-eco1-clear-fault eco1-checks

# --------------------------------------------------------------
# Patched sources
# --------------------------------------------------------------

eco1-source: $(ECO1_SOURCE)/design.json

# The copy's design.json names the patched files, so that sign-off of
# the ECO level reads them.
$(eval $(call inputs,eco1_source,eco/tfoe_eco1.patch design.json $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv),$(ECO1_BUILD)))
$(ECO1_SOURCE)/design.json: $(ECO1_BUILD)/inputs/eco1_source.sha256
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r rtl tb $(ECO1_SOURCE)/
	patch -d $(ECO1_SOURCE) -p1 --no-backup-if-mismatch < eco/tfoe_eco1.patch
	python3 -c "import json, sys; \
	  design = json.load(open('design.json')); \
	  design['files'] = ['$(ECO1_SOURCE)/' + name for name in design['files']]; \
	  design['bench']['files'] = ['$(ECO1_SOURCE)/' + name for name in design['bench']['files']]; \
	  json.dump(design, open('$@', 'w'), indent=2)"

# --------------------------------------------------------------
# Synthesis of the patched RTL
# --------------------------------------------------------------

eco1-synth: $(ECO1_SYNTH)/flat.v

# Yosys writes each source path into the netlist's src attributes
# relative to the checkout after following the build link, so a copy
# under build/ would carry the link's target. The paths are written back
# under build/, so that the netlist does not depend on where the build
# folder lies.
SRC_PATHS = sed -i "s|\"$$(realpath --relative-to=. $$(readlink -f build))/|\"build/|g"

ECO1_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=flow/config.mk \
             NUM_CORES=$(NUM_CORES) \
             WORK_HOME=$(ECO1_SYNTH) \
             RESULTS_DIR=$(ECO1_SYNTH) \
             LOG_DIR=$(ECO1_SYNTH)/logs \
             REPORTS_DIR=$(ECO1_SYNTH)/reports \
             OBJECTS_DIR=$(ECO1_SYNTH)/objects \
             DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
             ABC_CLOCK_PERIOD_IN_PS=904.2

$(eval $(call inputs,eco1_synth,flow/config.mk,$(ECO1_BUILD)))
$(ECO1_SYNTH)/1_synth.odb: $(ECO1_SOURCE)/design.json $(ECO1_BUILD)/inputs/eco1_synth.sha256
	rm -rf $(ECO1_SYNTH)
	TMPDIR=/tmp $(ECO1_ORFS) \
	  VERILOG_FILES="$$(python3 -c "import json; print(' '.join(json.load(open('$(ECO1_SOURCE)/design.json'))['files']))")" synth
	cp $(ECO1_SYNTH)/1_2_yosys.v $(ECO1_SYNTH)/1_synth.v
	$(SRC_PATHS) $(ECO1_SYNTH)/1_synth.v

# The patch script reads both netlists flat, with the names that the
# flow's own linking gives.
$(ECO1_SYNTH)/flat.v: $(ECO1_SYNTH)/1_synth.odb flow/scripts/write_netlist.tcl
	NETLIST_DB=$< NETLIST=$@ $(OPENROAD) flow/scripts/write_netlist.tcl

# The early check of the ECO level runs on the patched synthesis.
eco1-early: $(ECO1_SYNTH)/flat.v
	signoff run signoff/tfoe_reduced_eco1.toml --early $(ECO1_SYNTH)/1_synth.v --out build/signoff/early-tfoe_reduced_eco1

# --------------------------------------------------------------
# Patch and ECO stage
# --------------------------------------------------------------

ECO1_LIBS := $(foreach vt,LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
               AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
               OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
               SEQ_$(vt)_SS_nldm_220123.lib)) \
             $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib

ifeq ($(ECO),eco1)

# The patch files are rewritten only when their content changes, and
# the ECO stage follows patch.tcl.
$(eval $(call inputs,eco1_patch,flow/scripts/eco_patch.py))
$(BUILD)/eco/patch.stamp: $(ECO1_SYNTH)/flat.v $(ECO1_START)/final.odb $(BUILD)/inputs/eco1_patch.sha256
	mkdir -p $(BUILD)/eco
	python3 flow/scripts/eco_patch.py --start $(ECO1_START)/final.v --patched $(ECO1_SYNTH)/flat.v \
	  --liberty $(ECO1_LIBS) --out $(BUILD)/eco | tee $(BUILD)/eco/patch.log
	touch $@

$(BUILD)/eco/patch.tcl: $(BUILD)/eco/patch.stamp ;

eco: $(BUILD)/eco/tfoe_eco.odb

$(eval $(call inputs,eco1,flow/scripts/eco1.tcl flow/scripts/hold_wires.tcl $(STAGE_TCL) $(FUNC_SDC)))
$(BUILD)/eco/tfoe_eco.odb: $(BUILD)/eco/patch.tcl $(ECO1_START)/final.odb $(BUILD)/inputs/eco1.sha256
	ECO_START=$(ECO1_START)/final.odb $(MEMORY_GATE) --gb $(MEMORY_ROUTE) --name eco-$(NAME) -- \
	  $(call OPENROAD_ROUTE,eco) flow/scripts/eco1.tcl 2>&1 | tee $(BUILD)/eco/eco1.log

endif

# --------------------------------------------------------------
# Own checks of ECO 1
# --------------------------------------------------------------

ECO1_REG_RESET := scripts/reg_reset.sh --bench $(ECO1_SOURCE)/tb/reg_reset_tb.sv --models $(ECO1_SOURCE)/tb/models

reg-reset-eco1: eco1-source
	$(ECO1_REG_RESET) --rtl $(ECO1_SOURCE)/rtl --work build/checks/reg_reset_eco1

# Release 1.0's RTL is the fault: it must fail the cases of the request
# first sampled at an edge after the window (prefix l) and no other.
reg-reset-eco1-fault: eco1-source
	mkdir -p build/checks/reg_reset_eco1_fault
	! $(ECO1_REG_RESET) --rtl rtl --work build/checks/reg_reset_eco1_fault | tee build/checks/reg_reset_eco1_fault/check.log
	grep -q "^case l[0-9]* .* FAIL$$" build/checks/reg_reset_eco1_fault/check.log
	! grep -q "^case [abdf][0-9]* .* FAIL$$" build/checks/reg_reset_eco1_fault/check.log

reg-reset-eco1-netlist: eco1-source
	$(ECO1_REG_RESET) --netlist $(ECO1_BUILD)/final/final.v --work build/checks/reg_reset_eco1_netlist

four-state-eco1: eco1-source
	scripts/four_state.sh --design $(ECO1_SOURCE)/design.json --work build/checks/four_state_eco1

# The replaced register keeps its name, so the scan stage's chain list
# serves the ECO netlist as well.
ECO1_SCAN_SHIFT := python3 scripts/scan_shift.py --netlist $(ECO1_BUILD)/final/final.v \
                   --chains $(BASE)/scan/tfoe_chains.txt --models $(ECO1_SOURCE)/tb/models/ICGx5_ASAP7_75t_L.sv

scan-shift-eco1: eco1-source
	$(ECO1_SCAN_SHIFT) --work build/checks/scan_eco1

# Chain 7 loses one flop in the broken copy and must fail alone.
scan-shift-eco1-fault: eco1-source
	mkdir -p build/checks/scan_eco1/fault
	! $(ECO1_SCAN_SHIFT) --work build/checks/scan_eco1 --fault | tee build/checks/scan_eco1/fault/check.log
	grep -q "^chain  7 .* FAIL" build/checks/scan_eco1/fault/check.log
	test $$(grep -c " PASS$$" build/checks/scan_eco1/fault/check.log) -eq 15

# The clear of the new flop on the NOR2 of the reset synchronizer, which
# gives stage2_n and not test_mode, holds it clear in shift: chain 15
# must fail alone (review finding E6).
ECO1_CLEAR_FAULT := build/checks/scan_eco1_clear

scan-shift-eco1-clear-fault: eco1-source
	mkdir -p $(ECO1_CLEAR_FAULT)
	perl -0pe 's/(\\u_reg_port\/held_request\$$_SDFF_PP0_\s+\([^;]*?\.RESETN\()reg_rst_sync_n\)/$${1}\\u_reg_rst_sync\/_2_ )/' \
	  $(ECO1_BUILD)/final/final.v > $(ECO1_CLEAR_FAULT)/tfoe_fault.v
	! cmp -s $(ECO1_BUILD)/final/final.v $(ECO1_CLEAR_FAULT)/tfoe_fault.v
	! python3 scripts/scan_shift.py --netlist $(ECO1_CLEAR_FAULT)/tfoe_fault.v --chains $(BASE)/scan/tfoe_chains.txt \
	  --models $(ECO1_SOURCE)/tb/models/ICGx5_ASAP7_75t_L.sv --work $(ECO1_CLEAR_FAULT) | tee $(ECO1_CLEAR_FAULT)/check.log
	grep -q "^chain 15 .* FAIL" $(ECO1_CLEAR_FAULT)/check.log
	test $$(grep -c " PASS$$" $(ECO1_CLEAR_FAULT)/check.log) -eq 15

eco1-checks:
	status=0; \
	for check in reg-reset-eco1 reg-reset-eco1-fault reg-reset-eco1-netlist four-state-eco1 \
	             scan-shift-eco1 scan-shift-eco1-fault scan-shift-eco1-clear-fault; do \
	  $(MAKE) --no-print-directory OUTLINE=reduced ECO=eco1 $$check || status=1; \
	done; \
	exit $$status
