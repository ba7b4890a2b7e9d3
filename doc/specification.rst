Sailing-SFC specification
=========================

Sailing-SFC converts one sparse tensor tile at a time from a compressed source
format into a compressed target format. The top level ``sfc_top`` reads the
tile from a 128-bit AXI4-Stream, expands every entry to explicit coordinates in
the target's order and deals the entries out to four identical sort lanes
(``sfc_lane``, instances ``u_lane0`` to ``u_lane3``). Each lane sorts its
quarter of the tile with a bitonic block sorter and two-way merge passes over
four SRAM macros. A four-way merge at the top collects the lanes' sorted
streams, and the re-compression unit writes the tile again as pointer and
coordinate arrays on the write stream. The block is built in ASAP7 at 1.0 GHz
as four hardened lane partitions under one top, with about 111,000 placed cells
and 20 SRAM macros. Production test is part of the design: an IEEE 1149.1 TAP,
March C- BIST at every macro and 16 scan chains.

What is visible at the ports and registers is specified in *Sailing-SFC
interface*. This manual covers the implementation behind them. Sizes and cycle
counts marked as planned are first estimates. The synthesized, placed and
measured figures replace them in the run records.

Data flow
---------

A tile enters on the west edge. ``sfc_front`` registers the stream, takes the
configuration beat and checks every beat against the beat order of
*Sailing-SFC interface*, section Beat order. ``sfc_decoder`` keeps a window of
two beats of each source array, expands the pointers into coordinates, reorders
them into the target's order and forms 64-bit entries (48-bit key, BF16 value).
It sends up to four entries a cycle, entry ``e`` to lane ``e mod 4``. A payload
beat is preceded in the stream only by the pointer beats that its first entry
needs. The decoder holds up to three payload beats while the pointer beats that
their later entries need pass through the window, so a run of empty rows or
fibres of any length never fills the window. It walks two values of the row or
fibre pointer array a cycle and labels a payload beat from up to three rows or
fibres in one cycle. The rate that this gives is derived under Tile cycles.

Each lane takes one entry a cycle. The block sorter collects ``SORT_BLOCK``
entries, sorts them in a pipelined bitonic network and writes the sorted block
as a run into one ping-pong pair of run store macros. Two-way merge passes then
read runs from one pair and write merged runs of twice the length into the
other. The two run heads and the next entry of each run are flops, so SRAM read
data only ever reaches flops. The heads of the next run pair are fetched during
the tail of the current pair. The lane's last pass does not write back. It
feeds the lane's output link directly, paced by the four-way merge.

``sfc_merge4`` holds an 8-entry FIFO for each lane link and selects the
smallest of the four flopped heads each cycle. ``sfc_recompress`` detects the
segments of the outer and middle target levels, packs four entries into each
payload beat and eight coordinates into each ``crd0`` or ``crd1`` beat, and
stores the running pointer values in the segment pointer macros. After the
last entry it reads the pointer arrays back out and writes the trailer.
``sfc_outbuf`` passes the beats to the write stream through a bypass register
or, when the stream stalls, through a 256-beat staging FIFO.

Units
-----

========================================  =========  ===============================================================
unit                                      level      function
========================================  =========  ===============================================================
``sfc_front``                             top        read stream slice, configuration beat, tile state, error checks
``sfc_decoder``                           top        source array windows, pointer expansion, reorder, entries
``sfc_slice``                             top        register slice with skid register on each lane bus
``sfc_lane``                              partition  block sorter, merge passes, BIST of its four macros
``sfc_block_sorter``                      lane       bitonic network of ``SORT_BLOCK`` inputs, serializer
``sfc_run_merge``                         lane       two-way merge, run-boundary flops, head prefetch
``sfc_merge4``                            top        8-entry FIFO per lane link, four-way select
``sfc_recompress``                        top        segments, beat packing, pointer read-out, trailer
``sfc_outbuf``                            top        bypass, 256-beat staging FIFO, write stream register
``sfc_tap``                               top        TAP controller and its registers
``sfc_bist_ctrl``                         top        ``clk`` side of the BIST handshake, run-lost flag
``sfc_bist_march``                        both       March C- engine, comparator and fail flag per macro
``sfc_reset_sync``, ``sfc_sync``          both       reset synchronizer, two-flop synchronizer
``sfc_clock_gate``                        both       ICGx1 wrapper, SE on ``scan_en``
``sfc_sram_256x64``, ``sfc_sram_256x32``  both       macro wrappers with the BIST multiplexer
========================================  =========  ===============================================================

Pipeline
--------

The entry path has the following registers. Cycle counts marked planned
belong to units whose RTL is not final and are first estimates.

=================================  ====================  ============================================
stage                              unit                  cycles
=================================  ====================  ============================================
read stream slice                  ``sfc_front``         1
configuration and order checks     ``sfc_front``         1 (planned)
window, expansion and reorder      ``sfc_decoder``       2 (planned)
top slice to the lane              ``sfc_slice``         1
lane input register                ``sfc_lane``          1
block sort                         ``sfc_block_sorter``  collect 1, network S, serializer B, output 1
merge passes                       ``sfc_run_merge``     512 a pass
lane output register               ``sfc_lane``          1
top slice from the lane            ``sfc_slice``         1
FIFO and four-way select           ``sfc_merge4``        2
entry stage and segment detection  ``sfc_recompress``    2
beat packing                       ``sfc_recompress``    up to 3
bypass register                    ``sfc_outbuf``        1
write stream register              ``sfc_outbuf``        1
=================================  ====================  ============================================

B is ``SORT_BLOCK`` and S = log2(B) (log2(B) + 1) / 2 is the number of
compare-exchange stages (3, 6 and 10 at B = 4, 8 and 16).

The merge decision closes in one cycle. Its loop runs from the head flops
through a 48-bit compare, the select, the chosen run's precomputed next
address and the BIST multiplexer to the SRAM address pin. The four-way merge
compares flopped heads only, with six 48-bit comparators. Long paths are fixed
in the RTL until placed timing at SS, with scan flops, clock gates, OCV and
uncertainty, is within 5% of the period.

Tile cycles
-----------

The tile cycle count runs from the cycle in which the configuration beat is
accepted to the cycle in which the trailer is accepted, with neither stream
stalled. Tiles do not overlap. The budget tile has 2,048 entries, carries 231
source array beats (the largest count in the workload run) and has 256
segments at both target levels.

================  =====  =====  ======
stage             B = 4  B = 8  B = 16
================  =====  =====  ======
load              744    744    744
block sort        9      16     28
merge passes      3,072  2,560  2,048
pair starts       28     24     20
drain             2,048  2,048  2,048
pointer read-out  140    140    140
fill              25     25     25
total             6,066  5,557  5,053
================  =====  =====  ======

Load
   One beat is taken a cycle. The configuration beat, the 512 payload beats
   and the source array beats give 1 + 512 + 231 = 744 cycles. A 2-D tile of
   256 rows carries 33 ``ptr0`` beats and loads in 546 cycles. The rate holds
   as long as the decoder keeps up with the stream, which is limited below.

Block sort
   After the last entry reaches a lane, its last block still needs the collect
   register, S network stages, B serializer cycles and the write register.

Merge passes
   A lane holds 512 entries in 512 / B runs. Halving the run count down to one
   takes log2(512 / B) passes, and the last of them is the drain, so
   log2(512 / B) - 1 passes of 512 cycles remain (6, 5 and 4).

Pair starts
   At B = 8 the six passes, the drain included, start 32, 16, 8, 4, 2 and 1
   run pairs, 63 in all. The heads of every pair but the first of a pass are
   fetched during the tail of the pair before and cost nothing. The first pair
   of each pass waits 4 cycles for the previous pass's last write and the reads
   of its heads and next entries. Without the prefetch the pair starts would
   cost about 126 cycles at B = 8.

Drain
   The final pass of every lane feeds the four-way merge, which takes one entry
   a cycle for 2,048 cycles.

Pointer read-out
   After the last entry the open coordinate beats are flushed and the last
   pointer values are written (about 6 cycles). The read-out then takes four
   pointer values a cycle from the two segment pointer macros, so 257 values of
   each level take 65 reads, 130 for both levels of a 3-D tile, and the last
   capture adds 2 cycles.

Fill
   The entry path into the lanes takes 6 cycles, the head path through the top
   back end 10 and the trailer about 9 more.

The decoder's load rate has four limits, and the load takes at least the
longest of them:

=================================================  ===========================
limit                                              cycles
=================================================  ===========================
read stream                                        1 a beat
segment walk (``ptr0`` of 2-D, ``ptr1`` of 3-D)    1/2 a pointer value
slice walk (``ptr0`` of 3-D)                       1 a pointer value
labels                                             1 a payload beat, 2 when three or four of its entries start a row or fibre
=================================================  ===========================

An entry starts a row or fibre when it is the first entry of it, and empty
rows and fibres count as pointer values. The stream keeps about one beat a
cycle when every limit stays within the beat count, for example on a 2-D tile
whose rows all hold two entries or more, and on a 3-D tile whose fibres all do
and whose slices are fewer than its beats. *Sailing-SFC interface*, Rate,
bounds the cycles that such tiles take over their beat count. The hold of three payload beats covers
the 3 cycles from a pointer beat that follows a payload beat to the entries of
that beat, so the pointer beats that the later entries of a payload beat need
cost no cycle.

The limits also apply over short stretches of the stream, because the decoder
holds only three payload beats and the segment queue holds five rows or
fibres. A payload beat that needs a second label cycle therefore costs the
stream a cycle unless the beats around it leave slack, and a lost cycle is not
made up later. The committed workload tiles (``signoff run
signoff/sfc_top.toml --only design,bench``, workload run) load as follows:

====  ========================  =====  ===========  ============
tile  source                    beats  load cycles  total cycles
====  ========================  =====  ===========  ============
0     2-D, 256 rows             546    546          5,283
1     3-D, 907 fibres           744    773          5,515
2     2-D, 600 rows             589    589          5,312
3     3-D, 320 fibres           600    600          5,341
====  ========================  =====  ===========  ============

Tile 1 averages 2.3 entries a fibre, and 82 of its payload beats start three
fibres or more and take a second label cycle, so it loads in 29 cycles more
than its beat count. Tile 3 has no such beat and loads at one beat a cycle.
The tiles of the bench's rate run (``+rate``) load as follows:

=====================================================  =====  ===========  ============
source                                                 beats  load cycles  total cycles
=====================================================  =====  ===========  ============
2-D, 200 rows of two entries                           127    127          938
3-D, 33 slices of 8 fibres of two entries              205    205          1,377
3-D, 512 slices of 2 fibres of two entries             835    835          5,578
3-D, one slice of 30,000 fibres, two of four entries   7,505  18,744       18,808
2-D, 2,048 rows of one entry                           770    1,023        5,749
=====================================================  =====  ===========  ============

The tile of 30,000 fibres is held by its 3,750 ``crd1`` beats and a fibre walk
of 15,001 cycles. The limiting case is one entry in every row or fibre: the
tile of 2,048 one-entry rows loads in 1,023 cycles, against 1,025 for the
segment walk and 1,024 for the labels alone.

The budget is 5,600 cycles at B = 8, and the accepted range gives at most
about 6,100 cycles, within the goal of 6,400. The workload run measures the
figure on its 2,048-entry tiles and prints it as ``FIGURE tile_cycles``.

``SORT_BLOCK`` also sets the sorter's size. The sorter holds (S + 1) B entries
of 65 bits in flops, 1,040 flops at B = 4, 3,640 at B = 8 and 11,440 at B = 16.
The lane outline below is planned for B = 8. At B = 16 the extra flops and
comparators would not fit it, so B = 16 is accepted only with a larger lane.

Head latency
------------

A lane's head entry reaches the write stream within 10 cycles. The count starts
in the cycle in which the entry is the smallest head at the lane outputs, every
lane has presented a head or its end marker, and ``m_axis_tready`` is high. It
ends in the cycle in which the payload beat that carries the entry is valid on
``m_axis_tdata``. The four-way merge can't select earlier, because a head that
has not arrived might be smaller.

============================  ======
step                          cycles
============================  ======
top slice                     1
FIFO and select               2
re-compression                2
packing (three more entries)  3
staging bypass                1
stream register               1
total                         10
============================  ======

The testbench asserts the limit on every run.

Memories
--------

================  ==============================  ======  ==================================  ===================================
memory            macros                          BIST    organisation                        use
================  ==============================  ======  ==================================  ===================================
run store         16 fakeram_256x64, four a lane  4p + j  two ping-pong pairs of 512 entries  runs between merge passes
segment pointers  2 fakeram7_256x32               16, 17  two 16-bit pointer values a word    ``ptr0`` and ``ptr1`` of the target
output staging    2 fakeram_256x64, side by side  18, 19  256 beats of 128 bits               staging FIFO of the write stream
================  ==============================  ======  ==================================  ===================================

A fakeram_256x64 is 16.72 x 42.0 um (702 um2) and a fakeram7_256x32 is
8.36 x 42.0 um (351 um2). Both have their pins on one 42 um edge on M4, which
faces the logic that drives the macro. The 20 macros cover 13,343 um2, of which
2,809 um2 lie in each lane and 2,107 um2 at the top.

The kit's behavioural models OR every write into the stored word and drive an
unknown word while ``ce_in`` is low. With them March C- fails every macro and a
merge pass writes the OR of two entries. The project therefore has its own
model of each macro, with a plain write and read data that is valid in the
cycle after a read and unknown otherwise. Every simulation names these models,
the bench on RTL and on netlists, the BIST run and the scan flush alike. The
design captures read data into flops in the cycle after each read, and the
staging read has a skid register for the beat that the stream register can't
take.

The macros have typical views only. Their timing carries a 10% derate, and
every figure that rests on their timing or power models is an estimate. Power
is estimated at 3.0 mW per fakeram_256x64 and 1.8 mW per fakeram7_256x32.

Clocks and modes
----------------

=======  ============  ============================  =============================  =========================================
clock    port          ``func``                      ``shift``                      uncertainty
=======  ============  ============================  =============================  =========================================
``clk``  ``clk``       1.0 ns                        5.0 ns                         setup 30 ps (150 ps in shift), hold 10 ps
``tck``  ``jtag_tck``  20.0 ns, asynchronous to clk  5.0 ns, in phase with ``clk``  setup 30 ps (150 ps in shift), hold 10 ps
=======  ============  ============================  =============================  =========================================

=========  ===========  ===============================================================================
mode       ``scan_en``  timed paths
=========  ===========  ===============================================================================
``func``   0            mission logic with BIST and the TAP, at 1.0 GHz and 50 MHz
``shift``  timed        scan shift at 200 MHz with both clocks in phase, functional outputs not strobed
=========  ===========  ===============================================================================

Setup closes at SS (0.63 V, 100 C) and hold at FF, with 5% OCV. Every path
between ``clk`` and ``tck`` in ``func`` passes a two-flop synchronizer or is
held stable by the BIST handshake. Such paths carry ``set_max_delay`` of one
``clk`` period without clock latency and a hold false path, never a clock
group. Clock gates are ``sfc_clock_gate`` cells, whose SE pin on ``scan_en``
keeps every gated clock running in shift. In ``shift`` ``scan_en`` is not held
by case analysis but timed as an input with the scan ports' budget, so its
paths to every scan flop, clock gate and ``scan_out`` gate are checked. SLVT
cells make up at most 25% of the cells.

Core reset
----------

``rst_n`` enters ``sfc_reset_sync`` only, a two-flop synchronizer that
synchronizes both the assertion and the release. Every flop has a synchronous
reset or none. The port view of a reset is in *Sailing-SFC interface*, section
Core reset, which also defines the edge numbers. Inside, the reset goes as
follows.

===========  ====================================================================================================
clk edge     effect
===========  ====================================================================================================
1 to 2       both synchronizer flops sample ``rst_n`` low
3            the port flop closes ``s_axis_tready`` and ``m_axis_tvalid``
4            the registered reset reaches the top logic and the lanes' ``rst_n`` pins, and sets the run-lost flag
release      the last edge that samples ``rst_n`` low
release + 2  the synchronizer output rises
release + 4  the top logic leaves reset, and the port flop opens the ports
===========  ====================================================================================================

The ports close one edge before the logic behind them is reset. A beat that
moves at edge 3 is therefore taken by logic that is not yet in reset, and it
belongs to the tile that the reset aborts. Both handshakes fall from a ``clk``
flop, so a DMA never sees them change between its clock edges. A lane that
registers its reset input leaves reset one edge after the top logic, before any
entry can reach it. The lanes, the slices and the merge FIFOs are all reset
before the ports open, so no lane link holds a stale entry afterwards. The
macros have no reset, and their read data is ignored because every valid flag
of the datapath is reset. The BIST multiplexer selects the datapath again, and
the lanes see ``bist_req`` low.

The minimum length of ``rst_n`` low is 3 ``clk`` cycles. Such a pulse contains
at least two rising edges at which ``rst_n`` is settled low, even when an edge
at either end falls in the first flop's aperture, and one such edge already
gives a synchronized reset of at least one cycle. Every later stage is a
register in series with the synchronizer, so it sees the synchronized pulse at
its full length, and one cycle clears it. The TCK side needs no longer pulse,
because the run-lost flag holds a lost run until the TAP has seen it. The third
cycle is margin over the two cycles that one settled edge needs.

The fail flags of the macros and the TAP with its registers are not changed by
the core reset.

TMS reset
---------

The TAP has no TRST. Five rising edges of TCK with TMS high reach
Test-Logic-Reset from any state, an unknown state included, so the minimum
length of a TMS reset is five TCK cycles. In Test-Logic-Reset the instruction
register selects IDCODE, and BIST_CTRL, ``aborted`` and the fail-flag copy are
cleared. The request falls with ``run``, and the ``clk`` side aborts a run in
progress at its next operation boundary and returns the macros to the
datapath. A run stopped this way is not reported as aborted, because the reset
clears ``aborted``. After a finished run ``done`` falls within 4 TCK cycles, as
after a write of ``run`` = 0, and BIST_STATUS then reads no run.

The TMS reset does not touch the ``clk`` domain otherwise. A tile in progress
converts normally.

Both resets
-----------

The two resets are independent, and either may start or end inside the other.
With both asserted, the core reset sets the run-lost flag and the TMS reset
drops the request, so the flag clears as soon as the core reset ends and the
``clk`` side sees the request low. A request raised while the core is in reset
is aborted. A request raised within 3 TCK cycles of the rise of ``rst_n`` can
be aborted as well, because the TCK side may still see the run-lost flag
through its synchronizer. In both cases ``aborted`` is set and the next request
starts a run normally. A request raised 4 or more TCK cycles after the rise of
``rst_n`` runs normally. In the four-state simulation the TAP reset completes
while ``rst_n`` is still low, and no control output is unknown after either
reset.

BIST handshake
--------------

The request crosses from ``tck`` to ``clk`` and ``done`` crosses back, each
through a two-flop ``sfc_sync``. The request flop loads on the rising edge of
TCK that leaves Update-DR, since the block has no falling-edge flop.

==========================================================  ======  =========================================
event                                                       domain  delay
==========================================================  ======  =========================================
``run`` = 1 written, request rises                          tck     Update-DR
request seen                                                clk     2 to 3 cycles
run starts, ``s_axis_tready`` held low                      clk     at once when idle, else after the trailer
March C- on the selected macros in parallel                 clk     2,560 operations, about 2,600 cycles
``done`` rises with the fail flags final                    clk     after the last compare
``done`` seen, fail flags copied                            tck     2 to 3 cycles
``run`` = 0 written, request falls                          tck     Update-DR
request low seen, ``done`` falls, macros and port released  clk     2 to 3 cycles
``done`` low seen                                           tck     within 4 cycles of the write
==========================================================  ======  =========================================

The ``clk`` side starts a run only on a rise of the request that follows a low
request seen since its own reset, and only with the datapath idle. A request
left high from before a core reset, or found high from a random start, starts
nothing. A fall of the request before ``done`` stops the run at the next
operation boundary, and ``done`` stays low. A write of ``run`` = 0 that meets
the end of a run before the TCK side has seen ``done`` sets ``aborted``.
``done`` then stays low, and the fail flags are not copied.

The fail flags are sticky in the ``clk`` domain and are cleared only at the
start of a run, never by the core reset. They stop changing before ``done``
rises and stay stable until the next run starts, so the 20-bit copy into the
TCK domain needs no synchronizer. Its paths are bounded to one ``clk`` period
and the copy is taken two TCK edges after the flags settled. A copy taken
around a core reset that follows the end of a run therefore holds the run's
real flags. *Sailing-SFC interface*, BIST_STATUS, gives when the copy is
valid.

The run-lost flag handles a core reset during a run. The flag is set by every
core reset and cleared once the ``clk`` side sees the synchronized request
low. It leaves the ``clk`` side only while the run's finished flag is clear,
so it reaches the TCK side only after a core reset that came before the run's
``done``. The finished flag and the request synchronizer have no reset, and
after a core reset that follows ``done`` they keep ``done`` high instead. When
the TCK side sees the run-lost flag with the request high it sets ``aborted``
and drops the request. With the request low it has no effect. While TCK is
slow or stopped the flag simply waits, and the ``clk`` side starts nothing
because it has not seen the request low. BIST therefore never stays busy, and
the outcome of every core reset is as given in *Sailing-SFC interface*,
BIST_STATUS. ``core_in_reset`` follows ``rst_n`` through a TCK synchronizer,
so it can miss a core reset shorter than one TCK cycle.

Scan
----

There are 16 chains. Chain ``4p + j`` runs from ``scan_in[4p + j]`` through top
segment ``4p + j``, a lockup latch at the lane boundary, segment ``j`` of lane
``p`` and out through ``scan_out[4p + j]``. Each lane has four segments of equal
length, so the chains are equal in length when the 16 top segments are, and
they are kept within 2% of each other. The TCK flops sit in the top segments,
and a lockup latch stands wherever a chain passes between TCK and ``clk``
flops. Stitching follows placement, with no stitch inside a lane longer than
25 um.

All flops are ASAP7 SDFH, whose only output is QN, so every flop inverts and a
chain inverts when it holds an odd number of them. The chain description,
generated from the final netlist, gives each chain's length and polarity, and
the scan flush simulation checks every chain against it. ``scan_out`` is gated
by ``scan_en`` at the top, so it is low and constant in ``func``.

Floorplan
---------

The top is 333.72 x 211.41 um (70,552 um2), 1.579:1. Coordinates are in
micrometres from the lower left corner.

==========  ========================================  ===========
object      area                                      orientation
==========  ========================================  ===========
lane SW     (0, 0) to (160.92, 77.49)                 R0
lane SE     (172.8, 0) to (333.72, 77.49)             R0
lane NW     (0, 133.92) to (160.92, 211.41)           MX
lane NE     (172.8, 133.92) to (333.72, 211.41)       MX
top band    (0, 77.49) to (333.72, 133.92)
keep-out    (163.546, 85.705) to (203.546, 125.705)
``u_cnt0``  (236.736, 84.672) to (245.096, 126.672)   MY
``u_cnt1``  (265.248, 84.672) to (273.608, 126.672)   R0
``u_stg0``  (273.888, 84.672) to (290.608, 126.672)   MY
``u_stg1``  (310.608, 84.672) to (327.328, 126.672)   R0
channels    x 160.92 to 172.8 in both lane rows
clock root  (166.764, 0)
==========  ========================================  ===========

A lane is 160.92 x 77.49 um with its pins on its north edge on M5, inputs at the
west end, outputs at the east end and the clock in the middle. The south lanes
are placed R0 and the north lanes MX, so every lane's pins face the band and
the inputs stay at the west end. The 11.88 um channels separate the lanes of
each row.

The top's M5 straps repeat every 5.4 um, with the VSS strap from 0.24 to
0.36 um and the VDD strap from 0.432 to 0.552 um into each step. The east
lanes stand 172.8 um from the west lanes, 32 strap steps and 400 steps of the
0.432 um macro grid, so all four lanes see the straps at the same place in
their own frame. Every lane pin on M5, the scan pins included, keeps 0.1 um
clear of both straps, that is outside 0.14 to 0.652 um of each step in the
lane's frame. The lane's pin placement and its scan stitching take this rule
from the same figures as the top's grid, and the floorplan check reads the
straps and the pins back.

Inside the lane the data flow runs from the input pins at the west end of the
north edge into the block sorter, which fills the west part of the lane from
edge to edge. The sorter writes the run store, four macros in a row on the
south edge of the east part, each ping-pong pair facing a 12 um channel with
its pin edges. The merge unit reads the run store from the band above the
macros and drives the output pins at the east end of the north edge.

The band holds all top logic. ``sfc_front`` and ``sfc_decoder`` fill its west
part, and ``sfc_merge4``, ``sfc_recompress``, ``sfc_outbuf`` and the four top
macros its east part, with the macro pins facing the logic that drives them.
``sfc_tap`` and ``sfc_bist_ctrl`` sit west of the keep-out near the channel
mouth. The output buses of NW and SW run east in the 8.2 um gaps above and
below the keep-out, and so do the decoder's buses to the inputs of NE and SE.

The keep-out (40 x 40 um, centred at 55% of the width and half the height) is
reserved for the chip's thermal sensor and process monitor at the thermal hot
spot. It carries a placement blockage and routing blockages on M1 to M7. The
rows under it are cut, and every top grid layer below M8 stops at its edge,
because a routing blockage does not stop the power grid. M8 and M9 bridge it.

=====  ==========================================  =====================================================
edge   ports                                       place
=====  ==========================================  =====================================================
west   ``s_axis_*`` (134 pins)                     band, y 80.2 to 131.2
east   ``m_axis_*`` (139 pins)                     band, y 79.2 to 132.2
south  ``clk``, ``rst_n``, ``jtag_*``, ``scan_*``  mouth of the SW to SE channel, x 163.1 to 170.6 (40 pins)
=====  ==========================================  =====================================================

The clock root is at the channel mouth. The trunk rises in the channel into the
gap below the keep-out and branches west and east to x = 80.46 and x = 253.26, the
columns of the lane clock pins, which lie symmetric about the die's centre.
Each branch rises to the middle of the band and splits north and south, 28 um
each way, to the pins of the two lanes above and below it.

Partitions route signals on M2 to M6 and the top on M2 to M7, above the cells'
pins and rails on M1. M8 and M9 carry power only.

Power grid and bumps
--------------------

The lane grid has M1 and M2 rails under M5 and M6 straps, and its supply pins
are its M6 straps. The top adds M7 straps everywhere but over the keep-out,
dropping vias onto the lanes' M6 pins, and M8 and M9 straps fed from the bumps.

Both rails share one bump grid at a 50 um pitch, with VDD and VSS alternating.
The block has 28 sites at x = 16.86 + 50i (i = 0 to 6) and y = 30.705 + 50k
(k = 0 to 3). A site is VDD when i + k is even and VSS otherwise, 14 of each. Every pad
is 16 um wide, and M9 straps of both rails pass under every pad. The IR
analysis takes its ``power.sources`` from this site list, one point on every
M9 strap of the site's rail under the pad, since a single point a bump
overstates the drop about twofold.

The specification's limit is a static drop of 3% per rail at 1.25 times the
peak power. The workload is the larger of full-rate sorting and BIST on all 20
macros at once, so the workload's power is the peak, and the drop at it may be
3% / 1.25 = 2.4%. The top and lane drops add, and the share is 1.9% for the top
and 0.5% for the lane. The lane's share is small because its cells lie close to
M5 and M6 straps that the top feeds along their whole length. The project's
power script runs both the workload and the BIST activity and uses the larger.

The macros alone draw 16 x 3.0 + 2 x 3.0 + 2 x 1.8 = 57.6 mW, about
0.82 W/mm2 over the block's 0.071 mm2.

Port timing
-----------

Inputs are driven by BUFx4_ASAP7_75t_R and outputs load 10 fF. The time left
inside is the period less the external delay and the setup uncertainty.

=====================================================  ====  =====  ==================  ==============  ========================
ports                                                  dir   mode   clock               external delay  left inside
=====================================================  ====  =====  ==================  ==============  ========================
``s_axis_tdata``, ``_tuser``, ``_tlast``, ``_tvalid``  in    func   ``clk``             400 ps          570 ps
``s_axis_tready``                                      out   func   ``clk``             450 ps          520 ps
``m_axis_tdata``, ``_tuser``, ``_tlast``, ``_tvalid``  out   func   ``clk``             450 ps          520 ps
``m_axis_tready``                                      in    func   ``clk``             400 ps          570 ps
``jtag_tms``, ``jtag_tdi``                             in    func   ``tck``             10 ns           9.97 ns
``jtag_tdo``, ``jtag_tdo_en``                          out   func   ``tck``, next rise  10 ns           9.97 ns
``scan_en``, ``scan_in``                               in    shift  ``clk``             2.5 ns          2.35 ns
``scan_out``                                           out   shift  ``clk``             2.5 ns          2.35 ns
``rst_n``                                              in    func   none                asynchronous    1 ns to the synchronizer
lane link and BIST ports (planned)                     both  func   ``clk``             600 ps          370 ps
=====================================================  ====  =====  ==================  ==============  ========================

``jtag_tdo`` is launched on the rising edge of TCK and timed against the next
rising edge, where the next TAP on the chip's chain samples it. In ``shift``
the functional outputs are not strobed, and the shift constraints say so with
one exception for each interface. Every lane port is registered at the lane's
pin, so the 370 ps inside the lane hold one buffer and a short wire, and the
600 ps outside hold the top's slice flop and the bus wire to the lane pin. The
lane's budgets are set from the top's bus paths at the first placement, and the
project's flat timing of the top with four routed lanes checks their sum at
every corner.

Sizes and margins
-----------------

====================  ==========  =============================================
item                  planned     derivation
====================  ==========  =============================================
cells, one lane       24,000      at ``SORT_BLOCK`` = 8 (23,949 synthesized)
cells, top            15,000      corrected to the 45,600 synthesized
cells, placed in all  111,000     corrected to about 157,000
macro area            13,343 um2  18 x 702.24 + 2 x 351.12
lane area             9,768 um2   148 x 66, built 160.92 x 77.49 (12,470 um2)
lane utilization      54%         placed cells and macros over the lane's core
top area              59,136 um2  308 x 192, built 333.72 x 211.41 (70,552 um2)
====================  ==========  =============================================

Utilization is the area of the placed cells and the macros over the core,
measured on the routed lane. The placed cells include the scan flops, the
clock tree, the repair and hold buffers and the spare cells. Tap cells and
fill are left out. The routed lane holds 6,582 um2, 2,809 um2 of it in the
four macros and 3,773 um2 in placed cells. At 54% that needs a core of about
12,190 um2. The core is 159.84 um wide (2,960 sites), so that a row of two
lanes with an 11.88 um channel puts the east lane 32 strap steps from the
west lane, and 76.41 um (283 rows) high, with 0.54 um from the core to the
die edge. The core of 12,213 um2 gives 53.9%, and the lane is therefore
160.92 x 77.49 um (12,470 um2). The planned 148 x 66 um lane has a core too
small for the lane's cells at 54%.

The top is two lane rows and the band, 77.49 + 56.43 + 77.49 = 211.41 um
tall and 160.92 + 11.88 + 160.92 = 333.72 um wide, 1.579:1. The band's height
is set by the keep-out and its clearances, 40 + 8.2 + 8.2 = 56.4 um, with the
north lanes rounded up to the macro grid at y = 133.92 um, and not by the
top's cells. The top's cells were planned at about 1,550 um2 and with the
macros (2,107 um2) would fill about 20% of the 19,070 um2 of band and channels
outside the keep-out. The built top has 6,468 um2 of cells, about four times
the plan, and its cells and macros fill about 45% of that area.

Each 8.2 um gap beside the keep-out carries two lane links of 67 wires, 134 in
all, on M4 and M6, which offer 170 and 128 tracks across it. The south channel
carries the 40 south-edge signals and the clock trunk on the vertical layers,
with 250 tracks of M5 across its 12 um. The north channel carries no bus, and it
keeps the lanes and their clock pins symmetric about the die's centre.

The lane link FIFO of ``sfc_merge4`` holds 8 entries, a head register and 7
more. The round trip from a pop at the merge to a new entry landing in the FIFO
is about 6 cycles (the merge's ready flop, the slice, the lane's ready
register, the lane's merge decision, its output register and the slice). The 8
entries cover it, so a lane that wins every cycle never leaves its head empty.
The FIFO lowers ready only when full, and the slice's skid register holds the
entry in flight.

The staging FIFO holds 256 beats, the depth of one macro, with two macros side
by side for 128 bits. A FIFO of SDFH flops in the area of the two macros would
hold about 30 beats. The room flag falls at 240 beats, and the margin of 16
beats covers the beats that the re-compression pipeline can still deliver
after it falls. During the drain the re-compression unit produces at most one
beat every two cycles (a payload beat every four entries and at most one
``crd0`` and one ``crd1`` beat every eight), so the FIFO absorbs a write stream
stall of about 480 cycles before the four-way merge pauses. A longer stall
pauses the sort without loss, since the lanes' last pass is paced by the merge.
