Repeatable build: two clean builds of one commit
================================================

Release 1.1 (commit f584b9b) was signed off in a build folder that had been
built up at three commits (4d9235f, 6c7a68c and 5105d19, *Power and area
recovery for release 1.1*, *Fifth build*), with the stage ``5_6_last`` added
at 9c09ac7. A clean rebuild of a956d09, whose every stage input equals that
of f584b9b, made on a second machine (an empty build folder, 8 threads for
the lane and 12 for the top, ``make signoff``), passed 15 of its 16 steps.
The top's sign-off failed ``rebuilt`` alone: the committed top Liberty
differed from the rebuilt one (103, 114 and 105 entries at FF, SS and TT).
Its lane repeated the release build's sign-off figures to the last digit.
Its top repeated up to the global route, and parted after the detailed
route: the flavor swaps of ``5_3_eco`` were 41, from -2.93 to +8.20 ps,
against the release build's 79, from -8.56 to +8.45 ps. Its digests were:

===============================  ====================================================================
file                             SHA-256, clean rebuild of a956d09 on the second machine
===============================  ====================================================================
``build/sfc_lane/6_final.def``   febc8444875c0d651e4a2b0931ed643f76e696c3f25c0e1f4313afbe714d8aa8
``build/sfc_lane/6_final.v``     9f81c24d0e1dd98fdd1c94676e18ac8d07701e9dc66c5f494ac8375229144dcb
``build/sfc_top/6_final.def``    f818ffb93d5ecd2f3ed583c089108ec4fa19b191e06eeb97398617de5f09d8bf
``build/sfc_top/6_final.v``      60b79fd1beb65c7045e81a22110ed4bc9218bc2d409358bf6dccef5bd91e6da0
===============================  ====================================================================

Two clean builds on this machine
--------------------------------

Two fresh clones of a956d09, A and B, each with an empty build folder of its
own under ``/var/cache``, ran ``make all`` side by side from 00:31 with the
default thread counts (8 for the lane, 12 for the top). The machine has 15
cores and 47 GiB. ``scripts/compare_builds.sh A B`` compares every
database, DEF, netlist, SPEF (without its ``*DATE`` line), segment list,
view and stitching list of the two folders by SHA-256, in the order A wrote
them.

Build A's top stage ``5_4_wires`` was stopped once by the kernel's
out-of-memory killer (at 05:02, 18.2 GB resident), while both builds' route
sessions and a third detailed route of the top (the experiment below) ran
at once, about 18 GB each. ``make all`` then ran again in A's folder at the
same commit and redid the top from that stage, since every stage before it
was complete and its stamp unchanged.

What the comparison found:

- **Synthesis, the lane's floorplan, placement, stitching and tree, and the
  top's floorplan, placement, stitching and tree** are equal byte for byte
  in A and B, and so are the tree stage's lists and logs.
- **The global route stage** (``5_1_grt_func.odb`` and ``5_1_grt.odb``)
  differs in bytes at both levels. In the lane, bytes 14,412,604 to
  14,966,988 of the 28 MB database differ, and A's is 24 bytes longer. A
  database read and written again keeps its bytes, so the difference is in
  its content. The DEF (``write_def``), the route guides (``write_guides``,
  and every guide's box, layer, via layer and flags), the preferred access
  point of every instance pin, the access points of every port, the pin
  access index of every instance, and the flags of every net, instance and
  instance pin are equal. What differs was not found. The stage's logs and
  its segment list (``5_1_grt_func.segs``) are equal.
- **The detailed route and everything after it are equal again**:
  ``5_2_route.odb`` and its extraction at both levels, and every later lane
  stage, the lane's final DEF, netlist and SPEF and its four views.
- The lane's final DEF and netlist equal the second machine's digests above.
- The top's ``5_3_eco`` on this machine made the release build's 79 flavor
  swaps, from -8.56 to +8.45 ps, in both A and B, and not the second
  machine's 41.

The top's stage ``5_4_wires`` ran in both builds as far as its wire ECO,
whose database (``5_4_wires_slew.odb``), list of moves and extraction are
equal in A and B, A's from the run after the stop. At the time of this record
B had passed the hold ECO and was in stage ``5_6_last``, and A was held
(``SIGSTOP``) at the start of its hold ECO from 06:12, to leave memory for
the experiment below; A did not reach its final layout in the session, so
the top's final layouts of A and B are not compared.

B's later top stages repeat the release build's logged figures line for
line (*Power and area recovery for release 1.1*, *Fifth build* and *Sixth
build*)::

   [INFO FLW-0133] func: 2 registers and leaf drivers moved, 622 hold buffers and 7 clock delay buffers added,
   7675 nets routed again; before: worst slack min 13.72, worst slack max 8.82; after, on the old extraction:
   worst slack min 20.01, ...
   [INFO FLW-0133] shift: 2 registers and leaf drivers moved, 6 hold buffers and 0 clock delay buffers added,
   106 nets routed again; before: worst slack min 0.19, worst slack max 380.28; ...
   [INFO FLW-0202] _52934_ from AND4x1_ASAP7_75t_L to AND4x1_ASAP7_75t_SL
   [INFO FLW-0204] 1 swaps; before: worst slack max 7.37, worst slack min 19.08; after: worst slack max 11.10,
   worst slack min 19.08
   FAIL stitch clocks          7323 stitches, 2 over the 8 ps allowance that miss hold without their buffers, ...
   [INFO FLW-0195] 5 lockup latches on 7323 stitches

and its five ``stitch_latch_*`` lines name the release build's stitches with
the same capture and hold figures. The second machine's build gave 632 and 8
hold and clock delay buffers and no setup swap there. B's latch route session
was still running when this record was written, so its final DEF, netlist,
GDS and top views were not compared with the release build's views.

The cause
---------

Not settled. What the runs show:

- On this machine the flow repeats: two clean builds agree at every stage
  compared, and their first ECO of the routed top repeats the release
  build's figures, made on a machine of this kind in an earlier session.
- The clean rebuild on the second machine repeats the lane exactly, at
  8 threads, and the top up to its global route, and parts from it in or
  after the detailed route, the first stage of the top whose figures it
  gives that differ. That stage runs at 12 threads. The detailed route of
  the lane, at 8 threads, repeated there.

So the first differing stage between the second machine's build and the
builds of this machine is the top's detailed route (``5_2_route``), or its
extraction, which ``5_3_eco`` reads; the two builds of this machine give no
differing stage after the global route's database. A build assembled at
three commits is not the cause of that difference: no input of the top's
route stages changed between 6c7a68c, where they ran for the release build,
and a956d09, and this machine's clean builds of a956d09 repeat the release
build's ``5_3_eco``.

The likeliest cause left is a dependence of the top's detailed route on the
machine. One form of it was tested and ruled out: the top's detailed route
of build A, run again from A's global route database with 12 threads on 8
visible processors (``taskset -c 0-7``, from 06:11 to 07:10 beside build B),
gave a routed database equal byte for byte to A's and B's
(``d7f45fc4...``), with the same violation counts in every iteration
(14,088, 2,041, 1,391, ... 7, 0). So the processors that the route may run
on do not change it. Not tested: the processor count that the system
reports whatever the affinity, the instruction set, and the build of
OpenROAD on the second machine, which the stamps did not record until
``TOOLS_ID``. A build there, with the same comparison stage by stage, is
the way to settle it.

The fix
-------

What landed with this record:

- Every top stage counts among its inputs the lane views that it reads (the
  stages before the tree counted only the abstract, or nothing), and every
  stage of both levels and synthesis counts the content of the OpenROAD and
  Yosys programs (``TOOLS_ID``). A folder built up over sessions whose tools
  differ, or over lane views that changed, now redoes its stages.
- ``make digests`` writes SHA-256 digests of each level's final DEF and
  netlist and of each GDS layer's shapes, and ``make signoff`` compares them
  with ``views/layout_digests.txt`` in its step ``digests``, so a rebuild
  that differs from the committed layout fails there, by layer, and not
  only through the timing views. ``make digests-bad`` moves one M3 shape in
  a copy of the lane's GDS and requires the comparison to fail on layer
  30/0 alone; ``tests/test_layout_digest.py`` (a CI step) shows it equal on
  shapes written in another order and at another date and failing on a
  moved shape, a moved instance and a changed DEF.
- ``scripts/compare_builds.sh`` compares two build folders stage by stage.
- ``make signoff`` runs its checks after the build in four groups side by
  side (see the README).

On the lanes of A and B, ``scripts/layout_digest.py`` gave 37 rows each
(DEF, netlist, the cells and 34 layers), all equal, while the two GDS files
differ from their 22nd byte on (the library's dates). A copy of A's lane GDS
with one M3 shape moved 4 database units (``scripts/gds_move_shape.py``, a
path of net ``_00015_``) failed the comparison on one row, ``sfc_lane gds
layer 30/0``, as ``make digests-bad`` requires.

Not done: the digests file is not committed, since neither build of this
machine had reached the final layout when this record was written, so
``make signoff`` fails its step ``digests`` until ``make digests-commit``
has run on a build whose layout is to be released.
