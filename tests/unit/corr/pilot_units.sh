#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/corr/pilot_units}
mkdir -p "$build/data"

python3 "$root/tests/unit/corr/pilot_units.py" write "$build/data"

verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -Mdir "$build/obj" -I"$build/data" -y "$root/rtl" -y "$root/models" --top-module pilot_units_tb \
  "$root/rtl/ssbm_pkg.sv" "$root/tests/unit/corr/pilot_units_tb.sv" > "$build/build.log"

(cd "$build/data" && "$build/obj/Vpilot_units_tb") | tee "$build/run.log"
grep -q "^BENCH DONE" "$build/run.log"
python3 "$root/tests/unit/corr/pilot_units.py" check "$build/data/pilot_units_entries.hex"
