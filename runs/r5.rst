=================================================================
R5 and E3: a fourth apb_clk level and post-antenna driver sizing
=================================================================

R5 is ``make signoff`` in a clean clone of commit 8442e0d, on 8 threads: the
base from the RTL to the GDS, its sign-off (``--record``), the production
ECO on its routed database (E3), the ECO revision's sign-off (``--record``),
the project's checks of both and the hand-off views of both. No stage was
reused from an earlier build. R6 is a trial on top of it, recorded at the
end; the release is built from R5 and E3.

What changed against R4
=======================

Two changes in the flow, both at the cause of an open R4/E2 item:

* ``flow/pre_cts.tcl``: the ``apb_clk`` section driver takes its children
  within 800 um instead of 1,600 um. In R4 the entry inverter drove four
  branch inverters across the die on one 0.47 pF net, and E2's sign-off read
  1.078 ns at the farthest one against the production revision's 1.0 ns; the
  ECO may not change clock-tree cells. The tree now has four ``apb_clk``
  levels (``FLW-0952 apb_clk: 4 levels``). The ``clk`` tree is built as in R4.
* ``flow/post_global_route.tcl``: after antenna repair, the driver of each net
  over its slew or load limit at the global-route estimate takes a stronger
  cell of its own function by ``swapMaster`` (the smallest at drive 8, or the
  strongest there is), then detailed placement and an incremental route.
  The resizer cannot follow ``repair_antennas`` in that step (EST-0104, run
  R4). The pin list is read from ``report_check_types -violators`` and the
  count is compared with the timer's, so that an unread line stops the step.

Global route (``5_1_grt.log``)::

    [INFO FLW-0970] repair round 1: worst setup slack -0.088 ns, 0 slew and 1 load misses
    [INFO FLW-0970] repair round 2: worst setup slack -0.370 ns, 0 slew and 1 load misses
    [INFO FLW-0970] after antennas: worst setup slack 0.163 ns, 118 slew and 6 load misses
    [INFO FLW-0975] driver u_trace_memory/prev_odd_data\[12\]$_DFF_P_ of ...: sdfxtp_1 to sdfxtp_4
    [INFO FLW-0975] driver u_mult_prev/_25053_ of u_mult_prev/_00227_: xor2_2 to xor2_4
    [INFO FLW-0975] driver place3894 of net3888: buf_2 to buf_8
    [INFO FLW-0975] driver input134 of net133: clkdlybuf4s15_1 to clkdlybuf4s15_2
    [WARNING FLW-0974] driver u_apb_registers/prdata\[15\]$_DFFE_PN0P_ (sdfrbp_2) of net184 has no stronger cell
    [WARNING FLW-0974] driver u_prev_even/u_sram (sky130_sram_2kbyte_1rw1r_32x512_8) of u_prev_even/net4997 has no stronger cell
    [INFO FLW-0970] after sizing the drivers: worst setup slack 0.163 ns, 30 slew and 2 load misses

Each round's figure is measured before that round's repair, so round 2's
-0.370 ns is the state after round 1's repair. The 30 slew misses left at
the estimate are the ``prdata[15]`` net (1.55 ns, a flop already at its
largest size); the SRAM output is a load miss of its own pin. Sign-off read
neither as a miss.

Base sign-off (R5)
==================

::

    SIGNOFF FAIL shimoni (not signed off): 27 passed; failed: electrical
    FAIL  electrical   17 of 20 items passed
          fail pending/capacitance/*/ss_100C_1v60: nothing fails under the pending row ...: remove the row
          fail slew/func/ss_100C_1v60: 1 pins over; worst u_stream_input/scale[6]$_DFFE_PP_/SCD 1.572 ns (at most 1.5)
          fail slew/shift/ss_100C_1v60: the same pin

R4's 133 slew misses and 3 load misses are gone; the load row left
``signoff/pending``. One pin is over: the first flop of scan chain 6, fed
by the ``buf_4`` at the ``scan_in[6]`` pin over 1,539 um (0.31 pF of wire,
``report_net`` with sign-off's ss SPEF). The chain slices keep the pin order
of the floorplan, so that net runs from the pin at (770, 31) um to the
slice at (1,819, 453) um. It was within the repair's target at the
global-route estimate. The pending slew row now names this pin; the
production revision repairs it.

Every other class passed: slack (setup +0.161 ns at ss in ``func``, +9.199 ns
in ``shift``; hold +0.056 ns at ff and +0.102 ns at tt), clocks (clock-pin
slew at tt 81.6 ps), DRC, LVS, antennas, equivalence, RTL, crossings, gate
simulation, power (102.6 mW at tt on the workload, 41.3 mW of it the SRAMs'
estimate) and static drop (0.055%).

Project checks of the base (``make signoff``)::

    ss     apb_clk     127   1.819   2.264   0.445
    ss     clk        3876   3.004   3.515   0.511  ... / u_unwrap_memory/request[1]$_DFF_PN0_/CLK
                         6   3.251   3.370          SRAM clk0 pins
    FAIL   ss clk: skew 0.511 ns (limit 0.6), insertion 3.515 ns (limit 3.5)
    ff     apb_clk     127   0.692   0.866   0.174
    ff     clk        3876   1.167   1.311   0.144
    gated flops 3705 of 3997, 92.7 %
    check_floorplan: 0 failed
    PASS hold buffers 14, 140 um2 of 503,727 um2 of cells, 0.03 % (limit 8.0 %)
    four_state: PASS 698 samples known through and after reset, ID read ok
    scan_shift: PASS 1232 bits through 9 chains
    idle/busy standard cells 6.6%, limit 15%   (3.034 of 45.755 mW)
    views PASS: 15 views, 0 problems

The insertion delay, 15 ps over, is the open clock item (3.553 ns in R4).
Its latest sink sits behind the unwrap gate (``sdlclkp_4``, 0.44 ns at ss)
and a half-level ``clkinv_16`` that drives 0.37 pF (sign-off's ss SPEF,
``report_checks -format full_clock_expanded``).

Production ECO (E3)
===================

``make eco`` on R5's routed database (``eco_summary.log``)::

    base, signoff's SPEF
      ss_100C_1v60   setup +0.161 ns  hold +0.257 ns
      ff_n40C_1v95   setup +3.513 ns  hold +0.036 ns
      tt_025C_1v80   setup +2.551 ns  hold +0.082 ns
      transition pins over: 3389
    round 1: 231 resized cells without room at the repair's size; 2 took a smaller drive, 229 their own cells
    round 2: 199 nets of held cells repaired again, 184 buffers
    round 3: 17 nets of held cells repaired again, 2 buffers
    cells added 520, resized 633, moved 237; largest move 5 sites and 1 rows (u_cordic_base/_11707_)
    after repair, global-route estimate
      ss_100C_1v60   setup +0.137 ns  hold +0.438 ns
      ff_n40C_1v95   setup +3.372 ns  hold +0.051 ns
      transition pins over: 0

The ECO's checks::

    PASS eco constraints   (60 ps hold uncertainty on clk and apb_clk, 1 ns transition, both modes)
    counted base cells 79,243, of which 4,920 in the clock tree or its sinks; macros 6
    added 561, resized 633, removed 0: 1.51 % of the base (at most 3.0 %)
    other cells moved 237; largest move 5 sites and 1 rows, at most 5 sites and 1 rows
    macros and clock-tree cells changed or moved: 0
    PASS eco changes

Sign-off of the revision in ``make signoff``::

    SIGNOFF FAIL shimoni_eco (not signed off): 28 passed; failed: electrical
    FAIL  electrical   19 of 20 items passed
          fail pending/slew/*/ss_100C_1v60: nothing fails under the pending row shimoni_eco:electrical:slew/*/ss_100C_1v60: remove the row

Nothing fails under the revision's limits: the one failure is E2's pending
row, which the fourth ``apb_clk`` level made stale. The row was removed, and
``signoff run --release`` on the same build then gave SIGNOFF PASS (below).

Project checks of the revision::

    ss     clk        3876   3.005   3.528   0.523   (insertion over 3.5: FAIL)
    ss     apb_clk     127   1.801   2.246   0.445
    ff     clk        3876   1.168   1.319   0.151
    ff     apb_clk     127   0.686   0.860   0.174
    PASS hold buffers 24, 240 um2 of 512,145 um2 of cells, 0.05 % (limit 8.0 %)
    four_state: PASS; scan_shift: PASS 1232 bits through 9 chains
    idle/busy standard cells 6.6%, limit 15%   (3.036 of 46.182 mW)
    views PASS: 15 views, 0 problems

Release verdicts
================

With ``signoff/pending`` updated (the base's load row and the production
revision's slew row removed, as sign-off asked; the base's slew row and the
insertion row rewritten with R5's figures), ``signoff run --release`` on the
same build, each with its own ``--out``::

    SIGNOFF FAIL shimoni (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS shimoni_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

=======================================  ===============  ===============
figure                                   base (R5)        ECO (E3)
=======================================  ===============  ===============
setup slack, func, ss                    +0.161 ns        +0.159 ns
setup slack, shift, ss                   +9.199 ns        +9.429 ns
hold slack, ff (40 ps base, 60 ps ECO)   +0.056 ns        +0.037 ns
hold slack, tt                           +0.102 ns        +0.081 ns
pins over the revision's transition      1 (1.5 ns)       0 (1.0 ns)
pins over their load limit               0                0
clock-pin slew at tt, worst              81.6 ps          82.1 ps
clk insertion at ss, every sink          3.004 - 3.515    3.005 - 3.528
clk skew at ss, every sink               0.511 ns         0.523 ns
cell area (sign-off)                     510,533 um2      519,054 um2
power at tt on the workload              102.6 mW         103.0 mW
static drop, worst rail                  0.055 %          0.055 %
sign-off's eco_change_pct                --               1.454 %
DRC, LVS, antennas                       clean            clean
=======================================  ===============  ===============

Power includes 41.3 mW of SRAM estimate, and timing through the SRAMs is an
estimate, because their Liberty is typical only. The static drop is a lower
bound, since every met5 strap was fed.

R6: a stronger buffer at each scan_in pin (trial, reverted)
===========================================================

R6 (commit d12bdf3) made the nine ``scan_in`` pin buffers ``buf_8`` for the
one pin of R5, and ran ``make signoff`` on a copy of R5's build, so that
synthesis and the floorplan were reused and everything from placement on
ran again. The new placement changed the routes of the whole block::

    [INFO FLW-0970] after antennas: worst setup slack -0.165 ns, 54 slew and 3 load misses
    [INFO FLW-0970] after sizing the drivers: worst setup slack -0.165 ns, 0 slew and 0 load misses
    SIGNOFF FAIL shimoni (not signed off): 26 passed; failed: slack; open: electrical
          fail setup/func/ss_100C_1v60: -0.026745 ns, u_cordic_base/x_stage[2][4] to u_cordic_base/x_stage[3][19]; 1 of 11536 endpoints
          fail slew/func/ss_100C_1v60: 20 pins over; worst u_trace_memory/base_even_write_data[24]$_DFFE_PP_/Q 1.573 ns, ANTENNA_121/DIODE 1.577 ns
    FAIL   ss clk: skew 0.541 ns (limit 0.6), insertion 3.541 ns (limit 3.5)

Its ECO then stopped (``eco.tcl, 325: 1 resized cells still without room
after 3 rounds``). R6 is worse than R5 on every open item, so commit 21c8cae
reverts it, and the flow on main is R5's again. Two lessons stand: the
diodes of antenna repair still cost setup where they land on a critical
net, after the last timing repair (-0.165 ns here at the estimate); and the
ECO's held-cell rounds can end with a cell that has no room, which stops the
stage instead of leaving it at its own size.
