banjul-det specification
========================

banjul-det is the joint noise-predictive detector and RLL constraint decoder
of the read channel. It runs one max-log BCJR over the 32-state product of the
8-state intersymbol-interference (ISI) trellis of a four-tap partial-response
target and the 4-state graph of the RLL constraint, and hands bit LLRs to the
LDPC decoder. The block is one clock domain at 1.2 GHz (833 ps), signed off at
SS, 0.63 V, 100 C, and is built in ASAP7 as a hard macro with two levels:
``NUM_TILES`` copies of the hardened tile ``banjul_tile`` and the top
``banjul_det``, which holds the 33 SRAM macros and the stream logic.

This document is the specification. The reference model (``model/``) follows
it bit for bit, and the benches check the RTL against the model. Port-level
behaviour is in the banjul-det interface notes.

Channel and code
----------------

Bits and states
~~~~~~~~~~~~~~~

The written (NRZ) bits are ``a[k]`` in {0, 1}, one per step ``k``. The code
word ``w[k]`` that the RLL encoder produces passes a 1/(1 xor D^3) precoder,
so ``w[k] = a[k] xor a[k-3]``. The constraint is a run-length limit on ``w``:
at most three consecutive zeros.

* ISI state after step ``k``: ``isi = 4*a[k] + 2*a[k-1] + a[k-2]`` (0 to 7).
* Constraint state after step ``k``: ``g`` = number of trailing zeros of ``w``
  up to step ``k`` (0 to 3).
* Product state index: ``s = 8*g + isi`` (0 to 31). Metric vectors are
  256 bits wide, with state ``s`` in bits ``[8s+7:8s]``.

A branch leaves state ``s = (isi, g)``, with ``isi = 4*a[k-1] + 2*a[k-2] +
a[k-3]``, on the new bit ``a[k]``:

* ``w = a[k] xor a[k-3]``
* next ``g' = 0`` if ``w = 1``; ``g' = g + 1`` if ``w = 0`` and ``g < 3``;
  the branch is illegal (pruned) if ``w = 0`` and ``g = 3``.
* next ``isi' = 4*a[k] + 2*a[k-1] + a[k-2]``.
* The branch's data pattern is ``p = 8*a[k] + isi`` (0 to 15), that is the
  four bits ``a[k], a[k-1], a[k-2], a[k-3]``.

Of the 64 branches, 8 are pruned and 56 are legal. Every product state has at
least one legal incoming and one legal outgoing branch:

* A state with ``g' = 0`` has four incoming branches, one from each ``g`` of
  the predecessor ISI state with ``a[k-3] = not a[k]``, all on the same
  pattern.
* A state with ``g' = 1, 2, 3`` has one incoming branch, from ``g = g' - 1``
  with ``a[k-3] = a[k]``.
* A state with ``g = 3`` has one outgoing branch (``a[k] = not a[k-3]``), the
  others two.

The precoder was chosen so that all 32 product states are reachable and
live, which a constraint on ``w[k] = a[k]`` or on the NRZI transitions
``a[k] xor a[k-1]`` would not give. The shortest length ``D`` for which every
state reaches every state in exactly ``D`` steps is 8 (computed by the model,
``model/trellis.py``).

Branch metric
~~~~~~~~~~~~~

Each step carries an 8-bit signed sample ``y[k]`` and a 5-bit signed prior
LLR ``lambda[k]`` (positive favours ``a[k] = 1``). A head-zone set holds, for
each pattern ``p``, a mean ``mu`` (8-bit signed), two predictor taps ``c1`` and
``c2`` (6-bit signed, in units of 1/32) and a scale ``sigma`` (4-bit
unsigned). The branch metric of pattern ``p`` at step ``k`` is:

.. code-block:: text

   v     = c1*y1 + c2*y2                       (exact, signed)
   z     = y0 - mu - (v >>> 5)                 (>>> is an arithmetic shift, rounding down)
   u     = min(|z|, 31)
   q     = sigma * u * u
   d     = min(q >> 6, 7)
   b     = clamp(lambda >>> (1 + P), -7, 7)
   bonus = max(b, 0) if p >= 8 (a[k] = 1), else max(-b, 0)
   gamma = bonus + 7 - d                       (0 to 14)

``P`` is the sector's prior weight (1 bit). With ``P = 1`` the prior counts
half as much as with ``P = 0``, which lets the iteration scheduler damp the
extrinsic information from the LDPC decoder without rewriting the iteration
buffer.
``b`` then lies in -4 to 3 and the clamp never acts. A step uses the ``P`` of
its own sector, as it uses that sector's set, in every lane.

``y0`` is ``y[k]``, ``y1`` is ``y[k-1]`` and ``y2`` is ``y[k-2]``, always in
time order, whatever direction a recursion runs. A predecessor sample that
lies before the first step of the step's segment reads as 0: at the first step
``y1 = y2 = 0``, at the second ``y2 = 0``.

Modulo state metrics
~~~~~~~~~~~~~~~~~~~~

State metrics are 8-bit unsigned values taken modulo 256, larger is better.
Two metrics compare as ``a >= b`` exactly when ``(a - b) mod 256 < 128``. The
branch metric range is ``G = 14`` and ``D = 8``, so the spread of a metric
vector (largest minus smallest, as true integers) is at most
``D * G = 112``, and two candidates of one compare differ by at most
``112 + 14 = 126``. Both are below 128, so the modulo compare and the
rebasing below are exact. The bound holds from any start vector of equal
metrics, which is the only start the design uses.

Forward recursion (alpha), at each step:

.. code-block:: text

   A'    = all zero if step k is the first step of its segment, else A[k-1]
   A[k](isi', 0)  = gamma(p) + modmax over g in 0..3 of A'(isi, g),  a[k-3] = not a[k]
   A[k](isi', g') = gamma(p) + A'(isi, g' - 1),                         a[k-3] = a[k], g' > 0

Backward recursion (beta) gives ``B[k]``, the metric vector after step ``k``:

.. code-block:: text

   B[k-1] = all zero if step k is a segment's first step or an empty step
   B[k-1](isi, g) = modmax over legal a[k] of (B[k](isi', g') + gamma(p))   otherwise

The restart is decided at step ``k`` and sets the vector of the step before
it, which is then the last step of a segment or an empty step, so nothing of
step ``k`` (its sample or its set) reaches the earlier segment. Testing the
step that follows keeps a segment that a flush ends early (see below) correct
without a tag on its last step.

The tie rule does not matter: equal candidates give the same value.

Sliding windows
~~~~~~~~~~~~~~~

Steps are counted from reset: the first step after reset is step 0. Every
advance is a step, so the empty steps of a drain and those that go with
configuration beats between sectors (see Flow control) are counted too.
Window ``W`` holds steps ``64W`` to ``64W + 63``, whatever the segment edges. Each
window is processed three times:

* Forward: natural order, continuing from the previous window.
* Acquisition: window ``W + 1`` in reverse, starting from ``B = 0`` after its
  last step ``64W + 127``. Its result, ``B[64W + 63]``, starts the backward
  recursion of window ``W``. The restart rule applies inside the acquisition
  too.
* Backward: window ``W`` in reverse, from the acquisition's result, with the
  segment rule, computing one LLR per step.

LLR
~~~

For step ``k`` the combiner takes ``A'`` (the forward vector entering step
``k``, after the restart rule), the branch metrics of step ``k`` and ``B[k]``.
Each vector is first rebased to its state 0 and read as signed, which is exact
because its spread is below 128:

.. code-block:: text

   a(s)  = signed8(A'(s) - A'(0))
   b(t)  = signed8(B[k](t) - B[k](0))
   m(br) = a(s) + gamma(p) + b(t)              for each legal branch s -> t
   delta = max over branches with a[k] = 1 of m  -  max over branches with a[k] = 0 of m
   r     = sign(delta) * ((|delta| * K + 8) >> 4)
   llr   = clamp(r, -31, 31)

``K`` is the sector's LLR scale (5 bits, 16 is unity). Every value from 0 to
31 is legal and is used as written, with no clamp, so ``K = 0`` gives LLRs of
0 and ``K = 31`` nearly doubles them. The shift with ``+ 8`` rounds half away
from zero. ``llr`` is a 6-bit two's-complement value.

Stream and sectors
------------------

Beats
~~~~~

The input stream is valid/ready. A data beat (``in_cfg`` low) carries one step
of every lane: lane ``i`` is ``in_data[13i+12:13i] = {prior[4:0],
sample[7:0]}`` and feeds tile ``i`` (with five tiles ``in_data`` is 72 bits
wide, so that a configuration beat's address fits). A sector is cut into ``NUM_TILES``
segments of equal length ``L``. Lane ``i`` carries segment ``i``, so one data
beat is one step of every segment, and a sector is ``L`` data beats.

* The first data beat after reset starts a sector. After ``L`` data beats of a
  sector, the next data beat starts the next sector.
* ``in_zone[5:0]`` is sampled with the first data beat of a sector and selects
  the sector's head-zone set (0 to 39). A value of 40 or more selects set 39.
* ``L``, ``K`` and ``P`` are taken from the global registers when the
  sector's first beat advances and hold for the whole sector. Beats are
  handled in stream order, so a configuration beat written before that beat
  counts for the sector and one after it does not. The set's words are read
  later (see set loading).
* ``L`` is at least 256. A register value below 256 is taken as 256.

Configuration beats
~~~~~~~~~~~~~~~~~~~

A configuration beat (``in_cfg`` high) writes one 64-bit word:
``in_data[63:0]`` is the data and ``in_data[71:64]`` the address. It is not a
data step and does not count toward ``L``.

=============  ==============================================================
address        contents
=============  ==============================================================
0 to 239       set ``z`` word ``j`` at address ``6z + j`` (configuration store)
240            ``L`` in bits [15:0], bits [63:16] no effect
241            ``K`` in bits [4:0], bits [63:5] no effect
242            flush: ends the stream (data ignored, see below)
243            reserved, written to the store, no effect
244            ``P`` in bit 0, also written to the store
245 to 255     reserved, written to the store, no effect
=============  ==============================================================

A beat to 244 is handled exactly as a reserved write (the same order rules
and cycles, and its word goes to the store), and in addition sets ``P`` from
bit 0. Bits [63:1] of its word have no effect.

A set is the 384 bits ``{word5, ..., word0}``. Pattern ``p`` has the 24 bits
from ``24p``: ``[7:0] mu``, ``[13:8] c1``, ``[19:14] c2``, ``[23:20] sigma``.
After reset the global registers hold ``L = 4096``, ``K = 16`` and ``P = 0``.
The store's contents after reset are undefined until written.

Set loading
~~~~~~~~~~~

Each tile holds two parameter banks. Sector ``n`` after reset uses bank
``n mod 2``. The set loader reads the sector's six words from the store and
writes them, with ``K`` and ``P``, into that bank of every tile. Word 6
carries ``K`` in bits [4:0] and ``P`` in bit 5. The loader sends its bits
[63:6] as 0 and the tile ignores them. The loader starts once the sector's
16th step has advanced (the first beat is its first step), and has the
store's one port until it is done (seven cycles). The 16 steps may be data
or empty steps. A configuration beat other than a flush that follows the
sector's 16th step in the stream waits, with the stream held, until the
loader has read the set, so a set that is rewritten while it loads is loaded
as it was. One that precedes it is written first. ``K`` and ``P`` were taken
at the sector's first beat, so a write to 241 or 244 that waits here counts
from the next sector on.

The delay of 16 steps is needed because with ``L = 256`` three sectors are in
flight: the backward lane uses sector ``n - 2``'s bank up to about 255 steps
after that sector's last step, which is about 2 steps before sector ``n``'s
first beat. The first use of sector ``n``'s set whose result matters is the
forward lane's, 64 steps after its first beat. (The acquisition lane also
reaches sector ``n``'s first steps of a window earlier, but the restart at the
previous sector's last step discards those metrics.)

End of stream and drain
~~~~~~~~~~~~~~~~~~~~~~~

A missing beat stalls every tile, so the source ends a stream with a flush
beat (address 242). The flush ends the current sector at the last data beat
before it, however many of its ``L`` beats have arrived, and the detector then
advances on exactly ``F = 288`` empty steps, enough to bring the last LLR of
the sector to the merger (256 steps plus the tile's pipeline, under 32). Beats
that follow the flush are handled after the drain, and the next data beat
starts a new sector. Empty steps are not part of any segment, and their LLRs
are dropped.

The number of empty steps is fixed, and not taken from the source's timing,
because every later window boundary, and with it every later LLR, depends on
how many steps have passed since reset.

Flow control
~~~~~~~~~~~~

Every tile advances one step in each cycle in which the global advance is
high, so all tiles stay in lock step. The advance is high when a step is
available (a data beat, an empty step of the drain, or a configuration beat
between sectors) and the merger FIFO has a free entry for the LLR beat that
this advance will release. Each advance
releases one LLR beat from every tile a fixed number of cycles later, valid or
not (an empty step, or one of the first steps after reset, gives an invalid
beat that the merger drops). The credit counter therefore counts FIFO entries
that are neither full nor promised, and the FIFO is deep enough to cover the
round trip, so that with ``out_ready`` held high the stream runs at one step
per cycle.

The stream is between sectors from the advance of a sector's last data beat
until the next data beat advances or a flush is taken. In that time every
configuration beat other than the flush goes with an empty step, which needs
a credit like any other step, so the sector keeps moving out at one step a
cycle however many configuration beats follow it. After reset and after a
drain no sector is in flight, and configuration beats take no step. The set
loader has let go of the store long before a sector's last beat, so these
beats never wait for it. Configuration beats written before a sector's first
beat are loaded for it as before, because the loader counts its 16 steps
from that beat.

The input port takes no beat from the edge at which it takes a flush until
the drain's second-last empty step has advanced, so it is open again in the
cycle in which the last one is due. With a credit free, the next beat is
taken at the edge that ends that cycle and advances in the cycle after it,
so the drain loses no step and a beat behind a flush waits at most for the
drain's last step.

The FIFO rows hand their beats to an output stage of two registers, the
output port register and a skid register behind it. The stage takes a beat
whenever its skid register is empty, so the rows and the credit counter see
only that registered flag. The receiver takes 420 ps of the period to drive
``out_ready``, which leaves too little for the credit arithmetic and the FIFO
pointers, so ``out_ready`` drives only the clock gate of the output register
and the stage's two full flags. A credit comes back when its beat leaves the
rows for the stage (or passes empty rows straight to it), or when the beat is
dropped.

The FIFO depth follows from the round trip of a credit. An advance issued in
cycle ``c`` reaches the tile ports through two spine stages at ``c + 2``, the
tile's output register releases the beat at ``c + 4``, two return stages
bring it to the merger at ``c + 6``, it enters the output stage at the end of
that cycle, and the credit is counted again in ``c + 7``. Seven advances are
therefore in flight, and seven rows give one step per cycle. The FIFO has
eight rows (a power of two) and eight credits. With the output stage the
merger holds ten beats.

Output
~~~~~~

One output beat carries the LLRs of one step of every segment, lane ``i`` in
``out_llr[6i+5:6i]``, in step order. Steps whose LLRs are dropped produce no
beat.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

Each tile gives one LLR per cycle in sustained operation, 1.2 Gbit/s a tile
and 9.6 Gbit/s with eight tiles. A sample of step ``k`` leaves the tile's
reorder buffer 256 steps after it entered, for every ``k``, and the tile
releases the LLR of step ``k`` on the advance of step ``k + 266``. The
latency runs from the cycle in which a data beat is accepted to the cycle in
which its LLR beat is transferred. With ``in_valid`` and ``out_ready`` held
high it is 274 cycles for every data beat, and at most 280, whatever number
of configuration beats comes between sectors, before the first sector, or
behind a flush. The hub's own part is seven cycles (input port and unpacker,
two spine stages each way, merger and output port), and the tile takes the
rest. A configuration beat inside a sector, after its first data beat and
before its last, is not a step, so it adds its cycle to every data beat in
flight, and one held by the set loader up to six more. The limit therefore
holds where configuration beats come between sectors, as the iteration
scheduler sends them.

Size and tile count
-------------------

``NUM_TILES`` (5 to 8) moves the size most. The first synthesis of the full
RTL at the slow corner gave 38,865 cells per tile and 24,952 of the top's own
(runs/synthesis_first.rst), 335,872 in total with eight tiles, against 296,994
with seven. Eight comes nearest the planned 320,000 placed cells, and the tile
stays under the 39,700 cells at which seven would, so ``NUM_TILES`` is 8 and
the throughput goal of 9.6 Gbit/s stands.

Placement adds cells, and the count now rests on the routed levels, not on
synthesis. After routing and the ECO stage the tile holds 45,257 cells
(38,650 functional, 3,497 repeaters, 2,601 hold buffers and 509 clock
cells; taps and row ends aside) and the top 59,500 of its own (25,102
functional, 31,348 repeaters, 2,325 hold buffers, 723 clock cells; run
``top-clock-9``, the layout that ``make-signoff-4`` signs). With eight tiles
that is 421,556 placed cells and the 33 SRAM macros, against the
requirements' estimate of about 320,000 (37,000 a tile and 22,000 in the
top's own logic). The tile is 22% over its estimate, from repair and hold.
The top's functional cells meet theirs within 14%, and its excess is the
repeaters on the write and read data of the metric macro beyond each tile
(about 15,000), the spine and the scan wires. Six tiles would come nearest
the estimate counted this way. We keep eight, because the size rule of the
architecture counts synthesized cells, fewer tiles would restate the locked
throughput of 9.6 Gbit/s, and the repeaters would fall only with a write
register on each side of the tile, an RTL change after the freeze.

In release 1.2 the levels hold these cells, taps and row ends aside (make
cell-classes on the layouts of ``make-signoff-10``):

==============================  ==========================  ==========================
class                           tile                        top
==============================  ==========================  ==========================
functional                      37,928                      25,117
repeaters                       3,661                       9,294
hold buffers                    2,397                       3,723
clock cells                     487                         720
spare cells                     704 (572 gates, 44 flops,   2,024 (1,584 gates, 176
                                88 ties)                    flops, 264 ties)
total                           45,177                      40,880
==============================  ==========================  ==========================

With eight tiles that is 402,296 placed cells.

Tile ports
~~~~~~~~~~

Every tile port is registered inside the tile.

====================  ===  =====  ==================================================
port                  dir  width  meaning
====================  ===  =====  ==================================================
clk                   in   1      clock
rst_n                 in   1      synchronous reset, active low, from the top's reset tree
scan_en               in   1      scan shift enable
scan_in               in   8      scan chain inputs
scan_out              out  8      scan chain outputs
in_advance            in   1      advance one step
in_sample             in   8      sample of the step (signed)
in_prior              in   5      prior LLR of the step (signed)
in_tag                in   2      step tag (bit 0 first step, bit 1 empty step)
in_bank               in   1      bank of the step's sector
in_param_valid        in   1      parameter word write
in_param_bank         in   1      bank written
in_param_addr         in   3      word 0 to 5 of the set, 6 for K in bits [4:0] and P in bit 5
in_param_data         in   64     word
out_llr               out  6      LLR released by this tile's advance
out_llr_valid         out  1      the LLR belongs to a non-empty step
alpha_wr_en           out  1      alpha write
alpha_wr_buffer       out  2      buffer 0 to 2
alpha_wr_addr         out  6      address
alpha_wr_data         out  256    metric vector
alpha_rd_en           out  1      alpha read
alpha_rd_buffer       out  2      buffer 0 to 2
alpha_rd_addr         out  6      address
alpha_rd_data         in   256    read data
sample_en             out  1      sample RAM access
sample_we             out  1      write
sample_addr           out  7      address
sample_wr_data        out  64     write data
sample_rd_data        in   64     read data
====================  ===  =====  ==================================================

Every tile port faces a spine or memory-interface register in the channel
beside the tile, through about 10 um of wire and two buffers, so the tile's
budgets are small and fixed:

* Input delay 160 ps: clock-to-Q of the channel register at SS (68 ps), two
  buffers (53 ps) and the wire, 126 ps with the 5% late derate, plus 30 ps
  for that register's clock arriving apart from the tile's mean.
* Output delay 100 ps: two buffers and the capturing register's setup, 64 ps
  with derate, plus 36 ps for that register's clock leading the tile's mean
  (Clocking, Budgets).
* Driver BUFx2_ASAP7_75t_L and a load of 4 fF (1.7 fF of wire and one buffer
  input). The scan ports take 30% of the period in both modes.

Since release 1.1 the alpha and sample ports on the west edge reach the
memory channel over macro C or the sample macro, 40 to 50 um of M5 and M6
(about 7 fF). The budgets still hold with one buffer in place of two: an
input takes 68 ps of clock-to-Q, about 25 ps of buffer and 3 ps of wire,
101 ps with derate, plus the 30 ps; an output takes the buffer, the wire and
setup, under 50 ps with derate, plus the lead. Such an output drives about
8 fF rather than the 4 fF of the constraints. The tile's views time its
output arcs at the load that the top gives, and the top's sign-off and the
flat timing judge these paths on the routed wire.

The memory interface at the top moves only on the advance that the tile gets,
so the SRAM paths are step pipelines: a request that the tile registers at one
advance reaches the macro's pins on the next, and the read data reaches the
tile's input register three advances after the request register was loaded.
A macro is enabled only on advancing cycles, so its output holds while the
stream stalls.

Top
---

* Hub, at the bend of the L: input port registers and skid buffer, unpacker,
  configuration decoder, store (256x64 macro) and set loader, flow control,
  reset synchronizer, merger FIFO, skid register and output port registers.
  The output port register has a clock gate of its own, the only one at the
  top.
* Spine: lane data, tags, bank, advance, parameter bus and reset reach every
  tile through the same number of registers (two), and the LLRs come back
  through two. Near tiles are padded.
* Memory interface, one per tile: request registers, write fan-out to the three
  alpha macros, the 3:1 read mux and the read data register, and the sample
  macro's port.

Reset
~~~~~

``rst_n`` is asserted asynchronously and released synchronously by a
two-stage synchronizer of asynchronous-clear flip-flops in the hub. Every
other register resets synchronously from the synchronizer's output, which is
registered and distributed with the same depth to every tile. ``in_ready`` and
``out_valid`` fall as soon as ``rst_n`` falls and stay low after its release
until the deepest reset register has left reset. ``rst_n`` must be low at 16
or more rising edges of ``clk``. A shorter reset is outside the
specification and is not tested.

The reset reaches every register after the two synchronizer stages and three
tree registers (its root and the two spine stages), and the hub and the memory
interfaces are reset at the tile's depth. A low pulse of ``N`` edges keeps the
synchronizer's output low for ``N + 2`` edges, which must cover the three tree
registers and one edge for the reset to act, so ``N >= 2`` suffices. The
merger takes only beats of advances counted since the reset, so beats in
flight need nothing more. The conservative sum (synchronizer 2, tree 3, spine
round trip 6) is 11 cycles, and 16 leaves a margin. After release ``in_ready``
rises at the sixth edge and the first beat can be taken at the seventh.

A reset returns the global registers (``L``, ``K`` and ``P``) to their reset
values, empties the input buffer, the merger FIFO and every pipeline, and
starts the step count at 0. Configuration store contents are kept.

Scan
~~~~

Mux-D scan flip-flops. The kit's scan flip-flops have no asynchronous reset,
so only the two synchronizer stages are kept off the chains. Eight chains per
tile and eight at the top, each with its own ``scan_in`` and ``scan_out`` bit.

Floorplan
---------

The sizes below were derived from the first synthesis and are held by the
floorplan check (``scripts/check_floorplan.py``) at every placement.

Tile
~~~~

* Cell area with every flip-flop counted as its scan twin:
  5,151.0 + 4,295 x 0.0729 = 5,464.1 um2. At the starting utilization of 62%
  the core needs 8,813 um2, a near-square of 348 rows by 1,737 sites
  (93.80 x 93.96 um), and the die is 95.96 x 96.12 um.
* Routing on M1 to M5. The grid has M1 and M2 rails and M5 straps (0.12 um
  every 5.4 um), and the supply pins are the M5 straps.
* Pins: the alpha and sample ports on the west edge, the spine, reset and
  scan pins on the south edge, and ``clk`` in the middle of the south edge.
  Each scan pair stands under the eighth of the core that its chain covers.
* The west pins stand in bands, each bus in bit order, level with the macro
  pins that it meets at the top: alpha read data 2 to 28 um from the south
  edge (the 64x256 macros' read data lies 0 to 12.3 um above their south
  edges), alpha write data 28.5 to 54.5 um (their write data 19.5 to
  31.8 um), alpha requests 55 to 58 um, and the sample port 58.5 to 76 um
  (the sample macro, 49.7 to 71.3 um). Bit i of a bus then meets bit i of
  the macros within the channel, instead of crossing it in whatever order
  the tile's own placement would give. A bus of 256 pins needs 26 um at two
  M4 tracks a pin.
* Taps every 24 um, within the kit's 30 um rule.

Top
~~~

* A tile unit is, west to east, alpha macros A and B stacked and mirrored
  (33.25 um), the memory channel with the memory interface (15.0 um), alpha
  macro C with the sample macro above it (33.25 um), a clock corridor
  (6.0 um), the tile (95.96 um) and an east strip (6.0 um): 189.65 um on the
  0.432 um grid that keeps sites and M5 tracks in step, which makes the
  channel 15.13 um, the corridor 5.99 um and the strip 6.06 um. A and B stand in MY
  and C and the sample macro in R0, so every macro's pins face the memory
  channel.
* The memory interface writes each bit to the same pin of all three alpha
  macros and reads all three through one mux, so it belongs where all four
  of its macros' pin edges meet. With C east of the tile (release 1.0), 256
  write and 256 read bits of every lane crossed the tile, about 157 um, and
  held half of the top's repeaters and of its wire (run ``net-groups-1``).
  Now A, C and the sample macro face each other across the 15 um channel,
  and B's pins stand 49.7 um above A's, the stack offset that three macros
  at one channel cannot avoid. Only the tile's own ports cross a macro,
  40 to 50 um over C or the sample macro on M5 and M6, above the macros' M1
  to M4 obstructions.
* The memory interface is not fenced: its registers meet the macro pins on
  both sides of the channel and the tile's bands, and placement puts them
  in the channel and in the free rows above the sample macro.
* The upper macro of each stack stands 2.88 um (the next row above a 2 um
  gap) over the lower one. Abutting, the router could not reach the upper
  macro's lowest pin between the two macros' obstructions (48 violations in
  run ``top-route``).
* A slot is the tile's height plus a stack channel, 108.0 um on the 2.16 um
  grid of rows and M4 tracks, so the channel between stacked tiles is
  11.88 um, under the 12 um limit. The floorplan stops if rounding would pass
  it.
* The two columns stand 4.32 um apart, twice the core margin, so that the
  core's edge along the notch is the west column's east edge. With the east
  strip, 10.3 um of rows lie between a west tile and the macros of the east
  column (macros abutting across the columns had left 24 violations in run
  ``top-route``).
* The die is an L of two columns and six slots: a 387.936 x 652.320 um
  bounding box (253,058 um2) with the quarter above x = 193.968 um and
  y = 326.160 um notched for the front end's macro, 189,794 um2 in all.
  Lanes 0 and 1 stand above the hub, 2 to 4 up the north arm and 5 to 7 up
  the east arm from the south edge.
* The hub sits in the south-west slot at the bend, with the configuration
  store 60 um from the west edge. The ``in_``, ``scan_``, ``clk`` and
  ``rst_n`` pins are on the west edge beside the hub and the ``out_`` pins on
  the south edge beside it.
* Each tile's nearest spine stage is held to the channel below it, and the
  middle stage to the channel nearest 40% of the way from the hub, so that no
  hop is longer than a cycle allows.
* Long nets go on the upper layers. After global placement every signal net
  that spans over 60 um (about 4,000, most of them spine, scan and memory
  writes to macro B) is held to M5 to M7 for estimates, repair and routing.
  The tile ports that cross a macro are mostly shorter (a median span of
  46 um) and reach M5 and M6 anyway, since the macros block M1 to M4.
  Routed wire on M6 and M7 has about half the resistance per um of the
  kit's average for signal wires (32.3 ohm/um), and the tiles block only M1
  to M5, so such a net can cross a tile or a macro with no repeater there.
* Placement weights nets by slack but does not buffer them. The placer's own
  buffering plans every long net by its load whatever its slack, and in
  release 1.0 it left about 30,000 repeaters on paths that kept over 90 ps
  of setup slack once routed (run ``net-groups-1``). Repair after placement
  buffers only for the slew, capacitance and fanout limits and for setup.
* Estimates follow the routed wire. The kit's table gives M6 and M7 11.9 and
  12.5 ohm/um, where routed nets there were extracted at 16.3 and
  16.9 ohm/um and 0.152 and 0.159 fF/um (run ``net-groups-1``), so placement
  estimates those two layers at 16.5 ohm/um and 0.155 fF/um. M5 (19.3 ohm/um
  in the table, 19.7 extracted) and the lower layers keep the kit's
  values.

* Routing on M2 to M7 for signals and M3 to M7 for clocks. The grid adds M6
  straps (0.288 um every 5.4 um) across the tiles' M5 pins, M7 straps
  (0.544 um every 5.4 um) and an M8 and M9 mesh of 2.0 um straps, the two
  rails alternating every 4 um. The layers' widest wire is 2.0 um, so the
  mesh is dense rather than wide: at 1.6 um every 20 um the top's analysis
  read 3.56% of drop. M7 straps every 5.4 um in place of 10.8 carry the
  current from the mesh down to the tiles' M5 pins, which moved the drop
  most of the changes tried. The IR analysis is fed from an assumed bump
  array, each rail every 30 um, with three feed points along each strap of the rail
  under each 16 um pad.
* The static drop is shared out as 0.6% in the tile and 2.4% at the top
  since release 2.0 (1.0% and 2.0% before; Speed grade 1300). The top's
  analysis takes each tile's power from the tile's own sign-off run.

Clocking
--------

One clock ``clk`` at 833 ps, or 769 ps in the 1300 MHz grade, enters on the
west edge beside the hub. Each
level has a tree of its own. The tile's tree is built inside the tile (a mean
of 203 ps at SS and 120 ps at FF), and its views give that delay as the
earliest and latest tree paths behind the tile's clock pin. The top clocks
its own registers, the 33 SRAMs and the eight tile pins, and reaches each
tile pin early by the tile's own tree, so that the registers on both sides
of a tile port see one clock.

Budgets
~~~~~~~

The bounds below are the 1200 MHz grade's of releases 1.0 to 1.3, set from
the timing budget before the runs that judged them; Speed grade 1300, Clock
bounds at 769 ps restates them for release 2.0. ``make clock-tree`` measures each one on the routed layout with
extracted parasitics, one session a corner.

===========================================  ==========  ==========
bound                                        SS          FF
===========================================  ==========  ==========
tile register skew                           30 ps       30 ps
top register skew                            40 ps       40 ps
top port registers from the mean of all      41.65 ps    41.65 ps
tile mean insertion delay                    230 ps      140 ps
top mean insertion delay                     600 ps      400 ps
SRAM clock lead on its writers' mean         20 to 90    20 to 90
                                             ps          ps
tile register mean behind the top's          6 to 36     7 to 35
registers at its ports                       ps          ps
===========================================  ==========  ==========

* Top skew. The port budgets count from the mean clock arrival of all the
  top's registers, and the ``in_`` and ``out_`` registers must lie within 5%
  of the period (41.65 ps) of that mean. When every register lies within
  40 ps of every other, each lies within 40 ps of the mean, so the port
  registers need no branch of their own. The 1.65 ps left is thin, so the
  port registers are also measured against the rule itself, by
  ``make clock-tree`` and by the sign-off command's clocks check.
* Hold. Every pair of registers needs its skew, the 8 ps hold uncertainty
  and 5% OCV on the part of the tree that the two do not share. Two
  registers of one slot share the tree down to their slot's register root,
  so only the slot's own tree (about 100 ps at FF) is apart: 10 ps of OCV.
  A register-to-register hop in a slot therefore needs about 30 ps of data
  delay at FF, about one clock-to-output and a gate, and a direct hop takes
  a hold buffer or two. Registers of different slots share only the trunk
  to the junction (about 95 ps at FF), so with the FF target of 400 ps a
  spine hop carries 30 ps of OCV and up to 40 ps of skew.
* Setup. At placement, with ideal clocks, the top's worst path held 104.9 ps
  of slack at SS (run ``top-clock-9``). A path between slots pays 5% of
  2 x (600 - 170) ps, 43 ps, of OCV at SS and up to 40 ps of skew, which
  leaves about 20 ps for routing and repair. Every 10 ps of insertion below
  the junction costs 1 ps on each such path, so the target is the least
  that the structure below allows, with a margin for routing.
* Top insertion delay. The top's registers trail the tile pins by the tile's
  own tree, about 200 ps at SS and 121 ps at FF. The pins are reached
  through nine cells: the root, three common stages, two arm stages, two
  branch stages and the pin's buffer, over about 790 um of wire. At up to
  40 ps a stage at SS and 27 ps at FF with its wire, the pins see the clock
  by 360 and 245 ps, and the registers by 560 and 365 ps. The targets of
  600 and 400 ps leave 40 and 35 ps for routing.
* Tile insertion delay. The tile's tree is four to five levels of buffers
  and clock gates over 96 um, 203 ps at SS and 120 ps at FF. The targets of
  230 and 140 ps keep the top's registers within its own targets above,
  and the tile's recursion loops (at least 70 ps of slack, run
  ``loop-note-3``) pay 5% OCV on at most 230 ps a side.
* Tile ports. The registers on the two sides of a tile port are aimed 20 ps
  apart: the top's registers lead the tile's mean, because the paths from a
  tile's output registers into the memory interface have almost no wire and
  the paths into the tile have the channel's. The lead is the tile's
  register mean (its clock pin's arrival and the tree of its view at the
  pin's slew) less the mean of the top's registers that drive or take the
  tile's functional ports. The tile's budgets (Tile ports above) hold while
  the lead stays inside the window of the table, which the four kinds of
  boundary path set. The top's registers are SDFHx1 cells but for 14,
  every tile input is driven through an inverter or a buffer, and a tile
  output may reach a register's D pin through wire alone. Kit figures are
  taken at 10 ps of clock slew, 20 ps of data slew and 1 fF.

  * Input setup at SS: clock-to-output, buffers and wire take 126 ps of the
    160 ps input budget, so the top may trail by 34 ps (lead at least
    -34 ps).
  * Output setup at SS: two buffers and setup take 64 ps of the 100 ps
    output budget (lead at most 36 ps).
  * Input hold: the tile takes its inputs as changing no earlier than its
    mean (minimum input delay 0). The earliest data is the register's
    clock-to-output and one INVx1, 29.0 + 7.9 = 36.9 ps at FF and
    56.8 + 11.4 = 68.2 ps at SS, or 35.1 and 64.8 ps with the 5% early
    derate (lead at most 35 ps at FF and 64 ps at SS).
  * Output hold: the tile holds its outputs until its mean (minimum output
    delay 0), and the facing register asks up to 6.4 ps of hold at FF and
    5.2 ps at SS, which no cell on the path gives (lead at least 7 ps at
    FF and 6 ps at SS).

  The window is therefore 6 to 36 ps at SS and 7 to 35 ps at FF.
  ``make clock-tree`` judges the lead of every tile at both corners. On the
  layout of release 1.1 it is 47.5 to 58.2 ps at SS, outside the window,
  and 29.2 to 34.5 ps at FF (run ``tile-lead-1``): the tile pins could come
  no earlier than from their slot's first chain net, and the registers
  aimed earlier still. Since release 1.2 the registers also aim by the
  tiles (Top distribution), with a lead of 10 ps at SS and 20 ps at FF,
  since the routed lead at SS came out 5 to 16 ps above its aim and the one
  at FF within 5 ps of it (run ``top-spares-3``). Raising the output budget
  instead would change the tile's synthesis, and with it the tile's outline
  and every pin of both levels. Hold across the
  boundary is also timed at the top with the tile's views and by the flat
  timing across the hierarchy, which kept +50.8 ps (``make-signoff-6``).
* SRAM lead. The SRAM views ask 50 ps of hold, which with 8 ps of
  uncertainty and the derate on the SRAM's own branch comes to 66 to 71 ps,
  against about 30 ps of clock-to-output at FF from the registers that write
  them (design review R11). A lead of 40 ps at FF leaves no hold buffer on
  most inputs, and 20 ps leaves at most two (about 13 ps each at FF). The
  longest SRAM inputs are the write data into the far metric macro. They
  held 145 ps of setup slack at SS with leads of 28 to 53 ps, so a lead of
  90 ps still leaves them about 80 ps. The window is 20 to 90 ps at both
  corners, and the taps aim at 65 ps at SS and 45 ps at FF, since the
  routed repeaters of a far group came out about 15 ps slower than their
  estimate.
* Clock slew. The constraints set no slew limit on clock paths. The tree
  builder holds register clock pins to 55 ps, and the sign-off command's
  clocks check and ``make clock-tree`` read the slew at every pin of the
  tree.

Top distribution
~~~~~~~~~~~~~~~~

The distribution follows the L. Each column of the floorplan stacks its
slots in groups of three: the hub with lanes 0 and 1, lanes 2 to 4 up the
north arm, and lanes 5 to 7 in the east column. Every slot has a drive point
in the channel below its tile, in the vertical strip of its column that
faces the other column (the east strip in the west column, the clock
corridor between macro C and the tile in the east column). The hub's drive
point is one slot pitch below lane 0's.

* Trunk. A root buffer at the port feeds three stages of about 140 um along
  the west edge, the channel below the hub and the west column's corridor,
  to a junction level with the middle of the groups' middle slots. The
  middle between the two corridors falls inside a west tile, so the
  junction stands in the west column's east strip. From there, arms of two
  stages run 264 um to the drive point of each group's middle slot, the
  east column's arm, 10 um shorter, running past its corridor and back by
  half the difference, and branches of two stages run 108 um to each drive
  point of the group. The middle slot's branch goes out toward its tile and
  back, so that it is as long as the others. Every drive point is thus
  reached through the same cells (BUFx16f, with BUFx24 at the two
  junctions) over the same length of wire, so that every branch has the
  same mix of cell and wire delay at both corners. The trunk's wires have
  twice the width and spacing.
* Slot chain. Below each drive point a chain of buffers stands beside it.
  The root of the slot's register tree, the tile's clock pin, the clock
  gate, and a buffer for each SRAM group (macros A and B of a lane, macro C
  with the sample macro, the store) take their clock from the chain net that
  brings them nearest their aims at both corners. Every slot can bring its
  registers no earlier than with their root on the drive point's own net,
  so all the registers, the hub's included, aim at the latest of these.
  A tile pin can come no earlier than from the drive point's net either, so
  the registers also aim no earlier than the latest tile's registers reached
  so, less the lead (10 ps at SS, 20 ps at FF): otherwise every tile trails by more than the lead
  (release 1.1 measured 47.5 to 58.2 ps at SS, and a first layout with spare
  cells about 68 ps).
  The tile pins aim at that less the tile's own tree and the lead,
  the SRAMs at their lead before their writers, and the gate's registers at
  the slot's mean. Each tap's buffer then takes the size, and the
  chain net next to its own, that bring it nearest. Every tap buffer stands
  beside the chain, so that no long wire loads the chain, and a far SRAM
  group is reached through repeaters every 60 um on wide wire.
* Slot trees. The tree builder then clocks each slot's registers from their
  root, and the gate's registers from the gate, to 15 ps of skew, and no
  later step may resize or buffer the trunk, the chains or the taps.
* The taps are chosen on estimates from the kit's extraction rules, which
  followed the routed arrivals within a few ps where the plain wire values
  missed by up to 57 ps (runs/top_clock.rst).

Clock gates sit on each ACS array, each BMU lane, the combiner, the
parameter banks, the reorder buffer entries and the merger's output
register, with ``scan_en`` as test enable. In shift mode the clock is 10 ns.

RTL freeze and outline
----------------------

The RTL is frozen at commit ``200dfb3``: the layout, sign-off and flat
timing runs of the first full pass (runs/runs.rst) called for no RTL change.
A later change to rtl/ needs a reason from a report, a review or a failing
test, named in its commit.

The outline is frozen with it. It follows from the placed utilization: the
tile's core is sized for 62% at the start and ends at 70.1% after routing,
and the top's slots are the tile plus its macros and channels, so the top's
core holds its cells and macros at 50.2% (run ``top-signoff2``), the rest
being the channels between macros that the spine, the memory interfaces and
the tree use.

=========================  ===================================================
item                       value
=========================  ===================================================
bounding box               387.936 x 652.320 um (253,058 um2)
notch                      north-east quarter, above y = 326.160 um and east
                           of x = 193.968 um
die area of the L          189,794 um2
tile                       95.958 x 96.120 um, eight copies
=========================  ===================================================

The top's sign-off configuration holds the box as goals, and the floorplan
check holds the notch free of blocks and cells.

Spare cells and metal-only ECO
------------------------------

A fix found after tape-out should change the metal layers only, so that the
base layers of the released macro stay as they are. Both levels therefore
hold clusters of spare gates and flip-flops, and a flow stage turns changed
RTL into new wiring between them (Metal-only ECO below).

Likely fixes
~~~~~~~~~~~~

We list the fixes that this block is most likely to need, where its logic
is least exercised by the benches or depends on a reading of the
specification, and the gates that each takes.

=================================  ===========================================  ===========================
where                              likely fix                                   gates it takes
=================================  ===========================================  ===========================
hub, configuration decode          a reserved address given a meaning, a        address compare (NAND2,
                                   field's bits moved                           NOR2, NAND3), a select
                                                                                (AO22), a register bit
hub, flow control                  one more condition on the advance, on        AND2, OR2, AOI21, OAI21,
                                   ``in_ready`` or on the drain count           a flip-flop for a
                                                                                registered condition
set loader                         step count or address offset of the          counter bits (XOR2, AND2),
                                   load                                         flip-flops
merger and output port             FIFO pointer compare, valid and LLR select   XNOR2, NOR2, AO22
memory interfaces                  enable or rotation select                    AO22, INV, NAND2
tile, LLR combiner                 rounding of the half, saturation bound       half adders (XOR2, AND2),
                                                                                bound compare (NAND3,
                                                                                NOR3), select of the
                                                                                saturated value (AO22)
tile, branch-metric unit           a field offset or a sign in the use of the   AO22 a bit, XOR2 for a
                                   set words                                    sign, INV
tile, window control               a counter or an edge flag one step off       flip-flops, XOR2, NAND2,
                                                                                NOR2, AOI21, OAI21
=================================  ===========================================  ===========================

Each takes from a few gates to about thirty. Inverting two-input gates come
most often, then XOR2 and XNOR2 for counts and compares, AO22 as a select
(the flow uses no mux cell of the kit), AOI and OAI gates for and-or logic,
AND2 and OR2 where an inverter would follow, inverters and buffers for
polarity and drive, and a flip-flop where a fix registers a condition.
Buffers also serve as delay for hold, about 14 ps each at FF, since the
kit's delay cells belong to the smallest drive strengths that the flow bars.

Spare types and clusters
~~~~~~~~~~~~~~~~~~~~~~~~

Every spare is LVT, so the SLVT share is untouched, at the smallest drive
strength that the flow uses or the next (x1 or x2). The
flip-flop is the design's own scan flip-flop, SDFHx1. A complete cluster
holds:

=======================  ======  =====
master                   tile    top
=======================  ======  =====
INVx2                    6       2
BUFx2                    6       2
NAND2x1                  6       2
NOR2x1                   6       2
AND2x2                   3       1
OR2x2                    3       1
NAND3x1                  2       1
NOR3x1                   1       0
AOI21x1                  3       1
OAI21x1                  3       1
AOI22x1                  2       1
OAI22x1                  2       0
AO22x1                   3       2
XOR2x1                   3       1
XNOR2x1                  3       1
gates                    52      18
SDFHx1                   4       2
=======================  ======  =====

The tile's cluster holds most of the masters that the largest of its likely
fixes takes (the combiner's rounding and saturation, about 30 gates), and
such a fix takes the rest from the next cluster, within the reach: the
rehearsal's 24 spares came 23 from one cluster and one NOR2 from another
(runs/eco_metal.rst), and a select as wide as the LLR (six AO22) takes two
clusters. The top's logic is spread over the hub, the spine and eight
memory interfaces, so its clusters are smaller and more numerous, and a fix
there draws on the three or four clusters around it.

* Reach. A spare at x1 drives M2 and M3 wire at SS with 5.1 ps/fF of its
  own (NAND2x1) into 0.17 fF and 32 ohm a um (the kit's wire estimates).
  80 um of wire then adds 0.88 ps/um x 80 + 0.0028 ps/um2 x 80^2 = 88 ps,
  about a tenth of the period, and an output slew near 190 ps, within the
  kit's 320 ps. An ECO wire runs from the signal's source to the spare and
  on to its load, so every placed cell must stand within 40 um (Manhattan)
  of a complete cluster. That includes the repeaters, hold buffers and
  clock cells, since a fix may take a long net's signal at one of its
  repeaters, and the requirements hold the top's repeaters to the reach.
  Spares, their ties, taps, fill and decap are not held. The distance runs
  from the cell's centre to the nearest free spare of each master of the
  cluster, and the farthest master counts. A fix wires its ends to the
  spares that it takes, and a cluster that the legalizer splits may hold no
  spare at its centre. The insertion aims at 34 um, which leaves 2 um from
  a cell to the centre of its 2 um bin and 4 um for the cluster's own
  spread. After legalization the farthest master of a cluster stood at most
  3.1 um from its site (runs ``tile-spares-3`` and ``top-spares-7``).
* Count. Spare gates, flip-flops apart, make at least 1% of the level's own
  placed cells, the spares included, counted on the layout that the check
  reads. At placement that is 520 of 43,866 cells in the tile and 1,926 of
  36,162 at the top (runs ``tile-spares-3`` and ``top-spares-7``). Later
  stages add cells, so the insertion takes at least 480 gates in the tile,
  1% of 48,000 (its routed layout of release 2.0 held 46,758, run
  ``spares-reach-1``), and 440 at the top, 1% of the 44,000 own cells that
  the requirements allow it. Where 1% of the cells placed at insertion is
  more, that counts.
* Distribution. The clusters cover the rows, not only the logic. Repair,
  the tree and the hold fixes place cells after the insertion, along long
  nets and in channels that held no logic before, and each of them lands on
  a row site. After global placement the level is binned at 2 um, and every
  bin that holds a row site clear of the blocks must lie within 34 um of a
  cluster site. A bin weighs one, and one more for each cell placed in it.
  Sites are added until every bin is covered. Each new site serves the bins
  still uncovered within 34 um of the farthest bin, and stands at their
  centre by the Manhattan measure (the middle of their box in x + y and
  x - y), on the nearest bin whose eight neighbours hold rows of the same
  region. Each site then moves to the centroid of the cells that it serves
  while all its bins stay within 34 um. A cluster whose site lies in a
  spine region joins that region's group, because the legalizer keeps every
  other cell out of it. Where the count needs more clusters, the busiest
  cluster is split at its farthest bin. The cover alone sets the count at
  both levels. The tile takes 10 clusters (520 gates, 40 flip-flops, 80
  ties) and the top 107 (1,926 gates, 214 flip-flops, 321 ties), 23 of them
  in spine regions. At placement every placed cell lies within 33.7 um of a
  complete cluster in the tile and 36.6 um at the top, and every row site
  within 36.2 and 37.2 um (runs ``tile-spares-3`` and ``top-spares-7``,
  the row sites measured by hand). The former insertion, which covered the
  placed cells alone, left 89 cells of the top's placement beyond 40 um
  (run ``spares-former-1``).
* Pins. Every input is tied low through the cluster's own TIELOx1 cells,
  each driving at most 16 inputs, so that an ECO frees one gate without
  reaching into another cluster. No output is connected. The gates and
  ties are held (dont_touch) against repair. The flip-flops are clocked
  from the start, so that a change wires only their data pins and never the
  tree. In the tile their clock pins go on the clock root at insertion, and
  the tree builder balances them with the registers. At the top they join
  the leaf net of their nearest register once the slot trees are built: on
  the slot trees, 176 flops spread over the die stretched the trees and
  moved every register's aim, which cost the port-to-clock-gate path 13 ps
  of setup and added 470 hold buffers at the tree stage (run
  ``top-spares-1``). Their D, SI and SE pins are tied low, which keeps them
  off the chains; a later metal change can still stitch a used one into a
  chain through SI and SE. The flip-flops are not held, since a held
  flip-flop stops the tree builder.
* The tile's 62% start counts the synthesized netlist only: spares come
  after global placement and do not size the core.

``make spare-check`` measures both levels on the final layout: spares by
type and cluster, the count against the layout's own cells, the reach from
every placed cell to the nearest complete cluster, with the synthesized
cells and those added after synthesis reported apart, the tie-offs, and
that no spare output is connected.

Metal-only ECO
~~~~~~~~~~~~~~

A change of function after release is written into rtl/ as any RTL change,
and the stage ``make eco-metal LEVEL=tile|top`` turns it into new wiring of
the released layout's spare cells. The release's layout is the base: ``make
base`` builds it again from the release's own commit (taken out of git into
``build/base``, with that commit's scripts and make targets), and ``make
base-check`` holds it to the digests recorded in runs/base_layout.sha256.
Since release 2.0 the base is release 2.0 (commit ``ceb72e2``), whose
digests were recorded from the release's own build (``make-signoff-18``)
and equalled a base build from its commit (run ``base-2-0``). The stages
run at its period, 769 ps, and with its tile synthesis options, and a
change of the top starts from the top's final database, which holds the
SRAM hold stage's buffers; the tile's starts from its ECO round's.

#. The level is synthesized from rtl/ with the release's own script,
   settings and choices. The release's RTL must first synthesize to the
   base's netlist byte for byte, so that the new netlist keeps the structure
   of the logic that the change leaves alone. The new netlist is the
   change's reference.
#. The base's netlist and the new one are simulated on the same random
   words at every register output and input port, in functional mode. The
   registers and output ports whose next state differs, and every end that
   a new register reaches, are the changed ends. Their fan-in cones are cut
   at nets that the base already carries with the same function and the
   same supporting registers and ports, and what is left is the patch.
   Equal words are not enough for a match: each is held for every value
   of the two cones' joint leaves where there are at most 20, else by an
   SMT solver over the cones (z3), else, where the solver gives no answer,
   on 262,144 random words of the leaves. The words alone had taken
   release 1.2's load of ``K`` (reset, or a taken beat to 241) for the
   load of ``P`` (the same to 244), since no word met such a beat (run
   ``top-metal-1``). Where several nets of
   the base carry a cut's function (the buffers of a tree), the cut takes
   one with at least 60 ps of setup slack at SS in a router session on the
   base, and among those the one that grows least.
#. Synthesis maps the patch onto the spare masters, counted over every
   cluster within the spare reach of the patch's ends. Each gate takes the
   nearest free spare of its master, and the gates then move between free
   spares of their masters, and swap, while that shortens the wiring, a net
   within a tenth of the 80 um limit weighing twenty-fold. A new register
   takes a spare flip-flop, SE held low and its output inverted. Every end
   that the used spares reach is held to the new netlist in the same way
   before routing and again on the routed netlist.
#. At the top, every SRAM input whose hold at FF lies under the target of
   +3.0 ps plus 1.0 ps of margin, timed on the base as sign-off extracts it
   (OpenROAD's extractor, which gives sign-off's own SPEF), takes the
   nearest free spare buffers in front of it, up to two (runs/sram_hold.rst).
#. In the router the used spares leave their ties, the changed ends move to
   the patch's nets, and only the touched nets are routed again (incremental
   global route, then detailed route) with every cell in place; the old
   logic stays and drives nothing. The stage refuses a result in which any
   cell was added, removed, resized or moved (seen to refuse a cell moved by
   one site, ``make eco-moved-test``), and writes the DEF, netlist and GDS
   as the final stage does. The patched tile's timing views are written one
   corner a session, and the top's change reads them and takes the patched
   tile's GDS into its own.
#. Each level's sign-off configuration (signoff/banjul_tile.toml,
   signoff/banjul_det.toml) is then the patched layout with every check,
   the new netlist as its reference, and a frozen comparison with the base
   (Release 1.3 below). The layouts that the flow makes from rtl/ on every
   layer keep configurations of their own (signoff/banjul_*_flow.toml), for
   CI's early check and for a release on new base layers.

The stage's own checks are a filter: random words can miss a change that
shows only under a rare condition. The sign-off of the change is the
judge, with its equivalence proof against the new netlist and its
comparison with the changed RTL. A change that needs more than the spares
near it, or a net longer than the 80 um that a spare drives unrepeated
(the stage refuses it before routing), does not fit this stage and goes to
a new layout of the base layers.

Release 1.3: the prior weight in metal alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds the prior weight ``P`` (Configuration beats, Set loading,
Branch metric) to release 1.2 (commit ``3650efe``) and keeps its base
layers at both levels. The change's logic at each level, from the stage's
difference of the two netlists and its assignment (runs/eco_metal.rst,
``metal-tile-6`` and ``metal-top-4``):

=====================  ==========================================  ==========================================
                       tile                                        top
=====================  ==========================================  ==========================================
changed ends           the bonus registers of the three BMU        word 6's bit 5 at the set loader's bus
                       lanes, 18 bits                              register
new registers          ``P`` of each bank (word 6, bit 5)          the global ``P`` and the loader's copy
patch                  45 gates of the new netlist, 43 cut nets;   13 gates, 25 cut nets; 21 gates and 2
                       70 gates and 2 flip-flops on the spare      flip-flops on the spare masters
                       masters
clusters               09 (20 spares), 03 (18), 04 (15), 08 (10),  47 (10), 79 (9), 06 (4), around the hub
                       10 (5), 01 (4), around the BMU lanes        and the set loader
longest added net      67.7 um                                     54.2 um
hold at SRAM inputs    -                                           one BUFx2 of cluster 57 in front of lane
                                                                   1's sample SRAM ``we_in``
=====================  ==========================================  ==========================================

The halved bonuses are kept as nets in the RTL (``keep``), so that the
patch starts from release 1.2's wires for them and adds only the quartered
bonus and the weight's select, which comes last since the bank select
arrives late.

Metal layers. A touched net is routed again as a whole, so the change
takes every layer that its nets already use. At the tile 12 of the 112
touched nets run on M5, so the change may use M1 to M5 and V1 to V4, every
metal layer of the tile, and the tile holds none of its own. At the top 30
of the touched nets run on M6 and 15 on M7, so the change may use M1 to M7
and V1 to V6, and V7, M8, V8 and M9, which carry the supply alone, are
held. Each level's ``[frozen]`` section names those layers, with base
layers, pins, pin order, outline, ports and the clock tree, against the
rebuilt base. The supply also runs on layers that the change may use (the
M1 and M2 rails and the straps on M5 at both levels, on M6 and M7 at the
top), which the frozen comparison does not hold, so ``make supply-check``
holds each level's supply wiring (the DEF's special nets) to the base's,
shape for shape.

Spare check after a metal-only change. Used spares leave clusters
incomplete, so ``make spare-check-eco`` holds a patched layout to its base
by this rule, fixed before the change was made:

* every spare and tie of the base stands in the patched layout with the
  same master, place and orientation;
* a spare whose inputs all sit on its cluster's tie nets and whose output
  is open is free, every other is used, and the used spares are exactly
  those that the stage lists (the patch's and the hold buffers'), so that
  none is taken by accident and none listed is left free;
* free spares keep every input on their own cluster's ties and no output
  connected, and every spare flip-flop keeps its clock net of the base;
* the level's free spare gates stay at or above spare_min_gates (480 in
  the tile, 440 at the top);
* reach is judged on the base, where every cluster is complete; after the
  change the reach to the nearest complete cluster is reported, not barred,
  with the spares used and left by cluster and by region.

Speed grade 1300
----------------

A second grade of the block runs at 1300 MHz (769 ps) for a drive of
2.6 Gbit/s per actuator: two actuators and two detection passes give
10.4 Gbit/s at one LLR per tile per cycle. Release 2.0 lays out every
layer anew with release 1.3's function, closes it at 769 ps, and signs
the same layout off at both grades.

What stays and what changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the boundary nothing changes: the outline and notch, the pins and their
order, the port budgets in ns (330 and 420 ps at the top, 160 and 100 ps at
the tile), the valid/ready behaviour, the latency bound of 280 cycles and
the memories. The budgets stay absolute because the iteration buffer's
clock-to-output and the wire to the decoder do not shrink with the clock.
Inside, synthesis, the threshold voltages, both clock trees, the spare
cells, the hold repair at the SRAM inputs and one enable in the input
buffer change. The pins stay because both floorplans place every signal
pin from the tables of release 1.1 after the pin placer
(``flow/pins_from_table.tcl``): with the same bands and orders the placer
had placed 361 of the tile's pins and 191 of the top's anew for the new
netlists (run ``make-signoff-16``).

===========================  ==========================  ==========================
item                         1200 MHz grade              1300 MHz grade
===========================  ==========================  ==========================
period in ``func``           833 ps                      769 ps
period in ``shift``          10 ns                       10 ns
port registers' window       41.65 ps (5%)               38.45 ps (5%)
SRAM power for analysis      2.0 and 1.0 mW              2.17 and 1.09 mW
static IR, tile and top      0.6% and 2.4%               0.6% and 2.4%
throughput goal              9.6 Gbit/s                  10.4 Gbit/s
configurations               ``banjul_tile``,            ``banjul_tile_1300``,
                             ``banjul_det``              ``banjul_det_1300``
===========================  ==========================  ==========================

Each configuration includes exactly one limits file, the specification's
for its grade, and a common file of its level that holds no limits. Both
grades name the same layout files, which ``make grade-layouts-test``
holds. The functional constraints take the period from
``CLOCK_PERIOD_PS``, which each configuration's ``func`` mode sets and
which make exports as 769 for synthesis and the flow. The 1300 grade's
throughput is the bench's figure over 1.2 and over the period in ns
(9.6 / 1.2 / 0.769 = 10.40 Gbit/s), and its workload runs the bench at
0.769 ns, so that power and IR are the grade's.

Closure by path class
~~~~~~~~~~~~~~~~~~~~~

Release 1.3's layout was timed at 769 ps with sign-off's extraction
before any change (run ``grade-baseline``, runs/grade_1300.rst). Setup at
SS, worst slack and missed endpoints of each tile and of the top:

==============  ==================  ==============================================
class           release 1.3 at      fix
                769 ps
==============  ==================  ==============================================
BMU             -40.8 ps, 313       synthesis at 769 ps, the bank select in
                                    eight register copies, SLVT by slack
LLR combiner    -40.8 ps, 142       synthesis at 769 ps, SLVT by slack
ACS control     -20.6 ps, 101       synthesis at 769 ps, SLVT by slack
loops           +9.9 ps             none; SLVT by slack where a loop misses
tile ports      over +30 ps         none
top ports       -45.8 ps, 103       ``in_valid`` off the data enables, the LLR
                                    load on the outputs alone, SLVT by slack
SRAM paths      over +30 ps         hold on sign-off's extraction (below)
spine, scan     over +30 ps         none
==============  ==================  ==============================================

In the tile the BMU, combiner and ACS control paths start at registers
that see the clock 36 to 39 ps after the registers that they feed: most
of it is the 5% derates on about 230 ps of tree on each side, the rest the
depth of a clock gate's branch. Synthesis at 769 ps restructures the
distance and carry logic, and the tree builder's own moves of registers
between clock nets take up part of what is left. A BMU pipeline stage is
not taken, since it would move the tile's port timing in cycles, which the
locked tile bench holds.

The bank select is held in eight register copies (RTL, after the freeze).
Each BMU lane picks its 384 parameter bits and its prior weight between
the two parameter sets by the step's bank bit, which one register drove
through 74 ps of buffers; the tile's worst paths at 769 ps ran from it to
the first stage's error registers (run ``pins-1``, +6.4 ps routed). Each
copy now picks two patterns' parameters. The copies load together in the
same cycle, so no port moves in cycles, and the locked benches, coverage,
mutants, gate simulation, equivalence and the RTL match pass on it. With
the copies the tile routed at +8.4 ps with 18.1% SLVT (run
``tile-bank-1``), and at +21.2 ps with 22.7% once SLVT went by a margin of
20 ps (``tile-bank-2``); sign-off's timing at 769 ps read +30.7 ps of
setup and +7.5 ps of hold. Buying speed with area instead took the tile
from 46,808 to 52,433 cells for +15.3 ps (repair priced at 30% of area
for 1% of period, run ``tile-price-2``), over the placed-cell target, and
the tree builder's skew on purpose did not pay in its own trial (runs
``tile-skew-1`` and ``-2``).

The tile is synthesized without the layout margin and with SLVT priced at
15% over LVT, so that its scanned netlist fills 62.1% of the frozen
outline (5,473 of 8,813 um2). With the default margin of 5% it filled
66.1%, outside the rule of 62% within one point.

Threshold voltage (design review G4). Repair keeps each cell's threshold
voltage: left free, it took the tile to 48.1% SLVT. In the clock-tree and
global-route stages of both levels the cells on the paths under 20 ps (the
tile) or 5 ps (the top) of setup slack take their SLVT twin instead, 50
endpoints a round, up to 27%
of the level's cells (``flow/vt_by_slack.tcl``), under the limit of 28%
at each level and in total. SLVT so goes where the slack is short, never
to whole units.

Top ports (design review G2). With absolute budgets the port paths pay
the 5% derates on the whole tree: the input delay counts from the late
mean of about 600 ps at SS and the register is clocked early, which takes
about 60 ps of the period; at FF the same derates ask about 50 ps of data
delay for hold, which hold buffers give at about 2.5 times that at SS. We
decided before the layout runs:

* ``in_valid`` meets three registers. The input buffer's data registers
  load whenever their full flags allow, with or without a beat, and the
  flags alone mark a beat held, so no data enable depends on
  ``in_valid``. The ports' cycle behaviour is unchanged, which the locked
  top bench holds. In release 1.3 ``in_valid`` fed the enables of all 224
  data registers through a buffer tree and hold buffers, 202 ps of buffers,
  and 98 of them missed at 769 ps (runs ``grade-baseline`` and
  ``top-1300-1``).
* The LLR stream's load of 20 fF is set on its outputs. The constraints
  had put it on ``out_ready`` too, an input, whose driver then spent 69 ps
  on the way to the output register's clock gate (sign-off's ``sdc`` check
  passes with the load on the outputs alone, run ``grade-baseline``).
* The port registers stay at the hub next to the pins, with at most two
  gates in front of them, and those gates take SLVT by slack.
* A shorter insertion at the top. The top's registers trail the tile pins
  by the tile's own tree, and the pins are reached over the trunk's 790 um
  at about 0.3 ps/um; the registers' aim is set by the tiles (575.7 ps at
  SS against 522.7 ps by the top's own registers, run ``top-1300-2``). The
  tile's tree was built again with larger buffers, larger sink clusters
  and copies of its clock gates (run ``tile-1300-1``), and none moved its
  230 to 244 ps by more than 7 ps. Larger trunk buffers and shorter stages
  made the aim later; wider trunk wires brought it 20 to 34 ps earlier by
  the estimates (runs ``top-trunk-1`` to ``-4``), but routed, the
  registers came later and spread wider (three times the width: 609.0 ps
  and 42.1 ps of skew at SS, run ``top-1300-8``, against 604.3 and 34.0 ps
  at twice, ``top-1300-5``), and at four times the ECO round's hold
  buffers no longer routed (``top-1300-3``). The trunk stays at twice the
  width.
* The trunk forks with a buffer for each way. One buffer at each fork had
  driven the three arms, or a group's three branches, over one net, which
  the router reached through shared pieces of unequal length: the arms'
  first stages came 258.6 to 271.8 ps at SS and the slots 20 ps apart
  (run ``pins-1``), which the taps, aimed on the estimates, did not see.
  With a buffer for each way beside the fork the routed registers' mean
  came 75 ps earlier and their skew fell to 25.1 ps (run ``top-fork-2``,
  528.9 ps at SS, against 604.3 ps and 34.0 ps in ``make-signoff-16``).
  The trunk's nets are held to M6 and M7, and the three slots of the arm
  around lane 6, which routed 8 to 9 ps later than the estimates with the
  layers held (``top-ports-2``), aim that much earlier (``arm_routed_lag``).
* Port registers ahead of the rest. An input's path pays the derates on
  the whole tree twice: at SS in setup, and at FF in hold, which the hold
  buffers give at about 2.7 times their delay at SS. With the shorter tree
  the port paths still swung between +10.8 and +22.0 ps at sign-off from
  one run to the next (``top-fork-2`` and ``-3``), behind up to five hold
  buffers. The 229 registers that take ``in_*`` and ``out_ready`` hang on a
  root of their own, 5 ps ahead at SS and 3.5 ps at FF, within the port
  window of 38.45 ps and the top's skew bound; the paths into them give up
  as much setup and the paths out of them as much hold, which they have.
  At 15 and 10 ps (``top-ports-1``) and at 10 and 7 ps (``top-lat-2``) the
  furthest of them routed far enough ahead to set the top's skew, 37.4 and
  32.9 ps; at 5 and 3.5 ps the skew is 27.5 ps (``top-lat-3a``).

Clock bounds at 769 ps
~~~~~~~~~~~~~~~~~~~~~~

The bounds of Clocking, Budgets are restated for the 1300 grade. They are
set before the runs that judge them and hold at both grades, since the
layout is one; ``make clock-tree`` judges them on the routed layout with
extracted parasitics.

===========================================  ==========  ==========
bound                                        SS          FF
===========================================  ==========  ==========
tile register skew                           30 ps       30 ps
top register skew, spare flops included      30 ps       30 ps
top port registers from the mean of all      38.45 ps    38.45 ps
register clock slew at the top               50 ps       50 ps
tile mean insertion delay                    230 ps      140 ps
top mean insertion delay                     600 ps      400 ps
SRAM clock lead on its writers' mean         20 to 90    20 to 90
                                             ps          ps
tile register mean behind the top's          6 to 36     7 to 35
registers at its ports                       ps          ps
===========================================  ==========  ==========

* Port registers. The window is 5% of the period, 38.45 ps at 769 ps
  (41.65 ps at 833 ps). With every register within 30 ps of every other,
  each lies within 30 ps of the mean, which leaves 8 ps for the spread of
  the hub's own registers about the mean.
* Top skew and clock slew (finding X3). The spare flip-flops hang on
  leaves of their own, aimed like the registers, so they no longer stretch
  the registers' leaves; release 1.2 read 34.3 ps of skew and 56.2 ps of
  clock slew at a spare flop, and 29.0 ps of skew without them.
* Insertion delays. The tile's tree is 219 ps at SS and 128 ps at FF on
  the new layout (run ``tile-1300-2``), 16 and 8 ps longer than release
  1.3's, and the top's registers are aimed by the tiles. The targets of
  release 1.2 are kept as the bounds. The routed top read 604.3 ps at SS
  and 400.7 ps at FF (run ``top-1300-5``), over them, and its registers
  spread over 34.0 ps at SS. With the trunk forked a buffer a way, the port
  registers ahead and the arm's lag it reads 541.7 and 362.9 ps, and 26.3
  and 22.8 ps of skew, spare flops and port registers included (run
  ``top-ports-3``). Each path
  between slots pays 5% of 2 x (600 - 170) ps, 43 ps, at SS, and up to
  30 ps of skew, which leaves 17 ps of the 90.4 ps that the placed top
  holds with ideal clocks (run ``top-1300-2``).
* SRAM lead. The longest SRAM inputs held 145 ps of setup at 833 ps with
  leads of 28 to 53 ps; at 769 ps, 64 ps shorter, a lead of 90 ps would
  leave them about 19 ps (145 - 64 - (90 - 28)), an estimate on the
  typical-only views, so the window stands.
* Tile lead. The window follows from the tile's port budgets, which are in
  ns and do not change, and from kit figures, so it stands.

Static IR and power by grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 3% static budget per rail is split 0.6% in the tile and 2.4% at the
top at both grades (design review G1), since the two drops add and the tile
measured 0.33% in release 1.3. The top's drop is limited by the tiles' own
supply pins (runs/top_ir.rst, run ``top-ir-note``): the IR check draws each
tile pin's 2.0 mA at the pin's middle, where no M6 strap lands, and about
three quarters of the top's worst drop (10.4 of 13.7 mV on VDD) runs along
that 0.12 um M5 pin; the mesh from M7 up and the feed points hold 1.6 mV.
The next grid change moves the M6 strap pair onto the tiles' pin middles
(offset 4.668 um in place of 1.2 um), which the note's model puts at
about half the tiles' drop. Release 2.0 keeps release 1.3's grid, so that
the layout's supply differs from release 1.3's only where the cells do.

Each grade is held to release 1.3's power: at 1300 MHz the energy per bit
at most 5% over 43.2 pJ/bit (414.8 mW at 9.6 Gbit/s), so at most 471.7 mW
at 10.4 Gbit/s, and the top's own power at most 52 mW; at 1200 MHz the
total at most 5% over 414.8 mW (435.5 mW) and the top's own at most 48 mW.
The SRAMs count 2.17 and 1.09 mW at 1300 MHz (2.0 and 1.0 mW at 1200 MHz).
