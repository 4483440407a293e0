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
which need every run passing, stood as tool rows in signoff/pending, with
``make sim SIM_RUNS=test=errors`` in their place.

The specification's testbench has since been revised: the bad-EXTERNAL cases
and the case that returns EXTERNAL beats at once now step one ``clk`` edge
before their first offer, so each descriptor is driven within the cycle after
an edge. With it, sign-off's partial runs at level ``ipred`` passed bench 14 of
14, coverage 3 of 3, mutants 2 of 2 and gatesim 20 of 20, and at level
``ipred_compact`` bench 14 of 14, so the eight tool rows were taken out and
signoff/pending is empty. The three mutants that survive on every part (3, 22
and 98) are shown in Mutant survivors after the repair to be unobservable at
the ports.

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
3.0 b   143,159            -15.1              +5.8         +9.6       0           28,148
2.0 b   141,142            +10.5              +10.9        +11.3      0           28,093
3.0 c   143,159            -15.1              +6.0         +9.6       0           28,148
======  =================  =================  ===========  =========  ==========  ===============

Rows 3.0 b and 2.0 b (runs fix30b and fix20b) are the layouts that sign-off
took, after the scan stitch changes below; 3.0 b's final slack includes the
setup repair on its routed database. Row 3.0 c (run fix30c) is 3.0 with the
route ECO's two later mends (section Sign-off of 3.0), the layout that 3.0's
last whole sign-off passed on. Their areas are the flow's design area
less the SRAMs' 8,379 um2 at the final report (36,527 and 36,472 um2 with them).

Scan chains after the repair
----------------------------

The chains are stitched by location, so each new layout put other flops at the
ends of some chains. Two of the first layouts then broke a rule that the earlier
layouts had kept by chance:

* 2.0 (run fix20): chain 2 started on ``u_ahb.apply_data[8]``, an ``hclk``
  register, so the timing model gave ``scan_in[2]`` setup and hold against
  ``hclk``, where 4.0's model and 2.0's before gave them against ``clk``. The
  derivative comparison of 4.0's views with 2.0's failed on those arcs. 2.0's
  stitch now takes the scan clock from its settings (``IPRED_SCAN_CLOCK =
  clk``) and starts and ends every chain on a flop of it. A first try pinned
  only the start: chain 2 then ended on an ``hclk`` register, and the
  comparison failed on ``scan_out[2]`` instead. In run fix20b every chain starts
  and ends on a ``clk`` flop, with 8 lockup latches.
* 3.0 (run fix30): the whole sign-off failed crossings (15 of 16) after 17
  minutes. The ``hclk`` stretch of chain 5 ended on
  ``u_ahb.u_status_cdc.u_request_sync.stage1``, so the lockup latch after it was
  a second load of a synchronizer's first stage. 3.0's stitch (and 2.0's) now
  swaps such a flop with the nearest flop before it in its stretch; the stretch
  in run fix30b ends on ``u_ahb.u_status_cdc.restart_acknowledge``, and
  ``--only crossings`` passed 16 of 16.

The swap changes two flops' order in one chain, but every step after the
stitch then took other paths: run fix30b's routed layout missed setup by
13.4 ps on the flow's extraction (121 endpoints at the final report, 116 of
them from the edge padding into the edge filter), where run fix30 had met by
2.7 ps. At 833 ps such a draw is within what the placement's own spread
gives. Rather than draw again, 3.0's route stage now ends with a setup repair
on the routed database (``releases/3.0/flow/route_eco.tcl``): the routed nets
are extracted, ``repair_timing -setup`` aims at 15 ps without pin swaps, gate
clones or buffer removal, the cells that it added, resized or moved are
legalized with all others locked, and their 4,965 nets are routed again. It
changed 1,289 cells and took setup from -13.4 to +7.6 ps and hold from +9.7 to
+9.0 ps on its own extraction; the final report gives +5.8 ps and 0 router DRC
markers. 4.0's and 2.0's route stages have no such repair.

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
port registers about the mean      16.0 ps                     19.9 ps (limit 47.05 ps)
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

With the revised testbench and signoff/pending empty, the whole run on the same
layout (``signoff run signoff/ipred_compact.toml --record``, 4 jobs, 101.6
minutes, beside the mixed-stream power runs of 3.0 and 2.0 and a CI dry run)
gave SIGNOFF PASS, with the same timing, power and drop figures::

    PASS  bench        14 of 14 items passed, 568 s
    PASS  coverage     3 of 3 items passed, 786 s
    PASS  electrical   19 of 19 items passed, 2662 s
    PASS  slack        54 of 54 items passed, 2683 s
    PASS  gatesim      20 of 20 items passed, 3544 s
    PASS  mutants      2 of 2 items passed, 6059 s
    SIGNOFF PASS ipred_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Coverage is 99.95% of lines and 99.44% of branches, and mutants 28 of 30 and 19
of 20 (control), with the same three survivors as 2.0 and 3.0. The port
registers' figure in the table is the ``clk`` registers' at SS in the func
mode, as for the other parts; an earlier version of this record gave the scan
mode's 28.0 ps there, whose limit is 250 ps. An earlier start of this run was
stopped by the kernel for memory beside 3.0's whole run, after 6 minutes.

After the whole run, on the same layout: the mixed stream draws 28.52 mW at
typical against the goal of 30.0 (``signoff run
signoff/ipred_compact_power_mixed.toml --only power,goals``: power passed 4 of
4, and goals passed both power goals and stopped with an error on the lane
cycles, the loop and the die area, which a power run does not measure), and the layout adds 47,637 logic cells to synthesis (``make
added-cells`` without the tree stage's DEF, which these layouts do not write),
283 more than the repaired 2.0's 47,354, so the goal of fewer is missed.
Since 2.0 was laid out again after this run, ``--only frozen`` ran once more
against run fix20b's DEF and passed 2 of 2. Not run: DRC beyond the default
draw (119 of 595 windows) and the SRAM path study. A change of the scan-mode constraints made the layout stages out of
date while the first hand-off and the second whole run were running, so both
were stopped and the layout was built again. It gave the same final slack
(+6.19 ps), and the third run, whose verdict is above, ran on it.

Sign-off of 3.0
---------------

The first whole run on run fix30 was stopped after 17 minutes, when crossings
had failed (see Scan chains after the repair). The whole run on run fix30b
(``signoff run signoff/ipred_1200.toml --record``, 4 jobs, 114.5 minutes)
gave SIGNOFF FAIL, with 28 checks passed and one failed::

    FAIL  electrical   9 of 19 items passed, 3054 s
          fail slew/func/SS: 5 pins over; worst u_ahb._549_/C2 0.3686 ns (at most 0.32)
          fail port_buffers: 1 ports meet logic with no buffer or pad between: hwrite
    PASS  slack        54 of 54 items passed, 3074 s
    PASS  crossings    16 of 16 items passed, 495 s
    PASS  bench        14 of 14 items passed, 888 s
    PASS  gatesim      20 of 20 items passed, 2802 s
    PASS  mutants      2 of 2 items passed, 6757 s
    SIGNOFF FAIL ipred_1200 (not signed off): 28 passed; failed: electrical

The slew failed on the same five pins in every mode and corner: 14 of the 16
REVISION tie cells that drive a bit stood at the south-east corner of the core,
331 to 345 um from their loads in the AHB block at the north edge, where
placement had left them (their nets are kept from repair). The port check
failed because the placement's repair had put an AND5 input on the ``hwrite``
port net beside the port's inverter. Both were already in the global-routed
database, before the route ECO. 3.0's route ECO now also moves each such tie
pair beside the nearest load of its bit and buffers each port that meets logic
(``hwrite``, and ``scan_out[5]``, ``[6]`` and ``[14]``, which share their nets
with logic). The layout built with it is run fix30c (flow: setup +6.0 ps, hold +9.6 ps, no
slew, fanout or capacitance violation, 0 router DRC). A partial run on it
(``--only electrical,crossings,frozen``, beside 2.0's whole run) passed
electrical 19 of 19, crossings 16 of 16 and frozen 4 of 4 (against run
fix20b's DEF). Its whole run (``signoff run signoff/ipred_1200.toml --record``,
4 jobs, alone, 106.8 minutes) gave SIGNOFF PASS::

    PASS  electrical   19 of 19 items passed, 3399 s
    PASS  slack        54 of 54 items passed, 3422 s
    PASS  gatesim      20 of 20 items passed, 3548 s
    PASS  mutants      2 of 2 items passed, 6299 s
    PASS  ir           2 of 2 items passed, 4171 s
    SIGNOFF PASS ipred_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

An earlier start of that run stopped when the disk filled and three checks
crashed (macros, gatesim and mutants), so it was run again from the start on
the same inputs.

=================================  ==========================  ==========================
figure (sign-off unless named)     3.0, run fix30b (FAIL)      3.0, run fix30c (PASS)
=================================  ==========================  ==========================
setup at SS                        +12.5 ps                    +11.8 ps (``pred_ready`` to
                                                               the output entry gate's
                                                               enable)
hold at FF                         +3.2 ps                     +3.2 ps (``desc_data[33]``
                                                               to its port register), func,
                                                               shift and scan
``scan_en`` and ``scan_mode``      setup +2.08 ns, hold +50.6  setup +2.08 ns at SS, hold
                                   ps                          +50.7 ps at FF
``rst_n`` to the two readies       +24.7 ps                    +24.7 ps at SS
                                                               (``desc_ready``) against
                                                               253 ps
slew at SS, worst pin              369 ps (limit 320)          within 320 ps, 0 pins over
port registers about the mean      15.9 ps                     16.0 ps (limit 41.65 ps)
clock-pin slew at typical          35.9 ps                     36.4 ps
static IR drop                     1.07% VDD, 0.30% VSS        1.07% VDD, 0.30% VSS
power on the workload              34.44 mW                    34.44 mW (goal 36.7)
coverage                           99.95%, 99.44%              99.95% of lines, 99.44% of
                                                               branches
mutants                            28 of 30, 19 of 20          28 of 30, control 19 of 20
registers' spread at SS (own)      48.2 ps                     48.1 ps, goal 35 **missed**
cells added by the layout (own)    46,353                      46,357
=================================  ==========================  ==========================

The bench, gatesim, coverage and mutants passed in full at this level in both
runs. The survivors are the same three as on 2.0 (Mutant survivors after the
repair). The synthesized, placed and final netlists of run fix30c are
equivalent and pass the name check, and its own checks passed 10 of 11: the
registers' spread is 48.1 ps against the goal of 35 ps (39.9 ps in run rel30),
the clock-path slew 73.8 ps and the SLVT share 15.4%.

After the whole run, on the same layout, the mixed stream draws 30.78 mW at
typical against 3.0's goal of 32.8 (``signoff run
signoff/ipred_1200_power_mixed.toml --only power,goals``: power passed 4 of 4,
and goals passed both power goals and stopped with an error on the three
figures that a power run does not measure), against 31.0 mW before the repair.

Sign-off of 2.0
---------------

The first whole run of 2.0, on the layout whose chains only started on
``clk``, was stopped after about 40 minutes, when that layout was replaced. The
whole run on run fix20b (``signoff run signoff/ipred.toml --record``, 4 jobs,
96.2 minutes, beside 3.0's layout, equivalence, own checks and hand-off runs)
gave SIGNOFF OPEN::

    OPEN  bench        13 of 14 items passed, 366 s
    OPEN  coverage     1 of 2 items passed, 365 s
    OPEN  mutants      0 of 1 items passed, 940 s
    OPEN  gatesim      18 of 20 items passed, 3550 s
    PASS  electrical   19 of 19 items passed, 3296 s
    PASS  slack        54 of 54 items passed, 3314 s
    PASS  frozen       4 of 4 items passed, 754 s
    PASS  crossings    16 of 16 items passed, 785 s
    SIGNOFF OPEN ipred (not signed off): 25 passed; open: bench, coverage, mutants, gatesim

The open items are the four tool rows: the seven bad-EXTERNAL cases of
``test=errors`` fail in Verilator at 941 ps as in 4.0, and ``make sim
SIM_DESIGN=releases/2.0/design.json SIM_RUNS=test=errors`` passes.

=================================  ==========================================
figure                             2.0, run fix20b
=================================  ==========================================
setup at SS                        +16.9 ps (padded edge into the edge
                                   filter)
hold at FF                         +9.6 ps (a scan path into a lane
                                   register), func, shift and scan
``scan_en`` and ``scan_mode``      setup +3.18 ns at SS, hold +35.1 ps at FF
``rst_n`` to the two readies       +101.9 ps at SS (``desc_ready``) against
                                   361 ps
port registers about the mean      19.5 ps (limit 47.05 ps)
clock-pin slew at typical          33.1 ps
static IR drop                     1.00% VDD, 0.26% VSS
power on the workload              31.85 mW (goal 33.0)
cells after synthesis              141,142
=================================  ==========================================

The own checks on the final layout passed 10 of 11 (SLVT 9.4%, clock-path
slew 74.8 ps); the registers' spread is 43.7 ps against the goal of 30 ps
(46.4 ps in run rel20). The synthesized, placed and final netlists are
equivalent and pass the name check, and the placed design has no failing
endpoint.

With the revised testbench and signoff/pending empty, the whole run on the same
layout (``signoff run signoff/ipred.toml --record``, 6 jobs, 85.6 minutes,
beside a CI dry run) gave SIGNOFF PASS, with the same timing, power and drop
figures::

    PASS  bench        14 of 14 items passed, 240 s
    PASS  coverage     3 of 3 items passed, 398 s
    PASS  gatesim      20 of 20 items passed, 2455 s
    PASS  mutants      2 of 2 items passed, 3432 s
    PASS  slack        54 of 54 items passed, 2430 s
    SIGNOFF PASS ipred: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Coverage is 99.95% of lines and 99.43% of branches, and mutants 28 of 30 and 19 of
20 (control), with the survivors of Mutant survivors after the repair. An earlier
start of this run was stopped by the kernel for memory beside 4.0's whole run.

On the same layout, the mixed stream draws 28.63 mW at typical against the goal
of 30.0 (``signoff run signoff/ipred_power_mixed.toml --only power,goals``,
with the same result pattern as 3.0's), against 29.0 mW before the repair.

Hold of the test pins at the hclk side and of rst_n at the readies
------------------------------------------------------------------

Two hold checks were in no sign-off mode: ``scan_en`` and ``scan_mode`` into
the ``hclk`` registers and clock gates (the scan mode bounded those paths like
a crossing and cut their hold), and ``rst_n`` into ``desc_ready`` and
``wb_ready`` (a hold exception on every path from the pin). Sign-off's
constraints of the three parts now time both; the layouts are unchanged.

* Scan mode: both pins get the tester's input timing at ``hclk``'s tree as
  well as at ``clk``'s, and every register and clock gate is timed from both,
  for setup and hold, with no exception between the two trees, since one tester
  clock drives both ports.
* ``rst_n``: sign-off's modes read ``reset.sdc``, whose hold exception covers
  only the paths into the core, and whose minimum delay of 0 holds the paths
  into the two readies to a south output's hold budget from the earliest arrival
  of ``rst_n``'s window (0 to 250 ps after the ``clk`` edge).

The first cut put the new reset lines into ``ports.sdc``. Synthesis reads the
functional constraints, so a clean clone then synthesized 4.0 to another
netlist. The reset's lines were split into ``reset.sdc`` for sign-off and
``reset_build.sdc``, the lines the layouts were built with, for synthesis
(``ipred_synth.sdc``) and the flow. A clean clone of commit 00a7edf then
rebuilt 4.0, 3.0 and 2.0 (``make rel40-layout rel30-layout rel20-layout``) bit
for bit: the synthesized netlists, placed and final DEFs equal, and the GDS
equal with dates zeroed.

The first cut of the scan mode kept the pairing of one tree's timing with the
other tree's registers bounded, by four exceptions from a clock through the
pins' first loads. The whole sign-off of 2.0 with it (6 jobs) failed only
exceptions, 2 of 3 items::

    FAIL  exceptions   2 of 3 items passed, 6193 s
            fail paths: 4 of 16 exceptions match no path in any mode: set_max_delay at
            releases/2.0/constraints/ipred_scan.sdc:37, set_false_path at ...:40, set_max_delay at ...:42,
            set_false_path at ...:45
    SIGNOFF FAIL ipred (not signed off): 28 passed; failed: exceptions

Without them, all four pairings are timed, and an early run on 2.0's final DEF
(``--early``) passed exceptions 3 of 3, constrained 26 of 26 and sdc 30 of 30.
Then, on the constraints as committed:

* 4.0: whole sign-off of run fix40 (``signoff run signoff/ipred_compact.toml
  --record``, 6 jobs, 91 minutes)::

      PASS  slack        54 of 54 items passed
      PASS  exceptions   3 of 3 items passed
      PASS  constrained  26 of 26 items passed
      PASS  sdc          30 of 30 items passed
      figures: ... setup_slack_ns=0.009591 hold_slack_ns=0.00788 ... exceptions=12 excepted_endpoints=17322
      SIGNOFF PASS ipred_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

* 3.0 and 2.0: sign-off's timing checks alone first (``--only timing``, 2
  jobs, on runs fix30c and fix20b; 107 and 95 minutes, 2.0's at its second
  start after the kernel stopped the first beside 4.0's whole run for memory),
  each SIGNOFF PARTIAL with all 8 timing checks passed and the figures below.
  Then the whole sign-offs, one at a time with 6 jobs and ``--record``, 3.0's
  beside a clean clone's build (``signoff run signoff/ipred_1200.toml``, 95.3
  minutes)::

      PASS  electrical   19 of 19 items passed
      PASS  slack        54 of 54 items passed
      PASS  corners      14 of 14 items passed
      PASS  exceptions   3 of 3 items passed
      PASS  clocks       24 of 24 items passed
      PASS  constrained  26 of 26 items passed
      PASS  sdc          30 of 30 items passed
      figures: ... period_ns=0.833 setup_slack_ns=0.011767 hold_slack_ns=0.003196 ... exceptions=12 excepted_endpoints=17306
      SIGNOFF PASS ipred_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

  and 2.0's, on ``reset.sdc`` with the endpoint fix below (``signoff run
  signoff/ipred.toml``, 84.9 minutes)::

      PASS  electrical   19 of 19 items passed
      PASS  slack        54 of 54 items passed
      PASS  corners      14 of 14 items passed
      PASS  exceptions   3 of 3 items passed
      PASS  clocks       24 of 24 items passed
      PASS  constrained  26 of 26 items passed
      PASS  sdc          30 of 30 items passed
      figures: ... period_ns=0.941 setup_slack_ns=0.016866 hold_slack_ns=0.009571 ... exceptions=12 excepted_endpoints=17313
      SIGNOFF PASS ipred: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The new hold paths at FF, from each run's per-endpoint slack (``sta.tsv``), in
every mode that has them:

=====  =================  =================  ======================  =================
part   ``scan_en`` into   ``scan_en`` into   ``rst_n`` into          run
       ``clk`` (ps)       ``hclk`` (ps)      ``wb_ready``,
                                             ``desc_ready`` (ps)
=====  =================  =================  ======================  =================
4.0    +240.7             +313.4             +118.1, +122.2          whole sign-off
3.0    +35.2              +369.1             +102.4, +115.9          whole sign-off
2.0    +27.9              +55.6              +126.4, +131.5          whole sign-off
=====  =================  =================  ======================  =================

The ``clk`` column now includes ``hclk``'s timing of the pins: before, 3.0 and
2.0 read +50.7 and +35.1 ps there from ``clk``'s timing alone. In 2.0 the
``hclk`` side holds 228 scan-enable pins, its worst at
``u_ahb.u_status_cdc.dst_data[36]``. The worst hold of each part is unchanged
(+7.9, +3.2 and +9.6 ps, register paths), and so are setup and the bound from
``rst_n`` at SS.

Hand-offs
---------

The views of the three parts were built again in a clean clone at commit
76982a7, from final layouts equal to the signed-off ones (next section), with the
constraints as committed (``make -j2 rel30 rel40``: ``handoff-2.0``,
``handoff`` and ``handoff-3.0`` in 784, 772 and 766 s, two jobs each). Every
view read back, and the timing models were held to the routed blocks:

=====  ===============================  =================  ========================================
part   model against block, least       ``clk`` minimum    release comparison
       margin                           period at SS
=====  ===============================  =================  ========================================
2.0    +4.18 ps (``scan_out[7]``)       930.1 ps           PASS against 1.1, base mode: 4 arcs
                                                           removed, 9 added
3.0    +1.75 ps (``desc_data[6]``)      820.4 ps           PASS against 2.0, base mode: 4 arcs
                                                           removed, 4 added (chain 4 on ``hclk``)
4.0    +7.68 ps (``desc_data[7]``)      934.8 ps           PASS against 2.0, derivative mode: the
                                                           same pins, buses and arcs
=====  ===============================  =================  ========================================

Against the views built before ``reset.sdc``, the LEF, both netlists, the pin
table and the SPEF are equal, the GDS equal with dates zeroed, and each Liberty
model has one arc more per corner, the hold of ``rst_n`` against ``clk`` (2.0's
comparison with 1.1 counted 8 added arcs before). The SDCs carry the new reset
lines. The guard is 5 ps on every arc of 2.0 and 3.0 and 11 ps on 4.0's. 3.0's
least margin of 1.75 ps means that the tool gave ``desc_data[6]``'s setup 3.25
ps short of the block's at one corner, which the guard covers. Releases 1.1 and
1.0 keep their views: the clone built them again on the way, with the
constraints kept in ``releases/1.1/constraints``, and their synthesized
netlist, routed DEFs and GDS (dates zeroed) match the md5 prefixes of run rel11
(d9b22343, 21c55771, cf1ba05f, de222ed2, 1223b906).

The hold exception's endpoints, and a clean rebuild
---------------------------------------------------

The first build of 2.0's views with ``reset.sdc`` failed its read-back of the
func SDC::

    Warning 1551: build/handoff_2_0/ipred_func.sdc line 1274, 'u_reset_sync._05_/A' is not a valid endpoint.
    FAIL: build/handoff_2_0/ipred_func.sdc on build/handoff_2_0/ipred.v, 1 problems above

The hold exception from ``rst_n`` took its ends from the pin's fanout, and in
the functional mode, with ``scan_mode`` held at 0, the fanout stops at the input
of the bypass gate that the constant blocks. That pin is no path endpoint, so
the timer dropped it from the exception with the same warning when reading
``reset.sdc`` itself, and timing did not change. ``reset.sdc`` now leaves out a
fanout end that has a timing arc on to a gate output, unless it is a latch's
data pin. An own OpenSTA session on 2.0's netlist at SS showed the func mode's
ends going from 2 (the gate input and the synchronizer's first stage) to 1,
with no warning, and the shift mode's staying at 4,213. The views then read
back (above). 2.0's whole sign-off ran with the fix and 3.0's before it.
4.0's ran again with the fix (``signoff run signoff/ipred_compact.toml
--record``, 4 jobs, 105.1 minutes, beside a CI dry run), with the same setup,
hold, scan-pin and ``rst_n`` figures as before::

    PASS  slack        54 of 54 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  26 of 26 items passed
    PASS  sdc          30 of 30 items passed
    figures: ... setup_slack_ns=0.009591 hold_slack_ns=0.00788 ... exceptions=12 excepted_endpoints=17321
    SIGNOFF PASS ipred_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

An early run on 3.0's final DEF with the fix (``signoff run
signoff/ipred_1200.toml --early ...rel30/6_final.def``, 2 jobs, 30 minutes)
gave::

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  26 of 26 items passed
    PASS  sdc          30 of 30 items passed
    figures: timed_endpoints=2.1948e+05 exceptions=12 excepted_endpoints=17305 max_delays_ns=11.166
    SIGNOFF PARTIAL ipred_1200 (not signed off): 5 passed; not run: design, bench, ...

Its 17,305 excepted endpoints are one fewer than the whole run's 17,306: the
gate input that the fix leaves out. 2.0's went from 17,314 (timing checks
alone, before the fix) to 17,313 and 4.0's from 17,322 to 17,321 the same
way.

The same clean clone, taken at commit 14545fd and brought forward to 76982a7,
built under ``make -j2``, which showed two faults of the make files:

* ``make -j2 rel20 rel30`` failed in 3.0's route stage: the layout flow's
  route and fill steps have no order between them, so fill read the routed
  database before the router had written it (``ORD-0007 ... 5_2_route.odb does
  not exist``). The flow's make now runs its steps one at a time (``-j1``).
* ``make -j2 rel30 rel40`` failed in the clock-tree stage of 1.0's layout: 3.0's
  hand-off and 4.0's each made 2.0's views, and with them 1.1's and 1.0's
  layouts, in a make of its own, so two makes wrote the same folders (``mv:
  cannot stat ... 4_1_cts.tmp.log``). Each release's hand-off is now a
  prerequisite of its target, and 3.0's hand-off takes 2.0's, so the top make
  builds a shared release once.

``make -j2 rel30 rel40`` then passed, every stage rerun since the constraint
folders had changed. The synthesized netlists, placed databases, final DEFs,
netlists and SPEF of 2.0, 3.0 and 4.0 equal those that were signed off, and
their GDS are equal with dates zeroed.

rst_n as a tester input in test mode
------------------------------------

In test mode (``scan_mode`` at 1) the reset synchronizer's bypass takes
``rst_n`` to the synchronous reset of every core register, so capture takes
it like any tester input. Until this change every sign-off mode cut its hold
into the core (``set_false_path -hold`` to every fanout end but the two
readies) and gave it no input delay, so its only check in the shift and scan
modes was the bound of one period; the build's constraints
(``reset_build.sdc``) cut its hold too, so no repair saw these paths.

``reset.sdc`` now takes the mode from ``reset_test_mode``, which each mode's
file sets. In the shift and scan modes ``rst_n`` gets the tester's input timing
at ``clk``'s tree, 0 to a fifth of the tester period after the registers' mean
clock arrival (0 to 1,000 ps), and no exception; in the functional mode it
keeps the one-period bound, the window of 0 to 250 ps into the two readies and
the hold exception, whose only remaining end is the synchronizer's first stage.
An own OpenSTA session on the fanout of ``rst_n`` in 4.0's signed-off netlist
found 4,215 ends in the scan mode: 3,698 scan-flop D pins (the synchronizer's
first stage among them), 515 clock-gate enables and the two readies, and no
data pin of an ``hclk`` register. The constraints' own check passed on the
synthesized netlists of the three parts in all three modes.

The same own session, with sign-off's SPEF of the three signed-off layouts (the
stock FF Liberty, so within a few ps of sign-off's), timed every path from
``rst_n`` in the scan mode:

=====  ====================  ===================================  ===============
part   hold at FF, worst     the next end                         setup at SS,
                                                                  worst
=====  ====================  ===================================  ===============
4.0    +44.4 ps              above +90 ps                         +3,073.8 ps
3.0    -5.6 ps               above +70 ps                         +3,161.1 ps
2.0    -9.3 ps               above +80 ps                         +3,286.6 ps
=====  ====================  ===================================  ===============

Each worst end is ``u_reset_sync.u_sync.stage1/D``, the synchronizer's first
stage, which stands a few um from the pin behind the port's input buffer; every
other end lies behind the bypass gate and the reset's buffer tree. 2.0's also
read -1.3 ps at SS. 4.0 needs no change.

The route stages of 3.0 and 2.0 now pad these paths on the routed database
(``route_eco.tcl`` of each flow; 2.0's flow had none before). After detailed
routing, and in 3.0 after its setup repair, tie moves and port buffers, the
hook extracts the wires, cuts the build's hold exception from ``rst_n``, gives
it the tester's earliest arrival at the registers' mean clock arrival, and puts
BUFx2 cells in front of each end short of the flow's hold margin of 15 ps, one
at a time, until it holds the margin. Only the new cells are legalized, with
every other cell locked, and only the split nets are routed again. The first
runs stopped twice on faults of the new hook, each mended in its own commit:
the route step does not receive ``HOLD_SLACK_MARGIN``, and the window counted
from the ideal edge until ``::clock_tree_built`` was set, which put 4,192 ends
short by up to 400 ps and stopped at the limit of six buffers an end. The
third run, ``make rel20-layout`` and ``make rel30-layout`` in a second
working tree with an empty build, reran every layout stage from synthesis to the same synthesized netlists
and placed databases, and gave:

=====  ==========================  =========================  ==========================
part   before the pad (flow)       buffers                    after routing (flow)
=====  ==========================  =========================  ==========================
3.0    -4.57 ps, 1 end short       2 at the first stage       +21.49 ps, 0 ends short
2.0    -9.05 ps, 1 end short       2 at the first stage       +15.38 ps, 0 ends short
=====  ==========================  =========================  ==========================

These are runs fix30d and fix20c. The flow's own setup and hold at the final
stage are those of fix30c and fix20b (+6.0 and +9.6 ps, +10.9 and +11.3 ps),
and each has two cells more (0.1 and 0.2 um2). An own session on fix20c's
final netlist and the flow's SPEF read +13.7 ps (scan mode) and +12.7 ps (shift
mode) at the first stage at FF.

Whole sign-offs with the new constraints:

* 4.0, run fix40 (layout unchanged; ``signoff run signoff/ipred_compact.toml
  --record``, 4 jobs, 107.2 minutes, beside the two route ECO builds)::

      PASS  slack        54 of 54 items passed, 3031 s
      PASS  exceptions   3 of 3 items passed, 6382 s
      PASS  constrained  26 of 26 items passed, 6386 s
      FAIL  sdc          28 of 30 items passed, 6386 s
              fail input_delay/shift: rst_n: no [[timing.port]] gives input_ns (the SDC has [0, 1] ns against the mean clock arrival at SS)
              fail input_delay/scan: rst_n: no [[timing.port]] gives input_ns (the SDC has [0, 1] ns against the mean clock arrival at SS)
      figures: ... setup_slack_ns=0.009591 hold_slack_ns=0.00788 ... exceptions=12 excepted_endpoints=457 max_delays_ns=6.632
      SIGNOFF FAIL ipred_compact (not signed off): 28 passed; failed: sdc

  Every other check passed, with the figures of the earlier whole run; the
  excepted endpoints fell from 17,321 to 457, since the shift mode's
  exception to 4,213 ends is gone. The sign-off configuration gave ``rst_n``
  no port bar in the test modes. ``signoff/ipred_reset_test.toml``, which the
  configurations of 4.0, 3.0 and 2.0 now include, gives it the scan pins'
  bar, 0 to 20% of the tester period. A run of the sdc check alone on 4.0
  (``--only sdc``, 1 job) beside 3.0's whole run was stopped by the kernel for
  memory after 114 minutes (an audit session killed, ``ERROR sdc``). An early
  run on 4.0's final DEF (``signoff run signoff/ipred_compact.toml --early
  .../rel40/6_final.def``, 2 jobs, 30 minutes, beside 2.0's whole run) then
  gave::

      PASS  exceptions   3 of 3 items passed, 1776 s
      PASS  constrained  26 of 26 items passed, 1778 s
      PASS  sdc          30 of 30 items passed, 1779 s
      SIGNOFF PARTIAL ipred_compact (not signed off): 5 passed; not run: design, bench, ...

  A whole run of 4.0 on the configuration as committed was not run in this
  pass: three whole runs one after the other did not fit beside the layout
  work, and 3.0's and 2.0's, whose layouts changed, went first.

* 3.0, run fix30d (``signoff run signoff/ipred_1200.toml --record``, 6 jobs,
  105.1 minutes, with the port bar; beside a CI dry run and 4.0's sdc check)::

      PASS  slack        54 of 54 items passed, 3122 s
      PASS  exceptions   3 of 3 items passed, 6300 s
      PASS  constrained  26 of 26 items passed, 6303 s
      PASS  sdc          30 of 30 items passed, 6303 s
      figures: ... period_ns=0.833 setup_slack_ns=0.011767 hold_slack_ns=0.003196 ... exceptions=12 excepted_endpoints=441 max_delays_ns=6.416
      SIGNOFF PASS ipred_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

  The figures of every other check equal fix30c's: IR drop 1.07% and 0.30%,
  clock-pin slew 36.4 ps, port registers 16.0 ps about the mean, 34.4 mW,
  coverage 99.95% and 99.44%, mutants 28 of 30 and 19 of 20.

* 2.0, run fix20c (``signoff run signoff/ipred.toml --record``, 6 jobs,
  99.7 minutes, with the port bar; beside 4.0's early run and 2.0's own
  equivalence runs)::

      PASS  slack        54 of 54 items passed, 2976 s
      PASS  exceptions   3 of 3 items passed, 5929 s
      PASS  constrained  26 of 26 items passed, 5932 s
      PASS  sdc          30 of 30 items passed, 5933 s
      figures: ... period_ns=0.941 setup_slack_ns=0.016866 hold_slack_ns=0.009571 ... exceptions=12 excepted_endpoints=449 max_delays_ns=6.632
      SIGNOFF PASS ipred: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

  Workload power 31.9 mW; IR drop 1.00% and 0.26%, as fix20b's.

Per-endpoint slack from ``rst_n`` in each run (``sta.tsv``: each endpoint's
worst path with its startpoint). An endpoint shows ``rst_n`` only where its
worst path starts there, so most of the 4,213 ends, whose worst hold path
starts at ``scan_en``, ``scan_mode`` or a register, do not; the own session
above timed all 4,215 from ``rst_n``. Sign-off's ``hold.rpt`` lists the five
worst paths of each group, which are register paths closer than these:

=====  =====================  ======================  =================================  ======
part   ``rst_n`` hold at FF   ``rst_n`` setup at SS   worst hold at FF, every mode       run
       (shift, scan)          (shift, scan)
=====  =====================  ======================  =================================  ======
4.0    +44.4 ps, first stage  +3,074.4 ps (a clock    +7.9 ps (register path)            fix40
                              gate's enable, shift)
3.0    +20.0 ps, first stage  +3,161.1 ps (a clock    +3.2 ps (``desc_data[33]``)        fix30d
                              gate's enable, shift)
2.0    +15.9 ps, first stage  +3,286.5 ps (a clock    +9.6 ps (scan path into a lane     fix20c
                              gate's enable, shift    register)
                              and scan)
=====  =====================  ======================  =================================  ======

The window's guard in the hook (FLW-0822, no clock arrival to count from) was
seen to stop an own laypnr session on 2.0's routed database that had the tree
but not ``::clock_tree_built``. The limit of six buffers an end (FLW-0821)
stopped the first run above.

The views of the three parts were built again in that working tree (``make
-j2 rel30 rel40``, which builds 2.0, 1.1 and 1.0 on the way, from an empty
build). Every view read back, every model-against-block check passed, and the
release comparisons passed: 2.0 against 1.1 and 3.0 against 2.0 in the
base-layer mode, 4.0 against 2.0 in the derivative mode. Against the views of
the earlier layouts (fix20b, fix30c and fix40, built in the clean clone
above):

* 4.0: only ``ipred_shift.sdc`` and ``ipred_scan.sdc`` differ, by the reset's
  lines; its layout is unchanged (the same final DEF).
* 3.0 and 2.0: the shift and scan SDCs differ the same way, the func SDC only
  in the order of two lines, and the netlists by the two buffers. The LEF and
  the pin table are equal. The Liberty models differ in their area (+0.146
  um2 in 2.0) and in the values of a few arcs at ``rst_n``, ``desc_ready`` and
  ``wb_ready`` and of the clock-tree arcs, by hundredths of a ps; the
  model-against-block tables, the ``clk`` minimum periods (930.1 and 820.4 ps)
  and the release comparisons' verdicts are as before. The comparison of 2.0
  with 1.1 counts 185,796 instances (-463) and 47,724 added.

The own checks ran on the three final layouts in that working tree's build
(``make own-checks`` with each release's settings, as ``make signoff-4.0``,
``signoff-3.0`` and ``signoff-2.0`` take them). Every check passed but the
registers' spread, which reads as before: 45.5 ps (4.0, against 35), 48.1 ps
(3.0, against 35) and 43.7 ps (2.0, against 30). The added-cell count gives
46,359 cells for fix30d and 47,356 for fix20c, two more each; it failed on the
pads until they became a kind of their own (``scripts/added_cells.py``).
