DRC windows of release 1.4
==========================

The sign-off command's DRC deck cuts the die into 22 x 11 windows of 9.67 um and runs on 49 of them in a draw,
picked by the seed and weighted by the signal wires in each window. Release 1.4's layout was drawn with other seeds
until every one of the 242 windows had been checked. Every draw was clean.

The layout
----------

The draws read the final layout of commit ecef414 (DEF sha256 4101a001ec21...), the same as the release run's on a
fresh clone of 8c07980. The release draw is that run's default draw (``--release``, 10 cores shared with the other
checks, so it has no time of its own). The others ran in the working tree as ``signoff run signoff/fde_slice.toml --only drc --seed N -j 3 --out
...``, two to five at a time beside the release run, CI and each other.

Seeds
-----

The draws first took release 1.3's 30 seeds in that record's order ("DRC windows of release 1.3"). After them,
three windows were still unchecked: 0,3, 4,8 and 14,6 (column, row from the south-west). Release 1.2's probes named
seeds that had picked the ten windows still unchecked at the time, and 11 of them were probed on this layout: the
command was started and stopped once it had cut its 49 window layouts, about a minute a seed on one core, and
``scripts/drc_windows.py`` placed each window. Seed 104 reaches 4,8 and 14,6 on this layout and seed 130 reaches
0,3, and both were drawn, on 7 cores each. ``drc_probes_1.4.json`` keeps the places of the probed seeds and
``drc_draws_1.4.json`` those of the draws (both written by ``drc_windows.py --json``).

Draws
-----

=======  ===========  ==============  ==========  =====================  =====  =======
Seed     New windows  Checked in all  Violations  Stock markers (rules)  Cores  Minutes
=======  ===========  ==============  ==========  =====================  =====  =======
default  49           49              0           28,579 in 13           10     n/a
95       41           90              0           29,931 in 13           3      11
66       28           118             0           31,715 in 13           3      9
44       25           143             0           27,057 in 13           3      9
24       17           160             0           28,742 in 13           3      9
16       11           171             0           28,412 in 13           3      10
27       11           182             0           29,425 in 13           3      10
6        7            189             0           29,478 in 13           3      8
21       9            198             0           29,431 in 14           3      9
49       8            206             0           27,933 in 14           3      9
8        4            210             0           28,444 in 13           3      10
30       1            211             0           30,315 in 13           3      11
71       3            214             0           28,201 in 14           3      9
74       5            219             0           28,672 in 13           3      10
45       1            220             0           30,656 in 14           3      9
52       2            222             0           29,488 in 13           3      9
18       2            224             0           29,583 in 13           3      9
29       1            225             0           30,875 in 13           3      10
124      3            228             0           30,080 in 13           3      9
3        1            229             0           29,518 in 13           3      9
36       1            230             0           28,835 in 13           3      9
42       1            231             0           29,508 in 14           3      10
101      1            232             0           29,774 in 13           3      9
118      1            233             0           29,469 in 13           3      10
288      1            234             0           29,631 in 14           3      8
191      0            234             0           30,170 in 13           3      10
135      1            235             0           28,839 in 13           3      9
139      1            236             0           29,672 in 13           3      9
180      1            237             0           30,176 in 13           3      9
187      1            238             0           29,464 in 14           3      8
335      1            239             0           30,557 in 14           3      9
104      2            241             0           30,983 in 13           7      5
130      1            242             0           28,604 in 13           7      5
=======  ===========  ==============  ==========  =====================  =====  =======

``python3 scripts/drc_windows.py --places runs/drc_draws_1.4.json`` over these 33 draws counts 242 of the 242
windows checked, all with 0 violations::

  distinct places over all runs: 242 of 242 (22 x 11)
  not reached (column, row from the south-west): none

What failed or went unchecked
-----------------------------

- The SRAMs are black boxes in the deck, so the windows under them check only the routing and the cells around
  the macros, and the macros' pins as their LEF draws them.
- 13 or 14 rules that stock blocks break too are not judged in any draw (27,057 to 31,715 markers a draw).
- Only 11 seeds were probed on this layout, so which windows the other seeds reach here is not known. Every window
  was drawn all the same.
