#!/bin/sh
# 400-cycle bench on a slot timer with long even slots

set -eu

if [ $# -ne 1 ]; then
  echo "usage: $0 FOLDER" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mkdir -p "$1" && cd "$1" && pwd)

# Copy the RTL and break the slot timer
echo "long_even_slots: copying rtl/ into $work"
rm -rf "$work/rtl" "$work/obj"
cp -r "$root/rtl" "$work/rtl"
if ! patch -d "$work" -p1 --forward --no-backup-if-mismatch < "$root/tests/slot800/long_even_slots.patch"; then
  echo "long_even_slots: FAIL: the patch does not apply to rtl/slot_timer.sv"
  exit 1
fi

# Model the kit's clock gate, which the RTL instantiates
cat > "$work/clock_gate_cell.sv" <<'EOF'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

# Take the design's file list, pointed at the copy
files=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' |
  sed "s#rtl/#$work/rtl/#g")

echo "long_even_slots: building the bench on the copy"
cd "$root"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 --Mdir "$work/obj" --top-module slot800_tb -o bench \
    "$work/clock_gate_cell.sv" model/macros/*.sv $files model/refiner_model.sv tb/refiner_stimulus.sv \
    tests/slot800/slot800_tb.sv > "$work/build.log" 2>&1; then
  echo "long_even_slots: FAIL: the build failed, see $work/build.log"
  exit 1
fi

echo "long_even_slots: running the bench at 0.625 ns"
"$work/obj/bench" +period_ns=0.625 > "$work/slot800.log" 2>&1 || true
grep -E "error at|BENCH" "$work/slot800.log" || true

# Pass only on the expected failure
if grep -q "^BENCH PASS" "$work/slot800.log"; then
  echo "long_even_slots: FAIL: the bench passed on the broken slot timer"
  exit 1
fi

# Slots one cycle long put word 0 of event 0 four cycles late
if ! grep -q "^BENCH FAIL" "$work/slot800.log" ||
    ! grep -q "word 0 due at cycle [0-9]*, 1600 cycles after node_sof: valid 0, first 0" "$work/slot800.log" ||
    ! grep -q "cluster_first at cycle [0-9]*, 1604 cycles after the node_sof of event 0" "$work/slot800.log"; then
  echo "long_even_slots: FAIL: the bench did not fail with word 0 of event 0 four cycles late, see $work/slot800.log"
  exit 1
fi
echo "long_even_slots: PASS: the bench failed on the broken slot timer as expected"
