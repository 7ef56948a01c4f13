#!/bin/sh
# DPCM store unit test
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/store}
rtl=${RTL_DIR:-$root/rtl}
sizes=${SIZES:-"32:5 3:2"}
tests=${TESTS:-"fill traffic extremes scan idle overwrite pulse"}
seeds=${SEEDS:-"1 2 3"}
faults=${FAULTS:-"data@fill:word lost@traffic:word extra@traffic:activity extend@extremes:extension
  hold@traffic:hold scan@scan:scan count@fill:gates pass@traffic:word cross@traffic:word crossed@fill:map
  swap@traffic:gate leak@idle:stray forget@idle:retain"}
mkdir -p "$build"
cd "$root"

# take the run options of each seed from make
run_options=$(make -s --no-print-directory unit-run-options UNIT_SEEDS="$seeds 1")

options_of() {
  echo "$run_options" | sed -n "s/^$1 //p" | head -n 1
}

# build one store per size, entries:entry number width
for size in $sizes; do
  entries=${size%:*}
  width=${size#*:}
  echo "unit store: building $entries entries"
  make -s --no-print-directory unit-build UNIT_OBJ="$build/obj_$entries" UNIT_TOP=vdec_store_tb \
    UNIT_OPTIONS="assert random ENTRIES=$entries ENTRY_W=$width" \
    UNIT_SOURCES="$rtl/vdec_clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.sv $rtl/vdec_dpcm_store.sv \
      tb/unit/store/vdec_store_tb.sv" || {
    echo "unit store: build failed"
    exit 1
  }
done

# run every test and seed on every size
failed=0
for size in $sizes; do
  entries=${size%:*}
  for test in $tests; do
    for seed in $seeds; do
      log="$build/run_${entries}_${test}_$seed.log"
      "$build/obj_$entries/vdec_store_tb" +test="$test" +seed="$seed" $(options_of "$seed") \
        > "$log" 2>&1 || true
      if [ "$(grep -c '^UNIT PASS$' "$log")" -eq 1 ]; then
        echo "unit store: $entries entries, $test, seed $seed passed: $(grep '^unit store: [0-9]' "$log" | sed 's/^unit store: //')"
      else
        grep -v '^- ' "$log" | tail -n 12
        echo "unit store: $entries entries, $test, seed $seed FAILED"
        failed=1
      fi
    done
  done
done

# every check must catch its fault, with its own message
entries=${sizes%%:*}
for entry in $faults; do
  check=${entry##*:}
  fault=${entry%%@*}
  test=${entry#*@}
  test=${test%:*}
  log="$build/fault_$fault.log"
  "$build/obj_$entries/vdec_store_tb" +test="$test" +seed=1 +fault="$fault" $(options_of 1) \
    > "$log" 2>&1 || true
  if grep -q "^ERROR cycle [0-9]* $check:" "$log" && ! grep -q '^UNIT PASS$' "$log"; then
    echo "unit store: fault $fault detected: $(grep -m 1 "^ERROR cycle [0-9]* $check:" "$log")"
  else
    echo "unit store: fault $fault NOT DETECTED by the $check check"
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "unit store: failed"
  exit 1
fi
echo "unit store: passed"
