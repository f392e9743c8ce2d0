#!/bin/bash
# Abort report of otoro_cgra with rst_n reaching the abort event flops one clk edge late, in
# Verilator: fails on a missing tool, a build error, a time-out, a missing verdict, or a reset
# during a run or a drain that leaves STATUS.ABORTED clear.
#
#   checks/reset_skew.sh [--rtl DIR] [--out DIR] [--threads N]
#
# The testbench (tb/otoro_reset_skew_tb.sv) reaches into the design, which the sign-off bench must
# not, so it runs here and not among the bench runs.
set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
RTL_DIR="$ROOT/rtl"
OUT="$ROOT/build/bench/reset_skew"
THREADS=2

fail() {
  echo "RESET SKEW FAIL: $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) RTL_DIR=$(cd "$2" && pwd) || fail "no folder $2"; shift 2 ;;
    --out) OUT=$2; shift 2 ;;
    --threads) THREADS=$2; shift 2 ;;
    *) echo "usage: $0 [--rtl DIR] [--out DIR] [--threads N]"; exit 2 ;;
  esac
done

command -v verilator > /dev/null || fail "verilator not found"
mkdir -p "$OUT" || fail "cannot create $OUT"

# SOURCES, package first
[ -f "$RTL_DIR/otoro_pkg.sv" ] || fail "no otoro_pkg.sv in $RTL_DIR"
RTL_FILES="$RTL_DIR/otoro_pkg.sv"
for file in "$RTL_DIR"/*.sv; do
  [ "$(basename "$file")" = otoro_pkg.sv ] || RTL_FILES="$RTL_FILES $file"
done
MODELS="$ROOT/rtl/models/fakeram_256x64.sv $ROOT/rtl/models/fakeregfile_128x64.sv"
MODELS="$MODELS $ROOT/rtl/models/fakeram7_64x256.sv $ROOT/tb/models/ICGx1_ASAP7_75t_R.v"
BENCH="$ROOT/tb/otoro_tb_pkg.sv $ROOT/tb/tb_axil_master.sv $ROOT/tb/otoro_reset_skew_tb.sv"
for file in $MODELS $BENCH; do
  [ -f "$file" ] || fail "missing $file"
done

# BUILD
# The C++ is compiled without optimization: the run is short and the build takes a tenth of the time.
rm -rf "$OUT/obj"
rm -f "$OUT/build.log" "$OUT/run.log"
timeout 900 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j "$THREADS" \
  -CFLAGS -O0 --top-module otoro_reset_skew_tb -Mdir "$OUT/obj" $RTL_FILES $MODELS $BENCH -o otoro_reset_skew_tb \
  > "$OUT/build.log" 2>&1
status=$?
[ $status -eq 0 ] && [ -x "$OUT/obj/otoro_reset_skew_tb" ] \
  || fail "verilator build error ($status), see $OUT/build.log: $(grep -m1 '%Error' "$OUT/build.log")"

# RUN
(cd "$ROOT" && timeout 300 "$OUT/obj/otoro_reset_skew_tb") > "$OUT/run.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "time-out, see $OUT/run.log"
grep -q "^RESET SKEW FAIL\|^BENCH FAIL" "$OUT/run.log" && fail "$(grep -m1 '^ERROR' "$OUT/run.log"), see $OUT/run.log"
[ $status -eq 0 ] || fail "run ended with status $status, see $OUT/run.log"
grep -q "^RESET SKEW PASS" "$OUT/run.log" || fail "no verdict in $OUT/run.log"

grep -B1 "^RESET SKEW PASS" "$OUT/run.log" | head -n1
echo "RESET SKEW PASS"
