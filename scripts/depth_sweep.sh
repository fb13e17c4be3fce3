#!/bin/bash
# usage: scripts/depth_sweep.sh [DEPTH ...]    (default 8 12 20)
# Runs every bench run of designs/pta_top.json on a copy of the sources with
# TRACKER_DEPTH changed, in build/depth/dDEPTH, and prints pass or fail of each
# run with the throughput and latency figures. The bench is built with
# Verilator as the sign-off command builds it. With SIMULATOR set to a
# simulator that takes -f, --top and plusargs (tools/ names the one in use),
# each run goes through that instead. Outside CI.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out_root=$(realpath -m "${DEPTH_OUT:-$root/build/depth}")
build_jobs=${BUILD_JOBS:-3}
depths=("$@")
[ ${#depths[@]} -eq 0 ] && depths=(8 12 20)
cd "$root" || exit 1

design=designs/pta_top.json
if [ ! -f "$design" ]; then
  echo "DEPTH SWEEP FAIL: no $design"
  exit 1
fi

# sources, bench files, runs and the first clock's period
read_design() {
  python3 - "$design" "$1" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
if sys.argv[2] == "files":
    print("\n".join(design["files"] + design["bench"]["files"]))
elif sys.argv[2] == "runs":
    print("\n".join(design["bench"]["plusargs"]))
else:
    print(design["clocks"][0]["period_ns"])
EOF
}

files=$(read_design files) || { echo "DEPTH SWEEP FAIL: $design unreadable"; exit 1; }
mapfile -t runs < <(read_design runs)
period=$(read_design period)
models=$(ls tb/models/*.sv)

verdict=PASS
summary="$out_root/summary.txt"
mkdir -p "$out_root"
: > "$summary"

for depth in "${depths[@]}"; do
  work="$out_root/d$depth"
  rm -rf "$work"
  mkdir -p "$work"
  cp -R rtl tb designs tests "$work/"

  # the copy's depth, checked so that a changed declaration is not missed
  sed -i -E "s/(localparam int TRACKER_DEPTH = )[0-9]+;/\1$depth;/" "$work/rtl/common/pta_pkg.sv"
  if ! grep -q "localparam int TRACKER_DEPTH = $depth;" "$work/rtl/common/pta_pkg.sv"; then
    echo "d$depth: TRACKER_DEPTH not set in the copy"
    echo "d$depth build FAIL" >> "$summary"
    verdict=FAIL
    continue
  fi

  printf '%s\n' $models $files | sed "s#^#$work/#" > "$work/files.f"

  if [ -z "${SIMULATOR:-}" ]; then
    if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
         -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
         --cc --main --exe --prefix Vbench --top-module pta_tb -o bench --Mdir "$work/obj" \
         -I"$work/rtl/common" -f "$work/files.f" > "$work/build.log" 2>&1 ||
       ! make -s -C "$work/obj" -f Vbench.mk -j "$build_jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$work/build.log" 2>&1; then
      echo "d$depth: bench build failed (see $work/build.log)"
      echo "d$depth build FAIL" >> "$summary"
      verdict=FAIL
      continue
    fi
  fi

  # each run from the copy's root, which holds the bench's vectors
  for plusargs in "${runs[@]}"; do
    name=$(sed -E 's/^\+//; s/ \+/,/g' <<< "$plusargs")
    log="$work/run.$name.log"
    if [ -z "${SIMULATOR:-}" ]; then
      (cd "$work" && timeout 120 obj/bench +verilator+seed+1 $plusargs +period_ns=$period) > "$log" 2>&1
    else
      (cd "$work" && timeout 120 $SIMULATOR --timescale 1ns/1ps -f files.f --top pta_tb \
         $plusargs +period_ns=$period) > "$log" 2>&1
    fi
    status=$?
    result=PASS
    if [ $status -ne 0 ] || grep -q 'BENCH FAIL' "$log" || [ "$(grep 'BENCH' "$log" | tail -1)" != "BENCH PASS" ]; then
      result=FAIL
      verdict=FAIL
    fi
    figures=$(grep -h '^FIGURE' "$log" | cut -d ' ' -f 2- | paste -sd ' ' -)
    echo "d$depth $name $result $figures" | sed 's/ $//' >> "$summary"
    if [ $result = FAIL ]; then
      echo "d$depth $name: exit $status, first failure:"
      grep -m 1 'BENCH FAIL\|rror' "$log"
    fi
  done
done

cat "$summary"
echo "DEPTH SWEEP $verdict: TRACKER_DEPTH ${depths[*]}, $(wc -l < "$summary") runs in $summary"
[ $verdict = PASS ]
