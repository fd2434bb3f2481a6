#!/bin/sh
# sh tests/mutants/run.sh OUT NUMBER...
# builds the unmutated RTL and each listed mutant of the sign-off mutant table (tests/mutants/mutate.py)
# with the port monitor and the clock gate model of the scan checks, in Verilator, the simulator of the
# sign-off bench (in another simulator the unmutated runs gave other traces, and one failed), runs every
# bench run of design.json on each with the run options of the sign-off mutant runs, and compares the port traces with tests/mutants/compare.py; JOBS cores (6)
set -e
out=$(mkdir -p "$1" && cd "$1" && pwd)
shift
cd "$(dirname "$0")/../.."
jobs=${JOBS:-6}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="tests/scan/sg13g2_slgcp_1.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# builds
for design in none "$@"; do
  dir=$out/$design
  rm -rf "$dir"
  mkdir -p "$dir"
  python3 tests/mutants/mutate.py "$design" "$dir"
  python3 tests/mutants/port_watch.py rtl/tdec.sv "$dir/port_watch.sv"
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$dir/obj" --cc --main --exe \
    --prefix Vbench --top-module tdec_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
    --output-split-cfuncs 1000 -Itb -I"$dir/rtl" $models -f "$dir/files.f" $bench "$dir/port_watch.sv" \
    > "$dir/build.log" 2>&1
  make -s -C "$dir/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$dir/compile.log" 2>&1
done

# runs, named as the sign-off command names them
python3 -c 'import json; [print(a) for a in json.load(open("design.json"))["bench"]["plusargs"]]' > "$out/runs"
for design in none "$@"; do
  while read -r plusargs; do
    run=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    echo "$out/$design $run $plusargs"
  done < "$out/runs"
done | xargs -P "$jobs" -L 1 sh -c 'dir=$0 run=$1; shift; "$dir/obj/bench" +verilator+seed+1 +verilator+rand+reset+1 \
  "$@" +period_ns=7.8125 "+port_trace=$dir/$run.trace" > "$dir/$run.log" 2>&1 || true'

python3 tests/mutants/compare.py "$out" "$@" | tee "$out/compare.txt"
