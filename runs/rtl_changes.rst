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
