=====================================================
P13: release run of ``032fde3``, failed on the record
=====================================================

Commit ``032fde3`` was cloned into an empty folder, with ``build/`` a link to
an empty folder and the locked limits beside the checkout, and ``make
signoff`` built every stage from the committed files and ran the whole
sign-off and the project's own checks, as a release run does. It ended
after 16,154 s (4.5 hours) with::

   SIGNOFF FAIL ssbm (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF CHECKS FAILED: signoff
   make signoff exit 2 after 16154 s

Every check but one passed, the lock check among them (3 of 3 items). The
one that failed is sign-off's ``record`` check, which compares the run's main
figures with ``runs/signoff.csv``. That file still held the figures of run
P9 of release 1.0's design, and two of them moved by more than the 2% that
the check allows::

   FAIL  record       14 of 16 items passed, 0 s
           fail setup_slack_ns: 0.029596, recorded as -0.000409 (within 0.02)
           fail timed_endpoints: 91660, recorded as 88028 (within 1.76e+03)

Both moves come from the release's own changes: setup at func SS rose from
-0.4 ps (P9) to +29.6 ps, and the lane's two added stages per lane added
911 registers and so 3,632 timed endpoints. The record was not renewed
after those changes. A sign-off run with ``--record`` on the same database
(``signoff run signoff/ssbm.toml -D stage_dir=build/ssbm/eco --record -j 6``,
in a second checkout of the same commit, beside this run's sign-off) wrote
``runs/signoff.csv`` anew from this database; see the last section. The
release run has to be made again from a clean checkout of the commit that
carries the new record. No target was missed, and the design is not changed
for it.

The make signoff's own sign-off run, which had the machine to itself for
its first few minutes and then shared it with the ``--record`` run, took
64 minutes. A ``--release`` run had been started beside it and was stopped
after three minutes, since the record file held P9's figures and that run
would fail on the same check; sign-off refuses ``--record`` together with
``--release`` ("CI and releases compare figures with the record; write it
in a run of your own").

Placement came out byte for byte as run P12's (``3_place.odb`` with the same
SHA-256), and the clock tree stage, global route and the final database gave
P12's figures (``runs/p12_route.rst``): global route -28.4 ps before its
repair and +19.7 ps after it, 0 overflow, 1,039,000 um; detailed route 0
violations; the final database +29.80 ps setup and -3.54 ps hold by the
flow's extraction.

ECO
===

With sign-off's parasitics of the routed database, ``flow/eco.tcl`` read::

   before the ECO: setup 29.8 ps, hold -3.5 ps
   shift hold delay cells: 17
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 32 hold buffers.
   after the repair: setup 29.8 ps, hold 5.1 ps
   ECO: 49 new or resized cells, 96 nets rerouted

Setup was above the 10 ps aim, so the stage repaired only hold. Sign-off
then measured +29.6 ps at func SS: the reroute of 96 nets cost at most
0.2 ps of setup, against 9.9 ps in release 1.0, where the repair had taken
60 endpoints from -18.5 ps to +10.3 ps.

Sign-off figures
================

Timing, every mode and corner (sign-off's slack check, 42 of 42 items
passed)::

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

The worst setup path is no longer in the correlator lane: it is the
channelizer's mixer into the decimator's first product sum, +29.6 ps at
func SS. Hold at FF, +4.8 ps, is set by the correlator's ``entry`` register
into the result SRAM's write-data pin register; 1.0's +2.1 ps was a scan
input of the settings FIFO.

Static drop and layout::

   ir drop/VDD     2.323 % (at most 2.5), 16.3 mV at clkbuf_group_28 (103.518, 212.22)
   ir drop/VSS     2.3377 % (at most 2.5), 16.4 mV at u_weight_arbiter.u_sram.u_macro
   drc, lvs, routing  pass (0 router violations, 830,040 um of wire)
   clocks          19 of 19 items passed; clk_dl port skew 12.9 ps of 101.7 at SS,
                   clk_core 37.5 ps of 50 at SS; clock slew 44.1 ps of 60 at TT
   power           118.5 mW on the workload at TT, 89.4 mW of it in the SRAMs (estimate)

Own checks, from the same ``make signoff``, all passed::

   FLOORPLAN CHECK PASSED: core 225.83 x 270.81 um, utilization 53.67%, 14 macros, 21708 scan flops in 16 chains
   clock clk_core SS sinks  19250  insertion mean  300.2 max  337.6 ps  skew  64.4 ps  ok
   hold_buffer_area: 5403 buffers, 550.2 um2 of 18054.4 um2 standard-cell area, 3.05% (budget 10%)
   slvt_share: 9325 SLVT of 118324 cells, 7.9% (limit 32%)
   utilization final    55.1% (at most 65%) ok
   SCAN SHIFT PASS: 16 chains, 21708 flops, lengths 1045 to 1444, 1507 shifts
   scan_passages: PASS, 1 passages, worst hold slack 5014.7 ps at FF, 4993.6 ps at SS, 5007.4 ps at TT
   tree_bus_report: PASS
   RESET X CHECK PASS: 11056 output samples known over 300 clk_ring cycles after release

Against release 1.0
===================

Release 1.0 is the release run of ``b9489d5`` (``runs/release_1.0.rst``).
Slack and drop are sign-off's; trees and hops are ``make tree-bus-report``
on each database with sign-off's parasitics; the rest are the own checks and
the flow's logs. Times in ps unless named.

======================================  ================================  ================================
Figure                                  release 1.0 (``b9489d5``)         P13 (``032fde3``)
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
the ECO: global route left it at +19.7 ps after the stage's repair, and the
routed database kept +29.6 ps through the ECO. clk_core's insertion at SS
is 337.6 ps, 12.4 ps under the limit (1.0: 8.1 ps), with its latest register
``u_wu_port.wu_data[15]_reg`` beside the wu pins in the north-east corner.
Its skew grew from 47.4 to 64.4 ps, inside the 80 ps limit; run P12's
routed database read 64.8 ps before the ECO.

clk_dl reaches the two ranks with means 6.7 ps apart at SS (rank 1 229.2 ps,
rank 2 235.9 ps), from one trunk. The port hops leave the neighbours these
clk_dl skew windows (neighbour's arrival less this block's mean at the
rank): beamformer -862.8 to +974.3 ps at SS, -860.9 to +997.1 at TT, -860.6
to +1007.7 at FF; DPD -939.5 to +986.6 at SS, -977.5 to +956.7 at TT,
-998.7 to +938.8 at FF.

Hand-off
========

``make handoff`` ran in the same checkout after ``make signoff`` and ended
after 1,404 s with every view written from ``build/ssbm/eco``; its list of
files names commit ``032fde3`` and the verdict ``SIGNOFF FAIL`` of that
run. Each hand-off SDC, read in a fresh OpenSTA session with the hand-off
netlist and SPEF, gives sign-off's worst setup and hold on internal paths
to 0.5 ps or better (``handoff_sdc_check: PASS``); on port paths the two
differ by 17 to 24 ps, as in release 1.0, since the hand-off SDC counts port
delays from the mean register arrival. ``p13_handoff.txt`` holds excerpts.

Stage time and memory
=====================

From ``runtime.txt`` of the release checkout; flow stages on 4 threads,
detailed routing on 8. The sign-off run and the ECO's parasitics run are
timed from their logs, to about a minute.

==========================================  ===================  ===================
Stage                                       release 1.0          P13
==========================================  ===================  ===================
synthesis                                   3.7 min, 0.6 GB      3.4 min, 0.7 GB
floorplan and power grid                    2.2 min, 1.9 GB      2.1 min, 1.9 GB
global placement                            18.8 min, 1.5 GB     22.3 min, 1.6 GB
detailed placement                          1.2 min, 1.3 GB      1.2 min, 1.4 GB
clock trees                                 4.8 min, 2.6 GB      7.4 min, 2.7 GB
shift hold repair                           8.5 min, 2.0 GB      11.3 min, 2.1 GB
global route with repair                    20.0 min, 4.0 GB     23.2 min, 4.1 GB
detailed route (8 threads)                  70.3 min, 23.4 GB    70.4 min, 23.6 GB
final database and GDS                      2.9 min, 3.6 GB      3.2 min, 3.6 GB
ECO: sign-off parasitics (3 cores)          12 min               about 10 min
ECO: shift session                          1.6 min, 3.0 GB      1.5 min, 3.0 GB
ECO: repair                                 4.3 min, 5.5 GB      3.3 min, 5.5 GB
ECO: detailed route (8 threads)             31.4 min, 23.6 GB    29.0 min, 23.7 GB
ECO: final DEF and GDS                      3.5 min, 3.6 GB      3.4 min, 3.6 GB
sign-off run (default cores)                55.4 min             64 min, beside the record run
own checks                                  12.8 min             about 13 min
whole ``make signoff``                      4.2 hours            4.5 hours
==========================================  ===================  ===================

The flow stages before detailed route ran 10 to 50% longer than in 1.0,
with nothing else running on the machine; the placement was byte for byte
P12's, so the difference lies in the host, not in the work done.

The record
==========

``runs/signoff.csv`` is written by sign-off itself: ``signoff run
signoff/ssbm.toml -D stage_dir=build/ssbm/eco --record -j 6`` in a second
checkout of ``032fde3`` whose ``build/`` is the same folder, started beside
this run's sign-off and ending after 4,860 s. It wrote P13's figures::

   bench_post_cycles 5036, cell_area_um2 18054.4, core_area_um2 61156.5,
   die_area_um2 66917, excepted_endpoints 4042, exceptions 24,
   hold_slack_ns 0.004754, max_delays_ns 11, period_ns 1, power_mw 118.477,
   setup_slack_ns 0.029596, synth_cells 112831, timed_endpoints 91660,
   wire_length_um 830040

They equal the figures of ``make signoff``'s own run on the same database.
That ``--record`` run's own verdict was ``SIGNOFF FAIL`` on its rtl check,
the comparison of the final netlist with the RTL::

   FAIL  rtl          4 of 6 items passed, 3475 s
           fail registers: 837 of 22665 registers' next states differ from the RTL: u_channelizer.decimate.component[0].tap[1].product.carry[19], ...
           fail macros: 810 of 2030 macro inputs differ from the RTL: u_symbol_bank.gen_sram[7].u_sram.u_macro/wd_in[0], ...
           note: 1167 registers of the RTL have no partner: u_correlator.u_estimate_history.slot[542], ...

On the same netlist and the same RTL, ``make signoff``'s own run passed
that check (7 of 7 items: 22,735 of 23,319 registers' next states and all
2,030 macro inputs proved equal, and 0 differences in 64 random runs of
20,000 cycles). The two runs read the RTL differently: the passing run
compared against the RTL as read (``read_slang-written``, SAT conflict
limit 3000), while the ``--record`` run went on to an optimised reading
(``read_slang-optimised``, conflict limit 100), in which 1,167 RTL
registers found no partner in the netlist. The registers and macro inputs
that it reports as different are in the channelizer's decimator and the
symbol bank's write data, not among those 1,167. Why the tool took that second path in the
``--record`` run is not established; it ran on a machine loaded with the
other sign-off run, and its rtl check took 58 minutes against 36. This is
listed open: the next release run runs its sign-off alone, and if its rtl
check fails the same way, the difference is examined before anything else.
