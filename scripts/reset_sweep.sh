#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "reset_sweep: FAIL, $*"
  exit 1
}

for tool in verilator jq patch xargs; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done

# The rst_core_ring run resets the core at these times after the last byte of
# a read and of a WEIGHT write, each with a 1 ns and a 500 ns pulse.
points=${SWEEP_POINTS:-400}
step_ns=0.125

case_dir=${1:-}
sweeps=${SIMCHECKS_DIR:-$root/build/simchecks}
build=$sweeps/reset_sweep
if [ -n "$case_dir" ]; then
  [ -d "$case_dir" ] || fail "no case folder $case_dir"
  build=$build-$(basename "$case_dir")
fi
rm -rf "$build"
mkdir -p "$build/runs"

# SOURCES
files=$(jq -r '.files[]' design.json)
models=$(jq -r '.macros[] | "models/" + . + ".sv"' design.json)
bench=$(jq -r '.bench.files[]' design.json)
for file in $files $models $bench tests/reset_x/kit_cells.sv; do
  [ -f "$file" ] || fail "$file is missing"
done

# A case applies its patches to a copy of the sources, never to the checkout.
# A file that a patch adds is compiled after the listed ones.
extra=""
if [ -n "$case_dir" ]; then
  set -- "$case_dir"/*.patch
  [ -f "$1" ] || fail "$case_dir holds no patch"
  mkdir -p "$build/source"
  for file in $files $models; do
    mkdir -p "$build/source/$(dirname "$file")"
    cp "$file" "$build/source/$file"
  done
  for patch_file in "$@"; do
    echo "patch -p1 < $patch_file"
    patch -p1 -s -d "$build/source" < "$patch_file" || fail "$patch_file does not apply"
    for added in $(sed -n 's#^+++ b/\([^[:space:]]*\).*#\1#p' "$patch_file"); do
      echo " $files $models " | grep -q " $added " || extra="$extra $added"
    done
  done
  source_root=$build/source
else
  source_root=$root
fi

sources=""
for file in $files $models $extra; do
  sources="$sources $source_root/$file"
done

# BUILD
echo "verilator --binary --timing --top-module ssbm_tb (design.json files, SRAM models, kit cells, bench)"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module ssbm_tb -Mdir "$build/obj" -o bench $sources tests/reset_x/kit_cells.sv $bench \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; fail "the bench does not build"; }

# SWEEP
# Each run writes one line: its reset time, its verdict and the four answers
# in the order read 1 ns, read 500 ns, write 1 ns, write 500 ns.
echo "$points runs of +test=rst_core_ring, reset times 0 to $(awk "BEGIN { print ($points - 1) * $step_ns }") ns, 4 at a time"
export SWEEP_BENCH="$build/obj/bench" SWEEP_RUNS="$build/runs" SWEEP_STEP="$step_ns"
seq 0 $((points - 1)) | xargs -P 4 -n 1 sh -c '
  delay=$(awk "BEGIN { printf \"%.3f\", $0 * $SWEEP_STEP }")
  log=$SWEEP_RUNS/$0.log
  $SWEEP_BENCH +verilator+seed+1 +test=rst_core_ring +period_ns=1 \
    +read_reset_ns=$delay +write_reset_ns=$delay > $log 2>&1
  verdict=$(grep -E "^BENCH (PASS|FAIL)" $log | tail -1 | cut -d" " -f2)
  answers=$(sed -n "s/^NOTE \(read\|write\) of .* status \(..\)\$/\2/p" $log | tr "\n" " ")
  echo "$delay ${verdict:-NONE} $answers"' | sort -n > "$build/sweep.txt"

# VERDICT
# A run without its own last line, or without four answers, fails as well.
runs=$(wc -l < "$build/sweep.txt")
[ "$runs" -eq "$points" ] || fail "$runs of $points runs reported, see $build/runs"
awk '{ a = $3 " " $4 " " $5 " " $6; n[a]++; if (!(a in low)) low[a] = $1; high[a] = $1 }
     END { for (a in n) printf "  answers %s at %d reset times, %s to %s ns\n", a, n[a], low[a], high[a] }' \
  "$build/sweep.txt" | sort -k10 -n
if [ -n "$case_dir" ] && [ -f "$sweeps/reset_sweep/sweep.txt" ]; then
  awk 'NR == FNR { a[$1] = $3 " " $4 " " $5 " " $6; next }
       ($1 in a) && a[$1] != $3 " " $4 " " $5 " " $6 { if (!n++) low = $1; high = $1 }
       END { if (n) printf "  answers differ from the unpatched sweep at %d reset times, %s to %s ns\n", n, low, high;
             else print "  answers equal the unpatched sweep at every reset time" }' \
    "$sweeps/reset_sweep/sweep.txt" "$build/sweep.txt"
fi
failed=$(awk '$2 != "PASS" || NF != 6' "$build/sweep.txt")
if [ -n "$failed" ]; then
  echo "$failed" | head -5
  fail "$(echo "$failed" | wc -l) of $points reset times, logs in $build/runs"
fi
echo "reset_sweep: PASS, $points of $points reset times"
