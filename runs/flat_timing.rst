Flat timing of the top
======================

The top is timed flat with the lane's netlist and SPEF in each of the four
lane instances, one session a mode and corner (func and shift, SS and FF),
with sta 3.1.0 on 2 threads. The figures below are from the final netlists,
SPEF and lane views of the previous build, the one in the record of the
rebuilt design, read with the constraints of this change. That build was
made with the constraints before the change, and every figure here will be
retaken on the rebuild.

Port reference
--------------

The top's port delays count from the register nearest the mean clock
arrival, which the sign-off's constraint helper picks when the SDC is read.
In the flat session that mean took in the lanes' registers as well (348 ps
at SS against 398 ps for the top's own registers), so the port delays were
launched about 50 ps early and port paths missed hold that the top's own
sign-off meets.

Each mode and corner of ``make sta-flat`` is now two sessions. The first
times the top alone, with every lane as the lane's Liberty view of that
corner, reads the mode's SDC after the clock tree as the flat session does,
and writes the registers that the helper chose to
``sfc_top_<mode>_<corner>_reference.pins``. The flat session reads that file
into ``port_reference_pins`` before the SDC, and the SDC then places the port
delays on those registers. The flat session fails when the file is missing,
when it names a pin that the flat design lacks or one that is no register
clock pin, and when the constraints choose a reference of their own. The two
new bad cases of ``make sta-bad`` (``flat_missing_reference`` and
``flat_reference_pin``) stop with::

   FAIL tests/cases/sta/missing-reference.pins is missing, so the port delays have no reference register
   FAIL tests/cases/sta/missing_reference_pin.pins names u_decoder.coord_word[999]$_DFFE_PP_/CLK for clk, which the flat design lacks

The registers taken are the same in both modes:

======  ========================================  ===================================
corner  clk                                       tck
======  ========================================  ===================================
SS      ``u_decoder.coord_word[161]$_DFFE_PP_``   ``u_tap.dr_shift[15]$_DFFE_PP_``
FF      ``u_decoder.walk_count[2]$_SDFFE_PP0P_``  ``lane_bist_sel[13]$_SDFFE_PP0P_``
======  ========================================  ===================================

The mean at SS is 398.18 ps, as in the top's sign-off, but the sign-off chose
``u_merge4.store[2][253]$_DFFE_PP_`` at SS and ``u_decoder.coord_word[138]$_DFFE_PP_``
at FF for clk (tck agrees). The sign-off reads its own extraction and
sequential Liberty, and leaves the lanes' views and the macros out of the
mean through the layout database, which an sta session has not got. In the
top-alone session at SS the clock reaches the sign-off's register 0.4 ps
earlier (early latency) and 0.7 ps later (late latency) than the one taken,
so the port delays differ from the sign-off's by less than 1 ps, but the
reference is not exactly the sign-off's.

Results
-------

Worst slack in ps, before with the reference measured in the flat session
and after with the reference from the top alone:

=====  ======  ========  ===============  ========  ==========  ===============
mode   corner  setup     hold             setup     hold        top alone
               before    before           after     after       setup / hold
=====  ======  ========  ===============  ========  ==========  ===============
func   SS      +14.90    +14.80           +14.90    +35.11      +17.61 / +35.11
func   FF      +260.61   -0.69 (1)        +254.96   +3.81       +254.96 / +3.81
shift  SS      +460.26   -14.51 (4)       +444.86   +5.80       +444.86 / +5.80
shift  FF      +664.89   -0.69 (2)        +659.24   +3.81       +659.24 / +3.81
=====  ======  ========  ===============  ========  ==========  ===============

The before figures were retaken with the SDC of the previous commit and agree
with the ones in the record of the rebuilt design. After the change no
endpoint fails in any of the eight sessions. The worst hold path is the same
in the flat and in the top-alone session (``m_axis_tready`` to
``out_valid$_SDFFE_PN0P_/D``, +3.81 ps at FF, and ``scan_in[13]`` to
``entry_data[25]$_DFFE_PP_/SI``, +5.80 ps in shift at SS). The top's sign-off
of that build reports +17.6 ps setup and +3.9 ps hold. Setup at func SS is a
lane path (``u_lane1/u_sorter.g_stage[2]`` to ``g_stage[3]``) and does not
move.

Each session now lists every failing endpoint with its startpoint in its
report, and groups them by the kind of their start and end. Before the
change they were:

=====  ======  ======  =================================================  =================
mode   corner  slack   endpoint                                           startpoint
=====  ======  ======  =================================================  =================
func   FF      -0.69   ``out_valid$_SDFFE_PN0P_/D``                       ``m_axis_tready``
shift  SS      -14.51  ``entry_data[25]$_DFFE_PP_/SI``                    ``scan_in[13]``
shift  SS      -11.01  ``u_recompress.crd0_beat[118]$_SDFFE_PP0P_/SI``    ``scan_in[14]``
shift  SS      -9.32   ``u_merge4.head_data[0][18]$_DFFE_PP_/SI``         ``scan_in[4]``
shift  SS      -3.23   ``u_recompress.payload_beat[98]$_SDFFE_PP0P_/SI``  ``scan_in[6]``
shift  FF      -0.69   ``out_valid$_SDFFE_PN0P_/D``                       ``m_axis_tready``
shift  FF      -0.67   ``entry_data[25]$_DFFE_PP_/SI``                    ``scan_in[13]``
=====  ======  ======  =================================================  =================

They fall in two groups, both a top input port to a top register's hold
check: ``m_axis_tready`` to a D pin, and ``scan_in`` to the SI pins of the
first scan flops. Both had the early port reference as their only cause.

Lane boundary
-------------

Both sessions write the worst setup and hold slack of the paths through each
port of each lane instance (``sfc_top_<mode>_<corner>_lanes.rpt``, 620 rows
with flat minus view). With the views the path goes through the Liberty pin,
and flat through the leaf pins on the port's net inside the lane. A negative
difference is slack that the lane's view promises and the lane's netlist does
not give. Ranges over the four lanes and all bits, in ps:

==============  ======  =================  ================  =================  ================
port            dir     setup, func SS     hold, func SS     setup, func FF     hold, func FF
==============  ======  =================  ================  =================  ================
``in_data``     input   -48.1 to -17.5     -26.7 to +2.3     -22.2 to -8.4      -14.9 to +1.7
``in_valid``    input   -28.8 to -24.2     -13.3 to -8.8     -12.5 to -10.8     -9.3 to -4.9
``in_last``     input   -39.6 to -31.7     -16.5 to -9.4     -17.9 to -13.5     -10.2 to -4.6
``out_ready``   input   -48.0 to -38.1     -14.5 to -6.3     -23.5 to -19.0     -8.4 to -4.2
``rst_n``       input   -42.3 to -38.5     -10.0 to -4.7     -24.4 to -18.7     -3.4 to -0.5
``bist_req``    input   -68.2 to -20.9     -19.5 to +13.3    -30.6 to -10.6     -12.2 to +7.1
``out_data``    output  -24.5 to -16.3     -7.2 to +0.3      -12.5 to -8.7      -3.5 to -0.6
``out_valid``   output  -24.5 to -16.4     -82.9 to -78.0    -12.2 to -8.8      -36.9 to -34.9
``in_ready``    output  -24.6 to -16.5     -5.4 to +0.4      -13.3 to -8.7      -2.7 to -0.2
``bist_done``   output  -24.5 to -16.5     -1.2 to +4.8      -13.2 to -8.9      -0.6 to +2.0
``bist_sel``    input   -275.4 to -207.3   none              -162.0 to -127.2   none
``bist_fail``   output  +213.3 to +214.1   none              +131.1 to +132.6   none
==============  ======  =================  ================  =================  ================

Shift gives the same figures for the synchronous ports, and there
``bist_sel`` and ``bist_fail`` are timed as ordinary clk paths (-72.3 to
-10.0 ps setup at SS). The views are optimistic by 16 to 68 ps for setup at
SS and by up to 29 ps for hold. The largest miss is the hold of
``out_valid``, by 78 to 83 ps at SS, where the view's minimum clock to
output delay is longer than the lane's shortest path from its clock pin. The
large differences at ``bist_sel`` and ``bist_fail`` in func come from the
crossing bound (``set_max_delay -ignore_clock_latency`` between clk and tck),
which drops the lane's clock latency in the flat session but cannot take it
out of the view's setup and clock to output arcs. ``clk`` and ``scan_en``
have no data path in either session. ``scan_in`` has paths only in the flat
session, because the view has no arcs at that pin, and ``scan_out`` has
paths only in shift.

The smallest flat boundary slacks are +56.5 ps hold at SS
(``u_lane3/out_data[53]``), +18.4 ps hold at func FF
(``u_lane2/out_data[59]``) and +9.9 ps hold in shift at FF
(``u_lane2/bist_sel[3]``), so no boundary path fails flat, but the top's
sign-off on the views would not see a hold miss of up to 83 ps at
``out_valid``.

Not checked
-----------

- ``make sta-flat`` was not run end to end on the final scripts. The
  sessions were run one by one with the same variables, up to four at a time,
  and a first run of the target, before the boundary paths were searched,
  passed its first session.
- The boundary differences are reported only, against no limit.
- The slack_min property of a pin in this OpenSTA disagrees with
  ``report_checks -through`` at the lanes' clock to output pins (237.5 against
  178.4 ps at ``u_lane3/out_valid``), so the boundary slacks are found by a
  path search a port. That takes about 10 minutes of each flat session and
  2 of each top-alone session, so ``make sta-flat`` now runs for about an
  hour.
