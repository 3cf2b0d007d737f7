Power of the test modes
=======================

The chip's supply must cover the largest power that the macro draws, and
the sign-off's power check measures only the workload. Release 1.6 adds the
memory self-test, in which the nine SRAMs are accessed in every clock at
148.5 MHz while the pixel pipeline and the tiles stand idle, and the scan
chains shift at 25 MHz on both clocks in test. We computed the power of both
at the typical corner on the final layout of release 1.6 (R22), with the
tiles as their own netlists and every pin at the activity of a gate-level
run:

===============================  ======  =========  =============  =======  =========  ============
Operation (typ, 1.20 V)          Run     Power      Current        Tiles    SRAMs      Top's own
===============================  ======  =========  =============  =======  =========  ============
workload, sign-off of R22        F90     215.43 mW  179.5 mA       113.36   54.77      47.30
memory self-test, 148.5 MHz      W7      89.13 mW   74.3 mA        1.97     68.76      18.40
scan shift, 25 MHz, random data  W8      61.67 mW   51.4 mA        37.89    5.51       18.27
===============================  ======  =========  =============  =======  =========  ============

The parts are in mW. The tiles take 52.6% of the workload (each at the
18.893 mW of its own bench, F85), 2.2% of the self-test and 61.4% of scan
shift. The workload stays the largest by far, so a supply sized for it
covers both test modes. Release 1.5's figure was 214.77 mW (F86), and the
sign-off of R22 (F90) gives 215.43 mW.

Method
------

``flow/lib/activity_power.tcl`` reads the top's final netlist and the
tile's, links the six tiles under the top, and reads each level's own SPEF,
the tile's once for every instance (``read_spef -path``). The cells take the
typical Liberty, and the SRAMs a copy of their typical view with the
clock-to-output arcs made combinational, as in the sign-off's power run.
The activity comes from a VCD, read for the design's scope, whose first and
last time stamps bound the window. The clocks are defined only while the VCD
is read and are then deleted, so every clock pin, gated ones included,
counts at its own toggles in the run. The script fails when more than 1% of
the connected leaf pins have no activity from the VCD, when a clock does
not toggle at the rate given for the run, or when the instances' power does
not add up to the report's total. It writes ``build/power_modes/NAME.rst``
with the inputs, the total and the split by tile, SRAMs, the top's own
instances and clock domain, and a table of every instance.

``flow/activity_power.mk`` runs the gate-level benches on the final
netlists with the kit's cell models and the SRAMs' functional model, then
the script:

========================  ======================================================================
Target                    Run
========================  ======================================================================
``power-scan-shift``      ``tb/scan_shift_power_tb.sv``: ``scan_mode`` and ``scan_en`` at 1, both
                          resets high, both clocks at 40 ns in phase, random bits into all 20
                          chains. A fill of 1,000 cycles (the flow's chain limit) must leave no
                          ``scan_out`` unknown, and the window is the next 1,000 cycles, from a
                          falling edge to a falling edge.
``power-selftest``        ``tb/mbist_power_tb.sv``: resets, SETTINGS written and held, then two
                          runs of one background (MBIST_CONTROL 0x101). The first is checked:
                          ``done`` and ``pass`` read 1, no SRAM fails and ``s_axis_tready`` is low
                          for exactly 2,568 clocks. The second is dumped over its first 2,560
                          clocks, the access phase.
``power-workload-check``  the sign-off's activity tables instead of a VCD (below), against the
                          sign-off's ``power_mw`` within 1%
``power-modes-cases``     the bad inputs, on the scan-shift VCD
========================  ======================================================================

In the RTL the SRAMs are accessed in the first 2,560 clocks of the 2,568
with ``s_axis_tready`` low, every SRAM in every clock, and half of the
accesses are writes. The VCD of W7 shows 23,033 accesses in the 23,040 SRAM
clocks of its window. The 7 others are all at the window's last edge, where
the enable falls in the same time step and the VCD happens to list it
before the clock.

The runs of R22 were made with ``POWER_LAYOUT`` set to its folder, W11 with
``POWER_CHECK_TOP_RUN`` set to its sign-off run, and W1, W4 and W5 on
release 1.5's build. W2, W3 and the layout tool's runs called the script
with settings of their own.

Calibration
-----------

The sign-off counts each tile at the activity of the tile's own bench, and
no run of the top gives that, so the workload's check reads the sign-off's
activity tables of both levels, the tile's under each instance's name.
With the flow's final SPEFs it comes 0.65% above the sign-off on both
layouts:

======  ======  ====================  ===========  ============  ==========
Run     Layout  Parasitics            Sign-off     Script        Difference
======  ======  ====================  ===========  ============  ==========
W1      R21     flow's final SPEFs    214.768 mW   216.170 mW    +0.65%
W2      R21     sign-off's typ SPEFs  214.768 mW   215.607 mW    +0.39%
W11     R22     flow's final SPEFs    215.428 mW   216.824 mW    +0.65%
======  ======  ====================  ===========  ============  ==========

The top's own cells and the SRAMs agree within 0.06 mW (101.47 mW against
101.41 mW in W1). The rest is the tiles, 18.90 to 19.23 mW each against
18.893 mW. In the flat design each tile's output buffers drive the top's
wires, where the tile's own run loads them with 0.05 pF. ``u_tile1`` and
``u_tile4`` read within 0.01 mW of the tile's figure and the other four
0.31 to 0.34 mW above it, all of it in the output buffers.

The VCD route was checked on the workload too (W3), with a gate-level run
of the top's bench (``+test=workload``, seed 1, 478 pixels passed) dumped
over the whole run by a dump module of its own, which is not kept. The top's
own cells and SRAMs read 101.34 mW, 0.13% below the tables of W1, and the
tiles, now at the workload's activity, 8.81 to 9.12 mW each, where the
replay of each tile on its own (P2) gives 8.63 to 8.81 mW with 0.05 pF on
its outputs. The total is 155.46 mW.

Scan shift
----------

Every flop of the macro shifts, and every clock gate is open, so most of the
tiles' logic moves with random data and the tiles take three fifths of the
power. The SRAMs are clocked on every shift edge and take their enables and
addresses from scan flops, so about half the shift cycles access each SRAM
at random:

======  ======  ====================  =========  =======  =====  =========
Run     Layout  Data                  Power      Tiles    SRAMs  Top's own
======  ======  ====================  =========  =======  =====  =========
W4      R21     random, seed 1        59.73 mW   37.88    5.48   16.38
W5      R21     random, seed 2        60.08 mW   37.80    5.88   16.40
W8      R22     random, seed 1        61.67 mW   37.89    5.51   18.27
W9      R22     random, seed 2        61.98 mW   37.80    5.90   18.29
W10     R22     toggling each cycle   84.48 mW   50.38    6.71   27.39
======  ======  ====================  =========  =======  =====  =========

The self-test's logic adds 1.9 mW to the top's own cells in shift, of which
0.52 mW is ``u_mbist`` and 0.39 mW the self-test registers in ``u_apb``, and
the rest clock tree and repair buffers. Data that flip every flop on
every shift (``POWER_SHIFT_DATA=toggling``) bound patterns with more
transitions than random ones, at 84.48 mW (70.4 mA). Shift power is almost
all dynamic (0.028 mW of leakage) and scales with the shift rate, so random
data would reach the workload's 215 mW only at about 87 MHz, and toggling
data at about 64 MHz. The shift constraints time 40 ns.

Memory self-test
----------------

The nine SRAMs take 68.76 mW, against 54.77 mW in the workload, because
every SRAM is accessed in every clock and half the accesses are writes
(55.1 pJ against 37.8 pJ for a read). The controller ``u_mbist`` takes
0.57 mW, and the tiles 0.33 mW each, with their clock gates shut. All
backgrounds make the same accesses, and every write-data and read-data bit
alternates between a background and its complement in each, so one
background stands for a run. A run of seven (``POWER_SELFTEST_BACKGROUNDS=7``,
17,920 clocks, W6) gave 89.07 mW, 0.07% below W7.

The layout tool's power report
------------------------------

On the same netlists, SPEFs and activity the layout tool's own power report
still reads low:

==================  ==========  ===========  ==========
Inputs of           OpenSTA     Layout tool  Difference
==================  ==========  ===========  ==========
W1, workload        216.17 mW   193.59 mW    -10.4%
W1, ``u_tile1``     18.90 mW    16.36 mW     -13.5%
W4, scan shift      59.73 mW    51.60 mW     -13.6%
W7, self-test       89.13 mW    86.08 mW     -3.4%
W8, scan shift      61.67 mW    53.20 mW     -13.7%
==================  ==========  ===========  ==========

The gap is the flops' internal power, 31% to 36% low in every run (47.37 mW
against 69.12 mW in W1), as ``tools/README.rst`` found for the tile alone
(16.34 mW then, 16.36 mW for ``u_tile1`` now). The SRAMs and the switching
power agree within 0.3 mW and the combinational cells within 1.4%. The
report's units and clock row read right in these runs, but the power runs
stay in OpenSTA.

Bad inputs
----------

``make power-modes-cases`` rejects five bad inputs on the scan-shift VCD of
W8:

============================  =========================================================
Case                          Failure
============================  =========================================================
``scope_renamed.sed``         489,260 of 489,260 pins (100.0%) have no activity
``tile_lost.sed``             61,724 pins (12.6%) have no activity, u_tile3 dumped under
                              another name
``tile_scope.txt``            476,410 pins (97.4%) have no activity, VCD read for the
                              scope of ``u_tile0``
``func_clocks.txt``           ``clk`` toggles 5e+07 times a second, not 2.97e+08 as a
                              6.734 ns clock
``tile_spef_missing.txt``     missing tile parasitics
============================  =========================================================

With the tile's scope, 12,850 pins of the top found activity, because
synthesis gives both levels the same generated names (such as ``_13979_``).
The share limit catches that where a count of annotated pins would not.
The workload's check, run by mistake with release 1.5's activity on the
layout of R22, failed with 64,017 of 489,260 pins (13.1%) unset, and W1
fails with ``POWER_CHECK_TOLERANCE=0.5`` (+0.65% off the reference).

Left out and unchecked
----------------------

- Glitch power: every run is a zero-delay simulation, as in the sign-off.
  Random shift data through the tiles' multipliers would glitch in silicon,
  so W8 is the least certain of the three.
- Peak current: each figure is an average over its window. No current at a
  clock edge and no drop at the feeds was computed for the test modes.
- The shift rate: 25 MHz, as the constraints time it (see above for other
  rates). Capture cycles are single pulses and were not run.
- In W7 and W8 every tile is counted from its netlist at the activity of
  the run. In the sign-off's workload each tile counts at its own bench,
  about twice the activity that the workload gives it, so that figure is
  high by about 59 mW against the tiles at the workload's activity (W3).
- In shift, reads of SRAM words that no shift has written return unknown
  data. They are 0.15% of the values in W4's VCD and count as half
  transitions.
- The sign-off of R22 with release 1.5's testbench (F90) passed its power
  check but failed coverage, mutants and record. Its ``power_mw`` is the
  workload's figure above.
- W3's workload run and the layout tool's runs are one-off runs and not
  targets. The workload's check compares totals only, and no independent
  figure exists for the self-test or shift.

``make power-selftest`` and ``make power-scan-shift`` were run again from
the committed files on the same layout in the project's build (W12 and W13)
and gave the same figures, 89.130 and 61.666 mW, which the integration
notes and the README take.
