Routing cuts of releases 2.0, 3.0 and 4.0
=========================================

Release 4.0 keeps 2.0's die width and cuts the core height to 163.89 um, so the
band of standard cells below the 84 um SRAMs shrinks from 102.8 um to 79.9 um.
The release 4.0 plan took the window-to-lane bus as the worst load on that
band: 750 wires across a vertical line under one of the 84 um SRAMs, 76% of 990
free tracks in 2.0 and 93% of 806 in 4.0. We measured what crosses such lines
in the global routes of runs rel20 and rel30, which share 2.0's floorplan and
supply grid, and of the 4.0 layout in the mainline build's rel40 results
(called run rel40 below, guides sha256 c85b4a6c), whose die is 168.21 um high.

.. image:: rel30_congestion.png

The picture is run rel30's global route, 2 by 2 pixels per gcell, north up. The
colour is the larger of a gcell's horizontal and vertical share, each taken on
the worse of its two edges, from 0 (dark blue) through 80% (yellow) to 100%
(red), and magenta above. White boxes mark the ten gcells most over capacity.
The dashed lines are the worst vertical and horizontal cuts of the whole die,
and the grey outlines are the SRAMs. Over an SRAM only M6 runs east-west, so
rows that hold two M6 supply straps show red stripes there.

How it was measured
-------------------

``make -f tools/route_cuts.mk route-cuts`` had the router read each run's
``5_1_grt.odb`` and write the guides stored in it and a DEF of the same
database. ``scripts/route_cuts.py`` then read those two files with the PDK's
technology LEF and the LEFs of the three SRAMs. ``ROUTE_CUTS_VARIANT`` was
``rel20``, ``rel30`` or ``rel40`` and ``ROUTE_CUTS_RESULTS`` that run's results
folder in the mainline build, once for the whole die and once for the band
below (``ROUTE_CUTS_WINDOW=0,2.16,340.578,104.976`` for 2.0 and 3.0,
``0,2.16,340.578,82.032`` for 4.0, with ``ROUTE_CUTS_TAG=_band``). Every
gcell line (0.57 um apart) is a cut, and its figures are summed over the gcell
rows (or columns) in the window.

* Supply: the DEF's M2, M4 and M6 tracks across vertical cuts, and M3, M5 and
  M7 across horizontal ones. A track is lost where an obstruction, grown by the
  layer's spacing and half a wire, lies on it. An SRAM's shapes (M1 to M4 over
  the whole macro) count only where they cover the line, because wires run up
  to its pins. Supply straps and their vias count anywhere between the centres
  of the two gcells, because a wire crossing the line runs that far. Capacity
  is what is left after the platform's 25% adjustment, rounded down on each
  gcell edge.
* Demand: a guide box that spans more than one gcell along its layer's
  direction is one wire across every line inside it. Clock trunks count two
  tracks, from their non-default rule's width and spacing.
* Bus: nets with pins on both ``u_datapath.u_window`` and
  ``u_datapath.u_lane*`` cells, joined through the buffers and inverters that
  repair placed between them. Clock, SI and SE pins do not count. Runs rel20,
  rel30 and rel40 have 652, 651 and 650 bits (on 1,622, 1,344 and 1,336 nets).
  A bit that repair rebuilt into other gates is not followed, which is part of
  why these are fewer than the plan's 750.
* Band: the window from y = 2.16 um (the core's lower edge) to the 84 um SRAMs'
  lower edge (104.976 um in 2.0 and 3.0, 82.032 um in 4.0), across the whole
  width.

Files read:

=================================  ================  ================  ================
file                               run rel20         run rel30         run rel40
=================================  ================  ================  ================
``5_1_grt.odb``, mainline build    by the router     by the router     by the router
guides written from it, sha256     b19b243e          f69a10af          c85b4a6c
DEF written from it, sha256        e9729aef          b4a2b821          0c530a2d
=================================  ================  ================  ================

In all three runs the guides were byte for byte the flow's own ``route.guide``.

The LEFs were the PDK's ``asap7_tech_1x_201209.lef``, ``fakeram_256x128.lef``,
``fakeram7_256x32.lef`` and ``fakeram7_64x256.lef``.

For the comparisons below we also read, by hand, each run's global-route log
(resource table, final congestion table, tightest area) and its congestion
reports ``congestion.rpt`` and ``congestion_post_recover_power.rpt``. The
stage DEFs of the results folders (``4_1_cts.def``, ``6_final.def``) were not
read. The whole-die runs of rel20 and rel30 took 23 and 31 s and at most
640 MB each, with the router's writing of the two files (rel40 was not timed).

The band
--------

These lines are run rel30's worst cut in the band::

    worst vertical cut at x = 127.680 um
      layer   tracks blocked    free capacity  demand    bus   share
      M2        2660     372    2288     1627    1225     13   75.3%
      M4        2137     697    1440     1048    1169     28  111.5%
      M6        1603     228    1375      924     860     47   93.1%
      total     6400    1297    5103     3599    3254     88   90.4%

=================================  ================  ================  ================
band below the 84 um SRAMs         run rel20 (2.0)   run rel30 (3.0)   run rel40 (4.0)
=================================  ================  ================  ================
height, um                         102.8             102.8             79.9
worst vertical cut, x in um        162.45            127.68            173.28
free tracks on M2                  2,280             2,288             1,773
free tracks on M4                  1,425             1,440             1,108
free tracks on M6                  1,375             1,375             1,067
free tracks                        5,080             5,103             3,948
capacity                           3,580             3,599             2,782
wires across                       2,935             3,254             2,507
share                              82.0%             90.4%             90.1%
bus wires across                   142               88                156
most bus wires across any cut      179               171               232
=================================  ================  ================  ================

Under each 84 um SRAM the worst band cut is as follows. These cuts have a
capacity of 3,599 tracks in 2.0 and 3.0 and 2,799 in 4.0.

===============================  ================  ================  ================
SRAM, x span in um               run rel20         run rel30         run rel40
===============================  ================  ================  ================
luma line 0, 117.26 to 133.98    59.4% at 127.68   90.4% at 127.68   61.1% at 127.68
chroma line 0, 190.94 to 207.66  53.0% at 203.49   65.0% at 205.77   73.7% at 192.66
CfL, 264.62 to 281.34            80.7% at 266.19   80.4% at 270.18   85.6% at 272.46
===============================  ================  ================  ================

Over the whole die height the worst vertical cut is at x = 266.19 um in run
rel20 (3,338 wires on 4,549 tracks, 73.4%), at x = 127.68 um in run rel30
(3,585 on 4,549, 78.8%) and at x = 277.02 um in run rel40 (3,000 on 3,746,
80.1%). The worst horizontal cuts are at 45.7%, 44.3% and 47.5%.

The bus runs along the lanes. At every cut listed, 90% of its crossings lie
between y = 4 and 47 um, which is where the lanes are placed (y from 2 to 46
um in 3.0). It crosses mostly on M6 and M4 (run rel40's busiest cut in the band
has 95 on M6, 82 on M4 and 55 on M2).

Against the plan
----------------

The plan's two figures are both far from what the routes show. Half the free
horizontal tracks at the worst band cut is 2,540 in 2.0 and 1,974 in 4.0, not
990 and 806, and after the 25% adjustment those cuts keep 3,580 and 2,782
tracks. The bus is not one bundle through a single line either, because the
window select is spread along the lanes, so no vertical line is crossed by more
than 233 of its wires (run rel40, whole die). At the worst band cuts the bus
takes 4.0% (2.0), 2.4% (3.0) and 5.6% (4.0) of the capacity, against the plan's
76% and 93%. What fills those cuts is the rest of the traffic through the band,
82.0%, 90.4% and 90.1% of capacity in all.

Scaling 3.0's band by 79.9/102.8 gives about 2,800 tracks of capacity under an
SRAM (2,799 measured in run rel40) and, with 3.0's 3,254 wires, 116%. The 4.0
placement did not keep that traffic there: the cut under the luma SRAM fell
from 90.4% to 61.1%, while the one under the CfL SRAM rose from 80.4% to 85.6%.
The band's worst cut moved between the SRAMs and is as full as 3.0's. The
router's own final count has 577 gcell edges over the adjusted capacity (3.0:
383), none of them short of tracks.

Against the router
------------------

Our capacity over every gcell edge of the die, against the derated resources in
the router's log of run rel30:

=====  ==========  ==========  ==========
layer  ours        router      difference
=====  ==========  ==========  ==========
M2     1,582,660   1,282,011   +23.5%
M3     1,779,066   1,854,425   -4.1%
M4     1,372,001   1,384,668   -0.9%
M5     1,506,791   1,399,191   +7.7%
M6     1,029,675   1,016,569   +1.3%
M7     1,130,121   1,125,540   +0.4%
=====  ==========  ==========  ==========

M4, M6 and M7 agree. The router holds back more of M2 than our count, which
takes one M2 track out under each rail, and we did not find why. Had M2 the
router's capacity, run rel30's worst band cut would keep about 3,290 tracks and
be at about 99%. Run rel20's router totals are the same except M2 (1,276,820),
and run rel40's differ from ours by the same amounts within half a percent,
except M2 at +28.4%. The demand totals differ from the router's final
congestion table by 3.4% at most, since that table was printed before repair's
incremental routes, which the guides include.

The gcells that we find most over capacity in run rel30, around (131.7, 55.9)
to (132.8, 63.3) um and (261.1, 34.2) to (264.5, 42.2) um, are where the router
reports its tightest area, (261.1, 38.8) to (263.3, 41.0) um, and where its
congestion reports cluster. In run rel40 our list holds (265.6, 78.1) to
(266.8, 78.7) um, inside the router's tightest area of (264.5, 76.4) to (266.8,
78.7) um. For run rel20 the router's tightest area is at (216.6, 88.9) to
(218.9, 91.2) um. Our worst edge there carries 23 wires on 22 tracks (105%),
but our ten worst gcells lie around (153.3, 54.2) and (263.3, 40.5) um.

The small case
--------------

``tests/cases/route_cuts_small.def`` has ten by four gcells, an M6 strap across
row 2 and one via pad at (2.85, 1.152) um. At x = 2.85 um, M2 has 63 tracks less
two under the pad, which leave 12, 11, 11 and 11 after the adjustment; M4 has 48
(36); M6 has 35 less five under the strap, which leave 6, 6, 3 and 6. That makes
102 tracks, crossed by four wires: one on M4, the buffered bus bit on M2 and the
clock trunk, which counts two on M6. The script gives the same, and
``make -f tools/route_cuts.mk route-cuts-selftest`` checks it, along with the
guide with a short box line, which must be refused.

Not done
--------

Run rel40 is the layout that the mainline build held under that name when we
measured it (guides sha256 c85b4a6c). A later 4.0 layout must be measured again
with the same target. The M2 difference
above is not explained. Bus bits that pass
through logic other than buffers and inverters are not followed. Cuts are taken
only on gcell lines, so a via pad of the supply grid between two lines counts
on both of them.
No sign-off check was run.
