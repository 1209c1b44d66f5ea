Designed top clock distribution
===============================

Runs ``top-clock-1`` to ``top-clock-9`` replaced the stock tree at the top
with the distribution of the plan's Clocking section: a trunk of matched
stages to one drive point in each slot, and below each drive point a chain
of buffers that every sink of the slot taps by design. Each run went from
placement through the stage scripts at 4 threads. Figures marked "tree" are
the clock tree stage's own, on estimates from the kit's extraction rules;
"routed" figures are ``make clock-tree`` on the routed layout with
extracted parasitics. SRAM figures rest on typical-only views and are
estimates.

Why the stock tree had to go
----------------------------

All seven tries of runs/top_clock.rst kept the stock tree over the whole L
with taps hung on it, and none met 40 ps at SS: the branches along the
south edge were wire and the others cells, so they moved apart between the
corners. In the designed distribution every drive point is reached through
the same cells over the same wire, so that part cannot move apart, and
what lies below a drive point is short.

Runs
----

===========  ======  ============  =============  ==============  =======================================
run          where   skew SS / FF  insertion SS   SRAM lead SS,   outcome
                     (ps)          / FF (ps)      FF (ps)
===========  ======  ============  =============  ==============  =======================================
top-clock-1  tree    20.9 / 15.0   602 / 320      29 to 84,       70 um stages, 12 cells to a drive
                                                  17 to 33        point: slow; kept the structure
top-clock-2  tree    27.4 / 20.8   527 / 289      29 to 86,       140 um stages and one-stage branches:
                                                  15 to 34        the middle slot's branch cannot go
                                                                  out and back, tile pins 15 ps apart
top-clock-3  routed  25.6 / 26.1   568 / 373      22 to 51,       two-stage branches, root sized to its
                                                  5 to 37         aim; far SRAM wire 205 um, 44 ps and
                                                                  145 ps of slew
top-clock-4  routed  24.2 / 22.5   571 / 374      19 to 51,       strong first buffer on the far wire:
                                                  2 to 39         still 132 ps of slew at its end
top-clock-5  routed  25.2 / 26.7   580 / 381      30 to 47,       repeaters every 60 um to a far SRAM
                                                  13 to 37        group
top-clock-6  routed  19.4 / 21.3   565 / 372      28 to 53,       placer's own repair passes left out:
                                                  14 to 38        nine tile address nets over the slew
                                                                  limit after routing; dropped
top-clock-7  routed  33.8 / 27.2   - / 364        35 to 58,       registers aimed 12 ps ahead of the
                                                  17 to 37        tiles; hold margin 4 ps
top-clock-8  routed  34.1 / 26.6   551 / 365      32 to 60,       20 ps ahead: one slot 19 ps late,
                                                  15 to 44        its root already on the drive point
top-clock-9  routed  21.6 / 17.9   561 / 368      46 to 69,       aim at the slowest slot, tile pins on
                                                  22 to 47        the chain; committed (c0aba4a)
===========  ======  ============  =============  ==============  =======================================

What each step taught
---------------------

* Stage length. At 70 um a trunk stage took 29 ps at SS, at 140 um 42 ps,
  so three long common stages saved 75 ps of insertion. The arms and
  branches stay at about 100 and 54 um, where the routed wires of the
  slots still match.
* Long single wires are slow whatever drives them. From the chain to the
  far SRAM group of a slot (the alpha macros A and B in the west column,
  macro C in the east) 205 um of wide M6 and M7 took 44 ps and left 132 to
  145 ps of slew at SS. The same delay at FF made the lead there 5 ps.
  Repeaters every 60 um keep that path made of cells like the rest.
* A tap that shares a chain net must not load it with a long wire: a far
  SRAM buffer tapped at its group moved the registers of its slot by 40 ps
  after their own tap was set. Every tap buffer now stands at the chain.
* Aim. The tile's views put the tile's registers about 200 ps behind its
  pin at SS and 121 ps at FF. The top's own trees are slower at SS for the
  same FF delay, so no aim meets the tile at both corners closer than about
  10 ps. Aiming the top's registers ahead of the tile's cut the hold
  buffers on the paths from the tiles' output registers (1.3 um of wire)
  from 5,088 to 206, but a fixed aim left the slowest slot late. The
  registers now aim at the latest that every slot can reach, and the tile
  pins take their clock from the chain as well.

Hold buffers and cell area, before and after
--------------------------------------------

Counted by ``make cell-classes`` on the routed top after the ECO stage
(top-clock-9) against the final layout of make-signoff-3:

=============================  ================  ===========
class or group                 make-signoff-3    top-clock-9
=============================  ================  ===========
functional cells               25,129            25,102
repeaters                      32,540            31,348
hold buffers                   20,863            2,325
clock cells                    489               723
cells without taps, row ends   79,023            59,500
standard-cell area (um2)       9,489.3           8,017.3
hold at SRAM inputs            8,601             776
hold from tile outputs         9,594             206
hold into tile inputs          518               437
hold at port registers         1,861             862
=============================  ================  ===========

The hold buffers fell where the clock was their cause: the SRAM clocks now
lead their writers by design, and the top's registers lead the tiles'.
The repeaters did not fall. They carry the write data from each memory
interface register to the three metric macros of its lane, one of them
across the 96 um tile, and the read data back (15,372 at SRAM inputs,
median span 155 um), and the spine and scan wires. Placement without the
placer's early repair passes gave 29,730 repeaters but left slew faults
after routing (top-clock-6). Fewer would need a write register on each side
of the tile, which is an RTL change after the freeze.

Timing of top-clock-9 by the router's extraction: setup +5.8 ps at SS (the
``out_ready`` path into the output clock gate's enable), hold +6.9 ps at
FF, no router violation; the ECO stage found nothing to mend.

Not run: ``make clock-tree`` at global route, since it extracts from routed
wires; the clock tree stage's estimates stood in before routing.
