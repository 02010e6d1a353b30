=================
Unit interfaces
=================

These are the signals between the units inside ``ssbm``. The top level
(``rtl/ssbm.sv``) instantiates each unit once and wires them by these names.
Every unit takes its clock (gated or free, chosen at the top) and an
active-high synchronous reset ``rst`` that comes from its domain's reset
tree. Widths are in brackets. "Level" means held until the named answer.

Package
=======

``rtl/ssbm_pkg.sv`` holds ``CORR_LANES`` (2 to 6), ``NODE_ID`` (21), the
window length (8,768 sample times) and the shared widths.

Clock and reset wrappers
========================

===============  ==========================================================
Module           Ports
===============  ==========================================================
clock_mux        clk_func, clk_scan, scan_mode -> clk_out (AO22 and INV cells)
clock_gate       clk, enable, test_enable -> gclk (ICG cell, test_enable on SE)
rst_sync         clk, rst_n_async, scan_mode -> rst (active high, two flops)
sync_2ff         clk, rst, d -> q (two adjacent flops, the first never read)
===============  ==========================================================

``rst_sync`` asserts ``rst`` as soon as ``rst_n_async`` falls, releases it two
edges after ``rst_n_async`` rises and holds it released while ``scan_mode`` is
1. At the top level, ``rst`` of the core and ring synchronizers also clamps
``wu_data``, ``wu_valid``, ``ring_out_data`` and ``ring_out_valid`` low.

SRAM wrappers
=============

===============  ======================  =============================================
Wrapper          Macro                   Ports
===============  ======================  =============================================
sram_2clk_64x64  fakeregfile_64x64       wclk, we, waddr[5:0], wdata[63:0], rclk, re,
                                         raddr[5:0] -> rdata[63:0]
sram_256x128     fakeram_256x128         clk, ce, we, addr[7:0], wdata[127:0] -> rdata
sram_256x64      fakeram_256x64          clk, ce, we, addr[7:0], wdata[63:0] -> rdata
sram_256x256     fakeram7_256x256        clk, ce, we, addr[7:0], wdata[255:0] -> rdata
===============  ======================  =============================================

Each wrapper registers its inputs and connects ``rdata`` straight to the
macro, so read data reaches the consumer's register on the second edge after
the request. ``fakeregfile_64x64``'s mask is tied to all ones. Simulation
models with the LEF's pin names and plain overwrite are in ``models/``.

Crossing FIFO
=============

``cdc_fifo`` (parameters ``WIDTH``, depth 4) and the sample FIFO share one
reset handshake, ``cdc_reset_handshake``. ``wrst`` and ``rrst`` are the
``rst_sync`` outputs, which may rise at any time. The handshake registers each
once, and nothing else in the half reads them.

==============  ====  ==================================================
Port            Dir   Meaning
==============  ====  ==================================================
wclk, wrst      in    write side clock and synchronized reset
push, wdata     in    write, level-free: push only when ``wready``
wready          out   not full and not in the reset handshake
rclk, rrst      in    read side clock and synchronized reset
pop             in    take ``rdata`` when ``rvalid``
rvalid, rdata   out   first word
wside_busy      out   write side holds its reset (request not yet acknowledged)
rside_busy      out   read side holds its reset
released_w      out   one-cycle pulse on the write side when a handshake completes
==============  ====  ==================================================

Reader to channelizer
=====================

==============  ====  ==================================================
Signal          Dir   Meaning
==============  ====  ==================================================
smp_valid       out   a sample is offered
smp_ready       in    the channelizer takes it
smp_stream[4]   out   stream, 0 to 15 in order
smp_i, smp_q    out   [16] each
smp_first       out   first sample of a window (stream 0, time 0)
smp_last        out   last sample of a window (stream 15, time 8767)
win_open        out   level with the first sample: ``win_ssb[3]``,
                      ``win_ant_sel[2]``, ``win_seq[4]``
win_close       out   pulse after the last sample, with ``win_good``
win_abort       out   pulse: the window was cut short (clk_fb reset)
window_active   out   a window is in progress in the reader (wake)
==============  ====  ==================================================

Channelizer to symbol bank
==========================

==================  ====  ===================================================
Signal              Dir   Meaning
==================  ====  ===================================================
fill_req            out   level: wants bank ``fill_symbol[0]`` for symbol
                          ``fill_symbol[2]``; tags ``fill_ssb[3]``,
                          ``fill_ant_sel[2]``, ``fill_seq[4]``
fill_grant          in    pulse: the bank is free and now in fill
fill_busy           in    level: the requested bank is not free
fill_we             out   write ``fill_addr[8]`` of SRAM ``fill_sram[2]`` with
                          ``fill_wdata[128]``
fill_done           out   pulse: symbol complete, ``fill_good`` for symbol 3
                          (1 for symbols 0 to 2)
fill_drop           out   pulse: abandon the symbol in fill, bank returns free
==================  ====  ===================================================

Symbol bank to correlator
=========================

==================  ====  ===================================================
Signal              Dir   Meaning
==================  ====  ===================================================
corr_avail          out   a bank is in correlate; ``corr_bank``, tags
                          ``corr_symbol[2]``, ``corr_ssb[3]``,
                          ``corr_ant_sel[2]``, ``corr_seq[4]``, ``corr_good``
corr_re             in    read word ``corr_addr[8]`` of all four SRAMs
corr_rdata[512]     out   SRAM ``g`` in ``[128g+127:128g]``, at the second edge
corr_done           in    pulse: the symbol is correlated, bank returns free
==================  ====  ===================================================

The FFT is inside the symbol bank's unit (``fft`` and ``symbol_bank``) and has
no ports beyond these.

Result SRAM port
================

``result_arbiter`` has three request ports, 0 correlator, 1 loop unit, 2
register file, fixed priority in that order. Each port: ``req``, ``lock``
(keeps the grant for a read-modify-write), ``we``, ``addr[8]``,
``wdata[256]``, ``gnt`` (same cycle), ``rvalid`` and ``rdata[256]`` (two
edges after the grant). ``weight_arbiter`` is the same with two ports, 0 loop
unit and 1 register file, and 64-bit words.

Correlator to loop unit
=======================

==================  ====  ===================================================
Signal              Dir   Meaning
==================  ====  ===================================================
post_valid          out   level: a burst is posted; ``post_ssb[3]``,
                          ``post_ant_sel[2]``, ``post_seq[4]``
post_ready          in    pulse: the loop unit takes the burst, once it
                          holds the burst's gains
posted              out   pulse: count a post (to the register file)
==================  ====  ===================================================

Register file to the units
==========================

======================  ======================================================
Signal                  Meaning
======================  ======================================================
cfg_enable              CONTROL[0]
cfg_cell_id[10]         CELL_ID
cfg_nco_offset[11]      NCO_OFFSET
cfg_ssb_mask[8]         SSB_MASK
cfg_ssb_pos[8][19]      SSB_POS
cfg_gain_mult[16]       GAIN_MULT
cfg_loop_shift[3]       LOOP_SHIFT
cfg_target[8][21]       TARGET
cfg_boost[8][8]         BOOST, with ``boost_we``, ``boost_idx[3]``,
                        ``boost_wdata[8]`` from the loop unit
ev_burst_lost           pulse from the reader or the channelizer
ev_bad_window           pulse from the reader
ev_posted               pulse from the correlator
======================  ======================================================

The settings sender (``settings_tx``, clk_core) takes ``cfg_enable``,
``cfg_ssb_mask`` and ``cfg_ssb_pos`` and pushes the whole set, one word per
position plus one for mask and enable, after every release of the settings
FIFO and after every change. ``settings_rx`` in the ingest marks its copy
complete after a full set.

Clock gate enables
==================

====================  =====================================================
Gated unit            Enable
====================  =====================================================
channelizer           ``window_active`` or its own ``busy`` or reset
symbol bank and FFT   a bank in transform or the FFT ``busy`` or reset
correlator            ``corr_avail`` or a post pending or reset
loop unit             ``post_valid`` or its own ``busy`` or reset
====================  =====================================================

Each ``busy`` is registered in its own unit. A request into a gated unit is a
level held until the unit answers, so the unit's clock runs while it waits.
