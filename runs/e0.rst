=====================================================
E0: size of the production ECO on R2's routed layout
=====================================================

The production revision keeps the base's routed layout and meets revised
rules: 60 ps of hold uncertainty on every clock in both modes (base 40 ps)
and a maximum transition of 1.0 ns (base 1.5 ns). E0 times R2's routed
database against the revised constraints (``constraints/eco/``) before any
change, to see whether the repair fits in 3% of the base's instances.

Method
======

``eco/measure.tcl`` reads R2's ``6_final.odb`` with sign-off's extracted SPEF
of each corner, in the order sign-off uses (constraints, propagated clocks,
then parasitics), one OpenROAD session per mode and corner, single-threaded.
It writes the worst slacks, every hold endpoint under 50 ps and every pin over
the transition limit, with the net's driver, loads and source through buffers
and inverters. ``eco/size.py build/eco/e0`` classes and counts them. A net is
a scan-enable net when its source is ``scan_en`` or most of its loads are
``SCE`` pins, a reset net when its source is a reset port or synchroniser or
most loads are ``RESET_B``/``SET_B``, CORDIC control when it lies in
``u_cordic_*`` and comes from a ``valid`` register or mostly drives ``DE``
pins, and a clock net when it carries the clock. Timing through the SRAMs
uses their typical-only Liberty, so those figures are estimates. Each session
took 21 to 25 s.

Counts
======

=======================================  ==========  ==========
item                                     func        shift
=======================================  ==========  ==========
nets over 1.0 ns at ss_100C_1v60         184         184
  scan enable                            3           3
  resets                                 0           0
  CORDIC control                         1           1
  clock                                  0           0
  others                                 180         180
pins over 1.0 ns at ss                   1,234       1,234
worst transition at ss (ns)              1.580       1.580
hold endpoints failing, ff_n40C_1v95     0           0
hold endpoints failing, tt_025C_1v80     0           0
worst hold slack, ff (ns)                +0.039      +0.039
worst hold slack, tt (ns)                +0.109      +0.109
worst setup slack, ss (ns)               +0.211      -3.172
=======================================  ==========  ==========

The three scan-enable nets are buffered branches of ``scan_en`` (79, 23 and
20 ``SCE`` loads), and the CORDIC net is the ``u_cordic_base/valid[8]``
enable branch (23 ``DE`` loads). Most of the others are short nets on one or
two small drivers (``nand2_1``, ``xor2_1``, ``o21ai_0``, the ``sedfxbp_1``
outputs in the multipliers). Several carry many antenna diodes: the
``apb_pwdata[2]`` input net has 22 and the ``enable_arith`` clock-gate
enable 37. The worst pin, 1.58 ns, is R2's open APB read-data item
(``output201/A``). The shift-mode setup miss is R2's other open item, the
reset pin into the APB core-reset status synchroniser, which no layout change
can meet.

With 60 ps the worst hold slack falls by 20 ps to +0.039 ns at ff, on a scan
input (``u_trace_memory/prev_even_data[7]/SCD``). The base flow repairs hold
with a margin of 50 ps, which covers the revision, so R2 needs no hold buffer.

Budget
======

The counted instances are the placed cells without fill, taps and decaps,
as in the R2 record: 75,811 logic cells (417 of them in the clock tree) and
2,237 antenna diodes, 78,048 in all, so 3% allows 2,341 instances added or
resized. Macros (6), taps (13,975) and fill and decaps (102,028) are not
counted. The transition misses need at least a larger driver or a buffer on
each of the 184 nets, 0.24% of the instances, and a few more on the long
scan-enable branches. The ECO fits in 3% on R2 (run E1, with the repair's
margins, changed 1.3%).
