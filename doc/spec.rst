Cluster refiner specification
=============================

The cluster refiner (``cluster_refiner``) takes the proto-clusters of one barrel region for
each event, scores every pair of them with a small INT8 network, joins the pairs that score at
or above a threshold into clusters, and sends one fixed slot of 48 cluster words per event. It is
a flat ASAP7 block. The core runs on ``core_clk`` and a 32-bit AHB-Lite slave runs on ``fab_clk``
at 350 MHz (2.857 ns). The two clocks are asynchronous.

The block comes in two speed grades, which share one layout. The layout is closed at the shorter
period and signed off at both. Each grade has its own system schedule, in which the upstream sends
one event per slot. With three or four engines the schedules are:

.. list-table::
   :header-rows: 1

   * - Grade
     - ``core_clk`` period
     - Slot of the schedule
     - ``SLOT_LENGTH``
     - Event latency
   * - 1.41 GHz, with three or four engines
     - 709 ps
     - 423 cycles, 12 bunch crossings
     - 846 (reset value)
     - 1,692 cycles (1.20 us)
   * - 1.6 GHz, with three or four engines
     - 625 ps
     - 400 cycles, 10 bunch crossings
     - 800 (written before RUN)
     - 1,600 cycles (1.00 us)

At 1.6 GHz a bunch crossing lasts 40 cycles, so an event every 10 crossings lets the system spread
its events over 10 ASICs instead of 12. With two engines the 1.41 GHz schedule sends an event every
18 crossings (634.5 cycles, ``SLOT_LENGTH`` 1,269 at reset). Two engines have no 1.6 GHz schedule,
as section "Minimum slot length" explains. Everything below holds in both grades unless a figure
is given for each.

The number of edge engines is the top-level parameter ``NUM_ENGINES`` (2 to 4, five SRAM macros
per engine). Its default is the define ``CLUSTER_REFINER_ENGINES``, which is 4 unless the design
file sets it, and nothing else in the RTL reads the define. The product is the four-engine block,
since four is the value whose placed cell count came nearest the planned 80,000 at the first
synthesis (the sizing record in the run records gives the counts). The two-engine build is
simulated under a sign-off configuration of its own, ``cluster_refiner_two_engine``, which runs
the function checks only, and it has no layout yet. The figures below are given for four engines,
and where a figure depends on the engine count the formula is given as well.

The ports and registers are specified in the interface document (*Cluster refiner interface*).
The floorplan is derived in *Cluster refiner floorplan*.

Event flow
----------

An event passes through five stages, one event slot each, so five events are in the block at
once.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work in the slot
   * - S0
     - Node loader
     - Takes up to 48 node words, writes them into both node memories of every engine (in the
       half given by the event's parity), into the attribute store and into the eta table.
   * - S1
     - Pair sequencer, edge engines
     - Issue every pair i < j, NUM_ENGINES pairs a cycle, from cycle ``D`` of the slot. Each
       engine writes its accepted pairs into its edge memory of the event's parity.
   * - S2
     - Merge unit
     - Reads the accepted edges round-robin over the engines, one a cycle, at most 384, into the
       label table. The table is copied to the snapshot at the end of the slot.
   * - S3
     - Cluster builder
     - Forms cluster word w in cycle w (plus its pipeline latency) from the snapshot and the
       attribute store, into the output buffer.
   * - S4
     - Output
     - Streams the 48 words of the output buffer to the pins.

Slot timing
-----------

Slot length
~~~~~~~~~~~

The slot length register ``SLOT_LENGTH`` counts half cycles of ``core_clk``. Its reset value is 846
(423 cycles, 12 bunch crossings at 1.41 GHz) with three or four engines and 1,269 (634.5 cycles, 18
crossings at 1.41 GHz) with two. The reset value is the same in both grades. An even length gives
slots of ``SLOT_LENGTH / 2`` cycles. An odd length gives slots of ``floor(SLOT_LENGTH / 2)`` (short)
and ``ceil(SLOT_LENGTH / 2)`` (long) cycles in turn, starting with a short slot. Any four
consecutive slots in an unbroken alternation therefore last exactly ``2 x SLOT_LENGTH`` cycles.

In the 1.6 GHz schedule the fab side must write 800 to ``SLOT_LENGTH`` before it writes RUN = 1,
and again after every fab reset, which returns the register to 846. A core started at 846 under a
400-cycle upstream sees ``node_sof`` away from its slot starts and counts sync errors.

Internal slot time
~~~~~~~~~~~~~~~~~~

``node_valid`` and ``node_data`` pass two input registers, and ``node_sof`` passes one. The slot
timer reads the register of ``node_sof`` in the cycle after the pin, decides the slot start in that
cycle from its own state, and registers the decision. The internal slot start is therefore two
cycles after the slot start at the pins, in the cycle in which the slot's first word leaves the
second input register. Whether a ``node_sof`` is taken, ignored or counted as a sync error depends
on the core state in the cycle in which its register holds it, one cycle after the pin. All
internal slot positions below count from the internal slot start. Cycle numbers within a slot
start at 0.

Start, slot starts and sync errors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core state is one of ``LOAD``, ``IDLE``, ``SETTLE``, ``ARMED``, ``RUNNING`` and
``DRAINING``.

* After the core reset ends, the core is in ``LOAD`` for one cycle, copies the configuration
  (``SHIFTS``, ``THRESHOLD``, ``SLOT_LENGTH``) and goes to ``IDLE``.
* In ``IDLE``, a RUN of 1 makes the core copy the configuration and go to ``SETTLE``. The state
  logic reads RUN from the second flip-flop of its synchronizer, with no further register.
  After a RUN = 1 write the slave holds RUN at 1 toward the core until the fourth ``fab_clk``
  edge after the edge that ends the write's data phase, and until the synchronized RUN of the
  core has come back as 1, which at the specified clocks it has by then even if a synchronizer
  goes metastable.
* The core stays in ``SETTLE`` for four cycles and goes to ``ARMED`` at the end of the fourth if
  RUN read 1 in all four, the read at the edge that arms included. A RUN of 0 in any of them
  returns the core to ``IDLE``. ``node_sof`` is ignored in ``SETTLE``. ``STATUS`` shows
  ``RUNNING`` in ``SETTLE``, because ``READY`` is made from idle or running and must not fall.
  Section "Configuration copy and fab reset" gives the reason for the four cycles.
* In ``ARMED``, the first ``node_sof`` that its register holds while the core is ``ARMED`` starts
  the slot counter, and the core goes to ``RUNNING``. The cycle of that ``node_sof`` at the pins is
  the start of slot 0 (a short slot with an odd length), and its event is taken. A RUN of 0 in
  ``ARMED`` returns the core to ``IDLE``, unless the register holds a ``node_sof`` in the same
  cycle. That event is then taken, and the RUN of 0, latched as in ``RUNNING``, drains the core at
  the next slot start.
* In ``RUNNING``, at each slot start:

  - If ``node_sof`` is 1 at the slot start, the event is taken.
  - Otherwise, if ``SLOT_LENGTH`` is odd, the slot that has just ended was a short one, and
    ``node_sof`` is 1 one cycle after the slot start, the slot that has just ended is lengthened
    by one cycle and becomes a long slot, the new slot starts one cycle later and becomes a short
    slot, and the event is taken. This swaps the order of short and long slots, so that an
    upstream in the other phase is followed. It is a late re-phase, and it is not a sync error.
  - Otherwise the slot is an empty event (``n = 0``) and one sync error is counted.

* In ``RUNNING`` with an odd ``SLOT_LENGTH``, while no RUN of 0 is latched, a ``node_sof`` in the
  last cycle of a long slot, one cycle before the slot start that would end it, is taken as well.
  The long slot ends one cycle early and becomes a short slot, the new slot starts with that
  ``node_sof`` and becomes a long slot, and short and long slots alternate from there. This follows
  an upstream that has slipped into the other phase one cycle early. It is an early re-phase, and
  it is not a sync error. A long slot that starts after the wait cycle of an empty event is one
  cycle short of a long slot already, so it is never ended early, and a ``node_sof`` in its last
  cycle is a sync error. No slot is therefore shorter than a short slot, and the issue schedule of
  section "Minimum slot length" still fits every slot.
* A ``node_sof`` in any other cycle is a sync error. It is counted and ignored, and every node
  word from that cycle up to the next slot start is dropped without being counted as a node drop.
  This includes a ``node_sof`` in the last cycle of a short slot, and in the last cycle of any slot
  at an even length. A ``node_sof`` one cycle before or after a slot start where no re-phase is
  allowed therefore counts two sync errors, one for itself and one for the empty event.
* A node word in the cycle of a slot start that is then re-phased late belongs to the lengthened
  slot, so it is the last word of the previous event (or a node drop if that event already has
  48).
* The core latches every RUN of 0 that it sees while it is in ``RUNNING``, and acts on it from the
  following cycle. At the next slot start it goes to ``DRAINING`` and takes no new event.
  ``node_sof`` is then ignored without a sync error. A ``node_sof`` in the last cycle of a long
  slot before that slot start is ignored in the same way, unless the long slot followed the wait
  cycle of an empty event, where it is a sync error. The long slot keeps its length, and the
  node words from that cycle up to the slot start are dropped without being counted as node drops,
  because they belong to an event that is not taken. The events in flight go on through their
  stages and are sent. At the first slot start after the output slot of the last event, the
  fourth after the drain began, the core goes to ``IDLE``. A RUN of 1 during ``DRAINING`` is not
  seen until the core is ``IDLE``, where it copies the configuration again. The core therefore
  never runs on a configuration older than the last time it was idle.

Node words
~~~~~~~~~~

A node word is taken when ``node_valid`` is 1 in a slot whose event was taken, from the slot
start (the ``node_sof`` cycle) to the last cycle of the slot. Words are numbered in arrival order
from 0. Words after the 48th in the slot are dropped and counted as node drops. ``node_sof`` with
``node_valid`` of 0 starts an event with no first word. Node words outside a taken event's slot
(in ``IDLE``, ``SETTLE``, ``ARMED`` before the first ``node_sof``, ``DRAINING``, after a sync
error) are dropped without being counted. The node count ``n`` of an event is the number of words
taken (0 to 48).

Node word format:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - E_T, unsigned, 0.25 GeV steps
   * - 15:10
     - eta crystal index, unsigned
   * - 21:16
     - phi crystal index, unsigned
   * - 24:22
     - shape code, unsigned
   * - 27:25
     - time code, unsigned

Pair issue
~~~~~~~~~~

The sequencer starts in cycle ``D = 4`` of S1. ``D`` covers the loader's pipeline, so that a word
taken in the last cycle of S0 is in the node memories and the eta table when pair issue starts.
The pairs of an event with ``n`` nodes are numbered ``p = 0 .. n(n-1)/2 - 1`` in row order:
(0,1), (0,2) .. (0,n-1), (1,2) .. (n-2,n-1). In issue cycle ``c`` (cycle ``D + c`` of S1), engine
``k`` receives pair ``NUM_ENGINES x c + k`` if it exists. A full event of 48 nodes has 1,128
pairs and takes ``ceil(1128 / NUM_ENGINES)`` issue cycles (282 with four engines, 376 with three
and 564 with two).

Edge engines
~~~~~~~~~~~~

Each engine reads node i from node memory A, node j from node memory B and the weight set of ring
``eta_i`` from its weight memory in the issue cycle, and writes the pair, if it is accepted, into
its edge memory exactly ``E`` cycles after the issue cycle. ``E`` is the engine latency, the same
in every engine and at most 12. It is 6, one more than in release 1.2, and is given by the RTL
package constant ``ENGINE_LATENCY``.

Features, each a signed INT8:

.. list-table::
   :header-rows: 1

   * - Index
     - Feature
     - Range
   * - 0
     - eta_i - eta_j
     - -63 to 63
   * - 1
     - phi_i - phi_j (no wrap)
     - -63 to 63
   * - 2
     - min(E_T,i >> 2, 127)
     - 0 to 127
   * - 3
     - min(E_T,j >> 2, 127)
     - 0 to 127
   * - 4
     - time_i - time_j
     - -7 to 7
   * - 5
     - min(shape_i, shape_j)
     - 0 to 7

Weight word of ring r (weight memory address r), all fields signed 8-bit: layer-1 weight
``w1[h][f]`` at bits ``8(6h + f) + 7 : 8(6h + f)``, layer-2 weight ``w2[h]`` at bits
``192 + 8h + 7 : 192 + 8h`` and hidden bias ``b1[h]`` at bits ``224 + 8h + 7 : 224 + 8h``, for
h = 0 .. 3 and f = 0 .. 5.

Network arithmetic, with ``round(s) = 2^(s-1)`` for s > 0 and 0 for s = 0, ``>>>`` an arithmetic
right shift, and ``sat8`` saturation to -128 .. 127:

* ``acc[h] = sum over f of w1[h][f] x feature[f] + b1[h]``, exact (every sum lies within 18 bits
  signed, and the hardware carries 20).
* ``hidden[h] = max(0, sat8((acc[h] + round(shift1)) >>> shift1))``.
* ``out = sat8((sum over h of w2[h] x hidden[h] + round(shift2)) >>> shift2)``.
* The pair is accepted when ``out >= threshold`` (signed 8-bit).

``shift1`` and ``shift2`` are 4-bit fields (0 to 15). The rounding adds half up, so that
-2.5 rounds to -2 and 2.5 to 3.

Edge memories
~~~~~~~~~~~~~

Each engine has two edge memories of 256 x 32 bits. In S1 the engine writes the memory whose index
is the event's parity, while the merge unit reads the other one for the event in S2. Each word
holds two edges. Edge r of the engine in an event is stored in word ``r >> 1``, in bits 11:0 for
even r and 23:12 for odd r. An edge is ``{j, i}`` with i in bits 5:0 and j in bits 11:6. Bits
31:24 are 0. An odd edge is written with the even edge before it, so each accepted pair causes one
write. An engine stores at most 512 edges an event. With ``ceil(1128 / NUM_ENGINES) <= 512``
(three or four engines) no engine can exceed that, so the drop logic and the engine edge-drop
counter are built only with two engines. There, accepted pairs after the 512th of an engine are
dropped and counted as engine edge drops.

The engine's edge count is only as wide as its largest value needs: 9 bits for the 282 edges an
engine can store with four engines, and 10 bits for 512 with two.

Merge unit
~~~~~~~~~~

At the start of S2 every label table entry ``L[k]`` is set to k. The edges of the event are read
in rounds: in round r, engine 0, 1 .. NUM_ENGINES-1 in turn give their edge r, if they have one.
The first 384 edges in this order are merged, one a cycle. The rest are dropped and counted as
merge edge drops. For edge (a, b), with ``la = L[a]``, ``lb = L[b]`` and ``lo = min(la, lb)``,
every entry k with ``L[k] == la`` or ``L[k] == lb`` becomes ``lo``. The next edge reads the
updated table. At the end of S2 the table is copied to the snapshot, from which S3 reads.

With this rule every entry ends as the smallest node index of its connected component, over the
merged edges. An entry only ever takes a label at or below its own index, so entry k holds only
the ``ceil(log2(k + 1))`` bits that can be nonzero, and entry 0 has no register. The upper label
bits read 0 in the table and the snapshot. The other bits are undefined from a reset until the
first slot start.

Cluster words
~~~~~~~~~~~~~

Cluster word w (0 to 47) of an event with n nodes is 0 unless ``w < n`` and ``L[w] == w``. In that
case the member set is every k < n with ``L[k] == w`` and:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - Sum of the members' E_T, saturating at 4095
   * - 17:12
     - Seed eta (node w's)
   * - 23:18
     - Seed phi (node w's)
   * - 29:24
     - Member count (1 to 48)
   * - 30
     - 0
   * - 31
     - Edges-dropped flag in word 0, and 0 in words 1 to 47

This is the format from release 2.2 on. Until release 2.1 the member count took bits 31:24, of which
bits 31:30 were always 0.

Bit 31 of word 0 is 1 when the merge unit dropped at least one accepted edge of the event, that is
when more than 384 of its accepted edges reached the merge unit and the event added to the merge
edge drops. Node drops and engine edge drops do not set it. An event needs at least 29 nodes to
drop an edge, because 28 nodes give at most 378 pairs. A word 0 with the flag set therefore always
heads a cluster, and the rule above holds for the whole word. Word 0 of an empty event has no node
and no edge, so it stays 0.

Output and latency
~~~~~~~~~~~~~~~~~~

Every taken event, and every empty event while ``RUNNING``, is sent as a slot of 48 words:
``cluster_valid`` is 1 for 48 consecutive cycles, with ``cluster_first`` on word 0. The design
absorbs the two cycles from the pins to the internal slot start and its output register by reading
the output buffer three cycles before the scheduled end of the event's S3 slot. Word 0 of an event
is therefore on ``cluster_data`` at the pins after the lengths of its S0, S1 and S2 slots as they
ran, plus the length of its S3 slot as scheduled at the S3 slot start, counted from the event's
``node_sof`` at the pin. In an unbroken alternation that is exactly ``2 x SLOT_LENGTH`` cycles
(1,692 cycles at the reset value 846, 1,600 cycles at 800 in the 1.6 GHz schedule, and 2,538 cycles
at 1,269 with two engines). An empty event counts from its slot start.

A re-phase changes the latency of one event only. A late re-phase lengthens one short slot and
shortens the next, so the event whose S1 slot it lengthens comes one cycle later. An early
re-phase shortens one long slot and lengthens the next, so the event whose S1 slot it shortens
leaves one cycle early. In both directions that is the event two slots before the one that the
re-phased ``node_sof`` starts. The events whose S0 or S2 slot is re-phased keep their latency,
because the next slot makes up the cycle, and so does the event in S3, whose S3 slot counts as
scheduled. At ``SLOT_LENGTH`` 1,269, for example, an early ``node_sof`` cuts a 635-cycle slot to
634 cycles, the event in S1 during that slot leaves after 2,537 cycles, and every other event after
2,538.

Edges-dropped flag
~~~~~~~~~~~~~~~~~~

The flag is sent from release 2.2 on. Release 2.2 built it by metal alone on the layout of release
2.1, and release 3.0 takes it from the RTL with the same function. It passes from S2 to the output
register as follows:

#. The merge unit writes the event's drop count (``edge_drops``) in the fourth cycle after the S2
   slot start, and only when the S2 slot carries an event, that is when its stage valid bit is set.
   It holds the count until it writes the next event's count.
#. In the cycle of the S3 slot start (``slot_start``), the flag register of the top level
   (``edges_dropped``) takes ``edge_drops != 0`` AND the stage valid bit of S3, which was the
   count's write enable while the event was in S2. In every other cycle it holds its value. This
   happens before the merge unit writes the next event's count.
#. In the cycle that reads word 0 from the output buffer (``output_start``, three cycles before the
   scheduled end of the event's S3 slot), bit 31 of the output register takes ``output_start`` AND
   ``edges_dropped``. The flag is thus on ``cluster_data[31]`` in the cycle of ``cluster_first``.

A slot whose event wrote no count in S2 gets a flag of 0, so the count of an earlier event never
reaches a later slot. The capture is made at the S3 slot start of the event itself, so it does not
depend on whether another event follows it into S2.

The flag register has no reset. ``output_start`` stays 0 until an event has passed S3, and every
slot start rewrites the flag, so after a core reset the flag is rewritten at the first slot start,
before any word 0 can leave.

Minimum slot length
~~~~~~~~~~~~~~~~~~~

A slot must hold the issue and the engine latency of S1 and the merge schedule of S2. The
smallest slot in cycles is ``max(D + ceil(1128 / NUM_ENGINES) + E + 1, M + 384 + 1)``, where M is
the merge unit's latency from the slot start to the first table update. ``SLOT_LENGTH_MIN`` is
twice that, so that the short slot of an odd length also holds it. A write below it gets an ERROR
response. With ``D = 4``, ``E = 6`` and ``M = 4`` the merge schedule sets it for three and four
engines, so the added engine stage leaves ``SLOT_LENGTH_MIN`` at 778 there. The 400-cycle slot of
the 1.6 GHz schedule is 11 cycles longer than the merge schedule.

With two engines the issue schedule sets it, and the added stage raises it from 1,148 in release
1.2 to 1,150. ``BUILD`` reads 1,150 there, and writes of 1,148 and 1,149 get ERROR. The 800 of the
1.6 GHz schedule lies far below it, and the reset value 1,269 gives slots of 634.5 cycles, or 15.9
bunch crossings at 1.6 GHz, which fit no schedule. Two engines therefore have no 1.6 GHz schedule
in this release.

.. list-table::
   :header-rows: 1

   * - Engines
     - Issue schedule (cycles)
     - Merge schedule (cycles)
     - ``SLOT_LENGTH_MIN`` (half cycles)
   * - 2
     - 575
     - 389
     - 1,150
   * - 3
     - 387
     - 389
     - 778
   * - 4
     - 293
     - 389
     - 778

Counters
--------

All counters are 16 bits, saturate at 65,535, and are cleared by the core reset alone.

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts
   * - Events
     - Events taken (an empty event is not counted)
   * - Sync errors
     - node_sof outside a slot start, and slot starts with no node_sof, while RUNNING, other than
       the re-phases and the node_sof ignored while the core drains
   * - Node drops
     - Node words after the 48th of a taken event
   * - Engine edge drops
     - Accepted pairs after the 512th of an engine in one event. Built only with two engines,
       and reads 0 with three or four.
   * - Merge edge drops
     - Edges after the 384th of an event
   * - Issue cycles
     - Not a count of events: the number of issue cycles of the last event that finished S1.
       It is 9 bits wide with three or four engines (at most 376 cycles) and 10 bits with two,
       and its upper bits read 0.

From release 2.2 on, bit 31 of an event's word 0 is 1 exactly when that event adds at least one to
the merge edge drops (section "Edges-dropped flag"). The counter counts as before. The flag comes
from the event's own drop count and not from the counter, so it still follows every event after the
counter has saturated.

Reset and clock domains
-----------------------

Each clock domain has its own reset pin (``core_rst_n``, ``fab_rst_n``), active low and
asynchronous at the pin. Each is synchronized by two flip-flops into its domain, and the logic uses
synchronous reset, since the ASAP7 scan flip-flops have no asynchronous reset. Datapath registers
are not reset.

A core reset alone loses the events in flight, cuts off the output slot on the pins (the interface
document gives the cycles) and clears the counters. The pin reaches its synchronizer within one
``core_clk`` period. The first flip-flop can go metastable at the first edge after ``core_rst_n``
falls, but it holds the reset from the second edge at the latest. The second flip-flop then holds
it from the third, and the registers with a synchronous reset, the output registers among them,
clear at the fourth. In simulation without delays the first flip-flop takes the reset at the
first edge, and the output registers clear at the third. The configuration registers and the
weight memories keep their contents. On leaving reset the core copies the configuration again,
and if RUN is 1 it settles, arms and starts at the first ``node_sof`` after that.

A fab reset alone returns the registers to their reset values. RUN then reads 0 at the core, so the
core drains with the configuration that it copied and goes to ``IDLE``. The weight memories keep
their contents.

Configuration copy and fab reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Whatever the timing of a fab reset, the core never takes an event on a configuration other than
the one that ``SHIFTS``, ``THRESHOLD`` and ``SLOT_LENGTH`` held when RUN = 1 was written. After
the reset it either drains on the copy that it held before the reset, or goes to ``IDLE`` without
taking an event. The four ``SETTLE`` cycles give this, as follows.

The configuration crosses into the core without a synchronizer, and RUN crosses through two
flip-flops. The slave refuses writes to the configuration while RUN is 1 or the core is not idle, so
the configuration is static whenever the core can copy it, except at a fab reset. The reset
synchronizer asserts the slave's reset at the second ``fab_clk`` edge after ``fab_rst_n`` falls, and
the third edge clears RUN toward the core and the configuration registers together. Every path from
``fab_clk`` to ``core_clk`` is held within one ``core_clk`` period of the grade (709 ps or 625 ps),
so the cleared RUN reaches the synchronizer no later than one period after any cleared configuration
bit reaches the copy. Take a copy at core edge C that catches a cleared or changing bit:

* The synchronizer's first flip-flop holds 0 from edge C + 2 at the latest, even if it went
  metastable at C + 1.
* The second flip-flop holds 0 from edge C + 3, and the state logic reads RUN = 0 at edge C + 4,
  the last of the four ``SETTLE`` cycles.
* The core therefore returns to ``IDLE`` from that copy and never arms on it.

A copy that no fab reset follows within these four cycles sees the configuration that was held when
RUN = 1 was written, and a fab reset after the core has armed is seen as RUN = 0, so the core drains
on that copy or goes idle from ``ARMED``. The same holds for the copy at the end of a drain with RUN
already 1 again, and for the copies when the core leaves its own reset with RUN = 1. The bound does
not depend on the clock ratio. Without ``SETTLE`` the core armed at the copy and read the cleared
RUN up to four cycles later, so a ``node_sof`` in those cycles started an event on the reset values.
The ratio (4.03 ``core_clk`` cycles to a ``fab_clk`` cycle at 1.41 GHz, 4.57 at 1.6 GHz) matters
only in that a fab reset lasts at least five ``fab_clk`` cycles (14.3 ns, at least 20 ``core_clk``
cycles), so the RUN = 0 that it causes lasts long enough for the synchronizer, and a RUN = 1 written
after the reset reaches the core only after the core has read RUN = 0.

``SETTLE`` delays the start by four ``core_clk`` cycles. RUN = 1 reaches the synchronizer at most
one ``core_clk`` period after the ``fab_clk`` edge that ends the data phase of the RUN = 1 write,
and the first flip-flop catches it at the next ``core_clk`` edge, or at the one after if it goes
metastable. Call that edge 1. The second flip-flop holds RUN = 1 from edge 2, the state logic reads
it in the cycle from edge 2 and copies at edge 3, and the core arms at edge 7 after four ``SETTLE``
cycles. The register of ``node_sof`` takes the pin at the end of the pin's cycle, so a
``node_sof`` in the cycle that begins at edge 6 is in the register in the first ``ARMED`` cycle and
is taken, and one in a cycle that begins at edge 5 or earlier is in the register while the core
settles and is ignored. Release 1.1 took it from edge 2. Counted from the ``fab_clk`` edge, a
``node_sof`` is certain to be taken in any cycle that begins eight ``core_clk`` periods or more
after it (5.7 ns at 1.41 GHz and 5.0 ns at 1.6 GHz).

The other two starts move by the same four cycles. With RUN already 1 at the end of a drain, call
the edge that begins the slot start at the pins edge 0. The slot timer reads the register of
``node_sof`` in the cycle from edge 1 and leaves ``DRAINING`` at edge 2, the core copies at edge 3
and arms at edge 7 as above, so a ``node_sof`` in the sixth cycle after that slot start, or later,
is taken. With RUN = 1 when a core reset ends, call edge 1 the edge at which the first flip-flop of
the reset synchronizer catches ``core_rst_n`` at 1, which in simulation is the first edge after it
rises. The core leaves reset at edge 2, copies from ``LOAD`` at edge 3 and from ``IDLE`` at edge 4,
and arms at edge 8, so a ``node_sof`` in a cycle that begins at edge 7 or later is taken. Release
1.1 took both from two cycles after edge 0 and edge 1.

``STATUS`` shows ``RUNNING`` from the copy on. It can therefore show ``RUNNING`` up to four
``core_clk`` cycles before the core is armed, and briefly for a core that returns to ``IDLE`` from
``SETTLE``, which only the status shows.

All crossings between the two domains are in the control unit. The interface document gives the
outcome of every access that can meet a crossing.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Contents
   * - ``u_loader``
     - ``node_loader``
     - Input registers, slot timer (``u_timer``, ``slot_timer``), word count and drops, node
       memory write bus, attribute and eta write bus
   * - ``u_attributes``
     - ``attribute_store``
     - Four buffers of 48 x (E_T, eta, phi) and two buffers of 48 eta values, in flip-flops,
       each entry behind a clock gate of its own behind its buffer's gate, and the read selects
   * - ``u_sequencer``
     - ``pair_sequencer``
     - Pair walk, NUM_ENGINES pairs a cycle, and the issue registers
   * - ``u_engine[k]``
     - ``edge_engine``
     - Its five macros behind their wrappers, features, network, threshold, edge write
   * - ``u_merge``
     - ``merge_unit``
     - Round-robin edge reader, drop count, label table, snapshot
   * - ``u_builder``
     - ``cluster_builder``
     - Member masks, E_T sum, count, seed, output buffer and output registers
   * - ``u_control``
     - ``control_unit``
     - AHB-Lite slave, registers, weight staging and handshake, counters and their snapshot,
       every crossing

The floorplan document gives the size of each unit in cells, area and flops.

Timing
------

Every register-to-register path of the core meets the grade's ``core_clk`` period at the slow
corner (SS, 0.63 V, 100 C) with 21 ps of setup uncertainty and a 5% derate early and late, 10% on
the SRAM macros, whose views are typical only. Hold is met at the slow and the fast corner with
8 ps of uncertainty. Setup at 709 ps has 84 ps more than at 625 ps and hold does not depend on
the period, so a layout that meets 625 ps also meets 709 ps.

The external delays at the ports are the same in picoseconds in both grades, and the interface
document gives them. The table gives the time that each budget leaves inside the block. OCV stands
for the 5% derate on the cells and wires of the path.

.. list-table::
   :header-rows: 1

   * - Budget
     - 1.41 GHz (709 ps)
     - 1.6 GHz (625 ps)
   * - Register to register
     - 709 - 21 = 688 ps, less OCV
     - 625 - 21 = 604 ps, less OCV
   * - Register to register from an SRAM output
     - 688 ps less OCV, in which the 10% derate on the SRAM clock-to-output takes about 22 ps
     - 604 ps less OCV, in which the 10% derate on the SRAM clock-to-output takes about 22 ps
   * - Node input, pin to the first register
     - 709 - 280 - 21 = 408 ps, less OCV
     - 625 - 280 - 21 = 324 ps, less OCV
   * - Cluster output, clock pin to the port
     - 709 - 320 - 21 = 368 ps, less OCV
     - 625 - 320 - 21 = 284 ps, less OCV
   * - Crossings between ``fab_clk`` and ``core_clk`` in either direction, and ``core_rst_n`` to
       its synchronizer
     - 709 ps
     - 625 ps
   * - Spread of the engine stage slacks
     - 106.35 ps
     - 93.75 ps

The label table's read, compare and write stay in one cycle in both grades, so the next edge
reads the updated table. Pipelining cannot shorten this loop. Its delay does not change with the
period, so it meets 625 ps unchanged if its slack at 709 ps is at least 709 - 625 = 84 ps. The
sign-off of release 1.2 at 709 ps gives the loop +91.2 ps, on the path from bit 4 to bit 2 of
table entry 23 (``u_merge``, ``g_label[23]``). By that count it meets 625 ps with 7 ps to spare.
The sign-off of the 1.6 GHz layout at 625 ps measures it.

An engine stage is the logic between two register banks of one engine, the read from the weight
and node memories included. The engine has six stages (``E = 6``), one more than in release 1.2,
and computes the same function in the same order. The stages are cut by delay rather than by
operation, so the layer-1 sum and the layer-2 rows each span a register bank:

.. list-table::
   :header-rows: 1

   * - Stage
     - Logic
     - Registers at its end
   * - 1, read
     - Weight and node memory read, feature digits, three times each layer-1 weight, bias row
     - Digit copies, layer-1 weights and triples, bias row, layer-2 weights
   * - 2, layer-1 rows
     - Layer-1 partial products and three carry-save levels, 17 rows to 6
     - Six rows of each hidden unit
   * - 3, layer-1 sums
     - Three carry-save levels to 2 rows, and the sum of their low 12 bits
     - Low sum and carry, high bits of both rows
   * - 4, requantize
     - High 8 bits of the layer-1 sum, requantization with ReLU, radix-8 digits, three times each
       layer-2 weight
     - Layer-2 digits, weights and triples
   * - 5, layer-2 rows
     - Layer-2 partial products and three carry-save levels, 13 rows to 4
     - Four layer-2 rows
   * - 6, edge write
     - Sign of the layer-2 sum, accept, edge count and edge memory write
     - Edge memories, edge count

Two groups of fields pass banks without logic between them. The pair (i, j, the event's parity and
the valid bit) passes every bank from the issue to the edge write of stage 6. The layer-2 weights,
taken in bank 1, pass banks 2 and 3 to stage 4, which forms their triples.

The worst setup slacks of all 24 engine stages lie within 15% of the period of each other. The
path from the sequencer's issue registers to the memory addresses starts outside the engine, so it
is reported beside the engine stages but is not one of them.

The registers of the weight word, the shifts, the threshold and slot control drive at most 24
sinks each. Placement duplicates the registers that synthesis leaves with more, and each copy is
proved equal to its original.
