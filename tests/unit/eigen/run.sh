#!/bin/sh
# Eigen unit bench: model tests, case check, Verilator build and every run
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/eigen/unit"
threads=${THREADS:-3}
cd "$root"
mkdir -p "$out"

python3 tests/unit/eigen/test_jacobi.py

# The committed cases must be what the generator writes today
python3 tests/unit/eigen/make_cases.py --out "$out/cases"
diff -q tests/cases/eigen/cases.hex "$out/cases/cases.hex"

verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  --top-module spe_eigen_tb -o eigen_tb --Mdir "$out/obj" \
  tests/unit/eigen/spe_eigen_tb.sv tests/models/ICGx1_ASAP7_75t_R.sv \
  rtl/eigen/*.sv rtl/common/spe_sram_64x256.sv rtl/common/spe_clock_gate.sv \
  rtl/models/fakeram7_64x256.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

status=0
for run in "test=basic" "test=stall seed=1" "test=stall seed=2" \
           "test=reset seed=3" "test=reset seed=4"; do
  name=$(echo "$run" | tr ' =' '_-')
  plusargs=$(echo " $run" | sed 's/ / +/g')
  # shellcheck disable=SC2086
  if timeout 120 "$out/obj/eigen_tb" $plusargs > "$out/$name.log" 2>&1 \
     && [ "$(tail -n 1 "$out/$name.log")" != "" ] \
     && grep -q "^BENCH PASS$" "$out/$name.log" \
     && ! grep -q -E "BENCH FAIL|^ERROR|%Error" "$out/$name.log"; then
    echo "pass  $run  $(grep -h -E '^FIGURE' "$out/$name.log" | tr '\n' ' ')"
  else
    echo "FAIL  $run  (see $out/$name.log)"
    status=1
  fi
done
exit $status
