=========================================================
Release 1.0: ``make signoff`` from a clean checkout
=========================================================

Commit ``b9489d5`` was cloned into an empty folder, with ``build/`` a link to
an empty folder, and ``make signoff`` built every stage from the committed
files: synthesis, floorplan, power grid, placement, clock trees, shift hold
repair, global and detailed route, the final database, the ECO stage with its
10 ps setup margin (``flow/eco.tcl``), the whole sign-off and the project's
own checks. ``signoff/pending`` was empty. ``make handoff`` followed in the
same checkout, and a second sign-off run with ``--release`` judged the same
database in a folder of its own.

The commits after ``b9489d5`` change only the README, ``doc/`` and ``runs/``;
no input of a flow stage, of the sign-off configuration or of a check.

Verdict
=======

``make signoff`` ended after 15,181 s (4.2 hours)::

   PASS  bench        19 of 19 items passed, 73 s
   PASS  equiv        6 of 6 items passed, 260 s
   PASS  lvs          7 of 7 items passed, 961 s
   PASS  drc          3 of 3 items passed, 1066 s
   PASS  slack        42 of 42 items passed, 1260 s
   PASS  corners      11 of 11 items passed, 1260 s
   PASS  power        7 of 7 items passed, 2317 s
   PASS  clocks       19 of 19 items passed, 2342 s
   PASS  ir           2 of 2 items passed, 2699 s
   PASS  routing      6 of 6 items passed, 3320 s
   SIGNOFF PASS ssbm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   ...
   SIGNOFF CHECKS PASSED
   make signoff exit 0 after 15181 s

The run with ``--release`` (``signoff run signoff/ssbm.toml -D
stage_dir=build/ssbm/eco --release -j 8`` into a folder of its own, 52
minutes) on the same database gave the same figures and verdict, with
``"release": true`` in its report::

   SIGNOFF PASS ssbm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in a checkout that has no locked copy beside
it ("there is no ../shared/lock, so nothing was compared"); in the working
checkout ``signoff lock`` ends in ``LOCK PASS`` on the same files. The other
five give their reasons as: the configuration freezes nothing; the kit has no
antenna rules; no rebuilt view is listed; no macro is a hardened block with a
GDS and no netlist (levels); no fault is listed for this run.

Timing, every mode and corner (sign-off's slack check)::

   setup/func/SS   pass 0.000352 ns, u_correlator.g_lane[0].u_lane.s3_wi[17]_reg/QN
                                     to u_correlator.g_lane[0].u_lane.s4_w_sum[18]_reg/D
   setup/func/TT   pass 0.23618 ns, wu_ready to u_wu_port.wu_data[30]_reg/D
   setup/func/FF   pass 0.28974 ns, wu_ready to u_wu_port.wu_data[30]_reg/D
   hold/func/SS    pass 0.028108 ns
   hold/func/FF    pass 0.002126 ns, u_reg_file.cfg_ssb_pos[53]_reg/QN to u_settings_fifo.mem_q[2][13]_reg/SI
   setup/shift/SS  pass 4.4222 ns, scan_chain15_lockup1/Q to ...u_peer_req_sync.stage2_q_reg/SI
   hold/shift/SS   pass 0.010311 ns
   hold/shift/FF   pass 0.002126 ns, u_reg_file.cfg_ssb_pos[53]_reg/QN to u_settings_fifo.mem_q[2][13]_reg/SI

Static drop and layout::

   ir drop/VDD     pass 2.337 % (at most 2.5), 16.4 mV at u_symbol_bank.gen_sram[6].u_sram.u_macro
   ir drop/VSS     pass 2.336 % (at most 2.5), 16.4 mV at u_weight_arbiter.u_sram.u_macro
   drc deck        pass ran 258 rules (140 of the die's 696 windows)
   lvs opens       pass 0 of 119190 nets open
   routing rules   pass 0 violations
   goals die_area_um2       pass 66917 (at most 67000)
   goals bench_post_cycles  pass 5030 (at most 10000)

Own checks, from the same ``make signoff``::

   FLOORPLAN CHECK PASSED: core 225.83 x 270.81 um, utilization 53.03%, 14 macros, 20797 scan flops in 16 chains
   clock clk_core SS sinks  18339  insertion mean  308.2 max  341.9 ps  skew  47.4 ps  ok
   hold_buffer_area: 5167 buffers, 525.4 um2 of 17809.9 um2 standard-cell area, 2.95% (budget 10%)
   slvt_share: 9436 SLVT of 116780 cells, 8.1% (limit 32%)
   utilization final    54.7% (at most 65%) ok
   SCAN SHIFT PASS: 16 chains, 20797 flops, lengths 1045 to 1444, 1507 shifts
   scan_passages: PASS, 1 passages, worst hold slack 5071.4 ps at FF, 5107.2 ps at SS, 5083.0 ps at TT
   tree_bus_report: PASS
   RESET X CHECK PASS: 11056 output samples known over 300 clk_ring cycles after release

Hand-off
========

``make handoff`` in the same checkout ended after 1,167 s and wrote the views
from ``build/ssbm/eco``; its list of files names commit ``b9489d5`` and the
verdict ``SIGNOFF PASS``. ``release_1.0_handoff.txt`` holds excerpts: the
list, the comparison of each hand-off SDC with sign-off's slack, the
hold-buffer area and the scan passage.

What changed against the P9 ECO run
===================================

The flow's stages before the ECO gave the same results as run P9: global
route ended with the same 1,050,605 um and worst setup of -38.72 ps, detailed
routing with 0 violations, and the ECO found the same setup of -18.5 ps and
hold of -0.1 ps before its repair. The ECO is the one change: it repairs
setup to a 10 ps margin instead of 5 ps (commit ``43963cb``), because the
reroute after the repair cost P9's ECO about 6 ps on the correlator sum.

===================================  ======================  ======================
Figure                               P9 ECO (``58fdbe4``)    release (``b9489d5``)
===================================  ======================  ======================
setup after the ECO's repair         +5.5 ps                 +10.3 ps
setup in sign-off, func SS           -0.4 ps                 +0.35 ps
hold in sign-off, FF                 +2.1 ps                 +2.1 ps
static drop VDD, VSS                 2.34%, 2.34%            2.337%, 2.336%
hold buffers                         2.95%                   2.95%
SLVT share                           8.1%                    8.1% (9,436 cells)
ECO reroute                          27.7 min, 23.7 GB       31.4 min, 23.6 GB
verdict                              SIGNOFF FAIL            SIGNOFF PASS
===================================  ======================  ======================

The setup margin at func SS is +0.35 ps on the same correlator lane sum that
failed before; the design meets it, but with less than a picosecond to spare.
The repair left no endpoint below +10.3 ps, so the reroute cost that path at
least 9.9 ps here, against at least 5.9 ps in P9, and the 10 ps margin only
just covers it (design review row L3).
Splitting that sum over two pipeline stages in the RTL, the fallback had the
ECO not held it, was not needed and was not made.

Stage time and memory
=====================

From ``runtime.txt`` of the release checkout; the flow stages run on 4
threads and detailed routing on 8. A CI run of ``.ci/run`` on the same
commit shared the machine during synthesis and global placement; nothing else
ran beside the routers. The ECO's sign-off parasitics run and the sign-off run are not
measured by ``runtime.txt``; their times come from the times of their output
files, to about a minute.

==========================================  =========  ===========
Stage                                       Wall time  Peak memory
==========================================  =========  ===========
synthesis                                   3.7 min    0.6 GB
floorplan and power grid                    2.2 min    1.9 GB
global placement                            18.8 min   1.5 GB
detailed placement                          1.2 min    1.3 GB
clock trees                                 4.8 min    2.6 GB
shift hold repair                           8.5 min    2.0 GB
global route with repair                    20.0 min   4.0 GB
detailed route (8 threads)                  70.3 min   23.4 GB
final database and GDS                      2.9 min    3.6 GB
ECO: sign-off parasitics (3 cores)          12 min     not measured
ECO: shift session                          1.6 min    3.0 GB
ECO: repair                                 4.3 min    5.5 GB
ECO: detailed route (8 threads)             31.4 min   23.6 GB
ECO: final DEF and GDS                      3.5 min    3.6 GB
sign-off run (default cores)                55.4 min   not measured
own checks                                  12.8 min   2.4 GB in the tree and bus report, the rest not measured
==========================================  =========  ===========

Both routers stay under 24 GB on this 47 GB machine. The ECO's reroute still
runs its iterations over the whole die: its first two took 8.8 and 9.0
minutes for the nets that the repair changed.
