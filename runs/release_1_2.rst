===========
Release 1.2
===========

Release 1.2 is commit c4a0633. One run of ``make signoff`` from a clean
clone of it ends SIGNOFF PASS at both levels (section 7). It holds the
design and flow of commit eec9a85, whose own run is recorded in sections 1
to 6. That run failed the record check alone, because the recorded figures
were still release 1.1's. Commit c4a0633 adds the figures of this layout
and the documents, and its run rebuilt the same layout.

The run of commit eec9a85 was made from a clean clone of that commit, with
an empty build folder beside the locked limits and an empty home folder, on
a machine with 15 cores and 47 GB, on which a sampled DRC run of 3 cores
(section 6) shared the cores throughout. The run laid out the slice, ran
the sign-off command's whole run on it, laid out the top with the drain
corridors and ran the whole run on the top, then ran the project's own
checks and wrote the hand-off views, in 112 minutes from 18:03 to 19:55
UTC. The routed top's DEF equals, line for line after its header, that of
run 17 of the corridor record, which the flow was judged on.

1 Verdicts
==========

The run ended as follows.

============================ ===============================================
Step                         Result
============================ ===============================================
slice sign-off               SIGNOFF PASS, 29 checks passed
top sign-off                 SIGNOFF FAIL, 29 checks passed, the record check failed
project's own checks         14 passed, 0 failed
hand-off views               28 files, 427.1 MB, every view read back
============================ ===============================================

The slice's run reads::

  SIGNOFF PASS age_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's run reads::

  PASS  slack        36 of 36 items passed, 204 s
  PASS  ir           2 of 2 items passed, 1125 s
  PASS  clocks       16 of 16 items passed, 1507 s
  PASS  drc          3 of 3 items passed, 2813 s
          note: the deck ran on 420 of the die's 2100 windows; --seed draws others
          note: 193001 markers lie in 14 rules that stock blocks break too, and are not judged
  FAIL  record       18 of 20 items passed, 0 s
          fail cell_area_um2: 7564.2, recorded as 7367.2 (within 147)
          fail wire_length_um: 1.5764e+06, recorded as 1.6134e+06 (within 3.23e+04)
  SIGNOFF FAIL age_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The record check compares the run's figures with ``runs/signoff.csv``,
which still held those of release 1.1's layout. The figures of this layout
were then written by ``signoff run signoff/age_top.toml --only
placement,routing --record`` on the release build (cell area 7,564.25 um2,
wire length 1,576,360 um) and are committed after the release. A whole run
of the top's sign-off on them was not made, so the top is not signed off by
the run of commit eec9a85.

2 Figures
=========

The main figures of both runs are listed below.

=============================== ================ ================
Figure                          Slice            Top
=============================== ================ ================
setup slack, worst mode and     +11.7 ps         +11.9 ps
corner
hold slack, worst mode and      +10.0 ps         +1.9 ps
corner
static IR drop, worst rail      0.21%            1.73%
clock slew at TT                29.0 ps          40.1 ps
power at TT                     32.7 mW          316.5 mW
cell area                       4,653.7 um2      7,564.2 um2
synthesized cells               22,207           24,504
=============================== ================ ================

3 Margins by path class
=======================

The top's worst margin of each class of paths is listed below, in the
functional mode, setup at SS and hold at FF. The figures were taken by the
layout tool's timer on sign-off's parasitics of run 17 of the corridor
record, whose routed top the release built again, so they can differ from
sign-off's own by a few tenths of a picosecond. Sign-off's worst setup is
+11.9 ps (func, SS) and its worst hold +1.9 ps (func, FF).

=========================== ============ ============ ==================================================
Class                       Setup (ps)   Hold (ps)    Worst setup path
=========================== ============ ============ ==================================================
drain ready inputs          +13.6        +18.8        ``drain1_ready`` to station 1's output register
drain outputs               +175.1       +37.6        station 0's output register to ``drain0_src[1]``
slice drains to stations    +69.0        +45.6        ``u_slice_6/drain_data[115]`` to station 6
relay hops                  +116.0       +27.0        station 7's ready register to relay 7
broadcast to the slices     +63.9        +73.8        spine station lane 3 to ``u_slice_7/bc_data``
spine stations              +392.1       +2.0         hold: lane 1 to lane 2 scan input
receive inputs              +51.5        +12.7        ``rx5_line[0]`` to ingress 5's capture register
=========================== ============ ============ ==================================================

The drain ready inputs held 0.2 ps of setup on release 1.1. Hold buffers
that repair had put on their shared nets before the routes are now taken
off where the hold margin allows (run record "Top bus plan: drain corridor
regions", section 6). The least hold margin lies on a scan link between
two lanes of spine station 0, as on release 1.1.

4 The project's own checks
==========================

The checks were run by the target in the order below.

=========================== ====== =================================================
Check                       Result Figure
=========================== ====== =================================================
floorplan-check-slice       PASS
slvt-check                  PASS   0% SLVT in both levels
scan-shift-slice            PASS
scan-shift-top              PASS   the relays' scan feeds included
xcheck                      PASS
latency                     PASS
flat-timing                 PASS   setup +12.2 ps at SS, hold +2.0 ps at FF (func)
port-budgets                PASS   288 groups and placements, worst +15.3 ps
bus-plan-check              PASS   15 of 15 buses
ir-cells                    PASS   0.87% VDD, 1.45% VSS
ir-levels                   PASS   1.42% VDD, 1.61% VSS with the slice's drop
floorplan-check-top         PASS
checks-fail-once            PASS
checks-fail-once-signoff    PASS
=========================== ====== =================================================

5 What is open
==============

The top's hold margin is 1.9 ps at FF on a scan link inside spine station
0. The DRC deck samples windows (section 6).

6 DRC coverage
==============

The sign-off command's DRC check judges a sample of windows of 10 um.
Besides the release runs, it was run with seeds 1 to 4, each with its own
output folder, on the layouts of release 1.2 built by the run of commit
c4a0633 (section 7), three seeds of the top side by side on 3 cores each.
The windows covered are counted below by the median position of the
shapes in each window's clip, on a 10 um grid. A few windows of one draw
fall on one grid cell by that count, so the top's figure is approximate.

=========== ======== ======================= ========================
Level       Windows  Seeds run               Windows covered in all
=========== ======== ======================= ========================
slice       182      0 (release), 1, 2, 3, 4 83
top         2,100    0 (release), 1, 2, 3, 4 about 965
=========== ======== ======================= ========================

Every run passed, with no marker beyond the rules that stock blocks break
(13,968 to 14,723 such markers on the slice, 193,001 to 197,748 on the
top), so no marker needed a cause or a fix. Each top seed took 74 to 76
minutes on 3 cores, and each slice seed 8 to 11 minutes. The same seeds
covered 83 windows of the slice on the layout of release 1.1 as well.

7 Sign-off of commit c4a0633
============================

One run of ``make signoff`` was made from a clean clone of commit c4a0633,
with an empty build folder beside the locked limits and an empty home
folder, on a machine with 15 cores and 47 GB, in 67 minutes from 03:24 to
04:31 UTC. Two measurements of the layout tool's timer with 2 threads ran
beside it. The run ended as follows.

============================ ===============================================
Step                         Result
============================ ===============================================
slice sign-off               SIGNOFF PASS, 29 checks passed
top sign-off                 SIGNOFF PASS, 30 checks passed
project's own checks         14 passed, 0 failed
hand-off views               28 files, 427.1 MB, every view read back
============================ ===============================================

The top's run reads::

  PASS  ir           2 of 2 items passed, 712 s
  PASS  drc          3 of 3 items passed, 1791 s
          note: the deck ran on 420 of the die's 2100 windows; --seed draws others
          note: 193001 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  record       20 of 20 items passed, 0 s
  figures: bench_sustained_flits_per_cycle=7 bench_cycles=9123 bench_stall_backlog_before=86.2 bench_stall_backlog_after=86.4 bench_conflict_credit_wait=10 synth_cells=24504 die_area_um2=2.0706e+05 core_area_um2=2.0391e+05 cell_area_um2=7564.2 wire_length_um=1.5764e+06 power_mw=316.48 period_ns=0.943 setup_slack_ns=0.011895 hold_slack_ns=0.001949 timed_endpoints=57920 exceptions=14 excepted_endpoints=506 max_delays_ns=0.943
  SIGNOFF PASS age_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure of sections 2 and 4 came out the same: setup +11.9 ps and
hold +1.9 ps at the top, +11.7 ps and +10.0 ps at the slice, IR 1.73% at
the slices' pins (VSS), 316.5 mW, clock slew 40.1 ps, flat timing +12.2 ps
and +2.0 ps, port budgets worst +15.3 ps, bus plan 15 of 15, and IR across
the levels 1.42% and 1.61%.

The layout tool's timer, on sign-off's SS extraction of this layout with
the functional constraints and propagated clocks, gave the figures below,
which the specification's sections 4 and 7 use. Each clock skew lies in
one clock, between the register that launches one crossing (late arrival)
and the synchronizer that ends the other (early arrival).

=========================================================== =========
Path                                                        SS (ps)
=========================================================== =========
row 0 chain, input of buffer 1 to output of buffer 4        125.2
request register to the core's synchronizer                 98.8
setup of that synchronizer                                  37.5
acknowledge register to the slave's synchronizer            156.2
setup of that synchronizer                                  52.8
``clk`` skew, acknowledge register to request synchronizer  71.3
``hclk`` skew, request register to acknowledge synchronizer 20.5
both crossings with setup and skew                          437.1
=========================================================== =========
