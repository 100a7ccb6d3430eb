Release 1.2, run 01
===================

Release 1.1's function with the alignment and fabric reset repair (run
port_faults_01), laid out from RTL with release 1.0's floorplan, scripts and
settings (``make r12-gds``, ``flow/node/r12.mk``) and signed off with
``signoff/qrd_node_r12.toml``. Each trial below was a whole layout from
synthesis or a rerun of the routed stage, judged on the flow's own reports
and then by the sign-off.

Trials
------

==  ====================================  ========  ================  ================  ======================
#   change                                cells     routed setup      routed hold       sign-off
                                          (synth)   SS / TT / FF ps   SS / TT / FF ps
==  ====================================  ========  ================  ================  ======================
1   repair without the snapshot's HEAD    32,912    0.0 / +13.5 /     +5.9 / +6.9 /     layout checks: one pin
    and d                                           +69.6             +3.7              over the slew limit
2   1 with the routed stage's slew swap   as 1      as 1              as 1              (not run)
3   repair with the snapshot's HEAD and   32,988    0.0 / +26.3 /     +23.5 / +13.0 /   port skew 41.2 ps at SS
    d, routed stage as 2                            +78.0             +7.9
4   3 with clock buffers on early port    as 3      as 3              as 3              see Sign-off
    registers
==  ====================================  ========  ================  ================  ======================

A setup slack of 0.0 is a scan lockup latch that borrows.

Trial 1's layout checks in the sign-off (``--only`` every layout group)
passed but for one pin:

::

   fail slew/func/SS: 1 pins over; worst remap32559/B2 0.3253 ns (at most 0.32)

An INVx1 of the layout tool's remapping drove an OAI22 input at 324 ps in the
flow's own report. The routed stage now gives the driver of any pin over its
slew limit at SS the SLVT cell of the same footprint, which moves no wire
(``flow/node/eco_swap.tcl``). On trial 1's database it swapped that one
inverter, and the final DEFs of releases 1.0, 2.0, 2.1 and 2.2 came out
byte for byte the same with the step.

Trial 3 followed the review's finding P1 (design review), which added the
core's HEAD and d to the status snapshot. Its full sign-off failed on port
skew:

::

   fail port_skew/func/SS/clk: 0.041237 ns (at most 0.03545),
     u_gather.chain_out_data[122]$_DFF_P_/CLK at 0.4516, mean 0.4929;
     5 of 556 port registers over

Five chain-out registers sat on a leaf 37 ps ahead of the mean of the port
registers. Trial 4 runs the routed stage's step of revision 2.1 that puts a
BUFx2 on the clock pin of each port register more than 25 ps early
(``NODE_PORT_SKEW``), which took exactly those five. Hold stayed as it was.

The same run showed that the locked clear run (run port_faults_01) stops
gate simulation, coverage and mutants as well as the bench: coverage and
mutants are measured only when every run passes. Those rows were added to
``signoff/pending`` after the run had started, so gate simulation showed as
failed and not open.

Sign-off
--------

``signoff run signoff/qrd_node_r12.toml -j 12 --record`` on trial 4's
layout, with the configuration of commit 2cacb7a, gave SIGNOFF OPEN in 39
minutes, a CI rehearsal sharing the machine for the first 20:

::

   OPEN  bench        15 of 16 items passed
   OPEN  coverage     1 of 2 items passed
   OPEN  gatesim      22 of 24 items passed
   OPEN  mutants      0 of 1 items passed
   PASS  clocks       16 of 16 items passed
   SIGNOFF OPEN qrd_node_r12 (not signed off): 25 passed; open: bench,
     coverage, mutants, gatesim

All four open checks stop at the locked counter clear run. Every other
check passed.

=====================================  ==================  ==================
figure                                 release 1.1         release 1.2
=====================================  ==================  ==================
setup, worst of modes and corners      0.0 ps              0.0 ps
hold, worst of modes and corners       +1.2 ps (SS)        +7.9 ps (FF)
placed cells (own), area               54,041, 8,558 um2   62,828, 9,666 um2
SLVT share                             10.8%               15.5%
power at TT, workload (estimate)       317.0 mW            317.9 mW
static drop, VDD / VSS                 1.33% / 1.64%       1.33% / 1.64%
clock skew, port skew, clock slew      67.3 / 28.5 / 25.0  60.6 / 23.7 / 29.0
                                       ps                  ps
flat timing, tightest stage (SS)       gather 1 +126.8 ps  gather 1 +10.3 ps
cycles per subcarrier                  50.22               50.22
=====================================  ==================  ==================

Release 1.1 was release 1.0's layout with an ECO, so its cell count is
1.0's; release 1.2 is a new layout of the whole node. The own checks passed
on the same layout: floorplan (11 channels of 10.0 to 11.2 um), bumps, X
check, scan shift of all 17 chains (195 flops on ``hclk``), flat timing at
SS and FF with 4 and 4 stages in every tile, the Liberty check at SS and FF,
the LEF check against release 1.0 (669 pins and the outline equal) and the
equivalence proof of the routed netlist with the patched RTL (exit 0).
