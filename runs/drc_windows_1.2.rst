DRC windows of release 1.2
==========================

The sign-off command's DRC deck cuts the die into 22 x 11 windows of 9.67 um and runs on 49 of them in a draw, and
the seed alone picks which. Release 1.2's layout was drawn with other seeds, in the order that adds the most new
windows, until every one of the 242 windows had been checked. Every draw was clean.

The layout
----------

A clone of 84a0d3a, the release commit, built the layout with ``make final``. Its final DEF has the release run's
sha256 (50e81e0b3a92...), and the draw with the default seed gave the release draw's figures (0 violations,
29,018 stock markers in 14 rules), so the draws below read the released layout.

Which windows a seed picks
--------------------------

To learn the windows of a seed without running the deck, ``signoff run signoff/fde_slice.toml --only drc --seed N
-j 1`` was started on that layout for each seed from 1 to 500 and stopped once the command had cut its 49 window
layouts, before the deck ran on them (65 to 108 s a seed, median 90 s). ``scripts/drc_windows.py`` places each
window by the square whose grown outline touches all of its routed shapes. Every window of every probe was placed
(500 x 49), and ``drc_probes_1.2.json`` keeps the places of each probed seed (written by ``drc_windows.py --json``).
For each of the 29 seeds that were also drawn, the places of its probe and of its draw are the same.

The draw is not uniform: the command weights each window by the signal wires that it holds (its source says that
"in a large block the draw favours those that hold more wires"), and the windows under the SRAM row hold few.
``drc_windows.py --cover`` with the final DEF and the SRAMs' LEFs sets the 500 probed seeds against the share of
each window under a macro:

====================  =======  ===========================
Under the SRAMs       Windows  Picked in, of the 500 seeds
====================  =======  ===========================
none                  171      24.9%
under 40%             34       14.1%
40 to 70%             24       5.9%
70% or more           13       1.6%
====================  =======  ===========================

The rarest windows were picked by two to four of the 500 seeds: 14,10 (77% under the SRAMs; seeds 95 and 411),
16,10 (62%; 18, 155, 211), 20,10 (55%; 135, 267, 290), 14,7 (100%; 180, 436, 446, 496), 14,9 (100%; 3, 40, 330,
359) and 7,10 (44%; 335, 362, 431, 476). Window 7,10 lies at the north edge and is picked by no seed below 335, and
14,7 by none below 180; with seeds 1 to 80 alone, 9 windows would have stayed out of reach. Windows are named by
column and row from the south-west.

Draws
-----

Each draw ran as ``signoff run signoff/fde_slice.toml --only drc --seed N -j C --out ...`` (the default draw
without ``--seed``), three at a time beside the probes. The first two seeds, 95 and 66, came from an earlier probe
of the same layout whose places were not kept; the rest were drawn in batches, each in the order that
``scripts/drc_windows.py --order`` gave over the draws made and the probes in at the time (seeds 1 to 50, 97, 140,
250 and 500), so a few later draws add more windows than the one before them. ``drc_draws_1.2.json`` keeps the
places of each draw.

=======  ===========  ==============  ==========  =====================  =====  =======
Seed     New windows  Checked in all  Violations  Stock markers (rules)  Cores  Minutes
=======  ===========  ==============  ==========  =====================  =====  =======
default  49           49              0           29,018 in 14           4      9.5
95       43           92              0           29,974 in 13           4      9.5
66       30           122             0           31,617 in 14           4      9.1
44       26           148             0           27,804 in 13           4      10.1
24       18           166             0           29,087 in 12           4      10.1
16       14           180             0           28,220 in 13           4      9.4
27       11           191             0           29,473 in 13           4      11.1
6        9            200             0           30,244 in 13           4      10.0
21       6            206             0           29,153 in 13           4      10.2
49       5            211             0           28,797 in 14           4      11.4
8        4            215             0           28,619 in 14           4      11.5
30       2            217             0           30,629 in 13           4      11.6
71       3            220             0           27,982 in 14           4      11.4
74       3            223             0           28,934 in 13           4      11.8
45       2            225             0           30,822 in 14           4      11.7
52       2            227             0           29,472 in 13           4      11.6
18       1            228             0           30,046 in 13           4      11.4
29       1            229             0           31,275 in 13           4      12.0
124      2            231             0           30,490 in 13           4      10.3
3        1            232             0           30,041 in 13           4      10.6
36       1            233             0           29,031 in 13           4      10.7
42       1            234             0           30,109 in 13           4      11.2
101      1            235             0           30,176 in 13           4      11.2
118      1            236             0           29,052 in 13           4      11.1
130      1            237             0           27,761 in 14           4      10.2
135      1            238             0           29,847 in 13           4      10.7
139      1            239             0           30,691 in 13           4      10.2
180      1            240             0           30,512 in 13           2      25.4
187      1            241             0           29,634 in 13           2      24.9
335      1            242             0           30,721 in 13           8      5.3
=======  ===========  ==============  ==========  =====================  =====  =======

``python3 scripts/drc_windows.py --places runs/drc_draws_1.2.json`` over these 30 draws counts 242 of the 242
windows checked, all with 0 violations::

  distinct places over all runs: 242 of 242 (22 x 11)
  not reached (column, row from the south-west): none

Windows that no draw reached
----------------------------

None. Every window that some seed reaches has been drawn, and every window is reached by at least two of the seeds
from 1 to 500.

What failed or went unchecked
-----------------------------

- The SRAMs are black boxes in the deck, so the windows under them check only the routing and the cells around
  the macros, and the macros' pins as their LEF draws them.
- 12 to 14 rules that stock blocks break too are not judged in any draw (27,761 to 31,617 markers a draw).
- The probes show which windows a seed would check; only the 30 draws above ran the deck.
