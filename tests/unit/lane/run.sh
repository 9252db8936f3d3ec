#!/bin/sh
# Runs the lane model self-test and every run of the lane unit bench
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/lane/unit"
threads=${THREADS:-3}
cd "$root"
mkdir -p "$out"

python3 tests/unit/lane/test_model.py

# The committed cases must be what the generator writes today
python3 tests/unit/lane/make_cases.py --out "$out/cases"
diff -r -q tests/cases/lane "$out/cases"

verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  --top-module spe_lane_tb -o lane_tb --Mdir "$out/obj" \
  tests/unit/lane/spe_lane_tb.sv tests/models/ICGx1_ASAP7_75t_R.sv \
  rtl/lane/*.sv rtl/common/spe_sram_256x128.sv rtl/common/spe_clock_gate.sv \
  rtl/models/fakeram_256x128.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --top-module vector_count_tb -o count_tb --Mdir "$out/obj_count" \
  tests/unit/lane/vector_count_tb.sv rtl/lane/spe_lane_registers.sv > "$out/build_count.log" 2>&1 \
  || { tail -20 "$out/build_count.log"; exit 1; }

status=0
if timeout 60 "$out/obj_count/count_tb" > "$out/vector_count.log" 2>&1 \
   && grep -q "^BENCH PASS$" "$out/vector_count.log" && ! grep -q -E "BENCH FAIL|^ERROR" "$out/vector_count.log"; then
  echo "pass  vector count"
else
  echo "FAIL  vector count  (see $out/vector_count.log)"
  status=1
fi

for run in "case=basic seed=1 stall=30" "case=basic seed=7 stall=70" \
           "case=traffic seed=2 stall=30" "case=traffic seed=3 stall=60" \
           "case=race seed=8 stall=20" "case=race seed=9 stall=50" \
           "case=throughput seed=4 stall=0" "case=reset seed=5 stall=40" \
           "case=reset seed=6 stall=10"; do
  name=$(echo "$run" | tr ' =' '_-')
  plusargs=$(echo " $run" | sed 's/ / +/g')
  # shellcheck disable=SC2086
  if timeout 120 "$out/obj/lane_tb" $plusargs > "$out/$name.log" 2>&1 \
     && grep -q "^BENCH PASS$" "$out/$name.log" \
     && ! grep -q -E "BENCH FAIL|^ERROR|%Error" "$out/$name.log"; then
    echo "pass  $run"
    grep -h -E 'latency|interval|readouts:|readout of|answered' "$out/$name.log" | sed 's/^/      /'
  else
    echo "FAIL  $run  (see $out/$name.log)"
    status=1
  fi
done
exit $status
