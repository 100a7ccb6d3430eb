Alignment and fabric reset repair, run 01
=========================================

Two faults at the ports of release 1.1 (ten tiles) and revision 2.1 (sixteen
tiles) lost or corrupted subcarriers on traffic that the interface
specification allows. The repair is ``eco/alignment_reset/rtl.patch``,
applied after the counter clear's patch, and its bench run is
``+test=port_faults +seed=12`` of ``eco/alignment_reset/bench.patch``. This
record covers the function work; the layouts are in runs r12_route_01 and
r22_route_01.

Faults
------

An index that recurred while its earlier subcarrier was still in the window
joined that subcarrier. The table answered "same index" from the index
alone, so a beat 0 or row of the next OFDM symbol went into a slot whose R/z
was complete or whose eight rows were in, and overwrote the SRAM words of a
subcarrier not yet dispatched. With chain out held for 4,000 cycles and
symbols of 64 subcarriers, the ten-tile node let 75 of 192 subcarriers out,
the first 11 right and the next 64 wrong, and the sixteen-tile node 81, 64
of them wrong.

A fabric reset while the node ran in head mode set HEAD and d to zero in the
core. The fabric side's reset set its send request and cleared its copy of
the core's reset state, so it took the running core for one that had just
left reset and sent it the registers' reset values. Ten tiles: 20 of 130
subcarriers right, 10 read from stale R/z words and 100 never completed.

Repair and the runs that shaped it
----------------------------------

The table now carries the R/z flags and antenna bits of the two cycles that
its registered lookup lags behind, and a slot that is complete on the side
that asks answers "taken". The bench's first runs of the new cases, one
case a run, all failed on release 1.1's RTL and passed with the repair. The
cases with symbols of one subcarrier, where each subcarrier meets the one
before in the cycles after it completes, also failed on a copy of the repair
without the in-flight flags and bits, which the 64 and 48 cases did not.

The first fabric side repair sent nothing to a configured core after a
fabric reset, and left CTRL and HEAD_D at 0 until written. The locked reset
run passed with it. The review of the repair (design review, row P1) then
showed that any later write, a CLEAR for one, sent HEAD = 0 and d = 0 to the
running head-mode core. A version that took HEAD and d back into CTRL and
HEAD_D from the first snapshot in every case failed the locked reset run:

::

   ERROR at cycle 12185: HEAD_D after fabric reset reads 00000800, expected 00000000

That run resets the fabric side while the node is stopped and expects the
reset values to reach the core. The kept version restores CTRL and HEAD_D
only when the first snapshot shows RUNNING, and sends the registers to a
stopped or unconfigured core. With it the locked reset run passes, and cases
5 and 6 of ``port_faults`` fail on release 1.1's RTL and on a copy of the
repair without the restore.

The sign-off allows twelve bench runs, and the counter clear's list holds
eleven, so the six cases run as one run, each after a core reset.

The counter clear run
---------------------

The counter clear run (``+test=clear +seed=11``) of release 1.1's bench
patch fails with the repair and is kept as it is:

::

   ERROR at cycle 981: before the clear in traffic: DUP_ROWS reads 1, expected 2
   ERROR at cycle 1280: index 693 (main 232) beat 0: data fd8f021d..., expected fcef01b1...

Its subcarrier with a duplicate row shuffles its rows, so antenna 3's own row
can come after the seven others, which the new rule takes as the next
subcarrier of that index. Its format errors come from one-beat subcarriers
of one index sent back to back, and in a copy of the bench with the
duplicate kept ahead the run reached them and stopped at its watchdog, every
one after the first waiting for a slot that is never freed. Both follow
from the rule that the repair was asked for, so the run is listed in
``signoff/pending`` for releases 1.2 and 2.2.

Before and after
----------------

Ten tiles, node bench in Verilator.

==============================================  ================  ==============
run                                             release 1.1 RTL   repair
==============================================  ================  ==============
``port_faults +seed=12``                        fail (case 1)     pass, 71,773
                                                                  cycles
``recurring_index``, symbols 64 / 48 / 1 / 1    fail, all four    pass
with rows slowed
``fabric_reset_head``, cases 5 and 6            fail, both        pass
``reset +seed=6`` (locked)                      pass              pass
``clear +seed=11`` (counter clear patch)        pass              fail, listed
other nine runs of the list                     pass              pass
==============================================  ================  ==============

At sixteen tiles ``port_faults`` passes in 51,948 cycles with the repair
and fails in case 1 without it. The X check, the four-state check of control
outputs after reset, passes on both releases' patched RTL.
