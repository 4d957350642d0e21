#!/bin/sh
# Builds and runs each unit bench of the sequencer and configuration decoder; exits 1 if any fails.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-/var/cache/hasp_fec/sequencer/unit}
here=$root/tests/unit/sequencer
mkdir -p "$build"

common="$root/rtl/common/sram_256x64.v $root/models/macros/fakeram_256x64.v"
failed=0

for bench in ${*:-config_decoder seq_ldpc kernel_sequencer}; do
  log=$build/$bench.log
  if ! verilator --binary --timing -Wno-fatal -j 4 --top-module ${bench}_tb -Mdir "$build/$bench" \
      "$here/${bench}_tb.sv" $(ls $root/rtl/top/config_decoder.v $root/rtl/top/settings_bank.v \
      $root/rtl/top/kernel_sequencer.v $root/rtl/top/seq_*.v 2>/dev/null) $common >"$build/$bench.build.log" 2>&1; then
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
