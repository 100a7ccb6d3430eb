Tile routing, run 02
====================

The tile was drawn again at the same area with its height 0.82 of its width
(110.6 x 91.5 um, was 123.8 x 81.8 um), so that two tiles and a channel fill
the width of the node's new southeast quarter and four tiles span its north
half. The RTL, the constraints and every other step of the flow are those of
run tile_route_01. The run is ``make tile-route tile-gds tile-views`` on
commit ``1043080``, followed by ``signoff run signoff/qrd_tile.toml -j 4``.

Results
-------

The 432 signal pins still fit on the bottom edge on M3, now every 6 tracks.
The taller outline shortens the longest paths between the register file and
the rotation unit a little, and setup at SS ends 1.7 ps better.

==================  ===================  ===================
figure              tile_route_01        tile_route_02
==================  ===================  ===================
outline             123.8 x 81.8 um      110.6 x 91.5 um
die area            10,130 um2           10,122 um2
utilization         68.4% at floorplan   68.4% at floorplan,
                                         76.6% routed
setup, SS           +23.0 ps             +24.7 ps
hold, FF            +9.1 ps              +9.6 ps
router markers      0                    0
power, TT           20.49 mW             20.31 mW
IR drop             0.23%                0.20%
sign-off            PASS                 PASS (28 checks)
==================  ===================  ===================

The sign-off's lines::

  figures: bench_cycles_per_subcarrier=514 synth_cells=40642 die_area_um2=10122
    cell_area_um2=7387.8 power_mw=20.312 setup_slack_ns=0.024706 hold_slack_ns=0.009644
  SIGNOFF PASS qrd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt,
    levels, faults

The outline goal of the tile (at most 10,300 um2) is met with 10,122 um2.
Nothing failed or was left unchecked in this run.
