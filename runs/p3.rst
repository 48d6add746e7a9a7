============================================
P2, P3 and C1: placement at W = 8, early run
============================================

P2 placed the W = 8 netlist with the 16x4 multiplier and met setup at
placement (worst clk slack +1.071 ns), but left one slew violation of 1.51 ns
on ``u_prev_odd/u_sram/csb0``, over the specification's 1.5 ns. P3 repaired
the design with 20% slew and load margins, which cleared every slew and load
violation. It also has a core 8 um lower (1,251.20 against 1,259.36 um),
and one endpoint came out 14 ps short::

    == summary, ss_100C_1v60, constraints/shimoni_func.sdc
    wns max -0.014
    tns max -0.014
    worst slack min 0.473
    worst setup slack in group clk: -0.014
    worst setup slack in group apb_clk: 6.219

The path is the bank select of P1 again, from ``u_trace_memory/out_tag[0]``
(``rtl/trace_memory.sv:121``) into ``u_mult_prev/qi_part[0][15]``
(``rtl/conj_multiplier.sv``), 7.51 of its 11.14 ns inside the multiplier. It
is within the 0.61 ns (5% of the period) asked of placement, and the repair
after the clock tree is expected to take it. A registered copy of the select
for each memory is the RTL fix if it is not.

C1 is the CI build of the same tree from a clean folder through global
placement, with the early sign-off run on its database::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 31 s
    PASS  constrained  19 of 19 items passed, 34 s
    PASS  sdc          23 of 23 items passed, 34 s
    PASS  exceptions   3 of 3 items passed, 34 s
    SIGNOFF PARTIAL shimoni (not signed off): 5 passed

The floorplan check passed on it with 0 failures: six macros in their planned
rows and orientations, channels of 42.32 and 54.74 um, 45.0% utilisation,
every pin group on its edge, no signal layer above met4, and 3,997 of 3,997
flops replaced by scan flops. The chains are not stitched yet, and the check
says so as an open item. The same check failed with 9 items on a DEF with one
SRAM rotated and ``clk`` moved (``orient/u_base_odd R0, planned MY``).

=====  ===========  =========  ====  ==================  =========
run    cells        WNS (ns)   util  core (um)           slew viol.
=====  ===========  =========  ====  ==================  =========
P2     73,923       >= 0       44.2  2186.38 x 1259.36   1
P3     74,422       -0.014     45.0  2186.38 x 1251.20   0
=====  ===========  =========  ====  ==================  =========

Not run: clock tree, routing, and every sign-off check that needs them.
