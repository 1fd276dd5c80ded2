#!/usr/bin/env bash
# ==============================================================
# reg_reset.sh : register-port reset simulation at the ports
# ==============================================================

set -u -o pipefail
caller=$(pwd)
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 [--fault] [--rtl DIR] [--bench FILE] [--models DIR] [--netlist FILE] [--work DIR]"
  exit 2
}

absolute() {
  case "$1" in
    /*) echo "$1" ;;
    *)  echo "$caller/$1" ;;
  esac
}

work=build/checks/reg_reset
bench=tb/reg_reset_tb.sv
model_dir=tb/models
rtl=rtl
netlist=
mode=normal
while (($# > 0)); do
  case "$1" in
    --fault)   mode=fault ;;
    --rtl)     (($# > 1)) || usage; rtl=$(absolute "$2"); shift ;;
    --bench)   (($# > 1)) || usage; bench=$(absolute "$2"); shift ;;
    --models)  (($# > 1)) || usage; model_dir=$(absolute "$2"); shift ;;
    --netlist) (($# > 1)) || usage; netlist=$(absolute "$2"); shift ;;
    --work)    (($# > 1)) || usage; work=$(absolute "$2"); shift ;;
    *)         usage ;;
  esac
  shift
done
[[ $mode == fault && -n $netlist ]] && usage
[[ $mode == fault ]] && work=$work/fault
mkdir -p "$work" || { echo "ERROR: cannot create $work"; echo "REG RESET FAIL"; exit 2; }

give_up() {
  echo "ERROR: $1"
  echo "REG RESET FAIL"
  exit 2
}

# --------------------------------------------------------------
# Sources
# --------------------------------------------------------------

[[ -f $bench ]] || give_up "the testbench $bench is missing"
models=("$model_dir"/*.sv)
[[ -f ${models[0]} ]] || give_up "$model_dir holds no cell or SRAM models"

if [[ -z $netlist ]]; then
  listed=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") ||
    give_up "cannot read the file list of design.json"
  [[ -n $listed ]] || give_up "design.json lists no RTL files"
  files=()
  for file in $listed; do
    [[ $file == rtl/* ]] || give_up "design.json lists $file outside rtl/"
    files+=("$rtl/${file#rtl/}")
    [[ -f ${files[-1]} ]] || give_up "${files[-1]} is missing"
  done
fi

# The broken copy drives reg_ack straight from its register, which
# must leave it high for up to two cycles after reg_rst_n falls.
if [[ $mode == fault ]]; then
  original=$rtl/tfoe.sv
  broken=$work/tfoe.sv
  sed 's/^\( *assign reg_ack *= *reg_ack_q\) *& *reg_rst_sync_n;/\1;/' "$original" > "$broken" ||
    give_up "cannot write $broken"
  if cmp -s "$original" "$broken" || ! grep -Eq "^ *assign reg_ack *= *reg_ack_q;" "$broken"; then
    give_up "the reg_ack gate was not found in $original"
  fi
  echo "fault: reg_ack of tfoe is not gated by reg_rst_sync_n"
  files=("${files[@]/#$original/$broken}")
fi

# --------------------------------------------------------------
# Gate-level netlist and cell models
# --------------------------------------------------------------

if [[ -n $netlist ]]; then
  [[ -f $netlist ]] || give_up "the netlist $netlist is missing"
  grep -Eq "^ *module +tfoe *\(" "$netlist" || give_up "$netlist holds no module tfoe"

  liberty_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
  script=
  for vt in LVT SLVT; do
    for library in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                   OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                   SEQ_${vt}_SS_nldm_220123.lib; do
      path=$liberty_dir/asap7sc7p5t_$library
      [[ -f $path ]] || give_up "Liberty file $path is missing"
      script+="read_liberty -ignore_miss_func $path; "
    done
  done

  # The clock gate has no Liberty function, so Yosys leaves it out
  # and the model in tb/models stands in.
  cells=$work/asap7_cells.v
  yosys -q -p "$script write_verilog -noattr $cells" > "$work/yosys.log" 2>&1 ||
    give_up "yosys could not write the cell models, see $work/yosys.log"

  # The reset synchronizers and the request hold flop need the
  # asynchronous clear of this cell, so a model without it is refused.
  for flop in DFFASRHQNx1_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_SL; do
    awk "/^module $flop\\(/,/^endmodule/" "$cells" | grep -Eq "always @\(posedge CLK, posedge" ||
      give_up "the model of $flop in $cells has no asynchronous clear"
  done
  files=("$netlist" "$cells")
fi

# --------------------------------------------------------------
# Compile and run
# --------------------------------------------------------------

# Icarus warns about every constant select in an always_comb block and
# every unique case, so its log is kept and only its status is used.
iverilog -g2012 -o "$work/reg_reset.vvp" -s reg_reset_tb "$bench" "${files[@]}" "${models[@]}" \
  > "$work/iverilog.log" 2>&1 || give_up "iverilog failed, see $work/iverilog.log"

# The gate-level netlist's run took over 300 s on a 15-core machine
# beside a sign-off run of 12 jobs (run refine-3), so it has 1,200 s; a
# run that reaches the limit fails.
timeout 1200 vvp -n "$work/reg_reset.vvp" > "$work/vvp.log" 2>&1 || give_up "vvp failed or timed out, see $work/vvp.log"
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
