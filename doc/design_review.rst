Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, in two rounds. Each finding gives the failing
case, its severity, the fix now in the specification, and the testbench run
or flow run that covers it. Runs are named as the testbench's plusargs
(``test=...``) or as flow stages.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - A vector followed by a move: if the last step loads the next chord's
       origin, the vector is drawn one step short and its end gets the next
       chord's intensity.
     - A chord of n steps emits n positions ending on its own end point; the
       first step of the next chord takes its operands from the shadow set.
     - test=review (back-to-back vectors, moves and arcs), test=random,
       every step against the model, at SETUP_MULTIPLIERS 1 (the bench) and
       2 (make bench-sm2).
   * - R2
     - serious
     - The host commits, then writes the fill bank or the staging set before
       the frame start, so the committed list or warp is corrupted or
       mixed.
     - Commit-pending bit; such writes are dropped, acknowledged and
       flagged. Step shift and dwell term are in the staging set. A commit
       in the frame start cycle waits a frame.
     - test=regport (writes and commits before, at and after frame_sync).
   * - R3
     - serious
     - A vector running off the field wraps the 40-bit position and the lit
       beam jumps across the screen.
     - Eight guard integer bits (48-bit registers), bounds showing no
       wrap, saturation only at the output (see S1).
     - test=random (off-field vectors), test=review.
   * - R4
     - serious
     - A host font write in the cycle in which the transform reads the same
       SRAM is lost or gives a stale glyph.
     - The transform has priority; the host access waits for a free cycle.
     - test=regport (font writes while characters are drawn).
   * - R5
     - serious
     - A reset of one domain during a transfer changes the request fields or
       the read data under the other domain, or returns cleared read data
       with reg_ack.
     - Holding registers without reset; each phase of a transfer has a
       stated outcome; the port waits for the acknowledge level low for two
       cycles after its reset.
     - test=reset_core, test=reset_cfg, test=reset_both (minimum length,
       every cycle of a transfer, an access right after each reset).
   * - R6
     - serious
     - The first frame start after power-up or a core reset draws a random
       bank with zeroed coefficients.
     - List-valid bit set by the frame start that takes a commit; the live
       set resets to the identity warp and zero gain; sticky core-reset
       bit.
     - test=review (frame_sync before any commit and after a core reset).
   * - R7
     - serious
     - A list without END or with an illegal opcode never ends, and every
       later frame start is an overrun.
     - Entry 511 and illegal entries end the list with list-error; glyphs
       are bounded to 63 strokes; a frame start during a list aborts it.
     - test=errors.
   * - R8
     - serious
     - Standard-cell area 15% below the estimate gives a 52% core narrower
       than the SRAM row.
     - The outline floor is derived in the floorplan notes and checked at
       first synthesis; aspect may run from 1.45:1 to 1.6:1; no added
       logic; otherwise a listed miss.
     - First-synthesis record in runs/; floorplan check in CI.
   * - R9
     - serious
     - The font column covers the pins of the first list SRAM.
     - A 40 um channel between the row and the column; capture flops of
       that SRAM east of the column.
     - Floorplan check in CI; SRAM read-path slack in sign-off.
   * - R10
     - serious
     - Setup latency beyond the interval makes 40-step chords dwell.
     - Setup overlaps consecutive chords; I = ceil(80 / SM) holds for
       every SM because 72 multiply-adds are spread over SM multipliers.
     - test=workload: steps_per_kcycle of 1000, every step against the
       model.
   * - R11
     - minor
     - SRAM input hold is 0.9 to 1.1 ns at the slow corner with real clock
       slew.
     - Hold margin and delay cells budgeted; request registers beside each
       SRAM.
     - Hold slack into SRAM pins at both corners in sign-off.
   * - R12
     - minor
     - One chord-switch flag copy driving 48 flops breaks the fanout limit
       of 8.
     - Eight flag copies, one buffer level under each.
     - Sign-off electrical check; placed timing of the switch loop.
   * - R13
     - minor
     - The unit clock gate closes after the last step with dac_valid still
       high.
     - The gate stays open until the outputs are idle.
     - test=workload (dac_valid low in the idle window).
   * - R14
     - minor
     - A zero-length chord wraps to 256 steps; full circle and zero sweep
       are ambiguous.
     - Zero-length segments are dropped and cost one blank cycle; a sweep of
       plus or minus 1024 is a full circle, 0 gives no chord.
     - test=review.
   * - R15
     - minor
     - The throughput figure could not be measured as defined.
     - The figure counts valid steps of a list that the model draws without
       dwell, every step checked.
     - test=workload.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - With 16 integer bits and the origin clamped to the 40-bit range, a
       chord entering from off screen (exact origin 32,868, falling one LSB
       a step) is drawn 100 LSB out where it is visible.
     - No clamp anywhere before dac_output; positions carry eight guard
       integer bits, and the bounds in the specification show that no
       position can wrap.
     - test=review (chord entering from off screen), test=random.
   * - S2
     - serious
     - Gates forced open by reset let the holding registers reload during a
       transfer, so the other domain samples a changing word.
     - Gates of holding registers are not opened by reset; their load
       enables are low during their own domain's reset; scan_en still
       opens them.
     - test=reset_core, test=reset_cfg (reset in every phase of a read and
       a write).
   * - S3
     - serious
     - After a core reset alone, the host finishes loading and commits, and
       the next frame draws an old list with a partly reset warp.
     - A commit is refused and flagged while the sticky core-reset bit is
       set; the host clears it, reloads and commits.
     - test=review, test=reset_core.
   * - S4
     - serious
     - Chord time is not max(n, I) when the next chord is ready early, and a
       run of entries that give no chord leaves the beam lit on one point
       for hundreds of cycles.
     - Every chord takes exactly b + max(n, I) cycles; entries that give no
       chord cost stated blank cycles, drawn at zero intensity; the model
       follows the same rule.
     - test=review (short chord after a long one; 300 ATTR entries),
       test=random.

Third round
-----------

The first signed-off layout (run 007) was read again as a block owner is
questioned at hand-off: constraints, floorplan, grid, clock and scan
scripts, run records, verification notes and pictures. No finding eased a
requirement. C8 and C9 concern the views and notes and are answered in the
integration notes.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - serious
     - The grid over the standard cells stacks the Metal1 followpins
       straight up to the TopMetal1 straps; Metal5 appears only over the
       south row, although the grid is Metal5 and TopMetal1.
     - Metal5 stripes east to west over the standard cells, 2 um wide, one
       pair every 26 rows, crossing the straps; width and pitch derived in
       the floorplan notes (Power grid) and judged at global route.
     - Floorplan check (make check-floorplan) and its case without the
       stripes (make check-floorplan-case, in CI); sign-off grid and ir;
       run 008.
   * - C2
     - serious
     - The IR figure feeds every TopMetal1 strap along its whole length, so
       it says nothing of the chip's real landing points.
     - The chip's TopMetal2 grid is stated in the integration notes
       (Supplies); sign-off is fed at its landing points, written from the
       final DEF by make power-sources.
     - Sign-off ir, under 3 % per rail; make check-power-sources in make
       signoff; run 008.
   * - C3
     - serious
     - Equivalence lets an unknown of the RTL match any value, for the
       whole design, because the segment queue is read at pointer values 6
       and 7.
     - The queue is read at constant indexes, and five else-if chains that
       gave x are written as one enable each; the job is strict and fails
       on any open value of the RTL.
     - make equiv-place and make equiv-case (one gate changed), both in CI.
   * - C4
     - serious
     - Three mutants survive: the bridge's idle match inverted, the
       port's wait for a low acknowledge after its reset skipped, the setup
       gate closed during core reset. The RTL assertions fire before reset
       from a random start, so the random-start reset runs are missing.
     - The interface states each handshake step in edges of its clock;
       assertions hold only after their unit's first reset; random-start
       runs of the reset tests join the sign-off bench.
     - test=regport (300 transfers against the stated edges), the
       random-start runs of test=reset_core, reset_cfg and reset_both;
       sign-off mutants.
   * - C5
     - minor
     - The clk_core skew reads 0.460 ns on estimated wires against a tree
       bound of 0.15 ns, and no clock-path transition limit is set.
     - The own check reads extracted parasitics and leaves the gates' own
       pins out (the 0.460 ns came from estimated wires at the SRAM clock
       pins); targets derived in the floorplan notes (Clock tree); tree
       cells of drive 4 and up; set_max_transition -clock_path 0.23 in both
       modes.
     - Own clock-tree and clock-slew checks in make signoff, each with a
       failing case; sign-off clocks; run 008.
   * - C6
     - minor
     - scan_en is buffered by the repair step's fanout limit in chains of
       many levels.
     - A planned tree built by script after the first placement, eight
       loads a buffer, held dont_touch.
     - Run 008 (998 buffers in 6 levels, against 1,290 in 29); sign-off
       slack in shift mode.
   * - C7
     - minor
     - The bench prints the model's error against real arithmetic but never
       fails on it, and the self-test's bound differs from the
       specification's.
     - One bound, 0.15 LSB, stated in the specification and held by both.
     - make model-test, the bench, and make error-bound-cases (both seen to
       fail on a narrowed bound), in CI.

Release 1.1: intensity limit
----------------------------

The change of release 1.1 (INTENSITY_LIMIT) was reviewed by readers who had
no part in it and got the change with the interface and specification
notes. The first reading had the first form of the RTL patch, which capped
the lit intensity ahead of its register, and no bench or model patch yet.
The second reading had the final form, which caps behind the register, with
the model and bench patches. The second found no fault in the RTL. D1 of the
release 1.0 review (no ECO stage) is closed by the ECO stages in
``flow/eco.mk`` and the ECO's sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - serious
     - The release 1.0 bench on the patched RTL fails test=regport: 0x005
       reads 0xFFF where the bench lists it as unlisted.
     - The bench patch adds INTENSITY_LIMIT to the host image (staging and
       live, reset 0xFFF, copied at the take, refused while a commit is
       pending) and to the register sweeps.
     - test=regport on the ECO's bench, in CI (eco-bench).
   * - E2
     - serious
     - No run writes a limit below 0xFFF and the model has none, so an RTL
       without the compare passes.
     - Model patch (ci capped before the dwell term); limit phases in
       test=regport, errors, corners and both random runs; the assertion
       that dac_intensity never exceeds the live limit in every run.
     - The ECO's bench. With the patches on the release 1.0 RTL five of
       the twelve runs fail (verification notes).
   * - E3
     - minor
     - "Never above the live limit" rests on this design blanking an
       aborted list by the third cycle, while the specification allows 8.
     - The interface states the rule at the ports (every step of a list at
       or below the limit committed for that list) and gives this design's
       three-cycle tail as a property of the design.
     - The assertion in every run; the abort-then-take phase of
       test=errors.
   * - E4
     - minor
     - A second frame start between a take and its list start keeps the
       take but starts no list, so "the list that its frame start starts"
       is wrong.
     - "From the first chord of the first list started after its take."
     - Document only.
   * - E5
     - minor
     - At a limit of 0 the dwell intensity equals the limit, so "below m"
       is wrong.
     - "At most m".
     - test=corners (limit 0).
   * - E6
     - minor
     - The microarchitecture notes list neither live_intensity_limit nor
       the capped ci.
     - Both named; ci is chord_lit_limited behind the lit register.
     - Document only.
   * - E7
     - minor
     - A host cannot tell release 1.0 from 1.1.
     - The interface says to read 0x005 after a core reset (0xFFF in 1.1,
       zero in 1.0).
     - test=regport (reset value).
   * - E8
     - minor
     - No layout step exists for the change, so its scan stitching and the
       timing of the new compare are unchecked. The compare ahead of the
       lit register adds about 0.75 ns to a path with about 0.9 ns.
     - The ECO stages; the limit moved behind the lit register (run 011).
     - The ECO's sign-off (slack, frozen), the own scan-shift check on the
       ECO's layout.
   * - E9
     - minor
     - Abort then the earliest take: the bench moved its image of the live
       limit before the frame start, so its own assertion fired on a
       correct RTL, and the monitor read the aborted list's tail as the
       next frame.
     - The image changes at the take; the monitor ends the tail first.
     - The abort-then-take phase of test=errors.
   * - E10
     - minor
     - An RTL that decodes 0x005 from the low address byte alone (so that
       0x105, 0x205 and 0x305 alias it) passes every run.
     - The one-bit neighbours of 0x005 join the unlisted addresses of
       test=regport, with a write while a commit is pending.
     - test=regport.
   * - E11
     - minor
     - The mutant figures for the change came from the first form of the
       RTL patch.
     - Mutants drawn again on the final patches.
     - The ECO's sign-off mutants and the probe draws (verification
       notes).
   * - E12
     - minor
     - "Reads return the staging value" also reads as if fill bank reads
       did.
     - "A read of the staging set returns the staging value."
     - Document only.

Releases 1.0 and 1.1, at hand-off
---------------------------------

Release 1.0 and release 1.1 were each read as a block owner is questioned
at hand-off. D1 was closed by release 1.1, D2 and F4 by release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - serious
     - The flow has no ECO stage, so any change after 1.0 needs a new
       layout from the RTL.
     - The ECO stages on the released database, the change as patches in
       eco/, its own sign-off configuration with a [frozen] table (release
       1.1).
     - The ECO's sign-off run and its frozen check (run 012).
   * - D2
     - minor
     - No spare cells, so a fix after the base layers are made needs every
       mask again.
     - Spare groups on a grid in the 1.1 layout, inputs tied, derived in the
       floorplan notes (release 1.2). The metal-only change that uses them
       is a later job.
     - The 1.2 sign-off (frozen netlist, placement, clock_tree) and the own
       spare check; base_layers is frozen in that later change.
   * - D3
     - minor
     - The clock network takes 10.6 of 31.9 mW, with drive-4 cells and up in
       clusters of 8.
     - Open: power recovery on the tree belongs to a new layout of the
       base, which no release since 1.0 has made.
     - Sign-off power and the own clock-tree check, when it is made.
   * - F1
     - minor
     - The equivalence job on the routed 1.1 netlist did not decide within
       its budget, so it left make signoff.
     - The job proves the patched synthesis against the RTL with its hints,
       then the routed netlist against that synthesis register by register:
       about 20 s on the 1.1 and 1.2 netlists, back in make signoff
       (verification notes, Release 1.2).
     - make eco-equiv and make spares-equiv in make signoff (run 015);
       make spares-equiv-case (run 013).
   * - F2
     - minor
     - The 1.1 ECO moved the worst setup path to a ripple 12-bit compare
       ahead of the dwell product (+0.567 ns).
     - Open: the compare in a stage of its own at the next full
       implementation; an ECO keeps it.
     - That implementation's sign-off.
   * - F3
     - minor
     - The 24 new flops make chains 3 and 4 988 and 981 flops long against
       972.
     - Open: rebalance at the next full implementation.
     - Own scan-shift check.
   * - F4
     - minor
     - A run record named its output folder after a person's role.
     - A neutral folder name (build/signoff_full); the name does not change
       the run.
     - Reading of runs/.

Release 1.2: spare cells
------------------------

The spare plan (floorplan notes, Spare cells, with the figures above the
first spare run) was reviewed by a reader who had no part in it and got
the plan and the floorplan notes, the kit's cell views and the plan
script's report. The reader found the reach, the area and utilization,
the tie fanout, the clock leaves' room and the unclocked flops sound. The
counts and the goals did not change.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - serious
     - Every register has its reset pin tied high and a synchronous reset
       in its data logic. A reset value changed "by an inverter on each side
       of a flop" does not change at all, and a used spare flop, whose
       reset pin was tied low, needs a high level that the group did not
       have.
     - Each group has a high tie beside the low one; the notes give the
       reset value change as D = nand2(inv(D), reset_n) and a used flop's
       reset pin on the high tie with its reset in the data logic.
     - The own spare check (two ties of the planned kinds in every group);
       the later metal-only change's gate-level bench and equivalence.
   * - G2
     - minor
     - The clk_cfg group stood at the 21 holding registers under the north
       edge, while the handshake, the read data and the synchronizers (65
       of 87 clk_cfg flops) stand in the middle of the core, 537 um away.
     - The group stands at the centre of the 65; the plan report gives the
       distance from every clk_cfg register to the nearest spare flop
       (at most 104.6 um).
     - spare_plan.txt of the 1.2 run.
   * - G3
     - minor
     - A hold fix of one delay cell (0.27 ns at the fast corner) took every
       buffer of a group.
     - One sg13g2_dlygate4sd3_1 a group, in place of the second inv_1.
     - The own spare check (mix).
   * - G4
     - minor
     - A used spare flop left off the chains is a non-scan flop.
     - The integration notes require a used flop to be stitched into a
       chain of its clock in metal.
     - The own scan-shift check on the later change.
   * - G5
     - minor
     - The notes said every rerouted net changed within 2 um of a spare and
       left out the 25 rerouted clock nets.
     - The rerouted nets' report gives each one's distance to the nearest
       spare and lists the clock nets; the notes state both. The plan then
       kept the spares off the sites under Metal2 clock wires, and no clock
       net is rerouted (run 015).
     - make spares-reroutes in make signoff; the own clock-tree check on
       the 1.2 layout.
   * - G6
     - minor
     - The grid text gave 11 points a row and spreads to 80 um; the first
       row's groups land 90 to 130 um from their points.
     - The text follows the script and its report.
     - Reading against spare_plan.txt.

Release 1.2, as received
------------------------

A reading of release 1.2 (the spare plan, its stages and check, the 1.2
sign-off configuration, the two-step equivalence job, the integration notes
on metal-only changes, the release picture and the README) gave four
findings. No flow was run for it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H1
     - minor
     - The reach of the spare groups is 149.6 um against 150, so a later
       re-plan of this layout has no room.
     - None on the 1.2 layout, whose base layers are frozen. The spare check
       now reports the reach of each kind's unused spares after a change;
       on 1.3 six of the eight used kinds no longer reach every cell within
       150 um (run 017). At the next full implementation spares go in at
       placement, with margin.
     - The own spare check on 1.3; that implementation's spare check.
   * - H2
     - minor
     - The metal-only rules sent a used spare flop to the nearest leaf with
       room, whatever gate drives it, so a flop whose load does not
       coincide with that gate's enable would miss its write.
     - The rule now names the buffers and gates behind the chosen leaf and
       asks for an enable that covers every load and reset cycle, or an
       ungated branch. The BLANK register of 1.3 hangs on an ungated leaf
       (clknet_leaf_20_clk_core).
     - Sign-off equiv of 1.3, which proves clock gates as enables (run 017).
   * - H3
     - minor
     - "No clock net rerouted" rested on the clknet name prefix, which
       misses the clock ports and the clock gates' outputs.
     - The rerouted nets' report takes a clock net by its clock pins and
       ports or by USE CLOCK. Restated, 1.2 reroutes 422 released nets and
       no clock net. On 1.3 it finds the one planned leaf, and
       make blank-reroutes fails on any other (seen to fail with an empty
       plan list). The keep-out of the 1.2 plan keeps its name rule, since
       that layout is frozen, and its comment now names Metal2 as the code
       does.
     - make spares-reroutes and make blank-reroutes in make signoff.
   * - H4
     - minor
     - Inserting spares after routing rerouted 422 released signal nets.
     - None on this layout; at the next full implementation spares are
       placed before routing. The 1.3 change itself reroutes 2 released
       nets beyond the 27 that it plans.
     - That implementation's run record; run 017 for 1.3.

Release 1.3: host blanking
--------------------------

The change plan (integration notes, Release 1.3: host blanking, with the
specification's and the interface's Host blanking and the metal-only
rules) was read by a reviewer who had no part in it and who traced the
tapped nets in the 1.2 netlist. The reviewer found the gate mapping, the
cut connections, the RTL patch's equivalence to the gates in every state
and the ungated clock leaf sound.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - J1
     - major
     - The documents put the write edge at the 5th clk_core edge of the
       handshake, where the acknowledge level rises, but CONTROL takes the
       write one edge earlier, with commit_pending. The step registered at
       the documented write edge is already dark, against "steps up to and
       including the write edge keep their intensity". The first bench,
       written from the documents, failed two runs on it.
     - The handshake table splits the step: a register written takes its
       value at the 4th clk_core edge (the write edge), and the bridge
       captures read data and raises the acknowledge level at the next.
       The specification and interface count from the 4th edge, and the
       bench's tracker follows them.
     - The blank runs of the bench; the tracker put on the 5th edge fails.
   * - J2
     - major
     - Every CONTROL write loads BLANK, so a commit of 0x1 from a display
       task lights a beam that a monitor task has blanked, and software
       written for 1.2 never blanks.
     - Not taken as a change of design: the change request defines every
       CONTROL write to load BLANK from bit 1. The interface now gives the
       host rule (one copy of the blanking, written into bit 1 of every
       CONTROL write, 0x3 to commit while blanked) and the case of older
       software.
     - The bench case of a 0x1 commit that clears BLANK.
   * - J3
     - minor
     - The plan said every scan_en buffer was full and took the root net,
       but eco_scan_en_buf_3 of the 1.1 change drives one load, as near.
     - The scan enable comes from eco_scan_en_net_3, and the text says so.
     - The stage's load report (2 loads); shift-mode timing of run 017.
   * - J4
     - minor
     - BLANK joins chain 3, already the longest, and the chip team is told
       neither that nor the 1.3 figures.
     - The integration notes give what changed for the chip (register map,
       read-back, chain 3 at 989 flops with BLANK between commit_refused
       and launch_check) and the 1.3 figures.
     - The own scan-shift check (chain 3, 989); reading.
   * - J5
     - minor
     - The [frozen] reason names the 21 cells, but not the tie nets and
       released nets that the change touches.
     - The reason names them, grouped by function. Nets cannot go into
       except, because the check prints cells and an unmatched name fails.
     - Reading; the frozen check's listed item.
   * - J6
     - minor
     - [frozen] has no layers key, so the top metals are not held, and the
       plan's "Metal1 should not change" is not judged.
     - layers freezes TopVia1, TopMetal1, TopVia2 and TopMetal2. Metal1 is
       judged by the GDS comparison: 10 more shapes (via landings inside
       the pins), the same geometry.
     - The frozen check; make blank-gds-compare.
   * - J7
     - minor
     - The H2 fix was applied to one flop, but the rules still said
       "nearest leaf with room", and H1 to H4 had no rows.
     - The rule is rewritten, and H1 to H4 stand above.
     - Reading.
   * - J8
     - minor
     - Distances were wrong (the leaf buffer is 28 um from the register,
       the decode 50 to 100 um), and blank_drive, about 620 um and the
       likeliest slew and antenna case, went unmentioned.
     - The notes give the distances and blank_drive's length, slew and
       antenna result.
     - The stage's antenna check; sign-off electrical of run 017.
   * - J9
     - note
     - "At least 94 cycles" from list start to the first step holds at
       SM = 1 only.
     - The text says "more than 90 cycles at SM = 1, as built".
     - Reading.
   * - J10
     - note
     - The goal of 100 rerouted nets is far above the 27 planned, and no
       goal holds the clock nets to the one leaf.
     - make blank-reroutes fails on a rerouted clock net other than the
       planned leaf. The goal stays at 100 as set before the first run,
       since a goal taken from the run's own figure would only restate it.
     - make blank-reroutes in make signoff.

Release 1.3, as received
------------------------

A reading of release 1.3 (the change plan and its tables in the
integration notes, the edit and route stages, the 1.3 sign-off
configuration, the rerouted nets' report, the GDS comparison, the new-path
report, the host blanking text and the release record) gave three
findings. No flow was run for it. H2 and H3 stand closed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - K1
     - minor
     - The metal-only route stage has no antenna repair: a violation stops
       it with an error, since a diode would be a cell. None occurred in
       1.3, so the next change that meets one has no scripted way on.
     - Open, for the next metal-only change: a wire-only repair (a jump to
       a higher layer near the gate) in the stage, seen to mend one planted
       violation. Release 2.0 is a new base and has no metal-only stage.
     - That change's antenna check.
   * - K2
     - minor
     - After 1.3, six of the eight used spare kinds no longer reach every
       cell within 150 um (inv_1 201.8 um, 456 cells beyond), around the
       register decode and the intensity output, where a second host-side
       change is most likely.
     - None on 1.3. Release 2.0 places its spares at placement with a
       planned reach margin and extra groups at the register decode and
       the intensity output (floorplan notes, Spares of release 2.0).
     - The own spare check of release 2.0.
   * - K3
     - minor
     - The plan put the new enable paths at a 0.35 ns loss; they lost
       1.07 ns, because the worst path starts at the core reset
       synchronizer and passes the released and2 and inverter ahead of the
       new nor2. The estimate took the 1.2 endpoint slack and added gates.
     - Open, for the next metal-only change: its plan times the new paths
       on the connected database (global-route parasitics) before detailed
       routing and gives that figure.
     - The new-path report of the next metal-only change.

Release 2.0: power recovery on a new base
-----------------------------------------

The change plan of release 2.0 (floorplan notes, Power recovery; the
microarchitecture notes, Release 2.0; the RTL in rtl2/ against the 1.3
sources; the sign-off goals; the spare plan and tree scripts) was read by a
reviewer who had no part in it, with the outputs of the first 2.0 layout at
hand (run 020). The reviewer worked one chord through the multiplier gate
cycle by cycle (first issue, last result, a chord launched back to back, an
abort), checked that every other new gate covers every load, reset, abort,
list start and end and host access, and checked the limited dwell for every
value of lit, limit and dwell. All of that was found sound.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - major
     - The first 2.0 trees missed the clk_core targets: skew 0.309 ns slow
       and 0.140 ns fast in one layout, insertion 2.212 ns in the next,
       0.303 ns skew in a third, against 0.30, 0.12 and 2.20 ns. The plan's
       "same skew at 60 um" rested on a trial on 1.0's placement, which has
       none of the new gates.
     - The targets stay. The latest sinks are the SRAM wrappers' request
       and capture registers behind two gates. The tree's skew bound goes
       from 0.20 to 0.15 ns, which balances that branch: skew 0.213 ns and
       insertion 2.034 ns at the slow corner, 0.075 and 0.732 ns at the
       fast one. Bounds of 0.12, 0.14 and 0.16 ns were tried on the same
       placement (run 020).
     - The own clock-tree check in make v2-signoff.
   * - M2
     - minor
     - The plan expected 13.2 mW; the first layouts drew 14.7 mW in the
       own check's window. The plan scaled the whole power of the
       multiplier's flops by the share of cycles with a clock, though about
       1 uW a flop follows the data, and counted 1,787 rarely loading flops
       where the gates cover 1,631.
     - The estimate is restated in the floorplan notes at about 14.5 mW.
       The goal of 16.0 mW stands, as set before the first run.
     - Sign-off power_mw of 2.0 against the goal.
   * - M3
     - minor
     - The SRAM request gate's enable held request_q, which has no reset,
       so the gate of an SRAM never used stayed unknown in four-state
       simulation and its registers drew half their clocked power in the
       power figures (about 0.75 mW of the first measurement).
     - The wrapper takes the reset: its gate is open in reset and
       request_q clears (commit 30df098).
     - The bench; the own idle-power check's instance power of 2.0.
   * - M4
     - minor
     - The first placed spares reached 122.2 um against the planned
       120 um; and a reach margin of 30 um does not survive one change
       that uses a group's single cells, since 1.3 moved inv_1 from 149.6
       to 201.8 um.
     - The plan holds 5 um back for legalization, and the check on the
       final DEF holds the planned 120 um as well as the rule's 150 um.
       Two groups within 150 um of every cell would take about 1.6 times
       the spare area and was not taken; the extra groups stand where
       changes are expected, and the weakness is listed.
     - make v2-own-checks (spare check at 150 and at 120 um).
   * - M5
     - minor
     - The spare plan of 2.0 was not in the documents.
     - Floorplan notes, Spares of release 2.0.
     - Reading.
   * - M6
     - note
     - The idle power was stated as 0.86 mW; the first layout read
       1.004 mW, as the root of the tree grew with the new gate level.
     - The notes give the measured figure.
     - The own idle-power check.
   * - M7
     - note
     - While an arc entry waits for a credit, item_load stays high, which
       holds the decode gate and the font and list request gates open,
       about 290 flops or 1.3 mW for the wait. The workload has few arcs,
       so the goal figure hides it.
     - Not taken in 2.0: a registered "needs a credit" bit per queue
       entry would change list_fetch and transform after review. Listed as
       a weakness for an arc-heavy list.
     - None.
   * - M8
     - note
     - The worst new gate enable has +1.41 ns of slack on the layout, not
       the 4.59 ns of synthesis, and its cone runs from list_fetch through
       transform back to the six SRAM wrappers.
     - The microarchitecture notes give the layout figure.
     - Sign-off timing of 2.0.

Release 3.0: 150 MHz
--------------------

The timing plan of release 3.0 (floorplan notes and microarchitecture
notes, Release 3.0: 150 MHz; the RTL in rtl3/ against rtl2/; the 3.0
constraints and sign-off goal) was read before the first layout run of the
3.0 RTL by a reviewer who had no part in it and had the requirements, the
plan and the RTL, but no run results. The reviewer recomputed the SRAM and
port budgets from the kit's Liberty, compared the new multiplier with that
of 2.0 on 200,180 operand pairs including the extremes and the slice
boundaries, followed the divider, the five-cycle intensity unit and the
SRAM gates through the shortest setup interval, resets, abort, host
accesses and scan, and ran the 3.0 RTL at SETUP_MULTIPLIERS = 3 and 4. All
of that was found sound. N1 and N2 (this review and planned clock
branches) are what the plan was asked for. N3 and N4 carry M7 (the arc
credit wait) and the bench's failures at SETUP_MULTIPLIERS = 2 from 2.0;
neither is taken in 3.0.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - N5
     - major
     - The read budget took an access of 6.41 ns, the Liberty row for an
       8 ps slew at A_CLK, and a setup of 0.15 ns, that of the plain
       flop. At 0.10 ns of slew the access is 6.45 ns, and the scan flop
       sg13g2_sdfrbpq_1 has 0.31 ns of setup. The slack is then
       1.26 - 1.05 T_m, or +0.01 ns at the planned 1.20 ns.
     - The SRAM branch target is 1.05 ns (slow) and 0.50 ns (fast), and
       the capture registers stay among the latest sinks (T_c of at least
       1.95 ns). The table and budget are restated.
     - The own clock-tree check's SRAM branch; sign-off slack of the
       read_data endpoints of 3.0.
   * - N6
     - major
     - 15 of L0's A_DOUT pins open into the channel under the font column,
       where no cell may stand, so their capture flops stand up to 190 um
       away (about 40 fF, access 6.52 ns, setup 0.33 ns): -0.09 ns at
       T_m of 1.20 ns.
     - L0 is budgeted with its real loads and needs T_m of 0.95 ns; where
       the layout cannot reach it, L0's capture gate gets a delay on its
       output, taken from the fetch queue's margin.
     - Sign-off slack of u_list_fetch.u_list0.read_data of 3.0.
   * - N7
     - minor
     - Each SRAM gate stood at A_CLK on a free-running branch of up to
       1,800 um from the clock pin: about 0.25 mW a branch in every cycle,
       idle included, or 1.2 mW for six, which takes full load to 18.6 to
       19.3 mW against the limit of 18.9 mW.
     - The gate stands at the start of its branch, so the chain to A_CLK
       toggles only for an access. Its enable, request_q, arrives at about
       3.6 ns against 6.4 ns required. The branches join the power table.
     - Sign-off power_mw of 3.0; the own idle-power check.
   * - N8
     - minor
     - The plan's own budget gave the register tree 0.47 ns and the logic
       6.0 ns, while it put the watched classes at about 6.3 ns, which
       does not close; their expected slack did not follow from the
       budget.
     - The expected slack of each class is that of the relaid trial,
       which timed it with its tree and derates. The divider results get
       a stage now: the signed increments are registered, and the first
       launch of a segment comes one cycle later, within the 20-cycle
       interval.
     - Sign-off slack of the path classes of 3.0 (runs).
   * - N9
     - major
     - At +period_ns=6.667 six of the twelve runs fail on the 3.0 RTL, and
       four on the 2.0 RTL, all in the bench's blank tracker. The bench
       runs clk_core at 6.668 ns (its half period rounded to 1 ps), so for
       several cycles a clk_core edge falls a few ps after a clk_cfg edge;
       the tracker counts that edge as one before the clk_cfg edge and
       expects reg_ack, or a write edge, one clock off. Worked case: the
       review run, seed 1, clk_cfg edge 13931.
     - None in release 3.0, whose bench was locked: the six runs stood
       in tb/pending with this reason, and coverage and mutants were
       measured at 6.660 ns. Closed in release 3.0.1 (P1).
     - The 3.0.1 sign-off and release run at 6.667 ns.
   * - N10
     - minor
     - The plan said that the cycle behaviour at the ports is that of 2.0,
       but the longer division and the fifth intensity cycle delay a
       segment's first chord by 9 cycles (10 with N8's increments), and
       the reg_ack cadence of the interface was given at 115 MHz only.
     - The specification's Latency section gives 28 + 9 ceil(8 / SM)
       cycles for 3.0, and the interface the cadence at 150 MHz.
     - Measured once in a simulation of the workload run: 100 cycles at
       SM = 1; a committed test from release 3.0.1 (P4).
   * - N11
     - major
     - From a run (024, attempt 1): the latest register of clk_core was
       clocked at 2.242 ns at the slow corner, against the target of
       2.20 ns. The six SRAM gates on the port net loaded the port's weak
       driver (0.076 ns on every register), and the trunk buffer that feeds
       the unit gates drove 0.19 pF as a buf_8 (0.33 ns).
     - The trunk's buffers but the first are buf_16 (flow/cts_v3.tcl); the
       target was not raised. 1.955 to 2.171 ns after the change.
     - The own clock-tree check of 3.0 (run 024, attempt 2).
   * - N12
     - minor
     - From a run (024, attempt 1): the six bench runs that fail in the
       blank tracker at 6.667 ns fail the same way on the synthesized and
       final netlists, which the pending list did not name.
     - The gatesim items are listed in tb/pending with the reason of N9.
     - The gatesim check of 3.0.
   * - N13
     - minor
     - From a run (024, attempt 2): a ``make v3-signoff`` alone failed the
       design check, since the 1.3 bench copies it reads were made only by
       another target of ``make signoff``; and the 3.0 design file named
       the 1.3 flow file and the 2.0 SDC as its flow.
     - make v2-signoff (and v3-signoff) builds the copies first; the design
       file names flow/v3.mk and the two 3.0 SDCs.
     - The design check of 3.0.
   * - N14
     - minor
     - From a run (the stand-in at 6.660 ns): mutant 15, a bit of the
       multiplier's third slice product stuck at 1, survives the bench,
       since it moves a warp value by one lowest bit in about 1 result
       of 400.
     - A unit test of the multiplier against the exact product
       (``make v3-multiplier-test``), in CI, with the mutant as its failing
       case. Mutants 90, 94 and 98 stay listed (verification notes,
       Release 3.0).
     - make v3-multiplier-test and v3-multiplier-test-case.

Release 3.0, as received
------------------------

A reading of release 3.0 (the timing plan and rows N5 to N14, the order of
the plan, review and first-layout commits, the rtl3/ changes, the 3.0
constraints and sign-off configuration, the tree script and its branch
targets, runs 023 to 025, the README and the bench's blank tracker) gave
six findings. No flow was run for it. N1 and N2 stand closed. The layout
met 150 MHz; what kept it from SIGNOFF PASS was a fault of the bench. P1
to P5 are closed in release 3.0.1, which signs off the same layout; P1
also closes N4, the bench's misses at SETUP_MULTIPLIERS = 2.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - major
     - At ``+period_ns=6.667`` (a 6.668 ns clock) six runs fail on 3.0 and
       four on 2.0, on the RTL and both netlists, so the 3.0 release run
       is SIGNOFF FAIL on bench, gatesim, coverage and mutants. After its
       10 ps settle wait the tracker counts a clk_core edge 1 to 10 ps
       after a clk_cfg edge among the edges before it, since only an equal
       time is taken as coincident; the RTL samples it after.
     - The tracker takes the edges of both clocks in time order, with the
       handshake table and every check kept (verification notes, Release
       3.0.1, Edge order). The stand-in at 6.660 ns is retired. Review,
       blank_list aims its writes from the setup interval in use, so every
       run passes at two multipliers (N4).
     - The 3.0.1 sign-off and release run at 6.667 ns (run 026);
       make blank-edge-order, blank-tracker-cases, v2-bench-sm2 and
       v3-bench-sm2, in CI.
   * - P2
     - major
     - Mutant 94 of the 3.0 draw (the setup unit's gate closed in reset)
       survives with no test; in 2.0 its kill rested on random-start seeds
       chosen for the 1.0 RTL.
     - A directed test forces every reset register of chord setup and its
       divider off its reset value at idle and requires a core reset alone
       to clear each; the mutant is its failing case. Mutants 90 and 98
       keep their reasons.
     - make v3-setup-reset-test and v2-setup-reset-test with their cases,
       in CI.
   * - P3
     - minor
     - Release 3.0 carries a release tag although its release run is
       SIGNOFF FAIL, so an integrator taking the tag takes a block that is
       not signed off.
     - The signed-off layout is released as 3.0.1; the README and the
       integration notes name the release to take and say that 3.0 as
       first tagged is not signed off. Its views are shown equal to those
       of run 025.
     - The README status; make v3-release-compare; the release run.
   * - P4
     - minor
     - The 3.0 first-chord latency (28 + 9 ceil(8 / SM) cycles, 100 at
       SM = 1), on which the chip's frame timing depends, was measured
       once in a probe; no committed test holds it.
     - A monitor beside a bench run checks the specification's latency of
       2.0 and 3.0 at one and two multipliers; 3.0's figure on the 2.0 RTL
       is its failing case.
     - make latency-test and latency-test-case, in CI.
   * - P5
     - note
     - The bench runs ``+period_ns=6.667`` at 6.668 ns, so the 3.0 power,
       idle and bench figures are from 149.98 MHz.
     - The verification notes state the period simulated; the 0.015 % is
       below the figures' precision.
     - Reading (verification notes, Release 3.0.1).
   * - P6
     - note
     - Idle power grew from 0.88 to 1.40 mW (7.5 % of full load against
       6.5 %): the buf_16 trunk and six SRAM gates on the port net clock in
       every cycle. Within the 15 % target.
     - None now; a later power job on the 150 MHz grade starts there.
     - None yet.

Release 4.0: long lists
-----------------------

The plan of release 4.0 (the sections Release 4.0: 1024-entry lists of the
specification, interface, microarchitecture and floorplan notes: timing
plan, clock tree, hold, power plan, outline, grid, scan, spares, goals and
frozen outline) was read on its own before the first layout run, for about
25 minutes, together with the rtl4/ modules against their rtl2/ versions,
the 4.0 sign-off configuration and locked limits, and the kit's Liberty
and LEF of both SRAMs. The flow scripts were only glanced at, the
derivative's model and bench patch was not read, and neither the
testbench nor the layout flow was run.

These were recomputed from the kit's views and found sound:

- The outline: 720,171 um2 of SRAMs and 717,425 um2 of cells give a core
  of 4,243 sites by 360 rows (2,036.64 x 1,360.80 um, 1.497:1, 51.9 %) and
  a die of 2,845,543 um2 under the goal of 2,845,600 um2. The height floor
  (1,231.28 um), the row gaps (122.88 and 124.32 um) and the channel of
  41.54 um also hold.
- The pins of the 1024x32 stand where the 512x32's do. A_ADDR[9] lies
  within the address group, and 16 bits each of A_DOUT, A_DIN and A_BM lie
  under the font column, as planned.
- The supply bands as placed (MX) match the plan's table: VDDARRAY! 0 to
  291.00 um, VDD! 297.63 to 336.46 um, VSS! over the whole height. The
  new row stripes put a whole VDD stripe on each VDD band and every VSS
  stripe across the VSS! bars.
- The access figures (7.32 ns at 0.10 ns and 10 fF, 7.38 ns at 40 fF), the
  equal setup, hold and pulse-width tables, and the 180 SRAM inputs that
  may need hold delay.
- The power figures (48.27 and 36.01 pJ a read, 0.396 and 0.198 uW of
  leakage, about 13.6 mW expected), the 140 VDD and 147 VSS landing
  points, the chains of 978 or 979 flops, 6,890 of 6,937 flops gated, and
  a bank filled in 0.33 to 0.45 ms.
- In the RTL: the fill bank decode over regions 2 and 3, the refusal on
  both, the 11-bit host address with the font's 10 bits, the end after
  entry 1023 with list_error, the SRAM of a read remembered across a swap,
  and PARAMS bits 19:16.

T1 to T6 are the rows of the architecture's review of this plan, as the
plan took them. T7 to T12 are new. The setup figures of T8 and T9 are
taken from the Liberty of sg13g2_sdfrbpq_1 at the SRAM's own output slew
and with the plan's derates and uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - major
     - The host fills a 700-entry list. Writes to 0xC00 to 0xD77 are
       acknowledged, dropped and read back as zero, so the fetcher draws
       entries 512 to 699 from stale data. A region 3 write while a commit
       is pending is dropped without write_refused. The region decode, the
       refusal and the host address lie in config_regs, which the first
       plan left at depth 512.
     - ``LIST_DEPTH`` on config_regs, list_fetch and the list SRAM
       wrapper. The fill bank decodes over regions 2 and 3 with an 11-bit
       host address, the refusal covers both regions, and region 3 takes
       the fill bank's timing. The changed modules stand in rtl4/ with
       rtl2/ untouched.
     - 4.0 bench runs fill_read_back (entries 0, 511, 512 and 1023, both
       words), region3_refused and region3_swap.
   * - T2
     - major
     - The locked model holds 512 entries and the bench treats region 3 as
       reserved. On 4.0 the register run expects zero from 0xC00, 0xDEF
       and 0xFFF at the fast timing, the errors run expects list_error
       after entry 511, and the PARAMS read expects zero, so no list past
       entry 511 can be predicted.
     - The derivative's model and bench are the locked files with a patch
       applied to copies (eco/list1024/), changing only what the depth
       changes and adding runs for it, each seen to fail on the 2.0 RTL.
     - The 4.0 bench, gatesim, coverage and mutants; the new runs'
       failures on the 2.0 RTL.
   * - T3
     - minor
     - A 2.0 host list of 512 entries without END runs on into entries 512
       to 1023 on 4.0 and can draw stale lit vectors.
     - The interface and integration notes require END on every 4.0 list,
       and PARAMS bits 19:16 give the depth (0 before, 1 in 4.0).
     - Reading of the interface; the params and list_unended runs.
   * - T4
     - minor
     - The first plan said the read cannot close with the SRAM clock at
       register insertion. With the capture registers at the pins it
       closes by about 0.1 ns, and an early branch costs insertion on the
       port net, as in 3.0 (2.242 ns against 2.20 ns before the buf_16
       trunk).
     - The timing plan sets the branch from the budget, carries both
       cases and takes case a first.
     - The own clock-tree check's SRAM targets; sign-off slack of the
       read_data endpoints.
   * - T5
     - minor
     - The row stripes made for the 191.34 um macro put the top VDD stripe
       at 333 to 337 um on the 336.46 um macro, 3.46 um on the VDD! band
       and 0.54 um off the macro.
     - VDD stripes from 15 um and VSS from 40 um, 25 um apart, so a whole
       stripe lies on each band, derived from the row master's pins.
     - The grid script's stop on a band without a whole stripe; sign-off
       grid and IR.
   * - T6
     - minor
     - The floorplan and grid scripts took one SRAM master for the row and
       the column, so the channel offset and the column's grid would use
       the wrong one.
     - The row's and the column's masters are taken apart by query, with
       a stop if either set holds two masters.
     - The 4.0 floorplan check.
   * - T7
     - minor
     - The own clock-tree check judges the SRAM clock pins and the
       registers as two groups, while the read and the hold budgets rest on
       each SRAM against its own registers. At the slow corner the targets
       pass with A_CLK at 2.00 ns, the latest register at 2.10 ns and a
       skew of 0.30 ns, and L0's capture registers may then be clocked at
       1.80 ns. L0's read is then -0.07 to -0.09 ns, and L1 to L3 keep
       +0.01 to +0.02 ns. At the fast corner A_CLK at 0.90 ns and request registers
       at 0.60 ns pass too, an offset of 0.30 ns against the 0.12 ns of the
       hold budget, so each of the 180 inputs needs about 0.18 ns more
       delay.
     - Taken as sign-off's: it times every read_data endpoint against its
       own SRAM's clock and every SRAM input against its request register,
       at both corners, with extracted wires. The own clock-tree check
       keeps its group targets and was not extended.
     - Sign-off slack of the read_data endpoints (worst +0.410 ns, L1) and
       hold at the SRAM pins (worst +0.087 ns, A_DIN of L0), run 027.
   * - T8
     - minor
     - The budget takes the capture flop's setup at a sharp data slew
       (0.32 ns, 0.33 ns for L0). A_DOUT drives it with its own slew,
       0.08 ns at 10 fF and 0.17 ns at 40 fF (rising), where
       sg13g2_sdfrbpq_1 needs 0.32 to 0.34 ns and 0.35 to 0.37 ns. L0's
       read at the clock targets is then +0.05 to +0.07 ns, not +0.09 ns,
       and +0.08 to +0.10 ns at register insertion, not +0.12 ns. L1 to
       L3 keep +0.15 to +0.17 ns at the clock targets.
     - The budget table takes the setup at the SRAM's output slew and
       load. L0's far capture flops are held to about 40 fF on A_DOUT by
       their placement at the channel's east end, and the plan states
       L0's margin of about 0.05 ns as the figure that decides the second
       attempt.
     - Sign-off slack of u_list_fetch.u_list0.read_data at the slow
       corner with extracted parasitics. The reads closed with +0.410 ns
       at worst (L1) in run 027, so the second attempt was not needed.
   * - T9
     - minor
     - The second attempt, case b, needs the macro gate of 3.0 in the
       wrapper, an RTL change after the RTL freeze from which the outline
       and the goals were computed, with a new synthesis and equivalence
       run. The plan does not say how that change is made, although an
       early branch needs no RTL change. A_CLK of the list SRAMs is on the
       fetch unit gate's output, one level above the wrappers' request and
       capture gates. A branch of its own from that gate to the four
       A_CLK pins at 1.50 ns, with T_c at 1.95 ns, gives +0.58 to
       +0.59 ns at L0 and +0.67 to +0.69 ns at L1 to L3. It adds no load
       on the port net and no clocking at idle, and an earlier A_CLK eases
       the hold at the SRAM inputs.
     - The second attempt is the tree-only early branch, with its target
       in the clock-tree table. Case b comes only after it, as a new RTL
       freeze that keeps the frozen outline.
     - The own clock-tree check's SRAM targets; sign-off read slack.
   * - T10
     - note
     - The frame budget gives a lower bound (81,920 cycles for 1,024
       segment entries), which bounds nothing that the host needs. The
       limit is the frame: 1,916,667 cycles at 115 MHz and 60 Hz, about
       1,870 cycles per entry over a full bank against about 3,740 over
       512 entries in 2.0. A 1024-entry list whose entries are as long
       as those of a 2.0 list that just fits is therefore aborted with
       overrun.
     - The specification states the upper bound, the first-chord latency
       plus the sum of max(n, I) over the list's chords within one frame,
       and that a longer list is aborted with overrun.
     - Reading; the list_full run drawn within one frame.
   * - T11
     - note
     - ``LIST_DEPTH`` has one legal value, though the notes call it a
       parameter of every module. At 2048, ``12'(2 * LIST_DEPTH)`` in
       config_regs is 0, so the whole fill bank decodes as reserved with
       no error there. At 512, list_fetch passes a 9-bit address to the
       10-bit port of sram_1024x32, which stops elaboration.
     - The microarchitecture notes state 1024 as the only value of 4.0.
       The top passes its depth to config_regs and, through list_fetch,
       to the 1024x32 wrapper, which stops elaboration at any other depth.
       config_regs has no check of its own, so it must not be used
       without the wrapper at another depth.
     - The wrapper's elaboration error, seen once with the top at
       LIST_DEPTH = 2048 ("sram_1024x32 holds 1024 entries, not 2048").
   * - T12
     - note
     - The 4.0 design file names build/blank/src/model/stroke_model.sv,
       the 2.0 model of depth 512, as the design's model, while its bench
       reads the derivative's model.
     - The design file names the derivative's model.
     - The 4.0 design check.

Release 5.0: area recovery
--------------------------

The plan of release 5.0 (the sections Release 5.0: area recovery of the
specification and microarchitecture notes, the area map and measured
candidates of run 030, the 5.0 sign-off configuration with its goals and
flow/v5.mk) was read on its own before the first layout run, for about
fifteen minutes, together with the floorplan, grid and route scripts of
4.0, the 2.0 and 4.0 clock tree and power notes and the 512x32 LEF. No 5.0
RTL was read and no flow was run but the configuration check.

These were recomputed and found sound: the sum of the measured candidates
(42,345 um2 and 3,631 cells, 5.94 % of 713,148 um2), the goals that
followed from it, the outline of 670,802 um2 of cells by the rule (a core
of 1,821.12 x 1,217.16 um), the south row's top VDD stripe on the 512x32's
VDD! band (169.93 to 173.93 um on 152.5 to 191.3 um), and an arc of
radius 1 dropping its one chord (120 of a full circle's 128 chords drop).

The architecture's rows V1 to V7 were taken by the plan as written: V1 by
the one-chord-a-cycle arc path and the arc lists at one and four
multipliers, V2 by the display stream compare and the timing that moves in
the specification, V3 and V5 by leaving product sharing and repair cells
out, V4 by run 030, V6 by the abort and reset cuts in each cycle of an
arc's first chords, V7 in the plan's text. W1 to W9 are new.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - W1
     - serious
     - A 20-step vector, then k arcs of radius 1, start 0, sweep 8, then a
       vector: each arc drops its one chord, so it adds one blank cycle
       but takes two transform cycles, its start cycle and the chord. The
       next vector is late, the step engine runs dry and the steps differ
       from 2.0's, from k = 20 at four multipliers (80 at one).
     - Not taken as asked (drop the candidate or keep two angles for the
       first chord). A narrow start path for radii under 256, the one way
       found to keep such arcs at 2.0's pace, cost 39,000 um2 of the
       one-angle path's saving (run 031, attempt 2). The specification's
       5.0 section states the start cycle, the radius 0 rule and this
       change of function with its thresholds, and the release lists it
       as an open item.
     - The listed miss v5-dropped-arcs-miss, which shows 5.0 underrunning
       on the list and 2.0's transform passing it.
   * - W2
     - serious
     - The list fetch's saving (bits 59:48, 48 flops, 2,901 um2) exists
       only with module borders kept: the flat 2.0 netlist already lacks
       those flops (6,932 against 6,980), so the goal of 43,054 cells
       counted a saving that the flat netlist does not give.
     - list_fetch stays as in 2.0, and the goals are set from the flat
       synthesis of the frozen 5.0 RTL before the first layout.
     - Run 031; the 5.0 goals.
   * - W3
     - minor
     - The cell area bound scaled all of 2.0's layout cell area by the
       synthesis share, while the cells that synthesis does not count
       (scan, tree, repair, spares, taps; 225,307 um2 in 2.0) shrink with
       the flops and the core, not with the logic.
     - The bound adds 2.0's layout cells beyond synthesis scaled by the
       flops to the 5.0 synthesis area.
     - The cell area of the first 5.0 layout against its goal.
   * - W4
     - minor
     - The specification and microarchitecture disagreed on arcs of
       radius 0, and the timing that moves was incomplete: a list that
       opens with radius 0 circles reaches its first step and its end up
       to 127 cycles an arc earlier, and one that opens with three arcs
       three cycles later. The new gate u_cg_arc_start was in no table.
     - One radius 0 rule in both notes. The specification gives each time
       that moves with its direction and size, and the microarchitecture's
       gate table lists u_cg_arc_start.
     - Reading. No test reads STATUS busy or overrun with radius 0 arcs at
       a list's end.
   * - W5
     - minor
     - No 5.0 layout plan: no tree plan with expected insertion for the
       new spans, and no power estimate behind the 13.18 mW goal, whose
       margin is small.
     - The floorplan notes' Release 5.0 gives the frozen outline, the tree
       plan (2.0's tree, expected insertion 1.90 to 2.14 ns slow) and a
       power estimate of 12.97 mW by term.
     - The first 5.0 tree and power against the plan.
   * - W6
     - minor
     - The 4.0 route script goes on to detailed routing whatever global
       routing leaves over capacity (4.0: four edges).
     - The route stage of 5.0 stops on any gcell edge over capacity.
     - The global route of the first 5.0 layout, which stopped on four
       Metal2 edges before the reduction on Metal2 went from 0.65 to 0.60.
   * - W7
     - minor
     - The 5.0 configuration includes its power landing points, which come
       from a final DEF, so no sign-off run can read it before a layout.
     - The landing points are written from the first 5.0 layout's grid
       and committed with it.
     - ``signoff validate`` on the 5.0 configuration.
   * - W8
     - note
     - The multiplier's one 53 x 41 product sits in one stage, and its only
       timing figure was the unit alone.
     - The flat synthesis and the layout report it.
     - Run 031: no multiplier path among the 20 worst of the estimate.
   * - W9
     - note
     - The plan's sum misses the 10 % target with no entry for the miss,
       and no die area goal held the frozen outline.
     - The miss is listed with its best figure in the release's open
       items, and die_area_um2 is a goal from the freeze.
     - The 5.0 configuration; the README's open items.

Against the rows, the 5.0 layouts of run 032 gave: W3, cell area 891,739
um2 in layout 3, a miss, and 882,629 um2 in layout 4, under the goal of
885,000; W5, power 13.331 mW in layout 3 against the plan's 12.97 mW, and
13.156 mW in layout 4 once the leaf clusters were widened, under the goal
of 13.18 mW, with the slow-corner tree at 2.311 ns against its 2.20 ns
target; W6, the route stage stopped twice on Metal2 edges over capacity
and ended clean at reductions of 0.60 and then 0.50; W7, the landing
points came from the first layout's grid and are committed. W1, W5 (the
tree's insertion) and W9 stay open.
