Repair of release 1.1
=====================

Four RTL defects and two checks that were weaker than the specification
were mended together, so that the block is laid out once more for all of
them. The RTL and bench changes are in commits 67f7c91 and 1bf0cc1, the
rate bounds in da41bd6, the shift constraints and views in 1c20f0c, the
peak power check in e6ee6dd and the lane's clock driver ECO in 79c688c.

Defects and their tests
-----------------------

Each new test was run on the RTL of commit 7b20ff1 (before the repair) and
on the repaired RTL, with Verilator and the command line that sign-off uses.

=====================================  ===========================  ==========================================================
defect                                 test                         on the RTL before the repair
=====================================  ===========================  ==========================================================
last ``crd1`` beat of a 3-D tile       random run, seed 1: the      ``BENCH FAIL tile 28 (crd1 beat at close 3d p012 n13):
written as zeros                       described tile and 16 small  kind 3 beat 0 is 0000...0000, expected
                                       3-D tiles                    006b006a006900680067006600650064``; 12 of the 16 fail alike
decoder below its stated rate          tap run, seed 9, ``+rate``:  ``BENCH FAIL decoder rate: tile 0 loads in 134 cycles,
                                       five tiles, no stalls        limit 127; tile 1 loads in 264 cycles, limit 223; tile 2
                                                                    loads in 2040 cycles, limit 853; tile 2 takes 6793
                                                                    cycles, limit 5700; tile 3 loads in 22493 cycles, limit
                                                                    18770``
one-cycle lane reset                   lane bench, reset runs       ``BENCH FAIL in_ready 1 at edge 1 of a reset, with the
                                       (seeds 6 and 7)              lane's logic in reset and an entry offered``; with the
                                                                    episodes reordered, ``out_valid high ... at edge 1 of a
                                                                    1-cycle reset``
head-latency assertion at a closed     core reset run, seed 5:      ``%Error: sfc_top.sv:489: Assertion failed in
write port                             edge 3 at 4 to 0 cycles      sfc_tb.dut: head latency: first payload beat not out
                                       before the first beat        within 10 cycles`` (at 1 cycle before the beat)
=====================================  ===========================  ==========================================================

The rate limits in the table were those of the first form of the test. On
the repaired decoder the limits of the two tiles of two-entry fibres were
set to their beat counts (205 and 835), and that of the one-entry rows to
the row walk's 1,025 cycles.

The ``crd1`` beat
   At the tile's close, the partial payload beat of the last entry has
   priority, so a full ``crd1`` beat could still be waiting when the close
   fired. The close loaded the ``crd1`` (and ``crd0``) beat register with its
   flush value whenever it fired, which for an array that ended on a full
   beat is zero. The close now opens a coordinate beat register only for a
   partial array.

The decoder's rates
   The segment queue's free-space test now counts the pops of the same
   cycle, and a row or fibre that ends at a payload beat's boundary is
   popped with that beat. The next slice's end is compared ahead, so that a
   fibre of the next slice is pushed without the two-cycle wait of the
   registered compare, and the slice walk steps in the cycle that the fibre
   walk leaves the slice. A ``crd1`` or ``ptr0`` beat is taken in the cycle
   in which the waiting walk frees a window slot.

The lane's reset
   ``in_ready`` now clears at the first edge that samples ``rst_n`` low, a
   cycle before the registered reset acts, and ``out_valid`` is gated with
   the registered reset.

The head-latency check
   The count and the assertion end while ``port_open`` is low.

Rates before and after, top bench (``signoff run signoff/sfc_top.toml --only
design,bench``), with neither stream stalled:

=====================================================  =====  ===============  ==============  ============  ===========
tile                                                   beats  load, before     load, after     tile, before  tile, after
=====================================================  =====  ===============  ==============  ============  ===========
2-D, 200 rows of two entries                           127    134              127             not recorded  938
3-D, 33 slices of 8 fibres of two entries              205    264              205             not recorded  1,377
3-D, 512 slices of 2 fibres of two entries             835    2,040            835             6,793         5,578
3-D, one slice of 30,000 fibres, two of four entries   7,505  22,493           18,744          not recorded  18,808
2-D, 2,048 rows of one entry                           770    1,276            1,023           not recorded  5,749
workload tile 1 (3-D, 907 fibres)                      744    795              773             5,537         5,515
workload tile 3 (3-D, 320 fibres)                      600    618              600             5,359         5,341
=====================================================  =====  ===============  ==============  ============  ===========

The workload's exact totals were taken again from that run (5,283, 5,515,
5,312 and 5,341), and ``bench_tile_cycles`` went from 5,374 to 5,364. The
decoder's worst register-to-register arrival, synthesized alone and timed at
SS with a 1,000 ps clock, went from 860.3 to 875.9 ps (11,318 to 12,295
cells); ABC's estimate went from 792.4 to 788.9 ps.

Function sign-off of the repaired RTL at commit 1bf0cc1 (``--only
lock,design,bench,mutants,coverage``) passed at both levels::

   PASS  bench        16 of 16 items passed, 48 s
   PASS  coverage     3 of 3 items passed, 52 s
   PASS  mutants      2 of 2 items passed, 290 s
           note: survivor 31 (all): rtl/sfc_decoder.sv:769: u_decoder.lane_last[1] stuck at 0 in
           'if (entry_load[k] | last_load[k]) begin', in the logic of u_decoder.lane_last

The top's four survivors are 6, 13 and 107 of release 1.1, and 31 is new.
Mutant 31 holds a lane link's ``last`` flag only while the lane is not
ready, and no legal traffic at the top leaves a lane not ready for the
decoder's next transfer: the lanes take entries at one a cycle and the next
tile starts only after every lane's ``out_last``. This rests on reading the
RTL; no probe measured it. The lane's run had no survivor.

Checks that were weaker than the specification
----------------------------------------------

``scan_en``
   Both shift constraint files held ``scan_en`` at 1 by case analysis, and
   the mission files hold it at 0, so its own net to every scan flop, clock
   gate and ``scan_out`` gate was timed in no mode, and the lane's and top's
   Liberty views had ``scan_en`` as a pin with no arc. The shift files now
   give it the scan ports' 2.5 ns input delay at the top and the lane's
   3.0 ns (60% of the shift period outside), and the view script leaves it
   free. The lane's SS view of the first repaired lane has for ``scan_en`` a
   setup arc of 1,164 to 1,192 ps and a hold arc of 85 to 107 ps.

Peak power
   ``scripts/power_peak.tcl`` printed PASS whichever window was the larger.
   It now fails when BIST on all 20 macros is the peak, since the IR drop
   limits of both levels are the specification's 3% rescaled to the
   workload's power. ``make sta-bad`` runs it once with the two windows
   swapped (``power_bist_peak``), which must fail on that message. On the
   first repaired build's final netlists (``make sta-power`` and ``make
   sta-bad``, with the lane's files of the top's own build), the check
   passed with the workload as the peak::

      peak: workload, 82.94 mW (workload 82.94 mW, BIST on all 20 macros 75.33 mW, macros at the estimate)
      PASS power of both windows, peak is the workload

   and every bad timing input failed on its own message, among them::

      PASS power_bist_peak: FAIL BIST on all 20 macros is the peak, 82.94 mW against the workload's 75.33 mW, and the IR drop limits rest on the workload

First layout of the repaired lane
---------------------------------

``bash scripts/signoff_all.sh`` (``make signoff``) was started at commit
f1a55ea in a build folder whose lane had been built by ``make`` from the
same lane inputs before that commit was made; the lane took 65 minutes at 8
threads beside the benches. The lane's sign-off failed three checks::

   FAIL  clocks       8 of 10 items passed, 431 s
           fail slew/func/TT: 60.99 ps (at most 60), stitch_lockup_417/CLK; 1 of 5147 pins over
   FAIL  rebuilt      0 of 4 items passed, 0 s
   FAIL  record       12 of 15 items passed, 0 s
           fail exceptions: 5, recorded as 6 (within 0.02)
           fail timed_endpoints: 24735, recorded as 20204 (within 404)
           fail wire_length_um: 1.3544e+05, recorded as 1.3073e+05 (within 2.61e+03)

``rebuilt`` and ``record`` compare with release 1.1's views and recorded
figures, which the repair changes: ``scan_en``'s arcs are new in the views,
the shift mode without the case analysis times 4,531 more endpoints, and the
count of exceptions falls from 6 to 5 with it.

The slew miss is at the far end of ``clknet_leaf_45_clk_regs``, whose
driver the clock sink ECO had already given the SLVT flavor::

   [WARNING FLW-0183] stitch_lockup_417/CLK stays at 61.0 ps at TT

The net carries 36 fF, 25 fF of it the clock pin of ``u_ram2``, which the
tree stage hangs on the nearest leaf after the tree is built. In OpenSTA on
the final database and its SPEF, a BUFx10 driver gave 56.0 ps, BUFx12 53.8
ps and BUFx16f 49.9 ps; taking the leaf's dummy load (``clkload33``, INVx5)
down to INVx1 gave only 59.6 ps. The lane's clock stage now runs
``flow/lib/eco_clock_drivers.tcl`` after the SLVT swap, which steps such a
driver up to the first size that brings every clock pin of its net under
57 ps, legalizes it with every other cell locked and routes its nets again::

   [INFO FLW-0192] clkbuf_leaf_45_clk_regs from BUFx8_ASAP7_75t_SL to BUFx10_ASAP7_75t_SL, worst clock pin 61.0 to 56.0 ps at TT
   [INFO FLW-0192] clkbuf_leaf_54_clk_regs from BUFx8_ASAP7_75t_SL to BUFx10_ASAP7_75t_SL, worst clock pin 59.1 to 54.2 ps at TT
   [INFO FLW-0194] 2 clock drivers resized; 0 clock pins left over 57.0 ps at TT
   [INFO FLW-0198] the nets of merge_count\[8\]$_DFF_P_ routed again for merge_count\[8\]$_DFF_P_/SE (attempt 1)

The first route session stopped on a pin without access point
(``DRT-1231`` on ``merge_count[8]/SE``, far from both drivers, whose nets
were not touched); with the nets of every cell within 0.3 um of a driver
routed again as well, as in the hold ECO, it stopped on the same pin. The
second session, with that cell's nets also routed again, ended clean. The
stage took about 30 minutes.

``make lane-gds lane-views handoff-lane`` in a clone of 79c688c whose build
folder held copies of that lane's stages redid the lane from its clock stage
alone, and ``signoff run signoff/sfc_lane.toml`` there passed 27 checks and
failed only ``rebuilt`` and ``record`` as above:

====================  =====================  ======================
figure                repaired lane          with the driver ECO
====================  =====================  ======================
setup, SS             +10.85 ps              +11.20 ps
hold, FF              +17.40 ps              +15.43 ps
worst clock slew, TT  60.99 ps               under 60 ps
clock skew            not read               41.4 ps
power                 14.963 mW              14.965 mW
IR drop               not read               0.14%
cell area             3,775.1 um2 (54.33%)   3,775.1 um2 (54.33%)
====================  =====================  ======================

The lane's Liberty views changed by the resize (the two leaves' parents
carry a larger input), by about 0.15 ps on its arcs and 0.06 um2 of area,
so a top built on the lane before the ECO is not the top of the flow as
committed.

The lane's worst shift setup path is now ``scan_en``: 339 ps of slack at SS
at 200 MHz, through two hold buffers and a string of 27 BUFx16f and BUFx4f
buffers that the flow's slew repair made of its net while it was untimed
(1.39 ns from the port to ``u_merge.next_b[24]/SE``).

First layout of the repaired top
--------------------------------

The top of the same ``make signoff`` was built on the lane from before the
clock driver ECO, with 12 threads. Its stages, with the flow's own figures
(SS setup, FF hold, in ps):

================  ======================================================================
stage             figures
================  ======================================================================
``5_1_grt``       repair from -127.5 at ``u_bist_ctrl.part[0]`` to setup +5.24, hold +20.01, no overflow;
                  one slew miss left at ``_56691_`` (464.9 ps against 320), the buffer of the constant
                  output ``m_axis_tuser[3]``, placed beside its tie cell in the south channel
``5_2_route``     51 minutes; 1 marker left after 64 iterations
``5_3_eco``       65 flavor swaps, setup -62.06 to -1.21 (``u_merge4.head_data[0][31]`` to
                  ``g_lane_link[2].u_out_slice.out_ready``), hold +12.22
``5_4_wires``     the marker's cell (``clkbuf_0_jtag_tck``) stepped away from the keep-out, 28 nets
                  routed again
``5_4_hold``      func: 552 hold buffers and 6 clock delay buffers, setup -5.58 to +7.62, hold +12.21
                  to +20.00 on the old extraction; shift: 2 hold buffers, hold +1.72 to +17.15, shift
                  setup -964.68 before and -974.00 after (``scan_en``, below)
``5_5_clocks``    no clock pin over 57 ps at TT
``5_6_last``      2 flavor swaps, setup +9.91 to +12.31, hold +17.55; the stitch check failed 1 of
                  7,392 stitches (capture 25.6 ps after launch, ``u_recompress.middle_coord[3]`` to
                  ``entry_data[53]``), and 4 stitches got lockup latches
``6_final``       setup +12.33, hold +17.49 by the flow's final report; the top's build step
                  (``make all`` after the lane) took 4 h 11 min, beside the lane's sign-off, the
                  lane's ECO trials and two CI runs
================  ======================================================================

The chain step of ``make signoff`` first failed, since the chain
description took ``scan_en``'s shift level from the shift file's case
analysis::

   ERROR constraints/sfc_top_shift.sdc does not hold scan_en

It now takes the level that the mission file does not hold, and requires
an input delay on ``scan_en`` in the shift file (on a copy of the file
without it: ``gives scan_en no input delay``). Run again by hand on this
build, it traced 16 chains of 26,932 scan flops, 1,682 to 1,684 long
(0.12%), matching both levels' stitching lists, and the scan shift
(``PASS scan_shift: 16 chains, 1846 shift edges``), BIST (fail flags 00000,
and 00200 with macro 9 stuck) and four-state benches passed on the final
netlists. The bad inputs of those benches had run before the description
existed and failed for that reason; run again after it, 8 of 10 failed on
their own messages (among them ``ERROR BIST_STATUS is 1010 in the RTL and
1001 in the manual`` and ``ERROR chain lengths differ by 35.55%``), one
(``scan_shift_reversed_order``) did not compile, because it read the chain
list in ``doc/test`` after that list was set back to release 1.1's, whose
flop names the repaired lane no longer has, and one had not ended. The description it wrote is not committed, since the layout is
not final.

``scan_en`` at the top misses the shift period. Timed with the shift
constraints at SS on the hold stage's database and its extraction
(OpenROAD, ``report_checks``), the worst shift setup paths are::

   u_lane0/scan_en (sfc_lane)           3795.54 4763.29 -967.75 (VIOLATED)
   u_lane2/scan_en (sfc_lane)           3818.85 4765.33 -946.48 (VIOLATED)
   scan_out[14] (output)                2836.83 3127.88 -291.05 (VIOLATED)

The top's ``scan_en`` net is a string of 30 buffers (BUFx16f and BUFx4f)
from the port to ``u_lane0``, 1.78 ns at SS, which the slew repair made of it
while it was untimed, and the lane's view asks for 1,192 ps of setup at its
pin for its own string. The flow repairs shift paths for hold alone, so no
stage shortened either string. ``scan_out`` is the AND of ``scan_en`` and
the chain's last flop, a path from port to port, and with 2.5 ns of input
delay on ``scan_en`` and 2.5 ns of output delay on ``scan_out`` it has none of
the 5 ns period left. Neither miss was mended in this build. The first
needs ``scan_en`` built as a tree for its timing at both levels. The second
has no mend, because the mission constraints need the gate on ``scan_en``
to hold ``scan_out`` (*Sailing-SFC design review*, R25). Both stand as
misses with these figures.

The top's sign-off on this build (``signoff run signoff/sfc_top.toml -j 6``,
step ``signoff_top`` of ``make signoff``) reported, among the checks that had
ended when the record was written::

   FAIL  rebuilt      1 of 4 items passed, 0 s
   FAIL  electrical   10 of 13 items passed, 442 s
           fail slew/func/SS: 3 pins over; worst _32580_/B1 0.3248 ns (at most 0.32), _41148_/B1 0.3215 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
   FAIL  slack        31 of 36 items passed, 448 s
           fail setup/shift/SS: -0.97118 ns (at least 0), scan_en to u_lane0/scan_en; 2 of 29307 endpoints miss, by 1.921 ns in all
           fail output_setup/shift/SS: -0.29631 ns (at least 0), scan_en to scan_out[14]; 16 of 16 endpoints miss, by 4.721 ns in all

with placement, size, design, structure, crossings, grid, power,
parasitics, corners, bench, coverage, LVS, exceptions, clocks, constrained,
SDC and IR drop passed. The two slew pins are the loads of ``_41144_``, an
INVx1 at the keep-out's east edge whose net reaches ``_32580_`` 50 um west,
past the keep-out. ``scan_en`` meets logic at its port because the flow
buffers the ports while ``scan_en`` is held by case analysis, which
``buffer_ports`` skips.

Not run on this build: the top's DRC, equivalence, RTL comparison,
gate-level bench, mutant and routing checks had not ended, nor flat timing,
clock trees, Vt share, the final floorplan checks, the layout digests, peak
power and the bad timing inputs of ``make signoff``, when the record was
written.

Scan enable tree and data driver ECO
------------------------------------

``scan_en``
   Stage ``3_scan`` of both levels now takes out the buffers that the slew
   repair strung on ``scan_en`` and builds a tree of its own
   (``flow/lib/scan_enable.tcl``): a port buffer beside the port, the
   tree's root beside it, and levels cut by position below, each buffer at
   its group's middle, with leaves of at most 24 loads within 24 um
   (BUFx6f) and nodes of at most 6 (BUFx12f). At the top the 16 ``scan_out``
   gates hang on the port buffer's net, ahead of the tree, and the gates,
   their port buffers and the port buffer are SLVT cells sized for the
   port-to-port path. The port buffer also gives ``scan_en`` the buffer that
   sign-off's ``port_buffers`` asks for.

   Trial at placement, stage ``3_scan`` run alone on the first repaired
   build's ``3_place`` databases, timed with the shift constraints at SS on
   placement parasitics with ideal clocks (OpenROAD ``report_checks``):

   =====  ======================================  ===========================================
   level  before (string)                         tree
   =====  ======================================  ===========================================
   lane   185 buffers, 1,131 ps to the farthest   4,591 loads, buffers 192, 32, 6, 1 by level;
          load, slack +644.4 ps                   303.5 ps, slack +1,466.3 ps
   top    352 buffers                             8,988 loads, 16 on the port buffer, buffers
                                                  390, 65, 11, 2, 1; 448.5 ps to the farthest
                                                  flop, slack +1,821.1 ps; ``u_lane0/scan_en``
                                                  +515.1 ps on the lane view of the first
                                                  repaired lane (1,192 ps of setup at its pin)
   =====  ======================================  ===========================================

   ``scan_en`` to ``scan_out[15]`` on the same top database: -283.0 ps with
   RVT cells (port buffer BUFx12f, gate AND2x2, port buffer BUFx4), -273.5 to
   -279.1 ps with larger RVT sizes, -251.2 ps in LVT and -227.5 ps in SLVT
   with BUFx12f, AND2x4 and BUFx12f, the sizes the flow now places. The path
   starts 2.5 ns into the 5 ns period and must end 2.5 ns before its end, and
   the setup uncertainty takes 150 ps more, so its slack is -150 ps before
   any cell: it stays a miss at any size.

Data pins over the slew limit
   The wire ECO reads slews at TT, and sign-off reads the data slew limit at
   every corner, of which SS binds. The clock stage of both levels now runs
   the driver ECO twice (``flow/lib/eco_drivers.tcl``): for clock pins at TT
   as before, and on a new extraction for data pins over 300 ps at SS, whose
   drivers step up the sizes of their own cell and flavor until every load
   of the net is under it. Registers, latches and clock gates keep their
   size. Run on the first repaired top's ``5_6_last`` database with its final
   extraction, it resized 7 drivers (``_41144_``, whose loads sign-off found
   at 0.3248 ns, from INVx1 to INVx2: 324.8 to 174.6 ps) and left 3 pins
   between 300 and 320 ps behind a register that it does not resize (worst
   306.9 ps).

Second layout of the repaired lane
----------------------------------

The first lane built with the new stages (``make build/sfc_lane/6_final.gds
lane-views`` at commit a3bcd5f, from the lane's scan stage on) showed two
faults of the new code, both mended in cc3ccee before the lane was built
again from its scan stage:

- the tree's nets were named as their buffers, and the SPEF reader takes
  ``NAME:N`` as a pin of instance ``NAME`` before a node of net ``NAME``, so
  every session that read an extraction lost those nets' wires
  (``STA-1652 ... pin scan_en_tree_1_12:72 not found``, past the message
  limit); the nets are now ``NAME_net``;
- the data driver ECO resized nothing and stopped the stage with an error,
  since its early end used ``return`` at the script's top level.

The second lane, built at cc3ccee with 8 threads (scan stage 22:59, route
23:25, hold 23:58, final 00:17), took the tree of 192, 32, 6 and 1 buffers
below its port buffer. Its clock stage gave two leaf drivers the SLVT
flavor and then stepped one of them up::

   [INFO FLW-0192] clkbuf_leaf_45_clk_regs from BUFx8_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL, worst clock pin 65.9 to 55.0 ps at TT
   [INFO FLW-0194] 1 clock drivers resized; 0 clock pins left over 57.0 ps at TT
   [INFO FLW-0194] 0 data drivers resized; 0 data pins left over 300.0 ps at SS

Its sign-off (step ``signoff_lane`` of ``make signoff``, started at cc3ccee
on that lane, ``signoff run signoff/sfc_lane.toml -j 4``) passed 28 checks
and failed only ``rebuilt`` and ``record``, which compare with release 1.1's
views and figures::

   FAIL  record       12 of 15 items passed, 0 s
           fail exceptions: 5, recorded as 6 (within 0.02)
           fail timed_endpoints: 24737, recorded as 20204 (within 404)
           fail wire_length_um: 1.3711e+05, recorded as 1.3073e+05 (within 2.61e+03)
   SIGNOFF FAIL sfc_lane (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults

With the second lane's views and ``--record`` figures committed (6c31be9),
the same sign-off, step ``signoff_lane`` of ``make signoff`` at commit
74591ce on the same lane, passed (1,258 s)::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS sfc_lane: 30 passed; not applicable: frozen, antenna, levels, faults

=========================  ===========================================
figure (sign-off)          second repaired lane
=========================  ===========================================
setup, func SS             +13.32 ps
hold, func FF              +16.38 ps
setup, shift SS            +1,297.5 ps (+339 ps on the first repaired lane, with the buffer string)
clock skew                 41.5 ps
worst clock slew           55.55 ps
power, TT                  14.969 mW
IR drop                    0.153%
cell area, utilization     3,754.4 um2, 54.16%
wire length                137,106 um
placed cells               26,240
=========================  ===========================================

Second repaired top
-------------------

``make signoff`` at commit cc3ccee went on to the top once the second lane
was built (00:20). On the second lane's views, its scan stage took out 348
buffers of ``scan_en`` and built 385, 65, 11, 2 and 1 below the port buffer
(8,988 loads, the 16 ``scan_out`` gates on the port buffer). By the flow's
own reports, the tree stage ended at -55.11 ps of mission setup at SS
(``m_axis_tready`` to ``u_outbuf.skid_data[10]``, through two hold buffers
on the input that the route stage's protected inputs take out again) and
+13.04 ps of hold, and its shift session at -228.15 ps of shift setup, the
port-to-port path. Timed by hand on the tree stage's database (``4_cts``)
with the shift constraints at SS, propagated clocks and placement
parasitics (OpenROAD ``report_checks``, 2 threads)::

   u_lane0/scan_en (sfc_lane)           4765.75 3454.15 1311.60 (MET)
   u_tap.u_sync.meta[2]$_DFF_P_/SE      4941.82 3461.22 1480.60 (MET)
   scan_out[11] (output)                2861.55 3089.70 -228.15 (VIOLATED)

so ``scan_en`` into the lanes, which missed by 967.7 ps on the first
repaired top, now has 1.31 ns to spare, and the shortest ``scan_en`` path
(to ``scan_out[0]``) keeps 47.12 ps of hold.

The global route stage (``5_1_grt``, 02:02 to 04:57 with the lane's
sign-off beside it) started its setup repair from -124.56 ps at
``u_merge4.head_data[2][18]`` (847 endpoints; the first repaired top's
started from -127.5 ps) and ended at +5.10 ps of mission setup by its own
report, with shift setup at -232.47 ps, the port-to-port path. The detailed
route (``5_2_route``) took 56 minutes at 12 threads and ended with 0
violations. The route ECO (``5_3_eco``) made 65 flavor swaps, from -19.01 to
+0.02 ps of setup at SS with hold at +12.12 ps.

The wire ECO of stage ``5_4`` routed its nets in its own session at commit
cc3ccee, and stopped there in the router's first pass with ``[ERROR
DRT-1231] Pin u_merge4.store\[974\]$_DFF_P_/SE does not have access point``;
no cell within 1.5 um of that flop had moved in the stage (its neighbours'
positions read from ``5_3_eco`` and from the ECO's unrouted database are the
same). Commit e935b28 gives the wire ECO's route a session of its own
(``flow/lib/eco_route.tcl``), as the hold and driver ECOs have, with their
retry: on such a stop the nets of the pin's cell are routed again and the
session runs again. In the next run the first session stopped on the same
pin, the second on ``u_decoder.hold_word[98]/SE``, and the third routed::

   [INFO FLW-0211] the nets of u_merge4.store\[974\]$_DFF_P_ routed again for u_merge4.store\[974\]$_DFF_P_/SE (attempt 1)
   [INFO FLW-0211] the nets of u_decoder.hold_word\[98\]$_DFF_P_ routed again for u_decoder.hold_word\[98\]$_DFF_P_/SE (attempt 2)
   [INFO FLW-0096] 50 nets routed again, 0 split buffers, 1 cells moved

The ECO's own session then stopped on its last line, ``invalid command name
"kets"``, since its script file had been changed on disk while it ran and
put back before it ended. The route session had written the stage's routed
database and the ECO its list of moved registers before that line, so the
stage's other commands (the extraction and the two hold ECOs) were run by
hand with make's own command lines (``make -n``), and ``make signoff`` went
on from the stage after it.

The stage's hold ECO in mission mode then found 576 endpoints under its
hold margin, added 597 hold buffers and routed 7,000 nets of their
neighbours again in its route session, which ran 64 iterations (90 minutes)
and ended with one marker, so the stage failed::

   violation type: Metal Spacing
           srcs: obstruction: ... net:net3863
           bbox = (163.4750, 102.4320) - (163.5460, 102.4560) on Layer M4
   [ERROR FLW-0131] 1 routing markers after the ECO's route, see build/sfc_top/5_4_hold_func_drc.rpt

``net3863`` runs from ``place3863`` (BUFx2, x 163.134 to 163.404 um), which
abuts the keep-out's obstruction on M1 to M7 (from x 163.546 um), to a load
47 um east of it, beyond the keep-out; it was routed again as a neighbour of
a new hold buffer. Commit 3974b19 gives the hold ECO's route the retry that
it has for a pin without access point for such a marker too: the cells of
the marked nets within 1 um of the marker step two sites away from it,
their nets and their neighbours' are routed again, and the session runs
again. That retry has not yet run on the top; since the hold ECO is a stage
input of the lane too, the lane's stages from ``5_4_hold`` on are redone by
their stamps, and were being redone when this was written.

Second build from an empty folder
---------------------------------

Beside the first, a fresh clone of 74591ce with an empty build folder ran
``make all`` at the lowest priority (``nice -n 19``), with the default thread
counts, and was pulled to e935b28 before its top reached stage ``5_4``.
``scripts/compare_builds.sh`` on the two folders:

- synthesis, every file of the lane (``6_final`` with its DEF, netlist and
  SPEF among them) and the lane views are equal byte for byte;
- the top's databases are equal through ``3_scan``, and differ from
  ``4_1_cts`` on. The two tree stages' logs are equal up to the mirroring
  after the last detailed placement, ``[INFO DPL-0020] Mirrored 14475
  instances`` against 14474, and after it differ by 0.02 ps in latency and
  0.46 ps of TNS; both stages end at -55.11 ps of setup and +13.04 ps of
  hold, and their shift sessions at -228.15 ps.

So the top's layout does not repeat from one build to the next on this
machine once the tree stage's mirroring differs; why one instance more is
mirrored in one build was not found. The second build was stopped in its
detailed route stage.

Third run of the second repaired top
------------------------------------

``make signoff`` at commit cd7c91d (its flow is that of 3974b19) in the
first build's folder redid no lane stage (step ``build_lane``, 9 s) and
passed the lane's sign-off again (``signoff_lane``, 1,468 s). The top went
on from stage ``5_4``:

- The wire ECO's route stopped on the same two pins as before and routed
  on its third session, with the same ``FLW-0211`` and ``FLW-0096`` lines
  (50 nets routed again).
- The hold ECO in mission mode again found 576 endpoints and added 597 hold
  buffers, routed 7,000 neighbour nets again (71 minutes of route session)
  and left the same marker, M4 spacing between ``net3863`` and the keep-out's
  obstruction at (163.475, 102.432) um.
- The retry of 3974b19 looked for cells of ``net3863`` within 1 um of the
  marker and found none: ``place3863`` (y 104.22 to 104.49 um) lies 1.84 um
  above it, and the net's load 47 um east. The stage failed with ``[ERROR
  FLW-0137] the ECO's route left markers with no cell of their nets beside
  them``, and ``make signoff`` ran no checks (step ``build``, 6,835 s).

Commit 4193b0a steps the marked nets' nearest cell where none lies within
1 um (``FLW-0214``). Its branch, run alone on this stage's report and its
unrouted database, printed ``no cell of the marked nets within 1 um of the
marker at (163.475, 102.432); the nearest, place3863, is 1.835 um away``
and stepped ``place3863`` one way, west. It has not yet run in a whole
stage.

The tree stage's mirroring
--------------------------

Two reruns of the top's tree stage (``flow/lib/cts.tcl`` at 4 threads, at
the lowest priority) from the first build's ``3_scan`` database, each
writing its database just before ``optimize_mirroring`` and just after it:

- the databases before the mirroring are equal byte for byte;
- after it, one run turned 14,475 instances and the other 14,474, and the
  two databases equal, byte for byte, the first and the second build's
  ``4_1_cts.odb``; they differ in the orientation of three clock buffers
  (``delaybuf_2_clk``, ``delaybuf_3_clk``, ``freeleaf_55883``);
- ``optimize_mirroring`` on the written database in a fresh session gave
  one result in four runs at 1 thread and two through the stage's new
  lines at 4 threads (14,475 instances, the two delay buffers as in the
  second build and ``freeleaf_55883`` as in the first). On the already mirrored database, eight
  fresh runs at 1 and 4 threads gave one result too.

So the mirroring depends on the state of the session that built the tree,
and not on its database; the cause inside the tool was not traced. Commit
2d5bff9 writes the placed database, mirrors it in a session of its own
(``flow/lib/mirror.tcl``) and applies the orientations that it changed. On
the lane, the stage's database with it equals the one built before byte for
byte, so the lane's later stages stand (the lane's hold ECO, an input of
which 4193b0a changed, was redone by its stamp and gave a byte-equal
``5_4_hold.odb``). The top's tree stage, run again in the first build's
folder at 12 threads, mirrored 14,475 instances in the new session
(``FLW-0213``), and its ``4_1_cts.odb`` equals byte for byte those of the two
trials of the new lines on the written database. It ends at -55.11 ps of
setup and +13.04 ps of hold, and its shift session at -228.15 ps, as both
builds did. The top's later stages are being built again from it. Its
global route stage (18:57 to 20:03 by the folder's dates, 12 threads)
started its setup repair from -124.56 ps at ``u_merge4.head_data[2][18]``
(847 endpoints) and ended at +5.10 ps of mission setup by its own log, as in
the first build; its detailed route had started and not ended when this was
written. No second build from an empty folder has been made with the new
lines. The placement stage's mirroring
(``flow/lib/place.tcl``) is unchanged; its databases were equal in both
builds.

Fourth run of the second repaired top
-------------------------------------

``make signoff`` at commit ce0b82a, in the first build's folder, redid no
lane stage (``build_lane``, 2 s), passed the lane's sign-off again
(``signoff_lane``, 1,019 s, ``SIGNOFF PASS sfc_lane: 30 passed``) and built
the top from its detailed route on the tree stage of 2d5bff9 (step
``build``, 12,473 s, 12 threads). By the stages' logs:

================  ======================================================================
stage             figures
================  ======================================================================
``5_2_route``     41 minutes; 1 marker left, M4 spacing of ``net4453`` against the keep-out's
                  obstruction at (163.475, 106.992) um
``5_3_eco``       51 flavor swaps, setup -19.25 to -2.42 ps (``u_merge4.head_data[0][28]``
                  to ``g_lane_link[0].u_out_slice.out_ready``, every cell between them already
                  SLVT), hold +12.31 ps
``5_4_wires``     the marker's net routed again, two clock gates moved to their sinks'
                  middle; its route stopped on three pins without access point and passed on
                  its fourth session (91 nets)
``5_4_hold``      func: 594 hold buffers and 2 clock delay buffers, among them one ahead of
                  ``g_lane_link[0].u_out_slice.out_ready`` (setup -2.36 to +12.03 ps); setup
                  -2.36 to +9.88, hold +12.31 to +20.00 on the old extraction; its route
                  passed on its third session after two cells stepped away from SI pins, with
                  no marker, so the branch of 4193b0a was not needed. Shift: 2 hold buffers,
                  hold +11.63 to +15.80 ps
``5_5_clocks``    2 clock drivers to SLVT and ``clkbuf_2_2__f_jtag_tck`` to BUFx24; three
                  clock gate pins of ``u_tap`` stay at 60.3 to 62.4 ps at TT behind it (it
                  stands at the keep-out's west edge, 30 um north of them); 5 data drivers
                  one size up
``5_6_last``      3 flavor swaps, setup +9.85 to +11.64 ps; 9 lockup latches
``6_final``       setup +11.59, hold +17.34 ps by the flow's final report
================  ======================================================================

Of the checks after it, the three gate-level benches, the chain
description, the bad gate-level inputs, the clock tree report, the SLVT
share, the peak power and the bad timing inputs passed. These failed:

- The top's sign-off, ``SIGNOFF FAIL sfc_top: 26 passed; failed: equiv,
  rtl, crossings, slack, rebuilt, record``:

  - ``equiv`` and ``rtl``: the next states of three registers,
    ``u_bist_ctrl.req_sync``, ``u_recompress.crd0_beat[57]`` and
    ``u_tap.rst_n_sync``, differ from the RTL's. Stage ``5_6_last`` had put
    three of its latches in front of a cell that fed both the stitch and
    functional loads: ``stitch_latch_1`` drove ``hold9403``, a hold buffer
    that the hold ECO had put on the QN net of
    ``u_bist_ctrl.u_sync_req.meta`` and that feeds both the stitch and
    ``_33854_``, on the way to ``req_sync``; ``stitch_latch_9`` did the
    same behind ``u_tap.u_sync.meta[0]``, and ``stitch_latch_8`` behind
    ``u_recompress.crd0_slot[57]``. The latch ECO looked for the stitch's
    first pin on the QN net, without asking whether the cells after it
    served the stitch alone.
  - ``crossings``: two of those latches hang on a synchronizer's first
    stage (``u_bist_ctrl.u_sync_req.meta`` and ``u_tap.u_sync.meta[0]``),
    which must feed its second stage alone. The tree stage leaves such a
    stitch to its hold buffers; the latch ECO had no such rule.
  - ``slack``: ``scan_en`` to ``scan_out`` misses shift setup at every
    corner (-230.85 ps at SS, -211.27 ps at TT, -201.31 ps at FF), and
    ``signoff/pending`` listed the SS corner alone. Shift setup into the
    lanes now passes (the pending row for it is reported as holding no
    miss), with mission setup +11.59 ps at SS and hold +15.78 ps.
  - ``rebuilt`` and ``record`` compare with release 1.1's views and
    figures, as expected; the clock check passed.
- ``flat_timing``: the same port-to-port path at both shift corners and in
  both sessions (-230.89 ps flat at SS); every other endpoint met setup and
  hold.
- ``floorplan_top``: ``stitch clock to QN``, least clock to QN at FF 30.6
  ps against the 31.0 ps that the top's 8 ps allowance assumes, at
  ``lane_bist_sel[0]``, whose own stitch (8.47 ps) meets hold without its
  buffer by +5.78 ps.
- ``digests``: the committed digests are release 1.1's, as expected.

What changed after it:

- ``flow/lib/eco_stitch_latches.tcl`` puts the latch in front of the first
  cell of the stitch that serves the stitch alone (at the cell that drives
  it), and gives a synchronizer's first stage no latch, as the tree stage
  does (``FLW-0226``).
- ``scripts/check_stitches.tcl`` lists a stitch from a synchronizer's first
  stage over the allowance apart (``stitch synchronizers``) and passes it
  only if it meets hold with its buffers; the bad case
  ``tests/cases/stitches/synchronizer_late.tcl`` makes it fail on the lane
  (``make check-stitches-bad``).
- ``signoff/pending`` no longer lists shift setup into the lanes. Rows for
  the port-to-port miss at TT and FF were tried and failed the lock check
  at both levels (``2 pending rows are not on the locked list``): the
  locked list holds that miss at SS alone, so the top's sign-off fails on
  it at TT and FF, and the lane's sign-off passes.
- ``scripts/flat_timing.tcl`` reports the ``scan_en`` to ``scan_out``
  endpoints as open while ``signoff/pending`` lists that miss at the
  session's corner, and fails on any other setup miss; the bad case
  ``flat_scan_out_not_listed`` of ``make sta-bad`` runs the shift SS
  session with a list that holds nothing and must fail.

``make all`` then redid the top from stage ``5_6_last`` alone: the latch
ECO left the two synchronizer stitches to their hold buffers (``FLW-0226``,
22.8 and 30.0 ps, with 3 buffers each) and put 7 latches; the flow's final
report gave setup +11.66 and hold +17.39 ps.

``make signoff`` on that folder, with the tree of eda19c6 but for the
pending rows of TT and FF, which it still read at its start, redid no stage
and ran every check:

- passed: the lane's floorplan checks, the chain description (16 chains of
  1,682 to 1,684 flops, 26,932 scan flops), the scan shift, BIST (fail
  flags 00000, and 00200 with a stuck bit in macro 9) and four-state
  benches, the bad gate-level inputs, the clock tree report, the SLVT share
  (0.4% lane, 2.0% top), the peak power (the workload, 82.67 against 75.07
  mW at TT) and the digests (against the new digests, copied in by then);
- failed: the lane's sign-off and the top's, on the lock check that
  refused the two pending rows; ``flat_timing``, at shift FF on the
  port-to-port miss (at shift SS it was reported open, and the other
  endpoints met setup); ``floorplan_top``, on ``stitch clock to QN`` alone
  (30.6 ps, as before), while ``stitch clocks`` and ``stitch
  synchronizers`` passed (the two synchronizer stitches meet hold by +27.6
  and +23.1 ps with their buffers); ``sta_bad``, whose new case
  ``flat_scan_out_not_listed`` failed for the wrong reason (the flat
  session had no port reference in the case's folder). That case now runs
  the session with the lanes as views, and run alone it failed as it
  should, at -230.85 ps.

``signoff run signoff/sfc_top.toml --record`` on the same build, after
``make views`` and ``make digests-commit``, wrote the top's rows of
``runs/signoff.csv``: ``SIGNOFF FAIL sfc_top (not signed off): 29 passed;
failed: slack, levels``. ``equiv``, ``rtl`` and ``crossings`` pass with the
new latches, ``rebuilt`` passes on the new views, and:

- ``slack`` fails only on ``scan_en`` to ``scan_out`` at TT (-211.27 ps)
  and FF (-201.31 ps); at SS it is open under the pending row (-230.85 ps).
  Mission setup is +11.66 ps at SS, hold +14.02 ps (shift, SS) and +18.49
  ps (func, FF);
- ``levels`` read the lane's report of the ``make signoff`` above, which the
  lock check had failed; the lane's sign-off was run again with the pending
  list as committed;
- figures: 81.26 mW, IR drop 1.69% (VDD) and 1.49% (VSS), clock skew 89.0
  ps, worst clock pin slew 56.38 ps at TT, 0 DRC markers beyond the stock
  rules, LVS clean, lines 99.8% and branches 99.6%, mutants 27 of 30 and 19
  of 20 (survivors 6, 13, 31 and 107).

Clean run of the pending list's commit
--------------------------------------

``signoff/pending`` now lists ``scan_en`` to ``scan_out`` in shift at SS,
TT and FF (commit 3034274), the three rows that the locked list holds.
``signoff run signoff/sfc_top.toml --only lock`` and the same for
``sfc_lane`` pass with it. ``make ci`` passed all 17 steps on a clean
clone of 3034274 (``bash .ci/run`` with an empty home folder, 4,112 s).

``make signoff`` of 3034274 then ran in a fresh clone with an empty build
folder (8 threads for the lane, 12 for the top). It was stopped in the
top's global route stage (``5_1_grt``), so the top's sign-off, ``make sta-flat`` and ``make
sta-clocks`` did not run on a new layout, and the README's figures of the
top remain those of *Fourth run of the second repaired top*. What it
showed before it was stopped:

- ``build_lane`` passed (7,893 s). ``scripts/layout_digest.py compare`` of
  the lane's rows of ``views/layout_digests.txt`` against the new lane,
  run by hand: ``PASS layout digests: all 37 rows equal``, so the lane's
  layout repeated from an empty folder.
- ``signoff_lane`` passed (1,671 s): ``SIGNOFF PASS sfc_lane: 30 passed;
  not applicable: frozen, antenna, levels, faults``, setup +13.32 ps, hold
  +16.38 ps, 14.969 mW, as before. ``floorplan_lane`` passed (14 checks).
- The top's synthesis gave 34,349 cells, 8,616 flops and 352 clock gates;
  floorplan, placement and scan stitching took 35 minutes.
- The top's tree stage, by its log (12 threads)::

     [INFO FLW-0154] leaf groups from -13.4 to 21.1 ps of the gated mean (median 0.6), 657 delay buffers
     [INFO FLW-0087] 1 buffers ahead of 1 gates; branch means about 448.5 ps, spread 7.1 ps
     [INFO FLW-0172] 300 registers of u_merge4.* on a branch of their own: 23 leaves; 108 old leaf buffers removed
     [INFO FLW-0174] branch of u_merge4.* behind clknet_0_clk_regs: mean 409.4 ps, predicted 461.1, target 467.3 (latest other leaf 488.3)
     [INFO FLW-0163] global route: 8534 registers, leaf means 374.4 to 494.3 ps, mean 468.8 ps
     [INFO FLW-0164] a delay buffer adds 31.3 ps on the global route; target 478.3 ps
     [INFO FLW-0165] round 1: 576 delay buffers in all; leaf means 452.3 to 490.0 ps, mean 471.4 ps

The top's register spread
~~~~~~~~~~~~~~~~~~~~~~~~~

On the final layout of *Fourth run of the second repaired top*, ``make
sta-clocks`` puts the top's 9,791 register clock pins from 402 to 468 ps
at SS (``doc/integration/clocks.rst``), about 66 ps, against the 48 ps
target and release 1.1's 53.4 ps. At the tree stage above, the balance on
the global route leaves the leaf means 37.7 ps apart (452.3 to 490.0 ps);
release 1.1's fifth build left them 33.2 ps apart and ended at 53.3 ps on
its final layout. The registers under one leaf and the stages after the
tree add the rest; how much each stage after the tree adds was not
measured.

The tree stage's database (``4_1_cts.odb``), routed globally again with the
stage's layer adjustment and timed at SS with a probe script outside the
repository (the rising edge midway between early and late arrival, as
``make sta-clocks`` takes it), puts the top's 9,784 register clock pins
from 435.6 to 515.6 ps (80.0 ps; 449.7 to 509.6 ps between the 1st and
99th percentile). The earliest are the merge's own branch (338 pins, 435.6
to 487.4 ps, mean 461.3 ps), whose tap brought it 57.9 ps early of its target
(FLW-0174 above) and which the balance can move only by whole steps of
about 31 ps; the latest are gated
leaves of the recompression and the output buffer (the gated registers,
8,129 pins, 459.8 to 515.6 ps, mean 477.6 ps; the free ones, 1,317 pins,
460.5 to 511.5 ps). So on that estimate the registers already spread wider
at the end of the tree stage than the balance's leaf means (37.7 ps); how
much of it lies within leaves and how much the stage's steps after the
balance (restitch, repair, detailed placement) add was not separated, nor
whether the same holds on the extracted layout.

The balance took its buffer step, 31.3 ps, from one leaf, and aimed 16 ps
below the latest leaf; a leaf ends up to half a step from the target by
rounding. The tree stage was run once more, in a copy of the build folder
at 3 threads, with the change that the next commit makes: the step as the
median over the nine earliest free leaves, the target half a step below
the latest leaf (at least 8 ps), and the merge's branch aimed 8 ps below
the latest leaf plus its margin in place of 16. Its lines up to the
balance equal the 12-thread run's; then::

     [INFO FLW-0164] a delay buffer adds 30.6 ps on the global route (median of 9 leaves, 29.9 to 31.2 ps); target 479.0 ps
     [INFO FLW-0165] round 1: 675 delay buffers in all; leaf means 457.5 to 490.0 ps, mean 472.7 ps

A BUFx2 ahead of a leaf adds about 30 ps on the global route at SS on all
nine leaves, so the one-leaf step was not off; the leaf means came 5.2 ps
closer for 99 more delay buffers. Probed as above, its tree stage's
database puts the top's 9,623 register clock pins from 455.4 to 505.4 ps
(50.1 ps, against 80.0 ps; 461.6 to 492.1 ps between the 1st and 99th
percentile), with the merge's branch at 463.1 to 503.4 ps (mean 482.1 ps),
the gated registers at 455.4 to 505.4 ps and the free ones at 459.4 to
503.4 ps. Which 161 register clock pins it has fewer than the run above
was not traced. The thread count
differs from the build's 12, so the figures are not those that ``make``
gives.

The change is committed for that gain at the tree stage. No layout has
been built with it: the top's final layout, views, digests and tables stay
those of *Fourth run of the second repaired top*, whose tree stage ran
at 2d5bff9, and its spread of about 66 ps stays the listed miss until a
layout with the new tree is built and ``make sta-clocks`` reads it. Its
cost in power, setup and hold after the tree stage is not known.
