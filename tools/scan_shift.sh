#!/bin/sh
set -eu
run_dir="$1"
netlist="$2"
report="$3"
shift 3
poppy="${POPPY:-poppy}"
python="${PYTHON:-python3}"
threads="${SCAN_THREADS:-3}"
seed="${SCAN_SEED:-1}"

rm -rf "$run_dir"
mkdir -p "$run_dir"
"$python" tb/scan/cell_models.py "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$run_dir/cells.v" "$netlist"
"$python" tb/scan/chain_taps.py "$report" "$run_dir/chain_taps.svh"
"$python" tb/scan/macro_taps.py "$netlist" "$run_dir/macro_taps.svh"
"$python" tb/scan/tx_gate_taps.py "$netlist" "$run_dir/tx_gate_taps.svh"

# Zero-delay run: the cell models' timing blocks are left out.
status=0
"$poppy" sim tb/scan/scan_shift_tb.sv "$netlist" -v "$run_dir/cells.v" \
  tb/models/fakeram7_64x256.sv tb/models/fakeregfile_64x64.sv +incdir+"$run_dir" +incdir+tb/scan \
  --top scan_shift_tb -nospecify --threads "$threads" --build-threads "$threads" \
  --seed "$seed" +seed="$seed" "$@" > "$run_dir/shift.log" 2>&1 || status=$?

if grep -q "^SCAN SHIFT" "$run_dir/shift.log"; then
  sed -n '/^seed /,$p' "$run_dir/shift.log"
else
  tail -20 "$run_dir/shift.log"
fi
if [ "$status" -ne 0 ] || ! grep -qx "SCAN SHIFT PASS" "$run_dir/shift.log"; then
  echo "scan shift failed (simulator exit $status), log in $run_dir/shift.log"
  exit 1
fi
