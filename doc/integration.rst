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
* It holds its count at zero while ``rst_n`` is low. The engine returns no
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

Bits 2 to 0 of ``drain<k>_line`` always equal k, because slice k holds
only the offsets whose low three bits are k. These 24 outputs are tied to
constants inside the block, so the timing views give them no timing arc and
they need no timing at the bridge.

While a drain port is not stalled, a line is valid at the port 3 edges
after its slice issues the line's SRAM read, or 4 edges for drain ports 3
and 7, whose lines pass a relay in the row channel below their slice. Without
contention, a flit presented at a receive pin reaches its drain port 9
edges later, or 10 edges for slices 3 and 7, as the latency bench
measures it.

4 Reset sequencing
==================

All registers of the engine use synchronous reset, so each clock must run
while its reset is low. Each reset must be held low across at least 4 rising
edges of its clock. ``rst_n`` may be asserted and released at any time. ``hresetn``
may be asserted at any time and must be released synchronously to ``hclk``.
At power-up the two resets may be released in either order.

Either domain can be reset while the other runs. The table below gives what
each reset does and what the system must do about it.

================== =============================== ================================
Reset              Effect                          Action
================== =============================== ================================
``rst_n`` alone    Landed data is lost, pointers   Link layers hold their credit
                   and counters return to 0, link  counts at zero while ``rst_n``
                   credits are withheld. The       is low. Software repeats the
                   configuration copy is kept.     LOAD, after which the links get
                                                   4 credits again.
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
top of release 1.2 (section 14), as the flow's timer reported them at the
end of its ECO, and are not sign-off figures. The spread is the
largest distance of a register from the group's mean, in percent of the
period.

==================== ======== ============== ============== ==========
Port registers       Clock    SS (ps)        FF (ps)        Spread
==================== ======== ============== ============== ==========
receive capture      ``clk``  511.3          316.9          0.75%
link credit          ``clk``  511.5          316.6          0.81%
drain data           ``clk``  510.1          316.3          0.85%
drain ready          ``clk``  510.1          316.3          0.85%
AHB-Lite inputs      ``hclk`` 120.8          71.1           0.14%
AHB-Lite outputs     ``hclk`` 120.2          70.5           0.11%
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
M8           0.48 or 0.64 um, one strap         each row channel that the
                                                1.6 um straps leave without
                                                that rail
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
an estimate. The drops of the release run are given in section 14.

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
SPEF, every corner              ``<level>.spef``                 sign-off's extraction, one file for all
                                                                 three corners
SDC, per mode                   ``<level>_func.sdc``,            the constraints of each mode
                                ``<level>_shift.sdc``
=============================== ================================ ================================================

The slice's timing views are written from the flow's own extraction of the
slice, and the top's from sign-off's parasitics of the same corner, with the
slices' views at that corner. The kit has one set of extraction rules, so
sign-off's extractions at SS, TT and FF are byte for byte the same file,
and each level hands over that one SPEF for every corner. ``make handoff``
compares the three and would hand over one file a corner if they
differed. The top's views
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
from the routed top of the release run (section 14).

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
broadcast                 ``bc_line``, ``bc_data``                      in     600 / 0    3000 / 0
broadcast valid           ``bc_valid``                                  in     550 / 0    3000 / 0
configuration             ``cfg_base``, ``cfg_mask``,                   in     550 / 0    3000 / 0
                          ``cfg_chunk_mask``, ``cfg_load``
reset and scan enable     ``rst_n``, ``scan_en``                        in     550 / 0    3000 / 0
credit return             ``credit_return[6:0]``                        out    600 / -30  3000 / -30
duplicate error and idle  ``err_duplicate[6:0]``, ``idle``              out    580 / -30  3000 / -30
drain out                 ``drain_valid``, ``drain_src``,               out    630 / -30  3000 / -30
                          ``drain_line``, ``drain_data``,
                          ``drain_chunk_end``
drain ready               ``drain_ready``                               in     550 / 0    3000 / 0
scan data in              ``scan_in[7:0]``                              in     580 / 0    3800 / 0
scan data out             ``scan_out[7:0]``                             out    600 / 0    3800 / 0
========================= ============================================= ====== ========== ==========

``clk`` has a period of 943 ps in ``func`` and 10 ns in ``shift``, and the
slice's constraints add 28 ps of setup and 8 ps of hold uncertainty.
``scan_en`` is held low in ``func`` and high in ``shift`` by case analysis,
so it has no timing in either mode.

10.1 Reference
--------------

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
----------------------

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
----------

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

10.4 Budget views
-----------------

With ``make TOP_BUDGET_VIEWS=1``, the top's repair times each slice by a
view of its budgets from the clock tree on, so that every crossing is
closed to the budget of this section and not to the slice's real timing.
The switch is off by default, and the release is built without it. The
stages that read these views are the clock tree, global route, the ECO and
the three sign-off ECO rounds.
Placement keeps the real views, because its clocks are ideal and a top
placed against the budget views missed more budgets in the end than one
placed against the real views. The top's abstract and timing views,
sign-off, flat timing and ``make port-budgets`` read the real views.

``make budget-views`` writes ``age_slice_budget_slow.lib`` and
``age_slice_budget_fast.lib`` beside the real views, each from the real view
of its corner and both mode constraints. A budget view keeps the real view's
pins, directions, capacitances, limits and buses, its clock pin with the
clock tree paths that the top's clock balance reads, and the output
transitions of every arc. Its checks and clock-to-output arcs are written as
below, where T is the period of ``func``, B\ :sub:`max` and B\ :sub:`min`
are the budgets of the port, and I\ :sub:`early` and I\ :sub:`late` are the
shortest and the longest clock tree path of the real view at the slew of the
clock edge.

=================== =============================================================
Arc                 Value
=================== =============================================================
input setup         T − 28 ps − B\ :sub:`max` − I\ :sub:`late`
input hold          I\ :sub:`early` + B\ :sub:`min` − 8 ps
output, latest      (I\ :sub:`early` + T − 28 ps − B\ :sub:`max`) / 1.05
output, earliest    (I\ :sub:`late` + 8 ps − B\ :sub:`min`) / 0.95
=================== =============================================================

The top's constraints apply the uncertainty at each check on a slice pin and
the 5% derate to the view's delay arcs, but not to its checks, so only the
delay arcs are written divided by the derate. The delay arcs do not depend
on the load, because the rules of section 10.2 charge the wire across the
boundary to the top. A port takes the least maximum and the greatest minimum
budget of the two modes. Both modes leave the top's own path the time of its
budget whatever the period, so ``shift`` folds in as it stands, and the
``func`` budgets are the tighter in every group.

A crossing that meets its budget view meets the rules of section 10.2 with
room to spare. The rules take R\ :sub:`early` where the top's check takes
the late clock at the slice pin, and R\ :sub:`late` where it takes the early
one, so the view is stricter by the spread between the late and the early
clock arrival at the slice pin, less the credit for the clock path that both
ends share. Flat timing charges that spread as well. It grows with the row,
because the trunk's 5% derate acts on a longer path. Against flat timing,
the view's longest clock tree path stands 10 to 12 ps above the mean late
arrival of the slice's registers, so the input setup and output hold checks
give back that much of the spread. The run record "Top repair against the
slice budgets" compares the views with the rules pin by pin.

``make budget-view-check`` writes the budget view of a small slice view
(``tests/cases/budget_view_slice.lib``) and compares 24 arcs, a port of every
group among them, with values worked out by hand from the table above, to
0.01 ps. It also fails when the clock tree paths change or when a pin loses
or gains a kind of arc. The project's own checks run it once on ``func``
budgets with ``scan_out`` held to 500 ps, which it must fail.

11 Port budgets in the eight placements
=======================================

On the routed top of release 1.2 (commit c4a0633) ``make port-budgets``
finds no miss in 288 groups and placements, with a smallest margin of
15.3 ps, at hold in ``func`` on the reset and scan enable inputs of
u_slice_7 (section 14). ``make port-budgets`` ran on the routed top of
release 1.1 (commit aefa25f), with the netlists and parasitics of both levels' sign-off runs of
that release. It finds no miss in 288 groups and placements. The smallest
margin is 6.2 ps, at setup in ``func`` on the scan outputs of u_slice_3.
The first run of release 1.1 (commit a663046) had one miss of 16.2 ps at
u_slice_3/scan_out[5], and release 1.0 (commit 71a72fc) one of 0.9 ps at
u_slice_7/err_duplicate[5]. The margins tabulated below are those of
release 1.0's run.

The release's repair times each slice by its Liberty view and not by its
budgets, so the margins move by tens of picoseconds from one layout to the
next, and the check had between 1 and 31 misses on the layouts of this
outline (run record "Top on the 54% slice: budgets, clock, supply"). With
``TOP_BUDGET_VIEWS=1`` the flow repairs against the budget views of section
10.4 from the clock tree on. No whole sign-off run has been made on a
layout of that flow, and its figures stand in the run record "Top repair
against the slice budgets".

11.1 Reference by placement
---------------------------

The references of the eight placements are given below in picoseconds. The
clock trunk is a chain of four buffers up the spine, and row k takes its
clock from buffer k, so the reference rises from row 1 to row 3. Row 0
takes its clock through four further buffers, which put it between rows 1
and 2.

==================== ======= ======= ======= ======= ======= ======= ======= =======
Reference            0       1       2       3       4       5       6       7
==================== ======= ======= ======= ======= ======= ======= ======= =======
SS, R\ :sub:`early`  496.0   454.6   514.4   552.3   497.2   455.3   515.6   551.8
SS, R\ :sub:`late`   572.5   525.9   593.5   637.1   573.9   526.7   595.0   636.5
FF, R\ :sub:`early`  315.8   309.0   351.2   378.8   316.9   309.7   352.4   378.4
FF, R\ :sub:`late`   361.9   354.9   402.7   434.3   363.2   355.7   404.1   433.8
==================== ======= ======= ======= ======= ======= ======= ======= =======

11.2 Margins
------------

The tables below give the worst margin of each group in each placement
(``u_slice_0`` to ``u_slice_7``) in picoseconds. A negative margin is a
miss.

``func`` setup at SS:

========================== ====== ====== ====== ====== ====== ====== ====== ======
Group                      0      1      2      3      4      5      6      7
========================== ====== ====== ====== ====== ====== ====== ====== ======
broadcast                  190.9  104.5  87.7   84.4   219.7  109.3  94.3   84.3
configuration              157.2  71.6   83.0   69.9   102.0  109.6  118.5  74.5
reset, scan enable         240.6  315.4  407.1  445.6  224.5  281.6  381.8  448.8
drain ready                277.8  202.4  218.4  166.0  346.8  224.6  157.1  201.7
scan data in               243.4  107.4  106.4  91.5   217.0  125.5  111.1  65.5
credit return              387.3  242.6  91.4   56.1   368.0  238.1  117.3  57.7
error and idle             440.8  285.2  63.3   39.3   356.4  261.5  109.0  -0.9
drain out                  408.6  197.3  66.5   9.6    309.5  236.3  90.1   10.3
scan data out              290.8  143.0  48.3   64.4   201.7  187.6  59.0   75.1
========================== ====== ====== ====== ====== ====== ====== ====== ======

``func`` hold at FF:

========================== ====== ====== ====== ====== ====== ====== ====== ======
Group                      0      1      2      3      4      5      6      7
========================== ====== ====== ====== ====== ====== ====== ====== ======
broadcast                  17.2   82.7   102.1  96.3   22.8   86.9   107.4  96.8
configuration              48.2   35.7   30.5   59.5   37.1   57.0   29.3   59.9
reset, scan enable         103.5  72.6   26.6   3.0    105.1  84.5   34.4   2.1
drain ready                69.3   100.8  120.6  151.2  51.4   93.9   144.2  136.7
scan data in               48.4   96.9   102.5  131.3  59.4   107.3  116.0  129.8
credit return              75.4   158.6  245.2  303.7  76.9   155.3  267.6  331.3
error and idle             68.1   156.8  271.9  303.8  68.2   136.6  272.1  346.0
drain out                  57.8   109.8  250.8  188.7  58.7   110.0  258.8  314.4
scan data out              113.6  190.2  267.1  293.7  147.9  176.4  268.3  285.4
========================== ====== ====== ====== ====== ====== ====== ====== ======

``shift`` setup at SS:

========================== ====== ====== ====== ====== ====== ====== ====== ======
Group                      0      1      2      3      4      5      6      7
========================== ====== ====== ====== ====== ====== ====== ====== ======
broadcast                  2640.9 2504.5 2487.7 2484.4 2669.7 2509.3 2494.3 2484.3
configuration              2607.2 2521.6 2533.0 2519.9 2552.0 2559.6 2568.5 2524.5
reset, scan enable         2690.6 2765.4 2857.1 2895.6 2674.5 2731.6 2831.8 2898.8
drain ready                2727.8 2652.4 2668.4 2616.0 2796.8 2674.6 2607.1 2651.7
scan data in               563.4  427.4  426.4  411.5  537.0  445.5  431.1  385.6
credit return              2787.3 2642.6 2491.4 2456.1 2768.0 2638.1 2517.3 2457.7
error and idle             2860.8 2705.2 2483.3 2459.3 2776.4 2681.5 2529.0 2419.1
drain out                  2778.6 2567.3 2436.5 2379.6 2679.5 2606.3 2460.1 2380.3
scan data out              590.8  443.0  348.3  364.4  501.7  487.5  359.0  375.1
========================== ====== ====== ====== ====== ====== ====== ====== ======

``shift`` hold at FF:

========================== ====== ====== ====== ====== ====== ====== ====== ======
Group                      0      1      2      3      4      5      6      7
========================== ====== ====== ====== ====== ====== ====== ====== ======
broadcast                  17.2   82.7   102.1  96.3   22.8   86.9   107.4  96.8
configuration              48.2   35.7   30.5   59.5   37.1   57.0   29.3   59.9
reset, scan enable         103.5  72.6   26.6   3.0    105.1  84.5   34.4   2.1
drain ready                69.3   100.8  120.6  151.2  51.4   93.9   144.2  136.7
scan data in               48.4   96.9   102.5  131.3  59.4   107.3  116.0  129.8
credit return              75.4   158.6  245.2  303.7  76.9   155.3  267.6  331.3
error and idle             68.1   156.8  271.9  303.8  68.2   136.6  272.1  346.0
drain out                  57.8   109.8  250.8  188.7  58.7   110.0  258.8  314.4
scan data out              113.6  190.2  267.1  293.7  147.9  176.4  268.3  285.4
========================== ====== ====== ====== ====== ====== ====== ====== ======

12 Release 1.0
==============

Release 1.0 is commit 71a72fc. One run of ``make signoff`` from a clean
clone of it, with an empty build folder, built both levels, ran the
sign-off command's whole run on each and the project's own checks, and
wrote the hand-off views of section 8 in 53 minutes. The results are listed
below.

=============================== ============================================
Item                            Result
=============================== ============================================
slice sign-off                  SIGNOFF PASS, 29 checks
top sign-off                    SIGNOFF OPEN, 29 checks pass and the setup
                                of drain 3's outputs stays open (-70.8 ps)
project's own checks            11 pass, flat timing, port budgets and the
                                bus plan miss
hand-off                        32 files, 910 MB, every view checked
=============================== ============================================

12.1 Static IR drop
-------------------

The drops of the release run are given below at TT, with every SRAM at its
estimated 3 mW. The top's IR run draws each slice's current at one node of
each of its M5 straps, and ``make ir-levels`` gives the drop where the
top's via stacks land on those straps, 1,000 stacks per rail and slice.

=============================== =========== =========== ===========
Place                           VDD         VSS         Limit
=============================== =========== =========== ===========
slice, its own run              0.21%       0.21%       1.0%
top, at the slices' draw nodes  1.65%       1.73%       2.0%
top, own cells                  0.99%       1.28%       2.0%
top, at the stacks (worst)      1.20%       1.39%       2.0%
stacks and slice together       1.42%       1.60%       3.0%
=============================== =========== =========== ===========

The top draws 318.6 mW at TT, 261.9 mW of it in the eight slices.

12.2 Open items
---------------

The items below stay open. Each stands in the pending list with its
figure.

* The outputs of drain 3's station miss setup by 70.8 ps at SS (7 of 1,245
  output endpoints), and flat timing of both levels reads 97.5 ps on the
  same paths. The placer puts 105 of the station's registers above the
  band, toward slice 3. Band regions for the drain stations kept them in
  the band on other layouts but broke the placement rule of the regions
  with the ECO's hold buffers.
* The bus plan check passes 3 of 15 buses. A stage that routed the drain
  buses of rows 1 to 3 first passed 14 of 15 on one layout, and was taken
  out of the flow for the faults that the run record "Top bus plan: drain
  buses routed as a stage" lists.
* One slice port budget misses by 0.9 ps (section 11).
* The DRC check ran on 420 of the top's 2,100 windows of 10 um in the
  release run, and two further draws with other seeds ran 420 each, all
  with no violation beyond the rules that stock blocks break. Between 420
  and 1,260 windows were run, since the draws may repeat windows.
* The protocol models pass only at reduced sizes.

13 Release 1.1
==============

Release 1.1 is commit aefa25f. One run of ``make signoff`` from a clean
clone of it, with an empty build folder, built both levels, ran the sign-off
command's whole run on each, ran the project's own checks and wrote the
hand-off views, in 129 minutes. The results are listed below (release 1.1
record).

=============================== ============================================
Item                            Result
=============================== ============================================
slice sign-off                  SIGNOFF PASS, 29 checks
top sign-off                    SIGNOFF PASS, 30 checks (setup +0.2 ps,
                                hold +2.2 ps)
project's own checks            13 pass, the bus plan check fails (4 of 15)
flat timing                     setup +0.8 ps at SS, hold +2.3 ps at FF
hand-off                        28 files, 442.0 MB, every view checked
=============================== ============================================

The drops of the release run are given below at TT, with every SRAM at its
estimated 3 mW.

=============================== =========== =========== ===========
Place                           VDD         VSS         Limit
=============================== =========== =========== ===========
slice, its own run              0.21%       0.21%       1.0%
top, own cells                  0.94%       1.52%       2.0%
top, at the stacks (worst)      1.20%       1.39%       2.0%
stacks and slice together       1.42%       1.60%       3.0%
=============================== =========== =========== ===========

The top draws 317.8 mW at TT, 261.9 mW of it in the eight slices. A first
run of release 1.1 on commit a663046 failed the top's sign-off on drain 3's
ready input, the IR drop in the row channels and the relays' clock slew.
The open item stands in the pending list with its figures.


14 Release 1.2
==============

Release 1.2 is commit c4a0633. One run of ``make signoff`` from a clean
clone of it, with an empty build folder, built both levels with the drain
corridors at the top, ran the sign-off command's whole run on each, ran the
project's own checks and wrote the hand-off views, in 67 minutes. The
results are listed below (release 1.2 record). It holds the design and flow
of commit eec9a85, whose own run failed the top's record check alone,
because the recorded figures were still release 1.1's.

=============================== ============================================
Item                            Result
=============================== ============================================
slice sign-off                  SIGNOFF PASS, 29 checks
top sign-off                    SIGNOFF PASS, 30 checks (setup +11.9 ps,
                                hold +1.9 ps)
project's own checks            14 pass, the bus plan check among them
flat timing                     setup +12.2 ps at SS, hold +2.0 ps at FF
port budgets                    no miss in 288, worst margin +15.3 ps
hand-off                        28 files, 427.1 MB, every view checked
=============================== ============================================

The drops of the release run are given below at TT, with every SRAM at its
estimated 3 mW.

=============================== =========== =========== ===========
Place                           VDD         VSS         Limit
=============================== =========== =========== ===========
slice, its own run              0.21%       0.21%       1.0%
top, own cells                  0.87%       1.45%       2.0%
top, at the stacks (worst)      1.20%       1.40%       2.0%
stacks and slice together       1.42%       1.61%       3.0%
=============================== =========== =========== ===========

The top draws 316.5 mW at TT, 261.9 mW of it in the eight slices.
