============================================================
R11, E7 and E8: the base and production ECO of release 1.3
============================================================

R11 builds the base again from R10's placement, with the clock sections
balanced more tightly, and E7 is the production ECO on it, with the nets
whose guides miss a pin routed globally again and repaired. E8 is the
production ECO on the same build again, with the nets that sign-off's SPEF
puts over the repair's target repaired as well; R11 and E8 are release
1.3. Both answer
what R10 and E6 left open (runs/r10.rst): R10's clock skew of 0.601 ns at
ss, and E6's transition of 1.136 ns on one net that its ECO left out of the
repair. The RTL, constraints and every stage up to placement are R10's (the
stamps of synthesis, floorplan and placement held), on the same machine, on
8 threads.

Changes
=======

Commit 97a72ef:

* ``flow/pre_cts.tcl``: each clock section takes as many delay stages in
  front of its gate as keep its latest sink within 0.06 ns after the tree's
  latest, where it took as many as fit below it. In R10 the port
  registers' section (``clk_common_4``, 33 sinks) got 4 stages for 4.9, so
  it came in 0.2 ns early at global route, and detailed routing brought it
  another 0.19 ns earlier. It now gets 5. The other sections keep their
  stages.
* ``eco/eco_guides.tcl`` (new, with ``eco/stale_nets.tcl``): a first
  session of ``make eco`` finds the nets whose guides miss a pin's access
  point, destroys their wires, routes them globally again and writes the
  start database; ``eco/eco.tcl`` then repairs them with every other net
  and routes them in detail. An incremental global route of those nets
  (marked by a pin taken off and put back) rerouted none of them, and a
  plain ``global_route`` on the routed block routed just those nets and
  gave each guides that reach every pin. It runs in a session of its own,
  since a session that has routed globally keeps only those nets' routes in
  memory and the repair estimates every net from the database's guides.
  ``eco/eco.tcl`` stops when any net's guides still miss a pin; run on
  R10's database without the first session, it stopped with the six nets
  named. A dry run of the repair on R10's database (``ECO_DRY_RUN``, 4
  threads) left 0 pins over the transition limit with global-route
  parasitics, where E6 had left 22.

Base build
==========

``make WORK=build/pnr final`` at commit 97a72ef ran from the clock tree on.
The tree step's balancing::

    [INFO FLW-0953] clk_common_4: latest sink 2.19 ns at ss, 5 delay stages
    [INFO FLW-0958] clk_common_4: latest sink 3.23 ns at ss after balancing

The clock sinks' arrivals at ss (OpenSTA on each stage's database, every
register and SRAM clock pin of ``clk``):

====================================  ==============  ==============
parasitics                            R10             R11
====================================  ==============  ==============
placement, after the tree step        2.878 - 3.319   2.962 - 3.319
global route (``5_1_grt.odb``)        2.928 - 3.363   2.984 - 3.354
sign-off's extraction (routed)        2.740 - 3.341   2.960 - 3.377
====================================  ==============  ==============

The port registers now read 2.985 to 3.176 ns routed (2.740 to 2.928 in
R10). Their section again came in about 0.17 ns earlier routed than at
global route, while the others moved by 0.05 ns or less; the cause was not
traced. The earliest sink is now in ``clk_unwrap``.

Global routing had no overflow, and the flow's last estimate before detailed
routing read +0.060 ns at ss. Stage times: tree 6 min, global routing and
repair 25 min, detailed routing 2 h 8 min with its antenna rounds, all on a
machine that also ran other jobs for parts of that time. The final stage
took three tries: the touch-up's detailed routing stopped with DRT-1231 on
``u_apb_registers/prdata[5]$_DFFE_PN0P_/RESET_B``, then on
``u_apb_registers/u_sweep_count_sync/stage[30]$_DFF_PN0_/RESET_B`` (R10's
pin), and the third try, with both pins' nets routed again, routed clean
(304, 81, 68 and 0 violations) in 14 min.

Base sign-off
=============

``make signoff-spef``, then ``make signoff-base`` (4 threads, folder
``build/signoff/full``, with ``--record``, 38 min) beside ``make
WORK=build/pnr signoff-checks``, ``make views`` and ``make eco``::

    PASS  electrical   19 of 19 items passed, 433 s
    PASS  slack        48 of 48 items passed, 441 s
    PASS  crossings    10 of 10 items passed, 504 s
    PASS  mutants      2 of 2 items passed, 1522 s
    PASS  drc          3 of 3 items passed, 2099 s
    SIGNOFF PASS shimoni: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.187 ns at ss in mode ``func`` (``u_cordic_base/y_stage[0][45]`` to
``u_cordic_base/y_stage[0][76]``), hold +0.038 ns at ff and +0.126 ns at tt
(``u_unwrap_memory/bin[53]`` to a scan input of ``u_mult_base``), shift-mode
setup +9.371 ns at ss. No pin over its slew, load or fanout limit. Sign-off's
slew listing, ordered by slack against each pin's Liberty limit, starts
with SRAM address pins (0.213 ns, where the SRAM model states 0.04 ns;
sign-off judges them at the design's 1.5 ns). Clock-pin slew at tt 78.2 ps at
most. Static drop 0.055% with every met5 strap fed. DRC, LVS and antenna
clean. Power 102.4 mW at tt on the workload (an estimate: the SRAMs' power
is what their Liberty states). Mutants 26 of 30 and 18 of 20, the same
survivors as R10. The figures were written to ``runs/signoff.csv``.

The project's clock report on sign-off's parasitics (``make
signoff-clock-report``)::

    corner clock     sinks     min     max    skew  earliest / latest sink
    ss     apb_clk     143   2.252   2.494   0.242  u_apb_registers/u_config_acknowledge_sync/stage[0]$_DFF_PN1_/CLK / u_apb_registers/prdata[28]$_DFFE_PN0P_/CLK
    ss     clk        3879   2.960   3.377   0.417  u_unwrap_memory/bin[6]$_DFFE_PP_/CLK / u_mult_prev/ii_part[0][17]$_DFFE_PP_/CLK
                         6   2.972   3.175          SRAM clk0 pins
    ff     apb_clk     143   0.839   0.921   0.082  ...
    ff     clk        3879   1.103   1.272   0.169  ...
    gated flops 3705 of 4016, 92.3 %
    clock_report: PASS

The project's checks (``make WORK=build/pnr signoff-checks``): floorplan
(0 failed), hold buffers (22, 0.04% of cell area), four-state (698
samples), scan shift (1,222 bits through 9 chains, chain lengths as in R10)
and idle power pass, and the 15 hand-off views passed their own check. Idle
power (``scripts/idle_power.py``, 62 min, the workload run 50 min in
Icarus) read 7.1% of full load for the standard cells (3.262 of 45.638 mW)
and 5.9% with the SRAMs' estimate (3.368 of 56.889 mW).

E7: the production ECO
======================

``make eco`` on R11's build (commit 97a72ef's ECO scripts, 8 threads) read
sign-off's SPEF of R11 and took 82 minutes in all, beside R11's sign-off and
checks. Its first session (``eco_guides.log``) found three nets whose guides
miss a pin and routed them globally again, with no overflow. One of them,
``u_mult_base/_00240_``, is on a driver that R11's touch-up sized; the
other two (``base_even_write_data[6]``, ``u_mult_base/_06698_``, both also
found in R10) were not traced. From the repair's summary (``eco_summary.log``)::

    base, signoff's SPEF
      ss_100C_1v60   setup +0.187 ns  hold +0.362 ns
      ff_n40C_1v95   setup +4.193 ns  hold +0.018 ns
      tt_025C_1v80   setup +3.580 ns  hold +0.106 ns
      transition pins over: 2557
    nets without wires at the start, routed in detail at the end: 3 (base_even_write_data\[6\], u_mult_base/_00240_, u_mult_base/_06698_)
    cells added 555, resized 607, moved 235; largest move 5 sites and 1 rows (scan_in_5_buffer)
    nets rerouted: 2555
    after repair, global-route estimate
      ss_100C_1v60   setup +0.061 ns  hold +0.407 ns
      ff_n40C_1v95   setup +4.160 ns  hold +0.051 ns
      tt_025C_1v80   setup +3.596 ns  hold +0.151 ns
      transition pins over: 0

The base's hold slack of +0.018 ns at ff is against the production
revision's 60 ps uncertainty. The detailed route after the repair went from
18,533 violations to 0 in nine iterations, and antenna repair took two more
rounds of routing (28, then 4 nets); it ended with no violation and no
antenna violation.

``make signoff-eco`` (4 threads, folder ``build/signoff/eco``, with
``--record``) failed the electrical check::

    FAIL  electrical   17 of 19 items passed, 621 s
        fail slew/func/ss_100C_1v60: 5 pins over; worst u_apb_registers/_861_/B 1.002 ns (at most 1), ANTENNA_1811/DIODE 1.002 ns (at most 1)
        fail slew/shift/ss_100C_1v60: 5 pins over; worst u_apb_registers/_861_/B 1.002 ns (at most 1), ANTENNA_1811/DIODE 1.002 ns (at most 1)
    SIGNOFF FAIL shimoni_eco (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record

Every pin over the limit is on ``net123``, which the input buffer
``input124`` (``buf_2``, at the south edge) drives about 520 um north to
``u_apb_registers/_861_``, ``u_apb_registers/place4245`` and two antenna
diodes. The ECO changed none of those cells (the base's DEF and E7's list
them with the same cells and places), and the net's wiring is the base's,
where the limit is 1.5 ns. The repair estimates unchanged nets from the
base's global routes and repairs to 0.8 ns (a 20% margin). On R11's
database at ss, with the ECO's constraints, ``report_checks`` through
``u_apb_registers/_861_/B`` gives ``input124/X`` a load of 0.097 pF with
the global-route estimate and 0.127 pF with sign-off's SPEF (falling slew
0.416 against 0.540 ns on that path), so the estimate reads the net about
a quarter lighter than it is and its slew under the repair's target.
Neither the net nor its cells are dont_touch. E6's net,
``u_section_enables/net4107``, is no longer over.

From sign-off's timing reports (``build/signoff/eco/timing``): setup
+0.219 ns at ss in mode ``func``, hold +0.049 ns at ff and +0.136 ns at tt
with the revision's 60 ps uncertainty, shift-mode setup +9.376 ns at ss.
The frozen layout is unchanged (``frozen`` passed). The project's checks
(``make signoff-eco``): ECO constraints and ECO changes pass (79,270 base
cells counted; 605 added and 607 resized, 1.53%; largest move 5 sites and
1 row; no macro or clock-tree cell changed), hold buffers 36 (0.07%),
four-state (698 samples) and scan shift (1,222 bits) pass. The 15 hand-off views pass their own
check. DRC, LVS and antenna are clean, static drop 0.055%, clock-pin slew
at tt 78.7 ps at most, no pin over its load limit, and sign-off's own change
figure is 1.46%. The figures were written to ``runs/signoff.csv``. The
project's clock report passes: skew 0.409 ns and insertion 2.961 to
3.369 ns at ss, 0.163 ns at ff, 92.3% of the flops gated. E7's idle-power
run was still running when this record was written; its result is not
recorded here.

E8: the production ECO judged by the SPEF
=========================================

Commit ae9d328 changes the ECO alone (``eco/eco.tcl``, ``eco/spef_nets.tcl``
new, ``eco/eco.mk``); no input of a base stage changed, and a check of
every base stamp on R11's build at that commit found each one held. With
sign-off's SPEF read, the ECO marks the signal nets that it may change
whose slew is over the repair's 0.8 ns target. After the first
global-route estimate, each marked net that the estimate reads lighter
than the SPEF is repaired from its driver pin in every round with the
target scaled by estimate / SPEF (a held driver is dont_touch meanwhile,
so its net is buffered). After the repair the ECO stops if a marked net's
slew, scaled back by the same ratio, is over 1.0 ns; before the repair the
same check must find every marked net that the SPEF puts over 1.0 ns.

A first dry run of the repair (``ECO_DRY_RUN``, 8 threads) checked the
marked nets against their scaled 0.8 ns target instead and stopped on four
nets 8 to 30 ps over it after the new cells were placed (for example
``u_cordic_prev/_12735_/Y``, 0.816 against 0.786 ns); those are within the
limit once scaled back, so the check now holds the limit, as the repair of
every other net is held after placement.

``make eco`` on R11's build at commit ae9d328 (8 threads) took 84 minutes.
The first session routed the same three nets globally again. From the
repair's summary (``eco_summary.log``)::

    nets over 0.80 ns in sign-off's SPEF: 1057
    of those, read lighter by the estimate: 745, margins 20.1-44.5 %; over the limit before the repair: 251 by the check, 251 in the SPEF
    round 1: 745 SPEF nets repaired at their scaled target, 140 drivers resized, 38 buffers
    round 1: 256 resized cells without room at the repair's size; 2 took a smaller drive, 254 their own cells
    round 2: 189 nets of held cells repaired again, 189 buffers
    round 2: 745 SPEF nets repaired at their scaled target, 0 drivers resized, 34 buffers
    round 3: 745 SPEF nets repaired at their scaled target, 0 drivers resized, 0 buffers
    hold endpoints mended by hand: 0; held cells: 259, 2 at a smaller drive, 257 at their own cells
    cells added 636, resized 712, moved 283; largest move 5 sites and 1 rows (scan_in_5_buffer)
    nets rerouted: 2943
    after repair, global-route estimate
      ss_100C_1v60   setup +0.061 ns  hold +0.407 ns
      ff_n40C_1v95   setup +4.160 ns  hold +0.050 ns
      tt_025C_1v80   setup +3.596 ns  hold +0.151 ns
      transition pins over: 0
    SPEF nets over the limit after the repair, estimate scaled by SPEF / estimate: 0

``net123`` (0.96 ns in the SPEF, 0.74 ns estimated) got a ``buf_4`` for
``input124``, two sites from its place. The detailed route went from
21,657 violations to 0 in 13 iterations, and antenna repair took two more
rounds of routing (27, then 8 nets); it ended with no violation and no
antenna violation.

``make signoff-eco`` (4 threads, folder ``build/signoff/eco``, with
``--record``, 35 minutes)::

    PASS  electrical   19 of 19 items passed, 720 s
    PASS  slack        48 of 48 items passed, 721 s
    PASS  frozen       6 of 6 items passed, 443 s
    PASS  drc          3 of 3 items passed, 2108 s
    SIGNOFF PASS shimoni_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.244 ns at ss in mode ``func`` (the path of R11's worst, in
``u_cordic_base``), hold +0.049 ns at ff and +0.138 ns at tt with the
revision's 60 ps uncertainty (``u_trace_memory/base_odd_data[17]`` to a
scan input of ``u_mult_base``), shift-mode setup +9.371 ns at ss. No pin
over its slew, load or fanout limit; sign-off's slew listing starts, as
R11's, with SRAM address pins (0.212 ns at ss, judged at 1.0 ns). Clock-pin slew at tt 78.8 ps at most. Static drop
0.055% with every met5 strap fed. DRC, LVS and antenna clean, frozen layout
intact, sign-off's own change figure 1.70%. Power 102.9 mW at tt on the
workload (an estimate, as R11's). The figures were written to
``runs/signoff.csv``.

The project's clock report on sign-off's parasitics passes: skew 0.407 ns
and insertion 2.966 to 3.373 ns at ss, 0.163 ns at ff, 92.3% of the flops
gated. The project's checks (``make signoff-eco``): ECO constraints pass;
ECO changes pass (79,270 base cells counted, 710 added with the antenna
diodes and 712 resized, 1.79% against 3%; 283 other cells moved, largest
move 5 sites and 1 row; no macro or clock-tree cell changed); hold buffers
36 (0.07%), four-state (698 samples) and scan shift (1,222 bits through 9
chains) pass, and the 15 hand-off views pass their own check.
Idle power (``scripts/idle_power.py``, 52 min, the workload run 41 min in
Icarus) read 7.1% of full load for the standard cells (3.263 of 46.197 mW)
and 5.9% with the SRAMs' estimate (3.369 of 57.449 mW). ``make
signoff-eco`` exited 0.

Release runs
============

``signoff run signoff/shimoni.toml -D work=pnr -j 4 --release --out
build/signoff/release_base`` on R11's build, beside E7's sign-off, and
again at commit ae9d328 after E8's::

    SIGNOFF PASS shimoni: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both gave this line; the second's record of the figures against
``runs/signoff.csv`` passed (23 items).

``signoff run signoff/shimoni_eco.toml -D work=pnr -j 4 --release --out
build/signoff/release_eco`` on E7, started beside ``make signoff-eco``,
failed the same electrical items as E7's sign-off. The same run on E8, at
commit ae9d328, beside E8's ``make signoff-eco``::

    SIGNOFF PASS shimoni_eco: 31 passed; not applicable: rebuilt, levels, faults

Its record of the figures against ``runs/signoff.csv`` passed.

Open
====

* The port registers' section came in about 0.17 ns earlier routed than at
  global route in R10 and R11; the cause was not traced.
* The ECO's SPEF margins take the ratio of estimate to SPEF of a marked
  net in the base and apply it to the net as repaired; a rerouted net may
  read differently. E8's sign-off found no pin over 1.0 ns, so no case of it
  was seen.
