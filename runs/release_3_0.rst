Release 3.0
===========

Release 3.0 is a new base on all layers. The edges-dropped flag, which release 2.2 made from spare
cells on release 2.1's layout, now comes from the RTL, bench and model, and the four-engine block
is laid out again from the RTL in release 2.2's outline, floorplan and pins, closed at 625 ps and
signed off at both grades. The same release makes the engine count selectable through a define,
simulates two engines for the first time, lets the slot timer follow an upstream that slips one
cycle early as well as one cycle late, and judges the 1.6 GHz grade on its own 400-cycle slots. This
record gives the fold and its proofs, the RTL changes and the bench, the two-engine findings, the
layout and closure runs, release 2.2 against 3.0 at both grades, and what failed or was not run.

Release 3.0 is signed off: on a clean checkout of c8df0ff, the release commit (tag release-3.0), the
release run gave SIGNOFF PASS on both configurations, every project check passed and the two-engine
build's function checks passed (section `Release run`_).

The fold and its proofs
-----------------------

Commit 5130198 applied release 2.2's four patches (RTL, model, bench and 400-cycle bench) as they
stand to ``rtl/``, ``model/``, ``tb/`` and ``tests/``, and added the ``edges_dropped`` run to the
main bench. Commit aa5b19a then gave the top's ``NUM_ENGINES`` the default of the define
``CLUSTER_REFINER_ENGINES``, 4 unless the design file sets it. Synthesis now sets the engine count
through the same define, and builds the RTL's own default when it is given no count.

``make proof-release-2.2 PROOF_COMMIT=C`` rebuilds release 2.2's patched RTL from commit b96d80b
and its RTL patch, synthesizes commit C's RTL at its default engine count, and proves the netlist
equal to the reference of release 2.2's RTL with the project's equivalence tool. Both proofs
passed:

=========================== ============ ================================================
Commit                      Result       What it proves
=========================== ============ ================================================
5130198 (the fold)          PASS, 13 s   The folded RTL equals release 2.2's patched RTL
aa5b19a (the define)        PASS, 13 s   The RTL with the define's default equals it too
ca1cf4e (early re-phase)    FAIL, 59 s   A difference at ``hrdata[0]``, as intended
=========================== ============ ================================================

The third run, on the first RTL change after the proofs, shows that the proof fails where the RTL
differs: the early re-phase changes the slot timer's counters, which the AHB-Lite port reads.
Every RTL change after aa5b19a has a reason and a bench case (next section).

RTL changes after the proofs
----------------------------

============ ==================================================================================
Commit       Change and reason
============ ==================================================================================
ca1cf4e      At an odd ``SLOT_LENGTH``, a ``node_sof`` in the last cycle of a long slot is taken:
             the slot ends one cycle early as a short one and the next slot is long (design
             review DR-N2). Before, it was a sync error followed by an empty event. A registered
             flag (``early_due``) marks that cycle one cycle ahead, so the slot end path gains
             one AND term.
3f72177      With RUN cleared and the drain pending, such a ``node_sof`` is ignored as an
             on-time one is, and now also closes the word window. A slot timer simulation of the
             re-phase showed its word joining the last event before the drain.
9c69efa      A long slot that starts after the wait cycle of an empty event is never ended early.
             That slot is one cycle short already, and a bench case at ``SLOT_LENGTH_MIN`` + 1
             showed an internal slot of 388 cycles, one less than the short slot that the issue
             and merge schedules are sized for. Such a ``node_sof`` stays a sync error.
============ ==================================================================================

The new bench cases were run on the RTL before each change. On a worktree of aa5b19a with the new
bench and model, the ``sync`` and ``edges_dropped`` runs failed at both engine counts, for example::

  sync: output slot at cycle 26847, but the next event (node_sof cycle 24309) is due at cycle 26846

and the drain case alone failed with ``sync errors 1, expected 0``. The after-wait cases failed on
3f72177 and pass on 9c69efa. The case of an early ``node_sof`` after a short slot passes on both,
as it should, since it is a sync error before and after. Ten hand-made variants of the new slot
timer logic (each term removed or inverted, the reload and the next slot length changed) were each
caught by the ``sync`` run.

Bench and model
---------------

Every run takes ``+slot_length=N``, which writes N to ``SLOT_LENGTH`` after the reset values are
checked and before the first RUN; the model and every check follow it. ``design_1600.json``, which
make generates from ``design.json``, gives every run 800, so the 1.6 GHz configuration's figures are
282 issue cycles and a 1,600-cycle latency and its power workload has 400-cycle slots. The runs that
set their own length for their purpose (the walk and full-merge events at the minimum length,
``power_up``, ``fab_race``, the odd-length parts of ``sync``) keep it.

The bench gained 14 failure checks (124 to 138) and lost none: a script took the text of every
failure call of release 2.2's patched bench, model, 400-cycle bench and guard bench (commit
5130198) and found each one in the new files. The new checks are the early and late re-phases in
turn and in runs of three (every word, output cycle, counter and latency against the model, and the
model's count of each kind of re-phase), an early ``node_sof`` after a short slot and after an
empty event's wait cycle (sync errors), an early ``node_sof`` during a drain, the
``ENGINE_EDGE_DROPS`` step of every event, the engine fills of two engines, the latency of every
event of the flag stream's re-phases, and a one-engine walk stream. Four checks changed: the
register test's complement pattern keeps two engines above their ``SLOT_LENGTH_MIN``, the register
and fab reset tests write ``SLOT_LENGTH`` back to the run's length, and the flag stream keys a
re-phased event by its own ``node_sof``.

Release 2.2's patched bench and model, run once on the RTL of 9c69efa under sign-off's design and
bench checks, passed all 12 runs at 709 ps and at 625 ps (282 issue cycles, 1,692-cycle latency;
that bench has no 400-cycle option).

========================== ========= ============ =========== ============ =================
Configuration              Bench     Figures      Lines       Branches     Mutants
========================== ========= ============ =========== ============ =================
cluster_refiner            12 runs   282, 1,692   99.50%      99.29%       29/30, 19/20
cluster_refiner_1600       12 runs   282, 1,600   99.50%      99.29%       29/30, 19/20
cluster_refiner_two_engine 12 runs   564, 2,538   99.14%      98.94%       29/30, 19/20
Release 2.2 (1.6 GHz)      12 runs   282, 1,692   99.49%      99.29%       29/30, 19/20
========================== ========= ============ =========== ============ =================

These figures come from the bench's ``--only lock,design,bench,coverage,mutants`` runs of the
working tree at 9c69efa; the sign-off runs below repeat them. Lines rose from 787 of 791 to 793 of
797 covered, and branches stayed at 278 of 280. The two-engine build leaves one more branch
uncovered, the sequencer's step into the second row, which a step of two pairs never takes.

The two mutants that have survived since release 2.0 were not killed, and the release's aim of a
test for each is missed. Mutant 15 inverts the clock of one output buffer word's clock gate, so the
word is written half a cycle early with the same data; only a read in the cycle of the write could
see it, and a word is read seven cycles before the builder writes it again, which a re-phase moves
by two cycles at most. Opening the gate with ``scan_en`` is barred in the functional mode. Mutant 99
holds the merge schedule's restart at the slot start on; it shows only if a slot starts while the
merge schedule still runs, which needs an internal slot of 384 cycles or fewer, and the shortest
internal slot is 389 cycles since 9c69efa. Both stay listed in the README.

Two engines
-----------

``design_two_engine.json`` is ``design.json`` with the define set to 2 (make generates it, and
``make test`` fails when the committed copy differs), and ``signoff/cluster_refiner_two_engine.toml``
includes the locked two-engine limits, the SRAM models and the guard bench. Its bench ran 511, 512
and 513 accepted pairs on engine 0, all 1,128 pairs of an event, 513 on engine 1 and a clean event,
and the steps of ``ENGINE_EDGE_DROPS`` were 0, 1, 2, 104, 1 and 0, each with the right flag and
``MERGE_EDGE_DROPS`` step (design review DR-N4). No fault of the two-engine RTL was found. Its first
mutant run left a merge unit mutant (the condition of ``edge_read_address`` inverted) alive; the
one-engine walk stream of the ``small`` run now kills it at both engine counts. A trial synthesis
with two engines gave 34,708 cells and 6,039 um2 of standard cells before the scan swap (run record
*Sizing*, section *Two engines*).

Power at 400-cycle slots
------------------------

The first power run of the 1.6 GHz configuration on the 400-cycle workload (``--only power`` on a
trial layout of this release, before the spare passes below settled) gave 27.26 mW of logic power,
under the goal of 27.9 mW, so no recovery was needed. Release 2.2's estimate for this workload had
been about 28.2 mW. On the release layout the whole 1.6 GHz sign-off run gave 26.97 mW of logic power
on that workload (clock tree 7.25 mW, sequential 17.64 mW, combinational 2.08 mW, leakage included
in each), 0.93 mW under the goal, and 0.16 mW under release 2.2's 27.13 mW on its 423-cycle
workload. The power report was read by group only; no recovery was made.

Layout and closure
------------------

The flow is release 2.1's, with the same outline, floorplan, macro and pin placement, power grid,
clock tree and timing ECO. From a clean cache, synthesis to the timing ECO's routed database takes
about five minutes on eight threads.

The first trial, on the folded RTL, closed at +19.2 ps of setup at 625 ps at SS and +10.1 ps of hold
at FF after the timing ECO, with three gcell edges over the adjusted capacity. Its spare stage left
24 cells beyond reach at placement, and on the routed layout the spare check failed: port buffers
and the ``core_clk`` root buffer on the south edge at up to 28.9 um, which do not exist yet when the
groups are placed after global placement, and six builder control cells at 10.6 to 11.5 um.

The spare stage therefore got a second pass after legalization in the place stage, which keeps the
groups of the first pass, sees the port and repair buffers and the cells that moved, adds groups for
reach only, and chains their flops in front of the nearest chained flop (the clock tree stage
orders every chain again). Five runs shaped it:

========================================= ======== ============= ==================================
Second pass                               Groups   Spare check   Failed items
========================================= ======== ============= ==================================
Short reach in the listed units' regions  102      FAIL          9 sequencer cells at 10.4 to
                                                                 12.6 um; 4 new flops' scan enable
Also in every bin where a listed unit     152      FAIL          104 new flops' scan enable (the
has at least four cells                                          reach passed)
Only where it has half the owner's cells  111      FAIL          5 sequencer cells at 10.2 to
                                                                 12.4 um
And SRAM inputs that a listed unit drives 114      FAIL          5 sequencer cells at 10.2 to
                                                                 12.2 um; 4 new flops' scan enable
And the drivers of those inputs           122      PASS
========================================= ======== ============= ==================================

The sequencer cells that failed lay beside engine 1's node memory, whose address pins the sequencer
drives. Hold repair after the clock tree puts the sequencer's buffers between them, which makes the
bins there the sequencer's, so the pins and their drivers now get the short reach at legalization.
The second fix was not a placement one: timing repair splits the scan enable's tree with inverter
pairs, and the spare check followed a flop's scan enable through buffers only. It now passes
inverter pairs and fails an odd count of inverters (a planted fault moves a spare flop's enable
behind the first inverter of a pair and is caught). The new flops take their enable from the
nearest spare flop of the first pass.

The RTL change of 9c69efa came after these runs, and the layout of the release is the flow's run on
that RTL:

=============================== ================= ================= =================
Figure                          Release 2.1       Release 3.0       Limit
=============================== ================= ================= =================
Spare groups                    90                108 (90 + 18)
Spare cells, area               1,530, 199.5 um2  1,836, 239.3 um2
Spare flops                     164 + 16          204 + 12
Worst reach, every logic cell   23.4 um           21.7 um           25 um
Slot timer                      6.0 um            4.8 um            10 um
Merge unit                      8.5 um            7.8 um            10 um
Pair sequencer                  9.8 um            9.6 um            10 um
AHB slave                       8.2 um            8.8 um            10 um
Control core                    7.4 um            8.4 um            10 um
Builder control                 9.2 um            7.4 um            10 um
=============================== ================= ================= =================

Setup room of the listed units at 625 ps at SS, from the flow's extraction after the timing ECO
(``build/eco/reports/eco.units.txt``):

==================== ============== ==============
Unit                 Release 2.1    Release 3.0
==================== ============== ==============
Slot timer           73.0 ps        79.2 ps
Merge unit           75.1 ps        73.0 ps
Pair sequencer       65.1 ps        66.2 ps
Control core         77.3 ps        95.8 ps
AHB slave            216.2 ps       234.6 ps
Builder control      77.9 ps        81.3 ps
==================== ============== ==============

Every listed unit keeps more than 50 ps. The flow's timing of the release layout after the timing
ECO, from its report::

  clock      corner  setup WNS  setup TNS  failing   hold WNS   hold TNS  failing
  core_clk   slow         16.1        0.0        0       26.6        0.0        0
  core_clk   fast        146.4        0.0        0        9.9        0.0        0
  global route overflow (edges)      1
  router violations                  0

The one gcell edge is over the adjusted capacity, with free tracks left (the global router's
GRT-9010), over engine 0's edge memories, where the fold's trial had three. Detailed routing ends
with no violation. Every PIN section of the new abstract equals release 2.2's committed abstract
(``make pins-compare``), and the whole abstract is byte for byte release 2.2's. The project's own
checks passed on this layout: route gate (setup +11.3 ps and hold +10.0 ps at 625 ps), equivalence
of the routed netlist with the RTL, pin comparison, floorplan, SLVT, fanout, spares, stage balance,
596 scan-only hold buffers (limit 1,500), the scan shift of all 16 chains and the four-state test.

Two figures moved the wrong way. The latest SRAM clock pin now comes 0.7 ps after the latest
register at FF (release 2.1: 0.2 ps before), and the SS model's minimum ``core_clk`` period is
615.4 ps (release 2.1: 613.7 ps).

Sign-off
--------

``make signoff`` on the working tree at commit 135f9f5 (the layout of 9c69efa, with the views
committed in 70621fd) ran the whole sign-off of both grades with ``--record``, the function checks
of the two-engine build and the project's own checks. It printed::

  SIGNOFF FAIL cluster_refiner (not signed off): 29 passed; failed: faults
          fail spare_group: the command exited with 0 and did not print 'FAIL merge cells in its
          region beyond 10 um of a complete group'
  SIGNOFF PASS cluster_refiner_1600: 30 passed; not applicable: frozen, antenna, levels, record
  SIGNOFF PARTIAL cluster_refiner_two_engine (not signed off): 5 passed (lock, design, bench,
          coverage, mutants)
  route-gate: PASS              (setup +11.3 ps, hold +10.0 ps at 625 ps)
  equiv: PASS in 16 s
  pins-compare: PASS            (189 PIN sections equal to release 2.2's)
  check-placed: PASS            (floorplan, SLVT 3,525 of 56,295 cells, 6.3%; fanout, at most
                                 21 sinks; spares; stage spread 27.5 ps, limits 106.35 and 93.75 ps)
  hold-report: PASS: 596 scan-only hold buffers, limit 1500
  scan_tb: PASS: 16 chains shift with their traced lengths and polarities, every flop in its
           traced place in 17 passes
  xprop-sim: PASS
  own-checks: PASS or listed

The planted spare group fault took away the group nearest the slot timer's registers, and with 108
groups the merge unit's cells kept their reach, so the check passed on the damaged layout. The
fault now takes away every group within 15 um of those registers (six groups), and the spare check
fails on the slot timer's cells at up to 12.8 um (commit c095dfe). ``signoff run
signoff/cluster_refiner.toml --only faults`` then passed all 17 faults. Every other check of the
1.41 GHz run passed, and its figures were recorded in ``runs/signoff.csv`` with the 1.6 GHz run's.

Release 2.2 against release 3.0, from the sign-off runs (release 2.2: the release run of b96d80b and
the working-tree run of 22ec9d2, whose figures ``runs/signoff.csv`` held):

=============================== ================ ================ ================ ================
Figure                          2.2 at 1.41 GHz  3.0 at 1.41 GHz  2.2 at 1.6 GHz   3.0 at 1.6 GHz
=============================== ================ ================ ================ ================
Setup slack, SS                 +104.9 ps        +107.2 ps        +20.9 ps         +23.2 ps
Hold slack, FF                  +9.8 ps          +9.8 ps          +9.8 ps          +9.8 ps
Logic power                     24.09 mW         23.87 mW         27.13 mW         26.97 mW
Power workload slots            423 cycles       423 cycles       423 cycles       400 cycles
Total power                     181.00 mW        180.79 mW        204.80 mW        204.66 mW
Static IR drop, worst rail      0.93%            0.71%            1.05%            0.80%
Standard cells (placed)         55,978           56,295           the same         the same
Standard cell area              10,505.3 um2     10,568.0 um2     the same         the same
Wire length                     480,862 um       482,581 um       the same         the same
Event latency (main bench)      1,692            1,692            1,692            1,600
=============================== ================ ================ ================ ================

No figure lost more than 5 ps or 0.3 mW. The setup slack of both grades grew by 2.3 ps; the worst
setup path of both grades now runs from the attribute store's ``attribute_select[60]`` to the
builder's ``quad_energy[47]``, and the worst hold path is a scan link from a spare flop into engine
3 at FF. The logic power fell at both grades although the 1.6 GHz workload now has 6% more events a
second. The IR drop fell by about a quarter with the same grid; its worst points are a clock leaf
buffer (VDD) and engine 2's node memory (VSS).

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone checked out at c8df0ff, the release
commit (tag release-3.0), beside the locked files, with an empty build folder and home folder and no
other run on the machine, in 52 min 18 s. It built the layout from synthesis through the timing ECO,
its GDS and the views, ran the whole sign-off of both configurations with ``--release`` one after
the other, the function checks of the two-engine build, and the project's own checks. It printed::

  SIGNOFF PASS cluster_refiner: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS cluster_refiner_1600: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PARTIAL cluster_refiner_two_engine (not signed off): 5 passed; not run: gatesim, ...
  route-gate: PASS
  equiv: PASS in 12 s
  pins-compare: PASS
  check-placed: PASS
  hold-report: PASS: 596 scan-only hold buffers, limit 1500
  scan_tb: PASS: 16 chains shift with their traced lengths and polarities, every flop in its
           traced place in 17 passes
  xprop-sim: PASS
  own-checks: PASS or listed
  exit 0

In both configurations the lock check passed (the three limits files equal the locked ones), the
views equalled the committed ones, all 17 planted faults were caught, and the record check passed
18 of 18 figures against ``runs/signoff.csv``. The two-engine configuration passed lock, design,
bench (564 issue cycles, 2,538-cycle latency), coverage (99.14% of lines, 98.94% of branches) and
mutants (29 of 30, 19 of 20); it has no layout, so its other checks were not run. The build's routed
DEF and its five committed views were byte-identical to those of the working tree. The figures of
the release run equal the working tree's given above (setup +107.2 and +23.2 ps, hold +9.8 ps, logic
power 23.87 and 26.97 mW, IR drop 0.71% and 0.80%).

Before the release run, every earlier start had ended and no sign-off process was left on the
machine. CI (``.ci/run`` on a clean clone of the same commit with an empty home folder) ran after
it: it passed in 9 min 50 s, with the function checks of the three configurations beside the
flow, the early sign-off of the placed design, the timing ECO and the project's own checks.

Not run
-------

No earlier release was run again, so the lock check of release 2.2's 1.6 GHz configuration against
today's limits was not seen. The power report was read by group, not by unit. Flat timing of the
block inside the ASIC and the derivative's floorplan (design review DR-N5) were not run. The
two-engine build had no gate-level, layout or timing check.
