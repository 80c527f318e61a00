========================
Pyroxenite-AGE bus plan
========================

The top of Pyroxenite-AGE connects eight hardened slices to one short south
edge. Every bus between the south band and the slices either rises in the
60 um spine between the two slice columns or, for the drain buses of rows 1
to 3, runs south over the slices below on M7. The figures here are those of
the first placed top, and they refine section 6.5 of the Pyroxenite-AGE
design specification.

.. image:: images/age_top_place.png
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
slice width                     134.784
spine                           60.480
**die width**                   **340.416**
south band                      41.040
slice height                    129.600
row channel                     8.640
north margin                    4.320
**die height**                  **589.680**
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
u_slice_0   0     MY            5.184     41.040
u_slice_1   1     MY            5.184     179.280
u_slice_2   2     MY            5.184     317.520
u_slice_3   3     MY            5.184     455.760
u_slice_4   0     R0            200.448   41.040
u_slice_5   1     R0            200.448   179.280
u_slice_6   2     R0            200.448   317.520
u_slice_7   3     R0            200.448   455.760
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
span                            52.608 to 283.296 um
=============================== ================================

Alternating the layers leaves three of every four M5 tracks and two of every
three M7 tracks free under the pin row, where the receive and drain buses
fan into the south band.

2 Buses
=======

2.1 Spine buses
---------------

The spine carries every bus between the south band and the slices except the
drain buses. Each rises on M5 and M7 and turns into the slice pins on M4 and
M6 inside the spine, so none of them crosses a slice. The widths are those of
the synthesized netlist, before repeaters.

======================== ======= ============================== ==============
Bus                      Width   Stations                       Slices crossed
======================== ======= ============================== ==============
broadcast                1,022   S0, slice input register       none
configuration            127     none                           none
credit return            56      none                           none
duplicate error, idle    64      none                           none
slice scan in and out    128     none                           none
slice reset, scan enable 9       none                           none
======================== ======= ============================== ==============

The broadcast holds, for each of the 7 lanes, ``bc_line`` and ``bc_data``
(138 bits, shared by all slices), and ``bc_valid`` for each lane and slice
(56 bits). S0 is placed at the foot of the spine, in a region 60.48 um wide
and 13.5 um tall at the top of the south band, so that the broadcast leaves
it straight up. Repeaters are inserted only after global placement, along the
spine. With the slice views of section 5, the placed top has 14,357 buffers
and inverters in the spine and 753 in the row channels.

2.2 Drain buses
---------------

Each drain bus carries ``drain_valid``, ``drain_src``, ``drain_line``,
``drain_data`` and ``drain_chunk_end`` south and ``drain_ready`` north, 144
wires. Its station is the drain skid buffer in the south band beside its
drain pins. The buses of row 0 leave the slice's south corner at the spine
edge and go straight down into the band. The buses of rows 1 to 3 turn out of
the spine on M6 over the south end of their own slice, where the drain pins
are, and run south on M7 in a corridor over the slices below, as listed
below.

=========== ====== =================== ====================== ==============
Bus         Row    Corridor x (um)     Turn strip top y (um)  Slices crossed
=========== ====== =================== ====================== ==============
drain0      0      none                none                   none
drain1      1      115.968 to 135.968  197.160                0
drain2      2      95.968 to 115.968   335.400                1, 0
drain3      3      75.968 to 95.968    473.640                2, 1, 0
drain4      0      none                none                   none
drain5      1      204.448 to 224.448  197.160                4
drain6      2      224.448 to 244.448  335.400                5, 4
drain7      3      244.448 to 264.448  473.640                6, 5, 4
=========== ====== =================== ====================== ==============

The corridors step outward from the spine edge in row order, with 4 um left
free at the spine edge. A bus that turns out of the spine then meets its own
corridor first. Each corridor is 20 um wide, 312 M7 tracks, so a bus takes
46% of it. Over a slice of row 0 the three corridors of its column take 60 um
of the 134.8 um width.

In the west column the corridors run in the opposite order to the drain pins
(drain1 is the westmost pin group), so the buses of rows 1 to 3 cross each
other in the south band, on M4 and M6 against M5 and M7.

3 Reservation
=============

The routes are kept from the floorplan on, by placement and by routing
capacity.

* Soft placement blockages cover the spine north of the south band and the
  row channels, so that global placement puts no logic there and repair and
  legalization can still put repeaters there.
* Over a slice, M1 to M5 are the slice's own. Global routing of the top gets
  no M6 and M7 capacity over a slice except in the corridors of the rows
  above it, and, for rows 1 to 3, in its own corridor and on M6 from the
  spine edge out to that corridor below the top of the turn strip.
* M8 and M9 carry the supply mesh only. Signals route on M2 to M7.

The keep-outs are global-routing capacity adjustments, which do not persist
in the database, so every stage that routes globally applies them first.
Global placement applies them too, so that its route estimate sees them.

4 Checks on the routed top
==========================

The routed top matches this plan when all of the following hold. Wires are
judged by their layer and by the slice outline that they lie over, with
0.6 um of tolerance at the spine edge for pin access.

* No signal wire lies on M8 or M9.
* No wire of a spine bus lies over a slice.
* A drain bus of row r lies over the slices of rows 0 to r of its column only
  on M7 between the spine edge and the outer edge of its own corridor, and on
  M6 only over its own slice.
* No other net of the top lies over a slice.

5 First global route
====================

The placed top was routed globally once with the keep-outs. The slice views
were an abstract and a slow-corner timing model written from the slice's
placed database, ahead of the views of the slice flow, so the figures are
estimates. Global routing ended with no overflow, and 4.0% of the die was
above the share that detailed routing can fill, the worst at the west edge of
the spine foot beside S0 (136%). The guides were held against section 4, as
counted below. A net here is one stage of a bus, between repeaters.

=================================== ======= ============
Nets                                Total   Off the plan
=================================== ======= ============
broadcast                           11,604  160
drain                               4,195   48
other slice buses                   3,058   43
nets of the top alone               21,819  30
=================================== ======= ============

Capacity keep-outs cannot bind a net to its corridor, because a corridor is
open to every net. A few broadcast stages climb in the corridor next to the
spine edge, and a few drain stages change corridor or turn over a
neighbouring slice. The routing stage must give the drain and spine buses
their own layer and region constraints.
