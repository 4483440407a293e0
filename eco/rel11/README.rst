Release 1.1
===========

Release 1.1 adds one read-only register, REVISION at 0x028, and 49 clusters of
spare cells to the signed-off 1.0 block. It is made as an ECO on the routed 1.0
database, which keeps every cell of 1.0 in place. Its RTL and bench are now the
mainline sources (``rtl/ipred_revision.sv`` and the read of word ``10'h00A`` in
``rtl/ipred_ahb.sv``), and release 1.0 is rebuilt from them by
``releases/1.0/rtl.patch``. This folder holds the layout side of the change and
the metal-only rehearsal:

=============================  =====================================================
file                           contents
=============================  =====================================================
``layout_eco.tcl``             the ECO stage on 1.0's ``5_route.odb``
``settings.mk``                REVISION value and spare-cell plan of the stage
``metal_flip.tcl``             a metal-only change of one REVISION bit
``metal_rehearsal.patch``      the RTL of that change: metal revision 1
=============================  =====================================================

Revision cells
--------------

Each bit of REVISION has a tie-high and a tie-low cell of its own, and the
parameter ``VALUE`` of ``u_revision`` picks which one drives the bit. The other
cell stays in the netlist and the layout with its output open.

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
new ``METAL_REVISION`` in ``rtl/ipred_ahb.sv``, and the bench by a new
``IPRED_REVISION`` in the design file, taken from the register map of the
Limay-IPRED interface document. The bench itself does not change.

Targets
-------

===============================  ======================================================
target                           what it does
===============================  ======================================================
``make rel11``                   synthesis of 1.1, the tie-cell check and the
                                 equivalence of the netlist with the 1.1 RTL
``make rel11-ties``              the tie-cell check alone: all 32 cells under their
                                 names, the picked cell of each pair wired into the
                                 read multiplexer and its twin open
``make rel11-selftest``          the tie-cell check on a netlist without
                                 ``u_metal3_lo``, which must fail
``make layout-eco``              the ECO stage, fill, final report and GDS
``make layout-metal-rehearsal``  the metal-only change on a copy of 1.1
``make metal-rehearsal``         that change and the sign-off checks it must pass
===============================  ======================================================
