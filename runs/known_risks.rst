Known risks: merge decision, head latency and lane buses
=========================================================

Three risks of the block were measured on the layout of the rebuilt design
(record *Rebuilt design and its sign-off*, run 935c7b2), before the spare cells
and the new floorplan. The figures must be taken again from the final layout
with ``make sta-merge`` and ``make integration-tables``.

Merge decision in the lane
--------------------------

Each merge cycle compares the two 48-bit run heads, selects one and steps its
run store address, and that address passes the BIST multiplexer into the
macro in the same cycle. ``make sta-merge`` (``scripts/merge_path.tcl``) times
the routed lane on its extracted parasitics, one corner a session, and
reports the worst setup paths into the address and enable pins of the four
run store macros::

   endpoint pins          slack  arrival  depth  startpoint                        endpoint_pin
   address  32            102.9   1043.5     18  u_merge.head_b[46]$_DFFE_PP_/QN   u_ram0.u_macro/addr_in[3]
   enable   4              55.9   1096.6     20  u_merge.head_b[46]$_DFFE_PP_/QN   u_ram1.u_macro/ce_in
   PASS sfc_lane merge decision at SS: worst slack 55.9 ps over 20 stages

=======  ===============  ====================  ======
corner   worst endpoint   slack (ps)            stages
=======  ===============  ====================  ======
SS       ``u_ram1`` ce    55.9 (address 102.9)  20
TT       ``u_ram1`` ce    337.8                 20
FF       ``u_ram1`` ce    495.9                 20
=======  ===============  ====================  ======

The path starts at bit 46 of run head B, runs through the key compare (AND5,
AND5, AND3), the selection and the macro pair decode, and ends at the enable
of run store memory 1. Eight of its 20 stages are buffers. With the 1.0 GHz
clock the SS margin is 5.6% of the period. The script was seen to fail once
with the clock at 700 ps (``FAIL ... worst slack -244.1 ps``).

Head latency
------------

The top's RTL check asserts that the first payload beat is valid within 10
cycles of the cycle in which every lane has presented a head or its end
marker. The bench does not print the count. It was measured by binding a
probe to ``sfc_top`` that keeps the largest ``head_age`` seen in a cycle with
``head_timing`` and ``payload_out``, in a Verilator build of the top bench at
the same commit, over the 12 runs that the sign-off's bench check runs.

================================  =====  ==========================
runs                              heads  largest latency (cycles)
================================  =====  ==========================
12 (every run of the bench list)  66     10 (56 heads), 9 (1), 8 (9)
================================  =====  ==========================

The largest count equals the budget, so there is no margin. ``stalls`` and
``reset_sweep`` with a stuck macro timed no head, because a cycle without
``m_axis_tready`` ends the check. To print the figure in every run, the bench
needs, after ``always @(posedge clk) cycle <= cycle + 1;``::

   int head_latency_max = 0;
   always @(posedge clk)
     if (dut.head_check_armed && dut.head_timing && dut.payload_out && dut.head_age > head_latency_max)
       head_latency_max = dut.head_age;

and, just before ``$display("BENCH PASS");``::

   $display("FIGURE head_latency %0d", head_latency_max);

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
u_lane0  north-west       6.6 to 50.1          18.8 to 179.2     102.2       65
u_lane1  north-east       3.9 to 43.3          31.8 to 274.1     177.8       92
u_lane2  south-west       3.0 to 40.6          25.8 to 151.2     93.4        106
u_lane3  south-east       5.1 to 78.6          51.4 to 149.9     94.2        131
=======  ===============  ===================  ================  ==========  =========

The north-east lane has the longest bus to the merge (mean 131.5 um against
59 to 84 um for the others). The slice flops' nets include their scan stitch,
so their lengths are an upper bound of the bus wire. The bus paths were not
timed apart here; the top's flat timing covers them.

Not checked
-----------

The merge path was timed on the lane alone, with the lane's own constraints,
not inside the top. The head latency comes from RTL simulation only, with a
probe that is not part of the repository. No figure here is from the final
layout.
