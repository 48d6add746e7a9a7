=====================================================
E1: production ECO on R2's routed layout
=====================================================

E1 runs the production ECO (``make eco``) on R2's routed database, with
sign-off's extracted SPEF of R2, and judges the result with the revision's
own configuration::

    make -f Makefile -f eco/eco.mk eco SIGNOFF_WORK=build/pnr2 \
      SIGNOFF_OUT=build/signoff/r2 ECO_THREADS=4
    signoff run signoff/shimoni_eco.toml -D work=pnr2 -j 4 --out build/signoff/eco_r2
    python3 scripts/check_eco_sdc.py --db build/pnr2/eco/results/sky130hd/shimoni/base/6_final.odb
    openroad -python -no_splash -exit scripts/check_eco_changes.py \
      --base build/pnr2/results/sky130hd/shimoni/base/6_final.odb \
      --eco build/pnr2/eco/results/sky130hd/shimoni/base/6_final.odb

R2's database, synthesised netlist and SPEF were copied into the same paths
under this build folder first. E0 gives the count before the ECO: 184 nets
over 1.0 ns at ss and no hold endpoint failing with 60 ps.

First trial
===========

The first trial repaired with sign-off's SPEF loaded and no estimate of its
own. The resizer then warns that it has no estimated parasitics
(EST-0027), and the nets that it changes get no wire model, so buffers and
larger drivers look free. It found 429 slew violations against a 0.9 ns
target, resized 335 cells and added 110 buffers. Some of the long-wire
buffers sat over a macro and were legalised up to 280 um away. After routing,
sign-off found::

    FAIL  electrical slew/func/ss_100C_1v60: 117 pins over; worst
                     u_gate_unwrap/u_cell/GATE 3.037 ns (at most 1)
    FAIL  slack      setup/func/ss_100C_1v60: -0.19639 ns, u_trace_memory/
                     out_tag[0] to u_mult_prev/qi_part[0][18]; 4 of 11535
                     endpoints miss

The enable of the unwrap section's clock gate went through a new buffer
placed 280 um from its net, and the bank select into the multipliers (the
path that R1 missed) lost 0.4 ns to larger loads. DRC, LVS, antennas,
routing, frozen and equivalence passed.

The ECO now estimates every net from the base's global routes, which read
setup 0.08 ns worse than the SPEF (+0.133 against +0.211 ns at ss) and see
1,478 pins over the limit against the SPEF's 1,235, so it errs on the safe
side. It repairs with the base flow's margins (20% on slew and load, 50 ps
on hold), checks setup with a 0.1 ns margin, and repairs a second time after
the new cells are placed.

Second trial
============

The second trial found 1,478 pins over the limit by its estimate, and two
repair rounds made these changes::

    round 1: 152 resized cells without room, back to their own cells
    round 2: 1 resized cells without room, back to their own cells
    cells added 397, resized 580, moved 220; largest move 5 sites and 1 rows
    nets rerouted: 2269

The 220 moved cells are resized cells that left their place, none more than
5 sites or one row. Routing then took three antenna rounds, which added 50
diodes and left one net over (below). Sign-off figures, against E0's count
before the ECO (E0's own sessions, sign-off's SPEF of R2) and the first
trial:

=======================================  ==========  ==========  ==========
figure                                   before      trial 1     E1
=======================================  ==========  ==========  ==========
setup, func, ss (ns)                     +0.211      -0.196      +0.324
setup, func, tt (ns)                     +3.812      +3.806      +3.804
setup, func, ff (ns)                     +4.312      +4.309      +4.307
setup, shift, ss (ns)                    -3.172      -3.108      -2.912
setup, shift, tt (ns)                    -0.751      -0.709      -0.594
setup, shift, ff (ns)                    +0.266      +0.295      +0.362
hold, both modes, ff (ns)                +0.039      +0.040      +0.035
hold, both modes, tt (ns)                +0.109      +0.112      +0.102
pins over 1.0 ns, ss                     1,234       117         0
worst transition, ss (ns)                1.580       3.037       0.930
cells added (sign-off, diodes aside)     --          169         397
cells resized                            --          269         580
changed share, sign-off's goal (%)       --          0.56        1.25
changed share, project check (%)         --          0.61        1.32
largest move of a resized cell           --          5 sites     5 sites
hold buffers, share of cell area         56, 0.12%   --          62, 0.13%
antenna violations                       0           0           1
DRC and router violations                0           0           0
``make eco`` (min, 4 threads)            --          37.6        54.5
``signoff run`` (min, -j 3 and -j 4)     --          18.2        14.6
=======================================  ==========  ==========  ==========

The project check counts the antenna diodes as added cells (447 in E1) and
sign-off's ``cells_added`` does not. The worst transition of E1 comes from a
separate session on its sign-off SPEF (``u_mult_prev/place3337/A``). E0's
sessions read hold at ss 0.06 ns above sign-off's (+0.332 against R2's
+0.274 with 40 ps), while ff and tt agree within 5 ps. Of E1's 54.5
minutes, the repair and placement took about 6, the first detailed route
22 and the three antenna rounds 26.

The project checks pass on E1::

    check_eco_sdc     func and shift: hold uncertainty clk 0.060, apb_clk
                      0.060 ns; maximum transition 1 ns        PASS
    check_eco_changes added 447, resized 580, removed 0: 1.32 % of the base;
                      largest move 5 sites and 1 rows (u_cordic_base/_11523_);
                      macros and clock-tree cells changed or moved: 0  PASS
    hold_buffers      62 buffers, 621 um2 of 492,673 um2, 0.13 %  PASS

Each check was seen to fail on a bad input. ``check_eco_sdc`` with the
base's shift SDC in a copy of the configuration reported 40 ps on both
clocks and 1.5 ns and exited 1, and exited 2 on a missing database.
``check_eco_changes`` on a copy of E1 with one clock buffer and one plain
cell moved 20 sites reported both and exited 1, and exited 2 on a missing
database.

Sign-off verdict::

    SIGNOFF FAIL shimoni_eco (not signed off): 24 passed; failed: rtl,
    crossings, antenna, slack, clocks, record

    FAIL  antenna    net4498 on met3 at u_gate_back/u_cell/SCE (ratio
                     8089.81, at most 6599.24)
    FAIL  slack      setup/shift/ss_100C_1v60: -2.9119 ns, rst_n to
                     u_apb_registers/u_core_reset_sync/stage[0]/D
                     setup/shift/tt_025C_1v80: -0.59415 ns, the same path
    FAIL  clocks     slew/func/tt_025C_1v80: 244.07 ps, u_apb_reset/stage[0]/CLK;
                     32 of 3997 pins over
    FAIL  crossings  synchroniser/u_core_reset/stage*: matches no crossing
    FAIL  rtl        33 of 3953 registers' next states differ from the RTL
    ERROR record     runs/signoff.csv has no row for shimoni_eco

Electrical, frozen, equiv, DRC, LVS, routing, placement and goals passed.
The antenna miss is the only one that the ECO caused: the 79-load
scan-enable branch was rerouted and stayed over its side-area ratio after
three rounds. The ECO now allows five rounds, which E1 did not run. The slack
and clock items are R2's open items, and the shift miss is 0.17 ns smaller.
Crossings and rtl fail because R2's layout predates the change that launches
the APB core-reset indicator from the core reset synchroniser, which the
current RTL, constraints and sign-off entries expect. The record check needs
a first row for the revision (``--record``). R2's layout gave E1 no hold
endpoint to repair at 60 ps; the repair added 6 hold buffers for its own
50 ps margin, and the delay-cell step for leftover endpoints was not
exercised.
