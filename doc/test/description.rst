Sailing-SFC chain and TAP register description
==============================================

The test controller of the chip drives the 16 scan chains and the TAP of
``sfc_top`` from two files in this folder. ``scan_chains.json`` gives every
chain's length, polarity, lockup latches and scan cells in order, and
``tap_registers.json`` gives the instruction register, the instruction codes
and the layout of every data register. Both are written by
``scripts/scan_description.py`` (``make gates-description``), and the first
line of each names the netlists it was traced from.

Scan chains
-----------

The chains are traced in the final netlists of ``sfc_top`` and ``sfc_lane``,
not taken from the flow's stitching list. Chain ``k`` is followed from port
``scan_in[k]`` through buffers, inverters, scan flops and lockup latches to the
pin ``scan_in[k mod 4]`` of lane ``u_lane(k / 4)``, through that lane's segment
to its pin ``scan_out[k mod 4]``, and through the AND gate with ``scan_en`` to
port ``scan_out[k]``. Every scan flop must have its SE pin on ``scan_en`` and
its clock on ``clk`` or ``jtag_tck`` without inversion.

A chain shifts on the rising edge of both clocks, which are driven in phase
with ``scan_en`` high. Lockup latches are transparent while their clock is low
and add no shift cycle, so the shift length of a chain is its number of scan
flops.

======================  ==================================================================
chain entry             meaning
======================  ==================================================================
``length``              scan flops on the chain, equal to its shift length in cycles
``inverting``           ``scan_out`` shows the complement of the bit applied ``length`` edges earlier
``top_flops``           flops of the chain in the top segment
``lane_flops``          flops of the chain in the lane segment
``lockup_latches``      each latch with its clock and the position of the flop before it (-1 before the first)
``cells``               the scan flops in shift order, one entry each (below)
======================  ==================================================================

==================  ===========================================================================
cell field          meaning
==================  ===========================================================================
``position``        0 for the flop nearest ``scan_in``, ``length - 1`` for the one nearest ``scan_out``
``name``            instance name, with ``u_laneP.`` before a lane's cells
``clock``           ``clk`` or ``jtag_tck``
``load_inversion``  the flop captures the ``scan_in`` bit exclusive-or this value
``unload_inversion``  ``scan_out`` shows the captured value exclusive-or this value
==================  ===========================================================================

The bit applied to ``scan_in`` before shift edge ``n`` of a load of
``length`` edges ends in the flop at position ``length - n``. After the load,
``scan_out`` shows the flop at position ``length - 1`` at once and the flop at
position ``p`` after ``length - 1 - p`` further edges. Every SDFH has an
inverting output, so ``load_inversion`` of a flop is the parity of the flops
(and inverters) before it, and ``load_inversion`` plus ``unload_inversion`` is
the polarity of the chain.

The generator stops with an error, and writes no description, when a chain
is broken or forks, leaves through another output than its own, passes
between clocks without a lockup latch, or enters its lane without one. It
also stops when a scan flop is on no chain and when the longest chain is more
than 2% longer than the shortest. When the flow's stitching lists
(``scan_chains.txt`` beside each netlist) are present, it reports whether the
traced order matches them.

TAP registers
-------------

``tap_registers.json`` is read from *Sailing-SFC interface*, section Test
access port, and the generator stops if that section cannot be read
completely. It checks that each code has the length of the instruction
register, that the fields of every register cover its length exactly once and
that the IDCODE value holds the version, part number and manufacturer given.

=========================  ====================================================================
entry                      content
=========================  ====================================================================
``instruction_register``   length and capture value
``reset``                  TMS reset length and the instruction selected in Test-Logic-Reset
``instructions``           name, code, register and length of every listed instruction and EXTEST
``other_codes``            the register that every unlisted code selects
``registers``              length, access, capture value and fields (``msb``, ``lsb``) of each register
=========================  ====================================================================

Gate-level tests
----------------

The benches in ``tb/gates`` run on the same netlists with Icarus, the cell
models of the kit and the project's macro models. The cell models are derived
at run time by ``scripts/gates_models.py``, which adds the LVT and SLVT names,
drops the timing sections and gives every flop and latch output a delay of
10 ps so that clock-tree buffers of zero delay cause no race.

========================  =====================  ==================================================================
make target               bench                  check
========================  =====================  ==================================================================
``gates-description``     none                   the tracing and TAP checks above
``gates-scan``            ``scan_shift_tb``      shift of alternating, walking-one, walking-zero and random bits through all 16 chains, each ``scan_out`` against the chain's length and polarity, unknown until the first bit arrives, and every flop's value after the load against its position and ``load_inversion``
``gates-bist``            ``bist_tb``            IR capture, IDCODE, a March C- run on all 20 macros through BIST_CTRL and BIST_STATUS with no fail flag and ``s_axis_tready`` low during the run, then the same with a stuck read bit in macro 9, which must be the only flag
``gates-four-state``      ``four_state_tb``      no unknown control output after both resets, through idle cycles, an IDCODE read and a 1-D tile of four entries
``gates-bad``             all                    every bad input under ``tests/cases/gates`` fails with its named message
========================  =====================  ==================================================================

The netlists default to ``build/sfc_top/6_final.v`` and
``build/sfc_lane/6_final.v`` and are set with ``GATES_TOP`` and ``GATES_LANE``.
Results and logs are written to ``build/gates``.
