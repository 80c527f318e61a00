==================================
Pyroxenite-AGE integration notes
==================================

Pyroxenite-AGE (``age_top``) lands the all-gather traffic of one link plane,
and an accelerator places one engine for each of its four planes. Each engine
connects to seven receive links, to the NoC bridge through eight drain ports,
and to the fabric through an AHB-Lite slave. It is delivered as a hard block
of 347.328 x 596.160 um with all signal pins on its south edge, in the order
of section 9. The port
and register rules are those of the Pyroxenite-AGE interface specification.

1 Connections
=============

The interfaces and their budgets are listed below. Budgets count from the
mean clock arrival at the block's port registers. Every input is specified
with a ``BUFx4_ASAP7_75t_R`` driver and every output with a 10 fF load.

==================== ===================== ======== ===========================
Interface            Connects to           Clock    Budget
==================== ===================== ======== ===========================
``rx<s>_*`` inputs   receive link s        ``clk``  380 ps input delay
``rx<s>_credit``     receive link s        ``clk``  420 ps output delay
``drain<k>_*``       NoC bridge            ``clk``  470 ps input and output
AHB-Lite             fabric interconnect   ``hclk`` 1.0 ns input and output
``scan_*``           test controller       shift    3.0 ns at a 10 ns period
==================== ===================== ======== ===========================

``clk`` has a period of 943 ps and ``hclk`` of 2.0 ns, and the two are
asynchronous. In scan shift both run at 10 ns with ``scan_en`` high.
``scan_en`` must be low in functional operation. The 68 scan chains end on
``scan_in[67:0]`` and ``scan_out[67:0]``.

2 Link layer
============

The link layer of each receive port must meet the requirements below.

* It keeps one credit count and presents a flit only while the count is above
  zero. Each flit spends one credit, duplicates included.
* It clears its count whenever ``rst_n`` is asserted. The engine returns no
  credit until the first accepted LOAD after the reset, and then 4 credits on
  every port, one per cycle. Later LOADs return none.
* It may spend a returned credit from the cycle after it samples the pulse. A
  credit then comes back 3 cycles after it was spent, so 4 credits keep one
  flit per cycle if the link adds no more than one cycle of its own.
* For each source, it presents offset o only after every offset up to and
  including o - S has been presented once, where S is the region of that
  source in lines. A larger replay distance can stop the port for good.
* A replayed copy lags the lowest offset not yet presented by at most S.
* Receive port s carries only the flits of source s.

A flit presented while the core is in reset, or before the first LOAD after
a core reset, is ignored and returns no credit.

3 Drain side
============

The NoC bridge receives the lines of slice k on drain port k, with a transfer
in each cycle in which valid and ready are both high. It may hold
``drain<k>_ready`` low for any number of cycles. A stalled drain port fills
its slice and then stops the receive links through their credits, so the
rate of 6.65 flits per cycle holds only while all eight drain ports are
ready. Lines of one source and slice arrive in offset order. The order
between sources and between slices is free.

4 Reset sequencing
==================

All registers of the engine use synchronous reset, so each clock must run
while its reset is low. Each reset must be held low for at least 4 cycles of
its clock. ``rst_n`` may be asserted and released at any time. ``hresetn``
may be asserted at any time and must be released synchronously to ``hclk``.
At power-up the two resets may be released in either order.

Either domain can be reset while the other runs. The table below gives what
each reset does and what the system must do about it.

================== =============================== ================================
Reset              Effect                          Action
================== =============================== ================================
``rst_n`` alone    Landed data is lost, pointers   Link layers clear their credit
                   and counters return to 0, link  counts. Software repeats the
                   credits are withheld. The       LOAD, after which the links get
                   configuration copy is kept.     4 credits again.
``hresetn`` alone  The AHB slave and handshake     A transfer in progress is lost.
                   control return to reset. The    A LOAD that it cut off may or may
                   staging registers and the core  not have been taken, and is
                   traffic carry on.               repeated.
================== =============================== ================================

While the core is in reset, which lasts up to 8 ``clk`` cycles after
``rst_n`` rises, the receive ports ignore flits and the drain ports hold
valid low.

5 Software
==========

5.1 Loading a configuration
---------------------------

Offsets run on from one transfer to the next, so a LOAD is needed only after
a core reset or to change the regions or the chunk size. The sequence is:

1. Stop the peers from sending on this plane.
2. Wait until all lines have drained and STATUS.IDLE reads 1.
3. Write CHUNK and REGION0 to REGION6. Regions must not overlap.
4. Write CTRL with LOAD set.
5. If the write ends OKAY, restart the peers at offset 0.

An accepted LOAD clears CHUNK_COUNT and DUP_COUNT and sets the drain pointers
to 0. The first one after a core reset also sets STATUS.LINK_ENABLED and
starts the link credits.

5.2 ERROR responses
-------------------

A transfer that ends in ERROR changes no register. The table below gives the
meaning of each ERROR and the usual response of software.

================================================= ================================
Cause                                             Response
================================================= ================================
size other than 32 bits, or unaligned address     driver fault, fix the access
address that holds no register                    driver fault, fix the access
write to a status register                        driver fault, fix the access
LOAD while the core is not idle                   wait for STATUS.IDLE, repeat
LOAD or status read while the core is in reset    repeat after the core reset
================================================= ================================

A LOAD or status read never waits on a core in reset. Each ends within 8
``hclk`` cycles of ``rst_n`` falling.

6 Clock insertion delay
=======================

The budgets of section 1 count from the mean clock arrival at the port
registers, and the registers of each interface lie within 5% of the period of
each other. The clocks of the link, bridge and fabric registers outside the
engine are balanced against the insertion delay from the engine's clock pin
to those port registers, given below. The figures come from the routed
top of commit e75d7ef, read from its final database by the flow's timer on
the flow's own extraction, and are not sign-off figures. The spread is the largest distance
of a register from the group's mean, in percent of the period.

==================== ======== ============== ============== ==========
Port registers       Clock    SS (ps)        FF (ps)        Spread
==================== ======== ============== ============== ==========
receive capture      ``clk``  501.4          312.7          0.78%
link credit          ``clk``  490.9          307.3          0.81%
drain data           ``clk``  503.9          314.8          2.23%
drain ready          ``clk``  496.5          310.8          1.47%
AHB-Lite inputs      ``hclk`` 148.1          94.5           0.05%
AHB-Lite outputs     ``hclk`` 148.1          94.3           0.06%
==================== ======== ============== ============== ==========

7 Power
=======

The engine takes its supply from a bump array with one bump of each rail
every 50 um in each direction. For sign-off the VDD bumps stand at
(25 + 50i, 25 + 50j) um and the VSS bumps at (50 + 50i, 25 + 50j) um from
the die's lower left corner, and each bump feeds the M9 straps under its
16 um pad. The supply network from the bumps to the cells is listed below.

============ ================================== ===============================
Layer        Straps of each rail                Where
============ ================================== ===============================
M9           2.0 um every 6.25 um, vertical     whole die
M8           1.6 um every 12.5 um, horizontal   whole die
M8           0.96 um every 3.2 um, horizontal   over each slice
M6           0.288 um every 12.5 um             where the top has cell rows
M5           0.12 um every 4.32 um              where the top has cell rows
M5, slice    0.12 um every 5.4 um per pair      inside each slice, its pins
M1, M2       cell rails                         cell rows of both levels
============ ================================== ===============================

Via stacks join M5 to M8 wherever an M5 strap crosses an M8 strap of its
rail, so each slice strap meets a stack of its rail every 3.2 um. The
static IR drop must be at most 3% per rail from the bumps to the cells,
which the design shares as 2.0% in the top and 1.0% in each slice, since
the drops of the two levels add. The SRAMs are counted at their estimated
3 mW each, 96 mW for the 32 macros, so every drop and power figure here is
an estimate. The drops of the release run are given in section 12.

8 Hand-off views
================

``make handoff`` writes every view of both levels into ``build/handoff``,
one folder a level, and ``make signoff`` ends with it. The folder is written
afresh on each run. The corners ``slow``, ``typical`` and ``fast`` are the
ASAP7 SS, TT and FF corners. The table below lists the files of each level
and how they were made.

=============================== ================================ ================================================
View                            Files                            Made by
=============================== ================================ ================================================
GDS, slice                      ``age_slice.gds``                slice layout with the cells' GDS, SRAMs empty
GDS, top                        ``age_top.gds``                  top layout with the slice and cell GDS merged
LEF abstract                    ``<level>.lef``                  layout tool on the routed level, every layer
                                                                 closed over the die
Liberty, per corner             ``<level>_<corner>.lib``         layout tool, each corner read alone, without
                                                                 the input driving cell
netlist                         ``<level>.v``                    sign-off's export of the routed level
SPEF, per corner                ``<level>_<corner>.spef``        sign-off's extraction
SDC, per mode                   ``<level>_func.sdc``,            the constraints of each mode
                                ``<level>_shift.sdc``
=============================== ================================ ================================================

The slice's timing views are written from the flow's own extraction of the
slice, and the top's from sign-off's parasitics of the same corner, with the
slices' views at that corner. The three SPEF files of a level hold the same
parasitics, because the kit has one set of extraction rules. The top's views
leave out exceptions given with ``-to``, which are the bounds of the
crossings between ``clk`` and ``hclk``. The supply pins of the top's abstract
are the M9 stubs at its north and south edges. The bumps of section 7 land on
the M9 straps, which the abstract closes as obstruction, so their places are
taken from the top's GDS. The SDC files source the port budget procedures of
the sign-off command, which must be available where they are read.

The folder also holds the files below, which are handed over with the views.

=============================== ================================================
File                            Content
=============================== ================================================
``budgets/``                    slice port budgets, as written by
                                ``make port-budgets``
``pin_order.csv``               pin order of both levels (section 9)
``bus_plan.rst``,               bus plan, with each spine bus's width, stations,
``bus_plan.csv``                layers and the slices it crosses
``MANIFEST.csv``                size and SHA-256 of every other file
=============================== ================================================

``make handoff`` fails when the budgets folder is missing or empty. Before
the manifest is written, a check reads each LEF and Liberty view back in the
layout tool and compares its pins with the ports of the level's netlist. A
view fails when it is missing, empty or unreadable, or when it lacks a port,
has a pin that the netlist lacks, gives a pin the wrong direction, or has a
LEF pin without a shape. The project's own checks run it once on a bad input,
an abstract without one bit of a bus, which it must fail.

The views of the routed top of commit e75d7ef were written and checked in
this way, on 4 threads, with the results below. Its run made no port
budgets, so that step was run on a stand-in folder and the budgets are
unchecked.

=============================== ================== ========================
Step                            Time               Result
=============================== ================== ========================
top abstract                    1 s                2,404 pins
top Liberty, each corner        5 s                2,404 pins
view check, both levels         under 1 s          every port in every view
whole ``make handoff``          19 s               26 files, 800 MB
=============================== ================== ========================

9 Pin order
===========

Every top port is on the south edge, with the centre of its pin 0.120 um
inside the edge, and the pins alternate between M5 and M7. Every slice pin is
on M4 at the spine edge. ``scripts/pin_order.py`` reads both orders from the
routed top's DEF and the slice's abstract, and writes ``pin_order.csv`` with
each port's group, direction, layer and position. Inside a group the pins
follow the port declaration. The tables below were generated by that script
from the routed top of the release run (section 12).

The top's ports are listed below by interface group, from west to east. The
clock, reset and scan group (``clk``, ``rst_n``, ``scan_en``, ``scan_in``
and ``scan_out``) sits at the foot of the spine. ``hclk`` and ``hresetn``
enter with the AHB-Lite port.

================ ===== ====== ============ =========== ============ ============
Group            Ports Layers First x (um) Last x (um) First port   Last port
================ ===== ====== ============ =========== ============ ============
rx0              143   M5, M7 56.076       69.708      rx0_valid    rx0_credit
drain0           146   M5, M7 69.776       83.724      drain0_valid drain0_ready
rx1              143   M5, M7 83.792       97.424      rx1_valid    rx1_credit
drain1           146   M5, M7 97.548       111.440     drain1_valid drain1_ready
rx2              143   M5, M7 111.564      125.196     rx2_valid    rx2_credit
drain2           146   M5, M7 125.264      139.212     drain2_valid drain2_ready
rx3              143   M5, M7 139.280      152.912     rx3_valid    rx3_credit
drain3           146   M5, M7 153.036      166.928     drain3_valid drain3_ready
clock reset scan 139   M5, M7 167.052      180.300     clk          scan_out[67]
rx4              143   M5, M7 180.368      194.000     rx4_valid    rx4_credit
drain4           146   M5, M7 194.124      208.016     drain4_valid drain4_ready
rx5              143   M5, M7 208.140      221.772     rx5_valid    rx5_credit
drain5           146   M5, M7 221.840      235.788     drain5_valid drain5_ready
rx6              143   M5, M7 235.856      249.488     rx6_valid    rx6_credit
drain6           146   M5, M7 249.612      263.504     drain6_valid drain6_ready
drain7           146   M5, M7 263.628      277.520     drain7_valid drain7_ready
AHB-Lite         96    M5, M7 277.644      286.736     hclk         hresp
================ ===== ====== ============ =========== ============ ============

``make floorplan-check-top`` holds the routed top to this order. Every
signal port must lie on the south edge and in one group, no pin of another
group may lie inside a group's span, and the groups must run from west to
east in the order above.

The slice's pins are listed below from south to north. Their centres lie at
x = 0.120 um in the east column (R0) and at x = 138.120 um in the west
column, whose slices are placed MY. Mirroring changes only x, so y and the
layer, and therefore the order along the spine, are the same in both
columns.

================ ==== ====== ============ =========== ================ ================
Group            Pins Layers First y (um) Last y (um) First pin        Last pin
================ ==== ====== ============ =========== ================ ================
drain            143  M4     3.468        17.100      drain_valid      drain_ready
credit return    7    M4     17.196       17.772      credit_return[0] credit_return[6]
chunk end        1    M4     17.868       17.868      drain_chunk_end  drain_chunk_end
error            7    M4     17.964       18.540      err_duplicate[0] err_duplicate[6]
idle             1    M4     18.636       18.636      idle             idle
broadcast lane 0 139  M4     18.732       31.980      bc_valid[0]      bc_data[127]
broadcast lane 1 139  M4     32.076       45.324      bc_valid[1]      bc_data[255]
broadcast lane 2 139  M4     45.420       58.668      bc_valid[2]      bc_data[383]
broadcast lane 3 139  M4     58.764       72.012      bc_valid[3]      bc_data[511]
broadcast lane 4 139  M4     72.108       85.356      bc_valid[4]      bc_data[639]
broadcast lane 5 139  M4     85.452       98.700      bc_valid[5]      bc_data[767]
broadcast lane 6 139  M4     98.796       112.044     bc_valid[6]      bc_data[895]
configuration    127  M4     112.140      124.236     cfg_base[0]      cfg_load
clock reset scan 19   M4     124.332      126.060     clk              scan_out[7]
================ ==== ====== ============ =========== ================ ================

10 Slice port budgets
=====================

Every ``age_slice`` instance is built and signed off against one set of
port budgets, which the slice's implementation and mode constraints put on
every spine port. A budget is the delay outside the slice, counted from the
rising edge of ``clk`` at the mean clock arrival of the slice's registers
(section 10.1). The maximum and minimum delay of each port group are given
below in picoseconds.

========================= ============================================= ====== ========== ==========
Port group                Ports                                         Dir    ``func``   ``shift``
========================= ============================================= ====== ========== ==========
broadcast                 ``bc_valid``, ``bc_line``, ``bc_data``        in     550 / 0    3000 / 0
configuration             ``cfg_base``, ``cfg_mask``,                   in     550 / 0    3000 / 0
                          ``cfg_chunk_mask``, ``cfg_load``
reset and scan enable     ``rst_n``, ``scan_en``                        in     550 / 0    3000 / 0
credit return             ``credit_return[6:0]``                        out    550 / 0    3000 / 0
duplicate error and idle  ``err_duplicate[6:0]``, ``idle``              out    550 / 0    3000 / 0
drain out                 ``drain_valid``, ``drain_src``,               out    550 / 0    3000 / 0
                          ``drain_line``, ``drain_data``,
                          ``drain_chunk_end``
drain ready               ``drain_ready``                               in     550 / 0    3000 / 0
scan data                 ``scan_in[7:0]``, ``scan_out[7:0]``           both   550 / 0    3000 / 0
========================= ============================================= ====== ========== ==========

``clk`` has a period of 943 ps in ``func`` and 10 ns in ``shift``, and the
slice's constraints add 28 ps of setup and 8 ps of hold uncertainty.
``scan_en`` is held low in ``func`` and high in ``shift`` by case analysis,
so it has no timing in either mode.

10.1 Reference
-------------

The slice's constraints take the mean clock arrival over all of the slice's
rising-edge registers, midway between the early and the late arrival, with
the SRAMs and clock gates left out. Each budget then counts from the
register whose clock pin lies nearest that mean. The slice's own timing
launches its inputs at the late arrival of that pin and captures its
outputs at the early arrival, and hold takes the reverse. The slice's
port registers lie within 14.9 ps of the mean in its sign-off run of
commit f632b45.

In the flat design each instance ``u_slice_<k>`` gets its own reference.
Over the same registers of the instance, the mean of the early clock
arrivals (R\ :sub:`early`) and the mean of the late ones (R\ :sub:`late`)
are taken at the corner of the check. R\ :sub:`late` stands where the
slice's timing takes the late arrival of its reference pin, and
R\ :sub:`early` where it takes the early one.

10.2 Figures and rules
---------------------

Each figure is read at the leaf pins of the net that crosses the slice
boundary, and the whole wire of that net is charged to the top. Setup reads
the slice's side of the net, which is the arrival at the slice's input
loads and the required time at the slice's output driver. Hold reads the
top's side, which is the arrival at the top's driver and the hold required
time at the top's loads. On the worst broadcast net of ``u_slice_7`` this
adds 15.6 ps at SS, from the top's driver to the slice's input buffer.

A port group meets its budget in a placement when every timed port of the
group meets the rule below, with T the period.

=============== ========= ============================================ ===================================
Check           Ports     Figure                                       Rule
=============== ========= ============================================ ===================================
setup at SS     inputs    latest arrival − R\ :sub:`late`              at most the maximum budget
setup at SS     outputs   earliest required time − R\ :sub:`early`     at least T − 28 ps − maximum budget
hold at FF      inputs    earliest arrival − R\ :sub:`early`           at least the minimum budget
hold at FF      outputs   latest hold required time − R\ :sub:`late`   at most 8 ps − minimum budget
=============== ========= ============================================ ===================================

In ``func`` the top must leave at least 365 ps after the reference at a
slice output, so that its own path from the pin to its capturing register,
with that register's setup time and clock offset, takes at most 550 ps. In
``shift`` it must leave 6,972 ps. The hold rule for outputs allows the top's
hold requirement to reach 8 ps after the reference, as the slice's own hold
check with a minimum output delay of 0 ps assumes.

The top's mode constraints are read as in flat timing, so the top's own
port budgets count from the mean arrival at the top's registers, as in the
top's sign-off, where each slice is a macro.

10.3 Check
---------

``make port-budgets`` times the flat design from the netlists and extracted
parasitics of both levels' sign-off runs, in one session for each mode and
check, and reads the budgets from the slice's mode constraints. It writes
the worst port of each group, placement, mode and check to
``build/age_top/port_budgets/port_budgets.csv`` and a table of margins to
``port_budgets.txt`` beside it. The check fails on any of the following:

* a group that misses its budget in any placement
* a port that belongs to no group or has no budget, or a group with no
  timed port
* a data pin launched by anything but the rising edge of ``clk``, or a pin
  that is neither timed nor constant
* a missing input, a session that stops or runs past 30 minutes, or a line
  of its output that cannot be read

It is seen to fail on a slice budget file that holds ``drain_ready`` to
250 ps (``make checks-fail-once-signoff``). Setup at FF and hold at SS are
not checked, and neither is the boundary's electrical side, which is the
slew that the top's drivers give the slice inputs and the load that the
top puts on the slice outputs against the budgeted 10 fF.

11 Port budgets in the eight placements
=======================================

The check was run on the routed top of commit e75d7ef and the slice of
commit f632b45, with the netlists and parasitics of both levels' sign-off
runs, as ``make port-budgets`` with ``SIGNOFF_SLICE`` and ``SIGNOFF_TOP``
set to the output folders of those runs. It finds 28 misses in 288 groups and placements, and it fails. The
constraints and the design were left as they are. Flat timing of the
functional mode passes on the same layout (run record "Top layout closure
and sign-off ECO rounds", section 5), because the slice's own paths at the
missed ports are much shorter than their budgets allow.

11.1 Reference by placement
---------------------------

The references of the eight placements are given below in picoseconds.
The clock trunk is a chain of four buffers up the spine, and row k takes
its clock from buffer k (``clk_trunk_<k>``), so the reference rises by 123
to 193 ps from row 0 to row 3. The top's own mean arrival in its sign-off run is
507.8 ps at SS and 320.5 ps at FF.

==================== ======= ======= ======= ======= ======= ======= ======= =======
Reference            0       1       2       3       4       5       6       7
==================== ======= ======= ======= ======= ======= ======= ======= =======
SS, R\ :sub:`early`  343.2   413.0   469.1   512.7   343.6   414.2   469.3   512.8
SS, R\ :sub:`late`   400.6   479.6   543.5   593.5   401.1   481.1   543.7   593.6
FF, R\ :sub:`early`  224.5   275.4   314.6   347.2   224.9   276.5   314.8   347.2
FF, R\ :sub:`late`   259.9   317.5   362.1   399.5   260.4   318.8   362.3   399.6
==================== ======= ======= ======= ======= ======= ======= ======= =======

11.2 Margins
------------

The tables below give the worst margin of each group in each placement
(``u_slice_0`` to ``u_slice_7``) in picoseconds. A negative margin is a
miss. Setup in the functional mode is given first.

========================== ======= ======= ======= ======= ======= ======= ======= =======
``func``, setup at SS      0       1       2       3       4       5       6       7
========================== ======= ======= ======= ======= ======= ======= ======= =======
broadcast                     40.8    42.9    12.4     3.5    38.1    41.6    10.1     2.6
configuration                 58.8    78.4    70.7    76.1    92.3   116.0    87.3    81.3
reset and scan enable         73.6   338.0   406.5   308.8   184.2   302.1   391.7   275.7
credit return                222.9   175.4    87.5    -9.6   204.2   234.4    58.7   -22.0
duplicate error and idle     142.2   243.4   144.4    26.4   206.0   229.5   128.9     6.2
drain out                    137.4   118.8    39.8   -64.5    91.5   218.6    38.6   -26.8
drain ready                  212.8   186.1   231.8   212.4   218.3   223.1   228.4   203.9
scan data in                  51.8    40.2    72.2    75.7    72.8    47.0    36.6    39.6
scan data out                 72.0    99.1   124.5    22.6     8.5   102.9    88.9    20.5
========================== ======= ======= ======= ======= ======= ======= ======= =======

Setup in the shift mode is given below.

========================== ======= ======= ======= ======= ======= ======= ======= =======
``shift``, setup at SS     0       1       2       3       4       5       6       7
========================== ======= ======= ======= ======= ======= ======= ======= =======
broadcast                   2490.8  2492.9  2462.4  2453.5  2488.1  2491.6  2460.1  2452.6
configuration               2508.8  2528.4  2520.7  2526.1  2542.3  2566.0  2537.3  2531.3
reset and scan enable       2523.6  2788.0  2856.5  2758.8  2634.2  2752.1  2841.7  2725.7
credit return               2672.9  2625.4  2537.5  2440.4  2654.2  2684.4  2508.7  2428.0
duplicate error and idle    2592.2  2693.4  2594.4  2476.4  2656.0  2679.5  2578.9  2456.2
drain out                   2587.4  2568.8  2489.8  2385.5  2541.5  2668.6  2488.6  2423.2
drain ready                 2662.8  2636.1  2681.8  2662.4  2668.3  2673.1  2678.4  2653.9
scan data in                -398.2  -409.8  -377.8  -374.3  -377.2  -403.0  -413.4  -410.4
scan data out               -378.0  -350.9  -325.5  -427.4  -441.5  -347.1  -361.1  -429.5
========================== ======= ======= ======= ======= ======= ======= ======= =======

Hold gives the same margins in both modes to the 0.1 ps printed, so one
table serves for both.

========================== ======= ======= ======= ======= ======= ======= ======= =======
Hold at FF                 0       1       2       3       4       5       6       7
========================== ======= ======= ======= ======= ======= ======= ======= =======
broadcast                    111.9   110.0   140.6   132.9   113.4   125.1   140.2   145.3
configuration                122.3    66.8    54.5    82.3   120.3    65.7    53.8    72.5
reset and scan enable        205.7    87.1    42.0    70.0   155.0    99.4    44.9    77.3
credit return                  2.5    81.6   177.5   250.7     2.2    75.6   179.7   239.6
duplicate error and idle     -16.7    73.8   168.1   240.6   -21.7    97.5   192.3   290.1
drain out                    -50.9    37.1   157.4   137.6   -38.3    34.8   150.3   228.9
drain ready                  147.4   167.8   141.8   148.7   130.2   152.7   146.9   160.8
scan data in                 116.3   138.9   132.2   152.0   138.6   126.7   140.4   167.3
scan data out                 48.9   130.1   181.6   254.7   120.0   145.7   180.1   250.7
========================== ======= ======= ======= ======= ======= ======= ======= =======

11.3 Misses
-----------

Three kinds of miss were found, and all three stay open.

The credit return and drain outputs of row 3 (``u_slice_3`` and
``u_slice_7``) miss functional setup by up to 64.5 ps. The mean clock
arrival of row 3 lies 45 ps after the top's at SS (553.1 against 507.8 ps,
midway between early and late), so the top leaves 300.5 ps after the
reference at ``u_slice_3/drain_line[2]`` where 365 ps are budgeted. The
report reads::

  MISS func setup u_slice_3 drain_out output: u_slice_3/drain_line[2] at 300.5 ps from the reference, limit >= 365.0 ps, margin -64.5 ps

The duplicate error, idle and drain outputs of row 0 (``u_slice_0`` and
``u_slice_4``) miss hold by up to 50.9 ps in both modes. The mean clock
arrival of row 0 lies 78 ps before the top's at FF (242.2 against
320.5 ps), so the top's hold requirement at ``u_slice_0/drain_data[69]``
lies 58.9 ps after the reference, where the slice assumes 8 ps.

The scan data of every placement misses shift setup by 325.5 to 441.5 ps.
The top's worst path to every slice scan input starts at one of its own
``scan_in`` ports, and its worst path from every slice scan output ends at
one of its ``scan_out`` ports. The top's own shift budget of 3.0 ns at those
ports and the wires up the spine therefore add up to more than the slice's
3.0 ns, and ``u_slice_6/scan_in[0]`` arrives 3,413.4 ps after the
reference.

The table below counts the misses by mode and check.

============ ======= ====== ===========================================
Mode         Check   Misses Groups and placements
============ ======= ====== ===========================================
``func``     setup   4      credit return and drain out, row 3
``func``     hold    4      duplicate error and idle, drain out, row 0
``shift``    setup   16     scan data in and out, every placement
``shift``    hold    4      duplicate error and idle, drain out, row 0
============ ======= ====== ===========================================
