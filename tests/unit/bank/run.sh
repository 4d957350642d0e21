#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/bank}
here=$root/tests/unit/bank
mkdir -p "$build"

common="$here/ICGx1_ASAP7_75t_R.v $root/rtl/common/clock_gate.v $root/rtl/common/sram_256x128.v $root/rtl/common/sram_256x64.v $root/models/macros/fakeram_256x128.v $root/models/macros/fakeram_256x64.v"
failed=0

# UNIT BENCHES
for bench in ${*:-barrel_rotator permutation_network posterior_store output_packer turbo_unload_packer message_bank}; do
  log=$build/$bench.log
  if ! verilator --binary --timing -Wno-fatal -j 4 --top-module ${bench}_tb -Mdir "$build/$bench" \
      "$here/${bench}_tb.sv" $root/rtl/bank/*.v $common >"$build/$bench.build.log" 2>&1; then
    echo "FAIL $bench (build, see $build/$bench.build.log)"
    failed=1
    continue
  fi
  "$build/$bench/V${bench}_tb" >"$log" 2>&1
  if [ "$(grep -c 'BENCH PASS' "$log")" -eq 1 ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "PASS $bench"
  else
    echo "FAIL $bench (see $log)"
    failed=1
  fi

  # LATE ROW
  # One row of one word returns four cycles late, so the loop assertion must fail exactly once while the
  # data checks still pass.
  if [ "$bench" = message_bank ]; then
    log=$build/message_bank_late.log
    "$build/$bench/V${bench}_tb" +late_bubble +verilator+error+limit+10 >"$log" 2>&1
    if [ "$(grep -c 'Assertion failed.*loop_limit' "$log")" -eq 1 ] && [ "$(grep -c 'Assertion failed' "$log")" -eq 1 ] &&
        [ "$(grep -c 'BENCH PASS' "$log")" -eq 1 ]; then
      echo "PASS message_bank late row (loop assertion fired once)"
    else
      echo "FAIL message_bank late row (see $log)"
      failed=1
    fi
  fi
done

exit $failed
