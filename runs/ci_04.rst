CI with the adapted counter clear run, run 04
=============================================

``.ci/run`` from an empty HOME on a clean clone of 38532b4, with the locked
files beside it, alone on the machine. It passed in 42 minutes, against 38
at run ci_03, over the aim of 30.

The counter clear run now passes on both releases, so the function
sign-offs of releases 1.2 and 2.2 (``--only
lock,design,bench,coverage,mutants``) measure coverage and mutants, which
they skipped at run ci_03. Release 2.2's mutants took 2,237 s and set the
run's length; its function sign-off ended 38 minutes in, and the flows'
checks and equivalence proofs four minutes later.

================================  ======================  =================
function sign-off                 mutants, all / control  ended after
================================  ======================  =================
tile                              29 of 30 / 17 of 20     4 min
release 1.2                       28 of 30 / 18 of 20     24 min
release 2.2                       28 of 30 / 16 of 20     38 min
================================  ======================  =================

Coverage reached 100% of lines and branches on all three, every negative
failed as it must, and the three equivalence proofs passed.
