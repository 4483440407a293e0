Run rel30_trial: release 2.0's RTL at 833 ps
============================================

Before changing anything for the 1.2 GHz part we synthesized release 2.0's RTL
(commit d3f550b, REVISION still 0x0200) with the core clock at 833 ps and took
it through placement, the clock tree and global route in the fixed floorplan,
with release 2.0's flow settings and hooks unchanged. The only edit was the
period in the functional clock constraints. This corrects the picture we
started from, 3,022 failing endpoints (worst -94 ps), which was 2.0's routed
layout, synthesized and repaired for 941 ps, timed again at 833 ps (we did not
time that layout again here). Synthesized for 833 ps, the same RTL leaves a
few small groups.

Synthesis and placement
-----------------------

Synthesis gave 142,438 cells (30,599 registers), 30,026 um2 of standard-cell
area, and a Vt mix of 63.3% RVT, 20.3% LVT and 16.4% SLVT (2.0: 9.9% SLVT).
Its own estimate missed its target by 109 ps, but that target holds 100 ps of
margin and a 10% cell derate beyond sign-off's. The latest path ran from the
padded edge's strength select (fanout 76, then 36) through the 5-tap sum of an
edge filter entry.

The outline check read 52.0% utilization at the start of placement, and all
eight floorplan and scan checks passed (16 chains of 1,912 to 1,913 flops, 49
spares apart, 1,056 lane registers in their slices).

=============  =======  ========  =========  ==========  =====================
stage          WNS ps   TNS ps    endpoints  overflow    area um2 (no SRAMs)
=============  =======  ========  =========  ==========  =====================
placement      -33.3    -100      24         \-          25,426
clock tree     -84.8    -35,335   \-         \-          26,199
global route   -24.5    -714      163        0 short     28,255
=============  =======  ========  =========  ==========  =====================

The clock-tree stage's own repair ended worse than it began and was taken back,
so that row is the tree before any repair. Global route's repair brought the
register-to-register paths to about +2 ps and left the port paths below.

Paths at global route
---------------------

==========================================  =========  ========
from, to                                    endpoints  worst ps
==========================================  =========  ========
pred_ready to the output queue's gates      4          -24.5
wb_valid to the writeback head gate         1          -24.4
window select to lanes                      10         -17.4
scan_en to a sequencer gate                 1          -15.6
padding to edge filter (loop edge 2 to 3)   124        -14.2
CfL unit, inside                            4          -13.5
wb_valid to the writeback spare gate        1          -10.0
scan_mode to gates (four units)             7          -4.9
window select, inside                       5          -2.5
register file to window select              4          -2.3
reference assembly to window select         1          -1.3
==========================================  =========  ========

Three causes stand out. The port paths end at clock-gate enables, whose clock
arrives a few tree levels before the registers' while the 330 ps input budget
counts from the registers' mean arrival; in the RTL each of these enables was a
chain of gates with the port deep inside it. The window-to-lane path is mostly
clock skew: its window register's clock arrives at 465.7 ps and the lane
register's at 387.3 ps, 78 ps against setup, which is the tree's spread again.
The scan_en and scan_mode paths are setup at the func clock, which no mode has.

What followed
-------------

* RTL: each gate enable behind ``wb_valid`` and ``pred_ready`` became one
  select by the port between registered terms (same function). No register
  stage was added, so the dependent-block loop stays at 11 cycles, and the
  credits and output queue stay at 4 (no stage after the window select's
  issue point). REVISION moved to 0x00000300.
* Constraints: scan_en and scan_mode start no crossing, and the flow checks
  their setup a whole number of cycles late, within the 4 ns that shift leaves;
  hold stays at the launch edge.
* Clock tree: each gate's branch to be balanced (design review row R20).

The pad-to-filter group was left to repair, which took it to positive slack at
global route. Detailed routing was not run on the trial, and sign-off did not
run on it.
