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
clk        in   1                          clock, 1.2 or 1.3 GHz by grade, rising edge
rst_n      in   1                          reset, active low, asserted asynchronously
in_valid   in   1                          a beat is offered
in_ready   out  1                          the detector takes the offered beat at this edge
in_cfg     in   1                          high for a configuration beat
in_zone    in   6                          head-zone set, taken with the beat at its edge
in_data    in   ``W``                      lanes of a data beat, or address and word
out_valid  out  1                          an LLR beat is offered
out_ready  in   1                          the receiver takes the offered beat at this edge
out_llr    out  ``6 * NUM_TILES``          LLRs of one step of every segment
scan_en    in   1                          scan shift enable, low in functional mode
scan_in    in   ``8 * (NUM_TILES + 1)``    scan chain inputs
scan_out   out  ``8 * (NUM_TILES + 1)``    scan chain outputs
=========  ===  =========================  ================================================

A beat moves on a rising edge where valid and ready are both high. The source
may withdraw or change a beat that has not been taken. The beat on the ports
at the transfer edge is the one taken. The stream inputs go to the hub's port
registers through at most a small decode, and ``in_ready``, ``out_valid`` and
``out_llr`` come from registers. ``in_ready`` and ``out_valid`` are also gated
by the reset synchronizer's output, so both fall in the cycle where ``rst_n``
falls (see Reset). Outside reset, ``out_valid`` stays high and ``out_llr``
holds until the beat is taken. ``in_ready`` does not depend on ``in_valid`` in
the same cycle, and its exact cycles are given under Cycle timing.

Scan chains ``8i`` to ``8i + 7`` belong to tile ``i``. Bits ``8 * NUM_TILES``
to ``8 * NUM_TILES + 7`` are the top's own chains, which are stitched after
synthesis. ``scan_en`` must be held low in functional mode, because it also
holds every clock gate open. With ``scan_en`` low, ``scan_in`` has no effect
on any output, and ``scan_out`` is not part of the function: the RTL
ties every chain's output low, and the stitched netlist gives each chain's
last flip-flop. A testbench of the function drives ``scan_in`` freely and
does not check ``scan_out``.

A scan shift also shifts the registers that drive the SRAMs' enables, so
every SRAM, the configuration store among them, can be written at random
while ``scan_en`` is high. After a scan shift the store must be written
again, and the block reset, before functional use.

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
beat once the stream has ended with a flush (see Normal operation), and
output beats come in the order of their data beats.

Configuration map
-----------------

=============  ==============================  ============  ============================
address        contents                        reset value   held in
=============  ==============================  ============  ============================
0 to 239       set ``z`` word ``j`` at         none          configuration store
               ``6z + j``
240            ``L`` in bits [15:0], bits      4096          global register
               [63:16] no effect
241            ``K`` in bits [4:0], any value  16            global register
               0 to 31, bits [63:5] no effect
242            flush (data ignored)            none          not stored
243            reserved, no effect             none          configuration store
244            ``P`` in bit 0, bits [63:1] no  0             global register, and the
               effect                                        configuration store
245 to 255     reserved, no effect             none          configuration store
=============  ==============================  ============  ============================

A beat to 244 is a store write in every respect, as a reserved address is,
and also sets the prior weight ``P``. A reset returns ``L``, ``K`` and ``P``
to their reset values and keeps the store.
The store holds undefined words after power-up until they are written.

Normal operation
----------------

The hub works on the beat at the head of its input buffer, one beat a cycle
at most. A data beat advances every tile by one step when the merger has a
free entry for the LLR beat that the step will release. A configuration beat
writes its word in the cycle it is handled (see the order rules). It is not
a data step, but between sectors it goes with an empty step.

Sectors follow the specification, section "Stream and sectors":

* The first data beat after reset, after a flush, or after ``L`` data beats
  of a sector starts a sector. ``L`` (a value below 256 taken as 256), ``K``
  and ``P`` are read from the global registers when that beat advances, so a
  configuration beat ahead of it in the stream counts for the sector and one
  behind it does not. The beat's own ``in_zone`` (40 or more taken as 39)
  selects the set. It was taken with the beat at its transfer edge, so the
  port's later values do not matter, even while the beat waits in the input
  buffer.
* The set's six words are read from the store after the sector's 16th step
  (see below), so a store write ahead of the 16th step in the stream counts
  for the sector and one behind it does not.
* Sector ``n`` after reset uses bank ``n mod 2``.
* The stream is between sectors from the advance of a sector's last data beat
  until the next data beat advances or a flush is taken. After reset and
  after a drain it is not.
* Each step carries a tag to the tiles. Bit 0 marks a sector's first step and
  bit 1 an empty step. An empty step carries sample 0, prior 0, tag 2 and the
  bank of the last sector (0 if no sector has started since reset).

The set loader starts once the sector's 16th step has advanced, counting the
first beat as step 1 and counting empty steps too. It reads the six words of
the sector's set from the store, one a cycle, and broadcasts them with ``K``
and ``P`` (as word 6, ``K`` in bits [4:0] and ``P`` in bit 5, the rest 0) to
that sector's bank in every tile.

A flush ends the current sector at the last data beat before it. The flush
goes with the first of exactly 288 empty steps, so the drain follows the last
data step without a gap. Every flush drains, also one with no sector open.
After the 288th empty step the next beat is handled normally, and the next
data beat starts a new sector.

A tile releases an LLR only on a later advance (see Cycle timing). A stream
must therefore end with a flush. Without one, the LLRs of its last steps stay
in the tiles until later steps push them out, and a flush releases them all.

Order rules
-----------

The rules below fix the outcome wherever two requests meet on one resource.

The beat at the head is handled in the first cycle in which the conditions
of its row hold. A drain's empty steps need a credit each and run one a
cycle.

==========================================  ============================================
beat at the head                            handled when
==========================================  ============================================
data beat                                   no drain runs and a credit is free
flush (242)                                 no drain runs and a credit is free, with the
                                            drain's first empty step
store write (0 to 239, 243 to 255),         between sectors: no drain runs and a credit
``L`` (240), ``K`` (241) or ``P`` (244)     is free, with an empty step
store write, ``L``, ``K`` or ``P``          otherwise: no drain runs and the set loader
                                            does not hold the store, with or without a
                                            credit
==========================================  ============================================

* Store port, set loader against configuration beats. The loader holds the
  store's single port in the six cycles after the 16th step advances. Every
  configuration beat but the flush that reaches the head in those cycles
  waits there, with the stream held behind it, so a set rewritten while it
  loads is loaded as it was. A write ahead of the 16th step in the stream
  reaches the store first and is loaded. A flush does not use the store and
  does not wait.
* Sample RAM phases inside the tile. These belong to the tile and are given
  in the specification, section "Tile", subsection "Window schedule".
* Back-pressure against the advance. The merger holds 10 beats: 8 FIFO rows,
  and the output register with a skid register behind it. The hub keeps one
  credit per row, and no advance happens without a credit, so the merger
  never overflows, and a low ``out_ready`` stops the tiles once the skid
  register is full and the credits are gone. Nothing is lost or duplicated
  at any pattern of ``in_valid`` and ``out_ready``. The merger's moves in
  each cycle are given under Cycle timing.
* Flush against later beats. The input port takes no beat behind a flush
  until the 287th empty step has advanced (see Cycle timing), so a beat
  behind a flush waits at most for the drain's last step.
* Reset against handshakes. No beat moves in either direction while the
  synchronizer holds reset or while any control register of the hub, the
  memory interfaces or the tiles is in reset (see Reset).
* Reset against beats in the input buffer. For three cycles after ``rst_n``
  falls the hub handles the beats in its input buffer as in normal
  operation, a beat that moves up from the second entry included, and takes
  no new beat. A store write handled
  in those cycles is kept, and the beats still in the buffer are dropped
  (see Reset).

Cycle timing
------------

Cycle ``c`` below is the cycle in which the hub raises the advance for a step.
A data beat taken at the edge ending cycle ``a`` can advance in cycle
``a + 1`` at the earliest. The tile side of this table binds the tile as well.
The advance of step ``n`` (steps counted from 0 after reset) releases the
LLRs of step ``n - 266``. The beat that it releases is invalid when that step
was an empty step or ``n`` is below 266, and the merger drops it.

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
``K`` and ``P`` (word 6) on the tiles' ports  ``c + 12``
============================================  ============================

The input buffer has a head entry and a second entry. A beat taken at an
edge goes to the head if the head is empty or its beat is handled in the
cycle that the edge ends, and to the second entry otherwise. ``in_ready`` is
high in a cycle exactly when the hub is out of reset, the buffer held at
most one beat after the previous edge, and no flush is pending. A flush is
pending from the edge at which the port takes it until the edge at which
the drain's 287th empty step advances, so ``in_ready`` can be high again
from the next cycle, in which the 288th is due. When the 288th advances in
that cycle, a beat taken at the edge that ends it goes to the head and
advances in the next cycle. When the 288th waits for a credit, the beats
taken meanwhile wait at the head until it has advanced. Behind a head that
waits, with
``in_valid`` held high, one more beat is taken, and ``in_ready`` is then low
until the cycle after the head's beat is handled. In a steady stream, a store
write held by the loader from ``c + 1`` to ``c + 6`` is written in ``c + 7``,
and ``in_ready`` is low from ``c + 2`` to ``c + 7``.

The merger works on three flags and a count: the output register full, the
skid register full, and the beats in the rows. In each cycle outside reset:

==========================================  ============================================
step                                        rule
==========================================  ============================================
arrival                                     the beat released by the advance in ``c``
                                            arrives in ``c + 6``; an invalid one is
                                            dropped
offer                                       while the skid register is empty, the
                                            oldest row's beat is offered, or the
                                            arriving beat if the rows are empty
rows                                        an offered beat leaves the rows; an
                                            arriving beat that is not offered joins
                                            them
output register free                        empty, or its beat is taken at this edge
output register load                        when free: the skid register's beat if that
                                            is full, else the offered beat
skid register                               takes the offered beat when the output
                                            register is not free
credits                                     8 after reset; an advance takes one, an
                                            offered or dropped beat returns one, and a
                                            credit returned in a cycle can be used in
                                            the next
``out_valid``                               high while the output register is full
==========================================  ============================================

So one low cycle of ``out_ready`` in a steady stream leaves one beat in the
rows from then on. Later LLR beats leave one cycle later, every credit is in
use, and the next low cycle costs a step. Each cycle without an advance takes
one beat out of the rows six cycles later.

The top testbench keeps a cycle model of the rules in this section and in
Reset, and compares ``in_ready`` and ``out_valid`` with it at every edge of
every run.

Latency and throughput
----------------------

The LLR of a data beat's step ``s`` leaves through the merger after the
advance of step ``s + 266``, whatever happened between the two advances.
With ``in_valid`` and ``out_ready`` held high the stream advances one step a
cycle, and every data beat leaves a fixed number of cycles after it was
taken:

=========================================================  =========
event                                                      edge
=========================================================  =========
input port register takes the beat                         0
its step advances (the cycle that this edge ends)          1
step ``s + 266`` advances                                  267
merger output register loads the LLR beat                  273
transfer at the output port                                274
=========================================================  =========

The top's own part is 7 cycles and the tile takes the rest. A cycle without
an advance between the beat's own advance and that of step ``s + 266``
(a missing beat, a configuration beat inside a sector, a held write, or no
credit) delays the beat's LLR by one cycle. A cycle without an advance after
step ``s + 266`` has advanced does not. Configuration beats between sectors
and a flush add nothing, because each goes with an empty step and these
advance one a cycle, and the port takes no beat that would wait behind a
drain. With ``in_valid`` and ``out_ready`` held high every data beat
therefore leaves after 274 cycles, at most 280, as long as configuration
beats come only between sectors, before the first sector or behind a flush.
Each configuration beat inside a sector adds one cycle to the data beats in
flight, and a beat queued behind a configuration beat that the loader holds
gains up to six more.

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

Counting rising edges from the first edge after ``rst_n`` falls:

=======  ====================================================================
edge     event
=======  ====================================================================
1 to 3   the hub, the memory interfaces and the tiles still work, and the hub
         handles the beats at its head as in normal operation
4        every control register is reset
=======  ====================================================================

A store write handled in the cycles that end at edges 1 to 3 is therefore
kept, and a flush handled then starts a drain that the reset cuts. The beats
still in the input buffer at edge 4 are dropped, a write that the loader
holds included. No LLR leaves for a step whose LLR had not left when
``rst_n`` fell.

Counting rising edges from the first edge with ``rst_n`` high:

=======  ====================================================================
edge     event
=======  ====================================================================
2        synchronizer output rises, the port gating opens
5        tiles' ``rst_n`` ports, memory interfaces and hub leave reset
6        first edge out of reset for every control register, ``in_ready`` set
7        earliest edge that takes a beat
=======  ====================================================================

A data beat taken at edge 7 in a steady stream leaves at edge 281.

``rst_n`` must be low at 16 or more rising edges of ``clk``. A shorter reset
is outside the specification and is not tested, although the design itself
needs two. The synchronizer's output stays low for two edges more than
``rst_n`` does, and the port gating must stay closed until the hub's reset,
three registers behind the synchronizer, has acted on one edge. Beats in
flight need no margin of their own, because the merger takes a returning
beat only for an advance counted since the reset, and the hub stops
advancing on the same edge as the tiles enter reset. A reset returns the
global registers to their reset values, empties the input buffer, the merger
and every pipeline, and starts the step count at 0.

Five tiles
----------

A configuration beat uses ``in_data`` bits up to 71, which five lanes of 13
bits do not reach. At ``NUM_TILES = 5`` the port is therefore 72 bits wide.
Bits 0 to 64 carry the lanes of a data beat, and bits 65 to 71 are read only
by configuration beats. From six tiles on the port is ``13 * NUM_TILES`` bits
wide, as the specification gives it.
