====================
Slice whole sign-off
====================

The slice was taken through the whole sign-off command three times on the
same routed layout, each time from a clean checkout, since a run that reads
the working tree while other files change can judge a mixed state.

1 Runs and fixes
================

The first whole run, on the RTL of commit 177b8c8, passed every check but
the record, because the project had no recorded figures yet. It was the
first run with the slice's reset registered once at its edge and with the
drain buffer's hold entries written on every returning read. Those two RTL
changes took the seventh route round's 232 setup misses (-19.5 ps, 224 of
them on ``rst_n``) to none::

  PASS  slack        36 of 36 items passed, 342 s
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for age_slice: run once with --record, and commit it

The second run, with ``--record``, failed gatesim. The drain station of the
top, whose RTL surrounds the slice's netlist in that check, had gained two
assertions, and from an all-ones start they fired at time 0, before the
reset reached them::

  FAIL  gatesim      0 of 24 items passed, 1270 s
        fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: age_drain_station.sv:123:
             Assertion failed in age_tb.dut.u_drain_1

Every RTL assertion is now armed only once a reset has been seen (commit
d8e8fe4). The flag has a start value and no cell, and synthesis drops it,
so the slice netlist is unchanged and the layout was not rebuilt. Every
bench run passes at RTL from all ones and from three random starts.

2 Results
=========

The table below gives the figures of the third run, on commit d8e8fe4.

The run ended with ``SIGNOFF PASS age_slice: 27 passed``.

=================================== ==================
Figure                              Value
=================================== ==================
Setup slack, func, SS               +11.9 ps
Setup slack, shift, SS              +6,619 ps
Hold slack, func and shift, FF      +9.0 ps
Clock latency, SS                   251.5 ps
Clock skew                          24.5 ps
Port register skew                  14.9 ps
Clock slew at TT                    23.2 ps
Synthesized cells                   22,132
Placed cells (taps included)        31,119
Utilization                         51.8%
Power (workload, TT)                32.5 mW
Static IR drop                      0.28% (1.9 mV)
DRC markers beyond a stock block    0
Coverage, lines and branches        100%
Mutants caught, all and control     96.7% and 95%
=================================== ==================

3 Unchecked
===========

The SRAM has a typical timing view only, so paths through it are estimates
with a 10% derate, and its power is the 3 mW per macro of the
specification. The kit has no antenna rules and no LVS deck: LVS traced the
metal to the cells' pins and extracted no device.
