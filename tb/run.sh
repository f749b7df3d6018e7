#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the top-level testbench
# ============================================================================

set -u
cd "$(dirname "$0")/.."

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

runs=(
  "+test=workload"
  "+test=n10"
  "+test=small"
  "+test=n12"
  "+test=idle"
  "+test=core_reset"
  "+test=fabric_reset"
  "+test=fabric_reset_cut"
  "+test=resets"
  "+test=backpressure"
  "+test=ahb"
  "+test=tau_zero"
)
period_ns=0.909
build=build/bench
mkdir -p "$build"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# Packages are compiled ahead of the modules that import them.
packages=(rtl/zsc_pkg.sv)
modules=()
for file in rtl/*.sv; do
  case "$file" in
    rtl/zsc_pkg.sv) ;;
    *_pkg.sv)       packages+=("$file") ;;
    *)              modules+=("$file") ;;
  esac
done
models=(sim/fakeram_256x128.sv sim/fakeram7_64x256.sv sim/ICGx1_ASAP7_75t_R.sv)

echo "building in $build"
if ! verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module zsc_tb \
     -Mdir "$build/obj" -o zsc_tb \
     "${packages[@]}" "${modules[@]}" "${models[@]}" tb/zsc_tb.sv > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -40
  echo "build failed, see $build/build.log"
  exit 1
fi
echo "build done, $(grep -c '%Warning' "$build/build.log") warnings in $build/build.log"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

selected="${1:-}"
failed=0
total_start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
  test=$(echo "$plusargs" | sed -e 's/^+test=\([a-z0-9_]*\).*/\1/')
  if [ -n "$selected" ] && [ "$selected" != "$test" ] && [ "$selected" != "$name" ]; then
    continue
  fi

  log="$build/$test.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/zsc_tb" $plusargs +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-4s %6.1f s  %s\n' "$verdict" "$seconds" "$name"
  grep -E '^FIGURE' "$log" | sed 's/^/           /'
  if [ "$verdict" = FAIL ]; then
    grep -E 'ERROR|watchdog' "$log" | head -5 | cut -c1-200 | sed 's/^/           /'
  fi
done
printf 'total %6.1f s, %d failed, logs in %s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failed" "$build"
[ $failed -eq 0 ]
