Power study of release 1.1
==========================

Release 1.1 draws 52.7 mW at typical on sign-off's workload (run rel11: a clean
checkout of commit 9b0ffb1, ``make signoff SIGNOFF_FLAGS=--record``, SIGNOFF
PASS). Sign-off simulates ``test=workload`` (16 luma blocks of 64x64, 7,920.9 ns)
on the final netlist, reads the activity of every pin into OpenSTA with the
typical SPEF of the routed layout, and adds a fixed allowance for each SRAM. We
took that figure apart, counted how often each SRAM does any work, listed the
registers without a clock gate, and planned what the next base-layer respin can
save. The design was not changed. Figures are from run rel11 unless a row names
one of our runs below, and every saving in the plan is an estimate.

Runs
----

Our runs read run rel11's build (its ``signoff/`` folder, its routed DEF
``layout/results/asap7/ipred/rel11/6_final.def`` and its final netlist
``own/6_final/ipred.v``) and wrote nothing there. Scripts and targets are those
of commit 5e85540. The targets are in tools/power_tools.mk, and each one takes
the run folder, DEF and netlist as ``POWER_RUN``, ``POWER_DEF`` and
``POWER_NETLIST``. The scripts stop with FAIL on a missing or short input, as
seen with a counter log that lacked one store's line.

=============================  ==============================================================
run                            command
=============================  ==============================================================
mixed power (sign-off)         ``signoff run signoff/ipred_power_mixed.toml --only power
                               --out build/so_power_mixed -j 4``, with ``build/`` linking run
                               rel11's ``synth_rel11``, ``layout`` and ``rel11`` folders
SRAM pin split                 ``make power-split``: scripts/sram_power_split.tcl on run
                               rel11's ``signoff/`` folder
groups and units               ``make power-groups``: scripts/power_groups.py, on run rel11
                               and on the mixed power run (``--depth 2`` for the window
                               select)
SRAM accesses                  ``make power-sram-activity`` (the 1.1 sources with the counters
                               of sim/power bound in; first run on the patched copies in
                               ``build/rel11``, and again on the mainline sources with the
                               same counts)
SRAM paths and clock gates     ``make power-sram-timing``: scripts/sram_timing.tcl, SS and FF,
                               with run rel11's extracted SPEF
clock tree                     ``make power-clock-tree``: scripts/clock_tree_report.py
ungated registers              ``make power-ungated``: scripts/ungated_registers.py
repair buffers                 ``make power-buffers``: scripts/buffer_units.py
Liberty arcs                   ``make power-arcs``: scripts/liberty_arc.py, delays and internal
                               energy
=============================  ==============================================================

The mixed power run needed nothing beyond ``--only power``: sign-off exported
the layout, extracted the parasitics, built the netlist bench and simulated
``test=mixed`` by itself (1,117 s for the check). Its 37 inputs have the
SHA-256 sums of run rel11's, and its typical SPEF differs from rel11's in the
date line alone. ``test=mixed`` runs case mixed8: 1,096 blocks of luma, both
chroma planes, CfL and EXTERNAL blocks in one 256x256 tile at 8 bits, with
stalls on every port, over 24,778.9 ns::

    PASS  power        4 of 4 items passed, 1117 s
    figures: power_mw=50.251
    SIGNOFF PARTIAL ipred_power_mixed (not signed off): 1 passed; not run: lock, design, ...

Its report gives "50.25 mW on the run test=mixed, mode func, corner TT" and
"the workload test=mixed runs clk at 0.942 ns, and the mode func signs it off at
0.941 ns".

Where the power goes
--------------------

Sign-off's figure splits into OpenSTA's groups, which scripts/power_groups.py
rebuilds from ``power/instances.tsv`` and the clock and register lists that
sign-off's power step prints. It matches sign-off's own group figures to the
microwatt. The SRAM rows come from scripts/sram_power_split.tcl, a session of
our own in OpenROAD with sign-off's Liberty, ``final.odb``, typical SPEF and
activity annotation. It computes each SRAM's power three times: as annotated,
with the data, address and enable pins idle, and with the clock pin idle too.

===============================  ===========  ===========  ========
group                            workload mW  mixed mW     cells
===============================  ===========  ===========  ========
SRAM clock pins (Liberty)        22.85        22.85        8
SRAM other pins (Liberty)        0.06         0.05         8
SRAM leakage (Liberty)           1.03         1.03         8
SRAM allowance                   12.40        12.40        8
clock-tree buffers               5.70         4.76         3,454
SRAM twin chains                 0.40         0.40         30
clock gates (ICGx1)              0.24         0.23         514
clock port and root buffers      0.02         0.02         13
registers and latches            5.50         4.17         30,654
combinational                    4.51         4.34         367,914
**total**                        **52.72**    **50.25**
of which leakage                 1.30         1.28
===============================  ===========  ===========  ========

Every SRAM clock pin draws 2.856 mW. The macros' Liberty charges 1.345 pJ for
every rise and every fall of ``clk``, whatever the enables do, and the clock
runs at 2.123 x 10^9 transitions a second, so each macro pays the same on both
streams. The other pins cost 0.013 pJ a transition and add 0.03 mW at most (the
CfL pair on the workload, whose write data changes on every luma beat).

The allowance is ``[power.macro_mw]`` of the limits file, added to each instance
of its macro: 2.0 mW for each of the three fakeram_256x128 and the two
fakeram7_64x256, 0.8 mW for each of the three fakeram7_256x32, 12.4 mW in all.
Sign-off's macro figure of 36.34 mW is the eight Liberty figures (2.98 to 3.01
mW each, 23.94 mW) plus that 12.4 mW. The allowance does not follow activity,
so it stays at 12.4 mW on any stream and after any change that leaves the eight
macros in place.

By unit, with the SRAM rows taken out of ``u_stores`` (tree buffers named after a unit's gated clock
count to that unit; the rest of the ``clk`` tree is shared):

=========================================  ===========  ========
unit                                       workload mW  mixed mW
=========================================  ===========  ========
``u_datapath``                             7.24         4.45
``clk`` tree, shared part                  3.13         3.13
layout repair and hold buffers             2.45         2.06
``u_stores`` without the SRAMs             0.96         0.59
``u_assembly``                             0.80         2.03
``u_intake``                               0.61         0.41
SRAM twin chains                           0.40         0.40
``u_sequencer``                            0.40         0.39
``hclk`` tree                              0.14         0.14
``u_cfl``, ``u_ahb``, the rest             0.24         0.32
=========================================  ===========  ========

The window select is 2.89 mW of the datapath on the workload. The layout's
17,000 repair buffers draw 2.07 mW on the workload (1.05 mW on datapath nets,
0.46 mW on the intake's, 0.26 mW on assembly's) and the 25,000 hold buffers
0.23 mW.

SRAM clock edges that do no work
--------------------------------

A bind module of our own (sim/power/ipred_sram_activity.sv) sits in each SRAM
wrapper and counts, at every ``clk`` edge, whether the registered chip enable
and write enable that the macros sample ask for a read or a write. Both macros
of a 256x160 wrapper share those registers. The counts cover the whole run, as
sign-off's power does, and they match the duty of the ``ce_in`` pins in
sign-off's own netlist simulation of both streams (0.0385 for the above store
and 0.4871 for the CfL store on the workload, 0.1830 and 0.2606 on the mixed
stream).

===========================  =====  ======  =====  =====  =====  ======  =====  =====
\                            workload, 8,408 cycles       mixed, 26,304 cycles
---------------------------  ---------------------------  ---------------------------
SRAM                         reads  writes  work   idle   reads  writes  work   idle
===========================  =====  ======  =====  =====  =====  ======  =====  =====
above ``u_ram``              68     256     3.9%   96.1%  2,483  2,330   18.3%  81.7%
left ``u_ram``               64     256     3.8%   96.2%  1,936  2,232   15.9%  84.1%
line 0 luma, lo and hi       44     32      0.9%   99.1%  54     32      0.3%   99.7%
line 0 chroma, lo and hi     16     0       0.2%   99.8%  59     32      0.3%   99.7%
CfL luma, lo and hi          0      4,096   48.7%  51.3%  2,760  4,096   26.1%  73.9%
===========================  =====  ======  =====  =====  =====  ======  =====  =====

At 2.856 mW a clock pin, the idle edges cost 19.78 mW on the workload and 20.34
mW on the mixed stream, 38% and 40% of the block's power. The CfL store is
written with every luma beat, and on the workload that is nearly every other
cycle. The line-0 stores work only on a superblock's bottom line and at
snapshots.

Registers without a clock gate
------------------------------

Of the 30,599 registers of run rel11's final netlist, 30,024 sit behind a clock
gate (own gated-flop check). scripts/ungated_registers.py traces each clock pin
the same way and lists the other 575 by RTL register. They draw 0.74 mW on the
workload (1.28 uW each), against 4.77 mW for all the gated ones (0.16 uW each).
The RTL clocks them from ``clk`` or ``hclk`` directly. None of them is a bank
that holds its value over many cycles, which is where the specification puts
its gates.

=================  =======  =========  =====================================================
unit               ungated  workload   registers and why
                            mW
=================  =======  =========  =====================================================
``u_assembly``     226      0.287      137 bits of per-unit masks (``above_missing``,
                                       ``left_missing``, the readers' ``waiting``), loaded at
                                       a block's start and cleared bit by bit as units arrive;
                                       ``u_dc.rounding`` (17), registered every cycle by
                                       design; 72 bits of valid flags, indices and counters
``u_intake``       120      0.162      counters and pointers that move with every beat:
                                       ``outstanding`` (13), ``external_added`` (9),
                                       ``follow_pick`` (16, one-hot), the line-0 progress of
                                       each plane (48), queue counts and pointers
``u_ahb``          80       0.058      8 synchronizer stages of the two handshakes; 72 AHB-Lite
                                       registers loaded every ``hclk`` cycle (``hrdata``,
                                       ``apply_data`` from ``hwdata``, the write and apply
                                       strobes, ``hreadyout``, ``hresp``)
``u_datapath``     46       0.097      each lane's ``valid_1`` and ``valid_2``, the window's
                                       sample pick and credits, output queue count and
                                       pointers
``u_sequencer``    39       0.049      port valid and ready flags, error pulses, queue count
                                       and pointers, snapshot state
``u_cfl``          34       0.044      state, beat counters, the return pipeline's flags
``u_stores``       28       0.036      read-return pipeline of each store, snapshot state
``u_reset_sync``   2        0.003      the core reset synchronizer
=================  =======  =========  =====================================================

Synchronizers and the AHB-Lite transfer registers must see every edge. The
flags, pulses and short counters change in most busy cycles, so a gate of their
own would cost about what it saves. The masks and the line-0 progress counters
are the exceptions (see the plan).

Recovery plan for the next base-layer respin
--------------------------------------------

=====================================================  ===========  ==========  ====================================
measure                                                workload mW  mixed mW    cost
=====================================================  ===========  ==========  ====================================
gate each SRAM clock with its chip-enable register     -19.8        -20.3       8 ICGx1, RTL change in the two
                                                                                wrappers, twin hook change
stop each SRAM's leaf twin buffer with its gate        -0.1         -0.1        none beyond the above
clock-tree leaf fan-out of about 24                    -0.5         -0.35       new tree, a few ps more skew
                                                                                inside a leaf
smallest ungated trunk buffers that keep 62 ps at SS   up to -0.2   up to -0.2  slew margin under the 75 ps limit
gates on the assembly masks and line-0 progress        -0.2         -0.2        about 7 gates, RTL change
**total (estimate)**                                   **-20.8**    **-21.2**
=====================================================  ===========  ==========  ====================================

Each saving is computed from the figures above and was not run through a
layout or sign-off. The SRAM saving is exact for sign-off's model (a clock-pin
energy per transition, independent of slew and enables), so a sign-off run of
the gated design should show it. A real macro's clock energy would split into
an access part and a smaller idle part, which this model cannot show.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each SRAM clock pin gets an ICGx1, as every gate of the design, whose enable is
the wrapper's ``chip_enable`` register. That register drives ``ce_in`` and is
loaded with the request one edge before the access, so the gated clock rises at
exactly the edges at which the macro reads or writes. The enable path is a full
cycle from that register's clock-to-output to the gate's latch, no register
stage is added, and a read still returns two cycles after its grant. The
dependent-block loop does not pass through the SRAMs (edges 0 and 1 forward the
writeback straight into the assembled-edge register), so it stays at 11
cycles. Between accesses the macros' outputs hold their last word instead of
going unknown as the model has them, and the store controller reads them only
in the returning cycle. ``chip_enable`` has a synchronous reset, so the gate's
enable is known from the first edge in reset on. In shift mode ``scan_en`` opens
the gate, so the SRAMs are clocked as today. In capture mode the gate follows
``chip_enable``, which is a scan flop.

In the layout the gate goes ahead of each SRAM's leaf twin (BUFx8, 0.82 fF at
its input), which then also stops between accesses. The gate adds its
clock-to-output delay to today's twin chain:

==========================================  ========  ========
ICGx1 CLK to GCLK, rising, 1 fF             SS        FF
==========================================  ========  ========
Liberty, 40 ps input slew (SS), 30 ps (FF)  29.3 ps   13.8 ps
late, with the 5% derate                    30.8 ps   14.5 ps
early, with the 5% derate                   27.8 ps   13.1 ps
the wrappers' own control gates, routed     28.1 to   \-
(late, derated)                             30.6 ps
==========================================  ========  ========

Today the SRAM clock pins arrive 378 to 414 ps after the port at SS (late),
16 to 52 ps ahead of the registers' mean late arrival of 430 ps. Gated, they
would arrive 409 to 445 ps, inside the registers' own spread of late arrivals
(41.5 ps, up to 450.4 ps in the trace of release 1.0's layout). The paths at the
SRAMs today (own OpenSTA session on the routed layout with ``ipred_func.sdc``,
slack in ps, worst of the eight SRAMs):

=========================  =======  ===========================================  =========
check                      slack    worst path                                   gated
=========================  =======  ===========================================  =========
SRAM launch, setup SS      +132.9   ``u_l0_luma.u_ram_lo/rd_out[104]`` to        +102
                                    ``u_gather.g_above[12].stored[24]``
SRAM launch, hold SS       +125.8   ``u_l0_luma.u_ram_hi/rd_out[31]`` to         +154
                                    ``g_snap_group[3].group_bits[39]``
SRAM launch, hold FF       +159.7   ``u_cfl_store.u_ram_lo/rd_out[10]`` to       +173
                                    ``u_cfl.g_luma[3].stored[10]``
SRAM capture, setup SS     +418.6   ``u_cfl_store.write_data[14]`` to            +446
                                    ``u_ram_lo/wd_in[14]``
SRAM capture, hold SS      +97.7    ``u_l0_luma.address[6]`` to ``addr_in[6]``   +67
SRAM capture, hold FF      +12.8    ``u_cfl_store.write_data[97]`` to            -1.7
                                    ``wd_in[97]``
=========================  =======  ===========================================  =========

The last column adds the gate's delay to the SRAM clock, late or early as each
check takes it, and is an estimate. Hold into the SRAMs at FF would miss by
1.7 ps. The twin hook already climbs one tree level for each repeater to keep
the SRAM at the registers' buffer count, and it should climb one more level for
the gate, which takes about one buffer's delay back (22 ps for a BUFx8 at FF
into 4 fF). The respin must then show the FF hold margin in sign-off, or accept
hold buffers on the SRAM input pins.

Clock tree
~~~~~~~~~~

scripts/clock_tree_report.py sorts the 4,011 clock nets of the routed layout by
what drives them (workload power, mW):

=======================  ======  ======  ========  ============  =====
driver                   cells   loads   wire um   loads a cell  mW
=======================  ======  ======  ========  ============  =====
tree trunk, ungated      262     823     6,901     3.1           2.87
tree leaf, gated         2,273   30,024  53,642    13.2          1.78
tree trunk, gated        878     2,639   34,921    3.0           0.67
SRAM twin chains         30      30      1,068     1.0           0.40
tree leaf, ungated       41      576     1,342     14.0          0.38
clock gates              514     517     810       1.0           0.24
port and root            13      13      46        1.0           0.02
=======================  ======  ======  ========  ============  =====

The ungated trunk reaches all 514 gates, the 576 ungated registers and the SRAM
twins, toggles every cycle and draws 45% of the clock power. It is built of
65 BUFx16f, 126 BUFx12f and 71 BUFx8. Their internal energy at typical is 3.8,
3.0 and 1.9 fJ a cycle (Liberty, 30 ps input slew, 24 fF), so moving every x16f
down one size and every x12f to x8 would save 0.2 mW, but most of them were
sized up for the 62 ps target at SS and few will go. The leaves drive a median
of 11 registers (10% drive 6 or fewer, 661 of 2,314 leaves 8 or fewer) over
24 um of wire on average.
Clustering about 24 registers a leaf would take the gated leaf count down by
about 45%, and with it about 0.36 mW of leaf internal power and some of the
gated trunk on the workload. The leaf wire would grow per leaf but stay about
the same in all, since the registers do not move. The register spread of 41.5 ps at SS (builder
target 30 ps, traced on release 1.0's layout) comes from gates hung three leaf
buffers deep, and a gated SRAM clock stays inside it. We would keep the 30 ps
bound, because the port budgets need it.

Targets
~~~~~~~

==========================================  ===========  ========
workload power at TT                        workload     mixed
==========================================  ===========  ========
release 1.1 (sign-off)                      52.7 mW      50.3 mW
with the SRAM clock gates and leaf twins    32.8 mW      29.8 mW
respin target, every measure (estimate)     32 mW        29 mW
==========================================  ===========  ========

The SRAM allowance of 12.4 mW and the SRAMs' Liberty leakage of 1.0 mW stay in
every figure, so the eight macros are still about half of the target (16.6 mW
of 32 mW on the workload).

Not in the target: the repair buffers on the datapath's long nets (1.05 mW),
which a floorplan with the window select closer to the lanes might cut, and a
gate above each unit's gates, which would stop parts of the ungated trunk
while a unit is idle. Neither was estimated.

What was not measured
---------------------

* No gated design was built, laid out or signed off. Every saving and the
  gated slacks are estimates from the figures above.
* The SRAM figures rest on the macros' typical-only Liberty and on the
  allowance, as in sign-off. Glitch power is left out, since the activity comes
  from a simulation without delays.
* The FF hold margin of the gated SRAM clock and the effect of a larger leaf
  fan-out on skew were not timed.
* The clock-tree and register savings were not run through the tree builder or
  the power check.
* The register spread of 41.5 ps is release 1.0's trace, which 1.1 keeps; we
  did not trace it again.
* The mixed stream's per-pin SRAM split was not run on its own; its clock-pin
  activity equals the workload's (2.123 x 10^9 a second), so the figure is the
  same.
