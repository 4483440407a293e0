Stage reuse by content
======================

Run reuse1: ``make`` at commit f817643 on this machine, from an empty ``build/``
(a link to a cache folder of its own), then three more runs of ``make`` on the
same build folder. Commit aa14658, which only adds ``scripts/gds_digest.py``, was
checked out for the later runs. Every line that make printed was given the time
it came, and a stage's time below runs from its ``runs`` line to its
``stamped`` line. The machine was shared with a power analysis and a sign-off
run, and CI (below) ran alongside the fourth run.

=====  ==================================================  ========  =============================
run    command                                             time      stages that ran
=====  ==================================================  ========  =============================
1      ``make``, empty ``build/``                           26:18     all 21
2      ``git ls-files -z | xargs -0 touch``, ``make``       0:04      none
3      comment line added to ``flow/place_repair.tcl``,     22:47     14, from placement on
       ``make``
4      ``git checkout flow/place_repair.tcl``, ``make``     20:59     14, from placement on
=====  ==================================================  ========  =============================

Rebuild of both releases
------------------------

The first run built everything in 26 minutes. The results are byte for byte
those of run rel11 (the build of commit 9b0ffb1 kept in the cache), which is the
proof that the mainline sources rebuild releases 1.0 and 1.1 unchanged.

==========================================================  ================================  ========
result                                                      md5 (reuse1)                      expected
==========================================================  ================================  ========
``build/synth/ipred.v`` (1.0 netlist)                       d9b2234314cabb0869122e413385b866  same
``build/layout/results/asap7/ipred/base/6_final.def``       21c557710aeae9c1e01d271c50a899fb  same
``build/synth_rel11/ipred.v``                               2be2e03e855d287ba2aa5f89a580a3a7  same
``build/layout/ipred_final_rel11.v`` (1.1 final netlist)    47d576b422c557e8e9727ada1ee4cbdc  same
``build/layout/results/asap7/ipred/rel11/6_final.def``      cf1ba05fdc9239397ec4079668654a58  same
``base/6_final.gds``, dates zeroed                          de222ed26f1700507cf1f86881d911db  same
``rel11/6_final.gds``, dates zeroed                         1223b906ef9b1bf8c13f0e92de18f3a0  same
==========================================================  ================================  ========

A GDS file carries the time it was written in its library header and in every
structure header, so the plain md5 of the two GDS files differs from run rel11's
(d1e4232e... against a2e1bdcb... for 1.0, 95673170... against 64667c05... for
1.1). ``scripts/gds_digest.py`` zeroes those dates (312 headers in 1.0, 315 in
1.1) and digests the rest, and the GDS files of both builds give the same digest::

    de222ed26f1700507cf1f86881d911db  build/layout/results/asap7/ipred/base/6_final.gds  raw d1e4232e6489878fb3e455565e744eec, 312 dates zeroed
    de222ed26f1700507cf1f86881d911db  /var/cache/closing11-build/layout/results/asap7/ipred/base/6_final.gds  raw a2e1bdcbb912d943b172331f6e4b205b, 312 dates zeroed
    1223b906ef9b1bf8c13f0e92de18f3a0  build/layout/results/asap7/ipred/rel11/6_final.gds  raw 956731703a2ee2755c281384deaff55d, 315 dates zeroed
    1223b906ef9b1bf8c13f0e92de18f3a0  /var/cache/closing11-build/layout/results/asap7/ipred/rel11/6_final.gds  raw 64667c052ea5e7fe5e69663d384fd480, 315 dates zeroed

``cmp -l`` finds 1,872 and 1,890 differing bytes, six for each header, which are
the year to second of its two dates. As a check of the script, one small layout
written twice by KLayout two seconds apart gave two plain md5s and one digest,
and a GDS file cut after 100 bytes failed (``no ENDLIB record``, exit 1).

Stage times
-----------

Times in seconds, a dash for a stage that was up to date. Runs 3 and 4 reran 14
stages and kept the other 7. Both hand-offs passed all their checks in every run
that made them, since a hand-off is stamped only then.

In these runs the stamp of the 1.1 equivalence took its folder's name. Commit
56545b2 names it after its make target, ``equiv-rel11``, as in the table, and
gives the equivalence of the synthesized netlist the stamp ``synth-equiv``.
After that commit the 1.1 equivalence ran once more under its new name
(EQUIVALENT), and the three layout equivalence runs in the CI clone stayed up to
date, since their inputs had not changed.

==============================  =====  =====  =====  ===================================
stage                           run 1  run 3  run 4  reason in run 3
==============================  =====  =====  =====  ===================================
``rel10-sources``               0      \-     \-
``synth``                       82     \-     \-
``layout-synth``                6      \-     \-
``layout-floorplan``            25     \-     \-
``layout-place``                99     93     89     changed: flow/place_repair.tcl
``layout-cts``                  113    92     83     changed: layout-place
``layout-grt``                  48     46     39     changed: layout-cts
``layout-route``                34     33     27     changed: layout-grt
``layout-final``                60     59     49     changed: layout-route
``layout-defs``                 5      5      6      changed: layout-place
``layout-netlist``              2      1      1      changed: layout-final
``layout-final-picture``        18     16     15     changed: layout-final
``handoff-1.0``                 441    478    444    changed: layout-final
``synth_rel11``                 67     \-     \-
``synth_rel11-ties``            3      \-     \-
``equiv-rel11``                 55     \-     \-
``layout-eco``                  68     80     69     changed: layout-final
``layout-eco-netlist``          3      2      2      changed: layout-eco
``layout-eco-picture``          16     15     16     changed: layout-eco
``layout-eco-spares-picture``   7      5      5      changed: layout-eco
``handoff-1.1``                 426    436    408    changed: layout-eco, handoff-1.0
==============================  =====  =====  =====  ===================================

The two hand-offs take more than half of every run that reaches them. Each stamp
check costs about a tenth of a second, most of it Python starting.

Every committed file touched
----------------------------

After ``git ls-files -z | xargs -0 touch`` the second run took 4 s. Every stage
said it was up to date::

    04:33:28 rel10-sources: up to date
    04:33:28 synth: up to date
    04:33:28 layout-synth: up to date
    04:33:29 layout-floorplan: up to date
    ...
    04:33:31 layout-eco-spares-picture: up to date
    04:33:31 handoff-1.1: up to date
    end 2026-12-25 04:33:31 status 0 elapsed 4 s

To see that no tool started, we touched the files again and ran ``make`` under
``strace -f -e trace=execve``. The programs started were make (3), sh and bash,
python3 with the pyenv wrapper's helpers (44, two for each of the 22 stamp
checks), and ``cat`` once (the 1.0 file list), and nothing else.

Placement script changed
------------------------

The third run followed a comment line added to ``flow/place_repair.tcl``, the
hook that repairs timing after placement. It reran placement, the clock tree,
global and detailed routing, the finish with the GDS, the DEFs, the final
netlist and picture, the 1.0 hand-off, the ECO stage and its finish, 1.1's
netlist and pictures and the 1.1 hand-off. Synthesis of both releases, the
release 1.0 sources, the floorplan, the tie-cell check and the 1.1 equivalence
were kept::

    04:34:55 layout-floorplan: up to date
    04:34:55 layout-place: runs, changed: flow/place_repair.tcl
    04:36:28 layout-cts: runs, changed: layout-place
    04:38:00 layout-grt: runs, changed: layout-cts
    04:38:46 layout-route: runs, changed: layout-grt
    04:39:19 layout-final: runs, changed: layout-route
    04:40:19 layout-defs: runs, changed: layout-place
    04:40:25 layout-netlist: runs, changed: layout-final
    04:40:27 layout-final-picture: runs, changed: layout-final
    04:40:43 handoff-1.0: runs, changed: layout-final
    04:48:42 synth_rel11: up to date
    04:48:42 synth_rel11-ties: up to date
    ...
    04:48:42 layout-eco: runs, changed: layout-final
    04:50:02 layout-eco-netlist: runs, changed: layout-eco
    04:50:04 layout-eco-picture: runs, changed: layout-eco
    04:50:20 layout-eco-spares-picture: runs, changed: layout-eco
    04:50:25 handoff-1.1: runs, changed: layout-eco, handoff-1.0

A comment changes no result. The clock tree, global route and detailed route
wrote the same databases as in run 1 (the output digests in their stamps are
equal), and the five netlists and DEFs of the table above kept their md5. Only
the GDS files differ, in their dates. The fourth run, after ``git checkout
flow/place_repair.tcl``, reran the same 14 stages, since the script's content had
changed back. That is expected: a stamp keeps the last content only. After it
the five md5s were still those of the table above, the GDS digests too, and a
further ``make`` found every stage up to date in 4 s.

Deleting the stamps of ``layout-netlist`` and ``synth_rel11-ties`` and running
``make`` reran those two stages alone (9 s)::

    layout-netlist: runs, no stamp
    layout-netlist: stamped
    synth_rel11-ties: runs, no stamp
    PASS: all 32 revision tie cells, wired for 0x0100
    synth_rel11-ties: stamped

CI
--

``.ci/run`` ran on a fresh clone of the branch at aa14658 into an empty build
folder, with an empty ``HOME``, alongside run 4. It passed in 21:46 (exit 0):
the model checks, the selftests, the X check on the RTL, the bench with coverage
and mutants, the 1.0 layout through GDS with the placed-design checks, the
equivalence of the placed and the routed netlist (both EQUIVALENT), the early
sign-off checks on the placed DEF (4 passed, none failed),
then the 1.1 synthesis, tie-cell check and equivalence, the ECO stage and the
equivalence of 1.1's routed netlist (EQUIVALENT). Its routed 1.0 DEF and 1.1
netlist have the md5 of the table above. Within CI each stage ran once, and the
later targets found the earlier stages up to date::

    04:57:44 layout-place: up to date
    04:57:45 layout-equiv: runs, no stamp
    ...
    04:58:44 layout-equiv: stamped

A second ``make layout-equiv layout-final-equiv layout-eco-equiv`` in the same
clone found all three equivalence runs up to date and ran nothing (3 s).

What failed, and what was not checked
-------------------------------------

The first attempt, at commit 770f4bd, stopped at ``layout-synth``: clearing the
stage's files went into result folders that did not exist yet on an empty
build, and the failed ``cd`` ended the recipe. The stage left no stamp and the
next run started it again. Commit 9bde8d4 skips missing folders. A second
attempt was stopped during synthesis, because the picture and hand-off recipes
called make by name, so ``make -n`` would have run them and cleared the
hand-off views. Commits 90fe5ce and d87f198 changed that, ``make -n`` on an empty
build then printed 22 stamp checks and created nothing, and run 1 started again
from an empty folder. The stamp script refuses to stamp a stage whose input or
output is missing (on a scratch folder: ``one: no stamp, missing in3, out1``,
exit 1).

A stage's stamp holds no digest of the make recipe that runs it, of the tools
or of the PDK and platform files, so a change to those reruns nothing by itself.
The placed-design checks and the early sign-off checks in CI are not stamped
and run every time. ``make signoff`` and the metal rehearsal (``make
metal-rehearsal``, whose synthesis and tie-cell check are stamped under the
name ``synth_rel11_metal``) were not run.
