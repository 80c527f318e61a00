===========
Release 1.0
===========

Release 1.0 is commit 71a72fc. It was built and judged by one run of
``make signoff`` from a clean clone of that commit, with an empty build
folder beside the locked limits, which took 53 minutes. The run laid out
the slice from the RTL, ran the sign-off command's whole run on it, laid
out the top with its three sign-off ECO rounds, ran the whole run on the
top, then the project's own checks, and wrote the hand-off views. The
layouts equal those of the runs that closed them: the routed DEF files of
both levels match those of the build in which the flow was closed, line
for line after the header. Later commits change documents and the pending
reasons only.

1 Verdicts
==========

The run ended as follows.

============================ ===============================================
Step                         Result
============================ ===============================================
slice sign-off               SIGNOFF PASS, 29 checks passed
top sign-off                 SIGNOFF OPEN, 29 checks passed, slack open
project's own checks         11 passed, 3 failed
hand-off views               32 files, 910.4 MB, every view read back
============================ ===============================================

The slice's run reads::

  PASS  slack        36 of 36 items passed, 114 s
  PASS  drc          3 of 3 items passed, 395 s
  PASS  ir           2 of 2 items passed, 526 s
  PASS  clocks       10 of 10 items passed, 846 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS age_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's run reads::

  OPEN  slack        35 of 36 items passed, 145 s
  PASS  lvs          7 of 7 items passed, 455 s
  PASS  ir           2 of 2 items passed, 549 s
  PASS  clocks       16 of 16 items passed, 658 s
  PASS  drc          3 of 3 items passed, 1409 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF OPEN age_top (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults

The open item is::

  fail output_setup/func/SS: -0.070845 ns (at least 0), u_drain_3.read_q$_DFF_P_/QN to drain3_data[49]; 7 of 1245 endpoints miss, by 0.2691 ns in all

2 Figures
=========

The main figures of both runs are listed below.

=============================== ================ ================
Figure                          Slice            Top
=============================== ================ ================
setup at SS, worst              +11.7 ps         -70.8 ps (open)
hold at FF, worst               +10.0 ps         +7.6 ps
die                             138.24 x 129.6   347.328 x 596.16
synthesized cells               22,207           20,722 own
power at TT                     32.7 mW          318.6 mW
static IR drop, worst rail      0.21%            1.73%
lines and branches covered      100%             100%
mutants caught, all / control   96.7% / 95%      93.3% / 95%
sustained flits per cycle       7.0              7.0
DRC windows run                 37 of 182        420 of 2,100
DRC violations beyond stock     0                0
=============================== ================ ================

3 The project's own checks
==========================

The checks of ``make signoff`` gave the results below.

=========================== ====== =================================================
Check                       Result Figure
=========================== ====== =================================================
floorplan-check-slice       PASS   start utilization 53.98%
slvt-check                  PASS   0% SLVT on both levels
scan-shift-slice            PASS   8 chains of 754 or 755 flops
scan-shift-top              PASS   68 chains at the top's pins
xcheck                      PASS   no control output unknown after reset
latency                     PASS   write 5 cycles (bound 6), credit 2 (bound 4)
flat-timing                 FAIL   setup -97.5 ps at SS, hold +7.6 ps at FF
port-budgets                FAIL   1 of 288, by 0.9 ps at u_slice_7/err_duplicate[5]
bus-plan-check              FAIL   3 of 15 buses
ir-cells                    PASS   0.99% VDD, 1.28% VSS at the top's own cells
ir-levels                   PASS   1.20% VDD, 1.39% VSS at the stacks; 1.42% and
                                   1.60% with the slice's own drop
floorplan-check-top         PASS   pin order of all 2,404 ports
checks-fail-once            PASS   every own check fails its bad input
checks-fail-once-signoff    PASS   the port budget check fails its bad input
=========================== ====== =================================================

Flat timing misses on the same outputs of drain 3's station as the top's
own sign-off::

  func   slow        -97.5     -519.7       21.9
  FAIL flat timing: 1 of 4 mode and corner runs have negative slack

4 DRC windows
=============

Sign-off's DRC check runs the deck on a draw of the die's 10 um windows,
a fifth of them at the top. The release run drew 420 of the top's 2,100
windows with the command's own seed. Two further runs of the DRC group
alone, with ``--seed 2`` and ``--seed 3``, were made on the same layout
(the top's routed DEF of the build in which the flow was closed, which the
release run reproduced), as the table below gives.

=========== ================= =========== ===========================
Draw        Windows           Violations  Markers in stock rules
=========== ================= =========== ===========================
own seed    420 of 2,100      0           243,267 in 14 rules
seed 2      420 of 2,100      0           246,931 in 14 rules
seed 3      420 of 2,100      0           245,560 in 14 rules
=========== ================= =========== ===========================

The draws are random, so windows may repeat between them. Which windows
each draw took is not listed by the command, and the union of the three
was not worked out, so at least 420 and at most 1,260 of the 2,100 windows
were run and the rest were not.

5 Not met or not run
====================

* The top is not signed off. Its outputs of drain 3's station miss setup
  by 70.8 ps, and flat timing reads 97.5 ps on them (pending).
* The bus plan check passes 3 of 15 buses (pending).
* One slice port budget misses by 0.9 ps (pending).
* The DRC deck ran on sampled windows only, as section 4 gives.
* All power and IR drop figures count the SRAMs at their estimated 3 mW.
