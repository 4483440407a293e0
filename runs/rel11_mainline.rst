Release 1.1 as the mainline sources
===================================

Commit f2810c2 made ``rtl/``, ``tb/`` and ``design.json`` release 1.1's. Until
then they held release 1.0, and 1.1 was built from patched copies in
``build/rel11``. Now 1.0 is the one rebuilt from a copy: ``make rel10-sources``
applies ``releases/1.0/rtl.patch`` to a copy of ``rtl/``, which takes the
REVISION register out again, and writes 1.0's design file beside it. The bench
is the same for both releases and takes the REVISION value it expects from the
design file (``IPRED_REVISION``: 0x00000100 for 1.1, 0 for 1.0). The models of
kit cells and SRAMs and the bound checkers moved from ``tb/`` to ``sim/``, and
the X-check bench reads every word of the register map instead of the registers
up to a fixed last address. This record shows that nothing else moved.

Sources
-------

The 27 files of ``build/rel10/rtl`` equal ``rtl/`` at e0e43cc byte for byte
(``cmp`` against ``git show``), and ``rtl/``, ``tb/ipred_tb.sv`` and
``rtl/ipred_revision.sv`` at f2810c2 equal the patched copies that run rel11
built, apart from the bench's REVISION line, which now reads the define.

Netlists and layouts
--------------------

Run reuse1 (the record "Stage reuse by content") ran ``make`` on an empty build
at commit f817643, which has these sources, and compared the results with run
rel11's build, kept in the cache. Synthesis of both releases was also run on
its own at f2810c2 with the same netlists. GDS files carry their write time in
every header, so they are compared with those dates zeroed
(``scripts/gds_digest.py``).

==================================================  ================================  =========
result                                              md5 in run reuse1                 run rel11
==================================================  ================================  =========
1.0 synthesized netlist (``build/synth/ipred.v``)   d9b2234314cabb0869122e413385b866  equal
1.0 routed DEF (``base/6_final.def``)               21c557710aeae9c1e01d271c50a899fb  equal
1.0 GDS, dates zeroed                               de222ed26f1700507cf1f86881d911db  equal
1.1 synthesized netlist                             2be2e03e855d287ba2aa5f89a580a3a7  equal
1.1 final netlist (``ipred_final_rel11.v``)         47d576b422c557e8e9727ada1ee4cbdc  equal
1.1 routed DEF (``rel11/6_final.def``)              cf1ba05fdc9239397ec4079668654a58  equal
1.1 GDS, dates zeroed                               1223b906ef9b1bf8c13f0e92de18f3a0  equal
==================================================  ================================  =========

The metal rehearsal's netlist from ``make rel11-metal`` at f2810c2 (md5
276b458f) equals the one that the rehearsal in the record "Release 1.1: REVISION
and spare cells by ECO on release 1.0" synthesized from the patched copies.

Function checks
---------------

``signoff run signoff/ipred.toml --only function --out build/so_func11 -j 4`` on
commit f2810c2 (design.json, the mainline 1.1 sources), beside run rel11, which
ran the same checks on the patched copies:

===============================  =========================  =========================
figure                           run rel11                  mainline, f2810c2
===============================  =========================  =========================
design                           14 of 14 items             14 of 14 items
bench runs passing               10 of 10                   10 of 10
block64 lane cycles, loop        4,095 and 11               4,095 and 11
lines covered                    1,909 of 1,910 (99.948%)   1,909 of 1,910 (99.948%)
branches covered                 691 of 694 (99.568%)       691 of 694 (99.568%)
mutants caught, all              28 of 30 (93.3%)           28 of 30 (93.3%)
mutants caught, control          20 of 20                   20 of 20
gate-level runs, synthesis and   20 of 20, four start       20 of 20, four start
final netlist                    states each                states each
===============================  =========================  =========================

The survivors are 21 and 25 in both, as the record "Mutant survivors 21 and 25"
explains::

    PASS  mutants      2 of 2 items passed, 1565 s
            note: survivor 21 (all): rtl/ipred_ref_assembly.sv:322: u_assembly.u_gather.held stuck at 0 in '!held', in the logic of u_assembly.asm_idle
            note: survivor 25 (all): rtl/ipred.sv:167: u_datapath.dp_idle stuck at 1 in 'asm_idle & dp_idle', in the logic of u_sequencer.pipe_idle

Release 1.0's design file with the mainline bench passed sign-off's design and
bench checks on the 1.0 copy (``signoff run signoff/ipred_1_0.toml --only
design,bench``: 14 of 14 items each, ten runs, 4,095 lane cycles, loop 11), so
the one bench serves both releases. At 0x028 release 1.0 reads 0 and ignores
writes, which is what the bench expects of REVISION 0.

The REVISION define seen failing
--------------------------------

``make bench-revision-selftest`` (in ``make signoff-selftest``) runs
``test=ahb`` from a design file with a wrong value and from one without the
define::

    selftest bench revision: failed as expected (ERROR: REVISION after writes: 00000100 00000100 00000100, expected 00000101 (at 413000 ps, cycle 438))
    selftest bench revision: build stopped as expected (tb/ipred_tb.sv:42: warning: macro `IPRED_REVISION is not defined [row 879])

The second build stops on the syntax error that follows the warning.

``make metal-rehearsal`` at 0d15fbb, on the stamped build of the main checkout,
synthesized the rehearsal's sources (the same netlist), made the metal-only
change on a copy of 1.1 in 54 s and ran sign-off's frozen, equiv, routing, drc
and lvs checks on it: all five passed, as in the first rehearsal.

What was not run
----------------

The whole sign-off of either release was not run again, nor ``make
signoff-1.0``. Its inputs, the
netlists and layouts above, equal those of run rel11, so run rel11's verdict
for 1.1 and run final2's for 1.0 stand.
