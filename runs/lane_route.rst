Lane clock tree, routing and ECO
================================

The lane was taken from its placement to GDS with ``make lane-gds lane-views``
(OpenROAD 26Q2, 8 threads) on the RTL and flow of the commit that adds this
record. The stages from the clock tree on time SS for setup and FF for hold
together; the final figures are from the extracted parasitics (OpenRCX, the
platform's rules) of the routed layout.

Scan stitching
--------------

The 4,580 scan flops are cut into four strips of 1,145 flops, and each strip
is ordered in bands of 2.16 um from the north edge. A 2-opt pass removes the
stitches over 12 um where a band crosses a macro or an empty pocket. The scan
input pins are moved above the first flop of their segment. The longest
stitch is 23.5 um, in segment 2, where the strip holds the flops west of
``u_ram0`` and those of the channel east of it (limit 25 um). The first try,
which ran each strip south in its west half and north in its east half, left
stitches of 25.7 and 34.1 um at the turn.

Clock tree
----------

The tree builder treats the nine clock gates as macro sinks and the
ungated flops as a separate register tree, and balances the two coarsely::

   98.86         network latency u_sorter.g_stage[3].data[89]$_DFF_P_/CLK
          275.86 network latency u_ram2.u_macro/clk
   177.00 skew

The gated sorter stages arrive at about 100 to 230 ps and the ungated flops at
about 250 ps, so hold repair after the tree needed 1,470 buffers. Setup met
after the tree at +10.0 ps, hold at +13.9 ps. The skew between sorter stages
is what the routed lane later missed setup by (launch 229.5 ps, capture
195.5 ps on the worst path). A better balance of the gated branches is open.

First route and ECO
-------------------

With one round of repair at global route the lane reached +5.1 ps, and lost
it again when the repaired cells were legalized and their nets rerouted
(-31.6 ps). After detailed routing the extracted lane missed setup by
34.5 ps (TNS -452 ps), all in the sorter's stage 2 inputs. Two ways to
repair on the routed database crashed: repair_timing limited to
same-footprint moves (a segmentation fault in repairSetup), and a detailed
route after an incremental global route with the touched nets' wires
destroyed. The ECO stage therefore swaps the slowest stage of each failing
path to a faster threshold flavor, which keeps the layout and needs no
routing: 34 swaps took setup to +8.9 ps.

The first full sign-off of that layout (``signoff run signoff/sfc_lane.toml``)
then failed five checks:

- hold in shift at the four scan inputs (-47 ps at SS), which the flow never
  repaired because every stage timed mission mode only;
- slew at 23 to 31 pins of one net, up to 10% over the 320 ps limit after
  extraction;
- an exception that matched no path (the false path to ``scan_out``) and the
  four ``scan_out`` ports without an output delay in mission mode;
- gate-level runs of the stuck-bit BIST case, whose macro match did not
  accept the ``u_`` prefix that the flattened netlist gives instance names.

Second route
------------

The tree stage now repairs hold a second time in a session with the shift
SDC, repair_design keeps 15% slew margin, global route repairs in two rounds,
``scan_out`` takes the link budget and the memory models accept the prefix.

======================  ================  ================
figure                  first route       second route
======================  ================  ================
global route WNS (ps)   -31.6             +5.5
global route hold (ps)  +12.8             +12.7
overflow                0                 0
router violations       0                 0
routed WNS (ps)         -34.5             +5.7
flavor swaps (ECO)      34                2
final WNS (ps)          +8.9              +14.1
final hold (ps, FF)     +9.0              +5.5
======================  ================  ================

Global routing uses 18.5% of the M2 to M6 resources, 172,743 um of wire.
