#!/bin/sh
# Back end unit tests
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/back}
tests=${TESTS:-"transform dpcm stall reset resume_1 resume_5 resume_100 resume_2000 ready_99"}
seed=${SEED:-1}
faults=${FAULTS:-"late@dpcm"}
mkdir -p "$build"
cd "$root"

echo "unit back: building in $build"
# Keep loops rolled: the reference model unrolled inline takes the compiler
# past 30 minutes.
make -s --no-print-directory unit-build UNIT_OBJ="$build/obj" UNIT_TOP=vdec_back_tb UNIT_OPTIONS="assert rolled" \
  UNIT_SOURCES="rtl/vdec_pkg.sv tb/models/fakeram_256x64.sv rtl/vdec_sram_256x64.sv rtl/vdec_dequant.sv \
    rtl/vdec_idct.sv rtl/vdec_dpcm.sv rtl/vdec_tile.sv rtl/vdec_pixel_out.sv tb/unit/back/vdec_back_tb.sv" || {
  echo "unit back: build failed"
  exit 1
}

status=0
for test in $tests; do
  echo "unit back: running $test"
  result=0
  "$build/obj/vdec_back_tb" +test="$test" +seed="$seed" > "$build/$test.log" 2>&1 || result=$?
  grep -v '^- ' "$build/$test.log"
  if [ "$result" -ne 0 ] || [ "$(grep -c '^UNIT PASS$' "$build/$test.log")" -ne 1 ]; then
    echo "unit back: $test failed"
    status=1
  fi
done

# the row-write check must catch a lost DPCM row write
for entry in $faults; do
  fault=${entry%@*}
  test=${entry#*@}
  log="$build/fault_$fault.log"
  "$build/obj/vdec_back_tb" +test="$test" +seed="$seed" +fault="$fault" > "$log" 2>&1 || true
  if grep -q '^FAIL DPCM row' "$log" && ! grep -q '^UNIT PASS$' "$log"; then
    echo "unit back: fault $fault detected: $(grep -m 1 '^FAIL DPCM row' "$log")"
  else
    echo "unit back: fault $fault NOT DETECTED"
    status=1
  fi
done

if [ "$status" -ne 0 ]; then
  echo "unit back: failed"
  exit 1
fi
echo "unit back: passed"
