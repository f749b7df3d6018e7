#!/bin/sh
# ============================================================================
# run_eq.sh : build and run the equality partition testbench
# ============================================================================

set -e
cd "$(dirname "$0")/../.."

OUT=${EQ_UNIT_DIR:-build/eq/unit}
mkdir -p "$OUT"

RTL="rtl/zsc_pkg.sv rtl/zsc_eq_pkg.sv rtl/zsc_m31_add.sv rtl/zsc_m31_mul.sv
     rtl/zsc_qm31_addsub.sv rtl/zsc_qm31_mul.sv rtl/zsc_bank.sv sim/fakeram_256x128.sv
     rtl/zsc_eq_round.sv rtl/zsc_eq_rom.sv rtl/zsc_eq_seq.sv rtl/zsc_eq_weight.sv
     rtl/zsc_eq_data.sv rtl/zsc_eq_bankctl.sv rtl/zsc_eq.sv"

python3 tests/unit/eq_vectors.py "$OUT"

# Two-state runs of every case
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module zsc_eq_tb --Mdir "$OUT/obj" -o zsc_eq_tb \
  $RTL tests/unit/zsc_eq_tb.sv > "$OUT/verilator.log" 2>&1 || { tail -40 "$OUT/verilator.log"; exit 1; }

# Four-state runs of the short cases, where an unknown reaching a check fails
iverilog -g2012 -s zsc_eq_tb -o "$OUT/zsc_eq_tb.vvp" \
  $RTL tests/unit/zsc_eq_tb.sv > "$OUT/iverilog.log" 2>&1 || { tail -40 "$OUT/iverilog.log"; exit 1; }

status=0
run() {
  log="$OUT/$1.log"
  shift
  "$@" > "$log" 2>&1 || true
  result=$(grep "EQ TEST" "$log" | tail -1)
  echo "$(basename "$log" .log): ${result:-no result}"
  grep -E "^(sets|longest)" "$log" | sed 's/^/  /'
  case "$result" in
    "EQ TEST PASS") ;;
    *) status=1; grep ERROR "$log" | head -10 ;;
  esac
}

for case in n3 n11 n20 late small restart; do
  run "$case" "$OUT/obj/zsc_eq_tb" +script="$OUT/eq_$case.hex"
done
for case in n3 small restart; do
  run "$case-4state" vvp -n "$OUT/zsc_eq_tb.vvp" +script="$OUT/eq_$case.hex"
done

exit $status
