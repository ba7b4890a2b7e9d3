Power by group
==============

Sign-off's ``power_mw`` is the power of the final layout at TT with its
extracted parasitics, on the activity of the locked bench's workload run
(``+test=workload``, the whole run of 22,416.5 ns at 1.0 GHz). At the top, the
lanes are simulated as RTL and each lane instance counts with the lane's own
``power_mw``, which comes from the activity of ``dut.u_lane0`` in the same
run. ``make power-groups`` splits that figure into groups at both levels, so
that a change in power can be traced to the cells that caused it.

Method
------

``scripts/power_groups.tcl`` runs in OpenROAD on one level. It reads the TT
Liberty of the cells and macros, the final database and its SPEF, and the
ports' drive and load from the SDC (a ``BUFx4_ASAP7_75t_R`` driver and
10 fF). The activity is sign-off's own, the annotation file that its power
check writes under ``build/signoff/LEVEL/activity``, so the figures rest on
exactly the same workload. A SAIF can be given instead (``ACTIVITY`` with
``SCOPE``). Every leaf instance is put in one group by the first rule that
matches:

=================  ==========================================================
group              rule
=================  ==========================================================
macros, lanes      a block master, the lanes being ``sfc_lane``
spare cells        instances named ``spare_*``
taps and fill      well taps and fill cells
hold buffers       instances named ``hold`` and a number, the names that hold repair gives
clock gates        ``ICG`` cells
registers          sequential cells (flops and latches)
clock tree         buffers and inverters with an input on a net that the tree
                   builder marked as a clock, its dummy loads included
other buffers      the remaining buffers (placement, slew and setup repair)
combinational      every other cell with an output
=================  ==========================================================

An instance that no rule takes, a missing input, or activity on less than
95% of the pins stops the script with a FAIL line. The sum of the groups must
equal ``report_power``'s total within 0.01%, since the tool adds in single
precision (the two differ by 0.5 uW at the top). At the top, the lane group
adds the lane's own total for each of the four instances, read from the lane's
table, because the lane's Liberty view carries no power.

Two steps were needed to reproduce sign-off's figure. The SDC is not read,
because its clocks and its case analysis on ``scan_en`` replaced the workload's
activity on the pins that they reach. The macro views are read with their
clock-to-output arcs as ``combinational``: with the kit's ``rising_edge``
arcs, the timer gave the macros' read data and its whole fanout no activity
(1,396 pins of the lane, about 900 more at the top), whatever the workload
had set. Sign-off reads its copies of the macro views in the same way. The
arc's type changes no power table.

Release 1.0
-----------

The run was ``make power-groups`` at commit 749b739, in a build folder
holding copies of the clean rebuild's final databases and SPEF of both levels,
its lane view at TT and its sign-off activity files of the release run. The
lane run reads all 93,203 pins' activity from the file, the top all 186,769.
Power is in mW.

=================  ======  ========  =========  =======  =======
lane               cells   internal  switching  leakage  total
=================  ======  ========  =========  =======  =======
clock tree         1,111   0.7797    0.5927     0.0044   1.3769
clock gates        9       0.0040    0.0012     0.0000   0.0052
registers          4,579   1.2407    0.0776     0.0014   1.3197
hold buffers       2,434   0.0471    0.0286     0.0002   0.0759
other buffers      1,065   0.0800    0.3820     0.0017   0.4637
combinational      17,718  0.2369    0.2412     0.0040   0.4821
macros (4)         4       10.7626   0.0088     0.5156   11.2870
spare cells        247     0.0000    0.0000     0.0000   0.0000
total                      13.1511   1.3321     0.5274   15.0106
=================  ======  ========  =========  =======  =======

=================  ======  ========  =========  =======  =======
top                cells   internal  switching  leakage  total
=================  ======  ========  =========  =======  =======
clock tree         1,675   5.6563    4.1758     0.0037   9.8358
clock gates        1       0.0004    0.0000     0.0000   0.0004
registers          8,622   10.0186   0.0845     0.0023   10.1054
hold buffers       2,028   0.0196    0.0121     0.0002   0.0320
other buffers      4,240   0.1017    0.4626     0.0121   0.5763
combinational      35,917  0.2148    0.2656     0.0068   0.4871
macros (4)         4       10.7612   0.0002     0.5156   11.2770
lanes (4 x 15.01)  4                                     60.0423
spare cells        520     0.0000    0.0000     0.0001   0.0001
top's own cells            26.7725   5.0008     0.5408   32.3141
total                                                    92.3564
=================  ======  ========  =========  =======  =======

Taps and fill (176,823 in the lane, 234,790 at the top) carry no power.
The tool's own lines for the top's cells, before the lanes are added::

   Sequential           1.00185815e-02 8.45006871e-05 2.33332753e-06 1.01054152e-02  31.3%
   Combinational        5.99270826e-03 4.91591310e-03 2.28523240e-05 1.09314732e-02  33.8%
   Macro                1.07611706e-02 2.15675044e-07 5.15599968e-04 1.12769864e-02  34.9%
   Total                2.67722420e-02 5.00060339e-03 5.40715526e-04 3.23135592e-02 100.0%

Against sign-off
----------------

===========  ==========================  =====================  ======================
level        sign-off ``power_mw``       ``make power-groups``  project's workload SAIF
===========  ==========================  =====================  ======================
lane         15.010578813731302          15.010578813731295     15.0774 (+0.45%)
top          92.3563854534614            92.35638545346137      92.5878 (+0.25%)
===========  ==========================  =====================  ======================

The sign-off figures are those of the release run (``signoff run
--release``) of the clean rebuild. With sign-off's activity the totals agree
to the last digits, and sign-off's own groups agree too (clock 9.836,
sequential 10.105, combinational 1.095 and macros 71.319 mW at the top).
The last column is the same script on the workload window of ``make
sta-power`` (``ACTIVITY=build/sta/power/workload.saif``, scope
``sfc_power_tb/bench/dut`` and ``.../u_lane0``). That window runs from the
first configuration beat to the last trailer, without reset and the idle
tail, so it reads slightly higher. Sign-off's activity is therefore the
default.

What the table shows
--------------------

The macros' clock pins carry most of the power. Their views charge every
clock edge whether or not the macro is enabled, so the 20 macros take
56.4 mW of the 92.36 mW (4 x 11.29 in the lanes and 11.28 at the top). The
top's clock tree and registers take another 19.9 mW, almost all of it
internal power at the clock pins of 8,602 scan flops and the tree's
``BUFx8`` leaves. The hold buffers take 0.08 mW in each lane and 0.03 mW at
the top, 0.34 mW in all, so fewer hold buffers on the scan stitches can give
at most that part of the 4.62 mW that release 1.1 must recover. (A first
version of the script counted the lane's 66 ``hold_data`` flops as hold
buffers and gave 0.16 mW a lane.) The rest has
to come from gating the registers' and the macros' clocks.

Not covered
-----------

- The top's lane group is four times the lane's total, as in sign-off, so
  the lanes' own activity beyond ``u_lane0`` is not seen.
- Glitches are not counted, as in sign-off.
- Only the missing-activity case was run as a bad input (``FAIL
  tests/cases/sta/missing-activity.saif is missing or empty``, also in
  ``make sta-bad``). The checks on an instance outside every group and on the
  sum against ``report_power`` were not shown to fail on a bad input.
