Flat timing, run 01
===================

The node was timed flat through its ten tiles, and the register stages of the
scatter and gather paths were counted in the routed netlists, with ``make
flat-timing`` and ``make flat-timing-negative`` (``flow/flat/flat.mk``). The
tile is the routed tile in ``build/qrd_tile`` (``final.v`` sha256
``3ee9b36db1dbde0a``, ``final.spef`` ``4794f0055d05b7f6``). Three routed
layouts of the node were timed: A from commit ``eafffab`` with the layout
scripts then in the working tree, B from the flow of commit ``cd002f6`` and C
from that of ``7e964c2``:

======  ===========================  ====================  ====================
layout  folder                       ``final.v`` sha256    ``final.spef`` sha256
======  ===========================  ====================  ====================
A       ``build/qrd_node_prev``      ``49741218d6f8f243``  ``2d7fcb8b0f6bf8aa``
B       ``build/qrd_node``, earlier  ``0800fb0c0b9ec3e5``  ``c2fb093cdd8a2b6f``
C       ``build/qrd_node``, last     ``9b7115e590a837d0``  ``1c73048da245ac36``
======  ===========================  ====================  ====================

Layout C is the one in ``build/qrd_node`` at the end of this run. Each corner
(SS and FF) ran in a session of its own on two threads of the layout tool,
which took about a minute for both corners and the stage count together.

Method
------

Each session reads the LVT and SLVT Liberty of its corner and the SRAM's
typical view, both netlists, the node's SPEF and one copy of the tile's SPEF
for each tile instance (``read_spef -path``). The design links flat, and fill
and tap cells, which no Liberty holds, become empty boxes. The constraints
are the node SDC in ``func`` mode with propagated clocks. The tiles'
parasitics are those of the tile alone, and the one extraction serves both
corners.

The stage count reads the same netlists and the SS Liberty in Python. From
each tile input register of ``in_data`` it follows every fan-in through
combinational cells, by their Liberty arcs and across the tile ports, to the
next sequential cell, and so level by level to the nearest SRAM. The gather
path is traced back in the same way from the chain-out port registers to the
output port registers of each tile. A path passes with exactly four edges,
and each stage must hold a register of its role. The roles are recognized by
name only after the trace has placed them. The stage registers found are
then timed from one stage to the next (``report_checks -from -to``).

Cause and fix
-------------

Read into the flat design, the SDC took its port budgets from the mean clock
arrival of all 98,633 registers of layout A. The tiles' 87,880 registers
moved the reference to a tile register and the required time at the outputs
56 ps earlier than on the node alone, so ``chain_out_valid`` read -13.0 ps at
SS against +42.5 ps. The constraints are now resolved in a session of the
node with the tiles' timing views, as in the node's own flow and sign-off,
and written out with the reference pins that they chose. The flat session
reads that file, and ``chain_out_valid`` then reads +42.5 ps again.

The layout tool reports three nets of each tile's SPEF as having several
entries. The file holds one entry for each of them, and the nets carry
exactly its capacitance (0.27 fF on ``_10810_``). OpenSTA read the same files
without that warning and left the same 852 drivers without parasitics. The
check therefore judges the parasitics by that count, which must stay under
1% of the cells of the top and of each tile, and judges the constraints by
the warnings of their reading in the flat session.

OpenSTA (``sta``) took 4 minutes 15 seconds for the SS corner of layout A,
against 20 seconds in the layout tool. Both gave 0.000 ps of setup (the same
lockup latch) and 19.24 and 19.22 ps of hold. Hold from the tiles into the
node was 69.2 ps in OpenSTA and 61.5 ps in the layout tool, which is the more
pessimistic of the two. No fallback to OpenROAD was needed.

Results
-------

Both paths take exactly four edges in every tile of all three layouts (256
input registers a tile on the scatter path, 141 output registers a tile on
the gather path).

Worst slack in ps. "node to tile" and "tile to node" are the paths through
the tile pins, "inside tiles" runs from tile register to tile register.

=============  ======  ========  =======  ========  =======
group          layout  SS setup  SS hold  FF setup  FF hold
=============  ======  ========  =======  ========  =======
all            A       0.000     19.222   84.532    8.215
all            B       0.000     -1.030   94.003    -1.635
all            C       0.000     25.883   103.738   9.082
node to tile   A       6.306     108.722  155.597   44.736
node to tile   C       18.548    99.852   170.756   34.387
tile to node   A       0.000     61.544   84.532    28.963
tile to node   C       0.000     58.921   103.738   24.349
inside tiles   A       18.447    29.493   234.375   9.126
inside tiles   C       18.443    29.493   233.688   9.126
=============  ======  ========  =======  ========  =======

The setup figure of 0.000 ps at SS is a lockup latch of the scan chains
(``scan_lockup_11_1`` in layout C, fed from a tile's ``scan_out``) that
borrows time, as in the node's sign-off. The worst setup across the boundary
on a flop is on a scan input (``rot_pipe_pivot[11][1]`` of tile 4, 18.5 ps).
Drivers without parasitics number 85 in each tile, as in the tile alone,
and 2 in the top of layout A and 8 in that of C.

Latency stages of layout C, worst over the ten tiles, in ps. The table for
each tile is in ``build/flat/flat_timing.txt``.

=======  ====  ===========================================  ========  =======  ========  =======
path     edge  stage                                        SS setup  SS hold  FF setup  FF hold
=======  ====  ===========================================  ========  =======  ========  =======
scatter  1     SRAM to column read register                 154.832   103.013  266.782   137.224
scatter  2     column read to bank merge register           156.560   51.946   398.295   21.921
scatter  3     bank merge to channel register               98.581    54.997   343.178   23.956
scatter  4     channel to tile input register               143.683   99.852   407.753   34.387
gather   1     tile output to channel merge register        5.827     58.921   301.262   24.349
gather   2     channel merge to spine merge register        143.930   59.040   331.550   24.550
gather   3     spine merge to east-end merge register       225.544   37.225   428.263   15.928
gather   4     east-end merge to chain-out port register    433.060   69.706   554.507   29.840
=======  ====  ===========================================  ========  =======  ========  =======

The tightest stage is the channel merge, whose multiplexer is selected by
the tiles' ``out_valid``. It has 5.8 ps at SS from tile 4 in layout C, 38.0 ps
in layout B and 2.6 ps in layout A.

Fault cases
-----------

``make flat-timing-negative`` passed on layout C. Each case failed with its
own message alone:

================  ========================================================================
case              first failure
================  ========================================================================
extra_stage       ``scatter tile 0: ...in_data_q[255]$_DFF_P_ is 5 edges from an SRAM,
                  over the limit of 4``
skip_stage        ``scatter tile 0: ...in_data_q[255]$_DFF_P_ is 3 edges from an SRAM,
                  a stage is missing``
tight_clock       ``SS all setup: slack -143.173 ps at
                  g_channel[2].u_channel.gather_data[122]$_DFF_P_/D``
================  ========================================================================

A missing netlist stopped the check with ``flat timing: no ...``, an altered
line in a timing report with ``cannot read``, a warning planted in the
constraint section and 46,000 bare drivers planted in one tile's count with
their own failures.

Failed
------

Layouts A and C pass. Layout B failed for hold at the chain-in ports, and on
nothing that crosses a tile boundary::

  FAIL FF all hold: slack -1.635 ps at u_chain_in.u_skid.port_data[129]$_DFF_P_/D
  FAIL SS all hold: slack -1.030 ps at u_chain_in.u_skid.port_data[137]$_DFF_P_/D

The node's sign-off timing reports on layout B read -6.5 ps (SS) and -2.7 ps
(FF) at the same two registers. The figures differ because each picks its
own reference pin near the mean clock arrival.

Not checked
-----------

* The output buffer's path from the east-end merge register through a buffer
  entry to the chain-out port register has five edges. It is taken only
  while ``chain_out_ready`` holds beats back, so the count holds the
  fall-through path alone.
* The tag path (``in_beat``, ``in_index``, ``in_valid``) is not counted, since
  it starts at the dispatcher and not at an SRAM.
* One SPEF serves both corners, and the SRAM has a typical view only, which
  the SDC derates by 10%.
* TT and the ``shift`` mode were not run.
* Hold inside the tiles was not compared path by path with the tile alone.
  The tile's own sign-off reads its worst hold at FF, 9.1 ps, on an
  ``in_data`` port path, where flat timing reads at least 34.4 ps into any
  tile input register. The worst register path inside the tiles reads
  9.1 ps flat.
* The warnings of the node SDC on the node itself are left to the flow gate.
