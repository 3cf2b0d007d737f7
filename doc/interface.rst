Sylhet-DOF interface
====================

This is what the block shows at its ports and registers. The arithmetic that
turns input pixels into output pixels is in the specification
(*Sylhet-DOF specification*, section Function). The times given here and in
the specification hold with ``clk`` at 135 MHz or faster. With a slower
``clk`` each reset must last at least 15 ``clk`` periods, and the times that
count ``clk`` periods grow with them.

Ports
-----

=========================  ===  =====  =====================================================
Port                       Dir  Edge   Meaning
=========================  ===  =====  =====================================================
clk                        in   south  core clock, 148.5 MHz (6.734 ns)
rst_n                      in   south  core reset, asynchronous, active low
s_axis_tdata[39:0]         in   west   R [9:0], G [19:10], B [29:20], depth [39:30]
s_axis_tvalid              in   west   a beat is offered
s_axis_tlast               in   west   last beat of a 248-pixel line
s_axis_tuser[1:0]          in   west   [0] first beat of a frame, [1] first beat of a stripe
s_axis_tready              out  west   the engine takes beats
m_axis_tdata[29:0]         out  east   R [9:0], G [19:10], B [29:20]
m_axis_tvalid              out  east   an output beat
m_axis_tlast               out  east   last output of a 240-pixel line
m_axis_tuser[1:0]          out  east   [0] first output of a frame, [1] first output of a stripe
pclk                       in   south  APB clock, 50 MHz, asynchronous to clk
presetn                    in   south  APB reset, asynchronous, active low
apb_paddr[11:0]            in   south  byte address
apb_psel                   in   south
apb_penable                in   south
apb_pwrite                 in   south
apb_pwdata[31:0]           in   south
apb_prdata[31:0]           out  south
apb_pready                 out  south
apb_pslverr                out  south
scan_en                    in   south  scan shift enable
scan_mode                  in   south  test mode: reset synchronizers bypassed
scan_in[19:0]              in   south  scan chain inputs
scan_out[19:0]             out  south  scan chain outputs
=========================  ===  =====  =====================================================

In functional use ``scan_en`` and ``scan_mode`` are held at 0.

Pixel input
-----------

A beat is accepted at a rising edge of ``clk`` where ``s_axis_tvalid`` and
``s_axis_tready`` are both high. ``s_axis_tready`` is low while ``rst_n`` is
asserted and until the core holds its first copy of the settings after each
``rst_n``. After that it stays high, and the engine never stalls the source,
except while a memory self-test run is active (*Sylhet-DOF specification*,
section Memory self-test).

A stripe is a sequence of lines of exactly 248 beats. The first beat of a
stripe has ``s_axis_tuser[1] = 1``, the first beat of a frame has both user
bits set, and the last beat of every line has ``s_axis_tlast = 1``. Gaps in
``s_axis_tvalid`` may fall anywhere, at line ends too, and only delay the
beats.

Pixel output
------------

There is no ``m_axis_tready``. Output line ``y`` of a stripe is the blurred
input line ``y`` for ``4 <= y <= N - 5``, columns 4 to 243, so a stripe of N
input lines gives N - 8 lines of 240 beats. An output beat leaves exactly 18
clocks after the input beat that completes its window: output pixel ``(x, y)``
is completed by input beat ``(x, y + 4)``. If that beat is accepted at edge E0,
``m_axis_tvalid`` is high with the pixel after edge E17 and is taken at E18.
Gaps in the input are gaps in the output.

``m_axis_tuser[1]`` marks the first output of each stripe (pixel (4, 4)), and
``m_axis_tuser[0]`` the first output of a stripe that began with a frame
start. ``m_axis_tlast`` marks column 243. ``m_axis_tdata`` is 0 when
``m_axis_tvalid`` is low.

From release 1.2 each 10-bit channel of a valid beat lies in 4..1019, so the
codes that serial digital video reserves for timing references (0 to 3 and
1020 to 1023) never leave the engine (*Sylhet-DOF specification*, section
Output).

Malformed input
---------------

The engine counts the beats of each line from 0. It checks three things on
every accepted beat, and a failure sets the sticky ``stream_error`` bit of
STATUS:

=============================================  ===============================================
Beat                                           Outcome
=============================================  ===============================================
``s_axis_tlast = 1`` at column 0 to 246        early end of line: the beat is dropped and the
                                               engine waits for a stripe start
``s_axis_tlast = 0`` at column 247             missing end of line: the beat is dropped and
                                               the engine waits for a stripe start
either user bit set at column 1 to 247         start in mid-line: the beat starts a new stripe
                                               at column 0, line 0, and is used
=============================================  ===============================================

While waiting, beats are accepted and dropped, and no output is produced for
them. The wait ends at the next beat with either user bit set, at any column
and without setting ``stream_error``, which starts a new stripe (and a new frame, with the settings taken, if ``s_axis_tuser[0]``
is set). Outputs already in the pipeline still leave, so a line cut short
gives a short output line. A beat with ``s_axis_tuser[0] = 1`` is a frame start
whatever ``s_axis_tuser[1]`` is. A stripe start at column 0 is normal, and
the new stripe simply begins there, so stripes may have any number of lines.

A start beat (either user bit set) that also has ``s_axis_tlast = 1`` starts
the stripe, and the frame with its settings if ``s_axis_tuser[0]`` is set, and
then fails the early-end check. It is dropped, ``stream_error`` is set and the
engine waits for the next start.

After ``rst_n`` the engine drops every beat until one with
``s_axis_tuser[0] = 1``, because the settings are only taken at a frame
start. Dropped beats here do not set ``stream_error``.

APB registers
-------------

The APB slave has no wait states once it is out of reset. Addresses are byte
addresses, and registers are 32 bits at word-aligned offsets:

=======  ===================  ======  ==============================================================
Offset   Register             Access  Fields
=======  ===================  ======  ==============================================================
0x000    SETTINGS             RW      focus [9:0], aperture [23:16], bypass [31]; other bits read 0
0x004    STATUS               RW1C    stream_error [0] (write 1 to clear), settings_held [1] (RO),
                                      busy [2] (RO)
0x008    PASS_COUNT           RO      passed pixels of the last completed frame [21:0]
0x020    MBIST_CONTROL        RW      start [0] (write 1 to start a run, reads 0),
                                      backgrounds [10:8] (reset 7)
0x024    MBIST_INJECT         RW      enable [0], sram [7:4], element [10:8], background [14:12],
                                      bit [21:16]
0x028    MBIST_INJECT_RANGE   RW      first address [7:0], last address [23:16]
0x02C    MBIST_STATUS         RO      busy [0], done [1], aborted [2], pass [3],
                                      fail [24:16] (one bit for each SRAM)
0x030    MBIST_FAIL           RO      first failure: address [7:0], element [10:8],
                                      background [14:12], sram [19:16]
0x034    MBIST_SYNDROME_LOW   RO      syndrome of the first failure [31:0]
0x038    MBIST_SYNDROME_HIGH  RO      syndrome of the first failure [47:32] in bits [15:0]
0x03C    MBIST_READ_LOW       RO      read word of the first failure [31:0]
0x040    MBIST_READ_HIGH      RO      read word of the first failure [47:32] in bits [15:0]
=======  ===================  ======  ==============================================================

Every register resets to 0, except ``backgrounds`` of MBIST_CONTROL, which
resets to 7. The self-test registers at 0x020 to 0x040 are described in the
specification (*Sylhet-DOF specification*, section Memory self-test), with
the cases in which a run meets the pixel stream, a reset or a write. A
write to MBIST_CONTROL, MBIST_INJECT or MBIST_INJECT_RANGE while
``MBIST_STATUS.busy`` is 1 completes with ``apb_pslverr = 1`` and changes
nothing. PASS_COUNT counts the output beats whose pixel was
passed through, from one output beat with ``m_axis_tuser[0] = 1`` up to the
beat before the next one, and changes at that next beat. The counter wraps at
2^22, above the largest frame. ``rst_n`` clears the count and the counter.
``busy`` is 1 while a settings handover is waiting or in
flight. ``settings_held`` is 1 while the core holds a copy of the settings.
STATUS and PASS_COUNT are copies of the core's status, refreshed continuously
through the crossing, so they lag the core by at most 1 us, not counting
time in which ``presetn`` is low. The first status transfer after ``presetn``
can carry the core's status from when ``presetn`` fell. While ``rst_n``
is low the core sends no status, so both keep their values from before the
reset until the core has left it. After ``presetn``, a read of STATUS whose
setup phase ends by the second ``pclk`` edge after ``apb_pready`` rises
returns 0 in ``stream_error`` and ``settings_held``, and a read of
PASS_COUNT then returns 0, because the first status transfer after the reset
has not yet arrived.

A write to PASS_COUNT or to a read-only self-test register, an access with
``apb_paddr[1:0]`` not zero, and any access to another address (0x044 to
0x07C included) completes with ``apb_pslverr = 1`` and changes nothing. A
read that completes with ``apb_pslverr = 1`` returns 0. Writes to STATUS bits
other than bit 0 are ignored. A write to STATUS with bit 0 at 0 changes
nothing and starts no handover. The write strobe signal of APB4 is not
used, and every write writes all 32 bits.

``apb_pready`` is low while ``presetn`` is asserted and for three ``pclk``
cycles after it is released (two while the reset synchronizer still holds the
APB logic in reset, and one for the ready register). A transfer started then
waits in its access phase.

Read data and ``apb_pslverr`` are registered in the setup phase, so a read
returns the register as it was one ``pclk`` cycle before the transfer
completes. Both are 0 outside an access phase.

Settings
--------

The three settings are one register, so one write changes them together.
The core takes its active set from its latest received copy at the first beat
of every frame. A frame is processed entirely with the set it took.

Writing SETTINGS starts a handover to the core, which takes about 3 ``pclk``
and 3 ``clk`` periods (under 100 ns). A write while a handover is in flight is
sent when that one ends, and ``busy`` stays 1 until the last value written has
been acknowledged. A write in the first three ``pclk`` cycles of ``rst_n``
may read ``busy`` 0 while the core is still in reset, because the cleared
acknowledge has not yet crossed. That value reaches the core with the resend
that follows the rise of ``core_alive``. Software that needs a change in a given frame writes the
register and waits for ``busy`` to read 0 before that frame's first beat.

Cases where requests meet:

==================================================  ================================================
Case                                                Outcome
==================================================  ================================================
a handover completes before a frame's first beat    that frame uses the new value
is accepted
a handover completes after a frame's first beat     that frame uses the old value, the next frame
                                                    the new one
a handover completes in the same clock as the       either order may happen, and the frame uses
first beat                                          either the old or the new value, never a mix
two writes to SETTINGS in quick succession          the core receives the second, and may or may not
                                                    see the first
a write to STATUS bit 0 and a stream error in the   the order is free: stream_error may read 1 or 0
same period                                         afterwards
a write to STATUS bit 0 while a settings handover   the clear is sent with the next handover, and
is in flight                                        stream_error reads 0 at most 1 us after busy
                                                    reads 0
==================================================  ================================================

Clearing ``stream_error`` sends the current settings word again, with a clear
bit, through the same handover.

Resets
------

============  =============  ==============================================================
Reset         Minimum        What it does alone
============  =============  ==============================================================
rst_n         100 ns         empties the pipeline (no output beat leaves for an input beat
                             accepted before it), clears stream_error and the pass counter,
                             and drops the core's copy of the settings; s_axis_tready stays
                             low until the APB side has sent the settings again; beats are
                             then dropped until a frame start
presetn       100 ns         returns the registers to 0 and sends the zero settings to the
                             core, which uses them from the next frame start; the core keeps
                             processing with its active set until then
============  =============  ==============================================================

Both resets are asserted asynchronously and released through two-flop
synchronizers, so each domain leaves reset two cycles of its own clock after
the pin rises. A reset shorter than its minimum may leave the settings apart
between the domains.

With both resets asserted together, both sides start from their reset values
and the settings (all zero) are sent as soon as both have left reset.

Integration notes
-----------------

The SRAMs are tested by the engine's own at-speed self-test over APB
(*Sylhet-DOF specification*, section Memory self-test). Their BIST ports
stay tied off and ``A_DLY`` is tied to 1. While a run is active
``s_axis_tready`` is low, and after it the engine drops beats until the next
frame start. The scan chains are described in the specification
(section Clock gating and scan).
