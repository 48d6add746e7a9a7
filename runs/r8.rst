===========================================
R8: the rebuilt clock tree, base signed off
===========================================

R8 is ``make signoff`` in a clean clone of commit e1594ce on 8 threads,
every stage built from the RTL. Against R7 it has the clock tree of trial C8
(``flow/pre_cts.tcl``, F12), a ``buf_8`` beside each driver that is far from
its output buffer (``flow/port_buffers.tcl``, F13) and the setup sizing after
antenna repair (``flow/post_global_route.tcl``, F14). The build ran on a
slower machine than R7's (detailed routing took 2 h 10 min against R7's
36 min). Its base sign-off ended with SIGNOFF PASS, but the production ECO
and the steps after it were still to run when the session ended. The clock figures below come from the routed database extracted
with the kit's OpenRCX rules (``flow/extract.tcl``, max rules at ss and min
rules at ff), which gave R7's latest sink within 1 ps of sign-off's
parasitics. The project's other checks, the production ECO (E5), the views and the
release verdicts of R8 were not reached.

Flow
====

The clock tree and global route repeat C8 line for line::

    [INFO FLW-0957] sections fed from the clock pin: none; latest sink 3.32 ns at ss
    [INFO FLW-0953] clk_arith: latest sink 3.32 ns at ss, 0 delay stages
    [INFO FLW-0953] clk_unwrap: latest sink 3.25 ns at ss, 0 delay stages
    [INFO FLW-0933] 16 output buffers fed from beside their drivers
    [INFO FLW-0970] repair round 2: worst setup slack 0.150 ns, 0 slew and 1 load misses
    [INFO FLW-0970] after antennas: worst setup slack -0.030 ns, 55 slew and 2 load misses
    [INFO FLW-0981] setup: 15 cells given the next drive
    [INFO FLW-0970] after sizing for setup: worst setup slack 0.151 ns, 0 slew and 0 load misses

Detailed routing ended with 0 violations. The routed touch-up
(``route_touchup.log``) found 174 slew and 3 load pins within its 10%
margin, most of them antenna diodes on nine nets, resized nine drivers and
left none::

    resized 9, other cells moved 0, nets routed again 28
    after the touch-up, extracted, slew limit less 10 %: 0 slew and 0 load pins over

``apb_prdata[15]``, the one pin that R7's touch-up left over its margin, is
not on either list.

Clock tree
==========

``scripts/clock_report.py --spef-dir`` with the two extracted corners::

    ss     apb_clk     127   1.842   2.285   0.442  u_apb_registers/prdata[28]$_DFFE_PN0P_/CLK / u_apb_registers/threshold[2]$_DFF_PN0_/CLK
    ss     clk        3876   2.886   3.417   0.531  u_stream_input/out_x[7]$_DFFE_PP_/CLK / u_mult_base/qq_part[3][11]$_DFFE_PP_/CLK
                         6   3.022   3.105          SRAM clk0 pins
    ff     apb_clk     127   0.698   0.871   0.173  u_apb_registers/prdata[28]$_DFFE_PN0P_/CLK / u_apb_registers/threshold[2]$_DFF_PN0_/CLK
    ff     clk        3876   1.112   1.287   0.175  u_unwrap_memory/odd_data[1]$_DFF_P_/CLK / u_mult_base/qq_part[3][11]$_DFFE_PP_/CLK
                         6   1.116   1.168          SRAM clk0 pins
    gated flops 3705 of 3997, 92.7 %
    clock_report: PASS

With sign-off's own parasitics (``build/signoff/full/parasitics``, written
before its DRC finished) the same script gives::

    ss     clk        3876   2.888   3.420   0.532  u_stream_input/out_x[7]$_DFFE_PP_/CLK / u_mult_base/qq_part[3][11]$_DFFE_PP_/CLK
                         6   3.024   3.106          SRAM clk0 pins
    ff     clk        3876   1.113   1.289   0.176  u_unwrap_memory/odd_data[1]$_DFF_P_/CLK / u_mult_base/qq_part[3][11]$_DFFE_PP_/CLK
    gated flops 3705 of 3997, 92.7 %
    clock_report: PASS

The latest sink is an ``arith`` flop at 3.417 ns with the kit's rules, 4 ps later than at global
route in C8, on the path that the specification budgets::

    level   cell                          master     wire   cell    out  load pF fanout
    port    clk                                                  0.000    0.032      0
    entry   clk_entry_inverter            clkinv_8  0.194  0.194  0.388    0.043      1
    entry   clk_entry_cell                clkinv_16 0.001  0.189  0.578    0.161      7
    feed    clk_arith_feed_inverter       clkinv_8  0.004  0.160  0.742    0.044      1
    feed    clk_arith_feed_cell           clkinv_16 0.002  0.176  0.921    0.167      1
    gate    u_gate_arith/u_cell           sdlclkp_4 0.026  0.420  1.366    0.022      1
    driver  clk_arith_driver_inverter     clkinv_8  0.001  0.144  1.511    0.042      1
    driver  clk_arith_driver_cell         clkinv_16 0.001  0.341  1.853    0.415      4
    half    clk_arith_half_0_inverter     clkinv_8  0.040  0.248  2.142    0.043      1
    half    clk_arith_half_0_cell         clkinv_16 0.001  0.251  2.394    0.237      4
    branch  clk_arith_branch_1_inverter   clkinv_8  0.012  0.187  2.594    0.041      1
    branch  clk_arith_branch_1_cell       clkinv_16 0.001  0.153  2.748    0.109      4
    region  clk_arith_region_4_cell       clkbuf_16 0.002  0.356  3.106    0.103      5
    leaf    clk_arith_leaf_23_cell        clkbuf_16 0.004  0.305  3.415    0.034      9

The ``unwrap`` driver drives its six children on 0.560 pF (0.42 ns), the
heaviest net of the tree. The earliest sink moved from 2.994 ns at global
route to 2.886 ns, so the skew grew from 0.419 to 0.531 ns, within 0.6 ns.

Base sign-off
=============

The groups that had finished in ``build/signoff/full.log`` (``signoff run
signoff/shimoni.toml -D work=pnr -j 8 --record``)::

    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        16 of 16 items passed, 29 s
    PASS  structure    7 of 7 items passed, 83 s
    PASS  antenna      1 of 1 items passed, 174 s
    PASS  crossings    9 of 9 items passed, 208 s
    PASS  equiv        6 of 6 items passed, 231 s
    PASS  electrical   19 of 19 items passed, 343 s
    PASS  slack        48 of 48 items passed, 346 s
    PASS  clocks       16 of 16 items passed, 586 s
    PASS  gatesim      24 of 24 items passed, 613 s
    PASS  routing      6 of 6 items passed, 626 s
    PASS  power        4 of 4 items passed, 742 s
    PASS  ir           2 of 2 items passed, 820 s
    PASS  lvs          10 of 10 items passed, 1342 s
    PASS  drc          3 of 3 items passed, 2072 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS shimoni: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other group passed too (size, grid, coverage, macros, placement,
parasitics, corners, exceptions, constrained, sdc, mutants, rtl, goals).
Power is 102.42 mW (the SRAMs' part an estimate) and the cell area
510,350 um2, from the figures that ``--record`` wrote to
``runs/signoff.csv``. The worst slacks in sign-off's timing reports (``timing/<mode>/<corner>``):

=====  ======================  ======================  ======================
mode   ss_100C_1v60            tt_025C_1v80            ff_n40C_1v95
=====  ======================  ======================  ======================
func   setup +0.051, hold      setup +3.557, hold      setup +4.184, hold
       +0.240                  +0.068                  +0.026
shift  setup +9.216, hold      setup +10.656, hold     setup +11.271, hold
       +0.240                  +0.068                  +0.026
=====  ======================  ======================  ======================

Project checks
==============

``make signoff`` runs the project's checks of the base beside its sign-off.
Those that had finished (``build/signoff/full.checks.log``)::

    check_floorplan: 0 failed
    PASS hold buffers 9, 90 um2 of 503,875 um2 of cells, 0.02 % (limit 8.0 %)
    four_state: PASS 698 samples known through and after reset, ID read ok (34 s)
    scan_shift: PASS 1232 bits through 9 chains (152 s)

The make's own clock report (the lines under Clock tree, with sign-off's
parasitics) passed, and the views passed (``views PASS: 15 views, 0
problems``). The idle-power check failed::

    idle_power: FAIL vvp timed out after 3600 s, see .../checks/idle_power/simulate.log (3631 s)

Its gate-level workload run had reached 161.6 us of the 246.6 us it runs,
on a machine that was then also running the production ECO and a CI run.
The check was run again with a three-hour limit (runs/e5.rst). The
production ECO was stopped by the end of the working session.

Timing
======

An OpenSTA session on the routed database with the extracted parasitics and
``constraints/shimoni_func.sdc`` (5% derates, propagated clocks) gave, in
mode ``func``:

==========================  =============  ==============================================
figure                      R7 (sign-off)  R8 (kit extraction, own)
==========================  =============  ==============================================
clk insertion at ss (ns)    3.004 - 3.515  2.886 - 3.417 (3.420 with sign-off's SPEF)
clk skew at ss (ns)         0.511          0.531
clk insertion at ff (ns)    1.167 - 1.311  1.112 - 1.287
setup at ss (ns)            +0.161         +0.052
hold at ff (ns)             +0.056         +0.026
pins over 1.35 ns at ss     30             0
==========================  =============  ==============================================

Sign-off's own timing agrees within 1 ps (table above). Setup fell by
0.11 ns against R7 and hold by 0.03 ns. Neither was traced to its path
before the session ended. The production ECO, which raises hold uncertainty to 60 ps, was not
run on this base, so the 12 ps that it added to the insertion delay in E3
and E4 is not measured here.

What is open
============

Everything after the base's sign-off in ``make signoff`` was open when this
record was written: the idle-power check (which had timed out), the
production ECO and its clock report, and the release verdicts. They were
run later on this build folder (E5 and the base's idle power, runs/e5.rst).
