Power and area recovery for release 1.1
=======================================

Release 1.0 (commit b19b9fd) clocks every loaded register of the top every
cycle, with a multiplexer in front of it, because ASAP7 has no enable flop
(*First synthesis and the sort block size*). Its chains are stitched on the
placement before the clock tree exists, so most of each lane's hold buffers
end at scan inputs. Release 1.1 replaces the multiplexers of the wide register
groups by clock gates, stitches the chains again on the tree from the clock
arrivals, buffers long nets before global routing and refits both outlines.
The locked benches, their runs and their time limits are those of 1.0.

The 1.0 column of every table comes from the clean rebuild of release 1.0
(*Clean rebuild and release 1.0*), read with the same scripts as the 1.1
build. The 1.1 lane was built by ``make lane-gds lane-views`` at commit
7c25e42 and signed off by ``signoff run signoff/sfc_lane.toml`` in the same
build folder. Later commits change ``flow/lib/restitch.tcl`` and the lane's
tree settings without changing what the lane's tree stage does, but their
content changes the lane's stamps, so ``make`` builds the lane again from its
tree stage.

RTL
---

*Last RTL changes* gives each change with its reason. The top has 352 clock
gates, one for each group with one enable, and the lane 12 (9 at 1.0). Every
gate's enable holds the group's synchronous reset or clear, and ``scan_en``
opens every gate in shift. ``make bench-compare`` runs the locked top and lane
benches on the RTL of b19b9fd and on the working RTL and compares every output
of ``sfc_top`` and of each lane in every cycle::

   PASS cycle compare: working RTL is cycle-exact to b19b9fd at every output of sfc_top and sfc_lane over 24 runs

``make bench-compare-bad`` delays the lane's ``bist_done`` by one cycle in a
copy of the RTL and fails.

=============================  ===========  ===========
synthesized (``make synth-*``)  1.0          1.1
=============================  ===========  ===========
top's own cells                49,693       33,031
top's flops                    8,603        8,603
top's clock gates              1            352
lane cells                     23,949       23,644
lane flops                     4,579        4,579
lane clock gates               9            12
=============================  ===========  ===========

The top's own logic is under the target of 45,000 cells. ``make unit-cells``
gives the split by unit in *Last RTL changes*. Skid entry 0 of the output
buffer keeps its multiplexer, because its enable follows ``m_axis_tready``
and missed its clock-gate check by 51.5 ps on the first tree. The groups that
keep a multiplexer because their load comes from a deep decision are listed
there too, and two shallow groups of the top (the re-compression counters and
the output buffer's pointers) were not gated.

Clock tree
----------

At first the top kept the tree builder's own handling of the gates: it
hangs them on a tree of their own and matches the free registers to it by a
chain of delay buffers at the root, so the top's registers arrived about
490 ps after the clock port at SS, against 341 to 389 ps at 1.0, and the top
put a chain of delay buffers ahead of each gate whose branch came early
(``flow/sfc_top/cts_after.tcl``)::

   [INFO FLW-0082] round 0: branch means about 493.8 ps, spread 17.9 ps
   [INFO FLW-0087] 24 buffers ahead of 124 gates; branch means about 493.8 ps, spread 15.0 ps

The count of 124 gates in that line also took the gates whose branches came
late, which get no buffer; the stage now counts only the gates that take
one. The lane still moves its gated branches onto the mean of its registers
(*Clock gates and the balanced tree*).

The top now puts its gates at the leaves of one tree over all its registers
(``flow/lib/gate_leaves.tcl``, *Clock gates and the balanced tree*, section
*Gates at the leaves*): each gate's registers go to the tree builder in
clusters of at most 14 as stand-in flops, each cluster gets a gate of its own
on its leaf after the tree, the free registers of each leaf get a buffer, and
all are sized to the gated registers' mean. The 352 gates of the RTL become
763 at the leaves, with 208 leaf buffers for the free registers.

Scan stitches
-------------

*Scan stitches by clock arrival* describes the re-stitching on the tree
database and its guard. In the lane a segment is ordered in windows of 64
flops of the placement order, and a window whose new order keeps a stitch over
20 um keeps its old order, since the lane holds its stitches to 25 um. The
placement order itself now moves a run beside a long stitch between two other
neighbours (``shorten`` in ``flow/lib/stitch.tcl``): the 277-row lane's
placement order had a stitch of 40.4 um between the two macro channels, and
now has 16.2 um at most.

Hold buffers by the kind of pin at the end of their chain
(``scripts/hold_buffers.tcl`` on each final database):

=============================  ===========  =============  ==============
lane                           1.0          1.1, 7c25e42   1.1, b5b62c4
=============================  ===========  =============  ==============
hold buffers                   2,434        823            611
ending at an SI pin            1,749        290            13
ending at a D pin              152          79             82
ending at a macro pin          14           14             13
ending at another pin          605          453            503
stitch lockup latches          0            0              572
=============================  ===========  =============  ==============

The b5b62c4 lane puts a lockup latch on each stitch that the arrival order
leaves unsafe for hold (*Scan stitches by clock arrival*, section *Lockup
latches on unsafe stitches*); it was built by ``make lane-gds lane-views
LANE_THREADS=4`` from the same stitched placement.

The 1.0 figures of 2,500 and 1,815 that earlier records give counted the 66
``hold_data`` flops as buffers. Both lane targets are met: at most 1,000 hold
buffers, at most 300 of them at SI pins. The windows cost the lane some of the
stitches that a whole-segment order keeps safe (572 unsafe stitches at the
tree stage, against 195 without windows), and the stitch clock check on the
final lane fails::

   FAIL stitch clocks          4575 stitches, 21 over the 12 ps allowance that miss hold without their buffers,
   latest capture 38.2 ps after launch

These stitches enter a leaf that arrives later than every leaf near it. With
a lockup latch on each unsafe stitch (b5b62c4), ``check-final-lane`` passes::

   PASS stitch clocks          4003 stitches, 0 over the 12 ps allowance that miss hold without their buffers,
   latest capture 17.6 ps after launch

Outline
-------

==============================  ===========================  ===========================
figure                          1.0                          1.1
==============================  ===========================  ===========================
lane outline                    160.92 x 77.49 um            160.92 x 75.87 um
lane ``die_area_um2``           12,470                       12,209
lane utilization (check)        53.7%                        54.0%
top outline                     333.72 x 211.41 um, 1.579:1  333.72 x 208.17 um, 1.603:1
top ``die_area_um2``            70,552                       69,470 (floorplan)
==============================  ===========================  ===========================

The lane's width sets its strap steps and the channels, so only its height
changed, to 277 rows. The top follows from the lane and the 56 um band. The
keep-out stays at 55% of the width and half the height, the channels are
11.88 um, and the floorplan checks of CI pass at the new outline. Rows cut
beside the top's macros and the keep-out now drop pieces shorter than a strap
step: the new outline left ten pieces of 0.16 um whose rails no strap fed
(``PSM-0069``).

Power
-----

``make power-groups`` splits sign-off's power of the workload by group
(*Power by group*):

=====================  ==========  ==========
lane, mW               1.0         1.1
=====================  ==========  ==========
``power_mw``           15.011      14.853
clock tree             1.377       1.323
clock gates            0.005       0.009
registers              1.320       1.234
hold buffers           0.076       0.039
other buffers          0.464       0.482
combinational          0.482       0.479
SRAM macros            11.287      11.287
=====================  ==========  ==========

Both columns come from ``make power-groups`` on sign-off's activity of the
locked workload. The four macros take three quarters of the lane's power,
because their Liberty charges every clock edge whether or not the macro is
enabled, and the lane's new gates serve only 147 of its 4,579 flops. The top
counts each lane at the lane's own power.

The top's 1.1 column comes from its second build (commit f5006bd), whose wire
ECO stopped (*Second build of the top*): the final stage
(``flow/lib/finish.tcl`` and ``flow/gds.sh``) was run directly on the ECO
stage's database, and the four nets that shared a name with their lane
alignment buffers (``lanealign5810`` to ``5813``, which stopped sign-off's
netlist reader) were renamed in that database by a one-off script before
``signoff run signoff/sfc_top.toml --only power`` gave::

   figures: power_mw=78.7
   SIGNOFF PARTIAL sfc_top (not signed off): 1 passed

``make power-groups`` then read that run's activity:

=====================  ==========  ==============  =============
top, mW                1.0         1.1, second     1.1, third
=====================  ==========  ==============  =============
``power_mw``           92.356      78.700          80.425
clock tree             9.836       4.360           5.476
clock gates            0.0004      0.410           0.463
registers              10.105      2.357           2.522
hold buffers           0.032       0.094           0.091
other buffers          0.576       0.399           0.399
combinational          0.487       0.390           0.389
macros (4)             11.277      11.277          11.277
lanes (4)              60.042      59.412          59.808
top's own              32.314      19.288          20.617
=====================  ==========  ==============  =============

The third build's column (*Third build of the top*) comes from ``signoff run
signoff/sfc_top.toml --only power`` on its final stage run on the ECO stage's
database (``power_mw=80.425``, SIGNOFF PARTIAL) and ``make power-groups`` on
that run's activity and the recorded lane's. Its clock tree costs 1.1 mW more
than the second build's: 644 delay buffers ahead of early leaf cells and the
larger gates of the slew floor. Its registers include the 1,494 lockup
latches.

The top is 13.66 mW (14.8%) below release 1.0, under the target of
87.74 mW. Most of it is the registers' internal power (10.02 to 2.26 mW),
since a gated register's clock pin no longer toggles every cycle, and the
clock tree (9.84 to 4.36 mW), whose gated part stops behind the gates. The
figure is that of a layout that misses setup and had no wire ECO, so it is
not a sign-off figure, and the wire ECO's effect on it was not measured.

The same final database, timed by ``signoff run signoff/sfc_top.toml --only
slack,clocks,electrical``, gave::

   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.026148 ns (at least 0), u_merge4.head_data[0][23]$_DFFE_PP_/QN to
           g_lane_link[0].u_out_slice.out_ready$_SDFF_PN0_/D; 40 of 18498 endpoints miss, by 0.3182 ns in all
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 120.41 ps (at most 60), u_outbuf.input_kind[1]$_SDFF_PP0_/CLK; 376 of 8622 pins over
   PASS  electrical   13 of 13 items passed
   figures: period_ns=1 setup_slack_ns=-0.026148 hold_slack_ns=0.013917

The worst slew is on a gate at the leaves: ``u_outbuf.u_input_gate.u_icg``,
already the largest size (ICGx5), drives 14 flops on ``u_outbuf.input_clk``.
The other 375 pins over the limit were not looked into. The gates at the leaves
are sized for latency alone, with no bound on their output slew, and a cluster
cut by halving along its wider side can be wide; both are the first suspects.

On the third build's layout (the same way), ``--only slack,clocks,electrical``
gave::

   FAIL  slack        34 of 36 items passed
           fail setup/func/SS: -0.00329 ns (at least 0), u_merge4.head_data[3][22]$_DFFE_PP_/QN to
           g_lane_link[0].u_out_slice.out_ready$_SDFF_PN0_/D; 1 of 20097 endpoints miss
           fail hold/shift/SS: -0.001455 ns (at least 0), scan_in[14] to u_merge4.head_data[3][45]$_DFFE_PP_/SI;
           1 of 20108 endpoints miss
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 80.406 ps (at most 60), scan_lockup_tck_13/CLK; 1 of 10112 pins over
   PASS  electrical   13 of 13 items passed

The clock slew misses went from 376 pins to the one TCK latch that the wire ECO
moves. The top's own clk registers and macros, read from that run's clock
arrivals, spread from 409.6 to 480.4 ps at SS (70.7 ps; 1.0: 48 ps; second
build: 394 to 486 ps), and its lockup latches, stitch and partition, from
391.7 to 504.6 ps. The
hold miss in shift is at the first flop of a chain, from its scan input port;
the wire ECO's hold repair, which would have run next, was not reached.

Mutants
-------

CI's sign-off step of the top (``signoff run signoff/sfc_top.toml --only``
its function checks, in ``bash .ci/run`` on a clean clone of commit 55dc852)
passed the mutant bars with three survivors::

   survivor 6 (all): rtl/sfc_bist_march.sv:52: u_lane1.bist_req_q stuck at 0 as the condition of
   'armed <= 1'b1;', in the logic of u_lane1.u_bist.armed
   survivor 13 (all): rtl/sfc_clock_gate.sv:8: u_lane0.u_sorter.g_stage[0].u_stage_gate.scan_en inverted
   at pin SE of u_outbuf.g_kind_row[163].u_gate.u_icg
   survivor 107 (control): rtl/sfc_outbuf.sv:126: 'write_pointer == 8'(row)' inverted, in the logic of
   u_outbuf.g_kind_row[90].u_gate.enable

Survivor 6 is release 1.0's (README, Status). Survivors 13 and 107 are new,
and both sit in a clock gate's enable of the kind store's rows, which 1.1
added. Mutant 13 holds row 163's gate open in mission mode, so that the row
takes the input kind every cycle. Mutant 107 opens row 90's gate on every
staging write but its own, so that the row holds the kind of the last write
to any other row.

``make bench-kind-store`` (``scripts/kind_store_probe.sh``, with a probe bound
into ``sfc_outbuf``, commit 4c18bf4) runs every run of the top bench and counts
the staging FIFO's traffic. Only ``test=stalls,seed=3`` fills the FIFO past
row 4: 560 writes and reads, 2 wraps of the write pointer. In every other run
the FIFO takes at most 5 writes, and mostly none, since the output is not
stalled and beats bypass the FIFO. Rows 90 and 163 are each written twice and
read twice, all in that one run, and every read beat reaches ``m_axis``:

=============  ====  ============  ====================  ======================
probe cycle    row   kind written  kind under 13 / 107   other-row writes between
=============  ====  ============  ====================  ======================
6134           90    1             1 / 1                 49 (3 of another kind)
6578           163   1             1 / 1                 94 (6 of another kind)
6958           90    1             1 / 1                 12 (1 of another kind)
10401          163   1             1 / 1                 0
=============  ====  ============  ====================  ======================

At each of the four reads, the last beat taken in before the read, and the
last write to another row, were payload (kind 1), as was the row's own beat,
so either mutant leaves the read kind unchanged. The survivors are an accident
of that one run's timing and not a blind spot of the bench for this kind of
fault. Applied by hand to a copy of ``sfc_outbuf.sv``, both pass all 12 runs,
while the same faults on row 3 (gate held open) and row 17 (gate opened by
other rows) fail the bench with 31 beats of kind 3 where 32 were expected.
Over all 256 rows, 120 rows with a held-open gate and 135 rows with a gate
opened by other rows would change a kind at ``m_axis`` in that run. The
benches stay locked, so the two survivors are listed here and not mended.

Margins and sign-off
--------------------

``signoff run signoff/sfc_lane.toml`` on the 1.1 lane passed every check but
``record``, whose figures moved by more than 2%::

   FAIL  record       11 of 15 items passed, 0 s
           fail cell_area_um2: 3642, recorded as 3747 (within 74.9)
           fail core_area_um2: 11954, recorded as 12213 (within 244)
           fail die_area_um2: 12209, recorded as 12470 (within 249)
           fail wire_length_um: 1.2978e+05, recorded as 1.2406e+05 (within 2.48e+03)

=========================  ==========  =============  =============
lane, sign-off             1.0         1.1, 7c25e42   1.1, b5b62c4
=========================  ==========  =============  =============
setup, func SS             +19.3 ps    +18.6 ps       +11.7 ps
hold, func FF              +13.5 ps    +11.5 ps       +14.2 ps
``power_mw``               15.011      14.853         14.952
cell area                  3,747 um2   3,642 um2      3,752 um2
IR drop                    0.13%       0.27%          0.27%
clock skew (sign-off)      47.0 ps     36.9 ps        48.1 ps
clock slew                 55.3 ps     51.5 ps        53.6 ps
utilisation (sign-off)     54.1%       not read       55.3%
placed cells               27,163      25,509         25,869
=========================  ==========  =============  =============

``signoff run signoff/sfc_lane.toml --record`` on the b5b62c4 lane passed and
wrote its figures to ``runs/signoff.csv``::

   SIGNOFF PASS sfc_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record

The latches came with 0.1 mW and 110 um2 more, and the worst setup came out
6.9 ps lower, still above the +10 ps margin. Two figures now stand near their
bounds: the register skew at 48.1 ps against 50 ps, and the utilization, 54.9%
by ``check-final-lane`` (taps and fill left out) and 55.3% by sign-off's
``utilisation_pct``, against 54% +-1. The skew's rise from 36.9 ps was not
looked into.

``signoff run signoff/sfc_lane.toml --record`` on the same build then wrote
the lane's figures to ``runs/signoff.csv`` and passed::

   SIGNOFF PASS sfc_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record

Worst paths of the lane
~~~~~~~~~~~~~~~~~~~~~~~

The worst setup path (func SS) runs from the ``out_ready`` port, whose budget
leaves 400 ps of the cycle, through a 57-load select net to the output queue::

   Startpoint: out_ready (input port clocked by clk)
   Endpoint: queue_data[9]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
       57   46.3128    0.0934    0.0410    1.0307 ^ place1180/Y (BUFx6f_ASAP7_75t_SL)
        1    0.5801    0.0460    0.0706    1.1014 v _20717_/Y (NOR2x1_ASAP7_75t_R)
                                           0.0186   slack (MET)

The sorter's compare-exchange, the worst path of 1.0, is no longer the worst.
A useful-skew buffer on its capture leaf took it from +15.9 to +46.4 ps at
global route in a trial (*Clock gates and the balanced tree*), but every
stage has compare-exchange paths within 10 ps of each other, so it was not
kept, and a cloned select driver was not tried. The queue's select net above
is the next candidate for a split by load position.

The worst hold path (func FF) is a write data input of a run store macro,
whose pins need about 50 ps of hold at every corner::

   Startpoint: sorted_data[3]$_DFF_P_
   Endpoint: u_ram3.u_macro (rising edge-triggered flip-flop clocked by clk)
                     0.0327    0.0098    0.2409 v u_ram3.u_macro/wd_in[3] (fakeram_256x64)
                                           0.0115   slack (MET)

Top of release 1.1
------------------

The top was built by ``make`` from the 1.1 lane's views, with the top's
inputs of commit 5891573 (later commits change the gate alignment's count
only). Its tree stage read::

   [INFO FLW-0082] round 0: branch means about 493.8 ps, spread 17.9 ps
   [INFO FLW-0125] placement order: 8584 stitches, 6844 to another leaf, 6703 not safe for hold,
   longest 50.9 um; 5761 SI pins below the 20 ps margin, worst -65.7 ps
   [INFO FLW-0128] arrival order: 8584 stitches, 1817 to another leaf, 1648 not safe for hold,
   longest 92.7 um; 1166 SI pins below the 20 ps margin, worst -42.8 ps; 12 old scan buffers cut loose
   [INFO RSZ-0032] Inserted 3016 hold buffers.

and ended at +11.4 ps of setup and +9.1 ps of hold, with 336 more hold
buffers in shift. ``scripts/clock_gates.tcl`` on the stage's database, at SS
with placement parasitics, gives the spread that the gates cost:

===========================  ====================================
top's clk registers, SS      arrival
===========================  ====================================
1.0, final layout            341 to 389 ps (``make sta-clocks``)
1.1, tree stage              460.8 to 547.0 ps
1.1 free tree                471.2 to 516.5 ps
1.1 gated branches           460.8 to 547.0 ps
1.1 worst enable slack       11.7 ps
===========================  ====================================

The tree builder puts the 352 gates on a tree of their own, delays the free
registers behind a chain of delay buffers to match it, and leaves some gated
branches 50 ps after the free tree's mean. Such a late launch costs the paths
into the free registers their setup. The global route stage's repair found
739 failing endpoints and ended after about an hour, still failing::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -306.695 |   -41383.2 |   -36637.8 |    739 | u_merge4.head_data\[0\]\[9\]$_DFFE_PP_/D
    final |       7 |     613 |      141 |      3 |    29 |    +0.0% | -125.548 |   -12628.7 |    -6260.0 |     82 | u_merge4.head_data\[0\]\[9\]$_DFFE_PP_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 1568 endpoints with hold violations.

Release 1.0's same repair opened at -1.1 ps with 78 endpoints. The run was
stopped there, since it could not close.

The cause was found afterwards on that run's tree database, timed in a
session of its own with placement parasitics and again after a fresh global
route (``estimate_parasitics -global_routing``), both at SS. The worst path
went from -18.3 to -331.4 ps, from ``u_merge4.head_data[2][61]`` to
``u_merge4.head_data[0][9]``. On the clock side its launch leaf buffer took
77.8 ps on the global routes, where leaf buffers on placement parasitics took
36 to 44 ps. Two data stages gave most of the rest:

- The long-net split of the global route stage had put one of its BUFx4f
  buffers on the path, with 10 loads and 30.9 fF, for 104 ps. Its slew made
  the next NOR2 take 102.4 ps instead of 44.5 ps.
- The launch flop drives a buffer 41 um away, at the other side of the
  keep-out and inside the keep-out's height, so that the route goes round it:
  18.5 fF and 203.6 ps on the flop's QN.

With 1.1's gates the global placer put the 256 rows of the output buffer's
kind store west of the keep-out (60 to 120 um), where release 1.0 had the
merge, and split the 4-way merge about the keep-out (163.5 to 203.5 um): 869
of its 2,149 cells at 120 to 160 um, 456 at 160 to 200 um and 824 at 200 to
240 um, against 2,109 of 2,120 west of 200 um at 1.0. A guide that held the merge and the west lanes' output slices
west of the keep-out for global placement only (an exclusive region removed
after it) made placement worse, -740 ps after global placement and -44.7 ps
after the placement stage's repair, against -374 and +10.4 ps without it, and
was dropped.

The split now leaves alone every net whose driver has less than 100 ps of
setup slack (``long_net_slack`` in ``flow/sfc_top/route.tcl``, 26 nets at the
top), and the top's tree puts the gates at the leaves of one register tree
(*Clock gates and the balanced tree*).

Second build of the top
~~~~~~~~~~~~~~~~~~~~~~~

With the gates at the leaves and the split's slack guard, ``make top-final``
at commit f5006bd (12 threads, the 1.1 lane's views, the stitched placement
of the first build, whose inputs did not change) ran the tree stage, global
route, detailed route and the ECO stage, and stopped in the wire ECO:

===================================  ======================  ======================
top, SS setup and FF hold            first build (5891573)   second build (f5006bd)
===================================  ======================  ======================
tree stage, after its repair         +11.4 / +9.1 ps         +12.9 / +12.7 ps
hold buffers, tree stage and shift   3,016 + 336             1,415 + 249
unsafe stitches after re-stitching   1,648                   1,339
global route, repair opens at        -306.7 ps, 739 ends     -158.4 ps, 797 ends
global route, repair ends at         -125.5 ps (stopped)     -14.2 ps, 2 ends
detailed route                       not run                 0 violations
routed, extracted, after the ECO     not run                 -26.15 / +13.92 ps
===================================  ======================  ======================

``scripts/hold_buffers.tcl`` on the ECO stage's database counts 2,868 hold
buffers at the top: 764 end at SI pins, 697 at D pins, 126 at macro pins,
1,692 at other pins (logic on the way to a D pin) and 411 at more than one
kind. Release 1.0's final top had 2,028, 1,125 of them at SI pins. The top's
hold buffers at SI pins went down, but the others went up, and the global
route stage alone added 1,145 at its 20 ps margin.

The routed top misses setup in the merge alone (a session of its own on the
ECO stage's database with the routed SPEF, at SS)::

   g_lane_link[0].u_out_slice.out_ready$_SDFF_PN0_/D   -26.15 (VIOLATED)
   u_merge4.head_data[2][57]$_DFFE_PP_/D               -24.28 (VIOLATED)
   u_merge4.head_data[0][9]$_DFFE_PP_/D                -24.16 (VIOLATED)
   u_merge4.store_count[0][2]$_SDFF_PN0_/D             -14.25 (VIOLATED)

These are the merge's head loop and the ready that it sends to lane 0's
output slice, with the merge still split about the keep-out. The wire ECO
(``flow/lib/eco_wires.tcl``) moved 56 leaf drivers (gates at the leaves and
leaf buffers) to the middle of their sinks and then stopped in its detailed
route::

   [ERROR DRT-1231] Pin u_merge4.store\[1154\]$_DFF_P_/SE does not have access point

That is the trap that the sign-off tool's notes on closing name for an ECO's
detailed route on a routed block, on a net that the ECO did not touch. The
wire ECO now also routes again the nets of every cell within 0.3 um of a cell
that it moved. Run alone on the same ECO stage database (commit 9a8fe7a, 4
threads, TT with that build's routed SPEF), it moved the same 56 leaf drivers,
routed 1,122 nets again (982 of them the neighbours'), and its detailed route
ended with no violation::

   [INFO FLW-0113] 982 nets of the moved cells' neighbours routed again with them
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0096] 1122 nets routed again, 0 split buffers, 56 cells moved

The extraction and the hold repair that follow in that stage were not run on
it.

Third build of the top
~~~~~~~~~~~~~~~~~~~~~~

``make top-final`` (12 threads) on the lane views of b5b62c4 and the same
stitched placement (its stamps did not change) ran the tree stage at commit
b5b62c4 (the slew floor, cluster span and delay buffers of the gates at the
leaves, and the stitch lockups), global route at 1e2dd5c (the protected
``m_axis_tready``), and the wire ECO at the commit that adds this section
(a register on a TCK branch now finds its leaf, and the nets of the route
stage's markers are routed again).

===================================  ======================  ======================
top, SS setup and FF hold            second build (f5006bd)  third build
===================================  ======================  ======================
gates at the leaves, leaf buffers    763, 208                872, 231, 644 delay
leaf groups against the gated mean   -34.0 to +23.0 ps       -12.8 to +29.1 ps
spread of the branch means           19.8 ps                 7.0 ps
stitch lockup latches                0                       1,490
SI pins below the 20 ps margin       1,028                   189
tree stage, after its repair         +12.9 / +12.7 ps        -10.1 / +14.0 ps
hold buffers, tree stage and shift   1,415 + 249             1,383 + 196
global route, repair opens at        -158.4 ps, 797 ends     -172.8 ps, 819 ends
global route, repair ends at         -14.2 ps, 2 ends        -21.7 ps, 26 ends
hold buffers, global route           1,145 + 15              721 + 21
detailed route                       0 violations            1 (M4 spacing at the
                                                             keep-out's west edge)
routed, after the ECO stage          -26.15 / +13.92 ps      -3.29 / +11.41 ps
===================================  ======================  ======================

The tree stage's worst path was the ``m_axis_tready`` input into skid entry 0
(-10.1 ps), with a hold buffer on the port's net; global route took that
buffer out (``hold7706``) and kept the port's two first nets from buffering.
After the ECO stage's flavor swaps one endpoint fails, by 3.29 ps (a session
of its own on the ECO stage's database with the routed SPEF, at SS)::

   g_lane_link[0].u_out_slice.out_ready$_SDFF_PN0_/D   -3.29 (VIOLATED)
   u_merge4.store_count[0][2]$_SDFF_PN0_/D              8.12 (MET)
   u_merge4.head_data[1][16]$_DFFE_PP_/D                8.47 (MET)

Its path runs from ``u_merge4.head_data[3][22]`` through the merge's compare
to lane 0's output-slice ready, with two AO221x2 and AO21x2 stages that each
drive about 21 fF of wire (69.9 and 51.0 ps, and 49.5 and 62.5 ps in the
buffers after them): the merge is still split about the keep-out. The swaps
found no faster flavor on it.

The wire ECO's first run on this build stopped with ``FLW-0091``: the lockup
latch ``scan_lockup_tck_13`` hangs on a branch of the TCK tree, whose nets are
named ``clknet_2_3__leaf_jtag_tck`` and the like, and the stage looked for leaves
by the clk tree's name pattern. It now takes the nearest clock net buffered
from the same root that drives registers and no clock buffer; that moved the
latch to a leaf 59.9 um from its driver. Its report mode had found 3 clock pins
over 57 ps at TT on that one TCK net, and no other. Its second run routed the
marker's net (``net4694``) and the latch's nets again; its detailed route came
down to 1 violation by the 20th iteration and stayed there, and it was
stopped at the 24th. As in the second build, the final stage
(``flow/lib/finish.tcl`` and ``flow/gds.sh``) was then run directly on the
ECO stage's database for the figures below; that layout still holds the
route stage's marker and the 3 TCK clock pins over the limit, and it is not a
make product.

.. image:: sfc_top_1_1_third.png

The picture (``scripts/layout_dump.tcl`` and ``scripts/layout_picture.py`` on
that final stage's database) shows the cells of the top's band, the keep-out
(pink) and the macros and lanes (blue).

A guide that held the output buffer, re-compression, the BIST logic and the
east lanes' output slices east of the keep-out kept the merge west of it,
but traded the merge's paths for the ``m_axis_tready`` input into the output
skid (-80.1 ps at its tree stage) and needed extra global-route iterations
for overflow (*Clock gates and the balanced tree*). Keeping the merge whole
without crowding the keep-out's gaps is the open placement question.

Three more global-placement guides were tried at commit 9a8fe7a, each holding
the output buffer's kind store (its 768 flops and 256 row gates) in a box on
the band's whole height for global placement only, then the placement stage
(4 threads, on the lane views of b5b62c4). Release 1.0's placement, read the
same way from its clean rebuild, had the merge at 80 to 200 um and the kind
store at 160 to 240 um, east of the merge; 1.1's has the kind store at 60 to
140 um and the merge at 120 to 240 um.

==================================  ===================  ======================  ======================
kind store held at                  20 to 90 um (west)   204.5 to 262 um (east)  246 to 333 um (east)
==================================  ===================  ======================  ======================
merge (flops by 20 um column)       140 to 240 um        40 to 160 um, whole     100 to 160 um, whole
re-compression                      220 to 300 um        100 to 300 um           140 to 240 um
global placement, worst slack       -229.3 ps            -221.0 ps               -234.8 ps
placement stage, worst slack        met (+10.2 ps)       -48.5 ps                met (+10.4 ps)
placement stage, worst endpoint     none                 ``u_outbuf.skid_data``  none
floorplan check (placed, no scan)   not run              not run                 ``u_stg0`` orientation
                                                                                 fails (-7.3 um)
==================================  ===================  ======================  ======================

The west box pushed the decoder east and the merge with it, still about the
keep-out. The east box put the merge back west of the keep-out in one piece,
as at 1.0, but spread re-compression from 100 to 300 um and left the
``m_axis_tready`` path into skid entry 0 at -48.5 ps after the placement
stage's repair. A first east box of 204.5 to 236 um stopped global placement
(``GPL-0301``, the box's free area far below the store's cells). A third box, from 246 um to the east edge,
put the kind store at 240 to 260 um, re-compression at 200 to 220 um for the
most part and the merge whole at 100 to 160 um, as at 1.0, and the placement
stage met. But the floorplan check on that placed database (``check_floorplan.tcl``,
its chain items not applicable before scan) found ``u_stg0``'s logic 7.3 um on
the wrong side of its middle, so the guide is not in the flow, since CI's
floorplan check of the top would fail. None of the three was taken past
placement; the third, with the staging macros' logic kept on their pin sides,
is the next trial, to be judged at global route. A box between the counter
macros (245.3 to 265 um), which would leave the staging macros' channels
free, stopped global placement with ``GPL-0307`` (divergence).

ECO closure of the third build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The third build's routed database was taken to a final layout by ``make
top-final`` (12 threads), whose wire ECO stage (``5_4_wires``) now ends with
two more steps. Neither changes an earlier stage, so the tree, global route,
detailed route and flavor swaps are those of the third build.

The route stage's one marker was an M4 spacing between ``net4694`` and the
keep-out's obstruction, at the end of a wire leaving ``place4696``, a
BUFx6f that abuts the row's end cap at the keep-out's west edge. The wire ECO
now reads each marker of the route stage with its box, and a cell of a marked
net within 1 um of an obstruction steps 1 um away from it, with 8 sites of
padding on that side, before the moved cells are legalized (``FLW-0119``).
The buffer moved 1.5 um west and one row up, and the ECO's detailed route ended with 0
violations, after routing the lockup latch ``scan_lockup_tck_13`` onto a TCK
leaf as before.

The hold ECO (``flow/lib/eco_hold.tcl``) then mends the last setup misses by
a later capture clock. Each register below 12 ps of setup at SS, with setup
to spare on its own paths out and at least the 20 ps repair margin of hold on
its paths in, gets a BUFx2 ahead of its clock pin. The buffer is kept only if
the register's setup improves and its paths out and in stay above those
margins when timed again (``FLW-0134``); otherwise it is taken out
(``FLW-0135``). On the extracted wires of the wire ECO, six were kept and
seven taken out:

=========================================  ================  ===============  ===============
register (SS setup, FF hold)               setup             setup out        hold in
=========================================  ================  ===============  ===============
``g_lane_link[0].u_out_slice.out_ready``   -3.82 to 9.40     368.5 to 353.2   29.3 to 21.1
``u_merge4.store_count[0][2]``             7.60 to 17.74     503.1 to 488.6   29.0 to 20.6
``u_merge4.head_data[1][16]``              8.30 to 21.84     51.1 to 36.5     31.5 to 25.0
``u_merge4.head_data[0][3]``               9.20 to 20.46     401.8 to 386.8   37.4 to 28.8
``u_merge4.write_index[0][0]``             10.19 to 19.48    358.9 to 347.0   30.7 to 24.2
``u_merge4.head_data[0][14]``              10.44 to 21.52    617.1 to 603.3   55.9 to 49.6
=========================================  ================  ===============  ===============

A second buffer on ``out_ready`` would have given 22.5 ps of setup but left
19.1 ps of hold on its paths in, under the margin, so it was taken out. The
hold repair that follows, at the 20 ps margin on the extracted wires, may not
take any endpoint's setup below zero. It added 390 hold buffers in mission
mode, and a session of its own with the shift SDC added 2 more at its 15 ps
margin, where the worst shift hold had been 2.08 ps::

   [INFO FLW-0133] func: 1 registers and leaf drivers moved, 390 hold buffers and 6 clock delay buffers added,
   5941 nets routed again; before: worst slack min 11.40, worst slack max -3.82; after, on the old extraction:
   worst slack min 20.00, worst slack max 5.23
   [INFO FLW-0133] shift: 1 registers and leaf drivers moved, 2 hold buffers and 0 clock delay buffers added,
   39 nets routed again; before: worst slack min 2.08, worst slack max 404.51; after, on the old extraction:
   worst slack min 17.26, worst slack max 404.51

The first route of the mission-mode repair stopped in its second pass with
``DRT-1231`` on ``dec_data[214]/SI``, although pin access had found points for
every pin and the nets of every cell within 0.3 um of a new cell were routed
again. A second ``detailed_route`` in the same session then stalled at 454
violations, so the ECO's route now runs in an OpenROAD session of its own
(``flow/lib/eco_route.tcl``). When that session stops on a pin without access
point, the new cells within 1 um of the pin, or else the pin's own cell, step
two sites away, and the route session runs again. Here the flop itself moved
two sites, and the second route session ended with 0 violations.

The hold ECO was mended on this build three times (the delay buffers'
location in microns, the guides of their nets, and the route session of its
own). Each time the stage's stamp was brought up to date and its later
commands were run as the recipe gives them, on the wire ECO's database of the
first run, whose inputs had not changed since. The final stage ran on that
database (``make top-final``), and ``signoff run
signoff/sfc_top.toml --record`` judged it, after the lane's own
sign-off had been run again in its default folder (the top's ``levels``
check reads it there):

   SIGNOFF PASS sfc_top: 31 passed; not applicable: frozen, antenna, record

=================================  =======================  ============================
top, final layout                  third build, before ECO  third build, ECO closure
=================================  =======================  ============================
setup, func SS (sign-off)          -3.29 ps                 +0.41 ps
hold, func FF / shift FF           +11.41 / +10.34 ps       +18.55 / +14.37 ps
hold, shift SS                     -1.46 ps                 +19.98 ps
clock slew (sign-off, TT)          80.4 ps, one TCK latch   58.98 ps
hold buffers (at SI pins)          2,334 (65)               2,726 (342)
clock delay buffers (skew)         0                        6
router markers                     1                        0
``power_mw``                       80.425                   80.441
=================================  =======================  ============================

The worst setup path is now the ``m_axis_tready`` input into the output
skid, at +0.41 ps, where the flow's own final report, with the same port
reference and its own extraction, reads +9.40 ps at the slice's
``out_ready``. The flow's timing and sign-off agreed within 0.1 ps on the
``out_ready`` path before the ECO. Why they part by about 9 ps on the port path
was not traced. The func hold repair at the 20 ps margin put 277 more buffers
on SI pins, since the mission-mode SDC times the scan inputs too.

``make sta-flat`` met timing in all four sessions: setup +0.17 ps at func SS
(the same port path), hold +12.71 ps at func FF, +10.87 ps at shift FF and
+20.46 ps at shift SS. ``make sta-clocks`` reads the top's registers from
371.4 to 482.7 ps at SS, a spread of 111.3 ps (48 ps at 1.0). ``make sta-vt``
gives SLVT shares of 0.4% in the lane and 2.3% in the top's own cells.
``make sta-power`` puts the peak at the workload, 81.86 mW at TT with the
macros at the specification's estimates, against 74.46 mW for BIST on all 20
macros (93.71 mW at 1.0), and sign-off's IR drop check passed at 0.92%.
``make power-groups`` on the final layout, with sign-off's activity of the
workload, splits the top's 80.44 mW into the four lanes (59.81 mW), the top's
macros (11.28 mW), its clock tree (5.49 mW), registers (2.52 mW), clock gates
(0.46 mW), other buffers (0.40 mW), combinational cells (0.39 mW) and hold
buffers (0.10 mW).
``make check-final-top`` passes every item, with the top's stitch allowance
of 8 ps derived from the final layout's least clock to QN (31.1 ps at FF)::

   PASS stitch clocks          7094 stitches, 0 over the 8 ps allowance that miss hold without their buffers,
   latest capture 18.7 ps after launch
   PASS stitch clock to QN     least clock to QN at ff 31.1 ps, at least the allowance of 8 ps and 23.0 ps for
   hold time, uncertainty and wire

The gate-level scan shift and BIST benches pass on the final netlists (``make
gates-scan``, ``make gates-bist``, with the stuck bit's flag 00200). The
four-state bench fails (``make gates-four-state``)::

   FAIL 1527.0 ns: m_axis_tvalid is x
   FAIL tile: s_axis_tready unknown in 2157 of 2203 cycles, first at 1529.0 ns

The X comes from one flop of the synthesized top, not from the clock gates'
model. ``u_merge4.write_index[2][0]`` stays unknown through reset, because
synthesis folded the pointer's wrap to zero into its synchronous reset as
``AOI21(QN, r, AND2(INV(QN), r'))``, with both ``r`` and ``r'`` from
``core_rst_n``. During reset its D is 0 whatever QN holds, which the silicon
resolves but a four-state simulator reads as X. Lane 2's first push at
1515.5 ns then gives the clock gates of two merge FIFO entries an unknown
enable, and the X reaches the output buffer's control gate and
``m_axis_tvalid`` by 1527 ns. The synthesized netlist alone (before scan and
layout) fails at the same times, and with that one flop held to 0 or to 1
during reset the bench passes. The RTL, simulated four-state through a yosys
translation with the same bench, passes.

Writing ``write_index``'s update as ``read_index``'s already is (an add with
the wrap subtracted) makes synthesis map it as a plain synchronous reset. It
is the same function modulo 8 (a yosys equivalence check of the two
``sfc_merge4`` versions proves every cell equal, and fails on a wrap to 1),
and the bench then passes on the synthesized netlist. Since synthesis of the
flat top changes with it, the top must be rebuilt from synthesis, so this
change is not in this build.

.. image:: sfc_top_1_1_final.png

The picture (``scripts/layout_dump.tcl`` and ``scripts/layout_picture.py``)
shows the final layout of the ECO closure.

Still open after the closure, with what limits each:

- Setup at SS is met by 0.41 ps, against the +10 ps margin. The merge
  is still split about the keep-out, and the ECO's later capture clocks
  stop where a register's hold in would drop under the 20 ps margin
  (``out_ready`` reached +9.40 ps in the flow's timing). The kind-store
  placement guide that keeps the merge whole, with the staging macros'
  logic held to their pin sides, is the next trial at placement.
- The top's registers spread over 111.3 ps at SS. The gated leaves and the
  delay buffers did not bring the gated branches to the free tree's mean.
- The lane's utilisation by sign-off is 55.3%, above 54% +-1. A lane core
  one row taller would bring it under 55%, but it changes the top's
  floorplan and every later stage.
- The func hold repair after the wire ECO added 390 buffers, so the top has
  more hold buffers than at 1.0 (2,726 against 2,028).
