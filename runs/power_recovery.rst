Power recovery
==============

Release 1.2 signs off at 219.6 mW of workload power at the typical corner
(run F46, ``sylhet_dof`` after the ECO). Of that, 99.35 mW are the top's own
cells and 120.28 mW are the six tiles, each counted at the 20.05 mW of the
tile's own sign-off run F44. Note that F44 runs the tile on its own
testbench, where ``tap_valid`` is high in 82% of clocks and a stage is
clocked (valid and blur) in 68.9%. In the top's workload only 4,320 outputs
leave in 10,528 clocks, and the same enable is high in 36.3% of clocks. So
the tiles are counted at about twice the activity that they see in the top,
and every saving in the tile counts six times at the top's figure.

Where the power goes in release 1.2
-----------------------------------

The tables below are made by ``make power-breakdown
POWER_TOP_RUN=... POWER_TILE_RUN=... POWER_RUNS="F46 F44"``
(``scripts/power_breakdown.py``) from the power check's own per-instance
table, netlist, activity and Liberty of runs F46 and F44. Every figure
reconciles to the sign-off's ``power_mw`` within 0.1 mW, and the script fails
where it does not (``make power-breakdown-cases`` shows it refusing seven bad
inputs). The power check reports::

   219.6 mW on the run test=workload, mode func, corner typ_1p20V_25C
   each dof_tile counts with the 20.05 mW of its own run
   activity comes from a run without cell delays, so glitch power is left out

A clock buffer is split between units by the registers, SRAMs and tile
clock pins below it in the layout's netlist. Repair buffers and the unnamed
logic of synthesis go to the unit of their loads, or else of their driver.
The clock-pin share of a register is not in the per-instance table, so we
take it from the Liberty's internal power of the clock pin at the runs'
clock slew (63.3 ps), weighted by the states of the other pins as the power
check weights them. On the 208 registers whose data never toggles, where the
whole internal power belongs to the clock pin, this gives 98.3% to 99.8% of
the reported figure, so the share is known to about 2%. The Liberty books an
SRAM's read and write energy on its clock pin, so only the clock edges with
``A_MEN`` low count as clock, and the accesses stay in the SRAM class.

.. include:: ../doc/generated/power_breakdown_1_2.rst

What stands out
~~~~~~~~~~~~~~~

The SRAMs take 49.9 mW, 23% of the total. Their chip enable is high in
98.9% of clocks, exactly the share of clocks with an input beat, so no SRAM
is accessed in a clock where no pixel moves. But every beat reads all nine
SRAMs, and only beats of lines 8 and later of a stripe complete a window
(*Sylhet-DOF specification*, section Line store). The workload sends three
stripes of 14 lines (42 lines in, 18 lines out, from ``s_axis_tlast`` and
``m_axis_tlast`` in F46), so 5,952 of its 10,416 beats read eight SRAMs for
nothing. At 37.8 pJ a read that is 23.1 mW. In a 1080-line stripe only 8 of
1,088 lines are like that, so the product would save about 0.2 mW.

The top's clock tree has 2,592 buffers (2,569 of them named by the tree
builder) for 4,071 sinks and takes 17.2 mW. Its 1,425 leaves drive 2.9 sinks
each, and 605 buffers drive a single other buffer, as delays do (5.19 mW).
These balance the top's registers against the tiles' insertion delay
(1.42 ns at the slow corner in F44). The tile's tree has 637 buffers for
1,337 registers, 3.1 registers a leaf, and takes 4.28 mW of the tile's
20.05 mW (26 mW at the top's figure).

The window band is the largest unit of the top's own cells (26.8 mW). Its
1,706 registers are clocked on 98.9% of clocks but change on 25.7%, and
their clock pins alone take 7.4 mW. That is what a shift register costs, and
its row gates already stop it in gaps. The line store's read registers
(``data_e3``) and the ingest registers are clocked on every clock and held
by their enables, which are high on 98.9% of clocks in this workload, so
gating them would save little here. The APB's 157 registers hold: 113 of
them never change and the rest change on 0.8% of ``pclk`` edges, though
they are clocked on 87.9% of them.

In the tile every stage is already gated by valid and blur. The six gates
pass 62% to 69% of clock edges in F44. The tap multipliers, whose E6 and E7
registers are 492 of the tile's 1,337, are the largest part (4.04 mW),
followed by the three channel sums (7.6 mW together) and the clock tree.

Plan
----

The goal is at most 208.6 mW (5% under 219.6), with clock, throughput,
latency, ports and register map unchanged, the locked testbench bit-exact,
setup slack at least +0.30 ns and hold at least +0.08 ns. The tile signs off
at +0.319 ns and +0.089 ns (F34), so any change in the tile has 19 ps of
setup and 9 ps of hold to spend. The savings below are estimates from the
breakdown of F44 and F46, in mW at the top's figure (a tile's saving times
six).

====  ===================================================  =========  ===================================  ======  ======
Rank  Method                                               Saving mW  Cost in timing and area              Risk    Levels
====  ===================================================  =========  ===================================  ======  ======
1     (e) SRAM chip enable only on beats whose reads are   23         one more term into the registered    low     top
      used: the written SRAM always, the others in lines              enable in ingest, a few cells;
      8 and later and in the read-ahead beats of line 7               may fit the ingest spares as an ECO
2     (d) hold a tap's color at E7 when its coverage is    6 (3-12)   a gate or enable on ``color_e7``     medium  tile
      zero, so the Booth rows of a zero weight stay                   from ``coverage_e6``, a short path;
      still                                                           about 1% of the tile's cells
3     (a) tile tree with fewer buffers: up to 8 registers  9 (6-10)   leaf slew up to 150 ps and a little  medium  tile
      a leaf and a laxer slew aim                                     more skew against 19 ps of setup
                                                                      room; frees about 300 buffers
4     (c) clock enables on registers that hold, where      0.6        a gate per group, enables already    low     top
      the RTL has a valid or request (APB copies and                  registered
      settings; line store and ingest give 0.05)
5     (b) top tree with fewer balancing buffers once the   3 (2-5)    top re-layout from the tree on;      high    top
      tile's insertion delay is shorter                               top hold room is 20 ps at fast
6     (f) power-aware sizing and placement of signal       3          new placement and repair at both     high    both
      nets, 3% to 5% of 89 mW of register and logic                   levels
      power
====  ===================================================  =========  ===================================  ======  ======

Method (e) alone would bring the figure to about 196.5 mW, but 22.9 of its
23.1 mW come from the workload's short stripes and the chip in use would
hardly change. We would not count it alone. Methods (d) and (a) together
give about 15 mW of real saving (204.6 mW), in one new layout of the tile
with its abstract, the top's flat timing and both sign-offs again. Method
(b) then follows the tile's new insertion delay in the top. A further 0.7 mW
is there in writing without the read: the written SRAM takes 55.1 pJ with
``A_REN`` high and 48.4 pJ without, and its word can come from a bypass
register instead, at 46 registers more in the line store.

We take (d), (a) and (b), in that order of building: the taps' colors are
clocked only where the coverage is not zero, the tile's tree is built with
fuller clusters and a laxer slew aim inside the tree, and the top's tree
then balances against the shorter insertion delay of the tile's new views.
(e) is not taken, since its saving belongs to the workload's short stripes
and not to the chip in use, and (c) is worth too little for a gate a group.
(f) stays in reserve if the three miss the goal. The tile's margins of
19 ps and 9 ps are those of the kit's newer cell library, which the layout
flow read until now; the flow reads the sign-off's library from release
1.3 on, which gives back about 2% of each slow path.

The estimates of (d) rest on the share of tap-beats with zero coverage, which
the per-bit activity of ``coverage_e6`` only bounds (24% to 40% in F44). The
estimates of (a) and (b) assume that a buffer's internal power stays as it is
and that sink and wire capacitance do not change. Nothing here was tried in a
layout, and no RTL or flow file was changed. The clock-pin share was not
timed again with the data pins' activity set to zero, and glitch power is
left out, as in the power check itself.

Result
------

The release took (d), (a) and (b) and signs off at 193.86 mW (run F54),
11.7% under release 1.2 and under the goal of 208.6 mW, which
``signoff/sylhet_dof.toml`` holds as a ``[[goal]]`` on ``power_mw``. The
methods gave, at the top's figure:

=================================================  ==========  ============
Method                                             Estimate    Measured
=================================================  ==========  ============
(d) and (a), a tile: 20.05 to 17.04 mW, times six  about 15    18.05
(b) the top's tree: 17.21 to 9.31 mW of buffers    about 3     7.90
the top's other cells                              --          -0.17
total                                              --          25.77
=================================================  ==========  ============

The tile's tree fell from 4.28 to 3.00 mW with 382 buffers where it had 637
(runs F44, F51), and the colors' enables took its multipliers and channels
from 11.65 to 10.17 mW. The top's tree fell further than estimated, because
the tile's insertion delay fell from about 1.5 to 1.25 ns, so fewer buffers
balance the top's flops against it, and because its own clusters are fuller
(5.6 sinks a leaf against 2.9). The tables by unit and class are in the run
record *Release 1.3*, section Power, and the breakdown of the release is
``doc/generated/power_breakdown_1_3.rst``. (f) was not needed, and (c) and (e)
were not taken.

