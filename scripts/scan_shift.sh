#!/usr/bin/env bash
# Scan shift simulation of the chip's netlist with the lane's (Icarus)
set -euo pipefail
cd "$(dirname "$0")/.."

stage=${CHECK_STAGE:-6_final}
out=${OUT:-build/checks/scan_shift}
order=${ORDER:-build/handoff/scan/ingoda_chip.order}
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

for file in "$chip_netlist" "$lane_netlist" "$order"; do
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

# Flops and shift cycles from the chain order file
# Both are counted from the listed cells, and each chain line must agree. A
# falling-edge flop right behind a rising-edge one adds no cycle.
counts=$(awk '
  function close_chain() {
    if (chain == "") return
    if (flops != length_of[chain] || cycles != cycles_of[chain]) {
      printf "SCAN SHIFT FAIL: chain %s lists %d flops in %d cycles, the chain line gives %s in %s\n",
        chain, flops, cycles, length_of[chain], cycles_of[chain]
      bad = 1
    }
    printf "+flops%s=%d +cycles%s=%d\n", chain, flops, chain, cycles
    chains++
  }
  $1 == "chain" && $3 == "length" && $5 == "cycles" {
    close_chain()
    chain = $2; length_of[chain] = $4; cycles_of[chain] = $6
    flops = 0; cycles = 0; edge = "none"
    next
  }
  $1 ~ /^[0-9]+$/ {
    if ($1 != chain || $2 != flops + 1 || ($3 != "rise" && $3 != "fall")) {
      printf "SCAN SHIFT FAIL: cell out of order in %s: %s\n", FILENAME, $0
      broken = 1
      exit 1
    }
    flops++
    if (!($3 == "fall" && edge == "rise")) cycles++
    edge = $3
  }
  END {
    if (broken) exit 1
    close_chain()
    if (chains != 8) {
      printf "SCAN SHIFT FAIL: %d chains in %s\n", chains, FILENAME
      bad = 1
    }
    exit bad
  }' "$order") || { grep '^SCAN SHIFT FAIL' <<< "$counts"; exit 1; }
read -r -a counts <<< "$(tr '\n' ' ' <<< "$counts")"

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
