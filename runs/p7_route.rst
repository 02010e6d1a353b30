=====================================================
P7: shift-mode clocking, detailed route and sign-off
=====================================================

Commit ``e5168e1``: the frozen RTL of ``b1d4914``, the clock tree of P6 and
a new stage after it (``flow/shift_hold.tcl``) for the shift mode. Built from
an empty build folder with ``make route``.
Synthesis, placement and the tree repeat P6 exactly (placed WNS -13.09 ps,
TNS -129.11 ps; tree WNS -33.18 ps, TNS -97.18 ps).

Stages (``build/ssbm/logs/runtime.txt``)
========================================

==================  ========
Stage               Seconds
==================  ========
1_synth.v           181
2_1_floorplan.odb   12
2_floorplan.odb     94
3_1_global.odb      993
3_place.odb         69
4_cts.odb           320
4_shift.odb         600
5_1_groute.odb      1,076
==================  ========

The shift stage ran once as a trial on a copy of ``4_cts.odb`` with the same
script and inputs, and its database was taken into the build.

Shift-mode clocking
===================

In shift, scan_clk drives all four trees through their muxes, so each
crossing is timed as a path inside one clock, with the difference of two
trees' insertion delays as its skew. The functional flow never sees these
paths, since its constraints time each crossing between asynchronous clocks.
P5 missed shift hold by 327 ps at SS on the FIFO pointers into their
synchronizers, and scan_out[15] by 167 ps.

The scan_clk and scan_mode nets ran unbuffered from their ports to the four
muxes, since the functional constraints give scan_clk no clock and hold
scan_mode by case analysis. On the tree database at SS in shift::

   u_fb_clock_mux.u_clock_ao22/B2        320.000  649.460 -329.460 (VIOLATED)
   u_fb_clock_mux.u_clock_ao22/B1        320.000  643.717 -323.717 (VIOLATED)
   u_dl_clock_mux.u_select_inv/A         320.000  582.322 -262.322 (VIOLATED)

The stage repairs both nets first (10 buffers), which leaves no slew or
capacitance violation in shift.

A first version then repaired shift hold directly. It closed hold (+3.5 ps)
but put up to 1.2 ns of delay cells on the FIFO words into the register file,
whose functional bound is one clk_core period, and func setup fell from
-33.18 to -265.7 ps::

   Startpoint: u_request_fifo.mem_q[1][22]_reg (clk_ring)
   Endpoint: u_reg_file.op_data[22]_reg (clk_core)
   ... 12 x HB4xp67_ASAP7_75t_R ...
                            -265.7   slack (VIOLATED)

The committed version balances the trees on the scan side of their muxes
instead. Mean register arrival at SS in shift, placement parasitics:

==========  ==========  ==================
Tree        Before      After (buffers)
==========  ==========  ==================
clk_core    502.9 ps    502.9 ps
clk_fb      396.7 ps    512.5 ps (5)
clk_dl      392.8 ps    507.8 ps (10)
clk_ring    184.1 ps    494.0 ps (24)
==========  ==========  ==================

The chains carry scan_clk only, so func setup stayed at -33.18 ps (TNS
-97.18 ps) and func hold at +11.73 ps. Shift hold went from -78.0 ps to
+9.97 ps with 229 hold buffers. The gated registers have no arrival in
OpenSTA in shift, because a clock gate whose SE is held at 1 passes no edge
there, so the means leave them out and the flow does not repair their shift
hold. Sign-off times them.

clk_core tree trials
====================

The tree stage was run four more times on the same placement without timing
repair, to find a setting of the tree builder that pulls clk_core under
350 ps. The first balance round at SS (placement parasitics) gave:

================================================  =================  ===========
Setting                                           Free registers     Latest gate
================================================  =================  ===========
as committed (clusters of 30, 60 um)              321.4-408.1 ps     395.7 ps
``-balance_levels``                               321.4-408.1 ps     395.7 ps
``-distance_between_buffers 80``                  334.4-402.3 ps     426.1 ps
clusters of 50, 100 um                            311.1-426.0 ps     385.0 ps
BUFx12f, BUFx16f and BUFx24, BUFx24 root          344.2-432.3 ps     437.6 ps
================================================  =================  ===========

None helps. The free registers (2,564 sinks) sit under twelve levels of the
tree against ten for the gated units, and the latest leaves lie in the
north-east corner (u_wu_port, u_weight_arbiter, u_response_fifo), at 395 to
408 ps. The tree builder's own H-tree over the whole block is the limit
here, so the next step is a trunk of our own for the free registers, placed
by hand, with the tree builder building only below its taps.

Global route (``5_1_groute.log``)
=================================

No overflow, 1,050,015 um::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              875546        268756           30.70%             0 /  0 /  0
   M3             1404979        498967           35.51%             0 /  0 /  0
   M4             1377561        201808           14.65%             0 /  0 /  0
   M5             1573976        383380           24.36%             0 /  0 /  0
   Total          8027175       1468885           18.30%             0 /  0 /  0

After repair (553 hold buffers, func, SS and FF together)::

   tns max -6143.49
   worst slack max -45.01
   worst slack min -4.16

Hold repair left 4.16 ps (RSZ-0064) for the ECO stage.

Detailed route and final database
=================================

Detailed routing (4 threads, about 38 GB) ran 5,893 s and ended clean::

   Start 0th optimization iteration ... Completing 100% with 12840 violations.
   Start 3rd optimization iteration ... Completing 100% with 0 violations.

The final stage took 166 s and the GDS 15 s. Timing of the final stage, with
its own extraction (SS and FF, func, scan_en free)::

   tns max -359.72
   worst slack max -24.85
   worst slack min -7.85
   Design area 33846 um^2 55% utilization.

.. image:: ssbm_routed.png
   :width: 450

The picture is the routed block (``scripts/layout_picture.py`` on
``6_final.def``).

Own checks on the routed block
==============================

=====================  ==========================================================  ======
Check                  Result                                                      Verdict
=====================  ==========================================================  ======
clock_tree_report      clk_core 360.1 ps at SS (limit 350), skew 84.2, 83.2 and     MISS
                       85.9 ps at SS, TT and FF (limit 80); clk_fb 225.0 ps and
                       53.9 ps, clk_dl 286.2 and 58.7, clk_ring 128.9 and 15.6 at SS
hold_buffer_area       6,485 buffers, 660.5 um2 of 17,939.2 um2, 3.68% (10%)        pass
slvt_share             8,400 of 118,845 cells, 7.1% (32%)                           pass
utilization            53.0% at the start, 55.1% final (at most 65%)                pass
scan_shift_sim         16 chains, 20,803 flops, lengths 1,045 to 1,447, intact      pass
scan_passages          one passage (chain 15, clk_dl to clk_ring, with its latch),  pass
                       +5,120.5 ps shift hold at FF with the routed SPEF
reset_x_check          11,056 output samples known over 300 clk_ring cycles         pass
=====================  ==========================================================  ======

Sign-off run
============

``signoff run signoff/ssbm.toml --record -j 11`` on this build, both modes
and all three corners. Its misses:

- slack: setup func SS -24.8 ps (57 endpoints, 0.36 ns in all), hold func FF
  -7.9 ps (6 endpoints), hold shift FF -15.2 ps (13 endpoints) and TT -3.2 ps
  (2). Shift hold on the FIFO pointers, -327 ps in P5, is now within 16 ps.
- clocks: clk_core port skew 53.7 to 57.5 ps against 50 ps at the wu port
  registers (the late north-east corner of the free registers' tree), and
  one register clock pin at 72.2 ps of slew at TT against 60 ps.
- electrical: u_fft_clock_gate.u_icg/ENA at 0.34 ns against 0.32 ns at SS.
  The clock muxes, 0.43 ns in P5, pass.
- drc (140 of 696 windows): V8.S.1-2 and V8.W.1 in the grid's M8 to M9 via
  arrays, 144 markers in all.
- ir: 4.92% on VDD and 4.59% on VSS against 2.5%.
- rtl: 384 registers' next states differ, all through 1,346 registers whose
  names synthesis changed (flattened multi-dimensional arrays).

Passed at this commit: lock, size, structure, bench, antenna, design,
crossings (func; shift is not searched), coverage, equiv, placement, lvs,
gatesim, grid, power, parasitics, corners, mutants, macros, sdc,
constrained, exceptions, routing and goals. The run took 50 minutes. Its
verdict was SIGNOFF FAIL, because sixteen rows of ``signoff/pending``, left
from P5, had nothing under them to fail; those rows are removed. The whole run was then repeated
on the same build with ``-j 15`` (35 minutes)::

   SIGNOFF OPEN ssbm (not signed off): 22 passed; open: rtl, ir, drc, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Both runs wrote the same figures to ``runs/signoff.csv``::

   setup_slack_ns=-0.024849 hold_slack_ns=-0.015168 power_mw=119.07
   cell_area_um2=17939 wire_length_um=8.4454e+05 timed_endpoints=88052

Worst paths (``build/signoff/ssbm/timing/MODE/CORNER``), shortened::

   func SS setup, -24.8 ps
   Startpoint: u_correlator.g_lane[0].u_lane.s5_z_power4[6]_reg (clk_core)
   Endpoint: u_correlator.g_lane[0].u_lane.term_sq[23]_reg (clk_core)
     0.3371 ^ ...s5_z_power4[6]_reg/CLK (SDFHx1_ASAP7_75t_L)
     0.5242 v hold20369/Y (HB4xp67_ASAP7_75t_R)
     ... 24 cells, MAJ, AO, OR4, AND5, XNOR ...
     1.2921 v ...term_sq[23]_reg/D
                                       -0.0248   slack (VIOLATED)

   func FF hold, -7.9 ps
   Startpoint: u_symbol_bank.gen_sram[2].u_sram.addr_q[4]_reg (clk_core)
   Endpoint: u_symbol_bank.gen_sram[2].u_sram.u_macro (fakeram_256x128, hold 50 ps)
     0.2918 data arrival time, 0.2997 data required time
                                       -0.0079   slack (VIOLATED)

   shift FF hold, -15.2 ps
   Startpoint: u_settings_fifo.rbin_q[2]_reg (clk_fb tree, through 5 scan_clk delay buffers)
   Endpoint: u_settings_fifo.u_rgray_sync.stage1_q[2]_reg (clk_core tree)
     0.3220 data arrival time, 0.3372 data required time
                                       -0.0152   slack (VIOLATED)

The shift miss shows the limit of balancing the trees by their mean arrival
at SS: at FF the clk_fb chain and tree arrive 45 ps before the clk_core leaf
of this synchronizer.

Not done in this run
====================

The ECO stage (``make eco``) was not run on this database, so the setup and
hold misses above are those of the flow without it. The clk_core tree, the
grid's M8 to M9 vias and the static drop need changes ahead of routing and a
new run.
