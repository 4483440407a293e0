Limay-IPRED specification
=========================

Limay-IPRED is the intra predictor of the AV2 video decoder in our 8K TV SoC. It
is hardened as one flat ASAP7 macro, ``ipred``, clocked at 941 ps (1.0625 GHz)
at the SS corner. Release 3.0 is the same design at 833 ps (1.2 GHz), as a
second part (section Release 3.0 at 1.2 GHz). Release 4.0 is the same design at
941 ps in a die 22.95 um lower, behind the same south edge (section Release
4.0, the compact part). The block takes one 64-bit mode descriptor per coded
block, builds the block's reference edges from its neighbor stores, and returns
the prediction as 4x4 beats of 160 bits. The reconstruction block that abuts us on
the south side adds the residual and returns every beat, and those samples
become the neighbors of later blocks.

This document is the plan that the RTL, the reference model and the testbench
are built from. Port-level behaviour and the register map are in the
Limay-IPRED interface document, which is the reference for verification. The
Python model in ``model/`` implements the arithmetic below bit for bit.

.. contents::
   :local:
   :depth: 1

Overview
--------

Blocks move through five steps:

1. The block sequencer accepts a descriptor, works out which neighbor samples
   exist, and issues the block once its inputs can be gathered.
2. Reference assembly collects the block's above edge, left edge and corner
   from the neighbor stores, or straight from returning writebacks, pads what is
   unavailable, and filters or upsamples the edges into the reference register
   file.
3. The window select picks, for each beat, the part of each edge that the
   beat's samples can reach and broadcasts it to the prediction lanes.
4. ``LANES`` prediction lanes each compute one sample per cycle.
5. The output stage gathers the samples into 4x4 beats and drives the
   prediction port.

Writebacks return in the same beat order. The writeback intake writes their edge
samples into the stores, clears the scoreboard and forwards the samples to
reference assembly in the same cycle.

``LANES`` is 8. Lane ``L`` computes samples ``L*S`` to ``L*S+S-1`` of every beat,
with ``S = 16/LANES``, one per cycle, so a beat leaves every ``S`` cycles and a
64x64 block takes 4096/LANES cycles. The RTL also builds with 4 and 16 lanes.

Terms and conventions
---------------------

Positions are in samples of the block's own plane, relative to the tile's top
left corner. Luma (plane 0) and the two chroma planes (1 = Cb, 2 = Cr) are
4:2:0, so a chroma plane is half the luma width and height. A *unit* is one 4x4
group of samples at a position that is a multiple of 4. A *superblock* (SB) is
128x128 luma samples, or 64x64 in each chroma plane; ``SBS`` below is 128 for
luma and 64 for chroma. Tiles start on a superblock boundary.

Samples are unsigned with a bit depth ``bd`` of 8 or 10 (configuration). A
sample is carried in 10 bits; with 8-bit video the upper two bits are zero.
``maxval = 2^bd - 1``. ``>>`` on a signed value is an arithmetic shift, that is
a floor division. ``clip(v)`` limits ``v`` to ``[0, maxval]``.

Blocks
------

A block is ``w`` x ``h`` samples with ``w, h`` in {4, 8, 16, 32, 64} and neither
more than four times the other. It lies inside one superblock. Blocks arrive in
coding order: superblocks in raster order within the tile, blocks inside a
superblock in the quadtree (Z) order of its partition, each chroma block after
the luma blocks that it covers. A CFL block must also come before any luma
block outside the 64x64 luma area that holds its co-located luma, because the
CfL luma store keeps only that area. Placing each chroma block right after the
luma that it covers, as AV1 does, meets this. Blocks that cross the tile's
right or bottom edge are predicted whole.

Beat order
~~~~~~~~~~

A block has ``nbx = w/4`` columns and ``nby = h/4`` rows of units. Its beats
leave in this order:

1. the right column, unit column ``nbx-1``, rows ``0`` to ``nby-1``;
2. the bottom row, unit row ``nby-1``, columns ``0`` to ``nbx-2``;
3. the rest, rows ``0`` to ``nby-2`` and in each row columns ``0`` to ``nbx-2``.

For an 8x8 block the unit order is (1,0), (1,1), (0,1), (0,0) as (column, row).
Within a beat, sample ``s`` (0 to 15) is at row ``s/4`` and column ``s%4`` of
the unit, in bits ``10s+9:10s``. Writebacks return in the same order and format.
Right-column beats and bottom-row beats are the *edge beats*: only they can be
neighbors of later blocks, because a block's above and left neighbors are always
in the bottom row or the right column of their own blocks.

The order makes the next block's left edge (and the above edge of the block
below) return first, which is what lets 64x64 blocks follow each other without
a gap.

Modes
~~~~~

=====  ==========  =======================================================
code   mode        notes
=====  ==========  =======================================================
0      DC          average of the above and left edges
1      V           directional, nominal angle 90
2      H           directional, nominal angle 180
3      D45         directional, 45
4      D135        directional, 135
5      D113        directional, 113
6      D157        directional, 157
7      D203        directional, 203
8      D67         directional, 67
9      SMOOTH
10     SMOOTH_V
11     SMOOTH_H
12     PAETH
13     CFL         chroma planes only, block at most 32x32
14     EXTERNAL    inter, palette or block-copy block: no prediction
15     (reserved)  bad descriptor
=====  ==========  =======================================================

A directional mode has the angle ``theta = nominal + 3*delta`` with the
descriptor's angle delta in -3 to +3. The other modes ignore the delta.

An EXTERNAL block produces no prediction beats. Its units are marked issued
like any other block, and its writebacks are expected and update the
scoreboard, the neighbor stores, the corner store and the CfL luma store as
usual. Inter, palette and intra block-copy blocks are sent this way so that
their reconstructed samples reach later intra blocks.

Descriptor
~~~~~~~~~~

=======  ==============  ====================================================
bits     field           meaning
=======  ==============  ====================================================
2:0      ``wlog``        log2(w) - 2, 0 to 4
5:3      ``hlog``        log2(h) - 2, 0 to 4
9:6      ``mode``        mode code
12:10    ``delta``       angle delta, two's complement, -3 to +3
14:13    ``line``        reference line 0 to 3
16:15    ``cfl_filter``  CfL luma filter 0 to 2
22:17    ``alpha``       CfL scale, two's complement, in units of 1/8
24:23    ``plane``       0 luma, 1 Cb, 2 Cr
34:25    ``x4``          block x / 4 in the tile, in samples of the plane
44:35    ``y4``          block y / 4
45       ``tile_start``  first block of a tile
63:46    reserved        ignored
=======  ==============  ====================================================

A descriptor is *bad*, is dropped without any beat and sets the BAD_DESC error,
when any of these holds: ``wlog`` or ``hlog`` above 4; ``|wlog - hlog| > 2``;
mode 15; a directional mode with delta -4; plane 3; CFL in luma, with
``cfl_filter`` 3, or with ``w`` or ``h`` above 32; the block not inside one
superblock (``x % SBS + w > SBS`` or the same in y); ``x`` or ``y`` at or beyond
the tile's width or height in the plane.

Neighbor availability
---------------------

For a block at ``(x0, y0)`` the reference line ``k`` is the descriptor's line,
except that ``k = 0`` for a block on a superblock's top edge (``y0 % SBS == 0``),
because only line 0 of the row above is kept across superblock rows. We call
this the effective line.

The edges have ``NA = w + h`` above samples and ``NL = h + w`` left samples::

    A[i] = rec(x0 + i,      y0 - 1 - k)   i = 0 .. NA-1
    L[j] = rec(x0 - 1 - k,  y0 + j)       j = 0 .. NL-1
    C    = rec(x0 - 1 - k,  y0 - 1 - k)

A sample is available when its unit has been coded before the current block
and lies inside the tile. Availability is decided per unit, so ``above_n``, the
number of available above samples, and ``left_n`` are multiples of 4 and form a
prefix of each edge.

Above units (row ``y0 - 4``):

* ``y0 == 0``: none.
* ``y0 % SBS == 0``: the row above is the previous superblock row, which is
  complete. Units with ``x < W`` are available (``W`` is the tile width in the
  plane).
* otherwise: a unit at ``x`` is available when ``x`` is inside the current
  superblock, ``x < W`` and the unit has been issued.

Left units (column ``x0 - 4``):

* ``x0 == 0``: none.
* ``x0 % SBS == 0``: the left superblock is complete. Units with ``y`` inside
  the current superblock row and ``y < H`` are available.
* otherwise: a unit at ``y`` is available when it is inside the current
  superblock, ``y < H`` and issued.

The corner unit ``(x0-4, y0-4)`` is available when ``x0 > 0`` and ``y0 > 0``
and: ``y0 % SBS == 0``, or ``x0 % SBS == 0``, or it has been issued.

Issued means covered by a descriptor accepted earlier in the same superblock.
Coding order guarantees that the unit directly left, ``(x0-4, y0)``, and the
unit directly above, ``(x0, y0-4)``, are issued when they lie inside the
current superblock. If either is not, a descriptor was lost: the missing units
are treated as unavailable and the MISSING_NEIGHBOR error is set.

Padding
-------

With ``base = 1 << (bd - 1)``:

* no above and no left sample: ``A[i] = base - 1``, ``L[j] = base + 1``,
  ``C = base``;
* no above sample: every ``A[i] = L[0]`` and ``C = L[0]``, and
  ``L[j] = L[left_n - 1]`` for ``j >= left_n``;
* no left sample: every ``L[j] = A[0]`` and ``C = A[0]``, and
  ``A[i] = A[above_n - 1]`` for ``i >= above_n``;
* otherwise ``A[i] = A[above_n - 1]`` for ``i >= above_n``,
  ``L[j] = L[left_n - 1]`` for ``j >= left_n``, and ``C`` is the corner sample,
  or ``A[0]`` when the corner unit is not available.

Edge preparation
----------------

The padded edges are used as they are by DC, SMOOTH, SMOOTH_V, SMOOTH_H, PAETH
and CFL. Directional modes may smooth or upsample them first. Let
``d = min(|theta - 90|, |theta - 180|)`` and let ``filter_en`` be the
configuration bit.

Upsampling applies when ``filter_en``, ``d != 0``, ``d < 40``, ``w + h <= 16``
and ``k == 0``. Each edge ``E`` (``A`` or ``L``, with ``E[-1] = C``) becomes
``U``, defined for indices ``-2`` to ``2N-2``::

    U[2j]   = E[j]                                               j = -1 .. N-1
    U[2j+1] = clip((-E[j-1] + 9*E[j] + 9*E[j+1] - E[j+2] + 8) >> 4)   j = -1 .. N-2

where indices of ``E`` outside ``[-1, N-1]`` are clamped into it.

Smoothing applies when ``filter_en``, ``d != 0``, ``k == 0`` and the block is not
upsampled. The strength ``s`` is:

==================  ===================================
``w + h``           strength
==================  ===================================
16 or less          1 if ``d >= 40``, else 0
17 to 32            2 if ``d >= 32``, 1 if ``d >= 8``, else 0
above 32            3 if ``d >= 16``, else 2
==================  ===================================

The kernels, in 1/16, are ``s = 1``: (0, 4, 8, 4, 0), ``s = 2``: (0, 5, 6, 5, 0)
and ``s = 3``: (2, 4, 4, 4, 2). The filter runs over the continuous sequence
``S = L[NL-1] .. L[0], C, A[0] .. A[NA-1]`` and replaces every element, with
indices beyond either end clamped to the end::

    S'[i] = (k0*S[i-2] + k1*S[i-1] + k2*S[i] + k1*S[i+1] + k0*S[i+2] + 8) >> 4

DC value
~~~~~~~~

From the padded, unfiltered edges::

    DC = floor((sum(A[0..w-1]) + sum(L[0..h-1]) + (w+h)/2) / (w+h))

``w + h`` is a power of two, three times one, or five times one, so the RTL
divides with an exact reciprocal multiply.

Prediction arithmetic
---------------------

Every mode goes through the same datapath in each lane. For a sample at row
``r`` and column ``c`` of the block::

    P   = (p0*(32 - fp) + p1*fp + 16) >> 5        primary interpolation, 1/32
    Q   = (q0*(32 - fq) + q1*fq + 16) >> 5        opposite-side interpolation
    B   = (P*(64 - wb) + Q*wb + 32) >> 6          blend, 1/64
    O   = (v*u + 32) >> 6                         offset, signed
    out = clip(B + O)

The operands depend on the mode. The tables are::

    WB = (32, 24, 16, 12, 8, 4, 2, 0)      blend weight by distance, min(d, 7)
    WO = (32, 16, 8, 4, 2, 1, 0, 0)        offset weight by distance, min(d, 7)

and the angle derivative ``DR[a]`` (1/64 sample per row):

===  ====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
a    3     6    9    14   17   20   23   26   29   32   36   39   42
DR   1023  547  372  273  215  178  151  132  116  102  90   80   71
===  ====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
a    45   48   51   54   58   61   64   67   70   73   76   81   84   87
DR   64   57   51   45   40   35   31   27   23   19   15   11   7    3
===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

Directional modes
~~~~~~~~~~~~~~~~~

The edges are the prepared ones. ``E[i]`` outside ``[-1, N-1]`` (``[-2, 2N-2]``
when upsampled) is clamped into that range, with ``E[-1] = C`` for both edges.
``interp(E, X)`` for a position ``X`` in 1/64 sample is
``(E[i]*(32-f) + E[i+1]*f + 16) >> 5`` with ``i = X >> 6`` and
``f = (X >> 1) & 31``; when upsampled, ``i = X >> 5`` and ``f = X & 31`` on
``U``.

Zone 1, ``theta < 90``. The primary edge is above, with ``dx = DR[theta]``; the
opposite-side projection lands on the left edge, with ``dyo = DR[90 - theta]``::

    P  = interp(A, (c << 6) + (r + 1 + k) * dx)
    Q  = interp(L, (r << 6) + (c + 1 + k) * dyo)
    wb = WB[min(c, 7)] >> sb(dyo),   u = 0

Zone 3, ``theta > 180``. The primary edge is left, ``dy = DR[270 - theta]``; the
opposite projection is above, ``dxo = DR[theta - 180]``::

    P  = interp(L, (r << 6) + (c + 1 + k) * dy)
    Q  = interp(A, (c << 6) + (r + 1 + k) * dxo)
    wb = WB[min(r, 7)] >> sb(dxo),   u = 0

``sb(D)`` is 0 for ``D < 100``, 1 for ``D < 200``, 2 for ``D < 400`` and 3
otherwise: the steeper the opposite projection, the farther it lands and the
less it weighs.

Zone 2, ``90 < theta < 180``. There is no opposite side (it would be the
unreconstructed area), so ``wb = 0``. With ``dx = DR[180 - theta]`` and
``dy = DR[theta - 90]``::

    X = (c << 6) - (r + 1 + k) * dx
    if (X >> 6) >= -1   (X >> 5 >= -2 when upsampled):
        P = interp(A, X),  v = L[r] - C,  u = WO[min(c, 7)]
    else:
        P = interp(L, (r << 6) - (c + 1 + k) * dy),  v = A[c] - C,  u = WO[min(r, 7)]

V (``theta = 90``): ``P = A[c]``, ``wb = 0``, ``v = L[r] - C``,
``u = WO[min(c, 7)]``. H (``theta = 180``): ``P = L[r]``, ``wb = 0``, ``v = A[c] - C``,
``u = WO[min(r, 7)]``. In these offsets ``A[c]``, ``L[r]`` and ``C`` are the
prepared edge values at those positions (``U[2c]``, ``U[2r]`` and ``U[-2]``
when upsampled, which equal the unfiltered samples).

Non-directional modes
~~~~~~~~~~~~~~~~~~~~~

=========  ==========================================================
mode       operands
=========  ==========================================================
DC         ``p0 = p1 = DC``, ``wb = 0``, ``u = 0``
SMOOTH     ``p0 = A[c]``, ``p1 = L[h-1]``, ``fp = fs(r, h)``; ``q0 = L[r]``,
           ``q1 = A[w-1]``, ``fq = fs(c, w)``; ``wb = 32``, ``u = 0``
SMOOTH_V   as SMOOTH with ``wb = 0``
SMOOTH_H   as SMOOTH with ``wb = 64``
PAETH      ``p0 = p1 = paeth(A[c], L[r], C)``, ``wb = 0``, ``u = 0``
CFL        ``p0 = p1 = DC``, ``wb = 0``, ``v = ac(r, c)``, ``u = alpha``
=========  ==========================================================

``fs(i, n) = ((2i + 1) * 16) >> log2(n)``, a linear ramp below 32.
``paeth(a, l, c)``: with ``pl = |a - c|`` and ``pa = |l - c|`` and
``pc = |a + l - 2c|``, the result is ``l`` if ``pl <= pa`` and ``pl <= pc``,
else ``a`` if ``pa <= pc``, else ``c``.

CfL
~~~

The CfL unit reads the co-located luma of a chroma block, ``2w`` x ``2h`` luma
samples at ``(2*x0, 2*y0)``, from the CfL luma store. For each chroma sample it
forms ``q``, eight times a luma average, with one of three filters (``Y`` is
the luma, ``a = Y[2y][2x]``, ``b = Y[2y][2x+1]``, ``c = Y[2y+1][2x]``,
``d = Y[2y+1][2x+1]``, ``a' = Y[2y][2x-1]``, ``c' = Y[2y+1][2x-1]``, with
column ``2x-1`` replaced by ``2x`` at the block's left edge)::

    filter 0 (2x2 box):      q = 2*(a + b + c + d)
    filter 1 (left pair):    q = 4*(a + c)
    filter 2 (six taps):     q = a' + 2a + b + c' + 2c + d

``avg = (sum(q) + n/2) >> log2(n)`` over the ``n = w*h`` chroma samples, and
``ac = q - avg``, signed, up to 15 bits. The prediction is
``clip(DC + ((alpha*ac + 32) >> 6))``. A CFL block whose co-located luma
includes a unit that no luma block of the tile has written is not allowed.

Units and pipeline
------------------

=========================  ==============================================
unit (module)              job
=========================  ==============================================
block sequencer            descriptor port, checks, availability,
(``ipred_sequencer``)      scoreboard, superblock and tile tracking,
                           configuration in effect, issue
writeback intake           writeback port, outstanding blocks, beat
(``ipred_wb_intake``)      positions, store writes, forwarding, line-0
                           staging, stray detection
neighbor store controller  SRAM wrappers, write-over-read arbitration,
(``ipred_store_ctrl``)     corner store, line-0 corner snapshot
reference assembly         gathers the edges into the assembled-edge
(``ipred_ref_assembly``)   register, pads, computes DC, filters or
                           upsamples into the register file
reference register file    prepared edges of the block in the lanes
(``ipred_ref_regfile``)
window select              per beat, the eight segments and the
(``ipred_window_select``)  per-row and per-column operands
prediction lane            interpolation, blend, offset, clip
(``ipred_lane``)
CfL unit (``ipred_cfl``)   luma filter, block average, ``ac`` stream
output stage               beats, output queue, prediction port
(``ipred_output``)
AHB-Lite slave             registers, shadow configuration, commit and
(``ipred_ahb``)            status crossings
wrappers                   ``ipred_sram_256x160``, ``ipred_sram_64x160``,
                           ``ipred_clock_gate``, ``ipred_sync``,
                           ``ipred_reset_sync``, ``ipred_cdc_handshake``
=========================  ==============================================

The dependent-block loop
~~~~~~~~~~~~~~~~~~~~~~~~

The loop runs from the clock edge that accepts the last writeback beat a block
needs (edge 0) to the edge at which that block's first prediction beat is
presented. At every edge below, the named register is loaded:

======  ===================================================================
edge    step
======  ===================================================================
0       writeback port register takes the beat
1       assembled-edge register takes its forwarded edge samples (line
        selected); the SRAM input registers, the corner store and the
        scoreboard update in parallel
2       padded-edge register and the DC chunk sums
3       prepared-edge register: filtered or upsampled edges, the block's
        parameters and, for DC and CFL blocks, the DC value
4       prepared edges into the register file
5       window segments and per-row and per-column operands
6       lane operand registers: each lane's taps, differences and weights for
        the sample of the cycle
7       lane interpolation (``P``, ``Q``)
8       lane blend terms and offset product
9       lane blend, offset, clip: first sample of each lane
9+S-1   last sample of each lane
9+S     output register: ``pred_valid`` rises
======  ===================================================================

The loop is ``9 + S`` cycles: 11 at 8 lanes, 13 at 4 and 10 at 16, within the
13-cycle bound of the requirements. Two stages were added after the first
placements (runs record, place1 and place4). The lane operand stage carries the
window's operands across the slice array, since the window registers sit in the
register-file band and the lanes in their slice columns along the south edge.
The prepared-edge register ends the edge filter, whose outputs then reach the
register file by wire alone, and the filter's select signals are copied for
each group of entries to keep their fanout small. At 4 lanes no cycle would be
spare, so ``LANES`` is 8, which keeps two. Shift, interpolation and blend still
have one cycle each, so each must fit 941 ps less uncertainty and derate.
Release 3.0 keeps this table at 833 ps, with no stage added.
DC, SMOOTH, PAETH and CFL may take extra cycles; the
bound is stated for directional modes.

Block sequencer
~~~~~~~~~~~~~~~

The sequencer takes descriptors from a four-entry queue behind the descriptor
port register. A block is issued when:

* reference assembly can take it (its assembled-edge register is free), or it
  is EXTERNAL;
* the writeback intake has room in its outstanding-block queue (16 blocks);
* on a superblock's top edge below the tile's first row, the line-0 words that
  its above edge needs have been written (see the line-0 store);
* for the first block of its plane in a superblock, that plane's corner
  snapshot has been taken;
* for a CFL block, none of its co-located luma units is pending and the CfL
  unit can take a command;
* for a tile-start descriptor, every earlier block has left the prediction
  pipeline and all its writebacks have returned.

The block does not wait for its neighbor units to return. The sequencer passes
reference assembly a pending mask with one bit per needed unit, and assembly
takes those units from the forwarded writebacks instead of the stores.

A bad descriptor is dropped when it reaches the head of the queue, which can be
while an earlier EXTERNAL block is still in a later stage. The drop of a bad
EXTERNAL descriptor is then reported to the writeback intake only once no
EXTERNAL block is left between the queue and the intake, and an EXTERNAL
descriptor at the head of the queue waits until that report is made. BAD_DESC
is set at the drop as usual. For example, with an EXTERNAL block in the issue
stage, a bad EXTERNAL descriptor and a second EXTERNAL block behind it, the
second block enters the query stage only after the first has gone to the
intake.

The scoreboard keeps, for the current superblock, an *issued* bit and a
*pending* bit for each unit of each plane (32x32 luma, 16x16 per chroma plane),
and a pending bit for each unit of the left superblock's right column. Both bits
are set for every unit of a block when it is issued. A pending bit is cleared
when that unit's writeback is accepted; the clear for a beat accepted at edge 0
takes effect at edge 1, and the mask given to an issue at edge 1 already
excludes it. Writebacks are tagged with their superblock, so a late beat of an
earlier superblock never clears a bit of the current one. At a new superblock
the issued bits clear, the right column's pending bits move to the left-column
bits (or clear, at the start of a superblock row), and a corner snapshot is
requested.

A tile-start descriptor, and the first descriptor after ``rst_n``, applies the
pending configuration (if a commit has arrived) before the descriptor is
checked, and clears the superblock, scoreboard and line-0 state.

Writeback intake
~~~~~~~~~~~~~~~~

The intake keeps the issued blocks in a queue (plane, position, size,
superblock tag, EXTERNAL flag) and a beat counter for the oldest, from which it
computes each returned beat's unit position. It counts outstanding beats: plus
one for each prediction beat that leaves the prediction port, plus all of a
block's beats when an EXTERNAL block is issued, minus one for each beat
accepted. An EXTERNAL block's beats may return as soon as its descriptor is
taken, before it is issued. The sequencer therefore tells the intake how many
EXTERNAL descriptors it holds (taken, and neither issued nor reported as
dropped) and reports them leaving in the order they were taken.
A beat that arrives with no outstanding beat waits while such a descriptor,
taken before the beat arrived, is still held; it is counted against that block
once the block is issued. Otherwise it is discarded and sets the STRAY_WB
error, and it writes nothing. A waiting beat keeps the number of held EXTERNAL
descriptors taken before it, and the intake lowers it by one for each EXTERNAL
descriptor that leaves, issued or dropped. Because they leave in order, each
one that leaves while the number is nonzero is one of the beat's own.

For each accepted beat, in the cycle after the port register takes it, the
intake:

* clears the unit's pending bit;
* writes a bottom-row beat into the above store and a right-column beat into
  the left store, at the addresses below;
* writes every luma beat into the CfL luma store;
* writes the four diagonal samples of every edge beat into the corner store;
* forwards edge beats (plane, unit position, samples) to reference assembly;
* passes a beat on a superblock's bottom line to the line-0 staging logic.

Neighbor stores
~~~~~~~~~~~~~~~

All eight macros are the kit's single-port SRAMs, with a registered read one
cycle after the access. Their Liberty is typical-only, so their timing carries a
10% derate and every figure that rests on it is an estimate. Each wrapper
registers the address, write enable and data (the SRAM input registers), so a
read returns its word two cycles after the request is granted. Writes take
priority over reads on each macro, and a read granted after a write sees the
new data.

=====================  ==================================  ===========================
store                  macros and word                     address
=====================  ==================================  ===========================
line 0, luma           fakeram_256x128 + fakeram7_256x32;  ``x / 16``
                       16 luma samples of one row
line 0, chroma         the same pair; 16 chroma samples    ``2*(x/16) + (plane == 2)``
above, lines 0 to 3    fakeram7_64x256, 160 of 256 bits;   luma ``(x % 128)/4``,
                       one bottom-row beat                 Cb ``32 + (x % 64)/4``,
                                                           Cr ``48 + (x % 64)/4``
left, columns 0 to 3   fakeram7_64x256; one right-column   luma ``(y % 128)/4``,
                       beat                                Cb ``32 + (y % 64)/4``,
                                                           Cr ``48 + (y % 64)/4``
CfL luma               fakeram_256x128 + fakeram7_256x32;  ``((y/4) % 16)*16 + (x/4) % 16``
                       one luma beat
=====================  ==================================  ===========================

The 160-bit words split with bits 127:0 in the 128-bit macro and 159:128 in the
32-bit one. A beat word keeps the beat format. A line-0 word holds sample ``x``
at bits ``10*(x%16)+9 : 10*(x%16)``.

Inside a superblock, the latest bottom-row beat at a column position is the
one of the block directly above, because blocks that share a column are coded
top to bottom; the same holds for the left store along rows. So a block reads
its line-``k`` above samples as row ``3-k`` of the above-store words and its left
samples as column ``3-k`` of the left-store words. At a superblock's top edge the
above edge comes from the line-0 store instead.

Line-0 store and staging
~~~~~~~~~~~~~~~~~~~~~~~~

The line-0 store holds row ``SBS*R + SBS - 1`` of each plane, the bottom line of
superblock row ``R``, for the top edge of row ``R+1``. It is written one word at a
time from row 3 of the bottom-row beats on a superblock's bottom line, which
return in increasing ``x`` except for each block's bottom-right beat: that one
leaves first, as the end of the right column. Each plane therefore has one
4-sample holding register and one 16-sample staging word:

* a block's bottom-right beat on the bottom line goes into the holding
  register;
* other bottom-line beats go into the staging word at ``x % 16``;
* the held beat is merged into the staging word right after the block's last
  other bottom-row beat is staged, or at once for a block one unit wide.

In this merged order the beats arrive in increasing ``x`` along the whole
superblock row. The staging word is written when the beat at ``x % 16 == 12`` is
merged, or when the merged beat covers the tile's last column
(``x + 4 >= W``). Beats at or beyond ``W`` are not stored.

The intake counts, per plane, the superblock rows whose line 0 is complete
(``l0_rows``) and the columns written in the row in progress (``l0_x``). A block
on the top edge of row ``R > 0`` whose above edge spans ``[x0, x0 + NA)`` may be
issued when ``l0_rows >= R``, or ``l0_rows == R - 1`` and
``l0_x >= min(x0 + NA, W)``. The line-0 words are read only after that, so there
is no forwarding on this path.

Corner store and snapshot
~~~~~~~~~~~~~~~~~~~~~~~~~

A block's above-left unit ``(x0-4, y0-4)`` is overwritten in both line stores by
the time the block runs, so two small stores keep its corner.

The corner store has one entry per absolute unit diagonal ``(x - y)/4``, modulo
64 for luma and 32 for each chroma plane. An entry holds the four diagonal
samples of the latest edge beat on it: sample ``(3-k, 3-k)`` is the corner for
reference line ``k``, so an entry is 40 bits. Coding order is monotonic along a
diagonal within a superblock row, and no two units within reach of one
superblock share an entry, so the entry found is the one the block needs. It is
written only from writebacks; nothing preloads it.

A block on a superblock's top edge uses line 0 (``k = 0``), and its corner is
line-0 sample ``x0 - 1`` of the row above. Superblock-row bottom writes can
overwrite it first (the first block of superblock ``n+1`` needs sample
``SBS*(n+1) - 1``, which superblock ``n``'s bottom-right beat replaces). So at
each superblock start, before the superblock's first block is issued, the store
controller reads line-0 sample ``X + 4i - 1`` for ``i = 1 .. 32`` (luma) and
``i = 1 .. 16`` (each chroma plane) from the line-0 store, and takes entry 0
from the previous snapshot's last entry. Top-edge blocks read their corner from
this snapshot at index ``(x0 % SBS)/4``; all other blocks read the corner store.
Each plane's snapshot is taken on its own, before that plane's first block in
the superblock is issued, and waits, like a top-edge block, for the line-0
words of its range in that plane. A block waits only for its own plane's
snapshot, so a stream without chroma never waits on chroma line-0 words. The
snapshot is skipped in the tile's first superblock row.

Reference assembly
~~~~~~~~~~~~~~~~~~

Assembly takes one issued block at a time. For each needed unit of the above
edge (up to 32, or up to 9 line-0 words at a top edge), the left edge (up to 32)
and the corner, it either reads the store, when the unit is not pending, or
waits for the forwarded writeback of that unit. Only available units are
gathered. When every unit is in, the block moves to the padded-edge register, and
from there, through the filter or upsampler, into the register file in the cycle
after the current block's last beat has been read by the window select.

Window select
~~~~~~~~~~~~~

For beat rows and columns the window select sends the lanes eight segments of 8
consecutive prepared samples: for each beat row an above segment, for each beat
column a left segment. A row's above segment starts at the integer position of
the row's first column, and within a row every column has the same fraction and
the integer part steps by one (by two when upsampled), so one segment of 8
holds both taps for all four columns, upsampled or not. The same holds for left
segments along a column. Samples past the end of an edge are replicated from
the last sample, and positions below the corner from the corner, as in
``interp``. Every angle therefore fits the window, for the primary and the
opposite-side projection alike. Each lane receives only the segments of its own
samples, with the per-row and per-column fractions, blend and offset weights,
and the broadcast values ``C``, ``DC``, ``A[w-1]`` and ``L[h-1]``.

Output stage
~~~~~~~~~~~~

The lanes' samples are gathered into a beat register and pushed into a queue
(four beats at 4 and 8 lanes, seven at 16) whose head is the ``pred_data`` register. A beat is issued into
the lanes only when the queue has room for it and every beat in flight.

Configuration and the AHB-Lite slave
------------------------------------

Software writes the shadow registers and then COMMIT. The committed values
cross to the core by a four-phase request and acknowledge handshake with held
data. The held data has no reset and changes only while the request and the
synchronized acknowledge are both low. The core keeps the last commit as
*pending* and applies it when it accepts the next tile-start descriptor, before
that descriptor is checked, so a commit made during a tile never changes the
tile's remaining blocks.

Status (idle, pending commit, reload wait, error events, block count and the
configuration in effect) crosses back the same way, continuously.

After ``rst_n`` the core asks for a reload through the status crossing and keeps
``desc_ready`` low. The AHB side answers by sending the last committed values,
and the core applies that transfer at once. After ``hresetn`` the AHB side
resets its registers to their defaults and sends them as a commit, which the
core applies at its next tile start.

Resets
------

Every flop has a synchronous reset or none. ``rst_n`` passes through a
two-stage reset synchronizer (bypassed when ``scan_mode`` is 1, so that resets
come from the pin in test). ``hresetn`` is released on an ``hclk`` edge as
AHB-Lite requires and drives the AHB flops directly, so a transfer in the first
cycle after release is served.

=============  ===========================================================
reset          effect
=============  ===========================================================
``rst_n``      clears the core: queues, pipeline, scoreboard, superblock
               and line-0 state, output queue, outstanding count. SRAM
               contents stay but are not read before being written again.
               ``desc_ready`` and ``wb_ready`` are low at every ``clk`` edge
               at which ``rst_n`` is low, because the pin closes them
               itself, when ``rst_n`` falls within 250 ps after a ``clk``
               edge; otherwise from the edge after. ``pred_valid`` is low
               from the fourth edge at which ``rst_n`` is low (the second in
               test mode) until release. ``desc_ready`` stays
               low until the reload arrives. The next descriptor is taken as a
               tile start. The reconstruction block must be reset with it and
               offers no pre-reset beat after release.
``hresetn``    clears the AHB registers and its side of both crossings;
               ``hreadyout`` stays high and no transfer has any effect. After
               release the defaults are sent as a commit.
=============  ===========================================================

A handshake cut by one side's reset recovers by itself, at any clock ratio.
After a reset of its own side, the source (the AHB side for the configuration,
the core for the status) holds its request low and runs a restart handshake
through two more synchronizers. The destination answers the restart only at an
edge at which it sees the request low, and the source starts its next transfer
once that answer has fallen again. By then any acknowledge of a request cut by
the reset has fallen too, so it is never taken for the next request. The first
transfer leaves 7.5 to 10.5 ns after the source's reset ends (``clk`` at
941 ps, ``hclk`` at 2 ns).

The destination's acknowledge follows the synchronized request through the
destination's own reset, so the source never sees it fall early. After that
reset the destination takes no word until it has seen the request low. A word
whose request reaches it during the reset is therefore acknowledged but not
taken, and no word is taken twice.

Each reset must be held for at least 3 ``hclk`` cycles and 6 ``clk`` cycles
(6 ns), with both clocks running.

Clocks, clock gating and scan
-----------------------------

``clk`` (941 ps, or 833 ps in release 3.0) clocks the core; ``hclk`` (2.0 ns, asynchronous) clocks the AHB
slave and its side of the crossings. Clock gates (ICGx1 with SE on
``scan_en``), behind the ``ipred_clock_gate`` wrapper, sit on every register
bank that holds its value: each lane's pipeline, the register files, reference
assembly, the CfL unit, the SRAM input registers and the AHB registers.

Every flop becomes an SDFH scan flop in the layout (QN output, so chains
invert). Sixteen chains, balanced within one flop, are stitched by location
after global placement. A chain that passes between ``clk`` and ``hclk`` flops
gets a DLLx1 lockup latch, and no chain ends on a synchronizer's first stage. In
``shift`` mode, ``scan_mode`` and ``scan_en`` are 1 and both clock ports carry
the same 200 MHz tester clock; in ``func`` both are 0.

Clock trees
~~~~~~~~~~~

Both trees are built in the layout from LVT buffers of x8 to x16, with the
clock wires estimated on M5 and a skew bound of 30 ps, because the port budgets
count from the mean arrival and sign-off holds the port registers within 30 ps
of it. Each clock port drives one small buffer at its pin, so the long wire to
the root is driven by a clock buffer and not by the port's weak driver. The
SRAM clock pins are kept off the tree while it is built and then hang on the
register tree: each gets a copy of the nearest register leaf's parent buffer
and a copy of the leaf buffer beside its pin, so an SRAM is clocked with the
registers around it. Where the two copies stand more than 60 um apart, x16
repeaters split the wire between them, and the first copy is taken one tree
level higher for each repeater, so that the SRAM keeps the number of buffers of
the ungated registers. Most registers also sit behind a clock gate and its
buffer, so the SRAMs are clocked ahead of them: at SS the earliest SRAM clock pin
is 44.8 ps ahead of the registers' mean late arrival (release 1.0 layout, traced
by scripts/clock_skew.tcl). In shift mode one tester clock drives
both ports, so the ``hclk`` root is delayed until both trees have the same mean
arrival and the crossings keep their hold margin. Clock-path slew is limited to
75 ps at every corner, which keeps the clock pins under 60 ps at typical. The
tree builder sizes its buffers for the library's far looser limit, so after the
tree every clock buffer whose loads see more than 62 ps at the slow corner
(placement estimate) is sized up, to x24 at most. The 13 ps left below the
limit cover the routed wires.

Sizes
-----

The plan estimated about 50,000 cells with 8,000 to 11,000 flops. The first
synthesis of the full design (runs record, synth1) gave 131,000 cells and 25,700
flops at 8 lanes, and 124,000 at 4. The estimate missed the storage that the
plan itself fixes: the corner store (5,120 bits), the scoreboard (3,136 bits),
three edge registers of 2,600 bits each (assembled, padded and register file),
and the window select's eight 130-entry segment shifters (about 24,000 cells).
The planned size was therefore corrected to about 127,000 cells. The timing
work after the first placements added a fourth 2,600-bit edge register (the
prepared edges), copies of the filter's select signals, the window's stepped
bases and 100 ps of setup margin in synthesis, so the frozen RTL synthesizes to
140,616 cells with 30,599 flops and 29,865 um2, of which 8,379 um2 are SRAM
(runs record, final1). That is the planned size from here on.

The outline follows from 52% utilization at the start of placement, counting
cells, taps and SRAMs, at an aspect of 1.8:1 with the south edge long. For the
frozen netlist this gives a core of 336.26 x 186.84 um (62,826 um2) inside a die
of 340.58 x 191.16 um (65,105 um2). The south edge carries 390 pins over about 320 um, a
pitch of about 0.8 um on M5. The macros take 142 um of the north edge, which
leaves four channels of about 45 um for the store logic.

Releases 2.0 and 3.0 keep this rule. Release 4.0 departs from it by design,
since its die is 2.0's cut in height, and starts placement at about 59% with a
core aspect of 2.05 (section Release 4.0, the compact part).

The worst vertical cut is the one through the middle of the register-file
band, where the window bus runs east and west to the lanes. Lane ``L`` at 8
lanes takes the above segment of beat row ``L/2`` and the left segments of two
beat columns, so about 640 bits of segments and some 100 bits of operands cross
the middle. The horizontal layers give 178.7/0.144 = 1,241 tracks on M2,
178.7/0.192 = 930 on M4 and 178.7/0.256 = 698 on M6 across that cut, 2,869 in all,
of which the 84 um under the tallest SRAM lose M2 and M4. Taking half of the rest
as free for through wires leaves about 1,100 tracks against 750 wires, so the
bus fits at about 70% of the free tracks. The full broadcast of the register file
that the plan first had (2,600 bits to every lane) would not.

The global routes later showed that the bus is not the load on these cuts. It
takes at most 5.6% of the worst cut under the SRAMs, in 2.0, 3.0 and 4.0 alike
(section Release 4.0, the compact part, Worst vertical cut).

Floorplan
---------

Data enters and leaves on the south edge and the stores are read in the north,
so the floorplan runs north to south: macros and reference assembly, then the
register-file band with the window select, then the lane slices. The
descriptor pins and the sequencer sit at the south-west corner. Lane 0 is at the
west. Each lane's pipeline registers stand in a column ordered by bit, above
that lane's samples on the south edge, and its port registers sit beside its
pins. The macros stand along the north edge in their native orientations with
their pin edges facing the channels that hold reference assembly and store
control; the CfL pair sits at the east end. AHB and configuration sit at the
north, west half; scan at the north, east half; ``hclk``, ``clk`` and ``rst_n``
at the north centre, in the channel between two macros, so that each clock
port's first buffer stands at its pin.

Signals route on M1 to M7. Power uses M1 and M2 rails, M5 and M6 straps (also
across the macros), M7 straps of 0.544 um every 21.6 um, and M8 and M9 straps
of 1.6 um, with the supply pins on M9. Each layer connects only to the next
one. Stacked vias from M5 straight to M8 left M6 and M7 landing pads as tall as
the M8 strap, wider than the 640 nm that M6 allows and without the M7
enclosure that V7 needs.

Revisions and spare cells
-------------------------

Release 1.0 was signed off with no spare cells and no revision register. Release
1.1 adds both by an ECO on 1.0's routed database, so that later fixes can be
made in the metal layers alone and software can tell such a respin from the
base. Every cell of 1.0 keeps its place, and only fill and decap cells give way
to the new ones.

REVISION (register map in the interface document) is built as a change of the
read data and not as a new register. ``hrdata`` loads the read value in the
address phase and 0 otherwise, and 1.0 reads 0 at word 10, so each of
``hrdata[15:0]`` gets ``D | (hit & revision[i])`` ahead of its D pin, with
``hit`` the address-phase read of word 10 out of ``hresetn``. Each bit has its
own tie pair (``u_ahb.u_revision.u_base<k>_hi/_lo`` and ``u_metal<k>_hi/_lo``),
placed so that the two cells abut, and only one of them is wired. A metal
change flips a bit by moving that one wire to the other cell of the pair.

The spare cells stand in clusters of 14 cells, 5.8 um of row and 1.56 um2 each:

===========================  =============================================================
cells                        why
===========================  =============================================================
NAND2x1, NOR2x1, 2 INVx1     any small function, and inversions of existing nets
AOI21x1, OAI21x1             the common and-or fixes of an enable or a select in one cell
AO22x1                       a 2:1 multiplexer with a spare inverter on the select, since
                             the library has no multiplexer cell
BUFx2, BUFx4                 a buffered new load or a fix of a long or heavy net
SDFHx1                       a missed register stage; the same scan flop as the design's
ICGx1                        a gated register added with the flop, or a gate split in two
TIEHIx1, TIELOx1             new constants, such as another revision bit
TIELOx1 (``spare_NN_tie``)   holds every input of the cluster low
===========================  =============================================================

Cells are RVT, of sizes x1 to x4, the flavour of the design's registers and clock
gates, so a fix keeps the timing that those cells have in 1.0. Every input of a
cluster, the flop's and the clock gate's clock pins included, hangs on the
cluster's own tie-low cell through the net ``spare_NN_zero``, and every output
is open. The spare flops have no clock and stay outside the scan chains and the
clock trees. An ECO that uses a spare flop must take its clock from a nearby
leaf net of the right tree, and the spare then joins no chain, so the chains'
lengths and the scan tests stay as they are.

The clusters stand on a square grid of 40 um pitch over the core, so that every
point of the standard-cell area is within about 30 um of one (28.0 um in the
1.1 layout). A grid point on a macro moves to the nearest free point. One more
cluster stands at the cell centroid of each control unit (``u_ahb``,
``u_intake``, ``u_sequencer`` and ``u_stores``), where fixes are likeliest. That
gives 49 clusters and 686 cells, 0.37% of the block's standard cells and 0.27%
of their area (76.4 um2, run rel11). Names
are ``spare_NN_<kind>`` with ``NN`` from 00. The own checks count them as
planned: scan and gated-flop counts leave the spare flops out and say how many,
the clock-tree check reports their tied clock pins, and utilization reports the
spares' share.

A metal-only ECO on 1.1 connects a spare by cutting its input from
``spare_NN_zero`` and wiring it to the signals it needs, and its output to the
loads. Sign-off then runs with ``base_layers`` kept in ``[frozen]``, which holds
every cell and fill cell in place.

Power in release 2.0
--------------------

Release 1.1 drew 52.7 mW at typical on sign-off's workload (64x64 luma) and
50.3 mW on the mixed stream of luma, chroma and CfL blocks (``test=mixed``), and
the eight SRAMs took 36.3 mW of it. Their Liberty charges the same energy at
every clock edge, 2.86 mW a macro, and most of those edges did no work: on the
workload the line-0 stores were idle in 99% of cycles, the above and left
stores in 96% and the CfL store in 51%. Release 2.0 gates each SRAM's clock and
draws 32.1 mW on the workload and 29.0 mW on the mixed stream (run rel20).

Each SRAM clock pin has its own ``ipred_clock_gate`` (ICGx1) with SE on
``scan_en``, enabled by its wrapper's ``chip_enable`` register, which is the
``ce_in`` that the macro samples. The gated clock rises only at the edges at
which the macro reads or writes, and at every edge in shift. No register stage
is added, so a read still returns two cycles after its grant, and the
dependent-block loop, which takes forwarded writebacks and not the SRAMs, keeps
its ``9 + S`` cycles. Between accesses the macro's outputs hold their last word,
and the store controller reads them only in the returning cycle. Eight more
gates stop registers that change only at a block's start or a line-0 write:
``above_missing`` and ``left_missing`` of the reference assembly, the
``waiting`` mask of each edge reader, and the line-0 progress of each plane.

In the layout each gate stands at its SRAM's clock pin, ahead of a twin of the
nearest register leaf buffer, which stops with it. The gate is held off the
clock net while the tree is built and hung back on the register tree through a
twin of a trunk buffer that climbs one tree level for each repeater of its wire
and one more for the gate. The clock tree's leaves drive up to 24 registers.

===============================  ===========  ===========  ==============
power at typical, mW             1.1          2.0          change
===============================  ===========  ===========  ==============
workload (``test=workload``)     52.7         32.1         -20.6
mixed stream (``test=mixed``)    50.3         29.0         -21.2
===============================  ===========  ===========  ==============

The run record "Power study of release 2.0" splits both figures. The SRAM
allowance of 12.4 mW and the macros' leakage of 1.0 mW stay in every figure, so
the eight macros are still about half of the total. The study's plan to size
the ungated trunk buffers down to the slew target was dropped, since it spread
the registers' clock arrivals twice as wide for at most 0.2 mW.

Release 3.0 at 1.2 GHz
----------------------

Release 3.0 is a second part beside release 2.0. It has 2.0's function,
outline (340.578 x 191.160 um), pins, pin order, SRAM places, slice regions and
SRAM clock gating, and it closes with ``clk`` at 833 ps (1.2 GHz) at SS, 0.63 V
and 100 C, with the same 5% OCV derate. Every other requirement is as in 2.0:
30 ps setup and 8 ps hold uncertainty, port budgets of 330 ps on the south edge
and 1,000 ps on AHB, ``hclk`` at 2.0 ns, shift at 5.0 ns, hold at FF, at most
35% SLVT cells, the routing and supply layers, the IR-drop limit, 4,096 lane
cycles per 64x64 block and the 13-cycle loop bound. Release 3.0 is signed off
at level ``ipred_1200``, and its top module is still ``ipred``. REVISION reads
0x00000300 (base-layer revision 3, metal revision 0). Release 2.0 stays a
941 ps part at level ``ipred`` and is rebuilt from its kept copies in
``releases/2.0``.

The figure we started from, 3,022 failing endpoints at -94 ps, was 2.0's
layout timed at 833 ps, although that layout was synthesized and repaired for
941 ps. Run rel30_trial synthesized 2.0's RTL for 833 ps instead and took it to
global route in the fixed floorplan. It left 163 failing endpoints, the worst
at -24.5 ps, and the worst of them fell into three groups: port paths into
clock-gate enables, window-to-lane paths, and the scan enables. Apart from
REVISION and the period, release 3.0 changes only what these three groups
need.

Timing budget
~~~~~~~~~~~~~

A register-to-register path has the period less the 30 ps setup uncertainty
before the capture register's setup time and the derate. A south input may
arrive 330 ps after the registers' mean clock arrival, which leaves
833 - 330 - 30 = 473 ps for its path inside the block.

=============================================  =====  =====
budget at SS (ps)                              2.0    3.0
=============================================  =====  =====
``clk`` period                                 941    833
register to register, before setup and derate  911    803
south input, inside the block                  581    473
=============================================  =====  =====

Sign-off holds each port register within 5% of the period of the mean clock
arrival, which is 41.65 ps at 833 ps.

Pipeline
~~~~~~~~

The dependent-block loop (section Units and pipeline) is unchanged. No register
stage was added, so the loop stays 9 + S = 11 cycles at 8 lanes, two within the
bound. The trial's worst groups had causes that a stage would not remove, and
its padding-to-filter paths (loop edges 2 to 3, -14.2 ps) were left to repair.
Run rel30 then reached global route without a stage and with no failing setup
endpoint in the flow's timer (section Size and power below).

The window select issues a beat only when the output queue has room for it and
for every beat in flight, so its credits are the queue's entries. A credit
returns 8 cycles after its beat is issued, and at 8 lanes a beat is issued every
S = 2 cycles, since each lane computes two samples of it. Four credits are
enough to issue without a gap, because ceil(8/2) = 4, so the credits and the
output queue stay at 4 and a 64x64 block still takes 4,096 lane cycles. A stage after
the issue point would make the round trip 9 cycles and need 5 of each, and
with 4 the block would take 4,608 lane cycles (Design review, section Review of
the release 3.0 plan, R16).

We built no copies of the window registers nearer the lanes. The trial's
window-to-lane paths (10 endpoints, -17.4 ps at worst) were short because of
clock skew and not wire: the window register's clock arrived at 465.7 ps and the
lane register's at 387.3 ps, 78 ps against setup. A copy would have shortened a
wire that was not the problem. The clock tree below addresses the skew.

Clock-gate enables at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Some clock-gate enables depend on a south input. In the writeback intake,
``wb_valid`` reaches the gates of the head and spare registers, and in the
output stage ``pred_ready`` reaches the gates of the queue entries and of the
port register. A gate's clock arrives a few tree levels before the clock of the
registers that it feeds, while the 330 ps input budget counts from the
registers' mean arrival, so a port path into a gate enable has less time than
one into a register. In 2.0 each of these enables was a chain of gates with the port deep
inside it, and in the trial they were the worst paths at global route
(-24.5 ps from ``pred_ready``, -24.4 ps from ``wb_valid``).

In 3.0 each enable is one select by the port between two terms of registered
state, with the same function as before. The port then reaches the gate
through a single select. For the writeback head::

    head_enable = wb_valid ? ((wb_ready & (~head_valid | consume)) | (spare_valid & consume) | rst)
                           : ((spare_valid & consume) | rst);

Scan enables
~~~~~~~~~~~~

``scan_en`` and ``scan_mode`` are ``clk`` inputs with a budget of 20% of the
period, 166.6 ps at 833 ps. In the flow's constraints, which placement, the
clock tree and routing use, both pins are left free so that repair also fixes
hold on the shift paths. In 2.0 their setup was then checked at the functional
clock, on a path that no mode has, and repair buffered them for it. In the
trial they missed by 15.6 ps (``scan_en``, into a sequencer gate) and 4.9 ps
(``scan_mode``).

In 3.0 these two pins start no crossing between ``clk`` and ``hclk``, and the
flow checks their setup a whole number of cycles late. The number is the most
that keeps the time left to the path within the 4 ns that shift gives, which is
the 5 ns shift period less the tester's fifth:

=====  ===========  ======  ===============================
clock  period (ps)  cycles  time left to the path (ps)
=====  ===========  ======  ===============================
clk    833          5       5 x 833 - 166.6 = 3,998.4
hclk   2,000        2       2 x 2,000 - 400 = 3,600
=====  ===========  ======  ===============================

Hold stays at the launch edge. Sign-off's scan mode times the same paths at
5 ns with both pins free and the tester clock on both ports. The two pins get
the tester's input timing at each tree, and every register and clock gate is
timed from both, for setup and for hold, since the two clocks are one tester
clock there. Its func and shift modes hold the two pins at 0 and at 1.

Clock tree
~~~~~~~~~~

In 2.0 the registers' late arrivals at SS spread over 46.4 ps. Registers behind
a clock gate passed 12 cells and arrived between 445 and 484 ps, and the
ungated ones passed 10 cells and arrived between 438 and 449 ps (run record
"Release 2.0: clock-gated SRAMs at release 1.1's outline", section Clock tree).
At 833 ps that spread costs more, as the trial's window-to-lane paths show.
Placing every gate at one depth of the tree would not be enough, because the
gated registers alone spread over 39 ps. The goal for 3.0 is a spread of at
most 35 ps, measured with ``scripts/clock_skew.tcl`` on the final layout.

Release 3.0 builds its tree with 2.0's settings, and on its final layout the
late arrivals spread over 39.9 ps (417.3 to 457.3 ps, run rel30), so the goal
is missed. A hook that evens out the branches behind the tree with delay cells,
tried on the trial netlist, read 31.5 ps on a global route, but it broke the
75 ps clock-path slew limit at one net, took setup slack from the edge filter
and added about 2 mW of clock power, so it was not used (run record "Release
3.0", section Clock tree).

The SRAM clocks hang on the register tree, so their paths move with it. At
833 ps the SRAM launch paths keep only about +26 ps of setup slack at SS
(2.0's +133.9 ps less the 108 ps taken off the period), so the SRAM paths are
timed again at SS and FF after the tree changes. The 2.0 figures below come
from run rel20 and, for the SRAM paths, from the run record "Power study of
release 2.0".

=========================================  ===========  ==========================================================
clock tree                                 2.0          3.0
=========================================  ===========  ==========================================================
registers' late-arrival spread at SS       46.4 ps      39.9 ps
port registers about the mean arrival      20.8 ps      14.2 ps
(limit 5% of the period)                   at most
SRAM launch, setup slack at SS             +133.9 ps    +74.6 ps
SRAM capture, hold slack at FF             +8.6 ps      +16.3 ps
=========================================  ===========  ==========================================================

Size and power
~~~~~~~~~~~~~~

The core is fixed, and about 150,000 cells would start placement at 54.2%
against the 52% that the outline was sized for. Release 3.0 therefore has a
size budget of at most 53% at the start of placement, which allows about 750 um2 or 4,400
cells over 2.0's 141,189 cells at 51.8%. Sign-off's size check, with ``cells``
kept at 100,000 in level ``ipred_1200``, fails a synthesis above 150,000
cells.

=====================================  ==========  ===============
after synthesis                        2.0         3.0 (run rel30)
=====================================  ==========  ===============
cells                                  141,189     142,689
registers                              30,599      30,599
SLVT share of cells                    14.9%       16.9%
utilization at the start of placement  51.8%       52.1%
=====================================  ==========  ===============

The 3.0 netlist covers 30,052 um2, and the rest of its cells are 62.5% RVT and
20.6% LVT. In run rel30, placement on an ideal clock and global route left no
failing setup endpoint in the flow's timer, and global route left no gcell edge
short of tracks.

The power goals let the logic's energy per cycle grow by 10%. The SRAM
allowance of 12.4 mW and the macros' leakage of 1.03 mW, 13.43 mW together, do
not follow the clock, so only the rest of 2.0's figure scales with it. On
sign-off's workload at typical::

    (32.14 - 13.43) x 941/833 x 1.10 + 13.43 = 36.7 mW

and on the mixed stream (``test=mixed``) the same rule gives 32.8 mW.

=============================  ======  ===========  ==================================================================
power at typical, mW           2.0     3.0, goal    3.0
=============================  ======  ===========  ==================================================================
workload (``test=workload``)   32.1    36.7         34.4 mW
mixed stream (``test=mixed``)  29.0    32.8         31.0
=============================  ======  ===========  ==================================================================

Release 4.0, the compact part
-----------------------------

Release 4.0 is a third part, for an SoC slot that is lower than 2.0's. It has
the mainline's function, which is 3.0's RTL with REVISION at 0x00000400
(base-layer revision 4, metal revision 0), and it closes at 2.0's clock and
targets: ``clk`` at 941 ps at SS, ``hclk`` at 2.0 ns, and every other
requirement as listed for 3.0 above. The die keeps 2.0's width, its south edge
and the 390 pins on that edge exactly, and only its height is cut. It measures
340.578 x 168.210 um (57,289 um2), 12.0% under 2.0's 65,105 um2. Release 4.0 is
signed off at level ``ipred_compact``, whose limits are those of level
``ipred`` with the die area held to at most 57,300 um2. Its top module is still
``ipred``.

The lower outline behind the same south edge is the reason for the part. The
reconstruction block abuts it exactly as it abuts 2.0, and the SoC gains
22.95 um of height across the block's width. Releases 2.0 (941 ps, level
``ipred``) and 3.0 (833 ps, level ``ipred_1200``) stay as they are. They are
built from their copies in ``releases/2.0`` and ``releases/3.0`` and rebuild
bit for bit.

From 3.0 the part keeps the single select at the port paths into clock-gate
enables and the late setup check of the scan enables (section Release 3.0 at
1.2 GHz). At 941 ps that check is 4 cycles of ``clk`` late, which leaves
4 x 941 - 188.2 = 3,575.8 ps within the 4 ns of shift, and it stays 2 cycles of
``hclk``.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The height follows from the rows. The core keeps 2.0's width of 336.258 um and
holds 607 rows of 0.27 um, so it is 163.89 um high and covers 55,109 um2. With
the 2.16 um margin on every side the die is 340.578 x 168.210 um. One more row
would make it 168.48 um high and 57,381 um2, over the limit.

================================  =================  =================
outline                           2.0 (run rel20)    4.0 (run rel40)
================================  =================  =================
rows of 0.27 um                   692                607
core, um                          336.258 x 186.84   336.258 x 163.89
core area, um2                    62,826             55,109
die, um                           340.578 x 191.160  340.578 x 168.210
die area, um2                     65,105             57,289
band below the 84 um SRAMs, um    102.8              79.9
================================  =================  =================

The eight SRAMs stand flush with the core's north edge as in 2.0, at the same x
and in the same orientations, with store channels of 48.6 um. They moved down
with the edge by 22.944 um, which keeps their lower edges on the macros' pin
track grid. The 256x128 macros (84 um tall) now stand at y = 82.032 um, the
64x256 macros at 119.232 um and the 256x32 macros at 124.032 um. No macro had
to move against the north edge. The band of standard cells between the core's
lower edge and the 84 um SRAMs shrinks from 102.8 to 79.9 um.

The lane slices keep their x and stay at the bottom of the core, from y = 6.48
to 10.80 um, and hold the 1,056 lane registers in 8 regions. The spare cells
form 49 clusters of 686 cells, as in 2.0 and 3.0. A 163.89 um core still needs
five rows of points at the 40 um pitch, so 45 clusters stand on the grid and 4
at the control units. Every point of the standard-cell area lies within
28.2 um of a cluster (2.0: 27.8 um), as the placement log of run rel40 reports.

The 390 south pins are 2.0's in edge, order, layer, shape and x. The 124 north
pins keep 2.0's order and x, and their y follows the edge, 22.95 um lower. The
16 scan chains hold 1,912 or 1,913 flops each, and the 49 spare flops stay out
of them. On run rel40 the own floorplan check passes all 8 of its checks: the
macros on the north edge, their keep-out, the south pins in order and the north
pins, signal routing on M2 to M7, the scan chains, the lane registers in their
slice regions, and the starting utilization and aspect below.

Starting utilization and aspect
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline rule of section Sizes is 52% at the start of placement with an
aspect of 1.8:1, and releases 2.0 and 3.0 keep it. Release 4.0 departs from it
by design. Its die is fixed by 2.0's south edge and the height cut, and the
utilization and aspect follow from the die. The floorplan hook counts the
cells, the macros and the tap cells over the core, each flop at the area of the
scan flop it becomes. In the flow's outline report of run rel40 that gives::

    (23,958.5 + 8,379.0 + 334.5) um2 / 55,109.3 um2 = 59.3%

and the core aspect is 336.258 / 163.89 = 2.052. The own floorplan check reads
59.1% at the start of placement and 2.052. Each own check therefore takes the
part's figures:

================================  =====================  =====================
own check                         2.0 and 3.0            4.0
================================  =====================  =====================
floorplan, placed layout          50 to 56%, 1.7 to 1.9  58 to 60%, 2.0 to 2.1
utilization at the start          52% within 1 point,    59% within 1 point,
                                  1.8 within 0.02        2.05 within 0.02
================================  =====================  =====================

Worst vertical cut
~~~~~~~~~~~~~~~~~~

The 4.0 plan feared a vertical line through the band under one of the 84 um
SRAMs. Section Sizes has the window bus put about 750 wires across such a line.
Counting half of the free horizontal tracks for through wires, the plan took
990 tracks in 2.0 (76%) and 806 in the 79.9 um band of 4.0, so the bus alone
would have filled 93% of them.

We measured the cuts in the global routes instead (run record "Routing cuts of
releases 2.0, 3.0 and 4.0", section The band). Every gcell line is a cut. Its
capacity is the free M2, M4 and M6 tracks across it after the platform's 25%
adjustment, and its demand the route guides that span it.

=================================  ===============  ===============  ===============
band below the 84 um SRAMs         run rel20 (2.0)  run rel30 (3.0)  run rel40 (4.0)
=================================  ===============  ===============  ===============
worst cut, x in um                 162.45           127.68           173.28
capacity, tracks                   3,580            3,599            2,782
wires across                       2,935            3,254            2,507
share                              82.0%            90.4%            90.1%
bus wires across that cut          142              88               156
=================================  ===============  ===============  ===============

The worst band cut of 4.0 is as full as 3.0's, and the bus takes 156 of its
wires, 5.6% of the capacity. No vertical line anywhere in the die is crossed by
more than 233 bus wires. The bus is not the load, because it is not one bundle
through the middle of the die. The window select is spread along the lanes, and
90% of the bus crossings lie between y = 4 and 47 um, where the lanes are. The
plan also counted too few tracks. Half the free tracks at 4.0's worst band cut
is 1,974, not 806. What fills the band is the rest of the traffic through it.

Scaled from 3.0's band, 3,254 wires on about 2,800 tracks would have been 116%.
Placement did not keep that traffic under the SRAMs, though. The worst band
cuts under them read 61.1% (luma line 0, 3.0: 90.4%), 73.7% (chroma line 0) and
85.6% (CfL, 3.0: 80.4%).

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

In run rel40, placement left no failing setup endpoint with the constraints
read again after it, and global route ended at +9.35 ps of setup at SS in the
flow's timer. After the router's extra iterations 770 tracks were over the
adjusted capacity on 755 gcell edges (3.0: 567 tracks on 544 edges), and no edge
was short of tracks. After repair 580 tracks on 577 edges were over, every one
of them with tracks still free. The tightest area, (264.5, 76.4) um at the CfL
SRAM's south-west corner, needs 107% of what detailed routing can fill, and
0.8% of the die is above 100%. The layers are 39.6% used (3.0: 33.6%).
Detailed routing left no DRC, and the flow's final report gives +12.56 ps of
setup. After detailed routing, a short ECO in the route stage gives each output
port that shares its net with logic a buffer of its own (``scan_out[11]``,
``[12]``, ``[13]`` and ``[15]``), because the scan stitch connects ``scan_out``
after the ports were buffered, and sign-off fails a port that meets logic
directly.

Power grid
~~~~~~~~~~

The grid script places every strap from the core's edges by its pitch. The
core's lower-left corner is where it was in 2.0, so every vertical strap (M5,
M7 and the M9 supply pins) keeps its x and only ends lower. The horizontal M6
and M8 straps keep their y and stop where the die stops. Of 2.0's 35 M8 straps
the 30 below 166 um remain, and M6 keeps 62 of its 70. The supply pins are the
same 15 ``VDD`` and 16 ``VSS`` straps on M9, now 163.9 um long (2.0:
186.9 um). The drop is given with the sign-off results below.

Clock tree
~~~~~~~~~~

The tree is built with 3.0's settings, which are 2.0's, and the goal is 3.0's:
the registers' late arrivals at SS spread over at most 35 ps, measured without
derates by ``scripts/clock_skew.tcl`` on the final layout. In run rel40 they
spread over 42.2 ps (44.3 ps with derates), so the goal is missed, as in 3.0
(39.9 ps).

We tried three times to reach it, each time from run rel40's placement to GDS:

================================================================  ===========
tree                                                              spread, ps
================================================================  ===========
as built (run rel40)                                              42.2
each clock gate moved to its registers' centroid before the tree  49.0
the tree tool's own repair after the post-tree hook, by skew      47.9
alone (15 ps aim, 3 rounds)
the tree built without looking at the data paths, so with no      49.7
skew on purpose
================================================================  ===========

All three made the spread wider, and none was kept. A skew bound of 15 ps gave
the same tree as 30 ps, because the builder's routing reserve already takes up
the bound. The builder balances the branches behind the gates and evens out the
leaf loads by itself, which is what the first two attempts tried to add.

Timing budget
~~~~~~~~~~~~~

The budget is 2.0's. A south input may arrive 330 ps after the registers' mean
clock arrival, and sign-off holds each port register within 5% of the period
of that mean, 47.05 ps at 941 ps.

=============================================  =====  =====  =====
budget at SS (ps)                              2.0    3.0    4.0
=============================================  =====  =====  =====
``clk`` period                                 941    833    941
register to register, before setup and derate  911    803    911
south input, inside the block                  581    473    581
=============================================  =====  =====  =====

Size and power
~~~~~~~~~~~~~~

=====================================  ==========  ===============  ===============
after synthesis                        2.0         3.0 (run rel30)  4.0 (run rel40)
=====================================  ==========  ===============  ===============
cells                                  141,189     142,689          141,617
registers                              30,599      30,599           30,599
SLVT share of cells                    14.9%       16.9%            14.6%
utilization at the start of placement  51.8%       52.1%            59.1%
=====================================  ==========  ===============  ===============

The 4.0 netlist covers 29,922.5 um2, and the rest of its cells are 64.2% RVT and
21.2% LVT. Sign-off's size check fails a synthesis above 150,000 cells, as at
the other levels.

The power goals of 4.0 are at most 33.0 mW on sign-off's workload and 30.0 mW on
the mixed stream, at typical. Release 2.0 drew 32.1 and 29.0 mW at the same
clock, so the goals leave about 1 mW for the new synthesis and layout.

Sign-off
~~~~~~~~

=====================================  ================  ==============  ===================
sign-off figure                        goal or limit     run rel40       run fix40 (repair)
=====================================  ================  ==============  ===================
setup at SS, ps                        at least 0        +19.7           +9.6
hold at FF, ps                         at least 0        +5.2            +7.9
power on ``test=workload``, mW         at most 33.0      32.0            31.6
power on ``test=mixed``, mW            at most 30.0      28.95           28.52
static drop on ``VDD``, % of VDD       at most 3         0.98            0.98
static drop on ``VSS``, % of VDD       at most 3         0.31            0.37
die area, um2                          at most 57,300    57,289          57,289
=====================================  ================  ==============  ===================

Run fix40 is the layout after the repair of the core reset at the ports, the
writeback intake, the crossings and the scan enables. Its whole sign-off gives
SIGNOFF PASS.

Unit interfaces
---------------

The units connect as below. Types come from ``ipred_pkg``. ``rst`` is the
synchronized core reset, active high and synchronous. Every unit with clock
gates has a ``scan_en`` input for their test enable. A "pulse" is high for one
cycle. Valid/ready pairs inside the core follow the port rules.

Sequencer (``ipred_sequencer``)

============================  ====  ============================================
signal                        dir   meaning
============================  ====  ============================================
``desc_valid/ready/data``     port  descriptor port, with its port register
``cfg_valid``, ``cfg_data``   in    configuration transfer from the crossing
                                    (pulse); data ``{tile_h[12:0],
                                    tile_w[12:0], filter_en, bit10}``
``blk_valid/ready``, ``blk``  out   ``blk_t`` to reference assembly
``ob_valid/ready``, ``ob``    out   ``oblk_t`` to the intake queue (every
                                    issued block, EXTERNAL included)
``ob_first_x4``               out   the issued block's first beat column
``ob_beats``                  out   its beat count, worked out at issue
``ob_diagonal``               out   its diagonal step, worked out at issue
``ext_pending``               out   EXTERNAL descriptors taken and not yet
                                    issued, for the stray decision
``ext_dropped``               out   pulse when one of them is dropped as bad
``cfl_valid/ready``, ``cfl``  out   ``cflcmd_t`` to the CfL unit
``clr_valid``, ``clr_plane``  in    intake: the unit ``clr_x4``, ``clr_y4`` of
                                    an accepted beat is no longer pending
``l0_rows[3]``, ``l0_x[3]``   in    intake: line-0 progress per plane
                                    (rows 5 bits, x 13 bits)
``intake_idle``               in    no outstanding block
``pipe_idle``                 in    assembly, datapath and output empty
``snap_req``, ``snap_sbx``    out   snapshot request (held until done) and
                                    the superblock column
``snap_done``                 in    pulse
``tile_clear``                out   pulse when a tile starts
``act_*``, ``cfg_pending``,   out   configuration in effect and status
``reload_wait``, ``idle``
``err_missing``, ``err_bad``  out   pulses
``block_count[31:0]``         out   descriptors taken since reset
============================  ====  ============================================

Writeback intake (``ipred_wb_intake``)

======================================  ====  ===================================
signal                                  dir   meaning
======================================  ====  ===================================
``wb_valid/ready/data``                 port  writeback port, with its register
``ob_valid/ready``, ``ob``              in    issued blocks
``beat_sent``                           in    pulse per prediction beat taken
``tile_w``, ``tile_clear``              in    tile width (luma), tile start
``clr_*``                               out   to the sequencer
``fwd_valid``, ``fwd_plane``,           out   accepted edge beat, in the cycle
``fwd_x4``, ``fwd_y4``, ``fwd_data``          after the port register took it
``wr_above_valid/addr[5:0]/data``       out   above store write
``wr_left_valid/addr[5:0]/data``        out   left store write
``wr_cfl_valid/addr[7:0]/data``         out   CfL store write
``wr_l0_valid/chroma/addr[7:0]/data``   out   line-0 store write
``wr_cs_valid/plane/index[5:0]/data``   out   corner store write, 40 bits:
                                              samples 15, 10, 5, 0 of the
                                              beat, sample 15 in bits 39:30
``l0_rows[3]``, ``l0_x[3]``,            out   to the sequencer
``intake_idle``
``err_stray``                           out   pulse
======================================  ====  ===================================

Store controller (``ipred_store_ctrl``)

=========================================  ====  ================================
signal                                     dir   meaning
=========================================  ====  ================================
``wr_*``                                   in    writes, always taken
``rd_above_req/addr``, ``rd_above_gnt``    in,   read request; granted when no
                                           out   write goes to that macro
``rd_above_rvalid``, ``rd_above_rdata``    out   two cycles after the grant
``rd_left_*``                              both  the same for the left store
``rd_l0_req/chroma/addr``, ``rd_l0_gnt``,  both  line-0 store; reads are
``rd_l0_rvalid/rdata``                           granted after writes and
                                                 before snapshot reads
``rd_cfl_*``                               both  CfL store
``cs_plane``, ``cs_index[5:0]``,           in,   corner store read, same cycle
``cs_data[39:0]``                          out
``snap_req``, ``snap_sbx``, ``snap_done``  both  snapshot
``sn_plane``, ``sn_index[5:0]``,           in,   snapshot read, same cycle;
``sn_data[9:0]``                           out   index 0 is the carried entry
=========================================  ====  ================================

Reference assembly (``ipred_ref_assembly``)

=================================  ====  ========================================
signal                             dir   meaning
=================================  ====  ========================================
``blk_valid/ready``, ``blk``       in    from the sequencer
``rd_above_*``, ``rd_left_*``,     both  store reads
``rd_l0_*``
``cs_*``, ``sn_*``                 both  corner and snapshot reads
``fwd_*``                          in    forwarded edge beats
``edge_valid``, ``edge_load``      out,  prepared block offered; ``edge_load``
                                   in    is the register file's load strobe
``edge_param``                     out   ``eparam_t``
``edge_above[130][10]``,           out   prepared edges, entry ``j`` is edge
``edge_left[130][10]``                   index ``j - 2``
``asm_idle``                       out   nothing held
=================================  ====  ========================================

Datapath (``ipred_ref_regfile``, ``ipred_window_select``, ``ipred_lane``,
``ipred_output``, wired in ``ipred_datapath``)

=================================  ====  ========================================
signal                             dir   meaning
=================================  ====  ========================================
``edge_*``                         both  from reference assembly
``ac_valid/ready``, ``ac_data``    in    CfL ``ac`` beat, 16 x 15 bits signed,
                                         sample ``s`` in bits 15s+14:15s
``pred_valid/ready/data``          port  prediction port
``beat_sent``                      out   pulse per beat taken
``dp_idle``                        out   nothing in flight
=================================  ====  ========================================

CfL unit (``ipred_cfl``): ``cmd_valid/ready``, ``cmd`` (``cflcmd_t``) in;
``rd_cfl_*`` to the store controller; ``ac_valid/ready``, ``ac_data`` out, one
beat of ``ac`` per chroma beat in the block's beat order.

AHB-Lite slave (``ipred_ahb``): the AHB ports on ``hclk``/``hresetn``; on
``clk``/``rst``: ``cfg_valid``, ``cfg_data`` out, and the status inputs
``st_idle``, ``st_pending``, ``st_reload``, ``st_err_stray``,
``st_err_missing``, ``st_err_bad`` (pulses), ``st_block_count[31:0]``,
``st_active[27:0]`` (same layout as ``cfg_data``).
