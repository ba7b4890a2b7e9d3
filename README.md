# Sailing-SFC

Sailing-SFC converts one sparse tensor tile at a time from a compressed source
format into a compressed target format. Entries are expanded to explicit
coordinates, sorted into the target's coordinate order by four sort-lane
partitions (`sfc_lane`, a bitonic block sorter followed by two-way merge
passes over four SRAMs each) and compressed again at the top (`sfc_top`). It
is built in ASAP7 at 1.0 GHz with 20 SRAM macros and production test: a
1149.1 TAP, March C- BIST at every macro and 16 scan chains.

![sfc_top after routing](runs/sfc_top_routed.png)

The picture (`make pictures`, the repaired design's build) shows the routed top at 333.72 x 211.41 um: the four lanes
(blue, as hardened blocks), the band of top logic between them, the keep-out
(red) and the four top macros at the east end of the band.

## Release 1.0

Release 1.0 is commit b19b9fd.
Its figures come from one clean rebuild: `make signoff` in a fresh clone with
an empty build folder at commit 4ccb4b8, with the top's last stages redone in
the same clone after the fixes that the first run called for
(`runs/clean_rebuild.rst`). The sign-off runs with `--release` were made in
that clone at commit 9221484 (lane) and 74c68e8 (top), and the last `make
signoff` at commit 73df874. Later commits change only records and documents.
The RTL is frozen: it last changed at commit 987b9ee (`runs/rtl_changes.rst`).

Both levels pass sign-off on the clean rebuild. The last `make signoff`, at
commit 73df874 in that clone, passed all 16 of its steps (an earlier run at
74c68e8 passed 15, and `sta-bad` failed there on a stale bad case that was
then mended). `signoff run
--release` passed at both levels in the same clone:

    SIGNOFF PASS sfc_lane: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS sfc_top: 32 passed; not applicable: frozen, antenna

`signoff/pending` is empty. What remains open is listed under Status.

## Release 1.1

Release 1.1 is commit f584b9b. It recovers power and area: clock gates in
place of the enable multiplexers of the top's wide register groups and some
of the lane's, scan stitches ordered by clock arrival on the clock tree and
long nets buffered before global routing (`runs/recovery.rst`). Both die
areas are those of release 1.0 (12,470 and 70,552 um2). The benches that sign-off runs are
those of release 1.0, and every RTL change is cycle-exact to it (`make
bench-compare`).

Its build is the sixth 1.1 build (`runs/recovery.rst`, *Sixth build*). The
fifth build ran `make` in a fresh clone of 5105d19 with an empty build
folder (8 threads for the lane, 12 for the top). The sixth adds one top
stage after the clock stage, `5_6_last` (9c09ac7), and `make` in the same
folder redid the top from that stage alone, since no other stage's input
changed (each stage keeps a checksum of its inputs' content). The lane and
every earlier top stage are therefore those of the fifth build, not of a
second rebuild from an empty folder. In that folder at f584b9b, `make
signoff` passed all 16 of its steps, and `signoff run --release` passed at
both levels (the lane at dd8e96e, whose lane inputs, records and views are
those of f584b9b):

    SIGNOFF PASS sfc_lane: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS sfc_top: 32 passed; not applicable: frozen, antenna

`signoff/pending` is empty. Later commits change records and documents,
and the comparison notes of `scripts/scan_description.py`, whose output
files stay the same byte for byte on the release build. The figures below
come from that build, and those of 1.0 from
its clean rebuild.

| figure | 1.0 lane | 1.1 lane | 1.0 top | 1.1 top |
|---|---|---|---|---|
| sign-off | PASS, `--release` | PASS, recorded, `--release` | PASS, `--release` | PASS, recorded, `--release` |
| synthesized cells (top: own logic) | 23,949 | 23,640 | 49,693 | 32,945 (sign-off's `synth_cells`; target at most 45,000) |
| clock gates | 9 | 12 | 1 | 352 in the RTL, 842 at the leaves |
| hold buffers (at SI pins) | 2,434 (1,749) | 811 (125) | 2,028 (1,125) | 2,803 (639) |
| stitch lockup latches | 0 | 598 | 0 | 1,268 |
| `power_mw` | 15.01 | 15.02 | 92.36 | 82.29 (-10.9%; target at most 87.74) |
| `die_area_um2` | 12,470 | 12,470 | 70,552 | 70,552 |
| worst setup, SS (sign-off) | +19.3 ps | +18.3 ps | +13.9 ps | +11.20 ps |
| worst hold, FF (sign-off) | +13.5 ps | +19.0 ps | +4.96 ps | +14.00 ps |
| registers' spread, SS (`make sta-clocks`) | 47.0 ps (sign-off) | 43.0 ps | 48 ps | 53.4 ps (target at most 48 ps) |

The hold buffer counts are by `scripts/hold_buffers.tcl` on the final
layouts. One target of the release is missed, and listed under Status: the
top's own registers spread over 53.4 ps at SS, wider than 1.0's 48 ps.

### Release 1.1 is not repeatable from its commit

Release 1.1's build was assembled at three commits, 4d9235f, 6c7a68c and
5105d19, with one stage added at 9c09ac7; it was never built from an empty
folder at one commit. A clean rebuild of a956d09, whose every stage input
equals that of f584b9b, made on a second machine with the default thread
counts, failed `make signoff` on one step: the top's sign-off failed
`rebuilt`, since its top Liberty views differ from those in `views/` (103 to
114 entries a corner). Its lane repeated the release build exactly; its top
parted from it after the detailed route, with setup +10.95 ps and hold
+13.22 ps at sign-off against the release build's +11.20 and +14.00 ps.

Two clean builds of a956d09 on this machine, side by side with the default
thread counts, are compared stage by stage in `runs/repeatable_build.rst`.
They agree byte for byte from synthesis through the top's first ECO stage
(`5_3_eco`) at both levels, except the global route stage's databases, whose
DEF, guides and access points are equal and whose next stage is equal again;
and on this machine the top's first ECO repeats the release build's figures
(79 flavor swaps from -8.56 to +8.45 ps), not those of the second machine.
One of them repeats every later figure that the release build logged, up to
its five stitch lockup latches. A rerun of the top's detailed route on 8 of
the 15 processors, at 12 threads, gave the same routed database, so the
processors it may use are not the cause.
That build's top views equal release 1.1's in `views/` byte for byte but
for the generator line, so the release build's history at three commits is
not why the second machine's rebuild failed `rebuilt`; what on that machine
makes its top route differ is not settled. That build's layout digests are
committed as `views/layout_digests.txt`, and `make signoff` compares every
rebuild with them. Release 1.1.1 was not cut, and the repair below takes
its place.

### How a release is rebuilt

- Release 1.0: a fresh clone checked out at b19b9fd, an empty build folder,
  and `make signoff`. Its build too was finished in one clone at several
  commits (`runs/clean_rebuild.rst`), and no second rebuild of b19b9fd from
  an empty folder was made, so that its layout repeats is not shown.
- The next release, once cut: a fresh clone checked out at its commit, an empty
  build folder, the default thread counts (`LANE_THREADS` 8, `TOP_THREADS`
  12), and `make signoff`, whose step `digests` compares the rebuilt layout
  with `views/layout_digests.txt` and fails on any difference.

## Repair of release 1.1

Four RTL defects are mended, each with a test in the project's benches that
fails on release 1.1's RTL and passes on the repaired one
(`runs/rtl_repair.rst`):

- the last `crd1` beat of some 3-D tiles was written as zeros, when a full
  beat still waited at the tile's close;
- the decoder read tiles of two-entry rows and fibres below its stated rate
  (the 2,048-entry tile of 512 slices loaded in 2,040 cycles for its 835
  beats, and now loads in 835);
- after a one-cycle reset a lane took an entry and lost it, and let an entry
  of the lost tile out;
- the head-latency assertion fired when a core reset closed the write port.

`scan_en` is now timed in shift, with the scan ports' 2.5 ns at the top and
3.0 ns at the lane, and the lane and top views carry its arcs. Stage
`3_scan` of both levels builds `scan_en` a tree of its own in place of the
buffer string that the slew repair made of it, and the clock stage of both
levels steps up the drivers of data pins near the slew limit at SS. The
peak power check fails when BIST on all 20 macros is the larger window; on
the repaired design's final netlists the workload is the peak (82.67
against 75.07 mW at TT, `make sta-power`), and `make sta-bad` saw the check fail with the two
windows swapped (`runs/rtl_repair.rst`). Function
sign-off (`signoff run --only lock,design,bench,mutants,coverage`) passes at
both levels on the repaired RTL, and `make ci` passed all 17 steps on a
clean clone of commit 3034274 (`bash .ci/run` with an empty home folder,
17 passed, 0 failed, 4,112 s; later commits change the top's tree
stage, which CI does not run, records and documents).

The repaired design is not signed off. Its first lane failed the clock slew
limit on one pin (60.99 ps against 60 ps at TT), and the lane's clock stage
now sizes up the driver of such a pin. The second repaired lane, built at
commit cc3ccee with the `scan_en` tree and the driver stages, is signed
off: with its views and recorded figures committed (6c31be9), step
`signoff_lane` of `make signoff` at commit 74591ce gave `SIGNOFF PASS
sfc_lane: 30 passed`, with setup +13.32 ps, hold +16.38 ps, shift setup
+1,297.5 ps, 14.969 mW and IR drop 0.153% (`runs/rtl_repair.rst`).

The top on that lane has been built to its end in one build folder (its
detailed route and later stages at commit ce0b82a, at 12 threads, and
stage `5_6_last` again at 1b30fc4). Its views, its rows of
`runs/signoff.csv`, `views/layout_digests.txt`, the chain and TAP
description in `doc/test/` and the integration tables are that build's.
Its sign-off (`signoff run signoff/sfc_top.toml --record` on it, at
eda19c6's tree) failed `levels`, which read a lane report that a refused
pending row had failed (with the lane's sign-off run again, `SIGNOFF PASS
sfc_lane: 30 passed`, `signoff run --only levels` of the top passes), and
`slack` on one path alone, at TT and FF, the two corners that
`signoff/pending` did not list then:

- `scan_en` to `scan_out` in shift runs from port to port: the AND of
  `scan_en` and each chain's last flop. The two 2.5 ns port budgets of the
  requirements and the 150 ps setup uncertainty leave it -150 ps in the 5 ns
  period before any cell, at every corner. Sign-off reads -230.85 ps at SS,
  -211.27 ps at TT and -201.31 ps at FF (`runs/rtl_repair.rst`, *Fourth run
  of the second repaired top*). `signoff/pending` now lists the miss at SS,
  TT and FF, the three rows that the locked list holds, and `signoff run
  --only lock` passes at both levels with it. No finished run has yet shown
  the top's sign-off and `make sta-flat` open on these rows alone: the
  clean `make signoff` of the list's commit, 3034274, from an empty build
  folder did not finish (`runs/rtl_repair.rst`, *Clean run of the pending
  list's commit*).

Shift setup into the lanes, which the first repaired top missed by
-967.7 ps, now passes: `scan_en` has a tree of its own with a port buffer at
both levels. Mission setup is +11.66 ps at SS and hold +14.02 ps (shift,
SS) by sign-off.

The first full run of that top failed sign-off's equivalence and crossing
checks on the lockup latches of its last stage, which stood in front of
hold buffers shared with functional loads and on two synchronizers' first
stages; stage `5_6_last` now puts a latch only in front of cells that serve
the stitch alone, and none on a synchronizer's first stage, as the tree
stage does. The top's layout was not yet built twice from an empty folder
with the tree stage's mirroring in a session of its own (2d5bff9), so that
it repeats is not shown (`runs/rtl_repair.rst`, *The tree stage's
mirroring*).

## Targets and results

Figures are those of the repaired design: the lane's second layout and the
top of `runs/rtl_repair.rst`, *Fourth run of the second repaired top*, with
its stage `5_6_last` redone at 1b30fc4. The checks are those of `make
signoff` on that build folder at eda19c6's tree (lane: its step
`signoff_lane` at 74591ce; top: `signoff run signoff/sfc_top.toml --record`),
unless the row names another run. Setup is at SS (0.63 V, 100 C) and hold
at FF, with the specification's uncertainty, derates and port budgets.
Paths through the SRAM macros rest on their typical-only views with a 10%
derate and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| clock, lane | 1.0 GHz at SS | setup +13.32 ps (func SS), hold +16.38 ps, both modes | lane sign-off |
| clock, top | 1.0 GHz at SS | setup +11.66 ps (func SS), hold +14.02 ps (shift SS), +18.49 ps (func FF); shift setup into the lanes met; `scan_en` to `scan_out` -230.85 ps (SS), -211.27 ps (TT), -201.31 ps (FF), port to port | top sign-off |
| sign-off verdict | SIGNOFF PASS at every level | lane PASS (30 checks); top FAIL on `scan_en` to `scan_out` at TT and FF, which `signoff/pending` did not list then (SS was open), 29 checks passed; with the three rows now listed the top's sign-off is expected to end open on them alone, which no finished run has shown | lane and top sign-off |
| tile of 2,048 entries | about 5,600 cycles, at most 5,700 on every tile | 5,364 cycles on the sign-off bench's tile (`bench_tile_cycles`) | top sign-off |
| head latency | 10 cycles | at most 10 cycles over 70 timed heads in the 12 bench runs (`make bench-head-latency`), no margin; asserted in every run | runs/known_risks.rst, commit 199977c |
| merge decision in the lane | one cycle at 1.0 GHz | 51.7 ps of slack at SS over 21 stages (`make sta-merge`) | release 1.0's clean rebuild; not run on the repaired lane |
| cells per lane | about 24,000 | 23,650 synthesized, 26,240 placed without taps and fill, 228 of them spare | lane sign-off, `make sta-vt` |
| cells in all | about 111,000 | 42,681 placed at the top and 26,240 in each lane, 147,641 in all (no taps or fill); 119,647 by sign-off's `all_levels_cells` | `make sta-vt`, top sign-off |
| lane utilization | 54% | 53.7% on the routed lane, taps and fill left out | `make check-final-lane` |
| lane outline | about 160 x 75 um | 160.92 x 77.49 um, 12,470 um2 (goal at most 12,700) | lane sign-off |
| top registers' spread | at most 48 ps at SS over the top's own registers (release 1.1's target) | 402 to 468 ps, about 66 ps, over 9,791 register clock pins: a miss | `make sta-clocks` (`doc/integration/clocks.rst`) |
| lane clock skew | 50 ps at SS over the lane's registers | 41.5 ps (sign-off's `clock_skew_ns`); 44.5 ps over the registers at SS by `make sta-clocks` | lane sign-off, `make sta-clocks` |
| top outline | about 332 x 207 um, 1.6:1 | 333.72 x 211.41 um, 1.579:1, 70,552 um2 (goal at most 71,500) | top sign-off, `make check-final-top` |
| channels between lanes | at most 12 um | 11.88 um | `make check-final-top` |
| macros face their logic | pin edge toward the logic | margins of 9.1, 8.5, 12.1 and 12.8 um at the top, 25.6, 6.6, 5.5 and 17.9 um in the lane | `make check-final-top`, `make check-final-lane` |
| lane pins clear of the top's straps | by construction | 0 of 620 lane M5 pins in a strap column | `make check-final-top` |
| spare cells | about 1% at each level | 228 in the lane (0.87%), 432 at the top (1.01%), tied and outside the chains | `make check-final-...` |
| SLVT share | at most 25% | 0.4% (lane), 2.0% (top), 0.9% in all | `make sta-vt` |
| scan chains | 16, within 2%, stitches in a lane at most 25 um | 16 chains of 1,682 to 1,684 flops (0.12%), 26,932 scan flops, longest lane stitch 20.3 um | `make gates-description`, `make check-final-lane` |
| IR drop | 0.5% lane, 1.9% top (shares of 3% at 1.25 x peak) | lane 0.153%, top 1.69% (VDD) and 1.49% (VSS) | lane and top sign-off |
| DRC, LVS | no error beyond a stock block's | 0 markers and clean at both levels, no router markers | lane and top sign-off |
| BIST of all 20 macros through the TAP, final netlist | pass | pass, fail flags 00000; a stuck bit in macro 9 gives 00200 | `make gates-bist` |
| scan shift through all 16 chains, final netlist | pass | pass | `make gates-scan` |
| four-state simulation, no control output unknown after reset | pass | pass | `make gates-four-state` |
| flat timing of the top with the four routed lanes | setup and hold met at SS and FF | mission mode met (setup +11.66 ps at SS, hold +11.31 ps at FF); shift hold met (+11.31 ps at FF); shift setup met but for `scan_en` to `scan_out` (-230.89 ps at SS, -201.31 ps at FF); that run failed its shift FF session on the path, which `signoff/pending` now lists at FF and `make sta-flat` reads, and it has not run with that row | `make sta-flat` |
| peak power | workload or BIST on all 20 macros, the larger | the workload, 82.67 mW at TT with the macros at the specification's estimates, against 75.07 mW for BIST on all 20 macros (81.26 mW by sign-off's power check) | `make sta-power`, top sign-off |
| coverage | 90% of lines and branches | top 99.8% and 99.6% | top sign-off |
| mutants | 26 of 30 and 14 of 20 caught | top 27/30 and 19/20 (survivors 6, 13, 31 and 107) | top sign-off |

## Status

Closed: the specification (`doc/`), the RTL, the reference model with its
generated cases, the top testbench and a lane-level testbench, the
constraints of both levels and modes, and the flow of both levels from
synthesis to GDS: scan stitching in placement order with lockup latches,
spare cells, a tree of its own for `scan_en`, clock trees, routing, ECO
stages on the routed database (flavor swaps for setup and slew; at the top
new wires for slew misses that swaps can't mend; hold repair after them;
SLVT flavors for clock drivers over the slew limit, and one size up for
clock and data drivers still near it; and at the top a last setup swap and
lockup latches on the stitches that the final stitch check would fail),
fill, GDS and the hand-off views (`make handoff`,
with a manifest; `make views` copies the LEF and Liberty into `views/`). The
chain and TAP register description (`doc/test/`) is generated from the final
netlists by `make gates-description`, and the gate-level benches take their
expectations from it. The integration notes are `doc/integration.rst`, with
tables generated by `make integration-tables` from the final layouts.

Open:

- The repaired design is not signed off. The lane is signed off on its
  second layout. The top fails sign-off only on `scan_en` to `scan_out`, a
  path from port to port that the requirements' two 2.5 ns port budgets and
  the 150 ps shift uncertainty leave -150 ps before any cell, at every
  corner (-230.85 ps at SS, -211.27 ps at TT, -201.31 ps at FF). It has
  no fix: the mission constraints hold `scan_en` low by case analysis and
  give `scan_out` a 2.5 ns budget against the 1 ns period, so only a gate on
  `scan_en` holds `scan_out` in that mode, and a register before the port
  would miss there by more than 1.5 ns (*Sailing-SFC design review*, R25).
  `signoff/pending` lists it at SS, TT and FF, as the locked list does, and
  `make sta-flat` reads the FF row; neither the top's sign-off nor `make
  sta-flat` has run on a layout with these rows, since the clean `make
  signoff` of commit 3034274 did not finish.
- The top's layout has not been built twice from an empty folder since the
  tree stage's mirroring runs in a session of its own, so that it repeats
  is not shown; its views and digests come from one build folder, whose
  stages from the detailed route on ran at ce0b82a and stage `5_6_last`
  again at 1b30fc4.
- The final top's least clock to QN of a scan flop at FF is 30.6 ps, at
  `lane_bist_sel[0]`, against the 31.0 ps that the top's stitch allowance
  of 8 ps assumes, so `make check-final-top` fails its `stitch clock to QN`
  line; that flop's own stitch meets hold without its buffer (+5.78 ps).
  The allowance was not lowered, since the tree stage and the latch stage
  use it too, and a change rebuilds the top from its tree stage.
- Two stitches from a synchronizer's first stage (`u_tap.u_sync.meta[0]`
  and `u_bist_ctrl.u_sync_req.meta`) arrive 30.0 and 22.8 ps late and meet
  hold through three hold buffers each, since such a stage takes no lockup
  latch.
- Three clock gate pins of `u_tap` are at 60.3 to 62.4 ps of slew at TT by
  the flow (its clock stage aims at 57 ps), behind `clkbuf_2_2__f_jtag_tck`,
  which the tree builder left at the keep-out's west edge 30 um from its
  loads. Sign-off's clock check reads 56.38 ps as the worst of its 9,896
  clock pins at TT and passes; whether it reads those gate pins was not
  traced.
- Mutants that survive the top's benches: 6, 13 and 107 of release 1.1,
  and 31, which holds a lane link's `last` flag only while the lane is not
  ready, a state that no legal traffic at the top reaches (by reading the
  RTL, not shown by a probe). The benches are no longer held at release
  1.0, but the repair adds tests only for its four defects.
- The driver ECO (`flow/lib/eco_drivers.tcl`, clock pins at TT and data
  pins at SS), the wire ECO (`flow/lib/eco_wires.tcl`) and the stitch latch
  stage repeat the hold ECO's route session and its retry on a pin without
  access point instead of sharing it (`duplicates` lists the three pairs),
  since each is a stage input and a change rebuilds the stages after it. It leaves registers at their size, so a register
  output over the data slew limit stays a miss that it only reports.
- Release 1.1's layout does not repeat on every machine: a clean rebuild of
  a956d09 on a second machine failed the top's `rebuilt` check, while two
  clean builds on this machine agree stage by stage and repeat the release
  build's figures and views (`runs/repeatable_build.rst`). Why the second
  machine's top parts after its detailed route is not settled, and release
  1.1.1 is not cut: a clean `make signoff` at a commit that holds
  `views/layout_digests.txt`, and `signoff run --release` of the top on it,
  have not run.
- The global route stage's database differs in bytes between two builds of
  one commit at both levels, while its DEF, guides and access points are
  equal and the detailed route after it is equal; what differs was not
  found.
- The repaired top misses the registers' spread target: its own 9,791
  register clock pins lie 402 to 468 ps from its clock pin at SS, about
  66 ps (`make sta-clocks` on the final layout of *Fourth run of the second
  repaired top*), against the 48 ps target and release 1.1's listed
  53.4 ps. No path fails on it in sign-off. The balance on the global
  route now aims half a delay buffer's step below the latest leaf, with
  the step taken over nine leaves; on the tree stage alone, at 3 threads,
  that took the top's registers from 80.0 to 50.1 ps on the global route
  (`runs/rtl_repair.rst`, *The top's register spread*). No layout has been
  built with the new tree, so the views, digests, tables and figures above
  are those of the layout whose tree stage ran at 2d5bff9, and the spread
  stays this miss until a layout of the new tree is read by `make
  sta-clocks`.
- The release build is the fifth build's folder brought to the release
  commit by `make`, which redid the top from its stage `5_6_last`; no second
  rebuild from an empty folder was made at the release commit.
- The top's stitches that the restitch on the global route took as safe can
  still move past its guard by the final layout (2 on the fifth build); why
  was not traced. Stage `5_6_last` puts a lockup latch on each stitch that
  the final stitch check fails or nearly fails (5 on the sixth build).
- Flat timing of the top with its four routed lanes (`make sta-flat`) is
  met in all four sessions, but its shift FF hold is +8.20 ps, on the static
  BIST lane select from TCK into `u_lane2`, under the +10 ps that sign-off
  reads with the lanes' views (+14.00 ps).
- The top keeps 639 hold buffers that end at SI pins (the lane, 125), and
  the balance on the global route added 1,266 delay buffers.
- The stage's flavor swap and its route session repeat code of the route
  ECO (`flow/lib/eco.tcl`) and the hold ECO (`flow/lib/eco_hold.tcl`); they
  were not folded, since both are lane stage inputs and a change would
  rebuild the lane and, through its views, the top.
- `make gates-description` compares the flow's stitching lists with the
  traced chains as notes, not as a verdict. Until commit 7536df2 it counted
  the lane's lockup latches in the lane's list but not in the trace, and
  reported a difference on every lane segment; it now follows the latches
  at both levels. On the release build, run from the next commit, the
  traced order matches both lists, and a lane list with two entries swapped
  is reported at the swap, as is the top's tree-stage list, which lacks
  the five latches of stage `5_6_last`.
- The hand-off SPEF of each level is the one extraction of the kit's single
  rule set, which serves SS, TT and FF alike, so there is no SPEF a corner.
- At release 1.0 the top's hold margin is 4.96 ps, on a scan stitch whose
  capture leaf arrives 44 ps after the launch leaf, and the lane's hold
  buffers (2,500) serve scan stitches for the most part (1,815 end at SI
  pins). In 1.1 the stitches are ordered by clock arrival and an unsafe one
  gets a lockup latch: 132 of the 283-row lane's 821 hold buffers end at SI
  pins (13 of 611 in the 277-row lane).
- The lane's clock spread is 64.7 ps at SS with the run store macros' clock
  pins, against 47.0 ps over its registers (the 50 ps target).
- The wire ECO mends slew misses that the global route stage's repair left;
  it costs the top 19 minutes of routing. The top's worst setup path also
  runs through a 51-load net with 152 ps of wire delay that is within the
  slew limit.
- The head latency equals its budget of 10 cycles, and it is measured by a
  probe bound into the top outside sign-off's bench, since that bench may not
  read inside the design.
- The lane-level bench is an extra bench of the lane's sign-off, which counts
  it for coverage and mutants but not at a release, so the lane's three input
  hold register mutants count as survivors there. Top mutant 6 (lane 1's BIST
  arming) changes only the BIST clock gate's enable; an RTL assertion fires
  on it, but sign-off's mutants run without assertions.
- The spare cells lie within 69.4 um (lane) and 87.7 um (top) of every cell.
- The decoder's worst register-to-register path, synthesized alone, is
  875.9 ps at SS, 15.6 ps deeper than before the repair of its rates,
  and the top's logic is 49,685 cells against the corrected plan of 45,600.
  Tiles of one entry a row load at about 0.75 beats a cycle
  (`doc/interface.rst`, read stream rate).
- The workload check holds each workload tile to its exact cycle total. The
  totals are recorded figures, not limits, and must be taken again when the
  cases are regenerated.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also uses Yosys (with `read_slang`),
OpenROAD, OpenRCX, KLayout, Verilator, Icarus Verilog, Python 3 and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, case check, the layout digest script's test on small layouts (`tests/test_layout_digest.py`), `signoff run --only lock,design,bench,mutants,coverage` at both levels, the head latency probe and its bad budget, the lane flow through global placement and its bad-input cases, `signoff run --early` at both levels, placement and scan stitching of both levels and the floorplan and chain checks with their bad inputs |
| `make` | both levels to GDS, with their netlists, DEF, SPEF and SDC in `build/LEVEL/6_final.*`, the lane's abstract and Liberty at SS, TT and FF in `build/lane_views` and the top's in `build/top_views`, and the hand-off in `build/handoff` (`make handoff`, with its manifest) |
| `make signoff` | both levels to GDS and their hand-off; `signoff run` at the lane while the top is built; then, side by side in four groups, the top's `signoff run`, the gate-level checks (chains, then scan shift, BIST, four-state and the bad inputs together, three bad inputs at a time), flat timing, clock trees, Vt share, the floorplan checks on the final layouts and the layout digests, and peak power (its two activity windows side by side) followed by the bad timing inputs; 17 steps, each with its wall time; it lists the steps that failed, and after a failed build it runs none of the checks, since some of their make targets would build the top again |
| `make digests`, `digests-check`, `digests-bad`, `digests-commit` | SHA-256 digests of each level's final DEF and netlist and of each GDS layer's shapes (sorted, so dates and shape order do not count, `scripts/layout_digest.py`); their comparison with `views/layout_digests.txt`; the comparison on a copy of the lane's GDS with one M3 shape moved, which must fail on that layer alone; and the copy of the built digests into `views/` |
| `scripts/compare_builds.sh BUILD_A BUILD_B` | two build folders compared stage by stage, every database, DEF, netlist, SPEF (without its date), view and stitching list, with the first file that differs in each folder |
| `make lane-place`, `make lane-scan`, `make lane-cts`, `make lane-route`, `make lane-final`, `make lane-gds` | one stage of the lane and those before it (`top-...` for the top) |
| `make check-floorplan-lane`, `make check-floorplan-top` | floorplan, scan chain and routing-layer targets on the stitched placement; `check-final-...` on the final layout, with the clocks of every scan stitch at FF (`scripts/check_stitches.tcl`, and `make check-stitches-bad` for its bad input) |
| `make gates-description`, `gates-scan`, `gates-bist`, `gates-four-state`, `gates-bad` | the chain and TAP description and the gate-level benches on the final netlists, and their bad inputs |
| `make views` | copies the hand-off's LEF and Liberty of both levels into `views/`, which sign-off compares with the rebuilt ones |
| `make integration-tables`, `make sta-merge`, `make bench-head-latency` | the generated tables of the integration notes, the lane's merge decision path at every corner, and the largest head latency over every top bench run |
| `make bench-compare`, `make bench-compare-bad` | release 1.1's check that its RTL changes were cycle-exact: the benches on release 1.0's RTL and on the working RTL, every output compared cycle by cycle, and the same with a one-cycle change that must fail; it runs at commit f584b9b, and fails on the repaired RTL by design, whose benches hold new tests and whose decoder loads faster |
| `make unit-cells`, `make clock-gates-lane`, `make clock-gates-top` | the top's synthesized cells, flops and gates by unit, and every clock gate's enable slack and branch arrival on the tree (`make test-clock-gates` for its bad input) |
| `make power-groups` | the power of both levels by group (clock tree, registers, hold buffers, macros, lanes and others) on sign-off's workload activity, after `make signoff` (`runs/power_groups.rst`) |
| `make pictures` | the layout pictures in `runs/` |
| `python3 model/gen_cases.py` | rewrites `tests/cases/` |

Each stage keeps a checksum of its inputs' content (`scripts/stamp.sh`), so a
stage is redone when an input changes, not when only its date does. The
inputs are the stage's scripts and settings, the previous stage's database,
the lane views that a top stage reads, and the content of the OpenROAD and
Yosys programs (`TOOLS_ID`); the kit's files and the shared libraries that
the tools load are not counted. Build
output goes to `build/`. The unit benches in `tb/unit/` were used while the
units were written; they are not run by `make ci`.
