Wire buffering before global routing
====================================

The top now splits long nets that have many loads at the start of the global route stage, after
the clock tree, so that the wire ECO stage is left as a guard. The runs below started from the
release 1.0 databases of the clean rebuild (``4_cts.odb`` and the lane views, unchanged) and
repeated the func pass of the global route stage, that is the first command of make's recipe for
``5_1_grt.odb``, at 2 threads. The "before" column is the same command with the release 1.0
scripts (commit 3cf4124). It reproduced the release 1.0 report of the stage byte for byte, so the thread count
does not change the figures. The "after" column used the scripts of commit 1087af6, which differ
from the run only in the comments of ``flow/lib/split_nets.tcl``.

Cause
-----

Both nets of the record of the clean rebuild and release 1.0 (``net5310`` with 65 loads and
``net6115`` with 51) are driven by buffers that repair_design inserted during timing-driven global
placement, while the cells were still spreading. No later repair split them. The Liberty has no
maximum fanout and the SDC sets none, so the fanout repair of repair_design never runs. Its slew and
length checks time each net on a Steiner tree with the platform's mean signal RC (32 ohm/um,
0.17 fF/um), and its maximum wire length (151 um, printed at the tree stage) is three times the
span of either net. On that model ``net5310`` looked harmless. Global routing put it on M2 and M3
(59.3 and 40.5 um of its 109.4 um, 111 vias), and the repair at global route, which buffers on the
same Steiner model, left it unsplit.

=================================  ==========================  ==========================
net at SS, worst load              ``net5310``                 ``net6115``
=================================  ==========================  ==========================
loads, span of their box           65, 48.0 um                 51, 45.5 um
placement parasitics, tree stage   126.5 ps slew, 28.3 ps      95.4 ps slew, 24.5 ps
global route                       370.4 ps slew, 117.9 ps     157.6 ps slew, 50.1 ps
detailed route                     398.5 ps slew, 132.9 ps     210.9 ps slew, 69.5 ps
=================================  ==========================  ==========================

The second figure of each cell is the wire delay from the driver pin to the worst load. The effect
is general. Over the 1,407 signal nets of the top with 12 loads or more, the routed wire delay
exceeds the placement estimate by a median factor of 1.39 for 13 to 16 loads, 1.63 for 17 to 32,
1.93 for 33 to 64 and 2.33 above 64. A fit over the same nets gives a routed wire delay that
grows as loads^0.89 x span^0.84, so the product of loads and the half perimeter of their box
(load-um) serves as the measure. Routed, the far load sees a median of 21 ps per 1000 load-um and
36 ps at the 90th percentile. A limit on wire length alone does not separate these nets, because
one short enough to catch them would also put repeaters on every long net with two pins.

Fix
---

``flow/lib/split_nets.tcl`` runs in the global route stage before the router when the level's
route settings give a limit. The top sets 1500 load-um, groups of at most 16 loads and
BUFx4f_ASAP7_75t_L, the buffer of the wire ECO. Each net over the limit is cut by its loads'
positions, along the longer side of their box, into equal groups, and each group gets a buffer at
the mean of its loads. Clock nets, nets with ports, nets on dont-touch cells, tie cells or blocks
are left alone. The new buffers are legalized with every other cell locked. A first version let the
legalizer move their neighbours as well. It moved 1,165 cells, 18 of them clock buffers of the
built tree, and the stage (at 4 threads) ended at -3.11 ps setup on a merge path whose launch clock
arrived 9.3 ps later than before. The repair after global routing then sizes the buffers like any
other cell. It kept all 687.

The stage printed::

   [INFO FLW-0110] net5310: 65 loads over 48.0 um in 5 groups
   [INFO FLW-0110] net6115: 51 loads over 45.5 um in 4 groups
   [INFO FLW-0111] 196 nets over 1500 load-um split behind 687 buffers

The wire ECO has a report mode for this comparison. ``make top-wires-report`` runs its detection at
TT on the global routes of the func pass and writes what it would mend to
``5_1_grt_wires.rpt`` without editing. Run directly on both databases it printed::

   before  [INFO FLW-0112] 2 clock nets and 1 data nets for new wires, 24 data pins over the limit
   after   [INFO FLW-0112] 2 clock nets and 0 data nets for new wires, 0 data pins over the limit

Results at global route
-----------------------

===========================================  ======================  ======================
func pass of the global route stage          before                  after
===========================================  ======================  ======================
``net5310``, driver net                      370.4 ps, 117.9 ps      33.1 ps, 7.1 ps
``net5310``, worst of its 5 groups           n/a                     55.6 ps, 5.9 ps
``net6115``, driver net                      157.6 ps, 50.1 ps       30.2 ps, 6.8 ps
``net6115``, worst of its 4 groups           n/a                     43.9 ps, 3.2 ps
decoder path through ``net6115``, SS         +12.56 ps               +30.62 ps
worst setup, SS                              +5.00 ps, TNS 0         +5.01 ps, TNS 0
worst hold, FF                               +9.89 ps                +12.03 ps
slew misses in the stage report              29 pins                 1 pin
wire ECO detection, data nets                1 (``net5310``)         0
wire ECO detection, clock nets and pins      2, 13                   2, 13
global route wire length                     438,885 um              447,576 um
design area                                  59,329 um2              59,407 um2
stage time, both runs side by side           37.4 min                28.7 min
===========================================  ======================  ======================

The net rows give the worst slew and the worst wire delay among the loads. The worst setup slack
sits at the repair's 5 ps margin in both runs, on merge paths, so the split shows in the decoder
path and in the misses rather than in the worst slack. The one slew miss left in both runs is
``_89959_/Y``, the BUFx2 that drives port ``m_axis_tuser[3]`` (504 ps against 320). The split
does not touch it, and it was not looked into. The two clock nets of the detection are the tree's
own (a register on a branch net and the TCK leaf), which the split does not touch.

The lane sets no limit. It has 67 nets over 1500 load-um, and its global route already sees most of
their wire delay (83 ps against 93 ps routed on its worst net). It has no slew miss, and the nets
of its worst path stay at 660 and 442 load-um.

Not run and open
----------------

Detailed routing, the ECO stages, the final stage and sign-off were not run with the split, so the
routed slews, the final setup and hold and the time of the wire ECO stage are not known. ``make``
was not run for these figures. Because ``flow/lib/route.tcl`` is an input of the lane's global route
stage, ``make`` from this commit redoes the lane from ``5_1_grt`` and all that follows it, although
the split does nothing there. The lane's new views then redo the top from its tree stage.

The shift pass of the global route stage was run once on the after database, at 4 threads. It ended
at -0.92 ps of hold against +5.82 ps in release 1.0, which the detailed route stage would inherit.
A fresh global route of that database puts the miss on the scan stitch from
``u_merge4.store[1][350]`` to ``u_merge4.store[1][416]`` (-1.88 ps), whose capture clock arrives
65 ps after the launch clock. No split buffer lies on that path. The same check on the release 1.0
database gives -5.82 ps at another stitch, so a fresh route does not match the stage's own figures
and the cause was not found.

``make top-wires-report`` was not run through make, since its dependency on ``5_1_grt.odb`` would
start that rebuild. The command of its recipe was run instead. The record of the clean rebuild gives 152 ps as the wire
delay to the AO22 input of the decoder path. On the final layout of release 1.0 that wire delay is
67.2 ps (202.9 ps of slew at the pin), and the 152 ps is the wire and the AO22 together.

Critical nets spared
--------------------

The first 1.1 top's global route stage opened its repair at -306.7 ps. On
that run's tree database, after a fresh global route, the worst path
(``u_merge4.head_data[2][61]`` to ``u_merge4.head_data[0][9]``) passed one of
the split's BUFx4f buffers with 10 loads and 30.9 fF, which took 104 ps and
slowed the next NOR2 from 44.5 to 102.4 ps (*Power and area recovery for
release 1.1*). A level may now set ``long_net_slack``: a net whose driver has
less setup slack than that at SS, on placement parasitics just before the
split, keeps its loads on its driver and is left to the timing repair that
follows global routing. The top sets 100 ps; the lane sets none, so the
lane's split is as before. At commit f5006bd the top's global route stage
read::

   [INFO FLW-0112] 26 long nets with less than 100 ps of setup slack left to timing repair
   [INFO FLW-0111] 132 nets over 1500 load-um split behind 452 buffers

and its repair ended at -14.2 ps, against -125.5 ps on the first build, with
the tree changed as well, so the two changes are not separated in that
figure. The split's own estimate after its database edits is redone, since
the repair after global routing otherwise stopped with ``EST-0104``
(inconsistent parasitics state).
