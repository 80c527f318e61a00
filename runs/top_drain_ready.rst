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

3 Sign-off checks on run 5
==========================

``signoff run signoff/age_top.toml --record --only
bench,placement,size,slack,constrained,exceptions,power,ir,clocks,electrical,routing``
on run 5's layout passed every item but the pending rows that nothing
fails under any longer, and wrote the top's figures into
``runs/signoff.csv`` (commit aefa25f)::

  PASS  slack        36 of 37 items passed
          fail pending/setup/func/SS: nothing fails under the pending row age_top:slack:setup/func/SS: remove the row
  PASS  routing      6 of 6 items passed
  FAIL  ir           2 of 4 items passed
          fail pending/drop/VDD: nothing fails under the pending row age_top:ir:drop/VDD: remove the row
          fail pending/drop/VSS: nothing fails under the pending row age_top:ir:drop/VSS: remove the row
  FAIL  clocks       16 of 18 items passed
          fail pending/slew/func/TT: nothing fails under the pending row age_top:clocks:slew/func/TT: remove the row

The recorded figures are setup +0.2 ps and hold +2.2 ps over both modes,
7,367.2 um2 of cells, 24,504 synthesized cells, 57,920 timed endpoints and
317.8 mW. DRC, LVS and the checks of function and logic were left to the
release run.

4 Drain chains toward the bus plan
==================================

A separate branch of the flow, made from run 1's flow, gave each drain wire
of rows 1 and 2 and each wire between a relay and the band one repeater in
each channel stretch of its corridor, placed by hand and held, and set
station cells that the placer had drawn up the column back into the band.
Six layouts were routed with no marker, to the flow's ECO stage only.

====== ================ ================ ============ ==========
Layout Global route     Routed and ECO   Hold         Bus plan
====== ================ ================ ============ ==========
1      -163.4 ps        -6.5 ps          +3.8 ps      7 of 15
4      -114.7 ps        -2.1 ps          +1.9 ps      8 of 15
5      -156.1 ps        -42.0 ps         +1.2 ps      10 of 15
6      -202.2 ps        -75.7 ps         +2.9 ps      10 of 15
====== ================ ================ ============ ==========

On layout 6 every drain crosses exactly its planned slices, and the spine
buses and the other nets pass. The router still sends about a tenth of
drains 2 and 6 down the next corridor outward, repair buffers on the held
hops are legalized into the spine, and the station's ready into slices 2
and 6 misses setup by up to 75.7 ps. The branch was not merged. Its fix of
the bus plan check, which now counts a relay's unnamed selects and control
gates as relay cells, was (commits acccd47 and e2235b6). On run 5's layout
the fixed check passes 5 of 15 buses: drains 1, 2, 5 and 6 run in the spine
over part of their way, and 12 broadcast wires, 7 configuration wires and
31 wires of drain 7 lie over slices outside the plan.

5 What is open
==============

Run 5's sign-off margins are 0.2 ps of setup and 2.2 ps of hold. The ready
input of each station now drives 142 selects through a buffer tree, and hold
repair puts delay cells on it at FF. The bus plan is open as above, and the
port budgets were not checked on run 5's layout.
