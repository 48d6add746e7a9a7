=====================================
R2: routed layout with the R1 fixes
=====================================

R2 is the flow of commit f39f720, built in its own folder (``build/pnr2``)
to GDS and judged by ``make signoff``, which found every stage's inputs
unchanged (the stages before the tree were built first, from the same
inputs, and the rest after the R1 fixes), ran the sign-off command with
``--record`` (``runs/signoff.csv``) and then the project's checks on the same
database. Global routing had no overflow, and antenna repair left no violation
after global or detailed routing. Detailed routing took 23 minutes and ended
with no violation.

Sign-off verdict::

    SIGNOFF FAIL shimoni (not signed off): 26 passed; failed: slack, clocks,
    electrical

    FAIL  slack      setup/shift/ss_100C_1v60: -3.0859 ns, rst_n to
                     u_apb_registers/u_core_reset_sync/stage[0]/D
                     setup/shift/tt_025C_1v80: -0.69375 ns, the same path
    FAIL  clocks     slew/func/tt_025C_1v80: 246.27 ps (at most 150),
                     u_apb_reset/stage[0]/CLK; 33 of 3997 pins over
    FAIL  electrical slew/func/ss_100C_1v60: 4 pins over; worst output201/A
                     1.58 ns (at most 1.5)
                     capacitance/func/ss_100C_1v60: u_apb_registers/prdata[9]/Q
                     121.5 fF (at most 115.4)

With these items in ``signoff/pending`` the same checks report them as open.

=============================================  ============  ============
figure                                         R1            R2
=============================================  ============  ============
setup slack, func, ss (ns)                     -0.130        +0.211
setup slack, shift, ss (ns)                    -5.334        -3.086
hold slack, worst corner (ns)                  +0.044        +0.054
clock pins over 150 ps at tt                   91            33
worst clock pin slew at tt (ps)                484           246
pins over the 1.5 ns slew limit at ss          181           4
antenna violations                             1             0
mean clk arrival at ss (ns)                    3.648         3.615
clock skew, sign-off's figure (ns)             0.870         0.550
placed cells                                   80,014        78,048
cell area (um2)                                497,460       492,527
wire length (m)                                2.056         2.057
power, busy window (mW)                        96.07         94.85
IR drop (%)                                    0.06          0.06
DRC and router violations                      0             0
=============================================  ============  ============

Power and timing through the SRAMs are estimates, because their Liberty is
typical only. Power is the workload's busy window (10 sweeps at the sustained
duty) and includes 41.3 mW of SRAM estimate. The IR drop is fed over every met5
pin shape of the grid, not from real bumps, so it is a lower bound.

The project's checks, from the same ``make signoff``::

    check_floorplan      every item passes; 45.5% utilisation at the floorplan,
                         48.3% as placed; 9 chains of 483 to 484 (clk) and
                         127 (apb_clk) flops
    clock_report         ss clk 3.504 - 4.161 ns, skew 0.658 ns       FAIL
                         ff clk 1.293 - 1.559 ns, skew 0.266 ns
                         gated flops 3705 of 3997, 92.7%
    hold_buffers         56 buffers, 561 um2 of 486,930 um2, 0.12%    PASS
    idle_power           busy 39.02 mW, idle 1.98 mW of standard cells,
                         5.1% (limit 15%)                              PASS
    four_state_reset     no control output unknown, ID read ok        PASS
    scan_shift           1232 bits through 9 chains, none wrong        PASS

The floorplan check first failed R2 on 13,907 signal wires above met4. The
check took met4 for routing level 4, while li1 is level 1 in this kit, so it
counted every met4 wire. It now reads the level of met4 from the technology.

What R2 leaves open, each in ``signoff/pending``:

* The shift-mode miss is the core-reset level into the APB status
  synchroniser. Its data path is 0.69 ns, but the pin's shift budget of 10 ns
  counts from the mean ``clk`` arrival of 3.6 ns, which already exceeds the
  12.2 ns crossing bound. In shift mode that flop takes its scan input, so the
  path is not captured there. No layout change can meet it.
* The clock slews are on the ``apb_clk`` leaf nets and on some of the new
  trunk leaves, which still drive wires of several hundred um.
* The slew and load misses are all on the APB read data. Moving the output
  buffers to their pins left the register driving the long route itself. Only
  the input buffers should move.
* Insertion delay (4.16 ns) and skew (0.66 ns) by the project's count, with
  the SRAM clock pins latest. Sign-off's own skew figure, 0.550 ns, is within
  the specification's 0.6 ns.
