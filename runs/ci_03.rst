CI with releases 1.2 and 2.2, run 03
====================================

``.ci/run`` from an empty HOME on a clean clone, with the locked files
beside it, after CI moved to the function sign-offs and flows of releases
1.2 and 2.2. It runs the model and proofs, the function sign-off of the tile
and of both releases (``--only lock,design,bench,coverage,mutants``), the
tile's flow and both node flows side by side through the routed stage, with
early sign-off, own checks, negatives and equivalence proofs.

The first rehearsal, on d1fda67, stopped after 30 minutes at release 2.2's
flow gate:

::

   setup          worst -15.85 ps at u_gather.buffer_count[1]$_DFF_P_/D,
                  total -110.1 ps over 19 endpoints
   flow gate qrd_node (routed): FAIL on setup

The gate read the routed parasitics after the SDC, so the input budget of
``chain_out_ready`` counted from a reference register's clock arrival
without wires (run r22_route_01). With the parasitics read first the gate
gives +14.69 ps, as the flow and the sign-off do.

The second, on 749332e, passed in 51 minutes. It shared the machine with
both node sign-offs, and it was held stopped for about four minutes while
release 2.2's sign-off neared the memory limit; the first sign-off of 2.2
had been killed for want of memory beside the first rehearsal. Both
releases' function sign-offs ended SIGNOFF PARTIAL with the bench,
coverage and mutants open on the locked counter clear run, the three
equivalence proofs passed, and every negative failed as it must. The final
DEFs of both releases built on the clone equal the workspace's byte for
byte, and runs/releases.sha256.
A third rehearsal, on 7d115d4 with only documents, run records and the
pending rows' reasons changed since, passed alone on the machine in 38
minutes, over the aim of 30.
