Release 4.0: the compact part at 941 ps
=======================================

Release 4.0 is the mainline's function at release 2.0's clock (941 ps at SS),
with 2.0's south edge, its length and its 390 pins kept exactly and the die cut
to 168.21 um high: 340.578 x 168.210 um, 57,289 um2, 12.0% under 2.0's 65,105
um2. The trial (runs/rel40_trial.rst) placed the mainline in that outline and
found it routable at global route, so the layout was routed as it stood.

Run rel40 is the layout that ``make rel40`` builds: RTL of commit 6caa212
(REVISION 0x00000400), constraints of 242edf9 (``clk`` at 941 ps), the flow
settings of d961c6e (``IPRED_DIE`` 340.578 x 168.210) and the route ECO of
fba493a, synthesized, placed and routed at 941 ps.

Layout
------

=============  =======  =======  =========  =========  ==========================
stage          WNS ps   TNS ps   hold ps    overflow   area um2 (no SRAMs)
=============  =======  =======  =========  =========  ==========================
synthesis      \-       \-       \-         \-         29,923 (141,617 cells)
placement      >= 0     0        \-         \-         25,594
global route   +9.4     0        \-         0 short    28,377
final          +12.6    0        +6.5       0 short    28,175
=============  =======  =======  =========  =========  ==========================

These are the flow's own figures (5% derate, its own extraction). Placement
was judged with the constraints read again on the stitched netlist, and global
route left no gcell edge short of tracks (770 tracks over the adjusted capacity
on 755 edges, all with free tracks). The router reported no violation. From
synthesis to GDS the flow took about 15 minutes on 4 threads (the router on 6),
beside four DRC runs of release 3.0.

The first whole sign-off failed one item of its electrical check
(``port_buffers: 2 ports meet logic with no buffer or pad between:
scan_out[13], scan_out[15]``). The scan stitch connects each ``scan_out`` to the
last flop of its chain after the ports were buffered, so where that flop's QN
also feeds logic and no repair buffer came between, the port meets the logic
directly. In 2.0 and 3.0 a slew-repair buffer happened to stand on each such
net. ``flow/route_eco.tcl`` runs after detailed routing (the route stage's
``POST_DETAIL_ROUTE_TCL``): it finds every output port whose net has other
loads, four here (``scan_out[11]``, ``[12]``, ``[13]`` and ``[15]``), puts a
BUFx2 beside each pin with the rest of the layout locked, and routes only the
touched nets again. The router then reported no violation, and the flow's final
setup and hold stayed at +12.6 and +6.5 ps. Buffering ``scan_out`` in the stitch
itself is the fix at the cause; it moves the placement, so it is left to the
next layout.

The own checks passed on the final layout after the ECO (``make own-checks
OWN_STAGE=6_final`` with 4.0's figures, the spread and the pins against 2.0),
all but the spread: scan shift through 16 chains (4,121 bits checked), 1,056
lane registers in their slices, utilization 59.1% at the start of placement
(aspect 2.052, held to 59 and 2.05) and 66.7% at the end, SLVT 8.6% of the
cells (5.3% of the area), every register clocked and 49 spare flops on their
tie, 30,209 of 30,599 registers and 8 of 8 SRAMs gated, clock-path slew at most
74.5 ps (limit 75), pin order, every control output known after reset in the
four-state run, and the pins against 2.0's final DEF (390 south pins as in 2.0,
124 north pins at the same x, 22.950 um lower). The spread reads 42.2 ps against the goal of 35 ps, so ``make
signoff-4.0``'s own checks end with ``own checks on 6_final: FAIL ( clock-spread
)`` (section Clock tree). The synthesized netlist is equivalent to the RTL, and
the placed and routed netlists to the synthesized one (``make rel40-equiv``,
EQUIVALENT, exit 0 each, 364 s for the three).

Clock tree
----------

The tree is built as in 2.0 and 3.0. ``scripts/clock_skew.tcl`` on the final
layout (slow corner, its own SPEF, no derates) puts the registers' late
arrivals of ``clk`` between 385.3 and 427.4 ps, a spread of 42.2 ps (44.3 ps
with the derates), against 3.0's 39.9 ps and the goal of 35 ps. The goal is
missed. The latest register sits behind a clock gate at the end of a 13-cell
path (``u_stores.g_snap_first[0].first_bits[6]``), and the late arrivals rise
with the cells on the path: 416 ps on average for 10 cells, 433 ps for 14.

We tried three changes at the tree, each from run rel40's placement to GDS
with the flow settings copied to a scratch folder (the router on 4 threads),
and read each final layout with the same script:

========================================  ==========  ============  =========
variant                                   spread, ps  flow setup    tree's
                                                      at SS, ps     own skew
========================================  ==========  ============  =========
run rel40, the tree as built              42.2        +12.6         30.1 ps
each clock gate moved to its registers'   49.0        +11.3         27.9 ps
centroid before the tree
the tree evened out by the tree tool's    47.9        +20.6         30.1 ps
own repair, by skew alone (aim 15 ps,
three rounds), after the hook
the tree built without looking at the     49.7        +14.9         35.4 ps
data paths (no skew on purpose)
========================================  ==========  ============  =========

A tighter skew limit (15 ps) gave the same tree as 30 ps: the builder keeps
back about 52 ps for what legalizing and routing may add, which already takes
up the limit, so it balances as far as it can either way. The builder balances
branches behind gates against the rest and evens the leaves' loads by itself,
so the two other approaches that 3.0 left untried have no switch of their own.
Moving the gates to their registers shortened the gated branches' wires, but the
builder then put the gates' roots later, and the spread grew. The tree's own
repair and a tree without skew on purpose both read worse after routing than
the tree's model promised. The best routed figure stays run rel40's 42.2 ps.

Sign-off
--------

``signoff run signoff/ipred_compact.toml --out build/signoff -j 4 --record``
on run rel40's layout after the route ECO took 80.2 minutes and gave SIGNOFF
PASS at level ipred_compact: 29 checks passed, and antenna, rebuilt, levels,
faults and record had nothing to judge (record: the figures were written to
runs/signoff.csv). Beside it ran only the own checks, the equivalence runs and
one hand-off at a time (at most 3.7 GB each). The machine's memory in use,
sampled every 30 s, peaked at 38.4 GB of 47, 24 minutes in. The first whole run,
before the ECO, took 98.8 minutes and failed only the electrical check's
``port_buffers`` item (section Layout). Excerpts of the counted run::

    PASS  slack     setup/func/SS  0.019665 ns  u_assembly.u_pad.left[1220] to u_assembly.u_filter.g_edge[1].g_group[1].stored[2][6]/D
                    hold/func/FF   0.005242 ns  u_stores.u_cfl_store.write_data[136] to u_stores.u_cfl_store.u_ram_hi/wd_in[8]
                    hold/shift/FF  0.005242 ns  (the same path)
    PASS  frozen    ports: 0 changes; pin_order: 0 changes (against 2.0's final DEF)
    PASS  clocks    port_skew/func/SS/clk 0.015539 ns (at most 0.04705); slew/func/TT 37.362 ps (at most 60)
    PASS  electrical  port_buffers: 0 ports meet logic with no buffer or pad between
    PASS  ir        drop/VDD 0.97714 % (at most 3), 6.84 mV at u_stores.u_cfl_store.u_ram_hi
                    drop/VSS 0.30843 %, 2.16 mV
    PASS  rtl       7 of 7 items; 0 differences in 64 random runs of 20000 cycles
    PASS  mutants   all 27 of 30 (at least 85 %), control 19 of 20 (at least 70 %)
    PASS  goals     lane cycles 4095 (at most 4096); loop 11 (at most 13); die_area_um2 57289
                    (at most 57300); power_mw 32.034 (at most 33)
    PASS  drc       ran 258 rules on 119 of the die's 595 windows; no marker outside the stock rules

The worst setup path runs from the padded edge to the edge filter, where 3.0's
trial also found its worst register paths. The worst hold path is the CfL
store's write data into its 256x32 SRAM at FF (+5.2 ps). The mutants that
survive are 2.0's and 3.0's four (3, 21, 25 and 98). Coverage is 1,925 of
1,926 lines and 705 of 708 branches. The bench passed all ten runs on the RTL,
and gatesim all ten on the synthesized and the final netlist from four start
states each. Sign-off's size check counts 141,609 cells and its static drop
reads less than 2.0's, at about the same power in 12% less area.

=============================  =================  =================  =================
figure                         run rel40 (4.0)    run rel30 (3.0)    run rel20 (2.0)
=============================  =================  =================  =================
clock                          941 ps             833 ps             941 ps
die                            57,289 um2         65,105 um2         65,105 um2
setup at SS, hold at FF        +19.7, +5.2 ps     +9.1, +9.1 ps      +19.7, +0.4 ps
port registers about the mean  16.0 ps (limit     14.2 ps (limit     20.8 ps (limit
                               47.05)             41.65)             47.05)
clock-pin slew at TT           37.4 ps            33.2 ps            35.3 ps
IR drop VDD, VSS               0.98%, 0.31%       1.07%, 0.33%       1.00%, 0.28%
workload power at TT           32.03 mW           34.36 mW           32.14 mW
cells after synthesis          141,617            142,689            141,189
mutants, all and control       27/30, 19/20       27/30, 19/20       27/30, 19/20
whole sign-off                 80.2 min, 4 jobs   113.8 min, 4 jobs  77.5 min, 6 jobs
=============================  =================  =================  =================

At the SRAMs (``make power-sram-timing POWER_DIR=build/power40
POWER_RUN=build/signoff`` with run rel40's DEF and 4.0's functional
constraints, on sign-off's parasitics), the worst launch path keeps +101.4 ps
of setup at SS (``u_l0_luma.u_ram_lo`` to the gather's ``above`` registers) and
the worst capture path +5.2 ps of hold at FF (``u_cfl_store.u_ram_hi`` write
data, the block's worst hold). Each SRAM's clock arrives 5.7 to 29.8 ps before
the registers' mean of 421.3 ps at SS. Of the macros' 1,068 input pins, 124 are
driven by a hold buffer, with 173 hold buffers in the chains that end on them
(``make added-cells``; 2.0: 130 and 239, 3.0: 86 and 90).

The picture runs/rel40_routed.png is the routed layout that ``make
rel40-layout`` draws (``build/layout/ipred_final_rel40.png``), reduced to 900
pixels wide and 64 colours with ImageMagick's ``convert``.

DRC windows
-----------

Sign-off's DRC reads 119 of the 4.0 die's 595 windows (35 columns by 17 rows)
in a draw. Beside the whole run (the default draw) we ran four more on run
rel40's GDS, each ``signoff run signoff/ipred_compact.toml --only drc --seed N
--out build/so_drc40_sN -j 2`` (N = 1 to 4), side by side after the whole run,
42 to 43 minutes each. Every draw passed (3 of 3 items, 118,533 to 123,845
markers in the 13 or 14 rules that stock blocks break too, not judged).
``scripts/drc_windows.py --rows 17 --columns 35`` counts the windows:

============  ==============  ===================
draw          windows read    new to the draws
============  ==============  ===================
default       119             119
seed 1        119             77
seed 2        119             67
seed 3        119             58
seed 4        119             43
**all**                       **364 of 595**
============  ==============  ===================

The five draws read 61.2% of the windows. The windows never read gather in the
top rows, over the SRAMs, as in 2.0 and 3.0. In the grid of 35 columns by 17
rows (9.7 by 9.9 um, column and row from the south-west corner), the 231
windows not read are:

====  ==================================================================
row   columns never read
====  ==================================================================
0     0 4 6 7 13 16 17 18 19 23 24 33 34
1     1 7 12 14 16 27 33 34
2     0 5 7 8 9 10 12 15 20 34
3     7 8 9 14 21 32
4     0 3 7 21 22 24 30 31 32 34
5     0 1 8 14 20 22 25 31 33
6     0 1 4 9 16 24 25 34
7     3 7 22 23 24 31
8     0 6 7 11 12 13 18 20 26 27 31
9     0 3 5 10 11 12 13 14 15 18 19 20 22 27 30 32 34
10    0 4 6 10 12 16 18 19 20 22 24 27 28
11    0 2 6 10 11 12 13 15 19 20 21 23 27 28 32 34
12    0 1 2 3 7 9 10 11 12 13 14 18 19 20 21 25 27 28 34
13    0 1 2 3 6 9 10 12 13 14 19 20 23 24 26 28 31 33 34
14    0 1 2 3 7 8 9 10 11 12 16 18 19 20 21 26 27 29 31 33 34
15    0 1 2 3 8 9 10 11 13 18 19 20 21 22 25 27 30 32 33 34
16    0 1 2 3 6 7 8 9 10 11 12 13 18 19 20 21 23 25 26 27 28 29 32 33 34
====  ==================================================================

Not run or open
---------------

* The registers' late-arrival spread at SS is 42.2 ps against the goal of
  35 ps, after three attempts (section Clock tree).
* The layout adds 50,780 cells to synthesis, 1,438 more than 2.0 did, against
  the goal of fewer. A hold margin of 10 ps in place of 15 ps added 43,726 and
  was not signed off (runs/rel40_trial.rst, section Hold margin study).
* ``scan_out`` is buffered by the route ECO, not by the scan stitch (section
  Layout).
* ``make signoff`` was not run as one command over the three levels. This run
  is 4.0's, and 3.0's and 2.0's stand from runs rel30 and rel20, whose inputs
  rebuild bit for bit (runs/releases_kept.rst). The whole sign-off ran from the
  working checkout, not from a clean one.
* The hand-off models of 4.0 carry an 11 ps guard on every arc (5 ps before),
  since the model gave the setup from five descriptor inputs 10.2 ps short of
  the block's at SS. A guard set port by port from the block's own timing would
  cost the SoC less.
