Power study of release 4.0
==========================

Release 4.0 draws 32.03 mW at typical on sign-off's workload and 28.95 mW on
the mixed stream, against 32.14 and 29.01 mW in release 2.0 at the same clock,
within the goals of 33.0 and 30.0 mW. Its RTL is 3.0's, with the port selects
into the writeback and output gates, and its netlist was synthesized at 941 ps
like 2.0's, so the two parts differ mainly in their layouts.

Runs
----

=============================  ==============================================================
run                            command
=============================  ==============================================================
workload power (sign-off)      run rel40, ``signoff run signoff/ipred_compact.toml --record``
                               (SIGNOFF PASS, power_mw 32.034, goal at most 33.0)
mixed power (sign-off)         ``signoff run signoff/ipred_compact_power_mixed.toml --only
                               power,goals --out build/so_power40m -j 3`` on run rel40's layout
                               (power_mw 28.951; the two power goals passed, at most 33.0
                               and at most 30.0; the goals check also failed three items, since a run with ``--only power,goals`` measures no bench or die figure, as in 2.0's and 3.0's records)
groups                         ``make power-groups POWER_RUN=build/signoff`` and
                               ``POWER_RUN=build/so_power40m``
=============================  ==============================================================

Where the power goes
--------------------

The groups are those of runs/power2.rst and runs/power3.rst, with the SRAMs'
Liberty pins and leakage in one row.

===============================  ===========  ===========  ===========  ===========
group, mW at typical             2.0          4.0          2.0          4.0
                                 workload     workload     mixed        mixed
===============================  ===========  ===========  ===========  ===========
SRAMs (Liberty)                  4.15         4.16         3.57         3.58
SRAM allowance                   12.40        12.40        12.40        12.40
clock-tree buffers               5.31         5.09         4.35         4.13
SRAM twin chains                 0.21         0.27         0.21         0.27
clock gates (ICGx1)              0.25         0.25         0.24         0.24
clock port and root buffers      0.02         0.01         0.02         0.01
registers and latches            5.28         5.32         3.93         3.95
combinational                    4.51         4.53         4.28         4.37
**total**                        **32.14**    **32.03**    **29.01**    **28.95**
===============================  ===========  ===========  ===========  ===========

On the workload the two parts are within 0.4% of each other, and on the mixed
stream 4.0 draws 0.06 mW less than 2.0. The clock tree
draws 0.22 mW less in the lower die (3,501 buffers against 2.0's 3,768), and
the SRAM twin chains 0.06 mW more: the SRAMs' clock gates stand up to 142.6 um
from their register leaves, with up to three repeaters. The combinational cells draw about the same: the netlist has fewer
SLVT cells than 3.0's (8.6% of the routed cells against 17.9%), and the repair
and hold buffers (46,284 cells) draw 2.51 mW.

By unit on the workload, the datapath (lanes, window select, output) draws
7.22 mW, the stores 5.14 mW without the allowance, the repair and hold buffers
2.51 mW and the shared clock tree 2.43 mW; assembly, intake, sequencer, AHB and
CfL together draw 1.75 mW.

Static drop
-----------

Sign-off's static drop at the workload's power is 0.98% of VDD on VDD (6.84 mV
at the CfL store's 256x32 SRAM) and 0.31% on VSS, against 1.00% and 0.28% in
2.0. The grid keeps 2.0's straps at the same x and pitch in a die 12% smaller,
so each strap feeds less area.

Not run
-------

The clock-tree, ungated-register, buffer and arc reports of the 2.0 study
(``make power-clock-tree``, ``power-ungated``, ``power-buffers``,
``power-arcs``) were not run on 4.0, and the SRAM access counts were not
repeated, since the RTL of the SRAM wrappers and their control is 2.0's.
