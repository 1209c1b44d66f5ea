Runs
====

Each row is a run that decided something, with a short record beside it.
The layout runs were made from the project's root with the flow's make
targets (or, where the record says so, a scratch copy of one stage script)
on the netlists that synthesis had written to ``build/``. Timing is at SS (0.63 V, 100 C) with the
functional constraints, their derates and uncertainty, unless a record says
otherwise. Both pictures were drawn by ``scripts/layout_picture.py`` (``make
picture-tile picture-top``) from the tile's placed DEF and the top's
final DEF of release 2.1 (run ``make-signoff-19``), whose tile is release
2.0's.

The table gives each run's last stage with its worst setup slack (WNS),
total negative slack (TNS) and worst hold slack at SS in ps, global-route
overflow, router DRC markers and standard-cell area in um2; a dash is a
figure that the stage does not have, or that was not read (the tile's
global route left 47 overflowed edges to its incremental passes, whose end
figure was not logged; detailed routing then left no marker). Synthesis runs are in
`synthesis_first.rst`_.

===============  =====  ===========  ========  =====  ==========  ========  ===  =======  ==================================  ====================
run              level  stage        WNS       TNS    hold        overflow  DRC  area     outcome                             record
===============  =====  ===========  ========  =====  ==========  ========  ===  =======  ==================================  ====================
tile-vt-swap     tile   placement    +28.1     0      -           -         -    -        SLVT 29.9% free swaps, 11.2% kept   `tile_vt_swap.rst`_
tile-layout      tile   routed       +15.4     0      +7.0        -         0    6,141.1  sign-off slack, DRC, LVS, IR pass   `tile_layout.rst`_
tile-signoff     tile   sign-off     +20.6     0      +7.0        -         0    6,141.1  SIGNOFF PASS, whole run             `tile_signoff.rst`_
top-spine        top    placement    +128.5    0      (ideal)     -         -    -        spine hops -158 ps to over +41 ps   `top_spine.rst`_
top-cts-first    top    clock tree   +1.5      0      +8.0        -         -    -        met with 10,363 hold buffers        `top_cts_first.rst`_
top-route        top    routed       +36.0     0      +7.6 (FF)   0         72   8,811.8  DRC at macro abutments, 15,748      `top_route.rst`_
                                                                                          hold buffers
top-sram-tap     top    clock tree   +3.8      0      +8.0 (FF)   -         -    7,779.1  scratch: early SRAM clock taps,     `top_route.rst`_
                                                                                          3,834 hold buffers against 10,584
tile-signoff2    tile   sign-off     +20.6     0      +7.0        -         0    6,141.1  SIGNOFF PASS again, same layout,    `tile_signoff.rst`_
                                                                                          13 minutes
top-gaps         top    routed       -1.7      -1.7   +5.9        0         0    -        floorplan gaps clear the 72         `top_clock.rst`_
                                                                                          violations; output gate's enable
top-ports-1      top    routed       +16.9     0      +8.3        0         -    -        port branch; sign-off timing: port  `top_clock.rst`_
                                                                                          skew 74.9 ps, clock slew 82 ps
top-signoff1     top    sign-off     -1.9      -4.4   +8.6        -         0    8,969.3  FAIL: crossings, IR 3.56%, setup;   `top_signoff.rst`_
                                                                                          DRC, LVS, clocks pass
top-ports-3      top    routed       +1.2      0      +5.5        0         0    -        branch aimed at all registers       `top_clock.rst`_
top-ir           top    routed       +14.1     0      +7.3        0         0    -        scratch: M8 and M9 mesh 2.0 um      `top_signoff.rst`_
                                                                                          every 4 um, IR 2.39%
top-signoff2     top    sign-off     +6.3      0      +6.7        -         0    9,483.5  FAIL: record; IR 2.39% open;        `top_signoff.rst`_
                                                                                          crossings, slack, clocks, DRC,
                                                                                          LVS pass
top-ir-m7        top    routed       +17.5     0      +8.6        0         0    -        scratch: M7 every 5.4 um, IR        `top_signoff.rst`_
                                                                                          2.08%; bumps every 30 um too 1.96%
top-tap-x6       top    routed       -3.4      -4.5   +7.3        0         0    -        scratch: BUFx6f taps, branch 10 ps  `top_clock.rst`_
                                                                                          late; dropped
top-cluster      top    routed       -50.2     -1553  +7.1        0         -    -        scratch: clusters of 12 sinks       `top_clock.rst`_
                                                                                          within 40 um; dropped
flat-timing-2    both   flat timing  +5.65     0      +6.67 (FF)  -         -    -        PASS, SS and FF, both modes         `flat_timing.rst`_
make-signoff     both   all steps    -         -      -           -         -    -        6 of 8 steps pass (top IR and       `make_signoff.rst`_
                                                                                          record, top skew)
make-signoff-2   both   all steps    -         -      -           -         -    -        grid of 63b995f: 6 of 8 steps pass  `make_signoff.rst`_
                                                                                          (stale IR row, top skew)
top-signoff3     top    sign-off     +18.4     0      +8.4        -         0    9,489.3  FAIL on the stale IR row alone;     `top_signoff.rst`_
                                                                                          1.96% VDD, 1.80% VSS
top-ct-rules     top    routed       -35.1     -      +8.8        0         -    -        scratch: tree on the rules'         `top_clock.rst`_
                                                                                          estimates, skew 67.2 / 66.3 ps
top-ct-repair    top    routed       +6.7      -      -7.3        -         0    -        scratch: repair_clock_tree counts   `top_clock.rst`_
                                                                                          macro pins; dropped
top-ct-leaves    top    routed       +12.0     0      +8.1        0         -    -        scratch: leaves moved, skew 121.0   `top_clock.rst`_
top-ct-aim       top    routed       +5.0      0      +4.8        0         -    -        scratch: taps aimed at both         `top_clock.rst`_
                                                                                          corners, skew 117.6
top-ct-beside    top    routed       +27.9     0      -0.4        0         -    -        scratch: taps beside their tree     `top_clock.rst`_
                                                                                          cells, skew 65.4 / 41.4
top-ct-branch    top    routed       +19.3     0      +1.6        0         -    -        scratch: buffers ahead of early     `top_clock.rst`_
                                                                                          branches, skew 47.9 / 38.6
top-ct-trim      top    routed       +35.9     0      -6.2        0         -    -        scratch: taps trimmed, skew 50.5    `top_clock.rst`_
top-signoff4     top    sign-off     +18.4     0      +8.4        -         0    9,489.3  SIGNOFF PASS, 30 checks             `top_signoff.rst`_
flat-timing-3    both   flat timing  +18.53    0      +7.03 (FF)  -         -    -        PASS, SS and FF, both modes         `flat_timing.rst`_
make-signoff-3   both   all steps    -         -      -           -         -    -        7 of 8 steps pass (top skew)        `make_signoff.rst`_
handoff-check-1  top    hand-off     -         -      -           -         -    -        views read back agree: 310 pins,    `handoff.rst`_
                                                                                          notch free, netlist links
top-cells-1      top    all stages   -         -      -           -         -    9,489.3  79,023 own cells with 20,863 hold   `top_cells.rst`_
                                                                                          buffers and 32,540 repeaters
eco-tile-1       tile   ECO          +15.4     0      +8.3 (FF)   -         0    6,142.0  12 hold buffers for 11 ends under   `eco.rst`_
                                                                                          the 8 ps margin, 8 s
eco-top-1        top    ECO          +26.4     0      +8.6 (FF)   -         0    9,067.4  3 hold buffers, 4 cells resized,    `eco.rst`_
                                                                                          35 s; top laid out anew on the
                                                                                          tile's ECO views
eco-top-main     top    ECO          +17.5     0      +8.6 (FF)   -         0    -        scratch: main's routed top,         `eco.rst`_
                                                                                          nothing misses, 16 s
eco-top-hold9    top    ECO          +17.5     0      +9.1 (FF)   -         0    -        scratch: hold margin 9 ps, 6        `eco.rst`_
                                                                                          buffers
eco-tile-pad     tile   ECO          +15.4     0      +10.4 (FF)  -         0    -        scratch: default hold repair, 485   `eco.rst`_
                                                                                          buffers for 11 ends; dropped
eco-tile-setup   tile   ECO          +1.3      0      +8.3 (FF)   -         0    -        scratch: setup miss of 8.2 ps       `eco.rst`_
                                                                                          mended by 3 resized cells
eco-tile-worse   tile   ECO          -8.2      -      +8.3 (FF)   -         0    -        scratch: a worsening edit, the      `eco.rst`_
                                                                                          stage fails as it must
top-bench-4      top    RTL bench    -         -      -           -         -    -        12 runs pass with in_ready and      `top_bench.rst`_
                                                                                          out_valid on the port model at
                                                                                          every edge; 7 resets of 16 edges
top-clock-1      top    clock tree   -         -      -           -         -    -        scratch: designed trunk, skew       `top_clock_designed.rst`_
                                                                                          20.9 / 15.0 ps, insertion 602 ps
top-clock-2      top    clock tree   -         -      -           -         -    -        scratch: long stages, one-stage     `top_clock_designed.rst`_
                                                                                          branches, tile pins 15 ps apart
top-clock-3      top    routed       -         -      -           0         0    -        scratch: skew 25.6 / 26.1 ps, far   `top_clock_designed.rst`_
                                                                                          SRAM lead 5 ps at FF
top-clock-4      top    routed       -         -      -           0         0    -        scratch: strong far buffer, 132 ps  `top_clock_designed.rst`_
                                                                                          of slew at the far wire's end
top-clock-5      top    routed       -         -      -           0         0    -        scratch: repeated far SRAM taps,    `top_clock_designed.rst`_
                                                                                          skew 25.2 / 26.7 ps
top-clock-6      top    routed       +39.8     0      +3.0        0         0    8,420.9  scratch: no early placer repair,    `top_clock_designed.rst`_
                                                                                          9 slew faults after routing
top-clock-7      top    ECO          +30.9     0      +5.5        0         0    8,153.0  scratch: aim 12 ps ahead of tiles,  `top_clock_designed.rst`_
                                                                                          5,135 hold buffers
top-clock-8      top    ECO          +23.2     0      +7.3        0         0    7,849.3  scratch: 20 ps ahead, a slot 19 ps  `top_clock_designed.rst`_
                                                                                          late; 2,897 hold buffers
top-clock-9      top    ECO          +5.8      0      +6.9        0         0    8,017.3  skew 21.6 / 17.9 ps, 2,325 hold     `top_clock_designed.rst`_
                                                                                          buffers; committed
make-signoff-4   both   all steps    +18.6     0      +1.7        -         0    8,017.3  10 of 11 steps; top record only     `make_signoff.rst`_
                                                                                          (smaller area), since rewritten
loop-note-2      tile   loop note    -         -      -           -         -    -        ACS loops +91.9 to +118.5 ps at SS  `loop_note.rst`_
                                                                                          on make-signoff-4's SS extraction
handoff-check-2  top    hand-off     -         -      -           -         -    -        make-signoff-4's views agree: 310   `handoff.rst`_
                                                                                          pins, notch free, 303,283
                                                                                          instances link
make-signoff-5   both   all steps    +18.6     0      +1.7        -         0    8,017.3  release 1.0 (50acd12): 11 of 11     `make_signoff.rst`_
                                                                                          steps, SIGNOFF PASS at both levels
net-groups-1     top    measure      +18.6     0      +1.7        -         0    8,017.3  release 1.0: macro C takes half     `top_data_flow.rst`_
                                                                                          of the repeaters and of the wire
tile-pins-1      tile   ECO          +9.8      0      +8.2 (FF)   -         0    -        alpha and sample ports west; BMU    `top_data_flow.rst`_
                                                                                          paths 5.6 ps worse
tile-pins-2      tile   ECO          +19.2     0      +8.2 (FF)   -         0    -        setup repair aims at 15 ps          `top_data_flow.rst`_
tile-pins-3      tile   ECO          +13.4     0      +8.1 (FF)   -         0    -        west pins in bit-ordered bands      `top_data_flow.rst`_
tile-signoff3    tile   sign-off     +20.4     0      +7.3        -         0    6,017.1  27 of 28; record (1.0 figures)      `top_data_flow.rst`_
top-dataflow-1   top    placement    +151.7    0      (ideal)     -         -    5,685.3  macros by the data flow: 20,100     `top_data_flow.rst`_
                                                                                          repeaters; route foreseen to fail
top-dataflow-2   top    ECO          +30.1     0      +3.8 (FF)   0         0    6,070.4  tile pins in order: 41,397 own      `top_data_flow.rst`_
                                                                                          cells; west SRAM leads 2.6 ps
top-signoff5     top    sign-off     +24.3     0      -1.7 (FF)   -         0    6,070.4  FAIL: hold, record; own power       `top_data_flow.rst`_
                                                                                          43.6 mW, IR 1.96%, DRC, LVS pass
top-dataflow-3   top    ECO          +16.0     0      +4.7 (FF)   0         0    6,028.0  scratch: corridors by the channel,  `top_data_flow.rst`_
                                                                                          SRAM leads in the window
top-dataflow-4   top    ECO          +17.1     0      +5.8 (FF)   0         0    6,107.8  scratch: M5 at the kit value;       `top_data_flow.rst`_
                                                                                          41,093 own cells
top-eco-margin   top    ECO          +17.1     0      +9.7 (FF)   -         0    -        scratch: margin 10 ps, 56 buffers;  `top_data_flow.rst`_
                                                                                          11 and 12 ps refused
make-signoff-6   both   all steps    +17.1     0      +3.0 (FF)   -         0    6,111.9  layout of 1.1 (5d80edb): 11 of 12   `make_signoff.rst`_
                                                                                          steps, SIGNOFF PASS at both levels
                                                                                          (loop note parser failed)
loop-note-3      tile   loop note    -         -      -           -         -    -        ACS loops +70.7 to +122.3 ps at SS  `loop_note.rst`_
                                                                                          on make-signoff-6's extraction,
                                                                                          parser of a1a197d
handoff-check-3  top    hand-off     -         -      -           -         -    -        make-signoff-6's views agree: 310   `handoff.rst`_
                                                                                          pins, notch free; 189 pins moved
                                                                                          along their edges since 1.0
net-groups-2     top    measure      +17.1     0      +3.0        -         0    6,111.9  release 1.1: 15,301 buffers and     `top_data_flow.rst`_
                                                                                          1,062,870 um; own power 43.8 mW
make-signoff-7   both   all steps    +17.1     0      +3.0 (FF)   -         0    6,111.9  release 1.1 (a1a197d): 12 of 12     `make_signoff.rst`_
                                                                                          steps, SIGNOFF PASS at both levels
release-1.1      both   sign-off     +17.1     0      +3.0 (FF)   -         0    6,111.9  signoff run --release: SIGNOFF      `make_signoff.rst`_
                                                                                          PASS at both levels
handoff-check-4  top    hand-off     -         -      -           -         -    -        1.1 layout: the models state the    `handoff.rst`_
                                                                                          tile's 819.6 / 480.6 ps, check
                                                                                          passes
tile-lead-1      top    clock tree   +17.1     0      +9.7 (FF)   -         0    -        1.1 top rebuilt: tile lead 47.5 to  `clock_tree.rst`_
                                                                                          58.2 SS (over 36), 29.2 to 34.5
                                                                                          FF
tile-spares-1    tile   sign-off     +23.1     0      +8.0        -         0    6,089.3  SIGNOFF PASS with 11 spare          `spares.rst`_
                                                                                          clusters, once the tie nets were
                                                                                          renamed
top-spares-1     top    ECO          -28.7     -      +9.1 (FF)   -         0    -        spare flops on the slot trees       `spares.rst`_
                                                                                          moved the aim; ECO stage failed
top-spares-2     top    ECO          +10.7     0      +9.9 (FF)   -         -    -        tiles trail by 68 ps; 362 hold      `spares.rst`_
                                                                                          buffers, 7,363 router markers
tile-spares-2    tile   ECO          +14.2     0      +8.2 (FF)   -         0    -        output budget 130 ps; withdrawn,    `spares.rst`_
                                                                                          it moved the outline and pins
top-spares-3     top    sign-off     +20.8     0      +6.0 (FF)   -         0    6,359.3  aim by the tiles; lead 25.5-36.5    `spares.rst`_
                                                                                          SS; no tile run for levels
top-spares-4     top    ECO          +12.3     0      +10.1 (FF)  -         0    -        out_ready to the gate enable +12.3  `spares.rst`_
                                                                                          ps
top-spares-5     top    ECO          +30.9     0      +10.2 (FF)  -         0    6,515.1  gate aim +10 ps; own cells 46,246   `spares.rst`_
                                                                                          from placement buffering
top-spares-6     top    ECO          +19.3     0      +9.8 (FF)   -         0    6,169.1  sizing only at placement; own       `spares.rst`_
                                                                                          cells 40,880, every clock bound
                                                                                          met
metal-eco-tile1  tile   sign-off     +23.1     0      +8.1        -         0    6,089.3  rehearsal: 24 spares, 17 checks     `eco_metal.rst`_
                                                                                          pass, nothing moved
metal-eco-top1   top    sign-off     +18.0     0      +0.3 (FF)   -         0    6,169.1  rehearsal: 27 spares, 17 checks     `eco_metal.rst`_
                                                                                          pass, nothing moved
make-signoff-9   both   all steps    -         -      -           -         -    -        bec8a7f: top sign-off killed by     `make_signoff.rst`_
                                                                                          the memory killer; 10 of 13 steps
make-signoff-10  both   all steps    -         -      -           -         -    -        3650efe: disk full in the top       `make_signoff.rst`_
                                                                                          sign-off; 4 of 13 steps
make-signoff-11  both   all steps    +18.0     0      +0.3 (FF)   -         0    6,169.1  release 1.2 (3650efe): 13 of 13     `make_signoff.rst`_
                                                                                          steps, SIGNOFF PASS at both levels
release-1.2      both   sign-off     +18.0     0      +0.3 (FF)   -         0    6,169.1  signoff run --release: SIGNOFF      `make_signoff.rst`_
                                                                                          PASS at both levels
sram-hold-1      top    measure      +18.0     0      +0.3 (FF)   -         -    -        router's own extraction reads SRAM  `sram_hold.rst`_
                                                                                          input hold up to 10.5 ps high at
                                                                                          FF; on sign-off's SPEF within 0.2
sram-hold-eco-1  top    sign-off     +18.0     0      +4.9 (FF)   -         0    -        trial: one spare BUFx2 on we_in,    `sram_hold.rst`_
                                                                                          +0.3 to +16.3 ps; timing group
                                                                                          only
metal-tile-1     tile   assignment   -         -      -           -         -    6,089.3  refused: 2 nets over 80 um (103.2   `eco_metal.rst`_
                                                                                          um); mapping counted two clusters
metal-tile-2     tile   metal ECO    -98.7     -      +8.2 (FF)   -         0    6,089.3  8 spares deep behind the bank       `eco_metal.rst`_
                                                                                          select; weight chosen last in the
                                                                                          RTL
metal-tile-3     tile   assignment   -         -      -           -         -    6,089.3  refused: 82.7 um; the patch         `eco_metal.rst`_
                                                                                          rebuilt the halved bonus
metal-tile-4     tile   assignment   -         -      -           -         -    6,089.3  refused: 89.0 um with the halved    `eco_metal.rst`_
                                                                                          bonus kept; gates strung across
                                                                                          clusters
metal-tile-5     tile   metal ECO    +9.9      0      +8.2 (FF)   -         0    6,089.3  moves and swaps: 67.7 um; a cut     `eco_metal.rst`_
                                                                                          loaded a buffer of the bank select
metal-tile-6     tile   metal ECO    +16.9     0      +8.2 (FF)   -         0    6,089.3  cuts by slack: the change of        `eco_metal.rst`_
                                                                                          record, 72 spares, nothing moved
metal-top-1      top    metal ECO    +19.3     0      +9.8 (FF)   -         0    6,169.1  hold list on the router's           `eco_metal.rst`_
                                                                                          extraction: no SRAM input padded
metal-top-2      top    metal ECO    +19.3     0      +9.8 (FF)   -         0    6,169.1  OpenROAD's extraction: we_in        `eco_metal.rst`_
                                                                                          padded; M6, M7 changed at M2-M5
metal-top-3      top    metal ECO    +19.3     0      +9.8 (FF)   -         0    6,169.1  routed on M2-M7, 11 spares; its     `eco_metal.rst`_
                                                                                          patch took K's load for P's
tile-metal-1     tile   sign-off     +23.3     0      +7.8 (FF)   -         0    6,089.3  SIGNOFF PASS, 29 checks, frozen     `make_signoff.rst`_
                                                                                          against the base
top-metal-1      top    sign-off     +18.1     0      +4.9 (FF)   -         0    6,169.1  FAIL gatesim, equiv, rtl:           `make_signoff.rst`_
                                                                                          bus_data[5] loads P on a write to
                                                                                          241
metal-top-4      top    metal ECO    +19.3     0      +9.8 (FF)   -         0    6,169.1  cuts held by a solver: 13-gate      `eco_metal.rst`_
                                                                                          patch with its own decode of 244
equiv-counter-1  top    equivalence  -         -      -           -         -    -        release 1.2: undecided, exit 2      `make_signoff.rst`_
                                                                                          after 454 s
equiv-counter-2  top    equivalence  -         -      -           -         -    -        reset named: refused, exit 1 in     `make_signoff.rst`_
                                                                                          7.7 min; top proved in 6 s
equiv-counter-3  top    equivalence  -         -      -           -         -    -        release 1.3's top: refused, exit 1  `make_signoff.rst`_
                                                                                          after 480 s
weight-fault-1   top    bench        -         -      -           -         -    -        decode takes 245 for 244: refused   `make_signoff.rst`_
                                                                                          by the mended weight case
weight-fault-2   tile   coverage     -         -      -           -         -    -        P from every bank write: refused    `make_signoff.rst`_
                                                                                          by weight_upper
tile-metal-2     tile   sign-off     +23.3     0      +7.8 (FF)   -         0    6,089.3  SIGNOFF PASS, 29 checks             `make_signoff.rst`_
top-metal-2      top    sign-off     +17.7     0      +4.9 (FF)   -         0    6,169.1  SIGNOFF PASS, 31 checks; gatesim,   `make_signoff.rst`_
                                                                                          equiv, rtl pass
ci-trial12       both   CI           -         -      -           -         -    -        2204808: 27 of 38; the smaller      `make_signoff.rst`_
                                                                                          tile netlist grew the top stack
                                                                                          channel to 12.15 um
ci-trial13       both   CI           -         -      -           -         -    -        3dd02aa: 39 of 39 steps in 42       `make_signoff.rst`_
                                                                                          minutes, empty HOME
ci-trial14       both   CI           -         -      -           -         -    -        1a52276: 39 of 39 steps, empty      `make_signoff.rst`_
                                                                                          HOME
make-signoff-12  both   all steps    +17.7     0      +4.9 (FF)   -         0    6,169.1  01254e3: 14 of 17 steps; SIGNOFF    `make_signoff.rst`_
                                                                                          PASS at both levels; cell count
                                                                                          and hand-off check mended
make-signoff-13  both   all steps    +17.7     0      +4.9 (FF)   -         0    6,169.1  release 1.3 (02b98db): 17 of 17     `make_signoff.rst`_
                                                                                          steps, SIGNOFF PASS at both levels
release-1.3      both   sign-off     +17.7     0      +4.9 (FF)   -         0    6,169.1  signoff run --release: SIGNOFF      `make_signoff.rst`_
                                                                                          PASS at both levels
grade-baseline   both   timing       -45.8     -      +4.9 (FF)   -         -    -        release 1.3 at 769 ps: BMU -40.8,   `grade_1300.rst`_
                                                                                          combiner -40.8, top ports -45.8
tile-synth-769   tile   synthesis    -         -      -           -         -    5,159.9  no margin, SLVT at 15%: 62.1% of    `grade_1300.rst`_
                                                                                          the outline
tile-1300-1      tile   clock tree   +14.5     0      +8.0        -         -    -        scratch: SLVT by slack 23.1%; free  `grade_1300.rst`_
                                                                                          swaps 48.1%
tile-1300-2      tile   sign-off     +16.7     0      +8.0        -         0    6,216.8  769 ps: every check passes but the  `grade_1300.rst`_
                                                                                          record
top-1300-1       top    routed       -7.0      -7.0   +8.4 (FF)   0         0    -        out_ready into the port clock       `grade_1300.rst`_
                                                                                          gate; the 20 fF on out_ready
top-1300-2       top    routed       +25.3     0      +9.4 (FF)   0         0    -        in_valid off the enables, spare     `grade_1300.rst`_
                                                                                          flops' own leaves, SLVT by slack
top-ir-note      top    IR split     -         -      -           -         -    -        tile M5 pins hold 10.4 of 13.7 mV   `top_ir.rst`_
                                                                                          (VDD); the M6 pair on the pin
                                                                                          middles halves the tiles' drop
top-trunk-1      top    clock tree   -         -      -           -         -    -        scratch: trunk buffers and widths;  `grade_1300.rst`_
                                                                                          aim 541.8 to 624.2 ps SS
top-1300-3       top    ECO round    +48.8     0      -5.2 (FF)   0         -    -        4x trunk: 519 hold buffers left     `grade_1300.rst`_
                                                                                          10,964 router markers
top-1300-4       top    ECO round    +26.5     0      +4.3 (FF)   0         0    -        3x width: 5,696 cells from one      `grade_1300.rst`_
                                                                                          slew miss
top-1300-5       top    routed       +14.4     0      +10.1 (FF)  0         0    -        2x width: skew 34.0, insertion      `grade_1300.rst`_
                                                                                          604.3/400.7 ps
top-1300-6       top    global       +3.1      -      -           -         -    -        slot tree at 10 ps: wider spread,   `grade_1300.rst`_
                        route                                                             less setup; dropped
top-1300-7       top    global       +10.0     -      -           -         -    -        3x width, slot tree at 10 ps;       `grade_1300.rst`_
                        route                                                             dropped
make-signoff-14  both   top layout   +17.5     0      +3.6 (FF)   0         0    -        stopped: tiles only the record;     `grade_1300.rst`_
                                                                                          top ECO fixed (top-1300-8)
top-1300-8       top    final        +17.5     0      +3.6 (FF)   0         0    -        3x width routed: skew 42.1,         `grade_1300.rst`_
                                                                                          insertion 609.0 ps; back to 2x
make-signoff-16  both   all steps    +13.5     0      +5.4 (FF)   -         0    6,247.3  11 of 17: record, levels, clock     `make_signoff.rst`_
                                                                                          tree, pins open
ci-trial17       both   CI           -         -      -           -         -    -        44 of 44 steps, empty HOME          `make_signoff.rst`_
                                                                                          (e27b9f5)
pins-1           both   hand-off     +6.4      0      +6.4 (FF)   0         0    -        pins from the tables: both LEFs as  `grade_1300.rst`_
                                                                                          in release 1.3; tile setup +6.4 by
                                                                                          the router
ci-trial18       both   CI           -         -      -           -         -    -        44 of 44 steps, empty HOME          `make_signoff.rst`_
                                                                                          (8b2ccec)
tile-skew-1      tile   ECO          +6.4      0      +8.3 (FF)   -         0    -        tree's skew on purpose, 20 ps:      `grade_1300.rst`_
                                                                                          none kept
tile-skew-2      tile   ECO          +6.4      0      +8.3 (FF)   -         0    -        skew on purpose 40 ps: no gain in   `grade_1300.rst`_
                                                                                          the trial repair
tile-price-1     tile   ECO          +8.9      0      +8.1 (FF)   -         0    -        repair at 15% area per 1% period:   `grade_1300.rst`_
                                                                                          50,824 cells; sign-off +15.0
tile-price-2     tile   ECO          +15.3     0      +8.2 (FF)   -         0    -        at 30%: 52,433 cells, over the      `grade_1300.rst`_
                                                                                          placed-cell target
tile-bank-1      tile   ECO          +8.4      0      +8.3 (FF)   -         0    -        bank select in eight copies: 18.1%  `grade_1300.rst`_
                                                                                          SLVT
tile-bank-2      tile   ECO          +21.2     0      +8.1 (FF)   -         0    -        and SLVT below 20 ps: 22.7%; sign-  `grade_1300.rst`_
                                                                                          off +30.7 / +7.5
top-fork-1       top    ECO          +13.7     0      +9.8 (FF)   -         0    -        trunk forks a buffer a way: skew    `grade_1300.rst`_
                                                                                          27.1 ps, mean 529.2 ps
top-fork-2       top    ECO          +17.6     0      +10.2 (FF)  -         0    -        with tile-bank-2: sign-off +22.0;   `grade_1300.rst`_
                                                                                          two SRAM leads under 20 ps at FF
top-fork-3       top    ECO          +8.6      0      +10.1 (FF)  -         0    -        SRAM lead aims 72/52: clock         `grade_1300.rst`_
                                                                                          passes; sign-off +10.8
top-ports-1      top    ECO          +23.6     0      +10.1 (FF)  -         0    -        port registers 15/10 ps ahead:      `grade_1300.rst`_
                                                                                          sign-off +23.4; skew 37.4 ps
top-ports-2      top    ECO          +28.0     0      +10.0 (FF)  -         0    -        10/7 ps, trunk on M6-M7: sign-off   `grade_1300.rst`_
                                                                                          +32.9; skew 30.4 ps
top-retune-1     top    clock tree   +28.5     -      +3.4 (FF)   -         0    -        router's retune of the routed       `grade_1300.rst`_
                                                                                          tree: no gain, not used
top-ports-3      top    ECO          +26.7     0      +10.0 (FF)  -         0    -        arm lag 8/5 ps: skew 26.3 ps,       `grade_1300.rst`_
                                                                                          sign-off +30.9 / +4.9
make-signoff-17  both   all steps    +30.7     0      +4.9 (FF)   -         0    6,096.9  13 of 17: record, levels; then      `make_signoff.rst`_
                                                                                          signoff.csv recorded
ci-trial19       both   CI           -         -      -           -         -    -        45 of 45 steps, empty HOME          `make_signoff.rst`_
                                                                                          (afbfe6d)
make-signoff-18  both   all steps    +30.7     0      +4.9 (FF)   -         0    6,096.9  17 of 17 with the release bars:     `make_signoff.rst`_
                                                                                          release 2.0 (ceb72e2)
base-2-0         both   base         -         -      -           -         -    -        make base rebuilt release 2.0 byte  `eco_metal.rst`_
                                                                                          for byte, 12 files
base-tile-1      tile   metal ECO    +21.2     0      +8.1 (FF)   -         0    -        tile rehearsal on 2.0: 23 spares,   `eco_metal.rst`_
                                                                                          no cell changed
base-top-1       both   metal ECO    +39.5     0      +6.0 (FF)   -         0    -        both levels on 2.0's final top: 21  `eco_metal.rst`_
                                                                                          spares, no cell changed
ci-trial20       both   CI           -         -      -           -         -    -        45 of 45 steps, empty HOME          `make_signoff.rst`_
                                                                                          (c6ea78f)
latency-old      top    bench        -         -      -           -         -    -        new tests on 2.0's RTL: 283 and     `latency_rules.rst`_
                                                                                          561 cycles
top-bench-5      top    bench        -         -      -           -         -    -        mended tree: design, bench,         `latency_rules.rst`_
                                                                                          coverage pass; mutants 29/30,
                                                                                          latency 274
top-lat-1        top    ECO          +3.9      0      +10.0 (FF)  -         0    -        mended hub: round refused, hold     `latency_rules.rst`_
                                                                                          buffer on out_ready's net
top-lat-2        top    ECO          +16.5     0      +10.0 (FF)  -         0    -        hold repair keeps setup margin:     `latency_rules.rst`_
                                                                                          sign-off +18.9; skew 32.9 ps
top-lat-3a       top    ECO          +17.5     0      +10.1 (FF)  -         0    -        port lead 5/3.5 ps: sign-off +20.2  `latency_rules.rst`_
                                                                                          / +6.4, skew 27.5 ps
top-lat-3b       top    ECO          +14.1     0      +10.1 (FF)  -         0    -        port lead 7/5 ps: under the 15 ps   `latency_rules.rst`_
                                                                                          margin, dropped
top-lat-so       both   sign-off     +20.2     0      +6.4 (FF)   -         0    -        mended layout: PASS at all four     `latency_rules.rst`_
                                                                                          configurations, lock not compared
lock-check       both   lock         -         -      -           -         -    -        67 locked files differ; mend kept   `latency_rules.rst`_
                                                                                          as a patch
ci-trial21       both   CI           -         -      -           -         -    -        45 of 45 steps, empty HOME          `make_signoff.rst`_
                                                                                          (fd97aa3)
tiles-5to7       top    bench        -         -      -           -         -    -        copies of the top bench at 5, 6, 7  `latency_rules.rst`_
                                                                                          tiles: latency 274 in the new
                                                                                          tests
ci-trial22       both   CI           -         -      -           -         -    -        40 of 40 steps, empty HOME          `make_signoff.rst`_
                                                                                          (fab20b7)
make-signoff-19  both   all steps    +20.2     0      +6.4 (FF)   -         0    6,096.9  17 of 17 with the release bars,     `make_signoff.rst`_
                                                                                          lock compared; signoff.csv
                                                                                          recorded
make-signoff-20  both   all steps    +20.2     0      +6.4 (FF)   -         0    6,096.9  17 of 17 with the release bars,     `make_signoff.rst`_
                                                                                          lock compared: release 2.1
                                                                                          (9336f21)
ci-trial23       both   CI           -         -      -           -         -    -        40 of 40 steps, empty HOME          `make_signoff.rst`_
                                                                                          (9336f21)
ci-trial24       both   CI           -         -      -           -         -    -        40 of 40 steps, empty HOME          `make_signoff.rst`_
                                                                                          (1b246a6)
===============  =====  ===========  ========  =====  ==========  ========  ===  =======  ==================================  ====================

.. _synthesis_first.rst: synthesis_first.rst
.. _tile_vt_swap.rst: tile_vt_swap.rst
.. _tile_layout.rst: tile_layout.rst
.. _tile_signoff.rst: tile_signoff.rst
.. _top_spine.rst: top_spine.rst
.. _top_cts_first.rst: top_cts_first.rst
.. _top_route.rst: top_route.rst
.. _top_clock.rst: top_clock.rst
.. _top_signoff.rst: top_signoff.rst
.. _flat_timing.rst: flat_timing.rst
.. _make_signoff.rst: make_signoff.rst
.. _handoff.rst: handoff.rst
.. _top_cells.rst: top_cells.rst
.. _eco.rst: eco.rst
.. _top_clock_designed.rst: top_clock_designed.rst
.. _top_bench.rst: top_bench.rst
.. _top_data_flow.rst: top_data_flow.rst
.. _loop_note.rst: ../doc/loop_note.rst
.. _clock_tree.rst: clock_tree.rst

.. image:: banjul_tile_place.png
   :alt: placed tile, release 2.0 (run make-signoff-17, drawn by make picture-tile)

.. image:: banjul_det_final.png
   :alt: final top with fill, release 2.1 (run make-signoff-19, drawn by make picture-top)
.. _spares.rst: spares.rst
.. _eco_metal.rst: eco_metal.rst
.. _sram_hold.rst: sram_hold.rst
.. _grade_1300.rst: grade_1300.rst
.. _top_ir.rst: top_ir.rst
.. _latency_rules.rst: latency_rules.rst
