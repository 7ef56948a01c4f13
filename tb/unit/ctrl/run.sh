#!/bin/sh
# Register access unit test
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/ctrl/unit}
mkdir -p "$build"
cd "$root"

echo "unit ctrl: building in $build"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  -j 4 --top-module vdec_ctrl_tb -Mdir "$build/obj" -o vdec_ctrl_tb \
  rtl/vdec_pkg.sv rtl/vdec_sync.sv rtl/vdec_matrix.sv rtl/vdec_regs.sv rtl/vdec_ahb.sv \
  tb/unit/ctrl/vdec_ctrl_tb.sv > "$build/build.log" 2>&1 || {
  tail -n 30 "$build/build.log"
  echo "unit ctrl: build failed"
  exit 1
}

echo "unit ctrl: running"
"$build/obj/vdec_ctrl_tb" > "$build/run.log" 2>&1 || true
cat "$build/run.log"
if ! grep -q '^UNIT PASS$' "$build/run.log" || grep -q 'UNIT FAIL\|%Error' "$build/run.log"; then
  echo "unit ctrl: failed"
  exit 1
fi
echo "unit ctrl: passed"
