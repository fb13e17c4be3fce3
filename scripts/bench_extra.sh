#!/bin/bash
# The bench runs that the sign-off command's bench check leaves out, since it
# takes at most twelve: each built once with Verilator and run with three seeds.
# usage: scripts/bench_extra.sh SOURCE_ROOT OUT_DIR [PLUSARG...]
set -u
root=$1
out=$2
shift 2
runs="stop_all_drain disable_stopped disable_receiving path_disable_held cpl_after_path_reset stop_after_path_disable"
seeds="1 2 3"

files=$(python3 - "$root" <<'PY'
import json, sys
root = sys.argv[1]
design = json.load(open(f"{root}/designs/pta_top.json"))
names = design["files"] + [f"tb/models/{m}" for m in ("ICGx1_ASAP7_75t_R.sv", "fakeram7_64x256.sv", "fakeram_256x64.sv")]
names += design["bench"]["files"]
print(" ".join(n if n.startswith("/") or n.startswith("build/") else f"{root}/{n}" for n in names))
PY
) || { echo "BENCH EXTRA FAIL: no file list from $root/designs/pta_top.json"; exit 1; }

mkdir -p "$out"
if ! verilator --binary --timing -j 4 --top-module pta_tb -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --assert --output-split 3000 -CFLAGS -O1 -Mdir "$out/obj_dir" -o Vbench $files > "$out/build.log" 2>&1; then
  echo "BENCH EXTRA FAIL: the testbench did not build (see $out/build.log)"
  exit 1
fi

status=0
for run in $runs; do
  for seed in $seeds; do
    log="$out/$run.$seed.log"
    (cd "$root" && timeout 600 "$out/obj_dir/Vbench" +test=$run +seed=$seed "$@") > "$log" 2>&1
    if grep -q '^BENCH PASS' "$log"; then
      echo "$run seed $seed: $(grep -m1 '^run ' "$log")"
    else
      echo "$run seed $seed: FAIL ($(grep -m1 'BENCH FAIL\|Assertion' "$log" | cut -c1-160))"
      status=1
    fi
  done
done
if [ $status -eq 0 ]; then
  echo "BENCH EXTRA PASS: $runs with seeds $seeds"
else
  echo "BENCH EXTRA FAIL"
fi
exit $status
