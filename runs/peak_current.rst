Signal-net current and peak supply current
==========================================

Chip integration needs two currents that the sign-off does not give: the
current in the macro's busiest signal wires against their electromigration
limits, and the supply current over short windows of the workload, which
sizes the chip's decoupling. Both are reported figures, not sign-off goals.
We computed them on release 1.6's final layouts (top R22, tile T13) and the
sign-off outputs kept with them, at the typical corner (1.20 V, 25 C). The
layouts of release 1.7 take metal fill, so every target reads its layouts
from the build folder (``PEAK_LAYOUT``, ``PEAK_SIGNOFF``) and the figures
below must be made again on the filled layouts.

Signal nets
-----------

Every clock net of both levels (the DEF's nets with ``USE CLOCK``) and the
ten nets of each level whose driver toggles most in the sign-off's activity
are checked. Each transition of a net moves the charge ``C V`` through its
wires within the transition time ``t`` at its driver, so the current is
``C V / t`` for a share ``f t`` of the time, and its RMS value is

``I = C V sqrt(f / t)``

where ``C`` is the net's extracted capacitance in the sign-off's typical
SPEF plus the typical Liberty capacitance of its load pins, ``V`` is 1.20 V,
``f`` is the driver's transitions a second in the activity that the
sign-off's power check set (``build/signoff/NAME/activity/activity.tcl``),
and ``t`` is the faster of the rising and falling transitions (20% to 80%)
at the driver, timed at typical on the same SPEF with the func constraints
and propagated clocks. Clock nets that the workload leaves still, such as
the self-test's gated clocks, are held at the level's fastest clock
(2.97e8 transitions a second).

The limit is the DC limit of the net's narrowest wire in the final DEF,
with the width of the non-default rule where a segment takes it and the
layer's default width on tapered segments. The limits come from the
*SG13G2 Process Specification*, section Maximum Current Densities, for 11
years at 105 C:

================  ========================================================
Layer             Maximum DC current
================  ========================================================
Metal1            1 mA/um, and 0.36 mA for a wire of 0.16 to 0.36 um
Metal2 to Metal5  2 mA/um, and 0.6 mA for a wire of 0.2 to 0.3 um
TopMetal1         15 mA/um
TopMetal2         16 mA/um
================  ========================================================

The kit gives no AC limit, and the DC limit is the lower of the two, so an
RMS current held to it is a conservative bound. It is conservative twice
more: the whole charge of the net is taken through its narrowest wire,
wherever that lies, and within the 20% to 80% time, where a linear edge
takes the full swing in 1.67 times as long. Every signal wire of both
levels is 0.20 um wide on Metal2 to Metal5 (no signal uses Metal1 or the top
metals), so every net's limit is 0.6 mA. Patches (``RECT``) only widen a
wire and are not counted.

``make signal-current`` (J1) gives, in percent of the limit:

==========  ========================  =====  ==========================  =====  =====  =====
Level       Nets                      Count  Most used                   C pF   I mA   Use
==========  ========================  =====  ==========================  =====  =====  =====
sylhet_dof  clock, toggling           1,145  clknet_7_1_0_clk_band12265  0.221  0.342  57.0%
sylhet_dof  clock, still on workload  66     clknet_0__01012_            0.093  0.334  55.6%
sylhet_dof  busiest                   10     net1706                     0.046  0.056  9.3%
dof_tile    clock                     410    clknet_0__00004_            0.113  0.317  52.8%
dof_tile    busiest                   10     tap_data[216]               0.010  0.022  3.6%
==========  ========================  =====  ==========================  =====  =====  =====

Three of the top's toggling clock nets and four of the tile's use more than
50%, 17 and 10 more than 40%, and the median clock net 12.6% and 10.3%. Of
the still clock nets, one passes 50% at clk's rate. The nets that use most
are the roots of gated branches and long nets of the band's tree, with 0.08
to 0.22 pF. The transitions used are 17 to 179 ps on the top's clock nets
and 17 to 79 ps on the tile's. The tile's activity is that of the tile's
own bench, whose gated clocks toggle at 1.4e8 to 2.0e8 a second. At clk's
full rate the tile's most used net would reach 64% (J1's 52.8% scaled by
the square root of the rates).

The most used clock nets (J1):

==========  ============================  ======  ======  ========  ====  =====  =====
Level       Net                           Wire    Pins    Toggles   t     I      Use
                                          pF      pF      a second  ps    mA
==========  ============================  ======  ======  ========  ====  =====  =====
sylhet_dof  clknet_7_1_0_clk_band12265    0.1923  0.0288  2.97e8    179   0.342  57.0%
sylhet_dof  clknet_0__01012_ (still)      0.0235  0.0693  2.97e8    33    0.334  55.6%
sylhet_dof  clknet_leaf_24_clk_band12265  0.0894  0.0270  2.97e8    61    0.308  51.4%
sylhet_dof  clknet_0__01038_              0.0618  0.0201  2.94e8    31    0.301  50.2%
sylhet_dof  clknet_0__01037_              0.0631  0.0174  2.94e8    31    0.299  49.8%
sylhet_dof  clknet_5_3_0__01039_          0.0858  0.0261  2.94e8    60    0.296  49.4%
dof_tile    clknet_0__00004_              0.0873  0.0261  2.05e8    38    0.317  52.8%
dof_tile    clknet_0__00019_              0.0809  0.0347  1.90e8    38    0.310  51.7%
dof_tile    clknet_0__00003_              0.0495  0.0610  1.94e8    37    0.304  50.7%
dof_tile    clknet_2_0_0__00019_          0.0853  0.0261  1.90e8    37    0.304  50.6%
dof_tile    clknet_0__00002_              0.0717  0.0348  1.85e8    36    0.289  48.2%
==========  ============================  ======  ======  ========  ====  =====  =====

The ten busiest nets of each level (J1). The top's toggle on every clock
(1.47e8 a second), the tile's are its tap inputs and their input buffers:

==========  =======================  ======  ======  ========  ====  ======  =====
Level       Net                      Wire    Pins    Toggles   t     I       Use
                                     pF      pF      a second  ps    mA
==========  =======================  ======  ======  ========  ====  ======  =====
sylhet_dof  net1706                  0.0199  0.0257  1.47e8    142   0.0558  9.3%
sylhet_dof  _05511_                  0.0142  0.0251  1.47e8    124   0.0512  8.5%
sylhet_dof  net1708                  0.0143  0.0217  1.47e8    115   0.0488  8.1%
sylhet_dof  net1709                  0.0162  0.0182  1.47e8    141   0.0422  7.0%
sylhet_dof  _06687_                  0.0062  0.0102  1.47e8    69    0.0286  4.8%
sylhet_dof  u_ingest.beat_x[0]       0.0050  0.0057  1.47e8    51    0.0219  3.6%
sylhet_dof  u_line_store.x_e2[0]     0.0026  0.0059  1.47e8    44    0.0185  3.1%
sylhet_dof  u_ingest.next_column[0]  0.0019  0.0058  1.47e8    42    0.0173  2.9%
sylhet_dof  _20011_                  0.0014  0.0063  1.47e8    46    0.0164  2.7%
sylhet_dof  _20012_                  0.0015  0.0028  1.47e8    39    0.0102  1.7%
dof_tile    tap_data[216]            0.0070  0.0026  7.60e7    22    0.0216  3.6%
dof_tile    tap_data[129]            0.0056  0.0026  7.53e7    21    0.0188  3.1%
dof_tile    tap_data[175]            0.0052  0.0026  7.58e7    20    0.0180  3.0%
dof_tile    tap_data[174]            0.0051  0.0026  7.53e7    20    0.0178  3.0%
dof_tile    tap_data[36]             0.0042  0.0026  7.58e7    20    0.0160  2.7%
dof_tile    net1983                  0.0060  0.0028  7.58e7    53    0.0126  2.1%
dof_tile    net2029                  0.0035  0.0028  7.60e7    46    0.0098  1.6%
dof_tile    net1982                  0.0029  0.0028  7.53e7    44    0.0090  1.5%
dof_tile    net2105                  0.0020  0.0028  7.58e7    40    0.0079  1.3%
dof_tile    net1932                  0.0016  0.0028  7.53e7    40    0.0074  1.2%
==========  =======================  ======  ======  ========  ====  ======  =====

``build/peak_current/LEVEL.current.tsv`` lists every checked net with its
driver, capacitances, toggle rate, transition, current, narrowest wire and
use. ``scripts/signal_timing.tcl`` writes the timing of every net
(``LEVEL.timing.tsv``), and ``scripts/signal_current.py`` fails when a
checked net is missing from the SPEF, the timing or the activity, has no
wire or no transition, when the timer's wire capacitance differs from the
SPEF's by more than 1%, when a DEF line is not understood, and when any net
exceeds its limit.

Supply current in short windows
-------------------------------

The supply current is the power of a window divided by 1.20 V, with the
power computed by the test modes' method (run record *Power of the test
modes*): both final netlists flat with each level's SPEF, typical Liberty,
the SRAMs with combinational clock-to-output arcs, and every pin at the
activity of a gate-level run in that window. The tiles therefore count at
the workload's own activity, not at their bench's as in the sign-off.

The run (J2, ``make peak-current-run``) is ``tb/peak_power_tb.sv`` on both
final netlists. It writes the workload's settings (focus 400, aperture 56)
and waits for the stream side, opens its dump 40 idle clocks before the
frame, and sends the top's workload with ``tb/dof_stimulus.sv`` as the
top's bench does: one frame of three stripes of 14 lines of the mixed
scene, without gaps. Every output beat is compared with the reference model
and its latency checked. After the frame has drained it idles 40 clocks,
starts a self-test run of one background over APB and ends 64 clocks into
the run. The bench prints the time of each stripe's first beat and of the
self-test's start. The dump covers 71.4 us from 518.518 ns in 2.2 GB.

``scripts/window_power.py`` cuts the dump into windows of 8 clocks (53.872
ns) from the dump's start, a falling edge of clk, so that each window holds
whole cycles, and counts the value changes of every window. It then chooses
these windows and computes each with its two neighbours:

- the three windows with the most changes, for the largest window,
- the window after the largest rise in changes between adjacent windows,
- the window of the frame's first beat, after the idle gap,
- the windows of the first beats of stripes 2 and 3,
- the window in which ``s_axis_tready`` falls at the self-test's start.

Each chosen window is written as a VCD of its own, with every variable's
value at the window's start and the changes within it, and
``flow/lib/window_power.tcl`` reads them one after the other into one
session. Every pin's activity is cleared before each window, so a pin that
a window misses can't keep the last one's value, and each window must set
at least 99% of the connected pins and give clk two transitions a clock.
Over the 21 windows of J3 the changes and the power correlate with r =
0.973, and the three busiest windows lie within 0.1% of each other, so the
count finds the largest window.

Windows of 8 clocks (J3, ``make peak-current``):

==========================  ======  =========  ========  =======  ========  ========
Case                        Window  Start ns   Before    Window   After     Tiles
                                               mA        mA       mA        mW
==========================  ======  =========  ========  =======  ========  ========
largest window              w394    21744.086  138.83    248.94   230.06    174.00
busiest 2 and 3             w363,   20074.054  143.75,   248.76,  231.26,   174.21,
                            w852    46417.462  237.32    248.79   226.39    173.04
frame's first beats         w5      787.878    11.11     49.64    73.18     2.04
start of stripe 2           w439    24168.326  208.50    157.64   94.24     74.64
start of stripe 3           w873    47548.774  208.25    157.79   94.68     74.71
self-test run's start       w1316   71414.070  11.20     20.99    74.05     1.97
==========================  ======  =========  ========  =======  ========  ========

The largest window draws 298.7 mW (248.9 mA), the largest step between
adjacent windows is +110.1 mA, from w393 into w394, and the steep rises are
those into w363 (+105.0 mA) and w394. In each of these the six tiles go
from light work to full work (53.7 to 174.0 mW in w393 to w394) while the
SRAMs stay at 56 mW. A frame's first beats after the idle gap raise the
current from 11.1 mA to 49.6 and 73.2 mA within two windows, as the SRAMs
start (0.4 to 55.5 mW), and the tiles stay idle until the frame's first
output line. A stripe's start is a fall, since the tiles finish the last
stripe's outputs and then wait for the new stripe's first eight lines. A
self-test run's start raises the current from 11.2 mA to 74.1 mA within two
windows (+53.1 mA into w1317), all of it in the SRAMs.

Windows of one clock (J4, ``make peak-current-windows
PEAK_WINDOW_CLOCKS=1``), chosen in the same way:

==========================  =======  =========  ========  =======  ========
Case                        Window   Start ns   Before    Window   After
                                                mA        mA       mA
==========================  =======  =========  ========  =======  ========
largest clock               w3155    21764.288  255.75    260.17   253.49
most changes                w2036    14228.942  142.12    210.28   201.06
frame's first beat          w41      794.612    11.53     11.77    38.97
start of stripe 2           w3513    24175.060  211.22    210.52   196.01
self-test run's start       w10534   71454.474  14.58     39.99    74.88
==========================  =======  =========  ========  =======  ========

A single clock draws up to 312.2 mW (260.2 mA), 4.5% above the largest
8-clock window. Over one clock the changes predict the power less well (r
= 0.910): the clock with the most changes (w2036), as the tiles start on
the frame's first output line, draws less than the busiest clocks inside a
line. Of the computed pairs the largest step is +68.2 mA, into w2036. The
single clocks of the 8-clock step from w393 to w394 were not computed one
by one.

The run's mean is 151.66 mW (126.4 mA, J5, ``make peak-current-mean``),
against 155.46 mW for the gate-level run of the top's own workload (W3).
The tiles read 8.20 to 8.50 mW each against W3's 8.81 to 9.12 mW, with the
stimulus's random scene drawn anew. The largest 8-clock window is 1.97
times the run's mean and 1.39 times the sign-off's workload figure of
215.4 mW, which counts the tiles at their bench's activity.

Targets and times
-----------------

``flow/peak_current.mk`` is included by the root ``Makefile``. The times
are those of J1 to J5 and of the bad inputs on this machine, with 4
threads, beside other work. The run's VCD takes 2.2 GB and the windows of
each length about 1 GB in ``build/peak_current``.

===================================================  =====================================  ========
Target                                               Makes                                  Time
===================================================  =====================================  ========
``make signal-current``                              J1, timing and check of both levels    22 s
``make peak-current``                                J2 and J3                              7.6 min
``make peak-current-run``                            J2 alone                               23 s
``make peak-current-windows``                        J3 again from J2's VCD                 7.2 min
``make peak-current-windows PEAK_WINDOW_CLOCKS=1``   J4                                     7.2 min
``make peak-current-mean``                           J5                                     4.7 min
``make peak-current-cases``                          the bad inputs below                   5.2 min
===================================================  =====================================  ========

Of a window's time, the power takes about 17 s for a quiet window and up
to a minute for the busiest, and loading both levels about 45 s.

Bad inputs
----------

``make peak-current-cases`` runs one stage on a damaged copy of an input,
or with a setting changed, on the outputs of ``make signal-current`` and
``make peak-current``, and the stage must fail with the lines that the case
expects. All 63 cases of ``tests/cases/peak_*`` are rejected:

=======  ===============================================  ==========================================
Stage    Fails on                                         Cases (``peak_STAGE_...``)
=======  ===============================================  ==========================================
timing   a missing input or an unknown corner             tile_view_missing, corner_unknown
signal   a net above its limit (clock rule's Metal5 at    wire_narrowed
         0.02 um)
signal   a net missing from the SPEF, timing or           net_unextracted, timing_net_lost,
         activity, or without driver, transition or       driver_inactive, timing_driverless,
         wire                                             transition_lost, clock_unrouted
signal   the timer's wire capacitance 12% off the SPEF's  slow_parasitics
         (the slow corner's SPEF)
signal   a DEF that is not understood                     units_lost, nets_cut_short, net_statement,
                                                          wire_masked, rule_undefined,
                                                          layer_unknown, past_via, diagonal,
                                                          no_clock
signal   a LEF, SPEF, activity or timing table that is    lef_width_lost, spef_unit_lost,
         not understood, or too few nets                  spef_unit_unknown, spef_no_net,
                                                          activity_unparsed, activity_empty,
                                                          timing_header, timing_unparsed,
                                                          busiest_too_many
cut      the bench's log: events, result line, dump's     selftest_missing, run_unfinished,
         start, an event outside the dump                 dump_moved, event_unparsed,
                                                          result_unparsed, event_outside
cut      a VCD of another span                            window_vcd, vcd_cut_short
cut      a VCD that is not understood                     definitions_lost, timescale_lost,
                                                          timescale_ns, no_variable,
                                                          identifier_long, no_stamp, change_early,
                                                          stamp_back, stamp_unparsed,
                                                          change_unparsed
cut      windows of 16 clocks, a period of 6.7345 ns      window_long, period_fraction
power    pins without activity (100% and 12.6%)           scope_renamed, tile_lost
power    clk read as a 5 ns clock                         clock_period
power    inputs and settings                              tile_spef_missing, tile_renamed,
                                                          corner_unknown, scope_unset,
                                                          list_unparsed, list_empty,
                                                          window_vcd_gone
report   the power table                                  window_lost, current_wrong, power_zero,
                                                          other_table, unparsed
=======  ===============================================  ==========================================

Left out and unchecked
----------------------

- Every run is a zero-delay simulation, as in the sign-off, so glitches
  are not counted, and each window gives its mean current. The current
  within a clock, such as the edge of the clock tree, was not computed.
- The windows were chosen by their changes, and only 21 of the 1,324
  8-clock windows and 21 of the 10,599 single clocks were computed. The
  largest single-clock step may lie in a clock that was not computed.
- The run's scene is drawn with the stimulus's random numbers and is not
  the sign-off bench's exact frame. The idle gap before the frame follows
  the resets and the settings, not an earlier frame.
- Only typical was computed. The fast corner draws more.
- Vias and patches were not held to limits, and the per-via limits of the
  process specification were not applied. The signal nets' currents count
  each net's whole charge and no current along its tree.
- The tile's signal nets take the activity of the tile's own bench, about
  twice the workload's, and the top's take the workload's. The self-test
  and scan shift were not checked for signal current beyond the still
  clock nets held at clk's rate.

Release 1.7
-----------

On release 1.7's layouts (the clean clone's F108 and F109, R32 at the top),
``make signal-current`` (J6) gives the top's most used clock net
``clknet_8_4_0_clk_band10771`` at 0.483 mA, 80.5% of 0.6 mA, the 84 still
clock nets at most 39.3%, and the ten busiest nets at most 8.6%. The
tile's worst clock net and busiest net stay at 52.8% and 3.6%, as in J1,
since its routing is release 1.6's. The top's band tree drives longer wires than release 1.6's,
whose worst clock net was at 57.0%.

``make peak-current`` (J7) on the same layouts:

====================================  =======  ========  =========
Case, 8-clock windows                 mA       Before    After
====================================  =======  ========  =========
largest window (w394)                 253.68   141.82    234.34
a frame's first beats (w5)            50.74    11.78     74.67
start of stripe 2 (w439)              160.96   212.27    96.64
start of a self-test run (w1316)      21.69    11.87     74.81
====================================  =======  ========  =========

The largest step between adjacent windows is +111.86 mA (w393 to w394),
where the six tiles go from light to full work. Changes track power with
r = 0.974 over the 21 windows computed. The figures differ from release
1.6's J3 by under 5 mA.

Release 1.8
-----------

On the first clean clone of release 1.8 (d69f9cb), whose netlists and wires
are the release's (the later fill's clearance changes no wire, and neither
check reads the fill), ``make signal-current`` (J8) reads the top's worst
clock net at 63.0% of its wire's limit (release 1.7: 80.5%), the tile's at
52.8%, and the busiest data net at 8.3%. ``make peak-current`` (J9) reads
254.5 mA in the busiest window of 8 clocks (253.7 mA), a largest step of
+112.3 mA between windows (+111.9 mA), 50.9 mA at a frame's first beats,
161.6 mA at a stripe's start and 21.7 mA at a self-test run's start.
