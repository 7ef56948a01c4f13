#!/bin/sh
# Build and run the lane and stream input unit benches in Verilator
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/lane-unit}
seed=${SEED:-1}
mkdir -p "$build"

rtl="$root/rtl/vdec_pkg.sv $root/rtl/vdec_code_loop.sv $root/rtl/vdec_lane.sv $root/rtl/vdec_stream_in.sv
     $root/rtl/vdec_sram_256x128.sv $root/rtl/vdec_clock_gate.sv"
models="$root/tb/models/fakeram_256x128.sv $root/tb/models/ICGx1_ASAP7_75t_L.sv"

for bench in ${*:-tb_lane tb_stream_in}; do
  echo "== $bench: building"
  verilator --binary --timing -j 4 --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$bench" -Mdir "$build/$bench" -o "$bench" \
    $rtl $models "$root/tb/unit/lane/$bench.sv" > "$build/$bench.build.log" 2>&1 \
    || { tail -30 "$build/$bench.build.log"; echo "== $bench: FAIL (build)"; exit 1; }
  echo "== $bench: running with seed $seed"
  if ! "$build/$bench/$bench" +verilator+seed+"$seed" +verilator+rand+reset+2 | tee "$build/$bench.log"; then
    echo "== $bench: FAIL"
    exit 1
  fi
  grep -q "^PASS" "$build/$bench.log" || { echo "== $bench: FAIL (no PASS line)"; exit 1; }
  echo "== $bench: PASS"
done
