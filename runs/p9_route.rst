===============================================
P9: the supply stacks through a routed sign-off
===============================================

Run P9 rebuilt the block from synthesis with the frozen outline of commit
``7113772`` (the same die as P8) and the grid of ``38619a4``, whose stacks join
each M4 supply pin of the four sample FIFO macros and the weight SRAM to the
M8 bridges every 0.5 um. Synthesis, placement, the clock trees and the hold
repair gave the same results as P8, since the stacks lie above M4 and the
placer does not see them. Detailed routing ran on commit ``41bcef9`` with the
coarser GCell grid described below, and the ECO stage and the sign-off run
followed on the routed database.

Global route
============

Global route ended with no overflow and the same worst setup path as P8::

   Total          7985033       1471751           18.43%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1050605 um
   worst slack max -38.72
   worst slack min 9.34

``make groute-usage-picture`` draws guide demand over track capacity on M5 to
M7, with the tracks under supply shapes taken off. Over the FIFO column
(``p9_groute_fifo.png``) the layers stay under 50% apart from a column of
GCells at the macros' pin edge, where the fb and FIFO nets turn down to M4.
North-east (``p9_groute_weights.png``) the busiest GCells are the pin column
west of the weight SRAM, at 75 to 100%, with one above the estimate. Over the
SRAM itself the stacks leave the M5 to M7 tracks nearly unused, because no
net needs to cross it. The estimate counts 46 GCells on M5 and 886 on M4 above
the estimated capacity, while global route, with its own accounting, reports
none. We judged the block routable and started detailed routing.

.. image:: p9_groute_fifo.png
   :width: 260

.. image:: p9_groute_weights.png
   :width: 260

Detailed route memory
=====================

Detailed routing peaked at 38 GB on 4 threads in P7, 43 GB in P8 and 42 to
47 GB in the ECO's reroute, on a 48 GB machine. The router's counts on P8's
globally routed database, first pass, 4 threads:

=====================  =============  =============  ==============
Measure                10% of tiles   20% of tiles   end of pass
=====================  =============  =============  ==============
GCell 0.57 um (stock)  14.5 GB        24.6 GB        38.1 GB, 36 min
same, fixed mmap       14.5 GB        24.6 GB        not run
GCell 0.285 um         21.8 GB        not run        stopped
GCell 1.14 um          8.0 GB         12.4 GB        19.7 GB, 24 min
=====================  =============  =============  ==============

Before the first pass the router holds 3.0 GB (1.1 million guides, 4.6
million fixed V1 cuts of the M1 to M2 rail vias, 2.7 million M1 shapes), so
the growth comes during the pass. A fixed malloc threshold
(``MALLOC_MMAP_THRESHOLD_``) changed nothing, so the memory is held, not
fragmented. The growth stops after about a quarter of the tiles, which
matches the router's batches: it keeps every worker of a batch, up to 1,024
of them, with its grid graph until the batch is written back, about 26 MB a
worker on the stock grid. Halving the GCell made each worker smaller but
raised the number of workers a batch and the memory. Doubling it gives 266
workers a batch, each about twice the size, so the peak halves.
``flow/droute.tcl`` now coarsens the grid before detailed routing. Each guide
edge of global route's grid lies inside a coarser GCell, so no guide is lost.
The thread count does not enter this measure, so detailed routing now runs on
8 threads.

In P9 the route took 54 minutes with a 23.4 GB peak (24.0 GB maximum resident
size in ``runtime.txt``), against 98 minutes and 41 GB in P8::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:27:44, elapsed time = 00:53:38, memory = 18027.79 (MB), peak = 23385.16 (MB)

===========  ======  ======  ======  ====  ====  ====  ====
Iteration    0       1       2       3     4     5     6
===========  ======  ======  ======  ====  ====  ====  ====
P8 markers   27,347  2,506   1,174   22    0     none  none
P9 markers   35,297  3,393   2,732   29    4     4     0
===========  ======  ======  ======  ====  ====  ====  ====

The first pass left more markers than on the stock grid, 83% of them on M2
and M3 (end-of-line keep-out and rechecks), and the repair passes took them
out.

ECO
===

``make eco`` on P9's final database, with sign-off's parasitics of it (11
minutes on 3 cores):

=============================  =========  ========
Step                           Setup      Hold
=============================  =========  ========
P9 final, sign-off parasitics  -18.5 ps   -0.1 ps
after the repair               +5.5 ps    +5.0 ps
sign-off on the ECO result     -0.4 ps    +2.1 ps
=============================  =========  ========

The shift session put delay cells on three scan inputs (shift hold +5.2 ps),
and the functional repair added or resized 76 cells, so that 174 nets were
routed again. The reroute on the coarser grid took 28 minutes with a 23.7 GB
peak, against 69.5 minutes and 47 GB in P8's ECO. Its first pass still goes
over the whole die (7.7 minutes, 313 markers), so the reroute is not yet
limited to the changed nets' regions::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 02:19:41, elapsed time = 00:20:29, memory = 19102.46 (MB), peak = 23151.75 (MB)

Sign-off run
============

``signoff run signoff/ssbm.toml -D stage_dir=build/ssbm/eco -j 12 --record``,
both modes and all three corners, 39 minutes beside other jobs::

   SIGNOFF FAIL ssbm (not signed off): 26 passed; failed: ir, slack;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

- ir failed only on its pending row. The drop is now 2.34% on VDD and 2.34%
  on VSS against 2.5%, the figure that the own estimate on P8's database had
  given for this grid. The row is removed. The workload gives each sample FIFO
  macro 4.66 mW, the specified 1.5 mW added to the macro's own Liberty power,
  so the analysis is conservative for those macros.
- slack: setup func SS -0.4 ps on one of 43,406 endpoints, the correlator
  lane 0 sum ``s3_wi[17]`` to ``s4_w_sum[18]``, an adder chain of 19 cells.
  The repair had reached +5.5 ps before the reroute, which cost 5.9 ps here
  (3.6 ps in P8's second ECO). This is the sum's third miss (P7 and P8 before
  the ECO, the first P8 ECO after it). Every hold check passes.

=========  ======  =========  =================================================================
Mode       Corner  Check      Worst slack and path
=========  ======  =========  =================================================================
func       SS      setup      -0.4 ps, ``s3_wi[17]`` to ``s4_w_sum[18]`` (correlator lane 0)
func       SS      hold       +28.1 ps, ``u_accum.ring_e[302]`` to ``ring_e[346]`` (SI)
func       TT      setup      +237.6 ps, ``wu_ready`` to ``u_wu_port.wu_data[30]``
func       FF      hold       +2.1 ps, ``cfg_ssb_pos[53]`` to ``u_settings_fifo.mem_q[2][13]`` (SI)
shift      SS      hold       +10.3 ps, ``u_response_fifo.wgray_q[0]`` to its synchronizer
shift      FF      hold       +2.1 ps, the same path as func FF
=========  ======  =========  =================================================================

Own checks on the ECO result, run directly on ``build/ssbm/eco``, all pass:
floorplan (die as frozen, 53.03% starting utilization), clock trees
(clk_core 341.9 ps insertion and 47.4 ps skew at SS), hold buffers 2.95%
(5,167 cells), SLVT 8.1% (9,402 of 116,779 cells), utilization 53.0% and
54.7%, scan shift simulation (16 chains intact), scan passages (one, +5,071 ps
at FF) and the four-state reset check.

What follows
============

The sum is the one open item of the full sign-off run. A second ECO with
a 10 ps setup margin (``flow/eco.tcl`` as committed in ``43963cb``, run before its comment was updated) ran on
the same P9 database: the repair reached +10.3 ps, 115 cells were added or
resized and 266 nets rerouted (reroute 20 minutes, 22.7 GB peak). A
sign-off run of parasitics and slack alone on its result (``--only
parasitics,slack``, 11 minutes) passed all 42 timing items::

   PASS  slack        42 of 42 items passed, 660 s
   figures: period_ns=1 setup_slack_ns=0.000352 hold_slack_ns=0.002126

Setup is +0.35 ps and hold +2.1 ps. The rest of the sign-off was not run on
that result, so the pending row stays until a full run passes. If the ECO
cannot hold the sum with margin, the placed report is the reason to split it
over two stages in the RTL, as was done for the decimator.

Not done in this run: the antenna-bus ranks still stand where the placer put
them and the placer-placed pins can still move (review rows L1 and L2), and
the ECO's reroute still passes over the whole die.
