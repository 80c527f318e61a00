=================================
Pyroxenite-AGE protocol model
=================================

The landing protocol of the engine is checked with an explicit-state model
in Murphi (model/age_messages.m), run by rumur. The model holds the link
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

The cycle-by-cycle model of the slice (input register, source queues, queue
head decision, scoreboard marks at the SRAM write, bank arbitration with the
drain read first, head and drain pointers, registered read data) is not
written yet. Until it is, the head pointer's guard against a full ring, the
registered ``idle`` output and the same-cycle interaction of a drain read
and a write to the same slot are covered by the testbench only.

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
The script fails when rumur is missing, when a model does not compile, when
a property fails and when a run passes 300 s. The limit and the thread count
can be changed with MODEL_LIMIT and MODEL_THREADS.
