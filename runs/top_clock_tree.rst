Top clock tree
==============

Runs C1 and C2 built the top's clock tree on its placement against the
tile's views from T1, on the working tree over commits 3c93c29 to 8699891,
which change no input of the layout stages (``make sylhet_dof.cts``, four
threads). The figures of C2 below are those of
the final layout (R1), which carries the same tree.

The root buffer is placed in the middle of the window band before the tree
is built. C1 then built the tree with ``-clk_nets`` naming the root's output
net and ``pclk``, as for a trunk of our own. The tree builder took that net
as the whole clock and came back with 100 levels, 9.56 to 14.80 ns of latency
and slews of 18 ns at registers (the tree builder's summary is in
``tools/README.rst``, section Log excerpts)::

   [INFO CTS-0017]     Max level of the clock tree: 100.

Without ``-clk_nets`` (C2) the builder keeps the placed root and builds
from the clock port, 26 to 29 levels deep with 2,852 buffers. It balances
the tiles' clock pins against the insertion delay of their views (1.51 to
2.00 ns at the slow corner), so the tiles' pins arrive at 1.97 to 2.00 ns and
the top's flops at 3.49 to 3.91 ns. ``pclk`` got its own tree of 49 buffers
with 14 ps of skew.

The SRAM clock pins are taken off the net while the tree is built. Each SRAM
then gets a ``sg13g2_buf_8`` just off its pin edge, fed from the tree net
whose arrival is closest to 1 ns (plus 0.25 ns for the buffer and its wire)
ahead of the flops' mean. In C1 the report of the arrivals counted the tiles'
clock pins among the flops, and in the first C2 the buffers had the names of
their nets, which stopped sign-off's netlist reader; both are mended.

From the final layout with extracted wires
(``flow/sylhet_dof/clock_report.tcl``):

==============================  ================  ================
Figure                          slow              fast
==============================  ================  ================
flops of ``clk``, mean          3.623 ns          1.571 ns
flops of ``clk``, range         3.494 to 3.908    1.516 to 1.671
tile clock pins                 1.966 to 1.994    0.864 to 0.877
SRAM clock pins                 2.467 to 2.734    1.078 to 1.193
SRAM clock, ahead of the mean   0.889 to 1.156    0.378 to 0.494
hold into the SRAMs, worst      +0.204 (u_sram4)  +0.073 (u_sram2)
ready flop against the mean     +0.009            -0.005
``s_axis_tready`` setup slack   +1.114            +1.839
==============================  ================  ================

Hold repair added 6 buffers after the tree and 883 on the global routes,
with a margin of 0.1 ns after the tree and 0.03 ns on the routes, and
placement had left -0.673 ns of hold with ideal clocks. The early SRAM clock
left no hold miss into the SRAMs at either corner, so the few hundred delay
cells in the pin channels that a balanced clock would have needed were not
needed. The ready flop sits on the main tree, 10 ps from the mean, so the
``s_axis_tready`` budget counts from its own clock.

=========================  ===========  ===========
Figure                     placed       tree (C2)
=========================  ===========  ===========
setup WNS, slow (ns)       -1.127       +0.605
hold WNS, slow (ns)        -0.673       +0.148
area with macros (um2)     4,015,258    4,059,822
=========================  ===========  ===========

The placed setup slack is with ideal clocks and before timing repair. Not
checked here: hold at the typical corner, which sign-off times.
