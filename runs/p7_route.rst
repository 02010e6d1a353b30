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

Detailed route
==============

Detailed routing started from this database on 4 threads and held about
38 GB. Its first pass ended with 12,840 markers. This page is written while
it runs; its outcome is not recorded yet.
