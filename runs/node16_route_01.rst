Sixteen-tile derivative, run 01
===============================

The node of release 1.1 with ``N_TILES`` = 16, built from RTL on the tile of
run tile_route_02 and on arrangement A of the plan (section Derivative with
sixteen tiles). The run is ``make node16-gds`` at four threads, first on an
uncommitted working tree and in its final form on commit ``f194b67`` and
later, followed by the derivative's own checks and its full sign-off. Each
candidate below was judged at placement or global route and changed one
thing, from the paths that the reports named.

Floorplan
---------

The outline is 722.3 x 514.1 um (371,322 um2), 1.8% under the goal of
378,000 um2, with a notch of 361.2 x 257.0 um. Twelve tiles stand in two
rows of six over the 45.4 um spine, the bank keeps its three rows at the
inner corner with a pair of tiles under it, and the last pair stands in a
column east of the bank. The 19 channels between tiles are 9.9 to 10.8 um
wide.

Placement and global route
--------------------------

==  =======================================  ==========  ============================================
#   candidate                                setup ps    worst path
==  =======================================  ==========  ============================================
1   arrangement A as planned                 -75.4       ``chain_out_ready`` to ``u_gather.delivered``
                                             (place)
2   1 with fences for the port registers     -455.8      grants; the fences were not kept
    and the core control block               (place)
3   1 with the fabric pins over the east     -87.6       ``format_error_q`` to ``format_errors[31]``
    column                                   (place)
4   3 with heavier nets at the chain ports   0.0         (met at placement)
    and the counters' and grants' events     (place),
                                             -48.3       ``rst_n`` to the synchronizer, then scan
                                             (groute)    lockups into tiles
5   4 with larger clock tree cells and the   -51.0       lockup latches into tiles 7 and 9
    counters synthesized for half the        (groute)
    period
6   5 with each node flop in the chain of    0.0         (met), 9 gcell edges over the adjusted
    the nearest tile, behind it              (groute)    capacity, none short of tracks
==  =======================================  ==========  ============================================

Candidate 1 read the ten-tile design's failures at a larger scale. Placement
drew the chain-in port registers 270 um toward the bank (``chain_in_data``
-7.3 ps), and it put the core control block under the fabric pins in the
middle of the north edge. The event register ``u_gather.delivered`` sits
beside the counters that it feeds, so ``chain_out_ready`` crossed 550 um of
wire after its 355 ps outside.

Candidate 2 put the port registers and the core control registers into
regions with groups. Global placement reported only its top-level region
(GPL-0014), placed the members outside their boxes and ended 455.8 ps short
on the grants, so the fences were taken out. Candidate 3 moved the fabric
pins over the east column. ``chain_out_ready`` then met, but the counters'
event registers were left midway, and the counters' increments, ripple
chains of some 500 ps, missed by 87.6 ps. Candidate 4 gave the nets of the
chain ports, of the counters' event registers and of the grant registers
eight times the weight of the others in placement. Placement met; the port
registers stand within 31 um of their pins.

At the clock tree and global route of candidate 4, ``rst_n`` missed its bound
of one core period by 48.3 ps: its input delay counts from the mean clock
arrival, which the wider tree had moved to 718 ps. Candidate 5 took larger
cells for the tree (a BUFx24 root, up to BUFx24 in the tree), which cut the
latency from 398 - 656 ps to 361 - 633 ps, and synthesized the counters'
increments for half the period. ``rst_n`` then met, and the only misses left
were the hops of the scan chains into tiles 7 and 9, where a chain's share of
the node's flops, cut by x, ended 200 um and more from its tile. Candidate 6
puts each node flop into the chain of the tile whose scan output is nearest,
behind that tile, and met at global route.

A capacity-limited assignment of the same shares (chains within 10% of an
even share) was tried on candidate 6. Its routed stage missed setup by
21.1 ps at SS on the chain-in port registers, which carried hold buffers
after the new stitch, so it was not kept. The chains hold 8,609 to 12,388
flops.

Routed stage
------------

Detailed routing left no violation. The routed stage's repairs met hold at
FF and SS, and its threshold swaps left one path at -3.2 ps at SS: a lockup
latch into tile 9's scan input, which opens on its branch's falling edge and
is barred to the swap repair. The stage now gives a lockup latch on a failing
path the SLVT latch of the same footprint. One latch was swapped, and the
stage ended at 0.0 ps (a latch borrowing).

Results
-------

============  ========  ======  =======  ====================  ===  ========
stage         setup ps  TNS ps  hold ps  overflow              DRC  area um2
============  ========  ======  =======  ====================  ===  ========
placement     -124.3    -1709   +8.9                                192,236
global route  0.0       0       +8.0     9 edges, none short        193,355
routed stage  0.0       0       +5.5                           0    193,355
============  ========  ======  =======  ====================  ===  ========

Areas count the macros. Setup of 0.0 ps is a lockup latch borrowing, and the
routed stage's hold is the worst of SS (+18.7 ps), TT (+12.5 ps) and FF
(+5.5 ps). Setup at FF is +20.3 ps.

Own checks
----------

The floorplan check passed: 19 channels of 9.936 to 10.800 um, every pin on
its face, R0 above the spine and MX below it, SLVT 17.6% of 69,303 cells,
17 chains through 64 tile chains. The bump check and its negative, the
four-state reset check, the scan shift of all 17 chains and its two
negatives, equivalence of the routed netlist with the derivative's RTL, the
Liberty check (within 1.26 ps at SS and 0.88 ps at FF, and its three planted
faults) and flat timing passed.

Flat timing first failed on six chain outputs, by up to 8.7 ps at SS, where
the sign-off read +49.8 ps. The flat session took the reference register's
clock arrivals for output budgets the other way round from the sign-off, as
the node's routed stage had found (30 to 50 ps at SS). The flat session now
sets the output delays as the routed stage does. With that, flat timing
meets at SS and FF with four edges on every latency path of every tile, the
tightest stage being gather 1 at +10.5 ps of setup at SS.

=======================================  =================
latency stage, flat, SS setup            slack ps
=======================================  =================
scatter 1, 2, 3, 4                       +194.1, +149.0,
                                         +95.4, +157.8
gather 1, 2, 3, 4                        +10.5, +59.0,
                                         +188.9, +327.5
=======================================  =================

The sign-off
------------

The first full run of ``signoff/qrd_node16.toml`` on this layout, at six jobs
in 104 minutes, passed 29 checks and failed the record check alone, since
``runs/signoff.csv`` held no row for the new configuration. A run with
``--record`` over the checks that give the main figures wrote them (commit
1e9d067). ``make signoff SIGNOFF_JOBS=4`` on a clean clone then rebuilt the
layout byte for byte and its sign-off gave SIGNOFF PASS with 30 checks:

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 760 of the die's 3796 windows; --seed draws others
  PASS  goals        2 of 2 items passed
  PASS  record       16 of 16 items passed
  SIGNOFF PASS qrd_node16: 30 passed; not applicable: frozen, antenna, rebuilt, faults

==================================  ===============================
figure                              sign-off
==================================  ===============================
setup SS / TT / FF (func)           0.0 (latch) / 0.0 / +21.3 ps
hold SS / TT / FF (func)            +18.8 / +12.5 / +5.7 ps
hold FF (shift)                     +5.3 ps
chain in / chain out port setup SS  +24.7 / +49.8 ps
port skew SS / TT / FF              31.7 / 29.8 / 28.5 ps
clock skew, clock slew              104.9 ps, 32.7 ps
power at TT                         448.8 mW (415.2 in the tiles
                                    and SRAMs, an estimate)
static drop VDD / VSS               1.29% / 1.46%
cells of its own                    69,303 (10,845 um2)
==================================  ===============================

The release bars (``signoff run signoff/qrd_node16.toml --release``) passed
on the same layout at commit 8748cd7: SIGNOFF PASS with 30 checks, release
bars included, in 42 minutes at 14 jobs alone on the machine (DRC 2,528 s).
Two earlier release runs, beside ``make signoff``'s two node sign-offs and
CI, were killed by the out-of-memory handler; a node's sign-off holds a main
process of 13 to 14 GB.
