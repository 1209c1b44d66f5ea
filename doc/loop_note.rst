Recursion loop timing at SS
===========================

Each tile holds three ACS arrays (forward, acquisition, backward). Each array
feeds its 256-bit metric vector back through the trellis permutation every
cycle: add, modulo compare, select. The architecture keeps this loop to one
cycle of 833 ps with no look-ahead, so it is the path that decides whether
the tile closes.

The figures below are the worst metric-register-to-metric-register path of
each array in the routed tile of run ``tile-layout`` (runs/), at SS (0.63 V,
100 C) with the functional constraints: 5% derates on cells and nets, 25 ps
setup uncertainty, propagated clocks. Parasitics are the router's own
extraction with the kit's rules, not the sign-off command's, so the figures
are the flow's and will be replaced by the sign-off run's.

=================  ======  ==========  ==========  ===========
array              slack   cell delay  wire delay  cell share
=================  ======  ==========  ==========  ===========
forward            +111.4  668.8       3.6         99.5%
acquisition        +93.0   678.7       3.7         99.5%
backward           +85.0   684.7       6.0         99.1%
=================  ======  ==========  ==========  ===========

Times are in ps. Cell delay counts the clock-to-output of the launching
register and every gate up to the capturing register's input, and wire delay
the wire to each input pin along the path.

* The permutation costs almost nothing in wire. No loop path spends more
  than 6 ps in wire, against the 150 ps that the plan reserved for it.
* The forward loop is a four-way modulo maximum (two compare levels, run in
  parallel as six pairwise compares) followed by an 8-bit add of the branch
  metric. The backward loop is a two-way compare whose branch-metric
  difference is formed outside the loop, then a select of the two sums.
* The slack left, 85 ps and more, is larger than the clock tree skew inside
  the tile (22.5 ps at SS), so the loop does not bind the tile.

Not yet measured: the same paths after the sign-off command's extraction, and
at the fast corner for hold. The hand-off takes the figures from the final
sign-off run.
