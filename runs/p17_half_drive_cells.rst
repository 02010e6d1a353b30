=======================================================
P17: half-drive cells, and a repeater at the clock root
=======================================================

Run P17 was ``make signoff`` in a clean clone of ``0e5f743``, the first
commit that lets synthesis and repair use the library's half-drive cells,
with ``build/`` a link to an empty folder. It was the first build of the
mended design in the frozen outline to start within the floorplan check's
53% +/- 1. After the clock tree stage it showed that clk_core's insertion
would not stay within 350 ps, so the clock root step was mended
(``aef0897``) and the release run started from an empty folder on that
commit. P17 went on at low priority beside it as a check of routability.

Starting utilization
====================

Run P16 of the same RTL started at 55.51% of the core. Synthesis mapped
XNOR2x2 (0.160 um2) where XNOR2xp5 (0.131 um2) would do, MAJx2 where MAJIxp5
would, and the other fractional-drive cells were barred as well, as in the
platform's stock list. Four syntheses of the mended RTL (yosys alone,
before the floorplan) compared the ways to take the area back:

=============================================  ========================  ==============
Synthesis of the mended RTL                    Cell area with macros     Estimated start
=============================================  ========================  ==============
release 1.1's flow (run P16)                   32,018 um2                55.51%
ABC's area script in place of the speed one    31,843 um2                55.2%
speed script without its buffering and sizing  31,416 um2                54.5%
XOR2xp5, XNOR2xp5 and MAJIxp5 allowed          31,400 um2                54.5%
every xp cell allowed (delay cells still not)  29,789 um2                51.9%
half-drive and larger xp cells allowed         30,216 um2                52.6%
=============================================  ========================  ==============

The estimate is P16's start less the saving, over the core of 61,156 um2. The script without buffering only moves the buffers to
placement, and the area script saves little; the cell choice is the one
that shrinks the netlist. With every xp cell allowed the start falls below
52%, and most of the cells it adds are of a third of a drive (12,946
NOR2xp33 alone), so those stay barred with the delay cells, and the cells
of half a drive and more (xp5, xp67, xp75) are allowed. The floorplan of
P17 then reported::

   cells 16481.6 um2 after scan replacement, macros 15667.4 um2, utilization 52.57%

and the CI placement of ``2fda82f`` passed the floorplan check::

   FLOORPLAN CHECK PASSED: core 225.83 x 270.81 um, utilization 52.57%, 14 macros, 22360 scan flops in 16 chains

With ``signoff/pending`` emptied, the same check on P16's ECO database
fails as it should::

   MISS utilization: 55.51% of the core, target 53%
   FLOORPLAN CHECK FAILED: 1 misses

Synthesis gives 119,136 cells (P16: 121,649). In a synthesis of one
correlator lane alone the half-drive cells take it from 1,602 to 1,411 um2,
and its worst register-to-register slack without wires from +453.1 to
+474.9 ps at SS, since the smaller cells load their drivers less.

A pin access pass of the detailed router (``pin_access`` on P17's placed
database) found an access point for each of the 435,146 standard-cell
pins (``#stdCellPinNoAp = 0``).

Stages
======

================================  ============================  ============================
Stage                             P16                           P17
================================  ============================  ============================
synthesis                         121,649 cells, 4.3 min        119,136 cells, 5.6 min
starting utilization              55.51%                        52.57%
global placement                  29.0 min (4 threads)          28.3 min (8 threads)
detailed placement, setup         +60.6 ps                      +6.5 ps (FFT multiplier 3's
                                                                sum, next +45.5 ps)
clock trees, setup / hold         +40.5 / +9.7 ps, 57%          +32.3 / +8.9 ps, 55%
global route, setup before/after  +14.4 / +20.1 ps, 0 overflow  -17.4 / +17.5 ps, 0 overflow
global route wire length          1,093,095 um                  1,050,865 um
detailed route                    84.0 min, 0 violations,       71.4 min (12 threads, at low
                                  24.0 GB                       priority), 0 violations, 25.2 GB
final database, flow's report     not recorded                  setup +20.0 ps, hold -9.4 ps
================================  ============================  ============================

The detailed router's violations fell as in P16 (42,966, 4,385, then 15 and
12 in the later passes, and 0; P16: 38,615, 4,117, 3,264, 90, 4 and 0), so
the half-drive cells route as cleanly as the cells they replace. P17 was
stopped when its ECO stage began, so that its reroute would not share the
machine's memory with the release run's detailed route; it has no sign-off.

Clock insertion
===============

By the placement estimate at SS after the tree stage, 1,713 clk_core
registers arrived after 350 ps, up to 368.8 ps, against 952 and 366.1 ps in
P16, whose routed database came to 348.9 ps. The routed figure has come
about 17 ps under this estimate in P16 and release 1.1, so P17 would have
missed the 350 ps limit by about 2 ps. By branch (estimate, SS):

=======================  ======  =================  =================
clk_core branch          sinks   P16 mean / max     P17 mean / max
=======================  ======  =================  =================
free registers           2,557   326.9 / 359.2      341.3 / 368.8
loop unit's gate         844     328.3 / 343.6      355.9 / 363.8
channelizer's gate       4,334   332.1 / 366.1      328.0 / 365.8
correlator's gate        7,898   318.0 / 352.8      322.5 / 350.8
FFT's gate               4,258   344.8 / 355.4      324.7 / 335.0
=======================  ======  =================  =================

Every clk_core path began 16.6 ps later than in P16: the port drove a
BUFx6f (``wire17574``) beside the pin, and that drove the clock mux. The
tree builder's net repair had put it on the long wire from the port to the
mux, which the tree builder pulls to the middle of its sinks, and the root
step then moved the mux and the repeater back beside the pin, where the
repeater shortens nothing. P16 had no such repeater. The root step now
removes it (``aef0897``). Run from P17's placed database, the mended tree
stage estimates the latest register at 353.3 ps (free registers; loop gate
348.4, channelizer gate 350.3) with the same spread as before, and setup and
hold after its repair are unchanged (+32.3 and +8.9 ps).
