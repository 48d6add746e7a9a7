======================================================
R4: closure run with repair on the final global routes
======================================================

R4 is ``make signoff`` from a clean clone of the repository, built in its own
``build/pnr``. Its RTL, floorplan, placement and clock tree scripts are R3's,
and synthesis, placement and the tree gave the same database as R3 build 4:
the global-route trials below read the same figures on both to the
picosecond. What changed is the global-route hook
(``flow/post_global_route.tcl``), which repairs again on the final global
routes, and the ECO script, which no longer stops on a cell that it had to
keep (RSZ-3006 in R3).

Build 1
=======

Build 1 (commit fbb636e) stopped in global routing. Its hook buffered every
net over 250 um ahead of each repair round::

    [INFO FLW-0970] repair round 1: worst setup slack -0.838 ns, 3 slew and 1 load misses
    max displacement          350.4 u
    [INFO FLW-0970] repair round 2: worst setup slack -0.667 ns, 0 slew and 0 load misses
    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (152, 107) usage=65535 limit=2200

The first figure is the stock repair's result: it had reached +0.076 ns on
its own estimate, and its final incremental route gave back 0.91 ns in the
CORDIC band, as in R3. The wire-length limit buffered channel nets on
critical paths, and legalisation moved cells up to 350 um to make room.

Global-route trials on build 1's clock-tree database
=====================================================

Both trials ran ``do-5_1_grt`` on build 1's ``4_cts.odb`` in folders of
their own, with at most two repair rounds.

==========================  ===============  ===============  ===============
trial                       before antennas  after antennas   misses after
==========================  ===============  ===============  ===============
rounds only, 8 threads      +0.168 ns        +0.002 ns        88 slew, 3 load
329 nets over 500 um        +0.075 ns        -0.073 ns        26 slew, 2 load
buffered first, 4 threads
==========================  ===============  ===============  ===============

With the rounds only, the slew misses after antennas are the diodes and
loads of three long nets (driven by ``input134``, ``place3827`` and
``place3895``), each with a dozen or more
antenna diodes; 2,667 diodes went in over five iterations. Buffering the
long nets first left one of them (``input134``, a ``clkdlybuf4s15_1`` input
buffer with 25 diodes, 1.72 ns) but cost 0.075 ns of setup and put a new
load miss on an SRAM output. ``repair_design`` cannot follow the antenna
repair in the same step: on R3's clock-tree database it stopped with
EST-0104 (inconsistent parasitics state), with or without an incremental
route started first. A third trial repaired only the nets over their
limits after antennas, three nets found from the violator report, with
``rsz::repair_net_cmd`` inside an incremental route; it stopped with the same
EST-0104, with or without the parasitics estimated again first::

    [INFO FLW-0972] 3 nets over their limits after antennas: net3821 net133 net3889
    [ERROR EST-0104] inconsistent parasitics state

Build 2 takes the rounds only.

Build 2 and its sign-off
========================

Build 2 (commit 06820c0) reused build 1's synthesis, placement and clock
tree, since no input of those stages changed, and ran from global routing
on. Global routing gave the trial's figures again::

    [INFO FLW-0970] repair round 1: worst setup slack -0.838 ns, 3 slew and 1 load misses
    [INFO FLW-0970] repair round 2: worst setup slack 0.168 ns, 0 slew and 0 load misses
    [INFO FLW-0970] after antennas: worst setup slack 0.002 ns, 88 slew and 3 load misses

Detailed routing ended with no violation, and the router's antenna check
found none. Sign-off of the routed layout::

    SIGNOFF FAIL shimoni (not signed off): 26 passed; failed: slack; open: electrical
    OPEN  electrical slew/func/ss_100C_1v60: 133 pins over; worst ANTENNA_2196/DIODE 1.966 ns (at most 1.5)
          capacitance/func/ss_100C_1v60: 3 pins over; worst place3827/X 255.7 fF (at most 198.7),
          input134/X 118 fF (at most 100.7)
          (the same in mode shift)
    FAIL  slack pending/setup/func/ss_100C_1v60: nothing fails under the pending row
          shimoni:slack:setup/func/ss_100C_1v60: remove the row

The slack failure is only the pending row of R3's setup miss, which no
longer fails and is removed. Every slack item passed:

==========================  =============  =====================================================
item                        slack (ns)     path
==========================  =============  =====================================================
setup, func, ss             +0.209         ``u_cordic_base/x_stage[2][4]`` to ``x_stage[3][18]``
setup, shift, ss            +9.194         ``u_core_control/baseline_valid`` to the APB synchroniser
hold, func and shift, ff    +0.044         ``u_stream_input/out_x[29]`` to ``u_mult_base/qq_part[3][6]/SCD``
hold, tt                    +0.083         the same path
recovery, func, ss          +6.911         ``rst_n`` to the core reset synchroniser
removal, worst (ff)         +0.205         ``u_apb_reset/stage[1]`` to ``capture_request``
==========================  =============  =====================================================

The 133 slew pins lie on four nets, the diodes and loads of each (read from
sign-off's ``max_slew.rpt`` and the routed database):

================================  ================  =====  =======  ===============
driver                            cell              loads  diodes   extent (um)
================================  ================  =====  =======  ===============
``input134`` (``apb_pwdata[4]``)  clkdlybuf4s15_1   1      24       5 x 501
``place3827``                     buf_2             2      22       601 x 14
``place3895``                     buf_2             2      34       635 x 6
``u_unwrap_memory/place3547``     buf_4             1      44       1,225 x 19
================================  ================  =====  =======  ===============

At global route every net was within its limits before antenna repair; the
first three were over them after it, and the fourth is over at sign-off. No
timing repair runs after antenna repair. This is the
base's open electrical item, with the three attempts above (a wire limit on
every net, the long nets buffered first, and the nets repaired after antenna
repair, which stops with EST-0104). The production revision's
repair at 1.0 ns covers these nets.

Sign-off's other classes passed: DRC, LVS, antennas, equivalence, RTL,
crossings, gate simulation, clocks (clock-pin slew at tt 82.9 ps, port skew
0.321 ns on ``clk`` at ss), power (102.5 mW at tt on the workload, 41.3 mW
of it the SRAMs' estimate) and static drop (0.055% on VSS).

Project checks of build 2::

    clock_report  ss clk   3876 sinks  3.002 - 3.553 ns  skew 0.550  (insertion over 3.5: FAIL)
                  ss apb_clk 127 sinks 1.907 - 2.334 ns  skew 0.428
                  ff clk                1.165 - 1.324 ns  skew 0.159
                  gated flops 3705 of 3997, 92.7 %
    check_floorplan: 0 failed
    PASS hold buffers 13, 130 um2 of 503,458 um2 of cells, 0.03 % (limit 8.0 %)
    four_state: PASS 698 samples known through and after reset, ID read ok
    scan_shift: PASS 1232 bits through 9 chains
    views PASS: 15 views, 0 problems

The insertion delay is R3's within a picosecond, on the same tree and
placement, and stays open with its best figure.
