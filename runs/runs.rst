Runs
====

Every run that reached a stage, newest last. Slack is setup at the slow corner
in ps; TNS in ns; area is standard-cell area after the stage in um2, SRAMs
left out. Up to place3 the area counted the SRAMs' 8,379 um2 in. Hold is at the
fast corner, overflow counts gcell edges short of tracks, DRC is the router's
count. Figures are the flow's own; sign-off's are in final1.rst and final2.rst. Records of
the runs that decided something are beside this file.

=======  ========================  ==========  ======  ========  ======  ========  =====  ======  ===============
run      netlist                   stage       WNS     TNS       hold    overflow  DRC    area    record
=======  ========================  ==========  ======  ========  ======  ========  =====  ======  ===============
synth1   working tree of 22:22     synthesis   \-      \-        \-      \-        \-     27,824  synth1.rst
place1   working tree of 22:32     placement   -609    -278.8    \-      \-        \-     30,957  place1.rst
place2   061ed26                   placement   -603    -306.8    \-      \-        \-     30,987  place2.rst
place3   15282ab                   placement   -440    -138.8    \-      \-        \-     31,654  place3.rst
final1   a41aa77                   placement   +8.7    0         \-      \-        \-     25,109  final1.rst
final1   a41aa77                   global rt.  +9.9    0         \-      0 short   \-     28,070  final1.rst
final1   a41aa77                   final       -4.5    -0.010    +8.5    0 short   0      28,070  final1.rst
final2   dbafefe                   placement   >= 0    0         \-      \-        \-     25,217  final2.rst
final2   dbafefe                   global rt.  +10.6   0         +14.0   0 short   \-     28,072  final2.rst
final2   dbafefe                   final       +8.5    0         +5.1    0 short   0      28,072  final2.rst
rel11    9b0ffb1, ECO on final2    final       +8.5    0         +5.1    \-        0      28,152  rel11_eco.rst
rel20    0c2ee2b                   placement   >= 0    0         \-      \-        \-     25,536  rel20.rst
rel20    0c2ee2b                   final       +13.8   0         +5.1    0 short   0      27,996  rel20.rst
rel30t   d3f550b, clk at 833 ps    placement   -33.3   -0.100    \-      \-        \-     25,426  rel30_trial.rst
rel30t   d3f550b, clk at 833 ps    global rt.  -24.5   -0.714    \-      0 short   \-     28,255  rel30_trial.rst
rel30    1fece22                   placement   >= 0    0         \-      \-        \-     25,712  rel30.rst
rel30    1fece22                   global rt.  >= 0    0         \-      0 short   \-     28,530  rel30.rst
rel30    1fece22                   final       +4.6    0         +9.0    0 short   0      28,302  rel30.rst
rel40    6caa212, 4.0 outline      placement   >= 0    0         \-      \-        \-     25,594  rel40_trial.rst
rel40    6caa212, 4.0 outline      global rt.  +9.4    0         \-      0 short   \-     28,377  rel40_trial.rst
rel40    6caa212, 4.0 outline      final       +12.6   0         +6.5    0 short   0      28,175  rel40.rst
fix40    repair, 4.0               global rt.  +10.1   0         +15.0   \-        \-     27,994  repair.rst
fix40    repair, 4.0               final       +6.2    0         +7.9    \-        0      27,995  repair.rst
fix30    repair, 3.0               global rt.  -3.7    -0.006    +15.0   \-        \-     28,473  repair.rst
fix30    repair, 3.0               final       +2.7    0         +10.2   \-        0      28,473  repair.rst
fix20    repair, 2.0               global rt.  +10.6   0         +15.0   \-        \-     27,987  repair.rst
fix20    repair, 2.0               final       +18.0   0         +9.5    \-        0      27,987  repair.rst
fix30b   3226e7b, 3.0              global rt.  -15.1   -0.254    +15.0   \-        \-     28,148  repair.rst
fix30b   3226e7b, 3.0              final       +5.8    0         +9.6    \-        0      28,148  repair.rst
fix20b   de5a534, 2.0              global rt.  +10.5   0         +15.0   \-        \-     28,093  repair.rst
fix20b   de5a534, 2.0              final       +10.9   0         +11.3   \-        0      28,093  repair.rst
fix30c   281c084, 3.0              final       +6.0    0         +9.6    \-        0      28,148  repair.rst
fix30d   176a88f, 3.0              final       +6.0    0         +9.6    \-        0      28,148  repair.rst
fix20c   176a88f, 2.0              final       +10.9   0         +11.3   \-        0      28,093  repair.rst
=======  ========================  ==========  ======  ========  ======  ========  =====  ======  ===============

Hold, overflow and DRC have no figure before the clock tree and routing. The
ECO run routes incrementally, with no global route of its own to give overflow.

Run reuse1 (reuse1.rst) rebuilt both releases from the mainline sources at
f817643 to the netlists and DEFs of run rel11, byte for byte. It adds no figure
of its own and has no row.

The record "Release 1.1 as the mainline sources" (rel11_mainline.rst) compares
those results with run rel11's and gives sign-off's function checks on the
mainline sources. The power study of release 1.1 (power1.rst) reads run rel11's
sign-off and adds one sign-off power run on ``test=mixed``, with no layout of
its own.

Run rel20 (rel20.rst) is release 2.0: a new synthesis and layout of the
mainline sources at 1.1's outline, signed off with SIGNOFF PASS. Its placement
area is the flow's design area less the SRAMs' 8,379 um2, its final area
sign-off's cell area. Runs A to G of the same record tried clock-tree
variants on an earlier 2.0 netlist and reached routing without a sign-off; they
have no row. The power study of release 2.0 (power2.rst) reads run rel20's
sign-off and adds one sign-off power run on ``test=mixed``. The record "Releases
kept beside the mainline" (releases_kept.rst) rebuilt 1.0 and 1.1 from their
kept copies to run rel11's results, and later 2.0 from its copies in
``releases/2.0`` to run rel20's netlist and routed DEF.

Run rel30t (rel30_trial.rst) took release 2.0's RTL with the core clock at
833 ps to global route, to find the paths before any change. Run rel30
(rel30.rst) is release 3.0, the 1.2 GHz part, from the mainline sources,
signed off with SIGNOFF PASS at level ipred_1200. Its placement area is
counted as rel20's, and its final area is the own utilization check's
standard-cell area, which equals sign-off's cell area (28,302 um2). Its clock
at 833 ps makes its slack figures incomparable with the rows above.

Run rel40 (rel40_trial.rst, rel40.rst) is release 4.0, the compact part at
941 ps: the mainline sources (REVISION 0x00000400) in a die 168.21 um high with
2.0's south edge. Its trial was placed and routed as it stood, so the trial and
the run are one layout. Its areas are counted as rel30's. Three clock-tree
variants and one with a hold margin of 10 ps went from its placement to GDS in
scratch folders and have no row (rel40.rst, rel40_trial.rst). The routing cuts
(route_cuts.rst) and the added-cell count (added_cells.rst) read the global
routes and final netlists of runs rel20, rel30 and rel40.

Runs fix40, fix30 and fix20 (repair.rst) are the three parts laid out again
after the repair of the core reset at the ports, the writeback intake, the
crossings and the scan enables. Runs fix20b and fix30b changed the scan stitch
of 2.0 and 3.0, and fix30b added a setup repair on the routed database; run
fix30c added the route ECO's moves of REVISION tie cells and its port buffers,
so it has no global-route row of its own (its global route is fix30b's). Their
areas are counted as rel30's. Runs fix40, fix30c and fix20b are signed off with
SIGNOFF PASS (fix20b after an earlier SIGNOFF OPEN on the tool rows of
sign-off's bench, which the revised testbench closed), and fix30b failed
sign-off's electrical check. Sign-off's constraints then came to time the hold
of the scan pins at the ``hclk`` side and of ``rst_n`` at the two readies, with
no change to any layout: the whole sign-offs of fix40, fix30c and fix20b with
them give SIGNOFF PASS (repair.rst).

Runs fix30d and fix20c are fix30c and fix20b with the route ECO's pad of
``rst_n``'s test-mode hold, two buffers at the synchronizer's first stage each,
after sign-off's shift and scan modes came to time ``rst_n`` as a tester input.
Their synthesis, placement, tree and global route are fix30b's and fix20b's, so
they have final rows only, and the flow's own hold figure leaves ``rst_n`` out,
as the build's constraints do (repair.rst, section rst_n as a tester input in
test mode).
