#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run every unit testbench
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${UNIT_BUILD_DIR:-$root/build/unit}
mkdir -p "$work"

# Bench and the design files it needs, one line each
benches=(
  "zsc_m31_add_tb     rtl/zsc_m31_add.sv"
  "zsc_qm31_addsub_tb rtl/zsc_m31_add.sv rtl/zsc_qm31_addsub.sv"
  "zsc_m31_mul_tb     rtl/zsc_m31_add.sv rtl/zsc_m31_mul.sv"
  "zsc_qm31_mul_tb    rtl/zsc_pkg.sv rtl/zsc_m31_add.sv rtl/zsc_m31_mul.sv rtl/zsc_qm31_mul.sv"
  "zsc_bank_tb        sim/fakeram_256x128.sv rtl/zsc_bank.sv"
  "zsc_lane_tb        rtl/zsc_pkg.sv rtl/zsc_m31_add.sv rtl/zsc_qm31_addsub.sv rtl/zsc_m31_mul.sv rtl/zsc_qm31_mul.sv sim/fakeram_256x128.sv rtl/zsc_bank.sv rtl/zsc_lane_regfile.sv rtl/zsc_lane_pbuf.sv rtl/zsc_lane_mulunit.sv rtl/zsc_lane_acc.sv rtl/zsc_lane.sv"
)

passed=0
failed=0

for entry in "${benches[@]}"; do
  read -r bench files <<< "$entry"
  sources=""
  for file in $files; do
    sources="$sources $root/$file"
  done

  rm -rf "$work/$bench"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$bench" --Mdir "$work/$bench" -o "$bench" \
      $sources "$root/tests/unit/zsc_unit_ref_pkg.sv" "$root/tests/unit/$bench.sv" \
      > "$work/$bench.build.log" 2>&1; then
    echo "FAIL $bench (build, see $work/$bench.build.log)"
    failed=$((failed + 1))
    continue
  fi

  "$work/$bench/$bench" > "$work/$bench.log" 2>&1
  status=$?
  summary=$(grep -E "checks|misses" "$work/$bench.log" | tr '\n' ' ')
  if [ $status -eq 0 ] && grep -q '^TEST PASS$' "$work/$bench.log" \
      && ! grep -q "TEST FAIL" "$work/$bench.log"; then
    echo "PASS $bench $summary"
    passed=$((passed + 1))
  else
    echo "FAIL $bench $summary(see $work/$bench.log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
