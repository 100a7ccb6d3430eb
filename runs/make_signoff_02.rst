make signoff with releases 1.2 and 2.2
=======================================

``make signoff`` ran on a clean clone of commit ``efbf1bd`` with an empty
build/, from the tile's synthesis to the checksums of every release. Two
function sign-offs of the same commit (``--only
lock,design,bench,coverage,mutants`` on both releases, 4 jobs each) shared
the machine for its first 37 minutes. It exited 0 after 176 minutes, and
memory in use, sampled every 30 s, peaked at 38.4 GB early in release 2.2's
sign-off.

===============================================  ========  =============================
part                                             minutes   result
===============================================  ========  =============================
tile flow and views                              2.5       final DEF and GDS as recorded
tile sign-off and own checks                     23.6      SIGNOFF PASS, 28 checks
release 1.2 and 2.2 layouts, side by side        18.2      final DEF and GDS as recorded
release 1.2 sign-off, 12 jobs                    41.3      SIGNOFF PASS, 30 checks
release 1.2 own checks and equivalence           2.1       all pass, equivalent
release 2.2 sign-off, 12 jobs                    56.5      SIGNOFF PASS, 30 checks
release 2.2 own checks and equivalence           3.8       all pass, equivalent
releases 1.0 and 2.0 layouts, side by side       13.1      final DEF and GDS as recorded
revision 2.1 layout                              14.3      final DEF and GDS as recorded
checksums                                        0.1       12 of 12 files equal
===============================================  ========  =============================

The parts are read from the times of the files that each step wrote last.
``release-sums-check`` found every final DEF and GDS of the tile, 1.0, 2.0,
2.1, 1.2 and 2.2 equal to ``runs/releases.sha256``, so the layouts signed
off here are those of runs r12_route_01 and r22_route_01.

The sign-offs measured for the first time on these releases what the
counter clear run had held back (run clear_run_01)::

   SIGNOFF PASS qrd_node_r12: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS qrd_node16_r22: 30 passed; not applicable: frozen, antenna, rebuilt, faults

===============================  ====================  ====================
item                             release 1.2           release 2.2
===============================  ====================  ====================
bench runs                       12 of 12              12 of 12
gate simulation items            24 of 24              24 of 24
coverage, lines                  1,097 of 1,097        1,097 of 1,097
coverage, branches               377 of 377            377 of 377
mutants, all                     28 of 30              28 of 30
mutants, control                 18 of 20              16 of 20
survivors                        25, 27, 91, 101       25, 29, 92, 93, 103,
                                                       109
bench runs together              62 s                  65 s
===============================  ====================  ====================

Every other figure equals that of runs r12_route_01 and r22_route_01, and
the record check passed on both (16 of 16 items). The survivors are those
of the earlier draws (tb/README.rst, Mutant survivors). The bench's runs
together take more than the 40 s that the sign-off suggests for gate
simulation and mutants, which it notes and does not fail. The release
bars (``--release``) were not run.
