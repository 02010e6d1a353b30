=====================================
P5: clock trees balanced across gates
=====================================

The P3 placement went through ``flow/cts.tcl`` again, with the tree script
changed and nothing else. Figures are from ``scripts/clock_tree_report.tcl``
on ``4_cts.odb``, with the placement estimate of the parasitics (clock wires
as M5) written to a SPEF, so each corner is read in a session of its own.

What P4 measured
================

P4's table was read from ``report_clock_latency`` in the tree session, which
has both corners loaded. Its minimum there is the fast corner's and its maximum
the slow corner's, so the 219 ps of clk_core skew was never one corner's skew.
Measured as the specification asks, the same P4 tree at SS reads 325 to 391 ps
on clk_core (skew 66 ps) and 158 to 242 ps on clk_fb (skew 85 ps). clk_core
missed the insertion limit and clk_fb the skew limit.

We traced the late and early registers back to their causes:

- Each SRAM's own buffer stood at the SRAM's clock pin and was fed from the
  branch net above its registers' leaf. On the symbol bank that net ran 60 um
  further east, and the leaves on it saw 187 ps of input slew. Their registers
  were the block's latest, at 391 ps.
- The tree builder hung one clk_fb register (``u_ingest.data_q[205]``) on a
  net of the second level, a level early. It alone made clk_fb's 85 ps.
- The clk_dl lockup latch made the tree builder clone the clk_dl mux for that
  one sink and put seven delay buffers ahead of the clone, which cost every
  clk_dl register three buffer stages.
- Each gate reached its tree through an LVT ICGx2 and a root buffer behind it,
  and the free registers were padded with four delay buffers to match.

Changes
=======

- Every gate becomes ``ICGx4_ASAP7_75t_SL`` before the tree is built, and the
  root buffer after each gate is taken out afterwards, so the gate drives the
  first level of its tree. The four clock muxes' AO22 becomes SLVT as well.
- A register on a branching net moves to the nearest leaf below that net.
- The lockup latch is taken off the tree before the build and joins the
  nearest leaf of its tree afterwards.
- An SRAM's own buffer stands beside its registers' leaf buffer, so the branch
  net keeps its length, and drives the wire to the SRAM's pin itself.
- The branch with the latest register loses the tree builder's padding, one
  delay buffer at a time, while clk_core's skew of late arrivals at SS stays
  within 60 ps. One buffer came out of the free registers' padding.
- ``CTS_REPAIR=0`` leaves the timing repair out, for trials on the tree alone.
  The flow runs it by default.

Results
=======

Insertion delay and skew at SS (midway between early and late arrival):

=========  ===========================  ===========================
Clock      P4: min / mean / max (skew)  P5: min / mean / max (skew)
=========  ===========================  ===========================
clk_core   325 / 342 / 391 (66)         289 / 325 / 348 (60)
clk_fb     158 / 215 / 242 (85)         185 / 205 / 220 (34)
clk_dl     295 / 303 / 309 (14)         265 / 273 / 291 (27)
clk_ring   128 / 137 / 141 (12)         123 / 131 / 135 (12)
=========  ===========================  ===========================

At FF, P5 reads a maximum of 257 ps on clk_core (skew 54), 164 on clk_fb (38),
211 on clk_dl (23) and 91 on clk_ring (10). P4 read 288 ps with 67 ps of skew
on clk_core and 76 ps on clk_fb. Every tree meets both limits at SS, TT and
FF::

   clock clk_core SS sinks  18065  insertion mean  324.5 max  348.4 ps  skew  59.8 ps  ok
   clock clk_fb   SS sinks   1066  insertion mean  205.1 max  219.5 ps  skew  34.3 ps  ok
   clock_tree_report: PASS

Timing after the repair at both corners, against P4:

===========================  ==============  ==============
Figure                       P4              P5
===========================  ==============  ==============
setup WNS (func, SS)         -39.6 ps        -39.7 ps
setup TNS                    -271.3 ps       -137.7 ps
hold WNS                     +9.98 ps        +9.42 ps
hold buffers                 5,043           4,776
hold buffer area             514.2 um2       485.6 um2
share of cell area           2.89%           2.73%
tree and repair run time     409 s           387 s
===========================  ==============  ==============

Open points
===========

- clk_core's maximum at SS is 1.6 ps inside the 350 ps limit, on placement
  parasitics. Its latest registers sit behind the channelizer's gate and in the
  north-east corner (``u_wu_port``), where the last wire of the free tree runs
  97 um unbuffered into its leaf. Routed parasitics may take the margin.
- The plan's 300 ps is missed on clk_core by 48 ps. The gates are reached
  through the tree builder's own two levels from a root at the north edge.
- Clock-pin slew got worse where the wires are long. The SRAM clock pins read
  up to 118 ps at SS and 114 ps at TT (P4: 27 ps), over the 60 ps that sign-off
  allows at TT, and the lockup latch reads 353 ps at SS, over its Liberty limit
  of 320 ps. The fix is a second buffer at the far end of each such wire, fed
  from one beside the leaf buffer, and it has not been run yet.
- The scan clock's net from its port buffer to the four muxes has 610 to
  670 ps of slew at SS, against the Liberty limit of 320 ps, as in P4. The
  trees themselves were not changed there.
- Two other structures were tried and dropped. An own hub with a branch
  buffer for each gate, and trees built with ``-clk_nets`` below it, gave
  clk_core 324 to 381 ps, because the tree builder moves the driver of every
  listed net to the middle of its sinks and the long trunk from the edge had no
  repeater. Clusters of 60 sinks within 80 um gave clk_core 92 ps of skew.
