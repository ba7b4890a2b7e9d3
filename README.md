# Sailing-SFC

Sailing-SFC converts one sparse tensor tile at a time from a compressed source
format into a compressed target format. Entries are expanded to explicit
coordinates, sorted into the target's coordinate order by four sort-lane
partitions (`sfc_lane`, a bitonic block sorter followed by two-way merge
passes over four SRAMs each) and compressed again at the top (`sfc_top`). It
is built in ASAP7 at 1.0 GHz with 20 SRAM macros and production test: a
1149.1 TAP, March C- BIST at every macro and 16 scan chains.

![sfc_top after routing](runs/sfc_top_routed.png)

The picture shows the routed top: the four lanes (blue, as hardened blocks),
the band of top logic between them, the keep-out (red) and the four top
macros at the east end of the band.

**The design is not signed off.** The lane passes sign-off (SIGNOFF PASS);
the top does not yet, and the four-state simulation fails on the design.
Open items are listed under Status and, for the top, in `signoff/pending`.

## Targets and results

Figures are from the runs named in the last column, on the routed levels with
extracted parasitics unless the row says otherwise. Paths through the SRAM
macros rest on their typical-only views with a 10% derate and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| clock, lane | 1.0 GHz at SS | setup +14.0 ps (SS), hold +5.5 ps (FF), both modes | runs/signoff_lane.rst |
| clock, top | 1.0 GHz at SS | setup +12.3 ps (worst of both modes and corners), func hold +9.4 ps (FF); shift hold -16.3 ps at one scan input (SS), a miss | runs/top_route.rst |
| sign-off verdict | SIGNOFF PASS at every level | lane PASS; top FAIL, 21 checks passed and 9 failed (each in `signoff/pending`) | runs/signoff_lane.rst, runs/top_route.rst |
| tile of 2,048 entries | about 5,600 cycles, at most 6,400 | 5,616 cycles (`bench_tile_cycles`) | lane sign-off, bench run test=workload |
| head latency | 10 cycles | asserted on every bench run, no failure | runs/bench_head_latency.rst |
| cells per lane | about 24,000 | 23,910 synthesized, 26,444 placed | runs/signoff_lane.rst |
| cells in all | about 111,000 | 47,960 placed at the top and 26,444 in each lane, 153,736 in all (no taps or fill) | runs/top_route.rst |
| lane utilization | 54% | 56.7% (`utilisation_pct`) | runs/signoff_lane.rst |
| lane outline | about 148 x 66 um | 147.96 x 81.54 um | runs/signoff_lane.rst |
| top outline | about 308 x 192 um, 1.6:1 | 307.8 x 223.29 um, 68,729 um2 (`die_area_um2`) | runs/top_route.rst |
| channels between lanes | at most 12 um | 11.88 um | `make check-final-top` |
| SLVT share | at most 25% | 0.4% (lane), 0.8% (top), 0.6% in all (`make sta-vt`) | runs/top_route.rst |
| scan chains | 16, within 2%, stitches in a lane at most 25 um | 16 chains of 1,660 or 1,661 cells (0.06%), longest lane stitch 23.5 um | runs/top_route.rst |
| IR drop | 0.5% lane, 1.9% top (shares of 3% at 1.25 x peak) | lane 0.25%; top 1.36% (VSS), 1.33% (VDD) | runs/signoff_lane.rst, runs/top_route.rst |
| DRC, LVS | no error beyond a stock block's | lane 0 and clean; top DRC deck clean (143 of 713 windows), 6 router markers (M5 spacing), LVS clean | runs/signoff_lane.rst, runs/top_route.rst |
| BIST of all 20 macros through the TAP, final netlist | pass | pass, fail flags 00000; a stuck bit in macro 9 gives 00200 (`make gates-bist`) | runs/top_route.rst |
| scan shift through all 16 chains, final netlist | pass | pass (`make gates-scan`, 16 chains, 26,565 scan flops) | runs/top_route.rst |
| four-state simulation, no control output unknown after reset | pass | fails (see Status) | runs/top_route.rst |
| flat timing of the top with the four routed lanes | setup and hold met at SS and FF | setup met everywhere; hold -3.4 ps (func FF), -23.4 ps (shift SS), -14.1 ps (shift FF), misses | `make sta-flat`, runs/top_route.rst |
| peak power | workload or BIST on all 20 macros, the larger | workload 92.40 mW against BIST 86.03 mW at TT, macros at the specification's estimates | `make sta-power`, runs/top_route.rst |
| coverage | 90% of lines and branches | top 99.8% and 99.6%, lane 100% and 100% | `signoff run --only coverage` |

## Status

Closed: the specification (`doc/`), the RTL, the reference model with its
generated cases, the top testbench, the constraints of both levels and modes,
and the flow of both levels from synthesis to GDS: scan stitching in
placement order with lockup latches, clock trees, routing, a flavor-swap ECO
on the routed database, fill, GDS and the hand-off views. The lane has passed
a full sign-off run. The chain and TAP register description (`doc/test/`) is
generated from the netlists by `make gates-description`.

RTL freeze is not declared. The four-state simulation on the final netlists
calls for RTL changes that are not made yet.

Open:

- Four-state simulation (Icarus, `make gates-four-state`): `m_axis_tlast` and
  `m_axis_tuser` are unknown in every cycle after reset, because the output
  stream register in `sfc_outbuf` has no reset. After the first tile the lanes
  present an unknown entry and the top's four-way merge loses its control
  state, so `m_axis_tvalid` and `s_axis_tready` go unknown. The first control
  flops to go unknown are `avail_a` and `fetch_a` in the lane's run merge.
  Two-state runs from random starts pass, so this may be pessimism of the
  gate models or a dependence on the power-up state; it is not settled.
- The top's sign-off run failed structure, crossings, constrained, electrical, slack, routing, macros, equiv and rtl. Structure and crossings pass since the lockup latches, the constant `m_axis_tuser[3]` and the clk to TCK crossings are listed in `signoff/sfc_top.toml` (`signoff run signoff/sfc_top.toml --only structure,crossings`, after the full run); every other item stands in `signoff/pending` with its figure. Flat timing (`make sta-flat`) misses hold in three of four sessions, in the lanes' run store inputs (8.9 ps worse than block-alone) and at one scan input; some shift misses are on D pins of scan flops, which SE at 1 does not sample, and have no exception yet.
- The top's own logic is 45,233 synthesized cells against an estimate of
  15,000, so the total is about 141,000 rather than 111,000. Clock gates on
  the lane FIFOs, slices and decoder windows are the planned cure.
- The lane is 81.54 um tall rather than 66 um, so the top is 1.38:1 rather
  than 1.6:1. Its utilization is 56.7% against 54%, since the tree and hold
  repair add about 1,500 cells.
- The top's floorplan check fails on one item, listed as a miss in CI: the
  cells on the nets of `u_cnt1` lie in the channels on both sides of the
  `u_cnt1` and `u_stg0` pair, so their centre falls at the macro's east edge
  although its pins face west.
- The lane's clock tree balances the clock-gated sorter stages against the
  free branch by about 180 ps, which costs 1,470 hold buffers; a better
  balance is open.
- The read stream takes fewer than one beat a cycle on tiles whose payload
  beats span more than two segments (744 beats in 1,310 cycles in a workload
  tile), against the interface specification's one beat a cycle. The tile
  goal is still met.
- Five mutants survive: the BIST arming of lane 1 at the top, three in the
  lane's input hold register and one in the merge's read order (lane). The
  first four need a lane-level bench, the last an exact cycle count.
- The lane's layout was built with the tree stage before the shift hold
  repair left `scan_en` free; `make` rebuilds it with the current stage.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also uses Yosys (with `read_slang`),
OpenROAD, OpenRCX, KLayout, Verilator, Icarus Verilog, Python 3 and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, case check, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the lane flow through global placement and its bad-input cases, `signoff run --early` at both levels, placement and scan stitching of both levels and the floorplan and chain checks with their bad inputs |
| `make` | both levels to GDS, with their netlists, DEF, SPEF and SDC in `build/LEVEL/6_final.*`, the lane's abstract and Liberty at SS, TT and FF in `build/lane_views` and the top's in `build/top_views` |
| `make signoff` | `make`, then `signoff run` at the lane and the top, the floorplan checks on the final layouts and the project's own gate-level checks (chains, scan shift, BIST, four-state); then flat timing, clock trees, Vt share and peak power (`make sta-...`) |
| `make lane-place`, `make lane-scan`, `make lane-cts`, `make lane-route`, `make lane-final`, `make lane-gds` | one stage of the lane and those before it (`top-...` for the top) |
| `make check-floorplan-lane`, `make check-floorplan-top` | floorplan, scan chain and routing-layer targets on the stitched placement; `check-final-...` on the final layout |
| `make gates-description`, `gates-scan`, `gates-bist`, `gates-four-state`, `gates-bad` | the chain and TAP description and the gate-level benches on the final netlists, and their bad inputs |
| `make pictures` | the layout pictures in `runs/` |
| `python3 model/gen_cases.py` | rewrites `tests/cases/` |

Each stage keeps a checksum of its inputs' content (`scripts/stamp.sh`), so a
stage is redone when an input changes, not when only its date does. Build
output goes to `build/`. The unit benches in `tb/unit/` were used while the
units were written; they are not run by `make ci`.
