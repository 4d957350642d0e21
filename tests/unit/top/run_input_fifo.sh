#!/bin/sh
# Builds and runs the input FIFO testbench in Verilator, one run per test and seed.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-/var/cache/hasp_fec/top/input_fifo_tb}
mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
  --top-module input_fifo_tb -Mdir "$build" -o input_fifo_tb \
  "$root/tests/unit/top/input_fifo_tb.sv" "$root/rtl/top/input_fifo.v" "$root/rtl/common/sync_2ff.v" \
  "$root/rtl/common/sram_2clk_64x64.v" "$root/models/macros/fakeregfile_64x64.v" > "$build/build.log"
status=0
for test in traffic link_reset core_reset both sweep overlap; do
  for seed in 1 2 3; do
    if "$build/input_fifo_tb" +test=$test +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed \
        > "$build/$test.$seed.log" 2> "$build/$test.$seed.err" \
        && grep -v "^- " "$build/$test.$seed.log" | tail -1 | grep -q "^BENCH PASS" && ! grep -q "BENCH FAIL" "$build/$test.$seed.log"; then
      echo "PASS $test seed $seed: $(grep '^sent' "$build/$test.$seed.log")"
    else
      echo "FAIL $test seed $seed"; grep -m5 "ERROR\|FAIL" "$build/$test.$seed.log" || tail -3 "$build/$test.$seed.log"
      status=1
    fi
  done
done
exit $status
