Release 1.1 function checks
===========================

Run: the 1.1 sources that ``make rel11-sources`` builds from commit 5f8e1c5
(the 1.0 RTL and bench of e0e43cc with the patches of release 1.1), on this
machine with 4 threads. We ran synthesis of 1.0 before and after the change to
the synthesis script, ``make rel11`` (synthesis of 1.1, the tie-cell check and
the equivalence check), ``make sim-rel11`` and the same ten runs on the 1.1
netlist in the simulator, and sign-off's function checks::

    signoff run build/so_rev.toml --only lock,design,bench,coverage,mutants -j 4 --out build/so_rev

``build/so_rev.toml`` is ``signoff/ipred.toml`` with ``design`` set to
``build/rel11/design.json`` and is not committed. The layout ECO is not part of
this run.

Results
-------

The 1.0 column of coverage is from ``signoff run signoff/ipred.toml --only
coverage`` on the same commit. The 1.0 mutant figures are those of the record
"Mutant survivors 21 and 25" and were not run again.

=========================  ==========================  ==========================
figure                     1.0                         1.1
=========================  ==========================  ==========================
bench runs passing         10 of 10                    10 of 10
lines covered              1,905 of 1,906 (99.948%)    1,909 of 1,910 (99.948%)
branches covered           688 of 691 (99.566%)        691 of 694 (99.568%)
mutants caught, all        28 of 30                    28 of 30
mutants caught, control    20 of 20                    20 of 20
synthesis cells            140,616                     140,824
synthesis registers        30,599                      30,599
``u_ahb`` cells            717                         765
clk estimate after         missed by 8 ps              met with 2 ps to spare
synthesis
=========================  ==========================  ==========================

The survivors are 21 and 25 again, the two that the record "Mutant survivors 21
and 25" explains. No mutant of this draw falls in ``ipred_revision`` or on the new
read of word ``10'h00A``, so the failing cases below stand in for it. Both arms of
the bit selection in ``ipred_revision`` are covered (bit 8 takes the high cell,
the other 15 the low one).

The 1.0 netlist came out byte-identical after the synthesis script learned to
hold the tie cells (md5 ``d9b2234314cabb0869122e413385b866`` before, after, and
in the 1.0 build of the main checkout). The 1.1 netlist holds all 32 tie cells
under their names, and the equivalence check with the 1.1 RTL ended EQUIVALENT
(exit 0) in 67 s, reference included.

Tie cells in the netlist
------------------------

Synthesis did not fold the constants into the read multiplexer. The picked cell
of each pair drives one gate of the ``u_ahb`` read logic (an AO21, a NAND2 or
another gate that also takes the decode of word 10), and its twin is open::

    u_ahb.u_revision.u_base0_hi        TIEHIx1_ASAP7_75t_R  \u_ahb._251_                       1
    u_ahb.u_revision.u_base0_lo        TIELOx1_ASAP7_75t_R  \u_ahb.u_revision._09_             0
    u_ahb.u_revision.u_metal0_hi       TIEHIx1_ASAP7_75t_R  \u_ahb.u_revision._07_             0
    u_ahb.u_revision.u_metal0_lo       TIELOx1_ASAP7_75t_R  \u_ahb._235_                       1
    PASS: all 32 revision tie cells, wired for 0x0100

To see that a metal change alone can move a bit, we swapped the output nets of
all 16 pairs in a copy of the netlist and proved it against the 1.1 RTL with the
value 0xFEFF. It was EQUIVALENT (exit 0, 6 minutes). As a check that the proof
looks at REVISION at all, the unchanged 1.1 netlist against the 1.0 RTL was
NOT-EQUIVALENT (exit 1), with the difference at ``hrdata[8]``.

The read data flops are ``u_ahb.hrdata[0]$_SDFF_PP0_`` to
``u_ahb.hrdata[31]$_SDFF_PP0_``, as in 1.0's synthesized netlist and in its
routed netlist, where they are scan flops.

Bench race at the ERROR clear
-----------------------------

The first run of ``test=ahb`` on 1.1 failed, before any REVISION check could
matter::

    ERROR: STRAY_WB cleared, ERROR: register 018 reads 00000001, expected 00000000 under mask ffffffff (at 2355000 ps, cycle 2500)

After the last of a series of stray beats the bench polled ERROR for STRAY_WB
and cleared it. STRAY_WB was already set by the earlier strays, so the poll
passed at once while the last beat's event was still in the status crossing.
That event reached ERROR 21 ns after the beat and 2 ns after the clear had taken
effect, and set the flag again. The extra AHB transfers of 1.1 shift this part of
the test in time, and 1.0 passed only because its clear happened to come after
the event. The bench now waits 50 ``hclk`` cycles after the last stray beat before it clears,
and ``test=ahb`` passes with seeds 1 to 9.

Failing cases
-------------

Each bad case below was made in ``build/`` and not committed. ``test=ahb`` of
the 1.1 bench failed on all three in the simulator.

===============================  ==============================================================
bad RTL                          first error of the log
===============================  ==============================================================
value 0x0101 in the RTL patch    ``reset value: register 028 reads 00000101, expected 00000100``
case item for word 10 left out   ``reset value: register 028 reads 00000000, expected 00000100``
writes to 0x028 also reach       ``after writes to REVISION: register 008 reads 00000001,``
TILE_WIDTH                       ``expected 00000a58``
===============================  ==============================================================

The 1.0 bench on the 1.1 RTL fails as expected, on its list of unused addresses
(``unused address: register 028 reads 00000100, expected 00000000``).
``make rel11-selftest`` shows the tie-cell check failing on a netlist without
``u_metal3_lo``, and with the value 0x0101 the check fails on the real netlist
because ``u_metal0_hi`` drives nothing.

Not checked
-----------

Sign-off's lock check had no lock to compare and gave N/A. Sign-off's gate-level
simulation and its netlist checks were not run, nor anything after synthesis,
which belongs to the layout ECO. The ten bench runs did pass on the 1.1
synthesized netlist in the simulator. The 1.1 netlist is a full synthesis, so outside ``u_ahb`` it
differs from 1.0's (140,824 cells against 140,616) and cannot replace the routed
1.0 netlist as a whole.
