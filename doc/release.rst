===========
Release 1.0
===========

Release 1.0 of Shimoni-SE delivers both revisions of the block ``shimoni``
from run R4: the base revision ``shimoni`` (engineering samples) and the
production revision ``shimoni_eco``, a hold-and-transition ECO on the base's
routed layout (run E2). It is tagged ``v1.0``.

How it was built
================

One ``make signoff`` in a clean clone of commit 06820c0, on 8 threads,
built the base from the RTL to the GDS, signed it off, ran the ECO on its
routed database, signed that off, and ran the project's checks and the
hand-off views of the base. Its second build reused the first build's synthesis,
placement and clock tree, whose inputs had not changed (runs/r4.rst). The
release commit adds to 06820c0 the records, the documents, the pending list
and the views fix below; no input of either database differs.

``signoff run --release`` on both configurations, on that build:

::

    SIGNOFF FAIL shimoni (not signed off): 28 passed; failed: electrical
    SIGNOFF FAIL shimoni_eco (not signed off): 29 passed; failed: electrical

With ``--release`` an open item counts as failed, so the pending rows of
``signoff/pending`` are the failures: in the base, slew and load on the four
diode-loaded nets (both modes); in the production revision, the one
``apb_clk`` trunk pin (both modes). Every other check passed on both, the
record of the figures against ``runs/signoff.csv`` among them.

What is delivered
=================

For each revision, built by ``make signoff`` (or ``make views`` and ``make
views-eco``) under ``build/handoff/shimoni`` and ``build/handoff/shimoni_eco``
and not kept in the repository: the GDS, an abstract LEF, Liberty timing
models at ss and ff (one corner a session, from an SDC without
``set_driving_cell``), the Verilog netlist with and without supply pins,
SPEF at ss, tt and ff, and the SDC of each mode. ``scripts/check_views.py``
passed on the base's views (15 views, 0 problems, from ``make signoff``)
and on the production revision's (15 views, 0 problems). The production
revision's views were built by ``make views-eco`` after the run, on the same
database: inside ``make signoff`` that step stopped at once on a stale path
to the ECO database, fixed in commit 0a03cb7 (``flow/views.mk``). The
integration notes (doc/integration.rst) describe the pins, supplies, clocks,
port budgets, resets, test mode and views.

What is signed off
==================

Neither revision is signed off: sign-off gives SIGNOFF FAIL for both, on
electrical items that stand in ``signoff/pending``.

=================  =====================================================  =============
revision           result                                                 run
=================  =====================================================  =============
``shimoni``        26 checks passed; setup +0.209 ns and hold +0.044 ns   R4 build 2
                   met; open: 133 pins over 1.5 ns and 3 over their load
                   limit on four diode-loaded long nets
``shimoni_eco``    28 checks passed; setup +0.183 ns and hold +0.022 ns   E2
                   (60 ps uncertainty) met, 1.53% of the instances
                   changed; open: one ``apb_clk`` trunk pin at 1.078 ns
                   against 1.0 ns
=================  =====================================================  =============

What stays open
===============

- Base transition and load: 133 pins over 1.5 ns, worst 1.966 ns at ss, and
  3 pins over their load limit, worst 255.7 fF against 198.7 fF, on four
  long nets that antenna repair loaded with 22 to 44 diodes each after the
  last timing repair. Three attempts are recorded in runs/r4.rst. The
  production revision repairs them.
- Production transition: one pin, ``apb_clk_branch_0_inverter/A``, at
  1.078 ns against 1.0 ns, on the ``apb_clk`` trunk, which the ECO may not
  change. The fix is a repeater on that trunk in the base's tree; one trial,
  judged only at placement estimate, is recorded in runs/e2.rst.
- Clock insertion delay at ss: 3.553 ns in the base and 3.523 ns in the
  production revision against 3.5 ns (skew 0.550 and 0.521 ns, within
  0.6 ns), after three tree attempts (runs/c5.rst).

Timing and power through the SRAMs rest on their typical-only Liberty and
are estimates; the static drop (0.055%) is a lower bound, since every met5
strap was fed.
