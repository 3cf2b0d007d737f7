Placement at six taps
=====================

Runs P3 and P4 placed both levels with six taps per tile at commit ab3095c
(``make sylhet_dof.place`` from synthesis on, four threads). This is the
placement that the trial netlist is judged by.

The tile synthesized to 15,397 cells (202,863 um2, 1,337 flops). Its outline
came out as the plan had it: (202,928 + 19,407 for the scan twins) x 1.20 /
0.58 = 460,003 um2 of core, a core of 704.16 x 653.94 um and a die of 713.76 x
669.06 um. Placed, it has 16,693 cells at 50% utilization and +0.520 ns of
setup slack, with hold at +0.254 ns.

The top synthesized to 20,622 cells and placed on a die of 3,098.40 x
1,701.00 um with 29,860 components (the six tiles and nine SRAMs among them).
Setup slack is +0.305 ns, at the divider (``u_divide.weight_e13`` into
``remainder_e14``). Hold is -0.698 ns with ideal clocks and before any hold
repair, which comes with the clock tree. The scan data paths are cut in func,
so they no longer show.

The three long paths of the plan, and the input paths, after placement:

=========================================  ===========  ===========
Path                                       P2 (8 taps)  P4 (6 taps)
=========================================  ===========  ===========
read data to the dy = +-4 entry registers  +3.265       +3.416
west tile pair to the reduction            +0.974       +3.146
east tile pair to the reduction            +0.684       +2.754
pins to the input capture                  +1.643       +1.643
input capture to the ingest                +0.755       +0.576
=========================================  ===========  ===========

None of them needs a transport stage, so the latency stays at 18 clocks and
the spare stage is kept. The capture-to-ingest path (the radius) is the
tightest of them and is watched after the clock tree.

A static drop estimate on the placed top (``flow/sylhet_dof/ir_drop.tcl`` at
the typical corner, default activity, each tile taken as 102 mW) gave 0.44%
on VDD and 0.28% on VSS against the top's share of 1.0%. This is an estimate:
the tiles' power is a setting, not their simulated activity, and the SRAMs'
figure is their Liberty's.

Not run: global routing of the six-tap top (the eight-tap top overflowed; see
run record *Placement at eight taps*), clock tree, equivalence beyond CI.
