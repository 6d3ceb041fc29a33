#!/usr/bin/env bash
set -euo pipefail

instance_out=${INSTANCE_OUT:-build/signoff/mbe_instant}
top_out=${TOP_OUT:-build/signoff/babbitt_mbe}
views=${INSTANCE_VIEWS:-build/mbe_instant/views}
out=${FLAT_TIMING_DIR:-build/flat_timing}
trial=0

case "${1:-}" in
  "") ;;
  --placed) trial=1 ;;
  *) echo "usage: flow/flat_timing.sh [--placed]" >&2; exit 2 ;;
esac

for tool in sta openroad; do
  if ! command -v $tool >/dev/null; then
    echo "FAIL flat timing: $tool is not on PATH" >&2
    exit 1
  fi
done

# PLACED TRIAL
# Until both levels are routed and signed off, netlists are written from the
# placed databases into folders laid out like a sign-off output.
if [ $trial = 1 ]; then
  out=${FLAT_TIMING_DIR:-build/flat_timing/placed_trial}
  instance_out=$out/mbe_instant
  top_out=$out/babbitt_mbe
  for design in mbe_instant babbitt_mbe; do
    mkdir -p $out/$design/layout
    database=build/$design/4_place.odb
    if [ ! -s $database ]; then
      echo "FAIL flat timing: $database does not exist" >&2
      exit 1
    fi
    echo "read_db $database
write_verilog $out/$design/layout/final.v" >$out/$design/write.tcl
    openroad -exit -no_init -no_splash -threads 1 -log $out/$design/write.log $out/$design/write.tcl >/dev/null
    test -s $out/$design/layout/final.v
  done
fi

# SESSIONS
# One sta session per mode and corner, the three corners of a mode at a
# time with two threads each.
mkdir -p $out
for mode in func shift; do
  for corner in slow typ fast; do
    rm -f $out/${mode}_$corner.rpt $out/${mode}_$corner.boundary.tsv $out/${mode}_$corner.compare.rpt
  done
done

run_session() {
  local mode=$1 corner=$2
  SIGNOFF_MODE=$mode CORNER=$corner REPORT=$out/${mode}_$corner.rpt PLACED_TRIAL=$trial \
    INSTANCE_OUT=$instance_out TOP_OUT=$top_out BOUNDARY_PATHS=$out/${mode}_$corner.boundary.tsv \
    sta -no_init -no_splash -threads 2 -exit flow/flat_timing.tcl >$out/${mode}_$corner.log 2>&1
}

# Runs a session function for the three corners of each mode side by side
each_corner() {
  local session=$1 mode corner job
  for mode in func shift; do
    local started=()
    for corner in slow typ fast; do
      $session $mode $corner &
      started+=($!)
    done
    for job in "${started[@]}"; do
      wait $job || status=1
    done
  done
}

status=0
each_corner run_session

# BOUNDARY PATHS AGAINST THE INSTANCE VIEWS
# The top's own database, timed with the instance views as its sign-off
# times it, beside the flat paths. The placed trial has no views to match.
compare_session() {
  local mode=$1 corner=$2
  SIGNOFF_MODE=$mode CORNER=$corner REPORT=$out/${mode}_$corner.compare.rpt TOP_OUT=$top_out \
    INSTANCE_VIEWS=$views FLAT_PATHS=$out/${mode}_$corner.boundary.tsv \
    openroad -exit -no_init -no_splash -threads 2 flow/boundary_compare.tcl >$out/${mode}_$corner.compare.log 2>&1
}

if [ $trial = 0 ]; then
  each_corner compare_session
fi

# SUMMARY
{
  if [ $trial = 1 ]; then
    echo "Trial on netlists written from the placed databases: no parasitics, ideal clocks."
  fi
  printf '%-6s %-6s %9s %10s %9s %10s %9s %9s %9s  %s\n' mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" \
    "crossing" "crossing" "boundary" verdict
  printf '%-6s %-6s %9s %10s %9s %10s %9s %9s %9s\n' "" "" "" "" "" "" setup hold skew
  for mode in func shift; do
    for corner in slow typ fast; do
      line=$(grep -h '^SUMMARY' $out/${mode}_$corner.rpt 2>/dev/null || true)
      if [ -z "$line" ]; then
        printf '%-6s %-6s %s\n' $mode $corner "no summary: the session stopped, see $out/${mode}_$corner.log"
        status=1
        continue
      fi
      set -- $line
      printf '%-6s %-6s %9s %10s %9s %10s %9s %9s %9s  %s\n' $2 $3 $5 $7 $9 ${11} ${13} ${15} ${17} ${18}
    done
  done
  for mode in func shift; do
    for corner in slow typ fast; do
      grep -h '^FAIL' $out/${mode}_$corner.rpt 2>/dev/null | sed "s/^/$mode $corner: /" || true
    done
  done
  if [ $trial = 0 ]; then
    for mode in func shift; do
      for corner in slow typ fast; do
        line=$(grep -h '^COMPARED' $out/${mode}_$corner.compare.rpt 2>/dev/null || true)
        if [ -z "$line" ]; then
          echo "$mode $corner: no comparison with the instance views, see $out/${mode}_$corner.compare.log"
          status=1
        else
          echo "$mode $corner: $line"
        fi
      done
    done
  fi
  if [ $status != 0 ]; then
    echo "flat timing FAILED"
  elif [ $trial = 1 ]; then
    echo "flat timing trial passed, which is no sign-off result"
  else
    echo "flat timing passed"
  fi
} >$out/summary.txt

cat $out/summary.txt
exit $status
