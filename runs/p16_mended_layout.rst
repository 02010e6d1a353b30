==================================================
P16: the layout of the mended design
==================================================

Run P16 built the design with the five mends of review rows F1 to F5 from
synthesis to the ECO stage's GDS, and signed it off. The flow stages ran in a
copy of the work tree taken when the mended RTL was complete; every file
that a flow stage reads (``rtl/``, ``constraints/``, ``flow/``,
``design.json``, ``models/``, ``signoff/``) was byte for byte that of
``52876f6`` to ``d472d72``, which change none of them. The flow, the
constraints apart from the clamp bounds, and the outline are release 1.1's.
Before the sign-off the copy was replaced by ``d472d72``'s files, and the
sign-off and the own checks ran there on the ECO stage's database. It is
not a release run, since the stages ran in a copy of the work tree and not
in a clean checkout, and ``make signoff`` was not run end to end.

The flow ran on 4 threads (detailed routing on 8) beside other jobs: the
integration of the mends, the CI run of the work tree and a CI dry run of
``0908787`` from a clean clone, which passed in 40 minutes.

Stages
======

================================  ============================  ============================
Stage                             release 1.1 (``60effff``)     P16
================================  ============================  ============================
synthesis                         112,831 cells, 4.0 min        121,649 cells, 4.3 min
starting utilization              53.67%                        55.51%
global placement                  22.2 min                      29.0 min
detailed placement, setup         not recorded                  +60.6 ps (ideal clocks)
clock trees, setup / hold         not recorded                  +40.5 / +9.7 ps, 57% utilization
global route, setup before/after  -28.4 / +19.7 ps              +14.4 / +20.1 ps, 0 overflow
detailed route                    70.9 min, 0 violations        84.0 min, 0 violations, 24.0 GB
routed, sign-off parasitics       +29.8 ps, hold -3.5 ps        +38.9 ps, hold -4.0 ps
ECO                               hold only                     hold only: 70 cells, 124 nets
================================  ============================  ============================

Sign-off
========

On the ECO stage's database, in the copy with ``d472d72``'s files, a
sign-off run with ``--record`` (``signoff run signoff/ssbm.toml -D
stage_dir=build/ssbm/eco --record -j 12``, 58 minutes) ended::

   PASS  slack        42 of 42 items passed, 1601 s
   PASS  clocks       19 of 19 items passed, 2723 s
   PASS  rtl          7 of 7 items passed, 2056 s
   PASS  ir           2 of 2 items passed, 1670 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_post_cycles=5075 synth_cells=1.2164e+05 die_area_um2=66917 core_area_um2=61156 cell_area_um2=19118 wire_length_um=8.7159e+05 power_mw=118.95 period_ns=1 setup_slack_ns=0.038949 hold_slack_ns=0.004805 timed_endpoints=94225 exceptions=28 excepted_endpoints=4190 max_delays_ns=17
   SIGNOFF PASS ssbm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The other 23 checks passed. The lock check did not apply, because the copy
had no locked limits beside it (in the repository it passes), and the record
check did not apply, because this run wrote ``runs/signoff.csv``. The
``rtl`` check proved the final netlist against the RTL except 585 of 73,536
compare points, which rest on 20,000 random cycles, as in release 1.1.

=====================================  =========================  =========================
Figure (sign-off)                      release 1.1                P16
=====================================  =========================  =========================
setup, func SS                         +29.6 ps                   +38.9 ps (correlator lane 0, s2_wi to gain_i)
setup, func TT / FF                    +259.9 / +316.0 ps         +279.2 / +334.9 ps
hold, func and shift FF                +4.8 ps                    +4.8 ps (FFT column into the bank's SRAM write data)
wu outputs from the clamp, func SS     no such path               +182.9 ps against the 550 ps bound
static drop VDD / VSS                  2.323% / 2.338%            2.314% / 2.352%
power, workload at TT                  118.5 mW                   118.9 mW
cell area (standard cells)             18,054 um2                 19,118 um2
wire length                            830,040 um                 871,590 um
bench post latency                     5,036 cycles               5,075 cycles
=====================================  =========================  =========================

The SRAMs have typical views only, so the paths through them and the static
drop are estimates.

Own checks
==========

On the same database, from the same files::

   OPEN utilization: 55.51% of the core, target 53% (listed in signoff/pending)
   FLOORPLAN CHECK OPEN: 1 miss listed in signoff/pending
   clock clk_core SS sinks  19891  insertion mean  306.1 max  348.9 ps  skew  70.0 ps  ok
   clock clk_fb   SS sinks   1067  insertion mean  187.7 max  200.6 ps  skew  38.8 ps  ok
   clock clk_dl   SS sinks   1024  insertion mean  230.2 max  242.6 ps  skew  23.5 ps  ok
   clock clk_ring SS sinks    442  insertion mean  121.3 max  125.0 ps  skew   7.3 ps  ok
   hold_buffer_area: 5332 buffers, 538.7 um2 of 19118.5 um2 standard-cell area, 2.82% (budget 10%)
   slvt_share: 14088 SLVT of 126218 cells, 11.2% (limit 32%)
   utilization starting 55.5% (53% +/- 1) OPEN, listed in signoff/pending
   utilization final    56.9% (at most 65%) ok
   SCAN SHIFT PASS: 16 chains, 22360 flops, lengths 1046 to 1454, 1517 shifts
   scan_passages: PASS, 1 passages, worst hold slack 5012.0 ps at FF, 4981.1 ps at SS, 5001.8 ps at TT
   RESET X CHECK PASS: 11056 output samples known over 300 clk_ring cycles after release

The utilization check's first run on this database, before it read the
pending list, failed on the start (``utilization starting 55.5% (53% +/- 1)
MISS``). ``make integration-figures`` passed its antenna bus report::

   rank 1 to rank 2           512/512     1684.3       71.7  ok
   tree_bus_report: PASS

The rank-to-rank hop holds by +71.7 ps at FF (release 1.1: +61.8 ps).

Not run
=======

- ``make handoff`` and a sign-off run with ``--release`` were not run on
  this database.
- The layout and unit pictures in ``runs/`` are still release 1.1's.
- ``make signoff`` did not run end to end from a clean checkout. Its
  checks ran separately on the same database, as listed above.

Starting utilization
====================

The floorplan check in CI failed on the mended RTL::

   MISS utilization: 55.51% of the core, target 53%

Release 1.1 started at 53.67%. The mends add about 1,100 um2 of cells.
Synthesis gives the correlator 40,854 generic gates and 8,056 flops against
32,764 and 7,644 (the DMRS scaling stage, square trees that take operands up
to 2^17 and the square tree of the pilot power), and the loop unit 291 more
flops for its gain store. The die is frozen at 66,917 um2 and its area limit
is 67,000 um2, so the outline cannot grow to bring the start back to 53%.
The miss stands in ``signoff/pending`` under ``floorplan_utilization`` with
its figure, and the floorplan check reports it as open while it is listed.
The final utilization, which must stay within 65%, is 56.9% on the ECO database.

Clock insertion
===============

clk_core's latest sinks moved from the channelizer's oscillator in the
middle of the south half to the channelizer's gated tree in the south-west
corner, where the mended placement put the channelizer. At the clock tree
stage, by the placement estimate at SS, 952 clk_core sinks arrived after
350 ps (maximum 366.1 ps at ``u_channelizer.oscillator.cosine[7]_reg``),
against 354.1 ps in the last clock trial of release 1.1. The path to them is
the trunk to the core's centre (150 ps), the channelizer's clock gate (53
ps), three H-tree levels (91 ps), one group buffer on a long wire (60 ps)
and the leaf. On the routed database the insertion came to 348.9 ps at SS with 70.0 ps of skew by the own check on the ECO database, 1.1 ps inside the 350 ps limit (release 1.1: 337.6 and 64.4 ps). This is the thinnest margin of the run.
