Counter clear run under the alignment rule, run 01
===================================================

Releases 1.2 and 2.2 ended SIGNOFF OPEN on one run, the counter clear run
(``+test=clear +seed=11``) of the counter clear's bench patch. Its stimulus
broke the alignment rule of those releases (interface specification,
section Alignment of the two streams). The run was adapted to the rule and
nothing else in it was changed. The layouts of runs r12_route_01 and
r22_route_01 stand.

Cause
-----

::

   ERROR at cycle 981: before the clear in traffic: DUP_ROWS reads 1, expected 2
   ERROR at cycle 1280: index 693 (main 232) beat 0: data fd8f021d..., expected fcef01b1...

The subcarrier with a duplicate row sends a junk row of antenna 3 and then
its eight rows shuffled. Where antenna 3's own row came last, the slot
already held eight antennas, so the row opened the next subcarrier of the
index and the subcarrier was computed with the junk row. The format errors
came from one-beat subcarriers of one index sent back to back. The first set
its slot's R/z complete, and every later one waited for that slot, which
was never freed, so chain in stalled.

Change
------

The subcarrier with a duplicate row moves antenna 3's own row off the last
place. Each one-beat subcarrier takes a fresh index, whose slot is free.
Where a clear has a format error in every clk cycle around it (the
every-cycle case and the two-CLEAR sweep), chain in is held and released so
that one arrives in every cycle from 10 clk cycles before the end of the
CMD write to 8 after the latest cycle in which the clear can act, which the
specification puts 8 hclk and 12 clk cycles after the write. That is 53
subcarriers at 709 ps. The every-cycle case completes their slots with rows
that carry H[a][0] at full scale. Their results are checked for index,
order and saturation, and their data, which the specification leaves
undefined, is not. The two-CLEAR sweep flushes and restarts between its
pairs, and the other cases free the slots with the flush or core reset that
they already had. Every clear case, judgment, bound and the seed are
unchanged.

Results
-------

The adapted run was simulated alone on each RTL, and with the other eleven
runs by ``signoff run --only lock,design,bench,coverage,mutants`` on both
releases.

================================  ============================  ================
RTL                               clear run                     clk cycles
================================  ============================  ================
release 1.2                       BENCH PASS                    54,757
release 2.2                       BENCH PASS                    51,887
release 1.1                       BENCH PASS                    54,757
revision 2.1                      BENCH PASS                    51,887
release 1.0                       BENCH FAIL (ignores CLEAR)    stops at 4,690
1.2, CLEAR keeps FORMAT_ERRORS    BENCH FAIL                    stops at 11,644
================================  ============================  ================

Release 1.0 fails at its first clear::

   ERROR at cycle 1091: SAT_COUNT reads 2 in the read 28 hclk cycles after the CMD write with CLEAR, expected 0

A scratch copy of release 1.2's RTL whose CLEAR leaves FORMAT_ERRORS alone
fails in the every-cycle case::

   ERROR at cycle 5528: clear with events every cycle: FORMAT_ERRORS reads 56, 2 to 52 events came after the clear

Events after the clear, as counted by the node and as bounded by the bench
(release 1.1 with the earlier run, release 1.2 with the adapted one):

=====================================  ===================  ===================
case and counter                       1.1, earlier run     1.2, adapted run
=====================================  ===================  ===================
every cycle, FORMAT_ERRORS             209 (186 to 236)     27 (2 to 52)
every cycle, DUP_ROWS                  212 (186 to 236)     212 (184 to 234)
START, FLUSH, CLEAR twice, FORMAT      117 (101 to 117)     60 (45 to 60)
START, FLUSH, CLEAR twice, DUP_ROWS    116 (101 to 116)     116 (102 to 116)
two CLEAR writes 20 apart, FORMAT      48 (26 to 59)        41 (19 to 52)
two CLEAR writes 20 apart, DUP_ROWS    51 (26 to 59)        46 (21 to 54)
=====================================  ===================  ===================

SAT_COUNT, OUT_COUNT and the exact counts of the clear in traffic are as
before.

Weaknesses
----------

- Format errors around a clear are bounded by the free slots, 53 or 60
  where the earlier run sent hundreds, so the bench's lower bound on
  FORMAT_ERRORS after the every-cycle clear is 2 events. DUP_ROWS still
  bounds that clear from below with 184.
- In the two-CLEAR sweep the one-beat subcarriers surround only the second
  write. For gaps above about 3 hclk cycles only duplicate rows fall
  between the two writes.
- The count of 53 comes from the specification's window, not from the
  slots that are free. A version that sent one into every free slot was
  tried and failed its own check (``bench: chain in took 59 of 63 one-beat
  subcarriers``): while the partial slot's duplicate rows write antenna
  0's SRAM in every cycle, dispatch of the waiting stock is held back, and
  how many slots it frees cannot be seen at the ports. Probes showed 56
  free slots at release on both releases.
- The data of the 53 completed one-beat results is not checked, and their
  SAT_COUNT rests on the saturation of R[0][0]. The reference model
  saturated on each of 300 random streams of the undefined words.
- Verilator 5.046 failed to compile the bench (a fork's sync variable left
  undeclared in ``clear_after_core_reset``) when the new tasks were
  inlined into the test, so they run in the clear run's existing service
  process.
