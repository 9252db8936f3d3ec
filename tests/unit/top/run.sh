#!/bin/sh
# Build the top's unit bench once and run every test; fails on any miss.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
work="$root/build/top/unit"
tests="registers traffic latency merge scheduler void clears walk_steer walk_disable walk_pair walk_partner_steer walk_partner_disable core_reset ahb_reset ahb_release ahb_fall_write ahb_fall_read ahb_refall ahb_release_skew ahb_power_up egress_release reset_lengths reset_sweep"

command -v verilator >/dev/null || { echo "verilator not found"; exit 1; }
mkdir -p "$work"

verilator --binary --timing -j "${THREADS:-2}" -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_top -Mdir "$work/obj" -o tb_top \
  "$root/rtl/common/spe_clock_gate.sv" \
  "$root/rtl/common/spe_reset_sync.sv" \
  "$root/rtl/common/spe_sync_bit.sv" \
  "$root"/rtl/top/*.sv \
  "$root/tests/models/ICGx1_ASAP7_75t_R.sv" \
  "$root/tests/unit/top/top_bench_pkg.sv" \
  "$root/tests/unit/top/spe_lane.sv" \
  "$root/tests/unit/top/spe_eigen.sv" \
  "$root/tests/unit/top/tb_top.sv" > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }

failed=0
for test in ${1:-$tests}; do
  log="$work/$test.log"
  "$work/obj/tb_top" +verilator+quiet "+test=$test" > "$log" 2>&1 || true
  last=$(grep -v "^- " "$log" | tail -n 1 | cut -c1-10)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS $test"
  else
    echo "FAIL $test (see $log)"
    failed=1
  fi
  grep "^FIGURE" "$log" || true
done
exit $failed
