=========================================
R1: first routed layout and sign-off run
=========================================

R1 is the first build of ``shimoni`` through the whole flow: scan stitching
after global placement, the clock tree of C4 (clusters of 20 in 80 um), global
routing with antenna repair, detailed routing, fill and GDS. It was built in
``build/pnr`` from commit 8f8a26a with the floorplan fix of 650ffb4, and the
complete sign-off run judged it in both modes at all three corners. Its first
global route overflowed by 69 GCells at the outer SRAM edges, where the tied
port-1 pins sit 2.76 um inside a GCell. The floorplan now places those edges
0.8 um inside one, and the second global route had no overflow.

Detailed routing took 29 minutes and ended with no violation. Five rounds of
antenna repair after it left one net, an SRAM data input, over its ratio.

Sign-off verdict::

    SIGNOFF FAIL shimoni (not signed off): 23 passed; failed: rtl, structure,
    antenna, slack, clocks, electrical, record

    FAIL  structure  constant_output: apb_prdata[16] and 9 more
                     unread_input: apb_pwdata[16] and 15 more
                     undriven: clk_entry_buffer.A, apb_clk_entry_buffer.A
                     drivers: apb_clk, clk
    FAIL  antenna    u_prev_odd/net3982 on met4 at u_prev_odd/u_sram/din0[28]
                     (ratio 11496.93, at most 11124.44)
    FAIL  electrical slew/func/ss_100C_1v60: 181 pins over; worst
                     u_base_odd/u_sram/addr0[8] 1.694 ns (at most 1.5)
                     capacitance/func/ss_100C_1v60: apb_pwdata[13] 206.7 fF
                     (at most 198.7); capacitance/func/tt_025C_1v80:
                     u_base_even/u_sram/dout0[23] 28.74 fF (at most 27.56)
    FAIL  slack      setup/func/ss_100C_1v60: -0.12986 ns,
                     u_trace_memory/out_tag[0] to u_mult_prev/qi_part[0][18]
                     setup/shift/ss_100C_1v60: -5.3342 ns, rst_n to
                     u_apb_registers/u_core_reset_sync/stage[0]/D
    FAIL  clocks     slew/func/tt_025C_1v80: 483.78 ps (at most 150),
                     u_apb_reset/stage[1]/CLK; 91 of 3997 pins over
    FAIL  rtl        97 of 4133 registers' next states differ from the RTL:
                     u_cordic_base.z_stage[2][2] and 96 more
    PASS  drc, lvs, routing, grid, ir, power, gatesim, equiv, crossings,
          corners, parasitics, constrained, sdc, exceptions, bench, coverage,
          mutants, placement, macros, size, design, lock, goals

Each failure has a cause and a fix in the flow or the configuration, and R2
carries all of them.

``structure``. The ORFS entry buffer moved the clock port to a new net and
left the tree on the net named ``clk``. In the written netlist a net named
after a port is that port, so the buffer and the pin both drove ``clk``. The
port now keeps its net and the loads move (``flow/pre_cts.tcl``). The constant
read-data bits and the unread write-data bits above bit 15 are by design: the
widest register other than ID has 16 bits. They are listed under
``[[allow]]``.

``antenna`` and ``electrical``. The SRAM inputs have a gate area of 0.06 um2
in the run-time LEF, and the nets into them ran up to 900 um on met3 and met4.
A ``buf_4`` beside each SRAM pin in use (``flow/sram_inputs.tcl``, 474 pins)
ends those routes on a standard cell. Input buffers that the placer pulled
away from their pins are moved back to them (``flow/port_buffers.tcl``).

``slack``. The func miss is the bank select of P1 and P3, 0.13 ns short with
sign-off's extraction while the flow's estimate showed 0.00. The repair now
aims 0.2 ns higher (``SETUP_SLACK_MARGIN``). The shift miss is the core-reset
level into the APB status synchroniser. In shift mode the pin's budget is 10 ns
of the 12.2 ns bound, and the reset tree took 5.4 ns to reach the flop. A
buffer of its own now takes the pin straight to it.

``clocks``. The tree builder left some registers on trunk nets beside the next
level's buffers. Those pins had slews up to 484 ps at tt. Each such group now
gets a ``clkbuf_8`` (``flow/clock_leaves.tcl``).

``rtl``. Synthesis removes the low bits of the CORDIC angle registers that the
quadrant fold and the angle table keep at 0 (48 registers), and the bits they
feed then have no proved match. Bench, gate simulation and ``equiv`` pass, so
they are listed under ``[[retimed]]``, and the random runs judge them.

``record``. No run had been recorded. R2 is run with ``--record``.

The project's checks on R1::

    clock_report (sign-off's SPEF)   ss clk 3.119 - 4.033 ns, skew 0.913 ns  FAIL
                                     ff clk 1.178 - 1.534 ns, skew 0.357 ns
                                     gated flops 3705 of 3997, 92.7 %
    hold_buffers                     84 buffers, 836 um2 of 486,361 um2, 0.17 %  PASS
    scan_shift                       1232 bits shifted through 9 chains, 0 wrong,
                                     but every chain clocked from clk_pin   FAIL
    four_state_reset --stitched      698 samples, none unknown, ID read ok  PASS

The scan check failed on the same port fault as ``structure``. Without
``--stitched`` the four-state check failed on ``scan_out``, which after
stitching shows the last flop of each chain, and data flops have no reset.
``clock_report`` with the flow's own extraction (``rcx_patterns.rules``)
gave 2.24 to 3.00 ns, 0.8 ns less than with sign-off's parasitics, so the
script now reads sign-off's SPEF.

Sign-off figures: setup slack at ss -0.130 ns (func), hold slack +0.044 ns
(ff), 96.07 mW in the workload's busy window, of which 41.34 mW is the SRAM
estimate, IR drop 0.06%, 80,014 placed cells, 497,460 um2 of cells, 2.06 m of
wire, no DRC or router violation. Timing through the SRAMs and their power are
estimates, because their Liberty is typical only.
