=====================
Shimoni-SE interface
=====================

This is what a neighbouring block, the host and a testbench see of
``shimoni``. The arithmetic behind the strain values is in the Shimoni-SE
specification, section Function. All timing below is in rising edges of the
named clock.

Ports
=====

=====================  =====  =========  ========  ============================================
port                   dir    width      clock     function
=====================  =====  =========  ========  ============================================
``clk``                in     1                    core clock, 81.92 MHz
``rst_n``              in     1          async     core reset, active low
``s_axis_tdata``       in     32         clk       ``{Q[15:0], I[15:0]}``, signed
``s_axis_tvalid``      in     1          clk       beat present
``s_axis_tlast``       in     1          clk       last beat of a sweep (bin 1023)
``m_axis_tdata``       out    32         clk       ``{quality[7:0], strain[23:0]}``, strain signed
``m_axis_tvalid``      out    1          clk       output beat present
``m_axis_tlast``       out    1          clk       copy of the input beat's TLAST
``apb_clk``            in     1                    APB clock, 50 MHz, asynchronous to ``clk``
``apb_rst_n``          in     1          async     APB reset, active low
``apb_psel``           in     1          apb_clk   APB select
``apb_penable``        in     1          apb_clk   APB access phase
``apb_pwrite``         in     1          apb_clk   write
``apb_paddr``          in     8          apb_clk   byte address
``apb_pwdata``         in     32         apb_clk   write data
``apb_prdata``         out    32         apb_clk   read data
``apb_pready``         out    1          apb_clk   ready
``apb_pslverr``        out    1          apb_clk   error
``test_mode``          in     1          static    0 in functional use
``scan_en``            in     1          static    scan shift enable, 0 in functional use
``scan_in``            in     9                    scan chain inputs (chain 8 on ``apb_clk``)
``scan_out``           out    9                    scan chain outputs
=====================  =====  =========  ========  ============================================

Output stream
=============

Every accepted input beat gives one output beat exactly 26 + W/2 = 30 ``clk``
edges later (the edge that samples it downstream), with the same TLAST. There
is no back-pressure. ``m_axis_tdata`` is 0 whenever the specification's
zeroing rules apply, and ``m_axis_tvalid`` is low in every other cycle.
Outputs never leave while the core is in reset.

A beat is accepted when ``s_axis_tvalid`` is high, the core is out of reset,
and the input is not dropping. The input drops every beat from the release of
the core reset up to and including the first beat with TLAST. The core's
internal reset is released at the second rising edge of ``clk`` after
``rst_n`` rises. Beats sampled at those two edges are ignored entirely, and
a TLAST among them does not end the dropping.

Registers
=========

Byte addresses on ``apb_paddr``. Reads of unused bits return 0.

=======  ===========  ======  ===========  ===================================================
offset   name         access  reset        fields
=======  ===========  ======  ===========  ===================================================
0x00     ID           R       0x53480100   block identifier
0x04     CTRL         W       0            bit 0 CAPTURE: write 1 to request a baseline capture
0x08     THRESHOLD    RW      0x00000040   bits 7:0 fade threshold (quality units)
0x0C     SCALE        RW      0x0000030C   bits 15:0 strain scale, unsigned
0x10     STATUS       R/W1C   see below    bit 0 BASELINE_VALID (R), bit 1 CAPTURE_BUSY (R),
                                           bit 2 CORE_RESET (R), bit 3 LENGTH_ERROR (W1C),
                                           bit 4 GAP_ERROR (W1C)
0x14     SWEEP_COUNT  R       0            bits 15:0 number of TLAST beats accepted, wrapping
=======  ===========  ======  ===========  ===================================================

CTRL reads 0. After an APB reset the slave answers no transfer until its
synchronisers have filled, so the first STATUS read shows the core's state
(baseline valid, capture acknowledge, core in reset) and SWEEP_COUNT the
core's count.

CORE_RESET follows the core's internal reset through a two-flop synchroniser
on ``apb_clk``. It reads 1 from two or three ``apb_clk`` edges after ``rst_n``
falls until two or three ``apb_clk`` edges after the core's release, which is
the second ``clk`` edge after ``rst_n`` rises.

Transfers and errors
--------------------

The slave has no wait states once its synchronisers have filled after an APB
reset (see below). ``apb_pready`` is then high in every access phase.
``apb_prdata`` and ``apb_pslverr`` are registered at the setup phase (``psel``
high, ``penable`` low) and held through the access phase.
A read returns the register value at that setup edge. A write takes effect at
the end of the access phase, unless it answers an error.

The transfer answers ``apb_pslverr`` and has no effect when:

* the address is not one of the six above, or ``paddr[1:0]`` is not 0;
* it writes ID or SWEEP_COUNT;
* it writes CTRL with bit 0 set while CAPTURE_BUSY or CORE_RESET is 1, as
  seen at the setup phase.

Writing CTRL with bit 0 clear, and writing STATUS, never answers an error.
Reads of every mapped register succeed.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - Capture requested while one is in progress
     - PSLVERR, no effect. The first request goes on.
   * - Capture requested while the core is in reset
     - PSLVERR, no effect, once CORE_RESET reads 1.
   * - Capture requested after ``rst_n`` falls and before CORE_RESET reads 1
     - Accepted. The request stays, and the core captures on the first complete sweep after its release.
   * - Capture requested, core reset before the capture sweep starts
     - The request stays. The core captures on the first sweep after its release.
   * - Capture sweep with a protocol error
     - BASELINE_VALID stays 0, CAPTURE_BUSY stays 1, and the next sweep captures again.
   * - APB reset while a capture is requested or running
     - The request is withdrawn. A capture sweep that has started finishes, and sets BASELINE_VALID if it is good. No capture starts without a request.
   * - THRESHOLD or SCALE written mid-sweep
     - The sweep in progress keeps its settings. The new value applies from the first sweep whose bin 0 arrives 64 clk cycles or more after the write's access phase. A sweep starting sooner takes either the old or the new value, whole. A capture request has the same 64-cycle bound.
   * - Second write while the first is in transfer
     - Both complete. The core gets the latest values in a later transfer, in effect from the first sweep that starts 256 clk cycles or more after the last write. Reads return the latest written.
   * - Sticky error set in the same APB cycle as its W1C
     - The bit stays set (the new error is kept).
   * - Read of SWEEP_COUNT while it changes
     - Either the old or the new count.
   * - Unwrap write meets a read on its bank
     - The write waits one cycle in the bank's hold register. It is never lost.
   * - Core reset alone
     - Pipeline, outputs, baseline valid, capture state and count are cleared. Registers on the APB side keep their values and are sent to the core again, in effect from the first sweep that starts 256 clk cycles or more after ``rst_n`` rises. Outputs are zero until a new capture. Sticky errors are not set by the reset.
   * - APB reset alone
     - THRESHOLD, SCALE, sticky errors and the capture request return to reset values. The defaults reach the core and apply from the first sweep that starts 256 clk cycles or more after ``apb_rst_n`` rises. Errors in the stream during the APB reset, and in the four ``apb_clk`` cycles after it, may be lost. The stream runs on.
   * - Access in the first APB cycle after ``apb_rst_n`` rises
     - The transfer waits (``apb_pready`` low) until the slave is out of reset and its synchronisers have filled. ``apb_pready`` rises at the seventh ``apb_clk`` edge after ``apb_rst_n`` rises, and the transfer then completes normally. A capture request among them is refused only if CAPTURE_BUSY or CORE_RESET is 1 by then.
   * - Beat in the first cycle after ``rst_n`` rises
     - Dropped, as is every beat up to the first TLAST.
   * - Core reset alone after an odd number of error events
     - The core's toggle returns to 0 while the APB side holds 1. The change is ignored, because CORE_RESET is seen first. The sticky bits keep their values and no new error is reported.
   * - APB reset alone after an odd number of error events
     - The sticky bits clear. The toggle levels that the synchronisers fill with after the reset are taken as seen, so no error is reported.
   * - Both resets together in mid-traffic
     - Both sides return to their reset values. Beats are dropped up to and including the first TLAST after ``rst_n`` rises, and outputs stay zero until a new capture.

Each reset pin must be held low for at least four cycles of its own clock with
that clock running: ``rst_n`` for 48.8 ns, ``apb_rst_n`` for 80 ns.

Test mode
=========

With ``test_mode`` high, the reset pins drive the flops directly and the clock
gates pass every edge while ``scan_en`` is high. In mode ``shift`` both clocks
run at 40 ns with ``scan_en`` high. ``scan_in[i]`` enters chain i and
``scan_out[i]`` leaves it. Chains 0 to 7 are on ``clk`` and chain 8 is on
``apb_clk``. The RTL ties the scan outputs low, and the flow stitches the
chains.
