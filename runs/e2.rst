=====================================================
E2: production ECO on R4's routed layout
=====================================================

E2 is the production ECO that ``make signoff`` of R4 ran on build 2's routed
database (``make signoff-eco``: ``make eco``, then
``signoff run signoff/shimoni_eco.toml --record``, the two ECO checks and the
project's checks of the revision). It is the first ECO run with held cells
put back after each repair instead of made dont_touch, the fault that
stopped R3's ECO (RSZ-3006). ``make eco`` took 42 minutes on 8 threads,
most of it in detailed routing and three antenna rounds.

The count before
================

The ECO's own summary (``eco_summary.log``) times the base with the ECO's
constraints (60 ps hold uncertainty, 1.0 ns maximum transition)::

    base, signoff's SPEF
      ss_100C_1v60   setup +0.209 ns  hold +0.225 ns
      ff_n40C_1v95   setup +4.206 ns  hold +0.024 ns
      tt_025C_1v80   setup +3.598 ns  hold +0.063 ns
      transition pins over: 3189
    clock-tree cells and sinks: 4922

No hold endpoint fails with 60 ps of uncertainty, since the base flow repairs
hold with a 50 ps margin. 3,189 pins are over 1.0 ns at ss, among them the
133 pins of the four diode-loaded nets that the base leaves over 1.5 ns
(runs/r4.rst). The counted base is 79,284 placed cells without fill, taps and
decaps, so 3% allows 2,378 changes.

What the ECO did
================

::

    round 1: 236 resized cells without room at the repair's size; 3 took a smaller drive, 233 their own cells
    round 2: 196 nets of held cells repaired again, 182 buffers
    round 2: 3 resized cells without room at the repair's size; 0 took a smaller drive, 3 their own cells
    round 3: 18 nets of held cells repaired again, 4 buffers
    round 3: 0 resized cells without room at the repair's size; 0 took a smaller drive, 0 their own cells
    held cells: 239, 3 at a smaller drive, 236 at their own cells
    cells added 528, resized 615, moved 225; largest move 5 sites and 1 rows (u_cordic_base/_11707_)
    nets rerouted: 2445
    after repair, global-route estimate
      ss_100C_1v60   setup +0.110 ns  hold +0.413 ns
      ff_n40C_1v95   setup +4.182 ns  hold +0.051 ns
      tt_025C_1v80   setup +3.636 ns  hold +0.143 ns
      transition pins over: 0

Routing then took three antenna rounds (25, then 3, then 0 nets), which
added 73 diodes.

The project's ECO checks::

    func: hold uncertainty clk 0.060, apb_clk 0.060 ns; maximum transition 1 ns
    shift: hold uncertainty clk 0.060, apb_clk 0.060 ns; maximum transition 1 ns
    PASS eco constraints
    counted base cells 79,284, of which 4,922 in the clock tree or its sinks; macros 6
    added 601, resized 615, removed 0: 1.53 % of the base (at most 3.0 %)
    other cells moved 225; largest move 5 sites and 1 rows (u_cordic_base/_11707_), at most 5 sites and 1 rows
    macros and clock-tree cells changed or moved: 0
    PASS eco changes

Sign-off's own change figure, ``eco_change_pct``, is 1.44% (goal at most
3%); it counts the instances differently from the project's check, which
counts every added cell, diodes included, against the placed base.

Sign-off of the revision
========================

::

    SIGNOFF FAIL shimoni_eco (not signed off): 28 passed; failed: electrical
    FAIL  electrical slew/func/ss_100C_1v60: 1 pins over; worst apb_clk_branch_0_inverter/A 1.078 ns (at most 1)
                     slew/shift/ss_100C_1v60: the same pin
    PASS  frozen     6 of 6 items passed (logic, ports, clock tree, pins, pin order, outline: 0 changes)
    PASS  goals      eco_change_pct 1.4403 (at most 3), die_area_um2 2.9122e+06 (at most 2.913e+06)

The one pin over is the input of a branch inverter of the ``apb_clk`` tree.
Its net, ``apb_clk_entry``, runs from the entry inverter (``clkinv_16`` at
the channel-B mouth, 1,476, 21 um) to four branch inverters, the farthest at
(509, 556) um, and carries 0.389 pF of wire, 0.47 pF in all, on that one
driver (``report_net`` with sign-off's ss SPEF). The ECO keeps every
clock-tree cell and its place, so it cannot mend this net (a wider wire would add
capacitance to a driver that is already the largest clock inverter); the fix belongs in the base's tree (a
repeater on that trunk, or the branches fed from nearer); one trial of
that is recorded below, outside the flow. It stands in ``signoff/pending``. The
sign-off run was made before that row was added, so it reads FAIL rather
than OPEN.

=======================================  ===============  ===============
figure                                   base (R4 b2)     ECO (E2)
=======================================  ===============  ===============
setup slack, func, ss                    +0.209 ns        +0.183 ns
setup slack, shift, ss                   +9.194 ns        +9.431 ns
hold slack, ff (40 ps base, 60 ps ECO)   +0.044 ns        +0.022 ns
hold slack, tt                           +0.083 ns        +0.062 ns
pins over the revision's transition      133 (1.5 ns)     1 (1.0 ns)
clock-pin slew at tt, worst              82.9 ps          81.5 ps
clk insertion at ss, every sink          3.002 - 3.553    3.002 - 3.523
clk skew at ss, every sink               0.550 ns         0.521 ns
cell area                                510,395 um2      519,048 um2
power at tt on the workload              102.5 mW         102.9 mW
static drop, worst rail                  0.055 %          0.055 %
DRC, LVS, antennas                       clean            clean
=======================================  ===============  ===============

Power includes 41.3 mW of SRAM estimate, and timing through the SRAMs is an
estimate, because their Liberty is typical only.

A trial for the open pin, not in the flow
=========================================

One trial, after the run, rebuilt the tree on R4's placement
(``3_place.odb``, in a folder of its own, 4 threads) with the section
driver's span for ``apb_clk`` cut from 1,600 to 800 um in
``flow/pre_cts.tcl``, so that the tree gets one more level (4 instead of 3).
Both trees were then compared at ss with placement parasitics
(``estimate_parasitics -placement``) after the tree step:

=================================  ===============  ===============
figure                             R4 tree          trial
=================================  ===============  ===============
``apb_clk`` levels                 3                4
load on ``apb_clk_entry``          0.52 pF, 4       0.17 pF, 1
worst input slew in the tree       0.575 ns         0.421 ns
=================================  ===============  ===============

On R4's tree sign-off read 1.078 ns where the placement estimate reads
0.575 ns, so the trial's figure scaled the same way would be near 0.79 ns;
that is an estimate, not a routed result. The extra level adds two cells and
their delay to every ``apb_clk`` sink, and the trial changed the global
routes of the whole block (118 slew and 6 load misses after antennas at
global route, against 88 and 3). It is the next step for the base's tree,
to be judged through routing and sign-off.

Hand-off views
==============

Inside ``make signoff``, ``make views-eco`` stopped at once::

    stamp: input build/pnr/eco/6_final.odb can't be read (No such file or directory)

``flow/views.mk`` is included before ``eco/eco.mk`` and defaulted the ECO
database to an older path. With the path corrected (commit 0a03cb7),
``make views-eco`` on the same database built and checked the revision's
views::

    views PASS: 15 views, 0 problems

The project's checks of the revision in the same run::

    PASS hold buffers 24, 240 um2 of 511,928 um2 of cells, 0.05 % (limit 8.0 %)
    four_state: PASS 698 samples known through and after reset, ID read ok
    scan_shift: PASS 1232 bits through 9 chains
    idle/busy standard cells 6.5%, limit 15%
    idle_power: PASS
    clock_report: ss clk 3.002 - 3.523 ns, skew 0.521 (insertion over 3.5: FAIL)
