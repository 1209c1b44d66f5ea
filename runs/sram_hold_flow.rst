SRAM input hold in the flow
===========================

The top's hold at the SRAM inputs is now repaired and judged on sign-off's
extraction by a stage of its own, ``5_4_sram_hold`` (``flow/top_sram_hold.tcl``,
``make sram-hold-top``), between the ECO stage and the final stage. The
router's own extraction read hold at these inputs up to 10.5 ps high
(runs/sram_hold.rst), so no figure of the stage comes from it. The SRAM
views are typical-only, so every hold figure at an SRAM input in this
record is an estimate.

The stage
---------

The stage reads the ECO stage's database and writes it as DEF. OpenROAD
extracts that DEF with ``flow/extract_spef.tcl`` in a session of its own,
as sign-off does, and the router reads the SPEF for SS and FF. The
constraints are read only then, because their port budgets count from the
register whose clock arrives nearest the mean, and that register must be
chosen on the same parasitics as in sign-off's session.

Each round then works on the SRAM inputs (the non-clock inputs of every
``fakeram*`` instance) whose hold at FF is under the aim of +4.0 ps, the
target of +3.0 ps and a margin of 1.0 ps:

- each input gets a chain of ``BUFx2_ASAP7_75t_L`` hold buffers inserted at
  its pin, one for every 8 ps that it lacks (``sram_hold_buffer_gain``);
- a chain whose estimated cost (40 ps a buffer at SS) would leave the path
  under the ECO setup margin of 15 ps is refused, and the stage stops;
- every other cell is locked while the new ones are legalized, the fill
  goes back in, and only the touched nets are routed again;
- the layout is written, extracted and timed again.

The rounds end when every input meets the aim, or after four rounds
(``sram_hold_rounds``), when the stage fails and lists the inputs still
under it. It also fails where a padded path ends under the setup margin
at SS, where the layout gains a negative slack, a limit violation or a
router marker, or where its worst slack under the floor (setup margin, or
the aim for hold) falls by more than ``sram_hold_drift`` (1.0 ps).

The stage writes ``reports/5_4_sram_hold.txt`` with the hold at FF of every
SRAM input and the sha256 of the DEF it was extracted from, which must be
the DEF saved with the database. ``reports/5_4_sram_hold_summary.txt``
gives the rounds, every padded input before and after, and the layout's
figures. Each round's readings stay in ``sram_hold/reading_N.txt``, with the
last round's DEF and SPEF.

The check
---------

``make sram-hold-check`` (``scripts/sram_hold_check.py``) compares the
stage's report with the hold at FF that a sign-off run writes for every end
in its timing facts (``timing/MODE/FF/sta.tsv``), by default the run
``build/signoff/banjul_det_1300``. The run must have read a DEF with the
digest that the stage's report names. The check fails where an input
differs from sign-off's functional mode by more than 1.0 ps
(``sram_hold_agreement``) or lies under +3.0 ps in either mode. It cannot
judge, and ends with 2, on an unread line, another layout, an input missing
on either side or a missing file. Its cases are in
``tests/cases/sram_hold_check`` (``make sram-hold-check-test``, in CI): one
passes, two are refused and seven end with 2.

Runs
----

Every run was made at 4 threads from the worktree's make targets, with
``BUILD`` pointing at copies of the databases and tile views, except runs
3, 4 and 7, which ran the stage script in a scratch copy of ``flow/`` whose
margin was raised to 13.0 ps (aim +16.0 ps) to load the stage with hundreds
of inputs. Times are the stage's own.

====================  ======  =====  ========  ========  =======  ======  ================================
run                   layout  aim    under at  rounds    buffers  time    outcome
                                     start
====================  ======  =====  ========  ========  =======  ======  ================================
sram-hold-flow-1      833     +4.0   1         1         1        144 s   pass
sram-hold-flow-2      769     +4.0   0         0         0        57 s    pass, nothing to pad
sram-hold-flow-3      769     +16.0  625       3         675      532 s   fail: 4 inputs at +15.46 to
                                                                          +15.97 ps, setup drift 0.1 ps
sram-hold-flow-4      769     +16.0  625       4         728      776 s   fail: every input met, a port
                                                                          path's hold +0.1 to -0.1 ps
sram-hold-flow-5      769     +4.0   0         0         0        57 s    pass, constraints after the
                                                                          SPEF
sram-hold-flow-6      833     +4.0   1         1         1        141 s   pass, DEF as in run 1
sram-hold-flow-7      769     +16.0  625       4         730      806 s   pass
====================  ======  =====  ========  ========  =======  ======  ================================

Layout 833 is release 1.2's routed top (``5_3_eco.odb`` of the base
build, 833 ps). Layout 769 is the ECO stage's database of the 769 ps top
that the main build wrote at 15:33 on the day of these runs, with its tile
views. Run 1 used a gain of 14 ps a buffer and runs 2 and 3 one of 12 ps;
runs 1 to 3 used 30 ps of setup a buffer, three rounds and no drift
allowance. Runs 1 to 4 read the constraints before the first SPEF. Three
more runs, two on the 833 ps top and one on the 769 ps top, each after a
change of these settings, gave the same DEF and figures as the run before
them and are not listed. A first attempt of run 1 stopped in the summary
after its round, on a list index in the script, and was run again once
that was mended.

Release 1.2's top
-----------------

One input was under the aim, and one buffer at its pin took it over in one
round. Legalizing moved the buffer 2.5 um from the pin, and its two nets
were the only ones routed again, without a router marker. Sign-off's
figures come from ``signoff run --only timing`` on a configuration copy
that names the stage's final DEF (the timing group of 8 checks passed, 6.5
minutes), and release 1.2's from ``make-signoff-11`` as runs/sram_hold.rst
gives them, where a dash is a figure that it does not give:

=======================================================  ===========  ==========  ===========  ==========
SRAM input (FF hold, ps)                                 release 1.2  stage       stage after  sign-off
                                                         sign-off     before                   after
=======================================================  ===========  ==========  ===========  ==========
``g_lane[1].u_sample_ram.u_macro/we_in``                 +0.31        +0.28       +12.67       +12.70
``g_lane[1].g_alpha[1].u_alpha_ram.u_macro/addr_in[3]``  +4.87        +4.90       +4.90        +4.87
``g_lane[1].u_sample_ram.u_macro/ce_in``                 +5.25        +5.23       +5.33        +5.35
``g_lane[1].g_alpha[2].u_alpha_ram.u_macro/we_in``       -            +6.07       +6.07        +6.07
=======================================================  ===========  ==========  ===========  ==========

Setup at SS on ``we_in`` went from +506.3 to +479.2 ps in the stage and
reads +479.1 at sign-off. The layout's worst setup at SS reads +18.5 ps in
run 6 and +18.03 at sign-off. ``make sram-hold-check`` on that sign-off
run::

    SRAM inputs 6994, flow against sign-off's func mode at FF
    largest gap +0.20 ps at g_lane[7].g_alpha[1].u_alpha_ram.u_macro/wd_in[101], mean 0.045 ps
    worst hold at sign-off, func: +4.87 ps at g_lane[1].g_alpha[1].u_alpha_ram.u_macro/addr_in[3]
    worst hold at sign-off, shift: +4.87 ps at g_lane[1].g_alpha[1].u_alpha_ram.u_macro/addr_in[3]
    worst hold in the flow: +4.90 ps at g_lane[1].g_alpha[1].u_alpha_ram.u_macro/addr_in[3]
    PASS every input within 1.0 ps of sign-off and at +3.0 ps or more

Against the sign-off run of the metal-only top in the main build, which
judged another DEF, the check ended with 2 (``sign-off's run judged another layout``), and with
2 again where no ``banjul_det_1300`` run existed.

The 769 ps top
--------------

No SRAM input of this layout was under the aim. The worst read +4.60 ps
(``we_in`` of lane 1's sample SRAM), four were under +6 ps and 56 under +8
ps, and the stage wrote its database unchanged. Sign-off's timing group on
it at 769 ps failed on slack alone (setup -8.95 ps at SS). At the SRAM
inputs ``make sram-hold-check`` passed, with a largest gap of 0.21 ps, a
mean of 0.058 ps and sign-off's worst at +4.62 ps
(``g_lane[6].g_alpha[0].u_alpha_ram.u_macro/wd_in[186]``).

With the constraints read before the SPEF (run 2) the stage gave this
layout +3.2 ps of setup at SS and +0.1 ps of hold at FF, the latter on
``out_ready`` into ``u_hub.u_merger.skid_full``, where sign-off reads +9.1
ps. The input port's budget counts from a reference register that the
procedure ``at_mean_arrival`` picks by clock arrival, and it had picked one on the unextracted
layout. Read after the SPEF (run 5), the same layout gives -8.5 ps and +4.6
ps, against sign-off's -8.95 and +4.62.

Many inputs
-----------

Runs 3, 4 and 7 raised the aim to +16.0 ps on the 769 ps top, which put
625 inputs under it. One buffer added 8.4 to 17.8 ps of hold at FF (median
11.5, 619 inputs of run 3) and cost 17 to 39 ps of setup at SS (median 25),
so the gain per buffer for the chain's length is now 8 ps and the setup
estimate 40 ps. Legalizing moved no buffer more than 9.6 um from its pin in
any round of these runs.

Padding one load of a net routes the whole net again, and that moves the
hold at its other loads. In round 1 of run 4, 686 of the 6,369 inputs that
were not padded lost over 1 ps, up to 10.0 ps, and some gained up to 25 ps.
The later rounds pad mostly such inputs: 27, 11 and 8 in run 4, all but
one of them over the aim at the start, and 26, 18 and 4 in run 7. Run 3
stopped after its third round with four inputs still under the aim, which
is why the stage now has four rounds.

Run 4 met the aim at every input, and then failed on the port path above,
whose hold by the constraints read before the SPEF went from +0.1 to -0.1
ps. Run 7, with the constraints read after the SPEF, passed:

=========================================  ============  ============
figure                                     run 7         sign-off
=========================================  ============  ============
inputs padded (one buffer / two)           673 (616/57)  -
worst SRAM input hold at FF (ps)           +16.03        +15.99
largest gap to sign-off, mean (ps)         -             0.20, 0.057
worst setup at SS on a padded path (ps)    +182.9        +182.95
layout's worst setup at SS (ps)            -8.6          -9.84
layout's worst hold at FF (ps)             +9.4          +9.51
router markers, limit violations           0, 0          -
=========================================  ============  ============

Sign-off's worst setup at SS went from -8.95 to -9.84 ps with the 730
buffers, which the router read as -8.5 to -8.6 ps.

What was not run
----------------

- No whole sign-off was run. Sign-off ran only its timing group, on the
  layouts of runs 1 and 6 (one DEF), 5 and 7, each from a configuration
  copy in the build folder. Its drc, lvs, antenna, routing and other
  groups were not run on a layout with the new buffers.
- The stage checks no antenna rule on the nets that it routes again.
- The check was run on these trial sign-off runs only. No
  ``banjul_det_1300`` run of the flow's own layout existed to check.
- The stage was not run from ``make ci`` or ``make signoff``. It stands in
  CI_STEPS between ``eco-top`` and ``final-top``.
- Two of the stage's paths were never taken: the second route after a
  pin without an access point (DRT-1231), and the refusal of a chain that
  would leave a path under the setup margin (the lowest setup at SS on a
  padded path was +182.9 ps).

Weaknesses
----------

- Every hold figure at an SRAM input is an estimate, since the SRAM views
  are typical-only.
- A metal-only change still starts from a base's ``5_3_eco.odb``
  (``flow/eco.mk``, ``flow/metal_eco.tcl``), which on a base built with
  this stage lacks its hold buffers. Release 1.2, the current base, has no
  such stage.
- The layout-wide figures of the stage are the router's, in one session
  for both corners. On run 7 its worst setup at SS read 1.2 ps above
  sign-off's, and the drift allowance of 1.0 ps rests on these runs alone.
- The ECO stage before it still times on the router's own extraction.
