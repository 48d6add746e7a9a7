=============
Design review
=============

The plan was read against the requirements by readers who had no part in it,
looking for faults they could show with a concrete case. A second reading of
the plan added cases S1 to S6, and the release 2.0 revision was read the same
way (R20 to R25). Each row gives the failing case, its severity, the change
made to the plan (or why none was needed), and the test or run that covers
it. Runs named in the last column are runs of the top-level testbench
(``+test=NAME``), described in the Shimoni-SE verification plan.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Sweeps arrive every 1,280 cycles and the pipeline drains in about 30,
       so every root gate is shut when bin 0 arrives. A registered enable
       would open the gated clock one edge late and bin 0 would never be
       captured.
     - high
     - Input registers, bin counter, protocol check and the first enable flop
       stay on the ungated branch. Section enables are flops loaded a cycle
       ahead, the first one from ``s_axis_tvalid``.
     - ``gaps`` (bin 0 after 256 idle cycles and after none); placed timing
       of the enable paths in the runs table.
   * - R2
     - After power-up or a recapture the unwrap memories hold arbitrary turn
       counts. Re-anchoring keeps them, so most bins saturate for good.
     - high
     - A capture sweep writes U' = 0 and q = 255 for every bin.
     - ``capture`` (arbitrary memory, capture, static input gives zero strain;
       recapture after a strained run).
   * - R3
     - U passes 2^23 (128 turns) after slow drift, and a window across the
       wrap gives a full-scale false strain.
     - high
     - U wraps modulo 2^24 and the slope is summed over wrapped pair
       differences.
     - ``wrap`` and the model's self-test.
   * - R4
     - A bin faded in one sweep recovers in the next, and its increment comes
       from the stored noise sample, so its prediction can be a turn off.
     - medium
     - A bin whose stored quality is below the threshold uses its neighbour's
       increment.
     - ``fades`` (one faded sweep, then recovery under a steady strain rate).
   * - R5
     - Back-to-back sweeps with a SCALE write. One shadow copy switched at bin
       0's arrival scales the tail of the previous sweep with the new value.
     - medium
     - The settings are sampled at bin 0 and a copy at each using stage is
       switched when bin 0 reaches it.
     - ``gaps`` (no gap, with SCALE, THRESHOLD and capture changes between
       the sweeps).
   * - R6
     - A reset of one side alone loses step in a toggle handshake, so the core
       recaptures unasked or the APB defaults never reach it.
     - high
     - Both handshakes are four-phase levels (see S3), the APB side sends its
       defaults after its reset, and the core asks for the registers after
       its own.
     - ``core_reset`` and ``apb_reset`` (each reset alone in mid-traffic after
       0, 1 and 2 captures), ``both_resets`` and ``first_cycle``; crossings
       listed in the sign-off configuration.
   * - R7
     - An early TLAST on an even bin followed at once by bin 0 reads one bank
       on two cycles in a row, and a second such restart overflows the
       unwrap hold register.
     - medium
     - Only good beats access the memories, so a misplaced TLAST beat and any
       beat after bin 1023 make no access. Outputs that already left stand.
     - ``protocol`` (early TLAST on an even and an odd bin, two in a row, an
       overlong sweep); an assertion in ``unwrap_memory`` that no write is
       lost.
   * - R8
     - About 37,000 cells are 0.35 to 0.43 mm2. At 45% of the free area and
       1.6:1 the core would be narrower than three macros.
     - high
     - Utilisation stays defined over the core outside the macros and halos.
       The aspect ratio is the nearest to 1.6:1 that leaves workable
       channels, from the first synthesis.
     - Floorplan derivation in the specification; the CI floorplan check.
   * - R9
     - About 101 south pins in one 45 um channel mouth are more than its met2
       tracks.
     - medium
     - APB pins in one south channel, scan, clk and rst_n in the other, soft
       blockages over the channels.
     - Global-route congestion at both mouths in the runs table.
   * - R10
     - Two gate levels and a 2 mm trunk give 3.8 to 4.4 ns of insertion delay
       at ss, over the 3.5 ns limit.
     - medium
     - One gate level at the root, clock entry in the channel nearer the
       centre, a trunk of large buffers on met3 and met4.
     - The project's skew and insertion script after the clock tree (C5 to
       C7 and R3 at global route). With sign-off's parasitics the tree met
       3.5 ns first in R8 and E5 (3.420 and 3.396 ns, finding F12).
   * - R11
     - In shift mode the draft limits gave ``apb_clk`` 0.37 ns of setup
       uncertainty, under the requirement's 0.6 ns.
     - medium
     - A shift-mode entry for ``apb_clk`` at 0.6 ns was added before the
       limits were locked.
     - ``signoff validate`` on the limits; the early sign-off run in CI.
   * - R12
     - The ECO revision includes the base limits, and a later entry cannot
       tighten an included one, so an ECO SDC left at 40 ps and 1.5 ns would
       pass.
     - medium
     - The ECO's 60 ps and 1.0 ns stand in its own SDC, and a short own check
       holds that SDC to them.
     - ``scripts/check_eco_sdc.py``, seen to fail on a configuration that
       points shift mode at the base SDC (run E1).
   * - R13
     - ``cells = 74000`` would let a 111,000-cell netlist pass the size
       check.
     - low
     - None. It is a ceiling at twice the estimate because synthesis settings
       alone move the count by half. The size target is met through W and
       reported against 37,000.
     - Cell count of each synthesis in the runs table.
   * - R14
     - Skew and insertion delay are not goals in the limits, and sign-off's
       figures count only the level's own registers, not the SRAM clock pins.
     - low
     - None in the limits. The project's own script measures both over every
       sink.
     - The project's skew and insertion script, seen to fail once.

Second reading
==============

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A fade that moves along range. Bin k is good in the last sweep and
       faded now, bin k+1 the reverse. Testing only the stored quality lets
       bin k pass its noisy increment to bin k+1, which then anchors a whole
       turn off and keeps the error with good quality.
     - high
     - The increment of bin k is used only where both its stored and its
       present quality reach the threshold. The present compare is made in
       stage 17, ahead of the d_used loop.
     - ``fades`` (moving fade), against the model.
   * - S2
     - A capture request that reaches the core while bin 0 is in flight is
       applied to part of the pipeline only, so the baseline stays old while
       the unwrap memory is cleared.
     - medium
     - The capture decision is sampled once at bin 0 and travels with every
       beat. THRESHOLD and SCALE copies switch on bin 0.
     - ``gaps`` (capture requested mid-sweep before a no-gap boundary).
   * - S3
     - With a toggle request, an APB reset alone after an odd number of
       captures looks like a new request to the core, which overwrites the
       baseline.
     - high
     - The capture request is a four-phase level. Only a request seen high
       with the acknowledge low starts a capture, so a reset can only withdraw
       it.
     - ``apb_reset`` (after 0, 1 and 2 captures the baseline survives) and
       ``first_cycle`` (an APB reset at the end of a capture sweep).
   * - S4
     - A capture sweep that ends with a protocol error leaves a baseline from
       two captures and nothing says whether it is valid.
     - medium
     - Baseline valid clears when a capture sweep starts and sets only after
       an error-free sweep that ends on bin 1023. After an error the next
       sweep captures again.
     - ``capture`` (capture sweep with an early TLAST).
   * - S5
     - After a TVALID gap the later beats of the sweep are counted one bin
       low but still write the previous-trace and unwrap memories, which
       leaves a one-turn error in later valid sweeps.
     - high
     - Every beat from the first error to the end of the sweep makes no
       memory access, so both memories keep the last good sweep.
     - ``protocol`` (TVALID gap, then the outputs of the next good sweeps).
   * - S6
     - A second configuration write during the handshake has no defined
       outcome and can be lost or sampled while it changes.
     - medium
     - Settings go from a holding register frozen until the acknowledge
       falls. A write meanwhile completes and marks the registers pending,
       and the latest values follow in a new transfer.
     - ``registers`` (back-to-back THRESHOLD and SCALE writes).

Third reading
=============

After the first routed runs the clock tree plan and the core-in-reset
crossing were changed, and the changed parts were read again against the
requirements.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R15
     - With the gates moved to their sections' centroids, an SRAM clock pin
       behind a gate that closes before the memory's last write loses the
       reads and writes at the end of every sweep, and one behind a later
       gate loses the first reads after a gap.
     - high
     - Each SRAM clock pin stays behind the gate of its controller, which is
       open from one cycle before the memory's first access to its last
       write.
     - Two assertions in ``shimoni`` (every trace and unwrap memory access
       on an edge that its gate passes) in every testbench run, and
       ``gaps``. An unwrap enable closing two cycles early is not seen.
   * - R16
     - A reset of one side after an odd number of error events clears the
       error toggle to 0 while the other side holds 1, and a spurious error
       is reported. This is the class of S3.
     - high
     - The specification states what each reset alone does to the sticky
       error bits. No error is reported that did not happen.
     - ``odd_errors`` (each reset alone after an odd number of gap and
       length events).
   * - R17
     - The core-in-reset bit reaches the APB side two APB edges late, so a
       core reset shorter than an APB period may never be seen. A capture
       written in that window is accepted while the core is in reset, and a
       capture in the first APB cycle after ``apb_rst_n`` meets the
       synchroniser's reset value.
     - medium
     - The minimum low time of each reset pin, with its clock running, is
       given in the specification and the interface notes, with the outcome
       of a capture in either window.
     - ``reset_capture`` (a capture in the window before CORE_RESET reads 1,
       and ``rst_n`` low for the minimum four cycles) and ``first_cycle``
       (transfers in the first APB cycle after each reset).
   * - R18
     - A reset synchroniser or the core side of a crossing behind a gate
       never sees a clock after reset, and the core stays in reset.
     - medium
     - Every enable flop, both reset synchronisers and the core side of every
       crossing stay on the ungated trunk.
     - The clock report's gated share (run R3); ``core_reset``,
       ``apb_reset``, ``first_cycle``, ``both_resets`` and ``test_mode``,
       where every reset is followed by checked sweeps.
   * - R19
     - The plan placed the gates at the clock entry, and "the channel nearer
       the centre" did not say which south channel the clock enters.
     - low
     - The clock enters in channel A with the scan pins.
     - The floorplan check's pin channel item (run R3).

Release 2.0 reading
===================

Release 2.0 adds the fade count to the production revision as a functional
ECO (the Shimoni-SE specification, Release 2.0 revision). That part of the
plan was read against the requirements, the whole plan and the design as
built, by a reader with no part in it. R20 to R24 come from that reading, and
R25 was found while the plan was being fixed. The revision's testbench runs
and its sign-off do not exist yet, so the last column names them as planned.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R20
     - The new crossing's paths (publish toggle into its first synchroniser
       stage, holding register into FADE_COUNT) match none of the production
       SDC's crossing exceptions, and ``clk`` and ``apb_clk`` are otherwise
       timed against each other. A ``clk`` edge falls 0.27 ns before an
       ``apb_clk`` edge within 18 cycles, so setup fails by several ns across
       the die and hold repair chases it at 60 ps.
     - high
     - The revision's own SDC files source the production ones and add the
       same 12.2 ns maximum delay and hold exception for the two new path
       groups. The base's SDC stays unchanged, because it is an input of the
       base's stages and would name pins that the base lacks.
     - Planned: sign-off slack and crossings of ``shimoni_eco2`` in
       ``func`` at ss and ff, and ``scripts/check_eco_sdc.py`` on the
       revision's SDC files.
   * - R21
     - With back-to-back sweeps SWEEP_COUNT reads N about 250 ns before
       FADE_COUNT holds sweep N's count, and capture or error sweeps advance
       SWEEP_COUNT without a publish, so a host cannot tell which sweep a
       count belongs to.
     - high
     - FADE_COUNT carries the sweep's number in bits 31:16, loaded with the
       count in one register load.
     - Planned: a testbench run of the revision with back-to-back sweeps and
       a capture sweep and an errored sweep between measurement sweeps,
       reading both registers right after each TLAST, checked against the
       model's number and count.
   * - R22
     - The ECO adds clock sinks and removes the cells of the read-data,
       error-decode and ID cones. A ``[frozen]`` table that keeps
       ``clock_tree``, and the change check, which fails on any removed cell,
       both fail on the intended change.
     - medium
     - ``clock_tree`` stays kept, with the new flops as its exception and the
       reason. The change check counts removed cells into this revision's
       change share.
     - Planned: sign-off's frozen check and ``scripts/check_eco_changes.py``
       on the revision, each seen to fail once, on a moved clock-tree cell
       and on a moved unrelated cell.
   * - R23
     - A ``make signoff`` that skipped the production sign-off would write no
       parasitics of the start layout, which the ECO script reads, and would
       no longer prove release 1.2's production revision again.
     - medium
     - ``make signoff`` signs off the base, the production revision and this
       revision, in that order. Its run time is cut only where no check is
       weakened, so that the target finishes in one working session.
     - Planned: one uninterrupted ``make signoff`` from an empty build
       folder, exit 0.
   * - R24
     - Bin 1023 without TLAST, then idle cycles and a late TLAST. A rule of
       "bin 1023 passes with no error" publishes, and the later length error
       then flags the same sweep.
     - medium
     - Publish only when bin 1023 carries TLAST with its good flag set, the
       condition that ends a capture.
     - Planned: a testbench run of the revision with bin 1023 without TLAST
       and a late TLAST, an early TLAST and an overlong sweep, each with
       FADE_COUNT checked against the model.
   * - R25
     - The plan keeps the core side of every crossing ungated (R18), but the
       holding register and the publish toggle sit behind the ``unwrap``
       gate.
     - low
     - Allowed, because they load only at a publish, 18 edges after bin 1023
       enters, while the gate passes edges up to 22 after the last beat, and
       the toggle resets asynchronously (specification, Clock gating).
     - The assertion in the revision's ``shimoni`` that every publish and
       sweep-number copy falls on an edge that the ``unwrap`` gate passes, in
       every testbench run of the revision (planned).

Faults found in the runs
========================

Faults that the plan's readings did not show, found by a test or a run.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The core-in-reset level crossed to the APB side straight from the
       ``rst_n`` pin. In shift mode the path started at the pin's budget,
       which counts from the mean clock arrival, and missed the 12.2 ns
       crossing bound by 3.09 ns at ss (R2).
     - medium
     - The crossing starts at the core reset synchroniser's output flop,
       ahead of the test-mode bypass.
     - Sign-off slack and crossings (run R3); ``reset_capture``.
   * - F2
     - A STATUS read in the first APB cycle after ``apb_rst_n`` rose returned
       the synchronisers' reset values (BASELINE_VALID 0 while the core held
       a valid baseline).
     - medium
     - ``apb_pready`` stays low until the synchronisers have filled, up to
       the seventh ``apb_clk`` edge after the release.
     - ``first_cycle`` (the core's state and six wait states).
   * - F3
     - Output port buffers moved to their pins left the APB read-data
       registers driving the whole route (1.58 ns and 121.5 fF at ss, R2).
     - low
     - Only input buffers are moved to their pins.
     - Sign-off electrical (run R3).

   * - F4
     - The stock repair at global route ends with an incremental route that
       sent some of the nets it had changed on long detours, and nothing
       timed them again: setup -0.84 ns at global route and -0.891 ns at
       sign-off in one CORDIC, with 126 pins over 1.5 ns (R3).
     - high
     - ``flow/post_global_route.tcl`` repairs again on the final routes, in
       at most two rounds.
     - Sign-off slack, +0.209 ns at ss (run R4 build 2).
   * - F5
     - The production ECO stopped with RSZ-3006: a resized cell without
       room, put back and made dont_touch, became a load that the repair
       had to buffer in front of (R3).
     - medium
     - Such cells are held by being put back after each repair, with their
       output nets repaired on their own; a smaller drive is tried first.
     - ``make eco`` and ``scripts/check_eco_changes.py`` (run E2).
   * - F6
     - The testbench's parameter initialisation used a replicated array
       literal and a whole-array copy that Icarus rejects, so the idle-power
       check could not run on the routed netlist (R3).
     - low
     - Element-wise initialisation.
     - ``scripts/idle_power.py`` (run R4 build 2); sign-off bench.
   * - F7
     - Antenna repair after the last timing repair puts 22 to 44 diodes on
       four long, lightly driven nets and takes them over the 1.5 ns slew
       limit (133 pins, 1.966 ns at ss); a repair after antenna repair stops
       with EST-0104 (R4).
     - medium
     - After antenna repair, ``flow/post_global_route.tcl`` gives the
       driver of each net over its limit a stronger cell of its own
       function (``swapMaster``), then legalises and routes again.
     - Sign-off electrical (run R5: no diode-loaded net over its limits).
       One other pin stayed over in R5's base, a scan-in net of 1,539 um
       (1.572 ns); the routed touch-up repairs it (F11, run R7).
   * - F8
     - The ``apb_clk`` trunk net from the entry inverter at the channel-B
       mouth to four branch inverters carries 0.47 pF (0.389 pF of wire) on
       one ``clkinv_16``: 1.078 ns at ss at the farthest branch, within the
       base's 1.5 ns but over the production revision's 1.0 ns (E2).
     - medium
     - The ``apb_clk`` driver takes its children within 800 um
       (``flow/pre_cts.tcl``), which adds a fourth level to that tree.
     - Sign-off electrical of ``shimoni_eco``: no pin over 1.0 ns, and
       SIGNOFF PASS with ``--release`` (run E3).
   * - F9
     - ``make views-eco`` read the ECO database from a path older than the
       ECO's results folder, so ``make signoff`` built no views of the
       production revision (R4).
     - low
     - ``flow/views.mk`` names the folder that ``eco/eco.mk`` writes.
     - ``make views-eco`` and ``scripts/check_views.py`` (run E2).
   * - F10
     - Each round's repair of the held cells' nets resizes a few more cells
       that have no room; on R6's trial placement one was still without room
       after the third round (219, 2, then 1), and ``eco.tcl`` stops with an
       error there rather than keep that cell at its own size.
     - medium
     - ``eco.tcl`` keeps such cells at what they have after the last round
       (their own cell, or the smaller drive that fitted), says how many
       (FLW-0979), and leaves their nets to sign-off.
     - Not exercised yet: the ECO on R7's base and on trial T1 ended its
       third round with no cell without room (runs/r7.rst). Seen on R6
       only (runs/r5.rst).
   * - F11
     - The last slew repair reads global-route estimates, and detailed
       routing put 715 um of a 1,539 um scan-in net on met1: 1.18 ns at the
       estimate, 1.57 ns in sign-off's extraction, the base's one pin over
       1.5 ns (R5).
     - medium
     - A routed touch-up in the final stage (``flow/post_route_repair.tcl``)
       extracts the routed block with the kit's rules, sizes up the driver
       of each net within 10% of its slew limit or over its load limit, and
       routes those nets again.
     - Sign-off electrical of ``shimoni``: no pin over 1.5 ns (trial T1 and
       run R7).
   * - F12
     - The clock pin's own entry pair went to the section that was latest
       before the feed pairs were added (``arith``). Behind the shared entry
       pair, ``unwrap`` then came in 0.3 ns later, and its six branches took
       a level of halves whose inverter drove 0.37 pF. The tree's insertion
       delay was 3.515 ns at ss against 3.5 ns (R5, R7).
     - high
     - A section's driver takes up to six children, and a feed pair goes
       onto the pin only where that lowers the latest sink of the whole
       tree (``flow/pre_cts.tcl``). The budget is re-derived in the
       specification (Clock insertion budget).
     - Trial C8 at global route: 3.413 ns at ss, skew 0.419 ns
       (runs/c8.rst). Run R8's base with sign-off's parasitics: 3.420 ns,
       skew 0.532 ns; its production revision (E5): 3.396 ns, skew
       0.516 ns, both with the clock report PASS (runs/e5.rst).
   * - F13
     - The APB read-data flops drive the wire to their output buffers
       themselves, and an ``sdfrbp_2`` has no stronger cell. Bit 15 read
       1.48 ns at ss after routing (R7), inside 1.5 ns but over the routed
       touch-up's 10% margin.
     - low
     - A ``buf_8`` beside each driver that is over 300 um from its output
       buffer takes over that wire (``flow/port_buffers.tcl``, 16 outputs
       in C8).
     - Run R8's touch-up: 0 pins within 10% of 1.5 ns after it, where
       R7 left ``apb_prdata[15]``. The electrical group passed in R8's
       sign-off and in E5's (0 pins over 1.0 ns).
   * - F14
     - Antenna diodes go in after the last timing repair. In C8 they took a
       CORDIC path from +0.150 ns after the second repair round to -0.030 ns
       at ss, and the resizer can't run after ``repair_antennas``.
     - high
     - Cells on the paths under 0.05 ns take the next drive of their own
       function by ``swapMaster``, each kept only if its endpoint gains and
       the worst slack does not fall (``flow/post_global_route.tcl``).
     - On C8's and R8's global-route databases: 15 cells, worst slack
       +0.151 ns. R8's base sign-off: SIGNOFF PASS, setup +0.051 ns
       at ss; E5: +0.069 ns. The worst path is a CORDIC stage inside
       ``arith`` (runs/e5.rst), 0.11 ns below R7's +0.161 ns;
       the cause was not separated between tree and placement.
   * - F15
     - Two length errors on consecutive ``clk`` edges (two one-beat sweeps,
       or TLAST on bin 19 and a one-beat sweep) flipped the length toggle
       twice in 12.2 ns. When no ``apb_clk`` edge fell inside that pulse,
       LENGTH_ERROR stayed 0, in 12 of 32 phases.
     - high
     - The core changes each error toggle at most once in three ``clk``
       cycles and holds a length error that comes sooner in a pending bit.
       Gap errors are three cycles apart at least.
     - ``length_pairs`` (32 phases of the APB period), in the protocol run.
   * - F16
     - A core reset clears many bits of the Gray sweep count at once. An
       ``apb_clk`` edge among their arrivals could take a mix (341 read as
       170), with CORE_RESET still 0.
     - high
     - The count synchroniser has three flops, one more than the core-reset
       level, and SWEEP_COUNT reads 0 while CORE_RESET is 1.
     - The assertion in ``apb_registers`` on the synchroniser's timing, in
       the core_reset, apb_reset and registers runs.
