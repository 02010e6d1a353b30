======================================
P11 clock trials: clk_core's insertion
======================================

Run P11 (the flow of ``98b9266``) reached global route with clk_core's
insertion delay at 397.4 ps at SS by the flow's estimate, against the limit
of 350 ps. Four trials reran only the clock tree stage on P11's placed
database, each on 4 threads, and measured the result with the placement
estimate (``set_wire_rc -clock -layer M5``) and ``scripts/clock_tree_report.tcl``
at SS. On release 1.0 the same measurement gave 359.2 ps at this stage,
and the routed block signed off at 341.9 ps, so the stage's estimate reads
about 17 ps high.

Cause
=====

Two things made P11's tree later than 1.0's.

- The whole tree came about 16 ps later (mean 346.0 ps against 329.7 ps).
  The correlator's gated tree grew from 6,638 to 7,549 registers with the
  eight-stage lane, which gave 253 leaf clusters against 222, and the tree
  builder then split its H-tree once more (it stops at 15 clusters a branch)
  and spread it over a larger region (104 x 137 um against 84 x 125 um).
  Its mean arrival rose by 22 ps, and the tree builder padded the other
  gated branches to match.
- A few leaf clusters hung on last-level taps far from them. The three
  latest registers, in the channelizer's oscillator at (105, 35) um, were on
  a tap at (114, 162) um, through a wire-length repeater that
  ``repair_clock_nets`` had put 7 um from the tap, a group buffer halfway
  and the leaf buffer: 98 ps from the tap against about 50 ps elsewhere.
  The west end of the correlator's estimate history hung on a tap 117 um
  east of it.

The trunk from the clk_core pin on the north edge (101.5 um) to the tree's
first buffer at the core's centre (144.8, 142.3 um) ran 183 um and took
112 ps at SS, in 1.0 as in P11.

Trials
======

================================  ========  =========  ==========  ==================
Trial                             Mean (ps) Max (ps)   Skew (ps)   Setup after repair
================================  ========  =========  ==========  ==================
P11's flow, rerun                 346.0     388.5      62.3        +38.5 ps
sink clusters of 34, not 30       358.2     406.1      70.3        +22.0 ps
far leaves moved to nearer taps   346.3     377.0      51.0        +33.2 ps
as above, clk_core on the east    322.8     352.5      46.4        +11.2 ps
edge at mid-height (not kept)
far leaves, copies of the tap     336.9     370.0      60.2        +8.6 ps
in place of group buffers
as above, gate level removed      323.9     365.2      71.2        +8.4 ps
as above, far leaves fed from     324.7     354.1      60.2        +2.9 ps
the point nearest the tree mean
================================  ========  =========  ==========  ==================

- Clusters of 34 registers took the correlator's H-tree back to four levels,
  but the tree came out later everywhere (the fft tree's mean arrival by
  32 ps) and the path depth of the correlator's and channelizer's trees
  stayed at six buffers. It was not kept.
- Far leaves (``flow/cts.tcl``): a wire-length repeater within 10 um of its
  driver that drives only leaf buffers is removed, since it shortens no
  wire. Then each leaf buffer more than 50 um from its tap moves to the
  nearest tap of the same tree at the same depth, when that tap is at least
  20 um nearer. One repeater was removed and 13 leaves moved (six in the
  correlator's tree, seven in the free clk_core registers' tree).
- The clk_core pin on the east edge at the core's mid-height lies 92 um
  from the tree's first buffer, and it took 24 ps off every register. It
  was not kept: the plan puts clk_core on the north edge near the middle,
  beside the front-end PLL that drives it, and a pin on the east edge would
  only move the trunk into the chip's own clock route.
- Copies of the tap: the group buffer that ``flow/cts.tcl`` added above
  every group of leaf buffers is gone. The first group stays on the tap,
  and each further group gets a copy of the tap fed from the tap's own
  input, so no level is added. 98 copies replaced 182 group buffers.
- Gate level: under the core clock's root the tree builder paired the four
  clock gates with one more level of buffers and then padded each gate's
  branch with delay buffers anyway. Both buffers of that level are
  removed, and the root drives the gates and the padding chains. The
  correlator tree's mean arrival fell by 23 ps.
- The channelizer's oscillator leaf has no tap near it at any depth. A
  leaf still more than 100 um from its tap is now fed from the point of its
  tree, at any depth, whose predicted arrival (the point's arrival plus
  29 ps and 0.5 ps/um, from the two segments measured on this leaf) comes
  nearest the tree's mean. The oscillator leaf moved to the channel tree's
  first level and a free-register leaf to its second.

The last trial's latest register is ``u_wu_port.skid_data[34]_reg`` in the
north-east corner, and every gated tree's latest register lies within
24 ps of it. The lower setup figure after the repair is the path from the
loop unit's state into a pin register of the result SRAM, which is
clocked 67 ps after it and carries a hold buffer on its input. The global
route stage repairs setup to +20 ps, as it did for the same path in run
P10b.

The first form, with the east-edge pin, landed in ``4777215`` and was taken
back in ``f16c2a8``, which keeps the pins of 1.0 and carries the last trial's
clock tree stage. Run P12 builds that commit from P11's placed database,
which the unchanged pins leave valid.
