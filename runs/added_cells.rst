Cells added by the layout, releases 2.0 and 3.0
===============================================

Synthesis hands the layout about 142,000 cells. By the end of routing, the
final netlist of release 3.0 holds 190,172 cells, and the routed DEF holds
216,148 taps, end caps, fill and decap cells besides. This record counts what
the layout added to each release and why. Half of the added logic cells are
hold buffers, and most of those sit on scan paths. That matters for release 4.0,
which must fit a smaller die.

A cell counts as added when its instance name is not in the synthesized
netlist. Cells that kept their name but changed master are counted apart: scan
flops swapped in place, resized cells and cells that changed threshold voltage.
``scripts/added_cells.py`` sorts the added cells by the names that the flow and
our hooks give them, checked against the master (a cell named ``hold*`` must be
a buffer, for example). It also takes the DEF of four earlier stages, and each
cell is given the first stage from which it stays until the end. Every hold
buffer is traced forward through the other repair buffers to the pins its chain
ends on, and back to the cell that drives the chain.

Commands
--------

Both counts were run from this branch against the main build's results of runs
rel20 and rel30 (``build/`` below), read-only::

    make -f layout_count.mk added-cells ADDED_RESULTS=build/layout/results/asap7/ipred/rel20 \
      ADDED_SYNTH=build/synth_rel20/ipred.v ADDED_FINAL=build/layout/ipred_final_rel20.v \
      ADDED_OUT=build/added_cells/rel20
    make -f layout_count.mk added-cells ADDED_RESULTS=build/layout/results/asap7/ipred/rel30 \
      ADDED_SYNTH=build/synth_rel30/ipred.v ADDED_FINAL=build/layout/ipred_final_rel30.v \
      ADDED_OUT=build/added_cells/rel30
    make -f layout_count.mk added-cells-scan-hold ADDED_RESULTS=build/layout/results/asap7/ipred/rel30 \
      ADDED_OUT=build/added_cells/rel30 ADDED_SIGNOFF=build/so30_slack1

The stage DEFs are those after floorplan, global placement, detailed placement
and clock tree (``2_1``, ``3_3``, ``3_5`` and ``4_1``). Each count took about
11 s and 0.64 GB. Both ended with exit 0 under ``--strict``, so no added cell
was left without a kind. The last command times release 3.0's scan paths on
sign-off's FF parasitics (342 s, 4.0 GB, section Hold buffers with no cause).
It reads the slack-only sign-off run kept in ``build/so30_slack1``, which was
run on run rel30's layout and gave the same setup and hold figures as its whole
sign-off (+9.1 ps each). The whole sign-off's own outputs in ``build/signoff``
gave the same tables to the last digit before a later run replaced them.
``make -f layout_count.mk added-cells-selftest`` passed the small case with
its counts and saw each bad input fail.

Kinds
-----

===========================  ==================================  ========  ========
kind                         detail                              2.0       3.0
===========================  ==================================  ========  ========
well taps                                                        4,489     4,489
end caps                                                         3,304     3,304
fill                                                             93,875    94,842
decap                                                            114,181   113,513
clock tree                   tree builder                        3,768     3,587
clock tree                   SRAM clock twins and repeaters      24        22
clock tree                   clock port buffers and hclk delay   15        17
setup repair                 rebuffered                          4,209     5,624
setup repair                 logic remapped                      1,376     3,121
slew and capacitance repair  in timing-driven placement          13,763    12,304
slew and capacitance repair  after placement                     181       168
hold repair                  shift                               18,009    17,105
hold repair                  func                                5,094     5,842
hold repair                  shift and func                      1,332     2,268
hold repair                  SRAM input                          239       90
port buffers                                                     378       401
lockup latches                                                   8         6
spare cells                                                      686       686
ties                                                             260       260
other                                                            0         0
logic cells added                                                49,342    51,501
===========================  ==================================  ========  ========

No cell was split, cloned or added as a clock gate clone, and the scan swap
added no inverter, since no flop with a Q output was left for it. The row
"other" is empty in both releases.

Two kinds share one name. The timing-driven global placement repairs slew and
capacitance as it goes and keeps the buffers, named ``rebuffer`` like those of
the later setup repair. The DEF after global placement of run rel30 holds
15,985 ``rebuffer`` cells that the DEF before it lacks, and the placement log
counts 1,083.8 um2 added by that repair (2.0: 16,778 cells, 1,072.0 um2). Of these
cells, 12,304 stay to the end in 3.0 and 13,763 in 2.0. They are counted as
slew and capacitance repair, and the ``rebuffer`` cells that arrive later as
setup repair. The 260 ties come from the design repair after placement, which
gives each tie that held too many pins a tie of its own per load.

Stages
~~~~~~

=============  =========  ==========  ==============
hold buffers   placement  clock tree  after the tree
=============  =========  ==========  ==============
2.0            6          17,969      6,699
3.0            4          17,576      7,725
=============  =========  ==========  ==============

Each figure equals the number of hold buffers that the repair of that stage
reports inserting in its log (runs rel20 and rel30), so no hold buffer was
taken out again after it was placed.

Cells that kept their name
~~~~~~~~~~~~~~~~~~~~~~~~~~

===========================  ========  ========
change                       2.0       3.0
===========================  ========  ========
scan flops swapped in place  30,599    30,599
threshold voltage only       30,562    31,933
drive only                   11,201    11,312
drive and threshold voltage  3,072     2,850
removed, buffers, inverters  1,578     2,031
removed, other logic         1,235     1,987
===========================  ========  ========

Hold repair
-----------

A hold buffer is in shift mode when every pin its chain ends on is on a scan
path: a scan flop's SI, a lockup latch's D or a ``scan_out`` port. It is in
func mode when none is. It counts under SRAM input when any end is an SRAM
input pin, whatever else it drives. A buffer whose chain ends both on an SI
and on a gate stands on a flop's QN net (all but one of them) ahead of the
split between the next flop's SI and the logic. These are counted as "shift
and func".

Each end of a chain is in a unit: the first level of the instance name below
the top, or two levels under ``u_datapath``. The start is the cell that drives
the chain. The ten pairs with the most hold buffers in 3.0:

======================  ======================  ======  ======  ===========================
start unit              end unit                2.0     3.0     3.0 shift, func, both, SRAM
======================  ======================  ======  ======  ===========================
u_assembly              u_assembly              7,534   8,144   2,703, 3,898, 1,543, 0
u_stores                u_stores                7,099   5,547   5,149, 299, 9, 90
u_assembly              u_datapath.u_regfile    865     1,357   1,108, 20, 229, 0
u_sequencer             u_sequencer             1,317   1,312   1,275, 21, 16, 0
u_intake                u_intake                1,438   1,264   1,192, 64, 8, 0
u_datapath.u_regfile    u_assembly              697     1,116   1,116, 0, 0, 0
u_datapath.u_regfile    u_datapath.u_regfile    240     791     205, 586, 0, 0
u_datapath.u_output     u_datapath.u_output     578     698     536, 108, 54, 0
u_datapath.u_window     u_datapath.u_window     634     595     584, 7, 4, 0
u_cfl                   u_cfl                   277     530     491, 39, 0, 0
======================  ======================  ======  ======  ===========================

In 2.0, two more pairs were in the ten: ``u_intake`` to ``u_stores`` (419
buffers, 3.0: 114) and ``u_stores`` to ``u_intake`` (354, 3.0: 64). The
hold buffers' area, from the cells' LEF sizes, is 1,971 um2 in 2.0 and
2,015 um2 in 3.0, 7.1% of 3.0's standard-cell area of 28,302 um2. Of 3.0's,
1,360 um2 are shift-mode buffers and 179 um2 shift-and-func ones.

SRAM input pins
~~~~~~~~~~~~~~~

The eight macros have 1,068 input pins besides their clocks.

==============================================  =====  =====
SRAM input pins                                 2.0    3.0
==============================================  =====  =====
driven by a hold buffer                         130    86
driven by a slew repair buffer                  3      0
driven by a tie                                 192    192
driven by a synthesized cell                    743    790
hold buffers in chains ending on an SRAM pin    239    90
==============================================  =====  =====

The recount of 2.0 agrees with the 130 of 1,068 found earlier (Power study
of release 2.0, section Paths at the SRAMs). In 3.0, 86 pins hang on a hold
buffer, and the chains are shorter too, with 90 buffers against 239.

Hold buffers with no cause
--------------------------

**After the lockup latches.** Each of 3.0's six lockup latches is followed by
3 or 4 hold buffers ahead of the next flop's SI, 20 in all. In 2.0, four of
the eight latches have 19 between them. Sign-off of run rel30 gives these six
SI pins +2,510 to +2,539 ps of hold at FF in shift mode, about half the
5 ns shift period. The latch already hands the data on half a cycle late, so
the buffers are not needed at sign-off. The flow's repair timed these paths
under its own constraints, which keep the functional clocks and the hold of the
crossings. We did not time them in that view, so what the repair saw there is
not known.

**Between chain neighbours.** Every shift path runs from one flop's QN to the
SI of the next flop in the chain, and the stitch orders each chain by location.
In the routed DEF, launch and capture stand a median 2.2 um apart (90% within
6.3 um, 99% within 13.0 um, at most 70.0 um, over 30,583 SI pins). In sign-off's
FF clock arrivals, 29,937 of the 30,577 shift paths between flops have their
capture clock within 10 ps of their launch clock. Sorted by that skew (capture
less launch, from sign-off's shift-mode timing at FF):

===========  ========  ========  =======  ==========  ==========  ==========
skew ps      SI pins   buffered  hold     worst       median      median
                                 buffers  unbuffered  unbuffered  buffered
===========  ========  ========  =======  ==========  ==========  ==========
below -10    333       87        97       +12.5       +24.2       +29.5
-10 to 0     15,049    6,271     7,240    +9.7        +25.8       +26.4
0 to 10      14,888    7,972     11,253   +10.9       +25.6       +25.4
10 to 20     307       305       739      +33.3       +45.6       +29.5
===========  ========  ========  =======  ==========  ==========  ==========

The 9,024 SI pins with the capture clock earlier and no hold buffer keep at
least +9.7 ps, yet 6,358 pins of the same kind carry 7,337 hold buffers. To
see what the buffers bought, ``scripts/scan_hold_delay.tcl`` timed each
buffered SI pin on sign-off's FF parasitics and summed the cell delay of the
hold buffers on its worst hold path (16.1 ps a buffer, median). Its slacks
equal sign-off's functional ones at FF on every pin launched by a flop. Less
that delay, the 14,636 buffered SI pins launched by a flop would keep:

==================================  ========
slack without the hold buffers      SI pins
==================================  ========
below 0 ps                          2,721
0 to 15 ps                          11,270
15 ps and up                        645
==================================  ========

This is an estimate. It leaves out the change in load and wire when a buffer
is taken out. Keeping the buffers that each path needs, with each buffer at
its path's mean delay, 2,838 of the 19,330 buffers would bring every pin to
0 ps, and 16,559 would bring every pin to the flow's repair margin of 15 ps.
About 16,500 hold buffers thus serve the margin and not a violation at
sign-off, and about 2,800 are more than even the margin asks for, both measured
on sign-off's parasitics. Whether the flow needs the whole margin to make up for
the gap between its own parasitics and sign-off's was not studied, so the first
figure is what the margin costs on the scan paths, not a fault of the repair.

The scan paths were timed with the functional constraints. With the shift
constraints our session, which reads the stock Liberty, gave the gated
registers no hold check at all. In sign-off's FF timing, the SI pins have the
same hold slack in both modes, on all but one of the 30,593 pins timed in both
(3 ps apart on that one).

Not run or open
---------------

* Release 2.0's scan paths were not timed. Only run rel30's sign-off is in the
  main build, so the lockup and neighbour figures above are 3.0's.
* The 16 scan-in ports' first flops were left out of the estimate, because
  our session does not apply the port budgets that the constraints give the
  chain pins once the tree is built.
* The estimate without the buffers was not checked by taking buffers out and
  timing again.
* Where the chains cross between the two clocks, the flow's own view of the
  six lockup paths was not timed.
* The repair margin of 15 ps was not tried lower, nor kept off the scan
  paths, on any layout.
* Five func hold buffers of 3.0 stand on the ``scan_en`` port net, ahead of
  19,962 pins that it reaches. They were not studied.
