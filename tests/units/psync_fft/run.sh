#!/bin/sh
# usage: tests/units/psync_fft/run.sh [BUILD_DIR]
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/units/psync_fft}
mkdir -p "$build"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module psync_fft_tb -Mdir "$build/obj" -o psync_fft_tb \
  -DFUNCTIONAL -DUNIT_DELAY=#0 \
  "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v" \
  "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
  "$root/rtl/clock_gate.sv" \
  "$root/tb/models/sram_1rw1r_model.sv" \
  "$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv" \
  "$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv" \
  "$root/rtl/sram_256x32.sv" "$root/rtl/sram_512x32.sv" \
  "$root/rtl/cordic.sv" "$root/rtl/psync_multiplier.sv" "$root/rtl/psync.sv" \
  "$root/rtl/fft_multiplier.sv" "$root/rtl/fft.sv" \
  "$here/psync_fft_tb.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

status=0
for case in full shared aligned low staggered; do
  python3 "$here/stimulus.py" "$build/$case" "$case" > "$build/$case.model.log"
  "$build/obj/psync_fft_tb" "+dir=$build/$case" > "$build/$case.log" 2>&1 || true
  grep -E "MISMATCH|FIGURE|BENCH" "$build/$case.log" | sed "s/^/$case: /" | head -40
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$build/$case.log" | tail -n 1)
  [ "$verdict" = "BENCH PASS" ] && ! grep -qE "BENCH FAIL|MISMATCH|Assertion failed|%Error" "$build/$case.log" || status=1
  # the staggered case must make stage-one writes meet transform results on port 0
  if [ "$case" = staggered ] && ! grep -qE "^FIGURE port0_collisions [1-9]" "$build/$case.log"; then
    echo "staggered: no port 0 collision was exercised"
    status=1
  fi
done
exit $status
