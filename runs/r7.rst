==========================================
T1, R7 and E4: the routed touch-up
==========================================

T1 is a trial of the routed touch-up on a copy of R5's build: only the final
stage ran again (commit f142a11), then the base's sign-off, the production
ECO and the ECO's sign-off, each on 4 or 8 threads. R7 is ``make signoff`` in
a clean clone of commit 993cd9f on 8 threads, every stage built from the RTL:
the base to the GDS, its sign-off (``--record``), the production ECO on its
routed database (E4), the revision's sign-off (``--record``), the project's
checks and the hand-off views of both. Release 1.1 is built from R7 and E4.

What changed against R5
=======================

* ``flow/post_route_repair.tcl`` (new, ORFS's ``POST_DENSITY_FILL_TCL``): a
  touch-up of the routed database at the start of the final stage. It
  extracts the block with the kit's OpenRCX rules in a session of its own
  (``flow/extract.tcl``), times it at ss with the slew limit 10% inside
  1.5 ns, gives the driver of each net over that (or over its load limit) a
  stronger cell of its own function with every other cell locked, and routes
  those nets again. The driver procedures moved from
  ``flow/post_global_route.tcl`` to ``flow/drivers.tcl`` unchanged, so the
  stages up to detailed routing are R5's: R7's global-route log gives R5's
  figures line for line (repair rounds at -0.088 and -0.370 ns, +0.163 ns
  after antennas, the same four drivers sized).
* ``eco/eco.tcl``: a cell still without room after the third round keeps
  what it has instead of stopping the stage (finding F10). Neither T1's nor
  R7's ECO reached that case.
* ``signoff/pending``: the base's slew row removed after T1's sign-off found
  nothing under it.

Why: in R5 the one pin over 1.5 ns, the first flop of scan chain 6, read
1.18 ns at the global-route estimate that the flow's last slew repair uses,
and 1.57 ns in sign-off's extraction. Detailed routing put 715 um of the
1,539 um net on met1 (met1 715, met2 477, met3 335, met4 12 um, from the
wires of R5's ``6_final.odb``). Extracted with the flow platform's own RCX
rules the same pin read 1.43 ns, and with the kit's rules 1.57 ns, as
sign-off.

A first version extracted in the hook's own session. The RC segments that
OpenRCX leaves in the database then stopped the detailed route with
DRT-1010 (non-orthogonal wires) on untouched nets, so extraction now runs
in an OpenROAD session of its own.

Touch-up (``route_touchup.log``, identical in T1 and R7)
=========================================================

::

    routed, extracted, slew limit less 10 %: 172 slew and 0 load pins over
      u_stream_input/scale[6]$_DFFE_PP_/SCD    1.35    1.57   -0.22 (VIOLATED)
      ...
    driver scan_in_6_buffer of scan_in_6_buffered: buf_4 to buf_8
    driver u_apb_registers/prdata\[15\]$_DFFE_PN0P_ (sdfrbp_2) of net184: no stronger cell
    driver u_mult_base/_21214_ of u_mult_base/_00333_: nand2_1 to nand2_8
    driver u_unwrap_memory/place3550 of u_unwrap_memory/net3544: buf_4 to buf_8
    driver place3895 of net3889: buf_2 to buf_8
    driver u_mult_base/_25053_ of u_mult_base/_00227_: xor2_2 to xor2_4
    driver u_stream_input/place3072 of u_stream_input/net3066: buf_4 to buf_8
    resized 6, other cells moved 0, nets routed again 14
    after the touch-up, extracted, slew limit less 10 %: 30 slew and 0 load pins over
      output185/A                               1.35    1.48   -0.13 (VIOLATED)
      u_apb_registers/prdata[15]$_DFFE_PN0P_/Q  1.35    1.48   -0.13 (VIOLATED)
      (the rest of the 30 are antenna diodes and two loads on the same net)

Most of the 172 pins are antenna diodes on the seven nets. The detailed
route of the 14 nets ended with 0 violations and antenna check found none.
The stage took 5 minutes on 8 threads (``6_1_fill.log``); R7's detailed
route took 36.

Base sign-off
=============

T1 (``signoff run``, 4 threads, with R5's pending list)::

    FAIL  electrical   19 of 20 items passed
          fail pending/slew/*/ss_100C_1v60: nothing fails under the pending row shimoni:electrical:slew/*/ss_100C_1v60: remove the row
    SIGNOFF FAIL shimoni (not signed off): 28 passed; failed: electrical

The row was removed (commit 993cd9f). R7, inside ``make signoff``::

    SIGNOFF PASS shimoni: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Project checks of the base in R7::

    ss     apb_clk     127   1.819   2.265   0.446
    ss     clk        3876   3.004   3.515   0.511  ... / u_unwrap_memory/request[1]$_DFF_PN0_/CLK
                         6   3.251   3.370          SRAM clk0 pins
    FAIL   ss clk: skew 0.511 ns (limit 0.6), insertion 3.515 ns (limit 3.5)
    ff     apb_clk     127   0.692   0.866   0.174
    ff     clk        3876   1.167   1.311   0.144
    gated flops 3705 of 3997, 92.7 %
    check_floorplan: 0 failed
    PASS hold buffers 14, 140 um2 of 503,787 um2 of cells, 0.03 % (limit 8.0 %)
    four_state: PASS 698 samples known through and after reset, ID read ok
    scan_shift: PASS 1232 bits through 9 chains
    views PASS: 15 views, 0 problems

The touch-up changed no clock-tree cell, so the clock report is R5's: the
insertion delay stays 15 ps over (listed in ``signoff/pending`` after three
tree attempts, runs/c5.rst).

Production ECO (E4)
===================

``make eco`` on R7's routed base, with sign-off's SPEF of it
(``eco_summary.log``)::

    base, signoff's SPEF
      ss_100C_1v60   setup +0.161 ns  hold +0.256 ns
      ff_n40C_1v95   setup +3.513 ns  hold +0.036 ns
      tt_025C_1v80   setup +2.551 ns  hold +0.082 ns
      transition pins over: 3271
    round 1: 229 resized cells without room at the repair's size; 2 took a smaller drive, 227 their own cells
    round 2: 199 nets of held cells repaired again, 184 buffers
    round 2: 2 resized cells without room at the repair's size; 0 took a smaller drive, 2 their own cells
    round 3: 17 nets of held cells repaired again, 2 buffers
    round 3: 0 resized cells without room at the repair's size; 0 took a smaller drive, 0 their own cells
    cells added 515, resized 630, moved 235; largest move 5 sites and 1 rows (u_cordic_base/_11707_)
    after repair, global-route estimate
      ss_100C_1v60   setup +0.137 ns  hold +0.438 ns
      ff_n40C_1v95   setup +3.372 ns  hold +0.051 ns
      transition pins over: 0

The base now has 3,271 pins over 1.0 ns against R5's 3,389, since the
touch-up's stronger drivers brought some nets under it. T1's ECO (on
4 threads) printed the same summary. The stage took 32 minutes on 8 threads.

The ECO's checks in R7::

    PASS eco constraints
    counted base cells 79,243, of which 4,920 in the clock tree or its sinks; macros 6
    added 568, resized 630, removed 0: 1.51 % of the base (at most 3.0 %)
    other cells moved 235; largest move 5 sites and 1 rows (u_cordic_base/_11707_), at most 5 sites and 1 rows
    macros and clock-tree cells changed or moved: 0
    PASS eco changes
    PASS hold buffers 24, 240 um2 of 512,059 um2 of cells, 0.05 % (limit 8.0 %)
    ss     clk        3876   3.006   3.527   0.522   (insertion over 3.5: FAIL)
    ss     apb_clk     127   1.799   2.244   0.445
    ff     clk        3876   1.168   1.318   0.150
    ff     apb_clk     127   0.685   0.859   0.174
    four_state: PASS 698 samples known through and after reset, ID read ok
    scan_shift: PASS 1232 bits through 9 chains
    idle/busy standard cells 6.6%, limit 15%   (3.036 of 46.179 mW)
    views PASS: 15 views, 0 problems

The 568 added cells are the repair's 515 and the antenna diodes of the
route's repair rounds. Sign-off of the revision in ``make signoff``::

    SIGNOFF PASS shimoni_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

T1's ECO, judged by ``signoff run`` without ``--record``, also gave SIGNOFF
PASS (30 passed).

``make signoff`` exited with status 2 because the clock report failed on
both revisions (the insertion delay above); every other step passed. It
took 2 hours 18 minutes: the base to its GDS 65 minutes, the base's
sign-off 14, the ECO 32, the revision's sign-off 26, and its checks the rest.

Release verdicts
================

``signoff run --release`` on the same build, after ``make signoff``, each
with its own ``--out`` and 6 threads::

    SIGNOFF PASS shimoni: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS shimoni_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

=======================================  ===============  ===============
figure                                   base (R7)        ECO (E4)
=======================================  ===============  ===============
setup slack, func, ss                    +0.161 ns        +0.161 ns
setup slack, shift, ss                   +9.207 ns        +9.461 ns
hold slack, ff (40 ps base, 60 ps ECO)   +0.056 ns        +0.036 ns
hold slack, tt                           +0.102 ns        +0.081 ns
pins over the revision's transition      0 (1.5 ns)       0 (1.0 ns)
pins over their load limit               0                0
clock-pin slew at tt, worst              81.5 ps          82.6 ps
clk insertion at ss, every sink          3.004 - 3.515    3.006 - 3.527
clk skew at ss, every sink               0.511 ns         0.522 ns
cell area (sign-off)                     510,593 um2      518,998 um2
power at tt on the workload              102.6 mW         103.0 mW
static drop, worst rail                  0.055 %          0.055 %
sign-off's eco_change_pct                --               1.444 %
DRC, LVS, antennas                       clean            clean
=======================================  ===============  ===============

Power includes 41.3 mW of SRAM estimate, and timing through the SRAMs is an
estimate, because their Liberty is typical only. The static drop is a lower
bound, since every met5 strap was fed. The ``record`` check was not
applicable inside ``make signoff`` because ``--record`` wrote the figures;
``runs/signoff.csv`` holds them, and the release runs compared against it.
