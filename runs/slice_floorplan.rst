===============================
Slice floorplan at 54% at start
===============================

The specification starts the slice at 54% utilization. The slice of commit
f632b45 was 157.248 um wide, set by the bank row and a west channel of
38.7 um, and started at 47.4% (cells with their scan twins, taps and the
four SRAMs over the core, after the scan swap and before any repair). The
floorplan check then accepted anything from 45% to 60% of the die, so it
could not hold the target. The runs below set the floorplan that starts at
54.0%.

1 Check
=======

The floorplan check now reads the floorplan that the scan swap stage writes
and holds its start utilization to 54% within 0.6 of a point, which is what
one 1.728 um width step moves it. On the outline of f632b45 it fails::

  FAIL start utilization 47.38% of the core (155.520 x 128.520 um), target 54.0 +- 0.6%

The floorplan stage now counts each flop at its scan twin's size, lays out
the core, counts the taps that it gets, and sets the width to the nearest
step for 54%. The bank row then takes what width there is: three logic
strips of a set width between the banks, and the rest as the west channel
for the 940 pins beside the row. The stage stops if the channel needs more
than a set share of its M3 and M5 tracks.

2 Cause
=======

The cells with scan twins and taps take 3,850 um² and the SRAMs 5,618 um²,
so 54% asks for a die of 138.24 um. The four banks take 66.9 um of it. The
west channel of f632b45 was sized at half of its M3 and M5 tracks, and the
strips between the banks at 14 um, below which a row beside a macro would
lose its taps. Together they needed 157.2 um. The strips carry the 267
wires of one bank (read data at the south end of its pin edge, write data
above, address and controls at the north end) and are open at both ends,
so 12 um leaves them at about half of their M3 and M5 tracks. The channel
then gets 27.2 um, and the 940 pins beside the row take 71% of its vertical
tracks. Bank 0 faces the same channel, and its 267 nets raise that to about
91% where they all cross, so the channel was judged by the router and not by
the share alone.

3 Tries
=======

Each try ran from the same synthesis to global routing with 4 threads. The
first routes overflowed on all of them, and the router's later passes left
edges above the adjusted capacity but none short of tracks. Tries A and B
went on to detailed routing and the ECO round.

===== ========== =========== ========= ========== =============== ============ ========== ======== =====
Try   Strips     West        Channel   Die (um)   Start           Edges short  GR setup   Routed   Cells
      (um)       channel     track                utilization     first route  (ps)       markers
                 (um)        use
===== ========== =========== ========= ========== =============== ============ ========== ======== =====
f632b 14.0       38.7        50%       157.248    47.4%           14,037       -79.0      0        31,119
C     14.0       33.2        58%       150.336    49.6%           11,743       -61.5      -        -
B     10.0       33.2        58%       138.240    54.0%           16,291       -121.2     0        35,106
A     12.0       27.2        71%       138.240    54.0%           16,030       -55.0      0        32,638
===== ========== =========== ========= ========== =============== ============ ========== ======== =====

Try B, with the narrowest strips, routed clean but needed 2,500 more cells
of repair, because the write data paths from the configuration registers to
the banks grew longer. Try A kept the strips at 12 um, where the taps
still fit, and was taken. The flow's own figures after its ECO round were
+10.1 ps setup and +10.0 ps hold.

4 Result
========

The slice of try A is 138.24 x 129.6 um (17,916 um²), within the outline
goal of 19,500 um², and starts at 53.97%. Sign-off's slack, electrical and
clock checks on it (``--only slack,electrical,clocks``, commit cb96343)
gave::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed

with setup +18.1 ps at SS and hold +8.5 ps at FF in the functional mode.
The whole sign-off run of the slice is recorded with the top's.

5 Not checked
=============

The pin order and the bank arrangement are unchanged, so the design review
was not held again. Try C, which kept the 14 um strips, was not routed in
detail, since it cannot reach 54%.
