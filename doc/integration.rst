==================================
Pyroxenite-AGE integration notes
==================================

Pyroxenite-AGE (``age_top``) lands the all-gather traffic of one link plane,
and an accelerator places one engine for each of its four planes. Each engine
connects to seven receive links, to the NoC bridge through eight drain ports,
and to the fabric through an AHB-Lite slave. It is delivered as a hard block
of about 345 x 600 um with all signal pins on its south edge, in the order
given in section 6.3 of the Pyroxenite-AGE design specification. The port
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
every 50 um in each direction, which feeds its M8 and M9 mesh. Its static IR
drop is at most 3% per rail from the bumps to the cells. The SRAMs are
counted at 3 mW each, 96 mW for the 32 macros.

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
from the routed top of commit e75d7ef.

The top's ports are listed below by interface group, from west to east. The
clock, reset and scan group (``clk``, ``rst_n``, ``scan_en``, ``scan_in``
and ``scan_out``) sits at the foot of the spine. ``hclk`` and ``hresetn``
enter with the AHB-Lite port.

================ ===== ====== ============ =========== ============ ============
Group            Ports Layers First x (um) Last x (um) First port   Last port
================ ===== ====== ============ =========== ============ ============
rx0              143   M5, M7 75.084       88.716      rx0_valid    rx0_credit
drain0           146   M5, M7 88.784       102.732     drain0_valid drain0_ready
rx1              143   M5, M7 102.800      116.432     rx1_valid    rx1_credit
drain1           146   M5, M7 116.556      130.448     drain1_valid drain1_ready
rx2              143   M5, M7 130.572      144.204     rx2_valid    rx2_credit
drain2           146   M5, M7 144.272      158.220     drain2_valid drain2_ready
rx3              143   M5, M7 158.288      171.920     rx3_valid    rx3_credit
drain3           146   M5, M7 172.044      185.936     drain3_valid drain3_ready
clock reset scan 139   M5, M7 186.060      199.308     clk          scan_out[67]
rx4              143   M5, M7 199.376      213.008     rx4_valid    rx4_credit
drain4           146   M5, M7 213.132      227.024     drain4_valid drain4_ready
rx5              143   M5, M7 227.148      240.780     rx5_valid    rx5_credit
drain5           146   M5, M7 240.848      254.796     drain5_valid drain5_ready
rx6              143   M5, M7 254.864      268.496     rx6_valid    rx6_credit
drain6           146   M5, M7 268.620      282.512     drain6_valid drain6_ready
drain7           146   M5, M7 282.636      296.528     drain7_valid drain7_ready
AHB-Lite         96    M5, M7 296.652      305.744     hclk         hresp
================ ===== ====== ============ =========== ============ ============

``make floorplan-check-top`` holds the routed top to this order. Every
signal port must lie on the south edge and in one group, no pin of another
group may lie inside a group's span, and the groups must run from west to
east in the order above.

The slice's pins are listed below from south to north. Their centres lie at
x = 0.120 um in the east column (R0) and at x = 157.128 um in the west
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
