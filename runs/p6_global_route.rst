===================================================
P6: current RTL through the tree and global route
===================================================

Commit ``5fe70e9`` (the frozen RTL of ``b1d4914`` with the clock-tree change that
follows P5), built from a clean build folder with ``make place``, ``make
cts`` and ``make groute``. Detailed routing was not started: at about two
hours (P5) it would not have ended within the session.

Stages (``build/ssbm/logs/runtime.txt``)
========================================

==================  ========
Stage               Seconds
==================  ========
1_synth.v           433
2_1_floorplan.odb   23
2_floorplan.odb     159
3_1_global.odb      1,837
3_place.odb         119
4_cts.odb           676
5_1_groute.odb      2,238
==================  ========

Placement (``3_2_detail.log``)
==============================

::

   worst slack max -13.09
   tns max -129.11

The worst path runs from the core reset synchronizer's release register
through the sample FIFOs' read-side state to about 55 reader registers, as
in the placed run of the reader change.

Clock tree (``4_cts.log``)
==========================

Every SRAM clock pin hangs on the leaf of its interface registers; nine
stood more than 15 um from that leaf and got a buffer at the pin (18 to
101 um)::

   g_sample_ram\[0\].u_sram.u_macro/rclk fed by a buffer at its pin, 101.0 um from the leaf
   u_symbol_bank.gen_sram\[7\].u_sram.u_macro/clk fed by a buffer at its pin, 81.1 um from the leaf
   scan_chain15_lockup1 on clknet_leaf_1_dl_clk

Estimated clock-pin slew at TT on the tree database (placement parasitics,
M5 clock wires): 18.9 to 32.4 ps at the 18 SRAM clock pins and 18.5 ps at the
lockup latch, against 114 ps and 353 ps extracted in P5. These are estimates
until the routed block is extracted.

The branch balance found clk_core's arrivals at SS (placement parasitics)::

   balance round 1: {u_channel_clock_gate.u_icg 327.0-395.7} {u_corr_clock_gate.u_icg 332.8-388.4}
     {u_fft_clock_gate.u_icg 331.7-360.2} {u_loop_clock_gate.u_icg 327.1-345.3} {clkbuf_regs_0_clk_core 321.4-408.1}

and stopped in its first round, since the latest branch (the free registers)
carries no padding to remove. clk_core thus reaches 408 ps at SS against the
350 ps limit, with 87 ps of spread inside the free registers' branch alone:
on this placement the tree builder's own tree is the cause, not the balance
between branches. Open: the clock-tree work of the next pass starts here.

After timing repair at SS and FF together::

   [INFO RSZ-0032] Inserted 5703 hold buffers.
   tns max -97.18
   worst slack max -33.18
   worst slack min 9.72
   Design area 33760 um^2 55% utilization.

Global route (``5_1_groute.log``)
=================================

::

   Total          8027175       1468376           18.29%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1049515 um
   [INFO RSZ-0032] Inserted 572 hold buffers.
   worst slack max -44.66
   worst slack min 10.00
   tns max -6112.57
   Design area 33821 um^2 55% utilization.

No overflow on any layer (M2 30.7%, M3 35.7%, M4 14.7%, M5 24.3%). Setup at
global route is 21 ps better than P5's (-65.85 ps) and TNS is -6.1 ns against
-7.3 ns; P5 gained 35 ps from global route to the extracted final database.
