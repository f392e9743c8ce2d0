#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

mode=func
corners="slow fast"
while [ $# -gt 0 ]; do
  case $1 in
    --mode) mode=$2; shift 2 ;;
    --corner) corners=$2; shift 2 ;;
    *)
      echo "usage: checks/correlation.sh [--mode func|shift] [--corner slow|fast]" >&2
      exit 2 ;;
  esac
done

export OTORO_TOP_ODB=${OTORO_TOP_ODB:-$root/build/otoro_cgra/base/final.odb}
export OTORO_SLICE_ODB=${OTORO_SLICE_ODB:-$root/build/otoro_slice/base/final.odb}
export OTORO_SLICE_VIEWS=${OTORO_SLICE_VIEWS:-$root/build/otoro_cgra/abstract/final}
out=${OTORO_CORRELATION_OUT:-$root/build/correlation/$mode}
threads=${OTORO_THREADS:-3}
mkdir -p "$out"

# NETLISTS AND PARASITICS
# Written by the flat check's own export unless they are given.
OTORO_FLAT_OUT=$out OTORO_THREADS=$threads "$root/checks/flat_timing.sh" --export-only
export OTORO_TOP_NETLIST=${OTORO_TOP_NETLIST:-$out/otoro_cgra.v}
export OTORO_TOP_SPEF=${OTORO_TOP_SPEF:-$out/otoro_cgra.spef}
export OTORO_SLICE_NETLIST=${OTORO_SLICE_NETLIST:-$out/otoro_slice.v}
export OTORO_SLICE_SPEF=${OTORO_SLICE_SPEF:-$out/otoro_slice.spef}

# TIMING
# The views step runs in openroad, which reads the routed database as sign-off does. Each step
# and corner is a process of its own. Flat timing does not depend on the views, so its rows can
# come from an earlier run on the same databases (OTORO_FLAT_ROWS, a folder).
steps="views flat compare"
if [ -n "${OTORO_FLAT_ROWS:-}" ]; then
  steps="views compare"
fi
status=0
for corner in $corners; do
  rm -f "$out/views_${mode}_${corner}.tsv" "$out/views_pins_${mode}_${corner}.tsv" "$out/correlation_${mode}_${corner}.tsv"
  for step in $steps; do
    log=$out/${step}_${corner}.log
    case $step in
      views) command=(openroad -no_init -no_splash -exit -threads "$threads") ;;
      flat) rm -f "$out/flat_${mode}_${corner}.tsv"; command=(sta -no_init -no_splash -exit -threads "$threads") ;;
      compare) command=(sta -no_init -no_splash -exit -threads 1) ;;
    esac
    set +e
    OTORO_CORRELATION_STEP=$step OTORO_CORNER=$corner OTORO_MODE=$mode OTORO_REPORT_DIR=$out \
      /usr/bin/time -f "%e %M" -o "$out/${step}_${corner}.time" \
      "${command[@]}" "$root/checks/correlation.tcl" > "$log" 2>&1
    result=$?
    set -e
    grep -v -e '^Warning' -e '^\[WARNING' "$log" || true
    read -r seconds memory < <(tail -1 "$out/${step}_${corner}.time")
    echo "correlation: $step $corner took ${seconds} s, peak memory $((memory / 1024)) MB, exit $result"
    if [ "$result" -ne 0 ] && { [ "$status" -eq 0 ] || [ "$result" -eq 2 ]; }; then
      status=$result
    fi
    if [ "$result" -eq 2 ]; then
      break
    fi
  done
done
exit "$status"
