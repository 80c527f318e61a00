====================================
Top repair against the slice budgets
====================================

On release 1.1 ``make port-budgets`` missed once, at u_slice_3/scan_out[5],
by 16.2 ps. The top's repair timed every slice by its real Liberty view,
in which that crossing still had slack, so nothing repaired it. With
``TOP_BUDGET_VIEWS=1`` the flow times the slices by views of their budgets
from the clock tree to the last sign-off ECO round (integration notes,
section 10.4). The switch is off by default. These runs were made on the
flow of commit 8c101b4, before the later changes of the drain ready record. This record
compares those views with the port budget rules on a routed top, and then
lays out the top with them, first from placement on and then from the
clock tree on.

Run 1: budget views against the rules on a routed top
=====================================================

What was run
------------

The budget views were written from the slice's real views of commit
37fca4c. A routed top of the drain relay flow from before release 1.1
(the layout of its third sign-off ECO round, with the flow's own
extraction) was timed twice in the layout tool, once with the slices' real
views and once with their budget views, in the functional mode with setup
at SS and hold at FF. ``make port-budgets`` ran on the same top netlist
and parasitics, with the slice's sign-off netlist and parasitics.

Results
-------

On this layout ``make port-budgets`` misses 5 of 288 group checks, all at
setup. The real views hide every one of them, and the budget views show
each as a miss. Slack and margin are in ps.

============================= ========= =========== ====
Slice pin                     Real view Budget view Rule
============================= ========= =========== ====
u_slice_1/cfg_base[69]        +118.5    -19.6       -9.8
u_slice_2/cfg_base[8]         +118.7    -34.6       -16.8
u_slice_3/cfg_base[69]        +90.1     -50.3       -25.9
u_slice_6/bc_data[439]        +59.0     -18.4       -0.7
u_slice_7/cfg_base[8]         +99.2     -46.8       -22.5
============================= ========= =========== ====

The table below compares single pins, setup at SS above and hold at FF
below. The spread is the late less the early clock arrival at the slice's
clock pin in the top's own timing. The last column is the budget view's
slack with the spread added back, less the rule's margin.

============================= ===== ========= =========== ====== ====== ===========
Slice pin                     Check Real view Budget view Rule   Spread Difference
============================= ===== ========= =========== ====== ====== ===========
u_slice_3/scan_out[5]         setup +148.7    -12.3       +33.5  40.8   -5.0
u_slice_3/scan_out[2]         setup +169.7    +38.0       +82.4  40.8   -3.6
u_slice_3/credit_return[3]    setup +108.9    +78.9       +120.1 40.8   -0.5
u_slice_3/drain_valid         setup +313.2    +279.1      +321.7 40.8   -1.8
u_slice_7/err_duplicate[5]    setup +143.9    +104.2      +145.6 40.7   -0.7
u_slice_0/drain_data[7]       setup +494.2    +468.6      +500.2 31.8   +0.2
u_slice_3/cfg_base[5]         setup +138.7    +9.5        +33.9  40.8   +16.4
u_slice_3/bc_data[0]          setup +246.3    +185.0      +209.3 40.8   +16.5
u_slice_3/drain_ready         setup +221.5    +218.6      +244.2 40.8   +15.2
u_slice_1/scan_in[0]          setup +217.3    +127.8      +138.4 26.0   +15.3
u_slice_3/scan_out[5]         hold  +294.0    +285.0      +299.2 29.0   +14.8
u_slice_3/drain_valid         hold  +141.8    +118.0      +137.6 29.0   +9.3
u_slice_0/drain_data[7]       hold  +61.3     +48.7       +48.2  19.7   +20.2
u_slice_3/drain_ready         hold  +100.4    +63.8       +89.5  29.0   +3.2
u_slice_2/rst_n               hold  +77.6     +6.9        +28.4  24.2   +2.7
u_slice_0/bc_data[0]          hold  +94.2     +57.1       +67.4  19.7   +9.4
============================= ===== ========= =========== ====== ====== ===========

The spread at the slice clock pin is 31.8, 26.0, 34.0 and 40.8 ps at SS in
rows 0 to 3, and 19.7, 18.4, 24.2 and 29.0 ps at FF. At output setup the
budget view agrees with the rule to within 5 ps once it is added back. At
input setup it stays 15 to 17 ps above: the view's longest clock tree path
stands 11.6 to 12.0 ps above the mean late arrival of the slice's registers
in flat timing, and the top's check takes 3.7 to 4.9 ps of clock
reconvergence credit that the rule does not. At hold the wire between the
top's driver and the pin, which the rule does not count, adds 3 to 20 ps.
The view's shortest clock tree path stands 1.8 to 2.8 ps above the mean
early arrival.

Every pin in the table is stricter in the budget view than in the rule,
except u_slice_0/drain_data[7] at hold, which is 0.5 ps more lenient.

Run 2: the whole top with budget views from placement on
=========================================================

What was run
------------

``make build/age_top/7_4_signoff_eco.odb TOP_THREADS=3 SIGNOFF_JOBS=3`` on
commit 8741259, which reads the budget views in every stage from global
placement on. The comparison is the same flow on its parent commit 8c101b4
with the real views, run with 8 threads. Both flows are deterministic: the
first stages of run 3 below, which read the real views, reproduced that
run's placement figure for figure. Figures are the flow's own at SS, each
judged by the views that the run read, and ``make port-budgets`` ran on
each run's final netlist and flow extraction, with the slice's sign-off
netlist and parasitics.

Results
-------

The table below gives the worst setup slack of each stage and the hold
buffers that repair added.

=================== ============================ ============================
Stage               Real views (8c101b4)         Budget views (8741259)
=================== ============================ ============================
detailed placement  -157.0 ps, bc_valid[5] of    -361.7 ps, relay 7 to
                    u_slice_3                    station 7
clock tree          -165.3 ps, 2,425 hold        -402.4 ps, 3,394 hold
                    buffers                      buffers
global route        -132.4 ps, 848 hold buffers  -192.5 ps, 2,147 hold
                                                 buffers
routed, ECO         +1.5 ps                      -108.0 ps
sign-off ECO 3      +5.5 ps, hold +4.9 ps        -142.5 ps, hold +3.4 ps
hold cells at end   4,035                        6,029
port budgets        no miss, setup +32.7 ps,     8 misses, worst -119.5 ps
                    hold +29.1 ps                (u_slice_3/bc_valid[6])
=================== ============================ ============================

Both worst figures at global route are on ``scan_en``, which both sign-off
modes hold constant. Global route left 1,601 and 1,237 tracks over the
adjusted capacity, and no detailed route left a marker.

Timed with the budget views, the final layout of the real views passes
every crossing at setup and hold, so on this commit the real views already
close the budgets on the flow's parasitics. The budget views took the
placement elsewhere. After detailed placement, timed with the real views,
the broadcast valid from the spine station to u_slice_3 arrives at 899 ps
against 757 ps in the real views' placement, through a chain of 12
buffers. Repair could not recover it, and the repair of each later stage,
which works from the worst end, left the configuration, scan and broadcast
data inputs and the scan outputs of rows 3 and 7 short by 5 to 19 ps.

Run 3: real views in placement, budget views from the clock tree on
====================================================================

What was run
------------

The flow of commit d749936, in which placement reads the real views and
every stage from the clock tree on reads the budget views, on the same
inputs as run 2, through the last sign-off ECO round at 3 threads. After
the last round, ``signoff run signoff/age_top.toml --only parasitics`` was
run on the final layout into a folder of its own, which also times it, and
``make port-budgets`` ran on both that extraction and the flow's own.

Results
-------

Placement reproduced that of the real views figure for figure. The table
below continues the comparison of run 2.

=================== ============================ ============================
Stage               Real views (8c101b4)         Budget views from the tree
=================== ============================ ============================
clock tree          -165.3 ps, 2,425 hold        -143.9 ps, 2,485 hold
                    buffers                      buffers
global route        -132.4 ps, 848 hold buffers  -49.7 ps, 1,621 hold
                                                 buffers
routed, ECO         +1.5 ps                      +3.3 ps
sign-off ECO 3      +5.5 ps, hold +4.9 ps        +10.2 ps, hold +5.9 ps
hold cells at end   4,035                        4,833
buffers at end      19,174                       18,366
port budgets, flow  no miss, setup +32.7 ps,     no miss, setup +73.1 ps,
extraction          hold +29.1 ps                hold +49.4 ps
=================== ============================ ============================

Timed with the budget views at global route, the layout of the real views
has 1,024 slice inputs short at setup (worst -104.3 ps, TNS -22.9 ns) and
35 slice outputs short at hold (worst -19.3 ps). This run has 9 inputs
short at setup (worst -36.5 ps, u_slice_1/scan_in[2]) and none at hold.
The worst setup figure at global route is again ``scan_en``.

On the final layout, sign-off's own extraction and timing, with the real
views, give the figures below::

  setup/func/SS   +13.6 ps  u_drain_3.u_entries.skid_q[4]$_DFF_P_/D
  hold/func/FF    +5.6 ps   u_spine_s0.g_lane[1].data_q[98]$_DFF_P_/SI
  PASS port budgets: 288 groups and placements within the slice budgets

On sign-off's extraction the worst port budget margins are +53.9 ps at
setup (u_slice_3/bc_valid[5]) and +48.3 ps at hold
(u_slice_0/drain_data[94]), in both modes.

What is open
============

The budget views cost about 800 hold cells (20%) on this layout, most of
them for the clock spread at the slice pins, which the views charge in
full. No whole sign-off and no flat timing were run on the layout of run 3,
and the hand-off views of the top were not written from it. The slice's
budget views were checked against flat timing on one layout only, and
their longest clock tree path stands 10 to 12 ps above the flat mean late
arrival, which a slice with a different tree may not repeat.
