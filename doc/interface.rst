masterton-fbc interface
=======================

The macro has two clocks. ``clk`` (943 ps) runs the encoder, the decoder and both AXI4 ports. ``pclk``
(5 ns, asynchronous to ``clk``) runs the APB register block. Everything seen at the ports and registers is
described here, including what happens when requests meet and what a reset of either domain does. The bit-exact
encoding is in :doc:`spec`.

Ports
-----

Every output comes from a flop. Valid and data inputs go straight into flops. The ready inputs
(``enc_axi_awready``, ``enc_axi_wready``, ``dec_axi_arready``, ``smp_ready``) drive the enable of their output
register and the pop of its FIFO in the same cycle.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, rising edge
   * - ``rst_n``
     - in
     - 1
     - core reset, low active, asynchronous at the pin
   * - ``pclk``
     - in
     - 1
     - APB clock, rising edge
   * - ``presetn``
     - in
     - 1
     - APB reset, low active, asynchronous at the pin
   * - ``pix_valid``, ``pix_ready``
     - in, out
     - 1, 1
     - pixel port handshake
   * - ``pix_data``
     - in
     - 128
     - four pixels, pixel ``k`` in bits ``[32k+31:32k]``
   * - ``pix_last``
     - in
     - 1
     - last beat of a tile
   * - ``smp_valid``, ``smp_ready``
     - out, in
     - 1, 1
     - sampler port handshake
   * - ``smp_data``
     - out
     - 128
     - four decoded pixels, same layout as ``pix_data``
   * - ``smp_last``
     - out
     - 1
     - last beat of a decoded tile
   * - ``enc_axi_awid``, ``enc_axi_awaddr``
     - out
     - 4, 32
     - write address channel: ID (always 0), byte address
   * - ``enc_axi_awlen``, ``enc_axi_awsize``, ``enc_axi_awburst``
     - out
     - 8, 3, 2
     - always 3 (four beats), 4 (16 bytes), 1 (INCR)
   * - ``enc_axi_awvalid``, ``enc_axi_awready``
     - out, in
     - 1, 1
     - write address handshake
   * - ``enc_axi_wdata``, ``enc_axi_wstrb``, ``enc_axi_wlast``
     - out
     - 128, 16, 1
     - one code a beat, all strobes set, last on the fourth beat
   * - ``enc_axi_wvalid``, ``enc_axi_wready``
     - out, in
     - 1, 1
     - write data handshake
   * - ``enc_axi_bid``, ``enc_axi_bresp``
     - in
     - 4, 2
     - write response; ``bid`` is not used
   * - ``enc_axi_bvalid``, ``enc_axi_bready``
     - in, out
     - 1, 1
     - write response handshake
   * - ``dec_axi_arid``, ``dec_axi_araddr``
     - out
     - 4, 32
     - read address channel: ID (always 0), byte address
   * - ``dec_axi_arlen``, ``dec_axi_arsize``, ``dec_axi_arburst``
     - out
     - 8, 3, 2
     - always 3, 4 and 1
   * - ``dec_axi_arvalid``, ``dec_axi_arready``
     - out, in
     - 1, 1
     - read address handshake
   * - ``dec_axi_rid``, ``dec_axi_rdata``, ``dec_axi_rresp``, ``dec_axi_rlast``
     - in
     - 4, 128, 2, 1
     - read data; ``rid`` and ``rlast`` are not used
   * - ``dec_axi_rvalid``, ``dec_axi_rready``
     - in, out
     - 1, 1
     - read data handshake
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB control
   * - ``apb_paddr``, ``apb_pwdata``
     - in
     - 12, 32
     - byte address, write data
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - read data, ready, error
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable and test mode; both 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chains

Pixel port
----------

A beat is taken on a rising edge of ``clk`` when ``pix_valid`` and ``pix_ready`` are both high. The source may
pause at any beat. ``pix_valid`` and the data may change at any edge at which no beat is taken. A tile is exactly 256 beats, and ``pix_last`` must be high on the 256th and on no other.

Tiles are sent in encoder frames. Software writes ``ENC_BASE`` and ``ENC_COUNT`` and then writes 1 to
``START`` bit 0. The frame opens when the start is applied and closes when the port has accepted the beat
that carries its ``ENC_COUNT``-th ``pix_last``. After that the port accepts nothing until the next start. An
``ENC_COUNT`` of 0 gives a frame that is closed at once. ``pix_ready`` is high only while ``CTRL.ENC_EN`` is
set, an encoder frame is open, no start is waiting to be applied and the pin register has room. Clearing
``ENC_EN`` lowers ``pix_ready`` and keeps the frame as it is, and setting it again resumes the frame. Tiles
already accepted are still encoded and written.

With every ready of the macro's outputs held high, the port takes a tile's 256 beats within every
``64 x 16 / LANES`` cycles of steady state (512 with the two lanes that the macro is built with), at one beat
a cycle whenever a slot of the input buffer is free.

A start first stops the port, so the beats accepted up to then belong to the old frame. Once they have been
written to the input buffer or dropped, the start is applied. It clears the tile index and the framing state
(the beat count and any dropping after a missing ``pix_last``), takes ``ENC_BASE`` and ``ENC_COUNT`` and
opens the frame. A tile that was only partly received when the start was applied is abandoned. It yields no
codes and is not a framing error, and the next beat accepted is beat 0 of a new tile. ``ENC_BASE`` and
``ENC_COUNT`` are taken only when a start is applied, so writing them in the middle of a frame affects the
next frame. The candidate enables are taken when the first beat of a tile is accepted and stay with that
tile's codes, so changing ``CAND_EN`` in the middle of a tile affects only the following tiles.

A ``pix_last`` that disagrees with the beat count is a framing error. It sets ``STATUS.FRAME_ERR`` and counts
once in ``FRAME_ERRORS``, and the tile in progress is dropped (it yields no codes). When ``pix_last`` came
early, on beat ``k < 256`` of the tile, that beat ends the dropped tile and the next beat starts a new one.
The 256th beat without ``pix_last`` is the framing error, and beats are dropped from there up to and including
the next beat with ``pix_last`` high. A dropped tile still ends with a ``pix_last``, so it uses up its tile index and counts
toward ``ENC_COUNT`` like a stored one. A frame whose source left out a ``pix_last`` therefore stays open,
and software that sees ``FRAME_ERR`` with ``ENC_OPEN`` still set starts the next frame.

``ENC_TILES``, ``FRAME_ERRORS`` and ``FRAME_ERR`` count a tile or a framing error when its beat leaves the pin
register for the input buffer, which waits while the encoder is stalled.

Code writes
-----------

Every block of a stored tile gives one code. The tile index ``n`` counts the beats with ``pix_last`` that the
port accepted in the frame before the tile, from 0 at the start, whether the tiles that they ended were stored
or dropped. The code of block ``b`` of tile ``n`` goes to byte address ``ENC_BASE + 1024 n + 16 b``, modulo
2^32, with the ``ENC_BASE`` of the frame. For example, when tile 5 of a frame ends early on its beat 200,
tile 6 is written at ``ENC_BASE`` + 6 KB and tile 7 at ``ENC_BASE`` + 7 KB. Codes are written in order as
bursts of four beats (64 bytes, ``b`` a multiple of four). ``ENC_BASE`` is a multiple of 1024, so no burst
crosses a 4 KB boundary.

.. list-table::
   :header-rows: 1

   * - rule
     - value
   * - AW before W
     - a W beat is presented only in a cycle after its burst's AW was accepted
   * - write bursts outstanding (AW accepted, B not yet received)
     - at most 8
   * - order
     - AW and W follow the code order; W beats are never interleaved between bursts
   * - B response
     - ``bready`` is high whenever the core is out of reset; a ``bresp`` other than OKAY sets
       ``STATUS.BRESP_ERR`` and counts in ``BRESP_ERRORS``, and the codes are not written again
   * - B latency
     - at full rate, a write response that arrives up to 100 cycles after the burst's last W beat does not
       slow the encoder

Code reads and the sampler port
-------------------------------

Codes are read in decoder frames. Software writes ``DEC_BASE`` and ``DEC_COUNT`` and then writes 1 to
``START`` bit 1. While ``CTRL.DEC_EN`` is set and a decoder frame is open, the decoder reads the frame's tiles
in order, each as sixteen bursts of four beats, with ``ARADDR = DEC_BASE + 1024 m + 64 t`` for ``t = 0..15``.
The tile number ``m`` counts from 0 at the start. After exactly ``DEC_COUNT`` tiles the frame is closed and
nothing more is requested until the next start.

A start takes effect at the next tile boundary of the read requests. The rest of a tile whose first burst was
already requested is still requested, and then ``m`` returns to 0 and ``DEC_BASE`` and ``DEC_COUNT`` are taken.
They are taken only then, so writing them in the middle of a frame affects the next frame. Clearing ``DEC_EN``
stops further read requests and keeps the frame as it is, and setting it again resumes the frame. Tiles
already requested are decoded and streamed in order.

A burst is requested only when the decoder has room for all four codes, so ``rready`` is high whenever the
core is out of reset. An ``rresp`` other than OKAY sets ``STATUS.RRESP_ERR`` and counts in
``RRESP_ERRORS``, and the beat is still decoded.

The decoder keeps up to 16 codes, so at full rate read data whose first beat arrives up to 40 cycles after
its AR was accepted does not slow it.

Each decoded tile is streamed on the sampler port as 256 beats in raster order, with the pixel layout of the
pixel port and ``smp_last`` on the last beat. Once ``smp_valid`` is high it stays high, with the same data, until
``smp_ready`` is seen high. With ``smp_ready`` held high and read data arriving in time, a tile streams in 256
consecutive cycles.

Registers
---------

The APB port has no wait states: ``pready`` is high in every access phase while ``presetn`` is released, and
low while the APB domain is in reset. Writes take effect at the end of the access phase and never wait on the
core, also while the core is held in reset. A read or a write to an address not listed, and a write to a
read-only register (``0x14`` to ``0x2C``), ends with ``pslverr`` high and changes nothing. Such a read returns 0.
``START`` is write-only and reads as 0 without an error. A write to ``STATUS`` ends without an error and only
clears error bits, as described below.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - ``0x00``
     - ``CTRL``
     - RW
     - ``0x0``
     - bit 0 ``ENC_EN``, bit 1 ``DEC_EN``
   * - ``0x04``
     - ``CAND_EN``
     - RW
     - ``0xFF``
     - bits 7:0, one enable per candidate
   * - ``0x08``
     - ``ENC_BASE``
     - RW
     - ``0x0``
     - bits 31:10; bits 9:0 read as zero
   * - ``0x0C``
     - ``DEC_BASE``
     - RW
     - ``0x0``
     - bits 31:10; bits 9:0 read as zero
   * - ``0x10``
     - ``STATUS``
     - RW1C
     - ``0x0``
     - bit 0 ``FRAME_ERR``, bit 1 ``BRESP_ERR``, bit 2 ``RRESP_ERR`` (sticky, cleared by writing 1 or by a
       core reset), bit 3 ``ENC_OPEN``, bit 4 ``DEC_OPEN`` (frame state of the core, read-only and ignored on
       a write)
   * - ``0x14``
     - ``ENC_TILES``
     - RO
     - ``0x0``
     - tiles accepted at the pixel port without a framing error
   * - ``0x18``
     - ``ENC_CODES``
     - RO
     - ``0x0``
     - W beats accepted
   * - ``0x1C``
     - ``DEC_TILES``
     - RO
     - ``0x0``
     - tiles whose last sampler beat was accepted
   * - ``0x20``
     - ``FRAME_ERRORS``
     - RO
     - ``0x0``
     - framing errors
   * - ``0x24``
     - ``BRESP_ERRORS``
     - RO
     - ``0x0``
     - write responses other than OKAY
   * - ``0x28``
     - ``RRESP_ERRORS``
     - RO
     - ``0x0``
     - read beats with a response other than OKAY
   * - ``0x2C``
     - ``ID``
     - RO
     - ``0x46424331``
     - block identifier
   * - ``0x30``
     - ``ENC_COUNT``
     - RW
     - ``0x0``
     - bits 21:0, tiles in an encoder frame
   * - ``0x34``
     - ``DEC_COUNT``
     - RW
     - ``0x0``
     - bits 21:0, tiles in a decoder frame
   * - ``0x38``
     - ``START``
     - WO
     - none
     - bit 0 starts an encoder frame, bit 1 a decoder frame, when written with 1

Bits that no field names read as 0, and writes to them are ignored.

The counters are 32 bits and wrap. They live in the core domain and are cleared by a core reset. The core
copies the configuration registers over and over, and pushes the status and counters into a snapshot on the
APB side, so a write reaches the core, ``ENC_EN`` and ``DEC_EN`` act at the ports, and a counter reaches
``prdata`` within 40 ``pclk`` cycles. A copy is
taken in two steps. The APB side loads its registers into a held copy, and the core then captures the held
copy. A register write and a core event in the same cycle never conflict, because the two sides own separate
registers. The one exception is a clear of a ``STATUS`` error bit, which the core applies to its own register
as described below.

A write of 1 to a ``START`` bit leaves a pending start on the APB side, and a 0 bit does nothing. The next
copy that the core takes carries the pending start, and the pending bit clears as that copy is taken. The
copy holds every register as written before the ``START`` write, so the base and count written before
``START`` go with that start. A register written after ``START`` still goes with it when the copy had not yet
been taken, which is possible for up to 40 ``pclk`` cycles. Two starts written before the core takes the
first count as one.

``ENC_OPEN`` is set from the cycle in which an encoder start reaches the core until its frame closes, and
``DEC_OPEN`` from the cycle in which a decoder start reaches the core until the last burst of tile
``DEC_COUNT - 1`` has been presented on AR (it may still be waiting for ``arready``). While a start waits to be applied its bit is set, also when its count is
0.

Clearing the error bits
~~~~~~~~~~~~~~~~~~~~~~~

``FRAME_ERR``, ``BRESP_ERR`` and ``RRESP_ERR`` stay set until software clears them or the core is reset.
Software clears a bit by writing 1 to it in ``STATUS``. A write of 1 to bit ``n`` (``n`` = 0 to 2) leaves a
pending clear for that bit on the APB side. A 0 bit does nothing, and bits 4:3 are ignored. Reads of
``STATUS`` change nothing.

Pending clears travel to the core exactly as pending starts do. They are loaded into the held copy when it is
loaded, and each pending bit is cleared in that cycle unless it is written again in the same cycle. A
``STATUS`` write in the cycle of a copy load therefore stays pending for the next copy, as a ``START`` write
does. Two clears of one bit before a copy count as one.

The core clears the bit when it captures the copy that carries the clear. An error of the same kind in that
cycle sets the bit, and the set wins. An error after the write and before the capture is cleared with it, but
its counter still counts it. Software that must not miss an error therefore reads the counter after clearing,
and does not rely on the bit alone.

A cleared bit reads 0 at ``prdata`` within 80 ``pclk`` cycles, unless an error of its kind sets it again. The
clear reaches the core within 40 ``pclk`` cycles like any write, and the cleared bit then reaches ``prdata``
within another 40 like a counter. The 80 cycles count from the end of the write's access phase or from the
end of the last core reset (the second ``clk`` edge after ``rst_n`` rises), whichever is later, because the
core loads no new copy for the snapshot while it is in reset. Before the bound a read can return either value. An
error of the same kind in the first 40 cycles after the write can be cleared or can set the bit again, and it
is counted either way. An APB reset in those 40 cycles can drop the clear (see Resets).

For example, with ``BRESP_ERR`` set, software writes ``0x2`` to ``STATUS``. ``FRAME_ERR`` and ``RRESP_ERR``
are untouched. If no write response other than OKAY arrives after the write, ``BRESP_ERR`` reads 0 from 80
``pclk`` cycles after the write on, and ``BRESP_ERRORS`` tells whether one came while the clear was on its
way.

In release 1.0.1 ``STATUS`` was read-only. A write to it ended with ``pslverr`` high and changed nothing.

Resets
------

``rst_n`` and ``presetn`` are asynchronous at the pins. Each clears the two flops of its domain's reset
synchronizer as it falls, and is released through them on the second edge of its own clock after it rises.
Each must stay low for at least two cycles of its own clock. ``clk`` must run while either reset is low,
and ``pclk`` while ``presetn`` is low. The fall reaches every register of the domain within one period of its clock, so the domain takes the
reset at the first edge after the fall, or at the second when the fall comes less than that propagation time
before the first (the layout times it to one period). For a core reset the table below counts ``clk`` edges
from the first at which ``rst_n`` is low, for a fall taken at that edge. A fall taken at the second edge moves
the first column one edge later.

.. list-table::
   :header-rows: 1

   * - logic
     - first edge in reset
     - last edge in reset
   * - the top's registers, and every output that the top drives
     - the first
     - the second after ``rst_n`` rises
   * - the tiles (through registered copies of the reset)
     - the second
     - the third after ``rst_n`` rises

Since the outputs are registered, ``pix_ready`` and the valids are low from the first edge in reset, and a
partner reset by ``rst_n`` sees them low at every later edge while ``rst_n`` is low and at the first three
edges after it rises. When the fall is taken only at the second edge, the partner sees them low from the edge
after it, which for a reset of two cycles is the first edge after ``rst_n`` rises, so a partner never sees
them high once its own reset has ended. A core reset of a single cycle reaches the tiles one cycle after the top, so a result
loaded in that cycle could leave as a stale code.

A core reset alone clears the input and decoded-tile buffers, the candidate pipeline, the AXI4 state, every
counter and status bit, and closes both frames. In reset, ``pix_ready``, ``smp_valid``, ``enc_axi_awvalid``,
``enc_axi_wvalid``, ``enc_axi_bready``, ``dec_axi_arvalid`` and ``dec_axi_rready`` are low. ``rst_n`` is also
the reset of the pixel source, the sampler and both AXI4 partners, so bursts open on either AXI4 port are
abandoned on both sides, as AXI4 defines for ARESETn. The APB registers keep their values, and the core fetches
them again after its reset. Since both frames are closed, no beat is taken and no code is read until software
starts a frame. A start can be lost if the core is reset after its copy was taken and before the core captured
it, so after a core reset software checks ``STATUS.ENC_OPEN`` and ``DEC_OPEN`` and starts again. A copy that
the APB side loads in the first three ``pclk`` cycles after a core reset takes effect may or may not be
captured, so a start that was still pending when the reset took effect can be lost in the same way.

A clear of a ``STATUS`` error bit is lost in the same cases as a start. Its copy is not loaded again, because
the pending bit was cleared at the load, but the reset has already cleared the bit, so there is nothing left
to clear. A clear that is still pending after those first cycles, or that is written after them while the
core is in reset, is taken with the first copy after the reset. No error can be set before that copy is captured,
because both frames are closed, so whether such a clear is lost or taken cannot be seen at the registers.

A core reset does not cut short a transfer of the snapshot. A copy of the status and counters that the core
held before the reset is still taken by the APB side, and the core loads no new copy while it is in reset.
``STATUS`` and the counters therefore keep reading values from before the reset for as long as it lasts, and
read their reset values within 40 ``pclk`` cycles after it ends.

An APB reset alone returns every register to its reset value and clears the snapshot, any pending start and
any pending clear. A clear or start already loaded into the held copy is still captured by the core, so a
``STATUS`` write in the 40 ``pclk`` cycles before an APB reset may or may not clear its bits. The status push
starts again after an APB reset only while ``clk`` runs at least three times as fast as ``pclk``, as it does at
943 ps and 5 ns.
The core keeps running with its frames as they are and takes the new configuration when it next fetches it
(``ENC_EN`` and ``DEC_EN`` act then, ``CAND_EN`` at the next tile start, and the bases and counts only with
the next start).

An access in the first cycle after either reset ends is handled like any other. A pixel beat offered then is
taken once ``pix_ready`` rises, and an APB transfer is answered as soon as ``pready`` is high.

Test mode
---------

In functional mode ``scan_en`` and ``test_mode`` are 0. With ``test_mode`` = 1, ``pclk`` is replaced by ``clk``
inside the macro, so the whole block shifts on one clock. With ``scan_en`` = 1, every flop shifts from
``scan_in[i]`` to ``scan_out[i]`` along chain ``i``, except the two flops of each reset synchronizer, which
clear asynchronously and are on no chain. ``rst_n`` and ``presetn`` are held high during shift and capture,
so both synchronizers stay released.
