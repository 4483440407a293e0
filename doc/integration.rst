Limay-IPRED integration notes
=============================

``ipred`` is one flat ASAP7 macro, 340.578 um wide and 191.160 um high in
releases 2.0 and 3.0 or 168.210 um high in release 4.0. It takes mode
descriptors and writebacks from the reconstruction block on its south edge,
returns prediction beats there, and is configured over AHB-Lite from its north
edge. These notes are for the SoC team that places it, times it against its
neighbours and joins it to the supply grid. The ports and registers are
specified in the Limay-IPRED interface document, and the design in the
Limay-IPRED specification.

These notes cover three parts of the same design, which differ in the clock
they run at or in their height:

=======  ===================  =================  =================  ==========  ============
release  ``clk`` at SS        die (um)           sign-off level     REVISION    figures from
=======  ===================  =================  =================  ==========  ============
2.0      941 ps (1.0625 GHz)  340.578 x 191.160  ``ipred``          0x00000200  run fix20c
3.0      833 ps (1.2 GHz)     340.578 x 191.160  ``ipred_1200``     0x00000300  run fix30d
4.0      941 ps (1.0625 GHz)  340.578 x 168.210  ``ipred_compact``  0x00000400  run fix40
=======  ===================  =================  =================  ==========  ============

Release 2.0 is a base-layer respin of release 1.1 that draws 32.1 mW at typical
on sign-off's workload against 1.1's 52.7 mW. It has the same outline, pins,
pin order, LEF and Liberty pins as 1.1, so the SoC changes nothing in its
floorplan, routing or pin connections, and takes the new GDS, netlists, SPEF,
Liberty and SDC (section Release 2.0 against 1.1). Release 3.0 is 2.0's design
closed at 1.2 GHz, at 2.0's outline, pins and pin order. For it the SoC takes
3.0's views and runs ``clk`` at 833 ps (section Release 3.0 against 2.0).
Release 4.0 is the compact part, 2.0's clock and south edge in a die whose
north edge is 22.95 um lower. For it the SoC takes 4.0's views and a lower slot
(section Release 4.0 against 2.0). Unless a figure names a release or another
run, it is 2.0's and comes from the hand-off views that ``make handoff-2.0``
built from the routed database of run fix20c, the layout with the mends of
the core reset, the writeback intake, the crossings, the scan enables and
``rst_n``'s test-mode hold. ``make handoff-3.0`` builds 3.0's views from run
fix30d, and ``make handoff`` builds 4.0's from run fix40. Figures that name
runs rel20, rel30, rel40, final2 or rel11 come from earlier layouts and were
not measured again; those that name fix20b or fix30c come from the layouts
without the two buffers that pad ``rst_n``'s test-mode hold.

Views
-----

``make handoff`` writes every view of 4.0 into ``build/handoff/`` (``make
handoff-3.0`` those of 3.0 into ``build/handoff_3_0/`` and ``make
handoff-2.0`` those of 2.0 into ``build/handoff_2_0/``) and reads each one
back once in the tool that takes it. A view that fails to read fails the
target. On this machine the whole target took about 13 minutes for each part
with two jobs (784, 772 and 766 s for 2.0, 4.0 and 3.0, in a clean clone
beside a whole sign-off).

=========================  ===========================================  ===================================
file                       contents                                     read back by
=========================  ===========================================  ===================================
``ipred.gds``              merged layout with metal fill, top cell      KLayout: one top cell, ``ipred``,
                           ``ipred``                                    inside the outline
``ipred.lef``              abstract: outline, every pin on its layer    KLayout: every pin where the pin
                           and edge, obstructions                       table puts it, obstructions
``ipred.v``                routed netlist without physical-only cells   OpenSTA, with the Liberty of the
                           and without supplies, for simulation and     cells and each mode's SDC
                           timing
``ipred_lvs.v``            routed netlist with fill, decap and tap      compared with ``ipred.v``: the same
                           cells and the VDD and VSS connections of     logic, and the physical-only cells
                           every instance, for LVS                      and supplies in this one alone
``ipred_ss.lib``,          timing model at each corner, functional      OpenSTA: the model instantiated
``ipred_ff.lib``,          mode                                         alone and timed under the
``ipred_tt.lib``                                                        functional SDC
``ipred_ss.spef``,         parasitics of the routed block at each       OpenSTA, with the netlist, where
``ipred_ff.spef``,         corner (one extraction, as ASAP7 has one     the SDC files are written
``ipred_tt.spef``          set of RC rules)
``ipred_func.sdc``,        constraints of each mode as the timer holds  OpenSTA on ``ipred.v``, with the
``ipred_shift.sdc``,       them, self-contained; the scan mode has      constraints' own check
``ipred_scan.sdc``         ``scan_en`` and ``scan_mode`` free (1.1 and
                           1.0: func and shift only)
``ipred_pins.tsv``         every pin with its direction, edge, layer    compared with the pin order of the
                           and position (um)                            interface document
=========================  ===========================================  ===================================

The SDC files are written from the project's constraints as OpenSTA holds them
after reading them on the routed netlist with its parasitics, with the SS, FF
and TT corners loaded together. They source no other file. The port budgets in
them count from the clock arrival at one register of the block, named by
``-reference_pin``, so they serve with the netlist and not with the timing
model.

The pin table lists the south edge from west to east, then the north edge from
west to east, and last the supply straps. The east and west edges have no pins.

Releases 3.0 and 4.0 have the same view files under the same names, since
their top cell is also ``ipred``. The SoC must therefore take the views of one
part as a set and never mix files of two parts.

Corners and modes
-----------------

======  ===============  ======================================================
corner  cells            use
======  ===============  ======================================================
SS      0.63 V, 100 C    setup; the ``clk`` period (941 ps in 2.0 and 4.0,
                         833 ps in 3.0) is met here
FF      0.77 V, 0 C      hold
TT      0.70 V, 25 C     power and the drop of the supply grid
======  ===============  ======================================================

The three SRAM macros have a typical view only, which every corner uses with
a 10% cell derate. Every figure that passes through an SRAM, the power above
all, is therefore an estimate.

======  ==========================  ==================================================
mode    ``scan_mode``, ``scan_en``  clocks
======  ==========================  ==================================================
func    0, 0                        ``clk`` 941 ps (2.0, 4.0) or 833 ps (3.0), and
                                    ``hclk`` 2.0 ns, asynchronous
shift   1, 1                        one 5 ns tester clock into both ``clk`` and ``hclk``
scan    free, free                  the same tester clock, for shift and capture alike
======  ==========================  ==================================================

Timing model
------------

The Liberty models the functional mode only. It has a setup and a hold arc at
every input that reaches a register, a clock-to-output arc at every output, the
capacitance of every pin, and for ``clk`` and ``hclk`` the clock-tree delay to
the registers, so the SoC's trees can be balanced against it. It leaves out:

- scan test, which is timed with the netlist, its parasitics,
  ``ipred_shift.sdc`` and ``ipred_scan.sdc``;
- the asynchronous assertion of ``rst_n`` into the core. Its arcs are the
  paths through which it closes ``desc_ready`` and ``wb_ready``, and a setup
  and a hold arc against ``clk`` that follow the path into the reset
  synchronizer's first stage, which the block only bounds by one ``clk``
  period: the two buffers that pad that path in 3.0 and 2.0 moved both arcs by
  23 to 64 ps. The window that ``rst_n`` must keep is the one given under
  Clocks and resets, and in test mode the one given under Scan;
- ``scan_en`` and ``scan_mode``, held at 0, and the 43 inputs that the block
  does not read (``desc_data[63:46]``, ``haddr[1:0]``, ``hsize``,
  ``htrans[0]`` and ``hwdata[31:13]``), which have no arcs.

The arcs hold the block's own 5% derates and its clock latency, and count from
the edge at the clock pin. Clock uncertainty is left to the SoC's constraints.
Time the model with propagated clocks: on an ideal clock OpenSTA adds the
model's clock-tree delay to each check once more. The model is written from
``ipred_func.sdc`` without its driving cells, since the SoC times its own
drivers and a driving cell would be counted into every arc.

The place-and-route tool's model derates the setup and hold arcs but not the
clock-to-output arcs, so ``make handoff`` scales those by the block's 5% late
and early derates. It then adds a guard of 5 ps to every setup, hold and
clock-to-output arc (and takes it from the shortest clock-to-output), which
covers the tables' interpolation between load points and a few descriptor
inputs whose setup the tool gave short (1.3 ps at FF in run final1, 2.3 ps at
SS for ``desc_data[8]`` in run final2). In release 4.0 the tool gave the setup
from ``desc_valid`` and ``desc_data[6]`` to ``[9]`` through the sequencer
10.2 ps short at SS, so 4.0's models carry a guard of 11 ps on every arc, and
the SoC reads its port timing that much more pessimistic. ``make handoff`` then times the model alone in OpenSTA and the routed block
with its parasitics under the same SDC, and fails if the model is kinder than
the block by more than 0.01 ps (the Liberty's resolution) at any port and
corner. In 2.0's hand-off (run fix20c) the model came out at least 4.18 ps more
pessimistic than the block at every port and corner (``scan_out[7]`` at SS).
Some ports of each interface from the same hand-off (ps, setup or clock-to-output
referred to the edge at the clock pin):

==================  =====  ==========  ========  ========  ========  ========  ========  ========
port                clock  kind        SS block  SS model  FF block  FF model  TT block  TT model
==================  =====  ==========  ========  ========  ========  ========  ========  ========
``desc_valid``      clk    setup       30.9      35.9      -9.4      -4.3      2.8       7.8
``desc_data[0]``    clk    setup       -200.8    -195.8    -140.4    -135.4    -164.0    -159.0
``desc_data[45]``   clk    setup       -184.7    -179.7    -136.8    -131.8    -155.4    -150.4
``desc_ready``      clk    clk-to-out  688.8     694.3     390.7     396.1     497.3     502.4
``pred_ready``      clk    setup       67.2      72.2      22.8      27.8      39.7      44.7
``pred_valid``      clk    clk-to-out  630.0     635.3     350.5     356.0     450.7     456.0
``pred_data[0]``    clk    clk-to-out  601.6     606.8     332.7     338.1     429.3     434.6
``pred_data[159]``  clk    clk-to-out  606.2     611.5     331.1     336.3     430.6     436.0
``wb_valid``        clk    setup       57.7      62.7      21.3      26.3      35.7      40.7
``wb_data[0]``      clk    setup       -197.4    -192.4    -136.1    -131.1    -159.3    -154.3
``wb_data[159]``    clk    setup       -98.7     -93.7     -80.2     -75.2     -87.0     -82.0
``wb_ready``        clk    clk-to-out  638.0     643.0     361.3     366.6     461.2     466.4
``hsel``            hclk   setup       86.0      91.0      8.3       13.3      34.6      39.6
``htrans[1]``       hclk   setup       85.9      91.0      8.1       13.1      34.1      39.1
``haddr[11]``       hclk   setup       174.9     180.0     42.6      47.6      87.4      92.5
``hwdata[0]``       hclk   setup       8.0       13.1      -32.6     -27.6     -24.2     -19.2
``hready``          hclk   setup       83.7      88.7      7.0       12.0      32.9      37.9
``hreadyout``       hclk   clk-to-out  609.8     614.7     336.3     341.3     435.4     440.7
``hrdata[0]``       hclk   clk-to-out  620.3     625.3     333.6     338.8     437.5     442.9
``hrdata[31]``      hclk   clk-to-out  666.8     672.0     357.3     362.4     469.9     475.3
==================  =====  ==========  ========  ========  ========  ========  ========  ========

A negative setup means that data may arrive after the edge at the clock pin,
because the block's registers are clocked later. ``make handoff`` writes the
full table as ``model_against_block.rst``.

The clock pins load 1.36 fF (``clk``) and 1.40 fF (``hclk``) at SS, and the
model's minimum period of ``clk`` at SS is 930.1 ps (930.147 ps in
``ipred_ss.lib``), within the 941 ps period (run fix20c's hand-off). In release
3.0 the minimum period is 820.4 ps (820.416 ps in the SS Liberty, run fix30d's
hand-off), against 833 ps, and in release 4.0 934.8 ps (934.808 ps in the SS Liberty, run fix40's hand-off),
against 941 ps.

Port budgets
------------

Each outside block may take part of the period on each side of a port. The
budgets count from the mean clock arrival at the block's registers, so the
SoC's clock must reach its own registers in step with ours. Every input is
timed with a BUFx2_ASAP7_75t_R driving it, and every port with the load below.

=================================  =====  ==================  ==================  ======
ports                              clock  input, after the    output, before the  load
                                          edge (min, max)     edge (min, max)
=================================  =====  ==================  ==================  ======
``desc_*``, ``pred_*``, ``wb_*``   clk    0, 330 ps           0, 330 ps           4 fF
``h*`` (``hresetn`` included)      hclk   0, 1,000 ps         0, 1,000 ps         8 fF
``scan_*``                         see    0, 20% of the       0, 20% of the       8 fF
                                   Scan   period              period
``rst_n``                          clk    func: asynchronous  \-                  8 fF
                                          (Clocks and
                                          resets); shift and
                                          scan: 0, 20% of
                                          the period (Scan)
``clk``, ``hclk``                  \-     \-                  \-                  8 fF
=================================  =====  ==================  ==================  ======

Clocks and resets
-----------------

``clk`` clocks every port on the south edge and ``hclk`` every AHB-Lite port.
The two clocks are asynchronous, and the block crosses between them itself
through handshakes with two-stage synchronizers.

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer on ``clk``. ``hresetn`` has no synchronizer: it must be released on
an ``hclk`` edge, as AHB-Lite requires, and it is timed like any other AHB-Lite
input. Each reset must be held for at least 3 ``hclk`` cycles and 6 ``clk``
cycles (6 ns), with both clocks running. The reconstruction block must be reset
with ``rst_n`` as well, because beats carry no tag: once ``rst_n`` is released
it must not offer any beat predicted before the reset.

``desc_ready`` and ``wb_ready`` are closed by ``rst_n`` itself, through one
gate each, so that no transfer is taken at a ``clk`` edge that sees ``rst_n``
low. The block's timing of that path assumes that ``rst_n`` reaches the pin
from 0 to 250 ps after the ``clk`` edge that the south ports' budgets count
from. The latest arrival holds the path to the period less a south output's
budget and those 250 ps (361 ps from pin to pin, 253 ps in release 3.0), so the
guarantee holds at the next edge when ``rst_n`` falls within the window, and
otherwise from the edge after. From the earliest arrival the path is held to a
south output's hold budget of 0, so that the readies do not change inside the
reconstruction block's hold window of the edge just passed. The window is
narrower than a south input's budget because the pin lies at the north edge. ``pred_valid`` is low from the fourth ``clk`` edge that
sees ``rst_n`` low (the second in test mode).

Clock edge at the clock pins
----------------------------

Each clock port drives one BUFx4f buffer that stands beside its pin, 3 to
3.5 um of wire away, and the tree starts behind that buffer. The block's
constraints drive ``clk`` and ``hclk`` with a BUFx2_ASAP7_75t_R and 8 fF of
outside load, and they limit the slew at every clock pin of both trees to
75 ps at every corner. At SS the port buffer's input is the pin that comes
closest to that limit. With a sharp edge at the port, the rest of the ``clk``
tree stays at or below 58.9 ps at SS, and the rest of the ``hclk`` tree at or
below 47.3 ps.

The figures in this section come from the routed layout of release 1.0 (run
final2), which release 1.1 keeps unchanged. We read it in OpenSTA with its
extracted parasitics and the functional constraints (``scripts/clock_edge.tcl``).
Slews are 10 to 90% and given in ps. Insertion delay is counted from the port
buffer's input to the register clock pins, with the SRAMs left out. Its mean is
taken midway between the early and late arrival, as the port budgets count it.

With the driver that the constraints assume:

=====  ======  ===========  ===========  ===========================
clock  corner  slew at the  slew at the  insertion delay (ps),
               pin          port buffer  min, max, mean
=====  ======  ===========  ===========  ===========================
clk    SS      74.8         74.8         323.1, 416.4, 367.8
clk    FF      32.2         32.2         196.9, 252.1, 222.6
clk    TT      46.8         46.8         242.5, 310.9, 274.9
hclk   SS      73.8         73.8         336.6, 400.7, 372.8
hclk   FF      31.8         31.8         193.6, 228.3, 210.9
hclk   TT      46.2         46.2         247.0, 291.6, 270.4
=====  ======  ===========  ===========  ===========================

The margin at SS is 0.2 ps on ``clk`` and 1.2 ps on ``hclk``, so a BUFx2 with
8 fF is about the weakest driver that the block takes. The SoC's clock edge
must therefore be no slower than 74.5 ps at the ``clk`` pin and 74.6 ps at the
``hclk`` pin, at every corner. These are the largest transitions at the pin
that keep the port buffer's input within 75 ps. They hardly differ between SS,
FF and TT, because the short port net adds only 0.4 ps to the edge. SS decides
in practice, since any driver is slowest there.

A weaker driver, or more load on the SoC's side of the pin, breaks the limit
at once. At SS on ``clk`` (``hclk`` differs by 3.1 ps at most):

=========================  ===========  ============  ==================
driver, outside load       slew at the  driver delay  shift of the mean
                           pin          (ps)          insertion delay
                                                      (ps)
=========================  ===========  ============  ==================
BUFx4_ASAP7_75t_R, 8 fF    44.2         18.4          -4.4
BUFx2_ASAP7_75t_R, 8 fF    74.8         31.9          0
INVx2_ASAP7_75t_R, 8 fF    72.6         30.1          -0.3
BUFx2_ASAP7_75t_R, 16 fF   125.1        56.1          +5.0
INVx1_ASAP7_75t_R, 8 fF    143.6        59.9          +6.6
HB1xp67_ASAP7_75t_R, 8 fF  215.2        91.0          +11.4
=========================  ===========  ============  ==================

The driver delay is the SoC's own and lies outside the block's insertion
delay. The block's share of a slower edge is small. From a sharp edge to the
74.5 ps limit, the mean insertion delay of ``clk`` grows by 15.3 ps at SS,
8.7 ps at FF and 11.8 ps at TT. The timing
model's clock-tree and port arcs are tables over the transition at the clock
pin, so the SoC sees this shift when it times the model with its own edge.
Note that the model gives both clock pins a max_transition of about 320 ps and
not the block's 75 ps, so the SoC's timer will not flag an edge above the
limit. The SoC must check its edge at the two pins itself.

Scan
----

Every flop is a scan flop, 30,612 in 16 chains in releases 2.0, 3.0 and 4.0
(runs fix20c, fix30d and fix40). Chain ``c`` runs from ``scan_in[c]`` to
``scan_out[c]``, and the two pins of a chain sit side by side on the north
edge. Chains 0 to 3 hold 1,914 flops and return ``scan_in`` as it was, and
chains 4 to 15 hold 1,913 and return it inverted, since the scan flops have an
inverting output only. DLLx1 lockup latches, which do not invert, sit where a
chain passes between ``clk`` and ``hclk`` flops:

=======  ==============================  ==================================
release  chains with two lockup latches  ``scan_in`` and ``scan_out`` timed
                                         against ``hclk``
=======  ==============================  ==================================
2.0      2, 3, 4, 7 (8 latches)          none
3.0      2, 4, 5 (6 latches)             chain 4
4.0      2, 3, 4, 5, 8 (10 latches)      none
=======  ==============================  ==================================

Every other chain pin is timed against ``clk``. Release 2.0's layout starts
and ends every chain on a ``clk`` flop, so that its scan pins keep the clocks
that 4.0's do. Their budget is 20% of the
period: 1,000 ps in shift, and in the functional mode 400 ps on ``hclk`` and
188 ps on ``clk`` in 2.0 and 4.0 or 166.6 ps in 3.0.

In shift, ``scan_mode`` and ``scan_en`` are both 1 and one tester clock of 200
MHz drives both ``clk`` and ``hclk``. The block delays its
``hclk`` tree so that both trees have the same mean arrival from one edge at
both ports. The SoC must therefore bring the tester clock to the two ports with
matched delay. Skew between them comes straight off the hold slack of the
crossings, and the worst hold slack of the shift mode is 9.6 ps at FF in
release 2.0 (sign-off, run fix20c), 3.2 ps in release 3.0 (run fix30d) and
7.9 ps in release 4.0 (run fix40). Sign-off's scan mode, in which ``scan_en``
and ``scan_mode`` are free at the same tester clock, gives the same worst hold.

In test mode (``scan_mode`` at 1) the reset synchronizer is bypassed, so
``rst_n`` reaches the synchronous reset of every core register, and its
synchronizer's first stage, within the capture cycle. The tester must then
change ``rst_n`` only from 0 to 20% of the tester period (1,000 ps at 200 MHz)
after the tester clock's edge, counted like the other scan pins' budgets from
the mean clock arrival at the ``clk`` registers: the same window as
``scan_en`` and ``scan_mode``. Sign-off times every path from ``rst_n`` from
that window in the shift and scan modes, for setup at SS and hold at FF.
Its worst hold there is at the synchronizer's first stage, which stands beside
the pin: +44.4 ps in 4.0 (run fix40), +20.0 ps in 3.0 (run fix30d) and +15.9 ps
in 2.0 (run fix20c), where two buffers pad that path; setup from ``rst_n``
holds by more than 3 ns at SS.

Power
-----

The supply pins are ``VDD`` and ``VSS`` on M9: vertical straps 1.6 um wide,
``VSS`` and ``VDD`` alternating 10.8 um apart, so each net repeats every 21.6 um
(15 for ``VDD``, 16 for ``VSS``). Below them the block's grid has horizontal M8
straps 1.6 um wide every 10.8 um, vertical M7 straps 0.544 um wide every
21.6 um, M5 and M6 straps over the cells and SRAMs, and M1 and M2 rails along
the rows. Each layer is joined only to the next one. Each strap's exact place
is in the LEF, and the M9 straps also stand at the end of the pin table.

Release 4.0 has the same grid, cut where its die ends. Its M9 straps stand at
2.0's x and are 163.9 um long instead of 186.9 um. Its M8 straps keep 2.0's y,
and the five of 2.0 that lay above 166 um are gone.

The block's own static drop in run fix20c is 1.00% of VDD (6.97 mV, at the CfL
store's SRAM in the north-east corner) and 0.26% on VSS (1.84 mV), at typical
with the instance powers of sign-off's power run, and with every M9 strap held
at the supply along its whole length (sign-off ir). The SoC's grid adds its own
drop ahead of the pins, so the SoC must keep its drop up to the block's M9
straps within the 3% budget less the block's share:

======================  =====  =====  =====  =========================
static drop, %          1.1    2.0    3.0    4.0
======================  =====  =====  =====  =========================
block, VDD              1.61   1.00   1.07   0.98
block, VSS              0.70   0.26   0.30   0.37
SoC's budget, VDD       1.39   2.00   1.93   2.02
SoC's budget, VSS       2.30   2.74   2.70   2.63
======================  =====  =====  =====  =========================

The workload power at typical is 31.9 mW in release 2.0 (sign-off power,
run fix20c), against 52.7 mW in release 1.1, and 28.6 mW on the bench's mixed
stream of luma, chroma and CfL blocks, against 50.3 mW in release 1.1. Each SRAM's clock now rises
only when the macro reads or writes. Release 3.0 draws more than 2.0, because
its logic runs 13% more cycles a second, while the SRAM allowance and the macros'
leakage stay the same. Release 4.0 runs at 2.0's clock, and its goals are at
most 33.0 mW on the workload and 30.0 mW on the mixed stream:

=============================  =====  =====  =====  ====================
power at typical, mW           1.1    2.0    3.0    4.0
=============================  =====  =====  =====  ====================
workload (``test=workload``)   52.7   31.9   34.4   31.6
mixed stream (``test=mixed``)  50.3   28.6   30.8   28.5
=============================  =====  =====  =====  ====================

The workload figures are sign-off's on runs fix20c, fix30d and fix40, and the
mixed stream's are sign-off power runs on runs fix20b, fix30c and fix40
(``signoff/ipred_power_mixed.toml``, ``ipred_1200_power_mixed.toml`` and
``ipred_compact_power_mixed.toml``, ``--only power``). The figures are estimates, because the SRAMs' share comes from their
typical-only models and a fixed allowance of 12.4 mW for the eight macros.

Routing over the block and keep-outs
------------------------------------

The block routes signals on M2 to M7 and fills M2 to M7 with metal, so the LEF
obstructs M1 to M7 over the whole outline. On M8 it obstructs only the block's
straps, which leave gaps of 3.8 um, and on M9 the supply pins, which leave gaps
of 9.2 um. The SoC may route on M8 and M9 in those gaps, and above M9 freely.
Its own M9 supply straps are best continued over the block on the block's
straps.

The block's rows start 2.16 um inside the outline on every side, and its metal
fill keeps 0.96 um from it. We keep a halo of 2.16 um around our own SRAMs and
ask the same around ``ipred``: no SoC cell or macro within 2.16 um of the
outline. The signal pins are 24 nm wide and 0.4 um long on M5, at the south and
north edges only, and are reached on M5 from outside the outline.

Pin order
---------

The order of the pins along each edge is a rule of the interface document
(Limay-IPRED interface, section Pin order), which ``make handoff`` and ``make
signoff`` check against the pin table of the layout. The table itself gives
every pin's position.

Revision register and spare cells
---------------------------------

Software reads REVISION at 0x028 to tell which masks a part was made with:
[15:8] count base-layer changes and [7:0] metal-only changes. Release 4.0 reads
0x00000400, release 3.0 reads 0x00000300, release 2.0 reads 0x00000200 and
release 1.1 reads 0x00000100. Releases 2.0, 3.0 and 4.0 are built side by
side, so this is also how software tells the parts apart. It is the only way
to tell 4.0 from 2.0, since both run at 941 ps. Release 1.0 had no such register
and reads 0 there, as at any unused address, so software can tell 1.0 from
every later release.

Releases 1.1 and 2.0 hold 49 clusters of spare cells (``spare_NN_*``, 686 cells), one
within about 30 um of every point of the standard-cell area and one more at
each control unit. Each cluster holds NAND2, NOR2, two inverters, AOI21, OAI21,
an AO22 that serves as a 2:1 multiplexer, BUFx2, BUFx4, a scan flop, a clock
gate and a tie pair, with every input tied low by the cluster's own tie cell and
every output open. For the SoC they are ordinary cells of the block: they are
in the GDS and both netlists, draw only leakage, and change no port. The spare
flops have no clock and are in no scan chain, so a timer reading the block's
netlist with its SDC finds 49 unclocked register pins, which are these flops.
Releases 3.0 and 4.0 each hold 49 clusters of 686 cells of the same kind.

A later fix in the metal layers alone reconnects spare cells, or moves a
REVISION bit to the other cell of its tie pair, and leaves every cell and the
LEF, the pin table and the outline as they are. The SoC then takes a new GDS,
netlist, SPEF and Liberty, as for 1.1.

Release 1.1 against 1.0
-----------------------

Release 1.1 is an ECO on the routed database of 1.0. It adds the REVISION
register (21 gates and 32 tie cells) and 49 clusters of spare cells, and it
moves no cell of 1.0. ``make handoff-1.1`` compares the 1.1 views with those of 1.0
in ``build/handoff_1_0/``, which ``make handoff-1.0`` writes, and puts the
result in ``release_diff.rst``. The check fails when any of the following
differs from 1.0:

- a line of the LEF, other than the writer's banner line;
- a row of the pin table, other than its comment line;
- the cell of any 1.0 instance in the simulation netlist, or the instance is
  missing;
- the GDS top cell or the die box on the boundary layer;
- the name, direction or clock flag of any Liberty pin, at any corner.

Everything else is reported. Added instances are counted by name (``spare_*``,
``u_ahb.u_revision.*``, ``eco_rev_*`` and any other). For every Liberty table
that both releases have, the current table is read at the points of the 1.0
table, and the largest change per interface and direction is given. A table
whose index values changed is interpolated linearly, because the model writer
picks the index from each pin's own slew range.

This is the ECO mode, which ``make handoff-1.1`` runs. A base-layer
release such as 2.0 or 3.0 is synthesized anew, so every instance is renamed or
re-mastered and the ECO mode would fail. ``make handoff-2.0`` and ``make
handoff-3.0`` run the base-layer mode (``HANDOFF_COMPARE_MODE=base``), which holds the LEF, the pin table, the netlist ports, the
GDS outline and the Liberty pins and buses (name, direction, width) as above,
and reports the instances kept, removed, added and re-mastered, the count of
each cell, the Liberty arcs removed and added and the same table of largest
changes. Pin capacitance is reported and not held, because the 1.1 ECO alone
raised that of ``hresp`` from 4.72 to 6.22 fF and we have no measured bound for
a new synthesis.

The comparison of the 1.1 hand-off, built from the ECO's routed database,
with the 1.0 hand-off of run final2 passed:

==================================  ================  ================  ==============
item                                1.0               1.1               result
==================================  ================  ================  ==============
LEF                                 4,235 lines       4,235 lines       identical
pin table                           545 rows          545 rows          identical
simulation netlist instances        185,520           186,259           +739
GDS cell references in the top      2,736,761         2,740,110         +3,349
Liberty area, every corner (um2)    36,039.615        36,119.440        +79.825
Liberty leakage                     not in the model  not in the model  \-
==================================  ================  ================  ==============

Every 1.0 instance is still there with its cell. The 739 new ones are 686
spare cells, the 32 revision tie cells and 21 ``eco_rev_*`` gates. The 16
instances of 1.0 that were reconnected are the ``hrdata[15:0]`` flops, at their
D pins. In the GDS, the logic cells rise by 739, the fill, decap and tap cells
fall by 116 because the new cells stand in sites that fill had held, and the
vias rise by 2,726. The top cell and the die box (0, 0 to 340.578, 191.160 um) are unchanged.

The largest changes lie on the AHB-Lite side, where the REVISION decode loads
``haddr`` and feeds the ``hrdata`` flops. Largest change of any table value
(ps), with every other interface unchanged to 0.005 ps:

=======================  ========  ======  ======  ====================================
interface                SS        FF      TT      where the change is largest (SS)
=======================  ========  ======  ======  ====================================
AHB-Lite inputs          +109.38   +48.23  +67.72  ``haddr[3]`` setup, 144.8 ps in 1.0
AHB-Lite outputs         +15.19    +6.56   +9.86   ``hrdata[18]`` clock-to-output
clocks and reset         +22.43    +6.53   +12.23  ``hclk`` minimum period, 519.6 ps
                                                   in 1.0
scan outputs             -2.43     -2.26   -2.37   ``scan_out[2]`` fall transition
scan inputs              -0.49     -0.27   -0.40   ``scan_in[2]`` setup
writeback inputs         +0.37     +0.15   +0.24   ``wb_data[111]`` setup
writeback outputs        +0.01     +0.01   +0.01   ``wb_ready`` clock-to-output
descriptor inputs        -0.01     -0.01   -0.01   ``desc_data[9]`` setup
=======================  ========  ======  ======  ====================================

The pin capacitance of ``hresp`` rose by 1.50 fF and that of ``htrans[1]`` by
1.07 fF at every corner. The 1.1 models were also held to the routed 1.1 block
by ``make handoff``, and passed.

Release 2.0 against 1.1
-----------------------

Release 2.0 was synthesized and laid out anew, so ``make handoff`` compares its
views with those of 1.1 (``make handoff-1.1``, in ``build/handoff_1_1/``) in the
base-layer mode. The comparison of run fix20c's hand-off, built with the
constraints as committed, passed:

==================================  ================  ================  ==============
item                                1.1               2.0               result
==================================  ================  ================  ==============
LEF                                 4,235 lines       4,235 lines       identical
pin table                           545 rows          545 rows          identical
netlist ports, GDS outline          \-                \-                identical
Liberty pins and buses, each        514 and 10        514 and 10        identical
corner
simulation netlist instances        186,259           185,796           -463
Liberty arcs, each corner           941               946               4 removed, 9
                                                                        added
Liberty area, every corner (um2)    36,119.440        36,060.523        -58.917
==================================  ================  ================  ==============

Of 1.1's instances 32,557 keep their name and cell, since a new synthesis
renumbers the rest. The arcs of ``scan_in[4]`` and ``scan_out[4]`` now count
from ``clk`` instead of ``hclk`` (four removed, four added), and the four new
arcs from ``rst_n`` to ``desc_ready`` and ``wb_ready`` are the combinational
paths by which the readies fall with ``rst_n``; the fifth is ``rst_n``'s hold
arc against ``clk`` (section Timing model). The timing arcs differ in value at every port, as
``release_diff.rst`` lists. Registers in both netlists now carry their RTL
names (``u_sequencer.read_pointer[1]``) without a synthesis suffix, which a
script that names 1.1's registers (``read_pointer[1]$_DFFE_PP_``) must follow.

Release 3.0 against 2.0
-----------------------

Release 3.0 was synthesized and laid out anew for ``clk`` at 833 ps, at 2.0's
outline, pins, pin order and SRAM places. For the SoC two things change: it
takes 3.0's views (GDS, netlists, SPEF, Liberty and SDC), and it runs ``clk``
at 833 ps. The port budgets are the same in ps (330 ps at the south-edge
ports and 1,000 ps at AHB), so the reconstruction block must keep to its 330 ps
at 1.2 GHz. ``hclk`` stays at 2.0 ns and the tester clock at 5 ns.

Nothing else changes as long as the LEF, the pin table, the netlist ports, the
GDS outline and the Liberty pins equal 2.0's, which the base-layer comparison of
3.0's views against 2.0's checks. Its result is
PASS: the LEF (4,235 lines), the pin table (545 rows), the ports and the outline
are identical, and the Liberty pins (514) and buses (10) are the same at SS, FF
and TT (run fix30d's hand-off against run fix20c's, base-layer mode). Of the
945 arcs at each corner, four differ: chain 4 of 3.0 starts and ends on ``hclk``
flops, so ``scan_in[4]`` and ``scan_out[4]`` count from ``hclk``, where 2.0's
count from ``clk`` (section Scan).
The timing model is 3.0's own, since the block was synthesized and repaired for
the shorter period, so the SoC must time its side again with it.

Release 2.0 stays a 941 ps part in its own slot and is rebuilt from its kept
sources, so an SoC that keeps 2.0 changes nothing. Release 3.0 is rebuilt from
its kept sources in the same way.

Release 4.0 against 2.0
-----------------------

Release 4.0 is the compact part. It was synthesized and laid out anew from the
mainline's sources, runs ``clk`` at 941 ps and ``hclk`` at 2.0 ns as 2.0 does,
and is signed off at level ``ipred_compact``. Its die is 340.578 x 168.210 um
(57,289 um2). That is 2.0's width and south edge with the north edge 22.95 um
lower.

The south edge is exactly 2.0's. The 390 south pins keep 2.0's order, layer,
shape and x, so the reconstruction block abuts 4.0 unchanged, as it abuts 2.0.
The port budgets are also 2.0's, 330 ps on each side of the south-edge ports at
941 ps.

For 4.0 the SoC changes the following:

- It takes 4.0's views as one set and times its side again with 4.0's own
  timing model.
- It cuts the slot of ``ipred`` to 168.210 um high, with the south edge where
  2.0's was.
- It moves its north-side wiring 22.95 um lower. The 124 north pins (AHB-Lite,
  scan, ``clk``, ``hclk`` and ``rst_n``) keep 2.0's order and x and move down
  with the edge.
- It joins its grid to the M9 straps at 2.0's x, which now end 22.95 um lower
  (section Power).

Software tells 4.0 from 2.0 by REVISION, 0x00000400. Its power goals, its drop
and the SoC's drop budget are in the tables of section Power.

``make handoff`` compares 4.0's views with 2.0's, which ``make handoff-2.0``
writes into ``build/handoff_2_0/``, in the derivative mode
(``HANDOFF_COMPARE_MODE=derivative``). The base-layer mode would fail on the new
height alone. The derivative mode holds the netlist ports, the south pins, and
the Liberty pins, buses and arcs at SS, FF and TT equal to 2.0's. The LEF and
the pin table may differ only in the die size, the north pins' y, which moves
with the top edge, the supply pins' lengths and the M8 obstructions above the
new die. Every other line of the LEF, the north pins' x and the straps' x and
width must stay as they were, and the netlist and the arcs' values are
reported. The comparison of run fix40's hand-off with run fix20c's gave::

    release diff: PASS (derivative mode: die 168.210 um high, south pins, north pins' x, supply
    straps' x and width, ports and outline width identical, the same Liberty pins, buses and arcs
    at SS, FF, TT, netlist reported; build/handoff/release_diff.rst)
