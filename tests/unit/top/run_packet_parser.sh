#!/bin/sh
# Builds and runs the packet parser testbench in Verilator for three seeds.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-/var/cache/hasp_fec/top/packet_parser_tb}
mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module packet_parser_tb -Mdir "$build" \
  -o packet_parser_tb "$root/tests/unit/top/packet_parser_tb.sv" "$root/rtl/top/packet_parser.v" > "$build/build.log"
status=0
for seed in 1 2 3; do
  "$build/packet_parser_tb" +seed=$seed > "$build/seed$seed.log" 2>&1 || true
  if grep -v "^- " "$build/seed$seed.log" | tail -1 | grep -q "^BENCH PASS"; then
    echo "PASS seed $seed: $(grep '^offers' "$build/seed$seed.log")"
  else
    echo "FAIL seed $seed"; grep -m5 "ERROR" "$build/seed$seed.log" || true
    status=1
  fi
done
exit $status
