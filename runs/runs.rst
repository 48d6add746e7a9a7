====
Runs
====

Each run that decided something, in order. Slack is setup at ss_100C_1v60 in
mode ``func`` with 5% derates, 0.37 ns uncertainty and ideal clocks (before the
clock tree), and hold is the worst hold slack at the same point. Timing through
the SRAMs uses their typical-only Liberty, so it is an estimate. Area is the
standard-cell area. Runs S1 and P1 were at W = 16, the rest at W = 8.

=====  ============================  =========  =========  =======  ========  =====  =======  ===========  ==================
run    stage reached                 WNS (ns)   TNS (ns)   hold     overflow  DRC    cells    area (mm2)   record
=====  ============================  =========  =========  =======  ========  =====  =======  ===========  ==================
S1     synthesis, W = 16             --         --         --       --        --     78,839   0.433        `S1 <s1.rst>`_
P1     detailed placement, W = 16    -1.198     -9.360     +0.461   --        --     77,150   0.447        `P1 <p1.rst>`_
S2     synthesis, W = 8              --         --         --       --        --     75,560   0.412        `S1 <s1.rst>`_
P2     detailed placement            >= 0       0          +0.465   --        --     73,923   0.441        `P3 <p3.rst>`_
P3     detailed placement            -0.014     -0.014     +0.473   --        --     74,422   0.445        `P3 <p3.rst>`_
C1     global placement (CI)         --         --         --       --        --     73,923   0.441        `P3 <p3.rst>`_
C2     clock tree, leaf gates        -1.000     -6.379     +0.475   --        --     75,560   0.413        `C2 <c2.rst>`_
C3     clock tree, no leaf gates     +0.360     0          +0.066   --        --     75,415   0.448        `C2 <c2.rst>`_
C4     clock tree, gates at mouth    --         --         --       --        --     75,415   0.448        `C2 <c2.rst>`_
R1     GDS, sign-off                 -5.334     --         +0.044   0         0      80,014   0.497        `R1 <r1.rst>`_
R2     GDS, sign-off                 -3.086     --         +0.054   0         0      78,048   0.493        `R2 <r2.rst>`_
C5     global route, own tree        +0.069     0          +0.053   0         --     78,533   0.506        `C5 <c5.rst>`_
C6     global route, own tree        +0.119     0          +0.047   0         --     78,324   0.505        `C5 <c5.rst>`_
C7     global route, own tree        +0.007     0          +0.060   0         --     78,406   0.505        `C5 <c5.rst>`_
E1     ECO on R2, GDS, sign-off      -2.912     --         +0.035   0         0      78,495   --           `E1 <e1.rst>`_
R3     GDS, sign-off (build 4)       -0.891     --         +0.039   0         0      79,223   0.510        `R3 <r3.rst>`_
R4     global route (build 1)        -0.667     --         --       --        --     --       --           `R4 <r4.rst>`_
R4     GDS, sign-off (build 2)       +0.209     --         +0.044   0         0      79,284   0.510        `R4 <r4.rst>`_
E2     ECO on R4, GDS, sign-off      +0.183     --         +0.022   0         0      79,885   0.519        `E2 <e2.rst>`_
R5     GDS, sign-off                 +0.161     --         +0.056   0         0      79,243   0.511        `R5 <r5.rst>`_
E3     ECO on R5, GDS, sign-off      +0.159     --         +0.037   0         0      79,804   0.519        `R5 <r5.rst>`_
R6     GDS, sign-off (trial)         -0.027     --         +0.047   0         0      --       0.511        `R5 <r5.rst>`_
T1     touch-up on R5, sign-off      +0.161     --         +0.056   0         0      79,243   0.511        `R7 <r7.rst>`_
R7     GDS, sign-off                 +0.161     --         +0.056   0         0      79,243   0.511        `R7 <r7.rst>`_
E4     ECO on R7, GDS, sign-off      +0.161     --         +0.036   0         0      79,811   0.519        `R7 <r7.rst>`_
C8     global route, own tree        -0.030     -0.030     +0.058   0         --     79,036   0.510        `C8 <c8.rst>`_
R8     GDS, sign-off                 +0.051     --         +0.026   0         0      79,115   0.510        `R8 <r8.rst>`_
E5     ECO on R8, GDS, sign-off      +0.069     --         +0.041   0         0      79,690   0.519        `E5 <e5.rst>`_
R9     GDS, sign-off, ECO (clean)    +0.051     --         +0.026   0         0      79,115   0.510        `E5 <e5.rst>`_
F1     release 2.0, function only    --         --         --       --        --     --       --           `F1 <f1.rst>`_
R10    GDS, sign-off (build 1)       +0.027     --         +0.062   0         0      --       --           `R10 <r10.rst>`_
R10    GDS, sign-off (build 3)       +0.129     --         +0.021   0         0      79,142   0.510        `R10 <r10.rst>`_
E6     ECO on R10, GDS, sign-off     +0.173     --         +0.006   0         0      79,729   0.518        `R10 <r10.rst>`_
R11    GDS, sign-off                 +0.187     --         +0.038   0         0      79,270   0.511        `R11 <r11.rst>`_
E7     ECO on R11, GDS, sign-off     +0.219     --         +0.049   0         0      79,875   0.518        `R11 <r11.rst>`_
E8     ECO on R11, GDS, sign-off     +0.244     --         +0.049   0         0      79,980   0.520        `R11 <r11.rst>`_
F2     R11 and E8 again, sign-off    +0.187     --         +0.038   0         0      --       --           `F2 <f2.rst>`_
F2     release 2.0, routed           --         --         --       0         --     --       --           `F2 <f2.rst>`_
F3     release 2.0, GDS, sign-off    +0.289     --         +0.048   4         0      80,650   0.528        `F3 <f3.rst>`_
=====  ============================  =========  =========  =======  ========  =====  =======  ===========  ==================

Cells are Yosys's count for S1, S2, C2, C3 and C4, and the placed instances
without taps and fill for P1 to C1. C2 to C4 give the slack of their
placement before the tree, and C4 reused C3's placement. R1 and R2 give
sign-off's figures on the routed layout with extracted parasitics and
propagated clocks: the worst setup slack over both modes and all corners (in
func at ss alone, -0.130 and +0.211 ns), the worst hold slack, and the placed
cells. C5 to C7 reused R2's placement (the RTL before the changes of R3) and
give setup at ss and hold at ff in ``func`` with propagated clocks and
global-route parasitics. E1 is the production ECO tried on R2's routed
layout, judged by sign-off with the ECO's own constraints (its shift-mode
miss is R2's ``rst_n`` path). R3 gives sign-off's figures of its fourth build, and R4 those of its second;
R4's first build gives the global-route estimate where it stopped. E2 is
the production ECO on R4's second build, judged with the ECO's constraints. R5 and E3 are one clean ``make signoff`` (commit 8442e0d), and release 1.0 is built from them; R6 is a trial on R5's floorplan (commit d12bdf3, reverted), whose ECO stopped. T1 is the routed touch-up tried on a copy of R5's build (commit f142a11, final stage and sign-off only). R7 and E4 are one clean ``make signoff`` (commit 993cd9f), and release 1.1 is built from them. C8 rebuilt the clock tree and global route on a second build of R7's placement (commit 1dd75e8's flow), before the setup sizing after antennas was added; that sizing, run on C8's database in a session of its own, gave +0.151 ns. R8 is ``make signoff`` in a clean clone of commit e1594ce; its base sign-off passed, and the end of a working session stopped it in the production ECO. E5 is that ECO, built with its sign-off and checks on R8's build folder at commit 523c060 (the same flow inputs), and release 1.2 is built from R8 and E5. R9 is ``make signoff`` in a clean clone of 523c060: the end of a working session stopped its first invocation in the ECO, and a second in the same folder at commit 4f2d728 rebuilt no base stage and exited 0. Its base and ECO layouts (routed DEF and netlist) are identical to R8's and E5's, and its row gives its base sign-off's figures, the same as R8's. F1 is sign-off's function checks and the mutant comparison on the release 2.0 copy (commit 02585c4's patch), with the ECO of that revision still being brought up. R10 is the base built from the RTL with the mended status crossings; its first build failed sign-off's crossings check on two items, and its cells and area were not recorded. Its third build (commit 3d52f3c's flow inputs, from an empty build folder) passed sign-off, and the project's clock report failed it on skew at ss (0.601 ns against 0.6 ns). E6 is the production ECO on that build; its sign-off failed the electrical check (34 pins over 1.0 ns on one net that the ECO leaves out of its repair). R11 is the base built again from R10's placement with the clock sections balanced to within 0.06 ns of the latest sink (commit 97a72ef), and E7 the production ECO on it, which routes nets whose guides miss a pin globally again and repairs them. R11 passed sign-off and the clock report (skew 0.417 ns at ss); E7's sign-off failed the electrical check (5 pins over 1.0 ns on one net that the ECO did not change, 1.002 ns). E8 is the production ECO on R11's build again (commit ae9d328), which also repairs the nets that sign-off's SPEF puts over the repair's target; it passed sign-off, and release 1.3 is built from R11 and E8. F2 is ``make signoff`` of the same base and production inputs in an empty build folder on a new machine, whose base and production sign-offs passed with R11's and E8's figures (the first row, the base's), and the release 2.0 ECO brought up on its build with ``make eco2`` (the second row: global routing's overflow in its steps' last global route; its layout is not signed off). F3 is ``make eco2`` and ``make signoff-eco2`` on F2's build folder with the antenna repair mended and the finish step's repair of the nets that extraction puts over a limit; its sign-off failed on mutants alone (25 of 30), so the revision is not signed off. Its overflow is the 4 gcells one track over in the finish step's last global route, which detailed routing resolved, and its cells are the production revision's 79,980 with 1,141 added and 471 removed, as ``scripts/check_eco_changes.py`` counts them. Cells for R10, E6, R11, E7 and E8 are the placed instances counted by ``scripts/check_eco_changes.py``. Cells for R5, E3, T1, R7, E4, R8 and E5 are the placed instances counted by ``scripts/check_eco_changes.py``. Overflow is global routing's, DRC sign-off's.

Cells by unit
=============

From the synthesis reports of S1 (W = 16, multipliers split by byte) and S2
(W = 8, multipliers split by nibble).

=========================================  ======  ======
unit                                       S1      S2
=========================================  ======  ======
``u_mult_base``, ``u_mult_prev`` (each)    14,917  16,173
``u_cordic_base``, ``u_cordic_prev``       12,601  12,601
(each)
``u_scaler``                               7,318   7,318
``u_differentiator``                       9,540   3,738
``u_unwrapper``                            1,721   1,730
``u_norm_base``, ``u_norm_prev`` (each)    1,273   1,273
``u_unwrap_memory``                        771     771
``u_trace_memory``                         650     650
``u_apb_registers``                        519     519
``u_core_control``                         239     239
other control and wrappers                 499     501
total                                      78,839  75,560
=========================================  ======  ======
