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

That pin belongs to no cell that the touch-up sized; the nearest of them
lies 790 um away. The end of the working session and the loss of the
machine stopped this build, with its build folder.

Third build
===========

``make WORK=build/pnr final`` at commit e4de7ea, in an empty build folder
on a new machine of the same kind, repeated the second build up to the
final stage: the same chain lengths (seven of 484 flops, one of 485, and 143
on ``apb_clk``), +0.080 ns after global routing's repair, and the same
DRT-1231 on the same pin. Detailed routing took 1 h 46 min with its antenna
rounds, global routing and repair 16 min.

Commit e4de7ea had the touch-up remove the named pin's net's wires and run
``detailed_route`` again in the same session. That route began with 78
violations and still had them after its 64 iterations (66 shorts and 12
spacing violations, on the resized cells' nets and their neighbours), and
the stage wrote its database without an error. Commit 3d52f3c:

* stops the stage when the touch-up's routing leaves any violation
  (FLW-0982; run on that route's report, it stopped with 78 violations);
* on DRT-1231 lists the pin beside the database and stops the stage
  (FLW-0979). ``make final`` then runs the stage again in a new session,
  in which the listed pin's net is routed again with the resized cells'
  nets (36 nets in all).

With that, the first try stopped at DRT-1231 and the second routed clean
(334, 55, 52 and 0 violations in four iterations, no antenna violation),
with 0 slew and 0 load pins over the touch-up's limits in its extraction.
The final stage took 13 min for the second try.

Base sign-off
=============

``make signoff-spef``, then ``make signoff-base`` (4 threads, folder
``build/signoff/full``, with ``--record``) beside ``make WORK=build/pnr
signoff-checks``, ``make views`` and ``make eco``::

    PASS  crossings    10 of 10 items passed, 182 s
    PASS  slack        48 of 48 items passed, 701 s
    PASS  drc          3 of 3 items passed, 2240 s
    SIGNOFF PASS shimoni: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.129 ns at ss in mode ``func`` (``u_trace_memory/out_tag[0]`` to
``u_mult_prev/qq_part[3][15]``), hold +0.021 ns at ff and +0.074 ns at tt,
shift-mode setup +9.010 ns at ss. No pin over its slew, load or fanout
limit; the worst slew is an SRAM address pin at 0.209 ns. Clock-pin slew at
tt 81.3 ps at most. Static drop 0.055% (VSS) and 0.050% (VDD) with every
met5 strap fed. DRC, LVS and antenna clean. Power 102.4 mW at tt on the
workload (an estimate: the SRAMs' power is what their Liberty states).
Synthesis gave 75,240 cells, and sign-off counts 73,838 placed cells without
buffers and ties.

The project's clock report on sign-off's parasitics (``make
signoff-clock-report``)::

    corner clock     sinks     min     max    skew  earliest / latest sink
    ss     apb_clk     143   2.267   2.477   0.210  u_apb_registers/u_config_acknowledge_sync/stage[0]$_DFF_PN1_/CLK / u_apb_registers/prdata[28]$_DFFE_PN0P_/CLK
    ss     clk        3879   2.740   3.341   0.601  u_stream_input/out_x[22]$_DFFE_PP_/CLK / u_mult_prev/ii_part[0][16]$_DFFE_PP_/CLK
                         6   2.994   3.195          SRAM clk0 pins
    FAIL   ss clk: skew 0.601 ns (limit 0.6), insertion 3.341 ns (limit 3.5)
    ff     apb_clk     143   0.846   0.913   0.067  ...
    ff     clk        3879   1.061   1.260   0.199  ...
    gated flops 3705 of 4016, 92.3 %

The skew misses the specification's 0.6 ns by 1 ps at ss. The same report
on the global-route database (``--parasitics global_route --corner ss``)
read 2.928 to 3.363 ns, a skew of 0.434 ns, with the same earliest and
latest sinks: routing brought the earliest sink, an input-stream port
register, 0.19 ns earlier, where R8's routing had brought its earliest
sinks about 0.1 ns earlier. The tree's balancing (the specification's clock tree section) leaves a
child up to 0.3 ns ahead of its section's latest leaf and a section up to
one delay stage (about 0.22 ns) ahead of the others, so at global route it
allows more than 0.45 ns, and routing took the rest. The cause of the larger
routed shift was not traced further here.

The floorplan, hold-buffer (9 buffers, 0.02% of cell area), four-state
(698 samples) and scan-shift (1,222 bits through 9 chains) checks passed,
and the 15 hand-off views passed their own check.
Idle power (``scripts/idle_power.py``, 2 threads, 58 min, the workload run
46 min in Icarus) read 7.1% of full load for the standard cells (3.246 of
45.604 mW) and 5.9% with the SRAMs' estimate (3.353 of 56.855 mW); R8 read
6.5%.

E6: the production ECO
=======================

``make eco`` on R10's build (commit 3d52f3c, 8 threads) read sign-off's
SPEF of R10 and took 78 minutes beside R10's sign-off and checks. From its
summary (``eco_summary.log``)::

    base, signoff's SPEF
      ss_100C_1v60   setup +0.129 ns  hold +0.234 ns
      ff_n40C_1v95   setup +4.175 ns  hold +0.001 ns
      tt_025C_1v80   setup +3.564 ns  hold +0.054 ns
      transition pins over: 2551
    nets whose guides miss a pin, left out of the repair: 6 (...)
    cells added 541, resized 595, moved 228; largest move 5 sites and 1 rows (u_cordic_base/_15859_)
    nets rerouted: 2506
    after repair, global-route estimate
      ss_100C_1v60   setup +0.109 ns  hold +0.328 ns
      ff_n40C_1v95   setup +4.124 ns  hold +0.050 ns
      tt_025C_1v80   setup +3.582 ns  hold +0.142 ns
      transition pins over: 22

The base's hold slack of +0.001 ns at ff is against the production
revision's 60 ps uncertainty. The detailed route after the repair went from
17,807 violations to 0 in nine iterations, and antenna repair took two
more rounds of routing; it ended with no violation and no antenna
violation. Of the six nets whose guides miss a pin's access point, three are nets
whose drivers R10's touch-up sized; the other three
(``base_even_write_data[6]``, ``u_apb_registers/net4247`` and
``u_mult_base/_06698_``) were not traced.

``make signoff-eco`` (4 threads, folder ``build/signoff/eco``, with
``--record``) failed the electrical check::

    FAIL  electrical   17 of 19 items passed, 441 s
        fail slew/func/ss_100C_1v60: 34 pins over; worst u_section_enables/_92_/A 1.136 ns (at most 1), ANTENNA_708/DIODE 1.136 ns (at most 1)
        fail slew/shift/ss_100C_1v60: 34 pins over; worst u_section_enables/_92_/A 1.136 ns (at most 1), ANTENNA_708/DIODE 1.136 ns (at most 1)

Every pin over the limit is on ``u_section_enables/net4107``, driven by
``u_section_enables/place4113``, which R10's touch-up took from ``buf_6``
to ``buf_8`` for the base's 1.5 ns limit (1.35 ns with its margin). That net
is one of the six whose guides miss a pin's access point, which the ECO
keeps ``dont_touch`` through its repair, so the production revision's
1.0 ns was never applied to it. The ECO has to give those nets guides that
reach their pins (a new global route of each) and repair them with the
rest; that has not been written or run.

The other checks passed (``SIGNOFF FAIL shimoni_eco (not signed off): 29
passed; failed: electrical; not applicable: rebuilt, levels, faults,
record``): setup +0.173 ns at ss, hold +0.006 ns at ff and +0.064 ns at tt
with the revision's 60 ps uncertainty, shift-mode setup +9.443 ns, the
frozen layout unchanged, 1.43% of the instances changed by sign-off's
count, DRC, LVS and antenna clean, static drop 0.055%. The project's checks
(``make signoff-eco``): ECO constraints and ECO changes pass (79,142 base
cells counted; 587 added and 595 resized, 1.49%; largest move 5 sites and
1 row; no macro or clock-tree cell changed), hold buffers 11 (0.02%),
four-state and scan shift pass, and the views pass. The clock report
passes: skew 0.586 ns and insertion 2.743 to 3.329 ns at ss, 0.194 ns at
ff, 92.3% of the flops gated. Idle power read 7.1% of full load for the
standard cells (3.247 of 46.053 mW; 57 min).

Base release run
================

``signoff run signoff/shimoni.toml -D work=pnr -j 4 --release --out
build/signoff/release_base`` on R10's build::

    SIGNOFF PASS shimoni: 30 passed; not applicable: frozen, rebuilt, levels, faults

No ``--release`` run of E6 was made, since its sign-off fails.

Open
====

* R10's clock skew at ss, 0.601 ns against 0.6 ns: the balancing has to
  hold every sink within a tighter window at global route, or routing's
  shift of the input-stream port registers has to be found.
* E6's transition on ``u_section_enables/net4107``: the ECO has to route
  the nets whose guides miss a pin again before its repair, and repair
  them.
* Both need a new base run, the production ECO on it and sign-off of both.
