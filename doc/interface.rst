Limay-IPRED interface
=====================

This is what is seen at the ports and registers of ``ipred``, specified fully
enough to verify from. The arithmetic behind the prediction samples is in the
specification (doc/specification.rst).

Ports
-----

=================  =====  =====  ==========================================
port               dir    width  function
=================  =====  =====  ==========================================
``clk``            in     1      core clock, 941 ps or longer (833 ps or
                                 longer in release 3.0)
``rst_n``          in     1      core reset, active low, asynchronous
``desc_valid``     in     1      descriptor offered
``desc_ready``     out    1      descriptor taken when both are high
``desc_data``      in     64     mode descriptor
``pred_valid``     out    1      prediction beat offered
``pred_ready``     in     1      prediction beat taken when both are high
``pred_data``      out    160    16 samples, sample ``s`` in bits 10s+9:10s
``wb_valid``       in     1      writeback beat offered
``wb_ready``       out    1      writeback beat taken when both are high
``wb_data``        in     160    16 reconstructed samples, same format
``hclk``           in     1      AHB-Lite clock, 2.0 ns or longer,
                                 asynchronous to clk, in any ratio to it
``hresetn``        in     1      AHB reset, active low, released on an hclk edge
``hsel``           in     1      AHB-Lite slave select
``haddr``          in     12     byte address
``htrans``         in     2      transfer type; NONSEQ and SEQ start a transfer
``hwrite``         in     1      write
``hsize``          in     3      ignored; every access is a 32-bit word
``hwdata``         in     32     write data, in the data phase
``hready``         in     1      previous transfer complete
``hreadyout``      out    1      1 from the first hclk edge: no wait states
``hresp``          out    1      always 0: OKAY
``hrdata``         out    32     read data, in the data phase
``scan_en``        in     1      scan shift enable; 0 in functional mode
``scan_mode``      in     1      test mode; 0 in functional mode
``scan_in``        in     16     scan chain inputs
``scan_out``       out    16     scan chain outputs (0 in the RTL)
=================  =====  =====  ==========================================

All three valid/ready ports follow the usual rules: a transfer happens on a
``clk`` edge with valid and ready high; valid, once high, stays high with its
data unchanged until the transfer. Ready may rise and fall at any time and
does not wait for valid.

Descriptor port
---------------

The descriptor layout, the modes and which descriptors are bad are in the
specification's section on blocks. A bad descriptor is taken and dropped: it
produces no beat and expects none, and it sets BAD_DESC. ``desc_ready`` is low
at every ``clk`` edge at which ``rst_n`` is low, when ``rst_n`` falls within
250 ps after a ``clk`` edge; otherwise from the edge after. It stays low after
the reset until the core has received its configuration.

Prediction port
---------------

Each non-EXTERNAL block gives ``(w/4)*(h/4)`` beats, in block order and, within a
block, in the beat order: right column top to bottom, bottom row left to right
(without the bottom-right unit), then the rest in raster order. A sample is the
prediction defined in the specification and equals the reference model's bit for
bit. With 8-bit video bits 9:8 of each sample are 0. ``pred_valid`` is low from
the fourth ``clk`` edge at which ``rst_n`` is low (the second in test mode) until
the reset is released, so a beat can still be taken at the first three.

Throughput: with ``pred_ready`` high and each writeback returned within 426
cycles of its prediction beat (440 when no block is DC), a stream
of 64x64 luma blocks leaves at one beat every ``16/LANES`` cycles with no gap
between blocks, 4096/LANES cycles a block.

Latency: for directional modes with no other traffic, the first beat of a block
is presented at most 13 cycles after the edge that accepts the last writeback
beat that the block needs (``9 + 16/LANES`` cycles in this design, 11 at the 8 lanes built).

Writeback port
--------------

The reconstruction block returns every beat of every predicted block, and every
beat of every EXTERNAL block, in the same order as the prediction beats: block
by block in descriptor order, and within a block in the beat order. A beat may
return any time after its prediction beat was taken (for an EXTERNAL block, any
time after its descriptor was taken). ``wb_ready`` is low at every ``clk`` edge
at which ``rst_n`` is low, when ``rst_n`` falls within 250 ps after a ``clk``
edge; otherwise from the edge after. Outside a reset it is high except when the
intake's one-beat buffer is full.

A beat that arrives when no beat is outstanding, and before which no EXTERNAL
descriptor was taken that is still waiting to be issued, is taken, discarded,
and sets STRAY_WB. Because beats carry no tag, ``rst_n`` must also reset the
reconstruction block, which offers no beat predicted before the reset once
``rst_n`` is released.

Where requests meet
-------------------

=====================================  ========================================
case                                   outcome
=====================================  ========================================
store write and read on one macro in   the write goes first; a read granted
one cycle                              after the write returns the new data
writeback of a unit that a block       the sample is taken from the forwarded
being assembled needs                  beat in the same cycle as it is written
commit during a tile                   held as pending; applied by the first
                                       tile-start descriptor that the core
                                       checks after the commit has crossed,
                                       one already waiting in the core
                                       included; a tile start offered within
                                       the crossing's time of the COMMIT write
                                       may see either (the tile is wholly old
                                       or wholly new)
commit while the core is idle          the same: only a tile start applies it
second commit before a tile start      replaces the pending one
COMMIT write while BUSY                ignored
writeback with none outstanding        discarded, STRAY_WB set
descriptor offered during ``rst_n``    not taken (``desc_ready`` low)
writeback offered during ``rst_n``     not taken (``wb_ready`` low)
AHB access during ``hresetn``          ``hreadyout`` high, no effect, reads 0
AHB access in the first cycle after    served normally
``hresetn``
write and read of one register in      the read in the data phase of a later
consecutive transfers                  transfer returns the written value
ERROR write of 1 in the same cycle as  the new event stays set
a new event on that bit
=====================================  ========================================

Register map
------------

All registers are 32 bits at word addresses; ``haddr[1:0]`` and ``hsize`` are
ignored. Unused addresses read 0 and ignore writes. Reserved bits read 0.

======  ==============  ======  ==========  =====================================
offset  name            access  reset       fields
======  ==============  ======  ==========  =====================================
0x000   ID              RO      0x49505244  identification
0x004   CONFIG          RW      0x00000002  [0] BIT10: 10-bit video;
                                            [1] FILTER_EN: edge filter and
                                            upsampling
0x008   TILE_WIDTH      RW      0x00001000  [12:0] tile width in luma samples,
                                            8 to 4096, a multiple of 8
0x00C   TILE_HEIGHT     RW      0x00001000  [12:0] tile height in luma samples,
                                            a multiple of 8
0x010   COMMIT          RW      0           write [0]=1: commit the shadow
                                            registers; read [0] BUSY (1 after
                                            ``hresetn``, see below)
0x014   STATUS          RO      0           [0] IDLE, [1] PENDING (a commit
                                            waits for a tile start), [2]
                                            RELOAD (core waits for its reload)
0x018   ERROR           RW1C    0           [0] STRAY_WB, [1] MISSING_NEIGHBOR,
                                            [2] BAD_DESC; sticky, write 1 clears
0x01C   BLOCK_COUNT     RO      0           blocks taken by the core since
                                            ``rst_n``, modulo 2^32
0x020   ACTIVE_CONFIG   RO      0           configuration in effect in the
                                            core: [0] BIT10, [1] FILTER_EN
0x024   ACTIVE_TILE     RO      0           [12:0] tile width, [28:16] tile
                                            height in effect
0x028   REVISION        RO      0x00000400  [7:0] metal revision, [15:8]
                                            base-layer revision
======  ==============  ======  ==========  =====================================

CONFIG, TILE_WIDTH and TILE_HEIGHT are shadow registers: writing them has no
effect on the core until COMMIT. STATUS, ERROR events, BLOCK_COUNT and the ACTIVE
registers are refreshed from the core by the status crossing, so they lag the
core by at most 13 ``hclk`` cycles and 8 ``clk`` cycles, 17 ``hclk`` cycles at
the rated clocks. IDLE means no block is queued, in the pipeline or waiting for
writebacks.

BUSY reads 1 from the release of ``hresetn`` until the defaults have reached
the core, while a commit is on its way, and while the reload after ``rst_n`` is
on its way. A COMMIT write while BUSY is ignored, so software writes COMMIT
only after reading BUSY 0 (after ``rst_n``, also with STATUS.RELOAD 0).

REVISION tells software which masks a part was made with. The base-layer
revision counts up with each change to the base layers, and the metal revision
with each change made in the metal layers alone. Each of its 16 bits is driven
by one cell of its own pair of tie cells, so a metal-only change can set any bit
by connecting it to the other cell of the pair. Release 1.0 has no REVISION
register and reads 0 at 0x028, as at any unused address. Release 1.1 reads
0x00000100 there (base-layer revision 1, metal revision 0), release 2.0 reads
0x00000200 (base-layer revision 2, metal revision 0), release 3.0, the 1.2 GHz
part, reads 0x00000300 (base-layer revision 3, metal revision 0), and release
4.0, the compact part, reads 0x00000400 (base-layer revision 4, metal revision
0). Writes to REVISION are ignored, as at the other read-only registers.

Resets
------

``rst_n`` and ``hresetn`` may be asserted alone or together, at any time, for
at least 3 ``hclk`` cycles and 6 ``clk`` cycles, with both clocks running.

After ``rst_n`` alone: the core drops all blocks, beats and state; the AHB
registers keep their values; the core reloads the last committed configuration
and raises ``desc_ready``; the next descriptor is taken as a tile start.

After ``hresetn`` alone: the AHB registers return to their reset values, ERROR
clears, and the defaults are sent to the core as a commit, applied at its next
tile start. Prediction traffic continues untouched.

After both resets, the defaults sent after ``hresetn`` are the core's reload.

Pin order
---------

Every signal pin is a 24 nm wide M5 pin at the south or the north edge of the
outline. The data ports face the reconstruction block on the south edge, and
the AHB-Lite, clock, reset and scan ports are on the north edge. The pins of an
edge are spread evenly along it and snapped to the M5 tracks, so their order is
fixed and their spacing is not.

The south edge carries, from west to east:

1. the descriptor port: ``desc_valid``, ``desc_ready``, then ``desc_data[0]``
   to ``desc_data[63]``;
2. the handshakes of the other two ports: ``pred_valid``, ``pred_ready``,
   ``wb_valid``, ``wb_ready``;
3. samples 0 to 15 in turn. Each sample ``s`` gives its ten bits LSB first, and
   each bit ``b`` puts its prediction bit before its writeback bit:
   ``pred_data[10s+b]``, ``wb_data[10s+b]``.

The north edge carries, from west to east:

1. the AHB-Lite ports in the order ``haddr``, ``hrdata``, ``hready``,
   ``hreadyout``, ``hresetn``, ``hresp``, ``hsel``, ``hsize``, ``htrans``,
   ``hwdata``, ``hwrite``, each bus LSB first, over the west half;
2. ``hclk``, ``clk`` and ``rst_n`` at the centre;
3. ``scan_en``, ``scan_mode``, then ``scan_in[c]`` beside ``scan_out[c]`` for
   chains 0 to 15, over the east half.

Some positions, counted from the west end of each edge:

=====  ========  ==================
edge   position  pin
=====  ========  ==================
south  1         ``desc_valid``
south  2         ``desc_ready``
south  3         ``desc_data[0]``
south  66        ``desc_data[63]``
south  67        ``pred_valid``
south  70        ``wb_ready``
south  71        ``pred_data[0]``
south  72        ``wb_data[0]``
south  73        ``pred_data[1]``
south  90        ``wb_data[9]``
south  91        ``pred_data[10]``
south  390       ``wb_data[159]``
north  1         ``haddr[0]``
north  13        ``hrdata[0]``
north  87        ``hwrite``
north  88        ``hclk``
north  89        ``clk``
north  90        ``rst_n``
north  91        ``scan_en``
north  93        ``scan_in[0]``
north  94        ``scan_out[0]``
north  124       ``scan_out[15]``
=====  ========  ==================

The coordinates of every pin of the routed layout are in the pin table that
``make handoff`` writes from the final DEF.
