===================================
C5 to C7: clock tree built by level
===================================

C5 to C7 rebuild the clock tree and global route on R2's placement (the RTL
of commit 60dc587), each in its own folder with the flow of that attempt.
Nothing was routed in detail or extracted, so every figure below comes from
global-route parasitics. Insertion delay and skew are from
``scripts/clock_report.py --parasitics global_route``. Clock-pin slew, slack
and the enable paths come from an STA session at each corner with the same
parasitics and ``constraints/shimoni_func.sdc``.

Cause
=====

R2's latest sink was the ``u_base_even`` SRAM clock pin, 4.25 ns at ss with
global-route parasitics. Walking its path shows where the time went::

    clk_entry_buffer          0.11 -> 0.45   pin to the channel mouth
    clkbuf_0/1 (entry tree)   0.45 -> 0.96   the gates taken as macro sinks
    delaybuf_11, _12          0.96 -> 1.39   latency balancing of the gates
    u_gate_front + driver     1.39 -> 2.04
    delaybuf_6 to _10         2.04 -> 3.20   macro tree balanced to registers
    clkbuf_0/1 (front tree)   3.20 -> 4.22   fanout 35, slew 0.41 ns
    u_base_even/u_sram/clk0           4.25

The tree builder balanced the SRAM tree against the register tree of the
same gate and the gates against each other by chains of ``clkbuf_16``,
1.6 ns in all on this path. With the gates moved to their sections' centres
and the balancing turned off (``-delay_buffer_derate 0
-no_insertion_delay``), it still put three levels of H-tree between the entry
buffer and the gates, and the skew rose to 3.2 ns (placement parasitics), so
no further setting of the builder was tried.

Fix
===

``flow/pre_cts.tcl`` now builds both trees before the CTS step, and that
step's ``clock_tree_synthesis`` is pointed at a net with one load, so it adds
nothing. Sinks are grouped bottom up by halving along the longer side: leaves
of up to 16 pins within 70 um, regions, branches and halves above them, until
a section's driver has at most four children. Heavy nets are driven by a
``clkinv_8`` into a ``clkinv_16`` rather than a ``clkbuf_16``. Each gate
stands at the centre of its section's top level, with such a pair beside it.
The ungated registers form groups with a ``clkbuf_16`` in place of the gate.
Sections are then timed at ss with placement parasitics and the early ones
get ``clkbuf_16`` stages in front of them. The budget is derived in the
specification (Floorplan, Clock insertion budget).
``flow/clock_leaves.tcl`` is gone, since no register hangs on an upper net.

C5 hung the latest sections on one shared entry net and the others on taps.
Its latest path (arith, 3.66 ns) reached the gate at 0.86 ns, because the
entry net ran across the band and gave the gates a 0.55 ns slew, and then
spent 0.57 ns in the gate. The ungated registers fell into seven groups that needed six to eight
delay stages each.

C6 gave every section root a pair of its own behind a shared entry pair,
split the ungated registers at the middle of their spread (two groups), and
balanced inside each section from the top down: a child whose earliest leaf
came in more than 0.3 ns ahead of the section's latest took delay stages.
It ended 11 ps over the limit, on the arith path, which now passed two pairs
before its gate.

C7 puts the latest section's pair on the clock pin itself and keeps the
others behind the shared entry pair. That met every clock item at global
route. C7 was built a second time with the final script, which adds the leaf
check below, and gave the same figures.

==========================================  ===============  =============  =============  =============  =============
figure                                      R2, sign-off     R2, global     C5             C6             C7
==========================================  ===============  =============  =============  =============  =============
clk insertion at ss (ns)                    3.504 - 4.161    3.566 - 4.254  3.256 - 3.659  3.112 - 3.511  3.030 - 3.441
clk skew at ss (ns)                         0.658            0.688          0.403          0.399          0.412
SRAM clock pins at ss (ns)                  --               4.086 - 4.254  3.279 - 3.517  3.127 - 3.348  3.091 - 3.307
clk insertion at ff (ns)                    1.293 - 1.559    1.390 - 1.663  1.282 - 1.458  1.241 - 1.408  1.199 - 1.369
clk skew at ff (ns)                         0.266            0.273          0.176          0.168          0.170
apb_clk insertion at ss (ns)                --               1.677 - 1.936  1.784 - 2.059  1.779 - 2.057  1.796 - 2.067
clock pins over 150 ps at tt                33 (246 ps)      50 (371 ps)    0 (89 ps)      0 (89 ps)      0 (89 ps)
setup slack, func, ss (ns)                  +0.211           +0.133         +0.069         +0.119         +0.007
hold slack, ff (ns)                         +0.054           +0.057         +0.053         +0.047         +0.060
gate enable setup slack at ss (ns)          --               --             +7.46          +7.73          +7.65
global-route overflow                       0                0              0              0              0
clock buffers and inverters                 --               413            989            958            952
hold buffers after the tree                 --               51             4              18             27
standard-cell area (um2)                    492,527          492,412        506,068        504,895        505,109
==========================================  ===============  =============  =============  =============  =============

R2's sign-off figures are from its record, on sign-off's SPEF. The tt slew
counts of R2 at global route and of C5 to C7 include the six SRAM clock pins,
sign-off's count only register pins. The enable slack is the worst of the
four gates' ``GATE`` pins. Slack through the SRAMs rests on their
typical-only Liberty and is an estimate.

``clock_report.py`` on C7's global-route database::

    ss     clk        3876   3.030   3.441   0.412  u_scaler/product_sum[21]$_DFFE_PP_/CLK / u_stream_input/out_x[8]$_DFFE_PP_/CLK
                         6   3.091   3.307          SRAM clk0 pins
    ff     clk        3876   1.199   1.369   0.170  u_scaler/product_sum[21]$_DFFE_PP_/CLK / u_stream_input/out_x[8]$_DFFE_PP_/CLK
    gated flops 3705 of 3997, 92.7 %
    clock_report: PASS

What stays open
===============

* C7's setup slack at global route is +0.007 ns, against R2's +0.133 ns. The
  worst path runs from a ``front`` flop (``u_trace_memory/out_tag[0]``) to an
  ``arith`` flop. The two sections now part at the clock pin, so the 5%
  derates act on about 3 ns of clock path with no common part, which costs
  0.3 ns on every path between sections. Detailed routing and extraction
  are still to show it.
* The tree has 952 clock cells against R2's 413, and 12,700 um2 more cell
  area (2.6%). Halving at the median leaves many leaves with only a few
  pins (640 leaves for 4,003 pins). Idle power was not measured.
* The 0.05 ns between the latest sink and the specification's 3.5 ns leaves
  little for detailed routing.
* Non-default rules on the trunk were not tried.
* The shift-mode miss on ``rst_n`` into the APB status synchroniser stays
  on this RTL (-2.84 ns at ss, global route). The RTL of run R3 starts that
  crossing at a ``clk`` flop instead.
* The runs used R2's placement of the old RTL. The script finds gates,
  sinks and SRAMs by query and ends with an error (FLW-956) if any register
  or SRAM clock pin is not on a leaf. On R2's own tree that check reported
  4,003 such pins and stopped.
