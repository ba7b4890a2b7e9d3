Scan stitches by clock arrival
==============================

Each scan segment is stitched twice. The scan stage joins its flops in
placement order, before the clock tree exists, and the tree stage orders every
segment again from the clock arrivals at FF (``flow/lib/restitch.tcl``, sourced
by ``flow/lib/cts.tcl`` after the tree and the macro clock pins and ahead of the
timing repair). The segments keep their members, their first and last flops and
their order in the chain, and the chain list (``scan_chains.txt``) is written
again from the database after the second stitching.

The lane figures below are from ``make LANE_THREADS=4 lane-final`` at commit
97de695, started from the release 1.0 synthesis and lane databases, so that the
lane was rebuilt from its tree stage on. The later change to the handling of
old scan buffers was run again on the lane's tree and global route stages and
gave the same buffers and slacks. The top was taken from its release 1.0 scan
database to global routing (``make TOP_THREADS=4 build/sfc_top/5_1_grt.odb``,
with the rebuilt lane's views) at the commit that adds this record. The release
figures are from the release 1.0 databases of the clean rebuild.

Cause
-----

The release lane has 2,434 hold buffers, and 1,749 of them end at the SI pin of
a scan flop (``scripts/hold_buffers.tcl`` gave 2,500 and 1,815, because it took
the 66 ``hold_data`` flops for hold buffers, and it now matches only instance
names of the form ``hold`` and a number). A stitch runs from one flop's QN to
the next flop's SI with almost no delay, so it meets hold only while its capture
clock is late by less than what the clock-to-QN leaves over the hold time, the
10 ps uncertainty and the repair margin. Placement order ignores the tree: 2,504
of the lane's 4,575 stitches go to another leaf, and the capture leaf often
arrives later. The tree stage reads on the placement order::

   [INFO FLW-0125] placement order: 4575 stitches, 2504 to another leaf, 2124 not safe for hold,
   longest 11.8 um; 1492 SI pins below the 20 ps margin, worst -27.4 ps

Because SI hangs on QN, every buffer on a stitch toggles with the data in
mission mode.

Stitching on the tree
---------------------

The timer gives, at FF and with the SDC's 5% early and late derates, the early
and late clock arrival of every flop, the earliest QN arrival and the arrivals
at every driver of the tree. The hold slack of a stitch is then modelled as the
launch flop's earliest QN less the capture flop's late clock, plus the
pessimism of the common clock path (late less early arrival at the deepest
tree driver that both clock paths share). The hold time, the uncertainty and
the wire are left out of the model, and their sum is read from the timer on the
present stitch of each capture flop (18.5 ps at most in the lane, 22.9 ps at
the top).

A stitch counts as safe when its modelled slack is at least the largest hold
margin of the later repairs plus a guard. The flops of each leaf in a segment
form one group, or several where they lie more than 8 um apart. The groups are
ordered between the fixed first and last flops, starting from the mean of their
old positions, by moving runs of up to three groups while the summed cost falls.
A step costs the length of the cheapest stitch between the two groups, 50 more
when that stitch is not safe, another 50 and 5 per ps of shortfall when it is
below the margin itself, and 1,000 when it is longer than 20 um. Inside a group
the flops follow the nearest neighbour from the entry, improved by 2-opt. A
second round, calibrated on the stitches of the first, starts from its order.

Guard
-----

The margin is the largest that a later stage repairs to: 20 ps in the lane (its
global route repair) and 15 ps at the top (the tree stage and the shift
repair).

The guard covers the movement of two flops' arrivals against each other after
the tree stage. That movement comes from the parts of the two clock paths that
are not shared, so the guard is 20% of the delay of the unshared path (the
larger of the two sides, taken at the mean of early and late), and at least
5 ps for a stitch to another leaf:

- Release lane, stitches to another leaf, tree stage to global route: the
  difference of capture and launch moved by at most 4.7 ps (3.1 ps at the 99th
  percentile), and by 4.7 ps up to the final layout. The 5 ps floor covers it.
- Release top, the same pairs: up to 25.7 ps at global route and 27.4 ps on the
  final layout (8.3 and 9.6 ps at the 99th percentile). The largest moves are
  whole branches, for example ``clknet_leaf_452_clk_regs`` and its neighbours
  at about 230 ps, which moved by 28.5 ps while the leaves beside them moved by
  10.4 ps. Stitches between such branches part near the root, so their unshared
  path is over 100 ps, and the 20% share gives a guard of 20 to 30 ps there.
- The rebuilt lane, its own stitches, tree stage to final layout: where the
  paths part more than 40 ps above the flops (113 stitches), the capture moved
  at most 11.0 ps later than the launch, and never more than 15% of the
  unshared delay. Below that, all but two stitches moved by less than 2 ps.
  One, at 25.8 ps apart, moved 15.1 ps, from a capture 16.1 ps early to 1.0 ps
  early, and stayed met.

The wire ECO of the top moves registers from branch nets to leaves and leaf
drivers to the middle of their sinks. The release top moved one of each. The
guard does not cover that, because the move is not known at the tree stage, so
hold is repaired again inside that stage (below).

Lane results
------------

The tree stage reads after the second stitching::

   [INFO FLW-0124] hold model offset 18.5 ps at most (median 13.4, least 2.8 over 4575 stitches)
   [INFO FLW-0128] arrival order: 4575 stitches, 608 to another leaf, 206 not safe for hold,
   longest 18.6 um; 145 SI pins below the 20 ps margin, worst 1.2 ps; 0 old scan buffers removed

Hold buffers by the kind of pin that their chain ends at
(``ODB=... openroad -exit -no_init -threads 1 scripts/hold_buffers.tcl``). A
buffer whose chain ends at pins of two kinds counts in both:

==================================  ===========  ===========
lane                                release 1.0  rebuilt
==================================  ===========  ===========
hold buffers                        2,434        792
ending at an SI pin                 1,749        83
ending at a D pin                   152          151
ending at a macro pin               14           12
ending at a port                    0            0
ending at another pin               605          547
ending at more than one kind        86           1
inserted at the tree stage          1,571        566
inserted in shift at the tree       60           4
inserted at global route            803          222
stitches through hold buffers       1,386        81
worst setup, final (flow report)    +19.26 ps    +22.26 ps
worst hold, final (flow report)     +13.50 ps    +13.94 ps
==================================  ===========  ===========

Both targets of the lane are met: at most 1,000 hold buffers, at most 300 of
them at SI pins. ``check-final-lane`` passes its chain checks (4 of 4 chains,
within 0.09%, longest stitch 18.6 um) and ``check-floorplan-lane`` is
unchanged, since the scan stage was not redone.

Top results at global route
---------------------------

The top's tree stage reads::

   [INFO FLW-0125] placement order: 8584 stitches, 5753 to another leaf, 3378 not safe for hold,
   longest 48.9 um; 800 SI pins below the 15 ps margin, worst -29.7 ps
   [INFO FLW-0128] arrival order: 8584 stitches, 1072 to another leaf, 122 not safe for hold,
   longest 47.0 um; 42 SI pins below the 15 ps margin, worst -6.9 ps; 12 old scan buffers cut loose

The 12 buffers had been inserted by the scan stage on long stitches and drove
nothing after the second stitching. Deleting them in the tree session made
``repair_design`` crash on a stale pin (signal 11 in
``rsz::RepairDesign::repairDriver``), because ``repair_clock_nets`` had already
listed the drivers. They are now cut loose there and deleted at the start of
the shift session of the same stage (``FLW-0129``).

==================================  ===========  ===========
top at global route                 release 1.0  rebuilt
==================================  ===========  ===========
hold buffers                        2,028        1,012
ending at an SI pin                 1,125        73
ending at a D pin                   146          145
ending at a macro pin               45           48
ending at a port                    0            0
ending at another pin               741          747
ending at more than one kind        29           1
inserted at the tree stage          1,609        792
inserted in shift at the tree       170          145
inserted at global route            101          17
inserted in shift at global route   148          58
stitches through hold buffers       891          105
worst setup (flow report)           +5.00 ps     +5.90 ps
worst hold, mission mode            +9.89 ps     +12.24 ps
worst hold, shift                   +5.82 ps     +15.02 ps
==================================  ===========  ===========

The release top adds no hold buffer after global routing, so its count at
global route is also its final count. The top's worst hold at global route is
above 10 ps in both modes. Sign-off's figure on a final top was not made.

Lockup latches on unsafe stitches
---------------------------------

The order alone left stitches that are not safe for hold, since a leaf that
arrives later than every leaf near it must be entered from an earlier one
(572 of the lane's 4,575 stitches, 1,339 of the top's 8,584 in the second
1.1 build). Their hold buffers toggle with the data in functional mode, and on
the final lane of the first 1.1 build 21 of them missed hold without their
buffers. Each stitch that the final order leaves unsafe (modelled slack below
the margin and its guard) now gets a DLLx1 lockup latch on the launch flop's
own clock net, beside the launch flop, between its QN and the next SI
(``flow/lib/restitch.tcl``). The latch is transparent while the clock is
low, so the next SI changes half a cycle after the launch edge, and the
stitch meets hold by construction. A latch adds no shift cycle, so the
floorplan check counts a chain's length in scan flops. Latches first stood
half way along the stitch, which put up to 40 um of the top's longest stitches
on a clock leaf (one latch arrived about 70 ps after the registers' mean at
SS), so they stand beside the launch flop. Sign-off allows them by name
(``stitch_lockup_*`` under ``[[allow]]`` at both levels).

The lane built by ``make lane-gds lane-views LANE_THREADS=4`` at commit
b5b62c4 (from its stitched placement of 7c25e42, unchanged):

===================================  ==============  ==============
lane                                 1.1, 7c25e42    b5b62c4
===================================  ==============  ==============
lockup latches on stitches           0               572
SI pins below the 20 ps margin       294             30
(tree stage, after re-stitching)
hold buffers, final                  823             611
ending at an SI pin                  290             13
setup / hold, final (flow report)    +18.6 / +11.5   +16.9 / +14.2
utilization (``check-final-lane``)   54.0%           54.9%
stitch check (``check-final-lane``)  21 over         0 over
===================================  ==============  ==============

The 1.1 column's setup and hold are sign-off's; the b5b62c4 column's are the
flow's final report. ``check-final-lane`` on the new lane passed every item::

   PASS utilization            54.9% of the core (6561 of 11954 um2, taps and fill left out), target 54% +-1 points
   PASS stitch clocks          4003 stitches, 0 over the 12 ps allowance that miss hold without their buffers,
   latest capture 17.6 ps after launch (u_sorter.g_stage\[1\].data\[478\]$_DFF_P_ to hold_data\[20\]$_DFF_P_)
   PASS stitch clock to QN     least clock to QN at ff 32.3 ps, at least the allowance of 12 ps and 18.5 ps for hold time, uncertainty and wire

The check traces stitches from a scan flop's QN to the next SI through buffers
only, so the 572 latched stitches are not among its 4,003.

The top's third build (*Power and area recovery for release 1.1*, section
*Third build of the top*) put 1,490 lockup latches on its 8,584 stitches, and
the SI pins below the margin after re-stitching fell from 1,028 to 189. The
stitch check on its final stage, run on the ECO stage's database, passes its
stitches and fails its consistency item::

   PASS stitch clocks          7094 stitches, 0 over the 10 ps allowance that miss hold without their buffers,
   latest capture 17.9 ps after launch
   FAIL stitch clock to QN     least clock to QN at ff 31.1 ps, at least the allowance of 10 ps and 23.0 ps
   for hold time, uncertainty and wire

The 23.0 ps offset is the first 1.1 build's tree-stage reading; this build's
tree stage read 19.0 ps. Whether the offset follows each build or the least
clock to QN is held up is not settled, and the check is unchanged. The utilization is
within a point of the target's top: the latches added about 110 um2 and the
hold buffers they replaced gave back less.

Stitch check on the final layout
--------------------------------

``scripts/check_stitches.tcl``, run by ``check-final-lane`` and
``check-final-top`` after the floorplan checks, times every stitch from one
scan flop's QN to another's SI at FF on the extracted layout. A stitch passes
when its capture clock arrives at most the allowance after its launch clock
(derated, common path removed), or else when its hold is met without the hold
buffers on it. The allowance is the least clock-to-QN at FF less the largest
model offset: 12 ps in the lane (31.5 less 18.5 ps) and 10 ps at the top
(33.0 ps at global route less 22.9 ps). The check fails when the least
clock-to-QN no longer leaves it.

On the release lane 189 stitches fail. On the rebuilt lane 5 fail, each by at
most 3.5 ps without its buffers::

   FAIL stitch clocks  4575 stitches, 5 over the 12 ps allowance that miss hold without their buffers,
   latest capture 43.1 ps after launch (u_sorter.g_stage\[4\].data\[401\]$_DFF_P_ to sorted_data\[0\]$_DFF_P_)

At the top's global route (the same script with the global routes in place of
the extraction) 14 of 8,584 stitches fail, against 138 on the release top.

These stitches enter a leaf that arrives later than every leaf near it, such as
the ungated ``sorted_data`` flops among the gated sorter stages, so some stitch
into it must cross upward. At the tree stage their hold was met with 1.2 ps or
more, but below the margin, and the later moves took them below zero.

``make check-stitches-bad`` puts four BUFx2 in front of one stitch's capture
clock pin (``tests/cases/stitches/late_capture.tcl``) and passes only when the
check fails with more stitches than the lane as built::

   PASS tests/cases/stitches/late_capture.tcl: FAIL stitch clocks  4575 stitches, 6 over the 12 ps
   allowance that miss hold without their buffers, latest capture 49.3 ps after launch (lane as built: 5)

Hold after the wire ECO
-----------------------

The wire ECO writes the registers and leaf drivers it moved. When it moved any,
the stage extracts its layout and repairs hold at SS and FF with the route
stage's margin (``flow/lib/eco_hold.tcl``), then legalizes the new buffers
alone and routes their nets again in the router's incremental mode. This part
has not been run.

Open items
----------

- ``check-final-lane`` fails its utilization target with 52.7% of the core
  (target 54% +-1), because the routed lane lost 1,642 hold buffers. The
  target or the lane's outline must follow.
- The stitch check fails on the rebuilt lane at the 5 stitches above, and at
  14 stitches of the top at global route, so ``check-final-lane`` and
  ``check-final-top`` will fail until those stitches are met without buffers.
- The top was not taken past global routing, so the wire ECO, its hold repair,
  the top's final layout and its stitch check were not run.
- The chain description (``doc/test/scan_chains.json`` and its chapter) was not
  regenerated, since it is traced in the final netlists of both levels.
- Sign-off was not run on either rebuilt level.
