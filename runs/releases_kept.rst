Releases kept beside the mainline
=================================

Releases 1.0 and 1.1 beside release 2.0
---------------------------------------

Release 2.0 changes the RTL, the design file and the layout flow, while releases
1.0 and 1.1 must still rebuild bit for bit. Until commit bcc17d3 both were built
from the mainline: 1.0 by ``releases/1.0/rtl.patch`` applied to a copy of
``rtl/``, 1.1's sign-off from ``design.json``, both layouts with ``flow/``, and
each into the one results folder ``base`` that 1.1's ECO starts from. The patches
are diffs against 1.1's REVISION lines and are applied without fuzz, so the
first 2.0 edit of ``rtl/ipred_ahb.sv`` would have stopped both builds.

What is kept
~~~~~~~~~~~~

Commit b35dbd5 put the inputs that 2.0 changes out of its reach, as plain
committed copies that a fresh clone has without any history:

===========================================  ==================================================
copy                                         read by
===========================================  ==================================================
``releases/1.1/rtl/`` (28 files, ``rtl/`` at  1.1 synthesis (``releases/1.1/sources.f``), the 1.0
bcc17d3)                                     copy (``make rel10-sources``), the metal rehearsal
``releases/1.1/design.json``                 ``signoff/ipred_1_1.toml``, the 1.0 and rehearsal
                                             design files written by ``scripts/release_design.py``
``releases/1.0/flow/`` (``flow/`` at         1.0's layout and 1.1's ECO on it
bcc17d3, 19 files)
===========================================  ==================================================

The two patches apply to the copies unchanged. Release 2.0 builds from
``rtl/``, ``design.json`` and ``flow/`` into results folder ``rel20`` with stamps
of its own (``build/stamps/rel20``), so no 2.0 run touches ``base``, ``rel11``
or ``rel11_metal``. ``make signoff-1.1``, ``signoff-1.0``, ``handoff-1.1``,
``handoff-1.0`` and ``metal-rehearsal`` name the kept files, and ``make
releases`` builds both releases alone.

Rebuilt from an empty build
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clean clone of b35dbd5 with an empty build ran ``make releases`` (1,342 s,
exit 0), then ``make metal-rehearsal``. Its results against run rel11's (GDS
compared with the header dates zeroed by ``scripts/gds_digest.py``):

==================================================  ==========  =========
result                                              md5         run rel11
==================================================  ==========  =========
1.0 synthesized netlist (``build/synth/ipred.v``)   d9b22343    equal
1.0 routed DEF (``base/6_final.def``)               21c55771    equal
1.0 final netlist (``ipred_final.v``)               b7953a6d    equal
1.0 GDS, dates zeroed                               de222ed2    equal
1.1 synthesized netlist                             2be2e03e    equal
1.1 final netlist (``ipred_final_rel11.v``)         47d576b4    equal
1.1 routed DEF (``rel11/6_final.def``)              cf1ba05f    equal
1.1 GDS, dates zeroed                               1223b906    equal
metal rehearsal netlist                             276b458f    equal
==================================================  ==========  =========

The rehearsal's sign-off checks (``--only frozen,equiv,routing,drc,lvs -j 4``,
36 minutes) passed: frozen 6 of 6, equiv 6 of 6, routing 6 of 6, drc 3 of 3,
lvs 7 of 7, the same as in run rel11. The hand-off views of 1.1 now go to
``build/handoff_1_1`` and are compared with 1.0's in the ECO mode (release diff
PASS: LEF and pin table identical, no instance of 1.0 removed or re-mastered).

The whole sign-offs of 1.0 and 1.1 were not run again, since every file that
they read equals run rel11's.

Release 2.0 beside release 3.0
------------------------------

Release 3.0, the 1.2 GHz speed grade (833 ps, level ipred_1200), is to be
developed in the mainline's ``rtl/``, ``flow/``, ``constraints/`` and
``design.json``: the clock in ``constraints/clocks_func.sdc``, REVISION
0x00000300 and pipeline stages. Release 2.0 (941 ps, level ipred), signed off in
run rel20, was built from those very files, and must still rebuild bit for bit.
Releases 1.0 and 1.1 read the mainline's constraints as well, which are the
same as 2.0's.

What is kept
~~~~~~~~~~~~

Commit 01b59c3 put 2.0's inputs into ``releases/2.0`` as plain copies of the
mainline files at d3f550b:

=========================================  ==================================================
copy                                       read by
=========================================  ==================================================
``releases/2.0/rtl/``, 28 files            2.0 synthesis, and through its ``sources.f`` the
                                           equivalence runs
``releases/2.0/design.json``               2.0 synthesis (``IPRED_SYNTH_DESIGN``),
                                           ``signoff/ipred.toml``, the own checks of ``make
                                           signoff-2.0``, the 2.0 power study
``releases/2.0/sources.f``                 no build; it lists the copies, as 1.1's list does
``releases/2.0/flow/``, 20 files           2.0's layout
``releases/2.0/constraints/``, 9 files     synthesis, layout, hand-off, sign-off and own
                                           checks of 1.0, 1.1 and 2.0
=========================================  ==================================================

The design file names the copies, keeps the bench in ``tb/`` and its define
``IPRED_REVISION`` at 0x00000200. The constraints are the eight SDC files and
``check.tcl``.

Only the ``source`` lines of the constraint copies differ from the mainline's,
and name the copies. The flow copy is unchanged. Its ``config.mk`` places
``IPRED_FLOW`` and the layout SDC by its own folder, so they resolve to
``releases/2.0/flow`` and ``releases/2.0/constraints/ipred_flow.sdc``.
``tools/synth.tcl`` takes the design file and the functional constraints from
``IPRED_SYNTH_DESIGN`` and ``IPRED_SYNTH_SDC``, which make sets for each release
from ``SYNTH_DESIGN`` and ``SDC_DIR``, and every stage stamp lists the release's
own constraint files. ``make rel20`` and its steps build 2.0 from the copies into
``rel20``, ``build/synth_rel20`` and ``build/stamps/rel20`` with the same
settings as before. ``make rel30`` and its steps build 3.0 from the mainline
into ``rel30``. The sign-off configurations go by level: ``signoff/ipred.toml``
(2.0) and ``signoff/ipred_1200.toml`` (3.0) each include their level's locked
limits and ``signoff/ipred_common.toml``, and name their own design file and
constraints.

Rebuilt from an empty build
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make rel20`` on commit b14562b with an empty build ran for 3,394 s (57
minutes) and exited 0. 2.0's hand-off is compared with 1.1's and 1.1's with
1.0's, so the run also laid out 1.0, made 1.1 by its ECO and wrote both their
hand-offs. ``make releases`` (254 s) and ``make rel11-metal`` (94 s) then built
what was left of 1.0 and 1.1. The reference figures of run rel20 are the two
md5 prefixes of its synthesized netlist, fa9ee99d, and of its routed DEF,
c7f40886. The other 2.0 digests have no earlier figure and are recorded for the
next rebuild. The 1.0 and 1.1 results are held to run rel11's, as in the table
of the section above.

==================================================  ==========  =============
result                                              md5         earlier run
==================================================  ==========  =============
2.0 synthesized netlist (``synth_rel20/ipred.v``)   fa9ee99d    rel20: equal
2.0 placed DEF (``rel20/3_5_place_dp.def``)         4514fab0    \-
2.0 placed netlist (``ipred_placed_rel20.v``)       213b2d55    \-
2.0 final netlist (``ipred_final_rel20.v``)         949a1273    \-
2.0 routed DEF (``rel20/6_final.def``)              c7f40886    rel20: equal
2.0 GDS, dates zeroed                               7bfe6d2c    \-
1.0 synthesized netlist                             d9b22343    rel11: equal
1.0 routed DEF                                      21c55771    rel11: equal
1.0 final netlist                                   b7953a6d    rel11: equal
1.0 GDS, dates zeroed                               de222ed2    rel11: equal
1.1 synthesized netlist                             2be2e03e    rel11: equal
1.1 final netlist                                   47d576b4    rel11: equal
1.1 routed DEF                                      cf1ba05f    rel11: equal
1.1 GDS, dates zeroed                               1223b906    rel11: equal
metal rehearsal netlist                             276b458f    rel11: equal
==================================================  ==========  =============

The GDS digests come from ``scripts/gds_digest.py``, which zeroes the header
dates (2.0's raw md5 was 27dc1612, with 311 dates zeroed). The synthesized,
placed and routed netlists of 2.0 were proved equivalent (EQUIVALENT, exit 0
each), the name check passed on all five of its netlists, and the hand-off
views of 2.0 passed every read-back and the comparison with 1.1's::

    release diff: PASS (base mode: LEF, pin table, ports and outline identical, the same Liberty
    pins and buses at SS, FF, TT, netlist and arcs reported; build/handoff_2_0/release_diff.rst)

The hand-off SDC now names its source, for example
``releases/2.0/constraints/ipred_func.sdc as read on the routed netlist``, so the
first line of each hand-off SDC differs from run rel20's. Stage times in
seconds:

=======================  =====  =====
stage                    2.0    1.0
=======================  =====  =====
synthesis                88     94
flow synthesis           6      5
floorplan                25     25
placement                116    117
DEF of each stage        6      \-
clock tree               147    110
global route             64     44
detailed route           37     31
finish and GDS           71     70
1.1 ECO and finish       \-     101
synthesized against RTL  446    \-
placed against synth.    33     \-
routed against synth.    32     \-
hand-off                 535    556
=======================  =====  =====

1.1's hand-off took 538 s. Before this change, 1.0's hand-off made on the way
to 1.1's took 1.1's comparison mode from the make command, so its stamp differed
from that of a direct ``make handoff-1.0`` and the next direct call ran it
again. Each hand-off target now names its mode, and ``make releases`` found both
hand-offs up to date after the run.

The 3.0 targets were tried on the mainline as it stood at d3f550b, with 2.0's
RTL and constraints. ``make rel30-synth`` gave a netlist equal to 2.0's
(fa9ee99d), and ``make rel30-ties`` failed as it must: ``FAIL:
u_ahb.u_revision.u_base0_hi drives nothing, but bit 8 of 0x0300 takes it``. With
``BASE_REVISION`` set to 8'h03 in a scratch edit of ``rtl/ipred_ahb.sv``, not
committed, the check passed (``PASS: all 32 revision tie cells, wired for
0x0300``); no 3.0 layout was built.

The own checks that ``make signoff-2.0`` runs (``make own-checks`` with 2.0's
results, design file, flow settings and constraints) passed on 2.0's final
layout with run rel20's figures: 16 chains shifted, 1,056 lane registers in
their slices, utilization 51.8% at the start and 58.3% at the end, SLVT 9.9%,
30,209 of 30,599 registers and 8 of 8 SRAMs gated, clock-path slew within the
limit in both modes, the pin order, and every control output known in the
four-state run of the final netlist. They took 2,434 s, beside another
sign-off run on the machine.

Sign-off's early checks of level ipred on 2.0's placed DEF (``make early-2.0``)
took 633 s: placement 2 of 2, exceptions 3 of 3, constrained 19 of 19 and sdc
21 of 21 items passed (SIGNOFF PARTIAL). ``signoff validate`` passed on every
configuration, the lock check passed against the locked files, and
``--only lock,design`` passed on each of the seven configurations.

Not run with this change: any whole sign-off, the metal rehearsal's sign-off
checks, the own checks of 1.0 and 1.1, any 3.0 layout or hand-off, and ``make
ci`` end to end. The bench, coverage and mutants at level ipred_1200 passed on
the mainline sources (``make bench``, 819 s).

Release 3.0 beside release 4.0
------------------------------

Release 4.0, the compact part (941 ps, level ipred_compact), is developed in
the mainline's ``rtl/``, ``flow/``, ``constraints/`` and ``design.json``: REVISION
0x00000400, the core clock back at 941 ps and a die 168.21 um high. Release
3.0 (833 ps, level ipred_1200), signed off in run rel30, was built from those
very files. Setting ``BASE_REVISION`` to 8'h04 rewires three tie pairs, so
``make rel30`` would have stopped at its tie check, and keeping 8'h03 would make
4.0 read 0x00000300.

What is kept
~~~~~~~~~~~~

Commit 1e64757 put 3.0's inputs into ``releases/3.0`` as plain copies of the
mainline files at 3577d6a, before any 4.0 change: ``rtl/`` (28 files),
``flow/`` (20 files), ``constraints/`` (9 files), a design file naming the copies
with the define ``IPRED_REVISION`` at 0x00000300, and ``sources.f``. As for 2.0,
only the ``source`` lines of the constraint copies and the ``flow`` entries of
the design file differ from the mainline's. ``make rel30`` and its steps,
``make signoff-3.0`` (now into ``build/signoff_3_0`` and ``build/own_3_0``),
``make handoff-3.0`` (into ``build/handoff_3_0``, base mode against 2.0) and
``signoff/ipred_1200.toml`` read the copies. The mainline became 4.0 in the
commits after it.

Rebuilt from an empty build
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clean clone of 1e64757 with an empty build ran ``make rel30-layout`` (synthesis,
tie check, layout to GDS, the DEF of each placement stage and the picture) in
938 s, exit 0, beside four DRC runs and the first 4.0 placement on the same
machine. Its results against run rel30's:

==================================================  ==========  =============
result                                              md5         run rel30
==================================================  ==========  =============
3.0 synthesized netlist (``synth_rel30/ipred.v``)   aabf35d2    equal
3.0 placed DEF (``rel30/3_5_place_dp.def``)         56c11c72    equal
3.0 final netlist (``ipred_final_rel30.v``)         5ee7a3e5    equal
3.0 routed DEF (``rel30/6_final.def``)              3bc090ff    equal
3.0 GDS, dates zeroed                               2c8e8f71    equal
==================================================  ==========  =============

The GDS digest comes from ``scripts/gds_digest.py`` (306 header dates zeroed;
the raw md5 differs from run to run). The same targets then ran again in the
working build, whose stamps still named the mainline files, and wrote the same
routed DEF (3bc090ff).
