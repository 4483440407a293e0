Four-state reset check
======================

Run: ``make own-xcheck-rtl`` and ``make own-xcheck`` at commit bc7fad8, on the
RTL and on the final netlist of run final1 (written from its ``6_final.odb``),
once with the specified resets and once with each shortened reset through
``OWN_XCHECK_PLUSARGS``. The synthesized netlist of final1 was run the same way
with ``tools/xcheck.py --netlist``.

What the bench checks
---------------------

The control outputs are the three ready and valid outputs on ``clk`` and
``hreadyout`` and ``hresp`` on ``hclk``. ipred has no error or interrupt port,
because its errors are ERROR register bits read over the bus. The bench holds
``rst_n`` and ``hresetn`` low from power-up for 6 ns, which is the specified
minimum of 6 ``clk`` cycles and 3 ``hclk`` cycles. It releases ``rst_n`` between
two ``clk`` edges and ``hresetn`` just after the ``hclk`` edge at 6.613 ns, then
configures the core, sends 17 blocks (one bad and one EXTERNAL) and reads every
register. Data inputs are X whenever they are not in use. From 6 ns on, every
control output is sampled in the middle of each cycle, and ``pred_data`` too
while ``pred_valid`` is high.

We left ``scan_out`` out. In functional mode each of its bits is the last flop of
a chain, and most of those flops hold data without a reset, so on the final
netlist most bits stay unknown until the data reaches them. The RTL drives 0.

Results
-------

===========================================  ======  =======  ===================  ===========================
resets                                       rst_n   hresetn  RTL                  final netlist
===========================================  ======  =======  ===================  ===========================
specified                                    6.0 ns  6.0 ns   pass                 pass
``hresetn`` over one ``hclk`` edge           6.0 ns  0.5 ns   pass                 ``desc_ready`` X from
                                                                                   10.362 ns to the end
``rst_n`` over one ``clk`` edge              1.0 ns  6.0 ns   pass                 ``desc_ready`` X in 8
                                                                                   samples from 6.594 ns
``rst_n`` before the first ``clk`` edge      0.3 ns  6.0 ns   all three clk        all three clk outputs X
(the selftest's case)                                         outputs X
===========================================  ======  =======  ===================  ===========================

The ``rst_n`` row of one ``clk`` edge (``+rst_n_ns=1``) came from a plusargs file
in the build folder. The other shortened resets are the files
``tests/cases/xcheck_hresetn_short.args`` and ``xcheck_reset_short.args``. The
synthesized netlist gave the same as the final one with the specified resets
(pass) and with ``hresetn`` over one edge (X from 10.362 ns). The passing run on
the final netlist ended with::

    xcheck: PASS (netlist build/own/6_final/ipred.v: desc_ready, pred_valid, wb_ready known at 309 clk samples,
    hreadyout, hresp at 145 hclk samples from 6.0 ns; reset lengths rst_n 6.0 ns, hresetn 6.0 ns)

With an empty simulator cache the RTL run took 0.45 s and the run on the final
netlist 2.4 s, writing the models of the fill cells included.

The synthesis warning
---------------------

Synthesis warns that, in runs from power-up, the cells give X at
``desc_ready`` where the RTL has a value, and that the X comes from the second
stage of ``u_ahb.u_cfg_cdc.u_acknowledge_sync`` (the message is in
tools/README.rst). We traced it on the final netlist with a probe that printed
the crossing's flops (not committed).

The acknowledge synchronizer has no reset of its own. It is cleared by
shifting in ``acknowledge``, which the core reset clears: ``rst_n`` reaches the
core through the reset synchronizer at the second ``clk`` edge (1.41 ns),
``acknowledge`` is 0 after the third (2.35 ns), and both ``hclk`` stages hold
that 0 from the ``hclk`` edge at 4.613 ns. Until then the source side must not
launch, and ``hresetn`` (through ``bank_reset``) holds ``request`` at 0 and
keeps the launch off. With ``hresetn`` held for its specified 3 cycles,
``bank_reset`` is still high at the edges at 6.613 and 8.613 ns, and the first
launch comes at 10.613 ns from a known synchronizer. The warning therefore
concerns the cycles before reset, and under the specified reset lengths every
control output is known on the netlist. We found no defect and changed
nothing in the RTL.

With ``hresetn`` over one ``hclk`` edge only, ``bank_reset`` falls after the edge
at 2.613 ns, and the edge at 4.613 ns launches while the second stage still holds
its power-up X. ``request`` turns X, the X goes round the handshake and
``desc_ready`` stays X for the rest of the run. The RTL passes the same case,
because an ``if`` on an unknown ``launch`` takes its else branch in RTL
simulation where the gates pass the X on. The ``rst_n`` case of one edge fails
in the same crossing from the core side, whose request synchronizer is still
unknown when the one reset cycle ends. We did not probe that case further than
its first failing sample. With ``hresetn`` never seen by an ``hclk`` edge
(``+hresetn_ns=0``, also from the build folder) the netlist gives ``desc_ready`` X
and the RTL takes no descriptor, so both resets must be asserted at power-up.
