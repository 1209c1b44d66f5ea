SRAM input hold at the fast corner
==================================

Release 1.2 (commit 3650efe, layout of ``make-signoff-11``) met hold at FF
by +0.31 ps at sign-off, on the path from lane 1's
``g_lane[1].u_mem_if.sample_write_q`` into ``we_in`` of its sample SRAM
(fakeram7_128x64). The router's ECO stage had read +9.8 ps as its worst
hold at FF on the same routed layout, and +10.8 ps on this path. Release
1.1 left +3.0 ps at the SRAM inputs. The SRAM views are typical-only, so
every hold figure at an SRAM input here is an estimate.

sram-hold-1: cause
------------------

The gap is the extraction, and nothing else. The router's ECO stage times
on its own extraction (``extract_parasitics -for_timing`` with the kit's
rules). Sign-off extracts the same routed layout with OpenROAD's extractor
and the kit's rules, with the cut layers' resistance set first (V1 to V3
17.2 ohm, V4 and V5 11.8, V6 and V7 8.2, V8 and V9 6.3), and writes one
SPEF that serves every corner. Both give nearly the same total resistance
and capacitance on a net (the arm net ``clock_arm_g_lane_0_u_tile_1``:
1,892 against 1,887 ohm, 23.0 against 23.6 fF), but OpenROAD's extractor
keeps a straight wire as one resistor and puts its capacitance, coupling
included, at the wire's ends, mostly at the far one. On that arm net the
1,701 ohm wire is a single resistor with 18 of the 23 fF at its far end, where
the router's extraction spreads it over 41 resistors. The long clock wires
after the point where launch and capture part (the arm, branch and SRAM
clock stages on M5 to M7) are therefore up to 7 ps slower in sign-off's
timing than in the router's. The SRAM's own clock branch has more such
wire than the flop's branch, so its clock arrives later at sign-off and
hold at its inputs is lower.

The path, router (ECO stage set-up) against sign-off's SPEF in the same
router session, FF, ps:

==========================================  ========  =========  =======
term                                        router    sign-off   effect
                                                      SPEF       on slack
==========================================  ========  =========  =======
launch clock at the flop's CLK              352.78    358.11     +5.33
data, CLK to ``we_in``                      73.78     71.46      -2.32
capture clock at the SRAM's ``clk``         375.25    388.75     -13.50
clock uncertainty (hold)                    8.00      8.00       0
clock reconvergence pessimism               -17.47    -17.46     -0.01
library hold time (typical view)            50.00     50.00      0
slack                                       +10.77    +0.28      -10.49
==========================================  ========  =========  =======

Sign-off's own report reads +0.31 ps on this path, with the same 8.0 ps
uncertainty, -17.5 ps of pessimism removed and 50.0 ps of hold time, and
the project's flat timing (``scripts/flat_timing.tcl`` on sign-off's SPEF,
report of ``make-signoff-11``) reads +0.28 ps.

Each row below changes one thing in a router session set up as the ECO
stage sets it up (SS and FF defined, tile views by corner, the functional
SDC with its derates, propagated clocks), on the released ``final.odb``:

==============================================================  ================  ===========
session                                                         ``we_in`` hold    worst SRAM
                                                                FF (ps)           input (ps)
==============================================================  ================  ===========
ECO stage as run: own extraction, SS and FF                     +10.77            +9.77
own extraction, FF alone                                        +10.77            -
own extraction, sign-off's cut resistances on the technology    +10.77            -
own extraction written to SPEF and read back by corner          +10.77            -
own extraction, ``-max_res`` 1000 or 1,000,000                  +10.32, +10.35    -
sign-off's SPEF, ``read_spef -corner`` for SS and FF            +0.28             +0.28
sign-off's SPEF, FF alone                                       +0.28             -
sign-off's FF SPEF read once without ``-corner``, SS and FF     +0.28             -
SRAM derate at 5% instead of 10%, either parasitics             +10.77 / +0.28    -
tile's SS view at FF, either parasitics                         +10.77 / +0.28    -
no derate at all, own extraction / sign-off's SPEF              +38.15 / +28.45   -
==============================================================  ================  ===========

So the corners in one session, the way the SPEF is read, the tile views,
the SRAM's typical-only derate (it scales the macro's own arcs, and the
hold check at its inputs has none) and the clock reconvergence pessimism
move nothing. The 5% derate costs this path 28 ps in both sessions and
widens the extraction gap from 9.7 to 10.5 ps, since it scales the slower
clock wires too.

The gap by net group: the router's extraction was read over sign-off's
SPEF for one group of the path's nets at a time (slack against +0.28 ps):

================================================================  ===========
nets from the router's extraction                                 slack (ps)
================================================================  ===========
none (sign-off's SPEF)                                            +0.28
common clock (``clk``, root, trunk 1 to 3)                        +0.57
launch clock after the split (lane 3 arm to the flop's leaf)      -4.97
capture clock after the split (lane 0 arm to SRAM clock stage 2)  +13.51
data (flop QN, inverter, hold buffer)                             +2.51
all four                                                          +10.77
================================================================  ===========

The parts add up to +10.50 ps against the whole +10.49 ps. Over all 6,994
SRAM inputs (33 macros, every input has a hold check), the router's own
extraction reads hold at FF from -0.05 to +10.46 ps above sign-off (mean
+3.39) and setup at SS from 13.1 ps below to 0.2 ps above it (mean -5.7),
while the router on sign-off's SPEF is within 0.19 ps (hold FF) and 0.27
ps (setup SS) of sign-off at every one. The sample SRAMs (up to +10.5)
and the alpha SRAMs (up to +8.3) have the long clock stages, and the
configuration store (up to +2.2) does not.

Correction for the next base-layer release
------------------------------------------

The router stages that judge hold after detailed routing (the detail-route
and ECO stages, and the metal-only ECO) must time on parasitics from
sign-off's extraction rather than on their own:

- write the routed layout as DEF, extract it with OpenROAD's extractor as
  sign-off does (the cut resistances above on the technology,
  ``define_process_corner -ext_model_index 0``, ``extract_parasitics
  -ext_model_file`` with the kit's rules, without ``-for_timing``), and
  write the SPEF. On release 1.2's DEF this gave sign-off's SPEF byte for
  byte, in 40 s;
- read it in the router with ``read_spef -corner`` for SS and FF, in place
  of ``extract_parasitics -for_timing``, for the figures before and after a
  repair and for the stage's verdict;
- after a hold repair, extract and read again, since the router's estimate
  of the new nets is the optimistic one, and repeat the repair on ends
  still under the margin.

With that, the ECO stage's hold margin (10 ps, set when sign-off read
5.0 and 5.5 ps under the router) can come down to what sign-off must see
at the SRAM inputs. Left on the router's own extraction, a margin at the
SRAM inputs would need the 10.5 ps of this layout on top of the target,
and would pad thousands of inputs that sign-off already passes.

Pins under +3.0 ps
------------------

Sign-off's timing of ``make-signoff-11`` lists the hold slack of every end
at FF, so it is the list. Of the 6,994 SRAM inputs, one is under +3.0 ps.
The next are ``g_lane[1].g_alpha[1]`` ``addr_in[3]`` at +4.87 ps and
``g_lane[1].u_sample_ram`` ``ce_in`` at +5.25 ps, and 106 are under +8.0
ps.

======================================  =========  ==========  ===========================  ===============================
pin                                     hold FF    setup SS    driver                       nearest free buffering spares
                                        (ps)       (ps)                                     (um from the pin)
======================================  =========  ==========  ===========================  ===============================
``g_lane[1].u_sample_ram.u_macro``      +0.31      +506.2      ``hold183977`` (BUFx4, fed   spare_57_2 BUFx2 14.0,
``/we_in``                                                     by ``_38281_`` INVx3 from    spare_57_3 BUFx2 14.3,
                                                               ``sample_write_q``)          spare_57_16 XOR2x1 16.0,
                                                                                            spare_57_9 OR2x2 16.2,
                                                                                            spare_49_16 XOR2x1 28.4
======================================  =========  ==========  ===========================  ===============================

sram-hold-eco-1: spare buffer
-----------------------------

``scripts/hold_spares.py`` (``make hold-spares``) reads sign-off's hold
at FF and setup at SS at each SRAM input, and gives each input under the
target the nearest free spare that passes its input unchanged (BUFx2, or
an OR2x2 or XOR2x1 whose other input stays on the cluster's low tie), two
in a row where 14 ps is not enough. ``make hold-spares`` reads the top's
final DEF and sign-off's timing under ``build/signoff/banjul_det`` and
writes ``build/hold_spares/connections.txt``, with the used spares in
``spares.json`` for the ECO's end check. On release 1.2 it wrote::

    spare spare_57_2 BUFx2_ASAP7_75t_L
    connect spare_57_2 A net183810
    connect spare_57_2 Y net183810_hold1
    connect g_lane\[1\].u_sample_ram.u_macro we_in net183810_hold1

with an estimated setup at SS of +467.8 ps (30 ps a buffer and 0.3 ps a
um of its 28 um detour). The metal-only ECO stage (``flow/metal_eco.tcl``,
``ECO_LEVEL=top``) ran on a copy of the released ``5_3_eco.odb`` with
that list alone: 1 spare, 3 pins moved, 3 nets routed again, no router
marker, no antenna violation, no instance changed of 270,974, in 51 s.
The ECO layout was then timed by sign-off (``signoff run
signoff/banjul_det_eco.toml --only timing`` with an ``--out`` of its own,
from a scratch build whose ECO design file and netlist were the released
ones, 6 minutes), by the router on that layout's DEF extracted as sign-off
does, and by the flat timing script on that SPEF:

==========================================  ===========  ==========
figure                                      release 1.2  ECO trial
==========================================  ===========  ==========
``we_in`` hold FF, sign-off (ps)            +0.31        +16.32
``we_in`` setup SS, sign-off (ps)           +506.2       +472.6
worst SRAM input hold FF, sign-off (ps)     +0.31        +4.87
SRAM inputs under +3.0 ps, sign-off         1            0
worst hold FF / setup SS, sign-off (ps)     +0.31 /      +4.87 /
                                            +18.03       +18.03
``we_in`` hold FF, router on sign-off's     +0.28        +16.30
extraction (ps)
``we_in`` hold FF, router's own             +10.77       +27.1
extraction (ps)
flat timing, hold FF / setup SS (ps)        +0.28 /      +4.90 /
                                            +18.21       +18.21
==========================================  ===========  ==========

::

    PASS  slack        42 of 42 items passed, 169 s
    figures: period_ns=0.833 setup_slack_ns=0.018033 hold_slack_ns=0.004872 timed_endpoints=52148 exceptions=8 excepted_endpoints=152 max_delays_ns=10.833
    SIGNOFF PARTIAL banjul_det_eco (not signed off): 8 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

The spare added 15.8 ps of cell delay and 2.4 ps of wire at FF, and every
other SRAM input moved by 0.06 ps or less at sign-off. The worst hold at
FF is now ``g_lane[1].g_alpha[1]`` ``addr_in[3]`` at +4.87 ps, as in the
release. ``eco_patch.py check`` found the ECO netlist equal to the
released one at every end (4,096 random words, ``scan_out*`` skipped).

What was run and what was not
-----------------------------

The router sessions (THREADS=4) read the released ``final.odb`` of
``make-signoff-11`` with the ECO stage's settings, one change at a time
as listed. Sign-off's SPEF and reports are those of
``make-signoff-11``. The ECO trial ran in a scratch build from copies of
the released databases and tile views. Of sign-off, only the timing
group ran on the trial (electrical, parasitics, slack, corners, clocks,
constrained, exceptions, sdc); the frozen, routing, drc, lvs and equiv
checks of a metal-only change were not run, and no whole sign-off was
run.

Weaknesses:

- The SRAM hold times are the typical view's 50 ps at every corner, so
  every figure at an SRAM input is an estimate.
- The list rests on sign-off's timing of the released layout. A functional
  ECO in the same release moves other paths, so the list must be made
  again from the patched layout's timing before the hold spares are
  routed with it, with ``--taken`` naming the functional patch's list.
- The setup estimate is a rule of thumb (30 ps a buffer, 0.3 ps a um);
  the trial lost 33.6 ps where the script estimated 38.4.
- The script places pins by the first shape of the macro pin and cells by
  their centres, and reads orientations N, FN, S and FS only.
- The correction above was measured, not built: no router stage of this
  commit reads sign-off's extraction.
- Sign-off's model, with a long wire's capacitance at its far end, is the
  more pessimistic of the two; it is matched here because sign-off decides,
  not because it is nearer the silicon.
