banjul-det interface notes
==========================

The top level ``banjul_det`` takes one valid/ready stream of sample beats and
configuration beats and returns one valid/ready stream of LLR beats. Both run
on the single clock ``clk``. Behind the ports sit the hub (input buffer,
configuration decoder, global registers, configuration store and set loader,
flow control, reset synchronizer and reset tree, merger), the spine to the
``NUM_TILES`` tiles, and one memory interface per tile. These notes give what
a testbench needs at the ports. The algorithm and the sector rules are in the
banjul-det specification, sections "Stream and sectors" and "Top".

Ports
-----

``NUM_TILES`` is 5 to 8, default 8. ``W`` is the width of ``in_data``, which
is ``13 * NUM_TILES`` bits, except at five tiles, where it is 72 bits (see
the last section).

=========  ===  =========================  ================================================
port       dir  width                      meaning and timing
=========  ===  =========================  ================================================
clk        in   1                          clock, 1.2 GHz, rising edge
rst_n      in   1                          reset, active low, asserted asynchronously
in_valid   in   1                          a beat is offered
in_ready   out  1                          the detector takes the offered beat at this edge
in_cfg     in   1                          high for a configuration beat
in_zone    in   6                          head-zone set, read with a sector's first beat
in_data    in   ``W``                      lanes of a data beat, or address and word
out_valid  out  1                          an LLR beat is offered
out_ready  in   1                          the receiver takes the offered beat at this edge
out_llr    out  ``6 * NUM_TILES``          LLRs of one step of every segment
scan_en    in   1                          scan shift enable, low in functional mode
scan_in    in   ``8 * (NUM_TILES + 1)``    scan chain inputs
scan_out   out  ``8 * (NUM_TILES + 1)``    scan chain outputs
=========  ===  =========================  ================================================

A beat moves on a rising edge where valid and ready are both high. The
stream inputs go to the hub's port registers through at most a small decode,
and ``in_ready``, ``out_valid`` and ``out_llr`` come from registers. ``in_ready`` and ``out_valid`` are also
gated by the reset synchronizer's output, so both fall in the cycle where
``rst_n`` falls (see Reset). Outside reset, ``out_valid`` stays high and
``out_llr`` holds until the beat is taken. ``in_ready`` does not depend on
``in_valid`` in the same cycle. It can stay high for one beat after the
stream has stopped moving, because the input buffer holds two beats.

Scan chains ``8i`` to ``8i + 7`` belong to tile ``i``. Bits ``8 * NUM_TILES``
to ``8 * NUM_TILES + 7`` are the top's own chains, which are stitched after
synthesis. Their outputs are tied low in the RTL.

Beats
-----

Data beat (``in_cfg`` low), one step of every lane:

=====================  ===============================================
bits of ``in_data``    contents
=====================  ===============================================
``13i+7 : 13i``        sample of lane ``i``, signed
``13i+12 : 13i+8``     prior LLR of lane ``i``, signed
=====================  ===============================================

Configuration beat (``in_cfg`` high), one 64-bit word:

=====================  ===============================================
bits of ``in_data``    contents
=====================  ===============================================
``63 : 0``             data
``71 : 64``            address
=====================  ===============================================

Other bits of ``in_data`` and, on a configuration beat, ``in_zone`` are
ignored. Lane ``i`` of an output beat is ``out_llr[6i+5:6i]``, a 6-bit
two's-complement LLR from -31 to 31. Every data beat gives exactly one output
beat, and output beats come in the order of their data beats.

Configuration map
-----------------

=============  ==============================  ============  ============================
address        contents                        reset value   held in
=============  ==============================  ============  ============================
0 to 239       set ``z`` word ``j`` at         none          configuration store
               ``6z + j``
240            ``L`` in bits [15:0]            4096          global register
241            ``K`` in bits [4:0]             16            global register
242            flush (data ignored)            none          not stored
243 to 255     reserved, no effect             none          configuration store
=============  ==============================  ============  ============================

A reset returns ``L`` and ``K`` to their reset values and keeps the store.
The store holds undefined words after power-up until they are written.

Normal operation
----------------

The hub works on the beat at the head of its input buffer, one beat a cycle
at most. A data beat advances every tile by one step when the merger has a
free entry for the LLR beat that the step will release. A configuration beat
writes its word in the cycle it reaches the head, unless the set loader holds
the store (see the order rules). A configuration beat is not a step.

Sectors follow the specification, section "Stream and sectors":

* The first data beat after reset, after a flush, or after ``L`` data beats
  of a sector starts a sector. ``L`` (a value below 256 taken as 256), ``K``
  and ``in_zone`` (40 or more taken as 39) are latched when that beat leaves
  the head of the input buffer, so every configuration beat before it in the
  stream counts and none after it does.
* Sector ``n`` after reset uses bank ``n mod 2``.
* Each step carries a tag to the tiles. Bit 0 marks a sector's first step and
  bit 1 an empty step. An empty step carries sample 0, prior 0, tag 2 and the
  bank of the last sector (0 if no sector has started since reset).

The set loader starts once the sector's 16th step has advanced, counting the
first beat as step 1 and counting empty steps too. It reads the six words of
the sector's set from the store, one a cycle, and broadcasts them with ``K``
(as word 6, in bits [4:0]) to that sector's bank in every tile.

A flush ends the current sector at the last data beat before it. The flush
goes with the first of exactly 288 empty steps, so the drain follows the last
data step without a gap. Every flush drains, also one with no sector open.
After the 288th empty step the next beat is handled normally, and the next
data beat starts a new sector.

Order rules
-----------

The rules below fix the outcome wherever two requests meet on one resource.

* Store port, set loader against configuration writes. The loader has the
  store's single port in the six cycles after the 16th step advances. A
  configuration beat that reaches the head in those cycles waits there, with
  the stream held behind it, so a set rewritten while it loads is loaded as
  it was. A write ahead of the 16th step in the stream reaches the store
  first and is loaded. A flush does not use the store and does not wait.
* Sample RAM phases inside the tile. These belong to the tile and are given
  in the specification, section "Tile", subsection "Window schedule".
* Back-pressure against the advance. The merger holds 10 beats: 8 FIFO rows,
  and the output register with a skid register behind it. The rows pass a
  beat on only while the skid register is empty. The hub keeps one credit
  per row, takes one with every advance and gets it back when a beat leaves
  the rows for the output or skid register, or when an invalid beat is
  dropped. No advance happens without a credit, so the merger never
  overflows, and a low ``out_ready`` stops the tiles once the skid register
  is full and the credits are gone. Nothing is lost or duplicated at any
  pattern of ``in_valid`` and ``out_ready``.
* Flush against later beats. A beat behind a flush stays at the head until
  the 288th empty step has advanced, configuration beats included.
* Reset against handshakes. No beat moves in either direction while the
  synchronizer holds reset or while any control register of the hub, the
  memory interfaces or the tiles is in reset (see Reset).

Cycle timing
------------

Cycle ``c`` below is the cycle in which the hub raises the advance for a step.
A data beat taken at the edge ending cycle ``a`` can advance in cycle
``a + 1`` at the earliest. The tile side of this table binds the tile as well.

============================================  ============================
event                                         cycle
============================================  ============================
hub advance                                   ``c``
step on every tile's ports (``in_advance``)   ``c + 2``
tile's output register loads the LLR beat     edge ending ``c + 3``
LLR beat on every tile's output ports         ``c + 4``
LLR beat at the merger                        ``c + 6``
``out_valid`` high, if the merger is empty    ``c + 7``
============================================  ============================

The tile's ``out_llr`` and ``out_llr_valid`` must change only on the tile's
advancing edge, which is the edge after its ``in_advance`` port was high.

For the set loader, ``c`` is the advance of the sector's 16th step:

============================================  ============================
event                                         cycle
============================================  ============================
store port held for the loader                ``c + 1`` to ``c + 6``
parameter words 0 to 5 on the tiles' ports    ``c + 6`` to ``c + 11``
``K`` (word 6) on the tiles' ports            ``c + 12``
============================================  ============================

Latency and throughput
----------------------

With ``in_valid`` and ``out_ready`` held high, the stream advances one step a
cycle and every data beat leaves a fixed number of cycles after it was
taken:

=========================================================  =========
stage                                                      edges
=========================================================  =========
input port register (the edge that takes the beat)         0
two spine stages                                           2
tile input register                                        3
tile, input register to output register                    ``T``
two return spine stages, merger output register            ``T + 6``
transfer at the output port                                ``T + 7``
=========================================================  =========

The top's own part is 7 cycles. The smoke testbench of the top (seed 1,
phase 2, the tile RTL as committed with these notes) measured 274 cycles for
every one of 1300 data beats, so ``T`` is 267, and 1300 steps in 1300
cycles. The top testbench, test ``workload``, measured 274 cycles over its
steady window and 9.6 Gbit/s.

A cycle without a step while a beat is in flight delays that beat's LLR by
one cycle, because a tile releases LLRs only on advances. Every
configuration beat taken between a data beat and its LLR adds one cycle for
that reason (the ``workload`` test reached 275 cycles after one ``L``
write), and a beat queued behind a configuration beat that the loader holds
gains up to six more. A flush adds nothing.

The merger needs 7 FIFO rows for one step a cycle. A credit taken in cycle
``c`` comes back when its beat enters the output or skid register at the
edge ending ``c + 6``, and the credit counter shows it in cycle ``c + 7``, so
7 advances are in flight at any time. The rows are rounded up to 8.
``out_ready`` reaches only the output register's clock gate and the two
registers' full flags, never the FIFO or the credit counter.

Reset
-----

``rst_n`` clears the two-stage synchronizer asynchronously. The
synchronizer's output gates ``in_ready`` and ``out_valid`` at once and is
registered by the tree root. The root feeds two stages of the spine to every
tile's ``rst_n`` port and to its memory interface, and two stages of equal
depth inside the hub. Every control register of the top and of the tiles
therefore resets synchronously from a signal three registers behind the
synchronizer. Datapath registers and the SRAMs have no reset.

Counting rising edges from the first edge with ``rst_n`` high:

=======  ====================================================================
edge     event
=======  ====================================================================
2        synchronizer output rises, the port gating opens
5        tiles' ``rst_n`` ports, memory interfaces and hub leave reset
6        first edge out of reset for every control register, ``in_ready`` set
7        earliest edge that takes a beat
=======  ====================================================================

``rst_n`` must be held low for at least 16 cycles. The design itself needs
two. The synchronizer's output stays low for two edges more than ``rst_n``
does, and the port gating must stay closed until the hub's reset, three
registers behind the synchronizer, has acted on one edge. Beats in flight need no margin of
their own, because the merger takes a returning beat only for an advance
counted since the reset, and the hub stops advancing on the same edge as the
tiles enter reset. A reset returns the global registers to their reset
values, empties the input buffer, the merger and every pipeline, and starts
the step count at 0.

Five tiles
----------

A configuration beat uses ``in_data`` bits up to 71, which five lanes of 13
bits do not reach. At ``NUM_TILES = 5`` the port is therefore 72 bits wide.
Bits 0 to 64 carry the lanes of a data beat, and bits 65 to 71 are read only
by configuration beats. From six tiles on the port is ``13 * NUM_TILES`` bits
wide, as the specification gives it.
