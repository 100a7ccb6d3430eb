Diepholzan-QRD implementation plan
==================================

Diepholzan-QRD is one node of the recursive QR chain of the uplink baseband.
For each subcarrier the node receives the previous node's upper triangular
factor R (8 x 8, real diagonal) and rotated received vector z, stacks its own
eight antenna rows of channel H and sample y under them, annihilates the eight
rows with complex Givens rotations and forwards the new R and z. The design is
hardened in ASAP7 at 709 ps (SS, 0.63 V, 100 C) as two levels: the rotation
tile ``qrd_tile``, hardened once and placed ``N_TILES`` times, and the node
``qrd_node``, which holds the tiles, 13 SRAM macros and its own logic.

The ports, beat formats, register map and resets are given in the interface
specification (doc/interface.rst). This document gives the arithmetic, the
tile schedule, the node's data flow, the floorplan and the clocking.

Number formats
--------------

I and Q are two's complement. Antenna samples and channel estimates are
12-bit Q1.11, and R and z are 16-bit Q5.11 (range -16 to 16). A 12-bit value
is sign-extended to 16 bits without a shift, so both formats share the LSB
weight of 2^-11. Sixty-four antennas of full-scale input give at most 11.3 on
any element of R or z.

Inside a CORDIC pass every value is a 21-bit two's complement word with an
LSB of 2^-14 (Q7.14). A 16-bit operand enters the pass sign-extended and
shifted left by 3. The largest operand magnitude is 16 sqrt(2) = 22.6, and the
CORDIC gain of 1.647 takes it to 37.3, so the word cannot overflow.

CORDIC passes
-------------

A pass is an optional quadrant pre-rotation, 14 micro-rotations and a gain
correction of each output.

Quadrant pre-rotation (phase passes only):

========================  ===========  ===================
condition on (x, y)       code ``q``   result
========================  ===========  ===================
x >= 0                    0            (x, y)
x < 0 and y >= 0          1            (y, -x)
x < 0 and y < 0           2            (-y, x)
========================  ===========  ===================

The negation is done on the 21-bit word, so -32768 has no overflow.

Micro-rotation i, for i = 0 to 13, with direction bit d:

=====  ==========================  ==========================
d      x(i+1)                      y(i+1)
=====  ==========================  ==========================
1      x(i) + (y(i) >>> i)         y(i) - (x(i) >>> i)
0      x(i) - (y(i) >>> i)         y(i) + (x(i) >>> i)
=====  ==========================  ==========================

``>>>`` is an arithmetic shift right, so each shifted term is rounded toward
minus infinity on its own. In vectoring mode d = 1 when y(i) >= 0 and d = 0
when y(i) < 0, and the 14 bits d(0) to d(13) are recorded. In rotation mode the
recorded bits are applied.

Gain correction maps a 21-bit word v to a 16-bit result:

    g(v) = sat16((v * 39797 + 2^18) >>> 19)

39797 (0x9B75) is round(2^16 / K14), where K14 = 1.6467602540 is the gain of
14 micro-rotations. The product has an LSB of 2^-30, so the shift by 19 returns
to Q5.11, and adding 2^18 first rounds half up. ``sat16`` clamps to -32768 and
32767. A clamped result is a saturating rounding.

Paired micro-rotations
~~~~~~~~~~~~~~~~~~~~~~

The hardware retires two micro-rotations (i and i + 1, i even) in one pipeline
stage. Its result must equal the two steps above applied in series, including
each step's own truncation. The second step's shifted term is
(y(i+1) >>> (i+1)), the shift of a sum, which is not the sum of separately
shifted operands: for x = 3, y = 2 at i = 0, the series gives x(2) = 6, the
three-operand form x + y - (y >>> 1) gives 4, and a separately truncated
x >>> 1 gives 5. The stage therefore computes the second step's candidates
from the first step's full sums, selected by the sign of y(i+1), and a formal
equivalence proof (``make prove-stage``) shows the paired stage equal to two
series steps for every 21-bit input and direction.

Givens update of one row
------------------------

For local row i (i = 0 to 7) and pivot j (j = 0 to 7), the tile does one
vectoring and 8 - j element rotations.

Vectoring of pivot (i, j):

1. Phase pass. (x, y) = pre(Re H[i][j], Im H[i][j]) gives the code qa, 14
   vectoring steps give the bits a(0) to a(13), and m = g(x(14)) is the
   magnitude of H[i][j].
2. Rotation pass. (x, y) = (R[j][j], m), with no pre-rotation, 14 vectoring
   steps give the bits b(0) to b(13), and R[j][j] becomes g(x(14)).

x never decreases in a vectoring pass that starts with x >= 0, so the new
diagonal is never negative.

Rotation of element k, for k = j + 1 to 7 (R[j][k] with H[i][k]) and k = 8
(z[j] with y[i]):

1. Phase. (u, v) = pre with code qa of (Re H[i][k], Im H[i][k]), rotated by
   a(0..13), gives h' = (g(u(14)), g(v(14))).
2. Real pair. (Re R[j][k], Re h') rotated by b(0..13) gives Re R[j][k] =
   g(x(14)) and Re H[i][k] = g(y(14)).
3. Imaginary pair. (Im R[j][k], Im h') rotated by b(0..13) gives Im R[j][k]
   and Im H[i][k] alike.

H[i][j] is annihilated and not written back. A subcarrier is 64 vectorings and
288 element rotations. The result depends only on the order of updates to each
element, which the dependencies fix, so every legal schedule gives the same
bits. The reference model (model/qrd_model.py) is the bit-exact statement of
this section, and a subcarrier whose roundings saturated at least once is
flagged.

Tile schedule
-------------

Pivot (i, j) can start its phase pass when H[i][j] has been rotated by pivot
(i, j - 1), and its rotation pass when R[j][j] has been written by pivot
(i - 1, j). Its element rotation k can start once its own vectoring has ended,
R[j][k] has been written by rotation (i - 1, j, k) and H[i][k] by rotation
(i, j - 1, k).

The vectoring unit issues one pivot a cycle. The complex rotation unit takes
one element pair a cycle. Latencies are 20 cycles for a vectoring (operand,
pre-rotation, 7 + 7 paired stages, two 2-stage gain corrections) and 21 for
an element rotation including its write-back.

The row sequencer gives every pending rotation of an element H[i][j + 1]
priority over all other rotations, across pivots and rows, because that
element is the next pivot of its row. The rotation unit's result is bypassed
to the vectoring unit's input. The cycle-level model of the schedule
(model/schedule_model.py) plays these rules with the real latencies.

A row keeps one set of direction bits, so its next vectoring waits until
every rotation of its current pivot has issued. Rotations wait for the last
load beat, which lets load data and unit results share one write port per
column of the register file. The model shows that both rules together cost 5
cycles against an unlimited store of direction bits.

Loading overlaps the start, since pivot (0, 0) needs only the first R/z beat
and row 0. The tile unloads once the last rotation has been written. The
budget from first input beat to last output beat is 540 cycles, which leaves
about 60 cycles of the 600 for the ``in_ready`` to dispatch turnaround, the
grant and the four-stage scatter.

======================================  =============  =============
schedule (``make schedule-model``)      last write     load beat 0 to
                                                       result beat 9
======================================  =============  =============
next-pivot priority, as built           500            515
priority inside a pivot only            519            534
======================================  =============  =============

The tile's own bench measures 514 cycles a subcarrier when loads follow
``in_ready`` at once.

Sizing
------

The tile synthesizes to 40,642 cells with 8,607 flops (3,603 in the register
file, 2,169 in the rotation unit, 1,224 in the vectoring unit, 949 in the
sequencer, 240 in the direction store and 422 in the port registers). Placed
and routed it holds 46,317 cells without taps (runs tile_place_01 and
tile_route_01). The first cut of 24,000 to 27,000 cells assumed 6,000 flops
and 140 adders, and the three CORDIC datapaths of the rotation unit and the
four-input paired stages make up the difference.

``N_TILES`` is set so that the placed cells of all tiles and the top come
nearest 305,000 within the range 10 to 16. With about 44,000 placed cells a
tile and about 53,000 of the top's own, 10 tiles give about 493,000 and every
larger count is further away, so ``N_TILES`` = 10. The node's throughput goal
is then 600 / 10 = 60 cycles a subcarrier (a 20 MHz carrier), and the node
bench measures 50.03.

Node data flow
--------------

The chain-in block packs two 128-bit beats into one 256-bit word and writes
it to R/z SRAM beat / 2 at the slot address. The estimator block writes each
row to the SRAM of its antenna. A complete slot joins the dispatch queue, and
the dispatcher reads its 13 words, one a cycle, into a free tile.

The scatter path from SRAM read to the tile's input register is exactly four
clock edges: the address enters the SRAM at edge 0, the column read register
of the SRAM's slot captures at edge 1, the bank merge register at edge 2, the
channel register beside a pair of tiles at edge 3 and the tile's input port
register at edge 4. The gather path is four edges too: channel merge at 1,
spine merge at 2, east-end merge at 3 and the chain-out port register at 4,
through a fall-through output buffer that absorbs ``chain_out_ready`` stalls.
The gather grants tiles strictly in the order of a FIFO of tile numbers
written at dispatch, so chain out keeps dispatch order.

Floorplan
---------

Outline goals
~~~~~~~~~~~~~

Both levels have a goal on the area of their bounding box. The tile is a
rectangle at 68% utilization of its synthesized cells with scan, at most
10,300 um2. The node is at most 260,000 um2: ten tiles at 68% (10,130 um2
each), the node's own cells at 68% (13,550 um2), the 13 macros (20,230 um2)
and channels of 12 um around tiles and macros (40,450 um2) fill three quarters
of the box, since the notch takes the fourth, and 11% is added for packing
rectangles into the L.

Tile
~~~~

The tile is 110.6 x 91.5 um (10,122 um2), its height 0.82 of its width, so
that two tiles and a channel fill the width of the node's southeast quarter
and four tiles and three channels span the north half. Every signal pin is on
its bottom edge, which faces the spine above it and the bank below it. Tiles
above the spine are placed R0 and tiles in the southeast quarter MX.

Node
~~~~

The node is the bounding box less its southwest quarter, where the channel
estimator sits. The outline is 481.2 x 514.1 um (247,400 um2). The floorplan
script computes every position below from the macro sizes and the tile count.

=================================  ============================  ==============
region                             contents                      size (um)
=================================  ============================  ==============
spine, bottom of the north half,   chain-in block at the west    476.9 x 45.4
full width                         end, channel registers of
                                   the four northern pairs,
                                   spine merge, gather output
                                   buffer and chain-out block
                                   at the east end
north half above the spine         eight tiles in two rows of    476.9 x 193.1
                                   four, each column the pair
                                   of one channel
north strip                        control and status block,     476.9 x 14.3
                                   ``hclk`` tree, scan ends
bank, southeast quarter at the     13 SRAMs in three rows of     234.1 x 141.8
inner corner                       five macro columns around
                                   three slots
above the bank                     widening of the spine         234.1 x 13.7
southeast quarter, bottom          two tiles in one row, their   231.2 x 91.5
                                   channel registers in the
                                   channel above them
=================================  ============================  ==============

The bank's three slots run upright through all three rows. The west slot has
macros on its east side only, next to the estimator pins on the notch's east
face. The column of four macros takes the middle slot, three west of it and
the fourth in the bottom row east of it, so that the two free places above
that macro open onto the spine and take the bank merge register and the
dispatcher. The other two columns of three share the east slot. Every macro's
pins face its slot (R0 east of a slot, MY west of it). The slots are 19.2,
21.5 and 26.3 um wide, in proportion to their macros.

Plain channels are 10 um between the two tile rows, 11.2 um between the
northern columns, and 10 um between the southeast tiles and between them and
the bank, against the limit of 12 um. The channels among the northern tiles
carry soft blockages, so that placement keeps them for wires and repair
buffers.

Area budget
~~~~~~~~~~~

=====================================  ===========  ============
item                                   um2          share of L
=====================================  ===========  ============
ten tiles                              101,220      54.6%
13 SRAMs                               20,230       10.9%
spine, above-bank strip, north strip   31,650       17.1%
bank slots and free bank places        12,980       7.0%
channels and margins                   19,470       10.5%
L (three quarters of the box)          185,550      100%
=====================================  ===========  ============

The node's own cells (9,215 um2 after routing in run node_route_03) take
14% of the area outside the macros, or about a fifth of the spine, the strips
and the bank's slots, since the channels among the tiles stay free.

Wires against tracks
~~~~~~~~~~~~~~~~~~~~

The tiles route on M1 to M6, so the top crosses them only on M7, which runs
upright. M8 and M9 carry the supply mesh. Horizontal top wiring therefore
stays in the spine and the channels, on M4 (0.048 um pitch) and M6 (0.064
um), with M2 left to the cells.

=============================  ===========================  =========  ==========
crossing                       wires                        wires      tracks
=============================  ===========================  =========  ==========
spine west of the bank         chain-in data and control    960 to     1,650 on
(45.4 um, horizontal)          (142 to 267), estimator      1,200      M4 and M6
                               from the north face (up to
                               267), scatter bus (276),
                               gather of channels 0 and 1
                               (284), control and status
spine over the bank and the    scatter to channels 2 and 3  about      2,150 on
strip above it (59.1 um,       (276), their gather (284),   1,110      M4 and M6
horizontal)                    spine merges to the east
                               end (2 x 142), chain-in
                               write bus (267)
bank, horizontal (M6 over the  column registers to the      520 to     730 a row
macros, and the strip)         bank merge (up to 768),      790 at     on M6, 500
                               estimator write bus (267)    one cut    in the strip
lower northern tile, for the   scatter and gather of one    432        1,090 on
upper one (110.6 um, upright)  tile                                    M7 between
                                                                       straps
bank, for the southeast pair   scatter (276), gather of     about 430  3,460 on
(234.1 um, upright)            channel 4 (142)                         M7
channel above the southeast    scatter and gather between   432        364 on M4
tiles (10 um, horizontal)      the two tiles' pin groups               and M6,
                                                                       with M6
                                                                       over the
                                                                       bottom row
east slot (26.3 um, upright)   read data of six macros      1,070 to   1,690 on
                               (2 x 256 at a cut), two      1,580      M3, M5, M7
                               write buses (512), address
middle slot (21.5 um)          read data, two write buses   1,020 to   1,380
                                                            1,300
west slot (19.2 um)            read data, two write buses   530 to     1,230
                                                            1,050
=============================  ===========================  =========  ==========

The slots and the corner of the spine are the tightest crossings. The global
route judges them (see the design review, rows R14 to R17).

Latency-stage distances
~~~~~~~~~~~~~~~~~~~~~~~

Each stage of the scatter and gather paths is one clock edge (see Node data
flow). The longest Manhattan distance of each stage, from the floorplan:

======================================  ===========
stage                                   distance
======================================  ===========
SRAM to column register (in its slot)   150 um
column register to bank merge           260 um
bank merge to channel register          330 um
channel register to upper tile's pins   130 um
channel merge to spine merge            180 um
spine merge to east-end merge           240 um
east-end merge to chain-out register    50 um
======================================  ===========

The longest, 330 um, is shorter than the longest stage of the first
floorplan. Flat timing across the tile boundary checks every stage at SS and
FF.

Pins
~~~~

The chain-in pins stand on the west edge and the chain-out pins on the east
edge, both along the spine. The estimator pins are split over the notch's
north and east faces within 60 um of the inner corner, with ``clk`` and
``rst_n`` right at the corner on the north face. The fabric bus, ``hclk``,
``hresetn`` and ``scan_en`` are in the middle of the north edge, and the scan
pins are spread along it on both sides.

Clocks, scan and power
----------------------

``clk`` (709 ps) and ``hclk`` (2.0 ns) are asynchronous. Every crossing goes
through a two-flop synchronizer or is a word held stable by a handshake whose
request passes one. The SDC bounds those paths with ``set_max_delay
-ignore_clock_latency`` and cuts their hold checks.

Every flop is a scan flop with no asynchronous reset, so every reset is
synchronous. ``rst_n`` passes a synchronizer and a pipelined distribution,
and ``hresetn``, synchronous to ``hclk``, is used as it comes. Clock gates are
ICG cells behind a wrapper with the test enable on ``scan_en``. They gate the
CORDIC stage registers by stage valid, the register file banks and the wide
pipeline registers of the scatter and gather paths.

The tile has four scan chains, stitched by location after global placement.
The node has 17. Ten ``clk`` chains each pass through one tile's four chains
in turn, six carry the node's own ``clk`` flops in strips, and one carries the
``hclk`` flops. A lockup latch stands wherever a chain changes clock branch or
enters or leaves a tile.
The sign-off modes hold ``scan_en`` by case analysis (0 in ``func``, 1 in
``shift``), and the flow's own SDC leaves it free, so that shift paths get
hold repair and ``scan_en`` gets its own buffer tree.

The tile's grid has M1 and M2 rails and M5 and M6 straps, with supply pins on
M6. The node's grid is a mesh of 2 um straps every 10.8 um on M8 and M9, with
0.288 um M7 straps every 5.4 um onto the tiles' M6 pins and the top's M1 and
M2 rails, and M5 and M6 straps over the SRAMs. It is fed from bumps on a 43.2 um grid for each rail. The 3%
static drop is shared as 0.5% in the tile and 2.5% in the node, because the
drops add. The routed tile draws 20.3 mW at TT (run tile_route_02).

Derivative with sixteen tiles
-----------------------------

The derivative ``qrd_node16`` serves a 40 MHz carrier. It is the node of
release 1.1, counter clear included, built from RTL with ``N_TILES`` = 16
around the hardened tile of release 1.0 (110.592 x 91.53 um, pins on its
bottom edge) and the same 13 SRAMs (fakeram7_64x256, 33.25 x 46.8 um). Ports,
clocks, modes and budgets are those of the ten-tile node. The tile count
reaches the RTL as its default through a patch that is applied, after the
counter clear patch, to a copy of the RTL in ``build/qrd_node16``, so the
committed sources keep ten tiles and the bench overrides nothing. The
derivative has its own sign-off configuration (``signoff/qrd_node16.toml``),
design file (``designs/qrd_node16.json``) and make targets (``node16-*``).
These run the node's stage scripts with the derivative's build folder,
sources, configuration and floorplan script (``flow/node16/floorplan.tcl``).

Tile count and goals
~~~~~~~~~~~~~~~~~~~~

A tile takes 600 cycles a subcarrier (see Tile schedule), and the 40 MHz
carrier needs one subcarrier every 37.5 cycles, so the node needs
600 / 37.5 = 16 tiles, the top of the range in section Sizing. The goals are
at most 37.5 cycles a subcarrier on the node bench
(``bench_cycles_per_subcarrier``) and a bounding box of at most 378,000 um2
(``die_area_um2``). The outline goal follows the rule of the ten-tile node's
260,000 um2 (see Outline goals):

===================================================  ===========
item                                                 um2
===================================================  ===========
sixteen tiles at 68% (16 x 10,130)                   162,080
the node's own cells at 68% (1.25 x 13,550)          16,900
13 SRAMs                                             20,230
12 um channels around tiles and macros               56,000
sum, three quarters of the box                       255,210
box (255,210 / 0.75)                                 340,300
goal, with 11% for packing rectangles into the L     378,000
===================================================  ===========

The node's own cells get a quarter more than at ten tiles for the wider
scatter and gather. A 12 um channel shared by neighbours adds 6 um on every
side of a tile, (110.6 + 12) x (91.5 + 12) - 10,120 = 2,570 um2, so the
channels grow from the ten-tile node's 40,450 um2 by 6 x 2,570 to about
56,000 um2. The box with packing is 340,300 x 1.11 = 377,700 um2, rounded to
378,000. A trial synthesis of the patched RTL gives 34,838 cells and 11,941
flops, 1.10 and 1.12 times the 31,805 cells and 10,661 flops of the ten-tile
node (run node_route_03), which is inside the quarter allowed.

Arrangements
~~~~~~~~~~~~

The rules of the ten-tile floorplan stand: the spine along the bottom of the
north half, the bank at the notch's inner corner, tile pins facing the spine,
M7 upright over the tiles, plain channels of at most 12 um, four scatter and
four gather stages, the pin edges of section Pins, and the notch a quarter of
the box. With the released tile (110.6 x 91.5 um) and bank (234.1 x 141.8 um
and a 13.7 um strip above it), two arrangements of sixteen tiles fit the
goal:

==============================  ===========================  ===========================
figure                          A                            B
==============================  ===========================  ===========================
north half                      two rows of six tiles        three rows of four tiles
southeast quarter               bank at the inner corner,    bank at the inner corner,
                                two tiles under it and a     two rows of two tiles
                                column of two east of it     under it
box                             722.3 x 514.1 um             about 481 x 717 um
die area                        371,300 um2, 1.8% under      about 345,000 um2, 8.7%
                                the goal                     under the goal
spine to farthest tile row      about 130 um, as at ten      about 230 um
                                tiles
M7 over a lower tile            432 wires (40%)              864 wires (79%), for two
                                                             upper tiles
columns and channel groups      each column is the pair of   columns of three split the
                                one group                    pairs
==============================  ===========================  ===========================

The percentages under the goal are (378,000 - 371,300) / 378,000 and
(378,000 - 345,000) / 378,000, and those of M7 count about 1,090 tracks
between straps across a tile's width. A keeps the height of the ten-tile node,
its spine of 45.4 um and every hop between a tile row and the spine. Its cost
is the spine west of the inner corner, which carries the gather of three tile
columns. In B the top row lies two tiles from the spine. At ten tiles a 130 um
hop missed setup by 29.9 ps once (run node_route_04a), when repair buffers
were legalized into the gaps between tiles, and B nearly doubles that hop. The
RTL has one channel register for each pair of tiles ((``N_TILES`` + 1) / 2 = 8
groups) and merges four channels in each of its two spine merges, which B's
columns of three do not follow. A is chosen. B is the fall-back if the spine
west of the inner corner overflows at global route.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan script computes every position from the macro sizes and the
tile count, on the grid of the ten-tile node (0.432 um in x, 2.16 um in y and
a margin of 2.16 um). The outline is 722.304 x 514.080 um (371,322 um2), and
the notch is its southwest quarter (361.152 x 257.040 um).

=================================  ============================  ==============
region                             contents                      size (um)
=================================  ============================  ==============
spine, y 259.20 to 304.56 um       full width, chain-in block    718.0 x 45.4
                                   at the west end, channel
                                   registers of the six
                                   northern pairs, spine
                                   merges, gather output buffer
                                   and chain-out block at the
                                   east end
north half above the spine         tiles 0 to 11 (R0) in two     718.0 x 193.1
                                   rows of six at y 304.56 and
                                   406.08 um, column = index /
                                   2, so that the columns are
                                   groups 0 to 5 from west to
                                   east
north strip                        control and status block,     718.0 x 14.3
                                   ``hclk`` tree, scan ends
bank, from x 363.31, y 103.68 um   13 SRAMs as at ten tiles      234.1 x 141.8
strip under the spine              over the bank and the east    356.8 x 13.7
                                   column, widening of the
                                   spine, channel register of
                                   group 7
under the bank, from y 2.16 um     tiles 12 and 13 (group 6,     231.2 x 91.5
                                   MX), their channel register
                                   in the channel above them
east column                        10 um east of the bank,       110.6 x 193.1
                                   tiles 14 and 15 (group 7,
                                   MX), y 51.84 to 143.37 and
                                   153.36 to 244.89 um
under the east column              free                          110.6 x 49.7
=================================  ============================  ==============

The northern columns stand (717.98 - 6 x 110.59 - 2 x 0.432) / 5 = 10.7 um
apart and the two rows 10 um apart. Tiles 12 and 13 stand 10 um apart, with
their east edge 10 um west of the east column, and the bank keeps 10 um from
every tile under it and beside it. Every channel is therefore at or under
the specification's 12 um. The gaps between northern tiles are blocked to
cells and the channel between the rows is soft, as at ten tiles. The east
column is a northern column mirrored. Its upper tile's pins face the strip
that holds its channel register, and the lower tile's wires cross the upper
tile on M7. The upper tile's top (244.89 um) is about level with the bank's
(245.52 um).

=====================================  ===========  ============
item                                   um2          share of L
=====================================  ===========  ============
sixteen tiles                          161,960      58.2%
13 SRAMs                               20,230       7.3%
spine, strip under it, north strip     47,720       17.1%
bank slots and free bank places        12,980       4.7%
free band under the east column        5,490        2.0%
channels and margins                   30,110       10.8%
L (three quarters of the box)          278,490      100%
=====================================  ===========  ============

Scaled by the trial synthesis (34,838 against 31,805 cells), the node's own
cells come to about 8,545 x 1.10 = 9,400 um2 against the 8,544.9 um2 of run
node_route_04, an estimate that takes about a sixth of the spine, the strips
and the bank's slots (60,700 um2).

Latency-stage reach
~~~~~~~~~~~~~~~~~~~

The table gives the longest distance of each stage and its setup slack at SS.
The ten-tile slacks are flat timing on the layout of run node_route_04, and
release 1.1's layout (run eco_01) keeps the same tightest stage. The
sixteen-tile slacks are estimates. They assume that a stage keeps its logic
and pays about 0.5 ps for each um of buffered wire it gains, the cost read
from scatter 2 and 3 at ten tiles, (172.4 - 134.6) / (330 - 260) = 0.54 ps/um.

=======================================  =============  ========  =============  ==========
stage                                    ten tiles      slack at  sixteen        slack,
                                                        ten (ps)  tiles          estimate
=======================================  =============  ========  =============  ==========
scatter 1 SRAM to column register        150 um         +182.3    150 um         +182
scatter 2 column register to bank merge  260 um         +172.4    260 um         +172
scatter 3 bank merge to channel          330 um         +134.6    480 um         +60
scatter 4 channel to upper tile's pins   130 um         +142.4    130 um         +142
gather 1 tile output to channel merge    about 100 um   +126.8    about 100 um   +127
gather 2 channel merge to spine merge    180 um         +149.7    190 um         +145
gather 3 spine merge to east-end merge   240 um         +234.3    460 um         +124
gather 4 east-end merge to chain out     50 um          +384.7    50 um          +385
=======================================  =============  ========  =============  ==========

Scatter 1 and 2 stay inside the same bank, and gather 1 and 4 keep their
places. Scatter 4 keeps 130 um in the north and takes about 105 um in the east
column. Scatter 3 runs from the bank merge at the top of the bank (about
x 483, y 225 um) to the channel register of column 0 (about x 57, y 282 um),
426 + 57 = 483 um, and the 150 um it gains over ten tiles cost about
150 x 0.5 = 75 ps. Spine merge 0 takes the channels of columns 0 to 3
(x 57 to 420 um) and stands at their middle, so gather 2 spans about 190 um,
and gather 3 runs from there (about x 240 um) to the east-end merge (about
x 700 um), 460 um, at a cost of 110 ps. Scatter 3 is the tightest stage and
would keep about +15 ps if the wire cost 0.8 ps/um.

The chain-in write path runs from the port registers at the west edge (about
x 5, y 282 um) to the farthest R/z SRAM pin in the bank, about 710 um against
about 590 um at ten tiles. The write data passes the chain-in block's
beat-packing registers, which placement can put anywhere between the two
ends. If the whole 120 um of growth falls into one cycle, it costs about
60 ps at 0.5 ps/um. No RTL change is available to the derivative, so the path
is timed at the first placement.

Wires against tracks in the spine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spine west of the inner corner is the tightest crossing. It is 45.36 um
high, with 945 tracks on M4 (0.048 um pitch) and 709 on M6 (0.064 um), 1,654
in all, since M2 stays with the cells, M7 runs upright and M8 and M9 carry the
supply. Its wires are those of the ten-tile node plus the gather of the third
western column:

==========================================  ============  ============
wires just west of the inner corner         ten tiles     sixteen
                                                          tiles
==========================================  ============  ============
chain-in beat bus or write bus              142 to 267    142 to 267
estimator from the north face               up to 267     up to 267
scatter bus to the western channels         276           276
gather into spine merge 0                   284 (two      426 (three
                                            channels)     channels)
control and status                          rest          rest
total                                       960 to 1,200  1,100 to
                                                          1,340
share of the tracks                         58 to 73%     67 to 81%
==========================================  ============  ============

The sixteen-tile totals are 960 + 142 = 1,102 and 1,200 + 142 = 1,342, over
1,654 tracks. If spine merge 0 sits west of the cut, channel 3's bus and the
merge's output cross it instead (284). At ten tiles the global route had 81
gcell edges over adjusted capacity, all with free tracks, and 59 of the 75 in
the congestion report lay within 60 um of the inner corner (run
node_route_04). The derivative's load is judged from the overflow map at
global route. The other crossings carry per tile what they carry at ten
tiles: 432 wires over each lower tile of a column, and about 430 across the
bank for the pair under it (scatter 276, gather of group 6 142).

Scan, power and clock
~~~~~~~~~~~~~~~~~~~~~

The derivative keeps 17 scan chains. Each of the 16 ``clk`` chains passes
through one tile's four chains (8,607 flops) and carries a share of the
node's own ``clk`` flops, on average (11,941 - 192) / 16 = 730, so a chain
holds about 9,340 flops and a full load takes about 93 us at 10 ns (as built
the shares follow the nearest tile; see As built). The ``hclk``
chain carries the fabric side's flops, 192 in run eco_01. At ten tiles, ten
chains pass through the tiles and six carry the node's own flops alone. The
chain pins stay spread along the north edge, and a lockup latch stands
wherever a chain changes clock branch or enters or leaves a tile.

The bump grid keeps its pitch: 16 um pads on a 43.2 um grid for each rail,
VSS offset by 16.2 um across and 21.6 um up, each bump feeding the M9 straps
under its pad every 2 um. A tile draws 20.3 mW alone at TT (run
tile_route_02) and about (293.2 - 39) / 10 = 25 mW in the node's workload
(run node_route_04, with the SRAMs at 3 mW each, an estimate on the
typical-only model).

=================================  ====================  ====================
power at TT                        ten tiles (run        sixteen tiles
                                   node_route_04)        (estimate)
=================================  ====================  ====================
tiles and SRAMs                    293.2 mW              16 x 20 to 25 + 39 =
                                                         359 to 439 mW
node's own logic                   23.8 mW               about 30 mW
                                                         (1.25 x 23.8)
total                              317.0 mW              390 to 480 mW
L                                  185,550 um2           278,490 um2
density                            1.71 W/mm2            1.40 to 1.69 W/mm2
bumps a rail (L / 43.2^2)          about 99              about 149
power a bump                       3.2 mW                2.6 to 3.1 mW
static drop, VDD and VSS           1.33%, 1.64%          near the ten-tile
                                                         node's
=================================  ====================  ====================

At the top of the range the node's own logic runs 1.6 times as often as at
ten tiles (a subcarrier every 31 cycles against 50), up to about 42 mW, and
the total reaches about 480 mW, 1.73 W/mm2 and 3.2 mW a bump, about 1% over
the ten-tile node's. The drop is expected near its 1.33% and 1.64%, against
the node's limit of 2.5% and the tile's own 0.5%. The sign-off measures it
with the bumps as sources.

The ``clk`` root stays at the pin at the inner corner (about x 361,
y 257 um). The chain port registers at the west and east edges lie about
356 um from it in x and 25 um in y, against about 236 um in x at ten tiles.
The port skew at ten tiles was 28.5 ps against the sign-off's bar of 35.45 ps
(5% of the period). The port registers of each edge hang on one local branch,
so the longer reach adds latency to them together and not skew between them.
The port skew is measured at the first clock tree.

Run time
~~~~~~~~

``make signoff`` will build the tile, the node of release 1.0, ECO 1 and the
derivative, with the node levels side by side once the tile is built. The
longest chain is the tile, the 1.0 node and the ECO, about 99 + 84 = 183
minutes by the clean-clone runs so far (99 minutes for two levels at
``SIGNOFF_JOBS=6``, 84 minutes for the ECO's part at four jobs beside other
runs). The derivative's flow and sign-off are expected to take about 1.3
times the node's, between its ratio of cells (1.10) and of die area
(371,322 / 247,400 = 1.50), and run beside that chain. With the three sharing
the machine, ``make signoff`` is expected to take under about four hours.

CI took 31 minutes (run eco_01). It adds the derivative's function sign-off
with mutants (about 28 minutes, beside the others), its flow through detailed
routing beside the ten-tile node's with the threads split, early sign-off,
the negatives of its own checks and equivalence, for about 50 minutes in all.
Both times are estimates until measured.

Measured (run node16_route_01): the bench's runs take 41.5 s in all at
sixteen tiles, against the 31 to 35 s expected, and the design file gives the
bench 51 s. CI passed from an empty HOME on a clean clone in 54.5 minutes,
with a sign-off run and ``make signoff`` sharing the machine, and in 49.5
minutes alone. With the node flows started beside the function runs, once
the tile's views are written, it took 30.7 minutes alone (run ci_01).

A node's sign-off holds a main process of 10 to 15 GB and runs proofs of up
to 7 GB beside it. Two of them side by side ran out of the machine's 48 GB
on a clean clone with nothing else running, so ``make signoff`` builds the
three node layouts side by side after the tile and then runs the node
sign-offs one at a time at 12 jobs. On a clean clone it passed at every level
in 139.6 minutes, against the four hours expected: the tile in 17 minutes,
the layouts in 11, the sign-offs of the 1.0 node, ECO 1 and the derivative
in 29, 31 and 44, and the own checks and equivalence proofs in 8 (run
make_signoff_01).

Control paths across the die
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three control paths cross the die in one cycle besides the eight stages: a
tile's grant from the gather (up to 767 um to the far tile, against 526 um at
ten tiles), a tile's ``in_ready`` to its channel register, and the pipelined
core reset from the inner corner. Their slacks at SS in release 1.0's
sign-off are +163.2, +180.1 and +191.3 ps. The chain-in packing registers to
the R/z SRAMs had +103.6 ps there, and the table's slot choice back to the
chain-in port registers +41.9 ps.

Acceptance
~~~~~~~~~~

The arrangement is confirmed at placement and global route of the derivative
by the overflow map (the spine west of the inner corner above all), flat
timing of the latency stages at SS and FF, the setup slack of the chain-in
write path, the port skew at the chain ports and the picture of the placed
layout. B cannot be built from the same RTL, since its columns of three split
the pairs of tiles that share a channel register, so A's remedies lie in
placement. CI's time is expected over its aim of 30 minutes, and is measured.

As built
~~~~~~~~

The first placement of A missed setup by 75.4 ps, on paths that the ten-tile
node met by their shorter wires (run node16_route_01). The derivative's
layout therefore differs from the ten-tile node's in these points, each set
in its own scripts and settings:

- Placement pulled the chain-in port registers some 270 um toward the bank,
  and left the counters' event registers and the gather's grant registers
  midway to their loads. The chain ports' nets and the nets of those
  registers weigh eight times the others in global placement.
- The fabric pins stand over the east column instead of the middle of the
  north edge. The core control block, whose counters count the delivered
  results that ``chain_out_ready`` releases, sits under them, now about
  350 um of wire from the chain-out pins against 550 um.
- Synthesis builds the four status counters' increments for half the core
  period (a constraint of synthesis alone), since as ripple chains they took
  some 500 ps.
- The clock tree takes larger cells (a BUFx24 root, up to BUFx24), which
  cut the latency of the registers from 398 to 656 ps to 361 to 633 ps.
- Each node flop joins the scan chain of the tile whose scan output lies
  nearest, behind that tile. The chains then hold 8,609 to 12,388 flops,
  not 9,340 each. Shares cut by x had run 200 um and more into the tiles and
  missed setup by 51 ps at global route.
- The band under the east column is blocked to cells, and the column's
  channel and the gap west of it are soft (design review, row R30).
- The routed stage gives a lockup latch on a failing path the SLVT latch of
  the same footprint.

Revision 2.1 of the derivative
------------------------------

Revision 2.1 is the derivative's base layers made ready for production, with
the function, RTL, tile, memories, ports, pin positions, outline and locked
limits of release 2.0. Its layout adds spare cells for metal-only changes,
cuts the scan chains into even lengths and writes a GDS that rebuilds byte
for byte. It has its own sign-off configuration
(``signoff/qrd_node16_r21.toml``, name ``qrd_node16_r21``, which includes the
derivative's locked limits), design file, build folder
(``build/qrd_node16_r21``) and make targets (``r21-*``), and runs the node's
stage scripts with the settings of ``flow/node16/r21.mk``. Release 2.0 keeps
its configuration, folder and records, and ``make signoff`` compares its
final DEF and GDS with ``runs/releases.sha256``.

Spare cells
~~~~~~~~~~~

The spares are placed in clusters after global placement by
``flow/node16/spares.tcl``, which finds its regions from the macros and rows:

=============  ======================================  ========  =========
region         where                                   clusters  flop clock
=============  ======================================  ========  =========
spine          the whole width between the notch and   8         ``clk``
               the northern tiles, along its middle
bank strip     between the bank's top and the spine    4         ``clk``
southeast      the bank's slots wider than a plain     6         ``clk``
               channel, found beside each bank row
north          above the northern tiles                8         ``hclk``
fabric         beside the status counters, beside the  3         ``hclk``
               fabric side's registers and between
=============  ======================================  ========  =========

Along each region the clusters stand on a pitch of about 100 um, so that an
own cell of the spine lies at most about 50 um along it and 23 um across from
a cluster. No cluster stands in a tile or in a plain channel, so the cells
of the channel between the two tile rows and of the channels around the bank
lie up to about 150 um from one.

A cluster holds the logic that the node's netlist uses most, in the simplest
forms, since a change made in metal replaces logic gate by gate. Of the 22,728
logic cells of the synthesized netlist (flops, clock gates and ties aside),
30% are inverters, 46% and-or forms, 9% two-input gates and 7% wider AND and
OR gates. A metal-only change of the counter clear's kind is mostly two-input
gates, so they take half of the mix:

=================================  =====================================  ===========
cells of a cluster                 kinds                                  count
=================================  =====================================  ===========
inverters                          INVx1                                  5
two-input gates                    NAND2, NOR2, AND2, OR2, XOR2, XNOR2    15
and-or forms                       AO21, OA21, AO22, OA22, OAI22, AOI21   10
flops                              DFFHQNx1 (no scan)                     4
buffers for hold repair            BUFx2, BUFx4                           3
delay cells                        HB2xp67, HB4xp67                       2
lockup latch                       DLLx1                                  1
ties                               TIELOx1, one a dozen inputs            about 6
=================================  =====================================  ===========

The fabric clusters hold the stock for a change like the counter clear (ECO 1
added 145 cells in one region, 128 of them two-input AND gates over the four
counters, and two ``hclk`` registers). Each holds 50 gates (32 AND2, 4 each of
NAND2, NOR2, OR2 and INVx1, 2 AO21), 4 flops, the buffers, delay cells and
latch, so the three hold 150 gates, 132 of them two-input, and 12 flops.

Every input but a clock is tied low through a TIELOx1 of the cluster, and no
output is read. The cells are placed on free sites next to the cluster's
point and fixed, and the gates and ties are also dont_touch, so that no
repair resizes or removes them. The flops and latch hang on the ungated root
of their region's clock before the tree is built, so that the tree is
balanced with them and a metal change needs no clock wiring. They are left
free of dont_touch, since the tree builder refuses a dont_touch sink.

The checks see the spares as follows. The structure check finds no loop,
undriven net or unread input in them, and the latches are listed with a
reason beside the lockup latches. The scan stitch takes only scan flops, so
the spares stay off the chains, and the scan shift simulation traces the 17
chains from their ports as before. The four-state reset check simulates the
RTL, which has no spares. The equivalence checker proves the routed netlist
with the spare gates and flops in it, since nothing reads them; the copy of
the netlist that it reads drops the spare latches, whose output is not
connected. ``flow/checks/spares.py`` judges the spares themselves from the
final DEF and netlist: tied inputs, unread outputs, the clock of each flop
traced to its port past any clock gate, no spare in a tile or plain channel,
and each region's stock. It writes the spare report of the views.

Scan chains
~~~~~~~~~~~

The 16 ``clk`` chains each pass one tile (8,607 flops), so even totals need
even shares of the node's own 11,749 ``clk`` flops, 734 or 735 each. The
stitch cuts them into one contiguous segment a tile, of equal count, along a
line that runs east along the spine past the northern tiles, in column
order, and back west through the southeast quarter past the southern ones.
Each segment then lies next to its tile, and the chain enters the tile from
its head, leaves it into the segment and ends at its tail, as in release
2.0. A gated branch stays one unit except where a cut splits it. The
chain-in port registers stay on the chain that release 2.0's nearest-tile
rule gives them and are walked first, in a walk of their own, so that their
neighbours on the chain lie among themselves.

Every ``clk`` chain holds 9,341 or 9,342 flops, against 8,609 to 12,388 at
release 2.0, and the ``hclk`` chain 192. A full load takes 9,342 shift cycles
against 12,388, a quarter less test time.

Timing in the layout
~~~~~~~~~~~~~~~~~~~~

The sign-off times two modes, each with ``scan_en`` held: ``func`` at 0 and
``shift`` at 1 with 10 ns clocks. The layout's own mode leaves ``scan_en``
free, so that one session times shift and capture together and the
``scan_en`` tree is bound to two core periods. Three points decided how the
revision's layout times them (run r21_route_01):

- The sign-off's functional mode times the scan inputs too. The scan flop's
  Liberty gives SI an unconditional setup and hold arc beside the arcs that
  need SE high, so with ``scan_en`` at 0 each scan hop is still held to
  709 ps. Short hops, with each segment next to its tile, are what keep
  them.
- With only the sign-off's two modes in the layout, ``scan_en`` is constant
  in both and its tree was built for slew alone, 2.95 ns late against the
  1.418 ns of the shift protocol.
- A third mode, the layout's own with the scan inputs left to the other two,
  cost 170 to 250 ps of setup at global route.

The stages before routing therefore time the layout's own mode and the
sign-off's shift mode side by side, each at SS and FF, so that shift setup
and hold are repaired as the sign-off times them. The routed stage repairs
one corner a session as for release 2.0, in the layout's own mode, which
holds the hold checks of both sign-off modes.

Three steps of the routed stage are the revision's own:

- The hold buffers of the chain-in inputs go in before the tree has
  settled. Where the port registers' clock then comes earlier, an input
  stays padded far past hold at FF and misses setup at SS (+59 ps and
  -7.9 ps on ``chain_in_data[25]`` in the third trial). The FF stage takes
  buffers back off each chain-in input, the one nearest its register first,
  while its hold slack at FF stays above 15 ps.
- The chain ends are port registers too, and the sign-off holds every port
  register within 35.45 ps of their mean. The SS stage gives each port
  register whose clock comes more than 25 ps before that mean a buffer on
  its clock pin. Those registers had 20 ps and more of hold to spare at FF.
- The SS stage then sizes and swaps cells to a setup margin of 15 ps before
  it repairs hold at that corner, which keeps the gather 1 stage above
  release 2.0's margin in flat timing.

Release 2.0's margins are the floor: hold at FF +5.3 ps (shift) and +5.7 ps
(func), the gather 1 stage +10.5 ps at SS in flat timing, and setup met with
borrowing only at the lockup latches into tiles. A metal-only change has only
the spare buffers for repair, so the run record gives the worst setup and
hold slack of the control, status and fabric-side logic.

GDS
~~~

KLayout's GDS writer stamps the time into the library record and into every
cell record unless told not to, which made each build's GDS differ from the
last while the DEF did not. Both GDS writers (``flow/tile/gds.py`` and
``flow/node/gds.py``) set ``gds2_write_timestamps`` off, and every level's GDS
now rebuilds byte for byte. Release 1.0's and 2.0's GDS written before the
change equal the new ones by XOR on every layer, and differ only in the time
fields of those records (run gds_xor_01).

Releases 1.2 and 2.2
--------------------

Releases 1.2 (ten tiles) and 2.2 (sixteen tiles) mend two faults at the
node's ports. Both keep the function of releases 1.1 and 2.1 otherwise, and
the tile, memories, ports, pin positions, outlines and locked limits.

Recurring index. The table's lookup answers "same index" only while the slot
can still take the beat or row. A beat 0 whose slot holds its index with
R/z complete, or a row whose slot holds its index with all eight antennas,
belongs to the next subcarrier of that index and waits until the slot is
freed (interface specification, section Alignment of the two streams). The
lookup reads the registered table, which lags the decision by two cycles, so
the R/z flags and antenna bits of those two cycles are carried beside the
view of each candidate head. For the chain side these are two flags, the R/z
update recorded a cycle ago and the one decided in the cycle before the
decision. For the estimator side they are two antenna masks of eight bits.
The older flag and mask are cleared where the slot was freed in their cycle,
and a free in the cycle before the decision makes the slot free for it
anyway. At the decision the slot's mask from
the table is joined with both, and its R/z flag likewise, and either one
that completes the slot turns "same" into "taken". The decision gains one
gate level beside the index compare.

Fabric reset. The fabric side no longer sends its reset values to a running
core. The status snapshot carries the core's HEAD and d beside its flags,
and the first snapshot after a fabric reset (``first_snapshot``) settles the
configuration. If RUNNING is set, CTRL and HEAD_D take HEAD and d back,
except a register written since the reset, and nothing is sent, so the
registers read what the core uses and a later write sends it unchanged. If
RUNNING is clear, the registers are sent, which covers a stopped node, a
core that lost its configuration transfer to the reset and a core that left
its reset while the fabric side was in its own. Transfers of writes made
before that snapshot wait for it. ``core_active_q`` leaves reset high, so
that a core already running is not taken for one that has just left reset.

Layout. The repair adds about 960 cells, 64 of them registers, to the
table's decision path, the status snapshot and the fabric side (synthesis of
release 2.2 against 2.1),
which the spares of revision 2.1 cannot carry within 709 ps: the table's
decision lies between the spine clusters, which hold 30 gates and 4 flops
each. Both releases are therefore laid out again from RTL with the stage
scripts and settings of their predecessors, release 1.2 with those of
release 1.0 (``flow/node/r12.mk``, targets ``r12-*``) and release 2.2 with
those of revision 2.1, spares included (``flow/node16/r22.mk``, targets
``r22-*``). The RTL is release 1.1's, with ``eco/counter_clear`` and then
``eco/alignment_reset`` applied to a copy, and the tile count of
``flow/node16/tiles.patch`` for release 2.2. Each has its own sign-off
configuration with the locked limits of its outline
(``signoff/qrd_node_r12.toml``, ``signoff/qrd_node16_r22.toml``), design file
and build folder. ECO 1's layout scripts are no longer run, since release
1.2 carries the counter clear in its RTL.

ECO stage
---------

The node's layout ends with a stage on the routed database, the steps from
``route.odb`` to ``final.def`` in ``make node-route``. It changes the routed
layout by incremental steps alone, and it is the stage in which a change after
the layout is frozen is made, as a script on the frozen routed database.
Placement and the clock trees stay as they were signed off, and only the nets
that the change and the stage's repairs touch are routed again.

Every repair of the stage is made with one corner loaded, on parasitics
extracted from that session's own layout with the platform's rules, as the
sign-off times the layout. The SDC is read after the parasitics, so that the
port budgets count from the register that the sign-off picks at that corner.
The steps run in this order:

1. The routed database is written as DEF and extracted.
2. Hold is repaired at FF inside an incremental global route, and the
   detailed router routes the new and changed nets (``eco_hold.tcl``).
3. The result is extracted, and hold is repaired at SS the same way, for the
   port registers whose input budgets count from the SS reference register.
   Decap and filler cells then fill the rows (``eco.tcl``).
4. The result is extracted, and setup is repaired at SS by threshold swaps
   alone (LVT to SLVT). The flavours share footprints and pins, so no wire
   moves. ``final.odb``, ``final.def`` and ``final.v`` are written, and the
   router checks the layout (``eco_swap.tcl``).
5. The final layout is extracted into ``final.spef`` and reported one corner
   a session at SS, TT and FF (``eco_report.tcl``).

The hold repairs keep no margin beyond the SDC's hold uncertainty, and the
swaps keep 1 ps. ``make node-port-slack`` times the ports by interface on the
final layout, one corner a session. On run node_route_04 its worst slacks
agree with the sign-off's within 0.4 ps at SS and FF.

Changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

Once the layout is frozen, a change to the RTL or to a test is made without a
new synthesis or placement, and the committed sources, tests and layout
scripts stay as they were signed off, so that ``make signoff`` still
rebuilds the frozen database exactly. Each change needs a reason from a
report, a review or a failing test, and is listed with it in section RTL
freeze. A change is carried through as follows:

1. The change is a folder in ``eco/`` with the RTL patch, the bench patch,
   the layout scripts and a make include. The patches are applied to a copy
   of ``rtl/`` and ``tb/`` in the build folder, never to the committed
   sources, and synthesis of the patched copy gives the netlist that the
   equivalence checks compare with.
2. The layout script starts from the frozen ``final.odb``, the signed-off
   layout, and makes the matching netlist edit with OpenROAD's database
   commands, finding what it changes by query. New cells take the nearest
   stretch of fill that fits, and only the fill under them is removed. The
   legalizer then runs with every other cell locked, and the gaps that
   remain are filled again. New registers hang on the nearest leaf of their
   clock tree and are stitched into the chain of the register they sit
   beside, and the stitch record is written again.
3. The wires of every net that a new cell touches are removed, and the
   router routes them again inside an incremental global route.
4. The stage's repairs follow one corner a session on extracted routes:
   hold at FF, hold at SS and threshold swaps at SS. Hold repair moves no
   existing cell and keeps every footprint, and its buffers are placed like
   the edit's cells. The final layout is extracted and reported at SS, TT
   and FF.
5. The equivalence checker proves the routed netlist equal to the patched
   RTL, with the tiles and SRAMs compared at their pins.
6. The change has a sign-off configuration of its own with the same locked
   limits, a ``[frozen]`` table that compares the new layout with the
   frozen one, and goals on the changed figures. The full sign-off is run on
   the patched copy and the new layout, and a run record gives the change,
   the figures before and after, and the verdict.

The counter clear command of release 1.1 is the first such change
(``eco/counter_clear``, run eco_01).

RTL freeze
----------

The RTL was frozen at commit ``eaaa382``. The full sign-off runs of both
levels (tile_route_01, node_route_02) and flat timing across the tile
boundary (flat_timing_01) called for no further change. From then on an RTL
change needs a reason from a report, a review or a failing test, and is
listed here with that reason.

=============================  ==============================================
change                         reason
=============================  ==============================================
The core side's status         The node bench's reset run (OUT_COUNT read
snapshot request is held low   from the first cycle after a 300-cycle fabric
while the core sees the        reset) failed on ``eaaa382``. The first
fabric in reset, and the       snapshot after the reset dated from its start,
snapshot is taken only once    853 clk cycles old against the 64 of the
the fabric is out of it        register map. The tile is unchanged.
(``qrd_node_core_ctl``)
CMD bit 2 (CLEAR) sets the     The register map gave the counters no clear
four counters to zero while    but a core reset, which also stops the node
the node runs                  and empties the window, so software could not
(``qrd_node_csr``,             measure error and saturation rates over an
``qrd_node_core_ctl``), made   interval while traffic runs (release 1.1).
as ECO 1 on the frozen layout
A beat 0 or row waits while    The node lost or corrupted subcarriers on
its slot holds its index with  traffic that the interface allows: an index
R/z complete or eight          that recurs while its earlier subcarrier is
antennas (``qrd_node_table``)  still in the window overwrote it, and a fabric
and a fabric reset sends       reset in head mode set HEAD and d to zero in
nothing to a configured core   the running core (bench runs
(``qrd_node_csr``), laid out   ``recurring_index`` and ``fabric_reset_head``,
again as releases 1.2 and 2.2  releases 1.2 and 2.2).
=============================  ==============================================

