#!/bin/sh
# Coefficient pool unit test
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/pool}
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$build"
cd "$root"

# models as lanes:offset:entries, the package offset by default
offset=$(sed -n 's/.*DPCM_OFFSET = \([0-9]*\);.*/\1/p' "$rtl/vdec_pkg.sv")
if [ -z "$offset" ]; then
  echo "unit pool: no DPCM_OFFSET in $rtl/vdec_pkg.sv"
  exit 1
fi
models=${MODELS:-"4:$offset:32 4:17:32 4:100:32 3:$offset:32 5:$offset:32"}
tests=${TESTS:-"rate staggered dpcm idle tail random backpressure reset dpcm_rate dpcm_mix reset_store stall staged"}
small_models=${SMALL_MODELS:-"4:$offset:3"}
small_tests=${SMALL_TESTS:-"fallback dpcm_mix random reset_store"}
seeds=${SEEDS:-"1 2 3"}

# Each fault names the test it runs in and the message that its check
# prints. A check that stops the simulation is named stop.
faults=${FAULTS:-"data@random:word.[0-9]*:.data tag@random:wrong.tags phase@random:read.in.the.wrong.phase
  bank0@random:written.in.the.wrong.phase bank1@random:written.in.the.wrong.phase collision@random:stop
  update@random:stop port@random:stop overlap@random:stop valid@random:stop index@random:stop
  gap@random:gap.inside outside@random:word.outside inside@random:started.inside
  start@random:with.be_ready.low word@random:where.[0-9]*.expected lane@random:unknown.lane
  order@random:out.of.order release@random:released.after empty@random:no.finished.block
  residual@random:residual.word.missing early@random:unexpected.cycle residue@random:residual.word.[0-9]*:.data
  hang@random:hangs slow@rate:steady.rate busy@reset:busy.while.in.reset
  copyword@dpcm_mix:store:.entry entry@dpcm_mix:store.entry source@dpcm_mix:store.read
  buffer@dpcm_mix:coefficient.buffers recopy@fallback:DS4 idle@dpcm_mix:DS7.idle marker@dpcm_mix:wrong.tags
  storebusy@reset_store:store.written.or.read.in.reset slow@dpcm_rate:steady.rate coverage@fallback:coverage
  passentry@dpcm_mix:pass.entry: password@dpcm_mix:pass:.entry.[0-9]*.word through@dpcm_mix:at.the.offset
  cancelfree@dpcm_mix:after.a.refused.issue passfree@dpcm_mix:after.a.pass-through late@dpcm_mix:head.release:
  stray@fallback:stray:"}

# take the run options of each seed from make
run_options=$(make -s --no-print-directory unit-run-options UNIT_SEEDS="$seeds 1")

options_of() {
  echo "$run_options" | sed -n "s/^$1 //p" | head -n 1
}

name_of() {
  echo "$1" | tr ':' '_'
}

# build one bench per model
for model in $models $small_models; do
  lanes=${model%%:*}
  entries=${model##*:}
  delay=${model#*:}
  delay=${delay%:*}
  echo "unit pool: building $lanes lanes, DPCM offset $delay, $entries store entries"
  make -s --no-print-directory unit-build UNIT_OBJ="$build/obj_$(name_of "$model")" UNIT_TOP=vdec_pool_tb \
    UNIT_OPTIONS="assert random N_LANES=$lanes DPCM_DELAY=$delay STORE_ENTRIES=$entries" \
    UNIT_SOURCES="$rtl/vdec_pkg.sv tb/models/fakeram_256x64.sv $rtl/vdec_sram_256x64.sv $rtl/vdec_mb_sched.sv \
      $rtl/vdec_clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.sv $rtl/vdec_dpcm_store.sv $rtl/vdec_coef_pool.sv \
      tb/unit/pool/vdec_pool_tb.sv" || {
    echo "unit pool: build failed"
    exit 1
  }
done

# run one test: run_test MODEL TEST SEED LOG [FAULT]
run_test() {
  result=0
  "$build/obj_$(name_of "$1")/vdec_pool_tb" +test="$2" +seed="$3" +errors=1000000 ${5:+"+fault=$5"} \
    $(options_of "$3") \
    > "$4" 2>&1 || result=$?
  echo "unit pool: exit $result" >> "$4"
}

# run every test and seed on every model
failed=0
for group in full small; do
  if [ "$group" = full ]; then
    group_models=$models
    group_tests=$tests
  else
    group_models=$small_models
    group_tests=$small_tests
  fi
  for model in $group_models; do
    for test in $group_tests; do
      for seed in $seeds; do
        log="$build/run_$(name_of "$model")_${test}_$seed.log"
        run_test "$model" "$test" "$seed" "$log"
        if [ "$(grep -c '^UNIT PASS$' "$log")" -eq 1 ] && grep -q '^unit pool: exit 0$' "$log"; then
          echo "unit pool: $model, $test, seed $seed passed:" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
        else
          grep -v '^- ' "$log" | tail -n 12
          echo "unit pool: $model, $test, seed $seed FAILED"
          failed=1
        fi
      done
    done
  done
done

# Every check must catch its fault, on the first model that runs the test,
# with a message that the same run without the fault did not print.
full_model=${models%% *}
small_model=${small_models%% *}
for entry in $faults; do
  fault=${entry%%@*}
  test=${entry#*@}
  test=${test%%:*}
  message=$(echo "${entry#*:}" | tr '.' ' ')
  model=$full_model
  case " $tests " in
    *" $test "*) ;;
    *) model=$small_model ;;
  esac
  base="$build/run_$(name_of "$model")_${test}_1.log"
  log="$build/fault_${fault}_$test.log"
  run_test "$model" "$test" 1 "$log" "$fault"
  if [ "$message" = stop ]; then
    if grep -q '^unit pool: exit 0$' "$base" && ! grep -q '^unit pool: exit 0$' "$log"; then
      echo "unit pool: fault $fault detected: the simulation stopped, $(grep -m 1 -i 'error' "$log")"
    else
      echo "unit pool: fault $fault NOT DETECTED, the simulation did not stop on it alone"
      failed=1
    fi
  elif grep -q "$message" "$base"; then
    echo "unit pool: fault $fault NOT SHOWN, $test prints \"$message\" without it"
    failed=1
  elif grep -q "^ERROR.*$message" "$log"; then
    echo "unit pool: fault $fault detected: $(grep -m 1 "^ERROR.*$message" "$log")"
  else
    echo "unit pool: fault $fault NOT DETECTED"
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "unit pool: failed"
  exit 1
fi
echo "unit pool: passed"
