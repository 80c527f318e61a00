=================================
Slice routed timing: first rounds
=================================

The slice routed clean on the channel floorplan, and three runs of the
sign-off slack, electrical and clocks checks then set how the ECO round
times, what the ports keep and where the banks take their clock. Each run below is of a whole layout from
the floorplan on.

1 Runs and fixes
================

The first run found setup and hold misses that the flow's own final
report had not shown. The layout tool's extraction does not reach the
timer until the SPEF is written and read back, so the ECO round had
repaired on pin loads alone. It had also chased the scan enable, which the
implementation constraints leave free with a 550 ps budget, and resized
6,660 cells for paths that sign-off holds at 0. Sign-off reported::

  fail setup/func/SS: -0.031122 ns (at least 0), scan_in[3] to
       gen_source[6].u_queue.lane_data[70]$_DFF_P_/SI; 16 of 12659 endpoints miss
  fail hold/func/FF: -0.005436 ns (at least 0), gen_source[0].u_queue.gen_entry[0]
       .stored[3]$_DFF_P_/QN to gen_source[6].u_queue.gen_entry[2].stored[0]$_DFF_P_/SI
  fail port_buffers: 8 ports meet logic with no buffer or pad between: bc_valid[0], ...

Every routed stage now reads its extraction back through a SPEF file at
each corner. The ECO round takes the functional constraints of sign-off,
with ``scan_en`` held low, and repairs hold to a margin of 10 ps. The
detailed placement stage buffers every port.

In the second run hold passed, but repair had split the nets of
``bc_valid[5]`` and ``bc_valid[6]`` to drive a late clock gate enable
straight from the port. The nets between the ports and their buffers are
now held from the detailed placement stage on. The third run passed the
electrical check.

2 Results
=========

The table below gives the sign-off figures of the runs at the slow corner
for setup and the fast corner for hold, in the functional mode.

====================================== ========= ========= ========= ==============
Run                                    WNS (ps)  TNS (ps)  Hold (ps) Electrical
====================================== ========= ========= ========= ==============
1 ECO on pin loads, flow constraints   -31.1     -293      -5.4      8 ports bare
2 ECO on the SPEF, functional mode     -7.5      -26       pass      2 ports bare
3 port nets held                       -42.2     -282      +8.6      pass
4 ECO aimed 10 ps past setup           -43.8     -235      +6.9      pass
5 banks on copies of leaf buffers      -44.8     -1,674    +9.7      pass
6 run 4, scan data at 550 ps           -21.7     -1,094    +8.9      pass
7 run 5, scan data at 550 ps           -19.5     -1,669    +7.6      pass
====================================== ========= ========= ========= ==============

3 Open
======

In run 3, eight of the eleven setup misses are the scan data inputs into
the first flop of each chain, from -24.6 to -42.2 ps. Their budget leaves
943 - 750 - 28 ps of uncertainty, less the setup time, for a path that
must also hold against a minimum delay of 0 ps. At FF the first flop of
each chain is clocked about 45 ps after the reference register, with the
derates, so five hold buffers are needed there, and at SS they cost about
140 ps. Between runs 2 and 3 only the held port nets changed, and the
hold repair then left more of those buffers on the chain inputs. The other three misses are near, from -0.3 to -3.6 ps, on
``drain_ready`` and ``rst_n`` into clock gate enables, which are clocked
before the registers.

The clocks check of run 3 passed the spread of the port registers and
failed one slew::

  fail slew/func/TT: 68.26 ps (at most 60), region_mask[3]$_DFF_P_/CLK; 1 of 6034 pins over

That register sits on the leaf that also carried the clock pin of bank 1,
52.8 um away.

Run 4 aimed the ECO round 10 ps past setup, which took TNS to -235 ps
with the same eleven misses. Run 5 gave each bank a copy of its nearest
leaf buffer on the leaf's parent net instead. The layout after the tree
then came out differently, and 146 endpoints missed setup by 1.674 ns in
all, 116 of them from ``rst_n`` into the scoreboard at up to -28 ps, with
``drain_ready`` into a clock gate enable at -36.6 ps. The flow went back
to the leaf nets of run 4, and the one slew miss stays open.

Run 6 repeated run 4 with the scan data budgets of both slice constraint
files lowered from 750 to 550 ps, a change not yet committed with them.
The scan data misses were gone, and 210 endpoints missed by 1.094 ns in
all. Of these, 201 run from ``rst_n`` into the scoreboard rows and their
clock gate enables, at up to -21.7 ps, and four from ``drain_ready`` into
clock gate enables, at up to -15.6 ps. Hold at FF was +8.9 ps. The reset
reaches about 900 scoreboard registers through 8 to 11 stages within its
550 ps budget, so these misses move from run to run with the repair.

Run 5 had passed the clocks check, all ten items. Run 7 took its bank
clocking back with the scan data budgets of run 6, and missed setup on
232 endpoints, 224 of them from ``rst_n``, at up to -19.5 ps. Both ways
the reset budget sets the worst slack, and only the bank clocking of runs
5 and 7 passes the clocks check, so the flow keeps it.

The routing, DRC and LVS checks were not run, nor the clocks check of
run 7.
