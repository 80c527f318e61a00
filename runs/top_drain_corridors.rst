=====================================
Top bus plan: drain corridor regions
=====================================

The layout of release 1.1 (commit aefa25f) passed 5 of the 15 checks of
the bus plan (by the check of commit e2235b6). This record gives the
layouts of a flow that keeps the repeaters of the upper drain buses in
their corridors by placement regions, and routes those buses again by
themselves. The flow is in the project behind the layout switch
``TOP_DRAIN_CORRIDORS=1``, off by default, because its sign-off ECO rounds
do not yet keep the plan or the timing (section 4). Each layout was built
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

6 What is open
==============

* Without the sign-off ECO rounds the last layout misses the slew limit on
  8 pins and setup by 1.6 ps; with the rounds, they reroute the drain
  wires that they buffer or resize within the keep-outs of the whole
  route, where those wires leave their corridors, and the rounds' repairs
  are moved into the stretches, which undoes them. The rounds must route
  such wires as the drain rows do and keep their repairs in place before
  the switch can be the default.
* A relay register's output net, which feeds the line to the station and
  the next scan input, joins the corridor whole, so its scan branch comes
  back from the channel below (relay 3's 8 slew misses).
* Relay 3's scan link to relay 7 shares the repeaters of relay 3's line to
  its station, joins drain 3's corridor and crosses slice 6.
* Hold repair on the routes takes ten times as many buffers as on release
  1.1.
* No whole sign-off run was made on a layout with the switch on.
