Sailing-SFC interface
=====================

Sailing-SFC takes one sparse tile at a time from the read stream, expands its
entries to explicit coordinates, sorts them into the target's coordinate order
and writes the tile again in compressed form on the write stream. This manual
gives everything that is visible at the ports of ``sfc_top`` and of the lane
partition ``sfc_lane``, and is complete enough to verify the block from.

Ports of sfc_top
----------------

=================  =====  =====  ======================================================
port               dir    width  function
=================  =====  =====  ======================================================
``clk``            in     1      core clock, 1.0 GHz
``rst_n``          in     1      core reset, active low, asynchronous to ``clk``
``s_axis_tdata``   in     128    read stream data
``s_axis_tuser``   in     3      read stream beat kind
``s_axis_tlast``   in     1      last beat of a tile
``s_axis_tvalid``  in     1      read stream valid
``s_axis_tready``  out    1      read stream ready
``m_axis_tdata``   out    128    write stream data
``m_axis_tuser``   out    8      write stream beat kind (bits 2:0) and error mask (bits 7:4)
``m_axis_tlast``   out    1      last beat of a tile (the trailer)
``m_axis_tvalid``  out    1      write stream valid
``m_axis_tready``  in     1      write stream ready
``jtag_tck``       in     1      test clock, up to 50 MHz, asynchronous to ``clk``
``jtag_tms``       in     1      test mode select, sampled on the rising edge of TCK
``jtag_tdi``       in     1      test data in, sampled on the rising edge of TCK
``jtag_tdo``       out    1      test data out, launched on the rising edge of TCK
``jtag_tdo_en``    out    1      high in Shift-DR and Shift-IR only
``scan_en``        in     1      scan shift enable, low in mission mode
``scan_in``        in     16     scan chain inputs
``scan_out``       out    16     scan chain outputs, low while ``scan_en`` is low
=================  =====  =====  ======================================================

Bit 3 of ``m_axis_tuser`` is zero on every beat, and bits 7:4 are zero on every
beat but the trailer.

Both streams follow AXI4-Stream. A beat moves on a rising edge of ``clk`` at
which valid and ready are both high. The block never lowers ``m_axis_tvalid``
or changes ``m_axis_tdata``, ``m_axis_tuser`` or ``m_axis_tlast`` while a beat
waits for ``m_axis_tready``, except when the core reset closes the port.

Entries and keys
----------------

A tile has one to three coordinates (``ndims``) and at most 2,048 entries.
Every coordinate and every value is 16 bits wide; values are BF16 and are
carried without interpretation. The source coordinates are ``c0`` (outermost)
to ``c(ndims-1)`` (innermost). The target order is given by the permutation
``perm``: target coordinate ``tk`` is source coordinate ``c(perm_k)``.

An entry is 64 bits: a 48-bit key in bits 63:16 and the value in bits 15:0.

======  ========================
ndims   key (bits 63:16)
======  ========================
1       ``{16'h0, 16'h0, t0}``
2       ``{16'h0, t0, t1}``
3       ``{t0, t1, t2}``
======  ========================

Keys compare as unsigned 48-bit numbers. The block writes entries in
ascending key order. Entries with equal keys leave in a free order, so a
checker compares each group of equal keys as a multiset of values.

Read stream
-----------

Each tile is one configuration beat followed by the beats of the source
arrays, and ends with ``s_axis_tlast``. ``s_axis_tuser`` gives each beat's
kind.

=====  ==========  ===================================================
tuser  kind        content
=====  ==========  ===================================================
0      config      configuration of the tile (below)
1      payload     4 entries, slot k in bits 32k+31:32k: innermost source coordinate in the upper 16 bits, value in the lower 16
2      ptr0        8 values of the outer pointer array, value k in bits 16k+15:16k
3      crd1        8 values of the middle coordinate array (3-D only)
4      ptr1        8 values of the middle pointer array (3-D only)
5-7    reserved    a beat of this kind is an order error
=====  ==========  ===================================================

Source formats
~~~~~~~~~~~~~~

The outermost source level is dense, and the inner levels are compressed.

``ndims`` = 1
   A sparse vector: payload beats alone. Entry ``e`` has ``c0`` from its
   payload slot.

``ndims`` = 2
   Compressed rows. ``ptr0`` holds ``len0 + 1`` values, starts at 0, never
   decreases and ends at ``nnz``. Entry ``e`` lies in row ``c0 = i`` where
   ``ptr0[i] <= e < ptr0[i+1]``, and takes ``c1`` from its payload slot.

``ndims`` = 3
   Compressed fibres under a dense outer level. ``ptr0`` holds ``len0 + 1``
   values from 0 to ``len1`` over the fibres. ``crd1`` holds ``len1``
   coordinates and ``ptr1`` holds ``len1 + 1`` values from 0 to ``nnz``. Entry
   ``e`` lies in fibre ``f`` where ``ptr1[f] <= e < ptr1[f+1]``, and takes
   ``c1 = crd1[f]``, ``c0 = i`` where ``ptr0[i] <= f < ptr0[i+1]``, and ``c2``
   from its payload slot.

A payload beat carries entries ``4b`` to ``4b + 3``; slots past ``nnz - 1`` in
the last payload beat are ignored. An array beat carries values ``8b`` to
``8b + 7``; slots past the array's end are ignored.

Configuration beat
~~~~~~~~~~~~~~~~~~

=======  =========  ============================================================================
bits     field      meaning
=======  =========  ============================================================================
1:0      ndims      1, 2 or 3; 0 is a configuration error
3:2      perm0      source coordinate of ``t0``
5:4      perm1      source coordinate of ``t1``
7:6      perm2      source coordinate of ``t2``
19:8     nnz        entries in the tile, 0 to 2,048
35:20    len0       rows (2-D) or outer slices (3-D) of the source, ignored in a 1-D tile
51:36    len1       fibres of a 3-D source, ignored in a 1-D or 2-D tile
127:52   reserved   ignored
=======  =========  ============================================================================

``perm0`` to ``perm(ndims-1)`` must be a permutation of 0 to ``ndims - 1``;
fields above ``ndims`` are ignored. ``nnz`` above 2,048 or an invalid
permutation is a configuration error.

Beat order
~~~~~~~~~~

The arrays are interleaved in the order in which the decoder consumes them,
so that the decoder needs a window of only two beats of each array. The order
is defined by the following procedure, which the reference model runs. An
array beat is sent only when a value in it is needed and the beat has not been
sent yet; ``need(A, k)`` sends every unsent beat of array ``A`` up to the one
that holds value ``k``.

::

   send config
   for e in 0 .. nnz-1:
       (ndims 3)  f = fibre of e;  i = slice of f
                  need(ptr0, i+1); need(crd1, f); need(ptr1, f+1)
       (ndims 2)  i = row of e
                  need(ptr0, i+1)
       need(payload, e)
   (ndims 2)      need(ptr0, len0)
   (ndims 3)      need(ptr0, len0); need(crd1, len1-1); need(ptr1, len1)
   the last beat sent carries tlast

A payload beat is therefore preceded only by the pointer beats that its first
entry needs. The pointer beats that its later entries need follow it, and the
decoder holds the payload beat while they pass. A run of empty rows or fibres
of any length converts normally. For a 1-D tile with no entries the
configuration beat carries ``tlast``. A stream in any other order converts
exactly or ends its tile with an order error.

Rate
~~~~

The block takes one read beat a cycle as long as the decoder keeps up with
the stream. The decoder reads two values of the row or fibre pointers
(``ptr0`` of a 2-D tile, ``ptr1`` of a 3-D tile) and one value of the slice
pointers (``ptr0`` of a 3-D tile) a cycle, empty rows and fibres included. It
labels the entries of a payload beat in one cycle, or in two when three or
four of them are the first entry of a row or fibre. A tile whose rows or
fibres all hold two entries or more, and whose slices are fewer than its
beats, is therefore read at about one beat a cycle. The load of a 2-D tile
takes no cycle more than its beat count, and that of a 3-D tile at most one
cycle more for every eight fibres, rounded up. On tiles with shorter rows or fibres ``s_axis_tready`` is
low for part of the load. One entry in every row of a 2-D tile gives about
0.75 beats a cycle.

Write stream
------------

The target format is compressed at every level.

``ndims`` = 1
   Payload beats alone.

``ndims`` = 2
   ``crd0`` lists the distinct ``t0`` values in ascending order (``n0`` of
   them), ``ptr0`` holds ``n0 + 1`` values from 0 to the number of entries,
   and each payload slot carries ``t1`` and the value.

``ndims`` = 3
   ``crd0`` lists the distinct ``t0`` values (``n0``), ``ptr0`` holds ``n0 + 1``
   values from 0 to ``n1`` over the fibres, ``crd1`` lists the ``t1`` value of
   each distinct ``(t0, t1)`` fibre (``n1``), ``ptr1`` holds ``n1 + 1`` values
   from 0 to the number of entries, and each payload slot carries ``t2`` and the
   value.

=====  ========  ============================================================
tuser  kind      content
=====  ========  ============================================================
1      payload   4 entries, slot k in bits 32k+31:32k: innermost target coordinate in the upper 16 bits, value in the lower 16
2      crd0      8 values, value k in bits 16k+15:16k
3      crd1      8 values
4      ptr0      8 values
5      ptr1      8 values
6      trailer   counts and error mask of the tile, always the last beat
=====  ========  ============================================================

Unused slots of the last beat of each array are zero. The trailer carries:

=======  ==========  ==========================================================
bits     field       meaning
=======  ==========  ==========================================================
11:0     entries     entries written
24:16    n0          segments of the outer target level, 0 in a 1-D tile
40:32    n1          segments of the middle target level, 0 in a 1-D or 2-D tile
51:48    error       error mask, equal to ``m_axis_tuser[7:4]``
=======  ==========  ==========================================================

Every trailer bit outside these four fields is 0.

Beats of one array leave in ascending order. Payload, ``crd0`` and ``crd1``
beats are interleaved in a free order. The ``ptr0`` beats follow the last of
them, then the ``ptr1`` beats, then the trailer. An empty 2-D tile gives one
``ptr0`` beat holding 0 and the trailer; an empty 3-D tile gives one ``ptr0``
beat and one ``ptr1`` beat, each holding 0, and the trailer.

Errors
~~~~~~

A limit that a tile breaks may only show after part of its output has left,
so every error is reported in the trailer. The tile always drains to its last
read beat, and no counter address wraps.

=====  =========  ======================================================================
bit    name       cause
=====  =========  ======================================================================
0      config     ``ndims`` is 0, the permutation is invalid or ``nnz`` exceeds 2,048
1      order      a beat of a reserved kind, a beat other than the one that the beat order needs while the window of its array is full, an array beat past its array's end, ``tlast`` before the last beat or a beat after it, or a tile that starts with a beat other than a configuration beat
2      pointer    a pointer array does not start at 0, decreases, exceeds its end value or does not end on it
3      segment    an outer or middle target level would hold more than 256 segments
=====  =========  ======================================================================

A tile with a configuration error, or one that starts with a beat other than
a configuration beat, is read and discarded up to ``tlast`` and gives a
trailer alone. After an order or pointer error the rest of the tile is read
and discarded up to ``tlast``. After a segment error the trailer's count
of that level reads 256, and the entries of later segments are counted into
the 256th. A tile that breaks several rules sets at least one of their bits.
For example, a tile with entries whose outer pointer array has a single value
sets the order bit. In a tile with any error bit set, only the framing (array
beats, then pointer beats, then the trailer with ``tlast``) and the error mask
are specified; the data beats are not.

The block accepts the configuration beat of the next tile only once the
previous tile's trailer has been written. Tiles never overlap.

Core reset
----------

``rst_n`` is asynchronous to ``clk`` in both directions, and is synchronized
on assertion and on release. The minimum length of a core reset pulse is 3
``clk`` cycles. Edges are rising edges of ``clk``, counted from edge 1, the
first that samples ``rst_n`` low.

============  ====================================================================
``clk`` edge  effect
============  ====================================================================
1 to 2        the synchronizer samples ``rst_n`` low
3             ``s_axis_tready`` and ``m_axis_tvalid`` fall, from a ``clk`` flop
4             the internal reset reaches the top logic and the lanes
release       the last edge that samples ``rst_n`` low
release + 4   ``s_axis_tready`` and ``m_axis_tvalid`` may rise, from the same flop
============  ====================================================================

The ports close after edge 3 and open after edge release + 4, and the block
then waits for a configuration beat. A beat can therefore still move at
edge 3, and on an idle block the first beat after the reset moves at edge
release + 5.

A beat accepted before the ports close belongs to the tile that the reset
aborts. The tile in progress is lost with its output. The write DMA sees the
stream stop without ``tlast`` and discards the partial tile. A core reset
ends a BIST run, which is then reported as given under BIST_STATUS. The TAP
and its registers are not affected by the core reset.

Lane partition sfc_lane
-----------------------

Each lane sorts the entries ``e`` with ``e mod 4 = p`` for lane ``p``
(``u_lane0`` to ``u_lane3``).

===================  =====  =====  =====================================================
port                 dir    width  function
===================  =====  =====  =====================================================
``clk``              in     1      core clock
``rst_n``            in     1      synchronous reset from the top, active low
``in_valid``         in     1      input link valid
``in_ready``         out    1      input link ready
``in_data``          in     64     entry
``in_last``          in     1      tile end; the transfer carries no entry
``out_valid``        out    1      output link valid
``out_ready``        in     1      output link ready
``out_data``         out    64     entry
``out_last``         out    1      tile end; the transfer carries no entry
``bist_req``         in     1      BIST request, level
``bist_sel``         in     4      macros selected for the run
``bist_done``        out    1      run finished, held until ``bist_req`` falls
``bist_fail``        out    4      sticky fail flag of each macro
``scan_en``          in     1      scan shift enable
``scan_in``          in     4      scan segment inputs
``scan_out``         out    4      scan segment outputs
===================  =====  =====  =====================================================

Both links are valid/ready. A lane takes at most 512 entries a tile and
writes them in ascending key order, followed by one transfer with
``out_last``. A lane with no entries writes the ``last`` transfer alone.
Between an end marker and that tile's ``out_last`` transfer, ``in_ready`` may
be high or low. Entries taken then belong to later tiles, and tiles leave in
order.

A lane starts a BIST run on a rise of ``bist_req`` after it has seen
``bist_req`` low since its reset. While ``bist_req`` is high the lane takes
no new tile, and a rise of ``bist_req`` while the lane holds a tile starts the
run once the lane is idle. ``bist_done`` rises at the end of the run and
falls after ``bist_req`` falls. A fall of ``bist_req`` before ``bist_done``
aborts the run at the next operation boundary. After a fall in the run's last
operations, ``bist_done`` may still rise for one cycle. ``bist_fail`` is
cleared at the start of a run and is not changed by the reset.

Test access port
----------------

The TAP follows IEEE 1149.1 without TRST. Five rising edges of TCK with TMS
high reach Test-Logic-Reset from any state. The instruction register is 4 bits
and captures ``0101``. Test-Logic-Reset selects IDCODE.

=============  ======  ==================  ==========================================
instruction    code    register            length
=============  ======  ==================  ==========================================
IDCODE         0001    identification      32
BIST_CTRL      1000    BIST control        21
BIST_STATUS    1001    BIST status         24, read only
BYPASS         1111    bypass              1, captures 0
other codes            bypass              1, captures 0
=============  ======  ==================  ==========================================

The block has no boundary register, so EXTEST (0000) selects BYPASS. Every
register shifts least significant bit first. IDCODE captures ``0x15FC0001``
(version 1, part number ``0x5FC0``, manufacturer field 0, bit 0 set).

``jtag_tdo`` is launched on the rising edge of TCK: after the rising edge that
enters Shift-DR or Shift-IR and after each shift edge, it shows the bit that
the next shift edge moves out. The chip's TAP chain retimes it on the falling
edge at the chip pin. ``jtag_tdo`` is 0 and ``jtag_tdo_en`` is low outside the
two shift states.

BIST_CTRL
~~~~~~~~~

======  ========  =================================================================
bits    field     meaning
======  ========  =================================================================
0       run       1 raises the BIST request at Update-DR, 0 drops it
20:1    select    macro k is tested when bit k+1 is set; all zeros selects every macro
======  ========  =================================================================

BIST_CTRL captures its current content. The request rises only while
``done`` is low. A write of ``run`` = 1 while ``done`` is high leaves the
request and the status as they are, but loads ``select``. After a core reset
has dropped the request, ``run`` still reads 1, so a scan that writes it back
unchanged raises a new request. A TMS reset clears BIST_CTRL and drops the
request.

Macro numbers: lane ``p``'s run store memory ``j`` is macro ``4p + j``
(0 to 15), the two segment counter memories are 16 and 17 (they hold the
pointer values of both target levels, two to a word), and the output staging
memories are 18 (low half) and 19 (high half).

BIST_STATUS
~~~~~~~~~~~

=======  ==============  ====================================================================
bits     field           meaning
=======  ==============  ====================================================================
0        busy            request high and ``done`` low
1        done            the run has finished
2        aborted         the run was lost to a core reset or dropped before ``done``
3        core_in_reset   ``rst_n`` is low, synchronized to TCK
23:4     fail            fail flag of macro k in bit k+4, valid only while ``done`` is set
=======  ==============  ====================================================================

A run goes as follows. Write BIST_CTRL with ``run`` = 1, wait at least
2,700 ``clk`` cycles plus 4 TCK cycles, read BIST_STATUS until ``done`` is
set, then write BIST_CTRL with ``run`` = 0. The wait counts from the Update-DR
of ``run`` = 1 on an idle datapath, or from the trailer of a tile in flight,
and ``done`` is set by its end. ``done`` falls again within 4 TCK cycles of
the write of ``run`` = 0. Writing ``run`` = 0 before ``done`` aborts the run,
and ``aborted`` is then set. ``aborted`` is cleared when a new request is
raised and by a TMS reset. ``fail`` is copied when ``done`` rises and kept
until the next run's ``done``. A TMS reset clears it.

A BIST run starts only with the datapath idle. A request that arrives in
mid-tile waits for the tile's trailer, and ``s_axis_tready`` stays low from
the start of the run until the request falls or a core reset ends the run.
The selected macros run March C- (10 operations on each of 256 words, solid
backgrounds) in parallel, about 2,600 ``clk`` cycles, and the macros return
to the datapath when the run ends or is aborted.

A core reset ends a BIST run. The macros return to the datapath, and the read
stream opens again after edge release + 4 (see Core reset) even while the
request is still high. A run whose ``done`` had not yet risen on the ``clk``
side, a request still waiting for the datapath included, reads as aborted,
and its request is dropped. A run that had finished stays ``done`` with its
real fail flags until ``run`` = 0 is written, whether or not the TAP saw
``done`` before the reset, and ``aborted`` stays clear. This holds for a core
reset of any length, and while TCK is stopped the status follows once TCK
runs again. A TMS reset during a run drops the request and aborts the run.

Scan
----

There are 16 scan chains. Chain ``4p + j`` runs from ``scan_in[4p + j]``
through top segment ``4p + j``, a lockup latch, lane ``p``'s segment ``j`` and
out through ``scan_out[4p + j]``. The flops are ASAP7 SDFH, whose output is
QN, so chains invert. The shift length of each chain and the TAP register
layout are given in the chain description that is generated from the final
netlist. With ``scan_en`` high, ``clk`` and ``jtag_tck`` are driven in phase
at up to 200 MHz.
