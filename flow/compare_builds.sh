#!/usr/bin/env bash
set -euo pipefail

if (($# < 2)); then
  echo "usage: flow/compare_builds.sh BUILD_A BUILD_B [OUT]" >&2
  exit 2
fi
first=$(realpath "$1")
second=$(realpath "$2")
out=${3:-build/compare}
mkdir -p "$out"
out=$(realpath "$out")

stages=(2_floorplan 3_pdn 4_place 5_cts 6_grt 7_route 8_final)
files=(1_synth.v 4_place.def 6_grt.guide 7_route.spef 8_final.def 8_final.v 8_final.spef 8_final.gds)
view_files=(mbe_instant.lef mbe_instant_slow.lib mbe_instant_fast.lib mbe_instant_typ.lib
  mbe_instant_slow_clock.tcl mbe_instant_fast_clock.tcl mbe_instant_typ_clock.tcl)

# DATABASES AS TEXT
# Each stage's database is also written out as DEF and Verilog, which show
# where two databases differ in content. DEF and Verilog are written in name
# order, so only the databases themselves show a difference in the order of
# their objects, which the router follows.
write_text() {
  local build=$1
  local side=$2
  local design=$3
  local folder=$out/$side/$design
  mkdir -p "$folder"
  for stage in "${stages[@]}"; do
    if [[ ! -f $build/$design/$stage.odb ]]; then
      echo "compare builds: $build/$design/$stage.odb not found" >&2
      return 1
    fi
    printf 'read_db %s\nwrite_def %s\nwrite_verilog %s\n' "$build/$design/$stage.odb" \
      "$folder/$stage.def" "$folder/$stage.v" >"$folder/$stage.tcl"
    openroad -exit -no_init -threads 1 -log "$folder/$stage.log" "$folder/$stage.tcl" >/dev/null
  done
}

pids=()
for design in mbe_instant babbitt_mbe; do
  write_text "$first" first $design &
  pids+=($!)
  write_text "$second" second $design &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
if ((status)); then
  echo "FAIL compare builds: a database could not be written out"
  exit 1
fi

# COMPARISON
# The text files decide. A database that differs only in its bytes, with
# its DEF and netlist equal, is reported and counted apart. The resizer's
# setup repair leaves a list of object numbers in the database in an order
# that changes from run to run, and no output shows it (run record
# Repeatable builds).
differences=0
database_differences=0
compare() {
  local label=$1
  local a=$2
  local b=$3
  if [[ ! -f $a || ! -f $b ]]; then
    printf '%-36s missing %s\n' "$label" "$([[ -f $a ]] && echo "$b" || echo "$a")"
    differences=$((differences + 1))
    return
  fi
  local sum_a sum_b
  sum_a=$(sha256sum <"$a" | cut -c1-16)
  sum_b=$(sha256sum <"$b" | cut -c1-16)
  if [[ $sum_a == "$sum_b" ]]; then
    printf '%-36s same     %s\n' "$label" "$sum_a"
  else
    local where
    where=$(cmp "$a" "$b" 2>&1 | head -n 1 | sed 's/.*differ: //' || true)
    printf '%-36s DIFFERS  %s %s, first at %s\n' "$label" "$sum_a" "$sum_b" "$where"
    if [[ $a == *.odb ]]; then
      database_differences=$((database_differences + 1))
    else
      differences=$((differences + 1))
    fi
  fi
}

for design in mbe_instant babbitt_mbe; do
  compare "$design/1_synth.v" "$first/$design/1_synth.v" "$second/$design/1_synth.v"
  for stage in "${stages[@]}"; do
    compare "$design/$stage.odb" "$first/$design/$stage.odb" "$second/$design/$stage.odb"
    compare "$design/$stage.odb as DEF" "$out/first/$design/$stage.def" "$out/second/$design/$stage.def"
    compare "$design/$stage.odb as Verilog" "$out/first/$design/$stage.v" "$out/second/$design/$stage.v"
  done
  for file in "${files[@]:1}"; do
    compare "$design/$file" "$first/$design/$file" "$second/$design/$file"
  done
done
compare "babbitt_mbe/1_synth_sky130.v" "$first/babbitt_mbe/1_synth_sky130.v" "$second/babbitt_mbe/1_synth_sky130.v"
for file in "${view_files[@]}"; do
  compare "mbe_instant/views/$file" "$first/mbe_instant/views/$file" "$second/mbe_instant/views/$file"
done

if ((differences)); then
  echo "FAIL compare builds: $differences files differ or are missing, and $database_differences databases differ in their bytes"
  exit 1
fi
echo "PASS compare builds: every stage's DEF and netlist and every final file of both levels is the same, and $database_differences databases differ in their bytes only"
