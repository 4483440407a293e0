Closing run: grid DRC and clock-path slew
=========================================

Run: from an empty build at commit dbafefe, ``make signoff SIGNOFF_FLAGS=--record``
(synthesis, layout to GDS, hand-off views, the whole sign-off at six jobs and
the own checks on ``6_final``). The hand-off step failed its model check (see
below), so the run stopped before sign-off. After the fix (commit 3ea0ae6) the
same build folder went on with ``make signoff SIGNOFF_FLAGS=--record``. Only
the hand-off models and the GDS merge were redone, and the routed DEF is
byte for byte the one that the trial runs below produced. The four-state check
joined the own checks after this run and was run on the same final netlist with
``make own-xcheck`` at commit e39d467. The picture (final2_routed.png) is ``make
layout-final-picture`` reduced to 900 pixels and 64 colours.

Grid DRC
--------

Run final1 failed two rules of the deck, M6.W.2 (M6 at most 640 nm across its
direction, 1,252 markers) and V7.M7.EN.1 (V7 enclosed by 11 nm of M7 on two
opposite sides, 249 markers). Both came from the stacked vias that joined the
M5 straps straight to the 1.6 um M8 straps. Such a stack leaves an M6 and an M7
landing pad as tall as the M8 strap, 1.54 um here, and the topmost cuts of the
V7 array sit at the pad's edge on every side.

The grid now joins each layer only to the next one. New M7 straps, 0.544 um
wide every 21.6 um, cross the M6 mesh and the M8 straps, and the M6 to M7 and
M7 to M8 arrays use a cut pitch of 80 nm, so V6 and V7 keep their 45 nm spacing.
A V7 array then sits on a long M7 strap, whose ends enclose it. The straps take
about 5% of the M7 tracks. Global routing still had no edge short of tracks and
the router ended with no violation.

Sign-off's DRC reads 140 of the die's 700 windows of 10 um. The default draw
found no marker outside the rules that stock blocks break, on a trial layout
with the new grid (commit 1c96f65, old pin places) and in the closing run, and
so did a second draw (``--seed 2``) on the closing run's layout, rebuilt by the
same flow to the same DEF. The two draws cover at most 280 windows, so part of
the grid over and beside the SRAMs and at the core edges was not read.

Clock-path slew
---------------

In final1, 11 pin and corner pairs were over the constraints' 75 ps clock-path
limit. Three causes were found by reading the nets:

* The SRAM clock twins: the twin of the leaf's parent drove the whole wire (up
  to 136 um) to the twin beside the SRAM pin, and that input reached 101 ps at
  SS. Moving the leaf twin halfway only moved the problem, since the SRAM clock
  pin (25 fF) then hung on 45 to 70 um of wire (85 ps). Repeaters (x16) now
  split any twin wire over 60 um, and the trunk twin is taken one tree level
  higher for each repeater, so that the SRAM keeps the registers' buffer count.
* ``hclk``: its pin sat among the AHB pins over the above-store SRAM, whose
  keep-out put the first buffer 12 um from the pin (84 ps at SS with the port's
  own driver). The pin now stands with ``clk`` and ``rst_n`` in the channel at
  the north centre, and the delay cells follow a port buffer, three rows inward.
* Three leaf buffers of the gather hung on a BUFx8 that drove two clusters
  60 um apart (79 ps). After the tree, every clock buffer whose loads see more
  than 62 ps at SS (placement estimate) is sized up, to BUFx24 at most. In this
  run three were sized up, and none was left over the target.

The slowest clock pin is now the input of the ``clk`` port buffer at 74.8 ps
(SS), which is set by the constraints' port driver (BUFx2) and 8 fF of outside
load on the port, not by the tree. That margin of 0.2 ps is thin, and an SoC
clock driver weaker than the constraints assume would break it.

The project's own clock-tree check on the final layout, before and after:

==========  ===============================  ===============================
corner      final1 clk: min, max, skew (ps)  final2 clk: min, max, skew (ps)
==========  ===============================  ===============================
SS          361.5, 474.3, 112.8              330.7, 450.4, 119.7
FF          207.5, 286.9, 79.5               201.3, 266.9, 65.6
TT          262.9, 354.6, 91.8               247.8, 332.5, 84.7
==========  ===============================  ===============================

Insertion delay fell at every corner and skew fell at FF and TT, but the SS
skew of ``clk`` grew by 6.9 ps, because the earliest register is now earlier
(330.7 ps against 361.5). We did not trace that register. ``hclk``: 69.2 to
68.1 ps of skew at SS. After the tree stage alone (placement estimate), the
SS skew of ``clk`` fell from 281 to 175 ps.

Timing model check
------------------

The first attempt stopped in ``make handoff``: the SS model gave the setup of
``desc_data[8]`` 0.3 ps kinder than the routed block, after the 2 ps guard, so
2.3 ps short before it. The guard is now 5 ps on every arc of the models.

Figures
-------

The whole sign-off run took 77 minutes at six jobs and gave SIGNOFF PASS:
28 checks passed, and frozen, antenna, rebuilt, levels, faults and record had
nothing to judge (record: the figures were written to runs/signoff.csv).
Excerpts::

    PASS  slack     setup/func/SS  0.016808 ns  u_assembly.prepared_mode[1] to u_datapath.u_window.col_ahead[0][17]
                    hold/func/FF   0.007946 ns  scan_in[5] to u_stores.u_l0_chroma.write_data[85]/SI
    PASS  ir        drop/VDD 1.6087 % (at most 3), 11.3 mV at u_stores.u_cfl_store.u_ram_hi
                    drop/VSS 0.69514 %, 4.87 mV at u_stores.u_l0_chroma.u_ram_hi
    PASS  drc       ran 258 rules on 140 of 700 windows; 134228 markers in 14 stock rules, not judged
    PASS  clocks    slew/func/TT 38.618 ps (at most 60); port_skew/func/SS/clk 0.011097 ns (at most 0.04705)
    SIGNOFF PASS ipred: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ==================  ==================
class                              final1              final2
=================================  ==================  ==================
DRC M6.W.2 markers                 1,252               0
DRC V7.M7.EN.1 markers             249                 0
clock pin and corner pairs over    11 (worst 101.0)    0 (worst 74.8)
75 ps
setup func SS / TT / FF (ps)       +3.9 / \- / \-       +16.8 / +210.3 / +286.3
hold func SS / TT / FF (ps)        \- / \- / +7.0       +30.2 / +18.3 / +7.9
setup shift SS (ps)                \-                  +2,144
hold shift SS / TT / FF (ps)       \-                  +23.0 / +17.7 / +7.9
static drop VDD / VSS              0.56% / 0.28%       1.61% / 0.70%
power, workload at TT              51.9 mW             52.7 mW
flow final setup / hold (ps)       -4.5 / +8.5         +8.5 / +5.1
=================================  ==================  ==================

A dash is a figure that the final1 record does not give. The static drop more
than doubled, because the stacks from M5 to M8 that fed the mesh at every
crossing are gone and the current now reaches M6 only through M7 straps every
21.6 um. The worst point is at the cfl store's SRAM in the north-east corner.
1.61% is within the 3% limit, but it leaves the SoC 1.39% of VDD (2.30% of VSS)
for its own grid. Denser M7 straps would lower it, at the cost of M7 tracks,
and were not tried.

The closing run's own-check step passed scan shift, slices, utilization, SLVT
share and clock trees, and was then stopped by mistake (we ended the wrong
process), so its make exited with status 2. The whole set, ``make own-checks
OWN_STAGE=6_final`` at commit e39d467, ran on the main checkout's layout, whose
``6_final.def`` is byte for byte the closing run's (same flow, same commit of
the design and layout scripts). Every own check passes there:

================  =====================================================  ======
check             figures                                                result
================  =====================================================  ======
scan shift        16 chains, 4,121 bits checked after 2,169 cycles       pass
slices            1,056 lane registers inside the regions of 8 lanes     pass
utilization       51.8% at start, aspect 1.800, 58.0% at the end         pass
SLVT share        10.4% of 185,512 standard cells                        pass
clock trees       30,613 register clock pins, 516 roots with trees       pass
gated flops       30,024 of 30,599 registers gated                       pass
clock-path slew   0 pins over 75 ps in both modes, worst 74.8 ps (SS)    pass
pin order         390 south and 124 north pins in the interface's order  pass
four-state        control outputs known at 309 clk and 145 hclk samples  pass
================  =====================================================  ======

Noted and left
--------------

* The flow's own final timing now agrees in sign with sign-off's (both meet),
  so no ECO stage was needed. The flow times several corners in one session
  on its own extraction, and sign-off one corner at a time; the two differ by
  a few picoseconds.
* The placed-design check failed chains 7 and 12 on the new placement: the
  first flop of each chain stood nearest its ``scan_out`` pin. The check now
  judges each end among the flops that could stand there, as the stitcher does.
* The placed-design check has no bad case in the selftest yet
  (``tests/cases/floorplan_pins_swapped.def`` is not wired to a target).
