Top clock tree, routing and sign-off
====================================

The top was rebuilt from its synthesis (after the head-latency assertion
change, which moved ABC's mapping) to GDS with ``make top-gds``
(OpenROAD 26Q2, 8 threads) on the abstract and Liberty of the routed lane.
Floorplan, placement and stitching took 6 minutes, the tree 10, global
routing with two rounds of repair 18, and detailed routing 1 hour 40 minutes.

Scan
----

The 8,245 top flops are cut into four groups of equal count (west and east
halves, each split into south and north) and each group into four strips
that end at its lane's scan pins. 16 top segments of 516 to 518 cells,
lockup latches included, meet lane segments of 1,145 flops, so every chain
holds 1,660 or 1,661 scan flops (0.06%). ``make gates-description`` traced
the same order in the final netlists, and ``make gates-scan`` shifted four
patterns and a load through all 16 chains of the final netlists of both
levels in Icarus (compile 12 s, run 384 s)::

   PASS 16 chains, 26565 scan flops, lengths 1660 to 1661 (0.06%)
   PASS scan_shift good (compile 12 s, run 384 s)

Clock tree
----------

The top's registers see 194 to 458 ps of insertion at SS (263 ps of skew,
flops behind the BIST clock gate earliest), and the lanes' clock pins about
173 ps, to which the lanes add 150 to 234 ps of their own (their timing
views' clock tree paths). The tree and its repair took 1,300 hold buffers,
the shift hold repair 274 more.

Timing
------

=======================  =============  =============
figure                   setup (ps)     hold (ps)
=======================  =============  =============
after the tree           -0.3           +10.3
global route, repaired   +5.1           +12.1
routed, extracted        +15.3          +9.4
=======================  =============  =============

The ECO stage found no path below its 8 ps margin. Global routing uses 20.9%
of the M2 to M7 resources with no overflow (405,565 um). The detailed router
ended with 6 M5 spacing markers between signal wires and VDD on the north
edge of the south lanes (y 81.718 um), after 64 iterations.

Sign-off
--------

``signoff run signoff/sfc_top.toml -j 10 --record`` ran on the final layout
in 23 minutes, most of it in the DRC deck (143 of the die's 713 windows)::

   SIGNOFF FAIL sfc_top (not signed off): 21 passed; failed: equiv, rtl, structure, crossings, macros, routing, slack, electrical, constrained; not applicable: frozen, antenna, rebuilt, record

Its figures: setup slack +12.3 ps and hold slack -16.3 ps over both modes and
all corners, power 91.1 mW on the workload, die 68,729 um2, IR drop 1.36%
(VSS) and 1.33% (VDD) against the top's share of 1.9%. Its failures, in
``signoff/pending`` unless said otherwise:

- structure: the 18 lockup latches and the constant ``m_axis_tuser[3]`` were
  not listed, and crossings: 177 crossings between clk and TCK had no entry.
  With the entries added to the configuration, ``signoff run
  signoff/sfc_top.toml --only structure,crossings`` passes both
  (7 of 7 items each), so they are not in the pending list;
- constrained: clk to TCK paths into two SI pins have no bound in func;
- electrical: the 16 ``scan_out`` ports have no buffer after their gates;
- slack: hold in shift misses by 16.3 ps at SS at one scan input;
- routing: the 6 router markers above;
- macros: the top was placed on the abstract of the lane's first route, and
  the final abstract differs in obstructions on the threshold implant layers;
- equiv and rtl: the lanes' scan inputs, rewired by stitching, count as
  differing macro inputs, and the rtl check finds 286 registers and
  ``jtag_tdo`` differing from the RTL over random cycles, not yet explained.

Passing, among others: placement, grid, parasitics, corners, bench (16 of 16),
coverage, mutants, gatesim, power, clocks, sdc, lvs, ir, drc, levels (on the
lane's passing run) and faults.

Gate-level BIST
---------------

``make gates-bist`` ran March C- on all 20 macros through the TAP in the
final netlists of both levels (Icarus, zero-delay cell models with 10 ps on
flop outputs)::

   PASS bist: fail flags 00000 as expected
   PASS bist good (compile 10 s, run 223 s)
   PASS bist: fail flags 00200 as expected
   PASS bist stuck_macro9 (compile 14 s, run 285 s)

Four-state simulation
---------------------

``make gates-four-state`` (Icarus, final netlists of both levels) fails, and
stays in as a listed miss::

   FAIL tile: s_axis_tready unknown in 2161 of 2203 cycles, first at 1525.0 ns
   FAIL tile: m_axis_tvalid unknown in 2163 of 2203 cycles, first at 1523.0 ns
   FAIL tile: m_axis_tlast unknown in 2203 of 2203 cycles, first at 1483.0 ns
   FAIL tile: m_axis_tuser unknown in 2203 of 2203 cycles, first at 1483.0 ns
   FAIL four_state: 7 errors in 3542 cycles

Flat timing, clock trees, Vt share and peak power
-------------------------------------------------

On copies of the final netlists and SPEF of both levels (``make sta-flat
sta-clocks sta-vt sta-power``, sta 3.1.0, 2 threads):

=======  ======  ==========  ==========================
mode     corner  setup (ps)  hold (ps)
=======  ======  ==========  ==========================
func     SS      +14.0       +36.5
func     FF      +244.4      -3.4 (7 endpoints)
shift    SS      +460.9      -23.4 (1 endpoint)
shift    FF      +660.5      -14.1 (12 endpoints)
=======  ======  ==========  ==========================

The func FF misses are on run store inputs inside lanes 3 and 1, which meet
hold by 5.5 ps timed alone, so flat timing is 8.9 ps worse there. In shift,
``scan_in[5]`` misses into its first flop, and at FF TCK to clk paths miss
at D pins of scan flops, which are not sampled while SE is 1; the shift SDC
has no exception for them yet. The clocks reach the top's registers at
386 ps on average at SS (334 to 421 ps) and the lanes' registers at 367 to
387 ps; TCK arrives about 270 ps before clk. SLVT is 0.4% of the lane's
cells, 0.8% of the top's and 0.6% in all.

Power at TT and 1.0 GHz from gate-level activity (Verilator SAIF, 100% of
pins): the workload takes 92.40 mW and BIST on all 20 macros 86.03 mW with
the macros at the specification's estimates, so the workload is the peak
and the IR budget at the workload's power holds. Weighted by how often each
macro is enabled, BIST is the larger (85.92 against 48.03 mW).
