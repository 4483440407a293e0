Release 1.1: REVISION and spare cells by ECO on release 1.0
===========================================================

Run rel11: from an empty build at commit 9b0ffb1, ``make signoff
SIGNOFF_FLAGS=--record``. It rebuilds release 1.0 (synthesis, layout to GDS,
hand-off views into ``build/handoff_1_0/``), then release 1.1 (patched sources,
synthesis, tie-cell check and equivalence, the ECO stage on 1.0's routed
database, fill, final report, GDS, netlist, pictures and the hand-off views
with their comparison against 1.0), and runs the whole sign-off of 1.1 at six
jobs and the own checks on its ``6_final``. The rebuilt 1.0 netlist and routed
DEF are byte for byte those of the main checkout (md5 d9b22343... and
21c55771...), and so is the 1.1 DEF (cf1ba05f...), on which the metal-only
rehearsal and the extra DRC draws below ran. The pictures are ``make
layout-eco-picture`` and ``make layout-eco-spares-picture``, reduced.

.. image:: rel11_spares.png
   :width: 600

ECO stage
---------

The stage (eco/rel11/layout_eco.tcl) starts from 1.0's ``5_route.odb``, the
routed database ahead of metal fill, in a flow variant of its own:

* REVISION: five gates decode the address-phase read of word 10 out of
  ``hresetn``, and 16 AO21 cells put ``D | (hit & revision[i])`` ahead of the D
  pins of ``hrdata[15:0]``. Each AO21 takes its bit from one cell of an abutting
  tie pair named as in the 1.1 RTL. The netlist is proved equal to the 1.1 RTL
  (``make layout-eco-equiv``: EQUIVALENT), and sign-off's equiv and rtl checks
  passed on it.
* Spares: 49 clusters of 14 cells, 45 on a 40 um grid and 4 at the control
  units' centroids. Every point of the standard-cell area lies within 28.0 um
  of a cluster.
* Placement: every cell of 1.0 is an obstacle. Each new cell, largest first,
  takes the free run of sites nearest its point, a tie pair as one piece, and
  the fill and decap cells under it are removed. The script then proves that no
  cell of 1.0 moved or went missing, places fill again in the gaps and runs
  check_placement.
* Routing: the 31 nets of 1.0 that gained or lost a pin lose their wires, and
  the router runs incrementally.

================================  ======================================
figure                            run rel11
================================  ======================================
cells added                       739 (686 spare, 32 tie, 21 gates)
farthest new cell from its point  6.53 um
fill and decap cells removed      849, and 733 placed again
nets of 1.0 rewired               31, and 86 nets added
router violations                 149 after the first pass, 0 after four
ECO stage                         20 s (15 s in the main checkout)
ECO stage and finish to GDS       78 s
sign-off frozen                   0 cells moved, removed or resized;
                                  218 nets rerouted; cells_added 625
================================  ======================================

Sign-off finds 218 nets rerouted, about twice the nets that the script
touched, because the router also moves neighbouring wires. It counts 625 added
cells, 114 fewer than the 739 that the script placed. We traced the difference
from the frozen check's own dumps of both layouts in run rel11's build
(``signoff/frozen/start.txt`` and ``final.txt``, one row an instance, and
``start.v`` and ``final.v``). The final layout has 1,472 instances that the
start lacks, 733 of them fill and decap, which leaves the 739. Of these, 114
connect no signal pin to any net, and the other 625 are exactly sign-off's count:

==========================================================  ======  =======
cells                                                       placed  counted
==========================================================  ======  =======
spare gates, buffers, flops and clock gates                 539     539
(inputs on ``spare_NN_zero``, outputs open)
``spare_NN_tie``, driving ``spare_NN_zero``                  49      49
``spare_NN_tie_hi`` and ``spare_NN_tie_lo``, no pin wired   98      0
REVISION gates (16 AO21 and 5 others in the read decode)    21      21
REVISION tie cells that drive a bit                         16      16
their twins, output open (15 ``u_*_hi``, ``u_base0_lo``)    16      0
total                                                       739     625
==========================================================  ======  =======

The metal-only rehearsal fits the same rule: it moved the wire of bit 0 from
``u_metal0_lo`` to ``u_metal0_hi`` and placed or removed no cell, yet sign-off
counted one cell added and one removed, the cell that gained its first
connection and the one that lost its last. So sign-off's ``cells_added``
counts added cells that connect to something, and a placed cell with no signal
connection is not in it. We read this from the counts only, not from the
command's source. The placement item, which holds every cell of 1.0 in place,
does not depend on it.

The first version placed the new cells with the detailed placer into windows
from which fill had been removed. A spare flop then landed 59 um from its point
where a window had no free run of 1.35 um, and the cells of a tie pair fell up
to four rows apart. The site-level placement above replaced it. The first
``[frozen]`` table excepted ``eco_*`` and ``u_ahb.u_revision.*`` too, which
sign-off rejected as matching no change: only the clock-tree item sees the
spare flops and clock gates (98 cells, whose clock pins are tied low). The
hand-off's constraint read-back failed on the 49 unclocked spare flops until
constraints/check.tcl learned to count a spare flop whose clock pin a tie-low
cell drives; a copy of the netlist with one spare renamed still fails it.

Sign-off of 1.1 against 1.0
---------------------------

The whole sign-off took 77 minutes at six jobs and gave SIGNOFF PASS:
29 checks passed, and antenna, rebuilt, levels, faults and record had nothing to
judge (record: the figures were written to runs/signoff.csv). ``[frozen]``
passed with ``except = ["spare_*"]`` alone, for the 98 spare flops and clock
gates whose tied clock pins the clock-tree item counts. Excerpts::

    PASS  frozen    ports, pins, pin_order, outline, placement, clock_tree: 0 changes
                    cells_added 625, cells_moved 0, cells_removed 0, cells_resized 0, nets_rerouted 218
    PASS  slack     setup/func/SS  0.016808 ns  u_assembly.prepared_mode[1] to u_datapath.u_window.col_ahead[0][17]
                    hold/func/FF   0.007793 ns  scan_in[5] to u_stores.u_l0_chroma.write_data[85]/SI
    PASS  gatesim   synth/test=ahb and final/test=ahb pass from seed1, seed2, seed3, ones
    PASS  ir        drop/VDD 1.6086 % (at most 3), 11.3 mV at u_stores.u_cfl_store.u_ram_hi
                    drop/VSS 0.69514 %, 4.87 mV at u_stores.u_l0_chroma.u_ram_hi
    PASS  drc       ran 258 rules on 140 of 700 windows; 134574 markers in 14 stock rules, not judged
    SIGNOFF PASS ipred: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==================================  ==========================  ==========================
figure                              1.0 (final2)                1.1 (rel11)
==================================  ==========================  ==========================
setup func SS / TT / FF (ps)        +16.8 / +210.3 / +286.3     +16.8 / +211.5 / +286.1
hold func SS / TT / FF (ps)         +30.2 / +18.3 / +7.9        +30.2 / +19.5 / +7.8
setup shift SS / TT / FF (ps)       +2,144 / \- / \-            +2,144 / +2,268 / +2,334
hold shift SS / TT / FF (ps)        +23.0 / +17.7 / +7.9        +23.1 / +17.7 / +7.8
static drop VDD / VSS               1.61% / 0.70%               1.61% / 0.70%
power, workload at TT               52.7 mW                     52.7 mW (leakage 1.30 mW)
clock-pin slew at TT, port skew     38.6 ps, 11.1 ps            38.6 ps, 11.1 ps
cell area, placed cells             27,845 um2, 185,512         27,925 um2, 186,251
coverage, lines / branches          99.9% / 99.6%               99.95% / 99.57%
mutants, all / control              28 of 30, 20 of 20          28 of 30, 20 of 20
bench runs on RTL and netlists      10 of 10                    10 of 10
==================================  ==========================  ==========================

A dash is a figure that the final2 record does not give. Neither the worst
setup path nor the worst hold path passes near the new cells, and both are the
paths of 1.0. Hold at FF fell by 0.15 ps on the same scan path, from the
neighbouring wires that the router moved. The REVISION read is the AHB-Lite
side's only change: the timing model's setup of ``haddr[3]`` rose from 144.8 to
254.2 ps at SS through the new decode, against the port budget of 1,000 ps
(hand-off comparison, release_diff.rst). The mutant survivors are 21 and 25, as
in 1.0, and no mutant of this draw falls in the new logic.

Own checks
----------

Every own check passed on 1.1's ``6_final`` (``make own-checks`` in the same
run), with the spares counted apart as the plan says::

    scan_shift: PASS (16 chains, 4121 bits checked after 2169 cycles)
      scan flops in the netlist 30648, in chains 30599; spare flops outside the chains by plan: 49
    utilization: PASS (start 51.8% at aspect 1.800, stage 58.1%, spare cells 686)
      spare cells: 686 cells, 76.44 um2, 0.37% of the standard cells and 0.27% of their area
    gated_flops: PASS (30024 of 30599 registers gated, ..., spare flops left out: 49)
    clock_tree: PASS (30613 register clock pins clocked, 49 spare flops with tied clock, 516 clock roots with trees)
    clock_slew: PASS (34624 clock pins within the clock-path limit at slow, fast, typical)
    xcheck: PASS (desc_ready, pred_valid, wb_ready known at 309 clk samples, hreadyout, hresp at 145 hclk samples)
    own checks on 6_final: PASS

Slices, SLVT share (10.3% of 186,251 cells) and pin order passed too. The whole
``make signoff`` took 133 minutes from the empty build.

Metal-only rehearsal
--------------------

On a copy of 1.1 (flow variant rel11_metal), eco/rel11/metal_flip.tcl moves
REVISION bit 0 from ``u_ahb.u_revision.u_metal0_lo`` to ``u_metal0_hi``: it
disconnects the one pin, connects the other, destroys the net's wires and
routes it incrementally (0 violations), starting from the routed database ahead
of metal fill, which the finish then redoes. The sources of that revision
(metal revision 1, REVISION = 0x00000101) come from eco/rel11/metal_rehearsal.patch
on top of the 1.1 patches, and their synthesis passed the tie-cell check for
0x0101. ``signoff run signoff/ipred_metal_rehearsal.toml --only
frozen,equiv,routing,drc,lvs -j 4`` (48 minutes) gave::

    PASS  frozen    ports, pins, pin_order, outline, base_layers, clock_tree: 0 changes
                    cells_added 1, cells_removed 1, cells_moved 0, nets_rerouted 1
    PASS  equiv     6 of 6 items passed (scan_en = 0)
    PASS  lvs       7 of 7 items passed
    PASS  routing   6 of 6 items passed
    PASS  drc       3 of 3 items passed, 140 of 700 windows
    SIGNOFF PARTIAL ipred_metal_rehearsal: 5 passed

So a metal fix keeps every cell and fill cell in place by sign-off's own count
(base_layers), and the script and configuration are ready for the next job.
Sign-off counts the swap as one cell added and one removed, though no cell
moved; we read that as its netlist view leaving out a tie cell with an open
output, which we did not check further. Only these five checks ran; timing,
power and the bench were not run on the rehearsal.

From the review of release 1.0
------------------------------

*Placed-design check without a failing case.* tests/cases/floorplan_pins_swapped.def
was stale (an older, smaller die). A committed generator now writes it from the
routed 1.0 layout with ``pred_data[20]`` and ``wb_data[20]`` swapped, and
``make signoff-selftest`` runs the check on it with ``--only pins``: "selftest
floorplan_pins: failed as expected (FAIL pins: south pin 110 from the west is
wb_data[20], expected pred_data[20])". The unchanged layout passes the same item.

*Clock edge at the clock pins.* The integration notes now state the driver and
edge that the block assumes (BUFx2_ASAP7_75t_R into 8 fF: 74.8 ps at the clk
pin and the port buffer's input at SS, 73.8 ps for hclk), the margin (0.2 and
1.2 ps), the limit on the SoC's edge (74.5 ps at clk, 74.6 ps at hclk at every
corner) and what weaker drivers cost, from scripts/clock_edge.tcl on the routed
layout that 1.0 and 1.1 share.

*clk skew of 119.7 ps at SS.* scripts/clock_skew.tcl traced both ends on the
routed layout of 1.0, which 1.1 keeps:

=====================  ==================================================  =========  =======
end                    pin                                                 arrival    cells
=====================  ==================================================  =========  =======
earliest (early)       ``u_stores.u_above_store.u_ram/clk`` (SRAM)         330.7 ps   11
earliest register      ``u_sequencer.read_pointer[1]$_DFFE_PP_/CLK``       353.1 ps   13
latest (late)          ``u_stores.u_left_store.chip_enable$_DFF_P_/CLK``   450.4 ps   17
=====================  ==================================================  =========  =======

The figure is the latest late arrival less the earliest early one, over
registers and SRAMs, so it counts the 5% derates at both ends (about 39 ps). The
SRAM twin chain matches the ungated registers' depth, but most registers sit
behind a clock gate and its buffer, so the SRAM is clocked 22.4 ps ahead of the
earliest register. The latest pin sits behind a gate that the tree builder hung
three leaf buffers deep, each driving 7 or 8 pins over about 100 um of wire.
The spread of late arrivals over the registers alone is 41.5 ps (the builder
was asked for 30 on its placement estimate), and neither end is a port register:
the 557 port registers of clk lie within -9.9 and +9.0 ps of the registers'
mean. The tree is 1.0's and was not changed.

*DRC samples.* Sign-off's DRC reads 140 of the die's 700 windows in a draw. On
the 1.1 layout we ran the default draw (in run rel11) and three more, each
``signoff run signoff/ipred.toml --only drc --seed N -j 4`` in its own folder,
on the main checkout's 1.1 GDS, which is built from the same DEF (md5
cf1ba05f...). scripts/drc_windows.py counts the windows from the drc folders:

=========  ==============  ===================  ==================================
draw       windows read    new to the draws     markers outside the stock rules
=========  ==============  ===================  ==================================
default    140             140                  0 (134,574 in 14 stock rules)
seed 2     140             105                  0 (133,736 in 13 stock rules)
seed 3     140             71                   0 (137,545 in 13 stock rules)
seed 4     140             51                   0 (138,835 in 14 stock rules)
=========  ==============  ===================  ==================================

Together the four draws read 367 of the 700 windows (52%) and found no marker
beyond the rules that stock blocks break. Each draw took about 27 minutes at
four jobs. The other 333 windows were not read on 1.1.

What was not done
-----------------

* DRC still reads samples, not the whole die.
* The static drop still leaves the SoC 1.39% of VDD; the grid is 1.0's.
* The 1.0 bench keeps the race in test=ahb that the 1.1 patch mends (a flag
  cleared while its last event is still in the status crossing); the frozen
  1.0 bench passes as it is and was left alone.
