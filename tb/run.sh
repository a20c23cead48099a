#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

BUILD=build/tb
mkdir -p "$BUILD"

# SOURCES
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAMS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
read -r -a RTL <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"
read -r -a BENCH <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')"
MODELS=(
  "$SRAMS/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$SRAMS/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$SRAMS/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$SRAMS/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$CELLS/sg13g2_stdcell.v"
  "$CELLS/sg13g2_udp.v"
)

# BUILD
# Split output and -O1 keep the C++ compile short; the default optimization took over ten minutes.
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --top-module cabac_dec_tb --Mdir "$BUILD/obj" -o cabac_dec_tb \
  "${RTL[@]}" "${MODELS[@]}" "${BENCH[@]}" > "$BUILD/build.log" 2>&1 || {
  tail -20 "$BUILD/build.log"
  exit 1
}

# RUNS
PERIOD=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
mapfile -t ENTRIES < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
failed=0
total_start=$(date +%s.%N)
for entry in "${ENTRIES[@]}"; do
  name=$(sed -E 's/^\+test=([^ ]*).*/\1/' <<< "$entry")
  if [ $# -gt 0 ] && [[ ! " $* " =~ " $name " ]]; then
    continue
  fi
  log="$BUILD/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$BUILD/obj/cabac_dec_tb" $entry "+period_ns=$PERIOD" > "$log" 2>&1 || true
  seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')
  verdict=$(tail -n 20 "$log" | grep -E '^BENCH (PASS|FAIL)' | tail -1 || true)
  if [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    failed=1
    verdict=$(grep -m1 -o 'BENCH FAIL.*' "$log" || echo "BENCH FAIL without a verdict, see $log")
  fi
  printf '%-14s %6.1f s  %s\n' "$name" "$seconds" "$verdict"
  grep '^FIGURE' "$log" | sed 's/^/               /' || true
done
printf '%-14s %6.1f s\n' "all runs" "$(awk -v a="$total_start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')"
exit $failed
