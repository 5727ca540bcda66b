Hand-off views and their checks
===============================

``make handoff`` builds the views of the routed slice from ``build/flow/final`` into ``build/handoff/``. The
run recorded here read the layout of e31e7ac (DEF sha256 5e1e88d40af9) at commit 7a87fb7. Two own checks
judge the views in ``make signoff``: ``make check-abstract`` and ``make check-model``. Nothing built is
committed except the per-lane record of a release, ``runs/lanes_<commit>.txt``, written by ``make lane-record``.

Views
-----

==============================  ===============================================================================
File                            Content
==============================  ===============================================================================
``fde_slice.gds``               merged layout
``fde_slice.lef``               abstract: outline, pins, obstruction over M1 to M9, supply pins on the M9 straps
``fde_slice_ss.lib``            late view, func at SS; ``fde_slice_ff.lib`` at FF
``fde_slice_shift_ss.lib``      late view, shift at SS; ``fde_slice_shift_ff.lib`` at FF
``*_early.lib``                 early view of each of the four, for hold
``fde_slice.v``                 routed netlist without fill, tap and decap cells
``fde_slice.spef``              extracted parasitics
``fde_slice_func.sdc``          func constraints with the port budgets' reference registers, and
                                ``fde_slice_shift.sdc`` for shift
``fde_slice_lanes.txt``         per-lane report at SS and FF
==============================  ===============================================================================

Each Liberty view comes from its own sessions with one corner and one mode. The top reads the late view with
``-max`` and the early view with ``-min`` and sets a derate of 1 on the block, because both views already hold
the block's own 5% OCV. Port delays at the top count from the clock at the block's pin.

How the timing models are written
---------------------------------

The first models, written as OpenSTA's ``write_timing_model`` gives them, disagreed with the flat block by up to
234 ps. Five causes were found, and the views were changed for each.

1. The writer sets the SDC's derates aside, so the arcs had no OCV, and setup from the ports came out 12 to
   23 ps optimistic at SS. The delays now go through an SDF whose min and max are scaled by the early and late
   derates (SRAMs by their own) and read back before the model is written.
2. The register port, the resets and the scan ports in func, and every functional port in shift, are bounded by
   ``set_max_delay -ignore_clock_latency``. The model folds the clock tree into every arc, so these groups were
   off by one insertion delay (215 to 234 ps). Their pins are now taken from a second model written with ideal
   clocks.
3. The model keeps only the latest clock-to-output delay, so output hold was 15 ps optimistic at SS. The early
   view moves each clock-to-output arc by the early less the late arrival that the timer finds at that output,
   in the session with the port drivers. A first try that wrote the early view from an all-early SDF came out
   5 to 7 ps late, because the model takes the latest of the conditional arcs between two pins (the root clock
   muxes have nine each).
4. ``set_load`` went into the SDF's delays and the model's output tables added it again (8 ps at SS), so the
   models are now written without the output loads. Leaving out ``set_driving_cell``, as the closing notes
   advise, also drops the driver's slew, which cost 3 to 6 ps. The SDF now comes from a session with the
   drivers, except for the nets from the ports, which take the delays of a session without them.
5. OpenSTA passes no edge through a clock gate whose test enable is held at 1, so the first shift models had
   no arc at ``scan_out``. The shift models are written with ``scan_en`` free, as the clock report does.

Timing-model check
------------------

``make check-model`` times a one-instance wrapper of each model and the flat block with its SPEF, with the same
constraints, and compares the worst slack of each port group (``build/checks/models.txt``). Port delays count
from the clock at the port in both, because the wrapper has no registers to take a mean arrival from, so the
slacks differ from sign-off's. An excerpt at SS, model less flat in ps:

================  =====  ======  ==========  =================  ================
Group             Check  Mode    Flat        First models       Final views
================  =====  ======  ==========  =================  ================
rxa lanes         setup  func    190.2       +11.6              +1.2
rxa lanes         hold   func    272.2       +14.4              +1.8
out_*             hold   func    300.8       +14.9              -0.5
cap_in_*          setup  func    532.3       +22.6              +1.5
cap_out_*         hold   func    380.1       +15.7              -0.8
register inputs   setup  func    916.4       +214.9             -0.3
register outputs  setup  func    762.0       -214.3             +0.7
resets            setup  func    888.1       +234.3             -0.3
scan_in           hold   shift   -171.4      no arc at the      +2.1 (miss)
scan_out          hold   shift   381.3       chain ends         +0.0
================  =====  ======  ==========  =================  ================

The final run printed::

  miss: scan_in hold shift SS: model +2.1 ps from flat
  models func shift: FAIL, 1 misses

Every other row of the 80 (both modes, both corners) agrees within 2 ps, and func agrees within 1.8 ps. Hold
from the inputs is the largest residue everywhere (+1.2 to +2.1 ps, the model on the optimistic side). Its cause
was found later (section Hold from the inputs).

Abstract check
--------------

``make check-abstract`` printed::

  size: 212.76 x 106.38 um, die 212.76 x 106.38 um: pass
  signal pins: 666 in the LEF, 666 in the pin script (271 east, 20 north, 117 south, 258 west)
  M1 obstruction outside the pins: full
  supply VDD: 10 pin shapes on M9, 10 straps in the grid
  abstract: PASS, 0 misses

An abstract left from an older layout failed it with 470 misses, the first being its size (211.68 x 105.84 um).

Failing runs on bad inputs
--------------------------

Each own check has a ``[[fault]]`` in ``signoff/fde_slice.toml`` that damages one built file, run with
``signoff run signoff/fde_slice.toml --only faults -j 4 --out build/signoff/faults``:

======================  ===============================================  =========================================
Fault                   Damage                                           Line that the check prints
======================  ===============================================  =========================================
``slow_mem_clk_root``   200 fF more at the ``mem_clk`` port in the SPEF  ``clocks SS: FAIL``
``late_lane``           100 fF more at ``rxa_data[3]`` in the SPEF       ``miss: SS rxa_data[3] rise``
``moved_abstract_pin``  ``cap_in_data[0]`` moved 0.144 um in the LEF     ``miss: pin cap_in_data[0]: +0.144 um``
                                                                         ``along the west edge ...``
``raised_model_setup``  100 ps more setup on ``rxa_data[0]`` at SS       ``miss: rxa_lanes setup func SS``
======================  ===============================================  =========================================

Each command passed on a clean copy and failed on the damaged one, and the run ended in::

  PASS  faults       4 of 4 items passed, 338 s

The clock and lane faults first remade the layout in the fault copies, which lack the flow's databases, because
both reports named the routed DEF and the SPEF as prerequisites. Since 19c849f they read the built files as they
are, and the faults check at 19c849f, with the five design and scan faults of the record "Surviving mutants",
ended in::

  PASS  faults       9 of 9 items passed, 285 s

The damaged runs printed, among their misses::

  mem_clk insertion at registers, latest             660.3 ps  at most 340 ps   MISS
  miss: SS rxa_data[3] rise: difference 186.9 to 194.3 ps, outside +/-50 ps
  miss: pin cap_in_data[0]: +0.144 um along the west edge from the pin script
  miss: rxa_lanes setup func SS: model -97.6 ps from flat

The model fault first ran ``make check-model MODEL_MODES=func``, because the full comparison failed on a clean
copy of the e31e7ac layout (see above). On the layout of b584f9a the full comparison passes, so the fault now runs
the whole check.

Layout of b584f9a
-----------------

The layout with the scan chains in tree order and the receive lanes re-centred (runs "Scan-link hold" and "Receive
lanes on the routed database") was built at b584f9a, and its views at 16efcb6. There the abstract check passed with
0 misses, and the model check passed all 80 rows (``models func shift: PASS, 0 misses``). The largest differences
were hold from the inputs at SS, model less flat::

  rxa_lanes  hold   func   SS          265.9      267.7        +1.7  pass
  rxb_lanes  hold   func   SS          265.2      266.9        +1.7  pass
  scan_in    hold   shift  SS         -155.8     -154.0        +1.8  pass

Hold from the inputs
--------------------

Hold from the inputs stayed the largest residue on every layout, 1 to 2 ps with the model on the optimistic side.
One path, ``rxa_data[0]`` to ``u_rx_a.fall_capture[0]`` at SS, was compared between the flat block and the
session that writes the model with the derated SDF read back. Delays and clock arrival agreed to 0.01 ps, but the
hold time did not::

  flat:           6.714 library hold time   265.906 slack
  model session:  5.255 library hold time
  SDF:            (HOLD (negedge D) (posedge CLK) (6.7136::5.2550))

Two causes add up:

1. When the timer reads an SDF back under on-chip variation, it takes the max value of each timing check for
   both, while the flat block times hold against the min value. ``scripts/derate_sdf.py`` now writes each HOLD and
   REMOVAL entry's min value in both places. Only hold arcs change (293 of 972 in func at SS, each 0.07 to 1.67 ps
   larger). This was 1.0 to 1.7 ps of the residue.
2. A model input pin carries the late load, the high end of each cell pin's capacitance range (0.801 fF at
   ``rxa_data[0]``), while the flat block's early paths see the low end (0.642 fF), so the constraints' driver was
   0.25 ps later at the model. ``scripts/handoff_views.tcl`` writes each input's early load and
   ``scripts/early_view.py`` sets it on the data inputs of the early view. The clock pins keep the late load,
   because the early clock-to-output shift already holds the clock driver's early less late delay, and the early
   load there moved output hold 1 ps towards the pessimistic side.

CRPR (0 on both sides, since input paths share no clock path with the capture clock), the early derate on the data
path, table interpolation and the max of conditional arcs were each ruled out on the same path. Model less flat
for hold from the inputs, ``make check-model`` on the release 1.0 layout (DEF sha256 093ba973ad43) with the views
rebuilt at each step:

=========  ======  ======  ==========  =======  ===============  ============
Group      Mode    Corner  Flat        Before   Hold min value   Early load
=========  ======  ======  ==========  =======  ===============  ============
rxa lanes  func    SS      265.906     +1.75    +0.29            -0.00
rxb lanes  func    SS      265.175     +1.7     +0.29            -0.00
cap_in     func    SS      -209.333    +0.29    +0.20            -0.11
rxa lanes  func    FF      272.056     +1.22    +0.11            -0.01
rxb lanes  func    FF      271.572     +1.2     +0.11            -0.01
cap_in     func    FF      -145.837    +1.50    +0.04            -0.08
scan_in    shift   SS      -155.755    +1.75    +0.25            -0.01
scan_in    shift   FF      -116.611    +0.77    +0.10            -0.01
=========  ======  ======  ==========  =======  ===============  ============

The other 72 rows did not move, the late views are byte-identical to those before the second change, and the check
printed ``models func shift: PASS, 0 misses``. ``early_view.py`` stops on a load list that misses a port or names
one too many, and both were tried.

Open items
----------

- Setup stays up to 1.5 ps optimistic from the inputs (rxa and rxb lanes and ``cap_in`` at SS, 0.4 to 0.7 ps at
  FF) and up to 1.0 ps to the outputs, as before. The integration notes give the chip that margin.
- The timer cannot read back the SDF's conditional entries whose condition has an OR. Those arcs keep the delay
  of the entry without a condition, which is the latest, so an early path through them can come out late.
