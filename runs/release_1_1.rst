===========
Release 1.1
===========

Release 1.1 is commit aefa25f. It was built by one run of ``make signoff``
from a clean clone of that commit, with an empty build folder beside the
locked limits, on a machine with 15 cores and 47 GB, on which another
layout run of 4 threads shared the cores for its first 20 minutes. The run
laid out the slice, ran the sign-off command's whole run on it, laid out
the top with its three sign-off ECO rounds and ran the whole run on the
top, in 121 minutes from 02:28 to 04:29 UTC. It then ran the project's own
checks and wrote the hand-off views, in 8 minutes. The target exits with 2,
since one of the project's checks fails. The routed top's DEF equals, line
for line after its header, that of run 5 of the drain ready record, which
the flow was judged on.

1 Verdicts
==========

The run ended as follows.

============================ ===============================================
Step                         Result
============================ ===============================================
slice sign-off               SIGNOFF PASS, 29 checks passed
top sign-off                 SIGNOFF PASS, 30 checks passed
project's own checks         13 passed, the bus plan check failed
hand-off views               28 files, 442.0 MB, every view read back
============================ ===============================================

The slice's run reads::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS age_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's run reads::

  PASS  slack        36 of 36 items passed, 304 s
  PASS  ir           2 of 2 items passed, 1336 s
  PASS  clocks       16 of 16 items passed, 1732 s
  PASS  drc          3 of 3 items passed, 3428 s
          note: the deck ran on 420 of the die's 2100 windows; --seed draws others
          note: 198771 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS age_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

2 Figures
=========

The main figures of both runs are listed below.

=============================== ================ ================
Figure                          Slice            Top
=============================== ================ ================
setup slack, worst mode and     +11.7 ps         +0.2 ps
corner
hold slack, worst mode and      +10.0 ps         +2.2 ps
corner
static IR drop, worst rail      0.21%            1.73% (VSS at
                                                 u_slice_1)
clock slew at TT                29.0 ps          44.5 ps
power at TT                     32.7 mW          317.8 mW
cell area                       4,653.7 um2      7,367.2 um2
synthesized cells               22,207           24,504
=============================== ================ ================

3 The project's own checks
==========================

The checks were run by the target in the order below.

=========================== ====== =================================================
Check                       Result Figure
=========================== ====== =================================================
floorplan-check-slice       PASS
slvt-check                  PASS   0% SLVT in both levels
scan-shift-slice            PASS
scan-shift-top              PASS
xcheck                      PASS
latency                     PASS
flat-timing                 PASS   setup +0.8 ps at SS, hold +2.3 ps at FF (func)
port-budgets                PASS   288 groups and placements, worst +6.2 ps
                                   (u_slice_3 scan_out, func setup)
bus-plan-check              FAIL   4 of 15 buses
ir-cells                    PASS   0.94% VDD, 1.52% VSS
ir-levels                   PASS   1.42% VDD, 1.60% VSS with the slice's drop
floorplan-check-top         PASS
checks-fail-once            PASS
checks-fail-once-signoff    PASS
=========================== ====== =================================================

The bus plan check of this commit reads::

  FAIL drain1    width   144  nets    444  crosses slices none, plan 0
  FAIL drain2    width   144  nets    610  crosses slices 0, plan 0 1
  FAIL drain3    width   144  nets   1948  148 ends of relay:*u_drain_relay_3.* at no station of band, ...
  FAIL drain5    width   144  nets    430  crosses slices none, plan 4
  FAIL drain6    width   144  nets    588  crosses slices 4, plan 4 5
  4 of 15 checks pass

The relays' ends at no station are a tracing limit of that check, which
did not count a relay's unnamed selects as relay cells. The check of
commit e2235b6 passes drain 3 on the same DEF and gives 5 of 15. The rest
is open (pending list).

4 What is open
==============

The bus plan is the one open item. The top's margins are thin: 0.2 ps of
setup at SS on a station's ready input and 2.2 ps of hold at FF. The DRC
deck ran on 420 of 2,100 windows, as the sign-off command samples them at
this size.

5 First run
===========


The first run of release 1.1 was made on commit a663046. It was built by one run of ``make signoff``
from a clean clone of that commit, with an empty build folder beside the
locked limits, on a machine with 15 cores and 47 GB. The run laid out the
slice, ran the sign-off command's whole run on it, laid out the top with
its three sign-off ECO rounds and ran the whole run on the top, in 137
minutes. The top's run failed, and the target's recipe stopped there. The
project's own checks (``scripts/run_checks.sh`` with the target's list)
and ``make handoff`` were then run by hand on the same build, in 7 minutes.
The routed top's DEF equals, line for line after its header, that of the
layout of drain relay run 3, which the flow was judged on.

5.1 Verdicts
------------

The run ended as follows.

============================ ===============================================
Step                         Result
============================ ===============================================
slice sign-off               SIGNOFF PASS, 29 checks passed
top sign-off                 SIGNOFF FAIL, 26 passed; slack, ir, clocks and
                             record failed
project's own checks         10 passed, 4 failed
hand-off views               28 files, 440.7 MB, every view read back
============================ ===============================================

The slice's run reads::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS age_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's run reads::

  FAIL  slack        35 of 37 items passed, 372 s
          fail setup/func/SS: -0.082535 ns (at least 0), drain3_ready to u_drain_3.u_entries.u_skid_gate.u_icg/ENA; 2 of 27723 endpoints miss, by 0.1029 ns in all
          fail pending/output_setup/func/SS: nothing fails under the pending row age_top:slack:output_setup/func/SS: remove the row
  FAIL  ir           0 of 2 items passed, 1543 s
          fail drop/VDD: 13.044 % (at most 2), 91.3 mV at load_slew116486 (284.688, 454.95)
          fail drop/VSS: 2.4577 % (at most 2), 17.2 mV at load_slew116442 (264.6, 180.9)
  FAIL  clocks       14 of 16 items passed, 1998 s
          fail slew/func/TT: 117.53 ps (at most 60), g_relay_3.u_drain_relay_3.skid_q[56]$_DFF_P_/CLK; 532 of 9410 pins over
  PASS  drc          3 of 3 items passed, 3973 s
  FAIL  record       17 of 20 items passed, 0 s
          fail cell_area_um2: 7873.9, recorded as 6976.3 (within 140)
          fail synth_cells: 23251, recorded as 20722 (within 414)
          fail timed_endpoints: 57936, recorded as 55688 (within 1.11e+03)
  SIGNOFF FAIL age_top (not signed off): 26 passed; failed: ir, slack, clocks, record; not applicable: frozen, antenna, rebuilt, faults

The drain outputs, which missed by 70.8 ps in release 1.0, pass. The
pending row for them is removed after this run.

5.2 The project's own checks
----------------------------

=========================== ====== =================================================
Check                       Result Figure
=========================== ====== =================================================
floorplan-check-slice       PASS
slvt-check                  PASS
scan-shift-slice            PASS
scan-shift-top              PASS
xcheck                      PASS
latency                     PASS
flat-timing                 FAIL   setup -80.5 ps at SS in func, hold +3.5 ps at FF
port-budgets                FAIL   1 of 288, by 16.2 ps at u_slice_3/scan_out[5]
bus-plan-check              FAIL   8 of 15 buses (3 on release 1.0)
ir-cells                    FAIL   13.04% VDD, 2.46% VSS at the top's own cells
ir-levels                   PASS   1.20% VDD, 1.39% VSS at the stacks; 1.42% and
                                   1.60% with the slice's own drop
floorplan-check-top         PASS
checks-fail-once            PASS
checks-fail-once-signoff    PASS
=========================== ====== =================================================

5.3 Causes of the failures
--------------------------

* Setup and flat timing: station 3 is pulled up the spine toward its
  relay, and its skid clock gate takes its clock far ahead of its
  registers (drain relay run record, run 3).
* IR drop: no M8 strap of VDD crosses the rows of the channel between
  rows 2 and 3, which now holds the relays. The VSS rise in the channel
  between rows 0 and 1 was not analyzed.
* Clock slew: the leaf buffers of the relays' gated clocks stand in the
  spine, since the relays' regions are closed to other cells.
* Record: the drain path change moved the top's cell area, cell count and
  timed endpoints.

5.4 Not met or not run
----------------------

* The top is not signed off, and flat timing misses (pending).
* The bus plan check passes 8 of 15 buses and one slice port budget misses
  (pending).
* The DRC deck ran on 420 of the top's 2,100 windows and 37 of the slice's
  182; the rest were not run.
* All power and IR drop figures count the SRAMs at their estimated 3 mW.
