#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/map
build=${BUILD:-$root/build/unit_map}
simulator=${SIMULATOR:-verilator}
fields=${FIELDS:-120}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

for tool in verilator iverilog vvp; do
  if [ "$simulator" = verilator ] && [ "$tool" != verilator ]; then continue; fi
  if [ "$simulator" = icarus ] && [ "$tool" = verilator ]; then continue; fi
  command -v $tool > /dev/null || { echo "FAIL $tool not found"; exit 1; }
done
[ -f "$cells/sg13g2_stdcell.v" ] || { echo "FAIL clock gate cell model not found in $cells"; exit 1; }

status=0
for bits in "${@:-14 16 20}"; do
  for width in $bits; do
    out=$build/$simulator/rb$width
    rm -rf "$out"
    mkdir -p "$out"

    # The package copy is the only place where RECIP_BITS changes
    sed "s/parameter int RECIP_BITS = [0-9]*;/parameter int RECIP_BITS = $width;/" \
      "$root/rtl/mbe_pkg.sv" > "$out/mbe_pkg.sv"
    if ! grep -q "parameter int RECIP_BITS = $width;" "$out/mbe_pkg.sv"; then
      echo "FAIL RECIP_BITS line not found in rtl/mbe_pkg.sv"
      exit 1
    fi

    # Lint of the two units, with the kit models and the shared package waived
    if [ "$simulator" = verilator ]; then
      if verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps "$here/lint.vlt" \
          "$out/mbe_pkg.sv" "$root/rtl/ihp/mbe_cg.sv" "$root/rtl/mbe_recip.sv" "$root/rtl/mbe_map.sv" \
          -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" --top-module mbe_map > "$out/lint.log" 2>&1 \
          && ! grep -q "^%" "$out/lint.log"; then
        echo "PASS lint RECIP_BITS=$width"
      else
        echo "FAIL lint RECIP_BITS=$width, see $out/lint.log"
        status=1
      fi
    fi

    common=("$out/mbe_pkg.sv" "$here/map_model.sv" "$root/rtl/mbe_recip.sv")
    map=("$root/rtl/ihp/mbe_cg.sv" "$root/rtl/mbe_map.sv" "$here/tb_map.sv")

    for bench in tb_recip tb_map; do
      if [ $bench = tb_recip ]; then files=("${common[@]}" "$here/tb_recip.sv"); else files=("${common[@]}" "${map[@]}"); fi
      log=$out/$bench.log
      if [ "$simulator" = verilator ]; then
        verilator --binary --timing -Wno-fatal -Wno-SPECIFYIGN -j 4 --top-module $bench \
          --Mdir "$out/obj_$bench" -o $bench "${files[@]}" \
          -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" > "$out/$bench.build.log" 2>&1 \
          || { echo "FAIL $bench RECIP_BITS=$width does not build, see $out/$bench.build.log"; status=1; continue; }
        "$out/obj_$bench/$bench" +fields=$fields > "$log" 2>&1 || true
      else
        iverilog -g2012 -o "$out/$bench.vvp" -s $bench "${files[@]}" \
          "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" > "$out/$bench.build.log" 2>&1 \
          || { echo "FAIL $bench RECIP_BITS=$width does not build, see $out/$bench.build.log"; status=1; continue; }
        vvp -n "$out/$bench.vvp" +fields=$fields > "$log" 2>&1 || true
      fi
      if grep -q "^PASS $bench RECIP_BITS=$width " "$log" && ! grep -q "^FAIL\|^ERROR" "$log"; then
        grep "^PASS" "$log"
      else
        echo "FAIL $bench RECIP_BITS=$width, see $log"
        status=1
      fi
    done
  done
done
exit $status
