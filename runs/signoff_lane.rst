Lane sign-off
=============

``signoff run signoff/sfc_lane.toml -j 4 --record`` (signoff 1.6d) on the
routed lane of the commit that adds this record, after the second route of
the lane and the shift-mode fixes described in the lane routing record. The
verdict line::

   SIGNOFF PASS sfc_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The three runs that led there:

==================================  ================================================
run                                 verdict
==================================  ================================================
first route, after 34 swaps         FAIL: gatesim, slack, electrical, constrained,
                                    exceptions
second route                        FAIL: slack (hold in shift, 2 scan inputs, -41 ps)
second route, scan input budget     PASS
==================================  ================================================

The last step changed the constraints, not the layout: the lane's scan
inputs come from the top's lockup latches, which change only after the
falling edge, and their earliest arrival is now 2.0 ns rather than 0. The
layout was built by the tree stage before the shift hold repair left
scan_en free; the rebuilt stage is in ``make`` and was not run in this
session.

Figures (report.json of the passing run):

==========================  ===============  ==========================  ===============
figure                      value            figure                      value
==========================  ===============  ==========================  ===============
setup slack, func SS        +14.0 ps         hold slack, func FF         +5.5 ps
setup slack, shift SS       +1,503 ps        hold slack, shift FF        +5.5 ps
clock latency (SS)          215 ps           clock skew                  57 ps
port skew                   24 ps            clock slew                  45.8 ps
die                         147.96 x 81.54   utilisation                 56.7%
placed cells                26,444           synthesized cells           23,910
power (workload)            14.90 mW         macro power                 11.29 mW
IR drop                     0.25% (1.8 mV)   router violations           0
DRC violations              0                DRC markers of stock rules  18,149
lines, branches covered     100%, 100%       mutants caught              90%, 95% control
==========================  ===============  ==========================  ===============

The DRC deck ran on 36 of the die's 135 windows, as the command samples
them. The lane's LVS traces metal and vias to the cells' pins, since ASAP7
has no LVS deck. Paths through the run store macros rest on their typical
view with a 10% derate, so their slack is an estimate.
