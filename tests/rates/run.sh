#!/bin/bash
# ============================================================================
# run.sh : short-subpacket rate test of the RTL
# ============================================================================
# Builds the testbench with Verilator and runs +test=short_rates once for
# each seed given (default 1). Passes only if every run ends BENCH PASS.
set -uo pipefail

cd "$(dirname "$0")/../.."
out=${RATES_DIR:-build/rates}
seeds=("${@:-1}")

command -v verilator > /dev/null || { echo "FAIL  verilator is not installed"; exit 1; }
mkdir -p "$out"

# the bench's files in the order that designs/harq.json gives, with a model
# of the kit's clock gate
files=$(python3 -c 'import json; d = json.load(open("designs/harq.json")); print(*(d["files"] + d["bench"]["files"]))')
files="tests/scan/sg13g2_slgcp_1.v $files"

# The testbench compiles to one C++ file of about 27 MB, which took GCC over
# an hour at -O1, so the build stays at -O0.
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD --output-groups 4 --output-split-cfuncs 1000 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module harq_tb -Mdir "$out/obj" -j 4 $files \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "FAIL  the testbench did not build"; exit 1; }

status=0
for seed in "${seeds[@]}"; do
  log="$out/short_rates.seed$seed.log"
  "$out/obj/Vharq_tb" +test=short_rates +seed="$seed" +period_ns=8.138 > "$log" 2>&1
  grep -E "^harq_tb: |BENCH" "$log"
  if [ "$(tail -n 1 "$log")" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    echo "FAIL  short_rates seed $seed ($log)"
    status=1
  else
    echo "PASS  short_rates seed $seed"
  fi
done
exit $status
