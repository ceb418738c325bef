Cluster refiner interface
=========================

The cluster refiner takes a stream of node words on its west edge, one event per slot, and sends
one slot of 48 cluster words per event on its east edge. You configure it, load its weights and
read its counters through a 32-bit AHB-Lite slave on the north edge. The node and cluster ports run
on ``core_clk`` and the AHB-Lite slave on ``fab_clk`` (350 MHz). The two clocks are asynchronous,
and each has its own reset. What the block computes is given in the *Cluster refiner
specification*. This document gives what you see at the pins and registers.

The block comes in two speed grades with one layout, ``core_clk`` at 1.41 GHz (709 ps) and at
1.6 GHz (625 ps). The ports, the registers and their behaviour are the same in both. Only the
slot length that you write for the system schedule differs, as `Node input`_ describes.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Side
     - Use
   * - ``core_clk``
     - in
     - 1
     - clock
     - South
     - Core clock, 709 ps or 625 ps by grade in functional mode and 10 ns in shift mode
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - South
     - Core reset, active low
   * - ``fab_clk``
     - in
     - 1
     - clock
     - North
     - Fabric clock, 2.857 ns in functional mode and 10 ns in shift mode
   * - ``fab_rst_n``
     - in
     - 1
     - asynchronous
     - North
     - Fabric reset, active low
   * - ``node_sof``
     - in
     - 1
     - ``core_clk``
     - West
     - Start of an event slot, in the cycle of the event's first word
   * - ``node_valid``
     - in
     - 1
     - ``core_clk``
     - West
     - Node word valid
   * - ``node_data``
     - in
     - 28
     - ``core_clk``
     - West
     - Node word
   * - ``cluster_first``
     - out
     - 1
     - ``core_clk``
     - East
     - Word 0 of an output slot
   * - ``cluster_valid``
     - out
     - 1
     - ``core_clk``
     - East
     - Cluster word valid, 48 cycles per event
   * - ``cluster_data``
     - out
     - 32
     - ``core_clk``
     - East
     - Cluster word
   * - ``hsel``
     - in
     - 1
     - ``fab_clk``
     - North
     - Slave select
   * - ``haddr``
     - in
     - 12
     - ``fab_clk``
     - North
     - Byte address
   * - ``htrans``
     - in
     - 2
     - ``fab_clk``
     - North
     - Transfer type
   * - ``hwrite``
     - in
     - 1
     - ``fab_clk``
     - North
     - Write when 1
   * - ``hsize``
     - in
     - 3
     - ``fab_clk``
     - North
     - Transfer size, which must be 2 (word)
   * - ``hwdata``
     - in
     - 32
     - ``fab_clk``
     - North
     - Write data
   * - ``hready``
     - in
     - 1
     - ``fab_clk``
     - North
     - Previous transfer on the bus has ended
   * - ``hrdata``
     - out
     - 32
     - ``fab_clk``
     - North
     - Read data
   * - ``hreadyout``
     - out
     - 1
     - ``fab_clk``
     - North
     - Transfer done when 1, wait state when 0
   * - ``hresp``
     - out
     - 1
     - ``fab_clk``
     - North
     - ERROR response when 1
   * - ``scan_en``
     - in
     - 1
     - static
     - South
     - Scan shift enable, 1 in shift mode and 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - ``core_clk`` (14:0), ``fab_clk`` (15)
     - South
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``core_clk`` (14:0), ``fab_clk`` (15)
     - South
     - Scan chain outputs

The south pins sit west of the 30 x 30 um keep-out at the south-east corner, and the east pins
sit above it. The block has no pin along the keep-out. ``HBURST`` and ``HPROT`` are not ports,
because the slave needs neither.

Every node input goes straight into a register, and every cluster output and AHB-Lite output comes
from a register. The pins are timed against these external delays, which are the same in both
grades. The block keeps the rest of the period, less 21 ps of setup uncertainty, for its own path
between the pin and the register.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay
     - Inside the block at 709 ps
     - Inside the block at 625 ps
   * - ``node_*``
     - ``core_clk``
     - 280 ps input delay
     - 408 ps
     - 324 ps
   * - ``cluster_*``
     - ``core_clk``
     - 320 ps output delay
     - 368 ps
     - 284 ps
   * - ``h*``
     - ``fab_clk``
     - 1.4 ns input delay and 1.4 ns output delay
     - 1,436 ps
     - 1,436 ps

Node input
----------

The node input has no back pressure. The upstream sends one event per slot, where a slot lasts
``SLOT_LENGTH / 2`` cycles of ``core_clk``. With an odd ``SLOT_LENGTH`` the slots are short and
long in turn. The slot rules are given in the specification, section "Slot timing".

The system schedule of each grade sets the slot length. With three or four engines:

.. list-table::
   :header-rows: 1

   * - Grade
     - Slot
     - ``SLOT_LENGTH``
     - Event latency
   * - 1.41 GHz
     - 423 cycles (12 bunch crossings)
     - 846, the reset value
     - 1,692 cycles
   * - 1.6 GHz
     - 400 cycles (10 bunch crossings)
     - 800, which you must write
     - 1,600 cycles

The reset value of ``SLOT_LENGTH`` is 846 in both grades. In the 1.6 GHz schedule, write 800 to
``SLOT_LENGTH`` before you write RUN = 1. The write is guarded, so it gets ERROR once RUN is 1, and
a fab reset returns the register to 846, so write it again after each fab reset. If the core runs
at 846 under a 400-cycle upstream, ``node_sof`` comes away from the slot starts and sync errors
are counted.

With two engines the 1.41 GHz schedule runs at the reset value 1,269, and this release has no
1.6 GHz schedule. The specification, section "Minimum slot length", gives the reason.

Node inputs are taken only while the core is running. After you write RUN = 1, the core copies
the configuration and arms four ``core_clk`` cycles later, and the first ``node_sof`` that it sees
then starts the slot counter. That cycle is the start of the first slot. From then on, you must
raise ``node_sof`` for exactly one cycle at every slot start. Its event's words follow with
``node_valid`` at 1, starting in the ``node_sof`` cycle or later and ending in the last cycle of the
slot at the latest. ``node_valid`` can drop between words. The words of an event are numbered 0 to
47 in arrival order, and the upstream sends them sorted by falling E_T, which the block does not
check. The node word format is given in the specification, section "Node words".

A ``node_sof`` is certain to be taken in any ``core_clk`` cycle that begins eight ``core_clk``
periods (5.7 ns at 1.41 GHz, 5.0 ns at 1.6 GHz) or more after the ``fab_clk`` edge that ends the
data phase of the RUN = 1 write to an idle core. The specification, section "Configuration copy and
fab reset", gives the exact edges, and those of the starts at the end of a drain and of a core
reset. ``STATUS`` shows ``RUNNING`` from the copy on, up to four ``core_clk`` cycles before the core
is armed.

The block handles departures from this pattern as follows:

.. list-table::
   :header-rows: 1

   * - Input
     - Outcome
   * - More than 48 words in a slot
     - Words after the 48th are dropped and counted as node drops.
   * - ``node_sof`` with ``node_valid`` at 0
     - The event starts with no word in that cycle.
   * - No ``node_sof`` at a slot start
     - An empty event is sent (48 zero words) and a sync error is counted.
   * - ``node_sof`` one cycle after a slot start, odd ``SLOT_LENGTH``, after a short slot
     - The event is taken and the order of short and long slots is swapped (a late re-phase). The
       short slot becomes long and the next slot is short. No error is counted.
   * - ``node_sof`` one cycle before a slot start, odd ``SLOT_LENGTH``, in the last cycle of a long
       slot, while the core runs and RUN = 0 has not been seen
     - The event is taken and the order of short and long slots is swapped (an early re-phase). The
       long slot ends one cycle early as a short one and the next slot is long. No error is
       counted. A long slot that follows the wait cycle of an empty event is not ended early, and
       such a ``node_sof`` is a sync error.
   * - The same ``node_sof`` after the core has seen RUN = 0
     - Ignored as a ``node_sof`` at that slot start would be, and nothing is counted, unless the
       long slot follows the wait cycle of an empty event, where it is a sync error. The long slot
       keeps its length, and the words from that cycle up to the slot start are dropped without a
       node drop. The core drains.
   * - ``node_sof`` in any other cycle, such as the last cycle of a short slot, or of any slot at an
       even ``SLOT_LENGTH``
     - A sync error is counted. That ``node_sof`` and every word up to the next slot start are
       dropped without a node drop.
   * - Words while the core is idle, before the first ``node_sof`` after RUN = 1, or while the
       core drains
     - Dropped, and nothing is counted.

Cluster output
--------------

Every taken event, and every empty event while the core is running, leaves as one output slot.
``cluster_valid`` is 1 for 48 consecutive cycles, ``cluster_first`` is 1 with word 0, and
``cluster_data`` carries word w in the w-th cycle of the slot. ``cluster_first`` and
``cluster_valid`` are 0 between slots, and ``cluster_data`` carries meaning only while
``cluster_valid`` is 1. The output has no back pressure. The word format is given in the
specification, section "Cluster words".

From release 2.2 on, bit 31 of word 0, the word that leaves with ``cluster_first``, is the
edges-dropped flag. It is 1 when the merge unit dropped at least one accepted edge of the event, so
that the event's clusters may be incomplete, and the event's drops are then counted in
``MERGE_EDGE_DROPS`` as before. Bit 31 of words 1 to 47 and bit 30 of every word are 0, and the
member count takes bits 29:24. Until release 2.1 the count field was bits 31:24, with bits 31:30
always 0, so if you read the count as 8 bits you must now mask bit 31 of word 0. The flag register
has no reset. After a core reset no word leaves until an event taken after the reset reaches its
output slot, and that word 0 carries the flag of its own event. A fab reset does not touch the flag.

Word 0 of an event is on the pins exactly ``2 x SLOT_LENGTH`` cycles after the cycle in which its
``node_sof`` was 1 at the pins. That is 1,692 cycles at the reset value 846 with three or four
engines (2,538 at 1,269 with two), and 1,600 cycles at 800 in the 1.6 GHz schedule. For an empty
event the same count runs from the slot start at which ``node_sof`` was missing. In steady
operation, word 0 of an event therefore leaves in the cycle in which the ``node_sof`` of the event
four slots later arrives.

A re-phase changes the latency of one event only, the event two slots before the one that the
re-phased ``node_sof`` starts, whose S1 slot the re-phase changes. A late re-phase adds one cycle
to its latency, and an early re-phase takes one cycle from it. Every other event keeps the exact
latency. At ``SLOT_LENGTH`` 1,269, for example, a ``node_sof`` one cycle early cuts a 635-cycle
slot to 634 cycles, and the event that was in S1 during that slot leaves after 2,537 cycles.

AHB-Lite slave
--------------

The slave decodes ``haddr[11:0]`` and takes a transfer when ``hsel`` and ``hready`` are 1 and
``htrans`` is NONSEQ or SEQ. IDLE and BUSY transfers get OKAY with no wait state and change
nothing. SEQ transfers are handled as single word transfers, so incrementing word bursts work.
Every register is 32 bits wide. Bits that a register does not list read 0 and are ignored on a
write.

The slave accepts only word accesses. A transfer gets the ERROR response, and changes nothing, when
any of these holds:

* ``hsize`` is not 2, or ``haddr[1:0]`` is not 0.
* The address is not in the register map.
* It writes a read-only register or reads a write-only register.
* It writes a guarded register while the guard is closed (see `Guarded registers`_).
* It writes ``SLOT_LENGTH`` with a value below ``SLOT_LENGTH_MIN``.
* It writes ``WEIGHT_READ`` with an engine number of ``NUM_ENGINES`` or more.
* It issues a request to the core that the core cannot complete (see `Requests to the core`_).

The ERROR response takes two cycles, as AHB-Lite requires. ``hreadyout`` is 0 and ``hresp`` is 1
in the first, and both are 1 in the second. A transfer whose address phase comes in the second
cycle is taken as usual, so the master may but need not cancel it.

Most transfers complete with OKAY and no wait state. Wait states (``hreadyout`` 0, ``hresp`` 0)
come only from a request to the core, from an access to the weight staging registers while a
request is outstanding, from the end of a fab reset, and from a write to ``SLOT_LENGTH``. That
write takes one wait state, because its check against ``SLOT_LENGTH_MIN`` needs the write data.
A write to ``WEIGHT_COMMIT``, ``WEIGHT_READ`` or ``COUNTER_SNAPSHOT`` also takes one wait state
before it is refused. ``hrdata`` is valid in the last cycle of an OKAY read. A read that follows a
write to the same register returns the written value.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Reset value
   * - 0x000
     - ``CONTROL``
     - read and write
     - 0x0000_0000
   * - 0x004
     - ``STATUS``
     - read only
     - 0x0000_0000
   * - 0x008
     - ``SHIFTS``
     - read and guarded write
     - 0x0000_0000
   * - 0x00C
     - ``THRESHOLD``
     - read and guarded write
     - 0x0000_0000
   * - 0x010
     - ``SLOT_LENGTH``
     - read and guarded write
     - 0x0000_034E (846), or 0x0000_04F5 (1,269) with two engines
   * - 0x014
     - ``WEIGHT_COMMIT``
     - guarded write only
     - none
   * - 0x018
     - ``WEIGHT_READ``
     - guarded write only
     - none
   * - 0x01C
     - ``COUNTER_SNAPSHOT``
     - write only
     - none
   * - 0x020
     - ``EVENTS``
     - read only
     - 0x0000_0000
   * - 0x024
     - ``SYNC_ERRORS``
     - read only
     - 0x0000_0000
   * - 0x028
     - ``NODE_DROPS``
     - read only
     - 0x0000_0000
   * - 0x02C
     - ``ENGINE_EDGE_DROPS``
     - read only
     - 0x0000_0000
   * - 0x030
     - ``MERGE_EDGE_DROPS``
     - read only
     - 0x0000_0000
   * - 0x034
     - ``ISSUE_CYCLES``
     - read only
     - 0x0000_0000
   * - 0x038
     - ``BUILD``
     - read only
     - constant
   * - 0x100 + 4k (k = 0 to 7)
     - ``WEIGHT_DATA[k]``
     - read and write
     - 0x0000_0000

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
     - Reset
     - Meaning
   * - ``CONTROL``
     - 0
     - ``RUN``
     - 0
     - 1 runs the core and 0 stops it. Always writable.
   * - ``STATUS``
     - 0
     - ``READY``
     - 0
     - The core is out of reset and has loaded its configuration.
   * - ``STATUS``
     - 1
     - ``RUNNING``
     - 0
     - The core is settling after its copy, armed, running or draining.
   * - ``STATUS``
     - 2
     - ``IDLE``
     - 0
     - The core is idle.
   * - ``STATUS``
     - 3
     - ``BUSY``
     - 0
     - A request to the core is outstanding.
   * - ``SHIFTS``
     - 3:0
     - ``shift1``
     - 0
     - Layer-1 right shift, 0 to 15
   * - ``SHIFTS``
     - 7:4
     - ``shift2``
     - 0
     - Layer-2 right shift, 0 to 15
   * - ``THRESHOLD``
     - 7:0
     - ``threshold``
     - 0
     - Acceptance threshold, signed 8-bit
   * - ``SLOT_LENGTH``
     - 10:0
     - ``slot_length``
     - 846, or 1,269 with two engines
     - Slot length in half cycles of ``core_clk``, at least ``SLOT_LENGTH_MIN``
   * - ``WEIGHT_COMMIT``
     - 5:0
     - ``ring``
     - none
     - Ring whose weight word is written from the staging word into every engine
   * - ``WEIGHT_READ``
     - 5:0
     - ``ring``
     - none
     - Ring to read back
   * - ``WEIGHT_READ``
     - 9:8
     - ``engine``
     - none
     - Engine to read back, below ``NUM_ENGINES``
   * - ``COUNTER_SNAPSHOT``
     - 31:0
     - none
     - none
     - Any value takes a counter snapshot.
   * - ``EVENTS`` to ``ISSUE_CYCLES``
     - 15:0
     - ``count``
     - 0
     - Counter value at the last snapshot
   * - ``BUILD``
     - 2:0
     - ``engines``
     - ``NUM_ENGINES``
     - Number of edge engines
   * - ``BUILD``
     - 26:16
     - ``slot_length_min``
     - ``SLOT_LENGTH_MIN``
     - Smallest ``SLOT_LENGTH`` that a write accepts
   * - ``WEIGHT_DATA[k]``
     - 31:0
     - ``data``
     - 0
     - Bits 32k + 31 to 32k of the 256-bit staging word

``STATUS`` reads 0 (the core seen as busy) for two ``fab_clk`` cycles after the slave leaves reset,
and then follows the core. ``READY``, ``RUNNING`` and ``IDLE`` cross from the core as levels
through two-flop synchronizers, so they lag the core by two to three ``fab_clk`` cycles.

The six counters are defined in the specification, section "Counters". They are 16 bits wide and
saturate. The counter registers hold the values of the last snapshot. A core reset clears the
counters in the core but not these registers, which keep their values until the next snapshot.

Two counter registers have bits that the built size cannot set. With three or four engines no
engine can be given more pairs than its edge memory holds, so the engine edge-drop counter is not
built and ``ENGINE_EDGE_DROPS`` always reads 0. ``ISSUE_CYCLES`` holds at most 376 with three or
four engines, so it is 9 bits wide there and bits 15:9 read 0. With two engines both are built in
full. The addresses of both registers are the same at every size.

``SLOT_LENGTH_MIN`` is derived in the specification, section "Minimum slot length". Read it from
``BUILD``.

The weight memories have no reset value. You must load all 64 rings before you first set RUN. The
layout of a weight word is given in the specification, section "Edge engines". In the staging
registers, layer-1 weight ``w1[h][f]`` is byte ``(6h + f) mod 4`` of ``WEIGHT_DATA[(6h + f) / 4]``,
and ``w2[h]`` and ``b1[h]`` are byte h of ``WEIGHT_DATA[6]`` and ``WEIGHT_DATA[7]``.

Guarded registers
~~~~~~~~~~~~~~~~~

Writes to ``SHIFTS``, ``THRESHOLD``, ``SLOT_LENGTH``, ``WEIGHT_COMMIT`` and ``WEIGHT_READ`` are
guarded. The guard is open only while all of these hold:

* ``RUN`` reads 0.
* ``STATUS`` shows ``READY`` 1 and ``IDLE`` 1.
* The core has seen every RUN = 1 that you have written, which its RUN synchronizer does in every
  core state, four ``fab_clk`` cycles after the write.

A guarded write while the guard is closed gets ERROR and changes nothing, so you can repeat it.
Reads of ``SHIFTS``, ``THRESHOLD`` and ``SLOT_LENGTH`` are always allowed. The core copies
``SHIFTS``, ``THRESHOLD`` and ``SLOT_LENGTH`` when it leaves reset and whenever it leaves idle on
RUN = 1. Because the guard is closed from the RUN = 1 write on, the core never sees these
registers change while it runs.

Operation
---------

Starting and stopping
~~~~~~~~~~~~~~~~~~~~~

After reset, wait until ``STATUS`` reads ``READY`` 1 and ``IDLE`` 1. Load the weights, write
``SHIFTS``, ``THRESHOLD`` and, if needed, ``SLOT_LENGTH`` (800 in the 1.6 GHz schedule), and then
write 1 to ``CONTROL``. The core copies the configuration, arms four ``core_clk`` cycles later and
shows ``RUNNING``, and starts at the first ``node_sof`` that it sees then.

To stop, write 0 to ``CONTROL``. The core takes no new event from the next slot start, and the
events in flight go on and are sent. When the last of them has left, the core goes idle. Wait until
``STATUS`` reads ``RUNNING`` 0 and ``IDLE`` 1 before you write a guarded register.

Requests to the core
~~~~~~~~~~~~~~~~~~~~

A weight commit, a weight read-back and a counter snapshot are each a request from the fab side to
the core, carried by a four-phase request and acknowledge over held data. You see one request as
one write transfer:

1. The write that issues the request is held in wait states while the core does the work.
2. When the fab side sees the acknowledge, the transfer completes with OKAY. A read-back or
   snapshot has then copied its data into the fab registers.
3. ``BUSY`` stays 1 until the core has dropped its acknowledge, and falls at most three ``fab_clk``
   cycles after the request transfer completes (one if no synchronizer goes metastable). Until
   then, every access to ``WEIGHT_DATA``, ``WEIGHT_COMMIT``, ``WEIGHT_READ`` or
   ``COUNTER_SNAPSHOT`` is held in wait states, and then goes on as usual.

If the fab side sees ``READY`` at 0 while a request transfer waits, the transfer ends with ERROR.
The number of wait states depends on the phase of the two clocks. At 1.41 GHz a commit takes 7 or
8 and a read-back or snapshot 4 or 5. At 1.6 GHz the core's part of the handshake is shorter, so
the counts are at most these. A commit raises its request three ``fab_clk``
cycles after it takes the ring, so that a fab reset arriving with it abandons the commit rather
than writing a wrong ring.
Other registers are not held while ``BUSY`` is 1.

Loading weights
~~~~~~~~~~~~~~~

You load the weights one ring at a time, and each ring goes into every engine at once. With the
guard open, for each ring r from 0 to 63:

1. Write the ring's 256-bit word into ``WEIGHT_DATA[0]`` to ``WEIGHT_DATA[7]`` (eight writes, in
   any order).
2. Write r to ``WEIGHT_COMMIT``. When the transfer completes with OKAY, ring r holds the word in
   every engine.

You can write the next ring's staging word at once. These writes wait while ``BUSY`` is 1, so they
never change the word of a commit under way.

Reading weights back
~~~~~~~~~~~~~~~~~~~~

You read a ring back from one engine at a time. With the guard open, write ``(engine << 8) | r``
to ``WEIGHT_READ``. When the transfer completes with OKAY, the staging word holds ring r of that
engine, and you read it from ``WEIGHT_DATA[0]`` to ``WEIGHT_DATA[7]``. A read-back overwrites the
staging word.

Reading counters
~~~~~~~~~~~~~~~~

Write any value to ``COUNTER_SNAPSHOT``. When the transfer completes with OKAY, read the counter
registers from 0x020 to 0x034. The core copies all six counters in one ``core_clk`` cycle, so the
values agree with each other. A snapshot is allowed while the core runs, and it gets ERROR when
``READY`` is 0.

Resets
------

Both resets are active low and asynchronous at the pins, and each is synchronized by two flip-flops
into its own domain. The logic inside uses synchronous reset, so the clock of a domain must run
while its reset is low. Hold each reset low for at least five ``fab_clk`` cycles (14.3 ns), so
that the other domain sees it and a configuration write made just before a core reset is still
copied when the core leaves it. A reset of one domain leaves the other domain running.

Core reset
~~~~~~~~~~

A core reset alone does the following:

* ``cluster_valid`` and ``cluster_first`` fall to 0 within four ``core_clk`` cycles after
  ``core_rst_n`` falls, even in the middle of an output slot. In simulation, without delays, they
  fall at the third ``core_clk`` edge after it. The events in flight are lost.
* Node inputs are ignored and count nothing until the core runs again.
* The counters in the core are cleared. The counter registers keep the last snapshot.
* ``STATUS`` shows ``READY`` 0, ``RUNNING`` 0 and ``IDLE`` 0 within four ``fab_clk`` cycles.
* Every access that needs the core gets ERROR, as listed in `Where requests meet`_.
* The configuration registers, the staging word and the weight memories keep their contents.

When ``core_rst_n`` rises, the core copies the configuration, goes idle and shows ``READY`` 1 and
``IDLE`` 1. If RUN is 1, it copies the configuration again, arms four cycles later, and starts a
new slot count at the first ``node_sof`` after that.

Fab reset
~~~~~~~~~

A fab reset alone does the following:

* Every register returns to its reset value, so RUN is 0 and the staging word is 0.
* A transfer under way is abandoned. While ``fab_rst_n`` is low your master must drive IDLE, as
  AHB-Lite requires, and once the slave is in reset ``hreadyout`` is then 1 and ``hresp`` 0.
* The core sees RUN = 0. If it was running, it drains with the configuration that it copied, sends
  the events in flight and goes idle. If it was settling or armed, it goes idle.
* The weight memories keep their contents, and the node and cluster ports go on as above.
* After the reset, a new request to the core waits until the core has dropped the acknowledge of a
  request that the reset cut short.

Whatever the timing of a fab reset, the core never takes an event on a configuration other than
the one that ``SHIFTS``, ``THRESHOLD`` and ``SLOT_LENGTH`` held when RUN = 1 was written. After
the reset it either drains on the copy that it held before the reset, or goes idle without taking
an event. This holds at every point of a start: after a RUN = 1 write to an idle core, at the end
of a drain with RUN already 1 again, and when the core leaves its own reset with RUN = 1. The
specification derives it in section "Configuration copy and fab reset".

Where requests meet
-------------------

The table gives the outcome of every case in which two requests meet on one address or resource.
"Needs the core" means a guarded write, a weight commit, a weight read-back or a counter snapshot.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Weight commit or read-back while RUN is 1, while the core is not idle, or before the core
       has seen a RUN = 1 written earlier
     - ERROR. The weight memories and the staging word are unchanged.
   * - ``SHIFTS``, ``THRESHOLD`` or ``SLOT_LENGTH`` written in the same cases
     - ERROR. The register is unchanged.
   * - Counter snapshot while the core is running
     - Allowed. The six values are taken in one ``core_clk`` cycle, between the start and the end
       of the snapshot transfer, so they agree with each other.
   * - Staging write or read, commit, read-back or snapshot while ``BUSY`` is 1
     - Wait states until ``BUSY`` is 0, then the access goes on as usual.
   * - Staging write directly after a commit
     - The write waits until the commit has ended, so the commit uses the old staging word.
   * - Staging write directly before a commit
     - The commit uses the new staging word.
   * - Access that needs the core while ``READY`` reads 0 (core in reset or loading)
     - ERROR, and nothing changes.
   * - Access that needs the core after ``core_rst_n`` falls but before ``READY`` reads 0
     - A write to ``SHIFTS``, ``THRESHOLD`` or ``SLOT_LENGTH`` takes effect, and the core copies
       the new value when it leaves reset. A commit, read-back or snapshot gets ERROR once
       ``READY`` reads 0.
   * - Access that does not need the core while the core is in reset
     - Completes as usual. ``CONTROL`` can be written, and RUN is then seen by the core when it
       leaves reset.
   * - Weight commit caught by a core reset
     - The commit transfer itself gets ERROR. The ring holds its old word or the staged word, the
       same in every engine, so you must commit it again.
   * - Weight read-back caught by a core reset
     - ERROR. The staging word is unchanged.
   * - Counter snapshot caught by a core reset
     - ERROR. The counter registers are unchanged.
   * - Commit, read-back or snapshot caught by a fab reset
     - The transfer is abandoned. A committed ring holds its old word or the staged word, and no
       other ring changes.
   * - Transfer whose address phase is sampled at the second ``fab_clk`` edge after ``fab_rst_n``
       rises, the first that a master released by the same reset can drive
     - Taken, held in wait states until the slave leaves reset, and then completed as a transfer
       that sees every register at its reset value. It completes normally if it does not need the
       core, and gets ERROR if it does, because ``STATUS`` still reads 0.
   * - Transfer in the first cycle after ``core_rst_n`` rises
     - Completes as usual if it does not need the core. If it needs the core it gets ERROR,
       because ``READY`` still reads 0.
   * - ``node_sof`` in the first cycle after ``core_rst_n`` rises
     - Ignored with its words, and nothing is counted.
   * - ``node_sof`` in the first cycle after ``fab_rst_n`` rises
     - The core stops taking events at the first slot start after it has seen RUN at 0. A
       ``node_sof`` before that slot start is taken, and one at it or later is ignored. Near that
       point the order is free, and the ``EVENTS`` counter shows which happened.
   * - RUN = 1 while the core is idle
     - The core copies the configuration, arms four ``core_clk`` cycles later, and takes the first
       ``node_sof`` that it sees. A ``node_sof`` near the RUN = 1 write is either the first event
       or ignored, so the order is free. `Node input`_ gives the cycles.
   * - Fab reset near the core's copy of the configuration (a RUN = 1 write to an idle core, the
       end of a drain with RUN already 1 again, or the end of a core reset with RUN = 1)
     - The core either drains on the copy that it held before the reset or goes idle without
       taking an event. It never takes an event on a configuration other than the one that the
       registers held when RUN = 1 was written.
   * - RUN = 0 while the core is settling (the four cycles after its copy)
     - The core goes idle without taking an event.
   * - RUN = 0 while the core is armed
     - The core goes idle without taking an event, unless ``node_sof`` comes in the cycle in which
       the core sees RUN = 0. That event is taken and sent, and the core then drains and goes
       idle.
   * - RUN = 0 written one to three ``fab_clk`` cycles after a RUN = 1 write
     - The slave holds RUN at 1 toward the core until four ``fab_clk`` cycles after the RUN = 1
       write, so the core sees RUN = 0 only then. Until then it may copy, settle, arm and take an
       event, as after RUN = 1 alone, and it then drains and goes idle. This holds at an idle core,
       at the end of a drain and at the end of a core reset.
   * - RUN = 0 while the core is running
     - The core latches it and takes no new event from the next slot start. It drains, sends every
       event already taken, and goes idle. A ``node_sof`` at a slot start near the write, one cycle
       before it at the end of a long slot or one cycle after it following a short slot, is either
       the last event or ignored, and a missing ``node_sof`` there gives either an empty event with
       a sync error or nothing, so the order is free.
   * - RUN = 0 and then RUN = 1 before the core is idle
     - The core latches the RUN = 0, drains and goes idle. It then sees RUN = 1, copies the
       configuration, arms four cycles later and starts a new slot count at the first
       ``node_sof`` after that.
   * - RUN = 1 while the core is draining
     - Ignored until the core is idle, where it is honoured as above.
   * - RUN = 1 while the core is running
     - No change.
   * - Fab reset while the core is running
     - Same as RUN = 0 while the core is running.
   * - Core reset while an output slot streams
     - The slot is cut off within four ``core_clk`` cycles, as `Core reset`_ gives, and is not sent
       again.
   * - Read directly after a write to the same register
     - Returns the written value.

Scan
----

The block has 16 scan chains. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14
hold ``core_clk`` flip-flops and are balanced within 10% of each other. Chain 15 holds the
``fab_clk`` flip-flops and is shorter. No chain crosses a clock domain. The chains are stitched in
synthesis, and until then ``scan_out`` is tied to 0.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``core_clk``
     - ``fab_clk``
   * - ``func``
     - 0
     - 709 ps or 625 ps, by grade
     - 2.857 ns
   * - ``shift``
     - 1
     - 10 ns, from the tester
     - 10 ns, from the tester

In shift mode every flip-flop of a chain shifts on the rising edge of its clock, and ``scan_out[k]``
changes after that edge. Every clock gate has its SE pin on ``scan_en``, so every gated clock runs
while you shift. Keep ``scan_en`` at 0 in functional mode, where ``scan_in`` is ignored.
