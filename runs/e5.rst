=======================================================
E5 and R9: the production ECO on R8's base, release 1.2
=======================================================

R8 (runs/r8.rst) is ``make signoff`` in a clean clone of commit e1594ce on 8
threads. It built the base from the RTL to the GDS, signed it off, and ran
the base's clock report, views and simulation checks. The end of a working session stopped
it in the production ECO. One of its checks had failed by then: the
idle-power check stopped its gate-level workload run at the one-hour limit,
62% of the way through the run's span, on a machine that was also running
the ECO and a CI run.

This record finishes that build. Commit 523c060 raises the idle-power
check's limit to three hours a tool run and changes nothing else that a
stage or check reads; every other difference from e1594ce is records and
documents. In R8's build folder, checked out at 523c060:

* ``make eco`` (8 threads): the production ECO on R8's routed base, run E5.
  The base stages' stamps held, so no base stage ran again.
* ``make signoff-eco NUM_CORES=6``: the revision's sign-off (``--record``),
  its project checks and its views. The ECO stamps held.
* ``scripts/idle_power.py`` on the base's ``6_final.odb``, the one base
  check that R8 had not passed.
* ``signoff run --release`` on both configurations, each with its own
  ``--out`` and 4 threads.
* ``make layout-picture WORK=build/pnr`` (doc/images/layout.png).

R9 is ``make signoff`` in a clean clone of 523c060 on 8 threads, started
at the same time as E5 to give the release one build from an empty folder.
On this machine the whole target takes longer than a working session
(detailed routing alone about 2 hours, each revision's idle-power run
over an hour). The first invocation built and signed off the base and was
stopped in the ECO at the end of a working session; the second, in the same folder at
commit 4f2d728, built nothing of the base again and exited 0. Both are
below.

Production ECO (E5)
===================

``make eco`` on R8's routed base, with sign-off's SPEF of it
(``eco_summary.log``)::

    base, signoff's SPEF
      ss_100C_1v60   setup +0.051 ns  hold +0.220 ns
      ff_n40C_1v95   setup +4.184 ns  hold +0.005 ns
      tt_025C_1v80   setup +3.557 ns  hold +0.048 ns
      transition pins over: 2909
    clock-tree cells and sinks: 4916
    round 1: 220 resized cells without room at the repair's size; 2 took a smaller drive, 218 their own cells
    round 2: 190 nets of held cells repaired again, 178 buffers
    round 2: 3 resized cells without room at the repair's size; 0 took a smaller drive, 3 their own cells
    round 3: 14 nets of held cells repaired again, 2 buffers
    round 3: 0 resized cells without room at the repair's size; 0 took a smaller drive, 0 their own cells
    hold endpoints mended by hand: 0; held cells: 223, 2 at a smaller drive, 221 at their own cells
    cells added 494, resized 630, moved 234; largest move 5 sites and 1 rows (u_cordic_base/_11707_)
    nets rerouted: 2449
    after repair, global-route estimate
      ss_100C_1v60   setup +0.121 ns  hold +0.460 ns
      ff_n40C_1v95   setup +4.129 ns  hold +0.053 ns
      transition pins over: 0

The base has 2,909 pins over 1.0 ns with sign-off's SPEF, against R7's
3,271. Its worst hold with the revision's 60 ps is +0.005 ns at ff, so the
ECO's work is the transition repair. The detailed route after the repair
ended with 0 violations. Antenna repair then found 21 nets (57 diodes), the
route after that 3 nets (24 diodes), and the third route ended with 0
violations and no antenna violation. The stage took 61 minutes
on 8 threads beside R9's detailed routing (R7's ECO took 32 on a faster
machine).

The revision's sign-off (``build/signoff/eco.log``, ``signoff run
signoff/shimoni_eco.toml -D work=pnr -j 6 --record``)::

    PASS  electrical   19 of 19 items passed, 373 s
    PASS  slack        48 of 48 items passed, 379 s
    PASS  clocks       16 of 16 items passed, 609 s
    PASS  frozen       6 of 6 items passed, 627 s
    PASS  routing      6 of 6 items passed, 727 s
    PASS  gatesim      24 of 24 items passed, 790 s
    PASS  power        4 of 4 items passed, 854 s
    PASS  ir           2 of 2 items passed, 945 s
    PASS  lvs          10 of 10 items passed, 1480 s
    PASS  drc          3 of 3 items passed, 2635 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS shimoni_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Every other group passed as well. The revision's project checks
(``build/signoff/eco.checks.log`` and ``make signoff-eco``'s output)::

    PASS eco constraints
    counted base cells 79,115, of which 4,916 in the clock tree or its sinks; macros 6
    added 575, resized 630, removed 0: 1.52 % of the base (at most 3.0 %)
    other cells moved 234; largest move 5 sites and 1 rows (u_cordic_base/_11707_), at most 5 sites and 1 rows
    macros and clock-tree cells changed or moved: 0
    PASS eco changes
    PASS hold buffers 14, 140 um2 of 511,971 um2 of cells, 0.03 % (limit 8.0 %)
    corner clock     sinks     min     max    skew  earliest / latest sink
    ss     apb_clk     127   1.838   2.278   0.440
    ss     clk        3876   2.879   3.396   0.516  u_stream_input/out_x[7]$_DFFE_PP_/CLK / u_mult_base/qq_part[3][11]$_DFFE_PP_/CLK
                         6   3.014   3.102          SRAM clk0 pins
    ff     apb_clk     127   0.697   0.870   0.173
    ff     clk        3876   1.111   1.282   0.170
    gated flops 3705 of 3997, 92.7 %
    clock_report: PASS
    four_state: PASS 698 samples known through and after reset, ID read ok (35 s)
    scan_shift: PASS 1232 bits through 9 chains (160 s)
    idle_power: workload run 4460 s in Icarus, output as expected in 18608 cycles, 248040 of 248040 pins in the dump
    busy     20233.103  173711.714  12.207  20.000      10     98.6%     57.326   11.252    46.074
    idle    174932.414  246599.711  12.207  20.002     120     98.6%      3.091    0.106     2.985
    idle/busy standard cells 6.5%, limit 15%
    idle_power: PASS (5550 s)
    views PASS: 15 views, 0 problems

The 575 added cells are the repair's 494 and the 81 diodes of the two
antenna rounds. The clock tree is unchanged, and the revision's latest sink
reads 3.396 ns, 24 ps earlier than the base's 3.420 ns on the same flop. In
E3 and E4 the revision read 12 ps later than its base. The difference comes
from the two extractions of clock nets whose neighbours the ECO rerouted;
it was not traced net by net.

Base checks
===========

R8's ``make signoff`` had passed the base's sign-off (SIGNOFF PASS, 28
passed), the clock report (2.888 - 3.420 ns at ss, skew 0.532 ns), the views
(15 views, 0 problems), and the floorplan, hold-buffer, four-state and scan
checks (runs/r8.rst). The idle-power check on the same ``6_final.odb`` at
523c060::

    idle_power: workload run 4727 s in Icarus, output as expected in 18608 cycles, 246971 of 246971 pins in the dump
    window     from ns       to ns  clk ns  apb ns APB ops annotated  total mW  SRAM mW  cells mW
    busy     20233.103  173711.714  12.207  20.000      10     98.5%     56.923   11.252    45.671
    idle    174932.414  246599.711  12.207  20.002     120     98.5%      3.091    0.106     2.984
    idle/busy standard cells 6.5%, limit 15%
    idle_power: PASS (5841 s)

The workload run took 79 minutes in Icarus beside the revision's sign-off
and its own idle-power run; R8's one-hour limit would have stopped it again.
``make signoff-eco`` ended with exit status 0.
Release verdicts
================

``signoff run --release`` on R8's build after E5, each with its own
``--out`` and 4 threads::

    SIGNOFF PASS shimoni: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS shimoni_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The ``record`` group compared the figures with ``runs/signoff.csv`` (R8's
and E5's ``--record``) and passed on both (23 of 23 and 24 of 24 items).

=======================================  ============  ============  ============  ============
figure                                   R7            R8            E4            E5
=======================================  ============  ============  ============  ============
setup slack, func, ss                    +0.161 ns     +0.051 ns     +0.161 ns     +0.069 ns
setup slack, shift, ss                   +9.207 ns     +9.216 ns     +9.461 ns     +9.421 ns
hold slack, ff (40 ps base, 60 ps ECO)   +0.056 ns     +0.026 ns     +0.036 ns     +0.041 ns
hold slack, tt                           +0.102 ns     +0.068 ns     +0.081 ns     +0.128 ns
pins over the revision's transition      0 (1.5 ns)    0 (1.5 ns)    0 (1.0 ns)    0 (1.0 ns)
clock-pin slew at tt, worst              81.5 ps       81.0 ps       82.6 ps       81.2 ps
clk insertion at ss, every sink (ns)     3.004-3.515   2.888-3.420   3.006-3.527   2.879-3.396
clk skew at ss                           0.511 ns      0.532 ns      0.522 ns      0.516 ns
clk insertion at ff (ns)                 1.167-1.311   1.113-1.289   1.168-1.318   1.111-1.282
cell area (sign-off, um2)                510,593       510,351       518,998       518,650
power at tt on the workload              102.6 mW      102.4 mW      103.0 mW      102.8 mW
static drop, worst rail                  0.055 %       0.055 %       0.055 %       0.055 %
ECO changes, own count                   --            --            1.51 %        1.52 %
ECO changes, sign-off's count            --            --            1.444 %       1.419 %
idle against busy, standard cells        6.6 %         6.5 %         6.6 %         6.5 %
DRC, LVS, antennas                       clean         clean         clean         clean
=======================================  ============  ============  ============  ============

Power includes the SRAMs' estimate, and timing through
the SRAMs is an estimate, because their Liberty is typical only. The static
drop is a lower bound, since every met5 strap was fed. R8's sign-off and
clock figures are from runs/r8.rst and its idle power from the run above;
E5's figures are from the revision's sign-off and checks above. R7's and
E4's are from runs/r7.rst.

Where the slack went
====================

Setup at ss fell from +0.161 ns (R7) to +0.051 ns. The worst path in R8's
sign-off report (``timing/func/ss_100C_1v60/setup.rpt``) is inside the
``arith`` section, CORDIC stage 2 to stage 3 (``u_cordic_base/x_stage[2][6]``
to ``x_stage[3][18]``), 10.73 ns from clock to D. Launch and capture share
the tree down to ``clk_arith_half_2``; below it the launch clock arrives at
3.327 ns and the capture clock at 3.030 ns, which with 0.226 ns of common-path
credit costs the path 0.071 ns. R7's worst paths were not compared with
these one by one, so how much of the 0.11 ns fall comes from the tree and how
much from placement and routing is not separated.

Hold at ff fell from +0.056 ns to +0.026 ns. The worst hold path
(``timing/func/ff_n40C_1v95/hold.rpt``) runs from ``u_stream_input/out_x[12]``
(``common`` section, clock at 1.041 ns) into the scan input of
``u_mult_base/qq_part[2][6]`` (``arith``, clock at 1.281 ns), a scan-chain
link between sections. The earliest sink at ss is now a ``common`` flop at
2.888 ns (R7: 3.004 ns), so links from ``common`` into later sections see
more skew. With the revision's 60 ps the base's worst hold is +0.005 ns, and
E5's worst hold after its repair is +0.041 ns.

R9
==

R9 is ``make signoff`` in a clean clone of commit 523c060, on 8 threads,
started at 03:04 beside E5 (and run at a lower priority while E5's
sign-off, the idle-power runs and the release runs were going). Its logs
repeat R8's as far as they go:

* the global-route log's flow lines (``FLW-09xx``: section feeds, output
  buffers, the repair rounds, the setup sizing after antennas) are
  identical to R8's;
* the detailed route gave the same violation count at every iteration down
  to 0 (``DRT-0199`` lines);
* the routed touch-up and the rest of the final stage gave the same flow
  lines (``FLW-09xx`` in ``6_1_fill.log``), the same nine drivers resized;
* R9's ``6_final.def`` and ``6_final.v`` are identical to R8's, line for
  line. The GDS files differ byte for byte and were not compared shape by
  shape (GDS records carry the time of writing).

So the base of release 1.2 is the base that a clean ``make signoff`` of
523c060 builds, and E5 ran on that database, with sign-off SPEF that
differs from a new sign-off run's only in its date line, on the 8 threads
that ``make signoff`` uses.

R9's base sign-off (``signoff run signoff/shimoni.toml -D work=pnr -j 8
--record`` inside its ``make signoff``) gave the same verdict and figures as
R8's::

    SIGNOFF PASS shimoni: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    figures: ... cell_area_um2=5.1035e+05 wire_length_um=2.2116e+06 power_mw=102.42 period_ns=12.207 setup_slack_ns=0.050961 hold_slack_ns=0.025461 ...

Its ``--record`` left ``runs/signoff.csv`` unchanged, and its clock report
read the same line as R8's (``ss clk 3876 2.888 3.420 0.532``). The end of
the working session then stopped that first invocation in its production
ECO.

R9, second invocation: ``make signoff`` to exit 0
-------------------------------------------------

In the same clone and build folder, ``git pull`` to commit 4f2d728 and
``make signoff`` again (8 threads, 08:57 to 12:19, 3 hours 22 minutes). The
files that a stage or check reads are the same at 523c060 and 4f2d728 but
for ``eco/eco.mk``, whose ECO stamp leaves out the ``*DATE`` line of
sign-off's SPEF from 8b9762f on, and a comment in
``scripts/idle_power.py``; ``signoff/pending`` lost its last row at
a86d52d. What the second invocation did, from its log:

* every base stage reported ``inputs unchanged, stage not rerun``: views,
  yosys, synth, floorplan, place_gp, place, cts, grt, route and final, and
  the base's handoff views;
* the base's sign-off ran again (``-j 8 --record``) and gave the figures
  above again::

      SIGNOFF PASS shimoni: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
      figures: ... power_mw=102.42 ... setup_slack_ns=0.050961 hold_slack_ns=0.025461 ...

* the base's clock report (``ss clk 3876 2.888 3.420 0.532``, ``ff clk
  3876 1.113 1.289 0.176``, gated flops 3705 of 3997, 92.7%) and views
  (15 views, 0 problems) passed;
* the base's checks: four-state PASS (698 samples), scan shift PASS (1232
  bits), idle power PASS, 6.5% (2.984 of 45.671 mW of standard cells;
  workload run 4020 s in Icarus), floorplan 0 failed, hold buffers PASS
  (9, 0.02%);
* the ECO stamp ran the ECO once (``inputs changed``, as its rule had
  changed), on 8 threads, about 75 minutes beside the base's sign-off and
  checks. Its ``6_final.def`` and ``6_final.v`` are identical to E5's, line
  for line;
* the revision's sign-off (``-j 8 --record``)::

      SIGNOFF PASS shimoni_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
      figures: ... power_mw=102.8 ... setup_slack_ns=0.068893 hold_slack_ns=0.040533 ... eco_change_pct=1.4193

* the revision's checks: ECO constraints PASS; ECO changes PASS (added
  575, resized 630, removed 0: 1.52% of the base); hold buffers PASS (14,
  0.03%); clock report PASS (``ss clk 3876 2.879 3.396 0.516``); views
  PASS (15 views, 0 problems); four-state PASS; scan shift PASS (1232
  bits); idle power PASS, 6.5% (2.985 of 46.074 mW; workload run 4408 s).

``make signoff`` exited 0, and neither ``--record`` changed
``runs/signoff.csv``. So commit 4f2d728's ``make signoff``, in a folder that
began empty at 523c060, signs off both revisions with every project check
passing, and the two layouts it builds are those of R8 and E5. It was not one
uninterrupted invocation: the first ran from 03:04 to the end of that working session, and
the stamps carried the base and its handoff views from it into the second.

``signoff run signoff/shimoni.toml -D work=pnr -j 6 --release --out
build/signoff/release_base`` on R9's build after its ``make signoff``, and
the same for ``shimoni_eco`` with ``--out build/signoff/release_eco``::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS shimoni: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS shimoni_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
