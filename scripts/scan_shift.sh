#!/usr/bin/env bash
# Scan shift simulation of the chip's netlist with the lane's (Icarus)
set -euo pipefail
cd "$(dirname "$0")/.."

stage=${CHECK_STAGE:-6_final}
out=${OUT:-build/checks/scan_shift}
chains=${CHAINS:-build/checks/scan_balance/ingoda_chip.chains}
chip_netlist=${CHIP_NETLIST:-build/ingoda_chip/results/ihp-sg13g2/ingoda_chip/base/$stage.v}
lane_netlist=${LANE_NETLIST:-build/ingoda_lane/results/ihp-sg13g2/ingoda_lane/base/$stage.v}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

mkdir -p "$out"

# A stage that the flow keeps only as a database is written out as Verilog
from_database() {
  local netlist=$1 name=$2
  if [[ ! -f $netlist && -f ${netlist%.v}.odb ]]; then
    echo "read_db ${netlist%.v}.odb; write_verilog $out/$name.v" > "$out/write_$name.tcl"
    openroad -no_init -no_splash -exit "$out/write_$name.tcl" > "$out/write_$name.log" 2>&1
    netlist=$out/$name.v
  fi
  echo "$netlist"
}
chip_netlist=$(from_database "$chip_netlist" ingoda_chip)
lane_netlist=$(from_database "$lane_netlist" ingoda_lane)

for file in "$chip_netlist" "$lane_netlist" "$chains"; do
  if [[ ! -f $file ]]; then
    echo "SCAN SHIFT FAIL: no $file"
    exit 1
  fi
done

# Cell models
# The kit's flops switch in zero time, so a flop behind a deeper clock tree
# would take the new value of the flop before it. Their outputs get 100 ps.
sed -E '/^module sg13g2_s?df/,/^endmodule/ s/^\tbuf \((Q|Q_N), /\tbuf #0.1 (\1, /' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$out/sg13g2_stdcell.v"
if ! grep -q 'buf #0.1 (Q, ' "$out/sg13g2_stdcell.v"; then
  echo "SCAN SHIFT FAIL: no flop output found in the kit's cell models"
  exit 1
fi

# Flops and shift cycles from the balance check
counts=()
while read -r word k length_word length cycles_word cycles rest; do
  if [[ $word == chain && $length_word == length && $cycles_word == cycles ]]; then
    counts+=("+flops$k=$length" "+cycles$k=$cycles")
  fi
done < "$chains"

iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb ${FAULT:+-s scan_shift_fault} -o "$out/scan_shift.vvp" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$out/sg13g2_stdcell.v" \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  tests/scan/bondpad_70x70.v \
  "$lane_netlist" \
  "$chip_netlist" \
  tests/scan/scan_shift_tb.sv \
  ${FAULT:-} > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "SCAN SHIFT FAIL: compile"; exit 1; }

vvp -n "$out/scan_shift.vvp" "${counts[@]}" | tee "$out/scan_shift.log"
grep -q "^SCAN SHIFT PASS" "$out/scan_shift.log"
