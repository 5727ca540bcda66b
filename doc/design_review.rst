=====================
Design review
=====================

The plan was reviewed against the requirements by readers who had no part in it. They worked concrete cases through
normal operation, limits, mode changes and the budgets, and reported only faults they could show. R1 to R15 come from
the first review of the plan. R16 to R19 come from a second review, and every one of them showed a real fault, which
the plan now fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A core reset lands in mid-block with the first FFT stage's counter at 100. Valid drops, the stage's clock gate
       closes, and the synchronous reset never gets an edge. After the restart the butterflies begin at sample 24
       instead of 128 and every later block is misframed.
     - fatal
     - Every clock gate's enable includes its domain's synchronized reset.
     - ``test=reset_core``, ``test=reset_rx``, ``test=reset_mem`` in mid-traffic, on RTL and on the netlists in the
       sign-off run, and the four-state reset simulation
   * - R2
     - Both bands arrive within 100 ps but cross into the core a cycle apart in either order, so pairing by frame
       index gives L[n] with H[n+8] depending on which band locks last. At bin 80 that is 5 pi of phase and the bands
       cancel, and pilots 32 bins apart see a full turn, so the tracker cannot notice.
     - serious
     - Once both bands lock, each band-A frame is paired with the band-B frame that completes within 5 core cycles,
       for the whole record. ``PAIR_OFFSET`` and ``FIRST_FRAME`` show the result.
     - ``test=framing`` with both lock orders and skews up to one forwarded-clock period
   * - R3
     - At p = 69 the W256 multiplier needs table entry 10 while the W64 multiplier needs entry 24 in the same cycle.
       A single-port table would need about 369 reads per 256 cycles.
     - serious
     - The table feeds only the W256 multiplier. W64 and W16 use constants in logic.
     - ``test=workload`` bit-exact, transform impulse and tone cases in ``tests/model/``
   * - R4
     - With identity calibration and a tracked advance of 0.5 sample, the kernel gets a tap of -0.21 at n = -1, so
       output 255 of every block takes 0.21 of a sample from the block's start. An advance of 2 samples builds
       outputs 254 and 255 from the wrong samples.
     - serious
     - Both calibration functions carry a 32-sample bulk delay, and the tracked delay is clamped inside the discard
       margin. Model and bench use the same convention.
     - ``test=pilot`` with delay steps of both signs up to the clamp, bit-exact and against the floating-point
       stitch in ``tests/model/``
   * - R5
     - With a four-cycle core reset, the rx side sees the flush only at 6.34 ns, after the core has left reset with
       the old write pointer. The core reads stale words and the rx side reports a false overflow.
     - serious
     - A side leaves its flush only once the other side's state allows it (see R17), and a reset lasts at least
       10 ns.
     - ``test=reset_core``, ``test=reset_rx`` at minimum width in mid-traffic, no stale word and no overflow
   * - R6
     - A four-cycle rxa reset loses 5 to 7 words, so band A falls one or two frames behind band B for the rest of the
       record, with nothing to show it.
     - serious
     - Such a reset, or a loss of lock, ends the record with a flush and sets ``record_error``. The band's deframer
       resets and the bands pair again only on a new start.
     - ``test=reset_rx`` in mid-record, ``test=framing`` with a frame-lane disturbance
   * - R7
     - After a stop, the delay feedback stages emit the second half of the last block only while another block
       enters, so none of its 192 samples appear. Flushing with plain zero blocks pulls a 90 degree estimate to 51.
     - serious
     - Two flush blocks carry a tag that the output stage and tracker ignore. ``busy`` stays set and the tables are
       refused until the flush is done.
     - ``test=stop_flush``, 192N samples after N blocks, unchanged estimates, a table write refused during the
       flush
   * - R8
     - With D = 30 and pilots 64 and 96 in slots 2 and 6, the update stands at cycle 27 and block b is rotated with
       its own estimate. With pilots 126 and 127 it is rotated with the one before, so no bit-exact model can follow.
     - serious
     - Each estimate carries its block number and applies from the first bin of block b+1. D is at least 19, so the
       latest pilot (slot 254, 21 cycles) is always in time.
     - ``test=pilot`` at the earliest and latest slots, the 21-cycle loop assertion (in the blender)
   * - R9
     - ``mem_clk`` registers at 262 ps in the west and spread to 338 ps in the east meet 300 +/- 40 ps and 80 ps of
       skew, yet the latest port register is 57 ps from the mean, beyond sign-off's 50 ps.
     - serious
     - The 514 bus registers and the ``out_*`` registers are built to within 25 ps of their clock's mean at SS and
       FF.
     - the project's clock script at SS and FF, the sign-off run's clocks check
   * - R10
     - An engine taking 262 cycles a block still keeps up with 720 MS/s (266.7 cycles a block) and passes a 719.5
       goal. A 10-block window fails a correct design at 719.46.
     - serious
     - A capacity run at 748.8 MS/s (468 MHz forwarded clocks) with a goal of 748, and a workload window of at least
       12 blocks.
     - ``test=workload``, ``test=capacity``
   * - R11
     - The locked ceiling of 100,000 cells is twice the planned 50,000, so a netlist far over plan passes.
     - raised
     - No change. 50,000 is an estimate that ``WORD_BITS`` is chosen to meet, synthesis settings alone move the count
       by half, and the ceiling only stops a runaway. The measured count is reported against 50,000.
     - cell counts for each ``WORD_BITS`` tried in the run table, the sign-off size check
   * - R12
     - Slot pair 0 carries bins 0 and 128, which need two calibration rows and two bins in one pair of cycles.
     - minor
     - Rows 0 and 128 are read in slots 0 and 1. L and H are real at those bins and are not doubled.
     - ``test=workload`` and ``test=fullscale`` with DC and Nyquist content, ``tests/model/``
   * - R13
     - The 64-bit calibration row has no write mask, so two 32-bit register writes cannot each write half a row.
     - minor
     - Word 0 is staged and the row is written with word 1. Both word orders and read-back are defined in the
       interface specification.
     - ``test=registers``, rows written and read back in both orders
   * - R14
     - The overlap buffer holds exactly one block. If a block's first read comes 4 or more cycles after its last row
       write, the next frame overwrites overlap samples not yet read.
     - minor
     - The read starts within 3 cycles, and an assertion checks that no write hits an unread row.
     - the overlap buffer's write-after-read assertion in every run, ``test=capacity``
   * - R15
     - The kit's SRAM views already carry about 2.7 mW (one clock) or 5.4 mW (two clocks) of internal power at
       1 GHz, and sign-off adds the 1.5 mW per SRAM on top.
     - minor
     - To confirm. Each SRAM's power is read from the first power run, and if it exceeds 1.5 mW sign-off gets
       run-time views without internal power.
     - the sign-off run's power check
   * - R16
     - The tracked delay was clamped only against an advance. A high-band kernel with taps 16 to 48, retarded by 24
       samples, has taps 40 to 72, so output 64 needs input -8 and gets sample 248 of the same block. Outputs 64 to
       71 of every block are wrong, and a model with the same clamp agrees.
     - serious
     - The plan did not hold. Fixed with a clamp in both directions, ``|SLOPE| <= DELAY_LIMIT``, and a stated
       kernel half-width for calibration of ``32 - DELAY_LIMIT/256`` samples (16 at reset).
     - ``test=pilot`` at both limits, the model against linear convolution at both limits in ``tests/model/``
   * - R17
     - After ``rxa_rst_n`` alone, each side of the FIFO waited for the other's flush to drop, so neither left and
       the band stayed dead. Exchanging raw resets instead leaves the core one or two cycles to see the pointer at
       zero, and missing them fills the FIFO so the pointer never reads zero again.
     - fatal
     - The plan did not hold. Fixed by ordering the exit. The read side leaves first, once the rx reset is low, the
       write side is in flush and the write pointer reads zero. The write side leaves last, after it has seen the
       read side's flush rise and fall, and holds its pointer at zero until then.
     - ``test=reset_rx`` and ``test=reset_core`` at minimum width and at several clock phases
   * - R18
     - With the phase referenced to bin 0, pilots 95 and 105 and a true delay of 2.56 samples, one block at loop
       gain 1/2 gives a delay of 1.28 and a phase of 0, so bin 100 is rotated by 180 degrees and the bands cancel.
       At gain 1/16 the error stays above 90 degrees for about 17 blocks.
     - serious
     - The plan did not hold. Fixed by referencing the phase to the pilots' midpoint, so the rotation at bin k is
       ``PHASE + (k - (PILOT1+PILOT2)/2) * SLOPE``, smoothed and clamped in that form. ``PHASE`` reads at the
       midpoint.
     - ``test=pilot`` with this case, the model against the floating-point stitch in ``tests/model/``
   * - R19
     - A master at 50 MHz writes a start and the slice acknowledges, then ``core_rst_n`` is asserted for 12 ns before
       the master has seen ``reg_ack``. After release the slice sees ``reg_req`` still high and starts a record
       again, or the master sees two acknowledges for one request.
     - serious
     - The plan did not hold. Fixed by making a core reset abort the access. The master holds ``reg_req`` low before
       and through the reset, and the port executes nothing after a reset until it has seen ``reg_req`` low.
     - ``test=reset_core`` with a request held across the reset, ``test=registers`` with an access in the first
       cycle after a core reset

Three smaller points were noted without a finding. A frame that starts on a falling edge needs a one-UI realignment in
the deframer. Forwarded-clock trees on RVT alone reach about 160 ps at SS, so they use LVT or SLVT buffers. The
specification now states how many cycles after a reset's assertion the outputs go quiet, and the formats of a weight,
a twiddle and a calibration value of 1.0.

Release 1.1
-----------

The plan's section for release 1.1 (the saturation status, made as an ECO) had the same kind of review before any
work on it. Each finding came with a worked case, and the plan was fixed before the RTL and the ECO stage were
written.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The blender's product registers and the inverse FFT's stage registers sit on valid-gated clocks and hold
       their values. A flag qualified only by not flush repeats in every idle cycle (about 11 a block at
       720 MS/s), and after a core reset in a clipping record a held value sets ``STATUS`` with no record running.
     - serious
     - Every flag is qualified by its own stage's valid and by not flush, and every flag flop is reset.
     - ``test=reset_core`` (a core reset while a record clips, a read in the first cycle after the reset ends),
       ``test=fullscale`` and ``test=clip`` (both bits cleared in engine-idle gaps stay clear, with kept samples
       and with bin 127's weighted product at the limit before the gap), faults ``ifft_flag_without_valid`` and
       ``weighted_flag_without_valid``
   * - E2
     - Bin 40 with a weight of 1.9 saturates at the weight stage and again at the doubled two-band sum 25 cycles
       later, in both parts. Separate flags reaching one counter add 2 to 4 for one bin.
     - serious
     - Flags only set the sticky bits. Both counts are made at the output stage, from kept samples at the limit
       and the first such sample of each block.
     - ``test=clip`` with case ``clip``, both counts and both bits against the model, and a stop whose last block
       clips in the flush
   * - E3
     - The last butterfly's imaginary part and its positions 0 to 63 saturate while every kept sample is exact,
       so software would lower the gain for nothing. An element (820, 820) turned by 45 degrees in a twiddle stage
       clips to 1023 with no butterfly saturating.
     - serious
     - ``output_clip`` looks at every twiddle and butterfly output ahead of the last butterfly and at kept samples.
       The last butterfly's imaginary part and positions 0 to 63 are not reported, and the specification says so.
     - ``test=fullscale`` with case ``square`` (no flag, exact output), ``test=clip`` with case ``twiddle_clip``,
       fault ``discarded_positions_counted``
   * - E4
     - Copying the read-data register's cone re-creates the whole read mux (200 to 250 cells, as many removed), and
       a calibration flag taken before the product is saturated copies a 25-bit adder four times. Bounds set from
       a guess of 200 to 300 cells would then fail the goals.
     - serious
     - The read mux is kept, with one added stage at the read-data D pins, and flags come from registered,
       saturated values. The bounds on cells added and removed and on nets routed again come from trial ECO runs.
     - run record "Release 1.1 ECO", goals of ``fde_slice_eco1``
   * - E5
     - Release 1.0's default mutant draw passed at 26 of 30 and 14 of 20, with no margin, and the seed-1 draw
       failed. The patched RTL draws a new set that includes the new W1C bits, counters and start clear.
     - serious
     - The ECO configuration's mutant check runs on its default draw and two other seeds before the release, and
       each survivor gets a better test.
     - run records "Surviving mutants of release 1.1" and "Release 1.1" (section Mutants, faults and DRC)
   * - E6
     - An inserted scan link feeds an old flop's scan input, where release 1.0 had one link in four between clock
       leaves under the 15 ps hold margin, and old drivers take the copied cones' loads against +45.3 ps of setup.
     - minor
     - The ECO stage repairs wherever the ECO moved timing, in both modes at SS and FF, buffers the new loads on
       old drivers, and spreads new flops over clock leaves by location.
     - sign-off timing of ``fde_slice_eco1``, the clock script on the ECO layout, run record "Release 1.1 ECO"
   * - E7
     - A weighted high band of (800, 800) turned by 45 degrees clips to 1023 while the two-band sum stays at 646.
     - minor
     - The rotation is one of the blender values that ``spectrum_clip`` looks at.
     - ``test=clip`` with case ``rotation_clip``
   * - E8
     - 65,535 kept samples at the limit need about 342 fully clipped blocks (about 93 us), and 65,535 blocks about
       17 ms, while every bench run shares 40 s and a 120 us watchdog.
     - minor
     - None in the design. A unit bench of the count module drives both counts to their stops, and the run record
       says that the top-level bench does not reach them.
     - ``tests/unit/clip`` (CI step ``clip-status-unit``)

Release 1.3
-----------

The first draft of the plan's section for release 1.3 (power recovery) was read against the requirements, the rest
of the plan and release 1.2 as built. Each finding came with a worked case, and the plan was fixed before the flow
changed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The floorplan sized the die from 52% of the synthesized area and rounded the height to 0.54 um, which gives
       1.2's 212.76 x 106.38 um only for a netlist between about 10,947 and 11,062 um2. A netlist some 45 um2
       smaller steps down to 211.68 x 105.84 um and a LEF unlike release 1.0's, and one step up passes the
       die-area limit.
     - serious
     - The die and core are fixed inputs of the floorplan, and the step stops when the netlist needs more than 52%
       of the core. The xp bar is lifted only where the routed hold repair places delay cells, never in synthesis.
     - ``make check-lef`` and the die-area limit on the 1.3 layout, and ``tests/flow/test_floorplan_fit.py``, in
       which a netlist with 600 more flops (52.7%) stops the step
   * - P2
     - The baseline script reads only a sign-off power folder on a final layout, and the power run alone takes tens
       of minutes, so no change could be judged before a whole flow and a power run.
     - serious
     - A power estimate in the flow session, with the workload's activity and the baseline's groups, calibrated
       once on release 1.2's final layout.
     - run record "Power estimate in the layout session": 1.0% above the baseline on the standard cells
   * - P3
     - The port budgets count from the ``mem_clk`` register nearest the mean. Clocking the 257 stage-1 flops A
       earlier moves the mean by A/2, so either stage 1 gains little or ``cap_in`` hold counts from a register 12 ps
       after the mean at FF. The worst pin needs 40.3 ps at FF, which two BUFx2 do not give.
     - serious
     - The ``mem_clk`` tree stays balanced, and the hold comes from HB2 to HB4 delay cells chosen at FF, with setup
       checked at SS.
     - the clock script's port-register offsets at SS and FF, and the hold cells at each ``cap_in`` pin, in the
       record "Release 1.3"
   * - P4
     - ``out_sample`` loads on ``keep`` without reset or gate. A new gate with enable ``keep | rst`` loads it during a
       core reset after flush blocks, which the equivalence with release 1.2 reports on 12 points and which shows
       at the port. A new mutant survivor under the locked testbench could not get a better test.
     - serious
     - The RTL stays exactly release 1.2's. The 1,205 ungated flops are measured on the window and left for a later
       RTL job.
     - ``make equiv-release`` against release 1.2's routed netlist, every point proved
   * - P5
     - 995 buffers on pins that meet hold without them is the total over all classes. The scan and internal-D class
       has 962.
     - minor
     - The class row says 962.
     - the hold-buffer table by class in the record "Release 1.3"
   * - P6
     - A 20-flop engine gate open 44% of the whole run saves 8.5 uW, but at about 96% in the streaming window 0.6
       uW, less than the gate's own 1.5 uW.
     - minor
     - No gate is added in this release (P4). The later job judges gates on the streaming window.
     - the ungated flops' figures on the window in the record "Release 1.3"
   * - P7
     - The hold-buffer and leakage goals give about 0.34 and 0.28 mW, 4.2% of 14.67 mW, and sizing had no estimate,
       so the 5% total was not derived.
     - minor
     - Each class is estimated from the before figures first, and the total goal is at least 5%, raised where the
       estimates show more.
     - the estimates beside the results in the record "Release 1.3", and the power goal of the sign-off run
   * - P8
     - Lane paths have about 200 ps of setup room, so a swap that only keeps the setup margin would take the lane
       delay cells from SLVT to RVT. At 6.5 cells a lane and +10.1 ps each at SS, the SS window would move from -8.7
       to +20.1 ps to +57 to +86 ps, outside +/-50 ps.
     - minor
     - Lane delay cells, capture branches, port buffers and clock cells are left out of the Vt swap by name and by
       trace.
     - the per-lane report at SS and FF on the 1.3 layout
   * - P9
     - The default mutant draw passes at exactly its bar, and the testbench is locked for this release, so one new
       survivor would fail the release.
     - minor
     - As P4: the RTL is unchanged, so the draw is too.
     - the mutant check of the release run
