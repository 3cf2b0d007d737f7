Sylhet-DOF design review
========================

Before design work the plan was read case by case against the requirements,
and rows R1 to R7 are the cases that failed. Rows R8 to R10 came later from
another reading of the plan and the requirements, and rows R11 and R12 from
the testbench work on the surviving mutants after RTL freeze. Row R13 is a
change of function after release 1.1, made as an ECO. Each row gives
the failing case, its severity, what changed, and the test or run in this
repository that covers it. A row whose run has not happened yet says so.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Outputs x = 4 to 7 of every line used window columns that were never read. Row 0 reads column x + 4 at beat x, so columns 0 to 3 of output x = 4 would come from beats -4 to -1 (34,560 wrong pixels a frame).
     - high
     - At the end of each line the rows with ``w >= 3`` read columns ``x + w - 248`` of the next line ahead (*Sylhet-DOF specification*, section Line store).
     - Testbench runs ``test=workload`` and ``test=gaps`` compare every output beat, x = 4 to 7 of every line and the first line of every stripe included, with back-to-back lines and with gaps at line ends.
   * - R2
     - The stage table has 18 register ranks, so the latency is 18, not 17, and two transport stages would make it 20, over the limit of 19.
     - high
     - L = 18 with one spare stage. The three long paths are timed on the first floorplan, and a stage is merged before a second transport stage is added.
     - Every output beat's latency is checked against 18 in every testbench run, and the sign-off goal holds ``bench_latency_cycles`` to at most 19. The three long paths are timed in the run record *Placement at six taps* (all above +0.5 ns, so no transport stage).
   * - R3
     - Redrawn tap patterns broke the window. The 36 nearest taps have none in rows +-4 (output 265 clocks late), the 60 nearest put three in row +4, and the 42 and 54 nearest were lopsided.
     - high
     - Every pattern keeps only (0, +-4) in rows +-4, rows +-3 within ``|dx| <= 2``, and mirror symmetry. The specification draws the pattern for each tap count.
     - ``make check-pattern`` checks the pattern of every tap count and expects the check to fail on a pattern with (3, 4) added.
   * - R4
     - A reset of one domain alone left the settings apart. After two writes the toggle is back at 0, ``rst_n`` clears the core's copy, and nothing is sent again.
     - high
     - The APB side sends the settings again after ``presetn`` and when the core's ``core_alive`` rises, and ``s_axis_tready`` stays low until the core holds a copy.
     - Testbench runs ``test=reset_core`` and ``test=reset_apb``, after an even and an odd number of writes, check the next frame against the settings read back.
   * - R5
     - The tile outline (740 x 470 um) was too small for 1,428 scan flops and 1,356 full adders at 58% after growth.
     - high
     - The tile is sized from the first synthesis with scan flops and 20% growth at 58%.
     - Synthesis and placement records in runs/, and the floorplan check in CI.
   * - R6
     - SRAM pin channels of about 40 um cannot carry about 160 nets, 92 read flops and 532 pin stubs.
     - high
     - Pin channels of at least 80 um, on a larger die.
     - Global route of the top, with its overflow and congestion pictures, in the run record *Top global route* (runs G1 to G11, from 12,667 to 24 tracks before detailed routing).
   * - R7
     - SRAM input hold (up to 1.38 ns at slow) would need 500 to 1,000 delay cells with a balanced SRAM clock.
     - medium
     - The SRAMs are clocked about 1 ns before the flops around them.
     - Run record *Top clock tree*: SRAM clock pins 0.89 to 1.16 ns ahead of the flops' mean at slow, hold into the SRAMs +0.204 ns (slow) and +0.073 ns (fast), and the hold buffers added.
   * - R8
     - ``s_axis_tready`` was feared to miss its 4.8 ns output delay once the tree adds about 2 ns of latency to the ready flop.
     - medium
     - The budget counts from the mean clock arrival at the registers, so the ready flop's latency cancels while it stays within 300 ps of that mean. The ready flop is on the main tree, never on the SRAMs' early branch, and has 2.39 ns from its clock to the pin.
     - Run record *Top clock tree*: the ready flop arrives 9 ps from the mean and ``s_axis_tready`` has +1.114 ns of setup slack at slow; the sign-off's port budget and clock checks time it on the routed top.
   * - R9
     - After ``rst_n`` alone in mid-frame, the next stripe start resynchronized the engine and the rest of the frame ran with the reset settings.
     - high
     - After ``rst_n`` the engine drops beats until a frame start, so the settings are always taken first.
     - Testbench run ``test=reset_core`` sends a stripe start before the frame start and expects no output from it.
   * - R10
     - Two APB writes for focus and aperture could straddle a frame start, so one frame used the new focus with the old aperture.
     - high
     - Focus, aperture and bypass are one register, handed over as one word.
     - Testbench run ``test=settings`` changes all three at once at each frame start.
   * - R11
     - ``presetn`` during a settings handover. While ``presetn`` is low a send is wanted and the request and the synchronized acknowledge are both cleared, so a send started at every ``pclk`` edge and the send register took the reset settings while the core could still be copying it. The core could complete the handover with zeros, or with a mix of old and new bits, and a frame starting before the zero resend would use it.
     - high
     - No send starts before ``apb_pready`` rises (``rtl/dof_apb.sv``), so the send register holds under ``presetn`` and the core completes the handover with the value being sent. An RTL change after freeze.
     - Testbench run ``test=reset_apb_handover`` asserts ``presetn`` at 17 offsets from 18.25 ns before to 29.25 ns after the pclk edge that toggles the request, after odd and even numbers of writes. A frame started as the reset ends must run with the value being sent (or the value held, before the toggle) and the next frame with zeros. On the RTL before the change the run fails at its first reset, whose frame does not run with the value that the core held.
   * - R12
     - ``rst_n`` during a status transfer. The same pattern as R11 on the core's side: while ``rst_n`` was low the request and the synchronized acknowledge were both cleared, so a status send started at every ``clk`` edge and the status word took zeros while the APB side could be copying it. STATUS and PASS_COUNT then read a changed or mixed word during the reset.
     - medium
     - No status send starts while ``rst_n`` is low (``rtl/dof_status_tx.sv``), so the word holds under the reset and the APB side keeps the values from before it. An RTL change after freeze.
     - Testbench run ``test=handover`` reads STATUS and PASS_COUNT just before each of its twelve ``rst_n`` resets, and every STATUS read during the reset must give the same ``stream_error`` and ``settings_held``, and a PASS_COUNT read after it the same count. In a simulator run of ``+test=handover +seed=8`` on the RTL before the change, 72 of the 78 pairs of reads fail (``BENCH FAIL: 72 errors in handover``), the first with STATUS 0x4 and PASS_COUNT 0 where 0x2 and 38 were read before the reset. The run passes on the changed RTL, in the simulator and in ``signoff run signoff/sylhet_dof.toml --only design,bench,mutants,coverage``.
   * - R13
     - Reserved codes on the output. The output stream feeds the chip's serial digital video output, where the 10-bit codes 0 to 3 and 1020 to 1023 are reserved for timing reference signals (SMPTE ST 292 and ITU-R BT.1120 exclude them from video data). Full-range sources, such as keyed graphics, reach the engine with those codes, and a blurred result, a passed pixel and a bypassed one can all carry them to the output.
     - high
     - Each channel of a valid output beat is held to 4..1019 before the E17 register, always on, with latency and throughput unchanged (*Sylhet-DOF specification*, section Output). A change of function after release, made as an ECO on release 1.1's routed top with 56 new cells by the E17 flops (``eco/legal_range.eco``, ``eco/legal_range.rtl.patch``). Built from the top's spares alone, metal only, it missed setup by 0.69 ns in the flow (run E4) and 1.03 ns at sign-off (F33), because the spare groups stand 150 to 1,000 um from the flops (*Sylhet-DOF floorplan and clocking*, section Release 1.2 ECO).
     - Testbench run ``test=extremes`` of the patched bench drives the reserved codes at the center and among the taps, in blurred, passed and bypass beats on each channel at both ends, and fails if any of its 18 bins stays empty. On the released RTL it fails at its first output (``make eco-bench-base``). The top after the ECO is signed off with ``signoff/sylhet_dof_eco.toml`` (run record *Release 1.2*).
