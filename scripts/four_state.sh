#!/usr/bin/env bash
# ==============================================================
# four_state.sh : four-state reset simulation of the RTL
# ==============================================================

set -u -o pipefail
cd "$(dirname "$0")/.."

work=build/checks/four_state
mode=normal
design=design.json
usage() {
  echo "usage: $0 [--fault] [--design FILE] [--work DIR]"
  exit 2
}
while (($#)); do
  case "$1" in
    --fault)  mode=fault ;;
    --design) (($# > 1)) || usage; design=$2; shift ;;
    --work)   (($# > 1)) || usage; work=$2; shift ;;
    *)        usage ;;
  esac
  shift
done
[[ $mode == fault ]] && work=$work/fault
mkdir -p "$work"

give_up() {
  echo "ERROR: $1"
  echo "FOUR STATE FAIL"
  exit 2
}

# --------------------------------------------------------------
# Sources
# --------------------------------------------------------------

files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design") ||
  give_up "cannot read the file list of $design"
[[ -n $files ]] || give_up "$design lists no RTL files"

# The broken copy drops the reset of the report FIFO's valid flags,
# which must leave rpt_valid unknown once the core reset is released.
if [[ $mode == fault ]]; then
  original=rtl/tfoe_report_quantizer.sv
  broken=$work/tfoe_report_quantizer.sv
  perl -0pe 's/if \(reset\) begin\s*slot_valid\[i\] <= 1.b0;\s*end else begin/begin/' $original > "$broken" ||
    give_up "cannot write $broken"
  if cmp -s $original "$broken" || grep -q "slot_valid\[i\] <= 1'b0" "$broken"; then
    give_up "the reset of slot_valid was not found in $original"
  fi
  echo "fault: slot_valid of tfoe_report_quantizer has no reset"
  files=${files/$original/$broken}
fi

# --------------------------------------------------------------
# Compile and run
# --------------------------------------------------------------

# Icarus warns about every constant select in an always_comb block and
# every unique case, so its log is kept and only its status is used.
iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb tb/four_state_tb.sv $files tb/models/*.sv \
  > "$work/iverilog.log" 2>&1 || give_up "iverilog failed, see $work/iverilog.log"

vvp -n "$work/four_state.vvp" > "$work/vvp.log" 2>&1 || give_up "vvp failed, see $work/vvp.log"
grep -E "^(FOUR STATE|four-state run|fault)" "$work/vvp.log"

# --------------------------------------------------------------
# Verdict
# --------------------------------------------------------------

verdict=$(grep -E "^FOUR STATE (PASS|FAIL)$|^FOUR STATE FAIL [0-9]+ failures$" "$work/vvp.log" | tail -n 1)
case "$verdict" in
  "FOUR STATE PASS") exit 0 ;;
  "FOUR STATE FAIL"*) echo "FOUR STATE FAIL"; exit 1 ;;
  *) give_up "the simulation gave no verdict, see $work/vvp.log" ;;
esac
