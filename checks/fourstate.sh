#!/bin/bash
# Four-state run of otoro_cgra in Icarus Verilog: fails on a build error, a time-out,
# or any control output that is X or Z once both resets are released.
#
#   checks/fourstate.sh [--front yosys|icarus] [--rtl DIR] [--out DIR]
#
# The yosys front end elaborates the RTL with read_slang and hands Icarus the
# processed design, because Icarus 13 rejects parts of the RTL's SystemVerilog.
# The icarus front end compiles the RTL sources directly.
set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
FRONT=yosys
RTL_DIR="$ROOT/rtl"
OUT="$ROOT/build/bench/fourstate"

while [ $# -gt 0 ]; do
  case "$1" in
    --front) FRONT=$2; shift 2 ;;
    --rtl) RTL_DIR=$(cd "$2" && pwd); shift 2 ;;
    --out) OUT=$2; shift 2 ;;
    *) echo "usage: $0 [--front yosys|icarus] [--rtl DIR] [--out DIR]"; exit 2 ;;
  esac
done

fail() {
  echo "FOURSTATE FAIL: $*"
  exit 1
}

for tool in iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$OUT" || fail "cannot create $OUT"

# SOURCES, package first
[ -f "$RTL_DIR/otoro_pkg.sv" ] || fail "no otoro_pkg.sv in $RTL_DIR"
RTL_FILES="$RTL_DIR/otoro_pkg.sv"
for file in "$RTL_DIR"/*.sv; do
  [ "$(basename "$file")" = otoro_pkg.sv ] || RTL_FILES="$RTL_FILES $file"
done
MODELS="$ROOT/rtl/models/fakeram_256x64.sv $ROOT/rtl/models/fakeregfile_128x64.sv"
MODELS="$MODELS $ROOT/rtl/models/fakeram7_64x256.sv $ROOT/tb/models/ICGx1_ASAP7_75t_R.v"
for file in $MODELS "$ROOT/tb/otoro_fourstate_tb.sv"; do
  [ -f "$file" ] || fail "missing $file"
done

# ELABORATION
case "$FRONT" in
  yosys)
    command -v yosys > /dev/null || fail "yosys not found"
    DESIGN="$OUT/otoro_cgra_elab.v"
    rm -f "$DESIGN"
    timeout 600 yosys -q -l "$OUT/yosys.log" -p "read_verilog -lib $MODELS; \
      read_slang $RTL_FILES --top otoro_cgra; hierarchy -top otoro_cgra; proc; bwmuxmap; opt_clean; \
      write_verilog -noattr $DESIGN" > /dev/null 2>&1 \
      || fail "yosys could not elaborate the RTL, see $OUT/yosys.log"
    [ -s "$DESIGN" ] || fail "yosys wrote no design"
    ;;
  icarus)
    DESIGN="$RTL_FILES"
    ;;
  *)
    fail "unknown front end $FRONT"
    ;;
esac

# BUILD AND RUN
rm -f "$OUT/fourstate.vvp" "$OUT/iverilog.log" "$OUT/run.log"
timeout 600 iverilog -g2012 -o "$OUT/fourstate.vvp" -s otoro_fourstate_tb \
  "$ROOT/tb/otoro_fourstate_tb.sv" $DESIGN $MODELS > "$OUT/iverilog.log" 2>&1
status=$?
[ $status -eq 0 ] && [ -f "$OUT/fourstate.vvp" ] \
  || fail "iverilog build error ($status), see $OUT/iverilog.log: $(grep -m1 -i error "$OUT/iverilog.log")"

(cd "$ROOT" && timeout 900 vvp -n "$OUT/fourstate.vvp") > "$OUT/run.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "vvp ended with status $status, see $OUT/run.log"
grep -q "^FOURSTATE FAIL" "$OUT/run.log" && fail "$(grep -m1 '^cycles with X' "$OUT/run.log"), see $OUT/run.log"
[ "$(grep -v '^\s*$' "$OUT/run.log" | grep -v '^VCD\|\$finish' | tail -n1)" = "FOURSTATE PASS" ] \
  || fail "no verdict in $OUT/run.log"

grep -B1 "^FOURSTATE PASS" "$OUT/run.log" | head -n1
echo "FOURSTATE PASS ($FRONT front end)"
