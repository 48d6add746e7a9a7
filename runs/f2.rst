==========================================
F2: release 2.0 revision, first layout
==========================================

F2 is ``make signoff`` in an empty build folder on a new machine of the
same kind (8 threads for the stages, 6 for the release 2.0 ECO), with
commit 11dd75e's base and production inputs, and the release 2.0 ECO
brought up on its build with the scripts that the next commit lands. The
invocation's ``eco2`` step ran with those scripts as they stood when it
started (the route step below); it stopped, and the later steps were run by
``make eco2`` on the same folder.

Base and production, built again
=================================

``make signoff`` started at 01:34 and built the base from synthesis in the
empty folder. Global routing's last estimate read +0.060 ns at ss, as in
R11; detailed routing took 45 minutes (2,728 s) and ended with 0
violations, and the final stage took three tries with DRT-1231 on the same
two pins as R11 (``u_apb_registers/prdata[5]$_DFFE_PN0P_/RESET_B`` and
``u_apb_registers/u_sweep_count_sync/stage[30]$_DFF_PN0_/RESET_B``).
``6_final.odb`` was written at 03:50, 2 h 16 min in.

* Base sign-off (``build/signoff/full``, with ``--record``, 24 min): SIGNOFF
  PASS shimoni, 29 passed. Setup +0.187 ns (0.18672), hold +0.038 ns
  (0.037725). The 21 figures that it wrote to ``runs/signoff.csv`` equal
  R11's record: the file is unchanged. The clock report, floorplan,
  hold-buffer, four-state and scan-shift checks passed, idle power passed at
  7.1% (3.262 mW idle, 4,277 s), and the 15 hand-off views passed.
* Production ECO (``make eco``, 03:55 to 05:03): 636 added and 712 resized
  before antennas, as E8. Its sign-off (``build/signoff/eco``, with
  ``--record``): SIGNOFF PASS shimoni_eco, 30 passed, setup +0.244 ns
  (0.24449), hold +0.049 ns (0.04928); ``runs/signoff.csv`` again
  unchanged. Its views passed (15) and its scan-shift check passed (1,222
  bits).

So the base and production revisions of release 1.3 rebuild from a clean
checkout with the same sign-off figures.

Release 2.0 ECO before this run
===============================

Commit 11dd75e's scripts routed the changed nets with guides drawn as the
box of each net's pins (F1: 15,868, 7,004 and 5,914 violations in the
first iterations, stopped), repaired on the extracted routing, and had no
answer to DRT-1231. ``make signoff`` exits 1 at ``eco2`` with them.

Changes
=======

* ``eco/eco2.tcl``, ``eco/eco2_route.tcl``: the route step takes the wires
  off the changed nets and every net whose guides miss a pin, and runs a
  plain ``global_route`` (the flow's layer adjustments, clock layers met3 to
  met4 with the constraints read) that routes only the nets without wires.
  After detailed routing, nets whose guides then miss a pin are routed
  globally again without wires.
* ``eco/eco2_repair.tcl``: the repair estimates every net from global routes
  (``global_route -start_incremental``, ``estimate_parasitics
  -global_routing``) as the production ECO does, repairs setup with a 0.1 ns
  margin, places the netlist step's cells that it sizes again with the new
  ones, and writes ``3_repair.odb`` with the changed nets' wires taken off.
* ``eco/eco2_finish.tcl`` (new step): routes the nets without wires globally
  and in detail, two rounds of antenna diodes at most, fill.
* Each detailed route that stops with DRT-1231 lists the pin, and
  ``eco/eco2.mk`` runs the step again in a new session with that pin's net
  routed again (five pins at most), as the flow's final stage does.
* Global routing in these steps may leave a few gcells one track over; it
  runs with ``-allow_congestion``, and the congestion reports list them.

Trial on the base's layout
==========================

Before the production layout was ready, ``make eco2`` ran on a copy of the
base's ``6_final.odb`` as its start (``build/trial``, 6 threads, niced). It
is a trial of the scripts only: the base is not this ECO's start, and its
nets are held to 1.5 ns, not 1.0 ns.

* Netlist: 766 cells added, 366 removed, 941 nets changed.
* Route: global routing of the 974 nets without wires, no overflow;
  detailed routing 5,948, 2,504, 2,406, 557, 204, 49, 48, 48 and 0
  violations (28 minutes). The pin-box guides of F1 began at 15,868.
* Repair on the extracted routing alone (the old method): -12.164 ns at ss
  before, -9.774 ns after, 630 pins over 1.0 ns. The worst path ran from
  ``apb_paddr[0]`` through the new read-data cone, whose cells lie up to
  400 um from their loads (a 1,080 um net on an ``o31ai_1``, 9.3 ns of
  transition); the buffers that the repair adds get no wire model
  (EST-0027), and the setup repair did not run. Its global routing of 3,102
  nets then stopped with congestion on 4 gcells (GRT-0116).
* 156 nets' guides missed a pin after detailed routing; the repair's
  estimate stopped on one of them (RSZ-0074). That led to the re-routing of
  such nets at the end of the route step.
* Repair on global-route estimates: +0.054 ns at ss after the repair, 197
  pins over the limit on the base (219 of its resized cells had no room and
  kept their cells). Its detailed routing stopped with DRT-1231 on
  ``u_apb_registers/prdata[5]$_DFFE_PN0P_/RESET_B``, the pin of R11's final
  stage; the trial was not carried further.

Release 2.0 ECO on the production layout
========================================

``make eco2`` on F2's production layout (``build/pnr/eco2``, 6 threads).

Netlist step::

    registers: 102 added, 18 with a new input cone
    revision cone cells copied: 654
    layout cells removed: 471
    chain lengths before: 484 484 484 484 484 484 484 485 143
    apb: 46 flops on chain 8 between u_apb_registers/prdata\[13\]$_DFFE_PN0P_ and u_apb_registers/capture_request$_DFFE_PN0P_
    core: 56 flops on chain 5 between u_scale_copy/first\[0\]$_DFF_PN0_ and u_section_enables/count\[0\]$_DFFE_PN1P_
    chain lengths after: 484 484 484 484 484 540 484 485 189
    cells moved to a window with room: 449, mean 45 um, largest 137 um
    cells added 766, removed 471, nets added 766, nets changed 978

The new flops hang on 13 ``apb_clk`` leaves and 9 ``clk_unwrap`` leaves, at
most four on a leaf.

Route step (35 minutes): 1,293 nets without wires, the 978 changed ones and
315 whose guides in the production layout miss a pin. Global routing named
the clocks (909 clock nets) and routed the 1,293 with no overflow. Detailed
routing: 8,256, 3,198, 2,743, 706, 390, 68, 65, 65, 1 and 0 violations
(23 minutes). 144 nets' guides then missed a pin and were routed globally
again without wires (4 gcells one track over).

The route step's session wrote ``2_route.odb`` and then ended with an
error, because ``eco/eco2.tcl`` was edited while it ran (OpenROAD reads the
script as it goes). The edit changed comments only; its stamp was written
for the edited script without running the step again, and so was it after
the ``read_db`` line changed for the finish step, which the route step does
not read.

Repair step, first session: the incremental global route stopped with a
heap underflow in maze routing on ``u_apb_registers/_0345_`` (GRT-0183)
after the repair. The changed nets' routing was moved to the finish step,
and the repair ran again (8 minutes)::

    functional change routed, extracted
      ss_100C_1v60   setup -4.665 ns  hold +0.385 ns
      ff_n40C_1v95   setup +4.220 ns  hold +0.049 ns
      tt_025C_1v80   setup +3.035 ns  hold +0.137 ns
      transition pins over: 399
    functional change routed, global-route estimate
      ss_100C_1v60   setup -8.874 ns  hold +0.407 ns
      ff_n40C_1v95   setup +4.160 ns  hold +0.050 ns
      tt_025C_1v80   setup +0.988 ns  hold +0.151 ns
      transition pins over: 792
    resized cells without room, kept at their own cells: 14
    repair: cells added 240, resized 9 and 135 of the netlist step's cells (placed again), moved 1; largest move 5 sites and 1 rows (input140); hold endpoints mended by hand: 0
    after repair, global-route estimate
      ss_100C_1v60   setup +0.060 ns  hold +0.407 ns
      ff_n40C_1v95   setup +4.160 ns  hold +0.050 ns
      tt_025C_1v80   setup +3.596 ns  hold +0.151 ns
      transition pins over: 0
    nets to route again: 711

Finish step, first session: the 790 nets without wires (the 711 and 79 left
so by the route step's last global routing) were routed globally with no
overflow and in detail (4,030, 905, 747, 159, 21 and 0 violations, 9
minutes); ``check_antennas`` found 72 nets, and ``repair_antennas`` then
crashed with a segmentation fault in ``RepairAntennas::setDiodeLoc``. The
global router of that session held only the 790 nets (its report shows no
net degrees), where the production ECO repairs antennas after an
incremental global route of the whole block. The global routing moved to a
guides step of its own, and the finish step's detailed routing and antenna
repair run in a new session, as the flow's routing stage does. The route
and repair steps' stamps were written again for the changed ``read_db``
line of ``eco/eco2.tcl``, which neither step's work depends on, without
running them again. The guides step (1 minute) routed the same 790 nets
globally again.

Finish step in its own session (from ``4_guides.odb``): detailed routing
gave the same 4,030, 905, 747, 159, 21 and 0 violations and wrote
``finish_routed.odb``; ``check_antennas`` again found 72 nets (77 pins),
and ``repair_antennas`` crashed again in ``RepairAntennas::setDiodeLoc``
(segmentation fault in ``dbInst::getBBox``). So the crash is not the
session's global-route state. No instance of that database is unplaced.
The step stops there, ``make eco2`` fails at the finish step, and the
revision has no ``6_final.odb``.

Sign-off
========

Not run: the revision has no final database. ``make signoff-eco2`` and so
``make signoff`` still fail, now at the finish step's antenna repair.

What stays open
===============

* The antenna repair's crash on the routed revision (72 nets over the ratio
  after detailed routing). The production ECO's antenna repair does not
  crash on its own layout; what differs here was not traced in this run
  (run F3 found it: gaps in the diodes' names). Sign-off judges antennas,
  so the finish step cannot simply leave them out.
* Once the layout completes: sign-off of the revision with its own
  ``[frozen]`` table, the project's checks on it, and one ``make signoff``
  of all three revisions that exits 0.
* The transition repair keeps 14 resized kept cells at their own cells
  (no room within 5 sites or one row); their nets are not repaired again,
  where the production ECO buffers such nets. Sign-off has not judged them.
* The route step takes the wires off 315 nets of the production layout whose
  guides miss a pin, beyond the 978 changed ones, so their routing differs
  from the production revision's.
* The trial on the base's layout and the first sessions here show figures
  from global-route estimates only; none of them is a sign-off figure.
