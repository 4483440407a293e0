First full pass to GDS and sign-off
===================================

Run: ``make synth layout-final`` and ``signoff run signoff/ipred.toml -j 6
--record`` on commit a41aa77 (RTL frozen at e0e43cc), then ``make own-checks
OWN_STAGE=6_final``. The picture (final1_routed.png) is ``make
layout-final-picture`` reduced to 900 pixels and 64 colours with ImageMagick's
``convert``.

What changed since place3
-------------------------

The placed paths of place3 were closed in three ways. The RTL took its
conditions and sums a cycle earlier where that was free (intake head register,
one-hot picks in the sequencer, CfL sums in stages, window step tables) and
added one stage to the loop, the prepared-edge register behind the edge
filter (loop 10 to 11 cycles). Synthesis builds the core clock with 100 ps of
setup margin, because its sums were built to the last picosecond and lost 100
to 300 ps to placement. The layout fixes the lane columns before the flow's
timing-driven placement, repairs setup right after placement, and reads the
constraints again after the scan swap and after stitching, which had dropped
the crossing exceptions and timed scan pins against the wrong clock.

Flow figures
------------

=============  ==========  =========  =========  ===========================
stage          setup WNS   TNS        hold WNS   other
=============  ==========  =========  =========  ===========================
placement      +8.7 ps     0          \-         51.8% at placement start
global route   +9.9 ps     0          \-         0 edges short of tracks
final          -4.5 ps     -9.8 ps    +8.5 ps    0 router DRC, 0 antenna
=============  ==========  =========  =========  ===========================

The flow's final timing (its own extraction, several corners in one session)
had three endpoints short by up to 4.5 ps; sign-off, one corner at a time on its
own extraction, finds every path met. The flow's stages took 343 s from the
netlist to GDS at 4 threads (6 for detailed routing), 3.5 GB at most, and the
whole sign-off run 72 minutes at six jobs.

Sign-off
--------

Every check passed except DRC. Excerpts::

    PASS  slack     setup/func/SS  0.003883 ns  u_assembly.u_pad.above[1250] to u_assembly.u_filter...stored[4][9]
                    hold/func/FF   0.007012 ns  wb_data[159] to u_intake.head_data[159]
    PASS  clocks    slew/func/TT 39.853 ps (at most 60); port_skew/func/SS/clk 0.017282 ns (at most 0.04705)
    PASS  ir        drop/VDD 0.562 % (at most 3); drop/VSS 0.281 %
    PASS  equiv, rtl, structure, crossings, gatesim, lvs, routing, grid, power, electrical, sdc
    PASS  mutants   28 of 30, control 20 of 20
    OPEN  drc       rule/M6.W.2: 1252 of 'Max. vertical width of M6 : 640nm'
                    rule/V7.M7.EN.1: 249 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
    figures: synth_cells=140608 die_area_um2=65105 core_area_um2=62826 cell_area_um2=27843
             power_mw=51.875 setup_slack_ns=0.003883 hold_slack_ns=0.007012

The two DRC rules come from one cause. The grid connects the M5 straps to the
1.6 um M8 straps through stacked vias, and the stack leaves landing pads on M6
and M7 as large as the crossing, so M6 is wider than its 640 nm maximum and V7
lacks its enclosure. The markers lie on every crossing under the M8 straps. A
smaller stack array, or an M6 to M8 connection through the M6 straps, should
clear both; neither has been run. The rtl check proved 90,417 of 93,270 points
and took the rest (sums in the DC unit among them) from 20,000 random cycles.

Own checks
----------

================  =====================================================  ======
check             figures                                                result
================  =====================================================  ======
scan shift        16 chains, 4,121 bits checked after 2,169 cycles       pass
slices            1,056 lane registers inside the regions of 8 lanes     pass
utilization       51.8% at start, aspect 1.800, 58.0% at the end         pass
SLVT share        8.5% of 186,012 standard cells                         pass
clock trees       30,615 register clock pins, 516 roots with trees       pass
gated flops       30,024 of 30,599 registers gated                       pass
clock-path slew   11 pin and corner pairs over 75 ps, worst 101.0 ps     fail
================  =====================================================  ======

The slew misses are the inputs of the SRAM clock twins (the wire from the twin
of the leaf's parent to the twin beside the SRAM pin is long), one buffer of the
``hclk`` delay chain and three leaf buffers of the gather at the slow corner.
The scan check first failed to read the chain table, whose new columns it did
not expect, and passed once its reader took the header's columns.
