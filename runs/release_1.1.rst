=========================================================
Release 1.1: ``make signoff`` from a clean checkout
=========================================================

Commit ``60effff`` was cloned into an empty folder, with ``build/`` a link to
an empty folder and the locked limits beside the checkout, and ``make
signoff`` built every stage from the committed files: synthesis, floorplan
with every pin placed by its rules, power grid, placement with the antenna
bus ranks held in their bands, clock trees, shift hold repair, global and
detailed route, the final database, the ECO stage, the whole sign-off and
the project's own checks. ``signoff/pending`` was empty. No other run
shared the machine during it. ``make handoff`` followed in the same
checkout, and then a sign-off run with ``--release`` judged the same
database in a folder of its own.

``60effff`` carries the record that run P13 of ``032fde3`` renewed
(``runs/signoff.csv``); the commits between them change the README,
``doc/``, ``runs/``, the tests, and the ECO stage, whose repair decision
moved unchanged into ``flow/eco_decision.tcl`` with its CI test. The commits after
``60effff`` change only the README, ``doc/`` and ``runs/``: no input of a
flow stage, of the sign-off configuration or of a check.

Verdict
=======

``make signoff`` ended after 15,929 s (4.4 hours). The sign-off run, alone
on the machine, took 56 minutes::

   signoff 1.6d: ssbm (block, asap7); logs in /var/cache/rel12/build/signoff/ssbm
   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        19 of 19 items passed, 70 s
   PASS  equiv        6 of 6 items passed, 315 s
   PASS  lvs          7 of 7 items passed, 720 s
   PASS  slack        42 of 42 items passed, 1238 s
   PASS  corners      11 of 11 items passed, 1238 s
   PASS  drc          3 of 3 items passed, 1242 s
   PASS  power        7 of 7 items passed, 1307 s
   PASS  rtl          7 of 7 items passed, 1804 s
   PASS  clocks       19 of 19 items passed, 2339 s
   PASS  ir           2 of 2 items passed, 2646 s
   PASS  routing      6 of 6 items passed, 3353 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ssbm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ...
   SIGNOFF CHECKS PASSED
   make signoff exit 0 after 15929 s

The lines left out are the other 16 checks, each ``PASS``. The lock check
compared the limits, the bench and the pending list with the locked copy
beside the checkout. The record check found every main figure within 2% of
``runs/signoff.csv``, which run P13's database had written; the five that
do not apply give their reasons as: the configuration freezes nothing; the
kit has no antenna rules; no rebuilt view is listed; no macro is a hardened
block with a GDS and no netlist (levels); no fault is listed for this run.

The rtl check, the comparison of the final netlist with the RTL, read the
RTL as written (``read_slang-written``) and proved it in 29 minutes
(22,735 of 23,319 registers' next states and all 2,030 macro inputs proved
equal; 584 of 71,791 compare points rest on 20,000 random cycles, as in
P13). In P13's ``--record`` run beside P13's own sign-off, the same reading
was still running after 46 minutes and the tool went on to an optimised
reading, which failed; run alone here, it did not come to that.

Every own check passed on the same database::

   FLOORPLAN CHECK PASSED: core 225.83 x 270.81 um, utilization 53.67%, 14 macros, 21708 scan flops in 16 chains
   rank bands: rank 1, 512 registers and 512 port buffers found, 0 and 0 outside the north band
   rank bands: rank 2, 512 registers and 512 port buffers found, 0 and 0 outside the south band
   clock clk_core SS sinks  19250  insertion mean  300.2 max  337.6 ps  skew  64.4 ps  ok
   clock_tree_report: PASS
   hold_buffer_area: 5403 buffers, 550.2 um2 of 18054.4 um2 standard-cell area, 3.05% (budget 10%)
   slvt_share: 9325 SLVT of 118324 cells, 7.9% (limit 32%)
   utilization final    55.1% (at most 65%) ok
   SCAN SHIFT PASS: 16 chains, 21708 flops, lengths 1045 to 1444, 1507 shifts
   scan_passages: PASS, 1 passages, worst hold slack 5014.7 ps at FF, 4993.6 ps at SS, 5007.4 ps at TT
   tree_bus_report: PASS
   RESET X CHECK PASS: 11056 output samples known over 300 clk_ring cycles after release

The floorplan check computed every signal pin of the signed-off database
again from ``flow/pin_rules.tcl`` and found none off its rule, edge, layer
or spacing (review row L2), and found every rank register and port buffer in
its band (row L1).

Every stage's database came out as run P13's: the synthesis netlist, the
floorplan and the placement with the same SHA-256, global route at -28.4 ps
before its repair and +19.7 ps after it with 0 overflow, and every figure of
sign-off and of the own checks equal to P13's. The flow is deterministic at
its pinned thread counts.

Sign-off figures
================

Timing, every mode and corner (sign-off's slack check, 42 of 42 items)::

   setup/func/SS   0.029596 ns, u_channelizer.mix.out_i[5]_reg/QN
                                to u_channelizer.decimate.component[0].tap[1].product.sum[2]_reg/D
   setup/func/TT   0.25986 ns, wu_ready to u_wu_port.wu_data[33]_reg/D
   setup/func/FF   0.316 ns, wu_ready to u_wu_port.wu_data[33]_reg/D
   hold/func/SS    0.022252 ns, u_result_arbiter.u_sram.wdata_q[202]_reg/QN to u_correlator.merge_word[221]_reg/SI
   hold/func/TT    0.013641 ns
   hold/func/FF    0.004755 ns, u_correlator.entry[44]_reg/QN to u_result_arbiter.u_sram.wdata_q[172]_reg/D
   setup/shift/SS  4.5322 ns, scan_chain15_lockup1/Q to ...u_read_handshake.u_peer_ack_sync.stage2_q_reg/SI
   hold/shift/SS   0.022099 ns
   hold/shift/FF   0.004754 ns, u_correlator.entry[44]_reg/QN to u_result_arbiter.u_sram.wdata_q[172]_reg/D

Setup at func SS, +29.6 ps, is set by the channelizer's mixer output into
the decimator's first product sum, no longer by the correlator lane. Hold at
FF, +4.8 ps, is set by the correlator's ``entry`` register into the result
SRAM's write-data pin register (1.0: +2.1 ps on a scan input of the settings
FIFO). clk_core's insertion at SS is 337.6 ps, 12.4 ps under the 350 ps
limit, on ``u_wu_port.wu_data[15]_reg`` beside the wu pins in the north-east
corner, the end of the tree farthest from its north-edge pin.

Static drop and layout::

   ir drop/VDD     2.323 % (at most 2.5), 16.3 mV at clkbuf_group_28 (103.518, 212.22)
   ir drop/VSS     2.3377 % (at most 2.5), 16.4 mV at u_weight_arbiter.u_sram.u_macro
   drc, lvs, routing  pass (0 router violations, 830,040 um of wire)
   clocks          19 of 19 items passed; clk_dl port skew 12.9 ps of 101.7 at SS,
                   clk_core 37.5 ps of 50 at SS; clock slew 44.1 ps of 60 at TT
   power           118.5 mW on the workload at TT, 89.4 mW of it in the SRAMs (estimate)

The antenna bus, from ``make tree-bus-report`` in the same run, with
sign-off's parasitics (setup / hold, ps)::

   corner  dl_in_data to rank 1   rank 1 to rank 2   rank 2 to dl_out_data
   SS      +974.3 / +862.8        +1578.8 / +132.9   +939.5 / +986.6
   TT      +997.1 / +860.9        +1656.7 / +89.0    +977.5 / +956.7
   FF      +1007.7 / +860.6       +1704.5 / +61.8    +998.7 / +938.8

clk_dl reaches rank 1 with a mean of 229.2 ps and rank 2 with 235.9 ps at
SS (193.4 and 199.6 at TT, 175.9 and 182.0 at FF), from one trunk. The port
hops leave the neighbours these clk_dl skew windows (the neighbour's arrival
less this block's mean at the rank): beamformer -862.8 to +974.3 ps at SS,
-860.9 to +997.1 at TT, -860.6 to +1007.7 at FF; DPD -939.5 to +986.6 ps at
SS, -977.5 to +956.7 at TT, -998.7 to +938.8 at FF.

ECO
===

With sign-off's parasitics of the routed database, ``flow/eco.tcl`` read::

   before the ECO: setup 29.8 ps, hold -3.5 ps
   shift hold delay cells: 17
   [INFO RSZ-0032] Inserted 32 hold buffers.
   after the repair: setup 29.8 ps, hold 5.1 ps
   ECO: 49 new or resized cells, 96 nets rerouted

Routed setup was above the 10 ps aim, so the stage repaired hold and the
shift pass's delay cells only. Sign-off then measured +29.6 ps at func SS:
the reroute of 96 nets cost at most 0.2 ps of setup (the repaired database's
+29.8 ps by the stage's timer against sign-off's +29.6 ps), against 9.9 ps in
release 1.0, where the repair had taken 60 endpoints from -18.5 to +10.3 ps.
The branch that repairs setup that is routed positive but under the aim did
not run here; ``make eco-decision`` in CI tests the decision on written
cases.

Against release 1.0
===================

Release 1.0 is the release run of ``b9489d5`` (``runs/release_1.0.rst``).
Slack and drop are sign-off's; trees and hops are ``make tree-bus-report``
on each database with sign-off's parasitics; the rest are the own checks and
the flow's logs. Times in ps unless named.

======================================  ================================  ================================
Figure                                  release 1.0 (``b9489d5``)         release 1.1 (``60effff``)
======================================  ================================  ================================
setup func SS / TT / FF                 +0.35 / +236.2 / +289.7           +29.6 / +259.9 / +316.0
hold func SS / TT / FF                  +28.1 / +13.9 / +2.1              +22.3 / +13.6 / +4.8
setup shift SS / TT / FF                +4,422 / +4,481 / +4,512          +4,532 / +4,557 / +4,567
hold shift SS / TT / FF                 +10.3 / +11.9 / +2.1              +22.1 / +13.6 / +4.8
dl_in to rank 1, SS setup / hold        +717.8 / +905.4                   +974.3 / +862.8
dl_in to rank 1, TT                     +784.5 / +900.7                   +997.1 / +860.9
dl_in to rank 1, FF                     +816.8 / +894.4                   +1007.7 / +860.6
rank 1 to rank 2, SS                    +1707.9 / +33.9                   +1578.8 / +132.9
rank 1 to rank 2, TT                    +1773.5 / +15.5                   +1656.7 / +89.0
rank 1 to rank 2, FF                    +1812.1 / +5.6                    +1704.5 / +61.8
rank 2 to dl_out, SS                    +738.7 / +986.9                   +939.5 / +986.6
rank 2 to dl_out, TT                    +830.0 / +956.9                   +977.5 / +956.7
rank 2 to dl_out, FF                    +884.7 / +938.6                   +998.7 / +938.8
clk_core max / skew, SS                 341.9 / 47.4                      337.6 / 64.4
clk_core max / skew, TT                 277.9 / 44.3                      279.9 / 63.3
clk_core max / skew, FF                 246.5 / 44.0                      252.7 / 65.0
clk_fb max / skew, SS / TT / FF         208.0 / 25.5, 168.8 / 23.2,       193.7 / 28.9, 159.1 / 26.9,
                                        149.3 / 22.3                      142.3 / 26.8
clk_dl max / skew, SS / TT / FF         261.1 / 30.5, 214.0 / 27.2,       242.6 / 23.0, 206.5 / 22.2,
                                        189.9 / 25.3                      189.4 / 22.5
clk_ring max / skew, SS / TT / FF       140.5 / 10.3, 110.3 / 8.7,        118.3 / 6.5, 92.5 / 5.7,
                                        95.2 / 8.0                        79.5 / 5.5
static drop VDD / VSS                   2.337% / 2.336%                   2.323% / 2.338%
hold buffers                            5,167 cells, 2.95%                5,403 cells, 3.05%
SLVT share                              8.1% (9,436 cells)                7.9% (9,325 cells)
placed cells                            116,780                           118,324
scan flops                              20,797                            21,708
standard-cell area                      17,810 um2                        18,054 um2
wirelength (sign-off)                   846,304 um                        830,040 um
post latency (bench)                    5,030 cycles                      5,036 cycles
power (workload, TT)                    119.0 mW                          118.5 mW
ECO: setup before / after repair        -18.5 / +10.3                     +29.8 / +29.8 (hold repair only)
ECO reroute cost (repaired - signed)    9.9                               0.2 at most
======================================  ================================  ================================

The rank-to-rank hop is now the long one: its hold at FF is +61.8 ps
against +5.6 ps, and the input hop lost its wire across the die (its setup
at SS rose from +717.8 to +974.3 ps). Setup at func SS no longer rests on
the ECO: global route left +19.7 ps after its repair, and the routed
database kept +29.6 ps through the ECO. clk_core's skew grew from 47.4 to
64.4 ps, inside the 80 ps limit, as its insertion fell from 341.9 to
337.6 ps; the tree has 19,250 sinks against 18,339 in 1.0.

Hand-off
========

``make handoff`` ran in the same checkout after ``make signoff`` and ended
after 1,165 s (19.4 minutes) with every view written from
``build/ssbm/eco``: the database, GDS, LEF, netlist, SPEF, and a Liberty
view and an SDC for each of ``func`` and ``shift`` at SS, TT and FF, each
corner in an OpenROAD session of its own (1.7 to 2.3 minutes and under 2.5 GB
each). Its list of files names commit ``60effff``, the verdict ``SIGNOFF
PASS`` of this run, and the database's SHA-256, which is that of run P13's
database. The checkout was still clean when it ended.

Each hand-off SDC, read in a fresh OpenSTA session with the hand-off
netlist and SPEF, gives sign-off's worst setup and hold on internal paths
to 0.5 ps or better (``handoff_sdc_check: PASS``); on port paths the two
differ by 16.6 to 32.2 ps, since the hand-off SDC counts port delays from
the mean register arrival and sign-off's from one register near it. Hold
buffers take 3.05% of cell area (5,403 cells), and the one scan passage
between trees holds by +5,014.7 ps at FF. ``release_1.1_handoff.txt``
holds excerpts.

Release run
===========

After ``make handoff``, in the same clean checkout, ``signoff run
signoff/ssbm.toml -D stage_dir=build/ssbm/eco --release -j 8 --out`` a
folder of its own judged the same database in 59 minutes, with nothing
beside it, and gave the same figures and verdict, with ``"release": true``
in its report::

   signoff 1.6d: ssbm (block, asap7); logs in /var/cache/rel12/release_signoff
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 1156 s
   PASS  rtl          7 of 7 items passed, 2594 s
   PASS  routing      6 of 6 items passed, 3506 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ssbm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release run exit 0 after 3520 s

The other 24 checks passed too. Its report gives setup 0.029596 ns and hold
0.004754 ns, as ``make signoff``'s run. Its rtl check read the RTL as
written, with a SAT conflict limit of 3000, as ``make signoff``'s did; that
reading took 36 minutes here, on 8 cores shared with the run's other checks.

Stage time and memory
=====================

From ``runtime.txt`` of the release checkout; flow stages on 4 threads,
detailed routing on 8. The sign-off run and the ECO's parasitics run are
timed from their logs and folders, to about a minute. Nothing else ran on
the machine during ``make signoff``.

==========================================  ===================  ===================
Stage                                       release 1.0          release 1.1
==========================================  ===================  ===================
synthesis                                   3.7 min, 0.6 GB      4.0 min, 0.7 GB
floorplan and power grid                    2.2 min, 1.9 GB      2.4 min, 1.9 GB
global placement                            18.8 min, 1.5 GB     22.2 min, 1.6 GB
detailed placement                          1.2 min, 1.3 GB      1.1 min, 1.4 GB
clock trees                                 4.8 min, 2.6 GB      6.8 min, 2.7 GB
shift hold repair                           8.5 min, 2.0 GB      10.6 min, 2.1 GB
global route with repair                    20.0 min, 4.0 GB     23.8 min, 4.1 GB
detailed route (8 threads)                  70.3 min, 23.4 GB    70.9 min, 23.6 GB
final database and GDS                      2.9 min, 3.6 GB      2.8 min, 3.6 GB
ECO: sign-off parasitics (3 cores)          12 min               12.5 min
ECO: shift session                          1.6 min, 3.0 GB      1.9 min, 3.0 GB
ECO: repair                                 4.3 min, 5.5 GB      3.5 min, 5.5 GB
ECO: detailed route (8 threads)             31.4 min, 23.6 GB    29.7 min, 23.5 GB
ECO: final DEF and GDS                      3.5 min, 3.6 GB      3.2 min, 3.6 GB
sign-off run (default cores)                55.4 min             56 min
own checks                                  12.8 min             15 min
whole ``make signoff``                      4.2 hours            4.4 hours
``make handoff``                            19.5 min             19.4 min
sign-off run with ``--release`` (8 cores)   52 min               59 min
==========================================  ===================  ===================

Runs on the way
===============

The runs that decided release 1.1 have their pages in ``runs/`` and their
rows in its table: P10 and P11 (global route of the eight-stage lane and the
rank bands, and the clock tree trials that fixed clk_core's insertion), P12
(the first route of the 1.1 design, its routed rank-to-rank hold and clk_dl
skew), and P13, the first release try of ``032fde3``, which failed sign-off's
record check alone because ``runs/signoff.csv`` still held release 1.0's
design's figures.
