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
the experiment below; A did not reach its final layout before this record was written, so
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
ended, as the release build's, with 5 latches placed and 211 nets routed
again, and its final stage reads +11.20 ps of setup, the release build's
sign-off figure. B's final digests:

===============================  ====================================================================  ===================
file                             SHA-256, build B of a956d09 on this machine                           second machine
===============================  ====================================================================  ===================
``build/sfc_lane/6_final.def``   febc8444875c0d651e4a2b0931ed643f76e696c3f25c0e1f4313afbe714d8aa8      equal
``build/sfc_lane/6_final.v``     9f81c24d0e1dd98fdd1c94676e18ac8d07701e9dc66c5f494ac8375229144dcb      equal
``build/sfc_top/6_final.def``    d5ae609220b54681820aa94f7debbf0dc4b8b773da8af8bf618493ad7622aee3      differs
``build/sfc_top/6_final.v``      ff8d32d7328e4dc2e2fa4b716681592a85516966286167314b0f9277a9c37ba2      differs
===============================  ====================================================================  ===================

A's lane digests are B's; A's top stopped before its hold ECO, so its final
top digests do not exist. B's top views (``make all``, one corner a session) equal the
release 1.1 views committed in ``views/`` byte for byte but for the hand-off's
first line, which names their generator, and so do its lane views: a clean
build of a956d09 on this machine gives release 1.1's top. Its layout digests
(92 rows: DEF, netlist, cells and layers of each level, 19 s) are committed
as ``views/layout_digests.txt``. In B's folder, ``signoff run
signoff/sfc_top.toml --only rebuilt`` (and the lane's) passed 4 of 4 items:
the check that failed on the second machine passes on a clean build here.
B's ``make all`` took 7 h 03 min of wall time, beside build A, the
experiment and a CI run on 15 cores; that is not the build time of one
build alone.

The cause
---------

- **Between two builds of this machine** no stage of either level differs
  in its layout: the only differing files are the global route stage's two
  databases at each level, whose DEF, guides and access points are equal and
  whose next stage is equal again.
- **Between this machine and the second machine** the first differing stage
  is the top's detailed route (``5_2_route``) or its extraction: the first
  figure that differs is the worst setup slack that ``5_3_eco`` reads on
  them (-8.56 ps here, -2.93 ps there). The stages before it give the same
  figures on both machines, and the lane, routed at 8 threads, is equal to
  the last byte.
- **The build being assembled at three commits is not the cause** of the
  failed ``rebuilt``: a clean build of one commit on this machine gives the
  release build's top views exactly.
- **The processors that the route may use are not the cause**: the top's
  detailed route on 8 of the 15 processors, at 12 threads, equals the
  route on all 15.

What on the second machine makes its top route differ is not known: the
processor count it reports whatever the affinity, its instruction set and
the build of OpenROAD it ran were not recorded there, and no stage database
of that build was compared. The stamps now carry the tools' content
(``TOOLS_ID``), and ``scripts/compare_builds.sh`` compares two folders stage
by stage, so the next build elsewhere can name its first differing database.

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

The digests committed in ``views/layout_digests.txt`` are build B's, made
at a956d09 (same stage inputs as this commit, before the stamps took the
views and tools in). The lane's rows are also build A's.

Not done
--------

- Release 1.1.1 is not cut. No ``make signoff`` ran on a clean clone of the
  commit that holds the digests, so the digest step has not yet been seen to
  pass on a rebuild, and no ``signoff run --release`` of the top ran on build
  B. The lane's ``--release`` ran on build A at a956d09 and passed (30
  passed; not applicable: frozen, antenna, levels, faults) with the
  release's recorded figures, setup +18.3 ps and hold +19.0 ps.
- Build A's top was not finished, so the two builds' final top layouts are
  not compared; B's is compared with the release build's views.
- The parallel checks of ``make signoff`` have not run yet, so
  their step times are not yet measured.
- The cause on the second machine is not settled.
