Top global route
================

Runs G1 to G11 routed the top on gcells after its clock tree (C2), to find
where the wires don't fit before any detailed routing. Each changed one
thing, and each was judged by the overflow of the first global route after
the tree, summed from the congestion report in tracks over the adjusted
capacity. They ran on the working tree over commits 3c93c29 to 8699891,
which change no input of the layout stages (``make sylhet_dof.grt``, four
threads, under a minute each).

G1 overflowed by 12,667 tracks, level in the middle pin channel and the
channels next to it, brightest at their east mouths, and upright in the
interface column beside the band (``top_global_route_congestion_first.png``,
red level and blue upright). The repair of design rules that followed on the
global routes then buffered 1,399 long wires with 15,736 cells, which doubled
the overflow to 24,397 and left -5.09 ns. That repair is gone from the grt
stage, which now repairs only setup and hold.

The middle channel takes the pixel input, the capture flops and the write
bus, and Metal3 carries most of its level wires, so G2 cut Metal3's capacity
by 0.15 like the layers above it instead of by half. The rest was upright in
the interface column, so G3 widened it from 300 to 420 um
(``top_global_route_congestion_interface.png``). In G4 a placement density of
0.50 spread the window's entry registers at the band's west end. Then the
overflow showed along the die's west edge beside the SRAM pairs: repair's
buffer chains from the capture logic to the west ends of the other channels
run north and south round the SRAM column, in the 10 um core margin. G5 gave
them a 20.16 um channel without cells, G8 widened it to 30.24 um. G6 and G10
eased Metal2 (0.5, then 0.4), which carries most upright wires outside the
tiles, G7 lowered the density to 0.45, and G9 kept 20.16 um at the SRAM
channel mouths free of cells, where the wires turn.

=====  ==============================================  =========  =========  =======
Run    Change                                          overflow   after      setup
                                                       (first)    repair     (ns)
=====  ==============================================  =========  =========  =======
G1     as placed, Metal2 0.65, Metal3 0.5              12,667     24,397     -5.092
G2     Metal3 0.15, no design rule repair on routes    5,772      5,718      +0.549
G3     interface column 420 um                         3,398      3,391      +0.638
G4     placement density 0.50                          1,794      1,851      +0.693
G5     west channel 20.16 um                           2,696      2,676      +0.737
G6     Metal2 0.5                                      358        389        +0.751
G7     placement density 0.45                          324        312        +0.513
G8     west channel 30.24 um                           95         156        +0.654
G9     20.16 um free at the SRAM channel mouths        52         52         +0.684
G10    Metal2 0.4                                      23         24         +0.584
G11    capture box 120 um (dropped)                    279        271        +0.610
=====  ==============================================  =========  =========  =======

G5 cleared the west edge, but its new placement crowded the interface column
again, and G11 shows how much a small change of placement moves these
figures, so the steps after G7 are within that noise. What is left after G10
(``top_global_route_congestion_final.png``) is 24 tracks in 22 gcells, 1 or
2 tracks each: along the east edge of the capture fence at x = 108 um, at the
mouths of the channels next to the middle one, and at the corner of the south
tile row. The router reports 23 gcell edges over the adjusted capacity by
23 tracks in all, every one with free tracks (its log line is in
``tools/README.rst``, section Log excerpts).

So the top lets detailed routing start at up to 40 tracks. With the diodes at
the tiles' inputs (run R1) the same spots sum to 31. The die grew from
3,098.40 to 3,248.64 um across. Not checked here:
the effect of each step on the long paths of the floorplan document.
