Design review
=============

The plan of the cluster refiner was reviewed against the requirements before design work began,
and every finding below was fixed in the plan. DR-15 and DR-16 are cases that came up later and
were handled in the same way. DR-17 to DR-19 come from a review of the signed-off design after the
RTL freeze, and DR-20 to DR-22 from a review of release 1.0. Their RTL changes were made after the
freeze for those reviews. DR-23 is the fault that release 1.2 fixes as a functional ECO of the routed
release 1.1 layout, and DR-24 to DR-26 come from a review of the changed start sequence, with only
the requirements and the changed plan, in which fab and core resets were worked through each phase
of the start and of the drain. DR-G1 to DR-G5 come from a review of the plan for the 1.6 GHz grade,
with only the requirements, that plan and the sign-off limits of both grades, in which the grade's
schedule, budgets, area and power were worked through. DR-27 to DR-32 come from a review of the
1.6 GHz plan as changed for the six-stage engine, done by one reviewer given only the requirements
and the changed plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - An event of 5 nodes follows one of 48. Cluster word 20 has no member but its snapshot entry
       is still 20, so it carries the seed of the older event, or X after reset.
     - Serious
     - Word w is 0 unless w is below the node count and its own label is w.
     - ``+test=small``
   * - DR-2
     - With the configuration sent as a toggled bundle, a fab reset left RUN at 1 in the core or
       loaded reset values in the middle of a slot, and a core reset never reloaded it.
     - Serious
     - RUN crosses as a level through a synchronizer. The core copies shifts, threshold and slot
       length only when it leaves idle on RUN, and again after its own reset.
     - ``+test=core_reset``, ``+test=fab_reset``
   * - DR-3
     - Core status crossed as messages from core logic, so a weight commit during a core reset got
       OKAY and a read-back hung.
     - Serious
     - Status crosses as levels through synchronizers that reset to busy. Accesses that need the
       core get ERROR while it is not ready, and a request under way ends with ERROR.
     - ``+test=registers``, ``+test=core_reset``
   * - DR-4
     - With two engines the system sends events 634 and 635 cycles apart in turn. A whole-cycle
       slot rejected every event from the third on, and a reset length of 423 cycles was too
       short.
     - Serious
     - The slot length counts half cycles (846 at reset, 1,269 with two engines), odd lengths give
       short and long slots in turn, a ``node_sof`` one cycle late swaps their order, and the
       latency is ``2 x SLOT_LENGTH`` cycles from the event's own ``node_sof``.
     - ``+test=sync``
   * - DR-5
     - Word 1 of a two-node event, arriving in the last cycle of its slot, reached the node memory
       after pair issue had started with one node.
     - Serious
     - Pair issue starts four cycles after the slot start, which covers the loader's pipeline.
     - ``+test=overflow``
   * - DR-6
     - A legal weight set accepts exactly the 376 pairs with p mod 3 = 0, which all go to engine 0,
       but an edge memory held only 256 edges, below the merge unit's 384.
     - Serious
     - Two 12-bit edges per 32-bit word, so each engine holds 512 edges.
     - ``+test=overflow``
   * - DR-7
     - Three weight memories, each 46.8 um tall and only mirrorable, need 140 um of height before
       channels in horizontal lanes, against an outline of 150 to 163 um.
     - Serious
     - The engines are vertical columns with their weight memories at the north. Another engine
       count comes with its own floorplan.
     - Floorplan derivation
   * - DR-8
     - Cutting the engine pipeline by operation gave stage slacks of about 540, 280 and 96 ps, a
       spread of 444 ps against the 106 ps allowed.
     - Serious
     - The pipeline is cut by delay. Read data feeds partial products at once, products stay in
       carry-save form, each sum spans two stages, and no stage is a pure delay.
     - Stage-balance check
   * - DR-9
     - The input and output registers put word 0 on the pins at cycle 1,693 or 1,694 instead of
       1,692.
     - Minor
     - The latency is counted at the pins, and the output buffer is read early by the register
       count.
     - ``+test=workload``
   * - DR-10
     - A staging write one ``fab_clk`` cycle after a commit changed data that the core had not yet
       taken, so one ring got parts of two words.
     - Minor
     - Staging writes and commits wait while a request is outstanding.
     - ``+test=registers``
   * - DR-11
     - With a shift of 20, the rounding constant overflowed 20 bits and a zero sum gave -1.
     - Minor
     - Shifts are 4-bit fields (0 to 15), which cover every sum and keep the rounding constant in
       range.
     - ``+test=arithmetic``
   * - DR-12
     - The word that came with an ignored early ``node_sof`` was counted into the current event.
     - Minor
     - After a sync error, node words are dropped until the next slot start.
     - ``+test=sync``
   * - DR-13
     - A transfer just after a fab reset met a slave still in reset for two cycles with
       ``hreadyout`` at 1, and was lost.
     - Minor
     - A transfer in the first cycle after the reset is held in wait states until the slave has
       left reset, and then completes.
     - ``+test=fab_reset``
   * - DR-14
     - The fab domain has about 450 to 700 flip-flops against about 900 per core chain, so its chain
       cannot be balanced with the others.
     - Minor
     - The 10% balance applies to the 15 core chains only.
     - Scan target check
   * - DR-15
     - RUN is set to 0 and back to 1 before the core is idle. The core never stops, so it goes on
       with the configuration that it copied before.
     - Minor
     - The core latches RUN = 0, drains and goes idle before it honours RUN = 1, and copies the
       configuration when it leaves idle.
     - ``+test=run_control``
   * - DR-16
     - A core reset cuts a weight commit short. The commit transfer has already ended with OKAY, so
       no transfer is left to carry the ERROR.
     - Serious
     - The commit transfer is held in wait states until the core acknowledges, and gets ERROR if
       a core reset cuts it short.
     - ``+test=core_reset``
   * - DR-17
     - The two carry-save row sums of an engine (layer 1 and layer 2) are two modules with the same
       body that differ only in row count and width.
     - Minor
     - One module, ``engine_row_sum``, with the row count and width as parameters, serves both.
     - Synthesis of the change alone gave a netlist byte for byte equal to that of the signed-off
       RTL. Bench, equivalence of the routed netlist to the new RTL, sign-off of the rebuilt layout
   * - DR-18
     - With four engines an engine gets at most 282 pairs of an event, fewer than its 512 edge
       entries, so the engine edge-drop counter can never count, yet it is built. A search of the
       RTL, backed by a per-bit record of the bench's nine runs, found about 440 more register
       bits that never change: bit 9 of the edge and issue counts, the top bits of the merge drop
       count and edge total, label bits above an entry's own index, output buffer bits that 48 - k
       members cannot set, node decodes of impossible edges, and constant top bits of the layer-1
       bias rows, their carry-save registers and the layer-2 rounding constant.
     - Minor
     - The drop counter and its snapshot copies are built only where an engine's share of the
       1,128 pairs can exceed its edge memory, and ``ENGINE_EDGE_DROPS`` keeps its address and
       reads 0. Every other such bit is now a constant, not a register (14,786 registers in
       synthesis against 15,123 before the second group). The two always-0 top bits of the
       ``cluster_data`` output register stay, so that every output bit leaves a register.
     - ``+test=overflow`` reads ``ENGINE_EDGE_DROPS`` as 0 after full events, bench, equivalence
   * - DR-19
     - Hold repair puts about 7,500 buffers into the routed design, most of them on scan shift
       paths between flops on different clock nets.
     - Minor
     - None in the flow for now. The cost is counted by path class and stage (``make
       hold-report``) and listed in the README as a known weakness.
     - Run record *Hold buffers*
   * - DR-20
     - In release 1.0, 6,716 of the 7,527 hold buffers delay scan shift paths alone. The chains
       are stitched by location after global placement, before the clock tree exists, so 7,677
       of the 14,826 scan links join flops on different clock nets, and 5,720 of those got a
       buffer. No link between flops on one clock net got one.
     - Minor
     - Once the tree is built, each chain is stitched again so that it takes every flop of one
       clock net before it moves to the next, with the nets in placement order. The 16 chains,
       their balance, chain 15 on fab_clk alone and the rule that no chain ends on a
       synchronizer's first stage stay. Hold repair and its margins are unchanged.
     - ``make hold-report`` fails above 1,500 scan-only buffers (planted fault ``scan_hold``),
       the routed chain check, the scan shift simulation
   * - DR-21
     - The attribute store takes 18,301 of the 58,128 synthesized cells of release 1.0, against
       the plan's 6,500. Each of its 4,800 storage flops holds its value through a per-entry
       enable in front of its D pin, behind one clock gate for each of the six buffers.
     - Minor
     - Each entry of the four attribute buffers and the two eta buffers has its own clock gate,
       enabled by the decoded index behind its buffer's gate, so the flops need no hold path (294
       gates in place of six). Entry gates alone, each clocked every cycle, raised the logic power
       to 24.48 mW. With the buffer gates kept in front of them, and the 224 read select copies,
       which change once a slot, behind a gate of their own, it is 22.31 mW. The bus register and
       the read paths are unchanged, and the selects load the same values in the same cycles. The
       store now takes 8,923 cells, and the design 48,585.
     - Bench (with assertions that the gated selects match ungated ones), coverage, mutants,
       equivalence, crossings and the clock gating checks of sign-off
   * - DR-22
     - Release 1.0 has no sign-off bar on the cell area or the power that DR-20 and DR-21 save, so
       a later change could give the savings back unnoticed.
     - Minor
     - The sign-off configuration holds two goals: standard-cell area at most 10,500 um2, and the
       power less the SRAMs' below release 1.0's 23.05 mW.
     - Sign-off goals
   * - DR-23
     - RUN = 0 and then RUN = 1 are written while the core drains. The fab reset's third
       ``fab_clk`` edge clears RUN and the configuration registers one or two ``core_clk`` cycles
       before the drain ends. The core goes idle, still reads the synchronized RUN = 1, copies
       threshold 0 and shifts 0 and arms. A ``node_sof`` before RUN = 0 arrives starts an event on
       that copy, and 48 cluster words computed on a configuration that nobody wrote are sent. A
       core leaving its own reset with RUN = 1 has the same window.
     - Serious
     - After the copy the core stays four cycles in ``SETTLE`` and arms only if RUN still reads 1.
       A copy that caught a cleared value sees the cleared RUN by the fourth edge, because every
       crossing path is held within one ``core_clk`` period. Made as an ECO of release 1.1.
     - ``+test=fab_race``, ``+test=power_up``, equivalence of the ECO netlist with the patched RTL
   * - DR-24
     - With ``STATUS`` ``RUNNING`` driven from the copy on, a RUN = 1 that is cleared one transfer
       later makes the core copy, settle and return to ``IDLE`` within 2.84 ns, and a ``fab_clk``
       edge can catch ``RUNNING`` at 1 for a core that never armed.
     - Minor
     - None in the RTL. The core control makes ``READY`` from idle or running and holds it from
       the end of the core reset on, so ``SETTLE`` must show one of the two, and ``IDLE`` would
       open the guard on the configuration. A copy of the change that dropped ``SETTLE`` from
       ``RUNNING`` failed every bench run on the assertion that ``READY`` falls only in reset. The
       documents say that ``RUNNING`` covers ``SETTLE``.
     - ``+test=power_up`` (``READY`` in ten reads after RUN = 1), the assertion on ``READY``
   * - DR-25
     - The first draft of the change gave the ``node_sof`` that is certain to be taken as counted
       from the ``fab_clk`` edge without the crossing delay and the synchronizer, and
       gave no figure for the starts at the end of a drain and of a core reset. Worked with the
       input register of ``node_sof``, the figures were one edge apart from the state sequence.
     - Minor
     - The specification counts edges from the one that catches RUN, gives the copy (edge 3), the
       arming (edge 7) and the first ``node_sof`` taken (cycle from edge 6), and a bound of eight
       ``core_clk`` periods from the ``fab_clk`` edge, and the same figures for the starts at the
       end of a drain and of a core reset.
     - ``+test=power_up`` (a ``node_sof`` at the fifth edge after the RUN = 1 write ignored, one
       at the seventh taken), ``+test=fab_race`` (the first ``node_sof`` taken after a drain and
       after a core reset)
   * - DR-26
     - The plan gave no outcome when RUN = 0 reaches the armed core in the cycle of its first
       ``node_sof``, a case in which two requests meet.
     - Minor
     - The event is taken and the latched RUN = 0 drains it, as in ``RUNNING``. The interface
       document's table gives the case.
     - ``+test=fab_race``, which sweeps the arrival of RUN = 0 across the cycles around the first
       ``node_sof`` that the core can take
   * - DR-G1
     - The bench runs ``SLOT_LENGTH`` at its reset value 846. That is 423-cycle slots, or 10.6
       bunch crossings at 1.6 GHz, so the 400-cycle slot of the 10-crossing schedule and its
       1,600-cycle latency would be signed off without ever being run.
     - Serious
     - The main bench stays as it is and keeps its 282 and 1,692 cycles in both grades, and it
       already runs full merges at the 389-cycle minimum slot. A second bench runs the sustained
       workload at ``SLOT_LENGTH`` 800 and checks every word, the 1,600-cycle latency and the issue
       cycles. The documents state that ``SLOT_LENGTH`` is written before RUN in that schedule.
     - The 400-cycle bench (``tests/slot800``) in the 1.6 GHz configuration
   * - DR-G2
     - The power budget scaled the 1.41 GHz figure by the clock ratio of 1.135 for the 10-crossing
       schedule. At 10 crossings events come 1.20 times as often as at 1.41 GHz, so the budget
       mixed the clock rate with the event rate.
     - Minor
     - The budget is stated for the main bench's workload, whose slot is fixed in cycles, so power
       scales with the clock alone. That gives 22.32 mW x 1.6 / 1.41 = 25.3 mW, and at most 27.9 mW
       with 10% for the deeper pipeline and faster cells (24.5 mW at 1.41 GHz). The rise of the
       event-driven part at 400-cycle slots is given as an estimate.
     - The logic power goals of both sign-off configurations
   * - DR-G3
     - The plan let the engine grow to the 12-cycle latency limit, seven stages more. One stage
       holds about 181 bits in each engine, 264 um2 of scan flops over four engines, so seven need
       about 1,850 um2 against the 990 um2 between release 1.2's 10,010 um2 and the 11,000 um2
       allowed.
     - Minor
     - One added stage is planned (an engine latency of 6), and at most two fit with their clock
       and hold buffers. As built, the stage holds 199 bits in each engine, or 796 flops and
       290 um2 of scan flops over four engines.
     - The cell area goal
   * - DR-G4
     - Comparing the table entries in parallel was planned to shorten the label loop, but the
       lower label must still reach every matching entry in the same cycle, so the loop keeps its
       depth.
     - Minor
     - The loop keeps its one-cycle update. Its slack at 709 ps is read from the release 1.2
       sign-off report first. It needs +84 ps there to meet 625 ps as it is, and what it lacks
       beyond that comes from SLVT cells and sizing in the loop, or from a restructured table that
       still updates in one cycle.
     - The sign-off slack of the 1.6 GHz configuration and the run record of the label loop
   * - DR-G5
     - Two budget rows were loose. The stage balance allowed 94 ps, where 15% of 625 ps is
       93.75 ps, and the register-to-register budget left out the 10% derate on macro arcs,
       about 22 ps on the SRAM clock-to-output.
     - Minor
     - Both rows are corrected in the specification, and the balance check takes 15% of the
       grade's period.
     - The stage-balance check at 93.75 ps and the sign-off slack
   * - DR-27
     - The engine pipeline cut into six stages was worked through: the issue and merge schedules
       with ``E = 6`` for two, three and four engines at the minimum, odd, 400-cycle and reset
       slot lengths, the edge memory parity, the start and the drain with the longer engine, the
       latencies of 1,600 and 1,692 cycles, and the widths of the network rows, counters and
       registers. No fault was found.
     - None
     - None needed.
     - The main bench, coverage and mutants on the six-stage RTL, the stage-balance check at
       709 ps and 625 ps, the setup slack of the 1.6 GHz sign-off
   * - DR-28
     - The grid's load at 625 ps took the cells at the 27.9 mW logic power goal, which is scaled
       from release 1.2's 22.32 mW, while the grid counts 23.5 mW of cells at 709 ps. Scaled by
       the clock with 10% added, that is 29.3 mW, so the block draws 207.4 mW and 296 mA on each
       rail, not 206.0 mW and 294 mA. The rise by 423 / 400 of the power that follows the events,
       in the 400-cycle schedule, was left out.
     - Minor
     - The grid's load scales its own 23.5 mW. The floorplan states that sign-off takes power and
       drop from the main bench's workload at 423-cycle slots, and bounds the 400-cycle schedule
       at 216.2 mW and a drop of about 1.2%. The grid design stands.
     - Floorplan document, section *Power grid*
   * - DR-29
     - ``SLOT_LENGTH`` 779, and a re-phase lengthens a short slot t to 390 cycles, so slot t + 1
       runs 389. The events whose S0, S2 or S3 slot is t keep 1,558 cycles and only the event
       whose S1 slot is t takes 1,559, but the interface gave one more cycle for a re-phase in any
       of the four slots.
     - Minor
     - The interface says that a re-phase adds one cycle only to the event whose S1 slot it
       lengthens, as the specification does.
     - Interface document, section *Cluster output*
   * - DR-30
     - The grade table gave the 1.6 GHz schedule with no engine count. With two engines and
       ``E = 6``, ``SLOT_LENGTH_MIN`` is 2 x (4 + 564 + 6 + 1) = 1,150, so a write of 800 gets
       ERROR, and the reset value 1,269 gives 634.5-cycle slots, 15.9 crossings at 1.6 GHz. The
       rise from 1,148 to 1,150 with two engines was not stated.
     - Minor
     - Both rows of the grade table hold for three or four engines. The specification states
       that two engines have no 1.6 GHz schedule in this release, and that ``SLOT_LENGTH_MIN``
       is 1,150 with two engines.
     - The ``SLOT_LENGTH_MIN`` check of the interface's write rule, covered by the bench's
       ``SLOT_LENGTH`` write tests in ``+test=registers``, with the four engines of the build.
       Two engines were first simulated in release 3.0, under ``cluster_refiner_two_engine``.
   * - DR-31
     - The specification said that the node inputs pass two input registers before the slot logic
       sees them. Counted that way, a ``node_sof`` in the cycle from edge 5 after RUN is caught
       reaches the slot logic in the first ``ARMED`` cycle and is taken, against the stated
       "edge 5 or earlier is ignored", and the starts after a drain and a core reset shift the
       same way. The RTL registers ``node_sof`` once and decides the slot start from that
       register, which gives the stated figures.
     - Minor
     - The specification states that ``node_sof`` passes one input register, that the core state
       in the cycle in which the register holds it decides whether it is taken, and that the state
       logic reads RUN from the synchronizer with no further register. The edges of all three
       starts are derived from these, and the figures stay.
     - ``+test=power_up`` (a ``node_sof`` at the fifth edge after the RUN = 1 write ignored, one
       at the seventh taken)
   * - DR-32
     - The interface gave three ``core_clk`` cycles from the fall of ``core_rst_n`` to the cut of
       the output slot, which holds only without path delay and metastability, as in simulation.
       The pin may reach its synchronizer up to one period after it falls, and the first
       flip-flop can go metastable at the first edge.
     - Minor
     - The interface gives four cycles in the device and the third edge in simulation, and the
       specification derives both. The first flip-flop holds the reset from the second edge at
       the latest, because the pin's path is held within one period, so the output registers
       clear at the fourth edge, one cycle inside the five that the review proposed.
     - ``+test=core_reset``, which runs without delays and checks that the outputs are 0 from the
       third edge after the fall

Spare cells
-----------

DR-S1 to DR-S6 come from a review of the plan for the spare cells of release 2.1, by one reviewer
given only the requirements, the plan and the sign-off limits of both grades. The reviewer worked
the spares through in operation, in a later metal-only change and against the budgets. Every
finding was fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-S1
     - The 80 spare flops had their clock pins on a tie net. The timing tool's constraint check
       lists each of them as an unclocked register in both modes, so the route gate reads 160
       constraint gaps, and sign-off's constrained check fails in CI's early run and in both
       configurations.
     - Serious
     - Before the clock tree is built, each spare flop's clock pin goes on the ungated root net of
       its clock (``core_clk``, or ``fab_clk`` for the groups in or nearest the AHB slave), and its
       D is tied low. It is then a clocked flop that holds 0.
     - The route gate, sign-off's constrained check in both configurations
   * - DR-S2
     - The stitching, register cloning and chain ordering steps and the floorplan, scan chain and
       hold report checks take every scan flop as chained. With 80 spare flops off the chains the
       place stage stops on a clock net that reaches no clock pin, and the checks fail with 15,613
       of 15,693 flops on chains.
     - Serious
     - The spare flops are stitched into the chains of their clock like every other flop, which
       keeps the core chains within their 10% balance.
     - The scan shift simulation through every chain (``make scan-sim``), the chain count of
       ``make check-floorplan``, ``make check-spares``
   * - DR-S3
     - An RVT spare NAND2 18 um away adds about 60 ps at SS to a control path. At 625 ps the block
       has +23.2 ps, the merge unit outside the label loop about 0 and the label loop 7 ps, and the
       Vt pass of the timing ECO takes every path with room down to 15 ps, which a metal-only
       change cannot undo. A change in the control logic thus loses the 1.6 GHz grade.
     - Serious
     - LVT spares. The slot timer, the merge unit outside the label loop, the pair sequencer, the
       control unit and the cluster builder's control keep at least 50 ps at 625 ps, are left
       alone by the Vt pass and have groups within about 10 um. Where a unit does not reach 50 ps,
       its worst slack is recorded as its room. The label loop and the engine datapaths take no
       spare gate at 625 ps.
     - The unit room reports (``eco.units.txt``), the per-unit slack table of the release run
       record, the reach of ``make check-spares``
   * - DR-S4
     - The plan counted 19 cells in a group that held 18, and gave 25 nW of RVT leakage a group
       against 2.4 nW.
     - Minor
     - 17 cells with one tie cell for all 33 tied pins (about 32 fF, and the kit sets no
       capacitance limit on the tie cell), 2.2 um2 a group, LVT, about 1 uW of leakage for 40
       groups.
     - The cell area goal, the spare table of the release run record
   * - DR-S5
     - A 25 um grid has a half-diagonal of 18 um but a routed reach of 25 um each way. Over the
       19,531 um2 of rows it gives about 31 groups, misses compact regions such as the slot timer
       (about 11 um square) and the label table, and leaves channels between macros up to 44 um
       from a group.
     - Minor
     - Two groups in every unit's region first, then the grid. The reach is stated as routed
       distance, 25 um and 10 um in the control units, and channels with logic get groups of
       their own.
     - The worst reach and the group count per unit region of ``make check-spares``
   * - DR-S6
     - A power script of the project's own, reading the 400-cycle bench's activity with extracted
       parasitics, would repeat sign-off's power check. Sign-off takes its workload from the main
       bench, whose slot is 423 cycles.
     - Minor
     - None. The logic power at 400-cycle slots stays an estimate, restated with the spare flops.
     - None in release 2.1, where it was listed as an estimate. From release 3.0 on, sign-off's
       power check of the 1.6 GHz configuration measures it (DR-N1).

DR-S7 to DR-S14 come from a review of what release 2.1 changed beyond that plan: the exact units
and regions, a group count of about 90 where the plan estimated 35 to 45, the six-row layout for
the channels, the setup uncertainty that gives the listed units their room, and the treatment of
the SRAM clock buffers. One reviewer was given only the requirements and the changed plan, and
recomputed its figures from the kit's views. The group size (2.216 um2), the 33 tied pins, the spare
totals, the chain lengths and the power of the spare flops (about 0.25 mW at 1.6 GHz before the
leaf wires) checked out.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-S7
     - The changed plan gave the six-row layout as rows of at most 1.4 um, which is 25 sites. The
       15 gates and the tie cell take 102 sites, more than four rows of 25 hold.
     - Serious
     - The plan's figure was wrong, not the flow's layout: its rows are 26 sites (1.404 um) and
       pack as XOR, AOI22 and INV, then two NOR, the tie cell, BUF and INV, then OAI22, AOI21 and
       OAI21, then MAJ, two NAND and BUF. The floorplan document gives 1.404 um.
     - The mix check of ``make check-spares``, sign-off's placement check
   * - DR-S8
     - The SRAM clock pin loads its buffer with about 25 fF, so the buffer takes 35 to 75 ps at SS.
       Taking the buffer out puts 25 fF on a leaf net, whose slew then rises to about 124 ps and
       whose registers move by 14 to 30 ps.
     - Serious
     - Taking the buffer out was tried in one clock tree run and gave 123 ps of slew at an SRAM
       clock pin, as the finding says, and was dropped. The buffer stays. The clock tree stage
       hangs it one level up where that puts the pins further inside the register range, and the
       ECO stage sizes it on extracted parasitics with the pins' slew held to 60 ps.
     - The flow's clock report of the ECO stage, sign-off's timing and electrical checks
   * - DR-S9
     - The group has no AND2, OR2 or MUX2 and the flops have only QN, so many changes need two
       levels, about 55 ps at SS before any wire, above the 50 ps of room.
     - Minor
     - No change to the group, which is the plan's. The room is recorded per unit, and every
       listed unit keeps more than 60 ps, so a two-level change fits there. The integration notes
       give the figure.
     - The unit room report of the ECO stage and the release run record
   * - DR-S10
     - Cells added after the groups are fixed, such as hold buffers and register copies, were
       never measured against the reach.
     - Minor
     - The flow aims at 9 um for the listed units, 1 um inside the reach. The spare check runs on
       the routed layout too, among the project's checks, and measures every logic cell there,
       repair buffers and register copies included. A reach pass on free sites after legalization
       was tried and is not in this release (run record *Release 2.1*).
     - ``make check-spares`` on the placed and the routed layout (``make own-checks``)
   * - DR-S11
     - Register copies made during a repair session would miss the extra uncertainty of their
       original, and 45 ps on a 5 ps margin leaves nothing for the step from the flow's parasitics
       to sign-off's.
     - Minor
     - The uncertainty is set by register name after the copies are made in the place stage and at
       the start of every later session, and copies keep their original's name. The route and ECO
       stages repair with 15 ps, and the room is measured on the extracted parasitics.
     - The unit room reports of the route and ECO stages
   * - DR-S12
     - A change in an engine or the label loop takes a 35 ps gate, so an engine path at +3 ps at
       625 ps goes to about -32 ps, and the budget table's "both grades" does not hold for it.
     - Minor
     - Stated: such a change is signed off at 1.41 GHz only, and the 1.6 GHz grade is closed again
       in a new base release.
     - The floorplan document and the integration notes
   * - DR-S13
     - In a flat netlist where only registers keep hierarchical names, a combinational cell's
       module is unknown, so the unit rule cannot be applied.
     - Minor
     - None needed. Synthesis keeps the module in every cell's name (``u_merge/_4931_``), and only
       the sub-units inside a module are told apart by register names.
     - The unit tables of the unit room reports
   * - DR-S14
     - The cell area of about 10,550 um2 was given both with and without the spares.
     - Minor
     - The documents give both figures.
     - The README and the release run record

Edges-dropped flag
------------------

DR-M1 to DR-M7 come from a review of the plan for the edges-dropped flag of release 2.2, a
metal-only change on the routed layout of release 2.1. One reviewer, given only the requirements and
the plan, worked the change through concrete cases. Every finding was fixed in the plan. The change
stage, patches, base digest and sign-off configurations named below covered these findings in
release 2.2. They left the tree with release 3.0, which takes the flag from the RTL, and remain in
the release commit of release 2.2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-M1
     - Event A drops edges in S2. The next slot holds no event that writes the drop count in S2,
       but a word 0 still leaves for it in S3, carrying A's flag.
     - Serious
     - The flag register takes the drop count together with the stage valid bit of S3, which was
       the count's write enable in S2, so a slot whose event wrote no count gets 0. This costs one
       gate.
     - ``+test=edges_dropped``: after dropping events, an event with no node word, a slot with no
       ``node_sof`` (an empty event), a ``node_sof`` one cycle late, a stray ``node_sof`` (a sync
       error) and a restart of the core
   * - DR-M2
     - The register of ``cluster_data[31]`` has a constant D and no reset, which synthesis
       normally removes, so the change would find no register to drive. Release 2.1 keeps bits
       31:30 as registers and its SS timing model has a clock arc on ``cluster_data[31]``, so the
       case does not arise there.
     - Serious, in part
     - The change script finds the register by query and stops if it is missing.
     - The register query of the change script, which stops unless exactly one register matches,
       and the frozen comparison of both sign-off configurations of the change
   * - DR-M3
     - The frozen comparison holds the change only against a rebuilt start. If a tool or setting
       differs from release 2.1's, one cell can legalize elsewhere, and the change passes against
       its own start while the GDS would need new base masks.
     - Serious
     - A committed digest of release 2.1's base (every instance's name, master, place and
       orientation, and a hash of each base layer of the GDS), made by a committed script from the
       build of the release commit, is compared with the rebuilt start before the change and with
       the result after it. Any difference fails the flow.
     - The digest comparisons before and after the change, seen failing on a copy of the start
       with one logic cell moved by one site (planted fault ``base_digest``)
   * - DR-M4
     - The change takes about 15 gates, seven of them NOR-type, and empties two or three groups
       near the merge unit and the builder, so the reach of release 2.1 no longer holds there.
     - Minor
     - The reach after the change is reported overall and in the listed units, beside release
       2.1's, and is not held to its limits. The gates are taken from several groups where that
       keeps a complete group within reach.
     - The spare check of the changed layout, which gives 87 of 90 groups complete, a worst reach
       of 26.6 um (23.4 um in release 2.1), and the listed units unchanged at 6.0 to 9.8 um
   * - DR-M5
     - The flag was to be checked against the design's own ``MERGE_EDGE_DROPS``. An off-by-one in
       the drop count moves counter and flag together and passes.
     - Minor
     - The model sets the flag from its own count of accepted edges (more than 384), and the
       bench checks the flag against the model and, as a second check, against the event's rise
       of ``MERGE_EDGE_DROPS``.
     - ``+test=edges_dropped``: events of exactly 384 and 385 accepted edges, and drops of 1 to
       512 that set each bit of the drop count
   * - DR-M6
     - The bench cases lacked what the requirements ask of every reset: each reset alone in
       mid-traffic, and an access in the first cycle after each reset ends.
     - Minor
     - A core reset and a fab reset, each alone in traffic after dropping events, a
       ``MERGE_EDGE_DROPS`` read in the first cycle after each reset ends, and a slot re-phase
       among dropping events were added.
     - ``+test=edges_dropped``
   * - DR-M7
     - A flag register declared in ``u_merge`` or ``u_builder`` synthesizes under that prefix and
       cannot match the top-level ``spare_*`` name of the flop that implements it.
     - Minor
     - The flag register (``edges_dropped``) is declared in the top level. The project's own
       proof maps the spare flop (``spare_2552_275_flop0``) to it by name, taken from the list of
       used spares.
     - Both equivalence proofs of the changed layout, sign-off's and the project's own

DR-M8 to DR-M11 record where the change as built departs from the plan. The changed plan went to
one reviewer, given only the requirements and that plan, who found the four points sound in logic
and polarity and reported DR-M12 to DR-M15.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-M8
     - The ten drop count bits, taken from the registers' QN outputs, are joined by six NAND
       functions and two NOR2. A group holds two NAND2, so the NAND2 of three groups would be
       needed.
     - Minor
     - Two of the NAND functions are an AOI21 with B left tied low and an OAI21 with A2 left tied
       low, so that the gates that join the drop count come from two groups.
     - Review of the changed plan: sound
   * - DR-M9
     - With the gates taken only from groups in the merge unit's region, the merge cells in that
       region lay 10.4 to 15.0 um from the nearest complete group after the change, beyond the
       10 um of a listed unit.
     - Minor
     - One of the three groups, ``spare_2552_275``, lies in a bin that the spare check gives to the
       sequencer, 7 um from the drop count registers. The merge unit keeps its reach of 8.5 um and
       the sequencer its 9.8 um.
     - Review of the changed plan: sound
   * - DR-M10
     - The output start taken from its register's own QN put a long wire on that net and slowed
       the builder's read path, which the register also drives, by 58 ps at 625 ps SS. A spare
       buffer beside the register still cost 12 ps.
     - Minor
     - A spare inverter on the net of the INVx3 beside the register takes the output start, and
       its complement goes to the NOR2 that drives bit 31 of the output register. The read path
       through that net keeps 13.8 ps at 625 ps SS in the flow's timing (25.0 ps in release 2.1),
       and the block's worst setup path is elsewhere and unchanged.
     - Review of the changed plan: sound
   * - DR-M11
     - The project's own proof of the patched RTL against the changed layout's netlist in one step
       ended undecided.
     - Serious
     - The proof runs in two steps: the patched RTL against the synthesized patched netlist, and
       that netlist against the changed layout's netlist.
     - Review of the changed plan: sound
   * - DR-M12
     - If the stage valid bits shift one cycle after the slot start, bit 3 still belongs to the
       event leaving S3 when the flag is taken. A dropping event after a slot with no event, or
       the first event after a reset, would then leave with a flag of 0.
     - Serious, if so
     - None needed: the slot timer shifts the stage valid bits at the same edge that raises the
       slot start, so bit 3 belongs to the event entering S3. The bench shows it.
     - ``+test=edges_dropped``: the first event after arming in the re-phase part drops 64 edges
       after slots with no event, and the first event after the core reset drops one edge
   * - DR-M13
     - ``spare_2552_275`` is not between the merge unit's and the builder's regions, and the reach
       of the other listed units was not given.
     - Minor
     - The spare check reports the reach of every listed unit before and after the change; all
       six keep release 2.1's figures. The departure from the rule stays recorded as DR-M9.
     - The spare check of the changed layout
   * - DR-M14
     - The setup room of a unit counts its endpoints, not the nets that its registers drive, so it
       did not bound the cost of a tap on ``output_start``.
     - Minor
     - The worst setup and hold slack through every changed net is reported for release 2.1's
       layout and the changed one (``make metal-slack``), and the sign-off slack of both grades is
       compared with release 2.1's.
     - The run record of release 2.2
   * - DR-M15
     - Sink counts of the tapped registers, the slew and load of the long flag net and hold on the
       three new D paths were not reported.
     - Minor
     - The fanout check, the sign-off electrical check and the new paths' report of the change
       script give them.
     - The run record of release 2.2

New base and two-engine derivative
----------------------------------

DR-N1 to DR-N5 come from a review of the plan for release 3.0, a new base that takes the
edges-dropped flag from the RTL, and for the two-engine derivative that is laid out from the same
RTL in release 3.1. One reviewer, given only the requirements and the plan, worked both through
concrete cases. Every finding was fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-N1
     - Sign-off takes the power activity and the bench figures from the same main bench runs. Run
       at ``SLOT_LENGTH`` 800 to give the power of the 400-cycle schedule, the first cluster word
       leaves 2 x 800 = 1,600 cycles after ``node_sof``, against the 1,692 cycles that the
       1.6 GHz limits required. A power figure computed outside sign-off would repeat its power
       check (DR-S6).
     - Serious
     - The 1.6 GHz configuration runs its main bench with ``SLOT_LENGTH`` 800 written before RUN.
       Its latency goal is 1,600 cycles (four 400-cycle slots) with 282 issue cycles, and its
       power workload and the 27.9 mW goal have 400-cycle slots. The 1.41 GHz grade keeps 846,
       1,692 cycles and 423-cycle slots.
     - The bench and goals checks of the 1.6 GHz sign-off configuration, and its power check on
       the 400-cycle workload
   * - DR-N2
     - At ``SLOT_LENGTH`` 1,269, the reset value with two engines, the slots start at T,
       T + 635, T + 1,269 and T + 1,904. An upstream in the other phase sends ``node_sof`` at
       T + 634 and T + 1,903, one cycle before the end of each long slot. Each is a sync error
       followed by an empty event, so every second event is lost until RUN is cycled.
     - Serious
     - While the core runs and RUN has not been cleared, a ``node_sof`` in the last cycle of a
       long slot is taken. The long slot ends one cycle early as a short one, the next slot is
       long, and only the event whose S1 slot is shortened leaves one cycle early. A ``node_sof``
       in the last cycle of a short slot, or of a long slot that follows an empty event's wait
       cycle, stays a sync error, so no slot gets shorter than the issue schedule needs.
     - ``+test=sync`` (re-phases in both directions in mid-traffic and in runs of three, an early
       ``node_sof`` after a short slot, after a wait cycle and during a drain) and the re-phase
       stream of ``+test=edges_dropped``, run with four engines and with two under
       ``cluster_refiner_two_engine``
   * - DR-N3
     - The fold was to be proved equal to the patched RTL of release 2.2 once, but the define
       that sets ``NUM_ENGINES`` and any fix that the two-engine bench calls for change the RTL
       after that proof.
     - Minor
     - The four-engine RTL is proved equal to the patched RTL of release 2.2 after the fold and
       again after the define (``make proof-release-2.2``). Every later RTL change has a reason
       and a test.
     - Both proofs in the run record *Release 3.0*
   * - DR-N4
     - An engine's edge count sized for the 282 pairs of four engines would wrap at 512 with two,
       and the merge unit would then take none of that engine's edges. The listed cases stopped at
       384 and 385 accepted edges, so none filled an engine's edge memory.
     - Minor
     - The two-engine bench puts 511, 512 and 513 accepted pairs on one engine and accepts all
       1,128 pairs of an event, and checks ``ENGINE_EDGE_DROPS``, ``MERGE_EDGE_DROPS`` and the
       flag of each event.
     - Those bench cases under ``cluster_refiner_two_engine``
   * - DR-N5
     - A die of 187.94 x 125.29 um has a core 183.62 um wide, which leaves 45.92 um beside the
       137.70 um of the two bands, less than the 4 x 6.05 + 21.8 = 46.0 um of the channels and the
       AHB gap that the plan gave.
     - Minor
     - The channels and the gap are derived from the frozen core width on the placement grid, for
       example four channels of 6.048 um and a gap of about 21.7 um.
     - The floorplan check of the derivative (``make BUILD=two_engine check-floorplan``), which passed
       on the two-engine layout of commit 1e482d9: four channels of 6.048 um and a gap of 14.97 um
       between the placed macros in a core 177.12 um wide (run record *Release 3.1*).
