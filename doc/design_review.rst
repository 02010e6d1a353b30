=============
Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each row gives the case
that failed, its severity, what the plan now does, and the test or run that
covers it. Bench runs are named by their ``+test`` plusarg.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Gates closed at the end of the window stopped the filter, FFT and
       correlator with about 5,000 cycles of work left, so a burst posted
       only when the next window opened. A gated wu port repeated one update
       through the gap.
     - serious
     - A gate's enable is its unit's pending work or its reset. A window only
       wakes units. The wu port stays on the free clock.
     - ``single``: one burst, then idle input. Post time measured and every
       update seen exactly once.
   * - R2
     - The kit's SRAM models OR each write into the old word and the 256x256
       model is an empty stub, so the in-place FFT and every read-merge-write
       give wrong data in simulation.
     - serious
     - Plain-overwrite models with the LEF's pin names for all four masters,
       named under ``[[macro]]``.
     - Unit benches of the models (a word overwritten with fewer ones). The
       top bench runs on these models.
   * - R3
     - At six lanes, one four-stream word a cycle left two lanes idle, and
       three or five lanes averaged two pairs a cycle.
     - serious
     - The correlator reads one subcarrier of all 16 streams from the four
       SRAMs at once into a staging buffer. Each lane takes the next
       (stream, subcarrier) pair with its own reference.
     - Correlator unit bench at 2, 4 and 6 lanes: cycles per symbol equal
       ``16 * pilots / CORR_LANES`` plus the pipeline.
   * - R4
     - The in-place radix-4 DIF leaves bin ``k`` in word ``rev4(k)``, and
       the plan's stream mapping gave streams 16 to 31 for SRAMs 4 to 7.
     - minor
     - Word ``n`` holds bin ``rev4(n)``. SRAM ``m`` holds streams
       ``4(m mod 4)`` to ``4(m mod 4)+3``.
     - FFT unit bench against the model, and every top bench run.
   * - R5
     - The decimator was unsized. A filter sharp enough to protect every
       subcarrier needs hundreds of taps of per-stream storage.
     - serious
     - One 32-tap polyphase stage with four partial sums a stream. The
       rejection per subcarrier is a stated limitation.
     - Rejection table in the specification, and ``out_of_band``.
   * - R6
     - A short core reset released the core before the ring side had seen
       it, so the core popped stale requests and the ring pointer jumped
       three Gray bits at once.
     - serious
     - Four-phase request and acknowledge through ``sync_2ff`` on both sides.
       Each side holds its half and its reset until the handshake is done.
     - ``rst_core``, ``rst_fb``, ``rst_ring`` with 1 ns and 500 ns pulses in
       mid-traffic, ``rst_core_ring`` with the core reset while a request is
       inside it, and the crossing FIFO unit bench.
   * - R7
     - After a clk_fb reset the ingest held default settings while the
       register file read back the programmed values.
     - serious
     - The core resends the whole settings set after every release of the
       settings FIFO, and the ingest opens no window until it holds a full
       set.
     - ``rst_fb``: the next window opens at the programmed position with no
       new writes.
   * - R8
     - With registered macro inputs the sample FIFO pointer crossed one
       clk_fb cycle before the macro write, so the reader could read an
       entry about 4 ns before it was written.
     - serious
     - The write pointer advances on the edge that writes the macros.
     - Every top bench run compares every burst with the model, on RTL and
       on both netlists.
   * - R9
     - With no work pending the gate enables reset to 0, so gated flops never
       saw their synchronous reset, and a core reset in mid-FFT left a write
       pipeline alive.
     - serious
     - The synchronized reset is ORed into every gate enable and held for the
       deepest pipeline plus two cycles.
     - The four-state reset simulation, and ``rst_core`` with a reset in
       mid-burst.
   * - R10
     - A strobe one cycle early inside a window restarted the stream halves
       and posted the rest of the window to swapped antennas.
     - serious
     - The ingest ignores the strobe and antenna select inside a window, marks
       the window bad, and the core drops it.
     - ``early_strobe``.
   * - R11
     - The cell table left out the dl port buffers and the SRAM input
       registers.
     - serious
     - Counted in their units.
     - Cell count by unit at the first synthesis, in the specification.
   * - R12
     - With those counts the block is above 50,000 cells even at two lanes.
     - serious
     - ``CORR_LANES`` is set from the first synthesis to come nearest 50,000.
       If still off, the planned size is corrected. Nothing is padded or cut.
     - Trial synthesis record in ``runs/``.
   * - R13
     - The logic budget per clk_core cycle was optimistic by about 20 ps.
     - minor
     - About 810 ps of library delay. Two stages per 16 x 16 multiply still
       fit.
     - Placed timing at SS within 5% of the period before routing.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The loop compared each gain with the weight that it updated. With a
       path gain of 0.9 and a stored weight of 1.0 the weight grew by 10% a
       burst until it saturated.
     - serious
     - The weight entry holds a fixed expected weight, written only from the
       ring, and a separate calibration weight. Gains are compared with the
       expected weight times the beam's boost.
     - The model's closed-loop test: the calibration weight settles near the
       target over the path gain.
   * - S2
     - A free-running NCO advanced 68.5 cycles a symbol for a 64-subcarrier
       offset, so the measured gain changed sign every symbol and read 40%
       of its value.
     - serious
     - The NCO phase is loaded at each symbol's prefix so that it is zero at
       the first useful sample. Test signals come from the NR symbol
       equation.
     - Every top bench run. The model's signals restart each subcarrier's
       phase at the useful start.
   * - S3
     - A ring reset cleared the write pointer before the reset request
       arrived, so the core compared a cleared pointer with a live one and
       replayed an old request.
     - serious
     - A side in reset freezes its pointer and raises its request. Pointers
       are cleared only after both sides have stopped and acknowledged.
     - Crossing FIFO unit bench with the request delayed against the pointer,
       and ``rst_ring``.
   * - S4
     - After a strobe inside a window the frame count, stream order and
       antenna select kept the old frame, and later windows closed good with
       exchanged streams.
     - serious
     - After a strobe inside a window no window opens until a strobe arrives
       while none is open.
     - ``early_strobe``.
   * - S5
     - A ring reset left the response of an already popped request, which
       then answered the next request.
     - serious
     - When the ring's reset request reaches the core, the register file
       cancels the pending response before acknowledging. A write that has
       reached its target completes.
     - ``rst_ring`` and the ring unit bench.

Layout findings
===============

Cases found in the routed databases. L1 and L2, against the plan's
floorplan, are open; L3 is fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - In the P8 ECO database 510 of the 512 rank 1 registers of the antenna
       bus stand along the south edge beside rank 2, not along the north edge.
       No flow script holds them there. The rank-to-rank hop is then a few
       microns with +6.2 ps of hold at FF, and the input hop carries about
       270 ps of wire and buffers at SS. Timing is met, but the plan's
       long rank-to-rank hop with no hold risk is not what was built.
     - moderate
     - Open. Rank 1 and rank 2 get placement regions in their 12 um bands
       in the next placement run, from global placement on.
     - ``make tree-bus-report`` gives the hop slacks per corner. No check
       yet fails on a rank outside its band.
   * - L2
     - The fb, wu, ring and scan pins are placed by the pin placer after the
       first global placement pass, so their positions can move with the
       netlist, while chip integration plans with a frozen pin map. Only the
       dl pins, ``clk_dl``, ``clk_core`` and ``rst_core_n`` are placed by
       the floorplan.
     - moderate
     - Open. The pin map of the closure run is to be written out once and
       placed by the floorplan from then on.
     - ``make pin-map`` lists the pins by edge and layer. No check yet
       compares them with a frozen map.
   * - L3
     - The ECO's detailed reroute changes the wires of the nets that its
       repair touched. In run P9 the repair left setup at +5.5 ps or more
       on every endpoint, and after the reroute sign-off measured -0.4 ps at
       func SS on the correlator lane 0 sum ``s3_wi[17]`` to
       ``s4_w_sum[18]``: the repair's margin was
       smaller than what the reroute costs.
     - moderate
     - The ECO repairs setup to a 10 ps margin (``flow/eco.tcl``), above the
       6 ps that the reroute cost in P9.
     - Release run: +10.3 ps after the repair, +0.35 ps in sign-off: the
       worst setup after the repair was +10.3 ps, so the reroute cost that
       path at least 9.9 ps, more than in P9. The margin left is under
       1 ps; a later netlist or ECO change must be judged on sign-off's
       figure, not the repair's.
