===========================
ssbm ports and registers
===========================

This is what can be seen at the block's ports and through its registers.
The function behind it is in ``doc/plan.rst``.

Ports
=====

Every input is registered next to its pin and every output comes from a
register through a port buffer. ``wu_data``, ``wu_valid``, ``ring_out_data``
and ``ring_out_valid`` also pass a gate that holds them low while their
domain's synchronized reset is asserted. Port delays count from
the mean clock arrival at the port registers.

==================  ===  =====  ========  ==========  =====================================
Port                Dir  Width  Clock     Edge        Meaning
==================  ===  =====  ========  ==========  =====================================
clk_fb              in   1                west        observation chain clock, 122.88 MHz
rst_fb_n            in   1                west        clk_fb domain reset, asynchronous, low
fb_data             in   256    clk_fb    west        eight complex samples, 16-bit I low, Q high
fb_valid            in   1      clk_fb    west        fb_data holds samples
fb_frame            in   1      clk_fb    west        half-frame strobe, on a valid cycle
fb_ant_sel          in   2      clk_fb    west        antenna select, sampled with fb_frame
clk_core            in   1                north       core clock, 1.0 GHz
rst_core_n          in   1                north       clk_core domain reset, asynchronous, low
clk_dl              in   1                north       antenna bus clock, 491.52 MHz
dl_in_data          in   512    clk_dl    north       antenna bus from the beamformer
dl_out_data         out  512    clk_dl    south       antenna bus to the DPD, bit n under dl_in_data[n]
wu_data             out  64     clk_core  north       weight or boost update
wu_valid            out  1      clk_core  north       wu_data holds an update
wu_ready            in   1      clk_core  north       the beamformer takes the update
clk_ring            in   1                east        register ring clock, 100 MHz
rst_ring_n          in   1                east        clk_ring domain reset, asynchronous, low
ring_in_data        in   8      clk_ring  east        ring byte from the previous node
ring_in_valid       in   1      clk_ring  east        ring_in_data holds a byte
ring_out_data       out  8      clk_ring  east        ring byte to the next node
ring_out_valid      out  1      clk_ring  east        ring_out_data holds a byte
scan_clk            in   1                east        shift clock, 100 MHz
scan_mode           in   1                east        1 selects scan_clk on every tree
scan_en             in   1                east        1 shifts the chains
scan_in             in   16               east        chain inputs
scan_out            out  16               east        chain outputs
==================  ===  =====  ========  ==========  =====================================

In functional mode ``scan_mode`` and ``scan_en`` are 0. ``scan_out`` is 0 in
the RTL and driven by the chains once they are stitched. A chain's length
counts its scan flops, and a lockup latch adds no shift. Every scan flop
inverts, so a chain's output is inverted exactly when its length is odd.

Antenna bus
-----------

``dl_out_data`` equals ``dl_in_data`` two clk_dl cycles earlier. The bus has
no reset, so ``dl_out_data`` is unknown until two clk_dl edges after
``dl_in_data`` is first known.

Observation bus
---------------

A transfer happens on each clk_fb edge with ``fb_valid`` high. The format and
the stream order are given in the specification under Sample numbering.
While ``rst_fb_n`` is low, or the settings are incomplete, the bus is
ignored.

Weight updates
--------------

An update is transferred on each clk_core edge with ``wu_valid`` and
``wu_ready`` both high. ``wu_valid`` stays high and ``wu_data`` stays
unchanged until the transfer. ``wu_ready`` goes into a skid register, so no
output depends on it in the same cycle. Updates are never dropped or
repeated. While the core is in reset ``wu_valid`` is low and an update that
was not yet transferred is lost. ``wu_data`` is 0 from every clk_core reset
until ``wu_valid`` first rises.

A burst gives 16 antenna updates, in stream order, then one boost update.

Antenna update (``wu_data[63]`` = 0):

=======  ==================================================
Bits     Field
=======  ==================================================
63       0
62:60    beam (SSB index)
59:54    antenna
53:50    window sequence number
49:41    measured gain g, I, signed
40:32    measured gain g, Q, signed
31:24    new calibration weight CWI
23:16    new calibration weight CWQ
15:8     old calibration weight CWI
7:0      old calibration weight CWQ
=======  ==================================================

Boost update (``wu_data[63]`` = 1):

=======  ==================================================
Bits     Field
=======  ==================================================
63       1
62:60    beam (SSB index)
59:54    first antenna of the burst (16 x antenna select)
53:50    window sequence number
49:29    beam power PB, unsigned
28:21    new boost
20:13    old boost
12:0     0
=======  ==================================================

Register ring
=============

The ring carries bytes on ``ring_in_data`` and ``ring_out_data`` with a valid
bit. A packet is a run of bytes on consecutive valid cycles, and its length
follows from its first byte, the header:

=======  ==========================================
Bits     Field
=======  ==========================================
7        0 request, 1 response
6        1 write, 0 read
5:0      node id; this block is node 21 (0x15)
=======  ==========================================

=================  ==========================================================
Packet             Bytes after the header
=================  ==========================================================
read request       address[15:8], address[7:0]
write request      address[15:8], address[7:0], data[31:24] ... data[7:0]
read response      status, data[31:24] ... data[7:0]
write response     status
=================  ==========================================================

A request whose node id is 21 is taken off the ring, and this block answers
it with a response packet that carries node id 21. Every other packet, and
every response, passes through with a latency of two clk_ring cycles. A
packet that arrives while the node sends a response waits in an 8-byte
buffer, and bytes are never reordered within the ring stream.

The ring master keeps at most one request to this node outstanding, and
sends no more than 8 bytes of other traffic while it waits for the answer.
Requests are executed in order. The node judges a request by its last byte:
a second request to this node whose last byte is on ``ring_in_data`` three or
more clk_ring cycles before the last byte of the first request's answer is on
``ring_out_data`` is dropped, and one that ends later is executed and
answered. With 0 to 2 idle cycles between a read of ``ID`` and a 7-byte
write, for example, the write is dropped, and with 3 it is executed. Packets
may follow each other with no gap, and the node sends its answer straight
after a whole forwarded packet. A gap in ``ring_in_valid`` ends a
packet, and a request cut short is never executed. A packet cut short leaves
the node followed by at least one idle cycle.

=======  ================================================================================
Status   Meaning
=======  ================================================================================
0x00     done
0x01     core in reset; nothing was read or written, read data is 0 (see After a reset)
0x02     no register at this address; nothing was written, data is 0
=======  ================================================================================

While ``rst_ring_n`` is low the ring outputs are low and the node drops any
packet in flight, also the response to a request already popped by the
register file (see the specification under Resets).

After a reset
=============

Each reset is synchronized in its own domain and then goes through the
crossing handshakes, so the logic behind a port leaves reset a few cycles
after the pin rises. The guaranteed figures below assume every clock runs and
the other resets are high.

==============  ===============================================================
Reset rises     From then on
==============  ===============================================================
rst_ring_n      A packet whose header arrives on the 8th clk_ring edge or later
                is taken and answered. Bytes before that are dropped. A
                request that the register file had popped before the reset
                runs to its end, and is not answered.
                A request taken after the reset is answered only once that
                one has ended.
rst_core_n      A request whose header arrives on the 8th clk_ring edge or later
                is executed. Earlier ones are executed or answered with
                status 0x01.
                Registers hold their defaults, so the monitor is disabled
                until CONTROL is written.
rst_fb_n        A strobe on the 64th clk_fb edge or later is accepted, and
                windows open at the programmed positions with no new settings.
==============  ===============================================================

When a reset pin falls, the outputs of its domain go low at that domain's
next clock edge or earlier (``ring_out_valid`` for rst_ring_n, ``wu_valid``
for rst_core_n). ``wu_data``, ``wu_valid``, ``ring_out_data`` and
``ring_out_valid`` go low without waiting for an edge, also at power-up with
the pin low before the first edge. A ring request that is inside the core when rst_core_n falls
gets exactly one answer, either its normal one or status 0x01. In that case
status 0x01 does not mean that nothing was written: a WEIGHT write may already
have reached the SRAM, whose contents are kept across a core reset, so software
rewrites any entry whose write was answered 0x01 around a core reset.

Registers
=========

All registers are 32 bits on clk_core. Unlisted bits read 0 and ignore
writes. A clk_core reset returns every register to its default.

========  ============  ====  ==========  ==========================================
Address   Name          Kind  Default     Function
========  ============  ====  ==========  ==========================================
0x0000    ID            RO    0x55B00001  block identifier
0x0001    CONTROL       RW    0           [0] ENABLE: windows may open, and a
                                            window already open finishes and posts
0x0002    STATUS        W1C   0           [0] BURST_LOST, sticky
0x0003    BAD_WINDOWS   RC    0           [15:0] bad windows dropped, saturating
0x0004    POSTED        RC    0           [15:0] bursts posted, wrapping
0x0005    CELL_ID       RW    0           [9:0] N_ID
0x0006    NCO_OFFSET    RW    0           [10:0] SSB centre in subcarriers, signed
0x0007    SSB_MASK      RW    0           [7:0] enabled SSB positions
0x0008+i  SSB_POS[i]    RW    0           [18:0] first sample time of SSB i
0x0010    GAIN_MULT     RW    0x0100      [15:0] gain scale of the loop
0x0011    LOOP_SHIFT    RW    3           [2:0] loop step, a right shift
0x0018+i  TARGET[i]     RW    0           [20:0] power target of beam i
0x0020+i  BOOST[i]      RW    64          [7:0] boost of beam i, unsigned Q6
0x1000+n  RESULT        RO    (SRAM)      word n mod 4 of result entry n div 4
0x2000+e  WEIGHT        RW    (SRAM)      weight entry e
========  ============  ====  ==========  ==========================================

RC registers are cleared by any write, and reading does not clear them. A
write to an RO register or to the RESULT window is answered with status 0x00
and changes nothing. An event in the same cycle as a clearing write counts
after the clear, a ``BURST_LOST`` event beats a write that clears it, and the
loop's boost write beats a ring write to the same ``BOOST`` in one cycle. ``RESULT`` word ``w`` of an entry is
its bits ``[32w+31:32w]``, for ``n`` = 0 to 2047. ``WEIGHT`` covers entries 0
to 511, and a write replaces both the expected and the calibration weight.
``BURST_LOST`` is set when a clk_fb reset cuts a burst short or a window finds
no free bank.

Settings changes (``CONTROL``, ``SSB_MASK``, ``SSB_POS``) reach the ingest
through the settings FIFO, a few clk_fb cycles after the write. ``NCO_OFFSET``
is sampled when a window opens in the core, and ``CELL_ID`` when the
correlator accepts the window's symbol 0.

Where requests meet
===================

======================================  =============================================================
Case                                    Outcome
======================================  =============================================================
Correlator post and ring read of the    The post's read-merge-write of a word is atomic and wins
result SRAM in one cycle                arbitration. The ring read returns the word before or
                                        after the post, never a mix within one 32-bit word.
                                        The four words of an entry can straddle a post: read
                                        POSTED before and after.
Loop unit and ring on the result SRAM   The correlator comes first, then the loop unit, then the
                                        ring. The loop reads only posted entries.
Loop unit and ring write on one weight  Each loop read-modify-write is atomic and wins
entry                                   arbitration. A ring write that lands before the loop's
                                        read is used by it. One that lands after replaces the
                                        loop's new CW.
Ring write to BOOST[i] while beam i is  The loop latches BOOST[i] when it takes the burst and
being updated                           writes BOOST[i] when it hands the boost update to the wu
                                        port, which can be while the burst's last two antenna
                                        updates still wait on wu_ready. A ring write before that
                                        is lost, and one after it stays while the beamformer gets
                                        the loop's value. Software writes BOOST while ENABLE is 0.
Ring requests while the core is in      Answered at once with status 0x01. Nothing is executed.
reset
Ring reset while a request is inside    The request runs to its end and only its response is
the core                                cancelled. A WEIGHT access held by a wu stall still
                                        completes after the reset (a write still reaches its
                                        SRAM), and a request taken after the reset is answered
                                        only once that access has ended, after wu_ready returns.
wu back-pressure                        The loop unit stalls with one burst, one more posted burst
                                        waits to be taken, and the correlator keeps the next
                                        burst's symbol 3 bank. So the fourth window in a row under
                                        a stall finds no free bank and is lost with one
                                        BURST_LOST event. Every ring WEIGHT access, to any entry,
                                        waits while the loop holds a weight word between its read
                                        and its write,
                                        so its answer can be delayed as long as wu_ready is low.
                                        A ring write to the other entry of that word is never
                                        lost.
Bursts back to back                     Windows may follow each other with no gap. Each burst
                                        posts once, in window order.
Two enabled SSB positions closer than   The later position is skipped. No window overlaps
8,768 sample times                      another.
fb_frame inside a window                The window closes bad and posts nothing. No window opens
                                        until a strobe arrives while none is open.
======================================  =============================================================
