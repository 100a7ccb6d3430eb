CI with the derivative
======================

CI (``.ci/run``) on commit ``a8dabd4`` failed after 2,196 s. Both node
layouts stopped in the same step, the routed stage's hold and fill session
(``eco.tcl``), within a second of each other::

  make[2]: *** [flow/node/node.mk:78: build/qrd_node/eco.def] Error 1
  make[3]: *** [flow/node/node.mk:78: build/qrd_node16/eco.def] Error 1

The printed part of the run held no line of either session's log. The same
step, rerun on the workspace's database of the ten-tile node, finished in 9 s
and wrote the same DEF as before (sha256 ``105052...431a``). The machine's
disk had 4.6 GB free when it was measured afterwards, with the build folders
of earlier sign-off runs and clean clones still on it. A CI build peaks at
11.1 GB (sampled every 30 s in the runs below), and that session writes a
database and a DEF of about 0.2 GB each for both nodes at once. The cause is
taken to be a full disk. That rests on these figures, since the failed run's
logs were not kept.

Fix
---

- The old build folders were removed, which left 100 GB free.
- ``.ci/run`` prints the free space under build/ and stops at once under
  16 GB, so that a short disk shows as such. It was seen to stop with build/
  on a 1 GB memory file system (exit 1). On a failure it prints the end of
  the eight newest logs under build/.
- ``make ci`` starts the two node flows as soon as the tile's views are
  written, beside the function runs with mutants, instead of after all of
  them. The ECO follows the ten-tile node's layout as before.

Runs
----

Each run is ``.ci/run`` from an empty HOME on a clean clone, alone on the
machine, with build/ in the clone.

===========  ====================================  ======  ========
commit       order                                 result  time
===========  ====================================  ======  ========
``2accb93``  function runs, then the node flows    pass    49.5 min
``0f1faa8``  node flows beside the function runs   pass    30.7 min
``5c92af7``  node flows beside the function runs   pass    30.5 min
===========  ====================================  ======  ========

In the second and third runs the derivative's function sign-off with
mutants ended last, 30 minutes in, and set the run's length. The layouts had
ended before it. The machine's memory in use peaked at 30.0 GB in the second
run's first minutes, when the four function runs and the tile's flow start
together (30.7 GB in the first run).
