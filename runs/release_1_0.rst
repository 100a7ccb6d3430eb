Release 1.0
===========

Release 1.0 is the pair of layouts that ``make signoff SIGNOFF_JOBS=6``
built on a clean clone of commit ``2467a30`` (run node_route_04). On that
clone, ``make views`` wrote the node's hand-off views, and the sign-off's
release bars were run at both levels on the same layouts:
``signoff run signoff/qrd_tile.toml --release -j 4`` and ``make release-node
SIGNOFF_JOBS=8``. The commits after ``2467a30`` change documents, the mutant
proofs and the equivalence job's options, and leave the design, the
constraints and the flow as they were.

Verdicts
--------

=======  ==================================================================
level    release run
=======  ==================================================================
tile     SIGNOFF PASS, 28 checks pass (lock compared and passed); not
         applicable: frozen, macros, antenna, rebuilt, levels, faults
node     SIGNOFF PASS, 30 checks pass (lock compared and passed); not
         applicable: frozen, antenna, rebuilt, faults
=======  ==================================================================

The tile's lines::

  figures: bench_cycles_per_subcarrier=514 synth_cells=40642 die_area_um2=10122
    core_area_um2=9690.6 cell_area_um2=7387.8 wire_length_um=2.2131e+05
    power_mw=20.312 period_ns=0.709 setup_slack_ns=0.024706 hold_slack_ns=0.009644
  SIGNOFF PASS qrd_tile: 28 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, faults

The node's lines::

  figures: bench_cycles_per_subcarrier=50.22 synth_cells=31768 die_area_um2=2.474e+05
    core_area_um2=2.4312e+05 cell_area_um2=8544.9 wire_length_um=1.3696e+06
    power_mw=316.98 period_ns=0.709 setup_slack_ns=0 hold_slack_ns=0.000928
  SIGNOFF PASS qrd_node: 30 passed; not applicable: frozen, antenna, rebuilt, faults

No release bar failed, so nothing is listed against the release.

A first release run of the node, started beside three other sign-off runs,
was stopped by the machine running out of memory (its DRC process held
13 GB) and gave no verdict. It was run again alone.

Views
-----

=======================  ============  ========================================
view                     bytes         read by
=======================  ============  ========================================
qrd_node.gds             210,696,912   the sign-off's DRC and LVS (as the final
                                       GDS of the node)
qrd_node.lef             116,585       the views check (pins against the
                                       database, the L on OVERLAP)
qrd_node_ss.lib          1,653,119     the Liberty check at SS
qrd_node_tt.lib          1,691,131     the views check (ports and arcs)
qrd_node_ff.lib          1,692,576     the Liberty check at FF
qrd_node.v               27,469,815    the views check (both modules defined
                                       once, no SRAM module)
qrd_node.spef            163,464,231   the Liberty check's own timing
qrd_tile.spef            43,168,614    not read by a check of the project
qrd_node_{func,shift}_   296,509 to    the views check (both clocks in every
{ss,tt,ff}.sdc           301,950       file)
pin_order.txt            62,970        not read by a check of the project
=======================  ============  ========================================
