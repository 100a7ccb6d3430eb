Revision 2.1 of the derivative, run 01
======================================

Release 2.0's sources, floorplan and limits, laid out again with spare
clusters, scan chains cut into even segments and the sign-off's shift mode
in the layout's timing (plan, section Revision 2.1 of the derivative). The
run is ``make r21-gds`` at four threads, with the layout settings of
``flow/node16/r21.mk``. Each trial below changed one thing, from the paths
and figures that the reports named, and was judged at global route or on the
routed layout. Trials 1 to 4 ran at eight threads; the final layout was
built again at four and gave the same DEF.

Trials
------

==  =========================================  =========  =========  ==========  ======================  =======
#   layout timing and settings                 place      clock      global      routed SS / TT / FF     hold FF
                                               setup ps   tree ps    route ps    setup ps                ps
==  =========================================  =========  =========  ==========  ======================  =======
1   sign-off modes ``func`` and ``shift``,     -126.9     -116.1     -46.9       -761.8 / -267.1 / -8.5  +3.9
    spares, even segments
2   1 with the flow's own mode as a third,     -433.3     -305.2     -214.8      (stopped)
    its scan inputs left to the others
3   the flow's own mode and ``shift``          -134.0     -203.2     -3.5        -7.7 / 0.0 / +21.2      +6.9
4   3 with the chain-in inputs' hold trim      as 3       as 3       as 3        -2.4 / 0.0 / +21.2      +6.9
5   4 with sizing to 2 ps at SS on the routed  as 3       as 3       as 3        0.0 / 0.0 / +21.2       +6.9
    layout and clock buffers on early port
    registers
6   5 with sizing to 15 ps                     as 3       as 3       as 3        0.0 / 0.0 / +27.3       +6.9
==  =========================================  =========  =========  ==========  ======================  =======

The routed figures are the layout's own reports in its own mode, one corner
a session; a setup slack of 0.0 is a lockup latch that borrows.

Trial 1 timed the sign-off's two modes alone. Both hold ``scan_en``, so its
tree was built for slew alone and reached the scan enables up to 2.95 ns
after the clock, against the 1.418 ns of the shift protocol, which the
routed stage reported as -761.8 ps at SS on ``scan_en``. Trial 2 added the
flow's own mode for the tree, with false paths to every scan input so that
the hops were left to the sign-off's modes. The repairs lost 300 ps at
placement and 170 ps at global route against trial 1, so it was stopped
before routing. Trial 3 times the flow's own mode, in which ``scan_en`` is
free and bound to two core periods, beside the sign-off's shift mode. The
sign-off's functional mode times the scan inputs by the scan flop's
unconditional arc anyway (23,882 SI endpoints in release 2.0's functional
table at SS), so the flow's mode holds every check of it.

Trial 3's sign-off slack and clocks checks failed twice:

::

   fail setup/func/SS: -0.007883 ns (at least 0), chain_in_data[25] to
     u_chain_in.u_skid.port_data[25]$_DFF_P_/D; 39 of 31879 endpoints miss
   fail port_skew/func/SS/clk: 0.036243 ns (at most 0.03545),
     g_channel[1].u_channel.ready_seen[1]$_DFF_P_/CLK at 0.533, mean 0.5693

``chain_in_data[25]`` passed 14 hold buffers, against seven at release 2.0,
and had +59.8 ps of hold at FF in the sign-off. The buffers went in while
the port registers' clock came late, and the tree later took it earlier.
Trial 4 takes buffers back off each chain-in input at the first routed
stage, nearest the register first, while its hold slack at FF stays above
15 ps: 370 buffers came off 140 inputs. One path was left, 2.2 ps short at
sign-off (``u_table.chain_choice[1]`` to ``u_chain_in.u_skid.in_ready``,
twelve SLVT levels). The port register over the skew limit is the tail of
chain 0, a chain end that stands on a leaf reaching it 34 ps before the
port registers' mean. Trial 5 gives the routed SS stage two steps: a buffer
on the clock pin of every port register more than 25 ps early (seven chain
ends, 25.0 to 34.0 ps), whose hold at FF had 20 ps and more to spare, and
sizing and threshold swaps to a 2 ps margin before the hold repair (three
cells). The sign-off's slack and clocks checks then passed, with a port skew
of 26.9 ps. Flat timing gave the gather 1 stage +7.5 ps at SS, under release
2.0's +10.5, so trial 6 sizes to a 15 ps margin (33 cells), which gave
+20.5 ps.

A layout with the flow's own mode alone (no shift scenes) and trial 4's trim
ended at -0.3 ps at SS and +4.9 ps of hold at FF, under 2.0's floor, and was
not kept.

Final layout
------------

The final layout is trial 6, ``make r21-gds`` at four threads on commit
``42ab135``; the same DEF came out at six and eight threads. ``signoff run
signoff/qrd_node16_r21.toml -j 12 --record`` on it, on commit ``2363ffa``:

::

   PASS  slack        36 of 36 items passed, 465 s
   PASS  clocks       16 of 16 items passed, 1072 s
   PASS  mutants      2 of 2 items passed, 1868 s
   PASS  drc          3 of 3 items passed, 2832 s
           note: the deck ran on 760 of the die's 3796 windows; --seed draws others
   SIGNOFF PASS qrd_node16_r21: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``signoff run signoff/qrd_node16_r21.toml --release -j 14`` on the same
layout, with the record above committed, took 48 minutes:

::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS qrd_node16_r21: 30 passed; not applicable: frozen, antenna, rebuilt, faults

========================================  =====================  =====================
figure                                    release 2.0            revision 2.1
                                          (node16_route_01)
========================================  =====================  =====================
setup SS / TT / FF (func)                 0.0 / 0.0 / +21.3 ps   0.0 / 0.0 / +28.4 ps
hold SS / TT / FF (worst mode)            +18.8 / +12.5 / +5.3   +20.5 / +12.2 / +6.9
                                          ps                     ps
TNS                                       0                      0
cells of the node's own (routed)          69,303, 10,845 um2     76,369, 11,886 um2
utilization with the macros               52.8%                  53.1%
SLVT share                                17.6%                  15.5%
``clk`` chains                            8,609 to 12,388 flops  9,341 or 9,342 flops
spare cells                               none                   1,429 in 29 clusters
power at TT (estimate)                    448.8 mW               450.2 mW
static drop VDD / VSS                     1.29% / 1.46%          1.68% / 1.46%
clock skew, port skew, clock slew         104.9, 31.7, 32.7 ps   73.8, 26.9, 29.1 ps
gather 1 stage, flat SS setup             +10.5 ps               +20.5 ps
========================================  =====================  =====================

The latency stages in flat timing at SS, scatter 1 to 4: +176.9, +135.6,
+107.4 and +123.6 ps; gather 1 to 4: +20.5, +56.2, +177.3 and +347.8 ps,
with 4 and 4 edges in every tile. Flat hold at FF is +6.9 ps at worst.

The control and status logic (``u_core_ctl``: the control state, the four
status counters and the configuration and status handshakes) keeps +86.8 ps
of setup at SS and +9.6 ps of hold at FF, and the fabric side (``u_csr``)
+508.3 ps of setup at SS and +9.8 ps of hold at FF, the worst of both modes
in the sign-off's tables. A metal-only change there has that much to spend
before it needs the spare buffers and delay cells.

The spares (spare report of the views):

==========  =====  =========  =====  ===============  =======  ====  =====
region      gates  two-input  flops  buffers, delays  latches  ties  total
==========  =====  =========  =====  ===============  =======  ====  =====
spine       240    120        32     40               8        56    376
bank strip  120    60         16     20               4        28    188
southeast   180    90         24     30               6        42    282
north       240    120        32     40               8        56    376
fabric      150    132        12     15               3        27    207
==========  =====  =========  =====  ===============  =======  ====  =====

Of the node's 74,940 own standard cells, 94.3% lie within 60 um of a
cluster (Manhattan distance to the cluster's box, 96.1% in a straight line).
Of the 4,252 further away, 3,916 lie in plain channels or their crossings,
where no cluster may stand (149.3 um at most), and 336 elsewhere (142.4 um
at most, in the strip east of the southeast column).

The own checks on the final layout passed: floorplan (with 116 spare flops
counted off the chains), bumps, four-state reset check, scan shift of all 17
chains (9,341 or 9,342 flops), the spare check, flat timing, the Liberty
check at SS and FF, the LEF check against 2.0's 669 pins and outline, the
flow gate, and equivalence of the routed netlist with the derivative's RTL
(exit 0). Their negatives failed as they must, the spare check's 14 planted
faults among them.

Not checked
-----------

The DRC deck ran on 760 of 3,796 windows. The scan shift simulation runs
without delays, so the ``scan_en`` tree's delay rests on the layout's own
mode, which binds it to two core periods.
