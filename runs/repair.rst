Repair of the resets, the writeback intake and the scan enables
===============================================================

Four faults were found in the sources of 4.0 and in the kept copies of 3.0,
2.0 and 1.1, after 4.0 had been signed off. Three are in the RTL and one is a
gap in sign-off's timing. They are mended in the three parts that are
delivered (4.0, 3.0 and 2.0). Releases 1.1 and 1.0 stand as signed off and
keep the faults. The design review's rows R26 to R29 give each failing case and
its fix.

Faults and their tests
----------------------

==============================  =========================  ==========================================  ==================
fault                           test                       before the mend                             after
==============================  =========================  ==========================================  ==================
readies high during ``rst_n``   ``test=reset`` (the        FAIL: ``wb_ready high at edge 1 of rst_n``  PASS
(R26)                           simulator, RTL)
bad EXTERNAL descriptor after   ``test=errors`` (the       FAIL: bad EXTERNAL descriptor taken 2       PASS
an EXTERNAL block (R27)         simulator, RTL, with R26   cycles after an EXTERNAL tile start,
                                mended)                    STATUS.IDLE reads 0
crossing out of step after a    ``make cdc-test``          FAIL: status direction at 941 ps and 2 ns,  PASS, 10 of 10
minimum reset (R28)                                        13 of 900 source resets out of step, 181    runs
                                                           words lost, 176 taken twice, 5 loads
                                                           within 941 ps of a change
``scan_en`` and ``scan_mode``   sign-off's scan mode       no mode timed them                          see below
untimed (R29)
==============================  =========================  ==========================================  ==================

The two bench runs are the locked testbench's. The crossing bench
(``tb/cdc_handshake_tb.sv``) was written from the rule alone, runs both
directions at five clock pairs (941 ps and 2 ns, then 2.5 and 8, 2.5 and 40, 10
and 8, 10 and 2 ns), and resets either side for the minimum length from every
source cycle of two transfers over 25 phases. After the mend it counted no word
lost, taken twice, out of order or loaded within 941 ps of a change, in 1,101
to 5,551 scenarios a run.

The readies are now the core's registers ANDed with ``rst_n``. The bad
EXTERNAL drop is reported to the intake only once no earlier EXTERNAL block is
left in the sequencer, so EXTERNAL descriptors leave in the order taken and the
intake's count-down is right. The crossing's source runs a restart handshake
after its reset and keeps its request low until the destination has answered
with the request seen low, and the destination's acknowledge follows the
request through its own reset. The first transfer after a source reset now
leaves 7.5 to 10.3 ns after it, against 0.9 to 2.8 ns before.

Sign-off's bench runs in Verilator
----------------------------------

``test=errors`` passes in the project's simulator but fails in sign-off's
bench, on the RTL and on both netlists. Verilator suspends a process at each
non-blocking assignment with an intra-assignment delay inside an automatic
task, where the language schedules the update and goes on. The testbench's
offer task makes three such 50 ps assignments before it waits for a ``clk``
edge. In the bad-EXTERNAL cases it is called at an ``hclk`` phase, and where
that falls less than 150 ps before a ``clk`` edge, the edge takes the
descriptor while the task still waits, and the next edge takes it again. A copy
of the testbench that prints from the offer task (under ``build/``, not
committed) showed it at 14,706.863 ns::

    OFFER 0000200000000389 on_edge 1 at 14706.8630 mark 624
    OFFER valid at 14706.9130
    OFFER data at 14706.9630
    OFFER blk at 14707.0130
    OFFER tick at 14707.9370 transfers 626

The EXTERNAL tile start is taken at 14,706.995 and 14,707.937 ns, the second
copy waits for beats that never come, and STATUS.IDLE never returns. The same
lines in a small module of our own show Verilator 5.046 holding the process
for the delay, and Icarus not. Whether a case hits the window depends on the
phase at which the case starts, so the failing gaps moved with each RTL change.
The run, gatesim on the netlists (18 of 20) and the coverage and mutants checks,
which need every run passing, stand as tool rows in signoff/pending, with
``make sim SIM_RUNS=test=errors`` in their place.

Layouts
-------

Each part was synthesized and laid out again from its repaired sources, with
its own flow settings and outline (``make rel40``, ``rel30``, ``rel20``). The
figures are the flow's own.

======  =================  =================  ===========  =========  ==========  ===============
part    cells after        global route WNS   final WNS    final      router DRC  area um2 (no
        synthesis, before  ps                 ps           hold ps                SRAMs)
======  =================  =================  ===========  =========  ==========  ===============
4.0     140,533 (141,617)  +10.1              +6.2         +7.9       0           27,995
3.0     143,159 (142,689)  -3.7               +2.7         +10.2      0           28,473
2.0     141,142 (141,189)  +10.6              +18.0        +9.5       0           27,987
======  =================  =================  ===========  =========  ==========  ===============

Each part has 30,612 registers, 13 more than before: two restart registers and
two synchronizers in each crossing, and the held drop report. The path from
``rst_n`` to ``desc_ready`` crosses the die from the north pin to the south
edge. In a trial of 4.0 it took 238 ps at SS, and in a trial of 3.0 202 ps,
against the 173 ps that a south input's budget of 330 ps would leave at 833 ps.
The budget for ``rst_n`` is therefore 250 ps, which leaves the block 361 ps at
941 ps and 253 ps at 833 ps.

Sign-off of 4.0
---------------

The first whole run on the new layout (``signoff run signoff/ipred_compact.toml
--record``, 87.7 minutes) failed three checks, all in the new scan mode: sdc
(the specification's limits give clocks and ports for func and shift only),
constrained (no bound on the paths between ``clk`` and ``hclk`` in that mode)
and exceptions (two false paths through the test pins matched nothing). The
scan mode now takes the shift mode's limits in the configuration that 2.0, 3.0
and 4.0 share, reads the crossing constraints, and bounds the test pins into
the ``hclk`` side like the crossings. The early checks of all three parts then
passed sdc 30 of 30, constrained 26 of 26 and exceptions 3 of 3.

The last whole run, with the scan mode as it is now, on the layout built again
(see below), gave this verdict (4 jobs, 93.2 minutes)::

    PASS  slack        54 of 54 items passed, 2748 s
    OPEN  gatesim      18 of 20 items passed, 3253 s
    OPEN  bench        13 of 14 items passed, 1428 s
    OPEN  coverage     1 of 2 items passed, 252 s
    OPEN  mutants      0 of 1 items passed, 1648 s
    PASS  exceptions   3 of 3 items passed, 5550 s
    PASS  constrained  26 of 26 items passed, 5553 s
    PASS  sdc          30 of 30 items passed, 5554 s
    SIGNOFF OPEN ipred_compact (not signed off): 25 passed; open: bench, coverage, mutants, gatesim

=================================  ==========================  ===========================
figure (sign-off unless named)     4.0 before (run rel40)      4.0 repaired (run fix40)
=================================  ==========================  ===========================
setup at SS                        +19.7 ps                    +9.6 ps (padded edge to
                                                               edge filter)
hold at FF                         +5.2 ps                     +7.9 ps (block size from the
                                                               gather stage to the pad)
``scan_en`` and ``scan_mode``      not timed                   setup +2.0 ns at SS, hold
(scan mode)                                                    +251 ps at FF
``rst_n`` to the two readies       no such path                +117 ps at SS against 361 ps
port registers about the mean      16.0 ps                     28.0 ps (limit 47.05 ps)
clock-pin slew at typical          37.4 ps                     34.4 ps
static IR drop                     0.98% VDD, 0.31% VSS        0.98% VDD, 0.37% VSS
power on the workload              32.03 mW                    31.64 mW
cells after synthesis              141,617                     140,533
registers' spread at SS (own)      42.2 ps                     45.5 ps, goal 35 **missed**
=================================  ==========================  ===========================

The own checks on the final layout passed 10 of 11 (scan, slices, utilization
58.9% at 2.052, SLVT 9.5%, clock tree, gated registers 30,209 of 30,612 and 8 of
8 SRAMs, clock-path slew 74.3 ps, pin order, four-state, pins against 2.0); the
registers' spread failed at 45.5 ps against 35. The synthesized, placed and
final netlists are proved equivalent (synthesized against the RTL, the others
against the synthesized one) and pass the name check. The placed design has no
failing endpoint with the constraints read again on the stitched netlist.

Not run or open: the mixed-stream power, DRC beyond the default draw (119 of
595 windows), the added-cell count and the SRAM path study of the new layout;
the whole sign-offs of 3.0 and 2.0; the hand-offs. The first try at 4.0's
hand-off failed its derivative comparison against the repaired 2.0, because
``scan_in[2]`` now starts its chain on an ``hclk`` register in 2.0 and on a
``clk`` register in 4.0, so its setup and hold arcs name another clock. A
change of the scan-mode constraints made the layout stages out of date while
that hand-off and the second whole run were running, so both were stopped and
the layout was built again. It gave the same final slack (+6.19 ps), and the
third run, whose verdict is above, ran on it.
