Sailing-SFC integration notes
=============================

Sailing-SFC (``sfc_top``) is a hard block of 307.8 x 223.29 um in ASAP7 that
converts sparse tensor tiles between compressed formats at 1.0 GHz. The sparse
tensor accelerator carries two instances, one for each tensor DMA pair. The
read DMA feeds the block's read stream and the write DMA takes its write
stream. The block's TAP joins the chip's TAP chain. This note gives what the
chip must provide and what the block hands over. The port-level behaviour is
specified in *Sailing-SFC interface*, and the block's floorplan, clocking and
power grid in *Sailing-SFC specification*.

Placement and pins
------------------

=====  ==========================================  =====================================
edge   ports                                       place (um from the lower left corner)
=====  ==========================================  =====================================
west   ``s_axis_*`` (134 pins)                     y 86.1 to 137.1
east   ``m_axis_*`` (139 pins)                     y 85.1 to 138.1
south  ``clk``, ``rst_n``, ``jtag_*``, ``scan_*``  x 150.2 to 157.6 (40 pins)
=====  ==========================================  =====================================

The read DMA should sit west of the block and the write DMA east of it. The
block routes signals on M1 to M7 and carries its power grid on M8 and M9, so it
leaves no tracks for chip signals over it.

The block keeps a 40 x 40 um area free for the chip's thermal sensor and
process monitor at its thermal hot spot, from (149.29, 91.645) to (189.29, 131.645). The
area has no cells of the block and no routing of the block below M8. The
block's M8 and M9 power straps cross it.

Clocks
------

``clk`` is the core clock at 1.0 GHz and enters at the south edge, where the
block's clock root sits. ``jtag_tck`` runs at up to 50 MHz and is asynchronous
to ``clk``. TCK may be stopped in mission mode. A BIST run needs both clocks,
and its result is read through the TAP.

Core reset
----------

``rst_n`` is active low and asynchronous to ``clk`` in both directions. The
block synchronizes its assertion and its release, so the chip's reset may come
from any domain. ``clk`` must run while ``rst_n`` is low, and the reset must
last at least 3 ``clk`` cycles.

Three ``clk`` edges after ``rst_n`` falls, ``s_axis_tready`` and
``m_axis_tvalid`` fall from a ``clk`` flop, even with a write beat pending. The
tile in progress is lost. The read DMA must start its next transfer with a
configuration beat, and the write DMA must discard a tile that stops without
``tlast``. The ports may open again 4 edges after the release.

The core reset does not reset the TAP, its registers or the fail flags of the
BIST. A BIST run in progress is aborted and reported as aborted. The chip needs
no order between the core reset and the TAP reset.

Test access port
----------------

The TAP follows IEEE 1149.1 and has no TRST, so it must sit on a chain that
the chip resets with TMS. Five rising edges of TCK with TMS high reset it from
any state, including its unknown state after power-up. Its instruction and
register layout is given in *Sailing-SFC interface*, section Test access port,
and in the chain and TAP register description.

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
against. The retiming flop is needed only at the chip's TDO pin.

Scan
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``. The
tester raises ``scan_en`` to shift and drives ``clk`` and ``jtag_tck`` in phase
at up to 200 MHz, so the chip must give the tester a path to both clock pins
with matched delay. Scan inputs and outputs have budgets of 2.5 ns against that
5 ns clock at the block's pins. ``scan_out`` is low while ``scan_en`` is low.

Every chain passes through the top and one lane, with lockup latches between
clock trees, and both of its ends are timed against the rising edge. The
chains invert, because the block's scan flops have an inverting output. The
chain and TAP register description gives each chain's length and polarity.
Capture cycles exercise mission paths, which are timed at 1.0 GHz on ``clk``
and 50 MHz on TCK, so a capture pulse on ``jtag_tck`` must come at least 20 ns
after the previous one.

Power and bumps
---------------

The block is fed from bumps on one 50 um grid shared by both rails, with VDD
and VSS alternating. The chip's bump map must place a bump of the given rail
on each of the block's 30 sites, with pads 16 um wide.

=============  ====================================================
item           value
=============  ====================================================
sites          x = 28.9 + 50i (i = 0 to 5), y = 11.645 + 50k (k = 0 to 4)
rail           VDD where i + k is even, VSS elsewhere, 15 of each
supply layers  M8 and M9 straps, fed from the bumps
macro power    57.6 mW, an estimate from the macros' typical views
=============  ====================================================

The specification's limit on static IR drop is 3% per rail at 1.25 times the
peak power, measured from the bumps. The block's share is 2.4% at the
workload's power, which is its peak, split 1.9% for the top and 0.5% for the
lanes. Any drop in the package or the
chip's bump network comes on top of it and is the chip's to budget.

Hand-off views
--------------

``make`` builds the views from the final routed databases of both levels.
Figures in them that rest on the SRAM macros' typical-only views are
estimates. Paths are under ``build/``, which is not part of the repository.

==================================  ===========================================================  ==========================================
view                                content                                                      built as
==================================  ===========================================================  ==========================================
GDS                                 full layout of the top with its four lanes                   ``sfc_top/6_final.gds``
LEF abstract                        outline, pins and blockages of the top                       ``top_views/sfc_top.lef``
Liberty, SS, TT and FF              port timing of the top, one corner a session                 ``top_views/sfc_top_{ss,tt,ff}.lib``
scan-inserted netlists              ``sfc_top`` and ``sfc_lane``                                 ``sfc_top/6_final.v``, ``sfc_lane/6_final.v``
SPEF                                parasitics of the routed top and lane (OpenRCX)              ``sfc_top/6_final.spef``, ``sfc_lane/6_final.spef``
SDC                                 constraints of the ports in ``func`` and ``shift``           ``constraints/sfc_top_{func,shift}.sdc``
chain and TAP register description  chain lengths, polarity and cells, instructions, registers   ``doc/test/`` (``make gates-description``)
==================================  ===========================================================  ==========================================

The lane's own views (abstract, Liberty at SS, TT and FF, GDS) are in
``lane_views/`` and ``sfc_lane/6_final.gds``; the top is built on them.
