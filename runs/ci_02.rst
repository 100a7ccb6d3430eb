CI with revision 2.1
====================

CI runs revision 2.1's function sign-off with coverage and mutants and its
flow through detailed routing in place of release 2.0's, with its early
sign-off, its own checks and their negatives (the spare check's 14 planted
faults among them) and the equivalence proof of its routed netlist. The
ten-tile node, the tile, the ECO and the model stay as in run ci_01.

``.ci/run`` from an empty HOME on a clean clone of ``2363ffa``, with build/
in the clone, passed in 2,106 s (35.1 minutes). The workspace's sign-off of
revision 2.1 ran beside it for its first 9 minutes, so the run was not
alone on the machine throughout. Its last lines:

::

   SIGNOFF PARTIAL qrd_node16_r21 (not signed off): 5 passed; not run: gatesim, ...
   make[1]: Leaving directory '/var/cache/qrd-16/ci/main'
   rc=0 seconds=2106 commit=2363ffa

Revision 2.1's function sign-off (lock, design, bench, coverage, mutants)
set the run's length, as release 2.0's did, and its flow ran beside the
ten-tile node's. The clean build gave the same final DEF of revision 2.1 as
the workspace (sha256 ``c63c262e...``), and the same DEFs of the tile and the
1.0 node as the releases.

=======  ========================================  ======  ========
commit   change                                    result  time
=======  ========================================  ======  ========
0f1faa8  release 2.0 (run ci_01)                   pass    30.7 min
5c92af7  release 2.0 (run ci_01)                   pass    30.5 min
2363ffa  revision 2.1 in place of 2.0              pass    35.1 min
=======  ========================================  ======  ========

The time is within the 50 minutes planned for it and over the 30-minute aim.

Release checksums on the clean clone
------------------------------------

On the same clone after CI, ``make tile-gds r21-gds`` and ``make -j 2
node-gds eco1-gds node16-gds`` rebuilt the remaining layouts and GDS (the
last three in 16 minutes, beside the release bars of revision 2.1), and
``make release-sums-check`` found all ten files equal to
runs/releases.sha256:

::

   build/qrd_tile/final.def: OK
   build/qrd_tile/final.gds: OK
   build/qrd_node/final.def: OK
   build/qrd_node/final.gds: OK
   build/qrd_node_eco1/final.def: OK
   build/qrd_node_eco1/final.gds: OK
   build/qrd_node16/final.def: OK
   build/qrd_node16/final.gds: OK
   build/qrd_node16_r21/final.def: OK
   build/qrd_node16_r21/final.gds: OK

This is the layout part of ``make signoff`` on a clean clone. Its sign-off
runs were not run there but in the workspace, on the same DEFs and GDS: the
tile's (SIGNOFF PASS, 28 checks), ``make signoff-eco1 SIGNOFF_JOBS=12``
(the 1.0 node SIGNOFF PASS with 30 checks, ECO 1 with 31, their own checks
and equivalence proof, 66 minutes) and revision 2.1's (run r21_route_01).

