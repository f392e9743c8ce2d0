#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

mode=func
corners="slow fast"
estimate=0
top_parasitics=extracted
export_only=0
while [ $# -gt 0 ]; do
  case $1 in
    --mode) mode=$2; shift 2 ;;
    --corner) corners=$2; shift 2 ;;
    --placed) top_parasitics=placement; shift ;;
    --estimate) top_parasitics=placement; estimate=1; shift ;;
    --export-only) export_only=1; shift ;;
    *)
      echo "usage: checks/flat_timing.sh [--mode func|shift] [--corner slow|fast] [--placed | --estimate] [--export-only]" >&2
      exit 2 ;;
  esac
done

top_odb=${OTORO_TOP_ODB:-$root/build/otoro_cgra/base/final.odb}
slice_odb=${OTORO_SLICE_ODB:-$root/build/otoro_slice/base/final.odb}
out=${OTORO_FLAT_OUT:-$root/build/flat_timing/$mode}
threads=${OTORO_THREADS:-4}
mkdir -p "$out"

# NETLISTS AND PARASITICS
# Each level's netlist and SPEF are written from its database unless they are given. A routed
# database is extracted with the platform's rules, which serve every corner. Before the top is
# routed, --placed takes its parasitics from placement, and --estimate also replaces its clock
# nets by an ideal network until it has a tree.
cat > "$out/export.tcl" <<'EOF'
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_message STA 1212
foreach vt {L R SL} {
  foreach name [list AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
      OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib SIMPLE_${vt}VT_SS_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}
read_db $::env(EXPORT_ODB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    if {!$signal} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(EXPORT_NETLIST)

if {$::env(EXPORT_PARASITICS) eq "extracted"} {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
  }
  if {!$routed} { error "$::env(EXPORT_ODB) has no routed net, so it can't be extracted" }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(EXPORT_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(EXPORT_SPEF)
}
EOF

export_level() {
  local level=$1 odb=$2 parasitics=$3
  if [ ! -f "$odb" ]; then
    echo "flat timing: ERROR: no database $odb for $level" >&2
    exit 2
  fi
  echo "flat timing: $level from $odb ($(stat -c '%s bytes, %y' "$odb"), $parasitics)"
  EXPORT_ODB=$odb EXPORT_NETLIST=$out/$level.v EXPORT_SPEF=$out/$level.spef EXPORT_PARASITICS=$parasitics \
    openroad -exit -no_init -threads "$threads" "$out/export.tcl" > "$out/export_$level.log" 2>&1 || {
      echo "flat timing: ERROR: export of $level failed, see $out/export_$level.log" >&2
      tail -3 "$out/export_$level.log" >&2
      exit 2
    }
}

if [ -z "${OTORO_TOP_NETLIST:-}" ]; then
  export_level otoro_cgra "$top_odb" "$top_parasitics"
  export OTORO_TOP_NETLIST=$out/otoro_cgra.v OTORO_TOP_SPEF=${OTORO_TOP_SPEF:-$out/otoro_cgra.spef}
fi
if [ -z "${OTORO_SLICE_NETLIST:-}" ]; then
  export_level otoro_slice "$slice_odb" extracted
  export OTORO_SLICE_NETLIST=$out/otoro_slice.v OTORO_SLICE_SPEF=${OTORO_SLICE_SPEF:-$out/otoro_slice.spef}
fi
if [ "$export_only" -eq 1 ]; then
  exit 0
fi

# TIMING
# Each corner runs in an sta process of its own, so that no cell can bind to the other
# corner's library.
status=0
for corner in $corners; do
  log=$out/$corner.log
  set +e
  OTORO_CORNER=$corner OTORO_MODE=$mode OTORO_ESTIMATE=$estimate OTORO_TOP_PARASITICS=$top_parasitics \
    OTORO_REPORT_DIR=$out \
    /usr/bin/time -f "%e %M" -o "$out/$corner.time" \
    sta -no_init -no_splash -exit -threads "$threads" "$root/checks/flat_timing.tcl" > "$log" 2>&1
  result=$?
  set -e
  grep -v '^Warning' "$log" || true
  echo "flat timing: $(grep -c '^Warning' "$log" || true) warnings in $log"
  if [ "$result" -ne 0 ]; then
    grep '^Warning' "$log" | head -5 || true
  fi
  read -r seconds memory < <(tail -1 "$out/$corner.time")
  echo "flat timing: $corner took ${seconds} s, peak memory $((memory / 1024)) MB, exit $result"
  if [ "$result" -ne 0 ] && [ "$status" -eq 0 ]; then
    status=$result
  fi
done
exit "$status"
