============================
P12: release 1.1 clock trees
============================

Run P12 builds ``f16c2a8`` (the clock tree stage of ``runs/p11_clock_trials.rst``
with 1.0's pins) with ``make signoff`` on 4 threads, detailed routing on 8.
Its build folder started from P11's results, and the stage hashes rebuilt
synthesis, the floorplan and placement: synthesis wrote a different netlist
file, since its source line attributes moved, but placement came out byte
for byte as P11's (``3_place.odb`` with the same SHA-256). The clock tree
stage then matched the last P11 trial exactly (two gate-level buffers
removed, 13 leaves moved, two far leaves fed from earlier points, 97 leaf
group copies, setup +2.91 ps and hold +9.83 ps after its repair).

Global route
============

Figures at global route by the flow's estimate (``estimate_parasitics
-global_routing``), clock trees and antenna bus by ``scripts/clock_tree_report.tcl``
and ``scripts/tree_bus_report.tcl`` on that estimate, one corner per
session:

=======================================  ====================  ====================  ====================
Figure                                   release 1.0           P11                   P12
=======================================  ====================  ====================  ====================
setup before the stage's repair          -38.7 ps              -10.1 ps              -28.4 ps
setup after the repair, func SS          no repair             +19.2 ps              +19.7 ps
hold after the repair                    +10.0 ps              +9.87 ps              +8.78 ps
overflow                                 0                     0                     0
wirelength                               1,050,605 um          1,039,624 um          1,039,000 um
clk_core SS max / mean / skew            367.1 ps              397.4 / 355.0 / 64.0  366.0 / 333.5 / 66.1
clk_core TT max                          not read              320.7 ps              303.2 ps
clk_core FF max                          not read              281.3 ps              273.4 ps
clk_dl SS max / skew                     not read              248.3 / 20.1 ps       257.5 / 20.4 ps
rank 1 to rank 2 hold at FF              +5.6 ps (signed off)  +83.1 ps              +80.1 ps
=======================================  ====================  ====================  ====================

The setup repair at global route took 80 endpoints from -28.4 to +20.4 ps
with 44 buffers, 82 resized cells and two clones; the worst before it was
the loop unit's state into the result SRAM's pin registers, which the new
tree clocks later at the loop unit than at those registers. Hold repair
then added 751 buffers.

clk_core's insertion at SS reads 366.0 ps, within 1 ps of release 1.0's
367.1 ps at the same stage, which signed off at 341.9 ps. Release 1.0's
pre-ECO routed database with the flow's own extraction read 341.3 ps, so
the flow's routed figure is a fair guide to sign-off's. The latest register
is ``u_wu_port.skid_data[34]_reg`` in the north-east corner.

Detailed route
==============

Detailed routing ended with 0 violations after 68.9 minutes at a peak of
23.6 GB (1.0: 70.3 minutes, 23.4 GB), with 829,947 um of wire. The final
database's own report (``flow/final.tcl``, OpenRCX extraction, both corners
loaded) read setup +29.80 ps and hold -3.54 ps, which the ECO stage exists
to repair.

Clock trees on the routed database, from ``scripts/clock_tree_report.tcl``
with the final database's SPEF, one corner per session:

==========  ===========================  ===========================  ===========================
Tree        SS mean / max / skew (ps)    TT mean / max / skew (ps)    FF mean / max / skew (ps)
==========  ===========================  ===========================  ===========================
clk_core    300.0 / 337.7 / 64.8         240.3 / 280.0 / 63.7         210.2 / 252.8 / 65.4
clk_fb      181.0 / 193.3 / 28.9         147.3 / 158.7 / 26.9         130.5 / 141.9 / 26.7
clk_dl      232.0 / 242.3 / 23.4         196.0 / 206.2 / 22.6         178.5 / 189.1 / 23.0
clk_ring    115.5 / 118.2 / 6.5          89.8 / 92.4 / 5.7            76.8 / 79.5 / 5.4
==========  ===========================  ===========================  ===========================

By the same method release 1.0's routed database before its ECO read
clk_core at 341.3 ps max at SS (signed off: 341.9 ps). P12's clk_core is
3.6 ps under that and 12.3 ps under the limit. Its latest register is
``u_wu_port.wu_data[15]_reg``, in the north-east corner beside the wu pins.

The antenna bus on the same routed database, from ``scripts/tree_bus_report.tcl``
(``tree_bus_report: PASS``), setup and hold per hop in ps:

=====================  ================  ================  ================
Hop                    SS                TT                FF
=====================  ================  ================  ================
dl_in_data to rank 1   +974.1 / +863.1   +997.0 / +861.1   +1007.5 / +860.8
rank 1 to rank 2       +1579.3 / +132.5  +1657.2 / +88.7   +1705.0 / +61.4
rank 2 to dl_out_data  +939.3 / +986.8   +977.3 / +956.9   +998.5 / +939.0
=====================  ================  ================  ================

The rank-to-rank hold at FF is +61.4 ps, against +5.6 ps signed off in
release 1.0, since the hop now crosses the die between the two bands.

The run's ECO stage started after detailed route and was stopped during its
sign-off parasitics step, so there is no ECO, no sign-off run and no
hand-off from P12. These figures are the flow's, not sign-off's.
