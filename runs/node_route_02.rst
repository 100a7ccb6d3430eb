Node routing, run 02
====================

The node with ten tiles from synthesis to a routed layout, GDS and a full
sign-off run, at SS (0.63 V, 100 C) and 709 ps, from the flow of commit
``436fb5d`` on the RTL of ``eaaa382``. The tiles are the routed tile's views
(LEF, SS, TT and FF Liberty, each written in a session of its own) and its
GDS, on which the tile's own sign-off passed (run tile_route_01). The stages
are ``make node-route`` (synthesis to ``route.odb``), ``final.def`` (the hold
stage on the extracted routes, fill and the final netlist and SPEF),
``node-gds`` and ``node-signoff``. The flow from synthesis to the filled
layout takes about four minutes on four threads.

Cause and fix
-------------

Drop. The first full sign-off of the routed node (on the layout scripts that
preceded ``cd002f6``) read 3.2% of static drop on VDD against 2.5%, at the
centre of the top right tile. A grid-only analysis with each tile drawing
20.5 mW and each SRAM 3 mW showed that the M8 and M9 mesh (1.6 um straps
every 21.6 um) carried most of it. Straps of 2.0 um, the widest that the LEF
allows, every 10.8 um on both layers took that analysis from 18.3 to
10.0 mV. Those layers carry no signals, so routing is unchanged. The bump
feed points are now written by ``flow/node/bumps.py`` from the floorplan's
straps, with each 16 um pad midway between two straps of its rail.

Hold at the ports. The first sign-off on the new grid found the chain-input
port registers 2.6 to 6.5 ps short of hold at every corner, where the flow
had repaired hold at FF on estimated parasitics only. A stage on the routed
database now extracts the routes, loads SS, TT and FF and repairs hold with
10 ps of margin inside an incremental route. The next sign-off read
``scan_in[15]`` 0.9 ps short at FF, where the flow read +13.4 ps: the
sign-off's timer picks another reference register near the mean clock
arrival for the port budgets, 14 ps away at FF. The hold stage now gives the
inputs' budgets 20 ps more margin, and inserts 137 hold buffers.

Clock gates. The tree stage flattens a clock gate whose enable misses the
gating check. In this run that included one column of the bank, with 64 taps
for 256 registers, which loaded the gate with 122 fF (limit 92) and slowed
the taps' edges to 394 ps (limit 320). A gate now drives eight taps at most,
and a level of branch buffers serves more.

Router markers. Every port on a notch face draws a zero-width marker against
the notch, which the router counts as an obstruction (520 markers on M4 and
M5, at ``x = 265.248`` and ``y = 328.32`` um). The sign-off's own routing
check reads none of them. The flow gate counts them apart, and any other
marker fails it.

Results
-------

Setup is at SS and hold at FF, both from the flow's own reports. Cells leave
out macros, taps and fill, and the area leaves out the same.

=========  ========  =====  =====  ========  ===  ======  =====
stage      WNS (ps)  TNS    hold   overflow  DRC  cells   area
=========  ========  =====  =====  ========  ===  ======  =====
synthesis                                         31,814
placement  0.0       0      +11.2                 55,035  9,569
clock      0.0       0      +10.0                 57,920  8,743
global     -13.7     -14.0  +8.8   10             59,609  9,270
routed     0.0       0      +9.1             0    59,746  9,284
=========  ========  =====  =====  ========  ===  ======  =====

The worst setup of 0.0 ps is a scan lockup latch that borrows time. The
global route left 10 gcell edges over their adjusted capacity, each with free
tracks, and detailed routing left only the 520 notch markers. Utilization is
38% of the core with the macros, and fill takes 598,423 cells.

Sign-off
--------

``signoff run signoff/qrd_node.toml --record`` on this layout (commit
``436fb5d``, about 85 minutes on six jobs, the kit's DRC deck most of it)
ended ``SIGNOFF OPEN``: 28 checks pass, and the one open item is the
throughput goal that ``signoff/pending`` lists (50.22 cycles against the
locked 37.5, which assumes 16 tiles). Its last lines:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 623 s
   PASS  ir           2 of 2 items passed, 1820 s
   PASS  routing      6 of 6 items passed, 2784 s
   PASS  mutants      2 of 2 items passed, 3040 s
   PASS  drc          3 of 3 items passed, 5043 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        0 of 1 items passed, 0 s
   SIGNOFF OPEN qrd_node (not signed off): 28 passed; open: goals; not
   applicable: frozen, antenna, rebuilt, faults, record

==========================  =========  =========  =========  =========
figure                      SS         TT         FF         limit
==========================  =========  =========  =========  =========
setup, func (ps)            0.0        +45.1      +93.5      >= 0
hold, func (ps)             +24.4      +15.2      +8.8       >= 0
setup, shift (ps)           +4,600     +4,691     +4,739     >= 0
hold, shift (ps)            +24.4      +15.2      +8.8       >= 0
==========================  =========  =========  =========  =========

TNS is 0 in every mode and corner, since no endpoint fails. The worst setup
path at SS is a lockup latch fed from a tile's ``scan_out`` that borrows time.

==================================  ===============================
figure                              value
==================================  ===============================
router violations, DRC deck         0, 0 (713 of 3,564 windows)
die                                 530.496 x 656.640 um, L
cells of the node's own (placed)    59,746, 9,284 um2
utilization with the macros         38.3%
power at TT, workload               319.5 mW (295.0 in the macros)
static drop, VDD and VSS            1.34% and 1.12% (limit 2.5%)
clock skew, port skew, clock slew   78.9 ps, 27.4 ps, 24.2 ps
mutants, all and control            26 of 30, 15 of 20
coverage, lines and branches        100% and 100%
==================================  ===============================

The macros' power holds each tile's own sign-off figure (20.5 mW) and 3 mW
for each SRAM. The drop is worst at the centre of tile 5 (VDD) and tile 1
(VSS), both in the upper row.

Not checked
-----------

The SRAMs have a typical view only and no layout, so they are black boxes in
the GDS and their paths and power are estimates. One set of extraction rules
serves every corner.
