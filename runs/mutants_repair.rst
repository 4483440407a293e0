Mutant survivors after the repair
=================================

Sign-off's mutants check ran on the repaired release 2.0 (RTL in
``releases/2.0/rtl``, design file ``releases/2.0/design.json``, configuration
``signoff/ipred.toml``, bench ``tb/ipred_tb.sv``). It passed, and the items and
notes of its report (``signoff run signoff/ipred.toml --only mutants,coverage``)
read::

    all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    survivor 3 (all): releases/2.0/rtl/ipred_line0_staging.sv:275: bit 0 of a constant inverted in
      'end else if (write_row_end) begin', in the logic of u_intake.u_line0_staging.g_progress[0].columns
      (Yosys's $mux, pin B, bit 0 of 11)
    survivor 22 (all): releases/2.0/rtl/ipred_ref_assembly.sv:322: u_assembly.u_gather.held stuck at 0 in
      '!held', in the logic of u_assembly.asm_idle
    survivor 98 (control): releases/2.0/rtl/ipred_edge_reader.sv:65: u_assembly.u_gather.u_above_reader.rst
      inverted in 'load | (advance & (waiting != '0)) | rst', in the logic of
      u_assembly.u_gather.u_l0_reader.u_waiting_gate.enable

The bench is a locked copy of the specification's, so a survivor can only get
a test of our own, and the RTL is not changed to remove one. We found that no
legal input at the ports tells any of the three from the design. For survivors
3 and 98 we wrote the argument down and backed it with a checker bound into the
RTL over every bench run, a selftest that makes each checker fire, and a run of
the whole bench on a copy of the RTL with the mutant applied. Survivor 98 also
got a directed reset test that compares the port traces of the design and of
the mutant. Survivor 22 is the term already argued in Mutant survivors 21 and
25.

The four files involved (``ipred_line0_staging.sv``, ``ipred_edge_reader.sv``,
``ipred_ref_assembly.sv`` and ``ipred_sequencer.sv``) are byte for byte the same
in ``rtl/`` (4.0), ``releases/3.0/rtl/`` and ``releases/2.0/rtl/``, and so are
``ipred_edge_gather.sv`` and ``ipred.sv``. ``ipred_wb_intake.sv``, which holds
the line-0 staging, differs only in the enables of the intake's two buffer
gates. The same three survivors can be expected in the other two releases, and
the arguments below hold for all three.

Survivor 3, luma's line-0 columns after a row end
-------------------------------------------------

Each plane's line-0 progress counts the bottom lines written (``rows``) and the
samples written of the current one (``columns``). An ordinary write sets
``columns`` to ``{x4 + 1, 2'b00}``, and a write that ends the row, a reset or a
tile start set it to 0. The mutant flips bit 0 of the 11-bit word count that a
row end loads into plane 0, so luma's ``columns`` reads 4 instead of 0 from a
row end until the next write. ``mutated.v`` of the run shows exactly that, a
constant ``{10'h000, 1}`` on the row-end side of the mux in front of
``g_progress[0].columns[12:2]``, with reset and tile start still ahead of it.

``l0_x`` is read in two places in the sequencer, both as
``l0_x[plane][12:2] >= need`` and only while ``rows + 1`` equals the
superblock row. One is the issue check of a block at the top of its superblock
(``l0_ok``), the other the readiness of a plane's snapshot. The mutant can only
turn a word count of 0 into 1 there. A block's need is
``min(x4 + w/4 + h/4, W/4)`` and a snapshot's is ``min(32 (sbx + 1), W/4)``,
where ``W`` is the active tile width. ``w/4 + h/4`` is at least 2, and every
width the register map allows (8 to 4096, a multiple of 8) gives ``W/4`` of at
least 2. So every need is at least 2, both 0 and 1 fall short of it, and no
issue or snapshot moves. Note that TILE_WIDTH is not clamped in hardware. A
width of 4 to 7, which the register map rules out, gives ``W/4 = 1`` and would
let a top-edge luma block issue before the first word of its line was written.

``sim/bind/ipred_l0_progress.sv``, bound into ``ipred`` by
``sim/bind/ipred_l0_progress_bind.sv``, follows whether luma's last progress
write ended a row. In every cycle in which the issue check or the snapshot
compares luma's word count, it asserts that the need is at least 2 and that the
decision is the same with the count the mutant would give. It also asserts that
``columns`` is 0 after a row end.

Survivor 98, the reset term of the line-0 reader's gate
-------------------------------------------------------

The mutant's text names ``u_above_reader.rst`` because after flattening every
reader's ``rst`` is the same net. ``mutated.v`` inverts that net into the
enable of one gate only, ``u_assembly.u_gather.u_l0_reader.u_waiting_gate``.
The above and left readers keep their reset term. Our copy
(``tests/cases/mutant98_l0_reader_gate.patch``) inverts it in the reader with 9
slots, which is the line-0 reader alone.

Out of reset the mutant's gate is always open. The design's gate is closed only
when there is no load and either ``advance`` is 0, so that ``waiting_next``
equals ``waiting``, or ``waiting`` is 0, so that ``waiting_next`` is 0 as well.
An edge that the design holds back would load the value already there. In
reset the mutant's gate opens only for a load or for ``advance`` with slots
waiting. ``rd_req`` has a synchronous reset, so ``advance`` is 1 from the
second edge of every reset, and the mask is cleared there at the latest and
stays 0. The core reset lasts at least 6 ``clk`` cycles (Limay-IPRED
interface, Resets), so the mask is 0 when the reset ends, as in the design.
While it waits, the mask reaches only the next index and the read address, and
``rd_req``, ``waiting_any`` and the return stages are held at 0 by their own
resets, so no read leaves the reader.

``sim/bind/ipred_reader_gate.sv`` is bound into every ``ipred_edge_reader``. It
asserts that a closed gate holds the next mask out of reset, that ``advance``
is 1 from the second edge of each reset, and that a copy of the mask, kept as
the mutant's gate would keep it through the reset, is 0 when the reset ends. A
mask that is unknown at power-up counts as full.

In the bench only the power-up reset starts with slots waiting, and none of the
61 resets of ``test=reset`` meets a busy reader. ``tb/ipred_reader_reset_tb.sv``
covers that case. It sends superblocks 0 and 1 of the first row as 64x64 luma
blocks and then the V block at (0, 128), which reads line-0 words 0 to 7. Its
reconstruction block returns a ramp and holds back the beats from the bottom
row of block 6 on until the line-0 reader loads its mask, so that their line-0
writes meet the reader's reads. ``rst_n`` falls 4 edges after the load (found
by trying 0 to 12), and the reset's first core edge meets the busy reader with
its read refused, the one case in which the mutant's gate stays shut. After the
reset the whole stream runs again. The bench fails when the reset misses such
a read, and it writes a trace of ``desc_ready``, ``pred_valid``, ``wb_ready``
and ``pred_data`` each cycle, which is compared between the design and the
mutant's copy.

Survivor 22
-----------

Line 322 of ``ipred_ref_assembly.sv`` is ``asm_idle = !held & !pad_valid &
!prepared_valid`` in all three releases and at commit 4b9156a. Survivor 22 is
therefore the same term as survivor 21, argued in Mutant survivors 21 and 25,
section Where the two terms go, and checked there by ``sim-idle-terms``. We did
not run that check again for this record.

What was run
------------

All runs used the simulator with four threads, in ``build/survivors``::

    make -f tools/tools.mk SIM_DIR=build/survivors/rel20 SIM_THREADS=4 sim-l0-progress
    make -f tools/tools.mk SIM_DIR=build/survivors/rel20 SIM_THREADS=4 sim-l0-progress-selftest
    make -f tools/tools.mk SIM_DIR=build/survivors/rel20 SIM_THREADS=4 sim-reader-gate
    make -f tools/tools.mk SIM_DIR=build/survivors/rel20 SIM_THREADS=4 sim-reader-gate-selftest
    make -f tools/tools.mk SIM_DIR=build/survivors/rel20 SIM_THREADS=4 sim-reader-reset
    make -f tools/tools.mk SIM_DIR=build/survivors/rel20 SIM_THREADS=4 sim-reader-reset-selftest
    make -f tools/tools.mk SIM_DIR=build/survivors/rel20 SIM_THREADS=4 sim-mutant-survivors

The targets take release 2.0's design file unless ``SIM_DESIGN`` is given. The
same runs except the selftests were repeated with ``SIM_DESIGN=design.json``
(4.0, into ``build/survivors/rel40``) and ``SIM_DESIGN=releases/3.0/design.json`` (3.0,
into ``build/survivors/rel30``). Every one exited 0.

``sim-l0-progress`` on release 2.0 counts, per bench run, the cycles that
compare luma's word count at issue and at a snapshot, and those among them that
come right after a row end, where the mutant's count differs:

=========  ======  ==============  =================  ===============  ==========
run        cycles  issue compares  snapshot compares  after row end    violations
=========  ======  ==============  =================  ===============  ==========
workload   8,343   1,053           1,036              0                0
loop       5,591   0               0                  0                0
mixed      26,277  12              13                 0                0
mixed10    47,693  22              13                 0                0
edges      68,190  68              13                 0                0
narrow     33,510  3,565           3,611              6,292            0
cfl        47,404  0               0                  0                0
ahb        3,162   0               0                  0                0
errors     16,347  0               0                  0                0
reset      30,835  0               0                  0                0
=========  ======  ==============  =================  ===============  ==========

Only ``test=narrow`` reaches the mutant's value, and there it is compared 6,292
times without changing a decision. ``sim-reader-gate`` passed all 10 runs in
each of the three readers. For the line-0 reader it counted the cycles with the
gate closed, the resets, and the resets that began with slots waiting:

=========  ======  ============  ======  ==================  ==========
run        cycles  gate closed   resets  begun busy          violations
=========  ======  ============  ======  ==================  ==========
workload   8,343   8,299         1       1 (power-up)        0
loop       5,591   5,453         1       1 (power-up)        0
mixed      26,277  25,161        1       1 (power-up)        0
mixed10    47,693  45,772        1       1 (power-up)        0
edges      68,190  66,489        1       1 (power-up)        0
narrow     33,510  32,197        1       1 (power-up)        0
cfl        47,404  47,076        1       1 (power-up)        0
ahb        3,162   3,115         1       1 (power-up)        0
errors     16,347  15,747        2       1 (power-up)        0
reset      30,835  30,306        61      1 (power-up)        0
=========  ======  ============  ======  ==================  ==========

The directed reset test gave::

    PASS reader reset (rtl): reset over by cycle 3225: 8 core edges, line-0 reader busy at 1 of them, its read refused at 1
    PASS reader reset (mutant98): reset over by cycle 3225: 8 core edges, line-0 reader busy at 2 of them, its read refused at 1
    PASS reader reset: port traces the same (7886 cycles)

On the mutant's copy the mask outlives the reset's first edge and is gone at
the second, and the ports do not see it. The selftests and the bench on the
mutants' copies gave::

    selftest l0 progress (bad): failed as expected (... after row end 6292 violations 13468; BENCH PASS)
    selftest l0 progress (mutant): failed as expected (... after row end 6292 violations 20388; BENCH PASS)
    selftest reader gate: failed as expected in all 3 readers
    selftest reader reset: traces differ as expected, 256 cycles
    selftest reader reset: failed as expected one edge early (... line-0 reader busy at 1 of them, its read refused at 0)
    survives mutant3_l0_columns +test=narrow +period_ns=0.941
    survives mutant98_l0_reader_gate +test=reset +period_ns=0.941

The first selftest binds the checker with every need tied to 1
(``tests/cases/l0_progress_need_one_bind.sv``). The second runs it on the copy
with survivor 3 (``tests/cases/mutant3_l0_columns.patch``), where it sees
``columns`` at 4 after each row end while the bench still passes. The reader
gate's selftest tells the checker that no reader ever advances
(``tests/cases/reader_gate_stalled_bind.sv``), which fires 876, 666 and 437
times in the above, left and line-0 readers in ``test=reset``. The trace
comparison was shown a copy whose line-0 reader files each word one cycle early
(``tests/cases/l0_reader_index_early.patch``), and the directed bench was run
with the reset one edge early (``+reset_delay=3``). ``sim-mutant-survivors``
passed all 10 bench runs on each of the two copies, for each release.

=========  ======================================  ================  ===========================================
survivor   line                                    sign-off run      now
=========  ======================================  ================  ===========================================
3          ``ipred_line0_staging.sv:275``          survived          not observable for tile widths of 8 and
                                                                     more, checker 0 violations in 10 runs,
                                                                     6,292 compares of the mutant's value
22         ``ipred_ref_assembly.sv:322``           survived          survivor 21's term, argued earlier
98         ``ipred_edge_reader.sv:65``             survived          not observable, checker 0 violations in
                                                                     10 runs, same port traces through a reset
                                                                     with the reader busy
=========  ======================================  ================  ===========================================

What was not done
-----------------

Sign-off was not run again, and its figures stay at 28 of 30 and 19 of 20,
because its bench is the locked one and has not changed. No formal proof was
attempted. The checkers follow the bench's ten runs and one directed stream,
and the arguments above carry the rest. The tile widths of 4 to 7, under which
survivor 3 would show, were not simulated. ``sim-idle-terms`` was not run
again for survivor 22. The directed reset bench ran in the simulator only, not
in Verilator, and at 941 ps for all three releases, not at 3.0's 833 ps. We did
not check which request the store served in place of the refused read. The
selftests ran on release 2.0 alone.
