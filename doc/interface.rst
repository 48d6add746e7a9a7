=====================
Shimoni-SE interface
=====================

This is what a neighbouring block, the host and a testbench see of
``shimoni``. The arithmetic behind the strain values is in the Shimoni-SE
specification, section Function. All timing below is in rising edges of the
named clock. The three revisions of the block behave alike, except that the
release 2.0 revision (``shimoni_eco2``) has one register more, FADE_COUNT.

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
0x00     ID           R       see below    bits 31:16 block identifier 0x5348, bits 15:8
                                           revision, bits 7:0 zero
0x04     CTRL         W       0            bit 0 CAPTURE: write 1 to request a baseline capture
0x08     THRESHOLD    RW      0x00000040   bits 7:0 fade threshold (quality units)
0x0C     SCALE        RW      0x0000030C   bits 15:0 strain scale, unsigned
0x10     STATUS       R/W1C   see below    bit 0 BASELINE_VALID (R), bit 1 CAPTURE_BUSY (R),
                                           bit 2 CORE_RESET (R), bit 3 LENGTH_ERROR (W1C),
                                           bit 4 GAP_ERROR (W1C)
0x14     SWEEP_COUNT  R       0            bits 15:0 number of TLAST beats accepted, wrapping
0x18     FADE_COUNT   R       0            bits 10:0 COUNT, faded bins of the last published
                                           sweep (0 to 1,024), bits 31:16 SWEEP, that sweep's
                                           number. Release 2.0 revision only.
=======  ===========  ======  ===========  ===================================================

The ID word tells the revisions apart:

=================  ================================  ==========  ===========
revision           use                               ID          FADE_COUNT
=================  ================================  ==========  ===========
``shimoni``        engineering samples               0x53480100  none
``shimoni_eco``    production                        0x53480100  none
``shimoni_eco2``   release 2.0                       0x53480200  at 0x18
=================  ================================  ==========  ===========

In the base and production revisions 0x18 is an unmapped address, so a read
or write there answers PSLVERR and has no effect. Software should check the
revision byte of ID before it reads FADE_COUNT.

CTRL reads 0. After an APB reset the slave answers no transfer until its
synchronisers have filled, so the first STATUS read shows the core's state
(baseline valid, capture acknowledge, core in reset) and SWEEP_COUNT the
core's count.

CORE_RESET follows the core's internal reset through a two-flop synchroniser
on ``apb_clk``. It reads 1 from two or three ``apb_clk`` edges after ``rst_n``
falls until two or three ``apb_clk`` edges after the core's release, which is
the second ``clk`` edge after ``rst_n`` rises.

CORE_RESET and BASELINE_VALID cross in two flops, and SWEEP_COUNT in three.
Counting ``apb_clk`` edges from the first one after the change on the core
side (``rst_n`` falling, the core's release, or edge E + 1 after the edge E
that takes a TLAST), reads of CORE_RESET and BASELINE_VALID set up at the
first two return the old value, the third either, and later ones the new
value. A count that moves at edge E + 1 is read one edge later: the first
three return the old count, the fourth either, and later ones the new count.
After ``rst_n`` falls, SWEEP_COUNT reads 0 from the read at which CORE_RESET
reads 1. An error bit is set for reads set up at the sixth
``apb_clk`` edge after the ``clk`` edge that follows the offending beat (for a
gap, the first idle cycle), or later, and may be at the fifth. A length error
that comes four ``clk`` cycles or less after another is reported up to two
``clk`` cycles later. After a good capture sweep whose TLAST is taken at edge E,
CAPTURE_BUSY reads 0 in reads set up 240 ns or more after E, and never before
BASELINE_VALID reads 1.

Transfers and errors
--------------------

The slave has no wait states once its synchronisers have filled after an APB
reset (see below). ``apb_pready`` is then high in every access phase.
``apb_prdata`` and ``apb_pslverr`` are registered at the setup phase (``psel``
high, ``penable`` low) and held through the access phase.
A read returns the register value at that setup edge. A write takes effect at
the end of the access phase, unless it answers an error.

The transfer answers ``apb_pslverr`` and has no effect when:

* the address is not one of the registers above (0x18 is one only in the
  release 2.0 revision), or ``paddr[1:0]`` is not 0;
* it writes ID, SWEEP_COUNT or FADE_COUNT;
* it writes CTRL with bit 0 set while CAPTURE_BUSY or CORE_RESET is 1, as
  seen at the setup phase.

Writing CTRL with bit 0 clear, and writing STATUS, never answers an error.
Reads of every mapped register succeed.

Fade count
----------

FADE_COUNT exists in the release 2.0 revision only. It lets the host judge a
sweep without reading its 1,024 quality bytes. COUNT is the number of bins
of the sweep, bin 0 to bin 1023, that faded in the sense of the Shimoni-SE
specification, Step 6 (q below the THRESHOLD copy that the sweep itself
uses). SWEEP is the value that SWEEP_COUNT took at that sweep's TLAST.
Both fields are loaded together.

Only a measurement sweep publishes its count: a baseline existed at its bin
0, it is not a capture sweep, and its bin 1023 carries TLAST with no protocol
error before it. A capture sweep, a sweep before a baseline exists, and a
sweep with a gap or length error publish nothing, and FADE_COUNT keeps its
value. SWEEP_COUNT counts every sweep and moves first, so the host must pair
a count with its sweep by SWEEP, not by the order of its reads. For example,
after measurement sweep 7, a capture sweep (8) and measurement sweep 9,
SWEEP_COUNT reads 9 while FADE_COUNT still shows sweep 7 for about 230 ns,
and then shows sweep 9. SWEEP wraps with SWEEP_COUNT.

Let E be the ``clk`` edge that samples the TLAST beat of a measurement
sweep. SWEEP_COUNT's core register moves at edge E + 1, and the count is
published at edge E + 18. It then crosses through a three-flop synchroniser.
Counting ``apb_clk`` edges from the first one after edge E + 18, a read whose
setup edge is one of the first four returns the previous value, the fifth
returns the previous or the new value, and every later one returns the new
value. So a read set up more than 320 ns after E returns the new count. For
a host that polls this gives a simple rule. When a read of SWEEP_COUNT
returns N, a read of FADE_COUNT set up 14 ``apb_clk`` cycles (280 ns) or more
later returns the count of sweep N or of a later sweep, if sweep N was a
measurement sweep and no reset of either side came after it.

FADE_COUNT reads 0 after either reset until the first count published after
it has been copied. After a core reset that takes a capture and a
measurement sweep. The cases where the register meets a reset or an
irregular stream are in the second table of Where requests meet.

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
     - Accepted. The request stays, and the core captures on the first sweep whose bin 0 arrives at the fifth ``clk`` edge after ``rst_n`` rises or later, and 64 ``clk`` cycles or more after the write.
   * - Capture requested, core reset before the capture sweep starts
     - The request stays. The core captures on the first sweep whose bin 0 arrives at the fifth ``clk`` edge after ``rst_n`` rises or later, and 64 ``clk`` cycles or more after the write.
   * - Capture sweep with a protocol error
     - BASELINE_VALID stays 0, CAPTURE_BUSY stays 1, and the next sweep captures again.
   * - APB reset while a capture is requested or running
     - The request is withdrawn. A capture sweep that has started finishes, and sets BASELINE_VALID if it is good. No capture starts without a request. A request written after the reset gets a capture sweep of its own, which starts after the write.
   * - THRESHOLD or SCALE written mid-sweep
     - The sweep in progress keeps its settings. The new value applies from the first sweep whose bin 0 arrives 64 clk cycles or more after the write's access phase. A sweep starting sooner takes either the old or the new value, whole. A capture request has the same 64-cycle bound.
   * - Second write while the first is in transfer
     - A write is in transfer when it comes less than 64 ``clk`` cycles after another write or after the release of either reset. Both complete. The core gets the latest values in a later transfer, in effect from the first sweep that starts 256 clk cycles or more after the last write. Reads return the latest written.
   * - Sticky error set in the same APB cycle as its W1C
     - The bit stays set (the new error is kept).
   * - Read of SWEEP_COUNT while it changes
     - Either the old or the new count.
   * - Unwrap write meets a read on its bank
     - The write waits one cycle in the bank's hold register. It is never lost.
   * - Core reset alone
     - Pipeline, outputs, baseline valid, capture state and count are cleared. Registers on the APB side keep their values and are sent to the core again, in effect from the first sweep that starts 256 clk cycles or more after ``rst_n`` rises. Outputs are zero until a new capture. Sticky errors are not set by the reset. An error less than six ``clk`` cycles before ``rst_n`` falls may be lost, and a length error that comes four ``clk`` cycles or less after another, less than eight.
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

The release 2.0 revision adds these cases for FADE_COUNT. E is the ``clk``
edge that samples the TLAST beat of a measurement sweep, as in Fade count
above.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - Read of FADE_COUNT in the cycle of a copy
     - The previous or the new value, never a mix. COUNT and SWEEP are loaded
       at one ``apb_clk`` edge and the read data is registered at the setup
       edge.
   * - SWEEP_COUNT and FADE_COUNT read one after the other as a sweep ends
     - SWEEP_COUNT shows the new number about 230 ns before FADE_COUNT shows
       the sweep's count, so a read between them returns SWEEP_COUNT = N with
       the count of an earlier sweep. The two are paired by SWEEP, never by
       the order of the reads.
   * - Back-to-back sweeps
     - Every measurement sweep publishes. Each count stays readable for at
       least 12.46 us (1,024 ``clk`` cycles less two ``apb_clk`` cycles), and
       for about 15.6 us at the FFT's rate of one sweep every 1,280 cycles. A
       host that reads less often misses counts and sees the gap in SWEEP.
   * - Capture sweep or errored sweep between measurement sweeps
     - SWEEP_COUNT counts it, FADE_COUNT does not change. After measurement
       sweep N, a capture or errored sweep N + 1 and measurement sweep N + 2,
       FADE_COUNT goes from sweep N straight to sweep N + 2. The measurement
       sweep right after a capture publishes, even with no gap between them.
   * - Bin 1023 without TLAST, then idle cycles and a late TLAST
     - Nothing is published. The beat after bin 1023 sets LENGTH_ERROR, the
       late TLAST ends the sweep and advances SWEEP_COUNT, and FADE_COUNT
       keeps its value. A sweep with an early TLAST or a TVALID gap
       publishes nothing either.
   * - THRESHOLD written mid-sweep
     - The count uses the THRESHOLD copy of the sweep itself, the one its fade
       compares use. The sweep in progress counts with the old value, and a
       sweep that takes the new value counts with it throughout, so COUNT
       is the number of bins that took the fade path of Step 6.
   * - Core reset alone in mid-traffic
     - The sweep that the reset cuts publishes nothing. Counting ``apb_clk``
       edges from the first one after ``rst_n`` falls, reads set up at the
       first three edges return the value from before the reset, the fourth
       that value or 0, and the fifth and later 0. FADE_COUNT stays 0 until
       the first measurement sweep after the release, which needs a capture
       first, has been published and copied.
   * - Core reset during a publish
     - If ``rst_n`` falls before edge E + 18 the sweep publishes nothing. If
       it falls later, its count may be copied before CORE_RESET takes
       effect, so reads set up at the first three edges after the fall return
       the previous count or the new one, the fourth either of them or 0, and
       the fifth and later 0. The publish toggle clears in the reset, and
       that change is never taken as a publish.
   * - APB reset alone in mid-traffic
     - FADE_COUNT clears at once. The core goes on counting and publishing,
       and the next count published after the release is copied as usual.
   * - APB reset during a publish
     - Counting ``apb_clk`` edges from ``apb_rst_n`` rising, a count
       published at a ``clk`` edge while the pin is low or before the second
       edge is lost, one published between the second and the third edge may
       be lost, and a later one is copied. FADE_COUNT reads 0 until a count
       is copied, normally that of the next measurement sweep.
   * - Read of FADE_COUNT in the first APB cycle after ``rst_n`` rises
     - Returns 0 when it is set up at the fifth ``apb_clk`` edge after
       ``rst_n`` falls or later. After a shorter reset an earlier read follows
       the row Core reset alone in mid-traffic. FADE_COUNT was cleared in the
       reset, and nothing can be published before a capture.
   * - Read of FADE_COUNT in the first APB cycle after ``apb_rst_n`` rises
     - The transfer waits until the seventh ``apb_clk`` edge like any other
       and returns 0. A count can be copied at that edge at the earliest,
       which the read does not see.
   * - Write to 0x18
     - PSLVERR, no effect. FADE_COUNT is read-only like ID and SWEEP_COUNT.
       In the base and production revisions a read of 0x18 answers PSLVERR
       as well, as for any unmapped address.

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
