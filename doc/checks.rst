Diepholzan-QRD design checks
============================

The sign-off command covers placement legality, the grid, routing, timing and
the benches. The checks in this manual cover what it does not measure: the
floorplan targets of ``qrd_tile`` and ``qrd_node``, the flow's routing
settings, the scan structure, a four-state simulation of the node's resets and
a shift through the scan chains of the tile and the node. Each check prints
every figure it holds, one line a figure, and exits with status 1 on any miss.
A check that cannot run (no layout, a line it cannot read, a simulator that
stops early) fails as well.

The checks read layouts that the flow has built and never build one. Their
own files are written under ``build/checks``.

=============================  =================================================  ===========================
target                         reads                                              passes when
=============================  =================================================  ===========================
``floorplan-check-tile``       ``build/qrd_tile/placed.def`` and                  every tile figure holds
                               ``floorplan.odb``, ``flow/tile/*.tcl``
``floorplan-check-node``       ``build/qrd_node/placed.def``, the tile's LEF,     every node figure holds
                               ``flow/node/*.tcl``
``floorplan-check-negative``   fault cases made from both layouts                 every case gives its miss
``xcheck-node``                the node RTL and ``tb/xcheck/qrd_node_xcheck_tb``  no control output unknown
``xcheck-node-negative``       a short reset and a copy of the gather block       both runs fail
``scan-shift-tile``            the tile's stitched layout                         every chain shifts intact
``scan-shift-tile-negative``   the same netlist with one scan enable tied low     the broken chain fails
``scan-shift-node``            the routed layouts of the node and the tile, and   every chain shifts intact
                               their stitch records
``scan-shift-node-negative``   the same netlists, one tile with a scan enable     that tile's chain alone
                               tied low                                           fails
=============================  =================================================  ===========================

``TILE_CHECK_DEF`` and ``NODE_CHECK_DEF`` select another layout, for example
a routed DEF, and ``TILE_CHECK_DB`` the tile's floorplan database.

The sixteen-tile derivative runs the same checks on its own layout with the
``node16-`` targets of ``flow/node16/node16.mk`` (``node16-floorplan-check``,
``node16-bumps-check``, ``node16-xcheck``, ``node16-scan-shift``,
``node16-flat-timing``, ``node16-liberty-check``, ``equiv-node16`` and their
negatives). They read ``build/qrd_node16/final.def`` and the derivative's
patched sources, and write under ``build/checks_node16``, ``build/scan_node16``
and ``build/flat_node16``. The node's checks classify tiles by the notch's
north face, so the derivative's column east of the bank counts below the
spine, and its floorplan-check negatives are the node's cases made from its
own layout (``node16-floorplan-check-negative``).

Floorplan checks
----------------

The floorplan checks run in the layout tool on OpenROAD's database. They read
the technology LEF, the LVT, RVT and SLVT cell LEFs, the macro LEFs and the
layout's DEF. Each figure line starts with ``ok``, ``MISS`` or ``--``, where
``--`` marks a figure that is only reported or cannot be checked yet. The last
line gives the result and names the figures not checked.

Tile
~~~~

================  =====================================================  =========================
figure            how it is measured                                     limit
================  =====================================================  =========================
outline           corners of the die polygon                             rectangle (4 corners)
utilization       cell area over row area in the floorplan database,     67.0% to 69.0%
                  taps included
placed            the same ratio in the layout read, fill and decap      reported
                  cells left out
signal pins       every box of every signal port                         on the bottom edge
supply pins       every box of the VDD and VSS ports                     on M6 alone
routing setting   each ``set_routing_layers`` in ``flow/tile/*.tcl``     top layer M6 or lower
routed wires      layers of every routed signal wire                     none above M6
slvt share        cells ending ``_SL`` among the logic cells, taps and   at most 35%
                  fill left out
scan flops        masters named ``DFF*``                                 none
scan chains       chains traced from ``scan_in[n]``                      4, each to ``scan_out[n]``
================  =====================================================  =========================

The floorplan sizes the core for 68% from the synthesized cells, each flop at
the area of its scan twin, and rounds it up to whole rows and sites. The
rounding lowers the figure by up to 0.4 points and the taps raise it by about
0.4. A band of one point either side admits both and still catches a core
that was drawn for another target. The floorplan database is written out as
DEF in the build folder on each run, and its components are read from the DEF
text. A component of an unknown master, or a count that differs from the
section's header, stops the check.

The bottom edge faces the node's spine in both placements of the tile, R0
above the spine and MX below it.

Node
~~~~

================  =====================================================  ==============================
figure            how it is measured                                     limit
================  =====================================================  ==============================
outline           corners of the die polygon                             L, notch of half of each side
                                                                         (within 1%) at the southwest
notch             rows, cells and macros overlapping the notch           none
sram orient       orientation of each ``fakeram7_64x256``                13 macros, R0 or MY
spine             lowest and highest edge of the SRAM bank               reported
tile orient           tiles wholly above or below the bank                          R0 above, MX below
channels          gap from each tile to its nearest neighbour east and   at most 12 um
                  north, on the same side of the spine
chain in pins     ``chain_in_*``                                         west edge
chain out pins    ``chain_out_*``                                        east edge
estimator pins    ``est_*``, far end of the pin box                      notch faces, within 60 um of
                                                                         the inner corner
fabric pins       ``ahb_*``, ``hclk``, ``hresetn``, ``scan_*``           north edge
clock pins        ``clk``, ``rst_n``, far end of the pin box             notch north face, within 10 um
                                                                         of the inner corner
other pins        ports of no interface above                            none
routing setting   each ``set_routing_layers`` in ``flow/node/*.tcl``     top layer M7 or lower
routed wires      layers of every routed signal wire                     none above M7
slvt share        the top's own logic cells                              at most 35%
scan flops        masters named ``DFF*``                                 none
scan chains       chains traced from ``scan_in[n]``                      17, each to ``scan_out[n]``,
                                                                         every tile chain on one
================  =====================================================  ==============================

A pin belongs to the face that its box touches. A tile neither wholly above
nor wholly below the bank is a miss of tile orient.

Scan chains
~~~~~~~~~~~

A chain is followed from its scan input through buffers, inverters and
lockup latches (D to Q), through a scan flop from SI to QN and through a tile
from ``scan_in[m]`` to ``scan_out[m]``. Each net must reach exactly one next
element. The chain must end at the scan output of its own number, every scan
flop must lie on one chain and no element may be met twice. The trace also
counts the inversions of each chain (one for each flop, since SDFH has QN
alone, and one for each inverter).

Before stitching, every scan output is driven by a tie cell and no scan input
is read. The check then reports the chains as not checked, and the result
line names them.

Fault cases
~~~~~~~~~~~

``floorplan-check-negative`` writes each case into
``build/checks/negative`` with ``flow/checks/bad_layouts.py`` and runs the
check on it. A case passes when the check exits with status 1, its own figure
is a ``MISS`` and the log holds the case's message. The stitched case is the
one positive case: it must give ``ok`` for scan chains.

====================  ============================================================  ================
case                  fault                                                         figure
====================  ============================================================  ================
tile pin_top          ``in_valid`` moved to the top edge                            signal pins
tile supply_m5        VDD pin shapes moved to M5                                    supply pins
tile outline          a step cut into the die's top edge                            outline
tile slvt             every second logic cell swapped to its SLVT twin              slvt share
tile plain_flop       one SDFHx1 replaced by DFFHQNx1                               scan flops
tile routed_m7        one net routed on M6 and one on M7                            routed wires
tile chain_swap       ``scan_out[2]`` and ``scan_out[3]`` trade nets                scan chains
tile wide_core        floorplan rows 10% wider                                      utilization
tile routing          ``set_routing_layers -signal M2-M7``                          routing setting
node outline          die drawn as its bounding box                                 outline
node notch_cell       one cell moved into the notch                                 notch
node sram_rotated     one SRAM turned to R90                                        sram orient
node tile_flipped     one tile above the spine turned to MX                         tile orient
node channel_wide     the westernmost tile below the spine moved 5.4 um west        channels
node chain_in_east    ``chain_in_valid`` moved to the east edge                     chain in pins
node est_far          ``est_valid`` moved 100 um west along the notch               estimator pins
node clk_far          ``clk`` moved 20 um west along the notch                      clock pins
node ahb_west         ``ahb_hsel`` moved to the west edge                           fabric pins
node stitched         17 chains stitched through the tiles (must pass)              scan chains
node tile_chain_out   chain 2 of tile 5 left out of chain 5                         scan chains
node routing          ``set_routing_layers -signal M2-M8``                          routing setting
====================  ============================================================  ================

Four-state reset check
----------------------

The testbench ``tb/xcheck/qrd_node_xcheck_tb.sv`` runs ``qrd_node`` (16
tiles) in the simulator in four states, so every register starts at X. Both
resets are asserted at time zero and each is released after its minimum
length (interface specification, section Resets): ``rst_n`` after 24 rising
edges of ``clk`` and ``hresetn`` after 8 of ``hclk``. The inputs then stay
idle for 400 ``clk`` cycles: no valid, ``chain_out_ready`` high, no AHB
transfer and ``scan_en`` low. Ten AHB reads follow, one of each register and
one of the unmapped address 0x024, and then 100 more cycles.

Outputs are sampled at each falling edge of their clock from the release of
their reset on.

==========================  ==================================
output                      must be known
==========================  ==================================
``chain_in_ready``          in every cycle
``est_ready``               in every cycle
``chain_out_valid``         in every cycle
``chain_out_index``         in every cycle
``chain_out_last``          in every cycle
``scan_out``                in every cycle
``ahb_hreadyout``           in every cycle
``ahb_hresp``               in every cycle
``chain_out_data``          while ``chain_out_valid`` is high
``ahb_hrdata``              in the data phase of a read
==========================  ==================================

The read of ID must also return 0x51524410. The bench prints the first 20
unknown values, ends with ``XCHECK PASS`` or reports an error, and the target
passes only when the simulator exits with status 0 and the bench's last line
is ``XCHECK PASS``. The bench also builds in Verilator, where it runs in two
states and shows nothing unknown.

``xcheck-node-negative`` runs the bench twice and requires both to fail. A core
reset of 4 cycles is shorter than the reset pipeline (two synchronizer stages,
the trunk and the branch register), so the port registers are still unknown
when it ends, and ``chain_in_ready`` is reported. A copy of
``qrd_node_gather.sv`` in the build folder, with the reset of
``chain_out_valid`` deleted, leaves that output unknown after reset.

Scan shift simulation
---------------------

``scan-shift-tile`` writes the tile's netlist from its stitched layout in the
build folder, with the length and polarity of each chain from the trace above.
The kit's cell models carry RVT names, so each flavour gets a renamed copy in
the build folder. The bench ``flow/checks/qrd_tile_shift_tb.sv`` holds
``scan_en`` high, clocks at 10 ns and drives a random bit into each chain
after every falling edge, for the longest chain plus 512 cycles. A bit sent in
cycle t must leave chain n in cycle t plus its length, inverted when the chain
has an odd number of inversions. The simulation starts from X and runs with
the models' zero delays. The bench reports the wrong and unknown bits of each
chain and, for a broken chain, the delay that its output does fit.

``scan-shift-tile-negative`` ties the scan enable of the first scan flop in
the netlist to 0. That flop then captures its functional input, and the chain
that holds it must fail.

``scan-shift-node`` shifts the node's 17 chains in the same way, with every
tile simulated as the tile's own routed netlist. Both netlists are written
from the routed DEFs (``SCAN_NODE_DEF`` and ``SCAN_NODE_TILE_DEF``, by default
``final.def`` of each level), and fill, decap and tap cells are left out. A
node chain's length is its own flops plus the tile chains that it passes, each
as traced in the tile's layout, and its inversions add up in the same way.
Before the simulation starts, each length must equal the one given by the
stitch records (``scan_chains.tsv`` beside each DEF). The SRAMs run as the
project's model, which lies off the chains. The bench
``flow/checks/qrd_node_shift_tb.sv`` drives ``clk`` and ``hclk`` with one
10 ns waveform, holds both resets asserted and the functional inputs at 0, and
checks every chain as the tile's bench does. A simulation that has not ended
after ``SCAN_NODE_TIMEOUT`` (1200 s) fails. The whole node runs in about 10 s
on two threads and takes 1.4 GB. Its files are written under
``build/scan_node``.

``scan-shift-node-negative`` gives the first tile instance of the node's
netlist a copy of the tile whose first scan flop has its scan enable tied to
0. The node chain through that tile must fail and the 16 others must pass.

Limits
------

* The floorplan checks read DEF, not GDS. Pins are taken from their boxes and
  macros from their placement, and the abstract views are trusted.
* The utilization figure is taken from the floorplan database and needs it
  beside the placed DEF. Placed utilization is reported only.
* Routed wires are checked only on a routed DEF. On a placed DEF the figure
  is not checked.
* A channel is measured only between tiles on the same side of the spine that
  overlap across the gap. The gaps between tiles and the spine are not held.
* The scan chain check follows the netlist's structure. It does not time the
  shift, and it checks neither the order of flops nor the clock domains of a
  chain.
* The reset check runs one idle stimulus on the RTL. It does not run on a
  netlist, with traffic in flight, or from a start state other than X.
* The shift simulations run without timing and only after the chains are
  stitched. They shift and never capture, so the functional paths into the
  flops, the SRAMs and the crossings between ``clk`` and ``hclk`` are not
  exercised.

Equivalence and flow gate
-------------------------

Two more checks read the flow's last results: a proof that the last netlist
of each level equals its RTL, and a gate on the layout database. They write
their files under ``build/ci``.

=============================  ===================================================  ===============================
target                         reads                                                passes when
=============================  ===================================================  ===============================
``equiv-tile``                 ``build/qrd_tile/final.v``, the tile RTL             the proof ends equivalent
``equiv-node``                 ``build/qrd_node/final.v``, or a netlist written     the proof ends equivalent
                               from ``placed.odb``, the node RTL
``equiv-tile-negative``        the tile's netlist with one AND2 turned into an OR2  a difference is proven
``flow-gate-tile``             ``final.odb`` of the tile, else ``placed.odb``       no item fails
``flow-gate-node``             ``final.odb`` of the node, else ``placed.odb``       no item fails
``flow-gate-negative``         a faulty copy of the tile's database and SDC         sdc, placement, supply and
                                                                                    (routed) drc fail
``flow-gate-node-negative``    the node's database with only ``ahb_haddr``          ``unconstrained`` fails
                               listed as unread
``bumps-check-node``           the node's floorplan DEF and the bump sources        the sources equal the straps
                               of ``signoff/qrd_node.toml``                         under the bumps
``bumps-check-node-negative``  the same with one feed point moved                   the difference is caught
=============================  ===================================================  ===============================

Equivalence
~~~~~~~~~~~

Synthesis is run again with its inner stages kept, which guide the
equivalence checker. It gives the flow's netlist byte for byte, and a
difference is reported, since the stages would then describe another
netlist. The RTL is compared with a copy of the layout's netlist in which
the scan outputs are no longer ports and each lockup latch is a wire. A latch
is replaced only where its output reaches nothing but scan inputs, through
buffers and inverters at most. The scan enable is held at 0 and fill and tap
cells are left out. In the node, the tiles and SRAMs are compared at their
pins, and the tiles' scan inputs are tied to 0 as in the RTL, because the
tile's own proof holds its scan inputs unread.

Registers are matched by function, not by name, and the netlist may power up
in any state that the RTL can take. Where the RTL leaves a value open (a read
past the end of an array, a case without a default), any value of the
netlist is accepted there. The node has two clocks, so glitches on clocks and
resets are not looked for. A run has 1200 s. Only a completed proof passes,
and a run that ends without an answer fails.

The node's routed netlist is used where it exists. Otherwise a netlist is
written from the placed database.

Flow gate
~~~~~~~~~

The gate runs in the layout tool with the flow's own libraries and the
level's SDC, and prints every figure it checks. A routed database is timed on
its extracted parasitics, a placed one on estimates from the placement. On a
routed node the output delays are set again as the routed stage sets them,
from the reference register's late arrival at SS and its early one at FF,
since the layout tool's timer takes a reference pin's arrivals the other way
round from the sign-off.

==================  =========================================================  ==================
item                how it is measured                                         limit
==================  =========================================================  ==================
``sdc``             warnings of ``read_sdc``, among them names that match      0
                    nothing
``unconstrained``   counts of ``check_setup``: unconstrained endpoints,        0
                    unclocked registers, ports without delay, loops. inputs
                    listed as ``unread_input`` under ``[[allow]]`` in the
                    sign-off configuration are left out
``placement``       faults of ``check_placement``, and macros that are not     0
                    placed, leave the die or overlap
``supply``          power and ground pins of every instance that are not on    0
                    ``VDD`` or ``VSS``
``unrouted``        nets of two pins or more without wires                     0
``drc``             violations counted by the router's check                   0
``setup``           worst setup slack at the slow corner (SS)                  0 ps or more
``hold``            worst hold slack at the fast corner (FF)                   0 ps or more
==================  =========================================================  ==================

The router takes the notch of the node's L-shaped die for an obstruction,
so the node's pins on the notch faces stand 0.1 um inside them (see the
floorplan in the implementation plan). No marker is set aside.

On a placed database ``unrouted`` and ``drc`` are not checked, and neither is
``hold``, because clocks are ideal before the clock tree and hold is repaired
after it. The result line names the items that were not checked.

An item that misses its limit passes as waived when ``signoff/pending`` has a
row for it and the figure is no worse than the row's. A row has the key
``design:flow:item``, the figure and the reason after a colon, for example::

  qrd_node:flow:drc  16: spacing between the pins of two SRAMs in one column

A count may be at most the row's figure and a slack (in ps) at least the
row's. A row with a flow key that cannot be read fails the gate.

``flow-gate-node-negative`` runs the node's gate with only ``ahb_haddr``
listed as unread, and the 47 other unread input bits must fail
``unconstrained``.

Bump sources
~~~~~~~~~~~~

The node's drop is analysed with the supply fed at its bumps, which the
sign-off configuration lists as feed points on M9. ``flow/node/bumps.py``
writes them from the floorplan's DEF: 16 um bumps on a 43.2 um grid for each
rail, VDD midway between two VDD straps and with a row over the centres of
the upper tile row, VSS offset by 16.2 um across and 21.6 um up. A bump is
kept when its pad lies wholly inside the die, and each strap of its rail that
lies under the whole pad gets a point every 2 um. A bump without such a
strap stops the script. ``bumps-check-node`` writes the list again and fails
when it differs from the committed one, and its negative moves one point.

``flow-gate-negative`` moves the first logic cell of the tile's database by
half a site, disconnects the VDD pin of the second, and adds a delay on a
port that does not exist to a copy of the SDC. The gate must fail on
``sdc``, ``placement`` and ``supply``, and on a routed database also on
``drc``, from the router markers that the moved cell draws.

Flat timing
-----------

``flat-timing`` times the node flat through its tiles at SS and FF, each
corner in a session of its own, and ``flow/flat/flat.mk`` holds its targets.
A session reads the corner's LVT and SLVT Liberty and the SRAM's typical
view, the node's routed netlist and SPEF, and the tile's routed netlist with
one copy of the tile's SPEF for each tile instance (``read_spef -path``).
The constraints are the node SDC in ``func`` mode with propagated clocks.
They are first resolved on the node with the tiles' timing views, as in the
node's flow and sign-off, and written out with the reference pins that they
chose, because the tiles' registers would otherwise move the mean clock
arrival that the port budgets refer to. The output delays are then set
again against the ideal clock edge, moved by the reference register's late
arrival for setup and its early one for hold, as the sign-off counts them and
as the node's routed stage does, since this timer takes the two the other way
round.

The check reports the worst setup and hold of all paths, of the paths into
and out of the tiles and of the paths inside them. ``flow/flat/stages.py``
traces the scatter path back from every tile input register and the gather
path back from the chain-out port registers, through combinational cells and
across the tile pins, and counts the register stages. Each path must take
exactly four edges with a register of each stage's role, and each stage is
then timed on its own. The check fails on any negative slack, a path of
other than four edges, a missing file, a report line that it cannot read, a
warning while the constraints are read, or drivers without parasitics above
1% of the cells of the top or of a tile. It writes ``build/flat/flat_timing.txt``.

``flat-timing-negative`` plants four faults: an extra register in front of
one tile's ``in_data`` pins, a bypassed channel register, a clock of 560 ps,
and chain outputs with 300 ps more delay outside than their budget. Each must
fail with its own message and no other.

Checks of ECO 1
---------------

The checks above run again on the layout and patched RTL of ECO 1, with the
ECO's folders in place of the node's. ``eco1-checks`` runs the floorplan
check and the bump check on ``build/qrd_node_eco1/final.def``, the
four-state check on the patched RTL, the scan shift simulation with the
ECO's stitch record (``build/qrd_node_eco1/scan_chains.tsv``, the 1.0 record
with each new register after its twin), flat timing at SS and FF and the
Liberty check of the ECO's views. Their own files go under
``build/checks_eco1``, ``build/scan_node_eco1`` and ``build/flat_eco1``.

``eco1-lef-check``, which ``make views`` runs, compares the abstract of
release 1.1 with that of release 1.0 (``flow/checks/lef_pins.py``). The
macro's size, class and origin, every pin with its direction, use and
shapes, and the OVERLAP outline must be equal; obstructions on the routing
layers may differ. ``eco1-lef-check-negative`` moves one shape of
``chain_in_valid`` by a track in a copy of the 1.0 abstract, which must fail
on that pin alone.

The ECO's layout scripts stop on a router that leaves a violation: the
router's report of each detailed route must exist and be empty. A report
with one violation and a missing report were both seen to stop the check.

Checks of revision 2.1
----------------------

The ``r21-`` targets of ``flow/node16/r21.mk`` run the derivative's checks
on revision 2.1's layout (``build/qrd_node16_r21/final.def``) and write
under ``build/checks_node16_r21``, ``build/scan_node16_r21`` and
``build/flat_node16_r21``. The floorplan check counts the spare flops apart
from the scan flops, and passes them off the chains only by their spare
names. ``r21-lef-check`` compares the revision's abstract with release
2.0's, as ``eco1-lef-check`` does for release 1.1.

``spares-check`` (``flow/checks/spares.py``) judges the spare cells from the
final DEF, the routed netlist and the LEFs, by their
``spare_REGION_CLUSTER_KIND_INDEX`` names:

=================  ============================================================
item               fails on
=================  ============================================================
names, cells       a name it cannot read, a cell not of its kind, a spare in
                   the DEF missing from the netlist or of another cell there
inputs             an input on no net, or on a net that nothing drives
outputs            an output that something reads (a tie may feed spares only)
clocks             a flop or latch whose clock passes a clock gate, or traces
                   to another port than its region's (``clk`` for the spine,
                   bank strip and southeast, ``hclk`` for the north strip and
                   the fabric side)
places             a spare over a tile or an SRAM, or in a plain channel (a
                   gap of 12 um or less between two macros whose facing edges
                   overlap) or where two channels cross
stock              a cluster without buffers, delay cells and a latch, a
                   cluster outside the fabric side under 30 gates or 4 flops,
                   the fabric side under 150 gates, 130 two-input, or 4 flops
=================  ============================================================

A missing file, a section it cannot read or a layout with no spares fails.
``spares-report`` writes the spare report of the views, with the distance of
every own cell to the nearest cluster. ``spares-check-negative``
(``flow/checks/bad_spares.py``) plants 14 faults in copies of the DEF and
netlist, among them a floating input, a spare moved into a tile and into a
channel, a spare flop behind a clock gate and the fabric side's AND gates
removed; each copy must fail with its own message.

``release-sums-check`` compares every release's final DEF and GDS with
``runs/releases.sha256``, and ``release-sums-check-negative`` must fail on a
copy with one checksum changed. ``gds-xor`` (``flow/checks/gds_xor.py``)
compares two GDS files layer by layer in KLayout's deep mode, and
``gds-xor-negative`` must report a wire moved by 100 nm in a copy of the
tile's GDS.

Checks of releases 1.2 and 2.2
------------------------------

The ``r12-`` targets of ``flow/node/r12.mk`` run the ten-tile node's checks
on release 1.2's layout (``build/qrd_node_r12/final.def``), and the ``r22-``
targets of ``flow/node16/r22.mk`` run the derivative's checks, the spare
check among them (``r22-spares-check``, ``r22-spares-check-negative``), on
release 2.2's (``build/qrd_node16_r22/final.def``). They write under
``build/checks_node_r12``, ``build/checks_node16_r22`` and the matching
``scan_node`` and ``flat_node`` folders. The X check, the equivalence proof
and the flow gate read each release's patched copy of the RTL
(``build/qrd_node_r12/src``, ``build/qrd_node16_r22/src``).
``r12-lef-check`` compares release 1.2's abstract with release 1.0's, and
``r22-lef-check`` release 2.2's with release 2.0's.
