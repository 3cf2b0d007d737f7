Sylhet-DOF testbench
====================

The testbench of ``sylhet_dof`` drives the pixel stream and the APB port and
compares every output beat with a bit-exact reference model. The model is
written from the specification alone (*Sylhet-DOF specification* and
*Sylhet-DOF interface*), not from the RTL. A second, smaller testbench checks
the arithmetic tile ``dof_tile`` on its own. Both run in Verilator with
``--binary --timing`` and print ``BENCH PASS`` as their last line when every
check of the run has passed.

Files
-----

=======================  ==================================================================
File                     Contents
=======================  ==================================================================
model/dof_model.sv       package ``dof_model``: radius, taps, coverage, weights, rounding,
                         tile sums and the stream model ``dof_stream``
tb/dof_stimulus.sv       package ``dof_stimulus``: stripe images, TVALID gaps, settings,
                         self-test words and results; package ``dof_stored_bit``
tb/sylhet_dof_tb.sv      testbench of the top level, one run per ``+test=NAME``
tb/dof_sram_model.sv     model of the line SRAM in the sign-off's runs, with the kit's
                         function and a stored bit that the testbench can change
tb/dof_tile_tb.sv        testbench of ``dof_tile``
design.json              top level, its files, clocks, resets and the twelve runs
designs/dof_tile.json    the tile and its two runs
=======================  ==================================================================

Reference model
---------------

The arithmetic follows *Sylhet-DOF specification*, section Function. For
every output pixel the model builds its 9 x 9 window from the stored lines of
the stripe, visits the 48 offsets with ``0 < dx^2 + dy^2 <= 16`` and computes
each tap's effective radius, coverage and weight. The channel sums and the
weight sum are kept in 64-bit integers, and the output is
``(2 S + W) / (2 W)`` in integer division, which is the round-half-up mean.
The distance codes are computed with integers: ``D`` is the code for which
``(2D - 1)^2 <= 256 (dx^2 + dy^2) < (2D + 1)^2``, so no square root or real
number is involved. The pass-through flag of a pixel is the prepass test of
section Prepass and bypass (some tap has ``r + 2 >= D``), and it only feeds
the model's count of passed pixels, because a passed pixel has the same output
as a computed one.

The area table is typed in from the specification. At the start of every run
the model checks it against ``round(262144 / (pi * max(re, 8)^2))``, checks
the distance codes against the table of section Taps and coverage, and
recomputes the worked example of section Example (red 307, or 0 with the tap
behind the center). A disagreement fails the run.

The stream model ``dof_stream`` takes every beat that the engine accepts and
returns the output beat that it completes, if any. It follows *Sylhet-DOF
interface*, sections Pixel output and Malformed input:

* Output pixel ``(x, L - 4)`` is completed by input beat ``(x, L)`` for
  ``L >= 8`` and ``4 <= x <= 243``. Its ``tlast`` marks ``x = 243``, its
  ``tuser[1]`` marks pixel (4, 4), and its ``tuser[0]`` marks pixel (4, 4) of a
  stripe that began with a frame start.
* A beat with either user bit starts a stripe at column 0 and line 0. It sets
  ``stream_error`` when it arrives at columns 1 to 247.
* An early or missing TLAST sets ``stream_error``, and that beat and all
  others are dropped until the next beat with a user bit.
* After ``rst_n``, beats are dropped until a frame start, without an error.
* The settings word that the core holds (``receive``) becomes the active set
  at each frame start, and ``r`` is computed at ingest with the active set.

The testbench tells the model which settings the core will hold, and it sends
the next frame start only after the handover has ended (STATUS.busy has read
0, or the reset has settled). The timing cases that the interface leaves open
therefore never occur. The one exception is ``test=reset_apb_handover``, which
starts a frame as ``presetn`` ends, before the zero settings can have reached
the core, and tells the model the value that the core must hold then.

The tile order of section Tiles and taps is derived from its rule. The taps
are sorted by ``dx`` from +4 down and then by ``dy`` from -4 up, each north
and south pair takes the next 16, and within a pair they are sorted by ``dy``
and then by ``dx`` from +4 down. The tile testbench compares the derived order
with the table typed in from the specification.

Timing of the testbench
-----------------------

``clk`` runs at the period given by ``+period_ns`` (7.41 ns by default, the
135 MHz grade's; every run of the sign-off passes 6.734 ns, the 148.5 MHz
grade's), and
``pclk`` at 20 ns with its first edge 3.3 ns later, so the two clocks drift
against each other. Every input is driven 1 ns after a rising edge and every
output is sampled at the falling edge. A netlist with zero-delay cells
therefore sees no race between the testbench and its flops.

A falling-edge count ``n`` means that a beat offered there is taken at rising
edge ``n + 1``. The latency of an output beat is the count at which it is seen
minus the count at which its input beat was seen, which is exactly 18 when
``m_axis_tvalid`` is high after edge E17 and the beat is taken at E18
(*Sylhet-DOF specification*, section Pipeline).

Checks
------

These checks are made in every run of the top level:

* Every output beat is compared with the model: ``tdata``, ``tlast`` and
  ``tuser``, for every column from 4 to 243 and every line from the first.
* Every output beat leaves exactly 18 clocks after its input beat, no output
  beat appears that the model does not expect, and every expected one appears.
* ``m_axis_tdata``, ``m_axis_tlast`` and ``m_axis_tuser`` are 0 whenever
  ``m_axis_tvalid`` is 0.
* ``s_axis_tready`` is low while ``rst_n`` is low and for at least three clocks
  after it rises, and once it has risen it stays high until the next
  ``rst_n``, across ``presetn`` too. Only a memory self-test run may hold it
  low in between (section Memory self-test).
* On ``rst_n`` the expected beats are discarded, so any output beat for a beat
  accepted before the reset fails the run.
* ``apb_pready`` is low while ``presetn`` is low.
* Every APB transfer after the resets completes without wait states and with
  the expected ``apb_pslverr``.

The runs add their own checks:

============================  ==============================================================
Run                           Stimulus and checks
============================  ==============================================================
``test=workload``             one frame of three 14-line stripes without gaps; prints the
                              figures below and needs both passed and blurred pixels
``test=gaps``                 two frames with random TVALID gaps, more of them around line
                              ends and before stripe starts, and a few long ones
``test=bypass``               bypass frames of a scene that would blur; every pixel is
                              passed, and PASS_COUNT equals the frame's output count
``test=settings``             a new random setting before each of five short frames, with
                              busy polled; a write during a frame that must wait for the
                              next frame start; two writes in a row (the second arrives); a
                              frame start with only ``tuser[0]``
``test=reset_core``           an early TLAST, then ``rst_n`` alone in mid-frame after 1, 2
                              and 4 writes in all; the rest of the frame, stripe starts
                              included, must be dropped; the next frame uses the SETTINGS
                              value read back, and STATUS reads 2 (error cleared)
``test=reset_apb``            ``presetn`` alone in mid-frame after 1, 2 and 4 writes; the
                              frame keeps its settings to the end and the next frame uses
                              the zeros that SETTINGS reads back; STATUS or PASS_COUNT read
                              just after each reset must give 0 in the core's fields; then
                              116 more ``presetn`` pulses with STATUS read back to back and
                              busy checked at the edges of *Sylhet-DOF specification*,
                              section Busy after presetn: 4 alone, 96 with ``rst_n``
                              falling 3 to 55.5 ns after ``presetn`` rises (before its edge
                              3) and 16 with ``rst_n`` falling 60 to 131 ns after it, at
                              ``rst_n`` lengths that move its rise across the clk period
``test=reset_min``            each reset of 100 ns alone and both together, started at 15
                              successive clocks across a SETTINGS handover, with traffic
                              and APB reads going on; an APB read begun as the reset ends,
                              which must complete at the third pclk edge after ``presetn``
                              rises (the second after ``rst_n`` alone), and a beat offered
                              at once; the next frame is checked with the settings read
                              back (the written value after ``rst_n`` alone, else 0); after
                              ``presetn`` the read begun as the reset ends takes SETTINGS,
                              STATUS or PASS_COUNT in turn, and a second read follows it back
                              to back, both with 0 in the core's fields
``test=malformed``            regular stripes of 9 to 13 lines back to back; an early
                              TLAST in mid-line and at column 0; a missing TLAST; a stripe
                              start and frame starts in mid-line; the output line cut
                              short; ``stream_error`` after each case, writes of 0 that
                              leave it set, the write of 1 that clears it, and a clear sent
                              with a settings handover
``test=apb``                  reset values; every SETTINGS bit; STATUS bits other than 0
                              ignored; PASS_COUNT and eight unmapped addresses (aliases of
                              the three registers among them) and six unaligned writes give
                              ``pslverr`` and change nothing; PASS_COUNT of two frames
                              against the model; a read begun during ``presetn`` waits
``test=extremes``             r = 63 everywhere at one depth, depths 0 and 1023 with radii
                              63 and 0, aperture 0, every radius along a ramp, solid colors
                              1023 and 0 under full blur, equal depths with partial
                              coverage, and focus 1023; from release 1.2 also the range
                              ends and rounding edges of section Legal range
``test=handover``             a SETTINGS write or a STATUS clear 0 to 7 pclk cycles after a
                              SETTINGS write, then STATUS read back to back from the first
                              or the second cycle after it, where busy must not read 1 again
                              once it has read 0; one to three SETTINGS writes while
                              ``rst_n`` holds the core, in two rounds, the second with one
                              more handover before each reset, where busy must read 1 until
                              ``rst_n`` rises, and the next frame with the last value written;
                              two more rounds in which ``rst_n`` falls in the access phase of
                              the first write, whose value must still reach the core; in
                              every STATUS read during these resets ``stream_error`` and
                              ``settings_held``, and a PASS_COUNT read after each, must equal
                              the values read just before ``rst_n`` fell
``test=reset_apb_handover``   ``presetn`` of 120 ns while a SETTINGS handover is in flight, at
                              17 offsets 2.5 ns apart from 18.25 ns before to 29.25 ns after
                              the pclk edge that toggles the request, each after one and after
                              two earlier writes; the frame started as the reset ends must
                              run with the value being sent (the value that the core held
                              when the reset came before the toggle) and the next frame with
                              zeros; STATUS or PASS_COUNT read just after the reset
============================  ==============================================================

The seed given with ``+seed=N`` sets the random scenes and gaps of a run.

Stimulus
~~~~~~~~

Stripes are 248 pixels wide and 9 to 14 lines tall, so each gives one to six
output lines. The usual scene has a background whose depth grows along the
line and down the stripe, an in-focus band about the focus depth (these pixels
pass), a foreground disk, a strip of random depths, and a depth step between
lines 6 and 7 that puts a sharp edge inside the output lines. Its colors mix
gradients, texture and random values. The other scenes are random pixels, a
depth ramp that gives every radius from 0 to 63, blocks of depth 0 and 1023,
a flat depth, and solid colors.

Figures
-------

The workload run prints two figures, which become the sign-off figures of
the same names with the prefix ``bench_``:

=====================  ================================================================
Figure                 Meaning
=====================  ================================================================
latency_cycles         the largest latency of any output beat, in clocks
pixels_per_clock       accepted input beats over the clocks in which the source held
                       ``s_axis_tvalid``, over the whole frame
=====================  ================================================================

The limits hold them to at most 19 and at least 1.0. The engine never stalls
the source, so the second figure is 1.0 when ``s_axis_tready`` stays high.

Legal range
-----------

Release 1.2 holds each output channel to 4..1019 (*Sylhet-DOF
specification*, section Output). From release 1.3 the model and testbench
in ``model/`` and ``tb/`` hold the range; in release 1.2 they were a patch
on a copy of the sources. The model applies the limit after
rounding to every output beat and keeps the mean before the limit and the
bypass bit in force beside each expected beat.

Every run counts the output beats whose rounded mean lay outside 4 to 1019,
by kind of beat, channel and end, which gives 18 bins. A beat is a bypass
beat when its frame runs with bypass set, a passed beat when the model's
prepass flag is set, and a blurred beat otherwise. ``test=extremes`` prints
the bins at its end, and each empty bin fails the run with a line such as
``no bypass beat with red limited low``.

Its first stage sends bands 24 columns wide at focus 400 and aperture 255.
The even bands are in focus, so their middle 16 columns pass with the center
pixel's own color. The odd bands lie 300 in front of them or behind at
r = 63, and no tap of another band reaches them, so their blurred means stay
at the band's level. Each band takes one level a channel (1, 3, 4 or 5, or
1022, 1020, 1019 or 1018) with noise of one code either way, so every
reserved code appears at the center and among the taps, and the means fall
on both sides of 4 and 1019. Two stripes run with bypass off and one with
bypass on.

The last stage sets the center colors of blurred pixels in three random
stripes so that a channel's mean lies on a rounding half or just below one,
at most one such pixel in nine columns so that their windows never overlap.
A channel sum that is one off then changes the output. This stage was added
for a mutant in the tile's carry-save counter (a constant bit inverted in one
tile's blue sum) that the first version of the range-ends stage left alive,
since it changes only about one blurred beat in ``W``. The run fails if a
channel gets no edge of either kind.

========================================  =================================================
Bins of ``test=extremes +seed=7``         Low R, G, B / high R, G, B
========================================  =================================================
blurred beats                             333, 301, 332 / 538, 566, 539
passed beats                              62, 40, 58 / 45, 66, 44
bypass beats                              46, 19, 81 / 58, 67, 51
========================================  =================================================

The figures come from ``signoff run`` of the patched bench with ``--only
bench,coverage``. ``make bench-cases`` runs ``test=extremes`` on an RTL
without the range (``tests/cases/bench_extremes_legal_range_removed.sed``),
where it fails at its first output, pixel (4, 4) of the first stripe, whose
channels leave unlimited, and two more bad inputs for the bins: the bypass
stripe left out, and no rounding edge placed.

Memory self-test
----------------

Release 1.6 adds the at-speed self-test of the nine line SRAMs
(*Sylhet-DOF specification*, section Memory self-test). There can be no
thirteenth run, so its cases ride in the existing runs, mostly at their
ends, after the checks that those runs made before. The
testbench sees a run only at the ports: the low time of ``s_axis_tready``,
the self-test registers and the frames that follow. It does not reach into
the design. In release 1.6 every failure that it checked was made by fail
injection. From release 1.7 the line SRAMs run on a model of our own, in
which the testbench can also change a stored bit (section Stored-bit
cases).

A run and its checks
~~~~~~~~~~~~~~~~~~~~

Each run follows the chip's test sequence:

1. MBIST_INJECT and MBIST_INJECT_RANGE are written, and then MBIST_CONTROL
   with ``start`` and the number of backgrounds.
2. MBIST_STATUS is read back to back with the start, so that its setup phase
   ends at the pclk edge after the write. It must read ``busy`` alone
   (0x00000001), even right after a passed or a failed run, and MBIST_FAIL,
   the syndrome and the read word must read 0.
3. The testbench counts the falling ``clk`` edges at which ``s_axis_tready``
   is low. The count must be 2,560 N + 8 clocks, or 2,560 N + 104 when the
   injection acts, with N from 1 to 7 and 7 for a field of 0.
4. The read whose setup phase ends at the eighth pclk edge after
   ``s_axis_tready`` returns must give the whole result, and MBIST_CONTROL
   must read the backgrounds as written.
5. A frame that begins with a frame start follows, and every beat of it is
   compared with the model.

The expected result is computed from the specification. An injection acts
unless one of the specification's exceptions applies (``sram`` above 8,
``bit`` above 47, ``element`` 0 or above 5, ``background`` not below N, or
the first address above the last). When it acts, MBIST_STATUS reads ``done``
and the fail bit of the one SRAM, MBIST_FAIL gives the SRAM, element,
background and address, and the syndrome has the one bit set. The address is
the first of the range in an up element (1, 2 and 5) and the last in a down
one (3 and 4). The read word is the background word ``D_b`` for a read r0
(elements 1, 3 and 5) and its complement for r1 (elements 2 and 4). Bit ``i``
of ``D_b`` is 0 for ``b = 0`` and bit ``b - 1`` of ``i`` otherwise, so
``D_1`` is 0xAAAA_AAAA_AAAA and ``D_6`` is 0xFFFF_0000_0000. Without an
injection that acts, MBIST_STATUS reads ``done`` and ``pass`` (0x0000000A)
and the other five registers read 0. Every register is compared in all 32
bits, so a bit that no field names must read 0. At the start of every run
the testbench checks ``D_1``, ``D_6`` and the 17,928 clocks of a full run
against the figures of the specification.

The model knows nothing of the self-test, and the testbench does not change
it. At the first clock at which a run holds ``s_axis_tready`` low, the
testbench sets the model to wait for a frame start, as it does after
``rst_n``, because the run has overwritten the stripe in the line store.
Beats offered during the run are simply held by the source.

Two checks of every run are changed for the self-test (see below): the
check that ``s_axis_tready`` never falls outside ``rst_n`` is not made while
a run may hold it low, which is from the write that starts the run until the
result has been read, and in that window an output that the model expects
may be missing. An output that does leave is still compared and must leave
18 clocks after its input beat.

As with the APB transfers, one process makes every self-test register check
and one every start and end of a run, so that Verilator builds each of them
once (section Running). Without this the testbench's C++ grew from 7.6 MB
to 16.3 MB and took five minutes to compile.

Cases in each run
~~~~~~~~~~~~~~~~~

==========================  ====================================================================
Run                         Self-test cases
==========================  ====================================================================
``test=apb``                reset values of the nine registers (MBIST_CONTROL 0x00000700);
                            a walking one through MBIST_CONTROL (bits 1 to 31),
                            MBIST_INJECT and MBIST_INJECT_RANGE, and all ones; a write of 0
                            to ``start``, after which no run may start; writes to the six
                            read-only registers; 0x044 to 0x07C, 0x01C and 0x420, 0x82C and
                            0xC40 read 0 with ``pslverr``; three unaligned writes with
                            ``start`` set; a run with the injection fields set but
                            ``enable`` 0, during which a start, writes to the three
                            configuration registers and to the read-only ones give
                            ``pslverr`` and change nothing; three injections, the first of
                            them right after a passed run and followed by writes to the
                            read-only registers; nine injections that must not act; a frame
``test=settings``           a run of seven backgrounds (17,928 clocks) that passes, with a
                            SETTINGS write during it; STATUS must read 0x2 (handover done)
                            while the run still holds the stream, and the first frame after
                            the run uses the new value
``test=gaps``               a backgrounds field of 0 with an injection in background 6,
                            which only a run of seven reaches; two stripes with random gaps
``test=bypass``             an injection in a down element over all 256 addresses; a bypass
                            frame
``test=extremes``           an injection in a down element over addresses 17 to 200; a
                            stripe of the depth ramp
``test=malformed``          two starts while a frame of two stripes streams, with
                            ``stream_error`` cleared first: one during line 9 of the first
                            stripe without gaps (a failing run), one near the end of line 8
                            of the second stripe with random gaps. The rest of the frame,
                            the second stripe's start included, must give no output and no
                            ``stream_error``, the next frame is compared beat by beat, and
                            PASS_COUNT must then give the passed outputs of the cut frame
                            that left
``test=reset_core``         ``rst_n`` 1,000 clocks into a run of two backgrounds:
                            MBIST_STATUS reads ``aborted`` alone (0x00000004) in the read
                            whose setup phase ends at the fifth pclk edge after ``rst_n``
                            falls and still after the next frame; ``rst_n`` alone after one
                            passed run and after a passed and a failed run, with no run
                            starting (``s_axis_tready`` stays up), the result unchanged and
                            a frame
``test=reset_apb``          ``presetn`` 500 clocks into a run with an injection:
                            ``s_axis_tready`` high by the sixth falling ``clk`` edge after
                            ``presetn`` falls, every self-test register and SETTINGS at
                            its reset value, a frame with the zero settings and one with a
                            new value; ``presetn`` alone after one run and after two, with
                            the same checks and ``s_axis_tready`` held up throughout
``test=handover``           a start 300 ns into ``rst_n``, before any run and again after a
                            passed one: MBIST_STATUS reads 0x00000001 during the reset, the
                            run passes after it, ``s_axis_tready`` comes back 2,568 to
                            2,868 clocks after ``rst_n`` rises, and a frame follows
``test=reset_min``          ``scan_mode`` high for 400 clocks with a start written, during
                            which ``s_axis_tready`` must stay up; both resets, asserted
                            while ``scan_mode`` is high and released after it falls; reset
                            values, no run within 400 clocks, a frame, a run and a frame
==========================  ====================================================================

``test=workload`` and ``test=reset_apb_handover`` are unchanged. From
release 1.7 each run of the table ends with a stored-bit case as well. The
injections cover every SRAM, every element with a read and every
background:

==============  ====  =======  ===  ==========  ===  =========  =======  ==============  ======
Run             SRAM  Element  N    Background  Bit  Addresses  Address  Read word       Clocks
==============  ====  =======  ===  ==========  ===  =========  =======  ==============  ======
``apb``         1     1 up     2    1           33   40-45      40       AAAA_AAAA_AAAA  5,224
``apb``         0     5 up     1    0           0    0          0        0000_0000_0000  2,664
``apb``         4     4 down   5    4           31   250-255    255      00FF_00FF_00FF  12,904
``gaps``        8     2 up     0    6           47   255        255      0000_FFFF_FFFF  18,024
``bypass``      7     3 down   7    6           3    0-255      255      FFFF_0000_0000  18,024
``extremes``    2     4 down   6    5           45   17-200     200      FFFF_0000_FFFF  15,464
``malformed``   3     5 up     4    3           16   128-130    128      F0F0_F0F0_F0F0  10,344
``reset_core``  6     2 up     1    0           20   3-250      3        FFFF_FFFF_FFFF  2,664
``reset_apb``   5     3 down   3    2           40   100-120    120      CCCC_CCCC_CCCC  7,784
==============  ====  =======  ===  ==========  ===  =========  =======  ==============  ======

The first injection of ``test=reset_apb`` is cut by ``presetn``, and the
second, after a passed run, completes. The nine injections of ``test=apb``
that must not act each have one field out of range, in runs of one
background: ``sram`` 9 and 15, ``bit`` 48 and 63, ``element`` 0, 6 and 7,
``background`` 1, and the range 101 to 100.

Stored-bit cases
~~~~~~~~~~~~~~~~

Fail injection inverts a bit of the expected word, so the read word of an
injected failure is always the word that a good SRAM returns. Two faults of
the self-test itself therefore pass every run on good SRAMs and every
injection. One is a controller whose reads become writes, because the
macros write through and the read-data flops then take the expected word.
The other is a channel that misses failures in the rows that hold no
injected bit. From release 1.7 the testbench also changes the data that an
SRAM holds, between two elements of a run, with no port or pin of the
design touched.

The SRAM model
^^^^^^^^^^^^^^

The sign-off simulates a macro on the model that its configuration names
under ``[[macro]]``, and it does so in the testbench, gate-level and mutant
runs alike. ``signoff/sylhet_dof.common.toml`` names our model for the
kit's SRAM:

.. code-block:: toml

   [[macro]]
   name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
   model = ["tb/dof_sram_model.sv"]

The model has the kit's function at every pin. There is one access per
rising edge of the selected clock, a write is masked by ``A_BM``, a write
with ``A_REN`` also puts the word written on ``A_DOUT``, and ``A_DLY`` is
ignored. The BIST port takes over every pin while ``A_BIST_EN`` is 1, as in
the kit's model, although the design ties it to 0. Each instance takes its
position 0 to 8 from its name (``u_sramN``, which the netlists keep).

The testbench asks for a change through the package ``dof_stored_bit`` of
``tb/dof_stimulus.sv``, with a position, a word and a bit. At its next
rising clock edge, before that edge's access, the model in that position
inverts the bit, counts the change, keeps the bit's old value and clears
the request. The testbench reads the count and the old value back from the
package, so it names nothing inside the design, calls no DPI and writes no
file. A request that no model takes fails the case, and that is what the
kit's model gives.

We compared the model's function with the kit's in three ways:

* With the model in the configuration and no stored-bit case yet, the
  twelve runs of ``signoff run signoff/sylhet_dof.toml --only
  design,bench`` passed and printed the same lines as with the kit's
  model, the simulator's times aside.
* A random testbench drove both models with the same 200,000 clocks of
  accesses to 16 words and a few above them, with random enables and
  masks, and the BIST port in one block of 5,000 clocks in four. In
  Verilator, from all zeros and from all ones with two seeds each,
  ``A_DOUT`` was the same at every clock. In four states in the simulator,
  over 50,000 clocks with unknown addresses, enables and ``A_BIST_EN`` now
  and then, it was the same as well, with 220 of those clocks reading
  unknown. A copy of our model without write-through differed at the first
  clock. This trial ran outside the repository and is not kept.
* ``signoff run signoff/sylhet_dof.toml --only gatesim``, with the
  stored-bit cases in, passed every run on release 1.6's final netlist and
  on a synthesis of the same RTL (``make sylhet_dof.synth``) from three
  random starts and from all ones, 96 runs in 24 items. The model in the final netlist found
  its position and made every change.

``make mbist-faults`` keeps its own faulty model, which is unchanged, and
still gave 164 of 164 runs as predicted.

Which element sees the change
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A case names an SRAM, a word, a bit, a background ``b`` and an element
``e``, and the bit is inverted just before the first operation of ``e`` in
``b``. Every element after element 0 reads a word before it writes it, so
the read of ``e`` at the case's word is the first access that sees the
change. The word then holds what element ``e - 1`` wrote, which is exactly
what the read of ``e`` expects: ``D_b`` before elements 1, 3 and 5 and its
complement before elements 2 and 4. The first failure is therefore element
``e`` of background ``b`` at the case's word. Its syndrome has the changed
bit, and its read word is the expected word with that bit inverted. A
change before element 0 of a later background is written over by ``w0``
before any read, so that run passes. The bit's old value is the expected
word's bit, or for element 0 the bit of ``D_(b-1)`` that element 4 of the
background before wrote, so a case chooses its polarity with the
background and the element.

The testbench counts clocks from the falling ``clk`` edge at which
``s_axis_tready`` is first seen low. It takes the first operation of ``e``
as clock 2,560 ``b`` plus 0, 256, 768, 1,280, 1,792 or 2,304 for ``e`` = 0
to 5, and asks for the change at that count. The specification places the
2,560 N operations of a run inside its 2,560 N + 8 clocks of low
``s_axis_tready``, but not to the clock. A case therefore keeps at least 16
operations between the change and the word's accesses in the element
before and in ``e``, and the testbench fails a case that keeps fewer. The
closest of the ten cases keeps 50 (``test=reset_apb``). A trial that
printed the address at the edge of each change saw the element's first
operation in every case (address 0 in an up element, 255 in a down one),
and the second bit of ``test=reset_min`` two operations later.

Each case runs the test sequence of section A run and its checks, and
checks that:

* the model made the change, and the bit held the value given above before
  it
* ``s_axis_tready`` is low for 2,560 N + 104 clocks, or 2,560 N + 8 where
  no read sees the change
* MBIST_STATUS, MBIST_FAIL, the syndrome and the read word give the first
  failure above in all 32 bits, and MBIST_CONTROL reads as written
* the frame after the run matches the model beat by beat

The cases
^^^^^^^^^

=================  ====  ====  ========  ======  ===  ==========  =========  ==============  ======
Run                SRAM  Word  Bit       Change  N    Background  Element    Read word       Clocks
=================  ====  ====  ========  ======  ===  ==========  =========  ==============  ======
``apb``            2     100   5         0 to 1  1    0           1 up       0000_0000_0020  2,664
``gaps``           5     37    46        1 to 0  2    1           2 up       1555_5555_5555  5,224
``bypass``         8     60    41        0 to 1  3    2           3 down     CECC_CCCC_CCCC  7,784
``extremes``       0     200   2         1 to 0  4    3           4 down     0F0F_0F0F_0F0B  10,344
``settings``       6     150   38        0 to 1  5    4           5 up       FF40_FF00_FF00  12,904
``reset_apb``      7     230   27        1 to 0  1    0           4 down     FFFF_F7FF_FFFF  2,664
``malformed``      4     128   47        0 to 1  2    1           0, unseen  (passes)        5,128
``handover``       1     17    20        0 to 1  7    6           3 down     FFFF_0010_0000  18,024
``reset_core``     3     90    12        1 to 0  6    5           2 up       FFFF_0000_EFFF  15,464
``reset_min``      0     66    45 and 3  1 to 0  1    0           2 up       DFFF_FFFF_FFF7  2,664
=================  ====  ====  ========  ======  ===  ==========  =========  ==============  ======

Element is the one that sees the change first, so MBIST_FAIL gives the
SRAM, that element, the background and the word. The syndrome is the
changed bit, except in the three cases that also inject at the same
compare:

* In ``test=handover`` the changed bit of SRAM 1 and an injection in SRAM 7
  (bit 2, address 17 alone) fail first in the same clock. MBIST_STATUS
  gives both fail bits (0x00820002), and MBIST_FAIL, the syndrome
  (0x0000_0010_0000) and the read word describe SRAM 1, the lower of the
  two. Fail injection alone acts in one SRAM and could not show this rule.
* In ``test=reset_core`` the changed bit 12 (row 1) and the injected bit 44
  (row 5) fail in one compare of SRAM 3, and the syndrome has both bits
  (0x1000_0000_1000). The changed row is compared by the rows' compare
  while the channel compares the injected row bit by bit.
* In ``test=reset_min`` two bits of word 66 of SRAM 0 are changed, two
  clocks apart, and one of them is the injected bit 45. There the read word
  and the inverted expected bit agree, so the injected row compares equal,
  and the compare fails through bit 3 in row 0 alone (syndrome 0x8). This
  is the one case with two bits. It was added for mutant 106 (section
  Time, coverage and mutants).

Together the cases change a bit in all nine SRAMs and in every row of eight
bits, from 0 to 1 in five cases and from 1 to 0 in five, with bits 46 and 47
among them. They come before each of the elements 1 to 5 and before an
element 0, and in every background.

Readings of the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The APB side sees the result "about four pclk periods" after the run. The
  testbench needs it in the read whose setup phase ends at the eighth pclk
  edge after ``s_axis_tready`` rises.
* ``aborted`` reads 1 within four pclk periods of ``rst_n`` falling. The
  testbench reads it where the setup phase ends at the fifth pclk edge after
  the fall, the first edge that lies more than four periods after it.
* After ``presetn`` the core ends the run within four clk periods, and the
  ready register adds one, so ``s_axis_tready`` must be high at the sixth
  falling ``clk`` edge after ``presetn`` falls.
* A start during ``rst_n`` is written 300 ns after the fall, once the APB
  side has seen ``core_alive`` fall. Written in the first pclk cycles of the
  reset, the request can rise before that, and the fall of ``core_alive``
  then aborts the start, as it aborts a run. The interface gives SETTINGS the
  same window. ``s_axis_tready`` must come back after the whole run, and the
  300 clocks beyond 2,568 allow for ``core_alive``, the request and the
  settings to cross.
* The specification asks for both resets after scan test. The testbench
  asserts them while ``scan_mode`` is still high and releases them after it
  falls, because a start written in scan mode could otherwise begin a run
  as soon as ``scan_mode`` falls.
* ``s_axis_tready`` falls within two clocks of the core taking the start,
  but the testbench can't see that moment. It needs only that a run ends
  within 2,000 clocks more than its length after the start.
* A start while a frame streams may drop any beat taken before
  ``s_axis_tready`` falls, so the testbench accepts a missing output for
  every beat taken from the start write on. In the two cases of
  ``test=malformed`` the engine dropped two outputs in the first and none in
  the second.
* When several SRAMs fail first in the same clock, the lowest is reported.
  An injection acts in one SRAM only, so release 1.6 left this rule
  unchecked. From release 1.7 the stored-bit case of ``test=handover``
  checks it, with SRAM 1 and SRAM 7 failing in one compare.
* The specification places the 2,560 N operations of a run inside its low
  ``s_axis_tready`` but not to the clock. The testbench counts a run's
  operations from the first low clock and keeps each stored-bit change 16
  operations or more from the changed word's accesses, so every placement
  of the 8 other clocks gives the same first failure.
* The syndrome is the read word XOR the expected word, and under an
  injection the expected word carries the inverted bit. A stored bit
  changed at the injected bit therefore compares equal in that compare,
  which the two-bit case of ``test=reset_min`` relies on.

Changed lines of the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The self-test changes two lines of ``tb/sylhet_dof_tb.sv`` from release
1.5. Every other change adds lines.

===============================================  ===================================================
Line                                             Reason
===============================================  ===================================================
``end else if (ready_seen) begin``, before       the interface now lets a self-test run hold
``fail("s_axis_tready fell outside rst_n")``,    ``s_axis_tready`` low, so a fall is allowed while
now with ``&& !run_window`` added to the         a run may be active. Every other fall still fails,
condition                                        and each fall in a run is timed instead
``.scan_mode (1'b0),`` of the instance is now    ``test=reset_min`` raises ``scan_mode`` for the
``.scan_mode (scan_mode),``                      case ``scan_mode`` high. The signal is 0 in every
                                                 other run and step
===============================================  ===================================================

The gate-level reset run (``tb/reset_state_tb.sv``) also reads the nine
self-test registers, so their reset values are checked for unknown bits in
the placed netlist.

Release 1.7's stored-bit cases only add lines to the testbench, and the
file ``tb/dof_sram_model.sv``. ``git diff 3f42a66 -- tb/`` removes and
changes none. Two lines of one bad input change, because the stored-bit
case of ``test=settings`` runs on the same edited RTL and its run is one
clock longer as well:

===============================================  ===================================================
Line of ``bench_settings_mbist_flush_longer``    Reason
===============================================  ===================================================
``# expect: BENCH FAIL: 1 errors in settings``   the run of five backgrounds of the stored-bit case
now expects ``2 errors``                         takes 12,905 clocks instead of 12,904, a second
                                                 error, which a new ``# expect:`` line names
the comment line that ends ``17,929 clocks.``    the comment names the second run's 12,905 clocks
now goes on to the stored-bit case's run         too
===============================================  ===================================================

Time, coverage and mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~

With the self-test the twelve runs simulate about 5.6 ms and take 9.7 s of
CPU time in Verilator (``signoff run signoff/sylhet_dof.toml --only
design,bench``), against 4.1 ms and 5.0 s for release 1.5's testbench and
RTL in the same check. ``test=reset_apb_handover`` is still the longest run
(1.7 s), followed by ``test=reset_min`` (828 us, 1.3 s).

Release 1.7's stored-bit cases add 0.7 ms. In the same check the twelve
runs simulated 6.18 ms against 5.45 ms for release 1.6's testbench on the
same day, and took 10.5 s of CPU time, far below the sign-off's 40 s.
``test=reset_apb_handover`` (1.7 s) and ``test=reset_min`` (863 us, 1.4 s)
are still the longest runs. The top's coverage and mutants with the
self-test in the draw, from ``signoff run signoff/sylhet_dof.toml`` with
``--only coverage`` and ``--only mutants``:

==============  ===========================  ===========================  ==========
Figure          Release 1.6                  Release 1.7                  Bar
==============  ===========================  ===========================  ==========
lines           814 of 814 (100%)            814 of 814 (100%)            90%
branches        272 of 273 (99.6%)           272 of 273 (99.6%)           90%
all mutants     29 of 30 (3 proved equal)    30 of 30 (3 proved equal)    26 of 30
control         15 of 20 (1 proved equal)    19 of 20 (1 proved equal)    14 of 20
==============  ===========================  ===========================  ==========

In both releases one control mutant, ``state == FLUSH`` stuck at 1 where
``dof_mbist`` collects the run's fail flags, was set aside by the
sign-off's rule for faults that change only a RAM's idle pins or unused
reads, and drawn again. The draw is the same in both, because the RTL is.

The one branch not reached is the ``else`` of ``if (start)`` in the idle
state of ``dof_mbist``. That block runs on a clock that is gated off in the
idle state unless a start or ``rst_n`` opens it, so the branch is only taken
with ``scan_en`` high. The scan side of the reset synchronizers' select,
the one branch missed up to release 1.5, is now reached by ``scan_mode`` in
``test=reset_min``.

Release 1.6 left six survivors. Five of them fall to the stored-bit cases
of release 1.7, each first in the run below in the mutant check:

==============================================================  ================================================================
Mutant                                                          Caught by
==============================================================  ================================================================
``u_ingest.test_write`` stuck at 1 (number 32, all)             every case whose change a read sees, first ``test=bypass``: the
                                                                read becomes a write of the expected word, so the changed bit
                                                                is written over and the run passes where it must fail
``other_fail`` of rows 0 to 4 stuck at 0, ``u_channel0``        ``test=extremes``, a changed bit in row 0 of SRAM 0
(number 93, control)
the OR of one row into ``other_fail`` stuck at 0,               ``test=apb``, a changed bit in row 0 of SRAM 2
``u_channel2`` (number 101, control)
``row_fail[5]`` stuck at 0 in ``other_fail``, ``u_channel8``    ``test=bypass``, a changed bit in row 5 of SRAM 8
(number 105, control)
``other_fail`` of rows 0 to 4 stuck at 0 while row 5 holds      ``test=reset_min``, two changed bits in SRAM 0, one of them at
the injected bit, ``u_channel0`` (number 106, control)          the injected bit 45, so that only row 0 fails
==============================================================  ================================================================

Mutant 106 passed the first version of the cases, which changed one bit
alone. It loses the other rows' compare only while row 5 of SRAM 0 holds
the injected bit, and there the injected row fails on its own unless a
stored bit cancels the injection. So it needed the case with two bits.

One survivor remains, and no input within the specification shows it:

==============================================================  ================================================================
Mutant                                                          Why no test shows it
==============================================================  ================================================================
``u_line_store.valid_e2`` never reset (number 98, control)      the survivor of earlier releases, proved equal at the window's
                                                                outputs (section Proof of the line store mutant)
==============================================================  ================================================================

The first two kinds of release 1.6's survivors remain blind spots of the
self-test on silicon, where no stored bit is changed on purpose: a
controller that never reads, or a comparator that misses failures outside
the injected row, passes every fault-free run and every injection. The
testbench now sees both in the RTL, and the faulty-SRAM test (section
Faulty SRAM model) sees them with real faults: with ``test_write`` held at
1 in ``dof_ingest``, or with ``other_fail`` left at 0 in
``dof_mbist_channel``, ``make mbist-faults`` found none of the covered
faults (11 of 164 runs as predicted, the fault-free and switched-off ones).
These two trials were run once on edited copies and are not kept as cases.

Bad inputs
~~~~~~~~~~

``make bench-cases`` runs each case below on RTL with one edit, and the run
must fail with the lines of its ``# expect:`` comments. It rejected these
eleven and the six cases of earlier releases, 17 of 17.

Release 1.7 adds six bad inputs for the stored-bit cases. ``make bench-cases``
runs the testbench on our SRAM model, as the sign-off does, and a case that
needs the change expects the model's line that reports it, so it fails on
the kit's model. With the changed case of section Changed lines of the
testbench it rejected all 23.

================================================  =====================================================
Case (``tests/cases/bench_NAME.sed``)             Edit and failure
================================================  =====================================================
``apb_mbist_reads_as_writes``                     every read of a run becomes a write (release 1.6's
                                                  survivor 32); the changed bit is written over and
                                                  MBIST_STATUS reads 0x0000000A
``bypass_mbist_top_row_left_out``                 the rows' compare leaves out row 5; the changed
                                                  bit 41 of SRAM 8 is not seen
``reset_min_mbist_rows_lost_under_injection``     the rows' compare is lost while row 5 holds the
                                                  injected bit; the two-bit case passes
``handover_mbist_tie_to_higher_sram``             the highest of the SRAMs that fail in one clock is
                                                  reported; MBIST_FAIL names SRAM 7
``bypass_mbist_background_2_column_stuck``        bit 1 of every row is 1 in background 2; the
                                                  changed bit 41 already held 1, and the read word
                                                  differs
``apb_mbist_sram_renamed``                        SRAM 2 is instantiated under another name; no model
                                                  takes the request, and the case fails instead of
                                                  passing unseen
================================================  =====================================================

================================================  =====================================================
Case (``tests/cases/bench_NAME.sed``)             Edit and failure
================================================  =====================================================
``apb_mbist_done_kept_at_start``                  a start leaves ``done`` set; the poll right after
                                                  the start that follows a passed run reads 0x0000000B
``apb_mbist_range_end_left_out``                  the range leaves out its last address; the injection
                                                  at address 0 alone acts nowhere
``bypass_mbist_element_3_up``                     element 3 runs up; MBIST_FAIL gives address 0 instead
                                                  of 255
``extremes_mbist_background_bit_stuck``           bits 16 to 23 of background 5 stuck; only the read
                                                  word shows it
``gaps_mbist_zero_backgrounds_one``               a backgrounds field of 0 runs one background; the run
                                                  is 2,568 clocks and background 6 is never reached
``settings_mbist_flush_longer``                   one more flush clock; the full run is 17,929 clocks
``malformed_mbist_stream_kept``                   after a run the ingest goes on with the overwritten
                                                  stripe and outputs beats the model does not expect
``reset_core_mbist_abort_lost``                   ``rst_n`` during a run leaves ``aborted`` at 0
``reset_apb_mbist_run_outlives_request``          the run goes on after the request falls, so
                                                  ``presetn`` leaves the stream held
``handover_mbist_start_aborted_in_core_reset``    a start during ``rst_n`` is aborted at once, because
                                                  the abort follows the level of ``core_alive``
``reset_min_mbist_start_in_scan_mode``            a start is taken in scan mode; ``s_axis_tready``
                                                  falls outside a run
================================================  =====================================================

Tile testbench
--------------

``dof_tile_tb`` drives 600 beats for each ``tile_index`` from 0 to 5, and 300
for each of 6 and 7, which give every slot the code ``D = 0``. The index is
changed there only after ten idle clocks, as in the top level, where it is
tied. Then 300 beats take a new index each, because every beat uses the index
that comes with it. A beat holds random tap words, radii spread over the
coverage steps of each slot's ``D``, taps in front of the center with full
coverage and colors 1023 (the largest sums), taps behind the center, taps at
the center's depth, and words of all ones and all zeros. ``tap_valid`` and
``tap_blur`` are set in 70% of the beats and only one of them or neither in
the rest.

A beat is taken at a rising edge with ``rst_n``, ``tap_valid`` and
``tap_blur`` all high, and ``sum_data`` is compared with the model's sums from
the fifth rising edge after that one. The checker compares at every falling
edge, so between beats, through a reset and after it ``sum_data`` must keep
the last sums that arrived. When ``rst_n`` falls, the beats whose sums have not
yet arrived are dropped from the checker.

The resets come after the index runs. Two are made with the pipeline empty,
one with both flags low and one with both held high throughout. Then 64 fall
in mid-traffic, in the high or the low phase of the clock after 0 to 8 beats.
Each stays low over 0 to 5 rising edges (with none, it is a pulse of 0.8 ns
between two edges) and rises before, with or after the next beat is driven.
While ``rst_n`` is low every cycle offers a new beat with both flags high,
which must not be taken, and the beat offered at the first rising edge after
the reset is taken like any other. Half of these resets take a new index with
every beat. The run fails if fewer than half of the resets found a beat in
flight, or fewer than a quarter were followed by a beat taken at that first
edge. In the runs of ``signoff run signoff/dof_tile.toml --only
bench,mutants,coverage`` the 66 resets dropped 215 and 230 beats, and 57 and
56 beats were taken at the first edge after a reset (seeds 1 and 2).

Running
-------

Each level's sign-off configuration runs its testbench:

.. code-block:: text

   signoff run signoff/sylhet_dof.toml --only design,bench
   signoff run signoff/dof_tile.toml --only design,bench

The runs start side by side. The log of each run and a ``.cmd`` file that
repeats it are left in ``build/signoff/NAME/bench/``. Together the twelve runs
of the top level simulate about 4.1 ms and take 4.0 s of CPU time, of which
``test=reset_apb_handover`` takes 1.15 ms and 0.95 s and ``test=reset_apb``
292 us and 0.22 s, and the two tile runs 85 us and 0.05 s, in the bench logs
of the runs named in section Surviving mutants.

Verilator inlines every task and package function into its caller, and it
drops stores in some loops that also call a class method (the liveness pass
of version 5.046). The code is arranged around both. The arithmetic is made
of package functions, which are inlined and so contain no calls. The stripe
builder is a class with static functions, which are compiled once, and a
single process makes every APB transfer. The testbench stores no value in a
loop that calls a class method and reads it after the loop.

Readings of the specification
-----------------------------

Where the documents leave a choice, the testbench takes these readings:

* PASS_COUNT is read only after a frame has ended, the next frame has been
  sent in full and the status has had time to cross. Whether the count is
  taken at the first input beat or the first output beat of the next frame
  then makes no difference.
* Reads at unaligned addresses are not checked. The interface gives
  ``pslverr`` for every access with ``apb_paddr[1:0]`` not zero, reads
  included.
* The two pclk cycles in which ``apb_pready`` stays low after ``presetn``
  end at the second rising edge after the release, when the reset
  synchronizer lets the APB logic go. A transfer in its access phase at the
  third edge must complete there.
* A handover starts only with a SETTINGS write, a STATUS clear, ``presetn``
  or ``rst_n``. So once busy has read 0 after a write, it must read 0 until
  the next of these.
* Busy is checked during ``rst_n`` only for writes that begin 300 ns after
  it falls. A write in the first three pclk cycles of the reset may read busy
  0, because the APB side still sees the core's acknowledge from before the
  reset. For those writes the testbench checks only that the value reaches
  the core after ``core_alive`` rises. ``test=handover`` prints how many of
  its six such writes read busy 0, four in the bench run named in section
  Surviving mutants.
* While ``rst_n`` is low the core sends no status, so STATUS and PASS_COUNT
  keep the values they had before the reset. ``test=handover`` reads both
  just before each of its resets, at least 1.5 us after anything changed the
  status, and these reads are the values that every read during the reset
  must give. So ``settings_held`` reads 1 through the reset although the core
  has dropped its copy. A status transfer in flight when ``rst_n`` falls, or
  the copy that the APB side makes when the reset clears a request toggle
  that was 1, carries the same word. Reads after ``rst_n`` rises are not
  compared, because the first status transfer after the reset brings the
  cleared fields at a time that the documents leave open.
* *Sylhet-DOF specification*, section Busy after presetn, numbers the pclk
  edges from the rise of each reset pin. ``test=reset_apb`` counts them at
  every rising pclk edge, lets ``presetn`` rise 1.5 ns after an edge, and
  checks busy in every STATUS read whose setup phase ends at an edge for which
  the section gives a value. Reads at the edges between are made but not
  checked, because busy may read 0 there for one cycle before the resend. An
  ``rst_n`` edge that would come within 0.5 ns of a ``clk`` edge is moved
  1 ns later, so that no reset edge races the checks at the falling edge of
  ``clk``. The section's edges hold for a ``clk`` period of at most 7.41 ns,
  and the run fails when ``+period_ns`` is longer.
* After ``presetn`` a read of STATUS or PASS_COUNT is checked for 0 in
  ``stream_error``, ``settings_held`` and the count when its setup phase
  ends at the second pclk edge after ``apb_pready`` rises, the latest that
  the interface allows, or earlier.
* A handover is in flight from the pclk edge after its SETTINGS write
  completes, where the request toggles. A ``presetn`` before that edge loses
  the write, and the core keeps the value it held. It may copy that value
  again, because the reset clears the request. A ``presetn`` after that edge
  leaves the value being sent for the core. No send starts before
  ``apb_pready`` rises, and the zero settings then still have to pass the
  core's synchronizer, so a frame started as ``presetn`` ends must use the
  one value, never the zeros.
* In the first clk period after the toggle ``presetn`` can clear the request
  before the core's synchronizer has sampled it, and the core may then keep
  either value. ``test=reset_apb_handover`` places no reset there.

Surviving mutants
-----------------

The sign-off's mutant check draws single faults into the RTL and needs the
testbenches to catch most of them. The runs of ``signoff run
signoff/dof_tile.toml --only bench,mutants,coverage`` and ``signoff run
signoff/sylhet_dof.toml --only design,bench,mutants,coverage`` gave:

==========  ===============  ==================  =============  ========
Level       Control mutants  All-module mutants  Lines          Branches
==========  ===============  ==================  =============  ========
dof_tile    20 of 20         30 of 30            100%           100%
sylhet_dof  19 of 20         30 of 30            100%           99.3%
==========  ===============  ==================  =============  ========

These are the figures up to release 1.2. Release 1.3's follow below.

The top's figures come from the testbench with the busy checks after
``presetn`` in ``test=reset_apb``. That run covered 524 of 524 lines and 141
of 142 branches, and its mutant check caught 19 of 20 control mutants (95%)
and 30 of 30 others, with two control and three other mutants proved equal by
the sign-off's own proofs. Release 1.2's patched RTL and bench gave the same
mutant counts in the sign-off of the top after the ECO (run F46), with 532 of
532 lines and 144 of 145 branches covered, so the mutants drawn in the new
output logic are caught as well.

The tile's former survivors, the stage valid bits stuck at 1 or never reset
and the distance mux default, fall to the resets in mid-traffic and the
indices 6 and 7. The top's ``u_apb.send_idle`` stuck at 1 falls to the writes
during ``rst_n`` of ``test=handover``. Its second send toggles the request
back to the acknowledge that the reset left, so busy reads 0 while the core
can acknowledge nothing. ``u_apb.status_new`` inverted at the status copy
makes the copy follow the status word whenever no transfer is pending, so
STATUS reads ``settings_held`` 1 at once after ``presetn``. It falls to the
reads just after ``presetn`` in ``test=reset_apb``. Since no send starts
before ``apb_pready`` rises, ``u_apb.u_settings_ack_sync.sync_out`` never
reset changes no output, and the sign-off's proof replaced it. The one
uncovered branch of the top is the scan side of the reset synchronizers'
``scan_mode`` select.

``u_apb.u_core_alive_sync.stage1`` never reset falls to the busy checks
after ``presetn`` in ``test=reset_apb``, which follow *Sylhet-DOF
specification*, section Busy after presetn. The stage follows ``core_alive``
through ``presetn``, so the APB side samples the core at edge 2 after
``presetn`` rises instead of edge 3. An ``rst_n`` that falls between those edges still
counts as a rise, and when the rise after the reset starts a send of its own,
a third send keeps busy at 1 past edge 9 after ``rst_n`` rises. Run 91 of the
mutant check above failed ``test=reset_apb`` with 11 such reads among its 96
resets that fall before edge 3 (``BENCH FAIL: 11 errors in reset_apb``), the
first of them::

   ERROR at 211023.30 ns (reset_apb): presetn, rst_n from 40.0 ns for 100.0 ns: busy reads 1 at pclk edge 16 after presetn rises (edge 9 after rst_n), expected 0

The same mutant, written into ``rtl/dof_apb.sv``, is the bench case
``tests/cases/bench_reset_apb_alive_sampled_in_reset.sed``. ``make
bench-cases`` runs the testbench in the simulator on each such edit and
needs every run to fail with the lines of its ``# expect:`` comments. It
rejected all three cases, this one among them. The extra send carries the
word that the core already holds, so the mutant would cost only the few
cycles of busy, and it would not be a fault in use.

Release 1.3's color enables of the tile brought logic that no sign-off
bench can judge. A tap's colors now load only where its coverage is not
zero, and in the first blurred beat after reset. A fault there changes
which beats load a color whose weight is zero, so power or X in four-state
simulation, and never a sum. The sign-off's mutant runs use a netlist
without the tile's inner names, so a bench that reads the registers can't
run there. Run F50 of the tile caught 15 of 20 control mutants and 30 of 30
others, and F54 of the top 18 of 20 and 30 of 30. The five survivors of the
tile and the new one of the top all lie in the first-beat logic
(``fresh``, ``first_e5``, ``first_e6`` and their use in the enables), and
each is a bench case of ``make tile-colors-cases``:

==========================================  =============================================
Case                                        Mutant
==========================================  =============================================
``colors_fresh_cleared_by_valid``           F50 number 90, ``tap_blur`` stuck at 1
``colors_first_every_beat``                 F50 number 91, the first beat's term stuck at 1
``colors_first_e6_inverted``                F50 number 105, ``first_e6`` inverted
``colors_fresh_never``                      F50 number 106, ``fresh`` stuck at 0
``colors_fresh_cleared_by_idle``            F50 number 111, the clearing condition inverted
``colors_first_after_fresh``                F54 number 100, ``fresh`` inverted
==========================================  =============================================

``tb/dof_tile_colors_tb.sv`` keeps its own account of the first beat from
the tile's ports, and checks ``color_e6`` and ``color_e7`` of every tap
after each edge: loaded in the first blurred beat after reset and in beats
where the tap's coverage is not zero, held otherwise. Over 3,000 random
beats with three resets it checked 24 first-beat loads and 9,520 holds of
uncovered taps, and it fails every case above. ``tb/dof_tile_uncovered_tb.sv``
runs one blurred beat after reset with five uncovered slots and requires
the sums to be known and exact. Both run in CI, in four states.

The sign-off still counts the six as survivors, because its benches can't
tell them apart, but ``make prove-mutants`` proves each of them equal to
the original tile at every output, ``sum_data`` whole and ``scan_out``, from
the same start and under every input sequence with ``scan_en`` at 0. The
proof has two parts (section Proof of the first-beat mutants). A
k-induction on the two tiles shows that they keep their weight sums and
``scan_out`` equal and feed their color channels the same clocks, the same
weights and the same colors wherever the weight is not zero. A proof on the
color channel alone then shows that two channels fed like this keep equal
sums. The channel's proof does not depend on the mutant, so it runs once
for all six. The top's mutant 100 is the edit of ``tile_first_after_fresh``
inside ``u_tile0``, so the tile's proof covers it.

==================  ==================================  ========================  ========  =====
Mutant              Proof (``make prove-mutants``)      Result                    Time      Depth
==================  ==================================  ========================  ========  =====
F50 number 90       ``tile_fresh_cleared_by_valid``     equal                     36 s      4
F50 number 91       ``tile_first_every_beat``           equal                     40 s      4
F50 number 105      ``tile_first_e6_inverted``          equal                     35 s      4
F50 number 106      ``tile_fresh_never``                equal                     43 s      4
F50 number 111      ``tile_fresh_cleared_by_idle``      equal                     48 s      4
F54 number 100      ``tile_first_after_fresh``          equal                     36 s      4
==================  ==================================  ========================  ========  =====

The times are those of the tile's k-induction. The steps of the channel's
proof took 46 s together in the same run, and the whole ``make
prove-mutants``, the line store's mutant included, 446 s.

Mutant 106 is written as ``fresh`` read as 0 by ``first_e5``, its only
reader, and mutant 105 as a parameter of ``dof_tile_tap`` that only
``tap[3]`` sets.

One of the top's control mutants from before release 1.3 survives:

==========================================================  ================================================================
Mutant                                                      Why no test within the specification shows it
==========================================================  ================================================================
``u_line_store.valid_e2`` never reset                       ``data_e3`` then loads once more at the first clock of a reset,
                                                            and the window takes read data only in beats with
                                                            ``read_valid``, which reload ``data_e3`` first. Proved equal
                                                            at the window's outputs (below)
==========================================================  ================================================================

Proof of the line store mutant
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/prove_mutants.py`` writes the mutant as a copy of
``rtl/dof_line_store.sv`` and a miter in which one ``dof_ingest``, behind the
core's reset synchronizer, feeds the original line store and the mutant, each
with its own ``dof_window``. The assertion is that the two windows' outputs
(tap words, center word and the valid, first and last flags) are equal at
every step. Every input is free, the reset pin too, and the model lets the
clock and every input change at any step (SymbiYosys with ``multiclock on``),
so a reset can fall at any moment, on a clock edge too. The SRAM macros are boxes. Both copies drive them from the
one ingest, so their boxes have the same inputs and are merged, and the merged
read data is left free, which covers every content of the memories. The clock
gates run as the kit's latch gate. Both copies start with every register at
zero, as the sign-off's mutant proofs do, because the window has no reset. The
engine is ABC's PDR, and a proof that does not end within the time limit
(``PROVE_SECONDS``, 600 s) fails.

=========================  ==================================================================
Target                     What it runs
=========================  ==================================================================
``prove-mutants``          the proof of each listed mutant, into ``build/prove/`` (``PROVE_DIR``),
                           the tile's at the depth ``PROVE_DEPTH`` (4), and the channel's proof
``prove-mutants-cases``    the proof of each ``tests/cases/prove_*.txt``, which must fail with
                           every line of its ``# expect:`` comments
=========================  ==================================================================

The case ``prove_line_store_valid_held`` keeps ``valid_e2`` through the
reset instead, so a beat at E2 when the reset falls shifts the window once
more after it. The proof must find that difference.

``make prove-mutants`` proved the mutant in 140 s.

Proof against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 changed three units of the top's RTL and none of the tile's:
the line store hands the window its E2 column and ring, the window decodes
each row's select from them a clock ahead, and the output's E5 color rank
loads every valid beat. ``make prove-grade`` (``scripts/prove_grade.py``)
takes those three files from release 1.3's commit, renames their modules and
proves two miters with ABC's PDR, in the same form as the line store's
mutant proof: both line stores with their windows behind one ingest, equal
at every window output, and both output units, equal at ``m_axis_*`` and
``pass_count``. Every input is free, the resets too, ``scan_en`` is 0, and
both sides start with every register at zero. It proved both in 4 minutes,
and CI runs it. ``make prove-grade-cases`` runs it on two edits that are not
equivalent (``tests/cases/grade_proof_*.txt``): the E5 rank loading only on
blurred beats, and a select decoded for the next ring. A trace breaks the
output miter in the first and the window miter in the second. The top's own
wiring in ``rtl/sylhet_dof.sv`` only follows the renamed ports, and the
locked testbench passes on the whole design.

Proof of the first-beat mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each mutant of the tile is a list of text edits, found by their text and
not by line numbers, and the script stops if an edit does not match its
file exactly once. The edited files and ``rtl/dof_tile.sv`` are copied with
their modules renamed, and a miter holds the original ``dof_tile`` and the
mutant. Every input is free at every step, ``rst_n`` too, with ``scan_en``
held at 0. The clock gates run as the kit's latch gate and the clock may
change at any step, as in the line store's proof. Both tiles start from one
arbitrary state, equal register for register and latch for latch, with the
clock low. The script takes the registers from the original tile's netlist,
so a register that a change of the RTL adds is held as well.

The assertions, proved by k-induction (SymbiYosys with Yices, depth 4, two
steps a clock), are these:

==============================================  ============================================
Register or signal                              Must hold in every step
==============================================  ============================================
``fresh``, ``first_e5``, ``first_e6``, the      nothing (free)
latches of the color gates
``color_e6`` of each tap                        equal, or ``coverage_e6`` is 0
``color_e7`` of each tap                        equal, or ``weight_e7`` is 0
inputs of ``u_red``, ``u_green``, ``u_blue``    clocks and weights equal, each tap's color
                                                equal or its weight 0
registers of the three color channels           nothing (left out)
every other register                            equal
weight sum of ``sum_data``, ``scan_out``        equal
==============================================  ============================================

The color channels' registers are left out of this induction, because
their E8 and E9 rows differ between the two tiles while the sums of those
rows are equal. The color is the Booth-recoded operand and the weight the
multiplicand, so a tap of weight 0 still has rows that follow the odd bits
of its color. A digit whose negative bit is set (-1, -2 or the negative zero
of code 111) gives the row 0x3FFF, any other digit the row 0x4000 and a
negative bit of 0. Both come to 0x4000 once the negative bit is added at the
row's lowest column, and the sign offset takes that off again. So a lemma
that a weight of 0 gives zero rows and zero negative bits is false for this
RTL, and the channel's proof follows the sums of the rows instead. Two
earlier attempts did not decide.
With the sums of the E8 and E9 rows held equal as invariants, the
k-induction of ``tile_first_every_beat`` did not end within 600 s, and the
step alone, on one channel with one tap's color free under a weight of 0,
did not end within 300 s in ABC's ``iprove``.

The channel's proof runs on ``dof_tile_channel`` and its own RTL, in the
harnesses of ``formal/channel_proof.sv``. The script reads the channel's
sizes (taps, digits and the rows of each carry-save level) from its netlist
and writes them into a package for the harnesses. Sums are taken modulo
2^26, the width of a channel's sum. Every step but the last proves a lemma
for any input:

====================  =============================================  ===================  =================
Step                  Proves                                         Engine               Time
====================  =============================================  ===================  =================
``booth_rows``        a tap of weight 0 has the same sum of its six  Yices                2 s
                      rows for every color, and a tap's rows follow
                      only its weight and color
``row_order``         the 37 operands (36 rows and the sign offset)  Z3                   1 s
                      sum the same digit by digit, in the tree's
                      order, and tap by tap, for any partial
                      products
``tree_level_0`` to   each carry-save level keeps the sum of its     ABC, fraiging and    8, 5, 4, 2, 2, 2,
``tree_level_7``      rows, for any input rows                       PDR                  1 and 1 s
``tie_offs``          the bits of the E8 and E9 rows that are tied   Yices                1 s
                      to constants equal the tree's bits there, the
                      E9 ones for any E8 rows
``channel_pair``      two channels with the same clocks and weights  Yices, k-induction   17 s
                      and colors that differ only under a weight of  of depth 3
                      0, from the same state with the clocks low,
                      keep equal sums of their E8 rows and of their
                      E9 rows, and equal ``sum_e10``
====================  =============================================  ===================  =================

The times are those of the ``make prove-mutants`` run above, 46 s in all.
In ``channel_pair`` the script cuts the partial products and the outputs of
every carry-save counter in both channels, so that they can take any value,
and assumes the lemmas of the steps before in their place. Each lemma holds
for any input, so the real channels remain among the behaviours left, and
the proof holds for them. The induction then only has to carry equal sums.
The E8 rows sum to the operands' sum through the levels and the tie-offs,
the operands' sum is the sum of the tap sums, and each tap sum is equal in
both channels, through ``booth_rows`` for a tap of weight 0 and through
equal rows for every other tap. The E9 rows and ``sum_e10`` follow from the
E8 rows in the same way.

The order step runs in Z3 with its sums sorted and without Yosys's width
reduction, so that both orders are sums of the same 26-bit terms and Z3
rewrites them into one. The levels run ABC's fraiging before PDR, which
merges the two running sums of a level group by group.

The tile's k-induction proves, from the same start, that the channels'
clocks, weights and colors keep at every step the relation that
``channel_pair`` assumes, and none of its assertions reads a channel's
output. Its start holds the clock low and every register of the channels
equal, as ``channel_pair`` starts. The two proofs together therefore give
equal ``sum_data``, and ``make prove-mutants`` prints a mutant as proved
only when both pass. Each step has the time limit of the tile's proof
(``PROVE_SECONDS``), and a step without an answer fails.

``make prove-mutants-cases`` runs the proof on tiles that are not
equivalent, and it must fail with the lines of their ``# expect:``
comments. A case in the channel's files (``rtl/dof_tile_channel.sv``, the
Booth and carry-save units or ``rtl/dof_pkg.sv``) runs only the channel's
steps on the edited files, up to the first that fails. It fails even when
they all pass, because the channel's proof compares a channel with a copy
of itself, not with the original.

======================================  ===================================================
Case                                    Edit and result
======================================  ===================================================
``prove_tile_color_gate_shut``          the E7 color gate never opens. A trace from the
                                        start breaks ``color_e7`` of tap 5 and the red
                                        channel's color of tap 5 at step 3, in 22 s
``prove_tile_color_gate_cover_one``     the E6 color gate opens only for a coverage of 2 or
                                        more. A trace breaks ``color_e6`` of tap 2 at step
                                        3, in 39 s
``prove_tile_booth_zero_row``           a negative zero digit (code 111) is not inverted, so
                                        a tap of weight 0 adds one for each such digit of
                                        its color. ``booth_rows`` breaks ``zero_weight`` of
                                        tap 5, in 1 s
``prove_tile_csa_carry_unshifted``      the counters' carry stays in its own column.
                                        ``tree_level_0`` breaks its level sum, in 65 s
======================================  ===================================================

It rejected all four and ``prove_line_store_valid_held`` in 169 s in all.

Gate-level runs
---------------

Two short runs check the placed netlists of both levels, which sign-off does
not simulate. Each reads the top's placed netlist with the tile's placed
netlist for its six instances, the kit's cell models and the functional model
of the SRAM, and runs in the simulator in four states, from X. The cells run
without their specify blocks, so every cell has zero delay.

=======================  ==================================================================
File                     Contents
=======================  ==================================================================
tb/scan_shift_tb.sv      scan shift of every chain, in mode shift
tb/reset_state_tb.sv     outputs after the resets from an unknown start, in mode func
scripts/scan_lengths.py  the length of each chain, traced through the placed DEFs
tests/cases/             the bad inputs, ``scan_shift_*.sed`` and ``reset_state_*.sed``
=======================  ==================================================================

Scan shift
~~~~~~~~~~

The run holds ``scan_mode``, ``scan_en``, ``rst_n`` and ``presetn`` at 1 and
drives both clocks at 40 ns. Every chain gets 1,400 random bits, one a clock,
driven 1 ns after the rising edge, and every ``scan_out`` is sampled at the
falling edge. A chain's length is the smallest delay from 0 to 1,100 clocks
at which every sample from then on equals the bit sent that many clocks
before, so at least 300 bits are compared. An unknown sample can't match.

The expected lengths come from ``scripts/scan_lengths.py``. It follows each
chain from its ``scan_in`` port through the top's placed DEF, and through the
tile's placed DEF where it enters a tile, counting scan flops until it reaches
a ``scan_out`` port. It looks through buffers, hold delays and inverters,
because the repair put inverter pairs on some chain nets, and it notes whether
a chain inverts its data. A chain that stops, forks or loops makes the script
fail, and the run fails with it.

The run prints one line for each chain and ends with ``SCAN SHIFT PASS`` or
``SCAN SHIFT FAIL``. A chain fails for these reasons:

===========================================  ==============================================
Result                                       Meaning
===========================================  ==============================================
``no delay up to 1100 matches``              the chain is cut or mixes its bits
``X at cycle N, expected known from ...``    no delay matches, and ``scan_out`` is unknown
                                             after the chain should have filled
``expected N``                               it shifts, but its length differs from the
                                             layout, such as a bit lost to a clock race
``inverted``, ``not inverted``               it shifts with the wrong polarity
===========================================  ==============================================

Reset state
~~~~~~~~~~~

The run is in mode func (``scan_en`` and ``scan_mode`` at 0) with ``clk`` at
7.41 ns and ``pclk`` at 20 ns, 3.3 ns later. The cells have no delay, so the
period only sets how many clocks fit in the 100 ns of reset. Nothing in the netlist is
initialized. Both resets are low from time 0 to 100 ns, their minimum, while
the clocks run, and then both are released. From the third rising edge of
each clock after its reset, the outputs are checked at both edges of that
clock, as they were just before the edge (a clocking block), so the checks
don't race the zero-delay flops:

==========================================================  ====================================
Output                                                      Must be 0 or 1
==========================================================  ====================================
``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``,     at every ``clk`` edge
``m_axis_tuser``
``m_axis_tdata``                                            at every ``clk`` edge with
                                                            ``m_axis_tvalid`` high
``apb_pready``, ``apb_pslverr``                             at every ``pclk`` edge
``apb_prdata``                                              at every ``pclk`` edge of a read's
                                                            access phase with ``apb_pready`` high
==========================================================  ====================================

The APB side begins a STATUS read while ``presetn`` is low, reads every
register and one unmapped address, writes SETTINGS (focus 300, aperture 40)
and polls STATUS until the core holds the settings and is not busy. Then one
stripe of nine lines with a frame start is sent, which gives one output line
of 240 beats, and STATUS and PASS_COUNT are read meanwhile. The run takes
about 2,300 ``clk`` cycles. It ends with ``RESET STATE PASS`` or
``RESET STATE FAIL``, and it also fails if no read or no output beat was
checked, or if a transfer waits 50 ``pclk`` cycles for its ready.

Targets and bad inputs
~~~~~~~~~~~~~~~~~~~~~~

The targets read ``build/BLOCK/3_place.v`` and ``build/BLOCK/3_place.def`` of
both blocks and never start a layout stage, so the blocks must have been
placed first. ``NETLIST_DIR`` points them at another folder with the same
layout, and the logs and lists of files go to ``build/gate_sim/``
(``SIM_DIR``). ``SIM_SEED`` sets the random bits. Each run takes a few
seconds and is stopped after 120 s.

=======================  ==================================================================
Target                   What it runs
=======================  ==================================================================
``scan-shift``           the chain lengths from the DEFs, then the scan shift run
``reset-state``          the reset run
``scan-shift-cases``     the scan shift run on each ``scan_shift_BLOCK_NAME.sed`` case
``reset-state-cases``    the reset run on each ``reset_state_BLOCK_NAME.sed`` case
=======================  ==================================================================

A case edits a copy of BLOCK's placed netlist with ``sed``, and it passes only
when the run fails with every line of its ``# expect:`` comments:

=========================================  ===================================================
Case                                       Edit
=========================================  ===================================================
``scan_shift_sylhet_dof_cut``              the scan input of ``u_apb.ready`` tied to 0, which
                                           cuts chain 19
``scan_shift_dof_tile_open``               the scan input of ``center_e5[13]`` left open, so
                                           one chain of every tile carries X
``reset_state_sylhet_dof_held_no_reset``   the reset of ``u_settings_rx.settings_held`` tied
                                           off, so ``s_axis_tready`` is X after ``rst_n``
=========================================  ===================================================

Tile power at the workload's activity
-------------------------------------

The sign-off counts each of the six tiles of the top at the power of the
tile's own sign-off run, and that run takes its activity from the design's
bench of ``dof_tile``, the random traffic of ``dof_tile_tb``. A tile of the
top sees far less: in the workload run only 3,818 of 10,534 clocks carry a
beat with ``tap_valid`` and ``tap_blur``. We measure the tile at the workload's activity by tracing
each tile's ports in the top's workload run and replaying a trace on one
tile.

Trace and replay
~~~~~~~~~~~~~~~~

``tb/dof_tile_port_trace.sv`` is bound into every ``dof_tile`` of the top's
testbench. At each falling edge of ``clk`` it writes one line with the
tile's inputs and its sums, so a line holds the values of the whole cycle,
because the top drives every tile input from registers at the rising edge.
``make tile-trace`` runs ``test=workload`` of ``sylhet_dof_tb`` with it and
writes ``build/tile_trace/6734ps/u_tileN.trace`` for each instance (about
1.1 MB each, never committed). The workload's scene is drawn from the
simulator's random numbers, so the trace is made in Verilator with seed 1,
as the sign-off runs the top's bench. Our own simulator draws another scene
from the same seed (478 passed pixels against the sign-off's 502).

====================  ===================================================================
Field of a line       Contents
====================  ===================================================================
1 to 3                ``rst_n``, ``tap_valid``, ``tap_blur``
4, 5                  ``tap_data`` (69 hex digits) and ``center_data``
6                     ``sum_data`` (24 hex digits)
7                     1 when an input held unknown bits, 2 when the sums did (written
                      as 0); always 0 in a two-state run
====================  ===================================================================

Comment lines give the instance and the clock period, and the last line
gives the counts of cycles and beats, so a trace that was cut short is
refused.

``tb/dof_tile_replay_tb.sv`` drives one ``dof_tile`` with the trace of the
instance that ``+tile=N`` names, from ``build/tile_trace/PSps`` at the
period of ``+period_ns`` (``+trace_dir=DIR`` names another folder). It
applies each line 1 ns after a rising edge, with ``tile_index`` at N, and
checks at the falling edge:

* every beat against the model's sums, five edges after the edge that takes
  it, and the sums held in between,
* the sums against the sums that the top's tile gave in the same cycle,
  once the first beat has reached them, since the sum registers have no
  reset,
* the instance and period of the trace, and the counts of its last line.

The replay of each instance at 6.734 ns checks 3,818 beats against the
model and the sums in 8,462 cycles against the trace (``make
tile-replay``).

Figures
~~~~~~~

``make tile-power`` runs the sign-off's power check (``--only power``) on
the layout in ``build/dof_tile``, once on the tile's own bench and once on
the replay of each instance, at 6.734 ns and at 7.41 ns. Each run has a
copy of the tile's configuration in ``build/tile_power/PERIODns/BENCH``
whose design's bench is that bench and whose clock has that period
(``scripts/tile_power_config.py``). The table gives ``make tile-power`` on
the layout of release 1.3 (T11) and on release 1.4's tile (T13, run P2).
The run at 7.41 ns on release 1.3's own bench gives exactly the figure of
run F51, and the run at 6.734 ns on release 1.4's that of F71.

================  ==============  =============  ==============  =============
Power (mW)        1.3, 6.734 ns   1.3, 7.41 ns   1.4, 6.734 ns   1.4, 7.41 ns
================  ==============  =============  ==============  =============
own bench         18.745          17.041         18.893          17.176
u_tile0           8.594           7.814          8.709           7.919
u_tile1           8.526           7.753          8.631           7.849
u_tile2           8.661           7.875          8.766           7.971
u_tile3           8.634           7.851          8.750           7.956
u_tile4           8.703           7.913          8.814           8.015
u_tile5           8.692           7.904          8.807           8.008
================  ==============  =============  ==============  =============

The six instances differ by 2%, because their taps lie at different
columns of the window. We take ``u_tile4``, the highest. The top counts one
figure for all six copies, and the highest one bounds the drop of every
tile in the static IR check, while it overstates the six tiles' sum by
only 0.41 mW at 6.734 ns (51.81 mW). With it, release 1.3's top figure of
193.86 mW (run F54, at 7.41 ns) would become 139.10 mW, since its tiles
count 6 x 7.913 mW instead of 6 x 17.041 mW. At 6.734 ns the tiles' share
falls from 112.47 mW to 52.22 mW.

The sign-off's power check on the top's own bench, with the tile tested
where it stands as ``dut.u_tile3`` (the sign-off's help on levels, section
A hardened block) in a copy of the tile's configuration, gave 8.634 mW at 6.734 ns, within 0.005% of the
replay of ``u_tile3``. The replay therefore carries the activity that the
top's workload puts on a tile.

Why the sign-off does not take this figure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's configuration still takes its power from ``dof_tile_tb``. The
power check takes its workload only from a run of the design's bench. With
the replay as an ``[[extra_bench]]`` of the tile, it stops with::

   error run: power.workload is plusargs, or one of the bench's runs: seed=1,period_ns=6.734, seed=2,period_ns=6.734

Making the replay, or the top's bench with ``"instance"``, the design's
bench moves ``dof_tile_tb`` into ``[[extra_bench]]``. An extra bench runs
in neither the bench nor the gate-level check, and it does not count at a
release. Four mutants fall only to ``dof_tile_tb``, to its resets in
mid-traffic and its indices 6 and 7: ``valid_e6``, ``valid_e7`` and
``valid_e9`` stuck at 1, and the comparison of ``tile_index_e5`` that
selects slot 0's distance code stuck at 1. Without them the release run of either configuration catches 12 of
20 control mutants (60%, against the bar of 70%) and 29 of 30 others, where
release 1.3 caught 15 of 20 and 30 of 30. Lines and branches stay at 100%.

Targets and bad inputs
~~~~~~~~~~~~~~~~~~~~~~

``TILE_TRACE_PERIOD`` sets the period of ``tile-trace`` and ``tile-replay``
(the tile's clock by default), and ``TILE_POWER_PERIODS`` the periods of
``tile-power``.

=======================  ==================================================================
Target                   What it runs
=======================  ==================================================================
``tile-trace``           the top's workload run with the trace bound into each tile
``tile-replay``          the replay of each instance's trace on the tile's RTL, in four states
``tile-replay-cases``    the replay on each ``tile_power_replay_NAME.sed`` case
``tile-power``           the traces and the sign-off's power check of each bench and period,
                         then ``tile-power-table``
``tile-power-table``     the table above from the runs, which fails on a run whose power
                         check did not pass or was taken on another run or period
``tile-power-cases``     the table on each ``tile_power_table_NAME.sed`` case
=======================  ==================================================================

None of these targets is in CI, because the traces need the top's whole
workload run and the table fourteen power checks. A case edits a copy of a
trace, or of one run's ``report.json``, and passes only when the run fails
with every line of its ``# expect:`` comments:

=========================================  ===================================================
Case                                       Edit
=========================================  ===================================================
``tile_power_replay_sum_changed``          one recorded sum of ``u_tile3`` in cycle 6,000
``tile_power_replay_beat_dropped``         the first beat of ``u_tile0`` after cycle 7,000
                                           without ``tap_blur``
``tile_power_replay_truncated``            ``u_tile5``'s trace cut after cycle 8,000
``tile_power_replay_other_period``         ``u_tile2``'s trace claims 9.999 ns
``tile_power_replay_other_instance``       ``u_tile4``'s trace names ``u_tile1``
``tile_power_table_power_failed``          the power check of ``u_tile3`` failed
``tile_power_table_other_run``             ``u_tile3``'s power taken on ``u_tile2``'s replay
``tile_power_table_no_figure``             the own bench's run at 7.41 ns without its figure
=========================================  ===================================================

SRAM models
-----------

We use three models of the line SRAM. The kit's model
(``RM_IHPSG13_1P_256x48_c2_bm_bist.v`` with
``RM_IHPSG13_1P_core_behavioral_bm_bist.v``, ``KIT_MODELS`` in the Makefile)
is the reference. The gate-level runs of the Makefile use it with
``FUNCTIONAL`` defined (scan shift, reset state, the self-test power and
peak-current runs), as does the Verilator build of ``make tile-trace``. Our
model, ``tb/dof_sram_model.sv``, has the same function and also lets the
testbench change a stored bit. The sign-off names it under ``[[macro]]`` and
runs the testbench, the gate-level run and the mutants on it, and ``make
bench-cases`` uses it through ``BENCH_MODELS``. ``make sram-model-check``
compares the two models at every access over 800,000 random accesses, in
four states on the kit's timing branch and in Verilator on its functional
branch, and ``make bench-kit-sram`` runs the two testbench runs that hold no
stored-bit case on both models and requires the same lines (run record
*Line SRAM model against the kit's*). The faulty model,
``tb/dof_sram_fault_model.sv``, is a good SRAM in every position but one and
serves only ``make mbist-faults`` (section Faulty SRAM model).

Faulty SRAM model
-----------------

The sign-off's testbench sees the memory self-test through APB, fail
injection and the few stored bits that it changes (section Stored-bit
cases), and its SRAM model never fails of itself. We check the test
against real faults with a second model of
``RM_IHPSG13_1P_256x48_c2_bm_bist`` of our own,
``tb/dof_sram_fault_model.sv``, which takes the place of the kit's two
model files. It is a good SRAM in every position but one, where it
applies one fault. The testbench ``tb/mbist_fault_tb.sv`` resets the top,
starts one run of seven backgrounds (MBIST_INJECT 0, MBIST_CONTROL 0x701)
with the pixel stream idle, polls MBIST_STATUS until ``busy`` reads 0, and
compares the result registers with the first failure that March C- must
report for the fault.

The model
~~~~~~~~~

The good behaviour is that of the kit's functional model. There is one
access per rising edge of ``A_CLK``, the read data are registered there, a
write is masked by ``A_BM``, and a write with ``A_REN`` also puts the word
written on ``A_DOUT``. Words start unknown, and an unknown address reads
unknown. ``A_DLY`` is ignored and the BIST ports are not modelled, so
``A_BIST_EN`` at 1 stops the run. Over 200,000 random accesses to 16 words,
with random masks, the good model gave the kit's ``A_DOUT`` at every clock.

The fault goes into the instance whose path contains ``.u_sramS.``, which is
``u_line_store.u_sramS.u_macro`` for ``+fault_sram=S``. The other plusargs
choose it:

=======================  ==================================================================
Plusarg                  Meaning
=======================  ==================================================================
``+fault=CLASS``         class from the table below (none by default)
``+fault_sram=S``        position 0 to 8
``+fault_address=A``     word of the faulty cell, the aggressor, or the address that
                         reaches another word
``+fault_victim=V``      victim word of a coupling, or the word that address A reaches
``+fault_bit=K``         faulty column or cell bit, or the aggressor bit of ``bits``
``+fault_victim_bit=J``  victim bit of ``bits``
``+fault_rise=R``        1 when the aggressor's rising transition acts, 0 for falling
                         (default 1)
``+fault_state=P``       aggressor value that holds the victim (``state``, ``bits``)
``+fault_value=X``       value forced into the victim, or that a leaky cell decays to
                         (default 0)
``+fault_clocks=N``      retention time in clocks (default 2,000)
``+fault_off``           the model stays good whatever the other plusargs say
=======================  ==================================================================

A coupling acts on the same bit K of the victim word. A class name that the
model does not know stops the run, so a typing error cannot pass as a good
SRAM.

Faults and what they predict
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In background 0 every bit of the background is 0, so every cell follows
March C-'s own 0 and 1, and every fault between words that March C- covers
is found there. The up elements reach the lower of two addresses first and
the down elements the higher. The victim of a coupling is always reported,
never the aggressor, because the aggressor's own reads return what was
written to it and the victim's next read is the first to differ. For
example, with a rising inversion from the word below, element 1 writes 1
into the aggressor, which inverts the victim's 0, and the r0 of element 1
then reaches the victim. With the aggressor above, element 1 reaches the
victim first (r0 passes and w1 writes 1), the aggressor's w1 inverts it
back to 0, and the r1 of element 2 fails at the victim.

==============  ===========================================  ==========================================
Class           Fault                                        First failure (element, background,
                                                             address)
==============  ===========================================  ==========================================
``stuck0``      bit K of every word reads 0                  2, 0, address 0
``stuck1``      bit K of every word reads 1                  1, 0, address 0
``rise``        cell (A, K) does not rise from 0 to 1        2, 0, A
``fall``        cell (A, K) does not fall from 1 to 0        3, 0, A
``alias``       address A reaches word V, and word A is      1, 0, the higher of A and V, all 48 bits
                never reached
``no_word``     address A reaches no word: writes are        1, 0, A, all 48 bits
                lost and every bit reads 1, as from
                precharged bit lines
``invert``      a transition R of (A, K) inverts (V, K)      table below, 0, V
``idempotent``  a transition R of (A, K) sets (V, K) to X    table below, 0, V
``state``       while (A, K) holds P, (V, K) holds X         table below, 0, V
``bits``        while bit K of word A holds P, bit J         1 or 2, see below, A
                of word A holds X
``retention``   cell (A, K) decays to X after N clocks       not covered
                without an access to word A
==============  ===========================================  ==========================================

The syndrome has bit K set (bit J for ``bits``) unless the table says
otherwise, and the read word is the expected word with the syndrome's bits
inverted. The element of a coupling between words is:

=============================  ===============  ===============
Coupling                       Aggressor below  Aggressor above
=============================  ===============  ===============
inversion, rising              1                2
inversion, falling             2                3
idempotent, rising, X = 0      4                2
idempotent, rising, X = 1      1                3
idempotent, falling, X = 0     2                4
idempotent, falling, X = 1     5                3
state P = 0, X = 0             2                2
state P = 0, X = 1             1                1
state P = 1, X = 0             2                2
state P = 1, X = 1             1                3
=============================  ===============  ===============

The two bits of ``bits`` are written together, so the coupling shows only
after a write that puts the aggressor at P and the victim at the other
value than X. With P = X, as in the runs, that needs a background in which
the two bits differ. This is background ``j + 1`` for the lowest bit ``j``
in which the numbers K and J differ, and it is what the backgrounds are
for. In that background, w0 of element 0 does it when the background's bit
K equals P, and the r0 of element 1 fails. Otherwise w1 of element 1 does,
and the r1 of element 2 fails.

March C- reaches every word at least every 1,030 clocks or so. The longest
gap is at address 0, which element 2 visits first and element 3 last. The
leaky cell of the runs keeps its value for 2,000 clocks (13.5 us at
148.5 MHz), so a run cannot find it. A trial with the cell at address 0,
bit 3, of SRAM 2 found a retention time of 500 and 1,000 clocks (element 2
of background 0, and element 3 of background 1), and not one of 1,030 or
1,100 clocks.

Runs
~~~~

``make mbist-faults`` (``flow/mbist_faults.mk``) runs the good model, the
switched-off fault (stuck-at 1 at bit 47 of SRAM 4 with ``+fault_off``) and
18 faults in each of the nine positions, 164 runs in all, two at a time. The
fault parameters change with the position:

==========  ======  ======  ======  ======  ======  ======  ======  ======  ======
Position    0       1       2       3       4       5       6       7       8
==========  ======  ======  ======  ======  ======  ======  ======  ======  ======
cell A      0       37      70      101     128     159     190     223     255
victim V    1       37      70      101     128     159     190     223     254
bit K       0       7       13      22      29      35      41      46      47
alias of A  1       39      66      109     144     191     254     95      254
bits K, J   0, 1    5, 7    9, 13   16, 24  20, 36  47, 15  46, 47  30, 28  33, 37
==========  ======  ======  ======  ======  ======  ======  ======  ======  ======

Each position runs ``stuck0`` and ``stuck1`` at bits 46 and 47, ``stuck0``
at bit K and ``stuck1`` at bit (K + 17) mod 46, ``rise`` at (A, K),
``fall`` at (A, 47 - K), ``alias`` and ``no_word`` at A, ``retention`` at
(A, K), and ``bits`` in word A with P = X = position mod 2. The couplings
run with the aggressor at V - 1 and at V + 1. R and the ``state`` value X
are the position mod 2, and the ``idempotent`` value X and the ``state``
value P are bit 1 of the position, so every row of the coupling table is
run at least twice. Each run's log is ``build/mbist_faults/runs/NAME.log``
and the verdicts are in ``build/mbist_faults/report.txt``. The target fails
when a run ends without a result line or without ``MBIST FAULT PASS``. A
``retention`` run passes whether the fault is found or not, and is listed
as not covered.

``make mbist-faults`` on the RTL of
release 1.6 took 46 s with two runs of two threads at a time, and every run
was as predicted:

================================  ====  ==========  =============================  ===============  ==========
Class                             Runs  Result      Address reported               Element          Background
================================  ====  ==========  =============================  ===============  ==========
``stuck0`` (bits 46, 47, K)       27    found       0                              2                0
``stuck1`` (bits 46, 47, other)   27    found       0                              1                0
``rise``                          9     found       A                              2                0
``fall``                          9     found       A                              3                0
``alias``                         9     found       1, 39, 70, 109, 144, 191,      1                0
                                                    254, 223, 255
``no_word``                       9     found       A                              1                0
``invert``, aggressor below       9     found       V                              2, 1 in turn     0
``invert``, aggressor above       9     found       V                              3, 2 in turn     0
``idempotent``, aggressor below   9     found       V                              2, 4, 5, 1       0
``idempotent``, aggressor above   9     found       V                              4, 2, 3, 3       0
``state``, aggressor below        9     found       V                              2, 1 in turn     0
``state``, aggressor above        9     found       V                              2, 1, 2, 3       0
``bits``                          9     found       A                              1, 2, 1, 2, 2,   1 to 6,
                                                                                   1, 1, 1, 1       1 to 3
``retention``                     9     not found   none (not covered)
good model                        1     pass        none
fault switched off                1     pass        none
================================  ====  ==========  =============================  ===============  ==========

The element lists repeat over the positions 0 to 8. In every run with a
fault found, MBIST_FAIL named the faulty SRAM, exactly its fail flag was
set, and the element, background, syndrome and read word were those
predicted. The ``bits`` runs needed backgrounds 1, 2, 3, 4, 5, 6, 1, 2 and
3 in positions 0 to 8.
Every run with a fault found held ``s_axis_tready`` low for 18,024 clocks
and the others for 17,928, as section Run length of the specification says.

Bad inputs
~~~~~~~~~~

``make mbist-faults-cases`` runs the testbench on each case
``tests/cases/mbist_fault_NAME.sed``, which edits a copy of the bench or the
model named by its ``# file:`` line and is run with the plusargs of its
``# run:`` line. A case passes only when the run fails with every line of
its ``# expect:`` comments, and the verdict of ``mbist-faults`` is added to
the log so that a case can expect it:

====================================  =======================================================
Case                                  Edit
====================================  =======================================================
``mbist_fault_other_sram``            the model puts the fault into SRAM 2 when the bench
                                      expects it in SRAM 3
``mbist_fault_address_off``           the bench expects a transition fault one address
                                      above its cell
``mbist_fault_aggressor_expected``    the bench expects the aggressor of an inversion
                                      coupling to be reported
``mbist_fault_off_ignored``           the model keeps its fault under ``+fault_off``
``mbist_fault_retention_stopped``     the retention run stops at the first access to its
                                      word, so it gives no result
====================================  =======================================================

All five were rejected.
