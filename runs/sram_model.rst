Line SRAM model against the kit's
=================================

The sign-off simulates the nine line SRAMs on a model of our own,
``tb/dof_sram_model.sv``, which has the function of the kit's
``RM_IHPSG13_1P_256x48_c2_bm_bist`` and lets the testbench change one
stored bit (*Sylhet-DOF testbench*, section Stored-bit cases). The two
models were compared once in a trial that is not in the repository (review
row R70). ``make sram-model-check`` (``flow/sram_model.mk``) now makes that
comparison from the repository in about 20 seconds (L1), and ``make
bench-kit-sram`` runs the top's testbench on the kit's model.

The check
---------

The testbench ``tb/sram_model_check_tb.sv`` drives both models from the
same nets and compares their ``A_DOUT``. Both models carry the kit's module
name, so the target copies the kit's wrapper into ``build/sram_model/``
with the module renamed to ``kit_RM_IHPSG13_1P_256x48_c2_bm_bist`` and
compiles it with the kit's core file. Our file is compiled as it is, with
the package ``dof_stored_bit`` of ``tb/dof_stimulus.sv``. Its instance is
not named ``u_sramN``, so it takes no position and changes no bit.

Every access has a slot of 10 ns, and the clock of the port in use rises
5 ns into it. The kit's timing model checks 1.0 ns of setup and hold on
every pin but ``A_DLY`` and ``A_BIST_EN``, and drives ``A_DOUT`` 1.0 ns
after the clock. The testbench therefore changes no pin within 1.05 ns of
an edge of its own port's clock, and a run fails if it ever does. The
accesses are drawn as follows:

===================  ==========================================================================
Pins                 Drawn
===================  ==========================================================================
port in use          the BIST port in 40% of blocks of 1 to 40 accesses, the functional port in
                     the others
enables              ``A_MEN`` low with random ``A_WEN`` and ``A_REN`` 10%, enabled without
                     read or write 5%, read 35%, write 25%, write and read 25%
address              65% a base word of the seed and the eight words one address bit from it,
                     30% any word, 5% word 0 or 255
data                 random 80%, all ones, all zeros, ``AAAA_AAAA_AAAA`` and
                     ``5555_5555_5555`` 5% each
mask                 all ones 25%, all zeros 10%, one bit 15%, alternating (``AAAA...`` or
                     ``5555...``) 15%, random 35%
near the edge        set 1.05 ns before the edge in 25% of the accesses (else 1.30 to 3.95 ns),
                     changed to random values 1.05 ns after it in 25% and later in another 25%
other port           its clock rises at 2.5, 5 or 7.5 ns or not at all, and its pins take
                     random values after its own edge
``A_BIST_EN``        switched 0.7 ns into the slot with both clocks low, or in 30% of the
                     switches with the new port's clock already high, so that the switch
                     itself is an edge of the selected clock and makes an access
unknown pins         in four states only, 3% of the accesses with an unknown address bit, data
                     or mask bits, or an unknown enable, and 1% of the slots with
                     ``A_BIST_EN`` unknown and the other clock still
``A_DLY``            random, at a random time
===================  ==========================================================================

``A_DOUT`` of the two models is compared 1.5 ns after every access edge,
which gives the read word after a read and the held word after any other
access, and again 50 ps before the end of the slot. A change of either
``A_DOUT`` more than 1.0 ns after the last access edge also fails, so the
output must hold between accesses as the kit's does. The first difference
prints a ``MISMATCH`` line and ``SRAM MODEL FAIL``, calls ``$error`` and
ends the run. A run also fails if one of the classes above was never drawn
or if it does not end in time, and it ends with the count line ``SRAM MODEL
PASS``. The target fails unless all eight runs print that line.

Each of the seeds 1 to 4 runs 100,000 accesses twice. The first run is in
four states in the simulator (``$(call RTL_SIM,...)``), on the kit's files
as they are, so their timing branch and its checks are in force. The
second is in Verilator with ``FUNCTIONAL`` defined, on the kit's functional
branch and from all zeros (``--x-initial 0``). The two simulators draw
different accesses from the same seed. The Verilator build uses 4 threads,
the simulator's runs 2 threads each, one after another.

Runs
----

=====  =============================================  ===========================  ======
Run    Command                                        Result                       Time
=====  =============================================  ===========================  ======
L1     ``make sram-model-check``                      pass, 8 of 8 runs            20 s
L2     ``make sram-model-check-cases``                7 of 7 bad models rejected   0.5 s
L3     ``make sram-model-check`` on L2's copy         fail, 8 of 8 runs            9 s
       without the mask
L4     ``make bench-kit-sram``                        pass, 4 of 4 runs            158 s
L5     ``make bench-kit-sram-cases``                  1 of 1 bad model rejected    8 s
=====  =============================================  ===========================  ======

L3 was ``make sram-model-check SRAM_MODEL_DIR=build/sram_model_bad
SRAM_MODEL_OURS=build/sram_model/cases/sram_model_mask_ignored/dof_sram_model.sv``.

The accesses of L1, summed over the four seeds of each simulator:

==========================================  ====================  ====================
Class                                       Simulator             Verilator
==========================================  ====================  ====================
accesses                                    402,818               402,728
functional port                             240,989               241,060
BIST port                                   161,829               161,668
``A_BIST_EN`` switches                      9,521                 9,299
access at a switch                          2,818                 2,728
``A_BIST_EN`` unknown for a slot            3,918                 0
idle (``A_MEN`` low)                        41,043                41,309
enabled without read or write               20,090                20,179
read                                        138,288               140,433
write                                       98,688                100,439
write and read (read during the write)      98,668                100,368
unknown enable                              6,041                 0
writes with all-ones mask                   49,011                49,937
writes with all-zeros mask                  19,665                19,846
writes with one-bit mask                    29,529                30,340
writes with alternating mask                29,476                30,085
writes with random mask                     69,675                70,599
pins set 1.05 ns before the edge            100,307               100,120
pins changed 1.05 ns after the edge         99,893                100,063
unknown address bit, data bits, mask bits   2,023, 2,011, 1,993   0
read words compared                         238,177               240,801
of them with unknown bits                   12,673                0
of them the word written just before        3,599                 3,389
held words compared                         564,641               561,927
==========================================  ====================  ====================

The writes with a random mask include those of the accesses at a switch,
whose pins are the other port's random values. The words with unknown bits
are mostly words never written, which read unknown from both models.

Result
------

L1 passed every run:

.. code-block:: text

   sim_seed1          seed 1, 100000 accesses, 59647 read and 141038 held words the same
   verilator_seed1    seed 1, 100000 accesses, 60169 read and 140474 held words the same
   sram model check: PASS, 8 runs of 100000 accesses (seeds 1 2 3 4, simulator and Verilator), 478978 read words the same, 20 s

The runs also print how long after its edge each ``A_DOUT`` changed. In
four states that was 1.000 ns for the kit's model and 0 for ours, in
Verilator 0 for both, so the simulator's runs did use the kit's timing
branch. A repeat of ``make sram-model-check`` printed the same logs line
for line, Verilator's own closing lines aside.

Bad inputs
----------

``make sram-model-check-cases`` runs seed 1 on copies of our model, each
edited by one ``tests/cases/sram_model_NAME.sed``. A case passes only when
the run fails with a ``MISMATCH`` line and every line of its ``# expect:``
comments. L2 rejected all seven, each at its first mismatch:

=========================================  =========================================  ====  ==========================
Case                                       Edit                                       Slot  First mismatch after
=========================================  =========================================  ====  ==========================
``sram_model_mask_ignored``                a write takes the whole data word          12    functional write and read
``sram_model_bist_ignored``                ``A_BIST_EN`` never takes over             21    BIST write and read
``sram_model_write_through_old``           a read during a write returns the old      4     functional write and read
                                           word, where the kit's returns the new one
``sram_model_address_bit_ignored``         address bit 5 ignored                      9     functional read
``sram_model_write_drives_dout``           a write without ``A_REN`` also drives      1     functional write
                                           ``A_DOUT``
``sram_model_bist_on_functional_clock``    the BIST port runs on ``A_CLK``            22    BIST read
``sram_model_unknown_enable_writes``       an unknown ``A_MEN`` or ``A_WEN`` writes   126   functional unknown enables
=========================================  =========================================  ====  ==========================

The last case can only fail in four states. L3 ran the whole check on the
copy without the mask, and all eight runs failed within the first 13
accesses, in Verilator too.

The top's bench on the kit's model
----------------------------------

The testbench has no switch that leaves out its stored-bit cases (its
plusargs are ``test``, ``seed`` and ``period_ns``), and ten of its twelve
runs end with one. On the kit's model no SRAM takes the change that such a
case asks for, so the case fails. ``make bench-kit-sram`` therefore runs
the two runs that hold no stored-bit case, ``test=workload`` and
``test=reset_apb_handover``, with their plusargs from ``design.json``. The
files are those of the Makefile's bench targets, the design and bench
files of ``design.json`` after ``BENCH_MODELS``, with the kit's cell and
SRAM models (``KIT_MODELS``, with ``FUNCTIONAL`` defined) in place of
``BENCH_MODELS``. Each run goes on the kit's model and on ours, in the
simulator and in Verilator with seed 1, and must end with ``BENCH PASS`` on
the kit's model and print the same lines on both. L4 passed all four:

.. code-block:: text

   sim workload: BENCH PASS on the kit's model, 5 lines as on ours (workload: 10416 beats taken, 4320 outputs checked, 548 passed)
   verilator workload: BENCH PASS on the kit's model, 5 lines as on ours (workload: 10416 beats taken, 4320 outputs checked, 502 passed)
   sim reset_apb_handover: BENCH PASS on the kit's model, 2 lines as on ours (reset_apb_handover: 151776 beats taken, 16320 outputs checked, 9557 passed)
   verilator reset_apb_handover: BENCH PASS on the kit's model, 2 lines as on ours (reset_apb_handover: 151776 beats taken, 16320 outputs checked, 9468 passed)
   bench on the kit's SRAM model: PASS, 4 runs (workload reset_apb_handover in sim verilator)

Both workload runs gave latency 18 and 1.0000 pixels per clock. The
simulators draw different scenes, so the passed pixels differ between them
but not between the models. The case ``sram_model_bench_address_bit_ignored``
of ``make bench-kit-sram-cases`` ignores address bit 0 of our model, and
L5 rejected it: both runs in the simulator failed on our model, so their
lines differed from the kit's.

Not covered
-----------

* The check keeps to the kit's setup and hold, so the models are not
  compared after a violation, where the kit's timing branch acts and ours
  has no checks.
* Our model drives ``A_DOUT`` at the edge and the kit's timing branch
  1.0 ns later. The compares leave out the first 1.5 ns after an edge.
* Unknown or floating clocks, and edges of both clocks at one time while
  ``A_BIST_EN`` is unknown, are not driven.
* The Verilator runs start from all zeros, not from random contents.
* The stored-bit change of our model is not exercised, since it needs an
  instance named ``u_sramN``. The bench's stored-bit cases cover it.
* Only two of the twelve bench runs went on the kit's model, and no
  gate-level run did. The bad inputs ran in the simulator alone.
* None of these targets is in CI.
