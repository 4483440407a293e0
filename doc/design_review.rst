Design review
=============

The plan was reviewed twice before RTL, by engineers who had no part in it and
worked concrete cases through the requirements and the plan. Each fault below
came with a failing case; the plan was fixed as shown, and each fix has a bench
run or flow run that would fail without it. Bench runs are named by their
plusargs (``test=NAME``); their cases are in tests/cases.

First review
------------

======  ==========================================  ========  =====================================  ==============================
id      failing case                                severity  fix                                    covered by
======  ==========================================  ========  =====================================  ==============================
R1      The first block of superblock n+1 needs     high      Line-0 corner snapshot at each         ``test=edges`` (case edges856:
        line-0 sample 128(n+1)-1 of the row above,            superblock start, entry 0 carried      PAETH, zone-2 and filtered
        which superblock n's bottom-right beat                from the previous snapshot; top-edge   blocks at superblock corners,
        has already overwritten.                              blocks read their corner from it.      luma and chroma)
R2      Raster beat order makes each 64x64 block    high      Right column first, then bottom row;   ``test=workload``, figure
        wait for the previous block's last beat:              assembled-edge register holds the      ``block64_lane_cycles`` over
        512 of every 523 cycles at 8 lanes.                   next block; register file loads in     the whole stream, at most 4096
                                                              the cycle after the last read.
R3      Broadcasting 2,580 register-file bits to    high      Window select beside the register      Congestion map and worst-cut
        eight slices needs 115% of the tracks of              file sends eight 8-sample segments a   track count at placement;
        the cut under a 256x128.                              beat; lanes select inside them.        ``test=mixed`` at extreme
                                                                                                     angles, with upsampling
R4      At 4 lanes the 13-cycle loop has no spare   medium    Writeback edge samples forwarded into  ``test=loop``, figure
        cycle, and registered SRAM inputs push it             reference assembly, SRAM written in    ``loop_cycles``, at most 13
        to 14.                                                parallel; loop is 9 + 16/LANES.
R5      Superblock k+1's first 64x64 reads its      medium    Scoreboard covers the left             ``test=narrow`` (tile one
        below-left edge before superblock k's last            superblock's right column and the      superblock wide, slow
        beats return; in a one-superblock-wide                line-0 words not yet written.          writebacks)
        tile, line-0 words still being written.
R6      A corner store indexed by the               medium    Index by absolute unit diagonal,       ``test=edges`` (left-column
        superblock's own diagonal gives a 4x4 at              modulo 64 (luma) or 32 (chroma),       blocks below the top row,
        (0,64) the unit of the right superblock.              written only by edge beats.            every reference line)
R7      Picture 854 wide, coded 856: line-0 word    high      The staging word is also written when  ``test=edges`` (tile width
        53 receives 8 of 16 samples and is never              the beat at the tile's last column is  856, chroma 428, two
        written.                                              merged.                                superblock rows)
R8      The first AHB write after ``hresetn`` is    high      ``hresetn`` released on an ``hclk``    ``test=ahb`` (write and
        lost behind a two-flop synchronizer.                  edge drives the AHB flops directly.    read-back in the first cycle
                                                                                                     after release)
R9      After ``rst_n`` alone the core returns to   medium    Shadow registers and commit, applied   ``test=reset`` (each reset
        8-bit while the register reads 10-bit;                at a tile start; held data without     alone, at every cycle of a
        ``hresetn`` mid-transfer leaves a mixed               reset; reload after ``rst_n``;         commit transfer, then the
        word.                                                 defaults committed after ``hresetn``.  configuration read back)
R10     After ``rst_n`` alone, beats still held by  medium    Outstanding-beat count with stray      ``test=errors`` (stray
        the reconstruction block are booked to the            beats discarded and flagged; the       beats, dropped descriptor,
        next block; a dropped descriptor stalls               sequencer waits only on issued units,  error flags, later blocks
        the sequencer.                                        pads and flags others.                 still match)
======  ==========================================  ========  =====================================  ==============================

No failing case was found in scan shift or in deadlock between the prediction
and writeback ports through the single-port stores.

Second review
-------------

======  ==========================================  ========  =====================================  ==============================
id      failing case                                severity  fix                                    covered by
======  ==========================================  ========  =====================================  ==============================
S1      An inter, palette or block-copy block has   high      Mode EXTERNAL: no prediction, units    ``test=mixed`` (cases mixed8
        no descriptor, so its writebacks are                  issued, writebacks expected and        and mixed10 carry EXTERNAL
        discarded as stray and later intra blocks             stored as usual.                       blocks between intra ones)
        pad reconstructed samples.
S2      Right-column-first order sends a 64x64      high      One 4-sample holding register per      ``test=edges`` and
        block's bottom-right beat before its other            plane for the bottom-right beat,       ``test=workload`` (64x64
        bottom-row beats, so one staging word                 merged after the block's last other    blocks on superblock bottom
        loses samples 60 to 63.                               bottom-row beat.                       lines, tile width 856)
S3      Preloading the corner store from the        medium    No preload: top-edge blocks read the   ``test=mixed`` and
        snapshot is overwritten by a late                     snapshot, all others the corner        ``test=edges`` (32x32 and
        bottom-row beat of the previous                       store.                                 smaller blocks on superblock
        superblock on the same diagonal modulo                                                       top edges)
        64.
S4      A commit for the next tile, made while      medium    A commit is applied only when a        ``test=mixed10`` (commit
        the core is idle between tiles, takes                 tile-start descriptor is taken; only   during traffic and while
        effect before the current tile's last                 the reload after ``rst_n`` loads at    idle), ``test=ahb``
        blocks.                                               once.
S5      At 84 to 87 degrees a 32-sample window      medium    The window is eight independently      ``test=mixed`` (every angle
        cannot hold the opposite-side                         placed 8-sample segments, one per      delta, upsampled 4x4 and
        projection, so it was dropped.                        beat row or column: every angle fits.  8x8)
S6      After ``rst_n`` alone an old writeback is   medium    Interface rule: ``rst_n`` also resets  ``test=reset`` (the bench's
        taken as the first beat of a new block;               the reconstruction block, which        reconstruction model obeys
        beats carry no tag.                                   offers no pre-reset beat after         the rule); stated in the
                                                              release.                               interface document
======  ==========================================  ========  =====================================  ==============================

Review of the release 2.0 plan
------------------------------

Release 2.0 is a base-layer respin for power: a clock gate on each SRAM, a
reworked clock tree, spare cells placed by the main flow, at release 1.1's
outline and pins. The plan was reviewed by an engineer who had no part in it,
who read the plan, the power plan of the specification, the power study, the
RTL and the flow scripts, and ran nothing. No fault was found in the SRAM clock
gating itself.

======  ==========================================  ========  =====================================  ==============================
id      failing case                                severity  fix                                    covered by
======  ==========================================  ========  =====================================  ==============================
R11     Clean names collide: stripping              high      Registers take their RTL name          ``scripts/check_netlist_names.py``
        ``$_DFFE_PP_`` from                                   without the synthesis tag, and a net   on the synthesized, placed,
        ``u_sequencer.read_pointer[1]$_DFFE_PP_``             of that name moves to ``_q``           final and hand-off netlists of
        gives the instance the name of the net                (``read_pointer_q[1]``). The plan's    2.0 (``make rel20``), seen
        it drives, and a written netlist makes                ``read_pointer_reg[1]`` form was       failing on tests/cases; the
        both one identifier.                                  dropped, since sign-off's rtl check    bench on the final netlist
                                                              left 3,583 such registers unpaired.    (sign-off gatesim); sign-off rtl
R12     The release comparison fails on any new     high      A base-layer mode that holds the LEF,  ``make handoff`` of 2.0 against
        synthesis (every previous instance gone               the pin table, the outline and the     1.1; ``make handoff-selftest``,
        or re-mastered), and ``make handoff``                 Liberty pins equal and reports the     a failing case for each mode
        stops on it.                                          netlist and arc differences; the ECO
                                                              mode stays for metal releases.
R13     2.0 in the shared sources and flow breaks   high      1.1's RTL and design file and 1.0's    Record "Releases 1.0 and 1.1
        1.0 and 1.1: their patches are diffs                  flow settings and hooks kept as        kept beside release 2.0": both
        against 1.1's REVISION lines, every                   committed copies in ``releases/``;     rebuilt from an empty build to
        layout writes the results folder that                 2.0 in results folder ``rel20``.       run rel11's netlists, DEFs and
        1.1's ECO and 1.0's sign-off read, and                                                       GDS; ``make metal-rehearsal``
        1.1's sign-off reads the mainline design
        file.
R14     Moving the window select toward the lanes   medium    The window select stays. The           sign-off slack at SS on 2.0's
        lengthens the worst setup path                        datapath's repair buffers are read     routed layout; the power record
        (``u_assembly.prepared_mode[1]`` to                   and reported only.                     of release 2.0
        ``u_window.col_ahead``, +16.8 ps at SS).
R15     A 70 ps clk-port slew cannot be met: the    medium    No such target; the 75 ps clock-path   own clock-slew check on the
        locked BUFx2 port model gives 71.6 ps                 limit stays.                           final layout
        even into the smallest buffer at the pin.
======  ==========================================  ========  =====================================  ==============================

Found sound: the gated SRAM clock rises at every read and write, since
``chip_enable`` is exactly the ``ce_in`` that the macro samples; outputs are
read only in the returning cycle; the enable has a full cycle to the gate; and
scan shift clocks the SRAMs as before.

Review of the release 3.0 plan
------------------------------

Release 3.0 is a second part beside release 2.0, closed at 833 ps (1.2 GHz)
with 2.0's function, outline, pins, SRAM places and SRAM clock gating. The
review of its plan found the five faults below. The fix column also says what
was built.

======  ==========================================  ========  =====================================  ==============================
id      failing case                                severity  fix                                    covered by
======  ==========================================  ========  =====================================  ==============================
R16     One more lane stage after the window        high      Credits and queue grow to ceil(round   ``test=workload`` (at most
        select's issue point makes the round trip             trip / samples per lane), 5 for such   4096 lane cycles) and
        9 cycles. With 4 credits and a 4-beat                 a stage. As built, no stage was        ``test=loop`` (at most 13) on
        queue a 64x64 block then takes 4,608 lane             added, and both stay at 4              the RTL and on the final
        cycles.                                               (ceil(8/2)).                           netlist
R17     About 150,000 cells would start placement   high      A size budget of at most 53% at the    own utilization check on the
        at 54.2% in the fixed core, which was                 start of placement, about 750 um2 or   placed and final layouts;
        sized for 52%.                                        4,400 cells over 2.0's 141,189 cells   sign-off's size check
                                                              at 51.8%. ``cells`` stays 100,000, so
                                                              a synthesis above 150,000 cells fails
                                                              sign-off's size check. Run rel30
                                                              synthesized 142,689 cells and started
                                                              at 52.1%.
R18     The first power goals, 38.0 and 34.4 mW,    medium    Only the logic's part scales, and its  sign-off power on
        scaled the fixed 13.4 mW of SRAM allowance            energy per cycle may grow 10%: 36.7    ``test=workload`` and
        and leakage with the clock as well.                   mW on the workload and 32.8 mW on the  ``test=mixed``, with the
                                                              mixed stream.                          project's goals
R19     Running one whole sign-off at a time does   medium    3.0's whole sign-off runs alone, with  whole sign-off of
        not make a design of about 150,000 cells              4 jobs, and the size budget of R17     ``ipred_1200`` from ``make
        fit the machine's memory.                             keeps the cell count near 2.0's.       signoff``, with its time and
                                                                                                     peak memory in the run record
R20     Placing the gates at one tree depth cannot  medium    Each gate's branch is balanced, with   own clock-spread script on the
        bring the spread to 30 ps: in 2.0 the                 a goal of 35 ps. The SRAM paths,       final layout; sign-off slack
        gated registers, all 12 cells deep, alone             about +26 ps of setup at 833 ps, are   on the SRAM paths at SS and FF
        spread from 445 to 484 ps.                            timed again after the tree changes.
======  ==========================================  ========  =====================================  ==============================

Results of release 3.0 on these rows (run rel30 unless named):

======  ============================================================================================
id      result
======  ============================================================================================
R16     No stage was added, so the credits stay at 4. Sign-off's goals read 4,095 lane cycles a
        64x64 block and an 11-cycle loop, and gatesim passed both runs on the final netlist.
R17     142,689 cells after synthesis, 52.1% at the start of placement and 58.7% on the final
        layout (own utilization check); sign-off's size check passed.
R18     34.4 mW on the workload and 31.0 mW on the mixed stream, within 36.7 and 32.8 mW.
R19     The whole sign-off ran alone with 4 jobs in 113.8 minutes; the machine's memory in use
        peaked at 38.5 GB of 47 (largest process 24.6 GB). A first start beside other jobs was
        killed by the kernel for memory.
R20     The spread at SS is 39.9 ps, so the goal of 35 ps is missed; a balancing hook read
        31.5 ps on a global route but broke the clock-path slew limit and was not used. The SRAM
        paths keep +74.6 ps of setup at SS and +16.3 ps of hold at FF.
======  ============================================================================================

Review of the release 4.0 plan
------------------------------

Release 4.0 is a third part beside 2.0 and 3.0. It has the mainline's function
at 2.0's clock and targets, 2.0's south edge and pins, and a die cut in height
to 340.578 x 168.210 um (Limay-IPRED specification, section Release 4.0, the
compact part). The faults below were found in its plan, and the fix column also
says what was built.

======  ==========================================  ========  =====================================  ==============================
id      failing case                                severity  fix                                    covered by
======  ==========================================  ========  =====================================  ==============================
R21     Building 4.0 in the mainline's ``rtl/``,    high      3.0's RTL, flow settings, constraints  Record "Releases kept beside
        ``flow/`` and ``constraints/`` changes the            and design file kept as copies in      the mainline", ``make rel30``
        files that 3.0 was built from.                        ``releases/3.0``, which ``make         from an empty build equal to
        ``BASE_REVISION`` at 8'h04 rewires three              rel30``, ``signoff-3.0``,              run rel30's netlist and DEF,
        tie pairs, so ``make rel30`` stops at its             ``handoff-3.0`` and level              and ``test=ahb`` reading
        tie check, and keeping 8'h03 makes 4.0                ``ipred_1200`` read. 4.0 builds from   0x00000400 on 4.0
        read 0x00000300.                                      the mainline.
R22     The compact outline starts placement at     medium    Each check takes the part's figures.   ``make signoff-selftest``,
        59.3% with a core aspect of 2.052, so the             For 4.0 the placed check holds 58 to   each check shown failing on
        own floorplan check (50 to 56%, 1.7 to                60% and 2.0 to 2.1, and the            the other part's outline case
        1.9) and the own utilization check (52%               utilization check 59% within 1 point   and passing on its own. Own
        and 1.8) fail every 4.0 layout, in CI and             and 2.05 within 0.02. 2.0 and 3.0      checks on run rel40
        at sign-off.                                          keep the defaults.
R23     4.0's LEF and pin table differ from 2.0's   high      Derivative mode of the release diff.   ``make handoff-selftest``,
        in die height, north pins' y, supply pins'            Ports, south pins, north pins' x,      part of ``make
        lengths and M8 obstructions, so the                   straps' x and width, the outline's     signoff-selftest``, shown
        base-layer comparison fails and ``make                width and the Liberty pins, buses and  failing on a moved south pin,
        handoff`` stops. A comparison that only               arcs are held equal, and the height    a moved strap and a changed
        reported them would pass a moved south                and what follows it are reported.      arc
        pin.
R24     Laying out 2.0, 3.0 and 4.0 on every        medium    CI runs sign-off's early checks of     ``.ci/run`` end to end, with
        landing makes CI place three designs of               2.0 and 3.0 on their synthesized       its time
        about 142,000 cells, while 2.0 and 3.0                netlists and places only 4.0, with
        change only with their kept copies.                   its placed checks at 58 to 60% and
                                                              2.0 to 2.1.
R25     Three whole sign-offs of about 142,000      medium    ``make signoff`` runs 4.0, 3.0 and     ``make signoff``, with each
        cells side by side do not fit the                     2.0 in turn, each alone with 4 jobs,   level's time and peak memory
        machine's memory. One 3.0 run alone peaked            and records each level's rows.         in the run record
        at 38.5 GB of 47 (R19).
======  ==========================================  ========  =====================================  ==============================

Results of release 4.0 on these rows (run rel40 unless named):

======  ============================================================================================
id      result
======  ============================================================================================
R21     Done. A clean clone of 1e64757 with an empty build ran ``make rel30-layout`` in 938 s and
        matched run rel30's synthesized netlist (md5 aabf35d2), placed DEF, final netlist, routed
        DEF (3bc090ff) and GDS. ``test=ahb`` read 0x00000400 on 4.0's RTL at 941 ps.
R22     Run rel40 starts placement at 59.1% and 2.052 in the own floorplan check, which passes 8 of
        8. In ``make signoff-selftest`` the floorplan check fails 4.0's outline case at 2.0's
        figures (59.0%, 2.052) and 2.0's case at 4.0's figures (51.8%, 1.800). The utilization check
        does the same (59.02% and 2.0517 against 52% and 1.8, 51.77% and 1.7997 against 59% and
        2.05), and both pass each part on its own figures.
R23     The derivative case passes with two strap obstructions gone, and the cases with a south pin
        moved 0.216 um, a ``VDD`` strap moved 0.216 um and one setup arc changed each fail, naming
        the pin, strap or arc. 4.0's views against 2.0's (``make handoff``, run rel40):
        PASS, die 168.210 um high, everything else held equal.
R24     ``.ci/run`` end to end, on a clean clone of c90a67f with an empty HOME, passed in 22 minutes
        (1,299 s), beside other runs on the machine.
R25     4.0's whole sign-off (run rel40) ran alone but for small jobs in 80.2 minutes with 4 jobs,
        peaking at 38.4 GB of 47 in use. 3.0's stands from run rel30 (113.8 minutes, 38.5 GB) and
        2.0's from run rel20 (77.5 minutes with 6 jobs); both rebuild bit for bit and were not run
        again. ``make signoff`` of all three levels in one run was not run: the three sign-offs
        and 4.0's layout take about 5 hours, which did not fit beside the rest of this release.
======  ============================================================================================

The plan's figure for the worst vertical cut was corrected by measurement. It
had the window bus put 750 wires across a vertical line under an 84 um SRAM,
93% of 806 free tracks in 4.0. The global route of run rel40 keeps 2,782
tracks after the 25% adjustment at the worst cut of that band (x = 173.28 um),
which 2,507 wires cross (90.1%). Only 156 of them belong to the bus, and no
vertical line of the die is crossed by more than 233 bus wires (run record
"Routing cuts of releases 2.0, 3.0 and 4.0").

Repair of the resets, the writeback intake and the scan enables
---------------------------------------------------------------

These rows were found against the requirements and the interface after 4.0 was
signed off. Each fault is in 4.0, 3.0, 2.0 and 1.1, and is mended in the three
parts that are delivered. R30's constraints are in all four; its hold miss was
measured in the layouts of 3.0 and 2.0, not on 1.1, and 4.0's layout holds.

======  ==========================================  ========  =====================================  ==============================
id      failing case                                severity  fix                                    covered by
======  ==========================================  ========  =====================================  ==============================
R26     With the core idle, a descriptor offered    high      ``desc_ready`` and ``wb_ready`` are    ``test=reset`` and
        and ``rst_n`` falling between two edges:              the core's registered readies ANDed    ``test=errors``: the port
        the readies stay high for three edges                 with ``rst_n`` at the top, bounded     models check both readies at
        (one in test mode), so the descriptor and             from the pin as a south output with    every edge that sees ``rst_n``
        a writeback are taken and then dropped by             a 250 ps budget for ``rst_n``          low
        the reset.
R27     An EXTERNAL tile start with its beats       high      A bad EXTERNAL descriptor's drop is    ``test=errors`` (bad
        returned at once, a bad EXTERNAL                      reported to the intake only once no    descriptor 2 to 7 cycles
        descriptor 2 to 5 cycles later and a                  earlier EXTERNAL block is left in the  after the tile start)
        second EXTERNAL block: the drop counts the            sequencer, so EXTERNAL descriptors
        first block's beat down to zero before                leave in the order taken, and the
        that block is issued. STRAY_WB is set and             next EXTERNAL descriptor waits for
        the core never returns to idle.                       that report.
R28     The status crossing's source reset for      high      After its reset the source runs a      ``make cdc-test``: the
        6 clk cycles one or two cycles after a                restart handshake, and the request     crossing alone in both
        launch: the stale acknowledge of the cut              stays low until the destination has    directions at five clock
        request arrives after the reset and is                answered it with the request seen      pairs, the reset at the
        taken for the next one, so words are lost             low. The destination's acknowledge     minimum from every source
        or taken twice until the next reset.                  follows the request through its own    cycle over 25 phases
                                                              reset.
R29     No sign-off mode times ``scan_en`` or       medium    Sign-off's scan mode: the tester       The scan mode of every
        ``scan_mode``: func and shift hold both               clock on both ports, both pins free    whole sign-off of 2.0, 3.0
        by case analysis, so their only timing is             with the tester's budget, the shift    and 4.0
        the flow's multicycle check at 941 ps.                mode's limits, and the crossing
                                                              bounds.
R30     In test mode the reset bypass takes         medium    In the shift and scan modes ``rst_n``  The shift and scan modes of
        ``rst_n`` into the synchronous reset of               is a tester input, 0 to 20% of the     every whole sign-off of 2.0,
        every core register, but every sign-off               tester period at ``clk``'s tree, with  3.0 and 4.0
        mode cut its hold from the pin and gave               no exception; the route stages of 3.0
        it no arrival window, so no check held                and 2.0 pad the ends that fall short
        its earliest change. Timed so, the                    of the flow's hold margin.
        synchronizer's first stage beside the
        pin misses hold at FF in 3.0 and 2.0.
======  ==========================================  ========  =====================================  ==============================
