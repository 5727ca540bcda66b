Runs
====

One row per run that decided something. Slack is the worst at the slow corner (SS) for setup and at the
fast corner (FF) for hold, in func mode, in ps; before the clock tree the clocks are ideal and the wires
estimated. Area is the standard-cell area in um2 as the sign-off placement check counts it (``cell_area_um2``):
logic, flops, clock-tree and repair buffers, without the SRAMs, taps, fill and decaps. A run whose files are gone and
whose record gave the area another way shows "not kept".

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 9 9 9 9 8 10 20

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - word-bits
     - 5e8a9a9
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - see record
     - `word_bits.rst <word_bits.rst>`_
   * - placed-w12
     - 5e8a9a9
     - detailed placement
     - +15.0
     - 0
     - -6.3
     - n/a
     - n/a
     - not kept
     - `placed_w12.rst <placed_w12.rst>`_
   * - first-signoff
     - a94e15a+
     - routed, whole sign-off
     - +31
     - 0
     - -65.8 (shift)
     - 0
     - 0
     - 9,372
     - `first_signoff.rst <first_signoff.rst>`_
   * - routed-w11
     - 0c735b2
     - final (flow timing)
     - +36.4
     - 0
     - +14.1
     - 3 edges
     - 0
     - 8,940 [#routed]_
     - `clock_tree_and_routing.rst <clock_tree_and_routing.rst>`_
   * - release-d2550c0
     - d2550c0
     - whole sign-off, clean checkout
     - +41.2
     - 0
     - +13.5
     - 0
     - 0
     - 8,940
     - `release_d2550c0.rst <release_d2550c0.rst>`_
   * - mutants-18042cc
     - 18042cc
     - mutant check, survivors reviewed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `mutants.rst <mutants.rst>`_
   * - fit-pipeline
     - 18042cc
     - detailed placement
     - +18.7
     - 0
     - -6.7
     - n/a
     - n/a
     - not kept
     - `Fit pipeline <fit_pipeline.rst>`_
   * - signoff-18042cc
     - 18042cc
     - whole sign-off
     - +39.5
     - 0
     - +13.2
     - not kept
     - 0
     - 9,000
     - `Whole sign-off at 18042cc <signoff_18042cc.rst>`_
   * - signoff-e31e7ac
     - e31e7ac
     - whole sign-off, recorded
     - +39.5
     - 0
     - +13.2
     - 32 edges (adjusted)
     - 0
     - 9,000
     - `Register proof <register_proof.rst>`_
   * - release-0748d32
     - 0748d32
     - whole sign-off, clean checkout
     - +39.5
     - 0
     - +13.2
     - 32 edges (adjusted)
     - 0
     - 9,000
     - `Whole sign-off from a clean checkout at 0748d32 <release_0748d32.rst>`_
   * - review-draws
     - e31e7ac
     - DRC and mutants, other seeds
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - `Review draws <review_draws.rst>`_
   * - signoff-4d556c4
     - 4d556c4
     - whole sign-off
     - +39.5
     - 0
     - +13.2
     - 32 edges (adjusted)
     - 0
     - 9,000
     - `Whole sign-off at 4d556c4 <signoff_4d556c4.rst>`_
   * - lane-eco
     - e10f438
     - final, flow timing, lanes and clocks
     - +33.6
     - 0
     - +13.5
     - routing kept
     - 0
     - 9,000
     - `Receive lanes on the routed database <lane_eco.rst>`_

   * - scan-hold
     - 473d455 + 63d9ba9
     - final (flow timing)
     - +36.5
     - 0
     - +14.5
     - 34 edges (adjusted)
     - 0
     - 8,890
     - `Scan-link hold <scan_hold.rst>`_
   * - faults-bc68185
     - bc68185
     - faults check, five planted faults
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Surviving mutants <mutants.rst>`_
   * - signoff-b584f9a
     - b584f9a
     - whole sign-off, recorded
     - +45.3
     - 0
     - +13.9
     - 34 edges (adjusted)
     - 0
     - 8,890
     - `Release 1.0 <release_1.0.rst>`_
   * - handoff-views
     - 19c849f
     - hand-off views, abstract and model checks, faults
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Hand-off views and their checks <handoff_views.rst>`_
   * - release-1.0
     - ec576a1
     - whole sign-off with --release, clean checkout
     - +45.3
     - 0
     - +13.9
     - 34 edges (adjusted)
     - 0
     - 8,890
     - `Release 1.0 <release_1.0.rst>`_
   * - review-draws-release
     - e001ea6
     - DRC, twelve more seeds on the release layout
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - `Review draws <review_draws.rst>`_
   * - eco-1.1
     - cae5ffc
     - ECO layout, sign-off timing and frozen (equiv undecided)
     - +45.4
     - 0
     - +11.1
     - n/a
     - 0
     - 8,974
     - `Saturation-status ECO on the routed 1.0 database <eco_trial.rst>`_
   * - eco-1.1-recone
     - e31861d
     - ECO layout with the angle multiplier taken again; equiv, rtl, frozen, goals, timing
     - +45.4
     - 0
     - +11.1
     - n/a
     - 0
     - 8,973
     - `Saturation-status ECO on the routed 1.0 database <eco_trial.rst>`_
   * - mutants-1.1
     - 323732e
     - mutant check of ``fde_slice_eco1``, default draw and seeds 1 and 2
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Surviving mutants of release 1.1 <mutants_1.1.rst>`_
   * - eco1-record
     - 90c12b9
     - sign-off of ``fde_slice_eco1`` without decks, mutants and faults, with ``--record``
     - +45.4
     - 0
     - +11.1
     - n/a
     - 0
     - 8,973
     - figures in ``signoff.csv``
   * - model-hold
     - 0b6ba39
     - hand-off views of release 1.0 with the hold fixes, model check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Hand-off views and their checks <handoff_views.rst>`_
   * - release-1.1
     - 6cdca9a
     - both releases from an empty build, ``--release``: SIGNOFF PASS for each
     - +45.4
     - 0
     - +11.1
     - 34 edges (adjusted, 1.0)
     - 0
     - 8,973
     - `Release 1.1 <release_1.1.rst>`_
   * - drc-1.1
     - 6cdca9a
     - DRC, twelve seeds on release 1.1's layout besides the release draw
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - `Release 1.1 <release_1.1.rst>`_, section Mutants, faults and DRC
   * - mutants-1.2
     - ad915db
     - limit_bits and held_clip cases, faults, mutant check with the default draw and seeds 1 and 2
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Limit compares, faults and mutant draws after release 1.1 <mutants_1.2.rst>`_
   * - recovery-baseline
     - 2aa8618
     - release 1.2's layout, sign-off power group alone, then ``make recovery-baseline``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 8,921 (baseline's count)
     - `Power and area baseline of release 1.2 <recovery_baseline.rst>`_
   * - candidate-1.2
     - 2aa8618
     - release 1.2's layout, whole sign-off without the release bars
     - +46.6
     - 0
     - +13.9
     - 33 edges
     - 0
     - 8,921
     - `Release 1.2 <release_1.2.rst>`_
   * - record-1.2
     - 82e07ed
     - sign-off groups that give the recorded figures, with ``--record``
     - +46.6
     - 0
     - +13.9
     - n/a
     - n/a
     - 8,921
     - figures in ``signoff.csv``
   * - release-1.2
     - 84a0d3a
     - fresh clone, ``make signoff SIGNOFF_FLAGS=--release``
     - +46.6
     - 0
     - +13.9
     - 33 edges
     - 0
     - 8,921
     - `Release 1.2 <release_1.2.rst>`_
   * - drc-1.2
     - 84a0d3a
     - DRC, 29 seeds on release 1.2's layout besides the default draw, after probes of seeds 1 to 500
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - `DRC windows of release 1.2 <drc_windows_1.2.rst>`_
   * - hold-correlation-1.2
     - 110a823
     - release 1.2's layout, sign-off slack group alone, then ``make hold-parts-timer``
     - +46.6
     - 0
     - +13.9
     - n/a
     - n/a
     - n/a
     - `Hold correlation of release 1.2 and the routed repair margin <hold_correlation_1.2.rst>`_
   * - vt-recovery
     - 4e5aa27
     - ECO and final on release 1.2's routing, sign-off slack, power and electrical groups
     - +28.2
     - 0
     - +13.6
     - n/a
     - not run
     - unchanged
     - `Vt recovery on the routed layout of release 1.2 <vt_recovery.rst>`_
   * - power-estimate
     - 5d8287f
     - release 1.2's layout, sign-off power group on the streaming window, baseline, and the power estimate at
       placement, tree, global route, routed and final
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 8,921
     - `Power estimate in the layout session <power_estimate.rst>`_
   * - power-recovery-1.3
     - e6556a8
     - whole flows with the hold fixes, Vt recovery, LVT core and memory trees and the setup repair on failing paths,
       then sign-off placement, slack, routing and power on the kept layout
     - +28.3
     - 0
     - +5.1
     - 30 edges
     - not run
     - 8,651
     - `Power recovery of release 1.3 <power_recovery_1.3.rst>`_
   * - release-1.3
     - e453799
     - whole release run with ``--release`` on a fresh clone, releases 1.0 to 1.2 rebuilt
     - +28.3
     - 0
     - +4.1
     - 34 edges
     - 0
     - 8,641
     - `Release 1.3 <release_1.3.rst>`_
   * - drc-1.3
     - e453799
     - DRC, 30 seeds on release 1.3's layout besides the default draw, six of them chosen by probing 19 seeds
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - `DRC windows of release 1.3 <drc_windows_1.3.rst>`_
   * - lock-search
     - 0bc352b
     - routed from synthesis with release 1.3's flow; whole release run at 31eddea, superseded
     - +26.9
     - 0
     - +3.2
     - not read
     - 0
     - 8,670
     - `Lock search and output-range limit <lock_search.rst>`_
   * - release-1.4
     - 8c07980
     - routed from synthesis with release 1.3's flow; whole release run with ``--release`` on a fresh clone,
       releases 1.0 to 1.3 rebuilt
     - +28.0
     - 0
     - +2.9
     - 43 edges
     - 0
     - 8,684
     - `Release 1.4 <release_1.4.rst>`_
   * - drc-1.4
     - 8c07980
     - DRC, 32 seeds on release 1.4's layout besides the default draw, two of them chosen by probing 11 seeds
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - `DRC windows of release 1.4 <drc_windows_1.4.rst>`_

.. [#routed] The record of that run gives 11,854 um2 with the SRAMs (2,797.3 um2) and the 4,001 taps (116.7 um2)
   included. Commit d2550c0 changed only the SRAM views that sign-off reads, so the release-d2550c0 run signed off
   the same layout, and its placement check read 8,940 um2.
