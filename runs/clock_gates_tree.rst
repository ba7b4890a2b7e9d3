Clock gates in the tree
=======================

The tree builder treats every clock gate as a macro sink. It hangs the gates
on a small tree of their own at the root, builds a tree below each gate and
one for the free registers, and then puts whole delay buffers (BUFx12f) on
the root of the free tree until its estimate of the two sides agrees. In
the lane of release 1.0 the nine gates' clock pins arrive 84 to 158 ps
after the port at SS and their branches 225 to 234 ps on average, while the
free registers arrive at 243 ps on average behind four such delay buffers.
One register (``hold_data[1]``) was left on a branch net, a level ahead of
its leaves, at 211 ps. The macros, which join free leaves after the tree,
came last at 261 to 282 ps.

Balancing
---------

After the tree, ``flow/lib/cts.tcl`` moves every register that sits on a
net driving leaf buffers to the nearest leaf below that net, and then
balances the mean latency of each gated branch against the free tree
(``flow/lib/clock_branches.tcl``). Each round times the tree at the slow
corner with placement parasitics and takes the one move that narrows the
spread of the branch means by at least a tenth:

- a delay buffer of the tree builder (``delaybuf*``) is taken out where
  every branch below it comes late;
- a BUFx4 is put ahead of the clock pin of a gate whose branch comes early.
  A buffer that overshoots is taken out again.

No move may leave an enable with less than 10 ps of setup or move a macro
or a lane. The lane balances about the mean of all its registers
(``flow/sfc_lane/cts.tcl``). The top keeps its free tree, which the tree
builder matches to the lanes' insertion delay, and moves only its gated
branches (``flow/sfc_top/cts.tcl``). The lane's log at commit 0615dae::

   [INFO FLW-0081] hold_data\[1\]$_DFFE_PP_ moved from clknet_3_2_0_clk_regs to clknet_leaf_1_clk_regs, 3.6 um away
   [INFO FLW-0082] round 0: branch means about 224.2 ps, spread 5.4 ps
   [INFO FLW-0083] delaybuf_5_clk removed, 17.0 ps earlier at free
   [INFO FLW-0082] round 1: branch means about 222.3 ps, spread 3.9 ps

Gate check
----------

``make clock-gates-lane`` and ``make clock-gates-top`` list every clock gate
at SS with its enable setup slack (the gate's own clock-gating check, which
counts its early clock pin), the latency of its clock pin and of its
registers, the offset of the branch mean from the free tree and the distance
from the gate to the middle of its registers. They run on the global route
(``LANE_GATES_STAGE=5_1_grt``, the default, with the routed segments) or on
the tree (``4_cts``, placement parasitics). The check fails when an enable
misses setup, when a gate has no check at its enable or no clock, or clocks
no register. ``make test-clock-gates`` gives the collect gate's enable wire
900 ps and must see::

   FAIL sfc_lane clock gates: u_sorter.u_collect_gate.u_icg enable slack -755.9 ps, below 0.0

Results, release 1.0 RTL
------------------------

The lane was rebuilt from the stitched placement of release 1.0 at commit
0615dae in a build of its own. The first column is the clean rebuild of
release 1.0 read with the same scripts. Latencies are the midpoint of early
and late arrival at SS.

==================================  ==================  ==================
lane                                release 1.0         balanced tree
==================================  ==================  ==================
gated branch means, global route    225.3 to 233.5 ps   225.3 to 233.5 ps
free tree, global route             211.3 to 261.2 ps   218.0 to 245.7 ps
register spread, tree               50.1 ps             26.2 ps
register spread, global route       49.9 ps             27.8 ps
macros, global route                261.4 to 281.9 ps   245.9 to 266.4 ps
worst enable slack, global route    151.1 ps            168.3 ps
hold buffers after the tree         1,571               1,437
setup after the tree                +8.4 ps             -7.8 ps
setup at global route               +7.2 ps             +5.4 ps
``clock_skew_ns``                   47.0 ps             26.5 ps
``port_skew_ns``                    30.1 ps             16.5 ps
clock slew at TT                    55.3 ps             52.4 ps
setup, func SS                      +19.3 ps            +14.9 ps
hold, func FF                       +13.5 ps            +13.3 ps
registers and macros, routed SS     64.7 ps             44.2 ps
==================================  ==================  ==================

The routed figures come from ``signoff run signoff/sfc_lane.toml --only
slack,clocks,electrical`` and from ``scripts/clock_tree.tcl`` on the rebuilt
lane. That run failed the electrical group: 18 inputs on ``net842``, a
92-load net of the sorter behind a BUFx24 repair buffer, see 331 ps of slew
against 320 ps. The nets are not clock nets, and the lane's ECO stage swaps
flavors only. Release 1.0's route of the same net passed.

The free tree was 12 ps late against the mean at release 1.0, and the
paths that capture in it kept that as useful skew. With the tree balanced
they lose it. The port inputs into the queue and the output registers
(``out_ready`` to ``queue_data[116]``, the worst path after routing) and
the merge decision into the free tree (``u_merge.head_b[46]`` to
``u_merge.left_a[4]``, 14.0 ps at global route before and 5.4 ps after)
are the paths that pay.

Results, release 1.1 RTL
------------------------

With the lane's new gates (12 in all), the re-stitch after the tree and the
new outline merged (commit 944af12), the lane was built to global route.
The tree alone was also built from the same stitched placement with
release 1.0's tree step, both read by the gate check on placement
parasitics before timing repair:

==================================  ==================  ==================
lane, tree before timing repair     release 1.0 step    balanced tree
==================================  ==================  ==================
free tree                           260.1 to 292.0 ps   244.5 to 276.5 ps
gated branch means                  240.3 to 257.8 ps   240.3 to 257.8 ps
widest branch offset                -26.5 ps            -10.9 ps
register spread                     53.5 ps             37.9 ps
worst enable slack                  81.4 ps             98.0 ps
==================================  ==================  ==================

At global route (``make clock-gates-lane``) the register spread is 37.0 ps,
every branch lies within 8.0 ps of the free tree's mean and the worst enable
keeps 176.0 ps (``u_sorter.u_collect_gate``). Setup reads +7.0 ps there
(``u_merge.head_b[10]``) and hold +20.0 ps. The upper end of the spread is
the free leaves that also clock the macros (up to 283.7 ps). The lane with
the new RTL was not routed here, and release 1.0's step was not taken past
the tree.

Compare-exchange path
---------------------

The worst path of release 1.0 after routing runs from
``u_sorter.g_stage[2].data[63]`` to ``u_sorter.g_stage[3].data[281]``. Both
stages stay as they were, and at global route the path reads 15.9 ps before
and after::

   0.33  240.51 ^ u_sorter.g_stage[2].data[63]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   0.48 1203.13 ^ u_sorter.g_stage[3].data[281]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  13.13 1186.26   clock reconvergence pessimism
         15.94   slack (MET)

The late launch and early capture differ by 37 ps, but the midpoints are
220.4 ps at the launch and 223.4 ps at the capture. The difference is the
5% derate on the 145 ps of each side's own path (gate and three levels),
which reconvergence credit cannot recover, because the two stages part at
their gates. Balancing the gates cannot remove it.

A BUFx4 on the capture leaf after global route (12 registers, useful skew
of 32.9 ps, the new nets estimated, not routed) took the path to 46.4 ps.
The lane's worst path (5.4 ps in the merge) did not move, and 5 sorter
endpoints stayed below 16 ps (6 before), since the compare-exchange paths of
every stage lie within 10 ps of each other. The buffer is not in the flow.
A cloned select driver was not tried.

The top
-------

The tree step alone (through the balancing, without timing repair) was run
on release 1.0's stitched top with the lanes' 1.0 views. It moved one
register off a branch net and put one BUFx4 (24.3 ps) ahead of the BIST
gate, whose 22 registers then sat 5.8 ps before the free tree's mean of
379.6 ps. The top with the new RTL was not built, so its 353 gates are not
yet judged.

Not run
-------

The complete sign-off of the rebuilt lane, the top's flow after the tree,
``make sta-clocks`` at the top and ``make sta-merge`` were not run. The slew
miss above stands open.

Gates at the leaves (the top of release 1.1)
--------------------------------------------

On the top with the 1.1 RTL the tree builder's own handling of the 352 gates
put the top's clk registers from 460.8 to 547.0 ps at SS, behind a chain of 14
delay buffers at the root of the free tree, and the tree stage inserted 3,016
hold buffers and 336 more in shift (*Power and area recovery for release
1.1*). The top now builds one tree over all its registers
(``flow/lib/gate_leaves.tcl``, set by ``gates_at_leaves`` in
``flow/sfc_top/cts.tcl``):

- Before the tree, each gate leaves the netlist. Its registers are cut by
  position into clusters of at most 14, and each cluster is represented by a
  plain flop at its middle on the gate's clock net. The tree builder clusters
  and balances these stand-ins with the free registers.
- After the tree, each stand-in gives way to a gate of its own on the same
  leaf, which drives the cluster. The first gate of a set keeps the RTL
  gate's name and its gated net's name; the others add ``_leaf`` and a count.
- The free registers of each leaf get a buffer of their own on the leaf, which
  stands for the gate's delay. Every such buffer (BUFx2 to BUFx8) and every
  gate (ICGx1 to ICGx5) is sized in up to five rounds toward the mean of its
  clock's gated registers, keeping the best size it met.
- A leaf buffer that takes a macro's clock pin afterwards is sized again for
  that load, and each lane's clock pin gets delay buffers until it has moved
  by as much as the registers' mean did, since the tree builder balanced the
  lanes against the stand-ins.

Three earlier forms were tried on the same stitched placement at 8 threads and
dropped:

==================================================  =============================================
form                                                result at the tree stage
==================================================  =============================================
a gate for each gate's registers on each leaf       3,097 gates, 2.3 registers a gate
(no stand-ins)
stand-ins, gates on the net that feeds the leaf     feed nets of 42 to 90 loads; gated registers
buffer (in place of the leaf buffer)                35 ps after their leaf (median), up to 122 ps
stand-ins, gates on the leaf, one target for both   TCK groups sized toward the clk mean; the
clocks                                              macros' leaves 40 ps late
==================================================  =============================================

The top's tree stage of commit f5006bd (``make top-final``, 12 threads) read::

   [INFO FLW-0150] 352 clock gates lifted in 763 clusters for the tree, 0 kept
   [INFO FLW-0152] 763 clock gates at the leaves, 208 leaf buffers for the free registers
   [INFO FLW-0154] leaf groups from -34.0 to 23.0 ps of the gated mean (median -2.3)
   [INFO FLW-0155] u_lane0/clk from 168.8 to 209.5 ps behind 1 delay buffers (goal 219.2)
   [INFO FLW-0082] round 0: branch means about 431.7 ps, spread 19.8 ps
   [INFO FLW-0128] arrival order: 8584 stitches, 1297 to another leaf, 1339 not safe for hold,
   longest 73.2 um; 1028 SI pins below the 20 ps margin, worst -24.0 ps; 12 old scan buffers cut loose
   [INFO RSZ-0032] Inserted 1415 hold buffers.

==================================  ==================  ==================
top, tree stage (SS, placement)     gates as macros     gates at the leaves
==================================  ==================  ==================
branch means                        about 493.8 ps      about 431.7 ps
spread of the branch means          17.9 ps             19.8 ps
hold buffers, func                  3,016               1,415
hold buffers, shift                 336                 249
setup after the stage's repair      +11.4 ps            +12.9 ps
hold after the stage's repair       +9.1 ps             +12.7 ps
==================================  ==================  ==================

The first column is the run of commit 5891573. A run of the old form with the
stitch windows of the lane at the top as well (``stitch_window`` 64) inserted
4,720 hold buffers, so the top orders each segment whole. The gates add 411
clock gates to the netlist's 352, and 208 leaf buffers.

Its global route stage opened its repair at -158.4 ps on 797 endpoints
(``u_merge4.head_data[0][9]``), where the run of 5891573 opened at -306.7 ps
on 739, and ended its second round at -14.2 ps on 2 endpoints
(``g_lane_link[0].u_out_slice.out_ready``), where that run ended at -125.5 ps.

A guide that held the output buffer, re-compression, the BIST logic and the
east lanes' output slices east of the keep-out for global placement kept the
merge west of it (40 to 160 um) and passed the placement stage at +0.6 ps, but
its tree stage ended at -80.1 ps on the ``m_axis_tready`` input into the output
skid's entry 0, and its global route needed extra iterations to remove
overflow; it was stopped there and is not in the flow.

Sign-off's clock check on the second build's routed top (commit f5006bd, final
stage run on the ECO stage's database) failed clock slew at 376 of 8,622
register clock pins (120.4 ps against 60 ps at TT, worst on
``u_outbuf.u_input_gate.u_icg``, an ICGx5 with 14 flops): the gates at the
leaves were sized for latency alone. The sizing now ends with a slew pass: a
gate or free leaf buffer whose output slew at SS passes 70 ps on placement
parasitics steps up until it meets it or has no larger size (BUFx10 and
BUFx12f were added to the free leaf buffers' sizes). The tree stage alone, run
at 6 threads on the same stitched placement, read::

   [INFO FLW-0157] slew: 122 steps up to meet 70 ps at SS, 3 cells still over
   [INFO FLW-0082] round 0: branch means about 431.7 ps, spread 18.7 ps
   [INFO RSZ-0032] Inserted 1458 hold buffers.

and ended at -55.6 ps of setup on the ``m_axis_tready`` input into the output
skid's entry 0, whose capture registers are free registers 86 ps before the
port's reference register (early against late). The 12-thread build ended the
same stage at +12.9 ps, and the 8-thread trial of the first working form at
-22.0 ps on that path, so it moves with the run and is not settled. The slew
pass has not been taken past the tree stage.

Slew floor, cluster span and delay buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed second build showed why the slew pass was the wrong order. A
timing run on its final database with the TT SPEF (a session of its own)
found 37 leaf nets with a register clock pin over 60 ps. Most were gates that
the latency sizing had taken down to ICGx1 to delay them (86 to 88 ps at 13
or 14 flops). The rest were clusters or leaf groups spread wide: the worst
gate had its 14 flops over 68.5 x 31.9 um, and one BUFx2 drove 3 free
registers 47 um apart. Stepping such cells up for slew afterwards, latency aside,
made their registers earlier.
Placement parasitics at SS read 1.3 to 1.6 times the routed slew at TT on
compact leaves, and less on the wide ones. The leaf cells are now sized in
this order:

- Clusters and free-register groups are cut to at most 14 registers and at
  most 20 um on either side.
- Each gate and free leaf buffer gets a size floor: the least size whose
  output slew at SS meets 75 ps on placement parasitics.
- The latency sizing steps toward the gated mean, never below the floor.
- A cell still early by more than 8 ps at its floor gets a BUFx2 ahead of its
  clock pin, and the sizes are stepped again (two passes).

The tree stage alone, run at 8 threads on the same stitched placement
(commit 4ebbb12, whose latches stood half way along their stitches), read::

   [INFO FLW-0150] 352 clock gates lifted in 872 clusters for the tree, 0 kept
   [INFO FLW-0152] 872 clock gates at the leaves, 231 leaf buffers for the free registers
   [INFO FLW-0157] slew floor at 75 ps at SS: 0 cells over it at their largest size
   [INFO FLW-0154] leaf groups from -12.8 to 29.1 ps of the gated mean (median 0.6), 644 delay buffers
   [INFO FLW-0082] round 0: branch means about 447.3 ps, spread 7.0 ps

After the stage's repair its clk registers arrived from 435.7 to 483.8 ps at
SS on placement parasitics (1st to 99th percentile 437.6 to 467.0 ps), read by
a timing session of its own on the stage's database. The stage ended at
-11.2 ps of setup on the ``m_axis_tready`` input into skid entry 0: its setup
repair reached +10.1 ps, and the hold repair then put a hold buffer on the
port's net ahead of the input buffer. The port's reference, chosen by the
signoff SDC helper as the register nearest the mean, was one of the lockup
latches there.
