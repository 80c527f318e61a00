=================================
Pyroxenite-AGE protocol model
=================================

The landing protocol of the engine is checked with two explicit-state
models in Murphi, run by rumur. The message model (model/age_messages.m) is
described here first, and the slice pipeline model in section 2. The model holds the link
layer of each source, the top's ingress buffer and per-slice credits, the
source queues, arrival scoreboard and drain pointers of the slices, the drain
path to the pins with its chunk tracker, and both sides of the LOAD
handshake with their clock-domain crossings and resets. Every event is one
rule, so the checker tries every order of events that the two clock domains
and the environment allow. ``make model`` runs it through model/run.sh,
outside CI.

1 Message model
===============

1.1 Events
----------

A flit passes through the following events. The link presents it at the
pin and spends a link credit. The ingress buffer dispatches its oldest flit
when the flit's slice has a per-slice credit, and returns the link credit at
that moment. At the queue head the slice takes the decision of section 2.3
of the interface specification on D = (n - d) mod LINES. A write marks the
line in the scoreboard and stores its data, a duplicate is dropped, and in
both cases the queue entry and its per-slice credit are freed. A marked line
at the drain pointer is read into the drain path, which is accepted at the
pin whenever it is not empty, so the drain can stall for any time.

The LOAD is a four-phase handshake between a fabric side and a core side.
Request, acknowledge and the core's running state cross the domains through
rules that copy the level at any later time, so a synchronizer may lag by
any number of events. A core reset and a fabric reset can be asserted at
any point. A core reset clears the data path, the link's credit count and
the peers, and withholds credits until the next accepted LOAD.

1.2 Properties
--------------

The table below lists what the model checks. An assertion fails on the
first message that its receiver does not expect.

================================== ==========================================
Property                           Check
================================== ==========================================
ownership                          a write never finds its slot holding an
                                   undrained line
data                               a drained line carries the line number and
                                   the first copy of its own flit
order                              per source and slice, lines reach the pin
                                   in offset order, each once
first copies                       a first copy is never dropped as a
                                   duplicate
link credits                       credits plus ingress entries equal
                                   LINK_CREDITS while credits are enabled,
                                   and 0 otherwise
slice credits                      credits plus queue entries equal
                                   QUEUE_DEPTH
unexpected messages                a flit at a full ingress buffer or queue,
                                   a credit beyond its limit, a flit before
                                   the first LOAD, a chunk tracker overflow
LOAD                               the core copies the staging registers only
                                   while the fabric holds them, and never for
                                   a request raised before its own reset
progress                           from every state, without a further reset,
                                   a state is reachable in which every flit
                                   has landed and drained, every credit is
                                   home and every LOAD has ended
================================== ==========================================

The progress property is a rumur liveness check. From every state a rule
can forbid any further reset, so a stuck data path cannot escape the check
through a reset. The checker also fails any state without an
enabled rule.

1.3 Size
--------

The checked size is given below. Larger sizes did not finish within five
minutes, as section 4 shows.

=================== ========= =============================================
Constant            Value     Stands for
=================== ========= =============================================
SOURCES             1         7 sources
SLICES              2         8 slices
RING                2         R = S/8 slots per source and slice
QUEUE_DEPTH         1 and 2   QUEUE_DEPTH
LINK_CREDITS        2         4 link credits and ingress entries
DRAIN_DEPTH         2         read data register and drain station
CHUNK_LINES         2         C/8 lines of a chunk in one slice
LINES               16        1,024 slice line numbers
TRANSFER            8         two laps of every ring per transfer
REPLAY_SPAN         2         largest replay distance, S - 1 allowed
REPLAYS             0         replayed copies per run
=================== ========= =============================================

1.4 Left out
------------

The checked size leaves out the following, each of which made the state
space grow past five minutes:

* a second source, so no two sources meet at a slice's drain path or chunk
  tracker,
* replayed copies (duplicates) and a replay distance of S - 1,
* the full ingress depth of 4,
* offsets that run on from one transfer to the next without a LOAD (every
  transfer starts at offset 0 after a LOAD, and line numbers never wrap).

The credit return from a slice to the top's counter is taken as immediate.
Its delay changes timing only, because the counter is the only receiver.
Status reads, DUP_COUNT and CHUNK_COUNT are not modelled.

2 Slice pipeline model
======================

2.1 Cycles
----------

The second model (model/age_slice_pipeline.m) follows one slice of the RTL
cycle by cycle. One rule is the clock edge. Its parameters are the inputs
of the cycle: the action of each source's link, ``drain_ready`` and the
software action (stop the peers or accept a LOAD). Every register of the
slice pipeline is a state variable, and the rule computes the next value
of each from the current values only, as the RTL does. The stalls and
bypasses are those of the RTL and no others.

The table below lists the registers that the model holds and the RTL
module that each follows.

========================================== ================================
Register or table                          RTL
========================================== ================================
per-slice credit counter, returned pulse   age_ingress
spine station S0                           age_spine_station
input register (lane)                      age_slice_queue
queue entries with distance D and mark     age_slice_queue
scoreboard marks                           age_slice_scoreboard
drain pointer and mark under it            age_slice_pointers
bank round robin, drain read first         age_slice_bank_arbiter
drain round robin, read command register   age_slice_drain_select
SRAM slots, read data register             age_sram, age_slice_drain_buffer
drain credits, hold entries, output        age_slice_drain_buffer
``credit_return``, ``idle``                age_slice
idle views and LOAD accept                 age_config_sync
========================================== ================================

A flit dispatched in cycle t is in S0 in t + 1, in the input register in
t + 2 and in the queue in t + 3. The queue head decides on its registered
distance D and mark: it asks for its bank if D < R and the slot is not
marked, it is dropped if D < R and the slot is marked or if D is at least
LINES/2, and it waits otherwise. The write marks the slot at the same
edge. The drain pointer's registered mark lets the drain choose that line
from the next cycle on. The chosen line clears its mark, its read command
is registered, the read is at the SRAM in the following cycle, and the read
data is registered after it. The bank arbiter takes the read's bank away
from the queue heads in the cycle in which the read is at the SRAM, and
gives each other bank to the heads in round robin.

2.2 Properties
--------------

The table below lists what the pipeline model checks.

================================== ==========================================
Property                           Check
================================== ==========================================
ownership                          a slot holds one line from its write
                                   until its SRAM read, a write never finds
                                   its slot still holding a line, and a
                                   marked slot holds a line of the ring
                                   window
port                               a write never meets the drain read on one
                                   bank
data                               a drained line carries the first copy of
                                   its own flit
order                              per source, lines reach the pin in offset
                                   order, each once
first copies                       a first copy is never dropped
bookkeeping                        every queue entry's D and mark, and the
                                   drain pointer's mark, equal the values
                                   that the pointer and scoreboard give
slice credits                      credits, returned pulses, S0, input
                                   register and queue entries add up to
                                   QUEUE_DEPTH for each source
drain credits                      drain credits, read command, read data,
                                   hold entries and output add up to the
                                   credit count; no hold entry overflows
LOAD                               ``cfg_load`` reaches the slice only while
                                   it holds no flit and no line
progress                           from every state a state is reachable in
                                   which every presented flit has drained and
                                   every credit is home
================================== ==========================================

A clock edge is always enabled, so rumur's stuttering check is used: a
state that every cycle leaves unchanged fails as a deadlock.

2.3 Size
--------

The checked size is given below. Two sources share both banks, and with
bank = (p[0] + s) mod 2 the heads of source 0 at slot 0 and source 1 at
slot 1 compete for bank 0, where the drain read also falls.

=================== ========= =============================================
Constant            Value     Stands for
=================== ========= =============================================
SOURCES             2         7 sources
RING                2         R slots per source, one slice
QUEUE_DEPTH         1         QUEUE_DEPTH (3 in the RTL)
BANKS               2         4 banks
DRAIN_CREDITS       2         4 drain credits
HOLD_DEPTH          1         3 hold entries
LINES               16        1,024 slice line numbers
LOAD_GAP            0         cycles from stopping the peers to the accept
=================== ========= =============================================

Line numbers are kept in the first ring after every cycle: all lines of a
source are moved back by whole rings, which no rule can tell apart because
every rule reads a line only through its slot and its distance to the
drain pointer. The link runs on without end, so line numbers wrap.

2.4 Left out
------------

The checked size leaves out the following, because each ran past five
minutes:

* a queue depth of 2 or 3,
* replayed copies (the link presents each offset once, up to R - 1 above
  the lowest one not yet presented),
* the full drain buffer of four credits and three hold entries.

The hold entries are a shifting FIFO in the model and a ring with read and
write pointers in the RTL, which gives the same order. Core reset, scan,
error counters and ``drain_chunk_end`` are not modelled. The top's ingress
FIFO and link credits are folded into the dispatch: the link presents a
flit only when the per-slice credit is free.

2.5 Decisions
-------------

The points below were decided for the model, and the RTL and the
specification rest on them.

* LINES/2 must exceed the largest distance of a first copy from its drain
  pointer, which is 2R + QUEUE_DEPTH - 2, because that flit and every line
  between R above the pointer and the lowest open offset are all held in
  the QUEUE_DEPTH entries of the source's credit. In the engine the bound
  is 2 x 128 + 3 - 2 = 257, below 512. LINES = 8 passes at
  QUEUE_DEPTH = 1 and is too small from QUEUE_DEPTH = 2 on, so the model
  uses 16.
* Software stops the peers with no offset presented out of order before
  the LOAD, and the accept may fall in the next cycle. The top's idle view
  passes the slice's ``idle`` register and two registers of its own, and
  still sees every flit dispatched before the stop, because the ingress
  empty flag covers the cycle in which the flit leaves the capture
  register.
* The link restarts at offset 0 in the cycle after the slice's pointers
  are reset, which is earlier than software can restart it.
* A flit dropped at the head, and a write, both return one credit through
  ``credit_return`` and the top's returned-pulse register.

2.6 Findings
------------

The real rules gave no counterexample at the checked size, so no
testbench case came out of this model. It confirms at that size what the
testbench alone covered before: the
drain read first keeps a write off a slot between the clearing of its mark
and its SRAM read, a head never writes over the previous lap's line, the
incremental D and mark of every queue entry stay exact through pops,
writes and drain moves in one cycle, and a LOAD reaches a slice only while
it is empty.

2.7 Fault detection
-------------------

A copy of the model in which the queue head asks to write at D <= R
instead of D < R, so that a head decides while its slot still holds the
previous lap's undrained line, fails after 14 cycles: line 3 of source 1
finds slot 1 marked by line 1, is taken for a duplicate and its first copy
is dropped. A copy in which the queue heads are served on the drain read's
bank fails after 6 cycles with a write and a read on one bank. Neither copy
is kept.

2.8 Results
-----------

The runs below were made with rumur 2025.02.02, with the verifier compiled
with -O2 -mcx16.

The runs below used one thread each, except the first. Each cut run was
stopped by its time limit, while still exploring or while proving the
progress property.

========================================== ============ ============ =========
Run                                        States       Time         Result
========================================== ============ ============ =========
checked size, QUEUE_DEPTH 1, two threads   204,124      53 s         pass
checked size, QUEUE_DEPTH 1                204,124      73 s         pass
LOAD_GAP 2                                 233,866      82 s         pass
LOAD_GAP 2, LINES 8                        233,866      83 s         pass
checked size, QUEUE_DEPTH 2                over 0.9 M   over 200 s   cut
replayed copies                            about 1.0 M  over 280 s   cut
replayed copies, QUEUE_DEPTH 2             over 2.2 M   over 280 s   cut
full drain buffer                          about 0.7 M  over 240 s   cut
full drain buffer, replayed copies         over 1.35 M  over 240 s   cut
head writes at D <= R                      17,802       2 s          fails
heads served on the read's bank            203          0.1 s        fails
========================================== ============ ============ =========

3 Decisions
===========

The specification leaves the points below open. The model takes the choice
given here, and the RTL must match it.

* The link layer may present a replayed copy of an offset only while that
  offset is at most S below the lowest offset not yet presented. Much older
  copies could alias through the line numbers running modulo 1,024.
* Software stops the peers before it writes LOAD, and restarts them at
  offset 0 only after the LOAD ended OKAY. After an ERROR it can resume them
  at their offsets or repeat the LOAD.
* The LOAD write ends on the AHB side when the fabric sees the acknowledge,
  and a fabric reset after that point does not lose the response.
* A LOAD written while the fabric sees the core in reset ends in ERROR at
  once without raising the request.
* The request synchronizer in the core domain is not reset by the core
  reset, and the core reset lasts longer than its latency. Otherwise a core
  that leaves reset can see the low level of a request that was raised
  before its reset and take that request.
* The fabric's handshake control leaves reset in the state that waits for
  the acknowledge to be seen low.
* The fabric treats the core as in reset until the core has seen the
  request low after its own reset.
* An accepted LOAD clears the chunk tracker's pending reports, since a
  transfer may end in the middle of a chunk.

4 Results
=========

The runs below were made with rumur 2025.02.02 on two threads, with the
verifier compiled with -O2 -mcx16.

===================================== ============ ============ =========
Run                                   States       Time         Result
===================================== ============ ============ =========
checked size, QUEUE_DEPTH 1           1,967,806    77 s         pass
checked size, QUEUE_DEPTH 2           3,761,106    186 s        pass
replay distance S (literal rule)      21,029       0.3 s        deadlock
2 sources, 4 credits, 2 replays       over 44 M    over 600 s   cut
1 source, 4 credits, 1 replay         over 8.8 M   over 200 s   cut
2 sources, 2 credits, 1 replay        over 4.8 M   over 150 s   cut
1 source, 2 credits, 1 replay         over 7.1 M   over 200 s   cut
===================================== ============ ============ =========

The two passing runs are those of ``make model``. The other runs were cut
by hand or by their time limit, with one thread each.

4.1 Replay distance of one region
---------------------------------

Section 2.3 of the interface specification lets the link present offset o
once every offset below o - S has been presented. That admits o = S before
offset 0. The model deadlocks in 15 events, 7 of them on the data path: the
flit of offset S reaches the queue head of slice 0 with D = R and waits,
and offset 0 stays behind it in the ingress buffer, so the drain pointer
never moves. The rule must read "every offset up to o - S", so that the
replay distance stays below the region as the specification intends. With
the distance limited to S - 1 no deadlock is found. The test case is
tests/cases/model_replay_distance.txt.

4.2 Stale LOAD request after a core reset
-----------------------------------------

With the core reset released as soon as the fabric had seen it, the model
found in 7 events a core that saw the request low through its synchronizer
before the request had arrived there, armed itself and then took a request
raised before its reset. This breaks the rule of section 5.3 of the
interface specification that such a request is never taken. The release of
the core reset now also waits for the request synchronizer to catch up,
which is the decision of section 3 about that synchronizer.

4.3 Fault detection
-------------------

Both findings above were also used to show that the model catches faults.
A copy of the model with the replay distance set to S fails with a deadlock
after 15 events, and a copy without the synchronizer condition on the core
reset release fails with the stale-request assertion after 7 events. Earlier
versions of the model also failed on a fabric reset that cut a request
already seen by the core (the staging check, 7 events), which section 6.2 of
the interface specification allows, so the check now tests that software
has not written the staging registers instead.

5 Running
=========

``make model`` calls model/run.sh, which writes its files to build/model/.
It runs the message model at QUEUE_DEPTH 1 and 2 and the pipeline model at
its checked size. The script fails when rumur is missing, when a model does not compile, when
a property fails and when a run passes 300 s. The limit and the thread count
can be changed with MODEL_LIMIT and MODEL_THREADS.
