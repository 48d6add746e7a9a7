========================
Shimoni-SE verification
========================

We verify ``shimoni`` by replaying generated cases in the testbench
(``tb/shimoni_tb.sv``) and comparing every output beat and every APB transfer
with a bit-exact reference model. The model is written from the Shimoni-SE
specification and the Shimoni-SE interface alone and shares no code with the
RTL. A generator drives the model with a stream and a list of register
transfers and writes both, with the expected results, into one folder per run
under ``tests/cases``. The testbench reads them with ``$readmemh``.

Reference model
===============

``model/shimoni_model.py`` has one function for each step of the
specification's Function section (``conjugate_product``, ``normalise``,
``cordic``, ``quality``, ``anchor``, ``slope_sum``, ``scale_strain``), so each
can be checked against its formula on its own. The class ``Engine`` is clocked
once for every rising edge of ``clk``. It applies the stream contract
(acceptance, dropping after a core reset, gap and length errors, good beats),
samples the settings, the capture decision and baseline valid at bin 0 of
every sweep, and keeps the base, previous-trace and unwrap memories bin by
bin. Only good beats read or write them. Every accepted beat gets its output
word and its output cycle, 30 cycles after its input cycle, and a core reset
removes the outputs that are still in the pipeline.

The memories start unknown. A word that no capture has written is held as
``None``, and the engine raises ``Unpredictable`` when an output that is not
zeroed would depend on one. Outputs are zero until a capture, so a correct
case never hits it. The engine raises the same exception when the documents
leave the result open, and the generator must then change the case:

* a TLAST beat at the third or fourth ``clk`` edge after ``rst_n`` rises.
  The interface defines it (beats at the first two edges are ignored, so a
  TLAST at the third ends the dropping), but a rise of ``rst_n`` close to an
  edge can move the release by one edge, and the model keeps these two edges
  open. In test mode the pin releases the core at once, so there is no open
  edge;
* a change of THRESHOLD or SCALE between two sweeps that start fewer than 30
  cycles apart, because a stage can then take the later sweep's copy.

A read of the unwrap memory fewer than eight cycles after the previous write
of the same bin (a sweep of seven beats or fewer followed at once by the next)
returns unknown, because the read at stage 15 can then come before the write
at stage 20 or its one cycle in the hold register.

Where the documents are open, the model reads them as follows. A good capture
sweep sets baseline valid and consumes the capture request at the edge that
takes its TLAST, so a sweep that follows with no gap is a measured sweep.
TVALID low after bin 1023 without TLAST is not a gap error, and the next beat
is a length error.

The quality of a product never exceeds 248 (e = 31 only for a product of 2^31
with no imaginary part, where c = 0), so the clip at 255 in step 3 is never
reached. Only a capture writes 255, into the unwrap memory.

Self-checks
===========

``python3 tests/test_model.py`` runs the checks below, prints the numbers of
passed and failed checks as its last line and exits non-zero on any failure.
The moving-fade check was seen to fail against a copy of the model whose
step 4 takes the increment of a bin that fades now, and the wrap check against
copies whose step 8 leaves out the 24-bit wrap of the differences or reads U'
as signed. The slope check fails against copies with weights one higher, a
latency of 26 + W, or bin W/2 - 1 zeroed, and the errored-sweep check against
copies that zero one more output before the error or write the memories after
it.

=======================================================  ============================================================
check                                                    what it shows
=======================================================  ============================================================
``cordic_phase_within_four_lsb``                         phase of 20,000 random and edge-case vectors within 4 LSB
                                                         of ``atan2``
``quality_is_eighths_of_an_octave``                      q within 1 of floor(8 log2 of the product level), 0 for a
                                                         zero product, 248 at full scale
``pure_phase_slope_gives_expected_strain``               a slope built over four sweeps gives W(W^2 - 1)/6 x slope
                                                         x SCALE / 2^16 within 1 at half of unity gain, edge bins
                                                         are zero, latency is 26 + W/2
``wrap_through_128_turns_gives_no_false_strain``         an engine started 127 turns up gives the same outputs as
                                                         one started at 0 while its bins pass 2^23
``faded_bin_recovers``                                   a bin faded for one sweep under a steady strain rate gives
                                                         the outputs of the unfaded run from the next sweep on
``fade_moving_along_range_keeps_neighbour_on_its_turn``  bin 701 faded, then bin 700 faded while 701 recovers gives
                                                         the outputs of the unfaded run, and a step 4 that passes on
                                                         the faded bin's increment does not
``errored_sweep_leaves_memory_after_the_error``          an early TLAST and a TVALID gap leave the memories of the
                                                         later bins untouched, and the outputs turn zero exactly
                                                         where the window reaches the error
``outputs_zero_until_capture_and_after_core_reset``      zero before a capture and after a core reset, dropping up
                                                         to the first TLAST, sweep count cleared
``tlast_at_release_depends_on_test_mode``                a TLAST at the first or second edge after the release
                                                         ends the dropping in test mode only, and one at the
                                                         third edge raises ``Unpredictable``
``unknown_memory_is_refused``                            an output that depends on unwritten memory raises
                                                         ``Unpredictable``
=======================================================  ============================================================

Case generator
==============

``python3 tests/generate_cases.py`` writes every run into ``tests/cases``
(names of runs on the command line limit it to those). Each run has its own
seed, so the files come out identical every time. With ``--check`` the
generator writes into a temporary folder, compares with the committed files
and exits non-zero on any difference. The files carry a header line naming
the generator and are not edited by hand.

For each run the generator builds the stream and the transfers, and then
clocks the engine over the stream and the 64-cycle drain. It places each
transfer in time with the testbench's clocks (``clk`` 12.207 ns, ``apb_clk``
20 ns, both low at time 0). A transfer begins at the first ``apb_clk`` edge
after its start cycle and after the previous one has ended, and we allow it
four ``apb_clk`` edges, three more for the first transfer after an APB reset
(``apb_pready`` rises at the seventh edge after ``apb_rst_n`` rises).
The documents leave the crossing times open within bounds, so every effect of
a transfer or a reset is given a window and the generator keeps the cases out
of it:

===================================================  =====================================  ==================================
event                                                window, in ``clk`` cycles               kept out of the window
===================================================  =====================================  ==================================
THRESHOLD or SCALE write, APB reset, core reset      to 256 after the end                    bin 0 of every measured sweep
capture request, APB reset                           to 64 after the end                     bin 0 of every sweep
core event seen on the APB side                      40 after the event                      STATUS and SWEEP_COUNT reads
capture finished, CAPTURE_BUSY cleared               100 after TLAST                         reads, CTRL writes, core resets
===================================================  =====================================  ==================================

The generator stops with an error when a case breaks one of these rules, when
a W1C meets an error event, or when a CTRL write could see CAPTURE_BUSY or
CORE_RESET change. A read can be marked to tolerate a window, and the
uncertain bits are then left out of its compare mask. Only one read in all
runs uses that (STATUS right after a core reset, with CORE_RESET masked).

The reset cases need some transfers at a known edge. A transfer marked exact
must start on a bus that is free for certain, so its setup edge is known, and
its CORE_RESET is then timed in ``apb_clk`` edges rather than given a window.
Counting from the first edge after ``rst_n`` falls, a setup edge up to the
next one sees 0, the edge after that is open, and later ones see 1. The same
holds after the core's release at the second ``clk`` edge after ``rst_n``
rises. An exact transfer on the open edge stops the generator.

A transfer that waits behind an APB reset gets the core's state, as the
interface states. BASELINE_VALID, CORE_RESET and SWEEP_COUNT are the core's,
CAPTURE_BUSY is the core's capture acknowledge (open for 100 cycles after a
capture finishes) and the sticky bits are 0. A capture request there is
refused only if one of the two busy bits is 1. For every transfer the
generator also writes the number of wait states where it is known. There are
none once ``apb_pready`` has risen for certain. Behind an APB reset whose
timing is exact, a transfer whose setup edge is the k-th edge after
``apb_rst_n`` rises waits 7 - k edges, so the first one waits six. An APB reset
in test mode stops the generator, because the pin then bypasses the reset
synchroniser and ``apb_pready`` would rise two edges sooner, and so does an
APB reset whose first ``clk`` cycle after the release is not the one the case
was built for.

The generator also checks the purpose of every run against the model. It
names the sweeps that must capture, those that must give a non-zero strain,
those that must give zero strain with a non-zero quality, those that must be
dropped (no output beat from any of their input cycles), and the bins that
must be faded. For a settings change it forks the engine at bin 0 of the
sweep that should use the new values, replays that sweep with the old values,
and requires different outputs, so the case proves that the core got the new
values. The wrap run also compares its strains with the expected ramp, and the
extremes run requires both saturation values among its outputs. The
length_pairs run requires the model's length errors to be exactly the pairs
that it sends, and each kind of pair to leave no more than 2.5 ns of the APB
period untried. The first check was seen to fail with an idle cycle inside
each pair, and the second with no idle before the pairs. Every size that
depends on W is taken from the model, so the cases follow a change of W.
The wrap run was seen to fail against a model whose step 8 reads U' as signed,
and the extremes run against a scaler that clips at -2^23 + 1 and with two
turning sweeps fewer.

Case files
==========

One folder per run holds four files of one hex word per line, after one
header line that starts with ``//``. Cycle numbers count rising edges of
``clk`` from 0 at the first edge of the run.

``stream.hex`` has one line per cycle, sampled at that cycle's edge. The run
ends after the last line and a drain of 64 cycles with TVALID low and
``rst_n`` and ``test_mode`` as on the last line. While TVALID is low the data
bits are random in the gaps, protocol and odd_errors runs. ``scan_in`` is
random while ``test_mode`` is high and 0 otherwise, and ``scan_en`` is 0 in
every run.

========  ===================
bits      field
========  ===================
45:37     ``scan_in``
36        ``scan_en``
35        ``test_mode``
34        ``rst_n``
33        ``s_axis_tlast``
32        ``s_axis_tvalid``
31:0      ``s_axis_tdata``
========  ===================

``apb.hex`` has one line per operation in order, and ends with kind 0xF. An
operation begins at the first ``apb_clk`` edge after its start cycle and after
the previous operation has finished. The testbench holds ``apb_rst_n`` low for
the first four ``apb_clk`` cycles of every case before the first line.

========  ===============================================================================
bits      field
========  ===============================================================================
159:136   start cycle
135:132   kind: 1 write, 2 read, 3 APB reset (``apb_rst_n`` low for pwdata cycles), 0xF end
131:128   flags: bit 0 expected ``pslverr``, bit 1 check ``pslverr``, bit 2 check ``prdata``,
          bit 3 check the wait states
127:120   ``paddr``
119:88    ``pwdata``, or the reset length
87:56     expected ``prdata``
55:24     ``prdata`` compare mask
23:8      zero
7:0       expected wait states (access edges with ``apb_pready`` low)
========  ===============================================================================

``expect.hex`` has one line per output beat in order, and ends with a line of
all F. ``m_axis_tvalid`` must be low at every other edge.

========  ============================================================
bits      field
========  ============================================================
95:72     cycle at which ``m_axis_tvalid`` is sampled high
71:48     cycle at which the input beat was sampled
47:33     zero
32        ``m_axis_tlast``
31:0      ``m_axis_tdata``
========  ============================================================

``params.hex`` has five lines. Line 0 holds W (8) in bits 31:24 and the
number of lines of ``stream.hex`` in bits 23:0. Lines 1 to 4 are the start and
end cycles of the busy window and of the idle window, and are 0 except in the
workload run.

Runs
====

Every case starts with ``rst_n`` low for 8 cycles and one TLAST beat at cycle
16 that ends the dropping. Together the 18 cases take 250,431 cycles plus the
drains, and the longest takes 23,549.

Sign-off allows the bench twelve runs, so the five reset and test-mode cases
and ``length_pairs`` do not get runs of their own. The testbench takes
``+then=a,b`` and replays those case folders after the one that ``+test``
names, in the same simulation: ``core_reset`` with ``first_cycle`` and
``reset_capture``, ``apb_reset`` with ``odd_errors`` and ``both_resets``,
``protocol`` with ``length_pairs``, and ``registers`` with ``test_mode``.
Each further case starts at the next 20 ns boundary with both clocks low and
restarted, so it keeps the phase between the clocks that the generator
assumes, and it begins with both resets like any other. An error
names its case, and a case whose files cannot be read ends the run.

==============  ========  ====================================================================
run             cycles    content
==============  ========  ====================================================================
workload        20,201    A capture and ten measured sweeps of 1,024 beats every 1,280
                          cycles. The fibre has a smooth level along range with six weak
                          bins, a random baseline phase, two strain bumps that grow from sweep
                          to sweep and a common phase drift. Bin 250 fades in sweep 4 and bin
                          251 in sweep 5. Then 6,000 cycles with the stream stopped and a
                          register read or write every 48 cycles.
gaps            13,227    Sweeps with gaps of 0, 1, 2, 3 and 256 cycles. Gaps of 1 and 3
                          cycles make an unwrap write meet a read on its bank. THRESHOLD and
                          SCALE written mid-sweep apply from the next sweep, which follows
                          with no gap. A capture request written two cycles after bin 0 of a
                          sweep captures the next sweep, and a measured sweep follows the
                          capture with no gap.
capture         17,530    Two sweeps of random samples without a baseline leave arbitrary
                          memory content. A capture, then the captured trace twice (zero
                          strain). Three strained sweeps, a recapture and its trace again
                          (zero strain). A capture sweep with TLAST on bin 700, after which
                          STATUS shows BASELINE_VALID 0 and CAPTURE_BUSY 1, and the next
                          sweep captures again.
wrap            23,549    A ramp of 0.46 turn per sweep with a small strain. After the capture
                          and two full sweeps, 300 sweeps of 64 beats (TLAST on bin 63, a
                          length error) carry bins 0 to 62 through +2^23 to about 139 turns.
                          Short sweeps keep the run short, and their good beats update the
                          memories like any other. Every output whose window lies in bins 0
                          to 62 (bins 3 to 58) must stay within 3 of the expected strain.
fades           12,667    A steady strain rate. Bin 300 fades for one sweep and recovers. One
                          fade moves down in range (bins 701, 700, 699 in sweeps 5 to 7) and
                          one moves up (900, 901, 902). A faded sample is weak and almost
                          opposite in phase, so a wrong step 4 would move its recovering
                          neighbour by a turn.
core_reset      16,389    Three core resets in mid-traffic, after 0, 1 and 2 captures and
                          after configuration writes. During a reset STATUS shows CORE_RESET,
                          a capture request answers PSLVERR, and a THRESHOLD write completes
                          and is used by a later measured sweep. A register access and a beat
                          in the first cycle after ``rst_n`` rises. The rest of the sweep is
                          dropped and outputs stay zero until a new capture. Before the third
                          reset a capture is requested, and the first sweep after it captures.
apb_reset       17,029    Five APB resets in mid-traffic: before any capture, after one
                          capture, with a capture request pending (it is withdrawn and no
                          capture follows), after two captures with a SCALE transfer under
                          way, and during a capture sweep (it completes and sets
                          BASELINE_VALID). A read in the first APB cycle after a reset returns
                          the default. The stream and the baseline run on, and the defaults
                          apply from the next sweep.
protocol        16,554    The fibre turns 0.35 turn a sweep, so the bins that an errored sweep
                          leaves alone land one turn off in the next good sweep. This shows
                          that they kept the phase and trace of the last good sweep. Early
                          TLAST on bins 600 and 601 with bin 0 at once, early TLASTs on bins
                          400 and 300 in a row, an overlong sweep (two beats after bin 1023),
                          a one-cycle TVALID gap after bin 500, and a five-cycle gap followed
                          by an early TLAST (only GAP_ERROR is set). STATUS after each, W1C of
                          each bit and a write of 0.
length_pairs    6,485     Length errors on two consecutive edges, 32 times with the stream
                          idle around them. The pair is two one-beat sweeps or, in every
                          other trial, TLAST on bin 19 with a one-beat sweep right behind it.
                          Before each pair LENGTH_ERROR is cleared and reads 0, and 90 and 130
                          cycles after it (1.1 and 1.6 us) it must read 1. The idle before
                          each pair moves its first error to a new delay after an ``apb_clk``
                          edge, so the trials cover the APB period from 1.0 to 19.9 ns in
                          steps of 1.2 ns at most.
extremes        17,913    Full-scale corners in I and Q, zero samples and a zero baseline.
                          Regions that turn 0.45 turn a sweep in opposite senses build, over
                          ten sweeps, steps that saturate the scaler both ways at SCALE =
                          0xFFFF. A step must exceed 2^23 / 16 LSB (8 turns), because the
                          weights of a window sum to W^2/4 = 16. Output quality 0 and 248,
                          THRESHOLD 0 (nothing fades) and 255 (everything fades), SCALE 0.
registers       10,278    ID and every reset value, PSLVERR for unmapped addresses,
                          ``paddr[1:0]`` not 0, writes to ID and SWEEP_COUNT and a capture
                          while busy. Writes of CTRL with bit 0 clear and of STATUS answer no
                          error. Unused bits read 0. W1C of each error bit, SWEEP_COUNT after
                          each sweep, and two SCALE and two THRESHOLD writes back to back, of
                          which the later values reach the core.
precision       7,047     Bins 200 to 711 turn by half a turn a sweep, within 20 LSB either
                          side, so an increment that is a few LSB off moves a bin by a whole
                          turn. SCALE = 0xFFFF passes the slope sum through almost unscaled,
                          so every LSB of the anchored phase shows in the strain.
corners         8,995     Exact samples at the boundaries of steps 2 to 5, with THRESHOLD 139
                          and SCALE = 0xFFFF over a capture and six sweeps. CORDIC magnitudes
                          exactly at each level step T_j and one below it, each the lowest
                          quality of its window. Qualities of exactly THRESHOLD and one below,
                          now and stored. Bins 0 to 2 fade and recover while bin 1023 turns by
                          -0.3 turn a sweep, which shows in the outputs of bins 3 to 5.
                          Product parts of exactly -2^e (e = 20 to 23 and 30). Recovering bins
                          whose change differs from the neighbour's increment by 0.47 to 0.499
                          turn, and increments of exactly half a turn next to a much weaker
                          product.
first_cycle     22,026    A core reset in mid-sweep with a beat and a STATUS read in the first
                          cycle after ``rst_n`` rises (CORE_RESET still 1). A TLAST beat and a
                          capture request in that cycle (the sweep after it is dropped and the
                          request answers PSLVERR), then a TLAST at the second edge behind a
                          beat at the first, with a THRESHOLD write that a later sweep uses.
                          An APB reset in mid-sweep with a beat and a STATUS read in the first
                          APB cycle after it. A capture sweep and a measured sweep whose TLAST
                          comes in the first cycle after ``apb_rst_n`` rises, with a SCALE
                          write and a capture request waiting there (the request is taken and
                          the next sweep captures). Three APB resets inside a 600-cycle core
                          reset: the waiting transfer sees CORE_RESET 1 and the capture
                          request is refused, and a read that starts four cycles after the
                          release waits three edges.
reset_capture   11,944    A capture request whose setup comes after ``rst_n`` falls in
                          mid-sweep for the minimum four cycles, before CORE_RESET can read 1.
                          It is taken, the rest of
                          the sweep is dropped and the next complete sweep captures. The same
                          with the stream stopped and an 80-cycle reset, where STATUS in the
                          reset shows the request and a second request answers PSLVERR.
odd_errors      10,603    One length and one gap error with LENGTH_ERROR cleared, so both
                          core toggles are 1 while the bits read 0 and 1, then a four-cycle
                          core reset that reports no error and keeps the bits. The same state
                          again before an APB reset alone, which clears both bits and
                          reports nothing, then the first new error of each kind. A third
                          length error and a 100-cycle core reset with both bits set.
both_resets     8,041     Both resets fall together in mid-sweep with a SCALE transfer under
                          way and outputs in flight. The registers, STATUS and SWEEP_COUNT
                          read their reset values, the rest of the sweep is dropped, the next
                          sweep is unmeasured until a new capture, and the defaults are in
                          use.
test_mode       9,953     ``test_mode`` high with ``scan_en`` low and random ``scan_in``, with
                          settings, a capture and a measured sweep. A core reset in mid-sweep,
                          where the pin releases the core at once, so a TLAST in the first
                          cycle after ``rst_n`` rises ends the dropping and the next sweep is
                          taken. Back in functional mode the same reset drops the next sweep.
==============  ========  ====================================================================

The corners run depends on the state that earlier sweeps leave in the memories.
The generator therefore feeds each sweep to a second engine as it builds the
next one, places every recovering bin's phase at a chosen distance from its
prediction, and checks that each constructed bin lands where intended. The
second engine must then agree with the simulation of the whole stream. The run
was seen to fail against copies of the RTL with a level compare of ``>`` for
``>=``, T_6 one lower, a fade compare of ``<=`` for ``<`` (present or stored),
a faded bin 0 that follows the fade path, a bin 0 that keeps the increment of
the previous sweep's last bin, and an exponent taken from the one's complement
of a negative part. None of the other runs catches these, except the present
fade compare (extremes) and the level compare (four runs, with one to three
words each). The level bins are placed 12 apart, so the run needs W of 22 or
less to keep one level step in each window.

The review cases are covered as follows.

==============================================================  ======================
case                                                            run
==============================================================  ======================
bin 0 after a gap and after none                                gaps
random memory contents, then a capture                          capture
wrap through 128 turns                                          wrap
a faded sweep, then recovery                                    fades, workload
settings at a boundary with no gap                              gaps
each reset alone in mid-traffic, access in the first cycle      core_reset, apb_reset,
                                                                first_cycle
capture between ``rst_n`` falling and CORE_RESET reading 1      reset_capture
either reset alone after an odd number of error events          odd_errors
both resets together in mid-traffic                             both_resets
reset bypass in test mode                                       test_mode
SRAM access only on edges its gate passes (design review R15)   assertions in
                                                                ``shimoni``, every run;
                                                                gaps
early TLAST, two in a row, overlong sweep                       protocol
the moving fade                                                 fades, workload
capture request while the sweep marker is in flight             gaps
APB reset after one capture                                     apb_reset
capture sweep with a protocol error                             capture
beats after a TVALID gap                                        protocol, registers
second configuration write during the handshake                 registers, apb_reset
length errors on two consecutive edges, at every APB phase      length_pairs
SWEEP_COUNT read as a core reset clears the count               assertion in
                                                                ``apb_registers``;
                                                                core_reset, apb_reset,
                                                                registers
==============================================================  ======================

Workload figures
================

The generator prints one line per run with its cycles, sweeps, output beats,
non-zero output words, the strain range and the number of register transfers,
and the number of reads with a partial mask. For the workload it prints the
windows that ``params.hex`` gives for the power measurement:

* busy, from bin 0 of the first measured sweep (cycle 1,657) to the output of
  its last beat (cycle 14,230), with the engine at its sustained duty of
  1,024 beats in 1,280 cycles;
* idle, from 100 cycles after the last output (cycle 14,330) to the end of the
  stream (cycle 20,201), with the stream stopped and register transfers
  running.

The workload runs at SCALE = 1,300, 5/3 of the reset value. Its ten measured
sweeps give 10,170 non-zero output words with strains from -282 to 332.

Checks on the layout
====================

Sign-off judges the routed layout on its own. A few figures that the
specification asks for are outside it, and the project's scripts measure them
on the same database. ``make signoff`` runs them after the sign-off command,
and each exits non-zero on a miss and with 2 when it cannot run.

=================================  ==========================================================
script                             measures
=================================  ==========================================================
``scripts/check_floorplan.py``     macro rows and orientations, channels, pin edges, signal
                                   layers, utilisation as the specification defines it, and
                                   that the nine chains run from ``scan_in`` to ``scan_out``
``scripts/clock_report.py``        insertion delay and skew over every ``clk`` register and
                                   SRAM clock pin at ss and ff, one session a corner, and the
                                   share of flops behind a clock gate
``scripts/hold_buffers.py``        area of the resizer's hold buffers against the cell area
``scripts/idle_power.py``          standard-cell power in the workload's idle window against
                                   its busy window, from a gate-level simulation
``scripts/four_state_reset.py``    a reset from all-unknown in Icarus, after which no control
                                   output may be unknown, then a read of ID
``scripts/scan_shift.py``          a pattern shifted through all nine chains in test mode
=================================  ==========================================================

Each was seen to fail once on a bad input. The floorplan check failed on a DEF
with one SRAM rotated and ``clk`` moved, the four-state check on a netlist
with a control flop's reset removed, and the scan check on a chain cut in the
netlist. The clock report failed on its own first layout (C2), the
hold-buffer check with its limit set below the measured share, and the
idle-power check with the busy window taken as idle (``--idle-window busy``).
The floorplan check's layer item failed R2 wrongly at first, because it took
met4 for routing level 4 while li1 is level 1 in this kit.

The two assertions in ``shimoni`` check at every ``clk`` edge out of core
reset that a trace memory select comes with ``enable_front`` and an unwrap
memory select with ``enable_unwrap`` (or ``scan_en``). They fail in every run
against a copy of the RTL whose unwrap enable closes eight cycles early. The
gaps run adds bin 0 after long gaps, where a gate that opens late would lose
the first access.

A zero-delay simulation clears every bit of the Gray count at one instant, so
it can't show a read of a mixed count after a core reset. The assertion in
``apb_registers`` checks the timing instead. It marks a word that enters the
count synchroniser by a step other than one or two sweeps forward, and
requires that, when the word reaches the output, CORE_RESET delayed by one
more ``apb_clk`` edge (the latest that the level can arrive) already reads 1
and SWEEP_COUNT reads 0. It fires in the core_reset, apb_reset and registers
runs against the RTL with a two-flop count synchroniser and no read mask.
Because the simulated word is 0 after a reset, the check would not catch a
design that had the third flop but lacked the mask.

Mutant survivors
================

Sign-off's mutant check passes its bars, and six mutants of its default draw
survive it. No new run kills any of them. Four cannot change anything at the
ports, and the other two only move a clock crossing by an edge or two inside a
bound that the Shimoni-SE interface leaves open, so a run written to the
documents cannot tell them from the design. We also simulated each of the six next to the unmutated RTL with the same
random stimulus and compared every output port before every edge of both
clocks. The stimulus has sweeps of every length, TVALID gaps, early and late
TLAST, core and APB resets in mid-traffic, and THRESHOLD, SCALE and capture
writes. Four seeds of 500,000 cycles each gave no difference for any of the
six, from an all-ones start and again from an all-zeros start, and neither
did the netlist with no mutant on. With one seed of 100,000 cycles, 40 of the
44 caught mutants of the draw differed. Mutants 1, 12 and 25 differed later
in each of four seeds of 500,000 cycles, and 104 never did, because it acts
only in test mode and the comparison holds ``test_mode`` at 0. For 15, 17, 90
and 102 we added two seeds in which an APB reset follows half of the
THRESHOLD and SCALE writes, and two with core resets 150 to 800 cycles apart.
Only 102 differed there, as described below. The comparison is
``scripts/mutant_compare.py`` with the testbench ``tests/compare_tb.sv``. It
reads the mutated netlist from the out folder of a sign-off run that includes
the mutant check, so it runs outside CI (for example with ``--mutants-dir
build/signoff/function`` after ``make ci-function``). The figures above come
from its run on the sign-off folder of run R9 (release 1.2), and use R9's
numbers. The mended status crossings added mutants to the draw, and the
function run of the present RTL (``build/signoff/mend_function``) catches 26
of 30 and 18 of 20, with survivors 2, 15, 17, 27, 90 and 104, where 104 is
R9's 102. The comparison has not been run again on the present RTL.

2, ``rtl/unwrapper.sv:67``, the clip constant 255 read as 247.
  The constant is used only when 8e + c reaches 256, which needs e = 31 and
  c of 8 or more. e = 31 needs a product part of magnitude 2^31, and that
  comes only when all four sample parts are -32768, with a product of 2^31
  and no imaginary part (the Shimoni-SE specification, Steps 1 and 3). It
  normalises to xn = 2^14 and yn = 0, whose CORDIC magnitude is 107,925. That
  is below T_1 = 117,690, so c = 0 and q = 248, and the clip is never
  selected.

15, ``rtl/shimoni.sv:505``, the start of the THRESHOLD copy without ``norm_base_valid``.
  The tag register at the normaliser's output loads only with a beat, so the
  start changes only while no beat is there and the last one to pass was a
  bin 0. The extra loads copy the sweep's THRESHOLD as it stands, from the
  edge after that bin 0 took its own copy. The next beat to reach stage 17 is
  then either a bin 0, whose own load comes on the same edge with the same
  value, or a later beat of the same sweep. In the second case TVALID was low
  between it and bin 0, so the gap error has made it and the rest of its
  sweep bad. Bad beats write no memory and zero every window that holds them.
  Bin 0 of the next sweep reloads the copy, and the unwrapper's registers that
  pass a value from one beat to the next are either reloaded at bin 0 or not
  used there.

17, ``rtl/section_enables.sv:27``, ``count`` never reset.
  The count only drives the section enables, which a core reset holds open.
  After the release the design's count is 63, its largest value, so the
  mutant's gates can only stay open for longer, and only until the next
  TVALID clears both counts. No stage is valid in those extra edges. The
  registers that load on every edge take nothing that a later beat uses. The
  SRAM read captures are used only in the cycle after their read, the window
  of the differentiator counts only once bins k - W + 1 to k have refilled
  it, and the settings copies shift in a start that needs a valid beat.

27, ``rtl/cordic.sv:104``, bit 1 of the first ``y`` subtraction of ``u_cordic_base`` stuck at 0.
  The quadrant fold loads x and y shifted left by two (the specification,
  Step 3), so both have bits 1 and 0 at 0, and so does their difference in
  iteration 0. The bit is 0 whether or not the mutant holds it there. The
  stage loads only with a valid beat, which has passed the fold first.

90, ``rtl/synchroniser.sv:15``, ``u_core_control.u_config_request_sync`` never reset.
  It differs only when the configuration request is high as the core leaves
  reset. The core then loads the same frozen words two ``clk`` edges sooner,
  at the third edge after ``rst_n`` rises instead of the fifth (the first
  instead of the third in test mode). Only a sweep whose bin 0 comes between
  the two loads samples the difference, and that can only be the first sweep
  after the reset. Baseline valid is 0 then, so its outputs are 0, and a good
  capture sweep rewrites every word of the three memories before any output
  can be non-zero again. The APB side sees the
  acknowledge up to two ``apb_clk`` edges sooner, and a transfer that waits
  behind it arrives that much sooner, far inside the 256-cycle bound for a
  core reset (the interface, Where requests meet).

104, ``rtl/apb_registers.sv:227``, ``u_apb_registers.config_request`` never reset.
  During an APB reset the acknowledge synchroniser holds 1, so the mutant's
  request falls at the first ``apb_clk`` edge inside the reset instead of at
  its assertion, at most 20 ns later. The core can then take a transfer that
  the reset would have withdrawn before the core saw it, and the defaults
  follow as usual. The design does the same when the APB reset comes one
  ``apb_clk`` period later, since the core samples the request through an
  asynchronous synchroniser. A sweep that starts before the defaults arrive
  then uses the withdrawn value. The interface lets a sweep that starts
  within 64 cycles of a write take the old or the new value, and puts the
  defaults in effect only 256 cycles after ``apb_rst_n`` rises, so the cases
  keep bin 0 of every measured sweep away from both. This was the difference
  seen in the simulation above (seed 5 of the APB-reset profile). A SCALE
  write was followed at once by an APB reset, and the next sweep's bin 0 came
  six ``clk`` cycles after the write. Thirty-four edges after that bin 0, the
  mutant's output had a strain of 15 where the design's had 0, with the same
  quality.

Release 2.0 revision
====================

The release 2.0 revision (``shimoni_eco2``) is verified with the same
testbench, model and generator, changed by ``eco/fade_count.patch``.
``make eco2-source`` applies the patch to a copy under ``build/eco2/source``
and generates the revision's cases there, and the revision's ``design.json``
in that copy points sign-off at them. The frozen files and the cases in
``tests/cases`` stay as they are.

The model gives every sweep its fade count, its sweep number and whether it
publishes. The generator expects ID 0x53480200 and PSLVERR on a write to
0x18, and it adds a FADE_COUNT read after every publish of every run, in a
free stretch of the bus so that no existing transfer moves. A read near a
copy is checked as the old or the new word, never a mix. The 18 cases hold
227 FADE_COUNT reads, 47 of them old or new (length_pairs has none). New traffic is added at the end
of four runs, so the bench keeps its twelve runs:

===========  ==============================================================
run          added for FADE_COUNT
===========  ==============================================================
fades        back-to-back sweeps with 0, 682, 1,024, 341 and 1,023 fades;
             SWEEP_COUNT and FADE_COUNT read right after each TLAST; a
             capture sweep and gap, late-TLAST (bin 1023 without TLAST, idle
             cycles, then TLAST), early-TLAST and overlong sweeps between
             measurement sweeps; THRESHOLD written mid-sweep; a sweep before
             any baseline
core_reset   core resets in mid-sweep, 8 cycles after TLAST (before the
             publish), 2 cycles after it, and at the 4-cycle minimum, each
             followed by a read in the first APB cycle after it
apb_reset    an APB reset in mid-sweep and one that swallows a publish,
             FADE_COUNT checked at 0 until the next publish
precision    bursts of one-beat sweeps right after a clean TLAST, so that the
             published numbers reach 0x7FFF and 0x8000
===========  ==============================================================

The RTL assertion in ``shimoni.sv`` that every sweep-number load and every
publish falls on an edge that the unwrap gate passes is live in every run.

Sign-off's function checks on the revision (``signoff run
signoff/shimoni_eco2.toml --only lock,design,bench,coverage,mutants -j 4``,
folder ``build/signoff/eco2_mend_function``) pass design, bench (12 runs,
2.6 s of RTL simulation), coverage (lines 100%, 590 of 590; branches 99.2%,
262 of 264, the same two branches as the base) and mutants: 26 of 30 caught
over all modules and 17 of 20 in control.

The patch moves the draw, so the revision's numbers differ from the base's.
Survivors 2, 15, 17, 28 (27 in the base), 90 and 106 (104 in the base) are
the base's survivors, and the reasons above hold for the revision. The fade
counter adds nothing that they reach: its registers load only with a valid
beat or a publish, apart from ``number_load``, which is reset and follows a
valid beat. One survivor is new:

92, ``rtl/synchroniser.sv:15``, stage 1 of the fade toggle's synchroniser inverted.
  The synchronised toggle is then the inverse of the design's. ``fade_seen``
  follows it on every edge, so each later change of the core's toggle still
  gives exactly one copy, on the same edge as in the design. The one change
  that the inversion adds comes as the synchroniser fills after an APB
  reset, inside the four settle edges in which toggle changes are ignored.

Mutant 19, the test pin of the arith section's clock gate stuck at 1, is
proved to change no output in this run. An earlier run, on the revision
before the status crossings were mended and on a loaded machine, left it
undecided within the proof's time limit and counted it as a survivor, which
put the draw one mutant under its bar. The verdict of a mutant near that
limit can depend on the load. In run F3, the sign-off of the revision's
layout and a run of the mutants check alone, each beside the revision's
idle-power and view runs, counted mutant 19 as a survivor again: 25 of 30,
one under the bar, and the check fails. A third run, on a machine running
only one simulation, counted it as a survivor too, so there it is not the
load; why it is no longer proved was not traced. Mutant 93 (``number_load`` stuck at 1)
survived the first version of the cases, and the one-beat sweeps of the
precision run were added to catch it.

``scripts/mutant_compare.py`` was run on the eight survivors of that earlier
run (2, 15, 17, 19, 28, 90, 92, 104), with the revision's RTL of the time as
the reference: four seeds of 500,000 cycles of the mixed profile each, and
the netlist with no mutant on as control. None differed. It has not been run
again on the mended RTL.

Not covered
===========

* The exact cycle at which a setting, a capture request or a status change
  crosses between the clocks. The cases keep 64 to 256 cycles away from it,
  so the 64-cycle bound given in the interface (Where requests meet) is not
  tested at its edge.
* A sticky error set in the same APB cycle as its W1C, and a read of
  SWEEP_COUNT while it changes.
* SWEEP_COUNT wrapping past 65,535.
* A settings change next to a sweep shorter than the pipeline, and sweeps of
  seven beats or fewer followed at once by another.
* A TLAST beat at the third or fourth edge after ``rst_n`` rises. The
  interface defines it, and the cases keep clear of it, as the model does.
* An unwrap enable that closes two cycles early. Every run passes against a
  copy of the RTL with the unwrap section's last stage at 19 instead of 21,
  and neither assertion fires, because the held write still finds the gate
  open. The front and back enables were not tried this way.
* A CORE_RESET indicator one ``apb_clk`` edge late. The interface allows two
  or three edges, and a third synchroniser stage gives exactly the third edge
  in a zero-delay simulation, so every run passes against such a copy. One
  edge early is caught (reset_capture).
* ``scan_en`` high with the functional clocks, the capture cycle of a scan
  test, and an APB reset in test mode, where the pin bypasses the APB reset
  synchroniser. The test_mode run covers the core reset bypass with
  ``scan_en`` low.
