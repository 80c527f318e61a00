=====================================
Top bus plan: drain corridor regions
=====================================

The layout of release 1.1 (commit aefa25f) passed 5 of the 15 checks of
the bus plan (by the check of commit e2235b6). This record gives the
layouts of a flow that keeps the repeaters of the upper drain buses in
their corridors by placement regions, and routes those buses again by
themselves. The flow is in the project behind the layout switch
``TOP_DRAIN_CORRIDORS``, which was off by default up to run 14 because its
sign-off ECO rounds did not keep the plan or the timing (section 4), and is
on by default from release 1.2 (section 6). Each layout was built
by ``make build/age_top/final.def TOP_THREADS=8`` (or to the stage named)
on the slice views of release 1.1, on a machine with 15 cores and 47 GB,
and two layouts shared the cores at a time. Runs 1 to 11 were made from
uncommitted states of the flow, which the table describes; runs 12 and 14
are committed flows with the switch on. Timing is the flow's own, at SS in the functional mode
for setup and at FF for hold; the flow times ``scan_en`` as a data input,
which both sign-off modes hold constant, so the figures leave those paths
out.

1 Causes on the release layout
==============================

The check's wires off the plan on the release layout, read one by one
(a script beside the check, not kept):

* Drains 1 and 5 ran down the spine for their whole way, and drains 2 and
  6 for part of it, because repair had put their repeaters in the spine,
  whose rows lie on the straight line to the band.
* Drain 7's 31 wires turned out of the spine on M6 over slices 5 and 6 to
  reach its corridor, from repeaters that repair had put in the spine.
* The 12 broadcast wires, 7 configuration wires, the credit return wire,
  the duplicate error wire and 3 other nets ran on M7 up a corridor, or on
  M6 over a turn strip, to a repeater that repair had put in an open
  channel stretch.

2 Changes
=========

* Each upper drain bus has a placement region: its corridor's stretch of
  every row channel between its slice, or its relay, and the band. Before
  each legalization the buffers and inverters on a wire of the bus between
  two ends on opposite sides of a stretch join the bus's group and are set
  into the stretches in the order of the wire; a relay's own buffers stay
  with the relay up to the first stretch, and only the branches toward an
  end beyond a stretch join. Cells of no group stay out of the regions.
* After repair on the routes, each row's drain wires on those repeaters
  are routed again alone, with only their own corridors and turn strips
  open over the slices and the spine closed, and the other nets that the
  whole route led over a slice are routed again with every slice closed.
  Their guides replace those of the whole route.
* The sign-off ECO rounds hold the repeaters and wires of the corridors.
* The bus plan check lets a relay's scan output end at one of the top's
  ``scan_out`` ports.

3 Layouts
=========

==== ============================================ ============ ============= ======= ========
Run  Change                                       Global route Routed        Markers Bus plan
==== ============================================ ============ ============= ======= ========
1    regions; relay 7's buffers stopped the trace -239.3 ps    -             -       -
2    a relay's buffers passed through             -228.1 ps    -             0       8 of 15
3    a relay's reset and scan enable left out     -483.0 ps    -             -       -
     (clock tree)
4    repeaters set in wire order                  -0.5 ps      -             -       -
5    order by branch, abutting stretches, each    -90.7 ps     +18.7 ps      0       11 of 15
     row routed alone
6    no band strip, other nets routed again,      -5.2 ps      +2.7 ps (ECO) 0       14 of 15
     spine edge closed                                                               (ECO)
==== ============================================ ============ ============= ======= ========

In run 1 the trace from relay 7 stopped at the relay's own buffers, so
none of drain 7's repeaters joined until the global route. In run 3 the
relay's chains ran up and down between two channels, because
legalization set each repeater in the nearest stretch; run 4 sets them in
the order of the wire, and its worst paths at global route were 0.5 ps
short on the drain ready inputs (the relays' scan paths, which sign-off
times at 10 ns, missed by up to 134.8 ps at 943 ps). Run 5's global route
was 90.7 ps short on relay 3's skid gate enable, and its routed top met
timing in the flow with 18.7 ps to spare.

Run 6's ECO layout had setup +2.7 ps and hold +1.3 ps in the flow, and
+4.5 ps and +15.6 ps on sign-off's parasitics before the first sign-off
ECO round. It missed the plan only on relay 3's scan link to relay 7,
which had joined drain 3's corridor and crossed slice 6. The three
sign-off ECO rounds then buffered and resized drain wires, which the
rounds route again within the keep-outs of the whole route: drains 2 and
3 then lay over the turn strips of the slices below them (13 of 15), and
setup fell to -50.7 ps on relay 3's hop to its station.

4 Attempts on the sign-off ECO rounds
=====================================

Runs 7 to 11 tried to keep run 6's plan through the sign-off ECO rounds
and to mend relay 3's scan link. None was kept.

==== ================================================ ==========================================
Run  Change on run 6                                  Result
==== ================================================ ==========================================
7    only the branches toward an end beyond a         9 of 15 at the route: repeaters left below
     stretch join; repeaters past the last stretch    the last channel in the spine sent their
     stay free                                        wires over the turn strips; stopped
8    as 7, but only those in the band stay free       hold repair at global route reached its
                                                      limit (RSZ-0060) after 2,700 buffers
9    run 6 with the branch rule, and the sign-off     53 router markers (shorts) after the
     rounds holding the corridors' cells and wires    detailed route; stopped at extraction
10   as 8, with hold repair on the routes allowed     12 of 15 and setup -0.3 ps, hold +3.6 ps
     10% of the cells, and the rounds holding the     after the ECO; the first sign-off round
     corridors                                        still joined 333 new repeaters and moved
                                                      them, setup -426.6 ps, 10 of 15; stopped
11   as 10, with corridor nets that reach the spine   global route failed at 151% beside station
     routed with the other nets, and gates that       3's box (GRT-0232)
     serve a drain station alone joined to it
==== ================================================ ==========================================

Hold repair on the routes took 2,300 to 3,200 buffers on these layouts,
against 213 on release 1.1, mostly on paths from the slices of row 0 into
the drain stations of the band, whose clock runs about 295 ps after the
slices' at FF. Why the corridors raise that count was not found.

5 The committed flow
====================

The flow is committed as run 6 had it, behind ``TOP_DRAIN_CORRIDORS=1``
(commit 5ae7722), and with the switch on the ECO's layout is the final
one, without the sign-off ECO rounds. Run 12 built it from the committed
files with the switch on (``make build/age_top/final.def TOP_THREADS=8
TOP_DRAIN_CORRIDORS=1``), and came out as run 6 up to the ECO: 14 of 15
bus plan checks, no router marker, setup +2.7 ps and hold +1.3 ps in the
flow, 7,823.9 um2 of cells. With the switch off, the same commit built a
final DEF byte for byte equal to that of release 1.1 (commit aefa25f).

.. image:: ../doc/images/age_top_route_corridors.png
   :width: 240

The picture shows run 12's routed top (``make build/age_top/final.png
TOP_DRAIN_CORRIDORS=1``): the drain buses of rows 1 to 3 step outward from
the spine in their corridors over the slices below them.

``signoff run signoff/age_top.toml --only
placement,routing,parasitics,slack,clocks,electrical,ir,power`` on run 12's
layout gave::

  PASS  placement    4 of 4 items passed
  PASS  parasitics   3 of 3 items passed
  FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 245 pins over; worst u_drain_5.u_entries.skid_q[32]$_DFF_P_/D 0.507 ns (at most 0.32), _33844_/A1 0.507 ns (at most 0.32)
  PASS  slack        36 of 36 items passed
  PASS  power        4 of 4 items passed
  PASS  routing      6 of 6 items passed
  PASS  ir           2 of 2 items passed
  PASS  clocks       16 of 16 items passed
  SIGNOFF FAIL age_top (not signed off): 7 passed; failed: electrical; not run: lock, design, ...


Setup is +10.3 ps at SS and hold +1.3 ps at FF in the functional mode
(release 1.1: +0.2 ps and +2.2 ps), and sign-off counts 7,596.2 um2 of
cells. The slew misses lie on the wires from the channel below slice 5
down to station 5, one hop of about 175 um over slice 4 from a BUFx2,
which the flow's extraction read within the limit; such misses are what
the sign-off ECO rounds mend on release 1.1's flow. On the parasitics of
that run, ``make flat-timing`` passed (setup and hold met in every mode
and corner) and ``make port-budgets`` missed 3 of 288, all on
``cfg_base[54]`` (slices 2, 3 and 7, by 25.7, 4.4 and 1.4 ps). No DRC,
LVS or bench run was made on this layout.

Run 13 repeated run 12's ECO alone with its repair aimed at margins (30%
of the slew limit, 30 ps of setup), since with the switch on that layout
is the final one. Repair inserted 478 buffers against slew, and 474
repeaters then joined the corridors and were set into the stretches, so
that the inserted buffers stood beside the drivers they were to relieve;
the ECO's detailed route still had 1,040 violations after 12 iterations
and was stopped. That change was not kept.

Run 14 is the flow of commit f015f15, which gives every corridor repeater
that drives a hop of more than 40 um the strong cell of its kind (BUFx12f,
INVx11) before each legalization, since no row lies on such a hop. It was
built from the start with the switch on and came out with 14 of 15 bus
plan checks (the same miss), no router marker, setup +0.6 ps and hold
+5.5 ps in the flow, and 7,751.4 um2 of cells. ``signoff run
signoff/age_top.toml --only parasitics,slack,electrical`` on its layout
gave::

  FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 8 pins over; worst g_relay_3.u_drain_relay_3.head_q[2]$_DFF_P_/SI 0.4195 ns (at most 0.32), g_relay_3.u_drain_relay_3.head_q[1]$_DFF_P_/SI 0.4039 ns (at most 0.32)
  PASS  parasitics   3 of 3 items passed
  FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.001639 ns (at least 0), drain4_ready to u_drain_4.u_entries.head_q[60]$_DFFE_PP_/D; 3 of 27715 endpoints miss, by 0.002941 ns in all
  figures: period_ns=0.943 setup_slack_ns=-0.001639 hold_slack_ns=0.005312

The slew misses fell from 245 pins to 8, all scan inputs inside relay 3
whose wire comes back to the relay from a corridor repeater: a relay
register's output feeds both the line to the station and the next scan
input, and the repeaters of that net joined the corridor. The setup miss
lies on drain 4's ready input to its station's hold selects, which the
corridors do not touch; release 1.1 met the same path by 0.2 ps. On the
parasitics of that run ``make flat-timing`` missed by 0.2 ps (func, SS)
and ``make port-budgets`` passed all 288.

6 Scan feeds, hold release and band feet
=======================================

Runs 15 to 17 were built from the start with the switch on (``make
build/age_top/final.def TOP_THREADS=8 TOP_DRAIN_CORRIDORS=1``), each from
the flow of the commit named.

* Scan feeds (commit e159ac5). A relay register's output net feeds its
  line to the station and the next scan input, and repair had buffered the
  whole net as one tree, so on run 14 eight scan inputs of relay 3 hung on
  a corridor repeater in the channel below, and relay 3's scan link to
  relay 7 joined drain 3's corridor and crossed slice 6. Before each
  legalization a scan input of the same relay behind a repeater outside the
  relay now moves onto the register's own net, and a scan input of any
  other cell onto a feed buffer at the register, in the relay's group,
  which the corridor trace does not pass. On run 16, 42 scan inputs of
  relay 3 and 15 of relay 7 moved, and three feeds serve the links between
  the relays and to a reset register. The scan chains and their lengths
  are unchanged.
* Hold release (commit 6fe0b2c). On run 14 the net from ``drain4_ready``
  carried two hold buffers ahead of its OR gate and one behind it, and an
  HB3 cell sat at each select's output: 165 ps at SS on the path that
  missed by 1.6 ps, while the hold slack through those cells was 26 to
  73 ps at FF on the flow's parasitics. Hold repair had put them there at
  the clock tree stage, on estimated wires. Ahead of the repair on the
  routes and of the ECO's repair, a hold buffer on a path with less than
  30 ps of setup slack is now removed where the hold slack through it
  stays 10 ps above its own delay at FF, and the stage's repair then
  mends the driver that takes its loads. The ECO of run 16 removed 16 of
  142 such buffers.
* Band feet (commit d4c7ce2), section 7.

The table below gives these runs. Timing is the flow's own after the ECO,
and sign-off's from ``signoff run signoff/age_top.toml --only
parasitics,slack,electrical``.

==== ============================ ========== ============ ===================== ========
Run  Flow                         Flow       Sign-off     Sign-off electrical   Bus plan
                                  setup/hold setup/hold
==== ============================ ========== ============ ===================== ========
14   commit f015f15               +0.6/+5.5  -1.6/+5.3    8 slew pins (relay 3) 14 of 15
15   scan feeds, ECO hold release +15.2/+5.3 -            -                     -
16   scan feeds, hold release     +18.3/+3.8 +18.0/+3.5   4 slew pins (band)    15 of 15
17   16 with band feet            +7.7/+1.6  +11.9/+1.9   pass                  15 of 15
==== ============================ ========== ============ ===================== ========

Run 15's layout was overwritten by a build with the switch off before it
was checked, so it has the flow's figures alone. Run 16 passed all 15 bus
plan checks. Its parasitics check failed on the three scan feed nets, whose
names equalled those of their buffers (the flow now names them apart),
and its electrical check on four pins of drain station 3 (section 7).

7 Extraction on the corridor hops
=================================

The flow repairs on its own extraction, and with the switch on its ECO's
layout is the final one, so its reading of the long corridor hops decides
the slew at sign-off. The table below compares the two readings on run
14's layout, hop by hop, for every repeater of the corridors at SS: the
flow's parasitics of its ECO and sign-off's, on the same database. A long
hop is one whose wire delay in the flow's reading is over 20 ps (1,257 of
5,748 hops).

=========== ===== ============== ============== ============== ==============
Corridor    Hops  Worst slew,    Worst slew,    Worst wire     Worst wire
                  flow (ps)      sign-off (ps)  delay, flow    delay, sign-off
=========== ===== ============== ============== ============== ==============
drain 1     676   216.6          254.3          68.5           80.3
drain 2     904   227.6          288.8          72.3           90.7
drain 3     1249  332.0          419.5          105.7          133.1
drain 5     682   189.7          285.9          59.2           89.2
drain 6     890   235.3          297.2          74.4           93.5
drain 7     1347  175.8          240.8          55.3           75.4
=========== ===== ============== ============== ============== ==============

On the long hops sign-off reads 1.31 times the flow's slew and 1.34 times
its wire delay, on average. The worst hops of drain 3 were relay 3's scan
inputs fed back from the channel below, which the scan feeds removed. On
run 16 the last hops of drain 3, from the channel above row 0 over slice 0
and along the band to station 3, were 216 to 235 um long, and sign-off
read up to 396 ps at their ends, against the limit of 320 ps. At the ends
in the band, hops of 160 to 200 um read at most 289 ps and those of over
200 um up to 396 ps. Since rows lie only in the channels and the band, the
flow now sets a foot buffer (BUFx12f) in the band right below a corridor
repeater whose hop to a load in the band is over 200 um, and moves those
loads to it. A repeater in the band past the last channel keeps its place
and stays out of the corridor's group, so that legalization does not take
it back into the channel. On run 17 this set 144 feet on drain 3 and one
on drain 7.

Hold repair
-----------

Hold buffers on the final layouts were counted by name: 6,184 on release
1.1, 5,566 on run 14, 5,159 on run 16 and 5,782 on run 17 (run table).
Most come from the clock tree stage, 3,064 on release 1.1 and 2,350 to
2,890 on the corridor runs, for the receive and drain ready inputs, whose
budgets have no minimum delay while the 5% derate acts on the whole tree
behind the mean arrival. The repair on the routes added 159 on release
1.1, 211 on run 15, 2,688 on run 16 and 2,628 on run 17. On run 16 most of
them came in one pass that found 9 ends with at most 0.1 ps of hold
violation and ended at +5.9 ps. The corridors therefore do not raise the
count of the final layout, and the figure of 2,300 to 3,200 in section 4
was that of the repair on the routes alone, which on the corridor layouts
runs to about 2,600 while the tree's share falls by about as much. The
cause of that shift between the stages was not found, and the count was
left as it is, since every final layout holds fewer hold buffers than
release 1.1.

8 What is open
==============

* Run 17's layout, which release 1.2 builds again, leaves 1.9 ps of hold
  at FF on a scan link between two lanes of spine station 0, the class that
  also holds the least hold margin on release 1.1.
* The hold buffers shift from the clock tree stage to the repair on the
  routes with the corridors, for a cause not found, with fewer on the final
  layout.
* The sign-off ECO rounds stay off with the switch on; a layout that
  misses sign-off is mended in the flow (sections 6 and 7).
