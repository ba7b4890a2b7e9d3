Known risks: merge decision, head latency and lane buses
=========================================================

Three risks of the block were measured on the final layouts of release 1.0,
the clean rebuild of ``clean_rebuild.rst``, with ``make sta-merge`` and
``make integration-tables``. The head latency comes from RTL simulation.

Merge decision in the lane
--------------------------

Each merge cycle compares the two 48-bit run heads, selects one and steps its
run store address, and that address passes the BIST multiplexer into the
macro in the same cycle. ``make sta-merge`` (``scripts/merge_path.tcl``) times
the routed lane on its extracted parasitics, one corner a session, and
reports the worst setup paths into the address and enable pins of the four
run store macros. On the final lane (clean clone at commit 4ccb4b8, built by
``make signoff``) it printed at SS::

   endpoint pins          slack  arrival  depth  startpoint                        endpoint_pin
   address  32             77.5   1102.4     14  u_merge.open_b$_SDFFE_PN0P_/QN    u_ram2.u_macro/addr_in[3]
   enable   4              51.7   1102.4     21  u_merge.head_a[63]$_DFFE_PP_/QN   u_ram3.u_macro/ce_in
   PASS sfc_lane merge decision at SS: worst slack 51.7 ps over 21 stages

=======  ===============  ====================  ======
corner   worst endpoint   slack (ps)            stages
=======  ===============  ====================  ======
SS       ``u_ram3`` ce    51.7 (address 77.5)   21
TT       ``u_ram3`` ce    346.2 (address 363.0) 20
FF       ``u_ram3`` ce    508.7 (address 522.6) 20
=======  ===============  ====================  ======

The path starts at bit 63 of run head A, runs through the key compare (AND4,
AND5, AND5, AND3), the selection and the macro pair decode, and ends at the
enable of run store memory 3. Six of its 21 stages are buffers (two of them
hold buffers on the last leg). With the 1.0 GHz clock the SS margin is 5.2%
of the period, against 5.6% on the previous outline (55.9 ps, 20 stages).
The worst address path starts at the pass state (``open_b``) rather than at
a head. The script was seen to fail once with the clock at 700 ps (``FAIL
... worst slack -244.1 ps``).

Head latency
------------

The top's RTL check asserts that the first payload beat is valid within 10
cycles of the cycle in which every lane has presented a head or its end
marker. The signoff bench may not read inside the design, so the count is
taken by a probe bound into ``sfc_top`` (``tb/probes``), in a Verilator build
of the unchanged top bench over every run of its bench list
(``make bench-head-latency``, also a CI step). At commit 199977c it printed::

   test=workload                                                         4        0       10  10:4
   test=random,seed=1                                                   19        0       10  10:9 9:1 8:9
   test=random,seed=2                                                    5       12       10  10:5
   test=stalls,seed=3                                                    0        2        -  no head timed
   test=errors,seed=4                                                   18       15       10  10:18
   total (12 runs)                                                      70                10
   FIGURE head_latency 10
   PASS head latency: largest 10 cycles over 70 heads in 12 runs (budget 10)

================================  =====  =======  ==========================
runs                              heads  stopped  largest latency (cycles)
================================  =====  =======  ==========================
12 (every run of the bench list)  70     29       10 (60 heads), 9 (1), 8 (9)
================================  =====  =======  ==========================

The largest count equals the budget, so there is no margin. A head whose
timing ends without a payload beat (a cycle without ``m_axis_tready``, a
reset or the tile's end) is counted as stopped and not measured, so the
figure covers heads without contention only. ``stalls`` times no head, since
the write stream stalls inside every window, and the ``reset_sweep`` run with
a stuck macro streams no tile. The script fails with ``BUDGET=9``. An
earlier hand run of the same probe before the decoder's rate change counted
66 heads with the same largest count.

Lane output buses
-----------------

``scripts/routed_length.py`` follows the 64 data bits of each lane's output
link on the routed top, from the lane's ``out_data`` pin to the output slice
and from the slice's flops to the merge, each through repeaters up to the
first other cell. Reach is the largest Manhattan distance from the driver to
a functional sink.

=======  ===============  ===================  ================  ==========  =========
lane     place            pin to slice (um)    slice to merge    reach (um)  repeaters
=======  ===============  ===================  ================  ==========  =========
u_lane0  north-west       6.5 to 41.1          23.3 to 81.0      51.1        76
u_lane1  north-east       6.5 to 44.3          20.0 to 313.1     167.5       129
u_lane2  south-west       7.6 to 36.1          20.1 to 125.9     78.3        66
u_lane3  south-east       3.3 to 72.0          42.4 to 238.6     139.9       139
=======  ===============  ===================  ================  ==========  =========

The east lanes have the longest buses to the merge (mean 107.6 um and
118.3 um against 47.9 and 49.8 um for the west lanes), since the merge stands
west of the keep-out's middle. The slice flops' nets include their scan
stitch, so their lengths are an upper bound of the bus wire. The bus paths
were not timed apart here. Flat timing covers them, and its lane boundary
table gives the largest difference between the lane's view and the flat
netlist at a lane output (``u_lane0/out_valid``, 73.5 ps less hold slack
flat than in the view at SS).

Not checked
-----------

The merge path was timed on the lane alone, with the lane's own constraints,
not inside the top. The head latency comes from RTL simulation only.
