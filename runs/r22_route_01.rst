Release 2.2, run 01
===================

Revision 2.1's function with the alignment and fabric reset repair (run
port_faults_01), laid out from RTL with revision 2.1's floorplan, spares,
scripts and settings (``make r22-gds``, ``flow/node16/r22.mk``) and signed
off with ``signoff/qrd_node16_r22.toml``. Each trial was a whole layout from
synthesis, at four threads.

Trials
------

==  ====================================  ========  ================  ================  ======================
#   change                                cells     routed setup      routed hold       sign-off
                                          (synth)   SS / TT / FF ps   SS / TT / FF ps
==  ====================================  ========  ================  ================  ======================
1   repair without the snapshot's HEAD    35,707    0.0 / 0.0 /       +24.8 / +14.0 /   layout checks passed
    and d                                           +16.7             +6.5
2   repair with the snapshot's HEAD and   35,716    +14.5 / +70.2 /   +4.7 / +4.5 /     see Sign-off
    d                                               +102.2            +4.8
==  ====================================  ========  ================  ================  ======================

A setup slack of 0.0 is a scan lockup latch that borrows. Revision 2.1
synthesized to 34,755 cells, so the repair adds 961 cells, 64 of them
registers.

Trial 1's layout checks in the sign-off (``--only`` every layout group)
passed, and the own checks with them. Trial 2 followed the review's finding
P1 (design review). Its first full sign-off was killed by the kernel for
want of memory after 24 minutes, while a CI rehearsal shared the machine;
every check that had ended by then had passed or was open. The rehearsal
itself stopped at the flow gate:

::

   setup          worst -15.85 ps at u_gather.buffer_count[1]$_DFF_P_/D,
                  total -110.1 ps over 19 endpoints
   FAIL    setup  -15.85, limit 0

The path starts at ``chain_out_ready``, whose input budget counts from a
reference register's clock arrival when the SDC is read. The gate read the
SDC before the routed parasitics, so the arrival came without them, 30 ps
apart from the flow's and the sign-off's, which measure +14.8 ps on the
same path. The gate now reads the parasitics first, as the routed stage
does, and gives +14.69 ps.

Sign-off
--------

``signoff run signoff/qrd_node16_r22.toml -j 10 --record`` on trial 2's
layout, with the configuration of commit 2cacb7a, gave SIGNOFF OPEN in 63
minutes, the CI rehearsal sharing the machine for most of them:

::

   OPEN  bench        15 of 16 items passed
   OPEN  coverage     1 of 2 items passed
   OPEN  gatesim      22 of 24 items passed
   OPEN  mutants      0 of 1 items passed
   PASS  drc          3 of 3 items passed, 3729 s
   SIGNOFF OPEN qrd_node16_r22 (not signed off): 25 passed; open: bench,
     coverage, mutants, gatesim

All four open checks stop at the locked counter clear run (run
port_faults_01). Every other check passed.

=====================================  ==================  ==================
figure                                 revision 2.1        release 2.2
=====================================  ==================  ==================
setup, worst of modes and corners      0.0 ps              +14.3 ps (SS)
hold, worst of modes and corners       +6.9 ps (FF)        +4.6 ps (TT)
placed cells (own), area               76,369, 11,886 um2  76,236, 11,492 um2
SLVT share                             15.5%               11.6%
power at TT, workload (estimate)       450.2 mW            449.1 mW
static drop, VDD / VSS                 1.68% / 1.46%       1.42% / 1.46%
clock skew, port skew, clock slew      73.8 / 26.9 / 29.1  84.3 / 25.5 / 25.3
                                       ps                  ps
flat timing, tightest stage (SS)       gather 1 +20.5 ps   gather 1 +55.8 ps
cycles per subcarrier                  32.69               32.69
=====================================  ==================  ==================

The own checks passed on the same layout: floorplan (19 channels of 9.9 to
10.8 um), bumps, X check, scan shift of all 17 chains (9,345 or 9,346 flops
on each ``clk`` chain, 195 on ``hclk``), flat timing at SS and FF with 4 and
4 stages in every tile, the spare check (1,429 spares in 29 clusters, 93.9%
of the own cells within 60 um) with its 14 planted faults caught, the
Liberty check at SS and FF, the LEF check against release 2.0 (669 pins and
the outline equal) and the equivalence proof of the routed netlist with the
patched RTL (exit 0).
