Surviving mutants
=================

The sign-off mutant check at 18042cc catches 26 of 30 mutants drawn over all modules (86.7%, against a bar of 85%)
and 14 of 20 drawn in control logic (70.0%, at its bar of 70%). The ten survivors were checked against the RTL and
the specification to see whether any of them changes what the slice does at its ports. None does, so the bench is
unchanged and the figures stand.

.. list-table::
   :header-rows: 1
   :widths: 8 8 40 44

   * - Mutant
     - Draw
     - Location and change
     - Outcome
   * - 11
     - all
     - ``fde_cordic_vector.sv:108``, ``rst`` stuck at 1 in the clock-gate enable of
       ``u_pilot_tracker.u_angle.stage[2]``
     - equivalent, the stage loads more often and nothing reads the extra loads
   * - 15
     - all
     - ``fde_pilot_tracker.sv:153``, ``tag_second`` stuck at 1 in ``store_second``
     - equivalent, ``angle_second`` takes extra loads only in records that never read it
   * - 25
     - all
     - ``fde_ram_calibration.sv:28``, ``read_pending`` loses its reset
     - equivalent, the extra load of the read data register is overwritten before it is read
   * - 26
     - all
     - ``fde_clock_mux.sv:9``, ``clk_scan`` inverted in the ``rxb`` clock mux
     - equivalent at the RTL's ports, band B's domain shows nothing at a port in scan mode
   * - 95
     - control
     - ``fde_ram_twiddle.sv:32``, ``~engine_step`` stuck at 1 in the ``stale`` update (FFT table)
     - equivalent, the extra refresh rereads the word the macro already shows
   * - 99
     - control
     - ``fde_sdf_butterfly.sv:82``, ``previous_flush`` inverted in ``u_ifft.group[2].u_bf2i``
     - equivalent, the one tag that the kept outputs depend on is read after an even number of cycles
   * - 100
     - control
     - ``fde_sdf_butterfly.sv:202``, ``rst`` stuck at 0 in the output gate enable of ``u_ifft.group[2].u_bf2i``
     - equivalent, the output register is read only with its valid
   * - 104
     - control
     - ``fde_overlap.sv:64``, ``state == RECORD_IDLE`` stuck at 1 in ``start_accept``
     - equivalent, the register port raises ``start_request`` only while the state is idle
   * - 105
     - control
     - ``fde_separator.sv:243``, ``rst`` inverted in the output gate enable
     - equivalent, the blender reads the separator's outputs only with their valid
   * - 107
     - control
     - ``fde_blender.sv:281``, ``rst || record_start`` stuck at 0 for ``tap_started`` and ``tap_block``
     - equivalent at the ports, the block numbers are only compared with each other and checked by assertions

To back the reasoning, each mutant was applied by hand to a scratch copy of the RTL and every bench run was repeated
with a monitor bound to ``fde_slice`` that prints all output ports whenever one changes. For all ten mutants and all
eleven runs the printout equals that of the real RTL, line for line, both with flops initialized to zero and to ones.
Mutant 107 needs the RTL assertions switched off for this, because they stop the runs (see below).

Reasons
=======

Mutant 11
---------

``held`` of stage 2 (line 114) is read only through ``stage_next[3]`` (line 90), and stage 3 loads only at an edge
with ``stage_valid[2]`` high. That edge comes one edge after one with ``stage_valid[1]`` high (line 98), at which
stage 2 loaded in both designs from the same ``stage_state[1]``. The mutant adds loads only at edges with
``stage_valid[1]`` low, and each is replaced at the next edge with ``stage_valid[1]`` high before stage 3 takes it.
``out_angle`` loads only with ``stage_valid[6]`` (lines 124 and 130). Only the clock power changes.

Mutant 15
---------

``angle_second`` (line 174) is read only at line 205, when the pilot that completes a pair is ``PILOT1``. That happens
only in a record in which the ``PILOT2`` bin leaves the separator first. ``PILOT`` is changed only while ``busy`` is 0
(fde_slice interface, section Control), so the order is the same for every block of a record. In such a record every
pilot that does not complete a pair is a ``PILOT2`` bin, ``tag_second`` is 1 for it, and ``store_second`` is the same
as before. In a record with ``PILOT1`` first, the mutant also loads ``angle_second`` with the ``PILOT1`` angle, but that
record never reads it. A pair completes only after the other pilot of the same block has arrived (lines 43 and 44), so
the next reversed record writes ``angle_second`` before its first read. A core reset clears the arrival flags and
tags (lines 47 to 50, 79 and 80).

Mutant 25
---------

Without its reset, ``read_pending`` takes ``enable & ~write`` during reset too. The enable is
``engine_enable | table_access`` (``fde_blender.sv`` line 187), and both terms come from registers that reset
(``fde_blender.sv`` line 170, ``fde_regport.sv`` line 248), so from the second reset edge on it is 0 in both designs.
Even for a one-cycle reset the only difference is one more load of ``read_data`` at the first edge after it. Nothing
reads that value. The register port takes ``read_data`` at the end of ``PORT_WAIT3``, two edges after its own read
has reloaded it (``fde_regport.sv`` line 341), and the blender's calibration multipliers take it at stage 3 of the
slot whose read was issued at stage 1.

Mutant 26
---------

With ``scan_mode`` low the mux passes ``rxb_clk`` and nothing changes. With ``scan_mode`` high, band B's receiver and
the write side of its FIFO run on the falling edges of ``scan_clk``. The ports that work in that mode are the
register port and the capture bus, which use the core and mem muxes. ``scan_out`` is tied to 0 in the RTL
(``fde_slice.sv`` line 40) until the chains are stitched. Band B shows at a port only through a record (``lock_b``,
``PAIR_OFFSET``, the output), and records are not run in scan mode (fde_slice interface, section Ports, row
``scan_mode``). The only other path, ``overflow_b``, cannot fire either way, because the core side reads the FIFO in
every cycle in which it holds a word (``fde_rx_fifo.sv`` line 159) and both sides run on ``scan_clk``. Once the
chains are stitched, chain 13 would shift on the other clock edge, and that shows only at ``scan_out`` of the netlist.

Mutant 95
---------

With the mutant a step no longer clears ``stale``, so after a step taken while ``stale`` is set, the FFT table makes
one more refresh read at the next cycle without a step or a table access. That step read the entry of
``exponent_next`` (``fde_sdf_twiddle.sv`` line 85), which became ``exponent_now`` at the same edge (line 73). The
refresh reads ``exponent_now``, which changes only with a step, and its entry has not been written since, because a
write is a table access, after which both designs refresh anyway. The refresh therefore returns the word that the
macro already shows. ``table_rdata`` loads only after a register read (lines 64 and 78).

Mutant 99
---------

The mutant inverts the register's output wherever it is read, including its own hold path, so when not updated the
register toggles at every edge and ``leaving_flush`` (line 80) reads its inverse. A tag read k cycles after the update
at position 255 is right for even k and inverted for odd k. In this stage (IFFT, BF2I of span 32) the register is
read for input positions 0 to 31, which carry the previous block's positions 224 to 255. The IFFT takes every block
as 256 consecutive slots from the separator (specification and plan, section Separator), and the stages ahead of
this one hold 31 elements, so the only gap in this stage's input falls between positions 224 and 225. Position p of
the next block therefore arrives exactly p + 1 cycles after the update.

The W256 twiddle passes tags element by element. The span-64 stage gives its output positions 192 to 255 the tag of
its input position 255, and the span-128 stage gives its output positions 64 to 127 the tags of its input positions
192 to 255 and its positions 128 to 255 the tag of its input position 255. Every kept output position (64 to 255)
therefore carries the tag that this stage emits for its position 255. That tag is read at input position 31, 32
cycles after the update, and is right. The wrong tags, read at input positions 0, 2 and so on up to 30, reach final
positions 32 to 62, which the output stage drops (``fde_output.sv`` line 25). Valid and first tags are not affected.

Mutant 100
----------

Without ``rst`` in the enable, ``out_re`` and ``out_im`` (lines 207 to 210) keep their values through a reset
instead of loading. The next stage, the IFFT's W256 twiddle, loads them into its fetch stage during reset in both
designs, but after reset it loads only with ``in_valid``, which is this stage's ``out_valid`` (line 218), and that is
high only after an edge at which ``out_re`` and ``out_im`` were loaded from a valid element. The values taken during
reset move down valid-qualified stages and into delay-line entries that the first block after reset never emits
(``started`` is 0, line 78), so none reaches ``out_sample``.

Mutant 104
----------

``start_request`` is registered from a decode in which ``busy`` was 0 (``fde_regport.sv`` line 202), and ``busy``
is ``state != RECORD_IDLE`` (``fde_overlap.sv`` line 107). The state leaves ``RECORD_IDLE`` only on
``start_request`` (line 73), and ``start_request`` is never high in two cycles running, because ``register_write``
is high only in ``PORT_DECODE``, which is followed by three wait states (``fde_regport.sv`` lines 125 to 137).
Whenever ``start_request`` is high the state is therefore ``RECORD_IDLE``, and the term that the mutant removes is
redundant.

Mutant 105
----------

With the enable at ``tag_valid[4] | ~rst`` the output registers (lines 248 to 266) load in every cycle outside reset
instead of only with ``tag_valid[4]``. ``out_valid`` (lines 233 to 238) is unchanged. The blender reads the
separator's outputs only together with that valid: directly in ``slot_pilot[0]`` (``fde_blender.sv`` line 94),
``engine_enable`` (line 172) and the band delay enables (line 209), or through its tag pipeline. The tag stages run
on a clock that stays on for 31 cycles after the last valid slot (lines 105 to 119) and so take the extra values,
but every use of a stage's ``first``, ``flush``, ``bin_valid`` or ``double`` bit is qualified by that stage's own
valid (line 98, line 284, line 406, the output registers, and ``block_start`` and the offset gate in
``fde_blender_angle.sv``). ``engine_address`` and ``slot_second`` are used only under ``engine_enable`` and
``slot_pilot``.

Mutant 107
----------

``tap_started`` and ``tap_block`` are no longer cleared by a reset or a start, so the block numbers of a record
continue from the previous record instead of starting at 0. ``tap_block`` goes to the tracker as ``pilot_block``
(line 308), where it is only compared with the other pilot's number (``fde_pilot_tracker.sv`` lines 43, 56 and 57)
and passed on as ``estimate_block``. The rotation takes the estimate at slot 0 of each block by timing
(``fde_blender_angle.sv`` lines 37 to 42), and ``estimate_block`` is read only by assertions. Adding the same offset
to every block number of a record changes no comparison, so the pairing, the estimates and the output are the same.

The RTL assertions do catch this mutant. The pilot-loop assertion, which waits for the estimate of its own block
number (``fde_blender.sv`` lines 535 and 568), fails in the second record of the runs ``pilot``, ``framing``,
``reset_core``, ``reset_rx`` and ``stop_flush``. The mutant check builds the design without assertions, so there it
survives.

Second draw (seed 1)
====================

A review ran the mutant check with ``--seed 1`` on the same RTL. It caught 23 of 30 mutants over all modules
(76.7%, against the bar of 85%) and 18 of 20 in control logic (90.0%). Two of the nine survivors change what the
ports show, and the registers run now catches both. Mutant 6 stops ``overflow_b`` from ever setting, which no run
could see because the core never fell behind, so the run slows ``core_clk`` below the forwarded clocks' word rate
and checks both overflow bits. Mutant 5 lets ``busy`` fall while the flush blocks still read the tables, so the run
writes the tables from the first read that shows ``busy`` low and checks that every write landed. The five other
survivors of the draw over all modules change nothing at the ports, for the reasons below, so that draw stays at 25
of 30 (83.3%), under its bar. The proof in the mutant check could not settle them within its time. Of the two in
control logic, mutant 103 is equivalent and mutant 91 is not reached by any run.

As for the first draw, each of these seven was run through all eleven runs of the new bench on the mutant
check's netlist, with a monitor that prints all output ports whenever one changes. For every mutant and run the
printout equals that of the unmutated design, line for line, with flops initialized to zero and to ones.

.. list-table::
   :header-rows: 1
   :widths: 8 8 40 44

   * - Mutant
     - Draw
     - Location and change
     - Outcome
   * - 5
     - all
     - ``fde_overlap.sv:526``, ``drain_valid && drain_flush`` stuck at 1 in the ``drain_count`` update
     - caught by ``test=registers``
   * - 6
     - all
     - ``fde_rx_fifo.sv:81``, ``overflow_rx`` of band B stuck at 0
     - caught by ``test=registers``
   * - 8
     - all
     - ``fde_blender_delay.sv:24``, ``rst`` stuck at 1 in the clock-gate enable of ``u_blender.u_band_delay.stage[2]``
     - equivalent, the stage loads more often and nothing reads the extra loads
   * - 14
     - all
     - ``fde_blender_angle.sv:33``, ``rst`` stuck at 0 in ``rst || record_start`` (``block_started``)
     - equivalent, a record start clears the same registers before any block reaches them
   * - 15
     - all
     - ``fde_sdf_ram_delay.sv:47``, ``read_data[12]`` of the high element inverted in ``u_ifft.group[3].u_bf2i``
     - equivalent, the bit is the imaginary LSB of the last IFFT stage, which the output stage drops
   * - 17
     - all
     - ``fde_cordic_vector.sv:41``, bit 0 of ``state.z - ANGLE[i]`` stuck at 0 (iteration 3)
     - equivalent, that difference is always even
   * - 29
     - all
     - ``fde_sdf_input.sv:27``, ``rst`` inverted in the IFFT input gate enable
     - equivalent, the register is read only with its valid
   * - 91
     - control
     - ``fde_blender.sv:111``, bit 0 of ``drain_count - 5'd1`` stuck at 0
     - survives, the tag clock closes early only after a gap of more than 15 cycles, which no run produces
   * - 103
     - control
     - ``fde_blender.sv:281``, ``tap_started`` never set, so every ``tap_block`` is 0
     - equivalent, both pilots of a block always carry the same number

Mutant 8
--------

Stage 2 of the band delay (lines 18 to 33) is read only by stage 3, which loads at an edge with ``data_valid[2]``
high. ``data_valid[j]`` is ``slot_valid[j] & slot_bin_valid[j]`` (``fde_blender.sv`` line 98), and both move one
stage at every edge while a slot is in the pipeline, because the tag clock is open for ``STAGE_TAGS`` cycles after
any input valid (lines 104 to 118). An edge with ``data_valid[2]`` high therefore follows one with ``data_valid[1]``
high, at which stage 2 loaded ``data[1]`` in both designs. The extra loads of the mutant come at edges with
``data_valid[1]`` low and are replaced before stage 3 takes them. This is the same case as mutant 11 of the first
draw.

Mutant 14
---------

Without ``rst`` a core reset no longer clears ``block_started``, ``rotation_phase`` and ``rotation_slope``
(lines 32 to 43). They change only at ``block_start``, which needs the first slot of a block that is not a flush
block. Such a block exists only in a record, and every record begins with ``record_start`` (``fde_overlap.sv``
line 101), which still clears all three. Between a core reset and the next start no such block can reach the
blender, because the reset clears every valid of the engine and the overlap assembly issues data blocks only while
armed. After the start both designs hold the same values.

Mutant 15
---------

The head register of the span-128 stage holds ``{im, re}`` with 12 bits each (``fde_sdf_butterfly.sv`` lines 124
and 125), so bit 12 is the LSB of the imaginary part of the second element of a row. This is the last IFFT stage
(``fde_ifft.sv``, group 3 feeds stream 11). It has no rotation, so the wrong bit stays in the imaginary part of both
the sum and the held element (lines 120, 160 and 161), and rounding and saturation work on each part alone
(lines 187 to 198). The output stage keeps only the real part and never reads ``in_im`` (``fde_output.sv``), as the
plan specifies, so the change never reaches ``out_sample``.

Mutant 17
---------

The mutant sits in iteration 3 (angle 1297). The first stage leaves ``z`` at a multiple of 8192 (lines 60 to 78),
iteration 1 adds or subtracts 4836 and iteration 2 adds or subtracts 2555, so ``z`` is odd whenever iteration 3
starts, and ``z - 1297`` is even. Its bit 0 is therefore always 0 and the stuck bit changes no value. The register
stages load from ``stage_next`` only after a reset edge or a valid, so a value taken before the first reset does
not count.

Mutant 29
---------

The enable becomes ``in_valid | ~rst``, so outside a reset ``out_re`` and ``out_im`` (lines 31 to 34) load in every
cycle, and during a reset only with ``in_valid``. ``out_valid`` is unchanged. The first IFFT butterfly takes these
registers only on its element clock, which runs with its ``in_valid`` (this stage's ``out_valid``) or in reset.
After a reset ``out_valid`` is high only after an edge with ``in_valid`` high, at which both designs loaded the
same values. The values that the butterfly takes during reset go into its one-element delay line and leave as the
first element of the next block, which is not valid because ``started`` is 0 (``fde_sdf_butterfly.sv`` lines 78
and 84). This is the same case as mutant 100 of the first draw.

Mutant 91
---------

``drain_count`` is loaded with ``STAGE_TAGS`` (31) at each input valid and counts down to 0 (lines 105 to 112).
With bit 0 of the decrement stuck at 0 it goes 31, 30, 28 and so on down to 2 and 0, so the tag clock (line 116)
stays open for 16 cycles after the last input valid instead of 31. Slots further down the pipeline then keep moving
their valid but not their tags, so only the last slots of a block that is followed by a gap of more than 15 cycles
at the blender input can be misread. Within a record the blender receives blocks at the pace of the input, 256 slots
every 266.7 cycles at 720 MS/s, so its gaps are 10 or 11 cycles (fewer in the capacity run). At a stop the first
flush block follows the last data block without a gap, and the block ahead of the long gap after a record is that
flush block, whose output is dropped. Every gap longer than 14 cycles at the blender input was logged in the
runs ``workload``, ``reset_rx``, ``stop_flush`` and ``framing``, and all of them fall between records.

This one has not been shown equivalent. A record cut by an rx reset or a loss of lock gets its flush blocks only
when the fault is seen, and if the fault is seen more than 15 cycles after the last block was read, the data block
ahead of that one reaches the blender after a long gap and its last bins could be misread. Whether the detection
delay of the fault allows such a timing has not been worked out, and no run places a fault there. It also shows with
forwarded clocks below about 425 MHz, which the specification does not cover. The control draw passes without it
(18 of 20).

Mutant 103
----------

``tap_block`` goes to the tracker as ``pilot_block``, where it is compared with ``arrived_block`` (lines 43, 56 and
57). The comparison matters only while an arrival flag is set. A flag is set by the first pilot of a block and
cleared by the second, and each block carries each pilot bin once, because ``PILOT1`` and ``PILOT2`` differ and stay
fixed while ``busy`` is 1 (fde_slice interface, section Control). Blocks leave the blender whole and in order, and
a record start or a core reset clears the flags, so whenever a flag is set the next pilot belongs to the same block
and the real design compares equal numbers. With every number 0 the mutant compares equal as well. ``pair_block``
goes on as ``estimate_block``, which only assertions read, as for mutant 107 of the first draw.

Mutant 26 in the shift simulation
=================================

Mutant 26 inverts ``clk_scan`` in the ``rxb`` clock mux, and the RTL bench cannot see it (see above). It was
planted in the stitched netlist instead. ``tests/faults/invert_rxb_scan_clock.py`` asks ``tools/sim.mk`` for the
netlist and chain record that the scan-shift step reads, finds the one cell that both ``rxb_clk`` and ``scan_clk``
reach through their port buffers (``OA222x2`` ``_054673_`` in both the placed and the routed netlist), and moves its
two ``scan_clk`` pins to a new inverter. The sign-off faults check runs it on a scratch copy of the build and then
``make -f tools/sim.mk scan-shift``, which must print the failing chain. At bc68185 the check passed the clean copy
and caught the fault, along with the four design hazards listed in the plan (section Verification).

The shift simulation catches it as it stands. In the stitched record the ``rxb_clk`` chain is chain 15, with nine
falling-edge capture flops ahead of 194 rising-edge flops:

::

   chain  clock      length  compared  mismatches  unknown  first miss  result
   14     rxa_clk      203       736           0        0           -  pass
   15     rxb_clk      203       736         358        0           1  FAIL
   scan shift: FAIL, 1 of 16 chains

The simulation drives ``scan_in`` 2.5 ns before each rising edge of ``scan_clk``, which is after the falling edge.
With the inverted clock the nine leading flops take that bit at the rising edge 2.5 ns later instead of at the
next falling edge, the rest of the chain shifts on falling edges, and every bit leaves ``scan_out`` one cycle
early. About half of a random stream then differs.

The timing that the shift constraints give a tester was also tried, on a scratch copy of the bench: ``scan_in``
driven 1 ns after the launching rising edge (input delay 0 to 2 ns), ``scan_out`` sampled 2 ns before the capturing
one (output delay 0 to 2 ns), and each chain's latency taken from its record, which is one cycle less for the two
chains led by falling-edge flops. The clean netlist passes, and so does the mutant. With ``scan_in`` settled before
the falling edge, the mutant's first flop takes each bit half a cycle late, at the next rising edge, and the bit
reaches the last flop half a cycle late too, at a falling edge between the two windows. It is sampled in the same
cycle with either clock. The bench therefore keeps its own drive time, and the fault entry holds it to that.

.. list-table::
   :header-rows: 1
   :widths: 22 42 18 18

   * - Netlist
     - ``scan_in`` driven, ``scan_out`` sampled
     - Clean
     - Mutant 26
   * - placed
     - both 2.5 ns before each rising edge (the shift simulation)
     - 16 of 16 pass
     - chain 15 fails, 358 of 736 bits
   * - routed (``6_final.v``)
     - as above
     - 16 of 16 pass
     - chain 15 fails, 358 of 736 bits
   * - placed
     - 1 ns after the rising edge, sampled 2 ns before the next
     - 16 of 16 pass
     - 16 of 16 pass

A tester working to the shift constraints would therefore not see the mutant at ``scan_out``. The damaged netlist
was also timed in shift mode at FF, to see whether the new capture edge of the chain's first flop breaks hold
against ``scan_in``. The damaged copy came from ``tests/faults/invert_rxb_scan_clock.py --out``, and it was timed
by hand in OpenSTA at commit 5c58cca with the kit's FF views, the hand-off SPEF of the release layout and
``constraints/shift.sdc`` read with the tree built. The minimum-delay path from ``scan_in[15]`` meets on both
netlists:

======================  =================================  ==========  ==========
Netlist                 Path                               Clock at    Hold slack
                                                           first flop
======================  =================================  ==========  ==========
routed                  ``scan_in[15]`` to                 5,122.8     +5,032.5
                        ``u_rx_b.fall_capture[5]`` SI
routed, mutant 26       the same, captured at the rising   88.7        +65.8
                        edge through the new inverter
======================  =================================  ==========  ==========

The input budget counts from the mean arrival of ``scan_clk`` at the registers (130 ps at FF), and the first flop's
clock now arrives 89 ps after the edge, so hold still holds. At the constraints' timing the mutant changes nothing
that simulation or timing can see at the ports in shift mode. Scan capture with a tester's pulse was not examined.
The fault entry stays, and the shift simulation catches it through its own drive time.

The tester must also expect a bit on chains 14 and 15 one cycle sooner than on the others, since their first flops
take it at the falling edge of the cycle in which it was driven. The interface specification (section Ports, row
``scan_in``) now numbers the chains as the stitched record does: ``mem_clk`` on 12 and 13, ``rxa_clk`` on 14 and
``rxb_clk`` on 15.
