Release 3.0: the 1.2 GHz part at release 2.0's outline
======================================================

Release 3.0 is release 2.0 closed with the core clock at 833 ps at SS. The
trial (run rel30_trial) showed that a synthesis aimed at 833 ps leaves only a
few small groups of paths, so the RTL changed little: REVISION reads
0x00000300, and the clock-gate enables behind ``wb_valid`` and ``pred_ready``
became one select by the port. No register stage was added, so the loop stays
at 11 cycles and the credits at 4. The layout is new, from 2.0's outline, pins,
pin order, SRAM places and slice regions, with 2.0's flow settings and hooks.

Run rel30 is the layout that ``make rel30`` builds: RTL and constraints of
commit 1fece22 (the flow's files equal 2.0's), synthesized, placed and routed
at 833 ps.

Layout
------

=============  =======  =======  =========  =========  ==========================
stage          WNS ps   TNS ps   hold ps    overflow   area um2 (no SRAMs)
=============  =======  =======  =========  =========  ==========================
synthesis      \-       \-       \-         \-         30,052 (142,689 cells)
placement      >= 0     0        \-         \-         25,712
clock tree     -14.4    -25      +3.1       \-         26,418
global route   >= 0     0        \-         0 short    28,530
final          +4.6     0        +9.0       0 short    28,302
=============  =======  =======  =========  =========  ==========================

These are the flow's own figures (5% derate, its own extraction). Placement
was judged on an ideal clock, and global route left no gcell edge short of
tracks, so the layout was routed without a change; the router reported no
violation. From synthesis to GDS the flow took about 15 minutes on 4 threads
(the router on 6).

The own checks passed on the final layout (``make own-checks
OWN_STAGE=6_final``): scan shift through 16 chains (4,121 bits checked), 1,056
lane registers in their slices, utilization 52.1% at the start of placement and
58.7% at the end, SLVT 17.9% of 190,164 cells (13.0% of the area), every
register clocked and 49 spare flops on their tie, 30,209 of 30,599 registers
and 8 of 8 SRAMs gated, clock-path slew at most 74.2 ps (limit 75), pin order,
and every control output known after reset in the four-state run. The
synthesized netlist is equivalent to the RTL, and the placed and routed
netlists to the synthesized one (``make rel30-equiv``, exit 0 each). The name
check passed on the synthesized, placed and final netlists.

Clock tree
----------

The tree is built as in 2.0. ``scripts/clock_skew.tcl`` on the final layout
(slow corner, its own SPEF) puts the registers' late arrivals between 417.3
and 457.3 ps, a spread of 39.9 ps against 2.0's 46.4 ps. The goal of 35 ps is missed.

We also tried to balance the branches after the tree was built, on the trial
netlist of run rel30_trial with 3.0's constraints, judged on a global route
(no detailed routing). The hook routed the new tree globally, moved six clock
gates whose registers all came late one level up, and put LVT delay cells ahead
of each branch that came early, sized by their measured delay, in up to six
rounds. It is kept as runs/rel30_tree_balance.patch against ``flow/`` and was
not used:

==========================================  ==============  ==============
trial netlist, global-route estimate        2.0's tree      balanced
==========================================  ==============  ==============
registers' late-arrival spread at SS        61.7 ps         31.5 ps
port registers about the mean               -29.9 to +14.3  -13.6 to +9.4
setup WNS / TNS (flow)                      -48.7 / -1,621  -38.7 / -1,977
padding to edge filter, worst               -25.9 ps        -33.2 ps
worst hold                                  +4.9 ps         +15.0 ps
hold buffers on SRAM input pins             54              17
clock buffers                               3,669           4,501
clock power (estimate, default activity)    22.2 mW         24.2 mW
own clock-path slew check                   74.2 ps, PASS   84.5 ps, FAIL
==========================================  ==============  ==============

The spread halved on the estimate, but one 100 um net behind the writeback
spare gate broke the 75 ps clock-path limit, the edge filter lost the skew that
the builder had spent on it, and the delay cells cost about 2 mW. Fixed-step
delay cells had overshot (each gave 24 to 30 ps at SS on nets slewing at 60 ps,
and the latest arrival ran from 497 to 570 ps), and a second sizing pass for the
slew made the spread 36.1 ps and the timing far worse. The tree's estimates
also disagree with each other: the clock-tree stage's and the global route's
arrivals differ by up to 46 ps a register, so a balance judged before routing
does not hold after it. Gated subtrees built by the builder itself, gates at
their registers' centroid and even leaf loads were not tried. The best routed
figure stays run rel30's 39.9 ps; 2.0's record lists six earlier variants.

Sign-off
--------

``signoff run signoff/ipred_1200.toml --out build/signoff -j 4 --record`` on
run rel30's layout, alone on the machine, took 113.8 minutes and gave SIGNOFF
PASS at level ipred_1200: 29 checks passed, and antenna, rebuilt, levels,
faults and record had nothing to judge (record: the figures were written to
runs/signoff.csv). The machine's memory in use, sampled every 30 s, peaked at
38.5 GB of 47, and the run's largest process at 24.6 GB. A first start, beside
two other jobs' layout and check runs, was killed by the kernel for memory
after about 90 minutes and is not counted. Excerpts::

    PASS  slack     setup/func/SS  0.009141 ns  wb_valid to u_intake.u_head_gate.u_icg/ENA
                    hold/func/FF   0.009122 ns  wb_data[156] to u_intake.spare_data[156]/D
                    hold/shift/FF  0.009122 ns  wb_data[156] to u_intake.spare_data[156]/D
    PASS  frozen    ports, pins, pin_order, outline: 0 changes against 2.0's final DEF
    PASS  clocks    port_skew/func/SS/clk 0.014217 ns (at most 0.04165); slew/func/TT 33.167 ps (at most 60)
    PASS  ir        drop/VDD 1.0716 % (at most 3), 7.5 mV at u_stores.u_cfl_store.u_ram_hi
                    drop/VSS 0.32771 %, 2.29 mV
    PASS  rtl       7 of 7 items; 0 differences in 64 random runs of 20000 cycles
    PASS  mutants   all 27 of 30 (at least 85 %), control 19 of 20 (at least 70 %)
    PASS  goals     power_mw 34.355 (at most 36.7); lane cycles 4095; loop 11; die_area_um2 65105
    PASS  drc       ran 258 rules; no marker outside the stock rules

The worst setup and hold paths are both south port paths at their 330 ps
budget: ``wb_valid`` into the writeback head gate's enable (+9.1 ps at SS), the
path the RTL change shortened, and ``wb_data[156]`` into the spare register
(+9.1 ps at FF). The mutants that survive are 2.0's four (3, 21, 25 and 98),
so the figures equal 2.0's. Coverage is 1,925 of 1,926 lines and 705 of 708
branches. The bench passed all ten runs on the RTL, and gatesim all ten on the
synthesized and the final netlist from four start states each.

At the SRAMs (``make power-sram-timing`` on sign-off's SS and FF parasitics),
the worst launch path keeps +74.6 ps of setup at SS (``u_l0_luma.u_ram_hi`` to
the gather's ``above_end``) and the worst capture path +16.3 ps of hold at FF
(``u_l0_luma.u_ram_lo`` write data), against about +26 ps of setup that the
plan expected at 833 ps.

=============================  =================  =================
figure                         run rel30 (3.0)    run rel20 (2.0)
=============================  =================  =================
clock                          833 ps             941 ps
setup at SS, hold at FF        +9.1, +9.1 ps      +19.7, +0.4 ps
port registers about the mean  14.2 ps (limit     20.8 ps (limit
                               41.65)             47.05)
clock-pin slew at TT           33.2 ps            35.3 ps
IR drop VDD, VSS               1.07%, 0.33%       1.00%, 0.28%
workload power at TT           34.36 mW           32.14 mW
cells after synthesis          142,689            141,189
mutants, all and control       27/30, 19/20       27/30, 19/20
=============================  =================  =================

The picture runs/rel30_routed.png is the routed layout that ``make
rel30-layout`` draws (``build/layout/ipred_final_rel30.png``), reduced to 900
pixels wide and 64 colours with ImageMagick's ``convert``.

DRC windows
-----------

Sign-off's DRC reads 140 of the die's 700 windows in a draw. After 3.0 landed
we ran four more draws on run rel30's GDS, each ``signoff run
signoff/ipred_1200.toml --only drc --seed N --out build/so_drc30_sN -j 3``
(N = 1 to 4), all four side by side and beside layout runs of release 4.0
and the rebuild of 3.0, 39 to 40 minutes each (2,338 to 2,393 s of check time). Every draw passed (3 of 3
items, 135,071 to 136,398 markers in the 14 or 15 rules that stock blocks break
too, not judged). ``scripts/drc_windows.py`` counts the windows from the drc
folders of the whole run and the four draws:

============  ==============  ===================
draw          windows read    new to the draws
============  ==============  ===================
default       140             140
seed 1        140             93
seed 2        140             81
seed 3        140             59
seed 4        140             37
**all**                       **410 of 700**
============  ==============  ===================

The five draws read 58.6% of the windows. As in release 2.0 the windows never
read gather in the top rows, where the SRAMs stand. In the grid of 35 columns
by 20 rows (9.7 by 9.6 um, column and row from the south-west corner), the 290
windows not read are:

====  ========================================================================
row   columns never read
====  ========================================================================
0     0 1 2 4 6 7 13 17 18 19 23 24 33 34
1     1 2 3 14 16 17 19 33 34
2     0 3 5 8 9 15 17 19 20 33 34
3     2 8 9 19 20 21 23 32 34
4     0 1 2 3 7 19 20 21 22 30 31 32 34
5     0 1 3 8 14 20 25 30 31 33 34
6     0 1 4 9 16 24 34
7     3 7 21 22 23 24 31 34
8     6 7 11 18 20 26 31
9     5 6 12 14 15 18 19 22 29 30 32 34
10    0 4 6 12 16 18 19 20 22 24
11    0 2 11 13 15 19 20 23 27 28 32 34
12    0 7 10 11 12 13 14 19 20 25 27 28 30 34
13    0 6 9 10 12 13 14 19 20 24 28 31 32 33 34
14    0 2 4 7 8 9 10 11 16 18 20 21 27 29 30 31 32 33 34
15    0 1 3 8 9 10 11 13 18 19 20 21 25 27 29 30 31 32 33 34
16    1 2 3 5 6 7 8 9 10 11 12 13 18 19 20 21 26 27 28 29 32 33 34
17    0 1 2 3 4 5 6 9 10 12 13 14 15 18 19 20 21 22 25 26 27 28 29 30 31 32 34
18    2 3 4 5 6 8 9 10 11 12 16 19 20 22 25 26 27 28 29 30 31 32 33 34
19    1 2 3 4 5 8 9 10 11 12 13 14 15 19 20 21 22 23 24 27 28 29 31 32 34
====  ========================================================================

Not run or open
---------------

* The registers' late-arrival spread at SS is 39.9 ps against the goal of
  35 ps (section Clock tree).
* DRC was read on the whole run's default draw only when 3.0 landed. Four more
  draws followed later (section DRC windows).
* Release 2.0's whole sign-off was not run again: ``make rel20`` from an empty
  build gave run rel20's synthesized netlist and routed DEF byte for byte
  (runs/releases_kept.rst), so its sign-off inputs are unchanged.
* The mixed-stream power and the hand-off views are in the power study of
  release 3.0 and the integration notes.
