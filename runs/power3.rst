Power study of release 3.0
==========================

Release 3.0 draws 34.36 mW at typical on sign-off's workload and 30.96 mW on
the mixed stream, against 32.14 and 29.01 mW in release 2.0, within the goals
of 36.7 and 32.8 mW. The SRAM allowance and the macros' leakage (13.43 mW
together) do not follow the clock. The rest, 20.93 mW at 833 ps against
18.71 mW at 941 ps, is about 1% less energy per cycle than 2.0's
(20.93 x 833 / 941 = 18.53 mW), where the goals allowed 10% more: the faster
netlist has more SLVT cells (17.9% against 9.9%) but no added stage.

Runs
----

=============================  ==============================================================
run                            command
=============================  ==============================================================
workload power (sign-off)      run rel30, ``signoff run signoff/ipred_1200.toml --record``
                               (SIGNOFF PASS, power_mw 34.355, goal at most 36.7)
mixed power (sign-off)         ``signoff run signoff/ipred_1200_power_mixed.toml --only
                               power,goals --out build/so_power30m -j 3`` on run rel30's layout
                               (power_mw 30.964; the two power goals passed, at most 36.7 and at most 32.8; the goals check also failed three items, since a run with ``--only power,goals`` measures no bench or die figure)
groups                         ``make power-groups POWER_RUN=build/signoff`` and
                               ``POWER_RUN=build/so_power30m``
SRAM paths                     ``make power-sram-timing POWER_DIR=build/power30
                               POWER_RUN=build/signoff`` with run rel30's DEF and 3.0's
                               functional constraints
=============================  ==============================================================

Where the power goes
--------------------

The groups are those of runs/power2.rst, with the SRAMs' Liberty pins and
leakage in one row (2.0: 3.06 mW of clock pins, 0.06 mW of other pins and
1.03 mW of leakage).

===============================  ===========  ===========  ===========  ===========
group, mW at typical             2.0          3.0          2.0          3.0
                                 workload     workload     mixed        mixed
===============================  ===========  ===========  ===========  ===========
SRAMs (Liberty)                  4.15         4.56         3.57         3.91
SRAM allowance                   12.40        12.40        12.40        12.40
clock-tree buffers               5.31         5.61         4.35         4.56
SRAM twin chains                 0.21         0.21         0.21         0.21
clock gates (ICGx1)              0.25         0.28         0.24         0.27
clock port and root buffers      0.02         0.03         0.02         0.03
registers and latches            5.28         5.97         3.93         4.44
combinational                    4.51         5.31         4.28         5.17
**total**                        **32.14**    **34.36**    **29.01**    **30.96**
===============================  ===========  ===========  ===========  ===========

On the workload, registers, clock-tree buffers and combinational cells grow by
13%, 6% and 18%, against 13% more cycles a second. The combinational share
grows most, from the SLVT cells and the repair and hold buffers (2.90 mW,
46,923 cells) that 833 ps called for. The SRAMs' Liberty power grows with
their accesses per second, the CfL pair drawing 1.60 mW each on its clock
pins.

By unit on the workload, the datapath (lanes, window select, output) draws
8.18 mW, the stores 5.66 mW without the allowance, the repair and hold buffers
2.90 mW and the shared clock tree 2.73 mW; assembly, intake, sequencer, AHB and
CfL together draw 2.07 mW.

SRAM paths
----------

The SRAM clocks hang on the register tree as in 2.0. At 833 ps on sign-off's
parasitics the worst launch path keeps +74.6 ps of setup at SS
(``u_l0_luma.u_ram_hi`` to the gather's ``above_end``) and the worst capture
path +16.3 ps of hold at FF (``u_l0_luma.u_ram_lo`` write data; 2.0: +8.6 ps).
Each SRAM's clock arrives 21 to 62 ps before the registers' mean of 460.4 ps.

Not run
-------

The clock-tree, ungated-register, buffer and arc reports of the 2.0 study
(``make power-clock-tree``, ``power-ungated``, ``power-buffers``,
``power-arcs``) were not run on 3.0, and the SRAM access counts were not
repeated, since the RTL of the SRAM wrappers and their control is 2.0's.
