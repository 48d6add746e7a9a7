========
Releases
========

Release 1.3
===========

Release 1.3 of Shimoni-SE delivers both revisions of the block ``shimoni``
from runs R11 and E8, both signed off, with every project check passing on
both: the base revision ``shimoni`` (engineering samples) and the production
revision ``shimoni_eco``, a hold-and-transition ECO on the base's routed
layout. Its release commit is 669ca7b, which added this note. It
supersedes release 1.2, whose RTL has the two status-crossing faults of design review F15 and F16: LENGTH_ERROR can stay
clear after two length errors one ``clk`` cycle apart, and a read of
SWEEP_COUNT at a core reset can return a count that never existed.

How it was built
----------------

The RTL is the frozen RTL with the two crossings mended (commit f43c6d9;
the interface's status latencies follow it). One build folder, on 8
threads, holds both layouts:

- R10's third build (runs/r10.rst) ran ``make WORK=build/pnr final`` from
  an empty build folder at commit 3d52f3c's flow inputs. Its synthesis,
  floorplan and placement are the release's.
- R11 (runs/r11.rst) ran ``make WORK=build/pnr final`` in that folder at
  commit 97a72ef, whose clock-tree step balances the clock sections within
  0.06 ns of the latest sink. The stamps of synthesis, floorplan and
  placement held, so those stages were not built again; the clock tree,
  global and detailed routing and the final stage were. ``make
  signoff-spef``, ``make signoff-base``, ``make WORK=build/pnr
  signoff-checks`` and ``make views`` signed the base off and ran its
  checks and views.
- E8 (runs/r11.rst) ran ``make eco`` and ``make signoff-eco`` in the same
  folder at commit ae9d328, whose ECO also repairs the nets that sign-off's
  SPEF puts over its target. E7, the ECO of commit 97a72ef on the same
  base, was replaced in the folder.

At commit ae9d328 every stamp of the base's stages and of the ECO held on
that folder (a check of each stamp against the inputs), so each database
is what the committed inputs build from the stages before it. ``make
signoff`` as one invocation does not complete at present, because its
release 2.0 steps are not finished; the last exit 0 of the whole target was
run R9, on release 1.2's RTL.

``signoff run --release`` on both configurations, on that build, each with
its own ``--out``, at commit ae9d328:

::

    SIGNOFF PASS shimoni: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS shimoni_eco: 31 passed; not applicable: rebuilt, levels, faults

With ``--release`` an open item counts as failed; neither configuration has
one. The record of the figures against ``runs/signoff.csv`` passed on both.

What is delivered
-----------------

For each revision, built under ``build/handoff/shimoni`` and
``build/handoff/shimoni_eco`` and not kept in the repository: the GDS, an
abstract LEF, Liberty timing models at ss and ff (one corner a session, from
an SDC without ``set_driving_cell``), the Verilog netlist with and without
supply pins, SPEF at ss, tt and ff, and the SDC of each mode.
``scripts/check_views.py`` passed on both (15 views, 0 problems each; the
base's from ``make views`` in R11, the revision's inside E8's ``make
signoff-eco``). The integration notes (doc/integration.rst) describe the
pins, supplies, clocks, port budgets, resets, test mode and views.

What is signed off
------------------

=================  =====================================================  =============
revision           result                                                 run
=================  =====================================================  =============
``shimoni``        SIGNOFF PASS; setup +0.187 ns and hold +0.038 ns,      R11
                   no pin over 1.5 ns; clock skew 0.417 ns and
                   insertion 3.377 ns at ss
``shimoni_eco``    SIGNOFF PASS; setup +0.244 ns and hold +0.049 ns       E8
                   (60 ps uncertainty), no pin over 1.0 ns, 1.79% of the
                   instances changed, frozen layout intact; clock skew
                   0.407 ns and insertion 3.373 ns at ss
=================  =====================================================  =============

Project checks on both revisions: clock report (insertion, skew, gated
flops), hold buffers, idle power, four-state reset, scan shift and views;
on the base also the floorplan check, and on the revision the ECO
constraints and changes. All passed. Idle power is 7.1% of full load for the
standard cells in both (R11 3.262 of 45.638 mW, E8 3.263 of 46.197 mW).

What stays open
---------------

- ``make signoff`` does not complete as one invocation while its release
  2.0 steps are unfinished; the release's layouts were built by the
  targets of its base and production steps in one folder (above).
- The release 2.0 revision (FADE_COUNT) is not laid out; its function
  checks pass on the patched copy of the mended RTL (runs/r10.rst).
- The port registers' clock section comes about 0.17 ns earlier routed than
  at global route (R10, R11); the cause was not traced. R11's skew is
  0.417 ns with it.

Timing and power through the SRAMs rest on their typical-only Liberty and
are estimates; the static drop (0.055%) is a lower bound, since every met5
strap was fed.

Release 1.2
===========

Release 1.2 of Shimoni-SE delivers both revisions of the block ``shimoni``
from runs R8 and E5, both signed off, with every project check passing on
both: the base revision ``shimoni`` (engineering samples) and the production
revision ``shimoni_eco``, a hold-and-transition ECO on the base's routed
layout. Its release commit is a86d52d, which added this note, and it
supersedes release 1.1, whose clock insertion delay missed the
specification's 3.5 ns on both revisions.

How it was built
----------------

``make signoff`` in a clean clone of commit e1594ce, on 8 threads, built
the base from the RTL to the GDS, signed it off, and ran its clock report,
its views and its floorplan, hold-buffer, four-state and scan checks (run
R8, runs/r8.rst). The end of a working session stopped it in the production
ECO. By then its idle-power check had timed out at its one-hour limit on a
loaded machine. Commit 523c060 raises that limit to three hours and changes
no other input of a stage or check. On R8's build folder, checked out at
523c060, ``make eco`` built the production revision (run E5), ``make
signoff-eco`` signed it off and ran its checks and views, and
``scripts/idle_power.py`` ran on the base (runs/e5.rst). The stamps of
every base stage held, so no stage was built twice, and nothing in either
database comes from another build. Against release 1.1 the base has the
rebuilt clock tree, a buffer beside each far output driver and a setup sizing
after antenna repair (design review F12 to F14).

``make signoff`` exits 0 in run R9: a clean clone of commit 523c060 in an
empty build folder, on 8 threads. The end of a working session stopped its
first invocation in the ECO, after the base was built and signed off. In the
same folder at commit 4f2d728, ``make signoff`` again rebuilt no base stage
(every stamp held), ran the ECO once, signed off both revisions, passed every
project check on both, and exited 0. Between a86d52d and 4f2d728 the only
changes to files that a stage or check reads are the ECO stamp's rule in
``eco/eco.mk`` (it leaves out the date line of sign-off's SPEF) and a comment
in ``scripts/idle_power.py``. R9's base and ECO layouts are identical to
R8's and E5's (routed DEF and netlist, line for line), and its two sign-offs
gave the same verdicts and figures (runs/e5.rst). So the release's layouts
are what ``make signoff`` builds from an empty folder. It was not a single
uninterrupted invocation: on this machine the target takes longer than a
working session.

``signoff run --release`` on both configurations, on that build, each with
its own ``--out``:

::

    SIGNOFF PASS shimoni: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS shimoni_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

With ``--release`` an open item counts as failed; neither configuration has
one. The record of the figures against ``runs/signoff.csv`` passed on both.
The same two runs on R9's build, after its ``make signoff`` (6 threads
each), gave the same two verdict lines, and their record of the figures
passed too.

What is delivered
-----------------

For each revision, built under ``build/handoff/shimoni`` and
``build/handoff/shimoni_eco`` and not kept in the repository: the GDS, an
abstract LEF, Liberty timing models at ss and ff (one corner a session, from
an SDC without ``set_driving_cell``), the Verilog netlist with and without
supply pins, SPEF at ss, tt and ff, and the SDC of each mode.
``scripts/check_views.py`` passed on both (15 views, 0 problems each; the
base's inside R8's ``make signoff``, the revision's inside ``make
signoff-eco``). The pin positions of the abstract LEF are those of release
1.1 (doc/integration.rst).

What is signed off
------------------

=================  =====================================================  =============
revision           result                                                 run
=================  =====================================================  =============
``shimoni``        SIGNOFF PASS; setup +0.051 ns and hold +0.026 ns,      R8
                   no pin over 1.5 ns; clock insertion 3.420 ns at ss
``shimoni_eco``    SIGNOFF PASS; setup +0.069 ns and hold +0.041 ns       E5
                   (60 ps uncertainty), no pin over 1.0 ns, 1.52% of the
                   instances changed, frozen layout intact; clock
                   insertion 3.396 ns at ss
=================  =====================================================  =============

Project checks on both revisions: clock report (insertion, skew, gated
flops), hold buffers, idle power, four-state reset, scan shift and views;
on the base also the floorplan check, and on the revision the ECO
constraints and changes. All passed.

What stays open
---------------

- ``make signoff`` reached exit status 0 from an empty build folder in two
  invocations (R9, above); a single uninterrupted invocation has not been
  run on this machine.
- Setup at ss is +0.051 ns in the base, against +0.161 ns in release 1.1;
  the worst path is a CORDIC stage inside the ``arith`` section. Hold at ff
  is +0.026 ns, on a scan link between sections (runs/e5.rst).

Timing and power through the SRAMs rest on their typical-only Liberty and
are estimates; the static drop (0.055%) is a lower bound, since every met5
strap was fed.

Release 1.1
===========

Release 1.1 of Shimoni-SE delivers both revisions of the block ``shimoni``
from run R7, both signed off: the base revision ``shimoni`` (engineering
samples) and the production revision ``shimoni_eco``, a hold-and-transition
ECO on the base's routed layout (run E4). Its release commit is 2b9a5bd,
and it supersedes release 1.0, whose base was not signed off.

How it was built
----------------

One ``make signoff`` in a clean clone of commit 993cd9f, on 8 threads, built
the base from the RTL to the GDS, signed it off, ran the ECO on its routed
database, signed that off, and ran the project's checks and the hand-off
views of both revisions (runs/r7.rst). No stage was reused from an earlier
build. Against release 1.0 the base's final stage has a routed touch-up
(specification, Routed touch-up), which sized up six drivers and repaired
release 1.0's one pin over 1.5 ns; the ECO keeps a cell without room after
its last round instead of stopping. The release commit adds to 993cd9f the
records and the documents; no input of either database differs from
993cd9f.

``signoff run --release`` on both configurations, on that build, each with
its own ``--out``:

::

    SIGNOFF PASS shimoni: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS shimoni_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

With ``--release`` an open item counts as failed; neither configuration has
one. The record of the figures against ``runs/signoff.csv`` passed on both.

What is delivered
-----------------

For each revision, built by ``make signoff`` (or ``make views`` and ``make
views-eco``) under ``build/handoff/shimoni`` and ``build/handoff/shimoni_eco``
and not kept in the repository: the GDS, an abstract LEF, Liberty timing
models at ss and ff (one corner a session, from an SDC without
``set_driving_cell``), the Verilog netlist with and without supply pins,
SPEF at ss, tt and ff, and the SDC of each mode. ``scripts/check_views.py``
passed on both inside R7's ``make signoff`` (15 views, 0 problems each). The
integration notes (doc/integration.rst) describe the pins, supplies, clocks,
port budgets, resets, test mode and views.

What is signed off
------------------

=================  =====================================================  =============
revision           result                                                 run
=================  =====================================================  =============
``shimoni``        SIGNOFF PASS; setup +0.161 ns and hold +0.056 ns,      R7
                   no pin over 1.5 ns
``shimoni_eco``    SIGNOFF PASS; setup +0.161 ns and hold +0.036 ns       E4
                   (60 ps uncertainty), no pin over 1.0 ns, 1.51% of the
                   instances changed, frozen layout intact
=================  =====================================================  =============

What stays open
---------------

- Clock insertion delay at ss, the project's clock report: 3.515 ns in the
  base and 3.527 ns in the production revision, against 3.5 ns (skew 0.511
  and 0.522 ns, within 0.6 ns), after three tree attempts (runs/c5.rst). It
  is listed in ``signoff/pending``; ``make signoff`` ends with a failure
  status because of it.

Timing and power through the SRAMs rest on their typical-only Liberty and
are estimates; the static drop (0.055%) is a lower bound, since every met5
strap was fed.

Release 1.0
===========

Release 1.0 of Shimoni-SE delivers both revisions of the block ``shimoni``
from run R5: the base revision ``shimoni`` (engineering samples) and the
production revision ``shimoni_eco``, a hold-and-transition ECO on the base's
routed layout (run E3). Its release commit is 3e5471d.

How it was built
----------------

One ``make signoff`` in a clean clone of commit 8442e0d, on 8 threads, built
the base from the RTL to the GDS, signed it off, ran the ECO on its routed
database, signed that off, and ran the project's checks and the hand-off
views of both revisions (runs/r5.rst). No stage was reused from an earlier
build. The release commit adds to 8442e0d the records, the documents and
the pending list, and a trial (R6) with its revert; no input of either
database differs from 8442e0d.

``signoff run --release`` on both configurations, on that build, each with
its own ``--out``:

::

    SIGNOFF FAIL shimoni (not signed off): 28 passed; failed: electrical
    SIGNOFF PASS shimoni_eco: 30 passed

With ``--release`` an open item counts as failed, so the base's one pending
slew row is its failure. Every other check passed on both, the record of the
figures against ``runs/signoff.csv`` among them.

What is delivered
-----------------

For each revision, built by ``make signoff`` (or ``make views`` and ``make
views-eco``) under ``build/handoff/shimoni`` and ``build/handoff/shimoni_eco``
and not kept in the repository: the GDS, an abstract LEF, Liberty timing
models at ss and ff (one corner a session, from an SDC without
``set_driving_cell``), the Verilog netlist with and without supply pins,
SPEF at ss, tt and ff, and the SDC of each mode. ``scripts/check_views.py``
passed on both inside R5's ``make signoff`` (15 views, 0 problems each). The
integration notes (doc/integration.rst) describe the pins, supplies, clocks,
port budgets, resets, test mode and views.

What is signed off
------------------

=================  =====================================================  =============
revision           result                                                 run
=================  =====================================================  =============
``shimoni_eco``    SIGNOFF PASS, 30 checks; setup +0.159 ns and hold      E3
                   +0.037 ns (60 ps uncertainty), no pin over 1.0 ns,
                   1.51% of the instances changed, frozen layout intact
``shimoni``        SIGNOFF FAIL, 28 checks passed; setup +0.161 ns and    R5
                   hold +0.056 ns met; open: one pin at 1.572 ns against
                   1.5 ns
=================  =====================================================  =============

What stays open
---------------

- Base transition: one pin, ``u_stream_input/scale[6]$_DFFE_PP_/SCD``, at
  1.572 ns against 1.5 ns at ss, the first flop of scan chain 6, fed over
  1,539 um from the ``buf_4`` at its ``scan_in`` pin. A stronger buffer at
  each ``scan_in`` pin was tried (R6) and reverted, since the new placement
  brought a setup miss and 20 new slew misses. The production revision
  repairs the pin.
- Clock insertion delay at ss, the project's clock report: 3.515 ns in the
  base and 3.528 ns in the production revision, against 3.5 ns (skew 0.511
  and 0.523 ns, within 0.6 ns), after three tree attempts (runs/c5.rst).

Timing and power through the SRAMs rest on their typical-only Liberty and
are estimates; the static drop (0.055%) is a lower bound, since every met5
strap was fed.
