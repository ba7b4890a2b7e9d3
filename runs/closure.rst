Closure at the specification's outline
======================================

The design was laid out again at the specification's shape: a lane of
160.92 x 77.49 um at 54% and a top of 333.72 x 211.41 um (1.58:1). The runs
below were made in a clean clone of main, built with ``make all`` at the
commits named, and later stages were redone in the same clone when their
inputs changed. The clean rebuild of the new outline with ``make signoff``
is recorded in ``clean_rebuild.rst``.
The lane passes sign-off there; the top fails one crossings item, fixed in
the stitching but not rebuilt. The previous outline's sign-off
(``signoff_rebuilt.rst``) stays the last complete one.

Outline
-------

The routed lane of the previous build held 6,568 um2 of cells and macros
without taps and fill (3,378 um2 of logic and scan flops, 206 um2 of hold
buffers, 175 um2 of tree, 2,809 um2 of macros). With about 40 um2 of spare
cells, 54% needs a core of 12,240 um2. The core was made 159.84 x 76.41 um
with 0.54 um to the die edge, so that the east lanes stand 172.8 um (32 strap
steps) from the west lanes with an 11.88 um channel. The band is 56.43 um.

==================================  ======================  ======================
figure                              previous outline        new outline
==================================  ======================  ======================
lane outline                        147.96 x 81.54 um       160.92 x 77.49 um
lane utilization, routed            57.2% (taps counted)    53.7% (taps left out)
top outline                         307.8 x 223.29 um       333.72 x 211.41 um
aspect ratio                        1.38:1                  1.579:1
``die_area_um2``, top               68,729                  70,551
``die_area_um2``, lane              12,065                  12,470
gaps beside the keep-out            10 um                   8.2 um
==================================  ======================  ======================

The lane's utilization comes from ``make check-final-lane`` on the routed
lane at commit 3bcf66c::

   PASS utilization            53.7% of the core (6556 of 12213 um2, taps and fill left out), target 54% +-1 points

The top's floorplan check on its stitched placement at commit d745a8f
passed all 29 items, among them::

   PASS aspect ratio           333.72 x 211.41 um, 1.579:1, target 1.55 to 1.65
   PASS pins clear of straps   620 M5 pins, 0 in a strap column (0.140 to 0.652 um of each 5.4 um step)
   PASS strap columns          138 M5 strap pieces, 0 off their columns
   PASS macro orientation      u_cnt1.u_macro R0, pins west, logic centre 260.6 100.7 of 170 cells, 8.8 um to the pin side of the middle (at least 2.0)

The routed lane (``sfc_lane_routed.png``) shows the sorter spread over the
west part of the lane from edge to edge, where the previous lane packed it
against the north edge and left about 50 x 20 um empty in the south-west. A
corner of about 20 x 20 um in the south-west and the north-east of the band
above the macros are still lightly filled.

Lane pins and the top's straps
------------------------------

The strap figures now live in one file that the lane's pin placement, its
scan stitching, the top's grid and the floorplan check all read. A first
trial top showed that the straps did not stand where the old pin rule assumed:
pdngen centres the first strap of a step, the VSS strap, on the offset, so
VSS stands at 0.24 to 0.36 um and VDD at 0.432 to 0.552 um of each step. The
first rule (keep 0.2 to 0.72 um free) missed 0.14 to 0.2 um, and the east
lanes stood 3.24 um out of phase. With the measured figures and every lane at
whole strap steps, no lane pin stands in a strap column, and the ECO stage's
strap trimming was dropped (commit 8d59cc1). That the trimmed-free top routes
without M5 spacing markers is not shown yet, since the top has not reached
detailed routing on the new outline.

Macro logic
-----------

``u_cnt1``'s read data feeds the count update beside its pins and the staging
write multiplexers in the output buffer's channel, which pulled its logic
centre to 0.4 um of its middle. The place stage now moves the cells on a top
macro's read data that stand beyond its middle to its pin edge (42 cells in
the rebuilt top). The margins on the stitched placement are 10.2, 8.8, 10.2
and 13.9 um for ``u_cnt0``, ``u_cnt1``, ``u_stg0`` and ``u_stg1``, and 19.5,
7.6, 3.5 and 20.8 um for the lane's run store.

Spare cells
-----------

Clusters of twelve cells (two plain flops, two each of INVx1, NOR2x1, AO21x1
and NAND2x1, an OA21x2 and a BUFx2) with a tie cell of their own are placed
on an even grid after global placement: 228 cells in 19 clusters in the lane
(0.84% of its final cells) and 480 in 40 clusters at the top (0.97%). Every
cell of the lane lies within 69.4 um of a cluster and every cell of the top
within 87.5 um, since the macro row of the lane and the lanes themselves at
the top leave no rows for clusters. The check holds them to 100 um.

Clock trees
-----------

The figure of 195 ps that the previous records gave as the imbalance of the
gated sorter branches was the clock-gating check of a sorter stage, from the
enable flop at the leaves to the clock gate's own pin near the root::

    239.30 source latency u_sorter.g_stage[3].u_stage_gate.enable$_SDFF_PN0_/CLK ^
    -75.15 target latency u_sorter.g_stage[3].u_stage_gate.u_icg/CLK ^
    194.15 setup skew

It is not a skew between registers. The project's clock tree script
(``scripts/clock_tree.tcl``) gives the spread of the rising edge's latency
over all registers, macros included:

=========================  ===============================  ===============================
lane, registers            previous build (commit de230a4)  new outline (commit 3bcf66c)
=========================  ===============================  ===============================
SS, min to max             212.1 to 250.7 ps (38.6)         191.8 to 256.4 ps (64.7)
TT, min to max             153.6 to 185.6 ps (31.9)         141.0 to 195.3 ps (54.4)
FF, min to max             121.0 to 150.3 ps (29.3)         110.6 to 162.3 ps (51.8)
macros at SS               244.0 to 250.7 ps                238.9 to 256.4 ps
hold buffers               2,567                            2,500
  of them on scan SI pins  2,091 pins                       1,815 pins
=========================  ===============================  ===============================

Sign-off of the new lane gives a clock skew of 47.0 ps at SS
(``clock_skew_ns``), within the 50 ps target, and a clock slew of 55.3 ps at
TT. Counted with the macros' clock pins the spread is 64.7 ps: the macros hang
at the ends of leaves up to 27.5 um away (``FLW-0071``), and the latest macro
clock pin arrives 256.4 ps against about 215 ps for the earliest sorter flops
(late arrivals). The hold buffers are not a cost of the tree balance. Counted by
the pin that each chain of hold buffers ends at (``scripts/hold_buffers.tcl``),
1,815 of 2,500 serve the SI pin of a scan flop: a stitch from one flop's QN to
its neighbour's SI has almost no delay, and the 10 ps hold uncertainty and the
lane's 20 ps hold margin exceed the FF clock-to-output wherever the neighbour's
clock arrives a little later. A lower hold margin, or stitches through a delay
cell in placement, would cut them; neither was tried.

The top's tree on the previous build spread its own registers over 349.4 to
433.2 ps at SS (83.8 ps), the lanes' registers over 357.0 to 408.4 ps; the new
top has not been measured yet.

The first lane on the new outline failed sign-off's clock slew limit at TT::

   fail slew/func/TT: 74.56 ps (at most 60), sorted_data[20]$_DFF_P_/CLK; 2 of 4579 pins over

Both macros of a ping-pong pair had joined the one leaf above the macro row,
whose net then crossed the channel between them. Macros now take distinct
leaves, and ``repair_clock_nets`` follows the hookup (commit 3bcf66c).

Global routing of the new top
-----------------------------

The top, rebuilt at commit 3bcf66c, stopped at global routing::

   Total          2573787        602236           23.40%             4 /  3 / 51
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow lies at the west ends of the 8.2 um gaps beside the keep-out
(x 172.7 to 173.9 um, above and below it), where the decoder's buses to the
east lanes' inputs and the west lanes' output buses pass the corner of the
east lanes. The top's global routing now holds back 15% of the tracks
instead of a quarter (commit 923c807), and its first global route then ended
without overflow::

   Total          2883457        590661           20.48%             0 /  0 /  0

The top then routed with 0 violations in detailed routing, the ECO stage
made 4 flavor swaps (setup -5.08 to +9.32 ps), and the final top reads setup
+9.32 ps and hold +8.25 ps in the flow's own report (commit 923c807, the
clone's make all ending at 15:03).

Top sign-off
------------

``signoff run signoff/sfc_top.toml --record`` on that top, in the clone at
commit dcacddc (new bump feed points from ``make power-sources``), passed
every check except one::

   FAIL  crossings    6 of 7 items passed, 84 s
           fail reset/rst_n: rst_n to u_reset_sync.meta: stage 1 of 2 (u_reset_sync.meta) must feed one flip-flop of its own clock and nothing else, and feeds reset_synced_n, scan_lockup_12

The serpentine order of chain 12's top strip ended on the reset
synchronizer's first stage, which then fed the lockup latch ahead of the
lane. The stitching now moves the group's last other flop to its end
(commit e4f3fb6). Stitching the routed top's placement and CI's placement
again with it leaves no first stage on a lockup latch, and the chain check
passes (16 chains of 538 to 540 cells in the top segments), but the top has
not been rebuilt with it. The run ended::

   SIGNOFF FAIL sfc_top (not signed off): 30 passed; failed: crossings; not applicable: frozen, antenna, record

with setup +9.3 ps (func SS), hold +8.25 ps, IR drop 1.72% against the top's
1.9% share, 92.47 mW, 53,250 placed cells (133,724 logic cells in all levels),
0 DRC markers, no router violations, and both die area goals met. The record
check wrote its figures to ``signoff.csv``. The floorplan check on the final top passed all 29 items, with
the macro margins at 10.1, 8.8, 10.2 and 13.8 um and 480 spare cells (0.90%
of 53,210 cells).

Lane sign-off
-------------

``signoff run signoff/sfc_lane.toml --record`` on the rebuilt lane, in the
clone at commit 0d3988f, ended::

   SIGNOFF PASS sfc_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record

with setup +19.3 ps (func SS), hold +13.5 ps (FF), IR drop 0.13%, 15.01 mW,
27,163 placed cells, 0 DRC markers and no router violations, mutants 30 of 30
and 20 of 20 with the lane-level bench, coverage 100% and 100%. The record
check wrote the new figures to ``signoff.csv``.

Flat timing
-----------

The port reference of flat timing is now the top's own, taken from a session
with the lanes as their views (``flat_timing.rst``). On the previous build all
four sessions met setup and hold after the change. The new outline has not
been timed flat yet.
