=================
Integration notes
=================

``ssbm`` is delivered as one flat hardened block for the front-end chip. The
beamformer sits north of it and the DPD south. These notes give what the
chip level must provide to place, clock, power, time and test the block, and
what the block assumes of it.

Every figure below was measured on the final database of release 1.1's
release run: the ECO stage's result that ``make signoff`` built from a clean
checkout of ``60effff`` and signed off, with sign-off's parasitics of that
run (``runs/release_1.1.rst``). Run P13 of ``032fde3`` built the same
database before it, figure for figure. Where
a figure of release 1.0 (``b9489d5``) is given beside it, it is named so.
The chains follow placement, so they are this database's and no other's.
``make integration-figures`` prints the tree, antenna
bus, pin, drop and chain figures again from the database in
``$(SIGNOFF_DIR)`` and the sign-off output in ``$(SIGNOFF_OUT)`` (by default
``build/ssbm/eco`` and ``build/signoff/ssbm``). ``make signoff`` runs it after
sign-off, beside the shift simulation and the passage report that give the
other scan figures, so the final run's figures come from that run. It takes
about 4 minutes, of which the three corners of the timing report take 65 to
90 s each.

Views
=====

``make handoff`` builds the views from the database that ``make signoff``
judged (``build/ssbm/eco``) into ``build/ssbm/views``:

=============================  ===============================================
View                           Contents
=============================  ===============================================
database                       the routed OpenROAD database
GDS                            the routed block, kit cells as instances
LEF                            abstract with signal pins on M5 and M6, supply
                               pins on M9, obstructions
Liberty                        one timing view per mode and corner (``func``
                               and ``shift`` at SS, TT and FF), each written
                               in a session of its own
netlist                        the final Verilog netlist with scan
SPEF                           one extraction for every corner
SDC                            one per mode and corner, port delays resolved
                               to numbers, readable in plain OpenSTA
reports                        hold-buffer area, scan passages, the SDC
                               comparison, and ``contents.txt`` with the
                               commit and sign-off verdict
=============================  ===============================================

ASAP7 has one set of extraction rules, so every corner's SPEF would hold the
same extraction; one SPEF is handed over, and the corners differ only in
their cell libraries. The scan ports are timed only in ``shift``, so the
chip's scan timing needs the shift views beside the functional ones.

Pins
====

Every signal pin is placed by the floorplan script (``flow/floorplan.tcl``)
from the rules in ``flow/pin_rules.tcl``, one rule per interface. A rule
gives the edge, the layer, the ports in order, the span along the edge and
the pitch. The spans come from the outline and from the macros, which the
same script places, so no position depends on the netlist or on a placement
run. The pins are FIRM from the floorplan on, and their positions no longer
move between runs. ``scripts/check_floorplan.tcl`` computes every position
again from the same rules and fails on any pin that differs in edge, layer
or position, and on any signal port that no rule covers.

Each pin is a minimum-area shape on a routing track of its layer. M5 pins
stand on the north and south edges on the M5 tracks (0.048 um pitch from
0.012 um) and are 0.024 x 0.084 um. M6 pins stand on the west and east edges
on the M6 tracks (0.064 um pitch from 0.016 um) and are 0.070 x 0.032 um.
Buses run in ascending bit order from south to north and from west to east.

.. list-table:: Pin rules
   :header-rows: 1
   :widths: 14 8 6 30 34 8

   * - Rule
     - Edge
     - Layer
     - Ports in order
     - Span along the edge
     - Pitch (um)
   * - ``antenna_in``
     - north
     - M5
     - ``dl_in_data``
     - centred between 2 um inside the core's west end and 2 um west of
       the wu span (the core's east-most 34 um)
     - widest that fits, 0.336
   * - ``antenna_out``
     - south
     - M5
     - ``dl_out_data``
     - as ``antenna_in``, so each bit stands below its ``dl_in_data`` bit
     - 0.336
   * - ``core_clocks``
     - north
     - M5
     - ``clk_dl``, ``clk_core``, ``rst_core_n``
     - from two tracks east of ``dl_in_data[254]``, between the middle bits
     - 0.336
   * - ``weight_updates``
     - north
     - M5
     - ``wu_valid``, ``wu_ready``, ``wu_data``
     - centred over the weight SRAM
     - 0.240
   * - ``feedback_0`` to ``feedback_3``
     - west
     - M6
     - ``fb_data[64k+63:64k]``
     - centred on sample FIFO macro k, which stores these bits
     - 0.384
   * - ``feedback_control``
     - west
     - M6
     - ``clk_fb``, ``rst_fb_n``, ``fb_valid``, ``fb_frame``, ``fb_ant_sel``
     - from the FIFO column's north end plus the 2 um halo, northward
     - 0.384
   * - ``scan_in``
     - east
     - M6
     - ``scan_en``, ``scan_in``
     - from the core's south edge, northward
     - 0.512
   * - ``ring_clocks``
     - east
     - M6
     - ``clk_ring``, ``rst_ring_n``, ``scan_clk``, ``scan_mode``
     - ending 2 um (the halo) south of the weight SRAM
     - 0.512
   * - ``ring``
     - east
     - M6
     - ``ring_in_valid``, ``ring_in_data``, ``ring_out_data``,
       ``ring_out_valid``
     - from the weight SRAM's south edge, northward
     - 0.512
   * - ``scan_out``
     - east
     - M6
     - ``scan_out``
     - ending at the core's north edge
     - 0.512

The outline is 237.168 x 282.150 um. Positions run along the edge from the
south-west corner, in um, as ``make pin-map`` prints them. Every database
from the floorplan on gives the same map:

======  =====  ======================  =====  ==========================================
Edge    Layer  Port                    Pins   Position
======  =====  ======================  =====  ==========================================
north   M5     ``dl_in_data[511:0]``   512    15.756 to 187.452, pitch 0.336
north   M5     ``clk_dl``              1      101.196
north   M5     ``clk_core``            1      101.532
north   M5     ``rst_core_n``          1      101.868
north   M5     ``wu_valid``            1      215.340
north   M5     ``wu_ready``            1      215.580
north   M5     ``wu_data[63:0]``       64     215.820 to 230.940, pitch 0.240
south   M5     ``dl_out_data[511:0]``  512    15.756 to 187.452, pitch 0.336
west    M6     ``fb_data[63:0]``       64     81.040 to 105.232, pitch 0.384
west    M6     ``fb_data[127:64]``     64     113.040 to 137.232, pitch 0.384
west    M6     ``fb_data[191:128]``    64     145.040 to 169.232, pitch 0.384
west    M6     ``fb_data[255:192]``    64     177.040 to 201.232, pitch 0.384
west    M6     ``clk_fb``              1      205.136
west    M6     ``rst_fb_n``            1      205.520
west    M6     ``fb_valid``            1      205.904
west    M6     ``fb_frame``            1      206.288
west    M6     ``fb_ant_sel[1:0]``     2      206.672 to 207.056, pitch 0.384
east    M6     ``scan_en``             1      5.712
east    M6     ``scan_in[15:0]``       16     6.224 to 13.904, pitch 0.512
east    M6     ``clk_ring``            1      218.896
east    M6     ``rst_ring_n``          1      219.408
east    M6     ``scan_clk``            1      219.920
east    M6     ``scan_mode``           1      220.432
east    M6     ``ring_in_valid``       1      222.480
east    M6     ``ring_in_data[7:0]``   8      222.992 to 226.576, pitch 0.512
east    M6     ``ring_out_data[7:0]``  8      227.088 to 230.672, pitch 0.512
east    M6     ``ring_out_valid``      1      231.184
east    M6     ``scan_out[15:0]``      16     268.752 to 276.432, pitch 0.512
top     M9     ``VDD``, ``VSS``        21     the grid's M9 straps, each net
======  =====  ======================  =====  ==========================================

``dl_out_data[n]`` stands exactly below ``dl_in_data[n]``, so the antenna bus
can run straight through the chip.

Pins moved against release 1.0
------------------------------

The 512 ``dl_in_data`` and 512 ``dl_out_data`` pins, ``clk_dl``,
``clk_core`` and ``rst_core_n`` keep their release 1.0 positions. Every
other signal pin moved along its own edge and on its own layer, because the
pin placer of release 1.0 ordered them by where their registers fell.

- ``fb_data[255:0]`` (252 pins moved, by 0.128 to 19.968 um; four fell on
  their old positions): in bit order in four groups of 64, each centred on
  the sample FIFO macro that stores its bits, so that each group's wires
  run east over their own macro. In 1.0 they were spread over 76.304 to
  193.936 um in no bit order.
- ``clk_fb`` (5.056 um north): to the first M6 track above the FIFO column's
  halo. ``flow/cts.tcl`` puts each clock mux beside its pin, and at 200.080
  um that spot lies over the northern FIFO macro, so in 1.0 legalization
  moved the mux north of the column to 205.47 um. The mux can now stand at
  its pin, where the tree started in 1.0.
- ``rst_fb_n``, ``fb_valid``, ``fb_frame``, ``fb_ant_sel[1:0]`` (by 0.448 to
  16.064 um): in one group beside ``clk_fb``, north of the FIFO column,
  because the fourth ``fb_data`` group now takes the column's north end up to
  201.232 um.
- ``wu_valid``, ``wu_ready``, ``wu_data[63:0]`` (by 0.096 to 13.296 um):
  centred over the weight SRAM (214.778 to 231.498 um), valid and ready at
  the west end, the data in bit order. In 1.0 they stood within the same
  east-most 34 um, over 221.964 to 231.468 um.
- ``ring_in_valid``, ``ring_in_data[7:0]``, ``ring_out_data[7:0]``,
  ``ring_out_valid`` (by 0.256 to 3.968 um): in bit order from the weight
  SRAM's south edge, over nearly the same stretch as in 1.0 (222.224 to
  231.568 um), beside the ring node.
- ``clk_ring``, ``rst_ring_n``, ``scan_clk``, ``scan_mode`` (by 18.816 to
  21.120 um north): just south of the ring pins and the weight SRAM's halo.
  The clk_ring mux goes beside its pin, so the tree now starts 13 um from
  the centre of its 432 registers (the ring node and the ring halves of the
  request and response FIFOs, at y = 231.7 um in the release database),
  against 32 um in 1.0.
- ``scan_en`` and ``scan_in[15:0]`` (by 0.576 to 91.712 um): together at the
  south end of the east edge. Each chain starts at the south end of its slab
  (``flow/scan_chains.tcl``), so every chain starts in the south of the
  block. In 1.0 they were spread over 6.416 to 105.104 um.
- ``scan_out[15:0]`` (by 9.408 to 79.168 um north): together at the north
  end of the east edge, since every chain ends at the north end of its slab.
  In 1.0 they were spread over 195.216 to 263.440 um.

The M6 pins are now 0.070 um deep, against 0.069 um from the pin placer, so
that each is centred on a whole database unit.

Clocks
======

All four functional clocks enter on their own pins and are asynchronous to
each other. Each drives its own tree, built to an insertion delay of at most
350 ps and a skew of at most 80 ps at every corner, which is what the
neighbours' trees are matched to. Insertion delay is taken at each register
clock pin midway between early and late arrival, from the clock pin with its
driving cell, and is judged on the latest register. SRAM clock pins are left
out. The release run, in ps, from ``make tree-bus-report``:

==========  =======  =====================  =====================  =====================
Tree        Sinks    SS mean, max, skew     TT mean, max, skew     FF mean, max, skew
==========  =======  =====================  =====================  =====================
clk_core    19,250   300.2, 337.6, 64.4     240.5, 279.9, 63.3     210.4, 252.7, 65.0
clk_fb      1,066    181.5, 193.7, 28.9     147.8, 159.1, 26.9     130.9, 142.3, 26.8
clk_dl      1,024    232.5, 242.6, 23.0     196.5, 206.5, 22.2     178.9, 189.4, 22.5
clk_ring    432      115.6, 118.3, 6.5      89.9, 92.5, 5.7        76.8, 79.5, 5.5
==========  =======  =====================  =====================  =====================

Every tree is inside 350 ps and 80 ps at every corner. clk_core has the least
margin, 12.4 ps on its latest register at SS (``u_wu_port.wu_data[15]_reg``,
beside the wu pins; release 1.0: 8.1 ps), and the most skew, 64.4 ps at SS
(release 1.0: 47.4 ps). The mean arrival is below 350 ps on every tree, by
50 ps on clk_core and 118 ps on clk_dl at SS. Since the port
budgets count from this block's mean arrival, a neighbour whose registers see
the clock 350 ps after the chip's clock point sees it that much later than
this block does. The chip level either delays this block's clock pin by the
difference or counts it against the port budgets. For the antenna bus the
difference is well inside the margins given in the next section.

In shift mode ``scan_mode`` selects ``scan_clk`` at the root of every tree, so
one clock drives four trees of different insertion delay. Every chain passage
between trees has a lockup latch.

Antenna bus
===========

``dl_in_data`` enters on the north edge and ``dl_out_data`` leaves on the
south edge. The bus passes through two clk_dl register ranks and leaves
exactly two clk_dl cycles after it enters. No stage can be added, because the
neighbours fix the latency. The neighbours' budgets are 0.9 ns outside the
block on each side, as both the minimum and the maximum delay.

Rank 1 stands in a band along the north edge, each register with its port
buffer under its own ``dl_in_data`` pin, and rank 2 in a band along the
south edge over its ``dl_out_data`` pin (``flow/rank_bands.tcl``). The
rank-to-rank hop is the long one, across the die over the symbol bank; the
port hops are a few microns. One clk_dl tree reaches both bands from one
trunk.

The release run, in ps, from ``make tree-bus-report`` (each hop over all 512 bits):

=========================  =================  =================  =================
Hop                        SS setup, hold     TT setup, hold     FF setup, hold
=========================  =================  =================  =================
``dl_in_data`` to rank 1   +974.3, +862.8     +997.1, +860.9     +1007.7, +860.6
rank 1 to rank 2           +1578.8, +132.9    +1656.7, +89.0     +1704.5, +61.8
rank 2 to ``dl_out_data``  +939.5, +986.6     +977.5, +956.7     +998.7, +938.8
clk_dl mean at rank 1      229.2              193.4              175.9
clk_dl mean at rank 2      235.9              199.6              182.0
=========================  =================  =================  =================

The port hops rest on the clk_dl skew between the neighbours' registers and
this block's ranks. We count that skew as the neighbour's arrival less this
block's mean arrival at the rank. A later beamformer costs setup at the input,
and an earlier one costs hold. A later DPD costs hold at the output, and an
earlier one costs setup. With the neighbours' 0.9 ns fully used, the hops
allow this skew:

==========================  ======================  ======================  ======================
Neighbour                   SS                      TT                      FF
==========================  ======================  ======================  ======================
beamformer (``dl_in``)      -862.8 to +974.3        -860.9 to +997.1        -860.6 to +1007.7
DPD (``dl_out``)            -939.5 to +986.6        -977.5 to +956.7        -998.7 to +938.8
==========================  ======================  ======================  ======================

The fast-corner hold therefore allows the beamformer's clk_dl to arrive up to
861 ps before this block's, and the DPD's up to 939 ps after it. The
difference between neighbours' trees matched to 350 ps and this block's clk_dl
(118 ps at SS) fits well inside every window.

In release 1.0, 510 of rank 1's 512 registers stood along the south edge
beside rank 2. The run across the block was then inside the input hop, and
the rank-to-rank hop was a few microns long, with +5.6 ps of hold at FF
(hops at SS: +717.8/+905.4, +1707.9/+33.9, +738.7/+986.9 ps). The port
budgets are the same in both releases.

Port budgets
============

The SDC input and output delays count from the mean clock arrival at the
port registers. The chip level must deliver its signals inside them.

=============================  ========  =================================
Ports                          Clock     Delay outside the block
=============================  ========  =================================
fb_data, fb_valid, fb_frame,   clk_fb    3.3 ns input
fb_ant_sel
dl_in_data                     clk_dl    0.9 ns input
dl_out_data                    clk_dl    0.9 ns output
wu_data, wu_valid, wu_ready    clk_core  0.45 ns each way
ring_*                         clk_ring  5 ns each way
scan_in                        scan_clk  1 to 3 ns input, shift only
scan_out                       scan_clk  0 to 3 ns output, shift only
=============================  ========  =================================

Every port is driven by a BUFx4 and loaded with 5 fF in the constraints.

Power
=====

The block's grid runs on M8 and M9 over the cell rails. Its static IR-drop
budget is 2.5% of the supply on each rail, which is this level's share of
the chip's limit, since the drops of the levels add. The budget is computed
with 8 mW for the 256x256 SRAM, 4 mW for each 256x128, 2.5 mW for the 256x64
and 1.5 mW for each two-clock macro, on the workload's activity.

The drop is computed with the block fed at the points of an assumed bump
array, which is a requirement on the chip's bumps and its grid above the
block:

=========================  ===========================================================
Item                       Assumed
=========================  ===========================================================
layer                      M9, on the block's M9 straps under each bump
VDD bumps                  50 um pitch in x and y, one at the die centre
                           (118.584, 141.075 um), 25 bumps
VSS bumps                  50 um pitch in x and y, offset from VDD by 25 um in both,
                           24 bumps
pad                        16 um
feed points                every M9 strap of the bump's net under the pad, at -6, -2,
                           +2 and +6 um from the pad centre along the strap, 120 per net
supply at the points       ideal
=========================  ===========================================================

``scripts/bump_sources.tcl`` writes these points into the ``[power]`` table
of the sign-off configuration. With them, sign-off's ir check of the release run
gives 2.323% on VDD and 2.338% on VSS (release 1.0: 2.337% and 2.336%),
against 2.5%, with the grid's stacks at
the sample FIFO macros and the weight SRAM (run P8, before them, gave 3.68%
and 4.67%). The chip's bumps and grid must feed the block at these points or
better. ``make integration-figures`` prints the figure of the run it reads
from sign-off's report.

Test
====

The 16 scan chains run from ``scan_in[n]`` to ``scan_out[n]`` on
``scan_clk``, 10 ns (100 MHz), in shift mode only. They are stitched by
location at placement, and the shift simulation of the final netlist of
the release run found all of them intact:

=========  ================================  ===========  =====================================
Chain      Tree                              Scan flops   Lockup latch
=========  ================================  ===========  =====================================
0          clk_fb                            1,045        none
1 to 14    clk_core                          1,372 or     none
                                             1,373 each
15         clk_dl, then clk_ring             1,444        ``scan_chain15_lockup1`` (DLLx1) at
                                                          the passage, clocked by clk_dl
=========  ================================  ===========  =====================================

The chains hold 21,708 scan flops (release 1.0: 20,797). A lockup latch
holds the bit for half a cycle and adds no shift. Every scan flop inverts,
so the output of every chain of odd length is inverted: chains 0, 1, 2, 4 to
7, 9 to 11, 13 and 14. Chain 15 passes from clk_dl to clk_ring at position
1,026. In shift that one passage between trees holds by +5,015 ps at FF
(+4,994 at SS, +5,007 at TT), and sign-off's shift hold over the block is
+4.8 ps at FF (the release run).

The tester changes ``scan_in`` between 1 and 3 ns after the ``scan_clk`` edge
and samples ``scan_out`` 3 ns before the next edge, both counted from the
mean ``scan_clk`` arrival at the registers (417.9 ps at SS, 334.4 ps at TT
and 291.6 ps at FF in the release run).

Test-mode pin rules:

- In functional mode ``scan_mode`` and ``scan_en`` are held at 0.
- In shift mode both are 1. ``scan_mode`` selects ``scan_clk`` on every tree
  and holds every synchronized reset released, and ``scan_en`` shifts the
  chains and opens every clock gate.
- ``scan_mode`` must change only while ``scan_clk`` and the functional clocks
  are low or stopped, because the tree-root mux is an AO22 with no glitch
  guard.
- While the chains shift, the functional inputs and the three resets must be
  held steady, and the neighbours must ignore ``wu_valid``, ``ring_out_valid``
  and ``dl_out_data``, which toggle with the chain data.
- After test every domain must be reset before functional use, since the
  chains leave shifted data in every register. The antenna bus ranks have no
  reset and are flushed by two clk_dl edges.
- Only shift is constrained and signed off. Capture with ``scan_en`` at 0
  under ``scan_clk`` is not timed.

Resets
======

The three resets are asynchronous and active low, one per domain, and any
one may be pulsed alone. The block synchronizes each of them itself.
``wu_data``, ``wu_valid``, ``ring_out_data`` and ``ring_out_valid`` fall
without a clock edge when ``rst_core_n`` or ``rst_ring_n`` falls, through a
gate from the second synchronizer flop that the constraints bound by
``set_max_delay``. A neighbour that is not in reset itself must therefore
take ``wu_valid`` and ``ring_out_valid`` as able to fall at any time while
the block's reset pin falls.

Estimates
=========

The SRAMs have typical timing views only, which the constraints derate by
10% at every corner. These figures rest on them and are estimates:

- setup and hold of every path that starts or ends at an SRAM pin;
- the macro power and therefore the static drop, since a macro draws the
  specified power plus what its Liberty states;
- the clock load of the SRAM clock pins in the tree figures, though no SRAM
  clock pin is counted as a sink.

The antenna bus passes no SRAM, and its figures above are not estimates.
