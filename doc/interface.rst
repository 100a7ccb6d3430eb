Diepholzan-QRD interface specification
======================================

This document states what is seen at the ports and registers of ``qrd_node``
and ``qrd_tile``, fully enough to verify either level from it. The arithmetic
is given in the implementation plan (doc/plan.rst, sections Number formats,
CORDIC passes and Givens update of one row).

Every port is sampled or driven on the rising edge of its clock. A transfer on
a valid/ready interface happens in a cycle where both valid and ready are
high. A source must hold valid, data and index until the transfer. Ready may
fall and rise in any cycle.

Node ports
----------

=========================  =====  ======  ==========================================
port                       dir    clock   meaning
=========================  =====  ======  ==========================================
``clk``                    in     --      core clock, 709 ps
``rst_n``                  in     async   core reset, active low
``chain_in_valid``         in     clk     chain in beat valid
``chain_in_data[127:0]``   in     clk     chain in beat
``chain_in_index[10:0]``   in     clk     subcarrier index of the beat
``chain_in_last``          in     clk     last beat of the subcarrier
``chain_in_ready``         out    clk     chain in beat accepted
``chain_out_valid``        out    clk     chain out beat valid
``chain_out_data[127:0]``  out    clk     chain out beat
``chain_out_index[10:0]``  out    clk     subcarrier index of the beat
``chain_out_last``         out    clk     last beat (beat 9) of the subcarrier
``chain_out_ready``        in     clk     chain out beat taken
``est_valid``              in     clk     estimator row valid
``est_data[255:0]``        in     clk     one antenna row
``est_ready``              out    clk     row accepted
``hclk``                   in     --      fabric clock, 2.0 ns, asynchronous to clk
``hresetn``                in     hclk    fabric reset, active low, synchronous
``ahb_hsel``               in     hclk    AHB-Lite select
``ahb_haddr[11:0]``        in     hclk    byte address
``ahb_htrans[1:0]``        in     hclk    transfer type
``ahb_hwrite``             in     hclk    write
``ahb_hsize[2:0]``         in     hclk    transfer size
``ahb_hwdata[31:0]``       in     hclk    write data (data phase)
``ahb_hready``             in     hclk    previous transfer ended
``ahb_hrdata[31:0]``       out    hclk    read data (data phase)
``ahb_hreadyout``          out    hclk    always high (no wait states)
``ahb_hresp``              out    hclk    always low (OKAY)
``scan_en``                in     --      scan shift enable, 0 in functional mode
``scan_in[16:0]``          in     --      scan chain inputs (chain 16 on hclk)
``scan_out[16:0]``         out    --      scan chain outputs
=========================  =====  ======  ==========================================

Tile ports
----------

``qrd_tile`` is used only inside the node. Every functional input enters a
port register and every functional output leaves one. ``clk`` and ``scan_en``
are the only inputs that are not registered. ``rst_n`` comes from the node's
reset distribution, already synchronous to ``clk``.

=========================  =====  ==========================================
port                       dir    meaning
=========================  =====  ==========================================
``clk``                    in     core clock
``rst_n``                  in     synchronous reset, active low
``scan_en``                in     scan shift enable
``scan_in[3:0]``           in     scan chain inputs
``scan_out[3:0]``          out    scan chain outputs
``in_valid``               in     load beat valid
``in_beat[3:0]``           in     load beat number, 0 to 12
``in_index[10:0]``         in     subcarrier index
``in_data[255:0]``         in     load beat
``in_ready``               out    level: the tile can take the next 13 beats
``out_request``            out    level: a result is waiting for a grant
``out_grant``              in     one-cycle grant of the waiting result
``out_valid``              out    result beat valid
``out_beat[3:0]``          out    result beat number, 0 to 9
``out_index[10:0]``        out    subcarrier index of the result
``out_last``               out    beat 9
``out_data[127:0]``        out    result beat, chain format
``sat_event``              out    one-cycle pulse with beat 9 of a result
                                  whose roundings saturated at least once
=========================  =====  ==========================================

Load. The node sends a subcarrier to a tile only while ``in_ready`` is high.
The 13 beats (0 to 12) follow in order, one a cycle or with gaps, all with the
same ``in_index``. ``in_ready`` falls within two cycles of beat 0 and stays low
until the tile has sent beat 9 of that subcarrier's result. Beats 0 to 4
carry the R/z stream and beats 5 to 12 the rows of antennas 0 to 7, each in
the estimator row format. A beat that arrives while ``in_ready`` is low, or
out of order, is outside this specification.

Unload. When every rotation of the subcarrier has been written, the tile
raises ``out_request``. A one-cycle ``out_grant`` is answered after a fixed
delay by beats 0 to 9 in consecutive cycles, with ``out_valid`` high, and
``out_request`` falls by the cycle of beat 0. The node never grants a tile
that does not request. ``sat_event`` pulses in the cycle of beat 9 when any
rounding of that subcarrier saturated.

Chain format
------------

A subcarrier's R and z are one 1,280-bit stream. Elements follow in the order
R[0][0], R[0][1] to R[0][7], R[1][1] to R[1][7], and so on to R[7][7], then
z[0] to z[7]. A diagonal element is one 16-bit value. An off-diagonal element
and an element of z are 32 bits, real part in the low 16 bits and imaginary
part in the high 16 bits. The first element takes the lowest bits. R fills
1,024 bits and z 256.

On chain in and chain out, beat b (0 to 9) carries stream bits
128 b + 127 down to 128 b, and beat 9 has ``last`` set. Every beat of a
subcarrier carries its index. In a tile load, beat b (0 to 4) carries stream
bits 256 b + 255 down to 256 b.

Estimator row format
--------------------

=========  =====================================================
bits       content
=========  =====================================================
191:0      H[a][0] to H[a][7], 24 bits each, element k in bits
           24 k + 23 down to 24 k (I in the low 12 bits, Q in the high 12)
215:192    y[a] (I in 203:192, Q in 215:204)
226:216    subcarrier index
229:227    antenna number a, 0 to 7, which is the local row number
255:230    ignored
=========  =====================================================

Alignment of the two streams
----------------------------

The node holds a window of 64 subcarriers. The slot of a subcarrier is its
index mod 64. A slot is free, or holds one index with an R/z-complete flag and
an antenna mask. A beat 0 on chain in is accepted when its slot is free, or
holds the same index and its R/z is not complete. A row is accepted when its
slot is free, or holds the same index and fewer than eight antenna bits are
set. Otherwise the beat or row waits until the slot is freed. A beat 0 that
finds its index with R/z complete, and a row that finds its index with all
eight antennas in, belong to the next subcarrier of that index. On chain in
only beat 0 of a subcarrier waits, since beats 1 to 9 go to the slot of
beat 0. The rule holds for beats and rows in consecutive cycles as well.
Each input holds up to three beats or rows in its port registers, and its
ready is registered and falls only when they could otherwise overflow, so a
source may send up to two beats or rows after the one that waits before ready
falls. They are held in the port registers, not dropped, and are accepted in
order once the slot is freed. No order of indices is required, so restarting
the index at every OFDM symbol and wrapping from 2,047 to 0 are ordinary
traffic. Both streams must carry the same sequence of indices, and all rows
of a subcarrier must come before any row of a later subcarrier with the same
slot; then neither stream can wait for the other in a cycle, and the table
cannot deadlock. Rows of subcarriers with different slots may interleave.
Rows are accepted in order, so a row that waits for its slot holds back those
behind it.

A slot is complete when its R/z is complete and all eight antenna bits are
set (in head mode, when all eight antenna bits are set). Complete slots are
dispatched to free tiles in the order in which they completed, and the slot is
freed once its 13 words have been read. Chain out keeps dispatch order.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - a row for an antenna already in the slot, while fewer than eight
       antenna bits are set
     - the row replaces the earlier one, and DUP_ROWS counts it
   * - a row for a slot that holds its index with all eight antennas
     - the row is the first of the next subcarrier of that index and waits
       until the slot is freed. DUP_ROWS does not count it. If the streams
       bring no further subcarrier of that index, its slot stays partial as
       when a stream skips an index.
   * - beat 0 for a slot that holds its index with R/z complete
     - the beat is the first of the next subcarrier of that index and waits
       until the slot is freed
   * - ``chain_in_last`` before beat 9
     - the subcarrier's R/z is complete, words not sent keep stale data, the
       128 bits after a ``last`` on beat 0, 2, 4, 6 or 8 are undefined, and
       FORMAT_ERRORS counts it
   * - beat 9 without ``chain_in_last``
     - R/z is complete at beat 9, later beats up to and including the next
       ``last`` are accepted and dropped, and FORMAT_ERRORS counts it once
   * - index changes inside a subcarrier
     - ignored: beats 1 to 9 go to the slot of beat 0
   * - a stream skips an index
     - the partial slot stays. When a different index with the same slot
       comes next, both streams stall there, STATUS shows the stall, and
       software stops both sources and flushes. When the same index comes
       next, its beats or rows join the partial slot, and that index stays
       one subcarrier out of step, with wrong results and no stall, until a
       flush
   * - chain in and estimator write one slot in one cycle
     - both are accepted in the same cycle; the slot's flags take both updates
   * - chain in and estimator claim one free slot for different indices in
       one cycle
     - chain in takes the slot and the estimator waits
   * - a slot completes in the cycle another does
     - both join the dispatch queue, the lower slot number first
   * - a stream writes an SRAM in the cycle a dispatch reads it
     - the write goes first and the read follows a cycle later, so the tile's
       load beats can have a gap

Start, stop and flush
---------------------

After a core reset, or after a flush, the node is stopped: both inputs accept
and discard every beat. It runs from the START command on. This prevents the
case where one stream's beats were lost in a reset or flush and the two
streams restart at different indices, which would later stall both forever.
Software stops and drains both sources, writes START, then restarts both at
the same subcarrier.

A flush frees every slot, drops the beats and rows held in the port
registers and stops the node. Subcarriers already dispatched to tiles
complete and leave on chain out. START and FLUSH written together act as a
flush followed by a start. Discarded beats and rows are counted in no
counter.

Head mode
---------

With CTRL.HEAD set, the R/z reads at dispatch are replaced by R = d I (d from
HEAD_D, imaginary parts zero) and z = 0, and beats on chain in are accepted
and discarded. Head mode and d are read at dispatch. Change them only while
the node is stopped: a change while running can reach subcarriers already in
the table with either setting.

Register map
------------

Word registers on AHB-Lite. Byte addresses; ``haddr[1:0]`` and ``hsize`` are
ignored, and every access is a full word. Unmapped addresses read 0 and ignore
writes. Every transfer ends with no wait state and an OKAY response.

=======  =============  ======  =========  =====================================
address  name           access  reset      fields
=======  =============  ======  =========  =====================================
0x000    ID             RO      --         0x51524400 + ``N_TILES``
0x004    CTRL           RW      0          [0] HEAD
0x008    HEAD_D         RW      0          [14:0] d, Q5.11, never negative
0x00C    CMD            WO      --         [0] START, [1] FLUSH, [2] CLEAR;
                                           reads 0
0x010    STATUS         RO      see below  [0] RUNNING, [1] CONFIG_VALID,
                                           [2] CHAIN_BLOCKED, [3] EST_BLOCKED,
                                           [4] CORE_RESET, [5] PENDING
0x014    SAT_COUNT      RO      0          subcarriers with a saturating
                                           rounding, counted when they leave
                                           their tile (see below)
0x018    FORMAT_ERRORS  RO      0          chain in beat count errors
0x01C    DUP_ROWS       RO      0          duplicate antenna rows
0x020    OUT_COUNT      RO      0          subcarriers sent on chain out
=======  =============  ======  =========  =====================================

Bits outside the fields read 0 and ignore writes. CONFIG_VALID is 1 once the
core has received a configuration since its reset, and both readies stay low
until then. After a core reset software polls CONFIG_VALID. CHAIN_BLOCKED is
1 while a chain in beat 0 waits for its slot, and EST_BLOCKED while an
estimator row does.

The counters live in the core domain, are 32 bits and wrap. A read returns
the most recent snapshot that the core has sent, which is at most 64 clk
cycles old. STATUS bits 0 to 3 come from the same snapshot. After a fabric
reset they read their reset values until the first snapshot arrives, at most
8 hclk cycles after ``hresetn`` rises while the core is out of reset, and
that snapshot is taken after the reset, so it too is at most 64 clk cycles
old. The bounds in clk and hclk cycles hold at the rated periods, clk 709 ps
and hclk 2.0 ns. CORE_RESET is
high while the core is in reset as seen from hclk, and PENDING while a
configuration or command transfer to the core has not been acknowledged.

SAT_COUNT counts a subcarrier when its result leaves its tile, not when chain
out sends it. The count rises four clk edges after the edge that takes beat 9
with ``sat_event`` from the tile, one edge after that beat enters the output
buffer in front of chain out. While ``chain_out_ready`` is low, the output
buffer and the chain out port register can hold beat 9 of up to two results,
so SAT_COUNT can include up to two subcarriers that chain out has not yet
sent and OUT_COUNT has not yet counted. A flush does not change this, since
subcarriers already in the tiles leave and are counted as usual.

A write to CTRL, HEAD_D or CMD starts a transfer of the whole configuration
(HEAD, d) and the commands to the core. A write during a transfer is merged
into the next one: the configuration sent is the newest, and commands are
kept until sent. Commands that reach one transfer act together, FLUSH before
START, whatever order they were written in. A read in the data phase of a
write to the same register returns the new value.

Counter clear
-------------

CMD.CLEAR sets SAT_COUNT, FORMAT_ERRORS, DUP_ROWS and OUT_COUNT to zero while
the node keeps running. Nothing else changes: the table, the tiles, the
streams and RUNNING go on as before. CLEAR travels to the core with the
configuration transfer, like START and FLUSH. The counters clear at the clk
edge at which the core takes the transfer, the same edge at which START or
FLUSH changes RUNNING, so every snapshot shows either the state from before
the transfer, counts included, or the state from after it.

A counter increments after its event is seen at the ports, since the event
passes the port and pipeline registers first. For a beat or row that neither
waits for its slot nor is held behind one that waits, OUT_COUNT increments at the first clk edge after the edge
that takes beat 9 on chain out, FORMAT_ERRORS at the third after the edge that
takes the beat, and DUP_ROWS at the sixth after the edge that takes the row.
SAT_COUNT's
event is a result leaving its tile (Register map), which chain out can show
much later. The edge of the clear cannot be seen at the ports either, so an
event within a few clk cycles of the clear may or may not be counted. Every
event whose increment falls after the clear is counted.

CLEAR was added in release 1.1. Release 1.0 ignores CMD bit 2, and the ID
register does not tell the two apart.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - an increment due at the edge of the clear
     - the clear wins and the increment is lost
   * - a snapshot taken at the edge of the clear
     - it holds the state from before the transfer, with the old counts. The
       next snapshot holds the state from after it.
   * - CLEAR written together with START, FLUSH or both
     - all of them act at the same edge. CLEAR touches only the counters, so
       the outcome is that of START and FLUSH alone, with the counters zero.
       Subcarriers that a FLUSH lets complete are counted from zero.
   * - a saturating result that has left its tile but not chain out at the
       clear
     - SAT_COUNT counted it before the clear, so the cleared count does not
       include it. OUT_COUNT counts it when chain out sends it, so after a
       clear OUT_COUNT can include up to two saturating subcarriers that
       SAT_COUNT does not.
   * - CLEAR written while a transfer is pending
     - it is merged into the next transfer and kept until that transfer is
       sent. CLEAR writes that reach one transfer give one clear, and writes
       spread over two transfers give two. Software cannot see which, and
       only events between the two clears tell them apart.
   * - a fabric reset while CLEAR is pending
     - a CLEAR that has not been loaded into a transfer is dropped. One whose
       transfer is in flight either acts or is dropped, depending on whether
       the core took the transfer before it saw the fabric reset. It never
       acts twice, and it never acts after ``hresetn`` rises.
   * - a core reset while CLEAR is pending
     - a CLEAR that has not been loaded into a transfer is kept and sent with
       the configuration once the core leaves reset. One whose transfer is in
       flight is dropped with that transfer. The counters are zero after the
       reset either way, and no counter can count before the core has the
       configuration, so the difference cannot be seen.

A read shows the cleared counts if its address phase starts 28 hclk cycles
or more after the end of the data phase of the CMD write, provided that
neither reset is asserted in between. The bound holds when another transfer
is in flight at the write. With each synchronizer taken at three edges of
the receiving clock, the transfer in flight returns and the new one is loaded
within 8 hclk and 8 clk cycles, the core takes it 4 clk cycles later, and a
snapshot taken after that reaches the fabric side within one full snapshot
handshake of 12 hclk and 8 clk cycles. The sum, 54.2 ns or 27.1 hclk cycles,
is rounded up. STATUS.PENDING reads 0 once the transfer that carries the
clear has been acknowledged, and by then the clear has acted.

Resets
------

=============  ================================  ====================================
reset          minimum length                    reason
=============  ================================  ====================================
``rst_n``      24 clk cycles                     synchronizer, distribution and the
                                                 fabric side's view of the core reset
``hresetn``    8 hclk cycles                     the core side's view of the fabric
                                                 reset
=============  ================================  ====================================

A core reset (``rst_n`` alone) clears the table, the tiles and every core
counter, and drops chain out. While the core is in reset, and after it until
the core has received the configuration again, ``chain_in_ready`` and
``est_ready`` are low. The reset reaches the inputs through the synchronizer
and the reset distribution, so ready goes low at the fifth clk edge after
``rst_n`` falls, and beats and rows taken until then are dropped with the
table. ``chain_out_valid`` is low from the same edge. The fabric side sends
the configuration again as soon as it sees the core leave reset, and the node
is then stopped until START. START, FLUSH and CLEAR written while the core is
in reset are kept and sent with the configuration when it leaves reset, so a
START written then runs the node at once. One whose transfer is in flight
when the core reset begins is dropped.

A fabric reset (``hresetn`` alone) returns every register to its reset value
and ends any transfer in flight. The core side clears its end of the
transfer and keeps its state, and the core keeps running. The first status
snapshot after the reset settles the configuration. If the node is running,
CTRL and HEAD_D take the core's HEAD and d from it, except a register
written since the reset, which keeps the written value, and nothing is sent
unless a write asks for it. If the node is stopped, or the core has no
configuration, the registers are sent to the core as after a core reset,
with their reset values where they were not written, so software writes
CTRL and HEAD_D again before START. Either way, from then on CTRL and HEAD_D
read the configuration that the core uses. Until then they read 0 unless
written since the reset, and a transfer that a write starts waits for the
snapshot. With the core in reset, the snapshot and such a transfer wait
until the core leaves it. The first AHB transfer in the cycle after
``hresetn`` rises is accepted.

The two resets together act as both. No port accepts a transfer while the
logic behind it is in reset.
