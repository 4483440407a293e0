Run rel40 trial: the mainline at 941 ps in the compact outline
==============================================================

The trial took the mainline RTL with REVISION 0x00000400 and the core clock back
at 941 ps, synthesized it, and placed it in a first floorplan at the goal
outline: release 2.0's die width, south edge and pins, with the die 168.21 um
high (607 rows, core 336.258 x 163.89 um, die 57,289 um2). The only flow
change against release 3.0's settings was ``IPRED_DIE``; the floorplan, pin,
macro, grid, tap, spare and slice scripts already derive every coordinate from
the die and the core, so they were left as they were. The SRAMs stand flush
with the core's north edge as before, 22.944 um lower, and no macro had to
move.

Synthesis and placement
-----------------------

Synthesis gave 141,617 cells (30,599 registers), 29,922.5 um2 of cells and a Vt
mix of 64.2% RVT, 21.2% LVT and 14.6% SLVT. The floorplan hook counted
23,958.5 um2 of cells (flops as scan flops), 8,379.0 um2 of SRAMs and 334.5
um2 of taps, 59.3% of the core, and the placed-design check read 59.1% at the
start of placement and an aspect of 2.052 (all eight floorplan and scan checks
passed at the part's own figures of 58 to 60% and 2.0 to 2.1). With the
constraints read again on the stitched netlist, placement left no failing
endpoint (``make layout-paths``). The flow's own placement report reads -121.9
ps against the floorplan's constraints, as in 2.0 (-119.6) and 3.0 (-117.6).

Global route
------------

=============================  ==============  ==============
figure                         3.0 (rel30)     4.0 trial
=============================  ==============  ==============
layer usage, M2 to M7          33.6%           39.6%
M4 / M6 usage                  46.0% / 46.5%   52.3% / 52.8%
tracks over adjusted capacity  567 on 544      770 on 755
                               edges           edges
edges short of tracks          0               0
after repair                   \-              577 edges, 580
                                               tracks, all with
                                               free tracks
tightest area                  109%            107%
worst setup                    >= 0            +9.35 ps
=============================  ==============  ==============

The plan feared the window bus under the 84 um SRAMs. The routing cuts
(runs/route_cuts.rst) measured the band below them: the worst vertical cut of
the 79.9 um band, at x = 173.28 um, keeps 2,782 tracks after the router's 25%
adjustment and carries 2,507 wires (90.1%), as full as 3.0's 102.8 um band
(90.4%). The bus takes at most 233 wires across any line, 5.6% of that cut,
since it runs along the lanes near the south edge and not across the band.

Cells that the layout adds
--------------------------

``make added-cells`` (layout_count.mk) counts the cells of the final netlist
that synthesis did not write, by kind. The table puts the 4.0 trial's routed
layout (run rel40, see below) beside 2.0's and 3.0's from runs/added_cells.rst.

===========================  ==================================  ========  ========  ========
kind                         detail                              2.0       3.0       4.0
===========================  ==================================  ========  ========  ========
clock tree                   tree builder                        3,768     3,587     3,501
clock tree                   SRAM clock twins and repeaters      24        22        28
clock tree                   clock port buffers and hclk delay   15        17        9
setup repair                 rebuffered                          4,209     5,624     2,418
setup repair                 logic remapped                      1,376     3,121     1,650
slew and capacitance repair  in timing-driven placement          13,763    12,304    15,165
slew and capacitance repair  after placement                     181       168       376
hold repair                  shift                               18,009    17,105    18,614
hold repair                  func                                5,094     5,842     5,341
hold repair                  shift and func                      1,332     2,268     2,175
hold repair                  SRAM input                          239       90        173
port buffers                                                     378       401       372
lockup latches                                                   8         6         12
spare cells                                                      686       686       686
ties                                                             260       260       260
logic cells added                                                49,342    51,501    50,780
===========================  ==================================  ========  ========  ========

Well taps (3,808 against 4,489) and end caps (3,134 against 3,304) follow the
lower core. The lower outline saves setup repair (4,068 cells against 5,585 in
2.0) but adds slew repair in the denser placement and 1,628 hold buffers, most
of them on scan paths, so 4.0 adds 1,438 cells more than 2.0.

What followed
-------------

* Floorplan: none. The outline routed at global route with no edge short of
  tracks and positive setup, so the trial was routed as it stood and became
  run rel40 (runs/rel40.rst).
* Clock tree: three attempts at the 35 ps spread, each from the trial's
  placement to GDS (runs/rel40.rst, section Clock tree). None came under the
  unchanged tree's 42.2 ps.
* Hold buffers: the count points at the flow's hold margin of 15 ps, which the
  repair holds on every path, shift paths included (section below).

Hold margin study
~~~~~~~~~~~~~~~~~

Release 3.0's scan paths show the cause (runs/added_cells.rst, section Hold
buffers with no cause). Chain neighbours stand a median 2.2 um apart with their
clocks within 10 ps. Timed on sign-off's parasitics without their buffers, only
2,721 of 14,636 buffered scan-in pins would fail hold at sign-off, so most
buffers buy the last 15 ps of margin. We took the
trial's placement to GDS once more with ``HOLD_SLACK_MARGIN`` at 10 ps (a
scratch copy of the flow settings, route on 4 threads, not committed):

=============================  ==============  ==============
figure                         margin 15 ps    margin 10 ps
=============================  ==============  ==============
hold buffers, shift            18,614          13,677
hold buffers, func             5,341           3,498
hold buffers, shift and func   2,175           2,304
hold buffers, SRAM input       173             139
logic cells added              50,780          43,726
flow's final setup, hold       +12.6, +6.5 ps  +20.3, +4.4 ps
=============================  ==============  ==============

At 10 ps the part adds 5,616 cells fewer than 2.0. It was not adopted: the
margin is one figure for every path, and in release 2.0 the worst hold at
sign-off was a port path that read +0.39 ps at FF where the flow's final report
read +5.1 ps for the block. Taking 5 ps of margin off the port paths as well
would need a whole sign-off to prove, and there was time for one, which went to
the layout with the unchanged margin. A margin for the scan paths alone, or the
port paths held by their own flow constraint, is the fix that follows.
