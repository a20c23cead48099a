#!/usr/bin/env bash
# Runs the SRAM enable-rule bench: legal sequences must pass, breaches after the first reset must fire the check.
set -euo pipefail
cd "$(dirname "$0")/../.."

BUILD=${BUILD:-build/sram_rule}
mkdir -p "$BUILD"

SRAMS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module sram_rule_tb --Mdir "$BUILD/obj" -o sram_rule_tb \
  rtl/sram_256x32.sv \
  "$SRAMS/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$SRAMS/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tests/sram_rule/sram_rule_tb.sv > "$BUILD/build.log" 2>&1 || {
  tail -20 "$BUILD/build.log"
  exit 1
}

# SCENARIOS
# Each entry is a scenario and whether the check must fire in it.
failed=0
for entry in before_reset:quiet legal:quiet breach:fire breach_in_reset:fire; do
  scenario=${entry%%:*}
  expected=${entry##*:}
  log="$BUILD/$scenario.log"
  "$BUILD/obj/sram_rule_tb" "+scenario=$scenario" > "$log" 2>&1 || true
  if grep -q 'A_BIST_EN changed next to an access' "$log"; then
    seen=fire
  elif grep -q "SCENARIO $scenario ENDED" "$log"; then
    seen=quiet
  else
    seen="no verdict"
  fi
  if [ "$seen" = "$expected" ]; then
    printf '%-16s %-6s as expected\n' "$scenario" "$seen"
  else
    printf '%-16s %-6s expected %s, see %s\n' "$scenario" "$seen" "$expected" "$log"
    failed=1
  fi
done
exit $failed
