Node routing, run 04
====================

The node redrawn to its outline goal of 260,000 um2 and rebuilt from
synthesis to GDS on the tile of run tile_route_02. The RTL is that of run
node_route_03. The floorplan, its area budget and its wire counts are in the
implementation plan, section Floorplan, and the review of that floorplan is
rows R14 to R21 of the design review. The run is ``make node-route node-gds``
at four threads on commit ``dbf6b88`` and later, with partial sign-off runs
on the way. The full sign-off of the final layout is the one of ``make
signoff`` named in the README.

Floorplan
---------

The bank moves out of the spine into three rows at the notch's inner corner,
in the southeast quarter. The spine keeps 45.4 um of the north half, with
eight tiles in two rows of four above it and two tiles under the bank. The
bounding box is 481.2 x 514.1 um (247,400 um2, was 348,345), 4.8% under the
goal. The first floorplan that met the goal was built, so no other candidate
was needed.

==========================  ==================  ==================
figure                      node_route_03       node_route_04
==========================  ==================  ==================
bounding box                530.5 x 656.6 um    481.2 x 514.1 um
die area                    348,345 um2         247,400 um2
global route, edges over    19, free tracks     81, free tracks
adjusted capacity
tightest latency stage,     +42.7 ps            +126.8 ps
flat timing at SS           (gather 1)          (gather 1)
==========================  ==================  ==================

Cause and fix
-------------

Buffers in the gaps between tiles. The first layout of the new floorplan
kept soft blockages in the gaps between neighbouring tiles above the spine,
as the old one did. Setup then missed at global route (-29.9 ps) and after
the routed stage (-33.3 ps), on paths between the upper row's tiles and
their channel registers in the spine. The repair buffers of those wires,
laid along a line over the lower tile, were legalized into the 11 um gap
beside it, and the path from tile 7's ``out_valid`` ran 55 um west into the
gap, down it and back east through eleven buffers. The gaps are now blocked
to cells outright and their rows removed before the taps, and the channel
between the two rows stays soft for the buffers beside the upper row's pins.
Global route then read 0.0 ps of setup (a lockup latch borrowing) and +8.8
ps of hold.

Router markers on the notch. The router takes the notch for an obstruction,
and every pin on a notch face touched it, which gave 520 markers (an
end-of-line spacing and a short for each of the 260 pins). The pins now stand
0.1 um inside the face, beyond the 0.048 um end-of-line keepout of M4 and M5.
Detailed routing reports no marker, and the flow gate no longer sets any
apart.

Routed stage. The old stage loaded SS, TT and FF in one session, picked
another reference register for the port budgets than the sign-off (18 ps
apart at SS), and kept 20 ps of margin on both sides of the input budgets in
its place. On this floorplan it laid 597 hold buffers (314 endpoints), up to
nine on one endpoint where a single-corner session showed a few ps to mend.
Every repair of the stage now runs with one corner loaded, on parasitics that
OpenROAD extracts as the sign-off does, and the margins are gone. The stage
laid 10 hold buffers. ``make node-port-slack`` agrees with the sign-off's
worst port slacks within 0.4 ps at SS and FF.

Results
-------

==================  =========  ======  =======  ========  =====  ========
stage               setup ps   TNS ps  hold ps  overflow  DRC    area um2
==================  =========  ======  =======  ========  =====  ========
placement           0.0        0       +11.3                     130,513
global route        0.0        0       +8.8     81 edges
routed stage        0.0        0       +1.0               0
==================  =========  ======  =======  ========  =====  ========

Setup of 0.0 ps is a lockup latch borrowing. Areas count the macros.

Own checks on the final layout: floorplan (12 bad layouts caught), bumps
(3,168 sources), X check, scan shift of all 17 chains with the capture step,
flat timing at SS and FF, and the Liberty check of the views all passed.

=======================================  =============  =============
flat timing, latency stage (ps)          SS setup       FF hold
=======================================  =============  =============
scatter 1 SRAM to column read register   182.3          166.8
scatter 2 column read to bank merge      172.4          24.5
scatter 3 bank merge to channel          134.6          19.1
scatter 4 channel to tile input          142.4          42.2
gather 1 tile output to channel merge    126.8          22.7
gather 2 channel merge to spine merge    149.7          32.1
gather 3 spine merge to east-end merge   234.3          24.7
gather 4 east-end merge to chain out     384.7          56.5
=======================================  =============  =============

Every tile takes four edges on both latency paths.

Sign-off
--------

``make signoff SIGNOFF_JOBS=6`` on a clean clone of commit ``2467a30`` (build/
empty) rebuilt both levels from the RTL, ran the full sign-off of each and
the project's own checks, and ended with exit status 0 in 99 minutes. The
layouts and figures equal those of the runs above. The verdict line of each
run, with that run's figures under it (the tile's are the same keys, taken
from its report.json)::

  SIGNOFF PASS qrd_tile: 27 passed; not applicable: lock, frozen, macros, antenna,
    rebuilt, levels, faults
  figures: bench_cycles_per_subcarrier=514 synth_cells=40642 die_area_um2=10122
    core_area_um2=9690.6 cell_area_um2=7387.8 wire_length_um=2.2131e+05
    power_mw=20.312 period_ns=0.709 setup_slack_ns=0.024706 hold_slack_ns=0.009644
  SIGNOFF PASS qrd_node: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  figures: bench_cycles_per_subcarrier=50.22 synth_cells=31768 die_area_um2=2.474e+05
    core_area_um2=2.4312e+05 cell_area_um2=8544.9 wire_length_um=1.3696e+06
    power_mw=316.98 period_ns=0.709 setup_slack_ns=0 hold_slack_ns=0.000928

The tile's lock check had nothing to compare, since the clone had no locked
limits beside it when that run started. They were linked in before the
node's run, which compared and passed them, as did the tile's release run on
the same layout.

=========================================  =============  =============  =============
node, func mode                            SS             TT             FF
=========================================  =============  =============  =============
setup WNS (ps)                             0.0 (latch)    +3.3           +66.1
hold WNS (ps)                              +0.9           +3.5           +2.0
TNS, setup and hold (ps)                   0              0              0
=========================================  =============  =============  =============

In shift mode setup is +4,542 ps or more and hold equals func mode's. The
worst setup path that borrows nothing is +20.8 ps at SS in the sign-off's
slack table (timing/func/SS/sta.tsv), from ``chain_out_ready`` to
``u_gather.delivered``. Power is 317.0 mW at TT (293.2
mW in the tiles and SRAMs, an estimate for the SRAMs), the static drop 1.33%
on VDD and 1.64% on VSS, the clock skew 67.3 ps, the port skew 28.5 ps and
the clock slew 25.0 ps. Mutants 28 of 30 and 18 of 20, coverage 100% of
lines and branches. Nothing was skipped.
