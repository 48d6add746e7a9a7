=====================================
F1: release 2.0 revision, first runs
=====================================

F1 collects the first runs of the release 2.0 revision ``shimoni_eco2``
(FADE_COUNT as a functional ECO on the production layout), and the timing of
``make signoff`` that decides how the three revisions are built in one
invocation. The runs were made on this machine beside other work, with the
commits named below. No ``make signoff`` of the three revisions has been run
yet.

Function checks of the revision
===============================

``signoff run signoff/shimoni_eco2.toml --only design,bench,coverage,mutants
-j 4 --out build/signoff/eco2_function_r3`` on the copy that ``make
eco2-source`` builds (patch of commit 02585c4)::

    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        16 of 16 items passed, 54 s
    PASS  coverage     3 of 3 items passed, 56 s
    FAIL  mutants      1 of 2 items passed, 316 s
    SIGNOFF FAIL shimoni_eco2 (not signed off): 3 passed; failed: mutants

=====================  ==================================  =============
figure                 result                              bar
=====================  ==================================  =============
lines                  100% (567 of 567)                   90%
branches               99.2% (253 of 255)                  90%
mutants, all modules   83.3% (25 of 30, 1 proved equal)    85%
mutants, control       85% (17 of 20, 1 proved equal)      70%
=====================  ==================================  =============

The survivors over all modules are 2, 15, 17, 19 and 28, in control 90, 92
and 104. The verification plan (section Release 2.0 revision) gives the
reason for each. The patch moves the draw, and mutant 19, the arith gate's
test pin stuck at 1, is drawn where release 1.2's draw had a mutant that the
bench catches. A first run (``eco2_function_h1``) had mutant 93 in the new
logic survive, and the precision run's one-beat sweeps now catch it. A second
run (``eco2_function_r2``) read release 1.2's cases for part of its mutant
runs, because ``make eco2-source`` was replacing the copy at the time, and it
counted 15, 17 and 19 as caught on a wrong ID. That run is discarded, and
``make eco2-source`` now swaps the copy in whole and only when an input
changes. The miss stands in ``signoff/pending``.

``scripts/mutant_compare.py`` on the eight survivors of the first run, with
the revision's RTL as the reference, four seeds of 500,000 ``clk`` cycles of
the mixed profile each (``build/mutant_compare_eco2``): no mutant differed
in any seed, and neither did the netlist with no mutant on. Each seed took
12 to 20 s.

CI with the revision's design and bench check (``make ci`` on commit
b377962, a clean clone with an empty HOME) passed in 24 minutes::

    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        16 of 16 items passed, 17 s
    SIGNOFF PARTIAL shimoni_eco2 (not signed off): 2 passed

``scripts/idle_power.py`` with the revision's testbench and workload case
(``--testbench`` and ``--case`` into the copy) ran on the revision's
synthesised database, unplaced and with ideal clocks, as a trial of the new
options only: the gate-level output stream matched the case's expected beats
in all 18,608 cycles, and the check passed at 3.3% (1.083 of 32.335 mW for
the standard cells) in 5,817 s, 4,795 s of it in Icarus. This is not a
figure of the revision's layout.

Stage times of R9
=================

R9 (``make signoff`` of commit 523c060, two invocations, on 8 threads beside
other work) gives the times that the orchestration follows. Times are wall
times under that load.

=================================================  ==================
step                                               wall time
=================================================  ==================
base, RTL to GDS                                   3 h 31 min
of which detailed routing                          2 h 17 min
of which global routing and repair                 24 min
base sign-off, ``-j 8``                            32 to 34 min
production ECO (``make eco``)                      61 to 72 min
production sign-off, ``-j 8``                      41 min
DRC inside each sign-off run                       22 to 28 min
SPEF inside each sign-off run                      72 to 85 s from the start
idle power, whole check                            4,899 to 5,841 s
idle power, gate-level workload run (Icarus)       4,020 to 4,727 s
four-state reset, scan shift                       32 to 39 s, 140 to 160 s
hand-off views, clock report                       3 to 4 min, 1.5 min
R9 as one run                                      about 6 h 53 min
=================================================  ==================

The idle-power run is single-threaded vvp. Its dump of every net costs about
a third of it (28.7 s of wall time per microsecond of the busy window with
the dump, 19.4 s without), and the rest is the simulator's own event
handling. A two-state simulator would be far quicker, but the check's
four-state SRAM model drives unknowns that a two-state run would not count,
so the check stays on Icarus. A version that cut the dump through a pipe
gave byte-identical windows and the same figures on R9's base (2.984 of
45.671 mW) but saved only about 5 minutes a run, and its last change was not
run to the end, so it was not taken.

Parasitics before the whole sign-off
====================================

``signoff run signoff/shimoni.toml --only parasitics`` (and the same for
``shimoni_eco.toml``) on R9's build, each in its own out folder, writes SPEF
of all three corners that equal the whole run's line for line apart from the
``*DATE`` line. Its files are complete about 7 minutes into the run at ``-j
1``. ``make signoff`` therefore starts each ECO from such a run
(``signoff-spef``, ``signoff-eco-spef``) instead of after the whole sign-off
of its start layout with its DRC. The whole sign-off, the checks and the
views of a revision run beside the next ECO, and the ``--record`` runs keep
their order.

The estimated critical path is the base's stages (3 h 10 min to 3 h 30 min),
the base's parasitics run (about 4 min), the production ECO (61 to 72 min),
its parasitics run (about 4 min), the release 2.0 ECO (not yet measured), and
its sign-off beside its idle-power check (about 70 min). That is about 6.5
hours, over the five hours aimed at. Detailed routing is the largest step,
and a different thread count there would first need a run that shows the
routed DEF unchanged, so it was left at 8.

The release 2.0 ECO
===================

``make eco2`` was run on R9's production layout (read-only, with the
revision's build in a folder of its own, 6 threads). It has four stamped
steps: the netlist edit, placement and routing of the new cells, repair on
the extracted routing, and the GDS. The first two ran; the route was stopped
in detailed routing, so the revision has no routed layout yet and its
timing, layout and decks checks have not run.

The netlist step takes the revision's own synthesis (``make eco2-synth``)
and copies the cones that change onto the production layout::

    eco2_netlist: layout cells removed: 429
    eco2_netlist: apb: 46 flops on chain 8 ...
    eco2_netlist: core: 56 flops on chain 5 ...
    eco2_netlist: chain lengths after: 483 484 484 484 483 540 484 484 173
    eco2_netlist: cells added 768, removed 429, nets added 768, nets changed 964

The 102 new registers keep the names that synthesis gives them, and 18 kept
registers get new cones (read data bits 0 to 15 and 28, PSLVERR). The new
flops hang on existing leaf nets of ``clk_unwrap`` and ``apb_clk``, at most
four new sinks on a leaf, and no clock-tree cell changes. The ten ID bits
that were 0 were tied, and they get output buffers. Every other cell is
locked while the new cells are placed, and ``check_placement`` is clean.
Sign-off's logic checks on an earlier placement of this netlist passed size,
structure, crossings, equivalence and frozen (``--only logic``; the rtl check
was stopped before it finished).

Two things went wrong in routing:

* Incremental global routing (``global_route -end_incremental``) crashed with
  a segmentation fault on these edits, repeatably on a small copy. The route
  step therefore draws guides for the 964 changed nets itself (the box of
  their pins on met1 to met4) and runs a full detailed route, and the repair
  step extracts the routed layout instead of reading the production
  sign-off's SPEF, which no longer matches the edited netlist.
* The first route packed the new APB cells to 78 to 91% of their 50 um
  windows and stopped at 8,040 violations after four iterations. The netlist
  step now fills each 20 um window to at most 65% with new cells, moving a
  cell to the nearest window with room (largest move 68 um). The second
  route went 15,868, 7,004, 5,914 violations in its first iterations, where
  the production ECO had 1,108, and was stopped at the end of the session.

The route step must converge before the revision can be judged. The next
attempt should give the router real global-route guides for the changed
nets rather than pin boxes, so that it need not rip up the design around
them.
