Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the boundaries and corners, the clock and power plans, and the design's own
hazards. Each finding below has a failing case, the fix that the plan now
carries (or the reason for none), and the test or run that covers it. Rows
marked "planned" name a test that exists in the bench's run list but has not
passed on the RTL yet; the README's status table says which have.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - The combiner widens modulo metrics by zero extension. Alpha 250 and 262
       (stored as 6) with equal gamma and beta compare as 280 against 36 and
       pick the wrong state. Metrics cross the wrap every few dozen steps.
     - Each vector is rebased to its state 0 by an 8-bit modulo subtract and
       read as signed, then summed in two's complement. The spread bound
       (112, below 128) makes this exact.
     - Model's true-metric assertion in every case; bench run ``wrap``.
   * - R2
     - high
     - A drain counted in writer slots stops the advance while the last
       window's LLRs are still in the pipeline, so the source waits forever.
     - A flush beat starts a drain of exactly 288 empty steps, which brings
       the last LLR to the merger (256 steps plus the tile pipeline).
     - Bench run ``drain``: every LLR within 280 cycles, ``in_valid`` low after
       the flush. After a reset the run sends the stream again with
       ``out_ready`` low on the first LLR beat, on the last before each flush
       and inside each drain.
   * - R3
     - medium
     - A synchronous reset lets beats complete while ``rst_n`` is low, and
       ``in_ready`` rises before the tiles leave reset.
     - Asynchronous-assert, synchronous-release synchronizer gating
       ``in_ready`` and ``out_valid`` until the deepest reset register has
       left reset; minimum reset length derived in the plan.
     - Bench run ``reset``, seven resets each at the minimum of 16 edges:
       mid-traffic on the input side (after ``reset_pre``); alone with the
       ports quiet (after ``reset_post`` and ``reset_kept``); mid-traffic on
       the output side with ``out_valid`` held by ``out_ready`` low and the
       tiles stopped (``reset_stall``), and while LLRs leave in a drain
       (``reset_drain``); after a store write and during a set load
       (``reset_write``, ``reset_held``). Access in the first cycle: the beat
       offered through each reset but the lone ones is taken at edge 7, and
       the first LLR of ``reset_drain`` leaves at edge 281. Runs ``drain`` and
       ``config`` add a lone reset each. Four-state reset simulation.
   * - R4
     - medium
     - A header beat per sector for the head-zone set costs one beat in
       ``L + 1`` (9.598 Gbit/s at 4,096 steps).
     - The set is selected by ``in_zone`` with the sector's first beat.
     - Bench run ``workload`` with a new set every sector;
       ``bench_throughput_gbps`` at least 9.6.
   * - R5
     - high
     - A segment length that is not a multiple of 64, padded to one, loses
       throughput; started mid-window, its first steps run on the old bank.
     - Segment edges fall on any step: forward restart at the first step,
       reverse restart when crossing the edge, bank switch per step from the
       sample RAM. Segments of at least 256 steps.
     - Bench run ``edges`` (lengths 256, 257, 319, 321 back to back with
       different sets).
   * - R6
     - high
     - The backward lane at window position 0 needs the last samples of the
       previous window, a 17th read per slot on a single port.
     - Predecessors in time order in every lane; each reverse lane keeps the
       first word it read in the previous slot.
     - Sample RAM single-port assertion in the tile bench; bit-exact LLRs at
       window edges (``edges``).
   * - R7
     - medium
     - LLRs leave each window in reverse order.
     - 64-entry reorder buffer per tile with alternating address direction.
     - Every bench run compares in sample order; ``latency_cycles``.
   * - R8
     - medium
     - An extrinsic LLR (prior removed) does not match the requirements'
       definition: a prior of +6 with a difference of +10 gives 4.
     - The LLR is the bit-one maximum minus the bit-zero maximum, with the
       prior in the branch metric.
     - Bench run ``priors`` (both signs, saturation, scales other than unity).
   * - R9
     - high
     - At 40,000 cells a tile, 7 tiles come nearest 320,000 cells and give
       8.4 Gbit/s against the 9.6 goal.
     - The plan assumes 8 tiles; the first synthesis count decides
       ``NUM_TILES``, and a smaller count restates the goal per tile.
     - First synthesis cell counts in runs/.
   * - R10
     - medium
     - A 90 um tile at 62% holds 5,022 um2, but the plan's own cell estimate
       needs 5,711 um2.
     - Tile size derived from the first synthesis.
     - First placement's utilization, measured by the floorplan check.
   * - R11
     - low
     - SRAM input hold at FF (63 ps asked against about 30 ps of clock-to-Q)
       needs 2 to 3 buffers on each of about 341 inputs per unit.
     - SRAM clock pins about 40 ps early, by a buffer for each group of SRAMs
       tapped from the tree; the remaining hold cells counted in the top's
       estimate.
     - Routed top's hold at FF and hold-buffer count, and the SRAM offsets
       measured by ``make clock-tree`` (runs/top_clock.rst,
       runs/clock_tree.rst).
   * - R12
     - none
     - The 420 ps output budget against a deep clock to the ``out_``
       registers. Not a fault, because port budgets count from the mean clock
       arrival; the port registers must still lie within 5% of the period of
       that mean.
     - ``in_`` and ``out_`` registers on one balanced branch in the hub,
       aimed at the mean arrival of all the top's registers.
     - Sign-off ``clocks`` and ``sdc`` checks at the top; port registers'
       spread in ``make clock-tree`` (runs/top_clock.rst).
   * - R13
     - high
     - Spine depth differs by tile, so a near tile latches a different beat
       than a far one after a stall and stays one step off.
     - Lanes, LLRs and advance pass the same register count to and from every
       tile.
     - Bench run ``stalls`` (random ``in_valid`` gaps and ``out_ready``
       drops, bit-exact, ``in_ready`` and ``out_valid`` against the port
       model at every edge); floorplan check counts spine stages.

Second round
------------

The second round worked the plan's cases again after the algorithm was fixed
in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - The RLL constraint on the NRZ bits or on their transitions leaves
       product states with no legal incoming branch (with a run-length limit
       of 3 on transitions, 16 of the 32). Their metrics have no defined
       value in modulo arithmetic, and half the 256-bit vector carries
       nothing.
     - The constraint applies to the precoder input
       ``w[k] = a[k] xor a[k-3]``, which keeps all 32 states live in both
       directions. The connection depth is 8.
     - Model's trellis check (depth and liveness).
   * - S2
     - high
     - With 4-bit branch distances and a prior of up to 16, the branch metric
       range is 31 and the bound on the spread is ``8 x 31 = 248``, above 128.
     - Distance clipped to 0..7 and the prior halved and clipped to -7..7,
       so the range is 14 and the spread at most 112.
     - Model's true-metric assertion; ``wrap``.
   * - S3
     - high
     - A drain that starts whenever no beat waits at a sector boundary
       inserts a number of empty steps that depends on the source's timing.
       Every later window boundary moves with it, and so do the LLRs, so no
       bench can predict them.
     - An explicit flush beat and a fixed drain of 288 empty steps.
     - ``drain`` and ``stalls`` (random gaps, bit-exact).
   * - S4
     - medium
     - A flush in mid-sector makes the step before it the sector's last, but
       a tag on that step would already have left for the tiles.
     - The reverse recursions restart for step ``k - 1`` when step ``k`` is a
       first or empty step, so no tag on the last step is needed.
     - ``drain`` (flush after a partial sector).
   * - S5
     - high
     - With 256-step segments, sectors ``n`` and ``n + 2`` share a bank. The
       backward lane uses sector ``n``'s set until about two steps before
       sector ``n + 2``'s first beat, and a load at that beat overwrites it
       while in use.
     - The loader starts 16 steps after the first beat. The acquisition lane
       reaches the new sector's first steps of a window earlier than the
       forward lane does, but the restart at the previous sector's end
       discards those metrics, so the first use that counts is the forward
       lane's, 64 steps after the first beat. The lanes run fewer than 16
       steps behind the writer.
     - ``edges`` (L = 256, sectors ``n`` and ``n + 2`` with very different
       sets).
   * - S6
     - medium
     - A configuration write to a set while the loader reads it gives a mix
       of old and new words, depending on timing.
     - Beats are handled in stream order: a write that follows the sector's
       16th step waits until the loader has read the set.
     - ``config`` (writes just before and just after the 16th step; in its
       second phase ``L``, ``K`` and a reserved word held by the loader, and a
       flush that is not).
   * - S7
     - high
     - The top's IR-drop analysis has current for the SRAMs only (57 mW),
       not for the tiles, which hold most of the cells. Both levels can meet
       1.0% and 2.0% while the true total exceeds 3%.
     - The top's analysis takes each tile's power from that tile's own
       sign-off run (the default for a hardened block), drawn at its M5
       supply pins, and the top grid is sized with it.
     - Top sign-off ``ir`` check.

Clock distribution round
------------------------

The top's clock was rebuilt as a designed distribution (the plan's Clocking
section). Its budgets and structure were read against the requirements by a
reviewer who had no part in them, working the plan's own numbers, before the
sign-off run that judges them.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - low
     - A 40 ps spread keeps every port register within 41.65 ps of the mean
       with 1.65 ps to spare; an ``out_`` register read 2 ps earlier by
       sign-off would break the rule.
     - The port registers are measured against the rule itself, not only
       through the skew bound.
     - Port-register check of ``make clock-tree`` and the sign-off command's
       clocks check (make-signoff-4).
   * - C2
     - medium
     - The plan claimed that the top's bound holds channel registers to the
       tile's 30 ps; no row bounded the tile's mean against them. The tile's
       input budget adds to 127 ps, not 126.
     - Claim withdrawn. The offset is now designed (20 ps, tile ports
       bullet) and reported per tile; boundary paths are timed at the top
       and flat. Setup on every registered port keeps over 500 ps.
     - Tile offsets in ``make clock-tree``; top sign-off and flat timing at
       SS and FF (make-signoff-4).
   * - C3
     - medium
     - The tile's port budgets give no minimum, so the tile's own hold check
       cannot see a boundary hold miss at FF.
     - None in the tile's budgets: hold across the boundary is judged where
       both clocks are real, at the top and flat.
     - Top sign-off hold at FF and flat timing at FF in both modes.
   * - C4
     - medium
     - A tile tree at its 260 ps bound puts the top's registers at 620 ps,
       over the top's 600.
     - Tile targets tightened to 230 ps at SS and 140 ps at FF.
     - ``make clock-tree`` on both levels.
   * - C5
     - medium
     - With 30 ps of clock-to-output, a 30 ps lead gives 60 ps against a
       need of 63 to 71 ps; at the 20 ps floor an input takes two hold
       buffers; a far group's repeated wire loses lead at FF.
     - Budget restated (two buffers at the floor), aims raised to 65 ps at
       SS and 45 ps at FF, far groups reached through repeaters. The window
       stays 20 to 90 ps.
     - SRAM leads in ``make clock-tree``; hold buffers at SRAM inputs by
       ``make cell-classes`` (776 in run top-clock-9, 8,601 before).
   * - C6
     - low
     - A 90 ps lead leaves 75 to 83 ps of write setup, not about 100.
     - Figure restated as about 80 ps.
     - Top sign-off setup at SS.
   * - C7
     - none
     - Equal lengths hold within 1.3 um (arms 203.6 and 204.9 um).
     - None.
     - Trunk lengths printed by the clock tree stage.
   * - C8
     - none
     - The insertion and OCV arithmetic checks out; short cross-slot hops
       need about four hold buffers each.
     - None.
     - Hold buffers at spine registers (28 in run top-clock-9).
   * - C9
     - low
     - Below the drive points the two columns are mirrored, so a wire-heavy
       and a cell-heavy leg can differ by 21 ps at SS.
     - Every tap is chosen at both corners at once, and far SRAM legs are
       repeated.
     - Skew at SS and FF in ``make clock-tree``.
   * - C10
     - medium
     - The plan does not say whether the constraints limit clock slew.
     - Stated: no clock-path slew limit; the tree holds sinks to 55 ps and
       the slew at every tree pin is read.
     - Clock slew in ``make clock-tree`` and the sign-off clocks check.
   * - C11
     - low
     - The hub has no tile, so its registers' aim was undefined.
     - All slots, the hub's included, aim at one arrival: the latest that
       every slot can reach.
     - Hub mean in the clock tree stage's report.
   * - C12
     - low
     - ``rst_n`` would leave the synchronizer's clear pins unconstrained.
     - None needed: the constraints bound ``rst_n`` to those pins with a
       written reason.
     - Sign-off ``sdc`` check; bench run ``reset``.
   * - C13
     - low
     - The top's eight chains cross slots, and a cross-slot shift hop needs
       about 78 ps at FF.
     - None: shift hold is repaired with the functional hold.
     - Sign-off hold in shift mode; scan shift through all 72 chains.
   * - C14
     - low
     - During shift the macros' request registers shift too, so the SRAMs,
       the configuration store among them, are written at random.
     - The RTL is frozen: the interface notes state that the store must be
       written again, and the block reset, after a scan shift.
     - Document only.
   * - C15
     - none
     - The output clock gate's enable keeps about 300 ps at SS.
     - None; the routed top reads +5.8 ps on that path, its worst, because
       the gate's clock leads its registers by about 100 ps.
     - Top sign-off setup at SS.

Interface reading round
-----------------------

This round read the interface notes alone, as the author of a
testbench would, and wrote a test plan from them. Each row is a case whose
outcome or cycle the notes left open, the rule that the notes (or, for
``K``, the specification) now give, and the run that covers it. The
bench's port model compares ``in_ready`` and ``out_valid`` with these rules
at every edge of every run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - id
     - failing case
     - fix
     - covered by
   * - G1
     - Zone 3, a write to address 18 after data beat 5. One rule counted no
       configuration beat after a sector's first beat, another loaded any
       write ahead of the 16th step.
     - ``L``, ``K`` and ``in_zone`` are taken with the first beat, the set's
       words after the 16th step.
     - ``config`` (a set word rewritten after the first beat and ahead of the
       16th step, bit-exact).
   * - G2
     - A write to address 240 at the head in ``c + 1`` of a set load: written
       in ``c + 1`` or in ``c + 7``? The latency of every later beat depends
       on it.
     - Every configuration beat but the flush waits for the loader. A table
       gives what each kind of beat at the head waits for.
     - ``config``, both runs, phase ``config_hold``: ``L``, ``K``, a
       reserved word and a flush right behind a 16th step.
   * - G3
     - The first beat of a sector waits behind a flush with zone 3 while the
       port shows zone 7. Set 3 or set 7?
     - ``in_zone`` is taken with the beat at its transfer edge and carried
       with it.
     - ``reset``, phase ``reset_last`` (every later beat shows zone 7, which
       was never written); ``stalls`` (random ``in_zone`` between beats).
   * - G4
     - 300 steady beats and a gap of 5 cycles. Is beat 34's LLR, already
       released, 5 cycles late? The rule was given in cycles "in flight".
     - The LLR of step ``s`` is released by the advance of step ``s + 266``,
       and only cycles without an advance before then delay it.
     - Every run (port model); ``workload`` (274 cycles steady).
   * - G5
     - A write held by the loader with ``in_valid`` high. How many beats are
       taken from ``c + 1`` to ``c + 7``?
     - ``in_ready`` is high exactly when the input buffer held at most one
       beat after the previous edge.
     - Every run (port model); ``config`` for held writes, ``drain`` for
       beats behind a flush.
   * - G6
     - Ten data beats and no flush. Every data beat was said to give an
       output beat, but the last ones never leave.
     - A stream must end with a flush. Without one, the LLRs of its last
       steps stay in the tiles.
     - Document only: the rule binds the source, and nothing at the ports
       shows the stuck LLRs.
   * - G7
     - One low cycle of ``out_ready`` in a steady stream. Later exit cycles,
       and the step lost at a second low cycle, did not follow from the
       notes.
     - The merger's moves in each cycle (arrival, offer, rows, output and
       skid registers, credits) are given in a table.
     - ``stalls``, ``edges`` seed 5 and ``config`` seed 4 (random drops);
       ``drain`` second phase; port model.
   * - G8
     - A store write taken just before ``rst_n`` falls, or held by the loader
       when it falls. Is the word in the store after reset?
     - The hub handles the beats at its head for three edges after the
       fall. A write handled then is kept, and the beats still in the buffer
       at the fourth edge are dropped.
     - ``reset``, phases ``reset_write`` and ``reset_held`` (kept and lost,
       bit-exact in ``reset_kept`` and ``reset_last``).
   * - G9
     - ``rst_n`` low for 3 cycles in mid-traffic. The notes gave 16 as the
       minimum and 2 as what the design needs.
     - 16 rising edges is the minimum, and a shorter reset is outside the
       specification.
     - Document only: no shorter reset is tested. Every reset of the bench
       is exactly 16 edges.
   * - G10
     - ``scan_en`` low and ``scan_in`` all ones. Is ``scan_out`` 0 or free,
       and can ``scan_in`` change an LLR?
     - ``scan_in`` has no effect, and ``scan_out`` is not checked in
       functional mode (tied low in the RTL, the last flip-flop of each chain
       in the netlist).
     - Every run drives ``scan_in`` at random with bit-exact LLRs;
       ``scan_out`` is document only, since the netlist's differs.
   * - G11
     - ``K = 0`` or ``K = 31`` before a sector. Legal, and which ``K`` does
       the model use?
     - Every value 0 to 31 is legal and used as written (specification,
       section LLR).
     - ``priors`` (``K`` of 0, 1, 5, 8, 16, 24 and 31).

Floorplan and data flow round
-----------------------------

The top's floorplan was redrawn by the data flow of the metric macros for
release 1.1 (the plan's Floorplan section, runs/top_data_flow.rst). A
reviewer who had no part in it read the new floorplan, the scripts that
build it and the first routed layout (run ``top-dataflow-2``) against the
plan and the requirements, before the final run. The reviewer ran no layout
stage or timing; figures are from the layout's DEF, logs and reports.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - high
     - The west column's drive points stayed east of the tile, 190.8 to
       255.6 um from its SRAM clock pins, which now stand at the memory
       channel. Every west SRAM tap was on the earliest chain net and still
       19.3 to 36.5 ps late (A and B); the routed lead at FF was 2.6 to
       14.3 ps for lanes 0 to 4, under the 20 ps of the window.
     - Every slot's corridor is the strip between its middle macros and the
       tile, beside the memory channel; the junction of the groups stands in
       the west column's east strip, and the shorter arm is padded by a jog.
     - ``make clock-tree`` on runs ``top-dataflow-3`` (leads 41.4 to
       66.1 ps SS, 23.2 to 40.4 ps FF) and ``make-signoff-6``.
   * - F2
     - medium
     - Following F1, the SRAM inputs took 2,197 hold buffers (560 in release
       1.0), 2,076 of them in lanes 0 to 4, and the ECO stage ended at
       +3.8 ps of hold at FF, under its own 4 ps margin.
     - Mended by F1: hold buffers 3,087 in all, ECO +4.7 ps at FF.
     - ECO summary and cell count of ``top-dataflow-3``; sign-off hold at FF
       (``make-signoff-6``).
   * - F3
     - low
     - The tile's port budgets assume about 10 um of wire and a 4 fF load;
       the 667 west ports now cross macro C or the sample macro, 39.3 um at
       least (6.1 fF of wire).
     - Budgets re-derived in the plan (Tile ports): with one buffer they
       still hold; the outputs drive about 8 fF, timed by the tile's views
       at the real load.
     - Top sign-off and flat timing at SS and FF (``make-signoff-6``).
   * - F4
     - low
     - The plan said the tile ports that cross a macro are among the nets
       held to M5 to M7; their median span is 46.2 um, under the 60 um
       rule.
     - Text corrected: those ports reach M5 and M6 because the macros block
       M1 to M4, not by the rule.
     - Document only.
   * - F5
     - low
     - The estimate of 16.5 ohm/um and 0.155 fF/um was applied to M5 too,
       where the extraction read 19.70 ohm/um and 0.090 fF/um.
     - Only M6 and M7 take the routed figures; M5 keeps the kit's value.
     - ``flow/long_nets.tcl``; placement of ``top-dataflow-4``.
   * - F6
     - low
     - Lane 7's tile (top at 325.08 um) and macro B (325.44 um) rise above
       the core edge under the notch (324.0 um), inside the die's 326.16 um.
       This predates the change.
     - None: the blocks stay inside the frozen die and clear of the notch,
       and no cell row is needed there. The floorplan check's notch rule
       judges the die, not the core margin.
     - Floorplan check (no block in the notch).
   * - F7
     - low
     - The top-level rules of the floorplan check had never been seen to
       fail, and the memory channel rule accepted a macro that faces
       another lane's macro.
     - The rule now matches macros of the same lane; top-level cases that
       it must refuse were added.
     - ``make check-floorplan-cases``.
   * - F8
     - low
     - Text against layout: "within 15 um of all four macros" is false for
       B, 49.68 um above A and C; the strips are 5.99, 6.06 and 15.13 um on
       the grid, the gap 10.3 um; clock nets route on M3 to M7, not M5 to
       M7.
     - Plan corrected: B's offset is the stack's, unavoidable with three
       macros at one channel; grid widths and clock layers as built.
     - Document only.

Review of release 1.1
---------------------

The records of release 1.1 listed two figures of its layout that no check
judged (runs/make_signoff.rst, ``make-signoff-6``). Both were worked as
findings after the release, with their fixes carried by release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - V1
     - medium
     - The hand-off models state a minimum period of 745.3 ps at SS and
       438.7 ps at FF, from the top's own paths, while the tile's views state
       819.6 and 480.6 ps (``make-signoff-6``). A chip team that reads the
       block's fastest clock from the models gets one 74.3 ps too fast at
       SS.
     - The hand-off stage gives each model the larger of its own minimum
       period and the tile view's at the same corner. The hand-off check
       reads both figures and refuses a model that states less than the
       tile's, or a file without the figure.
     - ``make handoff-period-test`` (in CI) and the case ``period_short`` of
       ``make handoff-check-test``; run ``handoff-check-4``; ``make
       signoff`` of release 1.2.
   * - V2
     - medium
     - The plan aims the top's registers at a tile's ports 20 ps ahead of
       the tile's register mean, but no check judged the offset, which
       ``make-signoff-6`` read as 51.7 to 73.4 ps at SS and 27.0 to
       44.5 ps at FF. Under the tile's output budget of 100 ps the top
       could lead by no more than 36 ps at SS.
     - The plan derives a window from the four kinds of boundary path, 6 to
       36 ps at SS and 7 to 35 ps at FF (Clocking, Budgets). ``make
       clock-tree`` judges every tile's lead on the registers at its ports:
       47.5 to 58.2 ps at SS, outside, and 29.2 to 34.5 ps at FF on the
       layout of release 1.1 (run ``tile-lead-1``). The top's registers now
       aim no earlier than the tiles allow less a lead of 10 ps at SS and
       20 ps at FF (plan, Top distribution). A larger output budget was
       tried and withdrawn, since it changed the tile's synthesis and moved
       every pin.
     - The cases ``clock_tree_tile_lead_over`` (73.4 ps at SS, refused),
       ``clock_tree_tile_lead_unset`` and ``clock_tree_tile_facing_none``
       of ``make clock-tree-test``; ``make signoff`` of release 1.2.

Review of the spare cells and the metal-only ECO
-------------------------------------------------

A reader who had no part in the work went over the spare plan, the ECO
stage and the rehearsal records against the plan and the requirements
before the final run, on the layouts of the time (tile ``tile-spares-1``,
top ``top-spares-3``). The reach derivation (4.85 to 5.14 ps/fF for every
x1 spare, 88 ps at 80 um), the tile's reach to every master (35.8 um at
most), the tile rehearsal's rerouting and the refusal of gated spare flops
were found sound.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - W1
     - medium
     - About 300 of the top's repeaters stood more than 40 um from any
       spare, up to 85.8 um (``load_slew163291``); the spare check passes
       because it holds only the synthesized cells to the reach.
     - Since release 2.0 the check holds every placed cell, repeaters,
       hold buffers and clock cells included, and the insertion covers
       every free row site, where later stages place their cells. The
       flow's routed top of release 2.0, made with the former insertion,
       has 151 cells beyond 40 um, up to 62.9 um (``spares-reach-1``).
       The new insertion leaves none at placement, worst 36.6 um
       (``top-spares-7``). No routed layout with it has been checked yet.
     - The case ``spare_far_repeater`` of ``make spare-check-cases``;
       runs ``spares-reach-1`` and ``top-spares-7``.
   * - W2
     - low
     - The reach is measured to a cluster's centre; the legalizer split
       top cluster 21 into two halves 62 um apart, and its centre held no
       spare.
     - Since release 2.0 the check measures to the nearest free spare of
       each master of one complete cluster, the farthest master counting.
       A cluster's site stands on rows of a single region, and at
       placement no cluster's farthest master lay more than 3.1 um from
       its site (``tile-spares-3``, ``top-spares-7``).
     - The case ``spare_cluster_split`` of ``make spare-check-cases``;
       runs ``tile-spares-3`` and ``top-spares-7``.
   * - W3
     - medium
     - The tile rehearsal needed seven NOR2 where a cluster holds six, so
       one came from a cluster 48 um away, and the patch used up the
       cluster's NAND3, AOI21 and OAI21, against the plan's "room for a
       second one". A six-bit select takes six AO22 (three a tile
       cluster, two a top cluster).
     - The plan now says that a fix of that size takes the rest from the
       next cluster within the reach, and that a select as wide as the LLR
       takes two clusters. The mix is kept: both rehearsals closed.
     - ``metal-eco-tile1``, ``metal-eco-top1``.
   * - W4
     - medium
     - The stage finds changed registers by random simulation, so a change
       that shows under a rare condition (one register's input changing
       only when 20 inputs are all 1) is missed, and the stage's own end
       check still passes.
     - None in the stage. The stage's checks are a filter; the ECO's
       sign-off proves the patched netlist equal to the resynthesized one
       (equiv) and compares it with the changed RTL (rtl), and both ran in
       the rehearsals. The plan says so.
     - ``metal-eco-tile1``, ``metal-eco-top1`` (equiv and rtl).
   * - W5
     - medium
     - The 80 um limit on an added net was flagged but not enforced, and
       judged on the half-perimeter: a tile net grew 37.8 um routed against
       28.6 um estimated.
     - The spare assignment now refuses a patch with a net over the limit.
       The routed lengths are not judged; the record gives the tile's
       longest net routed (56.3 um against 54.0 um estimated).
     - ``make eco-limit-test`` (in CI).
   * - W6
     - medium
     - The top's ECO configuration lacked the release's power sources, so
       its IR check would fall back to a default feed.
     - The power sources moved into the top's common sign-off file, which
       both configurations include.
     - ``make-signoff-9`` (IR with the same sources).
   * - W7
     - low
     - The plan and runs/spares.rst gave the figures of the withdrawn tile
       layout (12 clusters), and the spare reports cited were not in git.
     - Figures from the final layouts; ``make spare-record`` writes
       runs/spares_tile.txt and runs/spares_top.txt from
       ``make-signoff-9``.
     - ``make-signoff-9``.
   * - W8
     - low
     - The spare check counts a spare flop behind a clock gate as free,
       though the ECO stage refuses such a flop.
     - None: no spare flop of either final layout sits behind a gate (the
       top's join ungated register nets). Listed as open.
     - -
   * - W9
     - low
     - The stage's refusals (a cell moved or added, a net over the limit)
       were never seen to fail.
     - The over-limit refusal has its case (W5). The refusal of a moved
       cell has its case since release 1.3 (X2).
     - ``make eco-limit-test``; ``make eco-moved-test``.
   * - W10
     - low
     - The tile's rehearsal record misstated the clusters used, left out
       several checks that were not run, among them rtl, gave an estimated
       length, and did not say how the new flip-flop reaches existing
       logic.
     - Record corrected; rtl added to both rehearsal runs; the new
       flip-flop feeds the five scale registers through new gates, and the
       existing rounding and clamp read them.
     - runs/eco_metal.rst.

Review of release 1.2
---------------------

The records of release 1.2 left four findings, each worked for release
1.3, which makes the block's first change of function after release in
metal alone (plan, Release 1.3).

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - X1
     - medium
     - Hold at the SRAM inputs: the top's hold at FF fell from +3.0 ps
       (release 1.1) to +0.31 ps at sign-off, on lane 1's
       ``sample_write_q`` into its sample SRAM's ``we_in`` (a typical-only
       view, so an estimate), where the router read +9.8 ps. The 10.5 ps
       gap is the extraction alone: sign-off's extractor keeps a long
       straight wire as one resistor with its capacitance at the far end,
       so the SRAM's long clock stages on M5 to M7 arrive up to 7 ps later
       than in the router's extraction (-13.5 ps on the capture clock,
       +5.3 on the launch clock, -2.3 on the data); corners, derates,
       views and pessimism move nothing (runs/sram_hold.rst).
     - In release 1.3 the metal-only stage times every SRAM input on the
       base as sign-off extracts it (OpenROAD's extractor, whose SPEF
       equals sign-off's) and pads each one under +4.0 ps at FF with spare
       buffers: one BUFx2 in front of that ``we_in``. The next base-layer
       release's detail-route and ECO stages must read that extraction in
       place of their own, extract again after each hold repair, and can
       then bring their hold margin of 10 ps down to the target.
     - runs ``sram-hold-1``, ``sram-hold-eco-1`` and ``metal-top-4``; the
       top's sign-off of release 1.3.
   * - X2
     - low
     - The ECO stage's refusal of a moved cell had never been seen to fail
       (W9).
     - The comparison of the base layers is a set of procs
       (flow/base_layers.tcl) that the stage sources; a case moves one
       cell of the routed tile by one site and must see the refusal.
     - ``make eco-moved-test`` (in CI).
   * - X3
     - medium
     - The top's spare flip-flops hang on the leaf nets of their nearest
       registers, which raised the top's skew from 29.0 to 34.3 ps and set
       the worst register clock slew, 56.2 ps of 60, at a spare flip-flop.
       A metal-only release keeps the clock tree as it is.
     - Open for the next base-layer release. Its clock tree builds a leaf
       of its own for each cluster's two flip-flops, one small buffer
       taken from the slot tree's drive point and balanced with the
       registers' leaves, as the tile's spares are on its root, so that
       the functional leaves carry registers alone and no spare sets the
       slew or the latest arrival.
     - Release 1.3's clock figures (``make clock-tree``), unchanged from
       release 1.2.
   * - X4
     - low
     - The equivalence mutant of the hub's sector counter
       (``equiv-top-mutant-counter``) was listed as undecided and had not
       been run again for release 1.2.
     - Run again on release 1.2's top: still undecided (exit 2 after
       454 s). The checker then asked for the reset to be named; the
       equivalence job now holds ``rst_n`` low for the specification's
       16 cycles, which refuses the mutant (exit 1) and still proves the
       unchanged top (exit 0 in 6 s). The pending row is gone.
     - ``make equiv-top-mutant-counter`` on release 1.3's top; CI's
       equivalence steps.

Review of release 1.3
---------------------

A reader who had no part in the change went over it, the frozen
comparison and the new cases against the specification before the final
run (commit ``2204808``). The reader built the benches as the sign-off
builds them and ran all 32 runs of the main and extra benches, with the
RTL as it is and with 21 faults of the reader's own; the RTL, the model
and the specification were found to agree in every case of the change's
list, and the base build to match its digests.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - Y1
     - high
     - The weight case wrote the one-bit neighbours of 244 (245, 246, 252,
       228, 212, 180, 116, and 243, 245, 255 in sector 4) with bit 0 set
       and then wrote 244 before the next first beat, so a decode that took
       a neighbour for 244 passed every run (six such decodes tried).
     - The neighbours are written after the last write of ``P`` ahead of a
       first beat: with bit 0 set before sector 0 and sector 5, which run at
       ``P = 0``, and with bit 0 clear before sector 8, at ``P = 1``.
     - ``+test=weight`` at both levels; a decode that also takes 245 is
       refused by it (run ``weight-fault-1``).
   * - Y2
     - medium
     - A reset with ``P = 1`` runs only in the extra benches, which do not
       count for coverage and mutants at a release; a lost reset of ``P``
       passes every run of the main lists. The two runs that the weight
       case displaced from the full main lists (top ``stalls`` seed 3,
       tile ``workload`` seed 5 lane 3) run in the extra benches too.
     - None possible in the main lists: the locked top bench loads fixed
       cases for its reset phases, and each list is full. Listed as a miss
       of the release (README); the extra benches run at every sign-off
       and must pass.
     - ``+test=weight_reset`` in both extra benches.
   * - Y3
     - medium
     - The tile's cases always write a set's word 6 last, so a tile whose
       bank took ``P`` from bit 5 of every write to the bank passed every
       run.
     - The tile-only case ``weight_upper`` writes word 6 first in every
       load, ahead of words 0 to 5, whose bit 5 is then the set's.
     - ``+test=weight_upper`` in the tile's extra bench; the fault above is
       refused by it (run ``weight-fault-2``).
   * - Y4
     - medium
     - The plan called V7 to M9 the top's supply mesh, but the supply also
       runs as M1 and M2 rails and as straps on M5 to M7, layers that the
       change may use and that the frozen comparison does not hold; one
       strap removed would have passed.
     - The plan says so, and ``make supply-check`` (a step of ``make
       signoff``) holds both levels' special nets to the base's, shape for
       shape; none differs on the release 1.3 layouts.
     - ``make supply-check-test`` (in CI) refuses a copy with one strap
       removed and one it cannot read.

Review of the 1300 MHz grade
----------------------------

The plan of the 1300 MHz grade (Speed grade 1300) was read against the
requirements, the four limits files and release 1.3's figures, hunting
faults against the budgets, at limits and between the two grades (G1 to
G4). Before the final run a reader who had no part in the work went over
the constraints of both grades, the clock tree's bounds, the
configurations and the RTL change against the specification and the
limits (Z1 to Z5); the reader read both grades' constraints out of the
timer at 833 and 769 ps, worked the input buffer's cases cycle by cycle
and built one case for the clock-tree check. After the closing runs a
second reader, with no part in them, went over the later RTL change (the
bank select in copies) and the top's clock-tree changes (the trunk's forks,
the port registers' lead, the arm's lag, the trunk's layers) against the
plan's clock bounds and sign-off's clocks check (W1 to W7, the reader's
own F1 to F7, as two commit messages name them); that reader
linted the changed RTL, rebuilt the BMU's unit bench and worked the skew
bound on the routed clock reports of run ``top-fork-3``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - high
     - The 1200 MHz grade on the new layout: SLVT and larger cells raise
       each tile's power, which the 1200 MHz top takes from the tile's run,
       and the top's drop passes its 2.0% (release 1.3: 1.97%).
     - The 3% per rail is split 0.6% tile and 2.4% top at both grades, from
       the tile's measured 0.33%; the limits of both grades say so.
     - Sign-off's IR at both levels and grades on release 2.0, summed per
       rail and grade in the README and runs/top_ir.rst.
   * - G2
     - high
     - Port paths at 769 ps with absolute budgets: ``out_ready`` to the
       merger's full flags and clock gate and ``in_valid`` to the input
       buffer's registers missed by about 45 ps (-45.8 ps, 103 endpoints,
       run ``grade-baseline``); registering ``out_ready`` would change the
       valid/ready behaviour.
     - Decided in the plan before the layout runs: ``in_valid`` off the
       data enables (224 registers, behaviour in cycles unchanged), the LLR
       load on the outputs alone (it had loaded ``out_ready``), at most two
       gates before the port registers with SLVT by slack; the bounds are
       restated for 769 ps. Larger trunk buffers, shorter stages and wider
       trunk wires did not hold once routed. The trunk then got a buffer for
       each way out of a fork (the routed forks had reached their loads
       unevenly), and the 229 registers that take the input ports are
       clocked 10 ps (SS) ahead of the rest, which spares them hold buffers
       at FF that cost about 2.7 times their delay at SS.
     - Runs ``top-1300-2``, ``top-fork-2`` and ``top-ports-3``: skew 26.3
       ps, mean insertion 541.7 / 362.9 ps, the 1300 top's setup +30.9 ps
       at sign-off; the locked top bench with back-pressure.
   * - G3
     - medium-high
     - Four configurations: a common file with the 1200 MHz limits makes a
       1300 configuration include two limits files; the constraints fixed
       833 ps; one grade's record erased the other's; the 1200 MHz
       configurations were the metal-only ones against release 1.2.
     - Each configuration includes one limits file and a common file
       without limits; the period comes from the mode's variables; the
       record holds all four runs; both grades name the flow's layout; the
       metal-only configurations are signoff/banjul_*_eco.toml.
     - ``signoff lock``; the ``sdc`` check at both grades; ``make
       grade-layouts-test`` (CI), refused on a case with another DEF; the
       record check at all four runs.
   * - G4
     - medium
     - SLVT spent on the loops first, where about +10 ps remains at 769 ps,
       while the tile's worst paths are in the BMU (-40.8 ps); a BMU stage
       would move the tile's port timing in cycles.
     - SLVT by slack within 27% of a level's cells (flow/vt_by_slack.tcl);
       synthesis at 769 ps; no pipeline stage added. The bank select, which
       drove 385 selects of a BMU lane, is held in eight copies (RTL, same
       cycles), and the tile's SLVT goes by a margin of 20 ps.
     - SLVT share by level (``make checks``); the locked tile bench; the
       tile's sign-off at 769 ps, +16.7 ps (run ``tile-1300-2``), +30.7 ps
       with the copies (``tile-bank-2``).
   * - Z1
     - medium
     - The metal-only stage synthesized its base again with the flow's
       period (769 ps) and the script's default options, so CI's two ECO
       cases and a change on release 1.2 could no longer rebuild their
       base byte for byte.
     - The stage runs at its base's period and options (``ECO_PERIOD_PS``,
       833, and ``ECO_TILE_OPTIONS``); CI's cases take the flow's.
     - ``make eco-check-test`` and ``eco-limit-test`` pass again.
   * - Z2
     - low
     - ``make clock-tree`` measured the port registers from their own mean,
       not from the mean of all registers that the budgets count from: a
       case with both port registers 40.0 ps after the mean passed.
     - Measured from the mean of all registers.
     - ``make clock-tree-test``, case ``port_offset`` refused.
   * - Z3
     - low
     - The plan gave about 30 ps of setup left at an SRAM lead of 90 ps at
       769 ps; its own figures give 19 ps, and the figure rests on
       typical-only views.
     - Stated as about 19 ps, an estimate.
     - -
   * - Z4
     - low
     - The plan's setup budget between slots at 769 ps left out the skew
       term, cited no run for its 90 ps, and the old Budgets table gave 40
       and 41.65 ps without saying that they are the 1200 MHz grade's.
     - Skew counted (17 ps left), run named, the old table marked.
     - -
   * - Z5
     - low
     - The documents counted 98 ``in_valid`` enables (the missed endpoints)
       where the input buffer has 224 data registers, and the interface
       notes gave one clock for both grades.
     - Corrected in the plan, the records and the interface notes.
     - -
   * - W1
     - medium
     - The port registers' lead makes them the earliest registers: on run
       ``top-fork-3``'s routed clocks a lead of 10 ps alone gives 30.9 ps of
       skew at SS, over the bound; at 15 and 10 ps (run ``top-ports-1``) the
       routed skew was 37.4 ps.
     - Lead of 10 / 7 ps with the arm's lag that brings the late slots
       forward; every routed top is judged by ``make clock-tree``.
     - Run ``top-ports-3``: 26.3 ps at SS, 22.8 ps at FF; ``make
       clock-tree`` in ``make signoff``.
   * - W2
     - medium
     - The trunk's layers and the arm's lag both answer one late arm; if
       the layers cured it, the lag would bring three slots early. Run
       ``top-ports-2``, cited in the settings, was not recorded.
     - Run ``top-ports-2`` (layers held, no lag) recorded: the arm's slots
       still came 8 to 9 ps late, so the lag stays; both are in the plan.
     - Runs ``top-ports-2`` and ``-3`` (runs/grade_1300.rst).
   * - W3
     - medium
     - The BMU lane's unit bench drove a one-bit bank select into the
       eight-bit port: Verilator stopped on the width, and no make target ran
       the bench, so the change's message named benches that had not run it.
     - The bench drives the eight copies; ``make unit-benches`` runs the
       four datapath unit benches, in CI.
     - ``make unit-benches``: the old bench fails to build, the new one
       passes with the other three.
   * - W4
     - low
     - The trunk's layers also hold the repeater wires to far SRAM groups,
       which the comment did not say; the SRAM lead aims were set with
       those wires free.
     - Stated in flow/top_cts.tcl; the leads judged with the wires held.
     - Run ``top-ports-3``: every SRAM lead in 20 to 90 ps at SS and FF.
   * - W5
     - low
     - An arm lag that names no arm, an empty set of port registers, or a
       missing trunk net would each do nothing without a word.
     - Each stops the stage.
     - -
   * - W6
     - low
     - The comments left out what the port lead costs (paths into the port
       registers at SS, out of them at FF, out_valid and the scan hops) and
       called each fork's wire one load where three buffers end it.
     - Comments corrected.
     - -
   * - W7
     - low
     - The new router hook was not committed while the flow sourced it, and
       the hook table of tools/README.rst lacked it.
     - Committed on its own ahead of the flow change, with its row.
     - -
