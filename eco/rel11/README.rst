Release 1.1
===========

Release 1.1 adds one read-only register, REVISION at 0x028, to the signed-off
1.0 block. It is made as a functional ECO on the routed 1.0 database, so the 1.0
RTL, bench and scripts stay as they are and ``make`` still rebuilds 1.0. This
folder holds the change to the RTL and the bench:

===========================  =======================================================
file                         contents
===========================  =======================================================
``rtl/ipred_revision.sv``    new module, 16 tie-cell pairs and the bit selection
``rtl.patch``                ``ipred_ahb``: instance ``u_revision`` and the read of
                             word ``10'h00A``
``tb.patch``                 bench: REVISION in ``test=ahb``, 0x028 no longer unused
===========================  =======================================================

The patches are unified diffs against the frozen files and apply with ``patch
-p1`` from the root of a copy. ``make rel11-sources`` makes that copy in
``build/rel11`` and writes ``build/rel11/design.json`` beside it, which is
``design.json`` with the RTL and bench paths moved to the copies and
``ipred_revision.sv`` added. A patch that needs fuzz to apply stops the build.

Revision cells
--------------

Each bit of REVISION has a tie-high and a tie-low cell of its own, and the
value in ``rtl.patch`` picks which one drives the bit. The other cell stays in
the netlist and the layout with its output open.

=======  ==========  ===================================  ===================================
field    bits        tie-high cell                        tie-low cell
=======  ==========  ===================================  ===================================
base     15:8        ``u_ahb.u_revision.u_base<k>_hi``    ``u_ahb.u_revision.u_base<k>_lo``
metal    7:0         ``u_ahb.u_revision.u_metal<k>_hi``   ``u_ahb.u_revision.u_metal<k>_lo``
=======  ==========  ===================================  ===================================

Here ``k`` counts from 0 at the lowest bit of its field, so ``u_base0_hi``
drives bit 8 in release 1.1. The cells are ``TIEHIx1_ASAP7_75t_R`` (pin ``H``)
and ``TIELOx1_ASAP7_75t_R`` (pin ``L``).

A later metal-only change counts the metal revision up by moving the wire of
each changed bit from one cell of its pair to the other. The RTL follows by a
new value of ``METAL_REVISION`` in ``rtl.patch``, and the bench by a new
``REVISION_VALUE`` in ``tb.patch``, which is taken from the register map of the
Limay-IPRED interface document.
Both patches are then made again with ``diff -u`` against the frozen files.

Targets
-------

=======================  ======================================================
target                   what it does
=======================  ======================================================
``make rel11-sources``   patched copies and their design file in ``build/rel11``
``make rel11``           synthesis of 1.1, the tie-cell check and the
                         equivalence of the netlist with the 1.1 RTL
``make rel11-ties``      the tie-cell check alone: all 32 cells under their
                         names, the picked cell of each pair wired into the read
                         multiplexer and its twin open
``make rel11-selftest``  the tie-cell check on a netlist without
                         ``u_metal3_lo``, which must fail
``make sim-rel11``       every bench run on the 1.1 RTL in the simulator;
                         ``REL11_RUNS=test=ahb`` keeps the runs that match
=======================  ======================================================

Sign-off's function checks run on 1.1 from a scratch copy of
``signoff/ipred.toml`` in ``build/`` whose ``design`` is
``build/rel11/design.json``. The run record "Release 1.1 function checks" gives
the results.
