#!/bin/sh
# Proves the correlator accumulator with its sticky saturation flag equal to the
# accumulator that saturated in the adding cycle, at every lane count.
#
# The old design is rtl/corr_accum.sv with tests/cases/accum_saturate_at_add's patch
# applied, which takes the flag out again. Yosys exposes the ring registers of both,
# and scripts/accum_equiv.v builds the miter whose output ok holds the invariant:
# each power and error ring place of the old design equals the new place as read
# out, the other rings and the read offsets are equal, and so are all outputs.
# sat proves ok by temporal induction from the cleared state (all registers zero,
# which clear also gives). ACCUM_RTL names another new design, for the bad case.
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build/accum_equiv}
new_rtl=${ACCUM_RTL:-$root/rtl/corr_accum.sv}
lanes=${LANES:-2 3 4 5 6}
rm -rf "$build"
mkdir -p "$build"

cp "$root/rtl/corr_accum.sv" "$build/corr_accum_old.sv"
patch -s "$build/corr_accum_old.sv" < "$root/tests/cases/accum_saturate_at_add/saturate_at_add.patch"

# Writes design $1 at $3 lanes as module $2 with its rings exposed.
expose() {
  yosys -q -l "$build/expose_$2_$3.log" -p "read_slang $1 -G LANES=$3 --top corr_accum; proc; \
    expose w:ring_* w:gain_offset w:term_offset; rename corr_accum $2; write_verilog -noattr $build/$2_$3.v"
}

failed=""
for n in $lanes; do
  expose "$build/corr_accum_old.sv" accum_old "$n"
  expose "$new_rtl" accum_new "$n"
  log="$build/prove_$n.log"
  if yosys -l "$log" -p "read_verilog $build/accum_old_$n.v $build/accum_new_$n.v $root/scripts/accum_equiv.v; \
      chparam -set LANES $n accum_equiv; hierarchy -top accum_equiv; proc; flatten; opt -fast; \
      sat -verify -tempinduct -maxsteps 4 -set-init-zero -prove ok 1 accum_equiv" > /dev/null 2>&1 \
    && grep -q "Induction step proven: SUCCESS" "$log"; then
    echo "accum_equiv: lanes $n proved by induction"
  else
    echo "accum_equiv: lanes $n NOT PROVED (see $log)"
    grep -E "failed|FAIL|ERROR" "$log" | head -5
    failed="$failed $n"
  fi
done

if [ -n "$failed" ]; then
  echo "ACCUM EQUIV FAIL: lanes$failed"
  exit 1
fi
echo "ACCUM EQUIV PASS: lanes $lanes"
