=============================================
F3: release 2.0 revision, antennas and repair
=============================================

F3 is ``make eco2`` on F2's build folder (this machine, 6 threads for the
ECO), with the finish step's antenna repair mended and a repair of the nets
that extraction of the routed result puts over a limit, then ``make
signoff-eco2`` on that folder. F2's base and production layouts are its start;
their stamps held, so neither was built again.

Cause of F2's crash
===================

``repair_antennas`` names each diode ``ANTENNA_<n>``. Read from
F2's databases:

* the base's and the production revision's ``6_final.odb`` number their
  diodes without a gap (``ANTENNA_1`` to ``ANTENNA_2940`` and to
  ``ANTENNA_3014``);
* the netlist step's ``1_netlist.odb`` lacks 84 of those names (93 to 148,
  202 to 205, 209 to 217, 505, 524, 672 to 678, 1601, 1602, 1847 to 1849 and
  2944): the netlist step removes the diodes of the nets that it removes.

The public OpenROAD source of ``RepairAntennas`` (read, not the installed
build's own source) starts at the first free number and counts up without
looking again. From ``ANTENNA_93``, the 57th diode of F2's 117 would be
``ANTENNA_149``, which exists; ``dbInst::create`` then gives no instance,
which fits the segmentation fault in ``setDiodeLoc`` at ``dbInst::getBBox``.

Trial (on a copy of F2's ``finish_routed.odb``, outside the build folder,
not a deliverable): with each free name below the highest held by an
unplaced diode instance during the repair, ``repair_antennas`` inserted 117
diodes without a crash; detailed routing 809 to 0 violations left 3 nets
over the ratio, and a second round (5 diodes, 48 to 0 violations) left 0.

Changes
=======

* ``eco/eco2.tcl``: each antenna round holds every free ``ANTENNA_<n>``
  name below the highest one with an unplaced diode instance and removes
  them after the repair. Since the file is an input of every step, all
  steps but the netlist step ran again.
* ``eco/eco2_finish.tcl``: at most five antenna rounds instead of two; then
  extraction of the routed block (three corners, sessions of their own), a
  repair of each net that it puts over the transition or load limit, and
  routing of the nets of the changed cells, with antenna rounds, before the
  fill. The step's SPEF gets ``|`` as divider before it is read, and each
  net is taken from its driver pin, since the flat netlist's names hold
  ``/`` (below).
* ``eco/eco2.mk``: the finish step's stamp lists the constraints, the
  extraction script and the SRAM view that it now reads.
* ``Makefile``: ``make layout-picture-eco2`` draws the revision's layout.

Release 2.0 ECO
===============

First layout, two antenna rounds (``make eco2`` from 07:59, after the
change to ``eco/eco2.tcl``): the netlist step's stamp held; the route,
repair and guides steps ran again and gave F2's figures to the digit (route
1,293 nets, detailed routing 8,256 to 0 violations in 10 iterations, 144
nets routed globally again; repair summary as in F2, +0.060 ns setup at ss
and no transition pin over by global-route estimate, 240 cells added, 14
resized cells kept at their own cells, 711 nets to route again). The finish
step's detailed routing gave 4,030 to 0 violations in 6 iterations; the
first antenna round found 72 nets and inserted 117 diodes (detailed routing
3,241 to 0 in 8 iterations), the second 3 nets and 11 diodes (262 to 0),
and one net was left over the ratio. A sign-off run of that layout, copied
to ``build/probe`` (``signoff run signoff/shimoni_eco2.toml -D work=probe
-j 4 --out build/signoff/probe_eco2``, without ``--record``), ended SIGNOFF
FAIL with 27 passed, among them slack (48 items), equivalence, frozen,
DRC, LVS, clocks and constraints:

* antenna: ``net3679`` on met2 at ``u_base_odd/place3684/A``, ratio 1,145.25
  against 400;
* electrical: 12 pins over 1.0 ns on three nets, worst 1.719 ns at
  ``u_fade_counter/eco2_631/A`` (net ``u_fade_counter/count_next[1]``, a
  ``nor2_4`` that the repair step had sized, 178.6 fF against its
  154.7 fF), 1.14 ns on ``u_apb_registers/_0348_`` and 1.09 ns on
  ``net4174``, in both modes;
* mutants: 25 of 30 (83.3% against 85%), survivors 2, 15, 17, 19 and 28;
  R10's run of the same copy counted 26 of 30. This run had two ECO
  sessions beside it;
* record: ``runs/signoff.csv`` has no row for the revision yet.

Second layout (``make eco2`` from 10:40, the committed scripts): the
finish step ran again from the guides step's database. Its detailed routing
and first two antenna rounds repeated the first layout's figures; the third
and fourth rounds inserted one diode each (38 to 0 violations each time),
after which no net was over the ratio. The extraction (the step's summary,
``build/pnr/eco2/reports/.../eco2_finish.log``)::

    routed, extracted
      ss_100C_1v60   setup +0.290 ns  hold +0.386 ns
      ff_n40C_1v95   setup +4.192 ns  hold +0.048 ns
      tt_025C_1v80   setup +3.580 ns  hold +0.134 ns
      transition pins over: 13
    nets over a limit, extracted: 3 (place4180/X, u_apb_registers/eco2_293/Y, u_fade_counter/eco2_606/Y)
    slew margins (% of the limit): 46.8-76.4
    repair: nets 3, cells added 4, resized 2 (netlist step's, placed again)
    left over the limit by the estimate: 0
    nets routed again: 11

Global routing of the 11 nets (3,153 um) left 4 gcells one track over
(``eco2_touch_congestion.rpt``); detailed routing 152, 11, 4 and 0
violations; one antenna round (1 net, 1 diode, 52, 6, 6 and 0 violations)
left no net over the ratio. The step filled the block and wrote
``6_final.odb`` at 12:03, 83 minutes after it started; the GDS followed at
12:04.

.. image:: ../doc/images/layout_eco2.png
   :alt: Routed layout of the release 2.0 revision, run F3

The picture is ``make layout-picture-eco2`` of this layout.

Trials for the finish step's repair (outside the build folder, not
deliverables): the step run from the first layout without its fill read the
step's own SPEF with ``/`` as divider and missed
``u_fade_counter/count_next[1]`` (STA-1648 on names with a ``/``); read with
``|``, the same SPEF gave sign-off's 12 pins and the load pin. The step's
repair from that layout added 4 cells and resized 2, and its routing ended
with no antenna violation; sign-off's antenna, parasitics, electrical,
slack, placement and routing checks passed on it (``--only``, ``--out
build/signoff/probe2_eco2``).

Sign-off
========

``make signoff-eco2`` on the second layout (from 12:08; ``signoff run
signoff/shimoni_eco2.toml -D work=pnr -j 4 --out build/signoff/eco2
--record``, 27 minutes): SIGNOFF FAIL shimoni_eco2, 29 passed, failed:
mutants. Antenna, electrical (19 items), slack (48 items), DRC, LVS,
equivalence, frozen, crossings, clocks, constraints, power, drop, gate-level
simulation and the rest passed. Figures that it wrote to
``runs/signoff.csv`` (its first row for the revision): setup +0.289 ns
(0.28919) and hold +0.048 ns (0.048005), power 103.65 mW at tt on the
workload (an estimate: the SRAMs' power is their Liberty's), cell area
0.528 mm2, changed share 1.757%.

* Mutants: 25 of 30 over all modules (83.3% against the specification's
  85%), survivors 2, 15, 17, 19 and 28; in control 17 of 20. R10's run of
  the same copy counted 26: there, mutant 19 (the arith clock gate's test
  pin stuck at 1) was proved to change no output, and the verification plan
  records that its proof can run out of time on a loaded machine. Here it
  survived in the sign-off run, beside the revision's idle-power and view
  runs, again in a run of the mutants check alone (``--out
  build/signoff/eco2_mutants``, 189 s, beside the same runs), and a third
  time with ``-j 8`` on a machine running only the idle-power simulation
  (load 1.0; ``--out build/signoff/eco2_mutants_quiet``, 130 s). So the
  miss does not come from the load; what changed since R10's run was not
  traced.

The target's own checks, from its log:

* ``scripts/check_eco_sdc.py`` with the two crossings: in both modes 60 ps
  hold uncertainty and a 1 ns transition limit; 3 pins of the fade toggle's
  synchroniser and 27 of the fade count and sweep registers, each bounded
  and with its hold false path;
* ``scripts/check_eco_changes.py --count-removed`` against the production
  layout: 1,141 cells added, 9 resized and 471 removed, 2.03% of its 79,980
  (at most 3%); one other cell moved, 5 sites and 1 row (``input140``); no
  macro or clock-tree cell changed;
* ``scripts/clock_report.py`` on sign-off's parasitics, at ss: ``clk`` 3,935
  sinks, insertion 2.967 to 3.379 ns, skew 0.412 ns; ``apb_clk`` 189 sinks,
  2.270 to 2.491 ns, skew 0.221 ns;
* ``scripts/hold_buffers.py``: 36 hold buffers, 360 um2, 0.07% of the cell
  area (at most 8%); ``clock_report: PASS``, 3,761 of 4,118 flops gated
  (91.3%).

* hand-off views (``views-eco2``): ``views PASS: 20 views, 0 problems``;
* ``scripts/four_state_reset.py`` with the revision's testbench: PASS, 698
  samples known through and after reset, ID read 0x53480200;
* ``scripts/scan_shift.py``: PASS, 1,615 bits through 9 chains (chain 5 of
  540 flops and chain 8 of 189 among them).

* ``scripts/idle_power.py`` with the revision's testbench and workload
  case, on extracted parasitics with ideal clocks: PASS, standard cells
  idle/busy 7.3% (3.397 of 46.555 mW; limit 15%), output as expected in
  18,608 cycles (3,861 s). Figures through the SRAMs are estimates.

``make signoff-eco2`` ran from 12:08 to 13:20 and exited with an error
(make's code 2), from the sign-off's mutants failure alone.

What stays open
===============

* Sign-off's mutants check fails on the revision (25 of 30, 83.3% against
  85%), so the revision is not signed off and ``make signoff-eco2`` exits
  1. Mutant 19, which R10's run proved to change no output, survives in
  three runs; why it is no longer proved was not traced, and no test was
  added in this run. The miss is listed here, in the README and in the
  verification plan.
* ``make signoff`` as a whole was not run after these changes: its base and
  production steps are F2's (stamps held), and its release 2.0 steps are
  the ``make eco2`` and ``make signoff-eco2`` above. With the mutants miss
  it would exit 1 at ``signoff-eco2``.
* The repair step's first summary block, "functional change routed,
  extracted", reads the route step's SPEF with ``/`` as divider, which
  leaves nets with a ``/`` in their names unannotated (the trap that the
  finish step now avoids); its figures (-4.665 ns, 399 pins) are therefore
  not the extraction's. The repair itself works on global-route estimates.
* The finish step's repair is one pass: sign-off judges what its routing
  leaves.
* As in F2: 14 resized kept cells keep their cells; 315 production nets
  with stale guides are routed again by the route step.
