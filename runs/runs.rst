Runs
====

Every run below was made from the commit named in its record. Setup is at
the SS corner (0.63 V, 100 C) and hold at FF, with 5% OCV on cells and nets,
the macros' 10% derate and the 30 ps setup and 10 ps hold uncertainty. The
placement rows have ideal clocks and placement parasitics; the routed rows
have propagated clocks and extracted parasitics.

=========================  ==========  =================  ========  ========  ==========  ========  =====  ====================
run                        level       stage reached      WNS (ps)  TNS (ps)  hold        overflow  DRC    area (um2, util)
=========================  ==========  =================  ========  ========  ==========  ========  =====  ====================
first synthesis            both        synthesis          n/a       n/a       n/a         n/a       n/a    see record
lane placement             sfc_lane    detailed place     +22.8     0         not run     not run   n/a    6,260 (54%)
lane global placement      sfc_lane    global place       -39       -2,400    not run     not run   n/a    6,260 (54%)
top global placement       sfc_top     global place       -66.7     -53,449   not run     not run   n/a    56,719 (83%, lanes in)
top placement              sfc_top     detailed place     +14.7     0         not run     not run   n/a    56,719 (83%, lanes in)
bench, first full run      sfc_top     RTL simulation     n/a       n/a       n/a         n/a       n/a    8 of 15 items
lane, first route          sfc_lane    routed, ECO        +8.9      0         +9.0        0         0      6,560 (57%)
lane, second route         sfc_lane    sign-off PASS      +14.0     0         +5.5        0         0      6,560 (57%)
top, routed                sfc_top     sign-off FAIL      +133.7    0         -16.3       0         6      57,176 (83%, lanes in)
lane, rebuilt (make)       sfc_lane    sign-off PASS      +14.9     0         +10.4       0         0      6,568 (57%)
top, rebuilt (make)        sfc_top     sign-off PASS      +17.6     0         +3.9        0         0      57,055 (83%, lanes in)
lane, new outline          sfc_lane    sign-off PASS      +19.3     0         +13.5       0         0      6,556 (53.7%)
top, new outline           sfc_top     global route FAIL  -3.3      -43       +10.2       51        n/a    see closure record
top, 15% held back         sfc_top     sign-off FAIL      +9.3      0         +8.3        0         n/a    see closure record
lane, clean rebuild        sfc_lane    sign-off PASS      +19.3     0         +13.5       0         0      6,556 (53.7%)
top, clean rebuild         sfc_top     sign-off FAIL      +14.1     0         +8.5        0         0      slew, see record
top, wire ECO              sfc_top     sign-off PASS      +13.9     0         +4.96       0         0      see record
lane, release 1.1 build    sfc_lane    sign-off PASS      +18.6     0         +11.5       0         0      6,451 (54.0%)
top, release 1.1 build     sfc_top     global route FAIL  -125.5    -12,629   not run     0         n/a    see recovery record
top, gates at the leaves   sfc_top     routed, ECO        -26.15    -318      +13.92      0         0      see recovery record
lane, stitch lockups       sfc_lane    sign-off PASS      +11.7     0         +14.2       0         0      6,561 (54.9%)
top, third 1.1 build       sfc_top     routed, ECO        -3.29     -3.3      -1.46       0         1      see recovery record
top, third build, ECO      sfc_top     sign-off PASS      +0.41     0         +14.37      0         0      57,491 (83%, lanes in)
lane, 283 rows, hold ECO   sfc_lane    sign-off PASS      +11.8     0         +18.7       0         0      6,635 (54.3%)
top, fourth 1.1 build      sfc_top     sign-off FAIL      -5.78     -5.8      +15.14      0         0      58,577 (83%, lanes in)
lane, fifth 1.1 build      sfc_lane    sign-off PASS      +18.3     0         +19.0       0         0      6,582 (54.3%)
top, fifth 1.1 build       sfc_top     sign-off FAIL      +11.10    0         +13.58      0         0      see recovery record
top, fifth, clock stage    sfc_top     sign-off PASS      +9.51     0         +13.55      0         0      58,452 (83%, lanes in)
top, sixth 1.1 build       sfc_top     sign-off PASS      +11.20    0         +14.00      0         0      58,454 (83%, lanes in)
lane, repaired RTL         sfc_lane    sign-off FAIL      +10.85    0         +17.40      0         0      6,584 (54.3%)
lane, clock driver ECO     sfc_lane    sign-off FAIL      +11.20    0         +15.43      0         0      6,584 (54.3%)
lane, scan_en tree         sfc_lane    sign-off FAIL      +13.32    0         +16.38      0         0      6,563 (54.2%)
top, repaired, full run    sfc_top     sign-off FAIL      +11.59    0         +15.78      0         0      58,506 (83%, lanes in)
top, repaired, latch fix   sfc_top     sign-off FAIL      +11.66    0         +14.02      0         0      58,506 (83%, lanes in)
lane, clean run 3034274    sfc_lane    sign-off PASS      +13.32    0         +16.38      0         0      6,563 (54.2%)
=========================  ==========  =================  ========  ========  ==========  ========  =====  ====================

Records: `first synthesis <first_synthesis.rst>`_, `lane placement <lane_placement.rst>`_,
`top placement <top_placement.rst>`_, `bench head latency <bench_head_latency.rst>`_,
`lane routing <lane_route.rst>`_, `lane sign-off <signoff_lane.rst>`_,
`top routing and sign-off <top_route.rst>`_, `last RTL changes <rtl_changes.rst>`_,
`rebuilt design and its sign-off <signoff_rebuilt.rst>`_, `closure at the specification's outline
<closure.rst>`_, `flat timing with the top's own port reference <flat_timing.rst>`_,
`known risks <known_risks.rst>`_, `clean rebuild and release 1.0 <clean_rebuild.rst>`_,
`power by group <power_groups.rst>`_, `scan stitches by clock arrival <stitch_arrival.rst>`_,
`clock gates and the balanced tree <clock_gates_tree.rst>`_, `long nets split before routing
<wire_buffering.rst>`_, `power and area recovery for release 1.1 <recovery.rst>`_, `repair of release 1.1 <rtl_repair.rst>`_.

CI on a clean clone
-------------------

``bash .ci/run`` on a fresh clone of commit 74c68e8, with an empty home
folder, ended with ``16 passed, 0 failed`` in 21 minutes 15 seconds. It ran
beside the release runs, so its step times are longer than on an idle
machine. Later commits change the SLVT bad case of ``sta-bad``, which CI does
not run, and records and documents.

==================  ========  ==================  ========
step                time (s)  step                time (s)
==================  ========  ==================  ========
model               1         early_lane          18
cases               0         scan_lane           33
signoff_lane        72        floorplan_lane      2
signoff_top         160       views_lane          23
head_latency        25        scan_top            622
head_latency_bad    3         early_top           36
flow_lane           120       floorplan_top       8
flow_lane_bad       39        floorplan_bad       112
==================  ========  ==================  ========
