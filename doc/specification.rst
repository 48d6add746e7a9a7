=========================
Shimoni-SE specification
=========================

Shimoni-SE turns the output of the range FFT into strain. Every cycle of ``clk``
(81.92 MHz, 12.207 ns) it takes one complex range bin, compares it with a stored
baseline trace and with the same bin of the previous sweep, unwraps the phase
along time, and differentiates it along range. One 24-bit strain word and one
8-bit quality byte leave for every beat that came in, a fixed number of cycles
later. The engine is one flat sky130hd block, ``shimoni``, with six
512x32 SRAM macros.

What is seen at the ports and registers, with the outcome of every collision,
is given in the Shimoni-SE interface description. This document gives
the arithmetic, the pipeline, the memories, the clocks and resets, and the
physical plan with the derivation of its main sizes.

Function
========

Sweeps and bins
---------------

A sweep is 1,024 beats, bin 0 to bin 1023. Each beat carries X = I + jQ as
two signed 16-bit numbers, ``{Q, I}`` on ``s_axis_tdata[31:0]``. All
arithmetic below is exact two's-complement integer arithmetic. ``a >>> n`` is
an arithmetic right shift (it rounds toward minus infinity), ``sext`` a sign
extension, and ``mod 2^n`` keeps the low n bits.

For bin k of a sweep the engine holds, from earlier sweeps:

=========  ========================================  ===========================
symbol     content                                    memory
=========  ========================================  ===========================
B[k]       baseline trace, ``{Q, I}``                 ``u_base_even``/``_odd``
P[k]       input of the last written sweep            ``u_prev_even``/``_odd``
U[k]       unwrapped phase, 24 bits, 2^16 per turn    ``u_unwrap_even``/``_odd``
qs[k]      quality stored with U[k], 8 bits           ``u_unwrap_even``/``_odd``
=========  ========================================  ===========================

Step 1, conjugate products
--------------------------

With X = (xi, xq), B[k] = (bi, bq) and P[k] = (pi, pq)::

    Pb.re = xi*bi + xq*bq        Pb.im = xq*bi - xi*bq
    Pp.re = xi*pi + xq*pq        Pp.im = xq*pi - xi*pq

Each part is a signed 33-bit number. The range is -2^31 + 2^16 to 2^31.

Step 2, normalisation
---------------------

For each product (re, im), let v = ``|re| OR |im|`` (32 bits unsigned) and e the
index of the highest set bit of v (0 to 31, and e = 0 when v = 0). Then::

    e >= 14:  xn = re >>> (e - 14)     yn = im >>> (e - 14)
    e <  14:  xn = re << (14 - e)      yn = im << (14 - e)

so that xn and yn are signed 16-bit numbers and the larger of ``|xn|`` and ``|yn|``
has its top bit at bit 14. The exponent e travels on to step 3.

Step 3, vectoring CORDIC
------------------------

x, y are signed 20-bit and z is 16 bits, one turn being 2^16.

Quadrant fold::

    xn >= 0:  x = xn << 2,     y = yn << 2,     z = 0
    xn <  0:  x = -(xn << 2),  y = -(yn << 2),  z = 0x8000

Iterations i = 0 to 15, with the angle table
``atan_i = round(atan(2^-i) / (2 pi) * 2^16)``
= 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0::

    y >= 0:  x' = x + (y >>> i)   y' = y - (x >>> i)   z' = z + atan_i
    y <  0:  x' = x - (y >>> i)   y' = y + (x >>> i)   z' = z - atan_i

z is kept modulo 2^16. After iteration 15 the phase is ``phi = z`` and the
magnitude is ``m = x`` (about 4K times the normalised magnitude, with the
CORDIC gain K = 1.64676).

Quality. The product's level in eighths of an octave (0.75 dB a step) is::

    q = min(255, 8*e + c)

where c is the number of thresholds T_j that m reaches (m >= T_j), with
T_j = round(4K * 2^(14 + j/8)) for j = 1 to 11:

    117690, 128342, 139958, 152625, 166439, 181503,
    197930, 215844, 235380, 256683, 279915

For the baseline product this gives phi_b and q. For the previous-sweep
product the phase is the increment d, and its magnitude is not used. Because
the magnitude of Pb is at most 2^31, a product gives q of at most 248. The value 255 is
written only by a capture sweep.

Step 4, prediction
------------------

The fade threshold THR is the THRESHOLD register of the sweep (see Settings
below). A bin is faded now when ``q < THR``, and was faded last sweep when
``qs[k] < THR``. The increment is used only when the bin is good in both
sweeps, because otherwise X[k] or P[k] is noise::

    d_used[k] = d                 if q >= THR and qs[k] >= THR
              = d_used[k-1]       otherwise (d_used[-1] = 0)
    pred      = (U[k] + sext(d_used[k])) mod 2^24

d and d_used are signed 16-bit (a half turn either way).

Step 5, re-anchoring
--------------------

The value congruent to phi_b modulo one turn that lies nearest to pred::

    A = (pred + sext((phi_b - pred) mod 2^16)) mod 2^24

So A[15:0] always equals phi_b.

Step 6, fade path along range
-----------------------------

::

    U'[k] = A                                     if q >= THR
          = (U'[k-1] + U[k] - U[k-1]) mod 2^24    if q < THR and k > 0
          = U[k]                                  if q < THR and k = 0

Step 7, write-back
------------------

``{q, U'[k]}`` is written to the unwrap memory, and X[k] to the previous-trace
memory, for the next sweep.

Step 8, least-squares slope
---------------------------

The window has W bins (W even, 8 to 32; W = 8 in this revision, see Sizing).
The output for bin j uses bins j - W/2 + 1 to j + W/2 of the same sweep. With
j0 = j - W/2 + 1 and the weights 2i - W + 1 on bin j0 + i, the sum is taken
over the W/2 pairs p = 0 to W/2 - 1 that lie at equal distance from the
centre::

    D_p = sext((U'[j0 + W - 1 - p] - U'[j0 + p]) mod 2^24)     (signed 24-bit)
    S_j = sum over p of (W - 1 - 2p) * D_p                       (signed 34-bit)

Summing wrapped differences equals the plain weighted sum as long as U' moves
by less than 128 turns inside one window, and it does not see the wrap of U'.

Step 9, scaler
--------------

::

    strain = saturate24((S_j * SCALE + 2^15) >>> 16)
    quality = min(q[j0], ..., q[j0 + W - 1])

SCALE is an unsigned 16-bit register, and saturate24 clips to -2^23 and
2^23 - 1. The weights 2i - W + 1 are twice the distance from the window's
centre, so the least-squares slope is S_j / (W(W^2 - 1)/6), which is S_j / 84
for W = 8. The reset value SCALE = 780 (0x30C) gives a strain of
780 * 84 * 2^-16 = 0.9998 times the phase slope in units of 2^-16 turn per
bin.

Zeroed outputs
--------------

The output is strain 0 and quality 0 for bin j when any of these holds:

* j < W/2 - 1 or j > 1023 - W/2 (the window reaches past an end of the sweep);
* a bin of the window is not a good beat (see the stream contract: a protocol
  error, or any later beat of that sweep);
* no baseline existed when the sweep's bin 0 arrived;
* the sweep is a capture sweep.

Capture sweep
-------------

A capture sweep writes X[k] into both the baseline and the previous-trace
memories and ``{q, U'} = {255, 0}`` into the unwrap memory, for every good
beat. This is the baseline compared with itself, so the first sweep after a
capture starts from a clean unwrapped phase whatever the memories held, and a
recapture removes the old profile. Baseline valid is cleared when a capture
sweep starts and set when it ends with TLAST on bin 1023 and no protocol error.
The sweep that follows, even with no idle cycle between, is a normal sweep with
a baseline. A capture sweep with an error is repeated on the next sweep, as
long as the request stands.

Settings
--------

THRESHOLD and SCALE reach the core through the register handshake and are held
there in a shadow copy. When bin 0 of a sweep enters the input register, the
shadow copy, the capture decision and baseline valid are sampled for that
sweep. The capture and baseline decisions then travel with every beat. THR and
SCALE travel as a copy at each stage that uses them, and the copy at a stage is
loaded when the sweep's bin 0 reaches it. So with sweeps back to back the tail
of one sweep and the head of the next each use their own settings. A sweep
shorter than the pipeline (30 beats) is always a protocol error, and a stage
can then give it the THRESHOLD or SCALE of the sweep after it. Such a sweep can
still have valid outputs when it is W + 1 beats or longer, so its outputs are
exact only while the settings stay the same across it.

Reference model
---------------

``model/shimoni_model.py`` implements steps 1 to 9, the zeroing rules and the
capture, bin by bin, and is the reference for the testbench.

Stream contract
===============

A beat is a cycle with ``s_axis_tvalid`` high. There is no TREADY. Beats of a
sweep come on consecutive cycles, TLAST on bin 1023. Any idle gap between
sweeps, including none, is allowed.

The input side keeps a bin counter. A beat is **accepted** unless the core is
in reset or dropping (after a core reset the engine drops every beat up to and
including the first TLAST). Every accepted beat produces exactly one output
beat, 26 + W/2 cycles later, with ``m_axis_tlast`` equal to its
``s_axis_tlast``.

An accepted beat is **good** when its sweep has had no protocol error up to
and including it. Only good beats access the memories. The protocol errors
are:

==========  ===========================================================  ================
error       when                                                         STATUS bit
==========  ===========================================================  ================
gap         TVALID low after bin k and before bin k + 1, with k < 1023   ``GAP_ERROR``
length      TLAST on a bin other than 1023, or a beat after bin 1023     ``LENGTH_ERROR``
==========  ===========================================================  ================

After a gap the next beat, and every later beat up to TLAST, is not good.
A beat with a misplaced TLAST, and a beat after bin 1023, is not good. Only the
first error of a sweep sets a status bit. The bin counter restarts at 0 after
every TLAST. Outputs that left before an error stand. Because only good beats
access the memories, the stored traces and phases of the bins after an error
keep the values of the last good sweep, and consecutive accesses to a memory
still alternate between its banks.

Latency
=======

Latency is counted from the rising edge of ``clk`` that samples an input beat
to the rising edge at which the downstream block samples its output beat. It
is 26 + W/2 = 30 cycles for W = 8. The specification's limit is 34 + W/2.

Pipeline
========

Stage n is the register set loaded n edges after the input register. There
are no stalls. Each stage carries a valid bit, and its data registers load
only when the stage before it is valid.

.. list-table::
   :header-rows: 1
   :widths: 12 64 24

   * - stages
     - function
     - unit
   * - 0
     - input register, bin counter, protocol check, settings
     - ``stream_input``
   * - 1
     - SRAM samples the read address (even or odd bank)
     - ``trace_memory``
   * - 2
     - read data captured at the macro edge; X written at 2
     - ``trace_memory``
   * - 3 to 5
     - conjugate products, 16x8 partial products, sums
     - ``conj_multiplier``
   * - 6
     - normalisation
     - ``normaliser``
   * - 7 to 16
     - CORDIC: fold, 8 cycles of 2 iterations, output
     - ``cordic``
   * - 14 to 16
     - unwrap memory read: address at 14, SRAM at 15, capture 16
     - ``unwrap_memory``
   * - 17 to 19
     - unwrapper: compare and difference, d_used loop, anchor and range recursion (U' at 19, written to the macro at edge 20)
     - ``unwrapper``
   * - 20 to 23
     - window fill (W/2 cycles)
     - ``differentiator``
   * - 24 to 26
     - pair differences, weights and sum tree, window minimum
     - ``differentiator``
   * - 27 to 28
     - scale product, round and saturate
     - ``scaler``
   * - 29
     - output register at the east edge
     - ``stream_output``

Stage numbers from 20 on are for W = 8. The 8 cycles between 26 + W/2 and
the limit are in reserve. If two CORDIC iterations a cycle do not close after
placement, one iteration a cycle uses exactly that reserve.

Three paths set the plan:

* The range recursion is one cycle: the U' register, a 24-bit adder whose
  other input ``U[k] - U[k-1]`` comes registered from stage 17, and a 2:1 mux
  whose select is the registered fade flag. The quality compares are made in
  stage 17 and are not in the loop. The d_used loop (stage 18) is a register
  and a mux.
* SRAM read data appears after the falling edge, so it has half a cycle. It
  goes straight into capture registers at the macro edge with no logic
  between.
* The root clock gates stand at their sections' centres, up to 1 mm from the
  enable flops, so each enable is a flop loaded one cycle ahead of its
  section's first valid beat, which leaves it a whole cycle (7.6 ns of setup
  slack at ss in run C7).

Memories
========

Each memory is 1,024 words of 32 bits split into an even and an odd macro by
bit 0 of the bin index, addressed by bits 9:1. Every macro is used through port
0 alone. Port 1 is tied off (``csb1`` high, ``clk1`` and ``addr1`` low).
Every macro sits behind the wrapper ``ram_512x32``.

=====================================  ===============================  =====================================
instances                              word                             access for good beat k
=====================================  ===============================  =====================================
``u_base_even``, ``u_base_odd``        ``{Q, I}``                       read at edge 1 in a normal sweep,
                                                                        written at edge 2 in a capture sweep
``u_prev_even``, ``u_prev_odd``        ``{Q, I}``                       read at edge 1, X written at edge 2
``u_unwrap_even``, ``u_unwrap_odd``    ``{q[7:0], U'[23:0]}``           read at edge 15, written at edge 20
=====================================  ===============================  =====================================

Consecutive good beats alternate between the banks, or are at least two cycles
apart on the same bank (a sweep that ends early on an even bin followed by bin
0). So a bank is never read on two cycles in a row, and the trace memories'
write one cycle after the read always finds its bank free.

The unwrap memory is written D = 5 cycles after it is read. D is odd, so in a
continuous sweep the write and the read of one cycle are on opposite banks.
After a gap a write can meet a read on its bank. The write then waits in a
one-entry hold register of that bank and goes on the next cycle, which is
always free: a read on that bank is at least two cycles after the last, and a
second write to that bank would need two reads one cycle apart. No write is
ever dropped, and the testbench checks it. A read and a write of one address
never meet, since a bin is read again only a sweep later. The exception is a
sweep of five beats or fewer (a protocol error) followed at once by the next,
whose read of a bin can then come before the short sweep's write of it and
return the value from before the short sweep.

The SRAM Liberty is typical-only. Paths through the macros carry a 10% derate,
and every figure that rests on it is an estimate.

Clocks, resets and modes
========================

=============  =========  ==========================  ============================================
clock          period     uncertainty (hold, setup)   drives
=============  =========  ==========================  ============================================
``clk``        12.207 ns  40 ps, 0.37 ns              datapath, SRAMs, core side of the crossings
``apb_clk``    20 ns      40 ps, 0.6 ns               APB slave and registers
both           40 ns      as above                    scan shift (mode ``shift``)
=============  =========  ==========================  ============================================

The production revision raises hold uncertainty to 60 ps on every clock in
every mode, and tightens the maximum transition from 1.5 ns to 1.0 ns.

The two functional clocks are asynchronous. The crossings are:

================================  ===========================  =============================================
signal                            direction                    scheme
================================  ===========================  =============================================
configuration request (level)     APB to core                  two-flop synchroniser
configuration words (24 bits)     APB to core                  held stable while requested, loaded on the
                                                               synchronised request
configuration acknowledge         core to APB                  two-flop synchroniser
reload request (level)            core to APB                  two-flop synchroniser
capture request (level)           APB to core                  two-flop synchroniser
capture acknowledge (level)       core to APB                  two-flop synchroniser
baseline valid                    core to APB                  two-flop synchroniser
gap and length error events       core to APB                  toggles, three-flop synchronisers
sweep count (16 bits)             core to APB                  Gray code, three-flop synchronisers
core in reset (level)             core to APB                  two-flop synchroniser
``rst_n``, ``apb_rst_n``          pin to own domain            reset synchroniser
================================  ===========================  =============================================

Both handshakes are four-phase. The requesting side raises its request, the
other side acts once and raises its acknowledge, the request falls, and then
the acknowledge falls. A reset of either side alone can only withdraw a
request, never create one, because only a request seen high with the
acknowledge low starts an action.

Configuration. The APB side sends THRESHOLD and SCALE from a holding register
that stays frozen while a transfer is in flight. A write meanwhile completes
normally and marks the registers pending, and the latest values go in a new
transfer once the acknowledge has fallen. The core loads its shadow copy when
it sees the request, and raises the acknowledge in the same edge. After an APB
reset the APB side sends its defaults once. After a core reset the core raises
its reload request, which makes the APB side send the current values. It drops
it once a transfer has arrived.

Capture. A write of 1 to CTRL.CAPTURE raises the capture request. The core
captures on the next sweep that starts while the request is high and its
acknowledge is low. It raises the acknowledge after that capture sweep ends
without error, and drops it when the request has fallen. The APB side drops the
request when it sees the acknowledge. Capture busy is the request OR the
synchronised acknowledge. The acknowledge's synchroniser resets to 1, so that
right after an APB reset a new capture waits until the core's acknowledge is
seen low.

Each reset asserts asynchronously and is released through its own
two-flop synchroniser. A core reset alone clears the pipeline, the valid bits,
the settings shadow (to the register defaults), the capture state, baseline
valid and the sweep count. An APB reset alone restores the register defaults
and withdraws any capture request. The datapath keeps running.

The core-in-reset level that STATUS.CORE_RESET shows is the output flop of the
core's reset synchroniser, taken ahead of the test-mode bypass, so no port
reaches the APB side through logic in either mode. CORE_RESET therefore
follows the core's own reset. It rises two or three ``apb_clk`` edges after
``rst_n`` falls, and falls two or three ``apb_clk`` edges after the second
``clk`` edge that follows the release of ``rst_n``. A capture request that is
written before CORE_RESET rises is not refused. It stays, and the core captures
on the first sweep whose bin 0 arrives at the fifth ``clk`` edge after
``rst_n`` rises or later, and 64 ``clk`` cycles or more after the write.

The sweep count crosses in Gray code, which changes one bit a sweep. A core
reset clears many bits at once, and an ``apb_clk`` edge among their arrivals
can take a mix of old and new bits. The count therefore has three flops, one
more than the core-in-reset level, and SWEEP_COUNT reads 0 while CORE_RESET
is 1. A mixed word then reaches the output only after CORE_RESET reads 1.

The sticky error bits see events through toggles, and a toggle returns to 0 in
a core reset. The APB side ignores a toggle change while CORE_RESET is 1 and
for the first four ``apb_clk`` edges after its own reset, and the core-in-reset
level crosses in two flops against the toggles' three, so it is seen first. A
reset of either side alone therefore never sets an error bit. A core reset
alone leaves the bits as they were, and an APB reset alone clears them.

A toggle change must stand for more than one ``apb_clk`` period to be seen, so
the core changes each toggle at most once in three ``clk`` cycles (36.6 ns).
Gap errors are always that far apart, because a new sweep must start between
two of them. Length errors can come at every edge (a TLAST on each of two
consecutive beats), and an error inside the spacing waits in a pending bit
until the toggle may change again.

Each reset pin must be held low for at least four cycles of its own clock,
with that clock running: ``rst_n`` for 48.8 ns of ``clk`` and ``apb_rst_n`` for
80 ns of ``apb_clk``. A shorter pulse still resets the flops, but the APB side
may then miss the core reset in CORE_RESET.

Modes. In ``test_mode`` the clock gates are enabled by ``scan_en`` through
their test pin, and the reset synchronisers are bypassed so that the reset pins
drive the flops directly. Chains 0 to 7 hold the ``clk`` flops at about equal
length and chain 8 the ``apb_clk`` flops. No chain ends on a synchroniser's
first stage.

The chains are stitched after global placement. The ``clk`` flops are cut into
eight slices of equal count from west to east, and each slice is ordered as a
snake across the band, so neighbours in a chain are neighbours on the die. A
chain that would end on a synchroniser's first stage (one fed from the other
clock, a pin or a tied D) ends instead on the nearest flop before it that is
none. Each scan port has a ``buf_4`` at its pin. Shift paths cross between
section gates, and the hold repair after the clock tree covers them, because
the flow times ``func`` with ``scan_en`` free.

Clock gating
------------

Gating is done at the root, in one level. Four section gates
(``sky130_fd_sc_hd__sdlclkp`` behind the wrapper ``clock_gate``) each stand at
the centre of their section's tree (Clock insertion budget):

===========  ==========================================================  ======
gate         section                                                     stages
===========  ==========================================================  ======
``front``    trace memory controls, capture registers, base and prev      1-2
             SRAM clocks
``arith``    conjugate multipliers, normalisers, CORDICs                  3-16
``unwrap``   unwrap memory control and SRAM clocks, unwrapper             14-19
``back``     differentiator, scaler, output register                      20-29
===========  ==========================================================  ======

A gate passes an edge whenever a register of its section holds a valid beat or
is loaded from the stage before, or an unwrap write is held. Its enable is a
flop loaded one cycle ahead from the valid bits of the stages before. The
enable of ``front`` comes from ``s_axis_tvalid`` into a flop among the west-edge
input registers. The input registers, the bin counter, the protocol check, the
enable flops and the settings shadow stay on the ungated branch, because the
first beat of a sweep arrives while every gate is shut.

The release 2.0 revision's fade counter is the one exception to the rule that
the core side of a crossing stays ungated (see Release 2.0 revision). Its
holding register and publish toggle sit behind the ``unwrap`` gate. That is
safe because they load only at a publish and the toggle resets
asynchronously, so no reset release waits for a gated edge. The ``unwrap``
enable flop is loaded high up to 21 cycles after the last beat and acts on the
edge after, so with the last beat at edge E the gate passes every edge up to
E + 22. A sweep publishes at edge E + 18, when its bin 1023 moves from stage
17 to stage 18, and its number is copied at E + 2. The publish therefore has
four edges in hand, and when another sweep follows, the gate stays open
anyway. An assertion in ``shimoni`` checks at every ``clk``
edge out of core reset that a publish or a number copy comes with
``enable_unwrap`` (or ``scan_en``).

Registers inside a section keep their stage enables as enable flops
(``sky130_fd_sc_hd__sedfxbp``), not as leaf gates. Synthesis with leaf gates
put a second gate level behind each section gate, and the tree then had 6.4 to
7.6 ns of insertion delay at ss (runs table, C2).

At least 90% of the flops must be behind a gate. With the stream stopped and
APB transfers running, the standard cells may draw at most 15% of their power
at full load (the workload's idle and busy windows). Hold buffers must take
less than 8% of the standard-cell area.

Floorplan
=========

The core is a band of logic between two rows of three macros. Data flows from
west to east through the band: input registers and trace memory control at
the west end between the baseline and previous-trace macros, the multipliers
beside them, the CORDICs in the middle, the unwrapper between the two unwrap
macros, and the differentiator, scaler and output registers at the east edge.
Global placement keeps the CORDICs in a guide region from 42% to 80% of the
core's width. Without it, a small netlist change once sent both CORDICs to
the west end and the multipliers to the middle, and global routing overflowed
beside the west macros. The region is removed after global placement, so that
repair and clock buffers can go anywhere.

==========  ====================  ===============  ====================  ===============
position    north row             orientation      south row             orientation
==========  ====================  ===============  ====================  ===============
west        ``u_base_even``       R0               ``u_prev_even``       MX
middle      ``u_base_odd``        MY               ``u_prev_odd``        R180
east        ``u_unwrap_even``     R0               ``u_unwrap_odd``      MX
==========  ====================  ===============  ====================  ===============

In R0 a macro's port-0 pins are on its bottom and left edges, so the north row
faces the band with its data pins and the south row (mirrored about x) does
the same from below. The middle column is mirrored about y, so the control
pins of the middle and east macros face one channel (channel B). Each row is
flush with its core edge. Port 1 is tied off, and its pins on the outer edges
are reached through a routing margin of about 10 um between core and die.

Outline
-------

Utilisation is the standard-cell area at the floorplan (scan flops and taps
included, before the clock tree and repair) over the core area outside the
macros and their halos. The figure that counts the macros says nothing about
routability, so it is not used. The numbers below are from the floorplan
report of the routed run R2 (runs table).

=====================================================  ==============
item                                                   value
=====================================================  ==============
logic area (synthesis, W = 8)                          313,859 um2
scan flops (3,997)                                     148,608 um2
ties and taps (estimate)                               18,938 um2
standard-cell area                                     481,404 um2
six macros with 6 um halos                             1,757,175 um2
core area outside macros and halos                     1,055,734 um2
utilisation                                            45.6%
=====================================================  ==============

Three macros of 683.1 um and the channels fix the core width at 2,186.38 um
(west strip 40.02 um, channel A 42.32 um, channel B 54.74 um). The remaining
free area then sets the band between the macro rows at 453.48 um, and the core
is 2,186.38 x 1,286.56 um (1.70:1). That is the nearest to 1.6:1 the three
macro columns allow, because narrower channels would not carry their pins and
routes, and a lower band would raise the utilisation. The die is 2,212.14 x
1,316.48 um (1.68:1), because the routing margin between core and die adds the
same 25 to 30 um to both sides. The outline is frozen at these figures.

The band height is then rounded, a few rows either way, so that every macro
edge with pins lies about 0.8 um inside a global-routing cell (6.9 um, 15 met2
tracks), and the core is shifted east for the same on its east edge. With
the north edge 2.76 um inside a cell, the tied port-1 pins there overflowed in
global routing (run R1).

Channels and pins
-----------------

``s_axis_*`` enter on the west edge and ``m_axis_*`` leave on the east edge,
both at the height of the band. The south pins are split over the two south
channels. The 79 APB pins use channel B, and the 22 scan, test, ``clk`` and
``rst_n`` pins use channel A, which is nearer the die's centre (346 um against
386 um). Soft blockages cover both channels and the west strip beside the
west macros, so the placer leaves them to routing, and the APB slave is placed in the band at the mouth of channel B.

Clock insertion budget
----------------------

``clk`` enters in channel A at the south edge, about 780 um from the west
end of the core. The band is 2,186 um wide and 453 um high, and the sections
spread over most of it. ``arith`` alone reaches from the west strip to
1,920 um, so its farthest flops lie about 1.9 mm from the pin, counted along
the routes. The tree is built for that reach with two kinds of stage. A
``clkbuf_16`` takes 0.24 ns at ss plus 1.03 ns for each pF it drives. A strong
pair, a ``clkinv_8`` into a ``clkinv_16``, takes 0.20 ns plus 0.66 ns/pF and
so drives the long nets. Clock wire on met3 carries about 0.21 fF/um, so 1 mm
of it costs a pair 0.14 ns and a ``clkbuf_16`` 0.22 ns. The section gate
(``sdlclkp_4``) drives 3.1 ns/pF, so a pair stands beside it as its driver.

Each section is built from its sinks upwards. Leaves take up to 16 register
pins within 70 um, or one SRAM clock pin, and higher levels group their
children as the table shows until the driver has at most six children
within 1,600 um. The gate stands at the centre of its section's top level.
The budget below is for the deepest path, the western ``arith`` flops, with
the cells and loads of that path at global route in trial C8 (runs table).

================  ===============================================  ==========  ==========  ==========
segment           reach                                            cells       budget      C8 (ns)
================  ===============================================  ==========  ==========  ==========
entry             port (``buf_2`` in the SDC) into a pair at the   pair        0.60        0.61
                  pin, which drives one feed pair a section
feed              one wire of 0.7 to 1 mm up the channel to the    pair        0.35        0.35
                  gate
gate              its driver pair beside it                        gate        0.45        0.43
driver            up to six children within 1,600 um               pair        0.50        0.49
half              up to four branches within 1,400 um              pair        0.50        0.52
branch            up to four regions within 600 um                 pair        0.35        0.35
region            up to eight leaves within 220 um                 clkbuf_16   0.35        0.36
leaf              up to 16 register pins within 70 um              clkbuf_16   0.30        0.32
deepest sink                                                                   3.40        3.41
================  ===============================================  ==========  ==========  ==========

Every section has its own feed pair behind the one entry pair at the pin,
and each feed pair drives one wire up the channel to its gate, so no gate
sees the slew of a shared net (one shared net gave the gates 0.55 ns and
slowed each by 0.1 ns). A section may take its feed pair onto the pin itself,
which saves it the entry pair, but only where that lowers the latest sink of
the whole tree. A second pair on the pin slows the port's ``buf_2`` for every
section (0.31 ns with two pairs on the pin, 0.20 ns with one). In runs R5
and R7 the pin pair went to ``arith``, which was the latest section before
the feed pairs were added. ``unwrap``, behind the entry pair, then came in
0.3 ns after it and set the depth (trial C8's walk, runs table). The
ungated registers (section enables, reset synchronisers, the core side of the
crossings) form groups of up to 700 um, each with a ``clkbuf_16`` in place of
the gate.

The ``apb_clk`` tree (143 registers) is one ungated section built the same
way, except that its driver takes its children within 800 um rather than
1,600 um, which gives it four levels. With three levels (run R4) the entry
inverter drove four branch inverters across the die on one 0.47 pF net, and
the farthest input read 1.078 ns at ss, over the production revision's
1.0 ns; with four, no pin of the tree is over it (run E3).

Sections, ungated groups and SRAM branches are then balanced at ss with
placement parasitics. Inside a section, a child whose earliest leaf is more
than 0.3 ns ahead of the section's latest takes ``clkbuf_16`` delay stages of
about 0.22 ns each, as many as its own latest leaf leaves room for. Each
section then takes as many of the same stages in front of its gate as keep its
latest sink within 0.06 ns after the tree's latest.
Every sink should then lie between about 2.95 and 3.40 ns at ss with global-route
parasitics. Routing has added little or nothing to that figure so far: R5
and R7 read 3.583 ns at global route and 3.515 ns with sign-off's extraction,
and the rebuilt tree read 3.413 ns at global route (C8) and 3.420 ns routed
(R8's base, with sign-off's extraction). The routing allowance is therefore set
at 0 and the 0.10 ns left to the specification's
3.5 ns covers the production ECO (12 ps later than its base in E3 and E4,
24 ps earlier in E5, at 3.396 ns) with more than 50 ps to spare. That
also leaves the skew under 0.4 ns at global route, against its 0.6 ns.
Routing has brought some sinks up to 0.19 ns earlier than global route
estimates them, most of all the input-stream port registers' section (R10
and R11), so the routed skew is up to 0.2 ns above the global-route figure:
0.370 ns at global route and 0.417 ns routed in R11. A second
gate level would not fit, which is why gating is done at the root. At tt a
leaf of 16 pins within 70 um gives a clock-pin slew
under 100 ps, against sign-off's 150 ps.

Power grid and drop
-------------------

The grid is met1 rails, met4 straps (1.6 um wide, 27.6 um pitch) and met5
straps (1.6 um, 54.4 um). The met5 straps cross the macros and join their met4
supply pins, and they are where the chip grid feeds the block. The specification
allows a static drop of 2% on each rail, 36 mV at 1.8 V. The floorplan
estimate of full-load power is 78.5 mW of standard cells (73,923 cells at
4 fF each, 1.8 V, 81.92 MHz) plus 5 mW for each SRAM, 108.5 mW in all. With
every met5 strap fed, the rail drop over one strap pitch is a few microvolts,
so the drop is set by how the chip grid feeds the met5 straps. The measured
figure comes from sign-off's ir check.

Routed touch-up
---------------

The flow's last repair of slews and loads, after antenna repair at global
route, reads global-route estimates. A long net that detailed routing puts
largely on met1 can come out well above its estimate: in R5 the net from the
``scan_in[6]`` pin buffer (``buf_4``) to the first flop of scan chain 6,
1,539 um long with 715 um of it on met1, read 1.18 ns at the estimate and
1.57 ns in sign-off's extraction, the base's only pin over 1.5 ns. The final
stage therefore opens with a touch-up of the routed database
(``flow/post_route_repair.tcl``, run as ORFS's ``POST_DENSITY_FILL_TCL``;
density fill itself is off):

#. Extract the routed block with the kit's OpenRCX rules (max), in an
   OpenROAD session of its own (``flow/extract.tcl``). Extracted in the same
   session, the RC segments stopped the later detailed route with DRT-1010.
#. Time it at ss with the slew limit 10% inside the specification's 1.5 ns
   (1.35 ns). The margin covers the difference between extractions: on R5's
   scan-in net the flow platform's own RCX rules read 1.43 ns where the kit's
   rules and sign-off read 1.57 ns.
#. Give the driver of each net with a pin over that margin, or over its load
   limit, a stronger cell of its own function (the smallest at drive 8, or the
   strongest there is; ``flow/drivers.tcl``, shared with the global-route
   step). Every other cell is locked, so only the resized cells move; the
   step stops if any other cell moved.
#. Route the nets of the resized cells again (incremental global route,
   detailed route, antenna check with repair rounds), fill, and write the
   database that the final report and the GDS are made from.

On R5's routed base (trial T1) it resized six drivers, among them the
``scan_in[6]`` buffer (``buf_4`` to ``buf_8``), in 5.5 minutes on 8 threads.
Its own extraction afterwards left one net over the margin, the APB read
data bit 15, whose ``sdfrbp_2`` flop has no stronger cell (1.48 ns, under
1.5 ns), and sign-off then found no pin over 1.5 ns, with setup and hold
as before (+0.161 ns at ss, +0.056 ns at ff). The clean build of run R7 made
the same six changes, and its base passed sign-off (SIGNOFF PASS).

Sizing
======

The window W is the sizing parameter, since the differentiator's area grows
with it. The first synthesis sets it within 8 to 32 to come nearest to 37,000
cells.

The first synthesis (run S1) at W = 16 gave 78,839 cells and 0.433 mm2 of
standard cells. The area lies inside the estimate of 0.35 to 0.52 mm2, but
the delay-oriented mapping builds the arithmetic from small gates (5.5 um2 a
cell on average, against the 9.5 to 14 um2 of the estimate), so the count is
twice the estimate. The differentiator held 9,540 cells, and no W in 8 to 32
brings the total near 37,000. W = 8, the smallest, comes nearest, and the
synthesis at W = 8 (run S2) gives 75,560 cells.

The requirements' 37,000 cells is an estimate, so the planned size is
corrected to the measured one. The block is planned at about 75,500
synthesised cells (0.41 mm2 of logic) and, with scan, the clock tree and
repair, about 78,000 placed cells. The units of the W = 8 synthesis (run S2)
are:

=========================================  ======
unit                                       cells
=========================================  ======
``u_mult_base``, ``u_mult_prev`` (each)    16,173
``u_cordic_base``, ``u_cordic_prev``       12,601
(each)
``u_scaler``                               7,318
``u_differentiator``                       3,738
``u_unwrapper``                            1,730
``u_norm_base``, ``u_norm_prev`` (each)    1,273
``u_unwrap_memory``                        771
``u_trace_memory``                         650
``u_apb_registers``                        519
``u_core_control``                         239
other control and wrappers                 501
total                                      75,560
=========================================  ======

The conjugate multipliers and the CORDICs hold three quarters of the cells.
Area recovery there is later work and does not change the RTL now.

Production revision
===================

The base revision ships as engineering samples. The production revision is
the same design under revised sign-off rules: 60 ps of hold uncertainty on
every clock in both modes, and a maximum transition of 1.0 ns (see Clocks,
resets and modes). It is made as an ECO on the base's routed database, so the
RTL, the netlist's function, the floorplan, the macros and the clock tree stay
as they are, and ``make`` still builds the base. ``make eco`` runs it on the
base that ``make signoff`` built, with sign-off's extracted SPEF of that
layout, and writes the revision's database, DEF, netlist and GDS under
``build/pnr/eco``. Its sign-off configuration reads its own SDC files, which
source the base's and set the revised limits, and holds the layout to the
base's under ``[frozen]`` (logic, ports, clock tree, pins, pin order and
outline).

What the ECO may change
-----------------------

The ECO adds or resizes at most 3% of the base's counted instances, the
placed standard cells without fill, taps and decaps. Antenna diodes count,
macros do not. On the R2 layout that is 78,048 cells, so 2,341 changes. It
adds buffers, delay cells and antenna diodes and resizes gates and buffers.
It never removes a cell, and never resizes a flop or a clock gate, so every
clock sink keeps its cell.

No unchanged cell moves. A resized cell stays in place when its larger
footprint fits, and otherwise takes the nearest free place within a few
sites, which we take as 5 sites (2.3 um) along its row, or one row (2.72 um)
up or down within the same 5 sites. The limit keeps each pin of a resized
cell within about 2.5 um of where the base's routing reached it, so only the
cell's own nets are routed again and they keep their length. The base is
placed at 48% utilisation, so most cells have room that close: on R2, 153 of
733 resized cells found none. Such a cell first tries the smaller drives of
its function within the same sites, and failing those gets its own cell
back. It is then held at that cell: after each later repair it is put back
if the repair sized it again, and its output nets are repaired on their own
with the cell kept for that net, so the repair buffers them instead. New
cells go wherever the placer finds room.

Method
------

The ECO is two OpenROAD sessions on the routed database. The first
(``eco/eco_guides.tcl``) finds the nets whose global-route guides miss every
access point of one of their pins. The final stage's touch-up leaves a few
such nets where it sizes a driver on a routed net, and the resizer can't
build a net's tree from such guides (RSZ-0074). The session destroys those nets' wires and
routes them globally again (global routing of a routed block routes only the
nets without wires), and writes the start database. The second
(``eco/eco.tcl``) stops if any net's guides still miss a pin, then:

1. Read the three corners' Liberty, the start database, the functional SDC
   with ``scan_en`` and ``test_mode`` left free (as in the flow, so that shift
   paths are repaired too) and sign-off's SPEF of each corner.
2. Hold the clock tree: its nets are dont_touch and flops and clock gates are
   dont_use, and every clock-tree cell is compared after each repair.
3. Mark the nets whose slew in the SPEF is over the repair's target of
   0.8 ns (``eco/spef_nets.tcl``). Remove the fill, start incremental global
   routing and estimate every net from the base's global routes. A marked
   net that the estimate reads lighter than the SPEF gets the target scaled
   by estimate / SPEF, since the estimate alone would leave it as it is.
4. Repair transition and load (20% margin, and each marked net again from
   its driver at its scaled target, buffered where its driver is held),
   setup (0.1 ns margin) and hold (50 ps margin), and put a delay cell at any
   hold endpoint that the repair leaves.
5. Place the new cells with every other cell locked, then the resized cells
   as above, each in the orientation of the row that it lands in.
   Further rounds (at most three in all) repair and place again, since new
   cells may land far from where the repair put them and held cells change
   their nets; resized cells still without room after the third keep their
   own cell or the smaller drive that fitted, with a warning (FLW-0979).
   The ECO stops with an error if a marked net's slew as sign-off would
   read it (the estimate times the base's SPEF / estimate ratio) is over
   the 1.0 ns limit after the repair. The same check, applied before the
   repair, must find every marked net that the SPEF puts over the limit.
6. Destroy the wiring of every net on a new, resized or moved cell (the
   nets routed again in the first session have none), end the
   incremental global routing, route, and repair antennas with everything
   but the new diodes locked, routing again after each repair (at most five
   times).
7. Place the fill, connect the supplies and write the database. The GDS is
   merged by the flow's own step.

Two project checks hold what sign-off can't: ``scripts/check_eco_sdc.py``
reads each mode's SDC as sign-off does and requires 60 ps of hold uncertainty
on every clock and at most 1.0 ns of transition, since a later configuration
entry can't tighten a locked limit, and ``scripts/check_eco_changes.py``
compares the two databases for the share of changed cells, the macros and
clock-tree cells, and the largest move.

Results on R2
-------------

Runs E0 and E1 develop the ECO on R2's routed layout, ahead of the closed
base. Timing through the SRAMs rests on their typical-only Liberty, so those
figures are estimates.

Before the ECO (run E0), 184 nets are over 1.0 ns at ss in either mode
(1,234 pins, worst 1.58 ns): three ``scan_en`` branches, one CORDIC
``valid`` enable branch and 180 other nets, most of them short nets on small
drivers. No hold endpoint fails with 60 ps at ff or tt, since the base flow
repairs hold with a 50 ps margin, and the worst hold slack falls to
+0.039 ns.

=======================================  ===============  ===============
figure                                   before (E0)      after (E1)
=======================================  ===============  ===============
setup slack, func, ss                    +0.211 ns        +0.324 ns
hold slack, worst (ff, both modes)       +0.039 ns        +0.035 ns
pins over 1.0 ns at ss                   1,234            0
worst transition at ss                   1.58 ns          0.93 ns
cells added, resized                     --               447, 580 (1.32%)
largest move of a resized cell           --               5 sites, 1 row
hold buffers, share of cell area         0.12%            0.13%
DRC, LVS                                 clean            clean
antenna violations                       0                1
=======================================  ===============  ===============

The added cells include 50 antenna diodes. In E1 one scan-enable branch
stayed over its antenna ratio after three repair rounds, and the ECO now
allows five. The shift-mode setup miss and the clock-pin slews at tt are the
base's open items. ``make eco`` took 54.5 minutes on 4 threads, most of it
in routing.

Results on R4
-------------

Run E2 is the ECO that ``make signoff`` ran on R4's routed base (build 2). Timing through the SRAMs rests on their
typical-only Liberty, so those figures are estimates.

=======================================  ===============  ===============
figure                                   before (base)    after (E2)
=======================================  ===============  ===============
setup slack, func, ss                    +0.209 ns        +0.183 ns
hold slack, ff, 60 ps uncertainty        +0.024 ns        +0.022 ns
pins over 1.0 ns at ss                   3,189            1
cells added, resized                     --               601, 615 (1.53%)
largest move of a resized cell           --               5 sites, 1 row
held cells (no room within 5 sites)      --               239, 3 at a smaller drive
hold buffers, share of cell area         0.03%            0.05%
DRC, LVS, antennas                       clean            clean
=======================================  ===============  ===============

The before column is the ECO's own timing of the base with sign-off's SPEF
and the ECO's constraints. The pin left over 1.0 ns is the input of an
``apb_clk`` branch inverter (1.078 ns), on a trunk net of the base's tree
that the ECO may not change; it is open, and its fix belongs in the base's
tree. ``make eco`` took 42 minutes on 8 threads.

Results on R5
-------------

Run E3 is the ECO that ``make signoff`` ran on R5's routed base, the layout
of release 1.0. The base's tree has the fourth ``apb_clk`` level above.
Timing through the SRAMs rests on their typical-only Liberty, so those
figures are estimates.

=======================================  ===============  ===============
figure                                   before (base)    after (E3)
=======================================  ===============  ===============
setup slack, func, ss                    +0.161 ns        +0.159 ns
hold slack, ff, 60 ps uncertainty        +0.036 ns        +0.037 ns
pins over 1.0 ns at ss                   3,389            0
cells added, resized                     --               561, 633 (1.51%)
largest move of a resized cell           --               5 sites, 1 row
held cells (no room within 5 sites)      --               233, 2 at a smaller drive
hold buffers, share of cell area         0.03%            0.05%
DRC, LVS, antennas                       clean            clean
sign-off with ``--release``              --               SIGNOFF PASS
=======================================  ===============  ===============

The before column is the ECO's own timing of the base with sign-off's SPEF
and the ECO's constraints; the after column is sign-off's. Sign-off's own
change figure, ``eco_change_pct``, is 1.45% against the goal of 3%.

Results on R7
-------------

Run E4 is the ECO that ``make signoff`` ran on R7's routed base, the layout
of release 1.1. The base now carries the routed touch-up (see Routed
touch-up), which sized up six drivers; the ECO script is unchanged except
that a cell still without room after the last round keeps what it has
instead of stopping the stage, a case that E4 did not reach. Timing through
the SRAMs rests on their typical-only Liberty, so those figures are
estimates.

=======================================  ===============  ===============
figure                                   before (base)    after (E4)
=======================================  ===============  ===============
setup slack, func, ss                    +0.161 ns        +0.161 ns
hold slack, ff, 60 ps uncertainty        +0.036 ns        +0.036 ns
pins over 1.0 ns at ss                   3,271            0
cells added, resized                     --               568, 630 (1.51%)
largest move of a resized cell           --               5 sites, 1 row
held cells (no room within 5 sites)      --               231, 2 at a smaller drive
hold buffers, share of cell area         0.03%            0.05%
DRC, LVS, antennas                       clean            clean
sign-off                                 SIGNOFF PASS     SIGNOFF PASS
=======================================  ===============  ===============

The before column's timing is the ECO's own, of the base with sign-off's
SPEF and the ECO's constraints; the after column and both verdicts are
sign-off's. Sign-off's own change figure, ``eco_change_pct``, is 1.44%
against the goal of 3%. ``make eco`` took 32 minutes on 8 threads.

Results on R8
-------------

Run E5 is the ECO on R8's routed base, the layout of release 1.2, with the
rebuilt clock tree, the buffers beside far output drivers and the setup
sizing after antennas (design review F12 to F14). The ECO script is the one
of E4.

=======================================  ===============  ===============
figure                                   before (base)    after (E5)
=======================================  ===============  ===============
setup slack, func, ss                    +0.051 ns        +0.069 ns
hold slack, ff, 60 ps uncertainty        +0.005 ns        +0.041 ns
pins over 1.0 ns at ss                   2,909            0
cells added, resized                     --               575, 630 (1.52%)
largest move of a resized cell           --               5 sites, 1 row
held cells (no room within 5 sites)      --               223, 2 at a smaller drive
hold buffers, share of cell area         0.02%            0.03%
clk insertion at ss, latest sink         3.420 ns         3.396 ns
DRC, LVS, antennas                       clean            clean
sign-off                                 SIGNOFF PASS     SIGNOFF PASS
=======================================  ===============  ===============

The before column's timing is the ECO's own, of the base with sign-off's
SPEF and the ECO's constraints, and its insertion delay is the clock
report's on sign-off's SPEF; the after column and both verdicts are
sign-off's, with the clock report on the revision's SPEF. Sign-off's own
change figure, ``eco_change_pct``, is 1.42% against the goal of 3%. ``make
eco`` took 61 minutes on 8 threads on a machine that routed about 3.5 times
slower than R7's (runs/e5.rst).

Release 2.0 revision
====================

The host wants the number of faded bins in each sweep, so that it can judge a
sweep's strain without reading 1,024 quality bytes. Release 2.0 adds this count
to the production revision as a functional ECO on that revision's routed
layout. The revision is ``shimoni_eco2``, signed off with
``signoff/shimoni_eco2.toml``, which includes the same locked limits and keeps
the production figures (60 ps of hold uncertainty on every clock and mode,
1.0 ns maximum transition). The base and production revisions stay as
released and have no fade count. Software tells them from the new revision by
the ID word, 0x53480100 against 0x53480200, and the register FADE_COUNT is
described in the Shimoni-SE interface (Fade count).

The frozen RTL, model, cases and testbench do not change, so that ``make``
still rebuilds the base. The revision's changes are a patch,
``eco/fade_count.patch``, which ``make eco2-source`` applies to a copy under
``build/eco2/source`` before it generates the revision's cases there. The RTL
gains one module, ``fade_counter``. The unwrapper passes out its stage-17 fade
flag and tag, the core control its binary sweep count, and the APB slave takes
the new register.

Count and publish
-----------------

The counter sits beside the unwrapper. At every valid beat it adds the fade
flag of stage 17, which is the present compare q < THR of Step 6 made with
the sweep's THRESHOLD copy, and it restarts at bin 0. After bin 1023 it
therefore holds the number of faded bins of the sweep, bin 1023 included, from
0 to 1,024 in 11 bits.

A sweep publishes when its bin 1023 reaches stage 17 with TLAST, the good flag
and the measurement flag (a baseline existed at bin 0 and the sweep is not a
capture sweep). TLAST on bin 1023 with the good flag is the condition that
ends a capture. A looser rule, such as "bin 1023 passes without an error",
would publish a sweep whose bin 1023 lacks TLAST, and the length error of the
late TLAST would then fall on the same sweep (design review R24). At the edge
that moves bin 1023 into stage 18, the count and the sweep's number are
loaded into the holding register and the publish toggle changes. A capture
sweep, a sweep before a baseline exists and a sweep with a protocol error
publish nothing, and FADE_COUNT keeps its value.

The sweep's number is the value that SWEEP_COUNT took at the sweep's own
TLAST. The counter copies the core's binary sweep count one edge after it
moves, whenever a beat with TLAST, the good flag and bin 1023 leaves stage 0,
and holds it until the publish. The next such beat is at least 1,024 beats
later, so the number cannot be overwritten in between.

With E the edge that takes the TLAST beat of bin 1023 into stage 0:

=========  ===================================================================
edge       event
=========  ===================================================================
E          TLAST beat of bin 1023 into the input register (stage 0)
E + 1      SWEEP_COUNT's core register moves, as in the base
E + 2      sweep number copied into the counter
E + 17     bin 1023 in stage 17, with its fade flag
E + 18     count and number into the holding register, publish toggle changes
E + 22     last edge that the ``unwrap`` gate passes if no beat follows
=========  ===================================================================

The publish comes 17 cycles after SWEEP_COUNT moves, so the host pairs the two
registers by the number in FADE_COUNT, not by the order of its reads
(design review R21). The margin to the gate's last edge is derived under Clock
gating.

Crossing
--------

The toggle reaches the APB side through a three-flop synchroniser
(``u_fade_toggle_sync``). One ``apb_clk`` edge after the synchronised toggle
differs from the last value seen, the APB side copies the holding register
into FADE_COUNT, count and number in one load. If the first stage takes the
new toggle at edge A, the copy is at A + 3. The holding register is loaded
only at a publish, so it has been stable for at least three ``apb_clk``
periods (60 ns) when it is copied, far longer than the 12.2 ns bound on its
path, and it stays so until the next publish, at least 1,024 ``clk`` cycles
later. This is a qualified crossing, like the configuration words, and the
sign-off configuration must list it as one, with the toggle as a three-flop
synchroniser.

The production SDC relaxes only the crossings that it names, and ``clk`` and
``apb_clk`` are otherwise timed against each other. Within 18 ``clk`` cycles a
``clk`` edge falls 0.27 ns before an ``apb_clk`` edge, so without an exception
the new paths would fail setup by several ns and hold repair would chase them
(design review R20). The revision's own SDC files in ``constraints/eco2/``
therefore source the production ones and give the toggle synchroniser's D
pins and FADE_COUNT's D pins the same 12.2 ns maximum delay and hold exception
as the existing crossings. The base's SDC files stay as they are, because they
are inputs of the base's stages and would name pins that the base does not
have.

Resets
------

FADE_COUNT reads 0 after either reset until the first publish after it has been
copied.

A core reset alone clears the count, the number-copy flag and the publish
toggle asynchronously. The sweep number and the holding register have no
reset, because each is loaded on the way to a publish before it is used. The
APB side clears FADE_COUNT while it sees CORE_RESET at 1, and it ignores toggle
changes then. The core-in-reset level crosses in two flops against the
toggle's three, so the toggle falling in the reset is ignored.

An APB reset alone clears FADE_COUNT and the toggle synchroniser. On release
the APB side takes the synchronised toggle as already seen, and it ignores
toggle changes until its settle count has filled, as for the gap and length
toggles. A publish that reaches it in that time is lost, and FADE_COUNT waits
for the next one. The core side runs on.

The outcomes at the registers, edge by edge, are in the Shimoni-SE interface
(Where requests meet).

Layout
------

The revision is made like the production revision, by a script on a routed
database, here the production revision's ``6_final.odb`` (``make eco``). It
keeps the macros, the ports, the pins and their order, the outline and every
clock-tree cell in place. The new flops are these:

==========================================  =====  ==========================  ==================
flops                                       count  clock                       scan chain
==========================================  =====  ==========================  ==================
``u_fade_counter``: count (11), sweep       56     ``clk`` behind the          a ``clk`` chain
number (16), holding register (27),                ``unwrap`` gate, on that    beside the
publish toggle, number-copy flag                   section's leaf buffers      unwrapper
``u_apb_registers``: toggle synchroniser    31     ``apb_clk``, on its         8
(3), last toggle seen, FADE_COUNT (27)             existing leaves
``u_apb_registers``: read data bits 16 to   15     ``apb_clk``, on its         8
31 (the base merges the constant ID bits           existing leaves
into one flop)
==========================================  =====  ==========================  ==================

The new core flops are scan flops on a ``clk`` chain next to the unwrapper,
and the new APB flops join chain 8, which grows from 143 to 189 flops. In the ECO script as it stands, the 56
``clk`` flops join chain 5, which grows from 484 to 540. No
chain may end on a synchroniser's first stage, and ``u_fade_toggle_sync``
adds one. The new flops are the only new clock sinks, so the ``[frozen]``
table keeps ``clock_tree`` with the new flops as its stated exception.

The ECO replaces the logic cones that change: the APB read data, the error
answer (PSLVERR) decode, which takes 0x18 as mapped and read-only, and the ID
bits (bit 9 set, bit 8 cleared). Those cones lose cells, so the change check
counts removed cells into this revision's change share instead of failing on
them. New cells go into free sites next to the nets that they join, and no
other cell moves more than a few sites (5 sites or one row, as in the
production revision). Sign-off's equivalence check proves the netlist equal
to the patched RTL, so the new registers keep the names that synthesis of
the patched RTL gives them.

``make eco2`` builds the revision in five stamped steps, each with its
database:

#. The netlist step (``eco/eco2_netlist.py``) copies the changed cones from
   the revision's own synthesis onto the production layout, hangs the new
   flops on the chains and on existing clock leaves, and writes the edits as
   a script with the lists of new cells and changed nets.
#. The route step applies the edits, places the new cells with every other
   cell locked, and takes the wires off every changed net and every net whose
   guides miss a pin. Global routing of a routed block routes only the nets
   without wires, so it gives those nets guides of their own, with the
   clocks named so that the changed clock leaves stay on the flow's clock
   layers; detailed routing then routes them. The incremental global route
   stops on these edits with a segmentation fault, and guides drawn as the
   box of a net's pins stalled detailed routing at about 5,900 violations,
   so neither is used. Detailed routing moves the access points of pins
   beside the new cells, and the nets whose guides then miss a pin are
   routed globally again without wires.
#. The repair step estimates every net from the global routes, as the
   production ECO does, and repairs transition and load with 20% margins,
   setup with 0.1 ns and hold with 0.05 ns, with no flop, clock gate or
   clock net changed. New cells and the netlist step's cells that the
   repair sizes are placed with every other cell locked; a resized kept
   cell takes the nearest free place within 5 sites or one row, or keeps its
   own cell. The step writes its database with the wires of every net on a
   changed cell taken off. The incremental global route that the repair
   estimates from stopped on one of those nets with a heap underflow
   (GRT-0183), so they are routed in a session of their own.
#. The guides step routes the nets without wires globally, as the route
   step does.
#. The finish step routes them in detail, with at most five rounds of
   antenna diodes. ``repair_antennas`` names its diodes ``ANTENNA_<n>``
   from the first free number upward without looking again, and the
   netlist step leaves gaps in those names when it removes the diodes of
   the nets that it removes; the tool then reaches a name in use and stops
   with a segmentation fault. So, for each round, every free name below the
   highest one is held by an unplaced diode instance, which is removed
   after the repair. The step then extracts the routed block and repairs
   each net that the extraction puts over the transition or load limit
   from its driver, with the production ECO's target (80% of the limit,
   scaled by estimate over extraction for each net); a driver of the
   production revision keeps its cell, so that its net is buffered. The
   nets of the changed cells are routed globally and in detail, with the
   same antenna rounds, and the block is filled.

Global routing of these steps does not count the routed nets' wires, and a
few gcells can come out one track over; they are left to detailed routing,
and each step's congestion report lists them. A step whose detailed routing
stops with DRT-1231 (a pin without access point) runs again in a new session
with that pin's net routed again, at most five times, as the flow's final
stage does.

In run F3 these steps built the revision's GDS, and its sign-off passed
every check but one: mutants, 25 of 30 against 85% (see Release 2.0 in the
verification plan), so the revision is not signed off. The figures below
are the plan; F3 measured 3,935 ``clk`` sinks with an insertion of 3.379 ns
and a skew of 0.412 ns at ss, and a changed share of 2.03% by the project's
count (1.757% by sign-off's).

===================================  ===========================================  ==================
figure                               plan                                         limit
===================================  ===========================================  ==================
flops behind a clock gate            3,761 of 4,118 (91.3%), from the base's      at least 90%
                                     3,705 of 4,016 (R10) with 56 gated and 46
                                     ungated flops added
changed cells                        102 flops with their logic and the rebuilt   3%, about 2,390
                                     cones                                        of E6's 79,729
clock insertion and skew at ss       measured again by the clock report           3.5 ns, 0.6 ns
===================================  ===========================================  ==================

The revision must pass sign-off with its own ``[frozen]`` table against the
production revision, its own change goal and the new crossing listed, and the
project's checks (clock report, hold buffers, idle power, four-state reset,
scan shift through every chain, ECO constraints and changes). ``make
signoff`` will build the base, the production revision and this revision from
a clean checkout and sign off all three in that order, because this ECO reads
the production sign-off's parasitics of its start layout (design review R23).
