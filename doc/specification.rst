Sylhet-DOF specification
========================

Sylhet-DOF is the defocus engine of a 1080p60 effects processor. It takes
40-bit pixels (10-bit RGB and 10-bit depth) on an AXI4-Stream at 148.5 MHz,
blurs each pixel by gathering weighted neighbours from a radius-4 disk, and
returns 30-bit RGB at one pixel per clock with a fixed latency of 18 clocks.
It is built as one hard macro in IHP SG13G2, with six hardened copies of one
arithmetic tile (``dof_tile``) and nine 256x48 single-port SRAMs under the top
level ``sylhet_dof``.

What is seen at the ports and the registers is given in the interface
document (*Sylhet-DOF interface*). This document explains how the engine
computes its output, how the pipeline and the line store are built, and how
the two levels are placed and clocked.

Function
--------

Radius
~~~~~~

Each pixel's circle of confusion is computed once, at ingest, from its depth
and the active settings (focus, aperture and bypass):

.. code-block:: text

   r = bypass ? 0 : min(63, (aperture * |depth - focus|) >> 8)

``r`` is in eighths of a pixel (6 bits, 0 to 7.875 px). ``depth`` and
``focus`` are 10 bits and ``aperture`` is 8 bits, so the product has 18 bits
and the shift ``S = 8`` maps an aperture of 32 and a depth difference of 100
to a radius of 1.5 px. Depth grows with distance, so a larger depth is
further behind.

Taps and coverage
~~~~~~~~~~~~~~~~~

A tap is a neighbour at offset ``(dx, dy)`` from the center pixel, with
``dx`` growing to the east (larger x) and ``dy`` growing downward (later
lines). Its distance code is ``D = round(8 * sqrt(dx^2 + dy^2))``, a
constant of the tap. The 36 taps (section Tap pattern) have these codes:

=========  ====  ===================================
dx^2+dy^2  D     Taps
=========  ====  ===================================
1          8     4
2          11    4
4          16    4
5          18    8
8          23    4
9          24    4
10         25    4, the points (+-3, +-1)
16         32    4, the points (0, +-4) and (+-4, 0)
=========  ====  ===================================

For each tap the effective radius ``re`` is the tap's own ``r``, or
``min(r, r_center)`` when the tap's depth is larger than the center's depth
(the tap lies behind the center). Equal depths take the tap's own ``r``. The
coverage in quarter-pixel steps is

.. code-block:: text

   cov = clamp(floor((re - D + 4) / 2), 0, 4)

which is ``clamp(re/8 - d + 0.5, 0, 1)`` in units of 1/4. Note that
``re - D + 4`` can be negative, and the floor rounds toward minus infinity
before the clamp, so ``cov`` is 0 whenever ``re < D - 2``.

Weights
~~~~~~~

The weight of a tap is ``w = cov * A(re)``. ``A`` is a fixed 64-entry table
of inverse blur areas, ``A(re) = round(262144 / (pi * max(re, 8)^2))``, so
radii below one pixel count as one pixel. Every entry is at least 21:

.. code-block:: text

   re  0- 8: 1304 (each)
   re  9-15: 1030  834  690  579  494  426  371
   re 16-23:  326  289  258  231  209  189  172  158
   re 24-31:  145  134  123  114  106   99   93   87
   re 32-39:   81   77   72   68   64   61   58   55
   re 40-47:   52   50   47   45   43   41   39   38
   re 48-55:   36   35   33   32   31   30   29   28
   re 56-63:   27   26   25   24   23   22   22   21

The center pixel adds its own term with ``cov = 4`` and ``re = r_center``,
so its weight ``w_center = 4 * A(r_center)`` is never zero.

Output
~~~~~~

Each output channel is the weighted mean of that channel over the center and
the taps, rounded half up to 10 bits:

.. code-block:: text

   S_c = w_center * c_center + sum over taps of (w * c)
   W   = w_center + sum over taps of w
   out = floor((2 * S_c + W) / (2 * W))

The hardware computes ``q = floor(2 * S_c / W)`` (11 bits) and then
``out = (q + 1) >> 1``, which gives the same value. The weighted mean of
10-bit values cannot exceed 1023, so ``out`` fits 10 bits.

From release 1.2 the output is held to the legal video range. The stream
feeds the chip's serial digital video output, where the 10-bit codes 0 to 3
and 1020 to 1023 are reserved for timing reference signals (SMPTE ST 292 and
ITU-R BT.1120 exclude them from video data). Full-range sources, such as
keyed graphics, reach the engine with those codes, and both a blurred result
and a passed-through pixel can carry them. Each channel of every output beat
with ``m_axis_tvalid`` set therefore leaves as

.. code-block:: text

   limit(v) = 4     for v < 4
            = 1019  for v > 1019
            = v     otherwise

after rounding, in blurred beats, in beats that the prepass passes through
and under bypass alike. The limit is always on and has no register. Beats
without valid keep their data at 0, and latency and throughput do not
change. A channel is limited exactly when its bits 9 to 2 are all ones or
all zeros, and then only bits 2 to 0 change: bit 2 inverts and bits 1 and 0
take its old value. For example a
red value of 2 (``0000000010``) leaves as 4 (``0000000100``), and 1022
(``1111111110``) as 1019 (``1111111011``).

Widths
~~~~~~

===============================  =====  ====================================
Quantity                         Bits   Largest value
===============================  =====  ====================================
r, re                            6      63
D                                6      32
cov                              3      4
A                                11     1304
w, w_center                      13     5216
w * c                            23     5,335,968
tile channel sum (6 taps)        26     32,015,808
tile weight sum (6 taps)         16     31,296
channel total S_c                29     197,430,816 with 36 taps
weight total W                   19     192,992 with 36 taps
q                                11     2047
===============================  =====  ====================================

The tile sums and the totals are as wide as ten taps per tile need, so every
tap count from 6 to 10 fits them.

Example
~~~~~~~

A center pixel at depth 300 with ``r_center = 0``, and one tap at
``(1, 0)`` with depth 100, ``r = 12`` and red 1000, all other taps with
``r = 0``. The tap is in front, so ``re = 12``, ``D = 8``,
``cov = clamp(floor(8 / 2), 0, 4) = 4`` and ``w = 4 * 579 = 2316``. With a
center red of 0, ``S = 2,316,000`` and ``W = 2316 + 5216 = 7532``, so
``q = floor(4,632,000 / 7532) = 614`` and the output red is
``(614 + 1) >> 1 = 307``. If the tap had depth 400 it would lie behind the
center, ``re = min(12, 0) = 0``, ``cov = 0`` and the red output would be 0.

Tap pattern
-----------

The engine has six taps per tile (``TAPS_PER_TILE = 6``), chosen at the first
synthesis (section Sizes). The 36 taps are the points with
``0 < dx^2 + dy^2 <= 9``, plus ``(0, +-4)``, ``(+-4, 0)`` and ``(+-3, +-1)``.
Each window row ``dy`` holds the columns ``|dx| <= w(dy)``:

====  ===  =============  ==========
dy    w    Positions      Taps
====  ===  =============  ==========
-4    0    1              1
-3    0    1              1
-2    2    5              5
-1    3    7              7
0     4    9              8 + center
+1    3    7              7
+2    2    5              5
+3    0    1              1
+4    0    1              1
====  ===  =============  ==========

That is 37 positions of 46 bits, 1,702 window flops. Drawn as a map, with
``o`` for a tap and ``c`` for the center::

   dy -4            o
   dy -3            o
   dy -2        o o o o o
   dy -1      o o o o o o o
   dy  0    o o o o c o o o o
   dy +1      o o o o o o o
   dy +2        o o o o o
   dy +3            o
   dy +4            o

The pattern keeps the
three rules that the line store and the latency depend on. Rows +4 and -4
hold only ``(0, +4)`` and ``(0, -4)``, so the window of pixel ``(x, y)`` is
complete at input beat ``(x, y + 4)``. Rows +3 and -3 stay within
``|dx| <= 2``, because row +3 is the line being written while the next line is
read ahead. The pattern is symmetric under horizontal and vertical mirroring.
``scripts/gen_dof_pkg.py`` draws the pattern, checks these rules and writes
the tables of ``rtl/dof_pkg.sv``.

Other tap counts
~~~~~~~~~~~~~~~~

The parameter ``TAPS_PER_TILE`` can be set from 6 to 10 with the generator
(``make check-pattern`` checks every value). Each value has its own pattern:

=====  ====  ================================================================
Taps   All   Pattern
=====  ====  ================================================================
6      36    d^2 <= 9, plus (0, +-4), (+-4, 0) and (+-3, +-1)
7      42    d^2 <= 10, plus (0, +-4) and (+-2, +-3)
8      48    d^2 <= 16
9      54    d^2 <= 16 without (+-4, 0), plus (+-4, +-1) and (+-4, +-2)
10     60    d^2 <= 16, plus (+-4, +-1), (+-4, +-2) and (+-3, +-3)
=====  ====  ================================================================

Ten taps per tile break the row +3 rule, so that value also needs row +3's
first three columns held in registers as they are written. This is not built.

Tiles and taps
~~~~~~~~~~~~~~

Tiles 0 to 2 form the north row from west to east and tiles 3 to 5 the south
row. The window band holds its columns with ``dx = +4`` at the west end,
because the newest column enters there, so the taps are sorted by ``dx`` from
+4 down to -4 and then by ``dy`` from -4 up, and each north and south pair
takes the next twelve. Inside a
pair the taps are sorted by ``dy`` and then from west to east, and the north
tile takes the first six. Each tile receives its taps as slots 0 to 5 and
selects its distance codes with its ``tile_index``:

====  =======================================================================
Tile  Slots 0 to 5 as (dx, dy) and D
====  =======================================================================
0     (2,-2) 23, (1,-2) 18, (3,-1) 25, (2,-1) 18, (1,-1) 11, (4,0) 32
1     (0,-4) 32, (0,-3) 24, (0,-2) 16, (-1,-2) 18, (0,-1) 8, (-1,-1) 11
2     (-2,-2) 23, (-2,-1) 18, (-3,-1) 25, (-1,0) 8, (-2,0) 16, (-3,0) 24
3     (3,0) 24, (2,0) 16, (1,0) 8, (3,1) 25, (2,1) 18, (2,2) 23
4     (1,1) 11, (0,1) 8, (1,2) 18, (0,2) 16, (0,3) 24, (0,4) 32
5     (-4,0) 32, (-1,1) 11, (-2,1) 18, (-3,1) 25, (-1,2) 18, (-2,2) 23
====  =======================================================================

Pixel word
~~~~~~~~~~

Every stored and window pixel is a 46-bit word. The SRAM word adds two bits
that are written as zero:

=======  ========
Bits     Field
=======  ========
9:0      R
19:10    G
29:20    B
39:30    depth
45:40    r
47:46    zero (SRAM only)
=======  ========

Stream and lines
----------------

A frame arrives as 8 vertical stripes of 248-pixel lines. The frame-store
reader supplies 4 apron pixels on each side and 4 apron lines above and below,
so a stripe of N lines yields 240 x (N - 8) outputs. The engine does not need
N. It counts input lines from the start of the stripe, from 0 and saturating
at 9 (so that line 8, the first with output, stands apart), and produces
output line ``y = L - 4`` while input line ``L >= 8`` arrives. In that line,
input beat ``x`` completes the window of output pixel ``x`` for
``4 <= x <= 243``, so beats 0 to 3 and 244 to 247 produce no output.

At 1080p60, N = 1088 and a frame is 8 x 1088 x 248 = 2,158,592 beats of the
2,475,000 clocks available at 148.5 MHz (2,250,000 at 135 MHz). The rules for malformed lines, starts in
mid-line and gaps are in the interface document.

Pipeline
--------

A beat accepted at clock edge E0 moves one register rank per clock. The
stages are:

=====  ============  ==========================================================
Edge   Unit          Register rank
=====  ============  ==========================================================
E0     ingest        input capture at the west edge
E1     ingest        radius, position, SRAM address, write data and enables
E2     line store    nine SRAM accesses (eight reads and one write-through)
E3     line store    read data registered beside the SRAM pins
E4     window        rotation mux into the row entry registers; window complete
E5     tile          tap input registers, with the prepass decision
E6     tile          effective radius and coverage
E7     tile          area table and weight
E8     tile          Booth partial products and first carry-save levels
E9     tile          remaining carry-save levels, two rows per sum
E10    tile          final adders into the sum registers
E11    reduction     carry-save sum of six tile sums and the center term
E12    reduction     carry-propagate add
E13    divide        quotient bits 10 to 8
E14    divide        quotient bits 7 to 5
E15    divide        quotient bits 4 to 2
E16    divide        quotient bits 1 and 0
E17    output        pass-through mux and output register at the east edge
=====  ============  ==========================================================

The output register changes at E17 and is taken downstream at E18, so the
latency is L = 18 clocks from the beat that completes a window to its output
beat. The limit is 19, and one stage is held in reserve for a transport stage
on the longest of three paths: read-data flops to the dy = +-4 entry
registers, the west and east tile pairs to the reduction, and the input
capture to the ingest. If two of them ever need one, a stage is merged first
(the carry-propagate add into the first divide stage).

Every beat moves through the pipeline in consecutive clocks. Gaps in
``s_axis_tvalid`` travel as cleared valid bits, so every output beat leaves
exactly 18 clocks after its input beat whatever the gaps.

Line store
----------

Nine SRAMs form a ring of nine lines. Input line ``L`` of a stripe is written
to SRAM ``ring = L mod 9``, and the ring restarts at SRAM 0 at every stripe
start. The age of SRAM ``j`` is ``k = (ring - j) mod 9``, and it serves window
row ``dy = 4 - k``. The newest line's SRAM (``k = 0``, row +4) is written at
address ``x`` with read enable set, so its read data is the incoming pixel
(write-through). Every other SRAM is read at ``x + w(dy)``, the newest column
of its row. Addresses above 247 read unused words, which no output uses.

The first outputs of a line need columns that their rows would have read
before beat 0 (row 0 needs columns 0 to 3 for ``x = 4``, but reads column
``x + 4`` at beat ``x``). So at the end of every line, an SRAM whose row in
the next line, ``dy' = 3 - k``, has ``w(dy') >= 3`` reads column
``x + w(dy') - 248`` for the next line instead, whenever that is 0 or more.
These are beats 244 to 247 for row 0 and beats 245 to 247 for rows with
``w = 3``. Its read data then goes to row ``dy'``. The SRAM being written is
never among them, because its next row is +3, with ``w = 2``. Each SRAM
therefore makes exactly one access per beat.

Example at ``x = 245`` of line 20 (``ring = 2``): SRAM 8 (``k = 3``) serves row
+1 and would read column 248. Its next row is 0 (``w = 4``), so it reads
column ``245 + 4 - 248 = 1`` and its data enters row 0.

Window
------

The window holds nine rows of shift registers. Row ``dy`` has ``2 w(dy) + 1``
positions, and position ``i`` holds column ``x + w - i``, so position 0 is the
entry register (``dx = +w``) and position ``2w`` holds ``dx = -w``. The
rotation mux gives each row's entry register the read data of the SRAM that
serves it in this beat, and every row shifts by one position on each accepted
beat. Each row's one-hot SRAM select is decoded a clock ahead, from the
beat's column and ring at E2, and held at E3 beside the read data. At E4 of beat ``x`` the window therefore holds columns ``x - w`` to
``x + w`` of every row. The rows shift only on accepted beats, so gaps keep
the window unchanged.

A row with ``w <= 2`` takes five fresh columns in beats 0 to 4 and needs at
most five. A row with ``w >= 3`` takes ``w`` more in the read-ahead beats, so
every position that an output uses is refreshed by ``x = 4``. Lines 0 to 7 of a stripe produce no output, so rows that still hold
data from the previous stripe are never used.

Prepass and bypass
------------------

The prepass decides from the window at E4 whether any tap can reach the center
pixel. A tap can only have a non-zero coverage if its own ``r`` satisfies
``r + 2 >= D``, because ``re <= r``. The decision ``blur`` is the OR of this
test over all 36 taps, and it is registered with the tap words at E5. When
``blur`` is 0, every tap's coverage is 0, the sums reduce to the center term,
and ``q = 2 c_center``, so ``out = c_center`` exactly. The engine then skips
the arithmetic (its clocks are gated for that beat) and the output register
takes the center pixel's color, which has been delayed alongside. The output
is the same, bit for bit, as that of the full computation. When ``blur`` is
1 but no tap actually reaches the center (a tap behind the center with a
small center radius, say), the full computation gives the center color too.

Each output beat whose pixel was passed through is counted in a 22-bit counter
per frame. The count of the last completed frame is readable over APB.

The bypass bit of the settings forces ``r = 0`` at ingest for a whole frame,
so every pixel leaves as its own color with the normal latency, and every
output of the frame is counted as passed.

Arithmetic units
----------------

Tile
~~~~

The tile weights its six taps and sums ``w * R``, ``w * G``, ``w * B`` and
``w`` over them. It registers its inputs at E5. At E6 it has each tap's
effective radius and coverage, and at E7 its weight. The three products per
tap are formed with radix-4 modified Booth recoding of the 10-bit color, with
the weight as multiplicand, as in *Design of a Parallel Multiplier for a
16-bit Fixed-Point DSP*, section 3.1 (encoder) and section 3.2 (partial
products, with the two zero bits that extend an unsigned multiplier, section
2). That gives six partial products per product, 36 per channel. They are
reduced by trees of carry-save adders (section 3.3 of the same paper, and the
Wallace tree that its section 4 suggests for wider operands) over E8 and E9,
down to a sum and a carry row per channel, and added by a carry-propagate
adder (section 3.4) into the sum registers at E10. The weight sum is reduced
the same way.

The tile's arithmetic stages load only in beats with ``tap_valid`` and
``tap_blur`` both set, through clock gates. Its sum registers otherwise keep
their last value, and the top ignores them. From release 1.3 a tap's colors
at E6 and E7 also load only where its coverage is not zero, since its weight
is then zero and its products are zero whatever the colors hold, and in the
first taken beat after reset, so that no color stays undefined. This saves
power and changes no sum.

A beat is taken at a rising edge of ``clk`` where ``rst_n``, ``tap_valid``
and ``tap_blur`` are all high, and its sums appear on ``sum_data`` five
clocks later (E5 to E10). ``tile_index`` is registered with the beat at E5,
so each beat uses the value presented with it.

``rst_n`` clears only the tile's valid bits of E5 to E9 and the flag of the
first beat after reset. The tap, weight,
product and sum registers have no reset. So a reset drops every beat that is
in E5 to E9 when it asserts: none of them reaches E10. While ``rst_n`` is
low no beat is taken, whatever ``tap_valid`` and ``tap_blur`` are. Through
the reset and after it, ``sum_data`` keeps the sums of the last beat that
reached E10 before the reset, until the next taken beat reaches E10. A beat
presented at the first rising edge after ``rst_n`` rises is taken like any
other. Before the first taken beat after power-up ``sum_data`` is undefined.

``tile_index`` 0 to 5 select the distance codes of the tile order (section
Tiles and taps). The values 6 and 7 are never tied at the top, and with them
every slot takes the distance code ``D = 0``, so each tap is weighted as if
it lay on the center: ``cov = clamp(floor((re + 4) / 2), 0, 4)``.

Center term
~~~~~~~~~~~

The top computes the center's own term along the middle of the band. It reads
``A(r_center)`` at E6, carries it with the colors through E7 and E8, and
multiplies each color in two 5-bit halves at E9 that are added at E10, so
``w_center * c = 4 * A * c`` and ``w_center = 4 * A`` arrive with the tile sums
at E10.

Reduction
~~~~~~~~~

At E11 a carry-save tree adds, per channel, the six tile sums and the center
term into two rows, and the weight likewise. At E12 carry-propagate adders
give the 29-bit channel totals and the 19-bit weight total.

Divide
~~~~~~

A restoring divider finds ``q = floor(2 S / W)`` from bit 10 down, three bits
a stage for E13 to E15 and two at E16. For bit ``i`` it subtracts ``W << i``
from the remainder (which starts as ``2 S``) when the remainder is at least
that large, and sets the bit. To shorten E13 to E15, the second and third bits
of each stage are found together by comparing the remainder with ``W``,
``2W`` and ``3W`` (shifted) at once, which gives the same bits. The three
channels are divided side by side. The divider loads only in beats with valid
and blur.

Output
~~~~~~

At E17 the output register takes ``(q + 1) >> 1`` for each channel when
``blur`` was set, and the delayed center color otherwise, each held to 4..1019
in a valid beat (section Output), together with the beat's valid, last and
user bits.

Settings and status
-------------------

The settings register (focus, aperture and bypass in one 32-bit word) is
written over APB in the ``pclk`` domain. A toggle handshake hands the whole
word to the core. The APB side holds the word in a send register, toggles a
request, and waits until the core's acknowledge toggle, brought back through a
two-flop synchronizer, equals the request. The core brings the request through
its own two-flop synchronizer, and when it differs from its acknowledge, it
copies the word and toggles the acknowledge. The send register is stable from
the request to the acknowledge, so the core never copies a changing word.

A write that arrives while a handover is in flight is kept, and the newest
value is sent once the handover ends. Intermediate values may never reach the
core, but the last written value always does. The core's received copy is
moved into its active set at the first beat of each frame, so one frame always
runs with one consistent set of focus, aperture and bypass.

The core returns a status word (the sticky stream error, whether it holds a
copy of the settings, and the pass count of the last frame) by the same kind
of handshake, the other way. It starts a new status transfer as soon as the
previous one is acknowledged, so the APB copy lags the core by no more
than the bound of *Sylhet-DOF interface*, section APB registers. No status
transfer starts while ``rst_n`` is low, so the status word holds under the
reset, and the APB side keeps the values from before it.

Resets
------

Each domain has its own asynchronous reset, active low. Assertion takes effect
at once, and release passes a two-flop synchronizer in the domain's own clock.
In scan test (``scan_mode = 1``, modes shift and capture) the synchronizers
are bypassed, and each reset port drives its domain's reset pins directly.

``rst_n`` alone clears the whole core. The pipeline is emptied, so no output
beat leaves after the reset for a beat accepted before it. The core's copy of
the settings is lost and ``s_axis_tready`` stays low until a new copy arrives.
The core then discards beats until the first beat of a frame, because the
active set is loaded only there. A synchronized ``core_alive`` level goes from
the core to the APB side, and when it rises the APB side sends its whole
settings word again. This is needed because after an even number of writes
the request toggle is back at its reset value and the core would see no new
request. A handover caught in flight completes, because the core sees the
request differ from its cleared acknowledge and copies the word, which the
APB side still holds.

``presetn`` alone clears the APB registers to their reset values and sends
them to the core once the APB side leaves reset. The core keeps processing
and takes the reset values into its active set at the next frame start, so
the settings that APB reads back are those that the next frame uses. The
send register has no reset, because it must not change while the core may be
copying it. It loads only when a send starts, and no send starts while
``presetn`` is low or before ``apb_pready`` rises, so a handover caught in
flight is completed by the core with the value being sent, and the resend of
the zero settings follows. The core's status transfer in flight is taken by
the APB side after its reset.

Minimum lengths:

==========  =================================  ==================================
Reset       Minimum low time                   Reason
==========  =================================  ==================================
rst_n       100 ns (5 pclk or 15 clk periods)  the APB side must see core_alive
                                               low through its two-flop
                                               synchronizer and its edge register
presetn     100 ns (5 pclk periods)            the core's synchronizers of the
                                               request must see the cleared toggle
==========  =================================  ==================================

No port accepts a transfer while the logic behind it is in reset.
``s_axis_tready`` is low during ``rst_n`` and until the core holds a copy of
the settings. ``apb_pready`` is low during ``presetn`` and until the APB side
has left reset, so a transfer begun then waits.

Busy after presetn
~~~~~~~~~~~~~~~~~~

After ``presetn`` alone the APB side sends its settings word twice. It sends the
reset values as soon as ``apb_pready`` has risen, and the same word again for
the rise of ``core_alive`` that it sees as it leaves reset. Its synchronizer
of ``core_alive`` is cleared by ``presetn`` and takes its first sample at the
third rising ``pclk`` edge after ``presetn`` rises, the first edge at which
the APB logic runs. The level before that sample counts as low, so a running
core always gives a rise there, and the resend is wanted from the fifth edge.
Every later rise of ``core_alive`` wants one more send, but a rise that comes
while a send is still waiting to start adds none. Besides the sends, the
synchronizer feeds only the self-test's abort and request (section Memory
self-test), and a resend carries the word that the core already holds, so
``busy`` is the only field that shows how many sends are made.

Below, edge n after a reset is the n-th rising ``pclk`` edge after that reset
pin rises, and a STATUS read returns ``busy`` as it was just before the edge
that ends its setup phase. With ``clk`` at 135 MHz or faster, ``pclk`` at
50 MHz and no write to SETTINGS or STATUS in the meantime, ``busy`` reads:

===================================  ===========================  ======================
Case                                 1 in reads whose setup       0 in reads whose setup
                                     phase ends at                phase ends at
===================================  ===========================  ======================
``presetn`` alone                    edges 3 to 9 after           edge 12 after
                                     ``presetn``                  ``presetn`` or later
``rst_n`` falls after ``presetn``    edge 3 after ``presetn`` to  edge 9 after ``rst_n``
rises and before its edge 3          edge 3 after ``rst_n``       or later
``rst_n`` falls after edge 3 after   not given                    edge 12 after ``rst_n``
``presetn``                                                       or later
===================================  ===========================  ======================

At the edges between, either value can be read. An ``rst_n`` that falls at
edge 3 itself may take either row, because the synchronizer may sample either
level there. For example, when ``presetn`` rises 1.5 ns after a ``pclk``
edge, its edges 1, 2 and 3 come 18.5, 38.5 and 58.5 ns later, so an ``rst_n``
that falls 45 ns after ``presetn`` rises is in the second row.

With ``presetn`` alone the reset values go out at edge 4. The core copies
them within three ``clk`` periods (20.2 ns at 148.5 MHz, 22.2 ns at 135 MHz), and the acknowledge has passed
the APB side's synchronizer at edge 6 or 7, so the resend starts at edge 7 or
8. Its acknowledge takes three or four edges more, so ``busy`` is 0 from edge
10 at the earliest and from edge 12 at the latest.

When ``rst_n`` falls before edge 3, the first sample is low, and the only
rise that the APB side sees is the one after the core leaves reset, so two
sends are made again. The reset values wait in flight for the core, which
leaves reset at the second ``clk`` edge after ``rst_n`` rises, raises
``core_alive`` at the third and acknowledges the reset values at the fifth,
at most 33.67 ns after the rise at 148.5 MHz (37.05 ns at 135 MHz). The APB side has the acknowledge and wants
the resend by edge 4, so the resend starts by edge 5 and ``busy`` is 0 from
edge 9. The acknowledge can't have crossed before edge 4, so ``busy`` reads 1
up to edge 3.

When ``rst_n`` falls after edge 3, the first sample is high and a resend is
wanted for it. The rise after the core's reset wants one more, which merges
with that resend unless the resend starts at the very edge where the rise is
found. That happens only when the acknowledge of the send in flight and the
rise of ``core_alive`` are sampled at the same ``pclk`` edge, by edge 2 after
``rst_n`` rises. The second send then starts by edge 4 and the third by edge
8, so ``busy`` is 0 from edge 12 after ``rst_n`` rises.

With ``rst_n``, ``busy`` can read 0 for one ``pclk`` cycle and then 1 again.
This happens when the acknowledge of the send in flight and the rise of
``core_alive`` are sampled at the same ``pclk`` edge, because the acknowledge
passes two flops on the APB side and the rise three, so for one cycle no send
is in flight or wanted. Whether it happens depends on the phase of ``clk``
against ``pclk``. The core holds the reset values by then, so the 0 is true.

Port budgets and clock arrival
------------------------------

Every port budget counts from the mean clock arrival at the registers of
its clock, not from the clock pin, so the tree's insertion delay cancels for
a register near that mean. The budgets are absolute figures, the same at
135 and at 148.5 MHz, because the paths outside that make them are wire and
logic elsewhere on the die. At 6.734 ns the input budget of 4.8 ns leaves
6.734 - 4.8 - 0.22 = 1.714 ns from the pins to the capture flops, and the
same from the ready flop to ``s_axis_tready``, less OCV and the flops' own
times. The output budget of 3.3 ns leaves 3.214 ns from the output register
to the east pins. The capture flops, the ready flop and the output register are
therefore on the main tree, within 300 ps of the mean arrival, and never on
the SRAMs' early branch. The capture and ready flops sit within about 100 um
of the west pins, and the output register by the east pins.

Clock gating and scan
---------------------

Every flop is a scan flop. Clock gates are ``sg13g2_slgcp_1`` behind the
wrapper ``dof_clock_gate``, with ``scan_en`` on the test enable so that every
flop shifts in mode shift. The gates are:

==============================  ================================================
Registers                       Enable
==============================  ================================================
window rows                     an accepted beat at E3
tile arithmetic stages          valid and blur of the beat entering the stage
center term, reduction, divide  valid and blur of the beat entering the stage
output center color, E5         a valid beat at E4
output center color, E6 to E16  a valid beat without blur entering the stage
tile colors, E6 and E7          valid, and coverage of the tap or the first beat
APB settings register           a write to it
APB self-test registers         a write to each (MBIST_CONTROL, MBIST_INJECT,
                                MBIST_INJECT_RANGE)
APB self-test result copy       the result being taken (synchronized
                                ``mbist_done`` while a run is requested)
self-test controller            a run in progress, or a start being taken
self-test configuration copy    a start being taken
self-test first failure         the first failing compare of a run
self-test fail flags            the end of the flush (the result copy)
self-test read-out              the read-out phase
self-test channel (each SRAM)   a run in progress, or a start being taken
==============================  ================================================

Chains stay within one clock domain and hold at most 1,000 flops, so a full
shift at 25 MHz takes 40 us. Each tile has two chains, which the top passes to
``scan_in[11:0]`` and ``scan_out[11:0]`` (tile k on chains 2k and 2k + 1). The
top's own ``clk`` flops use chains 12 to 18 and its ``pclk`` flops chain 19.
The RTL declares the scan ports and ties the top's own ``scan_out`` bits low.
Scan flops are swapped in and stitched by location in the layout flow. No
chain ends on a synchronizer's first stage.

The SRAMs' BIST ports are tied inactive and ``A_DLY`` is tied to 1. The
memories are tested by the engine's own self-test (section Memory self-test),
not by scan.

Scan capture
~~~~~~~~~~~~

A scan pattern is loaded in mode shift (``scan_mode = 1``, ``scan_en = 1``),
captured in mode capture (``scan_mode = 1``, ``scan_en = 0``) and unloaded in
shift again. In capture the clock gates pass only their functional enables,
every flop takes D, and the resets come straight from ``rst_n`` and
``presetn``, which the tester drives like any other input.

Each capture cycle gives exactly one pulse on one clock, ``clk`` or ``pclk``,
while the other stays low. A pattern that tests both domains captures them
in two cycles, ``clk`` first and ``pclk`` second, at least one period apart,
between the same load and unload. The data that cross between the domains
were set by the load or by an earlier capture, at least one shift period of
40 ns before the capturing edge, so the crossings keep their func bound of
one core period and have no hold check. Both clocks run at the shift rate in
capture (40 ns), and the port budgets are:

====================================================  ==============  ==============
Ports                                                 Against         Budget (ns)
====================================================  ==============  ==============
``scan_*``                                            own chain's     16.0
``rst_n``, ``presetn``                                own clock       16.0
``s_axis_*``, ``m_axis_*``                            ``clk``         as in func
``apb_*``                                             ``pclk``        as in func
====================================================  ==============  ==============

The stream and APB ports keep their func budgets because their paths inside
the macro are those of func. The resets are timed for recovery and removal
against their own clock, since a capture cycle may release them.

Memory self-test
----------------

From release 1.6 the engine tests its nine line SRAMs itself, at speed,
under control of APB alone. The test checks the arrays, the SRAMs' own logic
and the nets between them and the flops around them, so that the chip's
test program can test every memory on the die through a register
interface. A run takes the SRAMs from the line store, so it is a test
operation: the pixel stream stops while it runs, and video resumes at the
next frame start after it.

The controller ``dof_mbist`` runs in the ``clk`` domain. It drives the D
inputs of the SRAM address, enable and write-data registers of the ingest
through a multiplexer, and it reads through the read-data registers beside
the SRAM pins, whose load enables it also drives. The SRAM pins are
therefore still driven from flops, and the whole path from those registers
through the macro and back is tested. The macros' own BIST ports stay tied,
with ``A_BIST_EN`` at 0 and the bit mask at all ones. The nine SRAMs are
tested in parallel, each with its own comparator ``dof_mbist_channel`` in
its pin channel.

All 48 bits of every word are tested. In function bits 47:46 of the write
data are 0 and are never read, so the release adds two write-data flops for
them, shared by the nine SRAMs as the other write-data bits are, and two
read-data flops for each SRAM, 20 flops in all. The write-data flops hold 0
whenever no run is active. The new read-data flops load only during a run,
and nothing in the pixel path reads them.

Algorithm
~~~~~~~~~

Each run applies March C- to every word of every SRAM, once for each data
background. Its six elements are numbered as the fail registers report
them:

=======  =========  ==========  ======================================
Element  Direction  Operations  Clocks per background (256 words)
=======  =========  ==========  ======================================
0        up         w0          256
1        up         r0, w1      512
2        up         r1, w0      512
3        down       r0, w1      512
4        down       r1, w0      512
5        up         r0          256
=======  =========  ==========  ======================================

Up runs the addresses from 0 to 255 and down from 255 to 0. The two
operations of an element are made at one address in consecutive clocks
before the next address. ``w0`` writes the background ``D_b`` and ``w1`` its
complement, and ``r0`` and ``r1`` read and compare against ``D_b`` and its
complement. One background takes 2,560 clocks, one access of each SRAM per
clock.

Background ``b`` gives bit ``i`` of the 48-bit word the value 0 for
``b = 0`` (solid) and bit ``b - 1`` of the number ``i`` for ``b = 1`` to 6
(stripes of 1, 2, 4, 8, 16 and 32 bits). For example ``D_1`` is
``0xAAAA_AAAA_AAAA`` and ``D_6`` is ``0xFFFF_0000_0000``. Any two bits of a
word differ in at least one of the seven backgrounds, because their numbers
differ in at least one of six bits. Backgrounds are run in the order 0, 1,
2 and so on, and a run takes the first ``N`` of them, with ``N`` from
``backgrounds`` of MBIST_CONTROL (7 after reset). A ``backgrounds`` of 0
gives ``N = 7`` in every respect, run length and fail injection included.

March C- finds stuck-at, transition and address-decoder faults and
inversion, idempotent and state coupling between any two words. The
backgrounds add coupling between two bits of one word. The run does not
find data retention faults, since it has no pause, nor faults of the bit
mask, which stays at all ones, nor faults of the macros' BIST multiplexers
in their test position, which is never selected. Every access reads,
writes included (``A_REN`` is tied to 1), but only the reads of ``r0`` and
``r1`` are compared, so the read data returned during a write (the line
store's write-through) is not checked.

Run length
~~~~~~~~~~

A run of ``N`` backgrounds holds ``s_axis_tready`` low for exactly
2,560 N + 8 clocks when no SRAM fails, and 2,560 N + 104 clocks when one or
more do, because the controller then reads the first failure out of its
SRAM's channel in 96 clocks. A full run of seven backgrounds is 17,928
clocks, 120.7 us at 148.5 MHz (132.8 us at 135 MHz). The start takes up to
three ``pclk`` and three ``clk`` periods to reach the core, and the result
up to four ``pclk`` periods to reach APB, so ``busy`` reads 1 for the run
plus at most 0.2 us. The test runs at the rate of ``clk``. The macro is
timed at 6.734 ns (148.5 MHz), so that is the fastest rate at which a run
is at speed, and a ``clk`` above it is not supported.

Registers
~~~~~~~~~

The self-test registers lie at 0x020 to 0x040 of the APB map. Each resets to
0, except ``backgrounds``, which resets to 7:

==========  ====================  ======  ==========================================================
Offset      Register              Access  Fields
==========  ====================  ======  ==========================================================
0x020       MBIST_CONTROL         RW      start [0] (write 1 to start, reads 0), backgrounds [10:8]
0x024       MBIST_INJECT          RW      enable [0], sram [7:4], element [10:8], background [14:12],
                                          bit [21:16]
0x028       MBIST_INJECT_RANGE    RW      first address [7:0], last address [23:16]
0x02C       MBIST_STATUS          RO      busy [0], done [1], aborted [2], pass [3], fail [24:16]
                                          (one bit for each SRAM)
0x030       MBIST_FAIL            RO      address [7:0], element [10:8], background [14:12],
                                          sram [19:16]
0x034       MBIST_SYNDROME_LOW    RO      syndrome [31:0]
0x038       MBIST_SYNDROME_HIGH   RO      syndrome [47:32] in bits [15:0]
0x03C       MBIST_READ_LOW        RO      read word [31:0]
0x040       MBIST_READ_HIGH       RO      read word [47:32] in bits [15:0]
==========  ====================  ======  ==========================================================

Bits that no field names read 0. ``backgrounds`` takes 1 to 7, and 0 runs
all seven like 7 (it reads back as written). A write to a read-only
register, and a write to MBIST_CONTROL, MBIST_INJECT or MBIST_INJECT_RANGE
while ``busy`` is 1, completes with ``apb_pslverr = 1`` and changes nothing.
Addresses 0x044 to 0x07C stay unmapped, like every address that was unmapped
before.

``busy`` (bit 0 of MBIST_STATUS, not the settings handover's ``busy`` of
STATUS) is 1 from the write that starts a run until its result arrives or
the run is aborted. ``done`` is 1 when the last run that was started has
completed, and ``pass`` is 1 when it completed with no SRAM failing.
``aborted`` is 1 when the last run was ended by ``rst_n``. ``fail`` has a bit
for each SRAM that failed at least one compare: bit 16 + j is SRAM j
(instance ``u_line_store.u_sramj``). MBIST_FAIL, the syndrome and
the read word describe the first failure in time, and are 0 when no SRAM
failed. When several SRAMs fail first in the same clock, the lowest SRAM
number is reported. The syndrome is the read word XOR the expected word, so
each 1 marks a failing bit. The read word is the word that the SRAM
returned, exactly as the read-data flops took it.

The write that starts a run sets ``busy`` and clears ``done``, ``aborted``,
``pass``, ``fail``, MBIST_FAIL, the syndrome and the read word in that same
``pclk`` cycle, so a poll right after a start never reads an earlier run's
result. A write of 0 to ``start`` only writes ``backgrounds``.

Fail injection
~~~~~~~~~~~~~~

Fail injection lets a good chip, and a testbench that cannot reach inside
the macros, see every part of the diagnosis work. It injects into one SRAM
at a time, so the rule for failures of several SRAMs in one clock cannot
be shown by injection. Only the first failure is captured, and no SRAM,
element or background can be chosen for a run beyond ``N``. With ``enable`` set, the
expected word of SRAM ``sram`` has bit ``bit`` inverted in every compare of
element ``element`` and background ``background`` at an address from
``first address`` to ``last address``. A good SRAM then fails exactly
there. The first failure in time is at ``first address`` in an up element
and at ``last address`` in a down one, and its syndrome has the one bit set.
Nothing is injected when ``sram`` is above 8, ``bit`` is above 47,
``element`` is 0 (it has no read) or above 5, ``background`` is not below
the run's ``N``, or ``first address`` is above ``last address``. The
injection registers are copied by the core at the start of a run, with
MBIST_CONTROL, and a run without injection needs ``enable`` at 0.

Sequence
~~~~~~~~

The chip's test program runs the self-test as follows:

1. Release ``presetn`` and ``rst_n`` (after scan test both must be
   applied), with ``scan_mode`` and ``scan_en`` at 0. ``clk`` must run at
   148.5 MHz for an at-speed test.
2. Write MBIST_INJECT with 0 (after reset it is 0 already).
3. Write MBIST_CONTROL with 0x701: seven backgrounds and start.
4. Read MBIST_STATUS until ``busy`` reads 0. At 148.5 MHz this takes
   120.7 to 121.0 us from the write (132.8 to 133.1 us at 135 MHz). A run
   that has not ended after 2 ms has not started (with ``clk`` at 10 MHz or
   faster). ``presetn`` then clears ``busy``, since no APB write can cancel
   a start.
5. Decide from MBIST_STATUS as in the table below.
6. Resume video with a frame start. The first frame after a run is bit-exact
   as long as it begins with a frame start (``s_axis_tuser[0] = 1``), because
   the settings that the core holds are not touched by a run.

===========================================  =================  ===========================================
MBIST_STATUS after ``busy`` falls            Value              Meaning
===========================================  =================  ===========================================
``done`` 1, ``pass`` 1                       0x0000_000A        every SRAM passed
``done`` 1, ``pass`` 0, ``fail`` not 0       0x01FF_0002 at     the SRAMs of ``fail`` failed, and
                                             most               MBIST_FAIL to MBIST_READ_HIGH give the
                                                                first failure
``aborted`` 1                                0x0000_0004        ``rst_n`` ended the run; run it again
all 0                                        0x0000_0000        no run: ``presetn`` came during it, or no
                                                                start was written
===========================================  =================  ===========================================

``done`` 1 with ``pass`` 0 and ``fail`` 0 cannot occur, because ``pass`` is
``done`` with no fail flag.

Starting a run and its crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The start is a command and does not cross like the settings. The APB side
raises a request level ``mbist_request`` and holds it until the run's result
is taken, and the core starts a run only on a rising edge of its
synchronized copy. ``presetn`` clears the request. ``rst_n`` drops
``core_alive``, and the APB side lowers the request as soon as that fall has
crossed, within four ``pclk`` periods, which is before a reset of the
minimum length ends. The core therefore never finds a request left over from
before its reset, and a reset of either domain alone never starts a run.
(The core's edge register is reset to 1, but its synchronizer is cleared by
``rst_n`` too, so it is the request's fall that makes this hold, not the
edge register.) The core answers with a level
``mbist_done`` that it raises at the end of the run and lowers when the
request falls. The APB side raises the request only while the synchronized
``mbist_done`` is low and the synchronized ``core_alive`` is high, so the
``mbist_done`` that it sees next belongs to this request. It then copies the
result, clears ``busy``, sets ``done`` and lowers the request.

The configuration (MBIST_CONTROL, MBIST_INJECT and MBIST_INJECT_RANGE) is
held stable on the APB side while ``busy`` is 1, and the core copies it at
the rising edge of the request. The result (the fail flags, the first
failure, its syndrome and read word) is held stable in the core from the
rise of ``mbist_done`` until the next run starts, and the APB side copies it
when the synchronized ``mbist_done`` rises. Each crossing passes a two-flop
synchronizer or is qualified by one, and is bounded to one core period.

Runs and the pixel stream
~~~~~~~~~~~~~~~~~~~~~~~~~

=============================================  =====================================================
Case                                           Outcome
=============================================  =====================================================
a start while a stripe is streaming            ``s_axis_tready`` falls within two clocks of the
                                               core taking the start. Beats accepted before it falls
                                               either leave as normal output beats, bit-exact, or
                                               are dropped without setting ``stream_error``. After
                                               the run the engine accepts and drops beats until the
                                               next frame start (``s_axis_tuser[0] = 1``; a stripe
                                               start alone does not end the wait, as after
                                               ``rst_n``), because the line store no longer holds
                                               the stripe. PASS_COUNT of the frame that was
                                               cut counts only the beats that left.
a start while ``busy`` is 1                    completes with ``apb_pslverr = 1`` and changes
                                               nothing; the run in progress goes on
``rst_n`` while ``busy`` is 1                  the run ends at once, or never starts if the core
                                               had not yet taken the request, and its result is lost;
                                               ``busy`` falls and ``aborted`` reads 1 once the fall
                                               of ``core_alive`` has crossed (within 4 ``pclk``
                                               periods of ``rst_n`` falling). When ``rst_n`` falls
                                               after the run has ended in the core (from about two
                                               ``clk`` periods before ``s_axis_tready`` rises) and
                                               before ``busy`` reads 0, MBIST_STATUS shows either
                                               the run's result or ``aborted``
``presetn`` during a run                       every APB register returns to its reset value and the
                                               request falls, so the core ends the run within four
                                               ``clk`` periods of ``presetn`` falling and returns
                                               no result; MBIST_STATUS reads 0
a reset of either domain alone after a run     no run starts; the result registers keep the last
                                               result unless their own domain was reset
a settings write during a run                  the handover completes as usual; the core holds the
                                               new copy and the first frame after the run uses it
``scan_mode`` high                             no run starts, and a start taken while it is high is
                                               lost, so ``busy`` stays 1 until ``presetn``; in shift
                                               and capture the controller's flops shift and capture
                                               like every other flop, so both resets must be applied
                                               after scan test, and a run that ``scan_mode`` meets
                                               has no valid result
a start while ``rst_n`` is asserted            ``busy`` reads 1 and the request waits; the run
                                               starts once the core has left reset. A start
                                               written before the fall of ``core_alive`` has
                                               crossed (up to four ``pclk`` periods after
                                               ``rst_n`` falls) is aborted instead, as a run
                                               that ``rst_n`` meets
=============================================  =====================================================

While a run is active, ``s_axis_tready`` is low whatever the settings, and
the stream checks are held, so beats offered then are neither accepted nor
counted as errors. ``rst_n`` clears the controller, its channels' flags and
the bits 47:46 write-data flops, and the request's edge register to 1.
``presetn`` clears the APB side. The minimum reset lengths of section Resets
hold unchanged, because the request and ``mbist_done`` cross through the
same kind of synchronizer as the settings handshake.

Diagnosis of the controller
~~~~~~~~~~~~~~~~~~~~~~~~~~~

On good SRAMs a controller that runs an element in the wrong direction,
skips an element or writes a background with a stuck bit still passes,
because it also expects what it wrote. The diagnosis shows each of them.
Fail injection in a later element and background reports that element and
background, or nothing when it was skipped. Injection over a range of
addresses reports the lowest address of the range in an up element and the
highest in a down one. The read word of the first failure is the word that
the SRAM returned, not the expected word, so it shows a wrong background.

Channels
~~~~~~~~

Each SRAM's channel ``dof_mbist_channel`` sits in its pin channel beside the
read-data flops. It builds the expected word from a few control wires of the
controller (compare, polarity, background and injection), compares it with
the 48 read-data flops, and keeps a sticky fail flag. At its first failure
it stops the read-data flops and its control register, so that they keep
the failing read word and the expected word that gives its syndrome. The
controller reads both out through a one-bit read-out, bit by bit over 96
clocks, so no 48-bit bus leaves a pin channel.

Units
-----

The RTL has one module per file in ``rtl/``. Each unit's registers are named
for the stage that loads them.

=================  ==================================================================
Module             Contents
=================  ==================================================================
sylhet_dof         top level: units, six tiles with ``tile_index`` tied 0 to 5, scan ports
dof_pkg            generated tables: tap pattern, distance codes, area table, sizes
dof_ingest         E0 and E1: capture, ready, radius, position, stream checks, SRAM control,
                   self-test multiplexer into the SRAM registers
dof_line_store     E2 and E3: nine SRAM wrappers, their read-data registers and the
                   self-test channels
dof_sram           wrapper of RM_IHPSG13_1P_256x48_c2_bm_bist
dof_window         E4: rotation mux, read-ahead mapping and the 49 window positions
dof_prepass        combinational blur decision from the window's taps
dof_center         E5 to E10: the center term
dof_reduce         E11 and E12: carry-save tree and carry-propagate adders
dof_divide         E13 to E16: restoring divider, three channels
dof_output         E5 to E17: control and center-color delay, output mux and register,
                   pass counter
dof_tile           E5 to E10: one arithmetic tile
dof_apb            pclk domain: APB slave, registers, settings send, status receive
dof_mbist_apb      pclk domain, inside dof_apb: self-test registers, request, result copy
dof_mbist          clk domain: self-test controller, March C- sequence, first failure,
                   read-out
dof_mbist_channel  self-test comparator and fail flag of one SRAM, beside its read-data
                   registers
dof_mbist_pattern  combinational data background as column and row terms
dof_settings_rx    clk domain: settings receive, received copy, core_alive
dof_status_tx      clk domain: sticky stream error, status send
dof_sync           two-flop synchronizer
dof_reset_sync     reset synchronizer with scan bypass
dof_clock_gate     wrapper of sg13g2_slgcp_1
=================  ==================================================================

Unit ports
~~~~~~~~~~

The ports between units, with the edge whose register drives them. Buses of
several SRAMs or taps are packed with index 0 in the lowest bits.

``dof_ingest`` (``clk``, ``rst_n`` from the core's reset synchronizer):

=======================  ===  ===========================================================
Port                     Dir  Meaning
=======================  ===  ===========================================================
s_axis_*                 in   the stream input, as at the top
s_axis_tready            out  flop, ``settings_held`` and not ``test_hold``, delayed by
                              one clock
settings_held            in   the core holds a copy of the settings
settings_word[18:0]      in   received copy: focus [9:0], aperture [17:10], bypass [18]
test_hold                in   a self-test run holds the stream: the beat at E0 is dropped
                              and the position tracker waits for a frame start
test_op                  in   E0: a self-test operation for the SRAM registers
test_write               in   E0: the operation writes
test_address[7:0]        in   E0: the operation's address, the same in every SRAM
test_data[47:0]          in   E0: the operation's write word
stream_error_set         out  E1 pulse: a malformed beat
beat_valid               out  E1: an accepted beat in step with the stream (writes, shifts)
beat_x[7:0]              out  E1: column 0 to 247
beat_ring[3:0]           out  E1: SRAM being written, 0 to 8
beat_emit                out  E1: the beat completes an output window (line >= 8, x 4 to 243)
beat_first_frame         out  E1: first output of a frame
beat_first_stripe        out  E1: first output of a stripe
beat_last                out  E1: last output of a line (x = 243)
sram_men[8:0]            out  E1
sram_wen[8:0]            out  E1
sram_addr[71:0]          out  E1, 8 bits an SRAM
sram_din[47:0]           out  E1, the beat's pixel word and two bits that are 0 outside a
                              run, or the self-test's write word
=======================  ===  ===========================================================

``dof_line_store``: the ``sram_*`` and ``beat_*`` inputs at E1, out at E2
``select_x[7:0]`` and ``select_ring[3:0]`` (the beat's column and ring), and
out at E3 ``read_data[413:0]`` (46 bits an SRAM), ``read_valid``,
``read_emit``, ``read_first_frame``, ``read_first_stripe`` and
``read_last``. The read-data registers load in beats with ``beat_valid`` at
E2. They hold all 48 bits of each SRAM, and ``read_data`` carries the low 46.
A self-test read at E2 loads them too, except in an SRAM whose channel has
failed, and only then the top two bits. The self-test ports of the line
store are ``scan_en`` and the controller's wires of the table below
(``channel_enable`` to ``report``). ``dof_sram`` has ``clk``, ``men``,
``wen``, ``ren``, ``addr[7:0]``, ``din[47:0]`` and ``dout[47:0]``.

``dof_mbist`` (``clk``, ``rst_n`` from the core's reset synchronizer) has
``scan_en`` and ``scan_mode``, drives ``test_*`` of the ingest and takes
from and gives to the APB side:

=======================  ===  ===========================================================
Port                     Dir  Meaning
=======================  ===  ===========================================================
mbist_request            in   request level from the APB side, into a two-flop synchronizer
mbist_done               out  flop: the run has ended and its result is held
control_backgrounds,     in   configuration from the APB registers, copied as a run
inject_*                      starts (``inject_first`` and ``inject_last`` are the range)
result_fail[8:0]         out  the fail flags of the run, one for each SRAM
result_address[7:0],     out  the first failure; held from the rise of ``mbist_done``
result_element[2:0],          until the next run starts
result_background[2:0],
result_sram[3:0]
result_syndrome[47:0],   out  the read-out of the first failing channel, held likewise
result_word[47:0]
test_hold                out  flop: a run holds the stream
channel_enable           out  a run in progress or a start being taken (channel clock gates)
channel_clear            out  a start being taken: the channels clear their flags
test_read                out  E2: the operation is a read
test_polarity            out  E2: the read expects the complement (``r1``)
test_background[2:0]     out  E2: background of the operation
test_inject[8:0]         out  E2: inject into the compare of each SRAM
readout_index[6:0]       out  in a run the injected bit; in the read-out the bit read,
                              [6] choosing the read word over the syndrome
readout_flip             out  in the read-out: the bit read is the injected one
readout_mode             out  the read-out phase: the channels report their read-out bit
report[8:0]              in   each channel's one wire: its compare fails (after E3), or in
                              the read-out its read-out bit
=======================  ===  ===========================================================

``dof_mbist_channel`` has ``clk``, ``rst_n``, ``scan_en``, the controller's
wires ``run_active`` (``channel_enable``), ``clear``, ``compare``
(``test_read``), ``polarity``, ``background[2:0]`` and ``inject`` at E2,
``index[6:0]`` and ``flip``, the read word ``read_word[47:0]`` from its
read-data registers and ``readout_mode``, and out ``report`` to the controller
and ``fail_now`` and ``fail_flag`` to the line store, which stop the
read-data registers. The controller keeps its own flags from the reports, so
each channel sends one wire back through its pin channel's mouth.
``dof_mbist_pattern`` turns ``background[2:0]`` and ``polarity`` into
``column[7:0]`` and ``row[5:0]``, and bit 8m + j of the word is
``column[j] ^ row[m]``.

``dof_mbist_apb`` sits in ``dof_apb`` and shares its address decode, write
strobes and registered ``apb_pslverr``. It takes ``core_alive`` from the
APB side's existing synchronizer and drives ``mbist_request`` and the
configuration, and it copies the ``result_*`` buses.

``dof_window``: the ``select_*`` inputs at E2, the ``read_*`` inputs at E3,
``scan_en``, and out at E4
``tap_words[1655:0]`` (tap ``t`` of the tile order at ``[46t+45:46t]``),
``center_word[45:0]``, ``window_valid`` (the beat emits an output),
``window_first_frame``, ``window_first_stripe`` and ``window_last``.

``dof_prepass``: ``tap_words`` in, ``blur`` out (combinational).

``dof_tile``:

=========================  ===  ====================================================
Port                       Dir  Meaning
=========================  ===  ====================================================
clk, rst_n                 in   core clock and reset
tap_valid, tap_blur        in   the window emits an output; some tap may reach it
tap_data[275:0]            in   six tap words, slot s at [46s+45:46s]
center_data[15:0]          in   center depth [9:0] and radius [15:10]
tile_index[2:0]            in   position, tied at the top and never changed
sum_data[93:0]             out  R [25:0], G [51:26], B [77:52], weight [93:78], at E10
scan_en                    in   test enable of the clock gates
scan_in[1:0]               in   two scan chain inputs
scan_out[1:0]              out  two scan chain outputs
=========================  ===  ====================================================

All tile inputs go straight to flops at E5 and all outputs come from flops at
E10, so the tile needs little of the period at its ports, and its budgets
are the same at every position. They count from the mean clock arrival at
the tile's registers, as every budget does (section Port budgets and clock
arrival), and give the top's share of the period outside the tile:

====================================================  ==========  ==========  ============
Ports                                                 func (ns)   shift (ns)  capture (ns)
====================================================  ==========  ==========  ============
``tap_valid``, ``tap_data``, ``tile_index``           4.0         4.0         4.0
``center_data``                                       4.5         4.5         4.5
``tap_blur``                                          4.8         4.8         4.8
``rst_n``                                             5.2         5.2         22.0
``sum_data``                                          4.8         4.8         4.8
``scan_en``, ``scan_in``, ``scan_out``                4.0         20.0        20.0
====================================================  ==========  ==========  ============

The larger shares are the top's measured need at the farthest tile plus at
least 0.5 ns. ``sum_data`` passes the reduction's carry-save tree before
E11, and the tile keeps 1.7 ns of the period from its E10 registers. ``tap_blur`` comes
through the prepass after E4, and ``rst_n`` from one synchronizer for the
whole core. In shift and capture the top's own scan ports take 16 ns, and
the wire to the tile comes on top. In capture ``rst_n`` comes from the top's
port past the bypassed synchronizer, so it takes the top's 16 ns and up to
5.4 ns from the south pin to the farthest tile. The early side of every port
is 0 ns.

``dof_center``: ``center_word``, ``window_valid`` and ``blur`` in at E4;
``center_product[68:0]`` (R [22:0], G [45:23], B [68:46]), ``center_weight[12:0]``
and ``center_valid`` (valid and blur) out at E10.

``dof_reduce``: ``tile_sums[563:0]`` (tile k at ``[94k+93:94k]``), the center
outputs and ``center_valid`` in at E10; ``total_r``, ``total_g``, ``total_b``
(29 bits), ``total_weight`` (19 bits) and ``total_valid`` out at E12.

``dof_divide``: the totals and ``total_valid`` in at E12; ``quotient_r``,
``quotient_g``, ``quotient_b`` (11 bits) out at E16.

``dof_output``: ``scan_en``, ``window_*``, ``blur`` and ``center_word`` in at E4, the
quotients at E16; ``m_axis_*`` out at E17; ``pass_count[21:0]``, the count of
the last completed frame.

``dof_settings_rx``: ``settings_request`` and ``settings_send_word[19:0]``
(the send register: the settings word of ``dof_ingest`` and a clear-error bit
[19]) from the APB side; ``settings_ack``, ``settings_held``,
``settings_word[18:0]``, ``clear_error`` (pulse) and ``core_alive`` out.

``dof_status_tx``: ``stream_error_set``, ``clear_error``, ``settings_held``
and ``pass_count`` in; ``status_request`` and ``status_word[23:0]``
(pass count [21:0], settings held [22], stream error [23]) out;
``status_ack`` in from the APB side.

``dof_apb``: ``pclk``, its synchronized reset, the ``apb_*`` ports, the
settings send side and the status receive side, and ``core_alive``.

Sizes
-----

The planned size was about 108,000 placed cells: six tiles of about 15,000
and 18,000 of the top's own. ``TAPS_PER_TILE`` is set within 6 to 10, after
the first synthesis, to the value whose six tiles and top come nearest that
total. The first synthesis at eight taps (run record *First synthesis and tap
count*) and trial
syntheses at six and seven taps, all with the same RTL and script, gave:

=====  ===========  ==========  ===============  ================  ==================
Taps   Tile cells   Top cells   Synthesized      Tile placed       Placed (estimate)
=====  ===========  ==========  ===============  ================  ==================
6      15,390       20,364      112,704          about 16,700      about 122,000
7      17,855       20,542      127,672          about 19,400      about 139,000
8      20,289       21,051      142,785          22,049            about 155,000
=====  ===========  ==========  ===============  ================  ==================

The placed tile at eight taps had 8.7% more cells than its netlist, and the
estimates apply the same growth to the other rows. Six taps per tile come
nearest 108,000 on every count, so the engine has six. The tile is larger than
planned because the kit has no full-adder or three-input XOR cell, so each 3:2
counter takes about four cells. The outline of each level follows from its
synthesis, in the floorplan document (*Sylhet-DOF floorplan and clocking*).

RTL freeze
----------

The RTL was frozen at commit ab3095c, the last to change ``rtl/``, after both
levels had reached GDS and a whole sign-off run each and the testbenches
covered 100% of the lines and 99.3% of the branches of the top (100% and
100% of the tile). From then on an RTL change needs a reason from a report, a
review or a failing test. The tile's outline is fixed with the RTL, at the
planned 58% of its routed cell area (*Sylhet-DOF floorplan and clocking*,
section Tile outline): a die of 683.04 x 642.60 um (438,922 um2) with a core
of 673.44 x 627.48 um. The top's die is 3,156.48 x 1,750.14 um.

Release 1.2 added the legal range of section Output after release, as an
ECO on the routed top of release 1.1 that placed new cells and moved none
(*Sylhet-DOF floorplan and clocking*, section Release 1.2 ECO). From
release 1.3 the range is in ``rtl/``, ``model/`` and ``tb/``, and the
layout is a new placement.

Verification
------------

A bit-exact reference model (``model/dof_model.sv``) implements this
document's function, stream rules and settings timing. The self-checking
testbench (``tb/``) drives the stream and APB, compares every output beat
with the model, including ``x = 4`` to 7 of every line and the first line of
every stripe, and checks that every output beat leaves 18 clocks after its
input beat. Its runs are listed in the testbench document
(*Sylhet-DOF testbench*). For release 1.2 the model and the testbench are
those of the patched copy, which apply and test the legal range.
