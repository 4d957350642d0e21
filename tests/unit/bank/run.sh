#!/bin/sh
# Builds and runs each unit bench of the message bank; exits 1 if any fails to build or pass.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/bank}
here=$root/tests/unit/bank
mkdir -p "$build"

common="$here/ICGx1_ASAP7_75t_R.v $root/rtl/common/clock_gate.v $root/rtl/common/sram_256x128.v $root/rtl/common/sram_256x64.v $root/models/macros/fakeram_256x128.v $root/models/macros/fakeram_256x64.v"
failed=0

for bench in ${*:-barrel_rotator permutation_network posterior_store output_packer message_bank}; do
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
done

exit $failed
