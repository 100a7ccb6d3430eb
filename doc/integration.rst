Diepholzan-QRD node integration guide
=====================================

``qrd_node`` is the recursive QR node of the massive-MIMO uplink baseband,
delivered to chip integration as a hard macro in ASAP7. It holds ten rotation
tiles (``qrd_tile``), 13 SRAM macros (``fakeram7_64x256``) and the chain,
estimator, dispatch, gather and AHB-Lite logic around them, and is closed for
a 709 ps core clock at SS (0.63 V, 100 C). Its outline is an L, the bounding
box less its southwest quarter. That quarter, the notch, is left to the
channel estimator partition, which feeds the estimator port across the two
inner faces of the notch. Signals are routed up to M7, and a supply mesh on
M8 and M9 is fed directly from bumps.

The ports, beat formats, register map and reset behaviour are defined in the
Diepholzan-QRD interface specification. With ten tiles the goal is at most
60 clk cycles a subcarrier, and the node bench measures 50.22 on its
workload. This guide describes release 1.2, which keeps the ports, pins and
outline of releases 1.0 and 1.1, adds release 1.1's counter clear command
(section Release 1.1) and mends two faults at the ports (section Releases
1.2 and 2.2).

Figures of the current layout
-----------------------------

The figures below come from the full sign-off of the release 1.2 layout (run
r12_route_01, SIGNOFF PASS in run make_signoff_02) and of the tile (run
tile_route_02, signed off again on the same GDS in run make_signoff_02), and
from the project's own checks of the same layouts. SRAM figures are
estimates.

=========================================  ===================================  ===========================
figure                                     value                                source
=========================================  ===================================  ===========================
outline, bounding box                      481.2 x 514.1 um (247,400 um2)       run r12_route_01
notch, southwest quarter                   240.6 x 257.0 um                     run r12_route_01
tile outline                               110.6 x 91.5 um                      run tile_route_02
setup, worst of SS, TT and FF, both modes  0.0 ps (a scan lockup latch that     run r12_route_01
                                           borrows)
hold, worst of SS, TT and FF, both modes   +7.9 ps (FF)                         run r12_route_01
tightest scatter or gather stage, flat     +10.3 ps setup at SS (gather 1)      run r12_route_01
clock skew, port skew, clock slew          60.6 ps, 23.7 ps, 29.0 ps            run r12_route_01
router violations, DRC deck violations     0, 0                                 run r12_route_01
cells outside the tiles and SRAMs          62,828 (9,666 um2)                   run r12_route_01
power at TT on the workload                317.9 mW, 293.2 mW of it in the      run r12_route_01
                                           tiles and SRAMs (estimate)
static drop, VDD and VSS                   1.33% and 1.64%                      run r12_route_01
tile setup at SS and hold at FF            +24.7 ps and +9.6 ps                 run tile_route_02
tile power at TT on its workload           20.31 mW                             run tile_route_02
tile static drop                           0.20%                                run tile_route_02
=========================================  ===================================  ===========================

Outline and orientation
-----------------------

Coordinates in this guide and in the pin order table are those of the macro,
whose origin is the lower left corner of the bounding box and therefore lies
in the notch. In R0 the notch is at the southwest corner, the chain pins are
on the west and east edges along the spine, and the fabric and scan pins are
on the north edge.

The node may be placed R0 or MX. The reasons follow from the floorplan:

- The top-level wires cross the tiles only on M7, which runs upright, and the
  mesh has M8 straps across and M9 straps upright. The pins on the west and
  east edges and on the east face of the notch are on M4, which runs across,
  and the pins on the north edge and the north face of the notch are on M5,
  which runs upright. Any turn by 90 degrees (R90, R270, MXR90, MYR90) would
  lay all of these against the preferred direction of their layers.
- MY and R180 keep the layer directions but exchange the west and east edges.
  The pins are placed for a chain that runs from west to east, with the
  chain-in block at the west end of the spine and chain out of one node facing
  chain in of the next, so neither is allowed.
- In R0 and MX alike the notch lies on the west side, at the chain-in end,
  and holds the estimator partition. MX moves it to the northwest corner and
  the north-edge pins to the south edge.

MX also moves the spine, and with it the chain pins, from just above the
middle of the height to just below it, about 50 um lower. Two nodes that
follow each other in the chain should therefore share an orientation.

The pins lie on the M4 and M5 tracks of the platform (pitch 0.048 um, offset
0.012 um) in the frame of the macro. For them to fall on chip tracks of the
same pattern, the origin of a node placed R0 must lie on a multiple of
0.048 um in x and y. The height (514.08 um) is a whole number of M4 pitches,
so the mirrored M4 pins of a node placed MX fall halfway between tracks
unless the y of its origin is an odd multiple of 0.024 um.

Signals use all layers up to M7 and the mesh M8 and M9 over the whole
outline, so the chip must route no wire across the node.

The notch
---------

The notch belongs to the estimator partition, which may fill it up to both
inner faces. No row, cell, macro or wire of the node may lie in it. The
floorplan obstructs all layers from M1 to M9 over the notch, M4 and M5 up to
0.3 um short of the faces, so that the obstruction keeps its spacing from the
pins.

The 260 pins on the notch faces (the estimator port, ``clk`` and ``rst_n``)
stand 0.1 um inside the face, beyond the 0.048 um end-of-line keepout of M4
and M5, so no pin touches the boundary where the estimator abuts. A wire from
the notch reaches each of them across that 0.1 um strip, on the layer and
track of the pin. Across the north face those wires run upright on M5, and
across the east face they run across on M4.

``clk`` and ``rst_n`` stand on the north face within 6 um of the inner
corner, where the clock tree of the node has its root. The core clock and
core reset of the chip therefore reach the node from inside the notch, and
the estimator partition must leave room for those two wires or carry them
through.

Pins
----

Every signal pin is a 0.024 x 0.4 um rectangle drawn inward from its edge.
Pin positions and the order along each edge are in the pin order table that
``make views`` writes into ``build/qrd_node/views/``. Edges below are those
of R0.

====================  ==================================================  =================  =====  ==============================
interface             ports                                               edge               layer  stretch
====================  ==================================================  =================  =====  ==============================
chain in              ``chain_in_valid``, ``chain_in_last``,              west               M4     along the spine
                      ``chain_in_ready``, ``chain_in_index[10:0]``,
                      ``chain_in_data[127:0]`` (142 pins)
chain out             ``chain_out_valid``, ``chain_out_last``,            east               M4     along the spine
                      ``chain_out_ready``, ``chain_out_index[10:0]``,
                      ``chain_out_data[127:0]`` (142 pins)
estimator, low half   ``est_valid``, ``est_data[127:0]`` (129 pins)       notch, north face  M5     6 to 60 um west of the inner
                                                                                                    corner
estimator, high half  ``est_data[255:128]``, ``est_ready`` (129 pins)     notch, east face   M4     2 to 60 um south of the inner
                                                                                                    corner
core clock and reset  ``clk``, ``rst_n``                                  notch, north face  M5     within 6 um of the inner
                                                                                                    corner
fabric                ``ahb_*`` (86 pins), ``hclk``, ``hresetn``,         north              M5     middle of the edge, 0.96 um
                      ``scan_en``                                                                   a pin
scan, even chains     ``scan_in`` and ``scan_out`` of chains 0, 2 to 16   north              M5     west of the fabric pins
scan, odd chains      ``scan_in`` and ``scan_out`` of chains 1, 3 to 15   north              M5     east of the fabric pins
supply                ``VDD``, ``VSS``                                    the mesh           M9     all straps
====================  ==================================================  =================  =====  ==============================

Each ``scan_in`` pin stands next to the ``scan_out`` pin of its chain.

Clocks
------

=========  ===========  ==========  ==========================================
clock      period       shift mode  pin
=========  ===========  ==========  ==========================================
``clk``    709 ps       10 ns       notch north face, beside the inner corner
``hclk``   2.0 ns       10 ns       middle of the north edge
=========  ===========  ==========  ==========================================

``clk`` and ``hclk`` are asynchronous to each other, and the chip need not
relate them. Every crossing inside the node passes a two-flop synchronizer or
is a word held stable by a handshake whose request passes one. The
constraints bound those paths with ``set_max_delay -ignore_clock_latency``
and cut their hold checks.

The constraints set a clock uncertainty of 25 ps for setup and 8 ps for hold
on both clocks in all modes, and derates of 0.95 (early) and 1.05 (late) on
all cells and nets. The SRAM has a typical view only, so its cell delays are
derated by 0.90 and 1.10.

The port budgets below count from the mean arrival of the clock at the
registers of the node, not from the clock pin. The clock tree of the chip
must therefore treat the ``clk`` pin as a sink whose insertion delay is the
arrival given in the table of figures, so that the registers of the node and
those of its neighbours are clocked together. The same holds for ``hclk``.

Every input, the clocks included, was timed as driven by a
``BUFx4_ASAP7_75t_L``, and each output with a load of 10 fF. The driver in
the chip at an input must be at least as strong, and the wire and receivers
at an output must load it by no more.

Resets
------

=============  ================================  ===============  ===========================
reset          kind                              minimum length   timing at the pin
=============  ================================  ===============  ===========================
``rst_n``      core reset, active low, both      24 clk cycles    none, the path to the
               edges asynchronous                                 synchronizer is bounded to
                                                                  one clk period inside
``hresetn``    fabric reset, active low,         8 hclk cycles    as an AHB address-phase
               synchronous to ``hclk``                            input (see Port budgets)
=============  ================================  ===============  ===========================

All flops of the node reset synchronously. ``rst_n`` passes a two-flop
synchronizer and a pipelined distribution, which sets its minimum length.
``hresetn`` is used in the fabric domain as it comes and reaches the core
domain through a synchronizer.

A core reset alone clears the subcarrier table, the tiles and all core
counters, and drops chain out. ``chain_in_ready`` and ``est_ready`` stay low
through the reset and until the core has received the configuration again,
which the fabric side sends as soon as it sees the core leave reset. The node
is then stopped, and both inputs accept and discard all beats until software
writes START.

A fabric reset alone returns all registers to their reset values and ends any
transfer in flight. The core keeps running and keeps its state. The first
status snapshot after the reset, at most 8 hclk cycles after ``hresetn``
rises while the core is out of reset, gives a running core's HEAD and d back
to CTRL and HEAD_D, and a stopped core is sent the registers, so software
writes CTRL and HEAD_D again before START (interface specification,
Resets). The first AHB transfer in the cycle after ``hresetn`` rises is
accepted. STATUS and the counters read their reset values until that
snapshot arrives.

The two resets together act as both. No port accepts a transfer while the
logic behind it is in reset.

Port budgets
------------

A budget is the share of the clock period that lies outside the node. For an
input it is the latest arrival of the data at the pin, and for an output the
time that the receiver needs from the pin, wire and setup included. Both are
counted from the mean clock arrival at the registers of the node. The node
keeps the rest of the period, so the constraints of a neighbour on the same
signals carry the complement, the period less the budget.

=======================================  =========  ================  ==========================
ports                                    clock      budget            complement, for the
                                                                      neighbour
=======================================  =========  ================  ==========================
``chain_in_*``, ``chain_out_*``          ``clk``    355 ps            354 ps
``est_*``                                ``clk``    250 ps            459 ps
``ahb_*``, ``hresetn``                   ``hclk``   900 ps            1,100 ps
``scan_en``, ``scan_in`` and             ``clk``    40% (283.6 ps)    60% (425.4 ps)
``scan_out`` of chains 0 to 15
``scan_in[16]``, ``scan_out[16]``        ``hclk``   40% (800 ps)      60% (1,200 ps)
every port, shift mode                   both       40% (4.0 ns)      60% (6.0 ns)
=======================================  =========  ================  ==========================

The first five rows hold in the ``func`` mode. In the ``shift`` mode all
ports, ``rst_n`` included, are held to 40% of the 10 ns period. The hold
budget of each port is 0 ps in both modes. A neighbour must hold each input
until the mean clock arrival at the registers of the node, and the outputs of
the node change no earlier than that arrival.

``rst_n`` has no budget in ``func``. It is asynchronous at the pin, and the
node bounds its path to the first synchronizer stage to one clk period.

Where chain out of one node drives chain in of the next, both nodes have
timed their sides against 355 ps outside, which leaves 2 x 355 - 709 = 1 ps
of the period, plus the 25 ps of setup uncertainty that each node has set
aside and the link needs only once. If the chip times the link with the same
uncertainties, the wire delay and any lateness of the clock at the sending
node against the receiving one must together stay within 26 ps. For hold,
the clock may arrive at the receiving node at most 8 ps plus the wire delay
later than at the sending one.

Scan
----

Every flop is an SDFH scan flop with QN alone, so each inverts the bit that
it passes on. The node has 17 chains, with ``scan_in[n]`` feeding and
``scan_out[n]`` ending chain n.

=============================  =========  ========================================  ================
chains                         clock      content                                   flops
=============================  =========  ========================================  ================
ten of chains 0 to 15          ``clk``    the four chains of one tile in turn,      8,609 each
                                          between a head and a tail flop of the
                                          node
the other six of 0 to 15       ``clk``    the other ``clk`` flops of the node, in   equal within one
                                          six strips across it                      flop
16                             ``hclk``   the flops of the fabric side              see the table
=============================  =========  ========================================  ================

Each tile takes the chain whose pins lie nearest its scan pins, so which
chains pass through tiles, and the length of each chain, are read from the
scan chain table that the stitch writes (``build/qrd_node/scan_chains.tsv``).
The chains hold 96,731 flops in all, 10,661 of the node and 8,607 in each
tile. The longest chains are those through the tiles, so a full load takes
8,609 shift cycles (86.1 us at 10 ns). A lockup latch stands wherever a chain
changes clock branch or enters or leaves a tile. It is clocked by the branch
that the chain leaves and adds no shift cycle.

``scan_en`` is 0 in functional operation and 1 while the chains shift. It has
a buffer tree of its own, and it is also the test enable of the clock gates,
so all gates are open during a shift. The layout gives ``scan_en`` two clk
periods from its pin to each flop, and the sign-off holds it constant in each
mode. It must therefore settle at least two clk periods (1,418 ps) before the
first edge that depends on it.

In the ``shift`` mode both clocks run at 10 ns. The shift check drives
``hclk`` with the same waveform as ``clk``, holds both resets asserted and
the functional inputs at 0, and shifts all chains of the routed node intact
(run node_route_04). It then drops ``scan_en`` for one capture edge and
asserts that ``scan_en`` changes at least two clk periods before every
``clk`` and ``hclk`` edge.

Power
-----

The node has one supply, VDD and VSS, and its pins are the M9 straps.

=============  ===============================  ================================
layer          straps                           joins
=============  ===============================  ================================
M9             2.0 um every 10.8 um, upright    bumps to M8
M8             2.0 um every 10.8 um, across     M9 to M7
M7             0.288 um every 5.4 um, upright   the M6 pins of the tiles and the
                                                rails
M5, M6         over the SRAMs only              the M4 pins of the SRAMs
M1, M2         rails along each row             the cells
=============  ===============================  ================================

The node draws no bump or pad. The bumps of the chip are 16 um pads on a
43.2 um grid for each rail, with VSS offset from VDD by 16.2 um across and
21.6 um up. Each pad stands midway between two M9 straps of its rail, and the
drop analysis feeds each of those straps every 2 um along the pad. The
sign-off configuration lists these feed points as the sites, and the bumps of
the chip must land on them (mirrored in y for MX).

The static drop budget of 3% is shared as 0.5% in the tile and 2.5% in the
node, because the two drops add. The analysis holds the supply ideal at the
bump sites, so any drop in the bumps and the package is outside this budget.
Power at TT is taken from the workload of the node bench, with each SRAM
counted at 3 mW. The measured drop and power are in the table of figures.

Release 1.1
-----------

Release 1.1 adds CMD bit 2 (CLEAR) to the register map. A write of CMD with
bit 2 set zeroes SAT_COUNT, FORMAT_ERRORS, DUP_ROWS and OUT_COUNT while the
node keeps running. The clear travels with the configuration transfer, like
START and FLUSH, and a read shows the cleared counts at most 28 hclk cycles
after the write (interface specification, section Counter clear). Release
1.0 ignores the bit, and the ID register reads the same in both releases.
Software that must know whether the clear is there has to take it from the
release of the macro it was given.

The change was made as an ECO on the signed-off layout of release 1.0
(run eco_01). No port, pin, tile or outline changed, no cell of release 1.0
moved, and the clock trees gained only the two new registers of the fabric
side. The hand-off views were rebuilt from the ECO's layout with ``make
views``. Its check finds the LEF's 669 pins and the OVERLAP outline equal to
those of release 1.0, so the floorplan and routing of the chip around the
macro stand. The Liberty views, the netlist, the SPEF and the GDS are
written from the new layout and replace those of release 1.0.

Release 2.0, the sixteen-tile node
----------------------------------

Release 2.0 is a second macro beside release 1.1: ``qrd_node`` with sixteen
tiles, for the 40 MHz carrier. Its ports, port budgets, clocks, resets,
register map (with the counter clear of release 1.1), scan ports and supply
scheme are those of release 1.1, and so is everything in the sections above
but for what this section states. Its views are written by ``make
node16-views`` into ``build/qrd_node16/views``, with the same names as those
of release 1.1. The ID register reads 0x51524410 (sixteen tiles) against
0x5152440A.

=========================================  ===================================  ===========================
figure                                     value                                source
=========================================  ===================================  ===========================
outline, bounding box                      722.3 x 514.1 um (371,322 um2)       run node16_route_01
notch, southwest quarter                   361.2 x 257.0 um                     run node16_route_01
cycles a subcarrier, node bench workload   32.69 (goal 37.5)                    run node16_route_01
setup, worst of SS, TT and FF, both modes  0.0 ps (a scan lockup latch that     run node16_route_01
                                           borrows)
hold, worst of SS, TT and FF, both modes   +5.3 ps (FF, shift)                  run node16_route_01
clk arrival at the registers (mean)        546.1 ps SS, 414.5 ps TT, 339.8 ps   run node16_route_01
                                           FF
hclk arrival at the registers (mean)       194.1 ps SS, 156.6 ps TT, 134.0 ps   run node16_route_01
                                           FF
clock skew, port skew, clock slew          104.9 ps, 31.7 ps, 32.7 ps           run node16_route_01
cells outside the tiles and SRAMs          69,303 (10,845 um2)                  run node16_route_01
power at TT on the workload                448.8 mW, 415.2 mW of it in the      run node16_route_01
                                           tiles and SRAMs (estimate)
static drop, VDD and VSS                   1.29% and 1.46%                      run node16_route_01
=========================================  ===================================  ===========================

What differs from release 1.1:

- Outline. The box is 722.3 um wide, half as wide again, and as tall. The
  notch is the southwest quarter, 361.2 x 257.0 um, so the estimator
  partition gets a notch half as wide again as well. The chain pins stand
  at the same heights along the spine (y 259.2 to 304.6 um), on the west
  and east edges 722.3 um apart.
- Pin positions. ``clk``, ``rst_n`` and the estimator pins stand at the inner
  corner, now at x 361.2 um. The fabric bus, ``hclk``, ``hresetn`` and
  ``scan_en`` stand on the north edge centred at x 607.8 um, over the
  southeast column of tiles, rather than in the middle. The scan pins of
  even chains lie west of them and those of odd chains in the 60 um east of
  them. The pin order table of the views gives every position.
- Power. The node draws about 449 mW at TT against 317 mW, at nearly the
  same density, and the supply mesh and bump pattern are those of release
  1.1 over the larger outline (2,394 VDD and 2,448 VSS feed points).
- Throughput. Sixteen tiles take a subcarrier every 32.69 clk cycles on the
  node bench's workload, against 50.22, so the node keeps up with one
  subcarrier every 37.5 cycles.
- Scan. Each of the 16 ``clk`` chains passes through one tile, and the
  node's own flops join the chain of the nearest tile, so the chains hold
  8,609 to 12,388 flops. Chain 16 (``hclk``) holds 192. A full load of the
  longest chain takes 12,388 shift cycles.
- Clock latency. The mean clk arrival is about 100 ps later than in release
  1.1 at each corner, so the chip's balancing of ``clk`` against its
  neighbours must allow for it.

Revision 2.1 of release 2.0
---------------------------

Revision 2.1 replaces release 2.0 for production. Its function, ports, port
budgets, pin positions, outline, clocks, resets and supply scheme are those
of release 2.0, and the LEF's pins and outline equal 2.0's. Its views are
written by ``make r21-views`` into ``build/qrd_node16_r21/views``, with the
names of release 2.0's and one more, the spare report
``qrd_node_spares.rpt``. The ID register reads 0x51524410 as in release 2.0.

What differs from release 2.0:

- Spare cells. 1,429 spare cells stand in 29 clusters over the node's own
  standard-cell area, none in a tile or a plain channel: 30 gates, 4 flops,
  3 buffers, 2 delay cells and a lockup latch in each of 26 clusters, and
  the stock for a change like the counter clear (150 gates, 132 of them
  two-input, and 12 flops) in three clusters beside the status counters and
  the fabric side's registers. Their inputs are tied low and their outputs
  unread. Spare flops of the spine, the bank strip and the southeast hang on
  ungated ``clk`` leaves, those of the fabric side and the north strip on
  ``hclk`` leaves. The spare report gives each spare's cell, place and clock.
  They serve a fix small enough for metal alone; the repair of release 2.2
  was too large for them and came as a new layout.
- Scan. The 16 ``clk`` chains hold 9,341 or 9,342 flops each (release 2.0:
  8,609 to 12,388), so a full load takes 9,342 shift cycles, about 93 us at
  the 10 ns shift clock, against 12,388 (124 us). Chain 16 (``hclk``) holds
  192 as before. Each chain still passes one tile, from the same scan
  ports.
- GDS. The layout's GDS rebuilds byte for byte from the same DEF, and the
  macro's GDS can be checked against a recorded checksum.
- Timing and power. The figures of the table below replace 2.0's.

=========================================  ===================================  ===========================
figure                                     value                                source
=========================================  ===================================  ===========================
setup, worst of SS, TT and FF, both modes  0.0 ps (a scan lockup latch that     run r21_route_01
                                           borrows)
hold, worst of SS, TT and FF, both modes   +6.9 ps (FF)                         run r21_route_01
clk arrival at the registers (mean, SS)    569.3 ps                             run r21_route_01
clock skew, port skew, clock slew          73.8 ps, 26.9 ps, 29.1 ps            run r21_route_01
cells outside the tiles and SRAMs          76,369 with 1,429 spares             run r21_route_01
                                           (11,886 um2)
power at TT on the workload                450.2 mW, 415.2 mW of it in the      run r21_route_01
                                           tiles and SRAMs (estimate)
static drop, VDD and VSS                   1.68% and 1.46%                      run r21_route_01
=========================================  ===================================  ===========================

Releases 1.2 and 2.2
--------------------

Releases 1.2 (ten tiles) and 2.2 (sixteen tiles) replace releases 1.1 and
2.1. Their ports, port budgets, pin positions, outlines, clocks, resets and
supply schemes are those of the releases they replace, and each LEF's pins
and outline equal those of release 1.0 and 2.0 (``make r12-lef-check``,
``make r22-lef-check``). Both were laid out again from the repaired RTL, so
the GDS, Liberty views, netlist and SPEF are new. ``make r12-views`` and
``make r22-views`` write them into ``build/qrd_node_r12/views`` and
``build/qrd_node16_r22/views``, with release 2.1's spare report for 2.2.
The ID register reads as before, so software tells the releases apart only
by the macro it was given.

What changes at the ports (interface specification, sections Alignment of
the two streams and Resets):

- A beat 0 whose slot holds its index with R/z complete, and a row whose
  slot holds its index with all eight antennas, wait until the slot is
  freed, as the first of the next subcarrier of that index. Releases 1.1
  and 2.1 wrote them into the earlier subcarrier. A row for an antenna
  already in the slot is a duplicate only until the slot's eighth antenna.
- After a fabric reset alone, a running core keeps its configuration and
  CTRL and HEAD_D read it back from the first status snapshot. A stopped
  core is sent the registers, as after a core reset. Releases 1.1 and 2.1
  sent the reset values to a running core.

Release 2.2's figures below replace those of revision 2.1. Its spare clusters
are those of revision 2.1, with the same stock; the spare report of its views
gives their cells and places.

=========================================  ===================================  ===========================
figure                                     value                                source
=========================================  ===================================  ===========================
setup, worst of SS, TT and FF, both modes  +14.3 ps (SS)                        run r22_route_01
hold, worst of SS, TT and FF, both modes   +4.6 ps (TT)                         run r22_route_01
clock skew, port skew, clock slew          84.3 ps, 25.5 ps, 25.3 ps            run r22_route_01
cells outside the tiles and SRAMs          76,236 with 1,429 spares             run r22_route_01
                                           (11,492 um2)
power at TT on the workload                449.1 mW, 415.2 mW of it in the      run r22_route_01
                                           tiles and SRAMs (estimate)
static drop, VDD and VSS                   1.42% and 1.46%                      run r22_route_01
scan chains                                16 of 9,345 or 9,346 flops on        run r22_route_01
                                           ``clk``, 195 on ``hclk``
=========================================  ===================================  ===========================

Known limitations
-----------------

- The SRAM has a typical view only and no layout. Timing and power at and
  near the SRAMs are estimates, and the SRAMs are empty cells (black boxes)
  in the GDS of the node, to be filled when the GDS of the chip is merged.
- The Liberty views carry timing only, no power. The power of the node comes
  from its sign-off on the workload.
- Paths that the node's constraints bound by ``set_max_delay`` (``rst_n``,
  ``hresetn`` into the core domain, ``scan_en`` to the ``hclk`` flops) appear
  in the Liberty views as ordinary clocked arcs. The chip's constraints must
  restate those bounds.
- The floorplan check of the node finds rows, cells and macros in the notch,
  but not wires. No check shows that the router keeps out of the 0.3 um
  strips that the M4 and M5 obstruction leaves open along the notch faces.
- The constraints set no clock slew limit. The sign-off measures clock slew
  at each pin of the trees against its limit of 60 ps.
- Five mutants of the tile's control logic are caught by no test and not
  proved equivalent. No legal load timing that reaches them was found.
