Mutant survivors 21 and 25
==========================

Run: ``signoff run signoff/ipred.toml --only mutants -j 4 --out build/mut`` on
this branch, whose RTL and bench are those of commit 4b9156a (RTL frozen at
e0e43cc). It took 565 s, and ``build/mut/report.json`` gives::

    PASS  mutants  all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
                   control  100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
    note: survivor 21 (all): rtl/ipred_ref_assembly.sv:322: u_assembly.u_gather.held stuck at 0 in '!held',
          in the logic of u_assembly.asm_idle
    note: survivor 25 (all): rtl/ipred.sv:167: u_datapath.dp_idle stuck at 1 in 'asm_idle & dp_idle',
          in the logic of u_sequencer.pipe_idle

The same two survived in the whole sign-off of run final1. We did not write a
bench test for them, because no legal input tells either mutant from the
design. The argument follows.

Where the two terms go
----------------------

``pipe_idle = asm_idle & dp_idle`` is read in exactly two places in the
sequencer: ``drained``, which lets a pending commit apply at a tile start, and
``idle``, which becomes STATUS.IDLE. Both AND it with ``~ob_valid`` and with
``intake_idle`` (the writeback intake's block queue and line-0 staging both
empty). Mutant 21 drops ``held`` from ``asm_idle`` and mutant 25 drops
``dp_idle`` from ``pipe_idle``, so each can only make ``pipe_idle`` 1 where the
design has 0. Neither changes an output unless that happens in a cycle with
``ob_valid`` low and the intake empty.

That cycle does not occur. A block that is not EXTERNAL leaves the sequencer
for reference assembly and for the intake at the same ``issue`` edge
(``blk_valid`` and ``ob_valid`` both rise). Its intake entry stays in the queue
from the ``ob`` handshake until the last writeback beat of the block is
accepted (``pop = accept & following[8]``). In the meantime the block passes
the gather (``held``), padding (``pad_valid``), the prepared register
(``prepared_valid``), the window select (``pos_valid``) and the lanes and output
queue (``credits``, beats issued and not yet taken at the port). Every one of
these stages holds a block with at least one prediction beat not yet taken.
The interface allows a writeback beat only after its prediction beat was taken,
in order, so that block's last writeback beat has not been accepted and its
entry, or the ``ob`` word still waiting for the queue, is there. ``rst`` clears
all of these registers at the same edge, EXTERNAL blocks never enter
assembly, and a stray beat is discarded without popping an entry. So
``held = 1`` or ``dp_idle = 0`` implies ``ob_valid = 1`` or ``intake_idle = 0``,
and both mutants leave ``drained`` and ``idle`` as they are in every reachable
state. Only a reconstruction block that returns a beat before its prediction,
which the interface rules out, could pop an entry early and expose them.

How far it was checked
----------------------

``tb/bind/ipred_idle_terms.sv`` is bound into ``ipred`` and asserts, after
reset, that ``held``, ``pad_valid`` and ``prepared_valid`` are 0 and ``dp_idle``
is 1 in every cycle with ``ob_valid`` low and the intake empty. That is the
whole of ``pipe_idle``, not just the two mutated terms. ``make -f
tools/tools.mk sim-idle-terms`` ran it over every bench run at commit 4f36124.
The table counts the cycles after reset, those with ``held`` high, those with
``dp_idle`` low, and those with ``ob_valid`` low and the intake empty:

=========  ======  ============  ==============  ============  ==========
run        cycles  ``held``      datapath busy   intake empty  violations
=========  ======  ============  ==============  ============  ==========
workload   8,387   7,177         8,198           183           0
loop       5,617   3,599         3,240           524           0
mixed      26,283  20,314        17,927          267           0
mixed10    47,699  37,094        34,978          619           0
edges      68,249  50,653        63,730          420           0
narrow     33,536  20,840        20,709          400           0
cfl        48,203  5,107         43,898          373           0
ahb        2,867   929           1,021           1,216         0
errors     15,661  13,596        13,212          1,464         0
reset      31,647  6,594         8,662           17,771        0
=========  ======  ============  ==============  ============  ==========

Every run passed. ``make -f tools/tools.mk sim-idle-terms-selftest`` binds the
checker with the intake terms tied off (``tests/cases/idle_terms_unguarded_bind.sv``)
and sees 8,201 violations in the workload run, so the checker does fire.

This is a simulation of the bench's inputs, not a proof. No formal proof was
attempted, because the invariant needs the interface's writeback order as an
assumption and spans the sequencer, assembly, datapath and intake with their
SRAMs. A bench test with an early writeback, which would expose both mutants,
was not written, because it would test behaviour the interface does not
define.
