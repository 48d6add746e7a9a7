===============================================
R10: the base with the mended status crossings
===============================================

R10 builds the base again from the RTL whose two status crossings are
mended (design review F15 and F16): the length-error toggle changes at most
once in three ``clk`` cycles, and the sweep count crosses in three flops and
reads 0 while CORE_RESET is 1. The mend adds 19 flops (16 in the count
synchroniser, a pending bit and a two-bit spacing count in the core). The
build ran with ``make WORK=build/pnr final`` and the steps of ``make
signoff`` by their own targets (``signoff-spef``, ``signoff-base``,
``signoff-checks``, ``views``, ``eco``), on 8 threads, on a machine with
OpenROAD 26Q2 and Yosys 0.69, which is faster than the one of R8 and E5.
No layout of R8 is reused, so nothing here is compared with release 1.2's
databases.

Function
========

Sign-off's function checks on the mended RTL (``signoff run
signoff/shimoni.toml --only lock,design,bench,coverage,mutants -j 4``,
folder ``build/signoff/mend_function``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 25 s
    PASS  coverage     3 of 3 items passed, 26 s
    PASS  mutants      2 of 2 items passed, 162 s

Lines 100%, branches 99.2%, mutants 26 of 30 and 18 of 20. The new case
``length_pairs`` fails 12 of its 32 trials on the RTL before the mend (both
reads of each trial whose two errors fall between two ``apb_clk`` edges,
delays of 8.5 to 14.8 ns after the edge), and the assertion in
``apb_registers`` fires in the core_reset, apb_reset and registers runs
against the two-flop count synchroniser without the read mask. Both pass on
the mended RTL. The release 2.0 copy (``make eco2-source``, folder
``build/signoff/eco2_mend_function``) passes design, bench, coverage and
mutants (26 of 30, 17 of 20).

First build
===========

Synthesis gave 75,240 cells. The first build reached its GDS in 1 h 26 min
(detailed routing 42 min, global routing and repair 11 min). Global routing
had no overflow, and the flow's last estimate before detailed routing read
+0.058 ns at ss. Sign-off (``signoff-base``, 4 threads) passed 28 checks and
failed one::

    FAIL  crossings    8 of 10 items passed, 84 s
        fail synchroniser/u_core_control/sweep_count*: u_core_control/sweep_binary*: matches no crossing that an earlier entry has not taken
        fail synchroniser/u_core_reset/stage*: u_core_reset.stage[1] to u_apb_registers.u_core_reset_sync.stage[0]: stage 1 of 2 (u_apb_registers.u_core_reset_sync.stage[0]) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[8], u_apb_registers.u_core_reset_sync.q

Setup was +0.027 ns at ss and hold +0.062 ns. The project's checks (floorplan,
hold buffers, four-state, scan shift, idle power) and the views passed.

* Chain 8 ended on the core-reset level's first stage. The chain-end rule in
  ``flow/scan_chains.tcl`` traced a source's clock only for scan flops, and
  its source was returned as a string, so escaped instance names lost their
  backslashes and no source was ever found. The rule now returns lists,
  traces the clock of any source flop from its clock pin, counts a tied D
  (a reset synchroniser's first stage) as a first stage, and moves the last
  flop that is none to the end of the chain. The old move swapped the last
  two flops, which with two first stages at the end only swapped them back.
* Synthesis now keeps the Gray register's top bit, which R8's merged with the
  binary count's, so the crossing entry names ``sweep_count*`` alone.

``make eco`` stopped in its first ``repair_design``::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_mult_base/_15756_/Y' and net 'u_mult_base/_02388_' at grid (576150, 783150): found route to 1 pins, expected 2

The final stage's touch-up had sized 14 drivers on routed nets, and the
guides saved with the database are those from before, so a pin's access
point on 8 nets lay outside its net's guides. A global route of the whole
block routes no net that has wires (0 nets routed), and an incremental round
on those nets changed nothing. The ECO now finds those nets by their access
points and keeps them ``dont_touch`` through its repair. It found the same 8
nets whose drivers the touch-up had sized.

Second build
============

Global placement and everything after it ran again for the scan chains.
Chain 8 ends on ``u_apb_reset/stage[1]``. Global routing read +0.080 ns at
ss after its repair. In the final stage the touch-up's detailed routing
stopped::

    [ERROR DRT-1231] Pin u_apb_registers/u_sweep_count_sync/stage\[30\]$_DFF_PN0_/RESET_B does not have access point

That pin belongs to no cell that the touch-up sized. As for the ECOs, the
net of the pin named by DRT-1231 loses its wires too and the route runs
again, up to five times (``flow/post_route_repair.tcl``).
