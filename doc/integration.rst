Sailing-SFC integration notes
=============================

Sailing-SFC (``sfc_top``) is a hard block in ASAP7 that converts sparse tensor
tiles between compressed formats at 1.0 GHz. It holds four hardened lane
partitions (``sfc_lane``) and four SRAM macros of its own. The sparse tensor
accelerator carries two instances, one for each tensor DMA pair. The read DMA
feeds the block's read stream and the write DMA takes its write stream. The
block's TAP joins the chip's TAP chain. The port-level behaviour is specified
in *Sailing-SFC interface*, and the block's floorplan, clocking and power grid
in *Sailing-SFC specification*.

The tables included below are generated from the final layouts by ``make
integration-tables`` and name their generator and source in their first line.
The copies in this revision were generated from the final layouts of
release 1.1 (commit f584b9b).

Outline and pins
----------------

The block is a rectangle, and its core fills the die. The read stream's
pins are on the west edge, the write stream's on the east edge, and clock,
reset, TAP and scan pins on the south edge. The read DMA should sit west of
the block and the write DMA east of it.

.. include:: integration/sfc_top_layout.rst

.. include:: integration/sfc_top_pins.rst

Keep-out and layers
-------------------

The block keeps a 40 x 40 um area free for the chip's thermal sensor and
process monitor at its thermal hot spot (the blockages in the outline table).
The area has a placement blockage and a routing blockage on M1 to M7, and the
rows under it are cut, so it holds no cells and no routing of the block below
M8. The block's M8 and M9 power straps cross it.

The block routes signals on M2 to M7 and carries its bump straps on M8 and M9.
No layer over the block is free for chip signals, because M8 and M9 carry the
power grid at a 5 um strap pitch.

.. include:: integration/sfc_top_layers.rst

Bumps and power
---------------

The block is fed from bumps on one 50 um grid shared by both rails, with VDD
and VSS in a checkerboard. The chip's bump map must place a bump of the given
rail on each site, with pads 16 um wide. Each pad feeds three M9 straps of its
own rail, and the sign-off's IR analysis feeds each rail at three points along
each of these straps (the ``[power]`` table in ``signoff/sfc_top_power.toml``,
written by ``make power-sources`` from ``flow/lib/bumps.tcl``).

.. include:: integration/sfc_top_bumps.rst

The specification's limit on static IR drop is 3% per rail at 1.25 times the
peak power, measured from the bumps, split into 1.9% for the top and 0.5% for
the lanes. The lane is analysed alone from its M6 pin shapes and the top from
the bump feed points. Any drop in the package or the chip's bump network
comes on top of these and is the chip's to budget.

.. include:: integration/power.rst

Clocks
------

``clk`` is the core clock at 1.0 GHz and enters at the south edge, where the
block's clock root sits. ``jtag_tck`` runs at up to 50 MHz and is asynchronous
to ``clk``. TCK may be stopped in mission mode. A BIST run needs both clocks,
and its result is read through the TAP. The insertion delays below come from
``make sta-clocks``, which times both levels with propagated clocks on their
extracted parasitics.

.. include:: integration/clocks.rst

The port budgets of *Sailing-SFC specification* count from the clock edge at
one reference register of the top, the register nearest the mean arrival of
the top's own registers. An input budget is the time from that edge to the
signal at the pin, and an output budget the time from the pin to the next
edge there. The chip's clock tree must therefore place the arrival of its own
launching and capturing registers at the block's ``clk`` pin plus the mean
latency above, within the chip's own skew margin. The Liberty views contain
the insertion delay, so the chip's timing needs no separate latency for the
block.

Resets
------

``rst_n`` is active low and asynchronous to ``clk`` in both directions. The
block synchronizes its assertion and its release, so the chip's reset may come
from any domain. ``clk`` must run while ``rst_n`` is low, and the reset must
last at least 3 ``clk`` cycles. The edges below are counted as in
*Sailing-SFC interface*, Core reset, where edge 1 is the first rising edge of
``clk`` that samples ``rst_n`` low and edge release the last.

============================  ================================================================
``clk`` edge                  what the DMAs see
============================  ================================================================
3                             ``s_axis_tready`` and ``m_axis_tvalid`` fall after this edge, from a ``clk`` flop, even with a write beat pending
4 to release + 4              no beat moves, and the tile in progress is lost with its output
release + 4                   the ports may open after this edge, and the block waits for a configuration beat
============================  ================================================================

The read DMA must start its next transfer with a configuration beat, and the
write DMA must discard a tile that stops without ``tlast``. A beat accepted
before the ports close belongs to the tile that the reset aborts.

The TAP has no TRST and is reset by five rising edges of TCK with TMS high,
from any state including its unknown state after power-up. The TMS reset
leaves the streams alone unless a BIST run is in progress, which it drops and
aborts, and the read stream opens again once the request has fallen. The core
reset does not reset the TAP, its registers or the fail flags of the BIST. It
ends a BIST run, which is then reported as given in *Sailing-SFC interface*,
BIST_STATUS. The chip needs no order between the two resets.

Test access port
----------------

The TAP follows IEEE 1149.1 and must sit on a chain that the chip resets with
TMS. Its instructions and registers are given in the chain and TAP register
description, which is generated from the final netlists and the TAP's RTL.

====================  ========================================================
item                  value
====================  ========================================================
instruction register  4 bits, captures ``0101``
IDCODE                ``0x15FC0001``, selected after reset
BYPASS                1 bit, captures 0, code ``1111`` and every unused code
inputs                ``jtag_tms``, ``jtag_tdi``, 10 ns before the rising edge
output                ``jtag_tdo``, 10 ns before the next rising edge
output enable         ``jtag_tdo_en``, high in Shift-DR and Shift-IR only
====================  ========================================================

The block launches ``jtag_tdo`` on the rising edge of TCK, and it has no
falling-edge flop. IEEE 1149.1 requires TDO to change on the falling edge at
the chip's boundary, so the chip's TAP chain must retime the chain's output
with a falling-edge flop at its own TDO pin. Between this TAP and the next TAP
on the chip, TDO connects to TDI directly, and the next TAP samples it on the
rising edge, which is the edge that the block's 10 ns output budget is timed
against.

Scan
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``. The
tester raises ``scan_en`` to shift and drives ``clk`` and ``jtag_tck`` in phase
at up to 200 MHz, so the chip must give the tester a path to both clock pins
with matched delay. Scan inputs and outputs have budgets of 2.5 ns against that
5 ns clock at the block's pins. ``scan_out`` is low while ``scan_en`` is low.
No functional output is held during shift, so the chip must keep the DMAs
from acting on the stream ports while ``scan_en`` is high.

Every chain passes through the top and one lane, with lockup latches between
clock trees, and both of its ends are timed against the rising edge. The
chains invert, because the block's scan flops have an inverting output.
Capture cycles exercise mission paths, which are timed at 1.0 GHz on ``clk``
and 50 MHz on TCK, so a capture pulse on ``jtag_tck`` must come at least 20 ns
after the previous one.

Spare cells
-----------

Both levels carry clusters of spare cells on an even grid over the core, for
a later functional fix in metal alone. Each cluster ties its inputs low
through a tie cell of its own and leaves its outputs open. The spare flops
are plain flops and are on no scan chain.

.. include:: integration/sfc_top_spares.rst

.. include:: integration/sfc_lane_spares.rst

Timing models
-------------

The top's Liberty views (``sfc_top_ss.lib``, ``sfc_top_tt.lib``,
``sfc_top_ff.lib``) are written from the routed top with its extracted
parasitics and propagated clocks, one corner a session, in ``func`` mode.
Every arc includes the block's own clock insertion delay, and no driving cell
is counted into the input arcs, so the chip's timing applies its own drivers
and loads at the block's pins. The models cover mission mode only. Shift
timing across the block's boundary must be done with the scan-inserted
netlist, the SPEF and the ``shift`` SDC.

The lane's views (``sfc_lane.lef`` and ``sfc_lane_{ss,tt,ff}.lib``) are those
that the top is built and signed off on. The chip needs them only to time the
top hierarchically from its netlist, with each ``u_lane`` instance as a cell
of the lane's view of the same corner. The SRAM macros have a typical view
only, which the SS and FF sessions also read with a 10% derate, so figures
near the macros in the SS and FF views are estimates.

The kit has one extraction rule set and no RC corners, so each level has one
SPEF, which serves SS, TT and FF alike.

Hand-off views
--------------

``make handoff`` collects the views of both levels in ``build/handoff/``,
which is not part of the repository, with a manifest (``manifest.json`` and
``manifest.txt``) that names each file's generator, size and checksum and the
commit of the tree, with any uncommitted files. ``make views`` copies the LEF
and Liberty views into ``views/``, where the sign-off of each level compares
them with the ones just built.

==================================  ======================================================  ==========================================
view                                content                                                 file in ``build/handoff/LEVEL/``
==================================  ======================================================  ==========================================
GDS                                 full layout, the top with its four lanes                ``LEVEL.gds``
LEF abstract                        outline, pins and blockages                             ``LEVEL.lef``
Liberty, SS, TT and FF              port timing, one corner a session                       ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
scan-inserted netlist               the final netlist                                       ``LEVEL.v``
SPEF                                parasitics of the routed level, for every corner        ``LEVEL.spef``
SDC                                 port constraints of ``func`` and ``shift``              ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
post-route SDC                      the ``func`` constraints as the flow applied them       ``LEVEL_route.sdc``
chain and TAP register description  chains, instructions, registers and the BIST procedure  ``doc/test/`` (``make gates-description``)
==================================  ======================================================  ==========================================
