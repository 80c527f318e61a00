=====================================
Slice global route: channels to banks
=====================================

The first global route of the slice, on the floorplan of commit 404a7a7,
failed with overflow over a third of the die. This run and the tries that
followed set the floorplan and placement settings of the routed slice.

1 Cause
=======

The four banks fill 84 um of the 129.6 um height along the north edge and
block M1 to M4. M5 runs north to south, so a wire beside the bank row can
only leave southward. The 16.6 um strip west of bank 0 had to carry the
wires of 855 spine pins beside the row, and the strips between the banks
open only at their south ends. Global placement at a density of 0.60 then
packed the logic against the west edge and into the strips, and left the
strips beside banks 2 and 3 and the south-east corner empty. The picture
below shows the placement with the congested gcells in red.

.. image:: images/slice_congestion_before.png

The router's report on that placement reads::

  [WARNING GRT-9012] 35% of the die asks for more than detailed routing can fill,
        up to 421% near (17.1, 124.3) um. With 30949 tracks over 115% and 15027 gcell
        edges short of free tracks ...
  [WARNING GRT-1285] 1415 nets must cross the edge of the area from (33.1, 45.0) to
        (50.7, 129.6) um, but at these settings the router counts 676 tracks across it

A count of the cells in the strip between banks 0 and 1 found 1,254 cells,
most of them the and-or cells of the write data multiplexer of bank 1.
Placed there, the multiplexer pulls all 896 source head bits into the strip
through its mouth, where its 128 outputs alone would do.

2 Fix
=====

Three changes, each judged at global route, removed the overflow.

* A west channel sized for the pins beside the bank row. The floorplan
  counts those pins and gives them M3 and M5 at half their tracks, which
  makes the channel 38.7 um wide and the die 157.248 um.
* A channel of 8.1 um above the bank row, so that each strip opens at its
  north end too, where the address and control pins of the banks are.
* Full placement blockages over the strips and the north channel during
  global placement only, with a placement density of 0.45. The write
  multiplexers then sit at the strip mouths, and legalization, the tree
  and the repairs may still use the strips.

The route adjustment was also lowered from 0.25 to 0.15, and the detailed
router still closed without violations.

3 Results
=========

The table below gives the first global route of each try.

= ============================================ ========= ========== ============= ===================
# Floorplan and placement                      Adjust    Die (um)   Die over 100% Gcell edges short
= ============================================ ========= ========== ============= ===================
1 commit 404a7a7, density 0.60                 0.25      134.784    31%           15,961
2 same                                         0.15      134.784    35%           15,027
3 same, density 0.45                           0.25      134.784    36%           19,490
4 west channel, density 0.60                   0.25      153.792    19%           10,507
5 west channel, strips at 10%, density 0.45    0.25      153.792    11%           2
6 and the north channel                        0.15      157.248    8.6%          82
7 and the north channel blocked, strips at 0%  0.15      157.248    3.9%          0 (routed)
= ============================================ ========= ========== ============= ===================

On try 7 the first route ended with 100 gcell edges over the adjusted
capacity, all with free tracks, and the incremental route after repair
with 330. Detailed routing then closed with no violation.

4 Not checked
=============

The wider slice changes the top. Two columns of slices and the spine now
need about 45 um more than the 345 um of the first plan. The rotated bank
column that would avoid the dead-end strips was not tried, because the
floorplan checks hold the banks unrotated.
