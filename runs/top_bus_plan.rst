===========================================
Top bus plan: drain buses routed as a stage
===========================================

The routed top passed 4 of the 15 checks of the bus plan. Corridor
keep-outs, layer rules for the drain nets and a band region for the
stations had each been tried without reaching the plan. This run routes the
drain buses of rows 1 to 3 in a stage of their own, ahead of the other
signal nets, and then routes the rest around them. Both layouts below were
built from synthesis to fill with the same frozen slice views (the slice
layout that the last routed top used), at 4 threads.

1 Cause
=======

Keep-outs act on every net alike. The corridors were open to all nets, so
spine buses spilled into them where the spine was crowded, and the drain
repeaters that repair placed in the spine let drains 1, 2 and 5 descend
there instead of crossing the slices below. Placement also pulled 91 cells
on the drain 3 pins up the spine, out of the band. The check on the layout
of the existing flow read::

  FAIL drain1   width 144  nets 459  8 wires over slices outside the plan's layers and corridor; crosses slices none, plan 0
  FAIL drain3   width 144  nets 867  91 ends at no station of band, such as remap118248; ...
  FAIL broadcast width 1022 nets 10821  46 wires over slices outside the plan's layers and corridor; crosses slices 1 5, plan none
  4 of 15 checks pass

2 Fix
=====

The change runs in three places.

* Global placement holds the cells on the drain pins of rows 1 to 3 in a
  region of the band over that bus's own drain ports. Neighbouring
  regions meet halfway between their ports, because a region excludes
  every other cell.
* The new stage ``drain_route`` (``4_2_drain_route``) runs after the clock
  tree. It finds each drain wire by the slice pin that it leaves, removes
  the repeaters that repair left on it, and builds a chain of its own: one
  repeater in the corridor stretch of every row channel below the slice
  and one below the corridor in the band, spread over the band's height.
  Only these nets are routed globally, with the spine above the band
  closed except a strip beside each slice's drain pins and the foot of the
  spine. The nets then get ``set_dont_touch``, and the repeaters and far
  ends are fixed in place.
* Global routing of the other nets keeps the drain guides, cuts the
  corridors and turn strips to a tenth of their capacity, and runs with
  congestion allowed, since the drain routes overfill that share by
  design. After repair the drain guides of the drain stage replace
  whatever the incremental route made of them.

Three placements of the band repeater were tried at global route. At the
top of the band the crossing buses put 25 to 32 wires a gcell on 19 to 22
tracks there, and beside the stations the route of drain 1 left its
corridor for the row channel and a corridor further out. Spread over the
band height below the corridor, the route closed. A reversed corridor
order in the west column was also tried, and failed in the drain stage's
own route.

The bus plan's turn strip tops still stood at the 41.04 um band. They are
now the tops of the drain pin strips over the 47.52 um band (203.640,
341.880 and 480.120 um), because every M6 turn onto the upper drain pins
failed against the old figures.

3 Results
=========

The figures below compare the two layouts. Timing is the flow's own
report after fill, with routed parasitics, setup at SS and hold at FF.

============================== ================ ================
Item                           Existing flow    Drain stage
============================== ================ ================
bus plan checks, old table     4 of 15          8 of 15
bus plan checks, new table     4 of 15          12 of 15
setup at SS (ps)               +14.2            +10.3
hold at FF (ps)                +0.7             +1.7
global route, setup (ps)       -50.6            -30.0
tightest area                  114%             143%
router markers                 0                0
cell area (um2)                7,378            6,715
drain repeaters                3,759            2,604
============================== ================ ================

The drain stage's own route closed with every edge inside its tracks::

  [INFO GRT-9010] 11 gcell edges exceed the adjusted capacity by 13 tracks; all have free tracks.
  drain chains rebuilt: 864, repeaters added: 2604, removed: 3759

The three checks that still fail on the new table are listed below.

* drain1 has 2 wires and drain2 9 wires on M7 up to 1.4 um outside the
  outer edge of their corridors, over slices 0 and 1. The next corridor
  outward is open on M7 over those slices for its own bus, and the
  detailed router moves a few wires there. Keeping the repeaters 2 um
  inside the corridor edges took drain1 from 4 such wires to 2.
* Three other nets, the inputs of configuration mask registers
  (``net110482``), run down the east corridors over slice 4. Repair in the
  global route stage put their buffers in the corridor stretch of the row
  0 channel, which is still open to placement. Closing those stretches
  once the drain repeaters stand there is the next step.

4 Unchecked
===========

The run stopped after fill, so sign-off's slack, electrical and clock
checks were not run on the new layout. The router's congestion report is
not read by any check, because the route is let through with congestion.
A real shortage of tracks would show only in the detailed router's
markers. The drain paths keep the buffers of the drain stage, and repair
cannot resize them.

5 On the 54% outline
====================

The stage was taken to the 138.24 um slices, whose corridors it derives
from the placements, and the bus plan's corridors moved with them. The
table below gives the check on the routed tops of that outline.

============================================ ============ ============
Layout                                       Bus plan     Setup (ps)
============================================ ============ ============
first routed top with the stage (afa8d9b)    14 of 15     +3.2
with the slice straps over the slices        12 of 15     -16.6
with BUFx8 drain repeaters                   9 of 15      -34.3
============================================ ============ ============

Sign-off's whole checks then showed three faults of the stage, none of
which the runs above had looked at:

* The trace of a drain wire counted only ``INV*`` cells as inverting. Bit
  115 of drain 2 passed a ``CKINVDCx16`` and an ``INVx3`` that repair had
  put there, and the rebuilt chain ended on an inverter, so the station
  took that bit inverted. Sign-off's workload run on the final netlist
  failed on it::

    BENCH FAIL test=workload cycle 114 time 107.030 ns: drain 2 source 0 offset 2 data f1a8a47a40dd4b4da4b41066df276d77, expected f1a0a47a40dd4b4da4b41066df276d77

  The trace now counts ``CKINV*`` as inverting (commit bb18e09).
* The band regions of the drain stations exclude every other cell, and
  the sign-off ECO rounds legalized 130 hold buffers of S0 inside them,
  which breaks sign-off's placement rule for regions.
* The held chains cannot be resized by repair. Drain 3's valid reached its
  station 34 to 91 ps late on the layouts with the slice straps, 357 ps of
  it in the chain's wire.

With the release due, the stage was taken out of the flow (commit
1f672dc), and the release layout is routed with the keep-outs of the
record "Top layout closure and sign-off ECO rounds" alone. The scripts
stand in the history at commit 97e1778. Before the stage can return, its
regions must admit the ECO's buffers, its chains need sizing that repair
can reach, and its corridor stretches need taps.
