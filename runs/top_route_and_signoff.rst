Top routing and sign-off
========================

Run R1 took the top from its global route (G10, with the diodes and the
scan hold repair below) through detailed routing, fill and GDS, and runs F5
to F9 are whole sign-off runs of it (``-j 8 --record``). F5 to F7 were
stopped once a check had failed that the flow could mend. They ran on the
working tree over commits 3c93c29 to 8699891, which change no input of the
layout stages (``make sylhet_dof.finish``, four threads).

Detailed routing took 17 s and ended with no violation and no antenna
fault. The final layout has 36,595 cells and macros besides 104,142 fill
cells, on a die of 3,248.64 x 1,701.00 um.

=========================  ============  ============  ============
Figure                     tree          global route  routed
=========================  ============  ============  ============
setup WNS, slow (ns)       +0.605        +0.638        +0.613
hold WNS, slow (ns)        +0.148        +0.156        +0.167
overflow (tracks)          --            31            --
router violations          --            --            0
area with macros (um2)     4,059,822     4,076,371     4,076,371
=========================  ============  ============  ============

The first sign-off run (F5) stopped at its netlist reader, since the SRAM
clock buffers had the names of their nets. F6 failed ``antenna`` at three
tile inputs (ratios 200.9, 224.3 and 266.5 against 200), because the tile's
LEF abstract carries no gate area, so the router's own check saw no gate
behind those pins. The grt stage now puts an ``sg13g2_antennanp`` beside each
of the tiles' 1,806 data inputs. F7 passed ``antenna`` and failed ``slack``
on hold in shift, from ``scan_in`` ports to the first flop of the top's own
chains (-0.053 ns at the fast corner, 3 endpoints), because the flow's copy
of the func constraints kept the scan ports' false paths, so no step
repaired those paths. The copy now keeps only their setup side.

F8 ran whole. Besides the configuration's missing crossing, allow and
retimed entries, it failed ``drc`` with 5,127 markers of M4.b (Metal4
spacing 0.21 um), each 0.205 um between a signal via's plate and the Metal4
plate of the grid's Via3 array. The tile's DEF defines a via of the same name
(``via3_4_2200_440_1_5_410_410``) with a 2.2 um plate under its Metal4 straps,
where the top's has 1.84 um, and reading the tile's GDS into the top's
replaced the top's via cell. The merge now gives each level's vias the
level's name.

F9 ran on the mended GDS, after the configuration had gained its
``[[crossing]]``, ``[[allow]]`` and ``[[retimed]]`` entries, and ended
``SIGNOFF OPEN``, with only ``levels`` open because the tile's own run is
open on its mutants::

   PASS  antenna      1 of 1 items passed, 66 s
   PASS  slack        45 of 45 items passed, 137 s
   PASS  lvs          11 of 11 items passed, 543 s
   PASS  drc          3 of 3 items passed, 1263 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF OPEN sylhet_dof (not signed off): 29 passed; open: levels

============================  ===========  ===========  ===========
Sign-off (func)               slow         typ          fast
============================  ===========  ===========  ===========
setup slack (ns)              +0.663       +1.342       +1.699
hold slack (ns)               +0.205       +0.105       +0.047
``clk`` arrival, mean (ns)    3.549        2.240        1.527
``pclk`` arrival, mean (ns)   0.771        0.484        0.325
============================  ===========  ===========  ===========

The register clocks spread over 0.415 ns, the worst port skew is 0.269 ns
in shift (limit 1.2) and 0.114 ns in func (limit 0.5), and the clock slew is
88 ps. The static drop is 0.087% on VDD, the wires are 3,912 mm long on
Metal2 to Metal5 with no open, short or router violation, and the workload
draws 228 mW at the typical corner, 174 mW of it in the tiles and SRAMs.
Not checked: density (the deck's note), and the tiles' insides at this
level, which the tile's own run covers.

======  =======================================  ==================================
Run     Stopped or failed at                     Mended by
======  =======================================  ==================================
F5      netlist reader, duplicate names          SRAM clock buffers renamed
F6      antenna, 3 tile inputs                   diodes at the tiles' data inputs
F7      slack, hold in shift from ``scan_in``    scan false paths setup-only in the
                                                 flow's constraints
F8      drc, 5,127 M4.b                          vias named by level in the GDS
F9      open: levels (the tile's mutants)        --
======  =======================================  ==================================

