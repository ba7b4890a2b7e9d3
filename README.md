# Sailing-SFC

Sailing-SFC converts one sparse tensor tile at a time from a compressed source
format into a compressed target format. Entries are expanded to explicit
coordinates, sorted into the target's coordinate order by four sort-lane
partitions (`sfc_lane`, a bitonic block sorter followed by two-way merge
passes over four SRAMs each) and compressed again at the top (`sfc_top`). It
is built in ASAP7 at 1.0 GHz with 20 SRAM macros and production test: a
1149.1 TAP, March C- BIST at every macro and 16 scan chains.

![sfc_top after routing](runs/sfc_top_routed.png)

The picture shows the routed top at 333.72 x 211.41 um: the four lanes
(blue, as hardened blocks), the band of top logic between them, the keep-out
(red) and the four top macros at the east end of the band.

**Not signed off at the specification's outline.** The last complete
sign-off, SIGNOFF PASS at both levels in `make signoff` on a clean clone, is
of the previous outline (`runs/signoff_rebuilt.rst`), whose top is 1.38:1.
At the new outline of 1.58:1 (`runs/closure.rst`) the lane passes sign-off,
and the routed top passes 30 of its 31 sign-off checks, all but one
crossings item (a scan chain left the reset synchronizer's first stage on a
lockup latch), whose fix in the stitching is committed but not yet rebuilt.
`make signoff` has not run on the new outline. What is open is listed under
Status and in `signoff/pending`.

## Targets and results

Figures are from the runs named in the last column, on the routed levels with
extracted parasitics unless the row says otherwise. Rows that name no commit
are from the previous outline's rebuild at commit de230a4 and later reruns in
that clone (`runs/signoff_rebuilt.rst`). The build of both levels
is `make signoff` on a clean clone (see `runs/signoff_rebuilt.rst`). Paths
through the SRAM macros rest on their typical-only views with a 10% derate
and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| clock, lane | 1.0 GHz at SS | setup +19.3 ps (func SS), hold +13.5 ps (FF), both modes (new outline) | lane sign-off, commit 0d3988f |
| clock, top | 1.0 GHz at SS | new outline: setup +9.3 ps (func SS), hold +8.25 ps; previous outline: setup +17.6 ps (func SS), hold +3.9 ps (FF) | top sign-off at dcacddc, runs/signoff_rebuilt.rst |
| sign-off verdict | SIGNOFF PASS at every level | new outline: lane PASS (29 checks); top FAIL, 30 passed, crossings failed (fix committed, not rebuilt); previous outline: lane PASS (28), top PASS (31) | lane sign-off at 0d3988f, top sign-off at dcacddc, runs/closure.rst |
| tile of 2,048 entries | about 5,600 cycles, at most 5,700 on every tile | 5,283 to 5,537 cycles a tile, 5,374 on average (`bench_tile_cycles`) | sign-off bench, test=workload, commit 987b9ee |
| head latency | 10 cycles | at most 10 cycles over 66 timed heads in the 12 bench runs, measured by a probe outside the bench; asserted on every run | runs/known_risks.rst, runs/bench_head_latency.rst |
| cells per lane | about 24,000 | 23,945 synthesized, 27,144 placed with 228 spare cells (new outline) | `make check-final-lane`, commit 3bcf66c |
| cells in all | about 111,000 | 48,185 placed at the top and 27,308 in each lane, 157,417 in all (no taps or fill); 130,088 logic cells without buffers (`all_levels_cells`) | top sign-off |
| lane utilization | 54% | 53.7% on the routed lane, taps and fill left out (`make check-final-lane`), 54.1% by sign-off's `utilisation_pct`; 57.2% on the previous outline | commit 3bcf66c, lane sign-off at 0d3988f |
| lane outline | about 160 x 75 um | 160.92 x 77.49 um, 12,470 um2 (previous outline 147.96 x 81.54 um) | lane floorplan, commit 3bcf66c |
| lane clock skew | 50 ps at SS over the lane's registers | 47.0 ps (sign-off's `clock_skew_ns`); 64.7 ps with the macros' clock pins (`make sta-clocks` script); 2,500 hold buffers, 1,815 of them on scan stitches | lane sign-off at 0d3988f, runs/closure.rst |
| top outline | about 332 x 207 um, 1.6:1 | 333.72 x 211.41 um, 1.579:1, 70,551 um2 (previous outline 307.8 x 223.29 um, 1.38:1) | `check_floorplan.tcl` on the top's placement, commit d745a8f |
| channels between lanes | at most 12 um | 11.88 um | `make check-final-top` |
| SLVT share | at most 25% | 0.6% (lane), 0.8% (top), 0.7% in all | `make sta-vt` |
| scan chains | 16, within 2%, stitches in a lane at most 25 um | 16 chains of 1,657 to 1,659 cells (0.12%), longest lane stitch 24.4 um | `make gates-description`, `make check-final-lane` |
| IR drop | 0.5% lane, 1.9% top (shares of 3% at 1.25 x peak) | new outline: lane 0.13%, top 1.72% | lane sign-off at 0d3988f, top sign-off at dcacddc |
| DRC, LVS | no error beyond a stock block's | 0 and clean at both levels (deck on 36 of 135 and 143 of 713 windows), no router markers | lane and top sign-off |
| BIST of all 20 macros through the TAP, final netlist | pass | pass, fail flags 00000; a stuck bit in macro 9 gives 00200 | `make gates-bist` |
| scan shift through all 16 chains, final netlist | pass | pass, 16 chains, 26,539 scan flops, 1,821 shift edges | `make gates-scan` |
| four-state simulation, no control output unknown after reset | pass | pass, no unknown control output in 1,586 cycles after the reset | `make gates-four-state` |
| flat timing of the top with the four routed lanes | setup and hold met at SS and FF | previous outline, with the top's own port reference: met in all four sessions, hold +3.81 ps (func FF, shift FF) and +5.80 ps (shift SS), setup +14.9 ps (func SS); the new outline is not timed flat yet | `make sta-flat`, runs/flat_timing.rst |
| peak power | workload or BIST on all 20 macros, the larger | workload 92.73 mW against BIST on all 20 macros 86.33 mW at TT, macros at the specification's estimates, so the workload is the peak; with the macros weighted by access BIST is the larger (86.22 against 48.37 mW) | `make sta-power` |
| coverage | 90% of lines and branches | top 99.8% and 99.6%, lane 100% and 100% (the lane's own bench alone too) | sign-off coverage |
| mutants | 26 of 30 and 14 of 20 caught | lane 30/30 and 20/20 with the lane-level bench (28/30 and 19/20 by the top bench alone, which binds at a release); top 29/30 and 20/20 | sign-off mutants |

## Status

Closed: the specification (`doc/`), the RTL, the reference model with its
generated cases, the top testbench and a lane-level testbench, the
constraints of both levels and modes, and the flow of both levels from
synthesis to GDS: scan stitching in placement order with lockup latches,
spare cells, clock trees, routing, an ECO stage on the routed database
(flavor swaps for setup and slew), fill, GDS and the hand-off views (`make
handoff`, with a manifest; `make views` copies the LEF and Liberty into
`views/`). The chain and TAP register description (`doc/test/`) is generated
from the final netlists by `make gates-description`, and the gate-level
benches take their expectations from it. The integration notes are
`doc/integration.rst`, with tables generated by `make integration-tables`.

RTL freeze was declared at commit b6a20a2. One RTL change followed, with its
run in `runs/rtl_changes.rst`: the decoder keeps the read stream near one
beat a cycle (the 3-D workload tile went from 6,055 to 5,537 cycles), and
the lane's BIST unit carries an assertion that its clock gate is closed
outside a run.

Open:

- The top at the new outline is routed (0 router violations, setup +9.32 ps
  and hold +8.25 ps in the flow's report) and fails sign-off's crossings
  check on `reset/rst_n`: chain 12 ended its top strip on
  `u_reset_sync.meta`, which then fed a lockup latch. The stitching is fixed
  (commit e4f3fb6) but the top has not been rebuilt with it, and `make
  signoff` has not run on the new outline, so the gate-level checks, flat
  timing, clock trees and peak power of the new top are not run. Release 1.0
  is not made. The top figures in the table are from the previous outline
  unless they name a commit of the new one.
- The lane's clock skew at the new outline is 47.0 ps at SS by sign-off's
  figure, within the 50 ps target, but 64.7 ps when the macros' clock pins
  are counted (38.6 ps on the previous outline). The latest sinks are the run
  store macros, which hang at the ends of leaves up to 27.5 um away.
- The hold buffers (2,500 in the lane) serve scan stitches for the most part
  (1,815 end at SI pins). A lower hold margin or delayed stitches would cut
  them; neither was tried.
- The decoder's worst path is about 50 ps deeper than before its rate
  change (38.5 ps of slack at SS in the synthesized top with an ideal clock),
  and the top's logic is 49,693 cells against the corrected plan of 45,600.
  Tiles of one entry a row still load at about 0.6 beats a cycle
  (`doc/interface.rst`, read stream rate).
- The lane-level bench is an extra bench of the lane's sign-off, which counts
  it for coverage and mutants but not at a release. At a release the lane's
  three input hold register mutants are caught only by it, so they count as
  survivors there (28 of 30 and 19 of 20 remain above the bars). Top mutant 6
  (lane 1's BIST arming) changes only the BIST clock gate's enable; the new
  assertion fires on it in RTL simulation, but sign-off's mutants run a
  netlist without assertions, so it survives.
- The spare cells lie within 69.4 um (lane) and 87.5 um (top) of every cell,
  since the lane's macro row and the lanes at the top leave no rows for
  clusters there.
- The hand-off SPEF of each level is the one extraction of the kit's single
  rule set, which serves SS, TT and FF alike.
- The workload check holds each workload tile to its exact cycle total (5,283,
  5,537, 5,312 and 5,359). The totals are recorded figures, not limits, and
  must be taken again when the cases are regenerated.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also uses Yosys (with `read_slang`),
OpenROAD, OpenRCX, KLayout, Verilator, Icarus Verilog, Python 3 and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, case check, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the lane flow through global placement and its bad-input cases, `signoff run --early` at both levels, placement and scan stitching of both levels and the floorplan and chain checks with their bad inputs |
| `make` | both levels to GDS, with their netlists, DEF, SPEF and SDC in `build/LEVEL/6_final.*`, the lane's abstract and Liberty at SS, TT and FF in `build/lane_views` and the top's in `build/top_views`, and the hand-off in `build/handoff` (`make handoff`, with its manifest) |
| `make signoff` | both levels to GDS and their hand-off; `signoff run` at the lane while the top is built, then at the top beside the floorplan checks on the final layouts, the gate-level checks (chains, scan shift, BIST, four-state, bad inputs), flat timing, clock trees, Vt share and peak power (`make sta-...`); it lists the steps that failed |
| `make lane-place`, `make lane-scan`, `make lane-cts`, `make lane-route`, `make lane-final`, `make lane-gds` | one stage of the lane and those before it (`top-...` for the top) |
| `make check-floorplan-lane`, `make check-floorplan-top` | floorplan, scan chain and routing-layer targets on the stitched placement; `check-final-...` on the final layout |
| `make gates-description`, `gates-scan`, `gates-bist`, `gates-four-state`, `gates-bad` | the chain and TAP description and the gate-level benches on the final netlists, and their bad inputs |
| `make views` | copies the hand-off's LEF and Liberty of both levels into `views/`, which sign-off compares with the rebuilt ones |
| `make integration-tables`, `make sta-merge` | the generated tables of the integration notes, and the lane's merge decision path at every corner |
| `make pictures` | the layout pictures in `runs/` |
| `python3 model/gen_cases.py` | rewrites `tests/cases/` |

Each stage keeps a checksum of its inputs' content (`scripts/stamp.sh`), so a
stage is redone when an input changes, not when only its date does. Build
output goes to `build/`. The unit benches in `tb/unit/` were used while the
units were written; they are not run by `make ci`.
