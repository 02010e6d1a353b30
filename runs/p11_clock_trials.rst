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
edge at mid-height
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
- The clk_core pin on the east edge at the core's mid-height (140.880 um,
  M6) lies 92 um from the tree's first buffer. For the trial the pins were
  moved in P11's placed database. The trunk's share fell by 24 ps and every
  register with it.

The last trial's latest register is still the oscillator's
``sine_negative_reg``, 37 ps after the channelizer tree's mean, since no
tap of that tree lies near it. The lower setup figure after the repair is
a pin register of the result SRAM, whose input carries a hold buffer (HB4,
130 ps) and which is clocked 43 ps before the correlator register that
launches the path. The global route stage repairs setup to +20 ps.

Both kept changes landed together in ``4777215``, and the release 1.1 run
started from that commit with an empty build folder. The placed database
of that run differs from P11's, because the pins moved before placement.
