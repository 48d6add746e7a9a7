=====================================
C2 to C4: clock tree at W = 8
=====================================

C2 took the placed netlist of the time, with the leaf gates that Yosys's
``clockgate`` added (68 ``sdlclkp_2`` behind the four section gates), through
the clock tree. The section gates stood at the clock pin in the south channel.
Every ``clk`` sink was 6.41 to 7.59 ns from the pin at ss, with 1.18 ns of
skew, against the specification's 3.5 ns and 0.6 ns. Three things added up:
the pin's ``buf_2`` driver charging 430 um of wire up the channel (1.3 to
1.7 ns), a second gate level, and the delay buffers that the tree builder
adds to balance the two levels.

C3 is the same RTL synthesised without leaf gates. Registers with stage
enables map to enable flops, the area grows by 35,000 um2 (1.6%) and the
count falls to 75,415 cells. Placement got better, not worse::

    run   worst setup slack at placement (ss, ideal clocks)
    C2    -1.000 ns  u_mult_prev/qi_part[0][14]  (bank select, as in P3)
    C3    +0.360 ns

With a ``clkbuf_16`` at the clock pin, C3's tree spread over 4.21 to 4.82 ns
(skew 0.61 ns). Walking the latest path showed the section gate driving
650 um of wire to its tree's root (0.93 ns, 0.86 ns slew), so C4 moves the
gates into the band at the mouth of channel A and puts a ``clkbuf_16``
beside each. The variants below were built on C3's placement in one OpenROAD
session each, with placement parasitics at ss, and read over every ``clk``
register and SRAM clock pin.

=====================================================  ==============  =======  =======
tree builder settings                                  insertion (ns)  skew     buffers
=====================================================  ==============  =======  =======
clusters 30 in 100 um, one SRAM a cluster              3.20 - 3.98     0.79     340
clusters 20 in 60 um, buffers every 100 um             4.23 - 5.20     0.97     546
stock clusters, buffers every 200 um                   4.74 - 5.43     0.70     571
clusters 20 in 80 um                                   3.37 - 3.97     0.60     450
the same, ``repair_clock_nets`` at 150 um              5.17 - 8.18     3.01     504
the same, buffers every 300 um                         4.22 - 5.04     0.82     459
the same, no dummy loads                               3.32 - 3.96     0.64     346
the same, no dummy loads, buffers every 500 um         3.11 - 3.78     0.67     327
clusters 30 in 100 um, no dummy loads                  3.15 - 3.97     0.82     268
own root, each section's tree built alone              2.25 - 3.91     1.65     312
=====================================================  ==============  =======  =======

``configure_cts_characterization -max_slew`` (0.25 and 0.15 ns) and a
clock-path ``set_max_transition`` changed nothing. The flow uses the eighth
row. Its latest path at ss is the entry buffer (0.37 ns with the channel
wire), two root buffers (0.54 ns), the section gate and its driver (0.68 ns)
and four levels in the arithmetic section's tree (2.2 ns, with slews of 0.3
to 0.47 ns on the upper levels). We have not found a setting that brings it
under 3.5 ns. The insertion delay and skew stay open in the pending list.

The same runs found a flow fault. ORFS writes each stage's SDC with
``write_sdc``, and that copy lost the ``-to`` list of two crossing bounds, so
``set_max_delay 12.2 -from [get_clocks {apb_clk clk}]`` covered every path
from either clock. The repair after the tree then chased a 2.85 ns miss on
``apb_psel`` to ``u_apb_registers/config_scale[8]`` that no mode has. Every
stage now reads the project's SDC afresh (``flow/stage_ideal.sdc`` and
``flow/stage_built.sdc``), and with it the repair after C4's tree ended at
0.00 ns of setup slack and 43 hold buffers (first build of R1).
