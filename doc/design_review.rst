Sylhet-DOF design review
========================

Before design work the plan was read case by case against the requirements,
and rows R1 to R7 are the cases that failed. Rows R8 to R10 came later from
another reading of the plan and the requirements, and rows R11 and R12 from
the testbench work on the surviving mutants after RTL freeze. Row R13 is a
change of function after release 1.1, made as an ECO. Rows from R14 come
from a reading of the power recovery plan for release 1.3 (*Power
recovery*, section Plan) and of its first RTL change, and rows from R25
from a reading of the specification, the timing record and the plan of the
148.5 MHz grade (*The 148.5 MHz grade*, sections Release 1.3 at 6.734 ns and
The plan) with the planned RTL. Rows from R37 come from a reading of the
integration notes, the README and the hand-off folder of release 1.5 as a
chip integrator would, with nothing else. Rows B1 to B5 come from the
review of the memory self-test's plan for release 1.6, and rows from R49
from a reading of the specification's self-test section and the
integration notes as the chip's test engineer would, trying to write the
test program from them alone, and from the self-test's testbench work.
Rows from R71 come from the correlation of the flow's timing with the
sign-off's, the fill timing and the CI work of release 1.8, and row R77
from a reading of the top's sign-off settings against their reasons. Each row gives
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
   * - R14
     - Unknown sums in four-state simulation. The color registers have no reset, and with the new gates a tap's ``color_e6`` and ``color_e7`` load only once its coverage is not zero. A tap that has never been covered since power-up keeps X, and although its weight is 0 its color is the Booth multiplier, so the encoder's negative bit is X and every row of that tap and the correction bit carry X into the channel's sum. In silicon any held color gives the right sum (R15). A directed simulator run of ``dof_tile`` (reset, then one taken beat with slot 0 at radius 63 and slots 1 to 5 at radius 0) gives X on all three color sums with the changed RTL, and R 0x6270, G 0x41a0, B 0x20d0 with the RTL of release 1.2, the weight sum being 0x54 in both. The locked tile bench still passes, because its first beats cover every slot.
     - high for the flow, none in silicon
     - Keep the sums known from the first taken beat, for example by loading every tap's colors in the first taken beat after power-up, or by reset of ``color_e6`` and ``color_e7``. Counting on the benches' first beats to cover each slot is not enough.
     - Fixed in the RTL: the first taken beat after reset loads every tap's colors (three reset flops, not a reset on the 360 color registers, whose recovery set the tile's worst setup at +0.292 ns in T9). ``make tile-uncovered`` runs the directed beat above in four states and gets 84 x (300, 200, 100), and it rejects the RTL whose first beat loads only covered taps (``make tile-uncovered-cases``). ``make reset-state`` on the new netlists passed. The top bench in four states on every test was not run.
   * - R15
     - Bit-exactness rests on an argument, not a proof. A tap with ``coverage_e6`` zero has weight 0, and each of its Booth rows is then a negative or positive zero whose row and correction bit cancel against the sign offset for any held color, so the sums are equal modulo the sum width. The sign-off's RTL equivalence compares the netlist with the new RTL only, and its bench is a sample. Nothing compares the new tile with release 1.2's.
     - medium
     - Prove it before layout. A miter of the two tiles with the same inputs from any equal start after reset, with the assertion that ``sum_data`` is equal after each has taken a beat, is proved by induction with the invariant that covered taps hold equal colors at E6 and E7.
     - Not run: no proof compares the tiles of the two releases. The sums are checked by the locked benches on the new RTL, 5 of 5 at the tile (F51) and 16 of 16 at the top (F52), each beat against the model, and by ``make tile-colors``.
   * - R16
     - A new clock-gating path from registers. The enable of ``u_color_gate_e6`` is ``valid_e5`` and a combinational coverage, from ``taps_e5``, ``center_e5`` and ``tile_index_e5`` through the depth compare, the radius select, the 8-bit reach and the clamp, and it must be settled at the gate's clock pin, which arrives before the registers' (they lie 1.43 to 1.68 ns from the clock pin in T1, the gates earlier). The plan costed a gate on ``color_e7`` from the registered ``coverage_e6`` alone. The tile's worst setup in F44 is this kind of path already (``tap_blur`` into ``u_gate_e5``, +0.319 ns), with 19 ps over the limit.
     - high
     - Gate ``color_e6`` from a registered coverage, or keep only the E7 gate, whose enable comes from ``coverage_e6``. Time the new gate paths before the tree is rebuilt.
     - Run: the tile's sign-off F51 times every gate's enable with clock-gating checks. Its worst setup at slow is ``tap_blur`` into ``u_gate_e5`` at +0.550 ns, so every color gate's enable has more. The E6 gate keeps its combinational enable.
   * - R17
     - The plan's margins do not come from where it says. The +0.319 ns of setup and +0.089 ns of hold are sign-off figures, timed with the sign-off's cells already, on port paths. The worst setup is ``tap_blur`` into ``u_gate_e5`` (*Flat timing against the sign-off*, section What remains), and the hold margin was set on ``tap_data`` into ``taps_e5`` (*Release 1.1*). The sign-off times with the layout platform's cells (revision 0.1.3), and the flow reads the same files from release 1.3 on, so aligning the library gives back no sign-off margin. It ends the flow's pessimism, so repair may stop earlier and the sign-off margins may come out smaller. Both figures count from the mean clock arrival at the tile's registers and from the gate's clock pin, so they move with the tree of (a) more than with the logic.
     - medium
     - Plan the tile's timing on the sign-off's figures, with the 19 ps and 9 ps as the room that the port paths have, and set the flow's repair margins for the library it now reads.
     - Run: the flow reads the sign-off's cells, and its margins were set from the sign-off's figures (tile hold margin 0.10 ns and setup repair up to 0.35 ns, from T8 and T10). F51: setup +0.429 ns (``sum_data[74]``), hold +0.087 ns, register paths and port paths reported apart by the sign-off.
   * - R18
     - The slew aim of (a) acts at the registers. The tree builder's slew aim (``cts_slew_aim``) is the slew aimed at on register clock pins, not inside the tree, and the tile's clock file sets 0.30 ns at slow, which its own comment puts at about 0.2 ns at typical, over the sign-off's 150 ps limit at clock pins. Clusters of 120 um with fanout 8 lengthen the leaf wires as well. The comment's figures (about 340 buffers, 1.26 ns, a third of the tree's power) name no run, and slower edges raise the internal power of every clock pin, which the estimate of (a) leaves out.
     - high
     - Bound the slew at the pins to the sign-off's limit with margin (the tree builder's limit on slew at register pins, ``tools/README.rst``) and relax only inside the tree. Give the figures their run.
     - Run: the tree builder's figure is the slew at register pins. On T11 the largest is 0.143 ns at slow, and the sign-off's clock check reads 85 ps at typical (F51, limit 150 ps), and its electrical check passed. The clock file's comment now names T11. The power check reads 17.04 mW for the tile, of which 3.00 mW in its tree (20.05 and 4.28 in F44).
   * - R19
     - More skew in the tile and less balance. The skew bound (``cts_max_skew``) goes from 0.10 to 0.15 ns, and with tree balance off (``cts_tree_balance``) no tree waits for a later one to spare hold cells. The registers' spread about their mean arrival widens, and that mean is the reference of every port budget, so the tile's thinnest hold (``tap_data`` into ``taps_e5``) and the top's paths through the tile pins move. The tile's clock file itself says that skew spent in the tile can't be followed by the top through the views. More hold buffers also cost power that the estimate does not count.
     - high
     - Keep the skew bound at 0.10 ns and the balance, and take the saving of (a) from fuller clusters alone, unless the runs below show room.
     - Run: F51 reads clock skew 0.122 ns and port skew 0.077 ns (limit 0.3 ns), and hold at fast +0.087 ns on ``tap_data`` into ``taps_e5``. The tile has 22 hold buffers. The bound stays at 0.15 ns. The top's flat timing with the new tile is in the run record *Release 1.3*.
   * - R20
     - The new gates cost on every clock. Each tile gets twelve gates on the ungated clock, whose clock pins and latches switch on every edge, while the color registers under ``clk_e6`` and ``clk_e7`` were clocked on 65% of edges. Each gate drives 30 registers, so at fanout 8 it needs a branch of its own, and the tile's tree grows from 6 gated branches to 18 to balance. Twelve more ``SCE`` loads join ``scan_en``. The estimate of 6 mW (3 to 12) counts the multipliers' saving alone.
     - medium
     - Count the gates, their branches and the clock pins of the gated registers in the estimate, and compare with one gate a tile for the E7 colors.
     - Run: the breakdown of F51 (``make power-breakdown``) gives the tile 17.04 mW, 3.00 in its tree of 382 buffers and 18 gates, where F44 had 20.05 and 4.28 with 637 buffers and 6 gates. The gates and their branches are inside the tree's row; they were not split out.
   * - R21
     - Hold between the two color gates, in func and in shift. ``color_e6`` to ``color_e7`` is the tile's worst hold path between registers at slow (+0.361 ns in F44, and +0.113 ns is the worst at fast), and its two ends now hang on two new branches. In shift both gates pass the clock, and the chains, stitched by location, cross the new branches. The tile's shift hold at fast is +0.113 ns.
     - medium
     - Repair hold at the fast corner after the tree, and keep the new gates of a tap in one cluster.
     - Run: F51 passed slack in func, shift and capture at every corner, hold at fast +0.087 ns and at typical +0.166 ns. ``make scan-shift`` passed on the new netlists, all 20 chains.
   * - R22
     - The saving of (d) is measured on the tile's own bench. The top counts each tile at the 20.05 mW of its own run, so the sign-off's figure falls by six times whatever (d) saves on that bench, whose slots draw radii from 0 to 63 and all-zero words, and which has zero coverage on 24% to 40% of tap-beats. The plan turns (e) down as a workload artefact, but this figure is no nearer the chip in use. In heavy blur every tap is covered and (d) saves nothing, while R20's gates still cost. The power check is the same as before, so no check is weakened, but the reported saving is not a saving of the chip, and the locked bench must stay as it is.
     - medium
     - Report both figures: the sign-off's, and the tile's power with activity from the top's workload. Keep the tile bench and its stimulus locked.
     - Not run: the tile's power at the workload's activity. The sign-off's figure is what the goal is held to, and the record says that the tile counts at its own bench's activity. In the chip a pixel in focus covers few taps, so zero coverage is common there too, but no run measures it.
   * - R23
     - Mutants of the new enables that no bench can catch. A mutant that widens an enable (``valid_e5`` or ``valid_e6`` dropped, the coverage compare stuck at true) loads colors that are already held or not used, so no output changes and it survives. There are twelve such sites a tile, where the tile now catches 20 of 20 control mutants, and each survivor needs a proof or a reason, as the line store's did.
     - low
     - Prove each surviving enable mutant equal at ``sum_data``, as for the line store mutant, or build the gates so that the enable logic is shared by the taps and fewer sites exist.
     - Run: F50 caught 15 of 20 control mutants of the tile (75%, 100% in release 1.2). The five survivors are in the first-beat logic and widen or narrow the color enables, which changes power or four-state X and never a sum. ``make tile-colors`` reads the color registers and rejects all five, and the top's survivor 100 of F52, as bad RTL (``make tile-colors-cases``, 6 of 6). The sign-off's mutant runs use a netlist without the tile's inner names, so that bench can't run there, and the figure stays 75%.
   * - R24
     - The top's tree of (b) moves the SRAMs' early clock. The SRAMs' buffers are fed from the tree net closest to 1 ns ahead of the flops' mean (*Top clock tree*). A shorter tile insertion delay shortens the whole tree, so that advance and the hold into the SRAMs (+0.073 ns at fast, ``u_sram2``) move, with 20 ps of the top's hold room at fast. The ready flop must stay on the main tree within 300 ps of the mean (R8).
     - high
     - Rebuild the top's tree only on the tile's final views, and take the SRAM advance again from the new mean.
     - Run: the top's tree was built on the tile's final views (T11). On R18 the SRAMs are clocked 0.59 to 1.14 ns ahead of the flops' mean at slow, hold into them is +0.415 ns at slow and +0.159 at fast, and the ready flop stands 0.032 ns after the mean (``flow/sylhet_dof/clock_report.tcl``). The top's sign-off F54 passed slack (hold +0.117 ns at fast) and clocks, port skew 0.203 ns, within its limits (0.5 ns with macros).
   * - R25
     - The line store's mutant proof no longer builds. Its harness declares ``read_x`` and ``read_ring`` between the line store and the window and connects them by name, and the planned RTL renames them ``select_x`` and ``select_ring``, so ``make prove-mutants`` and its cases, both CI steps, stop with unconnected ports.
     - high
     - Rename the harness's signals in the same commit as the RTL.
     - ``make prove-mutants prove-mutants-cases`` on the new RTL.
   * - R26
     - The reset minimum in clock periods becomes too short. The specification and the integration notes give 100 ns as 14 ``clk`` periods, which at 6.734 ns is 94.3 ns. A chip that counts 14 clocks may leave the APB side blind to the core's reset, so the settings are not sent again and ``s_axis_tready`` stays low. The testbench holds 100 ns and can't see it.
     - medium
     - State 100 ns, which is 15 ``clk`` periods at 6.734 ns.
     - Documents: the specification's section Resets and the integration notes' section Resets give 100 ns and 15 periods.
   * - R27
     - The documents still give the old period: 135 MHz, 2.39 and 3.89 ns inside the block, the tile budgets of 5.2 and 5.5 ns, crossings bounded to 7.41 ns, and ``read_x`` and ``read_ring`` at E3.
     - medium
     - Update the specification, the floorplan document, the integration notes and the README with the grade.
     - A search of doc/ and the README for 7.41 and 135 MHz finds only release 1.3's figures, named as such.
   * - R28
     - The power goal has little room. Release 1.3 at 6.734 ns draws 213.21 mW (F65, F66), 6.4 mW under the goal, and every change of the tile counts six times: 0.7 mW more a tile uses it up. The plan's 1 to 2 mW for resizing undercounts that.
     - medium
     - Close the tile first and read its power before the top, with a cap of about 19.4 mW a tile.
     - Run: F69 reads 18.795 mW for the tile at 6.734 ns (18.745 for release 1.3's tile, F65) and F70 102.22 mW for the top's own cells, 214.99 mW in all. The release's figure is in *The 148.5 MHz grade*.
   * - R29
     - The top's flow must improve the blur decision before ``tap_blur`` holds. The flow holds it to 4.8 - 0.7 = 4.1 ns, and release 1.3's layout took 4.02 to 4.25 ns (X17), so repair must find 0.15 ns on a net that reaches six tiles, the center path and the output.
     - low
     - Check the flow's timing of ``u_tile*/tap_blur`` on the first layout, and flat timing after it.
     - Run: on the first layouts at 6.734 ns (X18) the least room of every input budget at every tile is 0.707 ns, and the blur decision has +0.854 ns to the tiles' E5 gates.
   * - R30
     - A figure of the plan was wrong. The tile needs 6.734 - 5.2 + 0.126 = 1.66 ns from ``tap_blur``, not 1.41 ns. The expected gain was right.
     - low
     - Correct the record.
     - *The 148.5 MHz grade*, section The plan.
   * - R31
     - The stream input is the thinnest path that the plan leaves as it is: +0.167 ns (X17), 31 of 44 endpoints under 0.25 ns, and the tree is rebuilt with new sinks.
     - medium
     - Read the capture flops' arrival against the mean after the tree, and the sign-off's slack of the first layout.
     - Run: F68 reads +0.144 ns on ``s_axis_tvalid`` into ``u_ingest.valid_e0``, the top's worst setup. The path holds a hold delay cell of 0.62 ns at slow, since the input's early budget is 0 ns at the mean. It is the grade's limiting path, listed in the README.
   * - R32
     - New mutant sites that no port sees: a lost reset of a row's ``source`` register (the E2 ring and position it decodes are reset, so it holds the same value one clock later) and the E5 color rank's enable held at 1 (that rank now loads every valid beat).
     - low
     - Give their reason in the testbench document if the draw picks them.
     - Run: the sign-off's mutant check of the top on the release's RTL, whose survivors are listed in the testbench document.
   * - R33
     - The tile's reset split is lopsided: recovery inside the tile was +0.233 ns (F63) while the top takes 1.96 of the 5.2 ns budget.
     - low
     - Move the reset budget to about 4.5 ns while the tile is closed again.
     - Run: on the tile closed at 6.734 ns recovery reads +0.494 ns at slow (F67) and the top's share has 3.3 ns of room (X18), so the budget stays 5.2 ns.
   * - R34
     - Testbench defaults stay at 7.41 ns. The locked benches default to ``+period_ns`` 7.41 and the reset state bench to a 7.41 ns clock, so runs outside the sign-off's bench use the old period.
     - low
     - Pass the period to every run that has it.
     - The sign-off's bench runs pass ``+period_ns=6.734`` (design.json, designs/dof_tile.json). The locked benches' defaults can't change, and the gate-level reset and scan benches check function, not timing, so they keep their 7.41 ns clock, as the testbench document says.
   * - R35
     - The six control mutants of the colors' first-beat logic (tile numbers 90, 91, 105, 106 and 111 of F50, top number 100 of F54, the same edit inside ``u_tile0``) survive the sign-off's benches, and were said to change only power or four-state X with no proof.
     - medium
     - Prove each one equal at the tile's ports from any start state, or give a bench that catches it.
     - ``make prove-mutants`` proves each of the six equal to the original tile at every output (``sum_data`` whole and ``scan_out``), from the same arbitrary start and under every input sequence with ``scan_en`` at 0. A k-induction on the two tiles (depth 4, 35 to 48 s each) shows that the color channels get the same clocks, the same weights and the same colors wherever the weight is not zero. A proof on the color channel alone (46 s, run once for all six) shows that two channels fed like this keep equal sums. Its lemmas each hold for any input and cover the Booth rows of a zero weight, the order of the operands' sum, each carry-save level and the tied-off bits, and they are assumed in a k-induction of two channels whose partial products and counters are cut. The join of the two proofs is argued in the testbench document, not run as one proof. ``make prove-mutants-cases`` shows it failing on two color gates, a Booth row and a carry-save counter that are not equivalent. The sign-off's benches still count the six as survivors (tile control mutants 75%, F75), and the testbench document lists them as proved equal.
   * - R36
     - The plan's RTL changes must leave the function bit-exact, and the locked testbench alone samples it. The review's own proofs of the changed units lay outside the project.
     - medium
     - Keep a proof of the changed units against release 1.3's RTL in the project and in CI.
     - ``make prove-grade`` proves the line store and window, and the output unit, equal to release 1.3's at their outputs from a start of zeros under every input (4 minutes, in CI); ``make prove-grade-cases`` shows it failing on two edits that are not equivalent.
   * - R37
     - The hand-off SDCs add the reference register's clock arrival to the outputs' delays as to the inputs' (``set_output_delay -max 6.6995`` on ``s_axis_tready`` at typ for a 4.8 ns budget). An output is required before the next edge at that register, so the arrival must come off. With the typ view, OpenSTA read ``s_axis_tready`` at -2.17 ns where the block passes. Every hand-off since release 1.0 had it.
     - high
     - ``flow/lib/handoff_views.tcl`` takes the early arrival off an output's late budget and the late arrival off its early budget. The notes give the rule and the derates' spread that the budgets hold.
     - ``make handoff-check``, part budgets: each view under its func SDC against the block's netlist and wires under its own constraints without derates and uncertainty, every port at every corner, within 15 ps of the derates' spread (worst 11.9 ps, top at slow). ``tests/cases/handoff_budgets_output_sign.sed`` (the old sign) is rejected.
   * - R38
     - The LEF's TopMetal2 obstruction covered the whole die, over the 10.08 um between each strap end and the edge, where the notes tell the chip to run its feeds.
     - high
     - The TopMetal2 obstruction stops at the strap ends; the macro has no TopMetal2 there.
     - ``make handoff-check``, part layout, fails when an obstruction lies between a TopMetal2 strap end and the edge (``tests/cases/handoff_lef_strap_blocked.sed``). A chip's grid tool on the LEF was not run.
   * - R39
     - The SRAMs can't be tested from outside: their BIST pins are tied inside, and the coverage through the pixel stream was not measured.
     - high
     - Release 1.5: no change. Release 1.6 adds the at-speed memory self-test over APB (*Sylhet-DOF specification*, section Memory self-test; integration notes, section SRAM test).
     - ``make mbist-faults`` finds every covered fault class in all nine positions with the right SRAM and address (164 of 164 runs as predicted); the testbench's self-test cases in the twelve runs.
   * - R40
     - The notes didn't say which mode the views hold, why ``scan_en`` has a setup arc longer than the period, or why the resets have arcs that the notes say are not timed.
     - medium
     - Section Views and their read-back: func with ``scan_en`` and ``scan_mode`` free, ``scan_en``'s setup as the settle time of a switch between shift and capture, and the resets' arcs cut or bound by the hand-off SDC's exceptions.
     - Reading.
   * - R41
     - The notes, the SDC and the views gave three insertion figures (the mean, one register's derated arrival, the clock tree tables) without saying which is which, and said the views carry the same delays.
     - medium
     - Section Clocks and insertion delay names each and what it is for; the table adds the clock pins' loads.
     - ``make integration-check`` on the generated clock table.
   * - R42
     - Whether the views include the derates and uncertainty was not said.
     - medium
     - Section Port budgets: they don't; the chip applies its own.
     - Reading.
   * - R43
     - Current was given at typical only, with no peak or electromigration figure, no share of the drop for the chip, and a feed place of 5 um inside the edges where the straps end 10.08 um inside.
     - medium
     - The views' power table gives the current at each corner; the notes say that the chip's grid up to the strap ends is outside the 2%, and that the sign-off fed 5 um in from each strap end. From release 1.7 the notes' section Power integrity gives the DC current limits, the worst use of each layer and via type at each level at the fast corner, the signal nets' current and the peak supply current over windows of 8 clocks.
     - ``make em`` in ``make signoff`` and ``make handoff-check`` (run record *Electromigration of the supply grids*); ``make signal-current`` and ``make peak-current`` (run record *Peak current and signal nets*).
   * - R44
     - Scan-shift power is not given.
     - medium
     - Not computed; said in the notes and listed open.
     - Listed open in README.
   * - R45
     - The macro has no metal fill and its sign-off doesn't check density; the notes didn't say what the chip may fill.
     - medium
     - From release 1.7 both levels are filled on every judged layer and their sign-off checks density (``decks.density``). Section Layers and routing over the macro: the chip's fill keeps out of the outline, drawn as ``prBoundary.boundary``.
     - Sign-off DRC with the density rules at both levels (run record *Metal fill and density*).
   * - R46
     - The LEF had no ``SYMMETRY`` and the notes gave no origin grid.
     - medium
     - The abstracts give ``SYMMETRY X Y``, and the notes give the 0.48 by 0.42 um grid that keeps the pins on tracks.
     - ``make handoff-check``, part layout (``tests/cases/handoff_lef_no_symmetry.sed``).
   * - R47
     - The switch of ``scan_en`` between shift and capture is not timed by the modes' case analysis, and how the resets behave in test was not found.
     - medium
     - The views' ``scan_en`` setup arc gives the settle time (section Views and their read-back); section Resets already gives the resets in shift and capture.
     - Reading.
   * - R48
     - Smaller points: the Changes by release table stopped at 1.4; the manifest has no tools' versions though the notes said so; the views' area was the cells', not the die's; the ECO example named a gate of an older netlist; reserved APB bits were not listed; 143 of 208 pins mixed supply pins in; the early arcs' ``sdf_cond`` form was not explained; the SPEF corners' scaling was not said; the top's summary names the tile's run by its build path.
     - low
     - A 1.5 row is added with the release; the notes no longer claim versions; the views' area is the die's; the example is the released trial file; reserved bits, the ``sdf_cond`` form and the scaling are said; 143 of 206 signal pins. The summary's path stays, as the sign-off's report gives it.
     - ``make integration-check``; ``make handoff-check``.
   * - B1
     - A reset of one domain alone started a run. With the start sent as a toggle like the settings, ``presetn`` after one run, or ``rst_n`` after an odd number of starts, left the toggles apart and started a 121 us run in mid-frame.
     - high
     - The start crosses as a request level that the core takes only on its rising edge. ``presetn`` clears the request, and the APB side lowers it when the fall of ``core_alive`` has crossed, within four ``pclk`` periods, so no request outlives a reset of the minimum length.
     - ``test=reset_core`` and ``test=reset_apb``: each reset alone after one run and after two, with ``s_axis_tready`` held up throughout, the result kept and a frame compared with the model; ``tests/cases/bench_reset_apb_mbist_run_outlives_request.sed``; ``make prove-selftest`` proves the controller idle while its request is low.
   * - B2
     - Bits 47:46 had no write or read register, so a 48-bit compare failed every good chip and a 46-bit one left 512 cells of each SRAM untested.
     - high
     - Two write-data flops, shared by the nine SRAMs as the other write-data bits are, and two read-data flops for each SRAM, 20 in all, 0 outside a run. All 48 bits are tested.
     - ``make mbist-faults``: stuck-at 0 and 1 in bits 46 and 47 of every SRAM found; ``test=settings``: a run of seven backgrounds that passes on good SRAMs.
   * - B3
     - A copy of the core's status lagged: a poll right after a start read the previous run's done and pass, and ``rst_n`` during a run left nothing to say aborted.
     - high
     - ``busy``, ``done`` and ``aborted`` are kept on the APB side. The start write sets ``busy`` and clears the result at once; only the ``mbist_done`` that answers this request clears ``busy``; a fall of ``core_alive`` while busy sets ``aborted``.
     - Every run of the testbench polls right after its start (``busy`` alone, also right after a passed and a failed run); ``test=reset_core`` reads ``aborted`` by the fifth ``pclk`` edge after ``rst_n``; ``tests/cases/bench_apb_mbist_done_kept_at_start.sed`` and ``bench_reset_core_mbist_abort_lost.sed``.
   * - B4
     - With good SRAMs a down element run upwards, a skipped element or a stuck background bit passed every run, and the sign-off's bench had no free run.
     - high
     - The cases ride in existing runs. Injection chooses the SRAM, element, background, bit and an address range, whose first failure in time is its lowest address in an up element and its highest in a down one, and the first failure keeps the word read beside the syndrome.
     - Sign-off mutants of the top with the self-test in the draw: 29 of 30 and 15 of 20 (F91); ``tests/cases/bench_bypass_mbist_element_3_up.sed``, ``bench_extremes_mbist_background_bit_stuck.sed``, ``bench_apb_mbist_range_end_left_out.sed``. Two survivors are blind spots of the self-test itself (row R65).
   * - B5
     - The outer pin channels could not take 48 expected-data wires and 48-bit syndromes to a central capture.
     - medium
     - Each channel makes its expected word from a few control wires, keeps its own flag and first failure, and sends one report wire back; its flops are boxed by its SRAM's read strip and the controller in the interface column's east half.
     - Global route G50: 13 tracks of overflow at 5% less capacity against G44's 17 (53 against 25 at 10%), pictures in the run record *Memory self-test*; the floorplan check holds the boxes (two bad inputs).
   * - R49
     - The sequence gave "at least 121 us" for a run, but 17,928 clocks are 120.73 us at 148.5 MHz, so a good die could be failed by a lower bound.
     - medium
     - The sequence gives 120.7 to 121.0 us from the write at 148.5 MHz and 132.8 to 133.1 us at 135 MHz.
     - ``test=settings`` counts 17,928 clocks of a seven-background run.
   * - R50
     - No table told a test program what each MBIST_STATUS value means; aborted, no run and failing memory fell into one branch.
     - medium
     - The specification's table of values (0x0000_000A pass, ``fail`` bits, 0x0000_0004 aborted, 0 no run) and that ``done`` with neither ``pass`` nor ``fail`` cannot occur.
     - Each value is read by the testbench (``test=apb``, ``test=reset_core``, ``test=reset_apb``).
   * - R51
     - A start that never completes leaves ``busy`` at 1, and no APB write can cancel it.
     - medium
     - The sequence says that only ``presetn`` clears it, and that the 2 ms bound holds with ``clk`` at 10 MHz or faster.
     - ``test=reset_apb`` (``presetn`` during a run); ``test=reset_min`` (a start in scan mode is lost).
   * - R52
     - The order of the fail bits was not given.
     - medium
     - Bit 16 + j is SRAM j (``u_line_store.u_sramj``).
     - Injections into all nine SRAMs in the testbench check the one bit.
   * - R53
     - Whether ``backgrounds`` of 0 gives N of 0 or 7 for the run length and injection was unclear.
     - medium
     - 0 gives N = 7 in every respect.
     - ``test=gaps``: a field of 0 with an injection in background 6; ``tests/cases/bench_gaps_mbist_zero_backgrounds_one.sed``.
   * - R54
     - The read data of a write (the line store's write-through) was listed as covered, though only reads are compared.
     - medium
     - Listed as not covered in the specification and the notes.
     - Reading.
   * - R55
     - The run length with several failing SRAMs was not given.
     - low
     - The read-out runs once, so it is 2,560 N + 104 when one or more fail.
     - Not run with two SRAMs failing at once; the faulty-SRAM runs fail one SRAM each.
   * - R56
     - An ``rst_n`` after the start write but before the core takes the request was not covered.
     - low
     - Any ``rst_n`` while busy aborts the run or its start.
     - ``test=handover`` (a start during ``rst_n``); ``tests/cases/bench_handover_mbist_start_aborted_in_core_reset.sed``.
   * - R57
     - What ``busy`` does with a start in scan mode, or when ``scan_mode`` rises in a run, was not said.
     - low
     - A start taken in scan mode is lost and ``busy`` stays 1 until ``presetn``; a run that ``scan_mode`` meets has no valid result, and both resets follow scan test.
     - ``test=reset_min``; ``tests/cases/bench_reset_min_mbist_start_in_scan_mode.sed``.
   * - R58
     - Whether a stripe start alone ends the wait after a run was not clear.
     - low
     - Only a frame start ends it, as after ``rst_n``.
     - ``test=malformed``: the second stripe's start after a run gives no output.
   * - R59
     - Two fields named ``busy`` (STATUS and MBIST_STATUS) could be mixed up.
     - low
     - The specification names MBIST_STATUS bit 0 where it defines it.
     - Reading.
   * - R60
     - Two cross-references pointed at sections of other names.
     - low
     - Corrected.
     - Reading.
   * - R61
     - Whether the run may be clocked above 148.5 MHz for margin was not said.
     - low
     - The macro is timed at 6.734 ns, and a faster ``clk`` is not supported.
     - Reading.
   * - R62
     - Only the first failure is captured, and the rule for several SRAMs failing in one clock cannot be shown by injection.
     - low
     - Said in the specification as limits of the diagnosis.
     - Not run (see R55).
   * - R63
     - A start written in the first ``pclk`` cycles of ``rst_n``, before the fall of ``core_alive`` has crossed, is aborted, where the specification said it waits for the core.
     - medium
     - The specification's table gives the window in which a start is aborted instead.
     - ``test=handover`` writes its start 300 ns into ``rst_n``; the early case was seen aborted in one trial run that is not kept.
   * - R64
     - The specification credited the core's edge register, reset to 1, with ignoring an old request. The request's synchronizer is cleared by ``rst_n`` too, so the register gives no such protection.
     - medium
     - The specification names the actual protection: the APB side lowers the request within four ``pclk`` periods of ``rst_n`` falling, inside the minimum reset length.
     - ``test=reset_core`` and ``test=reset_apb`` (no run after either reset alone).
   * - R65
     - A controller whose reads become writes (the macros write through, so the expected word returns) or a comparator that misses failures outside the injected row passes every run on good SRAMs and every injection.
     - high
     - The design is not changed. From release 1.7 the line SRAMs run in the sign-off on a model of our own with the kit's function, and ten testbench cases change a stored bit between two elements of a run and check the first failure that the specification gives (*Sylhet-DOF testbench*, section Stored-bit cases). On silicon both remain blind spots of the self-test, since nothing changes a stored bit there on purpose.
     - Sign-off mutants of release 1.7 (``signoff run signoff/sylhet_dof.toml --only mutants``): 30 of 30 and 19 of 20, with mutants 32, 93, 101, 105 and 106 caught. The one survivor is 98, ``valid_e2`` never reset, proved equal at the window's outputs. Bad inputs ``tests/cases/bench_apb_mbist_reads_as_writes.sed``, ``bench_bypass_mbist_top_row_left_out.sed`` and ``bench_reset_min_mbist_rows_lost_under_injection.sed``. ``make mbist-faults`` finds none of the covered faults with either edit (trials on edited copies, not kept as cases).
   * - R66
     - The sign-off's extraction leaves the DEF's fill out, so its slack is that of the layout without fill.
     - high
     - Release 1.7 left it open. From release 1.8 ``make fill-timing``, run by ``make signoff``, extracts both levels' final layouts with the sign-off's extractor and the fill as a grounded net, which bounds the floating fill from above, times every mode at slow and fast, and fails under +0.05 ns of setup at slow or hold at fast. Without fill the same reading gives the sign-off's figures within 0.02 ns, or it fails. The hand-off's views and SPEF files carry the fill as it extracts it. The flow's own extraction counted the fill at about 63% of a grounded net, not as grounded metal as release 1.7's documents said (R72).
     - K3: release 1.7's top at -0.412 ns with fill. K7: this release's top at +0.268 ns of setup and +0.137 ns of hold with fill, the tile at +0.185 and +0.120 (run record *Timing with the metal fill*); 13 bad inputs (K4).
   * - R67
     - The tile's TopMetal fill must leave lanes for the top's straps at all six positions, so the tile's fill depends on the top's grid.
     - high
     - The top's TopMetal1 pitch is a sixteenth of the tile step, and the lanes are settings of the tile's fill beside a comment that derives them. The tile's abstract obstructs TopMetal1 and TopMetal2 only where its fill stands.
     - The top's sign-off DRC (TM1Fil.c, TM2Fil.c with the tiles' fill merged) and routing shorts against the tile's obstructions.
   * - R68
     - Decaps placed after detailed routing break rule M1.b, and the top needs their Activ.
     - medium
     - The route stage places them before detailed routing; fill cells take the rest after it.
     - The top's sign-off DRC.
   * - R69
     - The top's route margin at 5% less capacity rose to 21 tracks, over release 1.6's 13, and its setup at slow fell to +0.012 ns, under the floor of +0.10 ns.
     - high
     - Release 1.7 left both open. Release 1.8 finds the flow's parasitics 0.49 ns kinder than the sign-off's on that path (R71) and repairs on correlated ones, and gives the middle channel's two SRAMs read strips of 37.8 um, so that their read data leave the channel's corners over more level tracks.
     - G51 to G58, F102 and F104 to F107 (run record *Metal fill and density*). Release 1.8: setup +0.300 ns and hold +0.140 ns in F118 on R39, where the old worst path has +1.64 ns; route margin 9 and 42 tracks (G60), and 5 and 44 with other repair margins (G61), against G50's 13 and 53 (run record *Flow timing against the sign-off*).
   * - R70
     - The sign-off now simulates the line SRAMs on a model of the project's own, so a difference from the kit's model would go unseen by every run.
     - medium
     - From release 1.8 ``make sram-model-check`` drives both models with the same 800,000 random accesses (both ports, the BIST port's takeover, every mask class, reads during writes, pins changed around the clock edge, unknown pins in four states) and compares every read word; it runs in ``make signoff`` and CI. ``make bench-kit-sram`` runs the two bench runs without stored-bit cases on both models and requires the same lines. ``make mbist-faults`` still runs on the kit's model.
     - L1 (478,978 read words the same, 20 s), L2 (seven changed models rejected), L4 (both runs pass with the same lines on the kit's model); run record *Line SRAM model against the kit's*.
   * - R71
     - The flow's extraction took every via at a tenth of the kit's resistance, because the kit platform's wire script sets it so in the database and every saved stage kept it, and read one nominal extraction at both corners where the sign-off scales capacitance by 1.12 and 0.88. The flow read release 1.7's worst top path 0.49 ns better than the sign-off, and its repair left x1 drivers on wires of 69 to 149 fF.
     - high
     - The top no longer sources the platform script: the cuts take the kit's resistance before each extraction, each corner reads its own scaled copy of the extraction, and the estimates before routing take per-layer values fitted to the sign-off's extraction, for every scene (``flow/lib/wire_rc.tcl``). The tile keeps its layout and the platform's estimates.
     - N1 to N3 on release 1.7's layouts: register endpoints from +0.494 ns optimistic to 0.124 ns pessimistic at slow, hold within 0.021 ns; N4 on R39 (run record *Flow timing against the sign-off*). R35 shows the fault of wire values by corner alone (461 hold buffers, 20,026 tracks over).
   * - R72
     - The sign-off's extractor ignores the database's fill shapes, and the layout tool's counts them at about 63% of a grounded net's load, so release 1.7's statement that the flow counted the fill as grounded metal understated the bound.
     - high
     - The fill timing turns the fill into a grounded net before it extracts (R66). The run record *Metal fill and density* keeps its figures, and *Timing with the metal fill* corrects them.
     - K1 (tile: 123.513, 134.110 and 138.356 pF in the layout tool's extractor, 123.513 and 133.703 pF in the sign-off's).
   * - R73
     - The port budgets count from a register near the mean clock arrival, which the sign-off's SDC helper picks. It takes another branch in the layout tool and picks a register 0.28 ns earlier at the top, so the flow reads output ports up to 0.27 ns worse than the sign-off, and its hold at those ports correspondingly better.
     - medium
     - Not changed, since the helper is the sign-off's. The flow is pessimistic on output setup, the sign-off's hold at the outputs is the figure that counts, and the fill timing runs in the sign-off's own timer. The route stage's output hold at fast is one of the flow's worst hold paths, so a layout's hold margin is read from the sign-off, not from the flow.
     - N2 (``m_axis_tlast``: +0.224 ns in the flow, +0.500 ns in the sign-off, with the same SPEF), K2.
   * - R74
     - The top's global-route margin sat at the middle channel's south corner in every run, where the read data of its SRAMs leave the column.
     - medium
     - The middle channel's two SRAMs take read strips of 37.8 um instead of 18.9 um, so their read flops and wires spread over more level tracks at the corners. A partial placement blockage at the mouth (R36) was tried first, together with the fault of R35, and made the global route far worse.
     - G59 (18 and 103 tracks at 5% and 10%) against G60 (9 and 42) and G61 (5 and 44, with repair margins of 0.2 ns).
   * - R75
     - CI's tap pattern check counted a crash of its generator as the rejection of its bad input, so a missing case file passed.
     - medium
     - The check now requires the off-center fault's line in the generator's output.
     - ``make check-pattern`` with ``tests/cases/pattern_offcenter_row4.txt`` removed fails (trial, not kept as a case).
   * - R76
     - The clock files and the clock stage named the tree builder's own options, and two run records quoted the layout tool's log lines, outside ``tools/``.
     - low
     - The clock files set a slew aim and the tree balance, ``tools/cts_options.tcl`` turns them into the tree builder's options, and the log lines stand in ``tools/README.rst``. The tile's layout stays, since the same commands reach the tree builder.
     - T17 (the tile's DEF of every stage equal to release 1.7's).
   * - R77
     - The rtl check's ``[[retimed]]`` entry named every register of the reduction (``u_reduce.*``), while its reason covers the two carry rows declared from bit 1. A listed register is not paired, and what it feeds rests on random cycles, so the entry allowed more unproved logic than its reason claims.
     - medium
     - The entry names ``u_reduce.carry_e11*`` and ``u_reduce.weight_carry_e11*`` alone, with the same reason. Without any entry the check pairs ``carry_e11`` one bit apart and fails; ``weight_carry_e11`` pairs without it. The other waivers, exceptions and budgets were matched against the final DEF's flops and ports, and each covers only what its reason names.
     - F125 to F129 (``--only rtl``: 18 of 17,695 points on random cycles, none unpaired, against 20 with the old entry; F127 without the entry fails) and F131, the top's whole sign-off with the new entry (run record *The rtl check's retimed rows*).
