DRC windows of release 1.3
==========================

The sign-off command's DRC deck cuts the die into 22 x 11 windows of 9.67 um and runs on 49 of them in a draw,
picked by the seed and weighted by the signal wires in each window. Release 1.3's layout was drawn with other seeds
until every one of the 242 windows had been checked. Every draw was clean.

The layout
----------

A clone of e453799 with the final layout of the release build (DEF sha256 ccc041766c68..., the release run's) ran
the draws, each as ``signoff run signoff/fde_slice.toml --only drc --seed N -j 3 --out ...`` (the default draw
without ``--seed``), two or three at a time on three cores each, beside the release run and CI.

Seeds
-----

The draws first took release 1.2's 29 seeds in that record's order ("DRC windows of release 1.2"). A layout with
other wires weights its windows otherwise, so after 24 draws eight windows were still unchecked: 0,4, 6,9, 7,10,
12,9, 13,10, 14,7, 18,8 and 20,10 (column, row from the south-west). Release 1.2's probes named the seeds that had
picked those windows there, and 19 of them were probed on this layout as before: the command was started and stopped
once it had cut its 49 window layouts, 59 to 65 s a seed, and ``scripts/drc_windows.py`` placed each window. Seeds
288, 135, 139, 180, 187 and 335 reach the eight windows on this layout, and they were drawn. Seed 191, probed for
window 2,10, was drawn too, though draw 118 had reached that window by then, and seed 130 was dropped once 288
covered 0,4. ``drc_probes_1.3.json`` keeps the places of the
probed seeds and ``drc_draws_1.3.json`` those of the draws (both written by ``drc_windows.py --json``).

Draws
-----

=======  ===========  ==============  ==========  =====================  =====  =======
Seed     New windows  Checked in all  Violations  Stock markers (rules)  Cores  Minutes
=======  ===========  ==============  ==========  =====================  =====  =======
default  49           49              0           28,920 in 14           3      9
95       42           91              0           29,595 in 13           3      9
66       30           121             0           31,639 in 14           3      9
44       24           145             0           27,703 in 14           3      10
24       19           164             0           29,268 in 13           3      9
16       14           178             0           28,017 in 13           3      9
27       11           189             0           29,500 in 13           3      9
6        8            197             0           29,995 in 13           3      8
21       6            203             0           29,112 in 13           3      8
49       5            208             0           28,120 in 14           3      9
8        3            211             0           28,743 in 14           3      9
30       3            214             0           30,577 in 13           3      9
71       2            216             0           28,235 in 14           3      8
74       4            220             0           29,125 in 13           3      9
45       3            223             0           30,887 in 14           3      9
52       2            225             0           29,569 in 13           3      9
18       1            226             0           30,119 in 14           3      9
29       1            227             0           30,960 in 13           3      9
124      2            229             0           30,194 in 13           3      8
3        1            230             0           29,827 in 14           3      9
36       1            231             0           28,990 in 13           3      8
42       1            232             0           29,809 in 14           3      8
101      1            233             0           29,765 in 13           3      8
118      1            234             0           29,627 in 13           3      9
288      3            237             0           29,716 in 14           3      8
191      0            237             0           30,917 in 13           3      8
135      1            238             0           29,124 in 13           3      8
139      1            239             0           30,111 in 14           3      8
180      1            240             0           30,265 in 13           3      8
187      1            241             0           29,627 in 14           3      8
335      1            242             0           30,293 in 13           3      8
=======  ===========  ==============  ==========  =====================  =====  =======

``python3 scripts/drc_windows.py --places runs/drc_draws_1.3.json`` over these 31 draws counts 242 of the 242
windows checked, all with 0 violations::

  distinct places over all runs: 242 of 242 (22 x 11)
  not reached (column, row from the south-west): none

What failed or went unchecked
-----------------------------

- The SRAMs are black boxes in the deck, so the windows under them check only the routing and the cells around
  the macros, and the macros' pins as their LEF draws them.
- 13 or 14 rules that stock blocks break too are not judged in any draw (27,703 to 31,639 markers a draw).
- Only 19 seeds were probed on this layout, those that release 1.2's probes had named for the windows still
  unchecked, so which windows the other seeds reach here is not known. Every window was drawn all the same.
