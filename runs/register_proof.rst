Register proof
==============

The sign-off register proof (the ``rtl`` check) failed at d2550c0 with 810 of 11,392 registers whose next states
differed from the RTL, all in the blender's phasor, the tracker's vectoring CORDIC and the tracker's tag registers,
while ``equiv``, ``gatesim`` and the equivalence tool all passed. Commits 5d70c89 to 18042cc listed those modules
under ``[[retimed]]``, so that the check judged them on random cycles instead.

Cause
-----

The check reads the RTL through Yosys with ``read_slang``. ``fde_phasor`` was read alone with the same options,
and the registers it built were inspected: the valid chain, declared ``logic stage_valid [0:7]``, became a vector
numbered the other way round, so that the register loaded from ``in_valid`` (element 1) was bit 6::

  Adding SRST signal on $driver$stage_valid[1] ($dff) ... (D = \in_valid, Q = \stage_valid [6], rval = 1'0).

Synthesis names the same register ``stage_valid[1]``. The proof pairs registers by name, so it compared element 1 of
the netlist with element 6 of the RTL, and every data register behind a clock gate enabled by the chain then looked
different too: about 300 in the phasor and 480 in the vectoring CORDIC. The tracker's ``tag_valid``, ``tag_second``
and ``tag_completes``, declared ``[0:TAG_STAGES]``, are the same case. All three are arrays whose element 0 is a
continuous assignment and whose other elements are registers. Upward arrays that are registers throughout, such as
the separator's tags, were read correctly.

The same module read with ``[7:0]`` gives ``Q = \stage_valid [1]`` for element 1. The read of the original phasor was
also checked to behave like the RTL: its Yosys netlist and the RTL matched over 19,993 random angles in
Verilator.

Change
------

Commit e31e7ac declares the five arrays with descending ranges and removes the ``[[retimed]]`` entry. Simulation is
unchanged: the nine frequency-domain unit benches pass, and synthesis gives the same 48,683 cells.

Whole sign-off at e31e7ac
-------------------------

``make signoff SIGNOFF_CPUS=8 SIGNOFF_FLAGS=--record`` in the working checkout; the flow ran again from synthesis
(about 7 minutes) and the sign-off command took 26 minutes::

  PASS  rtl          7 of 7 items passed, 1416 s
        note: not a full proof: 924 of 35503 compare points rest on 20000 random cycles
  SIGNOFF PASS fde_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 924 points that rest on random cycles are products the proof left undecided within its effort (the blender's
angle and rotation multipliers among them), not mismatches. ``record`` is not applicable in a recording run; the
figures went to ``runs/signoff.csv`` and the verdict lines to ``runs/signoff_e31e7ac.txt``. Every figure equals that of the run at 18042cc, since the netlist differs only
in names. The project's own checks all passed: cells (SLVT 12.9%), floorplan, scan shift, X check, clocks at SS and
FF, lanes at SS and FF.
