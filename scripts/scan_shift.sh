#!/bin/bash
# ============================================================================
# scan_shift.sh : shift simulation through every chain of a netlist
# ============================================================================
# SCAN_LEVEL (harq_lane or harq) and SCAN_ODB name the stitched database;
# the top also needs SCAN_LANE_ODB for the lane inside it.
set -u -o pipefail
cd "$(dirname "$0")/.."

SCAN_LEVEL=${SCAN_LEVEL:-harq_lane}
SCAN_ODB=${SCAN_ODB:-build/$SCAN_LEVEL/final.odb}
SCAN_LANE_ODB=${SCAN_LANE_ODB:-build/harq_lane/final.odb}
SCAN_DIR=${SCAN_DIR:-build/checks/scan/$SCAN_LEVEL}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
CELL_LIB=${CELL_LIB:-$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib}
export TMPDIR=/tmp

fail() {
  echo "FAIL  scan shift ($SCAN_LEVEL): $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
for tool in openroad yosys verilator; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
databases=$SCAN_ODB
case $SCAN_LEVEL in
  harq_lane) defines= ;;
  harq)      defines=+define+SCAN_TOP; databases="$SCAN_LANE_ODB $SCAN_ODB" ;;
  *)         fail "unknown level" ;;
esac
for file in $databases $CELL_LIB tests/scan/harq_scan_tb.sv tests/scan/sg13g2_slgcp_1.v tb/harq_sram_model.v; do
  [ -r "$file" ] || fail "$file is missing"
done
rm -rf "$SCAN_DIR/obj" "$SCAN_DIR"/*.v "$SCAN_DIR"/*.chains "$SCAN_DIR/run.log"
mkdir -p "$SCAN_DIR"

# ----------------------------------------------------------------------------
# Netlists and chain lengths
# ----------------------------------------------------------------------------
netlists=
lane_chains=
for database in $databases; do
  name=$(basename "$(dirname "$database")")
  NETLIST_ODB=$database NETLIST_OUT=$SCAN_DIR/$name.v \
    openroad -no_init -exit -threads 2 scripts/write_netlist.tcl > "$SCAN_DIR/$name.netlist.log" 2>&1 \
    || fail "no netlist from $database ($SCAN_DIR/$name.netlist.log)"
  SCAN_ODB=$database SCAN_CHAINS_OUT=$SCAN_DIR/$name.chains SCAN_LANE_CHAINS=$lane_chains \
    openroad -no_init -exit -threads 2 scripts/scan_chains.tcl > "$SCAN_DIR/$name.chains.log" 2>&1
  status=$?
  grep -E "^(FAIL|chain)" "$SCAN_DIR/$name.chains.log"
  [ $status -eq 0 ] || fail "chains of $database do not trace"
  netlists="$netlists $SCAN_DIR/$name.v"
  lane_chains=$SCAN_DIR/$name.chains
done
plusargs=$(awk '{ printf "+length%d=%d +invert%d=%d ", $1, $2, $1, $3 }' "$SCAN_DIR/$SCAN_LEVEL.chains")

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# Cells come from Liberty and run in Verilator: the kit's own models in
# Icarus, with zero-delay clock buffers, lose bits behind a clock tree.
yosys -q -p "read_liberty -ignore_miss_func $CELL_LIB; write_verilog -noattr $SCAN_DIR/cells.v" \
  > "$SCAN_DIR/cells.log" 2>&1 || fail "no cell models from $CELL_LIB"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --x-initial unique --x-assign unique \
  --top-module harq_scan_tb -Mdir "$SCAN_DIR/obj" $defines \
  tests/scan/harq_scan_tb.sv $netlists "$SCAN_DIR/cells.v" tests/scan/sg13g2_slgcp_1.v tb/harq_sram_model.v \
  > "$SCAN_DIR/build.log" 2>&1 || fail "the bench does not build ($SCAN_DIR/build.log)"

"$SCAN_DIR/obj/Vharq_scan_tb" +verilator+rand+reset+2 $plusargs > "$SCAN_DIR/run.log" 2>&1
grep -E "^(PASS|FAIL)" "$SCAN_DIR/run.log"
grep -q "^PASS  all" "$SCAN_DIR/run.log" && ! grep -q "^FAIL" "$SCAN_DIR/run.log" \
  || fail "$SCAN_DIR/run.log"
