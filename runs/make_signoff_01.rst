make signoff with the derivative
================================

``make signoff`` rebuilds and signs off the tile, the 1.0 node, ECO 1 and
the derivative from a clean clone. Both runs below started on a clean clone
with an empty build/, alone on the machine (15 cores, 48 GB).

Node sign-offs side by side
---------------------------

At commit ``0f1faa8`` the target ran the tile's flow and sign-off, and then
two sides at once: the 1.0 node with ECO 1, and the derivative, each with
``SIGNOFF_JOBS=4``. The tile passed, and both node layouts were rebuilt. About
ten minutes into the two node sign-offs (the derivative's bench check had
passed at 593 s), the kernel killed the derivative's sign-off for want of
memory::

  Out of memory: Killed process 21233 (python3) ... anon-rss:15325168kB
  make[4]: *** [flow/node/node.mk:111: node-signoff] Killed

Memory in use, sampled every 30 s, had reached 40.1 GB. Each node sign-off
holds a main process of 10 to 15 GB, and its proofs run a further process of
up to 7 GB, so two of them side by side need more than the machine has. An
earlier clean-clone run had lost the 1.0 node's sign-off the same way, which
had been put down to other runs on the machine. This run was stopped.

Node sign-offs in turn
----------------------

From commit ``81103c1`` the node layouts go side by side after the tile's
sign-off, and the node sign-offs then run one at a time at 12 jobs
(``SIGNOFF_NODE_JOBS``), each followed by its own checks and its equivalence
proof.

The run on a clean clone of ``81103c1`` passed (exit 0) in 139.6 minutes.
Memory in use, sampled every 10 s, peaked at 37.5 GB, as the ECO's checks
ended and the derivative's sign-off began.

==============================================  ========  ========================
part                                            minutes   result
==============================================  ========  ========================
tile flow and sign-off                          17.3      SIGNOFF PASS, 28 checks
tile's own checks, three node layouts           11.0      each DEF byte for byte
1.0 node sign-off, 12 jobs                      29.4      SIGNOFF PASS, 30 checks
1.0 node's own checks                           2.1       all pass
ECO 1 sign-off, 12 jobs                         30.7      SIGNOFF PASS, 31 checks
ECO's own checks and equivalence                2.4       all pass, equivalent
derivative sign-off, 12 jobs                    43.6      SIGNOFF PASS, 30 checks
derivative's own checks and equivalence         3.1       all pass, equivalent
==============================================  ========  ========================

The parts are read from the times of the files that each step wrote first
and last. The final DEFs and netlists of the tile, the 1.0 node, ECO 1 and
the derivative are byte for byte those of the release builds and of the
previous clean clone. Their GDS files differ from earlier runs' by sha256,
and were not compared further. Each level's figures equal those that the
README gives, for example the derivative's::

  figures: bench_cycles_per_subcarrier=32.69 synth_cells=34726 die_area_um2=3.7132e+05
    cell_area_um2=10845 power_mw=448.77 period_ns=0.709 setup_slack_ns=0
    hold_slack_ns=0.005304
  SIGNOFF PASS qrd_node16: 30 passed; not applicable: frozen, antenna, rebuilt, faults
