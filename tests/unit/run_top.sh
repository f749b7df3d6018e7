#!/usr/bin/env bash
# ============================================================================
# run_top.sh : build and run the top-level smoke test
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${UNIT_BUILD_DIR:-$root/build/unit}/zsc_top_smoke_tb
mkdir -p "$work"

# Packages first, then the rest of the RTL. PARTITION_SOURCES, when set,
# replaces the lane and equality partition files with other models.
sources=$(ls "$root"/rtl/*_pkg.sv)
for file in "$root"/rtl/*.sv; do
  case "$file" in
    *_pkg.sv) continue ;;
  esac
  if [ -n "${PARTITION_SOURCES:-}" ]; then
    case "$(basename "$file")" in
      zsc_lane*.sv | zsc_eq*.sv | zsc_bank.sv) continue ;;
    esac
  fi
  sources="$sources $file"
done
sources="$sources ${PARTITION_SOURCES:-} $root/sim/*.sv"

rm -rf "$work/obj"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module zsc_top_smoke_tb --Mdir "$work/obj" -o zsc_top_smoke_tb \
    $sources "$root/tests/unit/zsc_top_smoke_tb.sv" > "$work/build.log" 2>&1; then
  echo "FAIL zsc_top_smoke_tb (build, see $work/build.log)"
  exit 1
fi

# Port stages alone, random valid and ready against a scoreboard
port_work=$(dirname "$work")/zsc_port_tb
mkdir -p "$port_work"
rm -rf "$port_work/obj"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module zsc_port_tb --Mdir "$port_work/obj" -o zsc_port_tb \
    "$root/rtl/zsc_port_rx.sv" "$root/rtl/zsc_port_tx.sv" "$root/tests/unit/zsc_port_tb.sv" \
    > "$port_work/build.log" 2>&1; then
  echo "FAIL zsc_port_tb (build, see $port_work/build.log)"
  exit 1
fi
"$port_work/obj/zsc_port_tb" > "$port_work/run.log" 2>&1
port_summary=$(grep -E "checks" "$port_work/run.log" | tr '\n' ' ')
if grep -q '^TEST PASS$' "$port_work/run.log"; then
  echo "PASS zsc_port_tb $port_summary"
else
  grep -E "MISS" "$port_work/run.log" | head -20
  echo "FAIL zsc_port_tb $port_summary(see $port_work/run.log)"
  exit 1
fi

"$work/obj/zsc_top_smoke_tb" > "$work/run.log" 2>&1
status=$?
summary=$(grep -E "checks" "$work/run.log" | tr '\n' ' ')
if [ $status -eq 0 ] && grep -q '^TEST PASS$' "$work/run.log" && ! grep -q "TEST FAIL" "$work/run.log"; then
  echo "PASS zsc_top_smoke_tb $summary"
else
  grep -E "MISS" "$work/run.log" | head -20
  echo "FAIL zsc_top_smoke_tb $summary(see $work/run.log)"
  exit 1
fi

# The top-level testbench's run with the request path at its bound forces a
# net inside the design, so it is built here with its own define.
path_work=$(dirname "$work")/zsc_tb_request_path
mkdir -p "$path_work"
rm -rf "$path_work/obj"
bench_sources=$(ls "$root"/rtl/zsc_pkg.sv)
for file in "$root"/rtl/*_pkg.sv; do
  [ "$file" = "$root/rtl/zsc_pkg.sv" ] || bench_sources="$bench_sources $file"
done
for file in "$root"/rtl/*.sv; do
  case "$file" in
    *_pkg.sv) continue ;;
  esac
  bench_sources="$bench_sources $file"
done
if ! (cd "$root" && verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps \
    -DREQUEST_PATH_DELAY --top-module zsc_tb --Mdir "$path_work/obj" -o zsc_tb \
    $bench_sources sim/fakeram_256x128.sv sim/fakeram7_64x256.sv sim/ICGx1_ASAP7_75t_R.sv \
    tb/zsc_tb.sv) > "$path_work/build.log" 2>&1; then
  echo "FAIL zsc_tb +test=fabric_reset_path (build, see $path_work/build.log)"
  exit 1
fi
(cd "$root" && "$path_work/obj/zsc_tb" +test=fabric_reset_path +period_ns=0.909) > "$path_work/run.log" 2>&1
status=$?
last=$(grep -v '^- ' "$path_work/run.log" | tail -1)
figures=$(grep -E '^FIGURE path_' "$path_work/run.log" | sed -e 's/^FIGURE //' | tr '\n' ' ')
if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$path_work/run.log"; then
  echo "PASS zsc_tb +test=fabric_reset_path $figures"
else
  grep -E 'FAIL|ERROR|Error' "$path_work/run.log" | head -20
  echo "FAIL zsc_tb +test=fabric_reset_path $figures(see $path_work/run.log)"
  exit 1
fi

