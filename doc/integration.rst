=================
Integration notes
=================

``ssbm`` is delivered as one flat hardened block for the front-end chip. The
beamformer sits north of it and the DPD south. These notes give what the
chip level must provide to place, clock, power, time and test the block, and
what the block assumes of it.

Every figure below was measured on the signed-off database of release 1.0:
the final database of the ECO stage that ``make signoff`` built from a clean
checkout of ``b9489d5``, with sign-off's parasitics of that run. The pins and
chains can move between runs (design review row L2), so they are the release
database's and no other's. ``make integration-figures`` prints the tree, antenna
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

The outline is 237.168 x 282.150 um. Positions run along the edge from the
south-west corner, in um, as ``make pin-map`` prints them (release run):

======  =====  ======================  =====  ==========================================
Edge    Layer  Port                    Pins   Position
======  =====  ======================  =====  ==========================================
north   M5     ``dl_in_data[511:0]``   512    15.756 to 187.452, pitch 0.336
north   M5     ``clk_dl``              1      101.196
north   M5     ``clk_core``            1      101.532
north   M5     ``rst_core_n``          1      101.868
north   M5     ``wu_data[63:0]``       64     221.964 to 231.468
north   M5     ``wu_valid``            1      223.596
north   M5     ``wu_ready``            1      223.692
south   M5     ``dl_out_data[511:0]``  512    15.756 to 187.452, pitch 0.336
west    M6     ``fb_data[255:0]``      256    76.304 to 193.936
west    M6     ``rst_fb_n``            1      189.456
west    M6     ``fb_valid``            1      199.696
west    M6     ``clk_fb``              1      200.080
west    M6     ``fb_frame``            1      205.840
west    M6     ``fb_ant_sel[1:0]``     2      208.656 to 208.784
east    M6     ``scan_in[15:0]``       16     6.416 to 105.104
east    M6     ``scan_en``             1      6.928
east    M6     ``scan_out[15:0]``      16     195.216 to 263.440
east    M6     ``rst_ring_n``          1      198.800
east    M6     ``scan_mode``           1      199.312
east    M6     ``scan_clk``            1      199.824
east    M6     ``clk_ring``            1      200.080
east    M6     ``ring_in_valid``       1      222.224
east    M6     ``ring_in_data[7:0]``   8      222.608 to 224.784
east    M6     ``ring_out_data[7:0]``  8      226.320 to 231.568
east    M6     ``ring_out_valid``      1      227.216
top     M9     ``VDD``, ``VSS``        21     the grid's M9 straps, each net
======  =====  ======================  =====  ==========================================

``dl_out_data[n]`` stands exactly below ``dl_in_data[n]``, so the antenna bus
can run straight through the chip. The dl pins and the three north clock and
reset pins are placed by the floorplan script at fixed positions. The other
pins are placed by the pin placer inside their edge (the wu pins in the
east-most 34 um of the north edge), so their positions can move from one run
to the next within those ranges. The chip level must take them from the LEF
of the final run.

Clocks
======

All four functional clocks enter on their own pins and are asynchronous to
each other. Each drives its own tree, built to an insertion delay of at most
350 ps and a skew of at most 80 ps at every corner, which is what the
neighbours' trees are matched to. Insertion delay is taken at each register
clock pin midway between early and late arrival, from the clock pin with its
driving cell, and is judged on the latest register. SRAM clock pins are left
out. Release run, in ps:

==========  =======  =====================  =====================  =====================
Tree        Sinks    SS mean, max, skew     TT mean, max, skew     FF mean, max, skew
==========  =======  =====================  =====================  =====================
clk_core    18,339   308.2, 341.9, 47.4     246.4, 277.9, 44.3     214.9, 246.5, 44.0
clk_fb      1,066    197.1, 208.0, 25.5     158.5, 168.8, 23.2     139.0, 149.3, 22.3
clk_dl      1,024    244.6, 261.1, 30.5     198.4, 214.0, 27.2     175.2, 189.9, 25.3
clk_ring    432      134.9, 140.5, 10.3     105.6, 110.3, 8.7      90.8, 95.2, 8.0
==========  =======  =====================  =====================  =====================

Every tree is inside 350 ps and 80 ps at every corner. clk_core has the least
margin, 8.1 ps on its latest register at SS. The mean arrival is below 350 ps
on every tree, by 42 ps on clk_core and 105 ps on clk_dl at SS. Since the port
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

Release run, in ps, from ``make tree-bus-report`` (each hop over all 512 bits):

=========================  =================  =================  =================
Hop                        SS setup, hold     TT setup, hold     FF setup, hold
=========================  =================  =================  =================
``dl_in_data`` to rank 1   +717.9, +905.4     +784.5, +900.7     +816.8, +894.4
rank 1 to rank 2           +1707.9, +33.9     +1773.5, +15.5     +1812.1, +5.6
rank 2 to ``dl_out_data``  +738.7, +986.9     +830.0, +956.9     +884.7, +938.6
clk_dl mean at rank 1      244.7              198.5              175.4
clk_dl mean at rank 2      244.4              198.3              175.1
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
beamformer (``dl_in``)      -905.4 to +717.9        -900.7 to +784.5        -894.4 to +816.8
DPD (``dl_out``)            -738.7 to +986.9        -830.0 to +956.9        -884.7 to +938.6
==========================  ======================  ======================  ======================

The fast-corner hold therefore allows the beamformer's clk_dl to arrive up to
894 ps before this block's, and the DPD's up to 939 ps after it. The
difference between neighbours' trees matched to 350 ps and this block's clk_dl
(105 ps at SS) fits well inside every window.

The plan places rank 1 along the north edge. In the P8 ECO database 510 of its
512 registers stand along the south edge beside rank 2, and no flow script
has changed that since. The run across the
block is then inside the input hop (about 270 ps of buffers and wire at SS),
and the rank-to-rank hop is a few microns long. Its hold at FF (+6.2 ps in P8
ECO, +5.6 ps in the release run) then rests on the skew inside this block's clk_dl tree, which sign-off times. The
port budgets are unaffected.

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
of the sign-off configuration. With them, sign-off's ir check of the release
run gives 2.337% on VDD and 2.336% on VSS, against 2.5%, with the grid's stacks at
the sample FIFO macros and the weight SRAM (run P8, before them, gave 3.68%
and 4.67%). The chip's bumps and grid must feed the block at these points or
better. ``make integration-figures`` prints the figure of the run it reads
from sign-off's report.

Test
====

The 16 scan chains run from ``scan_in[n]`` to ``scan_out[n]`` on
``scan_clk``, 10 ns (100 MHz), in shift mode only. They are stitched by
location at placement, and the shift simulation of the final netlist of the
release run found all of them intact:

=========  ================================  ===========  =====================================
Chain      Tree                              Scan flops   Lockup latch
=========  ================================  ===========  =====================================
0          clk_fb                            1,045        none
1 to 14    clk_core                          1,307 or     none
                                             1,308 each
15         clk_dl, then clk_ring             1,444        ``scan_chain15_lockup1`` (DLLx1) at
                                                          the passage, clocked by clk_dl
=========  ================================  ===========  =====================================

The chains hold 20,797 scan flops. A lockup latch holds the bit for half a
cycle and adds no shift. Every scan flop inverts, so the output of chains 0,
2, 6, 9 and 13, whose lengths are odd, is inverted. In shift the one passage between trees holds by +5,071 ps at FF,
and sign-off's shift hold over the block is +2.1 ps at FF (release run).

The tester changes ``scan_in`` between 1 and 3 ns after the ``scan_clk`` edge
and samples ``scan_out`` 3 ns before the next edge, both counted from the
mean ``scan_clk`` arrival at the registers (416.9 ps at SS, 330.7 ps at TT
and 285.7 ps at FF in the release run).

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
