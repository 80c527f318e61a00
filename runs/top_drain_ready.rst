===========================================
Top layouts with the drain ready change
===========================================

Release 1.1's first run (commit a663046) left four misses at the top:
setup at drain 3's ready input (-82.5 ps), the IR drop in the relays'
channel (13.04% VDD) and in the channel between rows 0 and 1 (2.46% VSS),
and the clock slew at the relays' registers (117.5 ps). Five layouts were
made on the way to the flow of commit f57956e. Each was built by
``make top-gds TOP_THREADS=8`` on the slice views of release 1.1, on a
machine with 15 cores and 47 GB.

1 Causes and changes
====================

The ready input missed at the clock gates of station 3, whose clocks run
about 240 ps ahead of the port registers behind them. The RTL now takes
``drain<k>_ready`` off every clock gate enable of the stations (commits
b1db05c and ad70a72): the station's output register holds its line by a
select on the free clock, and its skid register is enabled by registered
state alone. The relays keep their gates.

The relay's leaf clock buffers stood in the spine, 50 to 90 um from the
relay, because the relay's region is closed to cells outside its group.
Clock buffers whose loads all belong to a relay now join its group before
each legalization, and so do repeater chains that start and end inside it
and stand within 20 um of its region.

The row channels are 6.5 um high, so the core's M8 pattern, one strap of
each rail every 12.5 um, left one rail of each channel without an M8 strap
over the channel's M5 straps. Each channel now gets a strap of the missing
rail, with its via stacks from M5.

The placer drew the stations behind relays up the spine toward their
relays, since their registers sit at both ends of the long hop. Stations
3 and 7 are now held to a box of 24 by 18 um in the band above their pins.

2 Layouts
=========

The figures below are the flow's own, at SS in the functional mode, from
its reports of each stage. The flow times ``scan_en`` as a data input,
which both sign-off modes hold constant, so the table gives the worst path
of sign-off's kind where a ``scan_en`` path is worse.

==== ======= ============================== ========== ========= ===============================================
Run  Commit  Change                         Global     Final     Result
                                            route (ps)
==== ======= ============================== ========== ========= ===============================================
1    ccd9f72 RTL, relay groups (any chain), -529.1     -         station 7 drawn up the spine, 52 of its cells
             M8 straps (first rule)                                above the band; stopped
2    8c101b4 station boxes                  -87.7      +7.7      closed in the flow; partial sign-off below
3    ad70a72 relays keep their skid enable  -391.1     -         a repair chain from relay 7 to station 7 joined
                                                                   the relay and ran back up to it; stopped
4    b8cd6ec joins only within 20 um        -         -         relay 7's leaf buffers stayed in the spine, its
                                                                   clock 100 ps late; hold repair ran out
                                                                   (RSZ-0060)
5    f57956e clock buffers join from any    -23.2      +2.2      closed in the flow
             distance, M8 straps (second
             rule)
==== ======= ============================== ========== ========= ===============================================

Run 2's ``signoff run signoff/age_top.toml --only
placement,power,ir,parasitics,slack,clocks,electrical`` passed every check
but the IR drop, which had moved to the channel between rows 1 and 2::

  PASS  slack        36 of 36 items passed
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 3.0696 % (at most 2), 21.5 mV at load_slew133456 (262.98, 316.71)
          fail drop/VSS: 2.2941 % (at most 2), 16.1 mV at load_slew149211 (252.18, 316.98)
  FAIL  clocks       16 of 18 items passed
          fail pending/slew/func/TT: nothing fails under the pending row age_top:clocks:slew/func/TT: remove the row

The core's straps there only touched the ends of the channel's M5
straps. Run 5's grid counts a core strap only where it lies wholly over
them, moves the core pattern up by 1 um so that every channel has room for
the straps it lacks, and keeps a new strap 1.5 um from the other rail's M8,
since pdngen left out straps set 1.14 um from it without a message.

3 What is open
==============

Run 5's margin in the flow is 2.2 ps, on ``drain1_ready`` to the hold
selects of station 1. The ready input now drives 142 selects through a
buffer tree, and hold repair puts delay cells on it at FF.
