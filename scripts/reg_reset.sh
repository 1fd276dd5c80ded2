#!/usr/bin/env bash
# ==============================================================
# reg_reset.sh : register-port reset simulation at the ports
# ==============================================================

set -u -o pipefail
cd "$(dirname "$0")/.."

work=build/checks/reg_reset
mode=normal
case "${1:-}" in
  "")      ;;
  --fault) mode=fault; work=$work/fault ;;
  *)       echo "usage: $0 [--fault]"; exit 2 ;;
esac
mkdir -p "$work"

give_up() {
  echo "ERROR: $1"
  echo "REG RESET FAIL"
  exit 2
}

# --------------------------------------------------------------
# Sources
# --------------------------------------------------------------

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") ||
  give_up "cannot read the file list of design.json"
[[ -n $files ]] || give_up "design.json lists no RTL files"

# The broken copy drives reg_ack straight from its register, which
# must leave it high for up to two cycles after reg_rst_n falls.
if [[ $mode == fault ]]; then
  original=rtl/tfoe.sv
  broken=$work/tfoe.sv
  sed 's/^\( *assign reg_ack *= *reg_ack_q\) *& *reg_rst_sync_n;/\1;/' $original > "$broken" ||
    give_up "cannot write $broken"
  if cmp -s $original "$broken" || ! grep -Eq "^ *assign reg_ack *= *reg_ack_q;" "$broken"; then
    give_up "the reg_ack gate was not found in $original"
  fi
  echo "fault: reg_ack of tfoe is not gated by reg_rst_sync_n"
  files=${files/$original/$broken}
fi

# --------------------------------------------------------------
# Compile and run
# --------------------------------------------------------------

# Icarus warns about every constant select in an always_comb block and
# every unique case, so its log is kept and only its status is used.
iverilog -g2012 -o "$work/reg_reset.vvp" -s reg_reset_tb tb/reg_reset_tb.sv $files tb/models/*.sv \
  > "$work/iverilog.log" 2>&1 || give_up "iverilog failed, see $work/iverilog.log"

timeout 300 vvp -n "$work/reg_reset.vvp" > "$work/vvp.log" 2>&1 || give_up "vvp failed, see $work/vvp.log"
grep -E "^(REG RESET|reg-reset run|case )" "$work/vvp.log"

# --------------------------------------------------------------
# Verdict
# --------------------------------------------------------------

verdict=$(grep -E "^REG RESET PASS$|^REG RESET FAIL [0-9]+ failures$" "$work/vvp.log" | tail -n 1)
case "$verdict" in
  "REG RESET PASS") exit 0 ;;
  "REG RESET FAIL"*) echo "REG RESET FAIL"; exit 1 ;;
  *) give_up "the simulation gave no verdict, see $work/vvp.log" ;;
esac
