=====================================================
P5: first routed block and first full sign-off run
=====================================================

Commit ``f36839c`` (the RTL of that commit, before the decimator input-stage
and reader changes of ``b1d4914``), build on a machine that was replaced
afterwards: the figures below were read from that run's logs and sign-off
report while it ran. The logs, the worst-path reports and the routed
database did not survive the machine, so this page holds no tool excerpts
and no layout picture of P5; run P6 rebuilds the block from the current
commit.

Global route (``flow/groute.tcl``)
==================================

Layer adjustments 0.5 on M2, 0.4 on M3 and 0.2 on M4 to M7.

- 0 overflow. Usage M2 30.8%, M3 36.4%, M4 15.0%, M5 25.9%, M6 4.1%, M7 4.7%.
- Wire length 1,078,954 um.
- After hold repair (890 hold buffers): setup WNS -65.85 ps, TNS -7,338 ps,
  hold -4.68 ps (global-route parasitics). 1,412 s.

Detailed route (``flow/droute.tcl``, 4 threads, a session of its own)
=====================================================================

- First pass 26,975 violations (P4: 31,134), 41 minutes, 38 to 41 GB of
  memory; second pass about 2,465; converged to 0 violations.
- 6,913 s in all; 805,075 filler cells; 0 antenna violations.
- A run with ``MALLOC_ARENA_MAX=2`` made pin access 2.5 times slower and was
  stopped.

Final database (``flow/final.tcl``)
===================================

Setup WNS -30.23 ps, TNS -480.67 ps, hold -5.17 ps (SS setup, FF hold, from
the extracted routing); 33,818 um2 of cells, 55% utilization. GDS streamed.

Sign-off run (``make signoff``)
===============================

The run was cut off by the end of the machine before the groups ir, routing,
macros, clocks, sdc, constrained, exceptions and record and the project's own
scripts had reported. Of those that reported:

- PASS: size, bench, design, coverage, mutants. lock, rebuilt and frozen do
  not apply before a lock.
- structure: the lockup latch ``scan_chain15_lockup1`` needs an ``[[allow]]``
  entry for a latch.
- crossings: 10,684 crossings without a ``[[crossing]]`` entry: the three
  reset pins into the reset synchronizers, the FIFO gray pointers and
  handshakes into their synchronizers, and the sample FIFO macros' read data
  into the ring nodes, register file, settings receiver and reader.
- electrical: the clock muxes (AO22) drive 0.43 ns of slew at SS in both
  modes, against Liberty's 0.32 ns.
- slack: setup in func at SS -30.2 ps over 74 endpoints (decimator operand to
  the ring); hold in func at FF -5.2 ps (result arbiter SRAM write enable);
  hold in shift at SS -327 ps over 88 endpoints, from the request FIFO's write
  pointer into its first synchronizer stage (in shift every tree carries the
  scan clock, so the crossing becomes a same-clock hold path); output hold of
  ``scan_out[15]`` in shift -167 ps.
- rtl: 960 registers whose next states differ from the RTL's, from the
  decimator's recoding (the netlist came from a newer RTL than the check read).
- antenna, equiv, grid, lvs, gatesim, power, placement, parasitics, corners
  and drc found nothing of their own to fail but failed because their
  ``signoff/pending`` rows still stood ("remove the row"). drc ran on 140 of
  696 windows and left 38,038 markers in 15 rules that a stock block also
  breaks unjudged.

Clock-tree readings that followed
=================================

The extracted routing gave 114 ps of slew at TT at the SRAM clock pins (118
at SS), against 60 ps for a clock pin in ASAP7, and 353 ps at the lockup
latch's clock pin, over Liberty's 320 ps. The SRAM buffers stood beside their
registers' leaf buffer, up to 101 um from the pin, and the latch stood by the
flop it feeds, far from its leaf. Fix (``flow/cts.tcl``, P6): a buffer at
each SRAM clock pin more than 15 um from its leaf, and the latch beside its
leaf's buffer.
