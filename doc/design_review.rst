Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each row below is a fault that was shown
with a failing case, the change made to the plan, and the test or run that
covers it. Rows R11 to R13 come from a second reading of the plan. Rows R14
to R21 come from a review of the redesigned node floorplan against the
requirements alone, before it was built. The layout figures that cover them
are from run node_route_04. Rows R22 to R26 come from a review of the
counter clear command of release 1.1 against the requirements, the interface
specification and the proposed RTL change, before the patch was laid out.
The reviewer ran small simulations of the two changed modules. Rows R27 to
R32 come from a review of the sixteen-tile derivative's plan against the
requirements alone, before its layout, and rows D1 to D3 from the review of
the derivative's architecture. The layout figures that cover them are from
run node16_route_01. Rows S1 to S5 come from a review of the plan of
revision 2.1 (spare cells, even scan chains and a reproducible GDS) before
its layout, and rows S6 to S9 from its first layout trials (run
r21_route_01). Rows P1 to P5 come from a review of the repair of releases
1.2 and 2.2 (plan, section Releases 1.2 and 2.2), its RTL and the interface
specification's new text, before the layouts were signed off. The reviewer
worked the cases in a directed bench of their own against the patched RTL,
and checked that the same bench fails on release 1.1's RTL. Row P6 comes
from a second review of the fabric side after the fix of P1, with 991 reset
and write timings in the same bench, none of which sent a running core a
HEAD or d that it did not have.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With ``scan_en`` free in ``func`` it is timed to every scan enable pin
       at 709 ps, and a registered ``scan_en`` at a tile input would delay
       capture by a cycle or shift chain data into the enables.
     - high
     - ``scan_en`` is held by case analysis in each sign-off mode and left
       free in the flow's SDC. ``clk`` and ``scan_en`` are the only tile
       inputs without a port register. Chains start and end beside the scan
       pins.
     - scan shift simulation through every chain; sign-off timing in
       ``func`` and ``shift``
   * - R2
     - Through a two-flop synchronizer and a distribution register the AHB
       slave is still in reset at the edge that samples the first address
       phase, so the first write is lost.
     - high
     - ``hresetn`` is synchronous to ``hclk``, timed as an AHB input, and
       registered at most once.
     - node bench, run ``test=reset``: write and read in the first cycle
       after ``hresetn`` rises, alone and with ``rst_n``
   * - R3
     - The index restarts every OFDM symbol and wraps at 2,047, so an
       increasing-order rule sends every symbol boundary down the error path.
     - high
     - Slot = index mod 64, a beat is accepted when its slot is free or holds
       the same index, and no order is required.
     - node bench, run ``test=index_restart``: restart 1,271 to 0 and wrap 2,047 to
       0, bit-exact
   * - R4
     - Counted bottom-up the tile holds about 6,000 scan flops and 140 adders,
       24,000 to 27,000 cells, not 17,000.
     - high
     - Tile first cut about 95 x 62 um; ``N_TILES`` is set from the first
       placed count; the node outline is drawn after that count.
     - first synthesis and placement counts in runs/
   * - R5
     - Two sign-dependent micro-rotations in series take about 630 ps at SS
       against about 545 ps available.
     - high
     - The stage computes the second step's candidates for both directions
       and selects by the first sum's sign; the stage is timed alone first.
     - stage timing trial in runs/; placed tile timing at SS
   * - R6
     - With rotation priority only inside a pivot, the rotation unit
       saturates in the middle of the subcarrier and the last write-back lands
       near cycle 536 of a 540-cycle budget.
     - medium
     - Every pending rotation of an element H[i][j + 1] goes before all
       others, across pivots and rows.
     - schedule model (``make schedule-model``); tile bench figure
   * - R7
     - After a ``chain_out_ready`` stall a round-robin gather can send
       subcarrier s + 1 before s.
     - medium
     - A FIFO of tile numbers written at dispatch, granted strictly in order.
     - node bench, run ``test=stalls``: long random stalls, order checked
   * - R8
     - A fabric reset inside the capture window can change the crossing data,
       and a core reset alone clears head mode in the core while the register
       still reads 1.
     - medium
     - The crossing data register changes only on an acknowledge; a reset of
       either domain clears both ends of the handshake; the configuration is
       sent again when the core leaves reset.
     - node bench, runs ``test=reset`` and ``test=head``
   * - R9
     - With the IR budget split 0.75% / 2.25%, the margin goes to the wrong
       level: a tile drops about 0.2% and the node 1.3 to 2.7%.
     - medium
     - 0.5% in the tile and 2.5% in the node; bumps at 50 um or less per
       rail, each fed as the strap segments under its pad.
     - sign-off ``ir`` at both levels
   * - R10
     - SRAM slots of 10 to 12 um cannot hold their logic, because rows under
       14 um beside a macro get no taps, and each SRAM input needs hold
       buffers.
     - medium
     - Slots of about 20 um; the floorplan script places taps in short rows
       and channels; hold buffers counted in the top's cells.
     - ``signoff run --early`` tap rule at the node; placed cell counts
   * - R11
     - The paired CORDIC stage was budgeted as a three-operand sum. For
       x = 3, y = 2 at step 0 the series steps give x(2) = 6, the
       three-operand form gives 4 and a separately truncated term gives 5.
     - high
     - The plan defines the pair as two series steps with their own
       truncations, and the stage computes the second step from the first
       step's full sums. The stage is accepted only with a proof of
       equality.
     - ``make prove-stage`` (formal, every step pair and mode); model
       self-test of the example
   * - R12
     - At a node where the estimator runs ahead, a core reset or flush in live
       traffic loses rows, the streams restart at different indices, and 64
       subcarriers later both stall forever.
     - high
     - After a core reset or flush the node is stopped and discards beats on
       both inputs until software writes START, having drained both sources.
     - node bench, runs ``test=errors`` and ``test=reset``
   * - R13
     - After a core reset the ports reopen before head mode and d are
       restored, so a complete slot can be dispatched with reset-value
       settings.
     - high
     - The whole configuration crosses as one word, and both inputs keep
       ready low until the core has received it after its reset.
     - node bench, run ``test=head`` (head mode across a core reset)
   * - R14
     - The slot counts leave out the SRAM read data. Each column register
       gathers the 256 read bits of every macro on its side, so the east
       slot carries 1,072 to 1,584 wires at a cut between rows against 957
       tracks on M5 and M7 alone.
     - high
     - The slots take the bank's spare width in proportion to their macros
       (east slot 26.3 um, 1,690 tracks on M3, M5 and M7), and the count in
       the plan includes the read data.
     - global route of the node: no gcell edge in the bank over its
       capacity without free tracks; detailed route without markers
   * - R15
     - The spine over the bank was counted at about 700 wires. Its own items
       add to 844, and the chain-in write bus to the R/z macros of the middle
       and east slots (267) was left out, about 1,110 in all.
     - medium
     - The plan counts 1,110 wires against the spine and the strip above the
       bank together (2,150 tracks on M4 and M6).
     - global route of the node
   * - R16
     - One channel register pair feeds both southeast tiles, whose pin groups
       are 121 um apart. The 10 um channel above them has 364 tracks on M4
       and M6 for 432 wires running between the groups.
     - medium
     - The wires between the groups also take M6 over the bottom SRAM row and
       M2 in the channel. No region change.
     - global route: no edge over capacity in the channel; detailed route
       without markers
   * - R17
     - The estimator pins on the notch's north face bring up to 267 wires
       into the spine west of the bank, which the plan did not count. The
       spine there then carries 960 to 1,200 wires on 1,650 tracks, beside
       the clock root and the estimator input registers.
     - medium
     - The count in the plan includes the estimator's wires. The pins stay
       on both faces, as the requirements place them.
     - global route: the edges over adjusted capacity cluster at the inner
       corner (59 of the 75 in the congestion report lie within 60 um of
       it), all with free tracks; detailed route without markers
   * - R18
     - The chain-in block at the west end writes the R/z macros up to about
       590 um away with no pipeline register between, which leaves 460 to
       600 ps of the 709.
     - medium
     - The write path is timed like any other path. A write pipeline
       register would be an RTL change after the freeze and is made only if
       timing fails.
     - sign-off timing of the node at SS (setup slack of the chain-in write
       registers to the SRAM pins)
   * - R19
     - ``chain_in_ready`` has 355 ps outside the node, and the slot state it
       comes from could sit 400 um from the west pin.
     - medium
     - The ready is a port register in the chain-in block next to the pins
       (interface specification, port registers), so only its own wire
       crosses the node.
     - sign-off timing of the port budgets at SS
   * - R20
     - With a tile 110.6 um wide, tile pins on M5 would fall half a track
       off in every other column.
     - low
     - Tile pins are on M3, whose 0.036 um pitch divides the 0.432 um grid
       of the tile origins, so every column is on track.
     - the floorplan script, which stops on a macro pin off the track grid
   * - R21
     - The denser outline raises the node's mean power density from about
       1.2 to 1.7 W/mm2. The plan does not give the M7 strap pitch or how M7
       reaches the top's own rows.
     - medium
     - The plan states the grid (M7 straps every 5.4 um onto M1 and M2
       rails and the tiles' M6 pins, M8 and M9 mesh every 10.8 um) and the
       drop is judged at sign-off with the bumps as sources.
     - sign-off IR drop of the node
   * - R22
     - With the clear taken into a register one clk cycle after the
       transfer, RUNNING and CONFIG_VALID change one edge before the
       counters. A snapshot taken at the edge between (12 of 400 simulated
       START and CLEAR writes) shows RUNNING set with the old OUT_COUNT, or
       with FLUSH and CLEAR, RUNNING clear with the old counts.
     - medium
     - The counters clear at the edge that takes the transfer, the same edge
       that changes RUNNING, with no clear register. The counters join the
       destinations of the configuration word's crossing in the ECO's
       sign-off configuration.
     - node bench, run ``test=clear``: CLEAR with START, FLUSH and both;
       sign-off crossings of the ECO configuration
   * - R23
     - The specification said that an event in the clear's cycle is not
       counted, but FORMAT_ERRORS and DUP_ROWS count an event one edge after
       its pulse, so an event pulse in the clear's cycle was still counted
       by those two. The clear's cycle is not visible at any port.
     - low
     - The specification states the rule for the increment at the edge of
       the clear, and that an event within a few clk cycles of the clear
       may or may not be counted.
     - node bench, run ``test=clear``: events in every cycle around the
       clear, checked against bounds
   * - R24
     - The stated bound of 40 hclk cycles for the first read with cleared
       counts was loose: with a transfer in flight the simulated worst case
       was 24, so a bench could not catch a design one handshake late.
     - low
     - The bound is 28 hclk cycles, derived in the specification from the
       synchronizer edges of both handshakes.
     - node bench, run ``test=clear``: a read 28 hclk cycles after a CMD
       write that follows a CTRL write
   * - R25
     - Two CLEAR writes said to give one clear can give two, when the second
       write lands after the first transfer was loaded. Loading is not
       visible at the ports, so the statement could not be tested.
     - low
     - The specification gives one clear for writes that reach one transfer
       and two otherwise, and says that software cannot tell them apart.
     - node bench, run ``test=clear``: two CLEAR writes at several gaps
   * - R26
     - A CLEAR in a transfer in flight at a core reset is dropped with that
       transfer, not kept as the specification said. The ID register gives
       software no way to tell release 1.0, which ignores CLEAR, from 1.1.
     - low
     - The core reset row states both outcomes, which the reset's own zeroing
       makes alike at the ports. The specification states that ID does not
       tell the releases apart; no register was added.
     - node bench, run ``test=clear``: core reset in each cycle of a transfer
       that carries CLEAR
   * - R27
     - The chain-in write path grows by the notch's 120 um to about 710 um,
       and by the wire cost of the other stages a cycle of that length
       misses by 55 to 71 ps. The plan gave no slack for it at ten tiles and
       no remedy, and the RTL cannot change.
     - high
     - The path is timed at the first placement. The ten-tile slack is
       +103.6 ps from the packing registers to the SRAMs. Placement pulled
       the chain-in port registers 270 um toward the bank, so the port nets
       weigh eight times the others in the derivative's placement, which
       holds them at the west edge and leaves the packing registers between.
     - placement and global route of run node16_route_01 (both met, the
       packing registers' paths included); sign-off slack at SS and FF
   * - R28
     - Control paths that cross the die in one cycle were missing from the
       stage table: a tile's grant from the gather (767 um to the far
       corner, against 526 at ten tiles), ``in_ready`` to its channel, and the
       reset distribution from the inner corner.
     - medium
     - Their ten-tile slacks at SS are in the plan (grant +163.2 ps, ready
       +180.1 ps, reset +191.3 ps). The grant registers' nets weigh eight
       times the others in placement, so each grant stands toward its tile.
     - global route of run node16_route_01 (met); sign-off slack at SS and
       FF; flat timing across the tile pins
   * - R29
     - Arrangement B cannot be built without changing the RTL's pairs of
       tiles, so A had no fall-back, and the wire count at the inner corner
       assumed a place of spine merge 0 that the stage table contradicts.
     - medium
     - B is kept only as a plan that needs an RTL change. A's remedies are
       in placement. The corner is judged from the overflow map.
     - global route of run node16_route_01: 9 gcell edges over the adjusted
       capacity, none short of tracks
   * - R30
     - The band under the east column, the channel inside it and the gap
       west of it were open to cells, where repair buffers once cost a
       130 um hop 172 ps (run node_route_04a).
     - medium
     - The band and the foot of the gap are blocked to cells and their rows
       removed; the column's channel and the rest of the gap are soft.
     - floorplan check on the derivative's layout; flat timing of tiles 14
       and 15
   * - R31
     - At the top of the power range the node's own logic runs 1.6 times as
       often as at ten tiles, up to 42 mW, so density and load per bump can
       exceed the ten-tile node's by 1%.
     - low
     - The plan gives 390 to 480 mW and drops the claim.
     - sign-off power and ir of the derivative
   * - R32
     - CI was expected at about 50 minutes against the aim of 30, and flat
       timing holds about 800,000 cells, outside the sizes the run times
       were scaled from.
     - low
     - The plan states the overrun; CI's time and the flat run's time are
       measured and recorded.
     - CI run of the landing; flat timing run of node16_route_01
   * - D1
     - The derivative's first floorplan held twelve tiles; ten and six, or
       eleven and five, give boxes of 519,000 to 554,000 um2 against the goal
       of 378,000.
     - medium
     - Arrangements A and B, weighed in the plan; A is built.
     - goal ``die_area_um2`` and the floorplan check (run node16_route_01)
   * - D2
     - The bench's eleven runs take longer at sixteen tiles than the design
       file's 30 s.
     - low
     - The run time is set from one measured run at sixteen tiles, and the
       bench is not shortened.
     - ``signoff run --only design,bench`` on the derivative's
       configuration
   * - D3
     - CI with a second node layout and a second function sign-off with
       mutants would take 45 to 55 minutes in series.
     - low
     - The two node layouts run side by side with the threads split, and
       start beside the function runs once the tile's views are written.
     - CI run ci_01, 30.7 minutes
   * - S1
     - Even chains bring back release 2.0's misses. The longest chain must
       give up about 2,580 flops that lie far from the other tiles, and at
       2.0 shares cut by x missed 51 ps at global route and a 10% share missed
       21.1 ps at the chain-in port registers, on shift paths that the
       layout timed against the 709 ps clock because its own mode leaves
       ``scan_en`` free.
     - high
     - The layout times the sign-off's shift mode beside its own. The node's
       flops are cut into one contiguous segment a tile along the spine and
       the southeast quarter, next to the tile. The chain-in port registers
       stay on the chain that the nearest-tile rule gives them, walked first.
       Three attempts, then the best balance is listed.
     - scan shift with chain lengths (9,341 and 9,342 flops); placed and
       routed timing at SS in both modes (run r21_route_01)
   * - S2
     - Spare flops hung on ``clk`` leaves only. In the spine the nearest leaf
       is often behind a pipeline clock gate, and fixes of the fabric side
       (ECO 1's two registers) are on ``hclk``, so a spare used there needs
       new clock wiring or an unsynchronized crossing.
     - medium
     - Spare flops of the spine, bank strip and southeast hang on the
       ungated ``clk`` root, those of the fabric side and the north strip on
       the ``hclk`` root, before the tree is built. The spare report gives
       each spare's clock.
     - spare report; spare check, seen to fail on a spare flop behind a
       clock gate
   * - S3
     - A cluster of about 30 gates and 4 flops is smaller than the one change
       already made: ECO 1 took 145 cells in one region, 128 of them
       two-input AND gates over the counters.
     - medium
     - The three fabric-side clusters beside the status counters and the
       fabric side's registers hold 150 gates, 132 of them two-input, and 12
       flops. Elsewhere a cluster holds 30 gates and 4 flops on a pitch of
       about 100 um.
     - spare report by region; spare check, seen to fail on a region short
       of its stock
   * - S4
     - A metal-only change cannot insert hold buffers into fill or swap
       threshold voltages, yet the plan aimed only at release 2.0's margins,
       with no buffers, delay cells or lockup latches in the mix.
     - medium
     - Each cluster holds three buffers, two delay cells and a lockup latch.
       2.0's margins are the floor, and the margins of the control, status
       and fabric-side logic are reported with the revision.
     - timing by region in run r21_route_01
   * - S5
     - 2.0 and 2.1 shared ``signoff/qrd_node16.toml`` and ``build/qrd_node16``:
       the record check fails on 2.1's cell area, and recording again
       overwrites 2.0's figures.
     - medium
     - 2.1 has ``signoff/qrd_node16_r21.toml`` with the locked limits of the
       derivative and ``build/qrd_node16_r21``. 2.0 keeps its configuration,
       folder and records.
     - ``signoff run`` on both configurations; release 2.0's DEF and GDS
       against ``runs/releases.sha256``
   * - S6
     - The sign-off's functional mode times the scan inputs too. ASAP7's scan
       flop gives SI an unconditional setup and hold arc beside the arcs
       that need SE high, so with ``scan_en`` at 0 every scan hop is still
       held to 709 ps (23,882 SI endpoints in release 2.0's functional table
       at SS). Timing the functional mode in the layout saves no hop.
     - medium
     - Short hops: each chain's node flops lie next to its tile. The layout
       keeps its own mode for setup, which times the hops as the sign-off
       does and more.
     - sign-off slack of the revision, both modes
   * - S7
     - With the sign-off's two modes alone in the layout, ``scan_en`` is
       constant in both and its tree is built for slew alone. It reached the
       scan enables 2.95 ns after the clock against the 1.418 ns that the
       shift protocol allows (first trial).
     - high
     - The layout times its own mode, in which ``scan_en`` is free and bound
       to two core periods, and the sign-off's shift mode beside it. A third
       mode with the scan inputs left out cost 170 to 250 ps of setup at
       global route (second trial) and was dropped.
     - routed timing of the revision in the flow's mode; scan shift
       simulation with its ``scan_en`` assertion
   * - S8
     - The hold buffers on the chain-in inputs go in before the tree
       settles. On the routed layout they padded hold at FF to +59 ps while
       the same inputs missed setup at SS by 7.9 ps (third trial).
     - medium
     - The first routed repair stage takes hold buffers back off each
       chain-in input, nearest the register first, while its hold slack at
       FF stays above 15 ps.
     - routed timing of the revision at SS and FF
   * - S9
     - The spares' slots were first found over the bank's full height, which
       left the two free places above SRAM 12 without a cluster and about
       500 own cells more than 60 um from one.
     - low
     - Slots are found beside each bank row and stacked, and the open places
       take a cluster of their own.
     - spare report, reach of the own cells
   * - P1
     - With CTRL and HEAD_D left at 0 after a fabric reset, the first later
       write of CTRL, HEAD_D or CMD (a CLEAR, say) sent HEAD = 0 and d = 0 to
       a node running in head mode. The 20 subcarriers in the table came out
       wrong and the next 22 never completed. No order of writes could
       restore HEAD and d without a transfer that carried only one of them.
     - high
     - The status snapshot carries HEAD and d. The first snapshot after a
       fabric reset gives them back to CTRL and HEAD_D when the node runs,
       except a register written since, and transfers of earlier writes wait
       for it. A stopped node is sent the registers, as the locked reset run
       expects.
     - bench run ``port_faults``, cases 5 and 6; the locked ``reset`` run
   * - P2
     - "Rows of different subcarriers may interleave" is false for two
       subcarriers with one slot. A row of the later one that arrives while
       the earlier one has fewer than eight antennas replaces one of its rows
       (same index), or waits and holds back the earlier one's remaining
       rows for good (indices 64 apart).
     - medium
     - The interface specification allows interleaving only between
       subcarriers with different slots, and states it as a condition of the
       streams. The RTL is unchanged; release 1.1 behaves the same way.
     - interface specification, Alignment of the two streams
   * - P3
     - "A stream skips an index" said both streams stall 64 indices later.
       With a recurring index the next subcarrier of that index joins the
       partial slot instead, and the index stays one subcarrier out of step
       with wrong results and no stall.
     - medium
     - The case table states both outcomes. The node cannot tell which
       stream skipped, so the RTL is unchanged.
     - interface specification, Alignment of the two streams
   * - P4
     - The counter latencies were stated for a beat or row that does not
       wait for its slot. A beat or row held behind one that waits is late
       by the wait.
     - low
     - The latencies hold for a beat or row that neither waits nor is held
       behind one that waits.
     - interface specification, Counter clear
   * - P5
     - When the core leaves reset within a few clk cycles of the end of a
       fabric reset, both the core-left-reset path and the first snapshot
       ask for a transfer, and the core takes two. The second carries the
       same registers and no command.
     - low
     - None needed; the specification says the registers are sent, not how
       often.
     - the locked ``reset`` run (both resets in each order)
   * - P6
     - After the fix of P1 the Resets text said the core keeps its
       configuration and a write's transfer carries the core's values of the
       registers not written. Both hold only while the node runs. A stopped
       node is sent the reset values of the registers not written, and the
       first snapshot comes only once the core is out of reset.
     - low
     - The Resets and Register map text states the stopped case, that
       software writes CTRL and HEAD_D again before START, and the wait for
       a core in reset.
     - interface specification, Resets; the locked ``reset`` run

