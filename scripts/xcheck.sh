#!/bin/bash
# ============================================================================
# xcheck.sh : four-state reset check of the block in Icarus
# ============================================================================
# Runs on the RTL of designs/harq.json, or on the gate netlists named in
# XCHECK_NETLIST (top and lane) with the cell models in XCHECK_CELLS.
set -u -o pipefail
cd "$(dirname "$0")/.."

PDK_ROOT=${PDK_ROOT:-/opt/pdk}
KIT_CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
XCHECK_CELLS=${XCHECK_CELLS:-$KIT_CELLS/sg13g2_stdcell.v $KIT_CELLS/sg13g2_udp.v}
XCHECK_DIR=${XCHECK_DIR:-build/checks/xcheck}
BENCH=tests/xcheck/harq_xcheck_tb.sv

fail() {
  echo "FAIL  $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
if [ -n "${XCHECK_NETLIST:-}" ]; then
  design=$XCHECK_NETLIST
else
  design=$(python3 -c 'import json; print(*json.load(open("designs/harq.json"))["files"])') \
    || fail "designs/harq.json gives no file list"
fi
for file in $BENCH $design tb/harq_sram_model.v $XCHECK_CELLS; do
  [ -r "$file" ] || fail "$file is missing"
done

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
mkdir -p "$XCHECK_DIR"
rm -f "$XCHECK_DIR/xcheck.vvp"
# The kit's models give one 'sorry' line per edge-sensitive path with ifnone,
# which Icarus skips; those lines are dropped from the log.
iverilog -g2012 -o "$XCHECK_DIR/xcheck.vvp" -s harq_xcheck_tb \
  $BENCH $design tb/harq_sram_model.v $XCHECK_CELLS 2>&1 \
  | grep -v "sorry: ifnone with an edge-sensitive path" > "$XCHECK_DIR/build.log"
[ -s "$XCHECK_DIR/xcheck.vvp" ] && ! grep -q "error" "$XCHECK_DIR/build.log" \
  || { cat "$XCHECK_DIR/build.log"; fail "the bench does not build"; }

vvp -n "$XCHECK_DIR/xcheck.vvp" > "$XCHECK_DIR/run.log" 2>&1
grep -E "^(PASS|FAIL)" "$XCHECK_DIR/run.log"
grep -q "^PASS" "$XCHECK_DIR/run.log" && ! grep -q "^FAIL" "$XCHECK_DIR/run.log" \
  || fail "four-state check ($XCHECK_DIR/run.log)"
