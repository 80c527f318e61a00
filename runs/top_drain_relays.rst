=================================
Top layouts with the drain relays
=================================

Six top layouts were made with the RTL of registered drain ports and relays
on drains 3 and 7. Run 3 is the layout of release 1.1.

Run 1: the relay halfway, centred on its corridor
==================================================

What was run
------------

``make top-gds TOP_THREADS=8`` from an empty build folder on commit
ee2f36c (RTL with registered drain ports and relays of drains 3 and 7 in
the channel between rows 1 and 2), after ``make views THREADS=8`` for the
slice. Machine: 15 cores, 47 GB. The slice took 2 minutes, the top 48
minutes up to the failure below. No sign-off run was made on this layout.

Figures from the flow's own reports (slow corner, functional mode)
------------------------------------------------------------------

================================ ========= ========= =========================================================
stage                            setup WNS hold WNS  worst path
================================ ========= ========= =========================================================
detailed placement               +31.9 ps  -6.8 ps   scan_en to u_slice_7/scan_en
clock tree                       +17.5 ps  +5.9 ps   spine to u_slice_3/bc_valid[1]
global route                     -468.9 ps +5.7 ps   relay 3 head_q[10] to u_drain_3 entry, one wire of 673 ps
routed, ECO                      -65.0 ps  +7.5 ps   u_slice_3/drain_data[16] to relay 3 head_q[16]
sign-off ECO round 1             -128.2 ps +7.5 ps   relay 3 head_q[23] to u_drain_3 entry
sign-off ECO round 2             -152.8 ps +7.5 ps   relay 3 head_q[30] to u_drain_3 entry
sign-off ECO round 3             --        --        13 shorts left in the relay region; extraction stops (RCX-0577)
================================ ========= ========= =========================================================

Reading
-------

- The relay region in the channel (44 um by 6.5 um per relay) is the most
  congested place of the top: global route reports horizontal congestion
  of up to 36 tracks on 26 around (95-100, 315-324), where the relay's
  284 registers, its selects and its clock gates sit. Nets that leave the
  region detour, which gives the 673 ps wire at global route and the
  misses of both relay hops after routing.
- Each sign-off ECO round adds buffers in the same region and makes the
  hop from relay 3 to drain station 3 worse; the third round's detailed
  route leaves 13 shorts there, so ``make top`` on this commit stops before
  GDS.
- Drains 2 and 6 got no relay: their one-hop slack at placement was 211 to
  223 ps on the layouts of the previous flow, above 5% of the period.

What is open
------------

The relay's place (channel or spine), its area in the channel, and the
ECO round's handling of a round that leaves router markers. None of these
was tried on this commit.

Run 2: the relay in the same channel, outward of the row 2 corridor
=====================================================================

The relay's region was moved wholly outward of its corridor (x 55.4 to
99.4 um for relay 3, 44 um by 6.5 um), so that it no longer overlapped the
corridor of drain 2, and the open stretch of the channel was widened by
the full extension. ``make build/age_top/5_1_global_route.odb
TOP_THREADS=7`` on the flow of this change, after a fresh slice build.

Detailed placement gave +62.3 ps of setup and -6.8 ps of hold, the clock
tree +11.5 ps and +5.5 ps. Global routing failed (GRT-0116): the first
routes overflowed by 322,975 tracks, and after 50 extra passes 5,467
tracks remained over, some on edges with no free track. Of the 1,846
congestion markers, 879 lay on the two relay stretches (x 60 to 100 and
240 to 280 um, y 300 to 340 um), all horizontal. Every input wire of the
relay comes down its corridor on M7 and every output leaves down the same
corridor, so with the region wider than the corridor each bit outside it
needs two horizontal jogs within a channel 6.5 um high.

Run 3: the relay in the channel between rows 2 and 3
=====================================================

``relay_rows_below`` set to 1: each relay stands in the channel just below
its slice, over its corridor and 24 um outward of it. No other drain bus
crosses that channel, and the second hop to the band starts on the band's
clock. ``make top-gds TOP_THREADS=8`` (the same stages at 7 threads gave
the same figures through global route).

================================ ========= ========= =========================================================
stage (flow, SS, func)           setup WNS hold WNS  worst path
================================ ========= ========= =========================================================
detailed placement               -257.6 ps -6.8 ps   relay 7 head_q[138] to u_drain_7 entry
clock tree                       -193.8 ps +5.1 ps   scan_en to the AHB-Lite registers (flow only, see below)
global route                     -201.8 ps +4.2 ps   the same; drain3_ready to u_drain_3 skid gate -96.9 ps
routed, ECO                      -80.1 ps  +3.4 ps   the same; drain3_ready to u_drain_3 skid gate -70.6 ps
sign-off ECO rounds 1 to 3       -130.1 ps +3.4 ps   the same; drain3_ready to u_drain_3 skid gate -76.1 ps
================================ ========= ========= =========================================================

Global routing ended with 2,677 tracks over the adjusted capacity, all on
edges with free tracks, the tightest at the foot of the spine, and each
detailed route, the ECO's and each sign-off ECO round's, left no marker.
The top reached GDS.

The flow times ``scan_en`` as a data input (the sign-off modes hold it by
case analysis), and with the relays at the top of the column its buffer
tree reaches the AHB-Lite registers through 16 inverters. That path is
bounded by the clk to hclk crossing bound of one clk period and is not a
path of either sign-off mode.

The release's flow adds two rules to the sign-off ECO's first round,
which were run on this layout from its routed ECO on: the station skew
also counts the ready input at the station's clock gates and the relay's
paths, and a round that leaves router markers is dropped. The skew gave
drain station 0 one buffer (its ready input 7.4 ps from the margin) and
station 3 none, because its registers already stand at the edge of the
port skew window. No round was dropped, and the flow's figures were those
of the table.

``signoff run signoff/age_top.toml --only slack,electrical`` and
``--only placement`` on this layout::

  fail setup/func/SS: -0.081859 ns (at least 0), drain3_ready to u_drain_3.u_entries.u_skid_gate.u_icg/ENA; 3 of 27723 endpoints miss, by 0.1048 ns in all
  pass output_setup/func/SS: 0.10559 ns (at least 0), u_drain_3.u_entries.head_q[34]$_DFF_P_/QN to drain3_data[34]
  pass hold/func/FF: 0.003573 ns (at least 0), u_spine_s0.g_lane[1].data_q[6]$_DFF_P_/QN to u_spine_s0.g_lane[3].data_q[46]$_DFF_P_/SI
  pass placement: 4 of 4 items passed

The drain outputs, which missed by 70.8 ps in release 1.0, now pass with
105.6 ps, and both relay hops pass. The one miss is the ready input of
drain 3 at its station's skid clock gate. The placer pulled station 3
toward its relay: 48 of its 142 skid registers stood above the band, up
to y = 409 um in the spine and in the corridor stretches of the channels,
and its skid clock gate stood at (154.5, 196.8) um. The gated tree that
spans them put the gate's clock at 359.5 ps, 237 ps ahead of the port
registers' reference, and the gate's setup is 84.4 ps::

  drain3_ready (in)                          1071.5  (470 ps after the reference register's clock)
  _26070_/Y (NOR2x2)                         1263.1
  u_drain_3.u_entries.u_skid_gate.u_icg/CLK  1302.5  (943 ps later)
  library setup time                          -84.4
  slack                                       -76.1

Run 4: stations 3 and 7 held in the band while the placer runs
================================================================

The bits of the stations behind relays were set in columns over their
own drain pins, below the spine station (28 um wide, 5 columns of 33
bits), and held fixed through global placement. The whole placement moved
round them: after the clock tree, relay 7 to station 7 missed by 492.8 ps
through a chain of 24 slew buffers. Stopped at global route.

Run 5: stations 3 and 7 set in the band after global placement
================================================================

The same columns, set after global placement, so that the placement of
every other cell stays as in run 3. Relay 7 to station 7 still missed by
448.8 ps after the clock tree, and hold repair at global route reached its
limit of 5% of the cells (RSZ-0060). Station 7 was in the band in run 3
already, so its columns only lengthened its hop.

Run 6: station 3 alone set in the band after global placement
==============================================================

Station 3's columns alone (28 um wide, 5 columns, its clock gates in the
middle), set after global placement. After the clock tree the ready input
of drain 3 missed by only 21.5 ps and relay 7's hop by 5.4 ps. Hold repair
at global route again reached its limit of 5% of the cells with 18
endpoints left (RSZ-0060); with a limit of 8% it placed 2,883 hold
buffers, and global route ended at -34.5 ps (relay 7 to station 7), TNS
-78.3 ps, hold +1.2 ps. The detailed route then did not converge: after
25 minutes 8 to 27 markers stayed at the west corner of the spine
station, x 143 to 145 um, y 35 to 47 um, where station 3's columns meet
the spine station's region at the most congested place of the top. The
run was stopped, and the columns and the 8% limit were taken out again.

What is open
============

Drain 3's ready input misses at its station's skid clock gate on the
release layout, by 81.9 ps at sign-off (run 3). Three attempts to hold
station 3 in the band (runs 4 to 6) each broke another part of the layout.
A place for station 3 that keeps its clock gates near its registers
without adding cells at the foot of the spine, for example columns west of
the spine station's region, has not been tried.
