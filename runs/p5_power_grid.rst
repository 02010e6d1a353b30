=========================================
P5: M8/M9 power mesh and its static drop
=========================================

The grid of runs P1 to P4 had M1/M2 rails, an M8/M9 core ring and M9 straps,
and its M8 ran only in the ring. The plan's M8/M9 mesh was therefore
incomplete, and the drop was not measured because the sign-off configuration
gave no supply sources. This run completes the mesh in ``flow/pdn.tcl`` and
names the bumps in ``signoff/ssbm.toml``.

Grid
====

====================  =======  =========================================  ==========================================
Shape                 Layer    Width and pitch                            Connection
====================  =======  =========================================  ==========================================
cell rails            M1, M2   0.018 um, 0.54 um per net                  V1 along the rail
M8 rails              M8       0.2 um over every M2 rail, 0.07 um apart   the rail's own stack, one V8 at each M9
                                                                          strap of its net
M8 bridges            M8       0.2 um, continuing a row's M8 rail over    rows of V8 at 0.114 um pitch under each
                               a macro, its halo or the core edge         M9 strap of its net
M9 straps             M9       1.6 um, VDD and VSS 4 um apart, 12 um      single-cut stack M2 to M9 at every rail
                               pitch                                      crossing
core ring             M8, M9   1.6 um, 1.0 um apart, 1.2 um off the core  V8 arrays at 0.114 um cut pitch
SRAM pins             M4       as in the LEF                              single-cut stack M4 to M9 under every
                                                                          M9 strap of the pin's net
====================  =======  =========================================  ==========================================

M8 runs along the rows, so a wide M8 strap covers rails of both nets. Every
rail of the other net under it then loses all of its stacks to M9, since the
strap lies over each of its crossings. We therefore draw M8 as a rail of
0.2 um over each M2 rail. Each rail's stack to M9 already passes through its
own M8 rail, so every M8 rail meets every M9 strap of its net, and the
M3 to M7 tracks carry exactly the stacks they carried before. pdngen refuses
followpins on M8 (PDN-0194), so the M8 rails are drawn by odb after pdngen.

With M8 over the rows alone, each macro column was fed only along its own
M9 straps, and the FIFO column's VSS strap carried the four FIFO macros
over more than 60 um. Each M8 rail therefore continues across a macro, its
halo or the core edge wherever no other M8 shape lies within 0.05 um of it.
In the floorplan database 838 of the 2,927 gaps are bridged, and the bridges
carry 21,028 V8 cuts. ``check_power_grid`` finds both nets in one piece, and
every SRAM has stacks on both nets (18 to 330 per net).

Bumps
=====

The block is fed from points that stand for the chip's bumps, not from its
straps. We take one 50 um grid per supply, centred on the die, with the VSS
grid shifted by 25 um in x and y, and a 16 um pad for each bump. Every M9
strap of the bump's net under the pad is a source point at 6 and 2 um on
either side of the pad centre. That gives 25 VDD and 24 VSS bumps with
120 points each, listed under ``[power]`` as ``sources.VDD`` and
``sources.VSS``. The points lie on the straps, so a change of strap pitch or
offset must regenerate them (signoff stops on a point that lies on no wire).

Static drop
===========

The estimate uses a copy of the clock-tree database (``4_cts.odb``) with its
supply wires removed and the grid rebuilt by the script. Power is at TT
(0.7 V), with every net toggling on 20% of the cycles and each SRAM drawing
its Liberty power plus the specification's figure, as sign-off counts it.
That is 62 mW in the cells and 90 mW in the SRAMs (4.7 mW in each FIFO
macro). M8 and M9 take the flow's ``set_layer_rc`` values. Sources are
the bump points above, and ``analyze_power_grid`` solves each net. These are
estimates: the activity is not the workload's, and the SRAM views are
typical only. OpenSTA's propagated activity gave 224 mW, most of it in
multiplier XOR trees whose transition densities add up along the tree, and
is not used.

=================================  ==========  ==========  =====================================
Grid                               VDD drop    VSS drop    Worst instance
=================================  ==========  ==========  =====================================
M8 rails, no bridges               5.36%       18.51%      FIFO macros (VSS), symbol SRAM 6 (VDD)
M8 rails and bridges               3.77%       4.44%       FIFO macros 1 and 2
same, outside the FIFO macros      2.63%       2.85%       pin channel of symbol SRAMs 0 and 1
=================================  ==========  ==========  =====================================

::

   Worstcase IR drop: 2.64e-02 V
   Percentage drop  : 3.77 %
   Worstcase IR drop: 3.11e-02 V
   Percentage drop  : 4.44 %

The limit is 2.5% on each rail, so the block still misses it. At a FIFO
macro 22 of the 31 mV lie between the macro's pins and the mesh. Each FIFO
macro is crossed by one strap of each net and reaches it through 19 single-cut
stacks of about 46 ohms. The next fix is more cuts or more stacks on the
macro pins under the straps, at the cost of M5 and M7 tracks over the FIFO
column. The hottest pin channels and the weight SRAM (2.66% on VSS) are fed by
a single strap of each net, and need wider M9 straps or a strap pair more in
each channel.

Signal routing
==============

The grid adds nothing on M2 to M7, since both the rail stacks and the macro
stacks are those of the previous grid. Global route on the placed database
(``3_place.odb``, the adjustments of ``flow/groute.tcl``) with the previous
grid gave::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              873305        260167           29.79%             0 /  0 /  0
   M3             1403266        499022           35.56%             0 /  0 /  0
   M4             1378049        183603           13.32%             0 /  0 /  0
   M5             1571519        399877           25.45%             0 /  0 /  0
   M6             1396366         52036            3.73%             0 /  0 /  0
   M7             1398747         61597            4.40%             0 /  0 /  0
   Total          8021252       1456302           18.16%             0 /  0 /  0

What was not checked
====================

- signoff's ``ir`` and ``power`` checks need the final netlist and the
  workload's activity, so the drop above is our own estimate.
- Neither the GDS deck nor the router's checker has judged the new V8 rows
  and bridges. The checker (``drt::check_drc``) on two windows of the
  floorplan database was stopped unfinished, since a routing run of the block
  needed the memory. The V8 rows keep the 0.114 um cut pitch of the ring's
  arrays, and every bridge keeps 0.05 um from other M8 shapes.
- Global route with the new grid was not repeated, for the same reason.
