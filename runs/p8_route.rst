===================================================
P8: named array registers, leaf buffer level, rail stacks
===================================================

Commit ``d0bc8a5``, built from synthesis with ``make gds``. Against P7 it
changes three stages:

- Synthesis maps arrays to word registers before ``synth``, so that every
  array flop keeps its RTL name (``decimate.component[1].ring[7][94]_reg``).
  The rtl check of P7 failed on 1,346 renamed registers.
- The clock tree stage halves every leaf wider than 50 um and adds one buffer
  level above the tree builder's leaf buffers, one buffer for each group of
  leaf buffers within 40 um (182 buffers on 68 nets, 14 leaves split).
- The grid joins each cell rail to its M8 rail through a stack halfway
  between its net's straps and near each end beside a macro (17,196 stacks),
  and a bridge leaves out any V8 cut within 0.08 um of a macro stack's M8
  shape.

Stages
======

==================  ========
Stage               Seconds
==================  ========
2_1_floorplan.odb   12
2_floorplan.odb     98
3_1_global.odb      1,020
3_place.odb         68
4_cts.odb           255
4_shift.odb         503
5_1_groute.odb      1,173
5_route.odb         5,975
6_final.def         155
6_final.gds         16
==================  ========

Global route had no overflow (1,050,529 um). Detailed route ended with 0
violations after its fourth iteration.

Timing through the flow
=======================

=====================  =========  ========  ======================================
Stage                  Setup      Hold      Parasitics
=====================  =========  ========  ======================================
detailed placement     +1.01 ps   not run   placement, ideal clocks
clock tree             +0.54 ps   +9.36 ps  placement (P7: -33.18 and +11.73)
global route           -38.72 ps  +9.34 ps  global route, TNS -2.15 ns
final                  -14.92 ps  -1.31 ps  OpenROAD extraction, TNS -42.9 ps
=====================  =========  ========  ======================================

Setup repair at global route stays off (it gained 0.7 ps in 50 minutes in
P4), and the routed block came out 24 ps better than its global-route
estimate, as in P7.

Clock trees
===========

``scripts/clock_tree_report.tcl`` on the final database and its SPEF, one
corner per session:

==========  ===================  ======================  ==============
Tree        SS insertion (max)   Skew at SS, TT and FF   P7 at SS
==========  ===================  ======================  ==============
clk_core    339.2 ps             44.8, 42.3, 42.0 ps     360.1, 84.2
clk_fb      206.0 ps             23.0, 20.9, 20.0 ps     225.0, 53.9
clk_dl      259.9 ps             27.2, 24.1, 22.4 ps     286.2, 58.7
clk_ring    141.4 ps             10.8, 9.2, 8.6 ps       128.9, 15.6
==========  ===================  ======================  ==============

Every tree is within 350 ps and 80 ps. The extra level cost no insertion
delay, since it shortened the last branch wires that set the late leaves.

Static drop
===========

An own estimate (OpenROAD's ``analyze_power_grid`` on P7's final database,
with the sign-off workload's instance powers and bump points, the same
layer resistances, and the P8 rail stacks added to a copy) reproduced P7's
4.92% on VDD without the stacks and gave 3.78% with them. The clock buffers
at the rail end beside a macro went from 34.5 to 13.1 mV. The worst nodes
are then the four sample FIFO macros on the west edge (21.6 to 26.5 mV on
VDD, 30.3 to 32.1 mV on VSS), where the stacks do not reach. Each of them
draws 4.66 mW in the workload, because sign-off adds the specification's
1.5 mW to the macro's Liberty power, and feeds it through 19 single-cut
stacks per net under one strap of each net. VSS also has no bump column
west of x = 43 um. Via arrays on those stacks (four cuts a level) put
V6.M7.AUX.2 markers into a KLayout window of the floorplan, a rule that stock
blocks do not break, so they are not in this run.

ECO stage
=========

``make eco`` ran on this database with sign-off's parasitics. The shift pass
put 15 delay cells on 13 pins (shift hold +5.0 ps), and the functional
repair went from setup -14.9 ps and hold -1.3 ps to setup +0.1 ps and hold
+5.0 ps with 40 new or resized cells and 88 nets to reroute. Its detailed
route took 30 minutes and 43 GB for the first iteration (180 violations
left) and was stopped in the second to leave time for the sign-off run, so
the sign-off below is of the flow's database without the ECO.

Own checks on the routed block
==============================

=====================  ==========================================================  ======
Check                  Result                                                      Verdict
=====================  ==========================================================  ======
clock_tree_report      every tree within 350 ps and 80 ps, table above              pass
hold_buffer_area       5,097 buffers, 518.9 um2 of 17,804.9 um2, 2.91% (10%)        pass
slvt_share             9,379 of 116,727 cells, 8.0% (32%)                           pass
utilization            53.0% at the start, 54.7% final (at most 65%)                pass
check_floorplan        16 chains, 20,797 scan flops, on the final database          pass
scan_shift_sim         16 chains, 20,797 flops, lengths 1,045 to 1,444, intact      pass
scan_passages          one passage (chain 15, clk_dl to clk_ring, with its latch),  pass
                       +5,066 ps shift hold at FF with the routed SPEF
reset_x_check          11,056 output samples known over 300 clk_ring cycles         pass
=====================  ==========================================================  ======

The floorplan check first failed on the final database, because it followed
scan chains only through buffers, and hold repair had put HB delay cells on
the SI links. It now follows HB cells too. Its bad case still fails.

Sign-off run
============

``signoff run signoff/ssbm.toml --record -j 12`` on this build, both modes
and all three corners, beside a CI dry run. Its misses:

- slack: setup func SS -14.9 ps (11 endpoints, 42.9 ps in all, correlator
  lane ``s3_wi`` to ``s4_w_carry``), hold func FF -1.3 ps (2 endpoints,
  symbol bank SRAM write enable), hold shift -18.8 ps at SS, -8.2 ps at TT
  and -17.8 ps at FF (FIFO pointers and handshakes into their synchronizers).
- electrical: three pins at 0.36 ns of slew at SS against 0.32 ns
  (``_127630_/A``, and ``u_symbol_bank.u_fft.column0[120]_reg/SI`` behind
  the hold buffer ``hold18754``).
- ir: 3.68% on VDD and 4.67% on VSS, both at the sample FIFO macros.

The rtl check (22,157 registers proved), DRC (no judged marker on 140 of 696
windows) and the clock checks (port skew and clock slew) now pass. Their
rows stood in ``signoff/pending``, and a row with nothing under it fails, so
rtl, drc and clocks each failed on their stale row alone. crossings failed
because its Gray pointer entry still named ``rbin_q[2]``, which P7's
synthesis had merged with the top read Gray bit and which now stays apart.
The entry was corrected and ``--only crossings`` passes. The rows are
removed. The verdict below is that of this run, which was not repeated for
lack of time. The run took 54 minutes, 46 of them in the routing check::

   SIGNOFF FAIL ssbm (not signed off): 21 passed; failed: rtl, crossings, drc, clocks;
   open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote its figures to ``runs/signoff.csv``::

   setup_slack_ns=-0.014925 hold_slack_ns=-0.018786 power_mw=118.98
   cell_area_um2=17805 wire_length_um=8.4702e+05 timed_endpoints=88028

Not done in this run
====================

The ECO's detailed route was stopped, so no ECO database was signed off.
The static drop at the sample FIFO macros needs more cuts in their stacks,
or more straps over them, without the V6 arrays that the deck rejects.
