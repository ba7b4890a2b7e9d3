Clean rebuild and release 1.0
=============================

Both levels were rebuilt from an empty build folder in a fresh clone of main
by ``make signoff``, which builds the lane, the top and their hand-off and
then runs sign-off and the project's own checks (16 steps). The first run
found four faults, all in the top or in the project's scripts. Their fixes
were committed, and the stages that they change were redone in the same
clone by ``make all`` and a second ``make signoff``.

First run
---------

``make signoff`` at commit 4ccb4b8 built the lane in 1,336 s and the top in
5,222 s. The lane passed sign-off::

   SIGNOFF PASS sfc_lane: 30 passed; not applicable: frozen, antenna, levels, faults

The top failed four checks::

   FAIL  electrical   7 of 13 items passed, 348 s
           fail slew/func/FF: 32 pins over; worst _52166_/B 0.4219 ns (at most 0.32), _52107_/A2 0.4217 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed, 760 s
           fail slew/func/TT: 93.62 ps (at most 60), u_outbuf.kind_store[79][1]$_DFFE_PP_/CLK; 14 of 8622 pins over
   FAIL  crossings    7 of 8 items passed, 122 s
           fail pending/reset/rst_n: nothing fails under the pending row sfc_top:crossings:reset/rst_n: remove the row
   SIGNOFF FAIL sfc_top (not signed off): 28 passed; failed: crossings, clocks, electrical, rebuilt; not applicable: frozen, antenna

``rebuilt`` failed because the committed top views came from the earlier
build. Flat timing met setup and hold in all four sessions but failed on 232
spare flops, whose clocks are tied, and ``sta-bad`` ran before the power
figures that two of its cases read.

================================  ========================================  ==============================================
miss                              cause                                     fix
================================  ========================================  ==============================================
data slew, 32 pins at 0.42 ns     net ``net5310`` (65 loads over 34 x       the wire ECO stage splits the net into five
                                  14 um) routed as a chain on M2 and M3,    groups, each behind a buffer in its middle
                                  140 ps of wire delay 15 um from its
                                  BUFx10 driver
clock slew, 93.6 ps at TT         the tree builder hung one register on a   the register moves to the nearest leaf
                                  branch net that drives 12 leaf buffers    (2.5 um from its driver)
clock slew, 13 pins at 61.9 ps    TCK leaf of 22 sinks driven from the      the leaf driver moves to the middle of its
                                  north end of a 28 um column               sinks
crossings, pending row            the stitching fix of the earlier build    the row left ``signoff/pending``
                                  passed
flat timing, unclocked pins       spare flops have tied clocks              spare flops are counted apart
sta-bad                           step order in ``make signoff``            runs after ``sta-power``
================================  ========================================  ==============================================

The report of the global route stage already listed the data pins (370 ps
at SS after its repair, which left the net unsplit), and the routed wires
made them worse (392 ps at SS). The previous build of the top, which differs
only by the scan stitching, had neither miss. The wire ECO
(``flow/lib/eco_wires.tcl``, stage ``5_4_wires``) therefore works on the
routed database at TT, where sign-off reads the clock pins: it finds clock
pins over 57 ps and data pins over the Liberty limit, makes the edits above,
legalizes only the new and moved cells and routes the touched nets again.
On this top it printed::

   [INFO FLW-0093] clkbuf_3_6_0_jtag_tck moved from 159.894 83.7 to the middle of its 22 sinks for clknet_3_6_0_jtag_tck
   [INFO FLW-0092] u_outbuf.kind_store[79][1]$_DFFE_PP_/CLK from branch clknet_6_55_0_clk_regs to leaf clknet_leaf_524_clk_regs, 2.5 um from its driver
   [INFO FLW-0094] net5310: 65 loads in 5 groups behind BUFx4f_ASAP7_75t_L
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0096] 10 nets routed again, 5 split buffers, 1 cells moved

The stage took 19 minutes, most of it in the detailed router's first pass
over the whole top. The flow's final report then read setup +13.87 ps and
hold +7.54 ps, against +14.10 ps and +8.53 ps before, with no slew or
capacitance miss. The lane has no such miss and does not run the stage.

A first version of the stage created the split nets before starting the
router's incremental mode, so two of the five were never routed. The
detailed router reported no marker, and flat timing found the two drivers
without parasitics. The stage now starts the incremental mode before any
edit and stops when a touched net has no wires (commit 9221484). Rebuilt
with it, the final report read setup +13.87 ps and hold +4.96 ps.

Final run
---------

``make all`` redid the top from ``5_4_wires`` in the same clone, ``make
views`` gave the top's new Liberty (commit 74c68e8), and ``make signoff`` ran
again. It passed 15 of its 16 steps; ``sta-bad`` failed because its SLVT case
tried to swap a dont-touch spare cell (``ODB-0368``). The case now leaves the
spare cells alone (commit 73df874), and ``make sta-bad`` then passed alone.
A third ``make signoff`` at commit 73df874 in the same clone then passed all
16 steps::

   PASS build_lane (1 s)
   PASS build (2 s)
   PASS signoff_lane (602 s)
   PASS floorplan_lane (9 s)
   PASS floorplan_top (35 s)
   PASS chains (5 s)
   PASS scan_shift (474 s)
   PASS bist (790 s)
   PASS flat_timing (1332 s)
   PASS four_state (123 s)
   PASS clock_tree (550 s)
   PASS vt_share (7 s)
   PASS power_peak (212 s)
   PASS sta_bad (355 s)
   PASS signoff_top (3050 s)
   PASS gates_bad (3221 s)
   every step passed

In the same clone, ``signoff run --release`` at both levels passed::

   SIGNOFF PASS sfc_lane: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS sfc_top: 32 passed; not applicable: frozen, antenna

===========================  ====================  ====================
figure                       lane                  top
===========================  ====================  ====================
setup, func SS               +19.3 ps              +13.9 ps
hold, FF                     +13.5 ps              +4.96 ps
IR drop                      0.13%                 1.72%
power, workload at TT        15.01 mW              92.36 mW
placed cells                 27,163                53,003
die                          160.92 x 77.49 um     333.72 x 211.41 um
``die_area_um2``             12,470                70,552
clock skew (sign-off)        47.0 ps               58.0 ps
clock slew at TT             55.3 ps               44.2 ps
DRC markers, router markers  0, 0                  0, 0
mutants at the release       28/30, 19/20          29/30, 20/20
coverage, lines and branches 100%, 100%            99.8%, 99.6%
===========================  ====================  ====================

The record check passed at both levels against ``signoff.csv``, whose top
figures come from the earlier build of the same outline (all within 2%). The
file was not recorded again.

Worst paths
-----------

The lane's worst setup path (func SS, sign-off's ``setup.rpt``) is a
compare-exchange of the block sorter::

   Startpoint: u_sorter.g_stage[2].data[63]$_DFF_P_
   Endpoint: u_sorter.g_stage[3].data[281]$_DFF_P_
                    0.0199    0.0006    0.2192 ^ u_sorter.g_stage[2].data[63]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        2    1.6492    0.0378    0.0677    0.5651 ^ _26950_/Y (AND5x1_ASAP7_75t_R)
        2    2.0468    0.0430    0.0739    0.6390 ^ _26969_/Y (AND5x1_ASAP7_75t_R)
        2    4.2703    0.0756    0.0879    0.7269 ^ _26993_/Y (AND5x1_ASAP7_75t_R)
        1    1.1064    0.0314    0.0775    0.8044 ^ _27160_/Y (AND5x1_ASAP7_75t_R)
       30   27.6177    0.0499    0.0488    0.9431 v place1030/Y (BUFx6f_ASAP7_75t_L)
       34   28.4708    0.0943    0.0665    1.0096 v place1028/Y (BUFx3_ASAP7_75t_L)
                    0.0172    0.0003    1.1802 ^ u_sorter.g_stage[3].data[281]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                           0.0193   slack (MET)

The key compare (four AND5 stages) and the select's fan-out to 64 bits
limit it, and the launch clock arrives 39 ps after the capture clock, since
the two stages sit behind different clock gates. A useful-skew buffer on
the capture leaf, or a cloned select driver, are the next steps.

The lane's worst hold path (func FF) is a scan stitch, QN to the next
flop's SI with no cell between, whose capture leaf arrives 21 ps later::

   Startpoint: u_sorter.g_stage[4].data[18]$_DFF_P_
   Endpoint: u_sorter.g_stage[5].data[384]$_DFF_P_
        2    3.6595    0.0296    0.0437    0.1478 v u_sorter.g_stage[4].data[18]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                    0.0296    0.0002    0.1480 v u_sorter.g_stage[5].data[384]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                           0.0135   slack (MET)

The top's worst setup path (func SS) runs in the decoder, from the segment
index to the read error flag, through 15 stages and a 51-load net whose
wire delay to one AO22 input is 152 ps::

   Startpoint: u_decoder.segment_index[2]$_SDFFE_PP0P_
   Endpoint: u_decoder.read_bad[0]$_DFFE_PP_
       51   45.8471    0.0404    0.0368    0.5782 v place6115/Y (BUFx10_ASAP7_75t_L)
        1    1.0061    0.0255    0.1519    0.7301 v _88643_/Y (AO22x1_ASAP7_75t_R)
                                           0.0139   slack (MET)

Splitting that net as the wire ECO does for slew would win most of the
152 ps. The top's worst hold path (func and shift FF) is again a scan
stitch, in the merge's store, whose capture leaf arrives 44 ps after the
launch leaf::

   Startpoint: u_merge4.store[1][415]$_DFFE_PP_
   Endpoint: u_merge4.store[1][350]$_DFFE_PP_
                    0.0217    0.0002    0.2565 v u_merge4.store[1][350]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
                                           0.0050   slack (MET)

Stitching such flops within one leaf, or through a delay cell, would give
hold margin back.

Flat timing and clock trees
---------------------------

``make sta-flat`` on the final layouts met every session, with the top's
own port reference::

   sfc_top  flat  func   FF  setup    251.60 ps (0 failing, TNS 0.0 ps)  hold      4.96 ps (0 failing)
   sfc_top  flat  func   SS  setup     13.87 ps (0 failing, TNS 0.0 ps)  hold     42.83 ps (0 failing)
   sfc_top  flat  shift  FF  setup    723.19 ps (0 failing, TNS 0.0 ps)  hold      4.96 ps (0 failing)
   sfc_top  flat  shift  SS  setup    534.96 ps (0 failing, TNS 0.0 ps)  hold     11.95 ps (0 failing)

The worst paths lie inside the top, so flat timing and the top on the lanes'
views give the same worst slacks. On the lane boundary pins the two differ
as follows (slack flat minus slack on the views):

==============  =========================================  ==========================================
session         setup, largest difference                  hold, largest difference
==============  =========================================  ==========================================
func SS         -258.4 ps at ``u_lane1/bist_sel[1]``       -73.5 ps at ``u_lane0/out_valid``
func FF         -148.9 ps at ``u_lane1/bist_sel[1]``       -32.0 ps at ``u_lane0/out_valid``
shift SS        -69.0 ps at ``u_lane1/bist_sel[1]``        -73.5 ps at ``u_lane0/out_valid``
shift FF        -33.9 ps at ``u_lane1/bist_req``           -32.0 ps at ``u_lane0/out_valid``
==============  =========================================  ==========================================

The lane's view is optimistic at these pins because its port budgets stand
for the top's drivers, while flat timing sees the real wires and the lane's
own tree. Every boundary path still meets timing with large slack (at least
123.7 ps of hold at SS), so the views serve the top.

``make sta-clocks`` (``doc/integration/clocks.rst``) gives at SS: the lane's
registers 192 to 256 ps (64.7 ps with its macros, 47.0 ps by sign-off's skew
figure over its registers), the top's own registers 341 to 389 ps, and the
lanes' registers inside the top 313 to 402 ps. On the previous outline's
top the top's registers spread over 83.8 ps (349.4 to 433.2 ps), and now
over 48 ps. The lane's tree and hold buffers are those of ``closure.rst``:
2,500 hold buffers (2,567 before the new outline), 1,815 of them on scan SI
pins.
