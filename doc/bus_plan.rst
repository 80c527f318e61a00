========================
Pyroxenite-AGE bus plan
========================

The top of Pyroxenite-AGE connects eight hardened slices to one short south
edge. Every bus between the south band and the slices either rises in the
60 um spine between the two slice columns or, for the drain buses of rows 1
to 3, runs south over the slices below on M7. The figures here are those of
the routed top, and they refine section 6.5 of the Pyroxenite-AGE
design specification.

.. image:: images/age_top_route.png
   :width: 240

1 Floorplan
===========

1.1 Outline
-----------

Column widths step on 1.728 um, the common multiple of the M5 pitch, the M7
pitch and the site width, and row heights step on 2.16 um, the common
multiple of the cell row and the M4 pitch. The outline is built up as
follows.

=============================== ============
Item                            Size (um)
=============================== ============
edge margin, each side          5.184
slice width                     138.240
spine                           60.480
**die width**                   **347.328**
south band                      47.520
slice height                    129.600
row channel                     8.640
north margin                    4.320
**die height**                  **596.160**
=============================== ============

The spine is sized from the nets that it carries. The 1,407 slice nets other
than the drain ports need 59.4 um at 36.5 vertical tracks per um (M5 and M7)
when two thirds of the tracks are left to them, and the next column step
gives 60.480 um.

Standard-cell rows end at the north edge of the slices. The outer edges hold
no rows, because pieces of row beside a slice narrower than 14 um would get
no tap cell.

1.2 Slices
----------

The west column is mirrored about the vertical axis, so that both columns
face the spine with their pin edge. The slices are placed as listed below
(lower left corner of the placed outline).

=========== ===== ============= ========= =========
Instance    Row   Orientation   x (um)    y (um)
=========== ===== ============= ========= =========
u_slice_0   0     MY            5.184     47.520
u_slice_1   1     MY            5.184     185.760
u_slice_2   2     MY            5.184     324.000
u_slice_3   3     MY            5.184     462.240
u_slice_4   0     R0            203.904   47.520
u_slice_5   1     R0            203.904   185.760
u_slice_6   2     R0            203.904   324.000
u_slice_7   3     R0            203.904   462.240
=========== ===== ============= ========= =========

1.3 Pins
--------

All 2,404 ports sit on the south edge in the order of section 6.3 of the
design specification. The clock, reset and scan ports are centred on the
spine. ``hclk`` and ``hresetn`` lead the AHB-Lite group at the east end,
beside the fabric-domain logic that they serve. The pin figures are given
below.

=============================== ================================
Item                            Value
=============================== ================================
layers                          M5 and M7, alternating
pitch on each layer             0.192 um (4 M5 or 3 M7 tracks)
pin pitch                       0.096 um
span of pin centres             56.076 to 286.736 um
=============================== ================================

Alternating the layers leaves three of every four M5 tracks and two of every
three M7 tracks free under the pin row, where the receive and drain buses
fan into the south band.

2 Buses
=======

Every bus between the south band and the slices is listed below, one line
for each. The check of section 4 reads this table from the same file, so it
holds the figures exactly once. The columns are as follows.

* The slices are those whose pins the bus reaches, and the slice pins are
  the prefixes of those pins.
* The width counts the distinct signals at the slice pins, after repeaters.
  An input that several slices share counts once, by its driver in the top.
* The stations name where the bus ends in the top, past its repeaters: a
  register or port pattern, ``foot`` for the band below the spine, ``band``
  for the south band, ``logic`` for gates that hold no state, or ``relay:``
  with the name pattern of a drain relay, which passes the bus on to the
  stations after it.
* The layers, the corridor and the turn strip apply over the slices. A bus
  without them must not lie over a slice at all.

.. csv-table::
   :file: bus_plan.csv
   :header-rows: 1

2.1 Spine buses
---------------

The spine carries every bus between the south band and the slices except the
drain buses. Each rises on M5 and M7 and turns into the slice pins on M4 and
M6 inside the spine, so none of them crosses a slice.

The broadcast holds, for each of the 7 lanes, ``bc_line`` and ``bc_data``
(138 bits, shared by all slices), and ``bc_valid`` for each lane and slice
(56 bits). S0 is placed at the foot of the spine, in a region 60.48 um wide
and 19 um tall at the top of the south band, so that the broadcast leaves
it straight up. Repeaters are inserted only after global placement, along the
spine. The third routed top had 13,092 buffers and inverters in the spine and 46
in the row channels. The configuration
registers of the core domain (``u_config_sync``) stand partly in the spine
and drive the configuration bus directly. The duplicate error and idle
outputs of the slices are gathered by gates in the spine before they reach
their counters and the idle register in the band.

2.2 Drain buses
---------------

Each drain bus carries ``drain_valid``, ``drain_src``, ``drain_line``,
``drain_data`` and ``drain_chunk_end`` south and ``drain_ready`` north, 144
wires. Its station is the drain skid buffer in the south band beside its
drain pins. The buses of row 0 leave the slice's south corner at the spine
edge and go straight down into the band. The buses of rows 1 to 3 turn out of
the spine on M6 over the south end of their own slice, where the drain pins
are, and run south on M7 in a corridor over the slices below.

The corridors step outward from the spine edge in row order, with 4 um left
free at the spine edge. A bus that turns out of the spine then meets its own
corridor first. Each corridor is 20 um wide, 312 M7 tracks, so a bus takes
46% of it. Over a slice of row 0 the three corridors of its column take 60 um
of the 138.24 um width.

In the west column the corridors run in the opposite order to the drain pins
(drain1 is the westmost pin group), so the buses of rows 1 to 3 cross each
other in the south band, on M4 and M6 against M5 and M7.

3 Reservation
=============

The routes are kept from the floorplan on, by placement and by routing
capacity.

* Soft placement blockages cover the spine north of the south band, so
  that global placement puts no logic there and repair and legalization
  can still put repeaters there.
* In a row channel, only the stretch under the corridors of the rows above
  is open, with a soft blockage. The rest is closed by hard blockages and
  holds no tap cells, because a spine bus repeater placed there climbs back
  to the spine through the corridor of the next row.
* Over a slice, M1 to M5 are the slice's own. Global routing of the top gets
  no M6 and M7 capacity over a slice except in the corridors of the rows
  above it, and, for rows 1 to 3, in its own corridor and on M6 from the
  spine edge out to that corridor below the top of the turn strip. The
  routed stages also lay routing obstructions there, which the detailed
  router keeps to. They spare the supply vias that drop to the slices.
* M8 and M9 carry the supply mesh only. Signals route on M2 to M7.
* With the layout switch ``TOP_DRAIN_CORRIDORS=1``, the flow's default,
  each drain bus of rows 1 to 3 has a placement region of its own: its
  corridor's stretch of every row channel between its slice, or its relay,
  and the band. Before each legalization, the buffers and inverters that
  repair has put on a wire of the bus between two ends on opposite sides of
  one of these stretches join the bus's group and are set into the
  stretches in the order of the wire, so that repair can still size them.
  A relay's buffers stay with the relay up to the first stretch. Cells of
  no group stay out of the regions, so the open channel stretches hold the
  drain repeaters alone. A relay register's scan links leave its line's
  net at the register, through a feed buffer in the relay, so that they
  keep out of the corridor. A hop of over 200 um from the last channel to
  a station ends on a foot buffer in the band below the corridor.
* With the same switch, after repair on the routes, the wires on those
  repeaters are routed again, one row's buses at a time, with only their own corridors and turn
  strips open over the slices and the spine closed between the band and the
  top of the slices, except for a strip of 1.5 um at each edge on the
  horizontal layers, through which a bus leaves its slice pins. The other
  nets that the whole route led over a slice are routed again with every
  slice closed. These guides replace those of the whole route for the
  detailed router.

The capacity keep-outs do not persist in the database, so every stage that
routes globally applies them first. Global placement applies them too, so
that its route estimate sees them.

4 Checks on the routed top
==========================

The routed top matches this plan when all of the following hold. Wires are
judged by their layer and by the slice outline that they lie over, with
0.6 um of tolerance at the spine edge for pin access.

* No signal wire lies on M8 or M9.
* Each bus has the width of section 2 and ends at its stations.
* No wire of a spine bus lies over a slice.
* A drain bus of row r lies over the slices of rows 0 to r of its column only
  on M7 between the spine edge and the outer edge of its own corridor, and on
  M6 only over its own slice, below the top of its turn strip. The slices
  that it lies over, its own aside, are those of section 2.
* No other net of the top lies over a slice.

``scripts/check_bus_plan.py`` applies these rules to the routed DEF and the
table of section 2. It traces each bus from the slice pins through
repeaters, prints PASS or FAIL for each bus and for the other nets, and
exits with 1 on a miss and with 2 on a line of the table that it cannot
read or a missing input (``make bus-plan-check``).

Synthesis names only a relay's registers and clock gates. The check counts
a gate as part of the relay when it drives a relay register's data input,
or when all its loads are relay cells, both seen through repeaters. These
are the rules by which placement keeps cells with their relay. Every net of
a relay cell belongs to the bus, except a scan input, which belongs to the
cell before it in the chain. A relay's scan output may go on to any cell or
end at one of the top's ``scan_out`` ports.

5 Routed top
============

The release layout was routed with the slice's routed abstract and timing
views and the reservation of section 3, with the drain corridor regions and
the drain rows' own routes, and the detailed route ended with no marker.
The check of section 4 gave the results below on the routed top of release
1.2 (commit c4a0633, and commit eec9a85, which builds the same layout).

=========================== ========= =========
Bus                         Width     Verdict
=========================== ========= =========
broadcast                   1,022     PASS
configuration               127       PASS
credit return               56        PASS
duplicate error and idle    64        PASS
slice scan in and out       128       PASS
slice reset and scan enable 9         PASS
drain0 to drain7            144 each  PASS
other nets of the top                 PASS
=========================== ========= =========

Every width matches the plan, and no signal wire lies on M8 or M9. The
layout of release 1.1 (commit aefa25f), built without the corridors,
passed 5 of 15 by the same check: drains 1, 2, 5 and 6 ran in the spine for
part of their way, and 12 broadcast, 7 configuration and 31 drain 7 wires
lay over slices outside the plan, because repair had set the repeaters of
those nets in the spine and in open channel stretches. Earlier attempts
and their figures are given in the run record "Top bus plan: drain
corridor regions". ``TOP_DRAIN_CORRIDORS=0`` still builds the top without
the corridors.
