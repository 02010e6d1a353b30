=========================================================
Release 1.2: ``make signoff`` from a clean checkout
=========================================================

Commit ``aef0897`` was cloned into an empty folder, with ``build/`` a link to
an empty folder and the locked limits beside the checkout, and ``make
signoff SIGNOFF_ARGS="--record -j 14"`` built every stage from the committed
files: synthesis with the half-drive cells, floorplan, power grid,
placement, clock trees with the clock root step that removes the repeater
beside a pin, shift hold repair, global and detailed route and the final
database. ``signoff/pending`` was empty. Run P17 of ``0e5f743`` went on
beside it until its ECO stage, at low priority, through this run's
placement.

The ECO stage repaired hold, and its reroute then stopped::

   [ERROR DRT-1231] Pin u_loop_unit.update_data\[13\]_reg/SE does not have access point
   make signoff exit 2 after 11305 s

The register is an unchanged cell; the ECO's repair had put a load buffer
about 3 um from it. ``ac626ce`` changes only the ECO stage: on DRT-1231 its
reroute takes the wires off the nets of the named cell, routes them
globally again and reruns the router, up to four times. ``ac626ce`` was
pulled into the same checkout and ``make signoff`` run again. Its content
stamps left every stage before the ECO as built, since none of their inputs
differ between the two commits, and it reran the ECO stage (its inputs now
hold the two new files), the ECO's final database and GDS, the sign-off and
the own checks. The ECO reroute stopped once on the same pin as before,
routed that register's five nets again, and ended with 0 violations::

   eco_droute: attempt 1 stopped on u_loop_unit.update_data\[13\]_reg/SE; its cell's nets are routed again

So the signed-off database is built by ``ac626ce``'s files throughout, but
the run is not the release run of the README's definition, which starts
``make signoff`` at one commit with an empty build folder.

Verdict
=======

The rerun of ``make signoff`` ended after 8,033 s (2.2 hours), the first
part after 11,305 s. The sign-off run (``--record -j 14``) took 69
minutes beside a copy of the views being written::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        19 of 19 items passed, 91 s
   PASS  coverage     3 of 3 items passed, 237 s
   PASS  equiv        6 of 6 items passed, 301 s
   PASS  lvs          7 of 7 items passed, 1552 s
   PASS  mutants      2 of 2 items passed, 1657 s
   PASS  slack        42 of 42 items passed, 1761 s
   PASS  drc          3 of 3 items passed, 1911 s
   PASS  rtl          7 of 7 items passed, 2506 s
   PASS  clocks       19 of 19 items passed, 3080 s
   PASS  ir           2 of 2 items passed, 3414 s
   PASS  routing      6 of 6 items passed, 4112 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_post_cycles=5075 synth_cells=1.1912e+05 die_area_um2=66917 core_area_um2=61156 cell_area_um2=17562 wire_length_um=8.4548e+05 power_mw=117.03 period_ns=1 setup_slack_ns=0.034193 hold_slack_ns=0.004642 timed_endpoints=94225 exceptions=28 excepted_endpoints=4190 max_delays_ns=17
   SIGNOFF PASS ssbm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ...
   SIGNOFF CHECKS PASSED
   make signoff exit 0 after 8033 s

The lines left out are the other 16 checks, each ``PASS``. The record check
did not apply, since this run wrote ``runs/signoff.csv``, which ``b7c8aa5``
commits.

The own checks on the same database::

   FLOORPLAN CHECK PASSED: core 225.83 x 270.81 um, utilization 52.57%, 14 macros, 22360 scan flops in 16 chains
   clock clk_core SS sinks  19891  insertion mean  291.5 max  336.0 ps  skew  71.2 ps  ok
   clock clk_fb   SS sinks   1067  insertion mean  179.8 max  198.7 ps  skew  33.2 ps  ok
   clock clk_dl   SS sinks   1024  insertion mean  224.6 max  235.0 ps  skew  18.9 ps  ok
   clock clk_ring SS sinks    442  insertion mean  120.5 max  124.9 ps  skew   8.1 ps  ok
   hold_buffer_area: 6251 buffers, 635.1 um2 of 17562.1 um2 standard-cell area, 3.62% (budget 10%)
   slvt_share: 22772 SLVT of 126729 cells, 18.0% (limit 32%)
   utilization starting 52.6% (53% +/- 1) ok
   utilization final    54.3% (at most 65%) ok
   SCAN SHIFT PASS: 16 chains, 22360 flops, lengths 1046 to 1454, 1517 shifts
   scan_passages: PASS, 1 passages, worst hold slack 5005.9 ps at FF, 4992.5 ps at SS, 5003.1 ps at TT
   tree_bus_report: PASS
   RESET X CHECK PASS: 11056 output samples known over 300 clk_ring cycles after release

The release run
===============

After ``make handoff``, with the checkout at ``b7c8aa5``, which commits the
renewed ``runs/signoff.csv``, ``signoff run signoff/ssbm.toml -D
stage_dir=build/ssbm/eco --release -j 12 --out build/signoff/release`` judged
the same database beside a CI dry run in 66 minutes::

   SIGNOFF PASS ssbm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its lock check compared the limits with the locked copy beside the
checkout, and its record check (16 of 16 items) found every main figure
within 2% of ``runs/signoff.csv``. The CI dry run beside it (``.ci/run`` in
a clean clone of ``b7c8aa5`` with an empty HOME) passed in 2,422 s.

Sign-off figures
================

Timing, every mode and corner (sign-off's slack check, 42 of 42 items)::

   setup/func/SS   0.034193 ns, u_correlator.g_lane[0].u_lane.s4_zq[16]_reg/QN
                                to u_correlator.g_lane[0].u_lane.u_z_square.g_level[6].g_row[1].out[20]_reg/D
   setup/func/TT   0.20299 ns, wu_ready to u_wu_port.wu_data[49]_reg/D
   setup/func/FF   0.26538 ns, wu_ready to u_wu_port.wu_data[49]_reg/D
   hold/func/SS    0.026443 ns
   hold/func/FF    0.005038 ns, u_ingest.close_count_q[6]_reg/QN to u_ingest.entries_q[6]_reg/SI
   output_setup/func/SS  0.15301 ns, u_core_rst_sync.release2_q_reg/QN to wu_data[58]
   setup/shift/SS  4.5392 ns
   hold/shift/SS   0.01715 ns
   hold/shift/FF   0.004642 ns, u_descriptor_fifo.mem_q[3][16]_reg/QN to u_reader.desc_q[16]_reg/D

Static drop, power and layout::

   ir drop/VDD     2.3133 % (at most 2.5), 16.2 mV at u_symbol_bank.gen_sram[6].u_sram.u_macro
   ir drop/VSS     2.3406 % (at most 2.5), 16.4 mV at u_weight_arbiter.u_sram.u_macro
   clocks          clk_core port skew 29.5 ps of 50 at SS; clock slew 36.6 ps of 60 at TT
   power           117 mW on the workload at TT (SRAMs by typical views: an estimate)
   routing         0 of 129137 signal nets open, 0 shorts, 0 violations

The antenna bus, from ``make tree-bus-report`` in the same run (setup /
hold, ps)::

   corner  dl_in_data to rank 1   rank 1 to rank 2   rank 2 to dl_out_data
   SS      +981.0 / +859.6        +1536.5 / +132.2   +948.4 / +977.6
   TT      +1002.6 / +857.7       +1618.9 / +94.3    +984.4 / +950.6
   FF      +1012.9 / +857.7       +1668.4 / +68.6    +1004.4 / +934.1

The rtl check proved 23,210 of 23,800 registers' next states, all 586
outputs, every clock, reset and all 2,030 macro inputs equal to the RTL;
the rest rest on 64 random runs of 20,000 cycles with no difference.

======================================  ================================  ================================
Figure                                  P16 (release 1.1's flow)          release 1.2
======================================  ================================  ================================
starting utilization                    55.51%                            52.57%
final utilization                       56.9%                             54.3%
cell area (standard cells)              19,118 um2                        17,562 um2
cells at synthesis                      121,649                           119,136
setup func SS / TT / FF                 +38.9 / +279.2 / +334.9           +34.2 / +203.0 / +265.4
hold func FF, shift FF                  +4.8, +4.8                        +5.0, +4.6
clk_core insertion / skew, SS           348.9 / 70.0                      336.0 / 71.2
SLVT share                              11.2%                             18.0%
hold buffers                            2.82% (5,332)                     3.62% (6,251)
wire length (sign-off)                  871,590 um                        845,480 um
static drop VDD / VSS                   2.314% / 2.352%                   2.313% / 2.341%
power (workload, TT)                    118.9 mW                          117.0 mW
post latency (bench)                    5,075 cycles                      5,075 cycles
======================================  ================================  ================================

At TT and FF the worst setup path runs from the ``wu_ready`` input into the
wu port's registers, as in release 1.1 (+259.9 and +316.0 ps there); why
those figures are lower now was not examined.
