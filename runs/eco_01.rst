ECO 1: counter clear
====================

CMD bit 2 (CLEAR) sets the four counters of the node to zero while it runs
(interface specification, section Counter clear). The change was made as an
ECO on the final layout of release 1.0 (``build/qrd_node/final.odb`` of
commit 2467a30's flow, which the current commit rebuilds exactly). The RTL
and bench patches, the layout scripts and the make include are in
``eco/counter_clear``, and the sign-off configuration is
``signoff/qrd_node_eco1.toml``. The run is ``make eco1-gds`` at eight threads
on commit ``c62bfac``, followed by the ECO's own checks and its full
sign-off.

The change
----------

On the fabric side a CLEAR_PENDING register is set by a CMD write with bit
2 and is loaded into the configuration word, which widens from 18 to 19
bits. On the core side the counters clear at the edge that takes a transfer
with that bit set, the edge at which START or FLUSH changes RUNNING, so no
status snapshot shows one without the other. The first patch took the clear
into a register one edge later, like FLUSH. The review of the change found
that a snapshot taken at the edge between then showed RUNNING set with the
old counts (row R22), and the patch was changed before any layout was
signed off.

Layout edit
-----------

The edit script finds everything it changes by query. The two new
registers are copies of their FLUSH twins (``u_csr.flush_pending`` and
``u_csr.config_data[17]``), placed beside them, and every gate on FLUSH's
path from the data bus that reads a FLUSH signal is copied once, reading the
CLEAR signal instead. The copy of the gate that loads ``u_core_ctl.flush``
gives the clear. An inverter among the counters drives eight buffers, one
beside each group of 16 counters, and each counter's next value passes an
AND2 with the inverted clear.

==================================  =====
cells added                         count
==================================  =====
registers (SDFH, hclk)              2
copies on the command's path        6
inverter and buffers of the clear   9
counter gates (AND2)                128
total                               145
==================================  =====

Each new cell takes the nearest stretch of fill that is wide enough, and only
the fill under it is removed (375 fill and decap cells). The legalizer then
ran with every other cell locked and moved nothing, and 219 new fill cells
filled the gaps. The new registers hang on the hclk leaves nearest to them,
3.3 and 4.9 um from their buffers, and follow their twins in scan chain 16,
which grows from 190 to 192 flops. The wires of the 288 nets that the new
cells touch were removed, and the incremental global route and the detailed
router routed them again in 5 seconds with no violation left. The frozen
stage's repairs followed one corner a session on extracted routes. Hold
repair found no violation at FF or at SS, and the threshold swaps found no
setup violation at SS, so the final layout is the edit's.

Figures
-------

The 1.0 column is the sign-off of node_route_04 on the clean clone of
2467a30; the ECO column is the ECO configuration's sign-off of this run.

====================================  ====================  ====================
figure                                1.0 (node_route_04)   ECO 1 (eco_01)
====================================  ====================  ====================
setup WNS at SS, TT, FF (ps)          0.0, +3.3, +66.1      0.0, +3.4, +66.1
hold WNS at SS, TT, FF (ps)           +0.9, +3.5, +2.0      +1.2, +3.7, +2.0
worst setup that borrows nothing, SS  +20.8 ps              +21.0 ps
TNS, every mode and corner            0                     0
counter next values, setup at SS      +116.8 ps             +89.7 ps
cells of the node's own               53,896 (8,544.9 um2)  54,041 (8,558.3 um2)
power at TT, workload                 317.0 mW              317.0 mW
static drop, VDD and VSS              1.33%, 1.64%          1.33%, 1.64%
router markers, DRC deck              0, 0                  0, 0
clock skew, port skew, clock slew     67.3, 28.5, 25.0 ps   67.3, 28.5, 25.0 ps
flat timing, tightest latency stage   +126.8 ps (gather 1)  +126.8 ps (gather 1)
Liberty against own timing            within 0.7 ps         within 0.64 ps
mutants caught                        28/30, 18/20          28/30, 18/20
====================================  ====================  ====================

The worst setup paths without a latch borrowing are read from the
sign-off's slack table, +20.8 ps in the 1.0 run's. The counters' next values lose 27 ps of setup slack to the
AND2 and its wire, and keep 89.7 ps at SS. The frozen table's figures are
``cells_added=145 cells_removed=0 cells_resized=0 cells_moved=0
nets_rerouted=292``, against the goals of 290, 0 and 600 that were set from
the change's size before the first run. The removed fill is not counted.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - run
     - verdict
   * - ``signoff run --release`` on the ECO configuration, commit 8e8aaf8,
       79 min at 4 jobs
     - SIGNOFF PASS, 31 checks (frozen, goals and record included), no open
       item
   * - clean clone of f179e09, ``make signoff-tile signoff-node
       SIGNOFF_JOBS=6``
     - tile SIGNOFF PASS (28, lock compared), node SIGNOFF PASS (30), own
       checks pass, node DEF equal to 2467a30's
   * - the same clone after ``git pull``, ``make eco1-signoff eco1-checks
       equiv-eco1``
     - ECO SIGNOFF PASS (31), own checks and equivalence pass, final DEF
       equal to this run's
   * - ``make ci`` from an empty HOME, clean clone of b26f761
     - pass in 31 min

The release run's lines::

  figures: bench_cycles_per_subcarrier=50.22 synth_cells=31748 die_area_um2=2.474e+05
    core_area_um2=2.4312e+05 cell_area_um2=8558.3 wire_length_um=1.3701e+06
    power_mw=316.98 period_ns=0.709 setup_slack_ns=0 hold_slack_ns=0.001166
    timed_endpoints=55628 exceptions=9 excepted_endpoints=1142 max_delays_ns=26.318
  SIGNOFF PASS qrd_node_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The bench of the ECO passes its eleven runs in 24.6 s of simulation. The
clear run checks the snapshots against RUNNING at the rated clocks and, in
its last part, with clk slowed to 1.7 ns, because at 709 ps and 2.0 ns the
two handshakes never put a snapshot one clk edge after the edge that takes a
transfer, so a design whose counters lagged RUNNING by one edge would pass
there; a model of that fault fails 36 of 300 trials at 1.7 ns. The
excepted endpoints rise from 630 to 1,142 because the counters now lie
behind the configuration word's crossing bound. Coverage is 100% of lines
and branches, and the mutants are those of release 1.0, four survivors
outside the ECO's logic; the four mutants drawn in the changed modules were
caught.

What failed on the way
----------------------

- The first frozen check listed the two new registers as changes of the
  clock tree, and the ``FILLER_*`` exception matched nothing, since the
  comparison leaves fill out. The exception now names the two registers.
- Refilled with the three fill widths of the frozen stage, the gaps took
  548 new fill cells. With every decap width allowed, 219.
- The first hold repair used an option that only the layout tool has. It now
  locks every frozen cell instead, and gives the same layout.
- The first bench patch followed a draft of the specification with a bound
  of 40 hclk cycles and no test of R22. The bench now reads at 28 cycles and
  sweeps the phase of START with CLEAR and FLUSH with CLEAR against the
  status snapshots.

Unchecked
---------

The DRC deck ran on 510 of the die's 2,548 windows, drawn by the sign-off,
and none is chosen for the cells that the ECO changed. The router's own check of the
whole final layout reports no violation.
