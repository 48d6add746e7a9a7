=====================================================
R3: closure run with the new RTL and the built tree
=====================================================

R3 is ``make signoff`` from a clean clone of the repository, built in its own
``build/pnr``. It carries the RTL changes after R2 (the core-in-reset crossing
launched from a ``clk`` flop, the APB slave held until its synchronisers fill,
and the SRAM access assertions), only the input port buffers moved to their
pins, and the clock tree of C7. It took four builds. Each of the first three
stopped on a fault that the run showed, and each fault was fixed in the flow
before the next build.

Builds
======

Build 1 (commit 6bf9c95) stopped in global routing with 578 overflowing
GCells. The new netlist had sent both CORDICs to the west end of the band and
the multipliers to the middle, which R2 had the other way round. The same
inputs gave the same placement in a second folder, so the flip comes from the
netlist, not from the run. The CORDICs now sit in a guide region during global
placement (``flow/placement_guide.tcl``), which is removed again before
legalisation.

==================  ===================  ===================
unit                R2, x (um)           build 1, x (um)
==================  ===================  ===================
``u_cordic_prev``   1,018 - 1,630        33 - 415
``u_mult_prev``     54 - 880             557 - 1,498
==================  ===================  ===================

(10th to 90th percentile of the placed cells.) With the guide, build 2 put
``u_cordic_prev`` at 1,004 - 1,624 um and ``u_mult_prev`` at 65 - 794 um.

Build 2 (commit b090028) stopped in global routing with 322 overflowing
GCells, beside the south-west SRAM. The trace memory's write-data flops had
been placed in the 40 um strip west of ``u_prev_even``, 300 um south of the
band, and their nets ran over the macro::

    Hori 0 1 1 55.2000 338.1000 net:base_even_write_data\[13\]
    ...
    u_trace_memory/base_even_write_data\[13\]$_DFFE_PP_  Q  at (44.0, 123.7)

The west strip now has soft blockages like the channels (``flow/floorplan.py``).

Build 3 (commit cc465ca) routed with no overflow and no DRC violation, and
reached sign-off, which stopped on the netlist::

    ERROR rtl   yosys exited with 1: final.v:79587: ERROR: Cannot add cell
                `\apb_clk_branch_0' because a signal with the same name was
                already created
    FAIL  parasitics  ss_100C_1v60: 754 of 76774 loaded nets have no or
                partial parasitics: clk_arith_branch_2, ...

The tree builder named each cell after the net it drives. 843 cells now take
a ``_cell`` suffix once the tree is built. Build 4 (commit 21dbaec) reused
build 3's placement, because no input of the stages before the tree changed.

What build 3 also showed
========================

The same sign-off run read setup and electrical figures on signal nets. The
setup miss does not rest on the name fault, because global routing of build 4
gives the same figure. The hold miss and the clock figures may, because 754
clock nets had no parasitics::

    FAIL  slack  setup/func/ss_100C_1v60: -0.87369 ns,
                 u_cordic_base/y_stage[0][59] to u_cordic_base/y_stage[0][74];
                 24 of 11536 endpoints miss
    FAIL  slack  hold/func/ff_n40C_1v95: -0.044784 ns,
                 u_mult_base/iq_part[2][7] to u_stream_input/out_tag[12]/SCD
    OPEN  electrical  slew/func/ss_100C_1v60: 126 pins over; worst
                 u_cordic_base/_16979_/A 1.901 ns

    global route report_wns (build 4)
    wns max -0.84

The worst path has one ``o21ai_2`` (``u_cordic_base/_16973_``) at x = 1,089 um
driving two gates 118 um away, which loads it with 107 fF and gives a 1.9 ns
slew. Inside the guide region the CORDICs are packed more densely than in R2,
so global routing detours there, and the repair after the tree did not win
the path back. The shift-mode miss of R2 is gone: sign-off reported that
nothing failed under its pending row, and the crossing now starts at a
``clk`` flop. It also found no clock pin over 150 ps at tt, but with the
clock nets unextracted that figure waits for build 4.

Clock tree at global route (build 4)
====================================

``scripts/clock_report.py --parasitics global_route`` on ``5_1_grt.odb``::

    ss     apb_clk     127   1.727   2.143   0.416
    ss     clk        3876   3.170   3.597   0.427  ... / u_unwrap_memory/request[1]
                         6   3.264   3.523          SRAM clk0 pins
    FAIL   ss clk: skew 0.427 ns (limit 0.6), insertion 3.597 ns (limit 3.5)
    ff     clk        3876   1.247   1.435   0.188
    gated flops 3705 of 3997, 92.7 %

On R2's placement the same tree met 3.441 ns (C7). On R3's it is 0.1 ns
over at global route. In R2 sign-off's extracted figures came out 0.06 to
0.09 ns below the global-route estimate, which would leave it within a few
tens of picoseconds of the limit. This is the third tree attempt, so the
insertion delay stands open with its best figure.

Sign-off of build 4
===================

Build 4 (commit 21dbaec) routed with no violation and passed DRC, LVS,
antennas, equivalence, RTL, crossings, gate simulation, power and drop::

    SIGNOFF FAIL shimoni (not signed off): 25 passed; failed: slack, clocks;
    open: electrical

    FAIL  slack  setup/func/ss_100C_1v60: -0.89084 ns,
                 u_cordic_base/y_stage[0][59] to u_cordic_base/y_stage[0][74];
                 26 of 11536 endpoints miss
           pending/setup/shift/*: nothing fails under the pending row
    FAIL  clocks pending/slew/*/tt_025C_1v80: nothing fails under the pending row
    OPEN  electrical slew/func/ss_100C_1v60: 126 pins over; worst
                 u_cordic_base/_16979_/A 1.901 ns

The shift-mode crossing and the clock-pin slews are closed, so their pending
rows are removed. ``scripts/clock_report.py`` with sign-off's SPEF::

    ss     clk        3876   3.014   3.554   0.541  ... / u_unwrap_memory/bin[24]
                         6   3.241   3.431          SRAM clk0 pins
    ff     clk        3876   1.170   1.325   0.156
    FAIL   ss clk: skew 0.541 ns (limit 0.6), insertion 3.554 ns (limit 3.5)

==============================================  ===============  ===============
figure                                          R2               R3 build 4
==============================================  ===============  ===============
setup slack, func, ss (ns)                      +0.211           -0.891
setup slack, shift, ss (ns)                     -3.086           +9.105
hold slack, worst corner (ns)                   +0.054           +0.039
clock pins over 150 ps at tt (worst)            33 (246 ps)      0 (83 ps)
clk insertion at ss, every sink (ns)            3.504 - 4.161    3.014 - 3.554
clk skew at ss, every sink (ns)                 0.658            0.541
mean clk arrival at ss (ns)                     3.615            3.193
pins over the 1.5 ns slew limit at ss           4                126
placed cells                                    78,048           79,223
cell area (um2)                                 492,527          510,072
power, busy window (mW)                         94.85            102.47
IR drop (%)                                     0.06             0.06
DRC and router violations                       0                0
==============================================  ===============  ===============

Power includes 41.3 mW of SRAM estimate, and timing through the SRAMs is an
estimate, because their Liberty is typical only.

What stays open
===============

* The setup miss and the slews in ``u_cordic_base``, from the dense CORDIC
  guide region. A less dense region, or a scripted ECO on the routed database,
  is the next step.
* The insertion delay, 0.054 ns over after three tree attempts.
* The project's simulation checks (idle power, four-state reset, scan shift),
  the hand-off views and the ECO revision on this layout were still running
  when this record was written, so no figure of theirs is given here.
