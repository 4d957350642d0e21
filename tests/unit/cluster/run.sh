#!/usr/bin/env bash
# Builds and runs one unit testbench of the cluster in Verilator.
set -euo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
bench="$1"
shift
build="${BUILD_DIR:-/var/cache/hasp_fec/cluster}/unit/${bench}"
mkdir -p "$build"
verilator --binary --timing -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC --top-module "$bench" -Mdir "$build" \
  -I"$root/rtl/cluster" -I"$root/rtl/common" \
  "$root/tests/unit/cluster/${bench}.v" "$root"/rtl/cluster/*.v "$root"/rtl/common/clock_gate.v \
  "$root"/rtl/common/sram_*.v "$root"/models/macros/*.v "$root/tests/unit/top/ICGx1_ASAP7_75t_R.v" "$@" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }
python3 "$root/tests/unit/cluster/viterbi_reference.py" 1 "$build/viterbi_vectors.txt" > "$build/reference.log"
python3 "$root/tests/unit/cluster/ldpc_reference.py" 1 "$build/ldpc_vectors.txt" >> "$build/reference.log"
python3 "$root/tests/unit/cluster/turbo_reference.py" 1 "$build/turbo_vectors.txt" >> "$build/reference.log"
"$build/V${bench}" +viterbi="$build/viterbi_vectors.txt" +ldpc="$build/ldpc_vectors.txt" +turbo="$build/turbo_vectors.txt" \
  | tee "$build/run.log"
grep -q "^BENCH PASS" "$build/run.log"
