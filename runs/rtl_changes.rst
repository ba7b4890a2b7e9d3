Last RTL changes
================

Two runs on the first routed netlists called for RTL changes: the four-state
simulation (``make gates-four-state``) and sign-off's comparison of the final
netlist with the RTL (``rtl``). The changes are in commit b6a20a2.

Four-state simulation
---------------------

The run on the first final netlists of both levels failed::

   FAIL 144.0 ns: m_axis_tlast is x
   FAIL 144.0 ns: m_axis_tuser is xxxx0xxx
   FAIL 1523.0 ns: m_axis_tvalid is x
   FAIL 1525.0 ns: s_axis_tready is x
   FAIL 3485.5 ns: no trailer within 2000 cycles

``m_axis_tlast`` and ``m_axis_tuser`` came from the output stream register of
``sfc_outbuf``, which had no reset. The valid and ready outputs went unknown
through two flops whose next-state logic reads the flop's own output, so a
flop that starts unknown stays unknown in simulation although the hardware
loads 0:

- ``fetch_a[0]`` and ``fetch_b[0]`` in the lane's run merge. Every pass start
  loads the pointers, but the synthesized logic for bit 0 reduces to
  ``~q & q``. The lanes' read addresses, then their output entries, went
  unknown after the first pass start.
- ``read_index`` in the top's four-way merge. It has a reset, but synthesis
  folded the wrap to zero into the reset, and the flop stayed unknown through
  the reset.

The trace was made on the netlists with waveform dumps. Holding the D inputs
of those flops at 0 during reset in a copy of the bench made the run pass, and
so did a synthesis of both levels with the changes below (synthesized
netlists, before placement). The run on the final netlists is in the top's
sign-off record.

Comparison with the RTL
-----------------------

The top's ``rtl`` check on the first final netlist failed 3 of its 6 items::

   fail outputs: 2 of 141 outputs differ from the RTL: jtag_tdo, jtag_tdo_en
   fail registers: 286 of 8337 registers' next states differ from the RTL
   note: 4 registers of the RTL have no partner: u_recompress.pointer_kind[2],
         u_tap.state[0], u_decoder.field2[0], u_decoder.field1[0]

Yosys had recoded the TAP controller and the decoder's field states, so
their registers had no partner, and everything they feed differed. With
``synth -nofsm`` the states keep the RTL's encoding. A floorplan of the new
netlist then left one register, because synthesis had merged bit 2 of the
pointer beat's kind with the inverse of bit 1. The beat now keeps its level
in one flop, and its kind is decoded from it. ``signoff run --only rtl`` on a
floorplan of that netlist::

   PASS  rtl          6 of 6 items passed, 33 s

Changes
-------

==================  ====================================================  ==============================
unit                change                                                reason
==================  ====================================================  ==============================
``sfc_outbuf``      ``m_axis_tlast`` and ``m_axis_tuser`` reset to 0      four-state run
``sfc_run_merge``   fetch pointers reset to 0                             four-state run
``sfc_merge4``      read index wraps by subtraction                       four-state run
``sfc_recompress``  pointer beat keeps its level, kind decoded from it    ``rtl``, merged register
synthesis           ``-nofsm``                                            ``rtl``, recoded states
==================  ====================================================  ==============================

After the changes, ``signoff run --only design,bench`` passed at both levels
(15 of 15 and 16 of 16 items), and ``--only mutants,coverage`` gave the same
survivors as before (lane 27 of 30 and 19 of 20, top 29 of 30 and 20 of 20), with
lines and branches at 100% and 100% (lane) and 99.8% and 99.6% (top).
The lane has 23,949 cells after synthesis and the top 45,572 (the build of
commit de230a4).

The fix for ``read_index`` depends on how synthesis maps the counter. A
later synthesis could fold a wrap into a reset again, and only the
four-state run would show it.

Read stream rate of the decoder
-------------------------------

The workload run of the top's bench (``signoff run signoff/sfc_top.toml
--only design,bench``) met the old tile goal but not the specification's goal
of 5,700 cycles on every tile::

   tile 1: load 1310 cycles for 744 beats, payload beats over 2044 cycles, 6055 cycles in all
   FIGURE tile_cycles 5616

Tile 1 is a 3-D tile with 907 fibres of 2.3 entries on average. The decoder
walked one value of the fibre pointers a cycle, so the walk alone needed about
907 cycles for 744 beats. Its labels took entries from the two head segments
of the segment queue and released one segment a cycle, so a payload beat whose
entries lay in more than two fibres took a cycle for every further fibre. The
decoder also held a single payload beat. The pointer beats that follow a
payload beat pass the windows, but its entries waited about 3 cycles for the
walk and the labels, and the next payload beat stalled the stream while they
waited. Tile 0, whose 256 rows hold 8 entries each, loaded in 601 cycles for
546 beats.

The decoder now holds three payload beats in a ring, which covers the 3
cycles. The segment walk reads an aligned pair of pointer values a cycle and
takes up to two of them, the second only if its own slice, coordinate and
floor checks pass, so an order or pointer error is still reported on the value
that holds it. The segment queue holds five segments and takes two pushes a
cycle, and the labels take entries from the three head segments and release
up to two a cycle. The registered slice compare covers the offsets 0 to 3 of
the walk count. To keep the new control off the carry chains, the walk's
counters select precomputed sums, and the queue decodes its write slots from
the count for each number of pops.

The same change adds a concurrent assertion to ``sfc_bist_march``: the BIST
clock gate's enable is low outside a run, which lasts from the request to
done. It passes in every run of both benches. It fires on the mutant of the
lane's arming condition (``armed`` set while the request stays high after a
run) in an RTL simulation of ``+test=bist +seed=10`` with the mutation made in
lane 1 by hand, 5,131 ns into the run. Sign-off's mutants check simulates a
Yosys netlist that carries no assertions, so the mutant still survives there.

========================================  ===============  ===============
figure                                    before           after
========================================  ===============  ===============
tile 0 (2-D, 256 rows), load / total      601 / 5,338      546 / 5,283
tile 1 (3-D, 907 fibres), load / total    1,310 / 6,055    795 / 5,537
tile 2 (2-D, 600 rows), load / total      855 / 5,578      589 / 5,312
tile 3 (3-D, 320 fibres), load / total    746 / 5,487      618 / 5,359
``FIGURE tile_cycles``                    5,616            5,374
top cells after synthesis                 45,572           49,693
decoder cells, synthesized alone          10,971           15,297
decoder's worst path in the top, SS       850.8 ps         902.8 ps
decoder's worst path alone, SS            878.1 ps         921.2 ps
lines / branches covered (top)            99.8% / 99.6%    99.8% / 99.6%
mutants caught (top), all / control       29 of 30, 20/20  29 of 30, 20/20
========================================  ===============  ===============

The tile figures come from the workload run before and after the change, and
the bench's exact totals were taken again from it. ``--only
design,bench,coverage,mutants`` passed for the top, and ``--only
design,bench`` for the lane. The cells come from ``flow/synth/sfc_top.tcl`` on
both RTL versions and from the same mapping run on the decoder alone. The
paths were timed with OpenSTA on those netlists at SS with an ideal 1.0 ns
clock, the top with its mission mode constraints and the decoder alone with
its inputs 100 ps after the clock. The decoder's unit testbench passes and
gained a check that the 256-row and 256-fibre tiles load at one beat a cycle,
which fails on the old RTL (619 cycles for 546 beats).

Two limits are not met. The decoder's worst path is about 50 ps deeper than
before, with 38.5 ps of slack in the top's synthesis and 21.2 ps alone. The
worst paths are the segment read index, whose load now waits for the walk's
second value, the queue's write slots and, in the top, the unchanged slice
walk, which moved from 866.6 to 902.8 ps with the mapping. The top's cells rise
by 4,121, mostly the two extra payload beats, the pair read and the wider
queue. Neither placement nor the netlist simulations were run on the change.

Clock gates in the lane, release 1.1
------------------------------------

ASAP7 has no flop with an enable, so every register that holds its value is a
flop behind a multiplexer and is clocked every cycle. At release 1.0 the lane
had 9 clock gates, on the sorter's collect and stage registers, the run
merge's entry registers and the BIST sequencer. For release 1.1 every other
register group of 8 or more bits with one enable was reviewed. The groups were
taken from the lane's coarse synthesis (Yosys ``synth -flatten -noabc -nofsm``
up to the fine mapping), which lists each ``$dffe``, ``$sdffe`` and
``$sdffce`` cell with its enable and synchronous reset. Registers that load
every cycle (the port registers, the output queue, the sorter's output entry)
have no enable there and were left alone.

Three groups load through ``sfc_clock_gate`` now. The multiplexer that held
each of them is gone, and the gate's enable is exactly the old load
condition:

====================================  ====  ==============================  ==================
register group                        bits  gate enable                     gate
====================================  ====  ==============================  ==================
``hold_data``, ``hold_last``          65    ``take & ~loading``             ``u_hold_gate``
``u_merge.out_data``, ``out_addr``    73    ``go``                          ``u_output_gate``
``u_merge.write_count``               9     ``rst_n & (start | go)``        ``u_count_gate``
====================================  ====  ==============================  ==================

None of these registers has a reset. ``write_count`` holds while ``rst_n`` is
low, so its enable includes ``rst_n``. Its clear on ``start_pass`` needs no
term of its own, because ``start_pass`` is ``start`` or the end of a pass, and
a pass ends only in a ``go`` cycle. ``scan_en`` opens every gate in shift
through the wrapper, and no BIST logic changed.

The enables were timed with OpenSTA on the synthesized lane at SS with
``constraints/sfc_lane_func.sdc`` and an ideal clock. The clock pin of a gate
is placed ahead of its flops in the clock tree. In the final report of the
routed lane of release 1.0, a stage gate's clock pin sees 65.8 ps of latency
against 241.1 ps at the flop that drives its enable, so about 175 ps of each
slack below is taken by the tree.

=========================================  ========  ========
gate enable pin                            arrival   slack
=========================================  ========  ========
``u_hold_gate``                            191.8 ps  719.5 ps
``u_merge.u_output_gate``                  278.9 ps  629.3 ps
``u_merge.u_count_gate``                   354.6 ps  563.1 ps
``u_sorter.u_collect_gate`` (release 1.0)  274.6 ps  633.7 ps
=========================================  ========  ========

``go`` is three levels of logic from flops (``queue_valid[1]`` through the
lane's ``merge_space``), one level more than the two an enable is meant to
have, but it has no compare in it. It was gated because it arrives within
5 ps of the collect gate's enable of release 1.0, with about 450 ps to spare
after the tree's offset.

The other groups keep their multiplexers:

======================================================  ======  ================================================
register group                                          bits    enable, and why it is kept
======================================================  ======  ================================================
``u_merge.head_a``, ``next_a``, ``head_b``, ``next_b``  4 x 64  ``take_run_a`` and ``take_run_b``, from the
                                                                one-cycle merge decision
``u_merge.fetch_a``, ``fetch_b``                        2 x 10  ``read_run_a`` and ``read_run_b``, from the
                                                                same decision
``u_merge.left_a``, ``left_b``                          2 x 10  ``take_run_a``, ``take_run_b`` and ``pair_done``
``u_merge.final_pass``, ``entries``, ``run_length``     22      ``start_pass``, from ``pair_done``
``u_merge.pair_base``                                   11      ``start_pass`` and ``pair_done``
``u_sorter.taken`` (``sorted_count``)                   10      ``done``, a 10-bit equality of the two counters
``u_sorter.emitted``                                    10      ``emit``, an 8-way select of the pad bits, and
                                                                ``done``
``u_bist.count``                                        8       ``sfc_bist_march`` is shared with the top's BIST
                                                                controller and is not changed here
======================================================  ======  ================================================

The merge decision compares the two 48-bit head keys and has 51.7 ps of slack
at SS, so an enable taken from it would fail the gate's setup check by more
than 100 ps. ``pair_done`` can be written without the compare, but it still
needs ``go`` and a 10-bit compare of the run count, four to five levels. The
sorter's two counters need four to five levels as well. The entry registers
of the run merge stay on the gated clock of ``u_data_gate``, which runs only
during the merge passes.

=================================  ================  ================
synthesized lane                   before            after
=================================  ================  ================
cells                              23,949            23,644
flops                              4,579             4,579
clock gates                        9                 12
area with macros (Yosys)           5,763.8 um2       5,742.7 um2
sorter cells / flops               17,095 / 3,666    17,004 / 3,666
run merge cells / flops            2,628 / 368       2,671 / 368
output queue cells / flops         1,310 / 200       1,246 / 200
BIST cells / flops                 404 / 32          405 / 32
other cells / flops                1,598 / 313       1,448 / 313
logic cells shared by units        910               866
=================================  ================  ================

Both columns are ``make synth-lane``, before on the RTL of release 1.0 and
after on the RTL of commit b26a307. The units come from
``scripts/lane_units.py`` on the flat netlist. Flops and gates keep their RTL
names, and a logic cell counts with the unit whose registers, macro pins or
ports it feeds. The sorter did not change, so its 91 fewer cells, like the
run merge's 43 more, are a different mapping of the flat design by ABC. Only
the total of 305 cells is a result, of which 147 are the multiplexers removed.

Every change is cycle-exact to release 1.0. ``make bench-compare`` builds the
top bench and the lane bench on the RTL of b19b9fd and on the working RTL,
with probes bound into ``sfc_top`` and ``sfc_lane``, and compares every output
port of the top and of each lane at every clock edge::

   PASS cycle compare: working RTL is cycle-exact to b19b9fd at every output of sfc_top and sfc_lane over 24 runs

The 24 runs are the 12 of the top bench in the designs' bench lists and the
12 of the lane bench. ``make bench-compare-bad``, which delays the lane's
``bist_done`` by a cycle in a copy of the RTL, fails. The top bench still
passes there, and the compare finds the difference::

   FAIL top.test=bist,seed=10: sfc_lane.sfc_tb.dut.u_lane0.u_cycle_lane_probe differs at line 5132
     reference: 5131 0 0 0000fd3d00e5c1a2 0 1 0 0
     bad: 5131 0 0 0000fd3d00e5c1a2 0 0 0 0

``signoff run --only bench`` passed at both levels (15 of 15 and 16 of 16
items) with ``bench_tile_cycles`` at 5,374, and the longest run took 2.9 s
(lane) and 4.0 s (top) against the bench's 6 s. ``--only design,lock`` and
``--only size`` passed for the lane. The layout was not rebuilt, so the gates'
setup and hold checks on a built clock tree, the equivalence and RTL
comparisons of a final netlist, the netlist simulations, coverage, mutants and
power were not run. The lane's hand-off views are still those of release 1.0.

Clock gates at the top, release 1.1
-----------------------------------

The first synthesis record (First synthesis and the sort block size) traced
the size of the top's own logic to its loaded registers. ASAP7 has no enable
flop, so each loaded bit costs a multiplexer and is clocked every cycle.
Release 1.0 synthesized to 49,693 cells at the top, against an estimate of
15,000. In release 1.1 the loaded register groups of the top's own units
take their clock through ``sfc_clock_gate`` instead, one gate for each group
with one enable, and the top's ``scan_en`` goes to every unit with a gate so
that shift opens them all. The lanes and the BIST march are unchanged.

Gated groups
~~~~~~~~~~~~

====================  ==========================================================  =====  =====
unit                  groups                                                      bits   gates
====================  ==========================================================  =====  =====
``sfc_slice`` (8)     output and skid registers                                   1,040  16
``sfc_merge4``        28 lane FIFO entries, output register                       1,885  29
``sfc_decoder``       3 payload holds, 6 array windows, configuration, 4 entries  1,480  14
``sfc_front``         head word, skid word, beat register                         398    3
``sfc_recompress``    entry stage, pointer writes, 17 packer slots, 6 beats       1,173  26
``sfc_outbuf``        input, 256 beat-kind rows, 2 skid entries, stream, control  1,298  261
``sfc_tap``           ``dr_shift``, ``ctrl``, ``fail_copy`` (TCK)                 73     3
====================  ==========================================================  =====  =====

Bits are counted in the RTL. The trailer beat's constant bits are removed by
synthesis.

Every gate opens on the same condition as the old load, and the data and the
cycle of every load are unchanged. Three groups are flops without an
asynchronous reset whose reset is synchronous, so their gates also open on
that reset: ``m_axis_tuser`` with ``m_axis_tlast`` (``!rst_n``), and the TAP's
``ctrl`` and ``fail_copy`` (test-logic-reset). Three enables are wider than
the old load, so that a late decision stays off the gate. The extra loads
write registers that nothing reads before their next proper load:

- A lane FIFO entry is gated on the push and the write index. It is also
  written when the beat goes straight to the head register, which happens
  only with the store empty, so the slot is free.
- The front's skid word is gated on a push at a fill of one, without the
  pop. The skid word is read only at a fill of two.
- The output buffer's skid entry 1 is gated on an incoming beat with a
  non-zero skid count, without ``m_axis_tready``. Entry 1 is read only at a
  count of two.

The decoder's array windows drop ``accept`` from their enables. A pointer or
coordinate beat is ready exactly when its own array has room, so its gate
opens on ``beat_valid``, the kind and that free flag. The payload ring keeps
its room term, which reaches the lane handshake through ``join_fire``.

Cells and flops by unit
~~~~~~~~~~~~~~~~~~~~~~~

``make unit-cells`` (``scripts/unit_cells.py``) counts the cells of the flat
synthesized netlist by unit. A flop or gate belongs to the unit in its name,
or to the instance whose output drives the net that it is named after.
Logic cells are counted with the nearest named cell that they feed, and cells
feeding only the lanes, macros or ports go to the rest. The totals agree with
``cells.txt``.

================  =========  =========  =====  =====
unit              cells 1.0  cells 1.1  flops  gates
================  =========  =========  =====  =====
``u_front``       2,435      1,508      458    3
``u_decoder``     14,888     11,009     2,255  14
``u_in_slice``    2,716      1,457      532    8
``u_out_slice``   2,627      1,203      532    8
``u_merge4``      12,525     7,856      2,186  29
``u_recompress``  4,984      2,844      1,167  26
``u_outbuf``      8,046      5,171      1,332  261
``u_tap``         464        347        82     3
``u_bist_ctrl``   463        396        51     1
rest              545        948        8      0
total             49,693     32,739     8,603  353
================  =========  =========  =====  =====

The flops are the same 8,603 in both netlists. The gates are those of
release 1.1, against the single BIST gate at 1.0. The fall of 16,954 cells is
larger than one multiplexer a bit, because the mapped enable of a
``DFFHQNx1`` also takes an inverter and part of a shared buffer tree. The 1.0
figures come from ``make synth-top`` with ``SYNTH_RTL`` set to the RTL of
commit b19b9fd, and the 1.1 figures from ``make synth-top`` on the RTL of
this change.

Groups that keep their multiplexer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================================================================  =========================================================
group                                                                   reason
======================================================================  =========================================================
merge head registers (4 x 65)                                           load follows ``pop``, the merge's compare result
decoder ``out_outer``, ``out_middle``, ``out_mask``                     ``label_advance`` rests on the queue-end compares
decoder segment queue (5 x 44)                                          pops come from the queue-end compares
decoder ``part_outer``, ``part_middle``                                 loaded every cycle, no enable
decoder ``read_*``, ``segment_index``, ``value_before``, walk counters  ``segment_load`` and ``walk_take`` wait for the walk
decoder ``slice_read_index``, ``outer_value``, ``slice_*`` registers    ``slice_load`` and ``slice_take`` rest on 16-bit compares
decoder ``coord_low``, ``coord_next``                                   ``coord_pop`` rests on 13-bit compares
front beat counters ``left_*``                                          their enables depend on ``beat_bad``
recompress ``count*``, ``total*``, ``pair_low*``, ``entries``           shallow enables with the tile clear, not done yet
outbuf ``write_pointer``, ``read_pointer``                              8 bits with reset, not done yet
======================================================================  =========================================================

Deepest enables
~~~~~~~~~~~~~~~

The gate enables were timed with OpenSTA on the synthesized netlist at SS,
with an ideal 1.0 ns clock, 400 ps on the stream inputs and ``scan_en`` at 0.
The clock-gate setup check at each ``ENA`` pin gave these smallest slacks:

==================================  ==========================  ========
gate                                start                       slack
==================================  ==========================  ========
``u_outbuf.u_skid0_gate``           ``m_axis_tready``           290.4 ps
``u_front.u_head_gate``             decoder ``beat_ready``      318.7 ps
``u_decoder.u_config_gate``         decoder ``beat_ready``      417.0 ps
``u_front.u_beat_gate``             decoder ``beat_ready``      422.8 ps
``u_outbuf.u_stream_gate``          ``m_axis_tready``           457.2 ps
``u_outbuf.u_control_gate``         ``m_axis_tready``           457.3 ps
``u_decoder.g_hold[*].u_gate``      ``join_fire``               486.7 ps
==================================  ==========================  ========

These gates are the ones to watch in the layout's clock-gate checks, where the
gate's clock pin sits ahead of its flops. The 256 row gates of the beat-kind
store share ``stage_write`` and ``write_pointer``, and ``input_kind`` drives
257 loads in the unbuffered synthesized netlist.

On the top's first clock tree with these gates (``make clock-gates-top`` on
the tree stage, with release 1.0's lane views), the clock pin of
``u_outbuf.u_skid0_gate`` arrived 132 ps ahead of the free tree's mean and
its enable, which follows ``m_axis_tready``, missed the clock-gate check by
51.5 ps. Skid entry 0 therefore keeps its multiplexer, and the top has 352
gates. ``make bench-compare`` passed again over the 24 runs, and
``make synth-top`` gave 33,031 cells.

Checks
~~~~~~

``make bench-compare`` passed with the lane's clock gates of release 1.1
merged in. Every output of ``sfc_top`` and of each ``sfc_lane`` is the same
in every cycle as at commit b19b9fd, over the 12 top and 12 lane bench runs::

   top.test=workload                                                            22417      5  same
   top.test=reset_sweep,seed=11                                                275388      5  same
   lane.test=bist,seed=8                                                        29613      1  same
   PASS cycle compare: working RTL is cycle-exact to b19b9fd at every output of sfc_top and sfc_lane over 24 runs

``signoff run signoff/sfc_top.toml --only bench`` passed (16 of 16 items,
``bench_tile_cycles`` 5,374, tile totals of 5,283, 5,537, 5,312 and 5,359
cycles), and so did ``--only coverage`` (3 of 3 items). The gated clocks slow
the simulation. Wall times vary with the machine's load (7 on 15 cores during
these runs) by up to a second:

====================================  ===========  ===============  ===========
run                                   1.0          top gates alone  both levels
====================================  ===========  ===============  ===========
``reset_sweep``, seed 8               1.85 s       3.22 s           4.19-4.92 s
``reset_sweep``, seed 11              1.77 s       3.17 s           4.65-4.70 s
each of the other ten                 0.06-0.22 s  0.18-0.43 s      0.23-0.60 s
all twelve (``rtl_simulation_s``)     5.0 s        9.6 s            12.9 s
====================================  ===========  ===============  ===========

The two reset sweeps use up to 82% of the 6 s limit of a run, which is not a
comfortable margin. The beat-kind store's 256 row gates are not the main cost.
With that store back on its multiplexers, the sweeps took 2.53 and 2.75 s with
the top's gates alone and 3.98 to 5.48 s with both levels.

Not run on this change: sign-off's ``equiv`` and ``rtl`` checks, which need a
final netlist, the gate-level simulations, mutants, placement and timing with
a clock tree. The unit testbenches had ``scan_en`` connected to 0 but were not
run.

Four-state simulation, release 1.1
----------------------------------

The four-state bench on the final netlists of the ECO-closed third 1.1 build
failed as the note on ``read_index`` above foresaw, this time on
``write_index`` of the same merge::

   FAIL 1527.0 ns: m_axis_tvalid is x
   FAIL tile: s_axis_tready unknown in 2157 of 2203 cycles, first at 1529.0 ns

Synthesis mapped ``u_merge4.write_index[2][0]`` as
``AOI21(QN, r, AND2(INV(QN), r'))``, with ``r`` and ``r'`` from the reset, so
the flop stays unknown through the reset in simulation. Lane 2's first push
then gave two FIFO entries' clock gates an unknown enable. ``write_index`` now
wraps by subtraction too, which is the same function modulo 8 (a yosys
equivalence check of the two versions of ``sfc_merge4``), and ``make
bench-compare`` passed on it::

   PASS cycle compare: working RTL is cycle-exact to b19b9fd at every output of sfc_top and sfc_lane over 24 runs

On a synthesis of the changed RTL (the netlist before placement) the bench
passes, and the four ``write_index`` registers map with a plain synchronous
reset.

==================  ====================================================  ==============================
unit                change                                                reason
==================  ====================================================  ==============================
``sfc_merge4``      write index wraps by subtraction                      four-state run, release 1.1
==================  ====================================================  ==============================

The layout of release 1.1 in the recovery record was built before this
change, so its final netlists still hold the old mapping, and the change
takes effect with the next top build from synthesis.
