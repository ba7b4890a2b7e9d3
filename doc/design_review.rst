Sailing-SFC design review
=========================

The plan of Sailing-SFC, the sparse tensor format converter with four sort
lanes under one top, was reviewed against its requirements before design work
started. Every finding is a failing case worked step by step through the plan,
and every one was fixed without easing a requirement, except R25, which has
no fix. R1 to R12 come from that review. R13 to R17 come from the same kind
of review of later changes to the design, R18 and R19 from the first full
pass through layout, R20 to R24 from the review of the power and area
recovery of release 1.1, and R25 from the timing of ``scan_en`` in ``shift``
in the repair of release 1.1. The fixes are part of *Sailing-SFC
specification* and *Sailing-SFC interface*.

Bench runs are named by the plusarg of the top testbench. The status column
says where the covering check runs, or that it has not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 16 8

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
     - status
   * - R1
     - A 2-D tile of 2,048 entries in 256 rows, sent array by array, delivers
       257 row pointers before entry 0. The decoder would need about 3,100
       flops to hold them, and no macro serves it.
     - high
     - The read stream interleaves the arrays in the order in which the
       decoder consumes them, and the decoder keeps a window of two beats of
       each array. A stream out of that order ends its tile with an order
       error.
     - test=random, test=errors
     - bench, CI
   * - R2
     - The kit's SRAM models write the OR of the old and new word and read an
       unknown word while ``ce_in`` is low. March C- then fails all 20 macros,
       and a merge pass writes the OR of two entries.
     - high
     - The project's own model of each macro has a plain write and read data
       that is valid only in the cycle after a read, and every simulation
       names it. Read data is captured into flops in the cycle after each
       read.
     - test=bist, test=stalls, BIST through the TAP on the final netlist
     - bench, CI
   * - R3
     - At B = 8, 512 + 6 x 512 + 2,048 = 5,632 cycles leave out the pair
       starts, the pointer read-out, the source pointer beats and the fill.
       A 2,048-entry tile takes about 6,000 cycles against a budget of 5,600.
     - high
     - The lane's last pass feeds its output link directly, the heads of the
       next run pair are fetched during the tail of the current pair, and
       every stage has a cycle budget.
     - test=workload (each tile's cycle count, and ``tile_cycles``
       against the goal of 5,700)
     - bench, CI
   * - R4
     - A run ends with macro 7 failing, and ``rst_n`` falls 15 ns before a
       BIST_STATUS capture. The ``clk`` side clears the fail flags within 3
       cycles while the synchronized ``done`` is still high, so the failing
       macro reads as passing.
     - high
     - The TCK side copies the fail flags when the synchronized ``done``
       rises, and a core reset during a run shows as aborted. R16 and R17
       complete this fix.
     - test=reset_sweep, test=bist
     - bench, CI
   * - R5
     - A TMS reset 0.2 us into a 2.56 us run drops the request while the run
       goes on, and a second request then reads ``done`` from the old run with
       its macros untested. From a random start, a high request starts a run
       straight after reset.
     - high
     - A run starts only on a rise of the request after a low request seen
       since the ``clk`` side's reset, and a fall of the request before
       ``done`` aborts the run.
     - test=tms_reset, test=both_resets
     - bench, CI
   * - R6
     - A tile whose 257th segment opens at entry 2,047 is found when about 500
       beats have left. Counter address 256 wraps to 0 and gives a wrong
       pointer array that looks valid.
     - high
     - The counters stop at 256 segments, the tile drains to its last beat,
       and the trailer carries the segment error.
     - test=errors (256 and 257 segments at each level)
     - bench, CI
   * - R7
     - A falling-edge TDO flop behind a rising-edge flop copies it half a
       cycle later, so a chain through it shifts one bit fewer than it has
       cells.
     - high
     - TDO is launched on the rising edge, and the block has no falling-edge
       flop.
     - scan flush simulation through every chain of the final netlists
       (``make gates-scan``)
     - make signoff
   * - R8
     - The macros alone draw 57.6 mW on 0.059 mm2. With one source point a
       bump the top's drop reads 2.7% at 1.6 W/mm2 in this kit, over its
       first share of 1.6%.
     - high
     - Each bump feeds the M9 straps under its 16 um pad, and the shares at
       the workload's power are 1.9% for the top and 0.5% for the lane.
     - signoff ir at both levels, power of test=workload against test=bist
       (``make sta-power``)
     - sign-off, make signoff
   * - R9
     - The keep-out blocks routing on M1 to M7, but the M1 and M2 followpins
       and the M7 straps of the power grid would still cross it.
     - high
     - The rows under the keep-out are cut, and every grid layer below M8
       stops at its edge.
     - floorplan check script
     - CI
   * - R10
     - ``rst_n`` falls 0.3 ns into a cycle with ``s_axis_tvalid`` high.
       ``s_axis_tready``, reset synchronously, stays high for one or two
       edges, and logic in reset accepts a beat.
     - medium
     - The core reset closes the ports before the logic behind them is reset.
       R14 revises how the ports are closed.
     - test=core_reset, test=reset_sweep
     - bench, CI
   * - R11
     - A falling-edge TDO timed against the falling edge gets a required time
       of 30 - 10 = 20 ns, which hides half a period of the 10 ns output
       budget.
     - medium
     - TDO is launched on the rising edge and timed against the next rising
       edge, and the chip's TAP chain retimes it on the falling edge at its
       pin.
     - signoff timing (``jtag_tdo`` in ``func``)
     - sign-off
   * - R12
     - In a 2,045-entry tile lane 0 finishes a cycle after the others. The
       four-way merge can't select lane 1's smallest head until lane 0
       presents one, so the latency assertion fires on an ordinary tile.
     - medium
     - Head latency counts from the cycle in which the entry is the smallest
       head and every lane has presented a head or its end marker.
     - head-latency assertion in every bench run
     - bench, CI
   * - R13
     - A legal 2-D tile has one entry in row 0 and one in row 40, with the
       rows between empty, and both entries share a payload beat. The beat
       order sent every pointer beat that the beat's entries need ahead of
       it, six ``ptr0`` beats. The decoder's two-beat window fills, and the
       decoder hangs waiting for a payload beat that sits behind beats it
       can't take.
     - high
     - A payload beat is preceded only by the pointer beats that its first
       entry needs. The pointer beats of its later entries follow it, and the
       decoder holds the payload beat while they pass.
     - test=random (empty rows and fibres), test=errors
     - bench, CI
   * - R14
     - A core reset arrives while both DMAs are in mid-transfer. The reset,
       asserted asynchronously, drops ``s_axis_tready`` and ``m_axis_tvalid``
       at any point of a ``clk`` cycle, so each DMA can sample its handshake
       while it changes.
     - medium
     - ``rst_n`` is synchronized on assertion as well as release, both
       handshakes are closed from a ``clk`` flop, and the logic behind them is
       reset no earlier than the ports close.
     - test=core_reset, test=reset_sweep, test=both_resets
     - bench, CI
   * - R15
     - Each rail had its own 50 um bump grid, with VSS offset by 25 um, which
       gives 48 bump sites on the block where a 50 um pitch gives 24. The IR
       result rested on bumps that the chip can't provide.
     - high
     - Both rails share one 50 um grid with VDD and VSS alternating, and the
       IR analysis takes its ``power.sources`` from that grid's site list.
     - signoff ir, with the feed points that ``make power-sources`` writes
     - sign-off
   * - R16
     - A run ends with one macro failing, and a core reset follows before the
       TCK side has seen ``done``. The reset clears the fail flags, the TCK
       side then copies zeros, and the failing macro reads as good.
     - high
     - The fail flags are cleared only at the start of a run, never by the
       core reset.
     - test=reset_sweep, test=bist
     - bench, CI
   * - R17
     - A core reset of minimum length hits a run while TCK is slow or
       stopped. The ``clk`` side forgets the run, ``core_in_reset`` never shows
       so short a reset, and the request stays high, so BIST reads busy
       forever and no new run starts.
     - high
     - A run-lost flag in the ``clk`` domain is set by the core reset and
       cleared once the synchronized request is seen low. Synchronized to
       TCK, it sets ``aborted`` and drops the request.
     - test=reset_sweep (core reset with TCK stopped in mid-run)
     - bench, CI
   * - R18
     - The lane's placed cells and four macros need about 11,500 um2 of core
       at 54%, against the 9,800 um2 of the planned 148 x 66 um. Growing the
       lane to 81.5 um with its width kept made the top 1.38:1.
     - high
     - The lane's outline is derived from the routed lane's content at 54%,
       160.92 x 77.49 um, and the band is about 56 um, so the top is
       333.72 x 211.41 um (1.58:1).
     - floorplan check (aspect ratio, lane utilization), die area goals of
       both levels
     - make signoff, sign-off
   * - R19
     - The top's own logic synthesizes to 45,600 cells against the planned
       15,000, mostly registers with their load multiplexers in the lane
       FIFOs, the decoder windows, re-compression and output staging.
     - medium
     - The planned size is corrected to the measured figure, and no function
       is cut.
     - synthesis cell count against the top's size limit
     - sign-off
   * - R20
     - The decoder's ``segment_index`` loads on ``segment_load`` and clears on
       ``!rst_n | start``. A clock gate that opens on ``segment_load`` alone
       gives no edge in reset, since the scan flops have no asynchronous
       reset, so the old tile's index survives the reset runs. The TAP's
       ``ctrl`` clears on ``tap_reset`` in the same way.
     - high
     - A gate's enable includes every synchronous reset or clear of its
       group. The TAP's ``ctrl`` and ``fail_copy`` gates open on
       ``tap_reset``, the output flags' gate on ``!rst_n``. The decoder's
       ``segment_index`` and ``slice_read_index`` keep their multiplexers,
       because their loads come from deep logic.
     - reset runs of the locked bench, ``make bench-compare``, gate-level
       four-state bench
     - bench-compare passed over 24 runs; four-state failed on the third
       build's netlists on a merge pointer flop that synthesis mapped with its
       reset folded into a term of its own output (not a gate enable), and
       passes on the fourth build's, rebuilt from synthesis with the merge's
       write index changed (no unknown control output in 1,586 cycles), and
       on the fifth build's
   * - R21
     - The merge FIFO's push depends on six 48-bit compares. As a gate
       enable it must arrive ahead of the gate's early clock pin, and 1.0's
       merge decision has 51.7 ps of slack. Computing the enable a cycle
       earlier would change the exact tile cycle totals.
     - high
     - Gates open on push and write index, never on the compare result, and
       every change is cycle-exact to 1.0. A group whose gate check fails
       keeps its multiplexer (output skid entry 0, on ``m_axis_tready``).
     - ``make clock-gates-top`` and ``clock-gates-lane`` at SS, locked
       bench cycle totals, ``make bench-compare``
     - gate check run on the top's tree; the locked bench's cycle totals
       pass at both levels' sign-off on the fifth build
   * - R22
     - The chains are stitched on the placement, before the tree exists.
       The arrivals then move by up to 30 ps after global routing and
       through the wire ECO, and 1,815 of each lane's 2,500 hold buffers
       end at scan inputs.
     - medium
     - Each segment is stitched again on the tree database before hold
       repair, from the FF arrivals with derates. Its end flops stay, a
       stitch crosses to another leaf only toward a capture clock earlier
       by a guard, and the arrivals are checked again on the final layout.
     - stitch clock check of ``check-final-lane`` and ``check-final-top``
       and its bad case, hold buffer counts
     - lane rebuilt with a lockup latch on each unsafe stitch (b5b62c4):
       ``check-final-lane`` passes, 13 of its 611 hold buffers end at SI
       pins; top's third build with 1,490 such latches: its stitch check
       passes 7,094 stitches; after the ECO closure, ``check-final-top``
       passes with an 8 ps allowance from the final least clock to QN
       (31.1 ps), 342 of 2,726 hold buffers at SI pins; fourth build: the
       283-row lane passes its stitch clock check (132 of 821 hold buffers
       at SI pins) but has one 41.1 um stitch, which the scan order in macro
       channels (d3fc1f7) removes on the same placement; the top fails one
       of 6,989 stitches (23.4 ps against 8 ps), and two of its latches
       followed synchronizer first stages and failed sign-off's crossing
       check, which the flow now avoids (846549f); fifth build, with the
       top restitched on its global route: the lane passes (3,977 stitches,
       125 of 811 hold buffers at SI pins), the top's crossing check passes,
       and the top fails 2 of 7,323 stitches (20.5 and 18.8 ps, hold met only
       through their buffers), 639 of its 2,803 hold buffers at SI pins;
       sixth build: stage ``5_6_last`` puts a lockup latch on the 5 stitches
       that the final check fails or nearly fails on the routed top, and
       ``check-final-top`` passes (7,318 stitches, none over the allowance
       with hold missed without its buffers)
   * - R23
     - The top repairs hold to 12 ps on global-route parasitics, and the
       paths land 3.5 to 7 ps lower after extraction and the wire ECO,
       against a target of +10 ps.
     - medium
     - The top's margin is 20 ps, never lowered, and the hold repair is
       repeated after the wire ECO when it moves registers or leaf drivers.
     - sign-off hold at FF
     - top's third build after the ECO closure: the repair after the wire
       ECO ran in both modes (390 and 2 buffers), and sign-off reads
       +18.55 ps (func FF) and +14.37 ps (shift FF); the 283-row lane, which
       kept 8.6 ps after routing, now has a hold ECO stage too (166 buffers)
       and sign-off reads +18.7 ps; the fourth top build reads +15.14 ps;
       the fifth build reads +19.0 ps (lane) and +13.58 ps (top); the
       sixth build's top reads +14.00 ps (shift FF)
   * - R24
     - ``runs/signoff.csv`` holds an earlier build's 92.47 mW, and a 5%
       power cut fails the record check at a release.
     - medium
     - The baseline is the release 1.0 rebuild's 92.36 mW, and 1.1 is
       recorded with ``--record`` before its clean rebuild.
     - ``signoff run --release``
     - the fifth build's lane is recorded (59d4393) and passes with
       ``--release``; the top is recorded on the sixth build (f584b9b), and
       at f584b9b ``make signoff`` passes every step and ``--release``
       passes at both levels; that build is the fifth build's folder
       brought to the release commit by ``make``, which redid the top from
       stage ``5_6_last``, not a second rebuild from an empty folder
   * - R25
     - In ``shift`` ``scan_en`` is timed as an input, and ``scan_out`` is the
       AND of ``scan_en`` and the chain's last flop. That path runs from port
       to port, and the two 2.5 ns scan port budgets and the 150 ps setup
       uncertainty leave it -150 ps of the 5 ns period before any cell, at
       every corner.
     - high
     - None. The mission constraints hold ``scan_en`` low by case analysis
       and give ``scan_out`` the same 2.5 ns budget against the 1 ns period,
       so ``scan_out`` must be held by ``scan_en`` through logic alone. A
       register in front of the port would miss by more than 1.5 ns in
       ``func``. A multicycle path would need a tester that raises
       ``scan_en`` a cycle before its first strobe, which the requirements
       do not give. The gate and both port buffers are SLVT cells sized for
       the path, and the path stays a listed miss.
     - sign-off ``slack`` (``output_setup/shift`` at SS, TT and FF),
       ``make sta-flat``
     - open, listed in ``signoff/pending`` at SS, TT and FF: -230.85 ps
       (SS), -211.27 ps (TT) and -201.31 ps (FF) by the top's sign-off on
       the fourth run of the second repaired top
