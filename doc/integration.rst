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

The Makefile builds the views below from one clean run. None has been built
yet.

=============================== ============== ================================
View                            Level          Use
=============================== ============== ================================
GDS                             slice          assembly of the top
LEF abstract                    slice          placement and routing of the top
Liberty, SS, TT and FF          slice          timing of the top
GDS, slices merged              top            chip assembly
LEF abstract                    top            chip floorplan and routing
Liberty, SS, TT and FF          top            chip timing
netlist                         slice and top  simulation and equivalence
SPEF, per corner                slice and top  flat timing
SDC, ``func`` and ``shift``     slice and top  timing of each mode
=============================== ============== ================================

The slice port budgets (section 9), the pin orders (sections 6.2 and 6.3)
and the bus plan (section 6.5) of the Pyroxenite-AGE design specification are
handed over with them.
