Review draws
============

The sign-off command samples two of its checks: the DRC deck runs on 49 of the die's 242 windows of 10 um, and the
mutant check draws 30 mutants over all modules and 20 in control logic. ``--seed`` draws others. Both were run again
with other seeds on the layout and RTL of e31e7ac (``signoff run ... --only drc --seed N --out build/signoff/drc_seedN``
for N = 1 to 4, and ``--only mutants --seed 1``).

DRC
---

=========  ========  ===========  ==================
Draw       Windows   Violations   Stock markers
=========  ========  ===========  ==================
default    49        0            28,214
seed 1     49        0            28,595
seed 2     49        0            27,432
seed 3     49        0            29,422
seed 4     49        0            30,311
=========  ========  ===========  ==================

``scripts/drc_windows.py`` places each window by its shapes and counts at least 138 distinct windows over the five
draws, about 57% of the die, all without a violation. The rest of the die has not been checked by the deck.

Release layout
--------------

The release layout (commit ec576a1, identical to the one built at b584f9a) differs from that of e31e7ac in its hold
buffers and ten Vt swaps, so the DRC deck was drawn again on it, with seeds 1 to 12 at commit e001ea6 (``signoff run
signoff/fde_slice.toml --only drc --seed N -j 3 --out build/signoff/drc_seedN``, four at a time). Every draw
passed, with 0 violations:

=========  ========  ===========  ==================
Draw       Windows   Violations   Stock markers
=========  ========  ===========  ==================
default    49        0            28,368
seed 1     49        0            28,865
seed 2     49        0            27,793
seed 3     49        0            29,867
seed 4     49        0            30,707
seed 5     49        0            28,976
seed 6     49        0            29,630
seed 7     49        0            29,927
seed 8     49        0            28,007
seed 9     49        0            28,276
seed 10    49        0            29,740
seed 11    49        0            29,326
seed 12    49        0            27,924
=========  ========  ===========  ==================

The default draw is that of the release run. ``scripts/drc_windows.py`` counts at least 186 distinct windows over
the thirteen draws, about 77% of the die::

  distinct places over all runs: at least 186

The other 56 or so windows of the release layout have not been checked by the deck.

Mutants
-------

The seed-1 draw failed at first: 23 of 30 over all modules (76.7%, bar 85%) and 18 of 20 in control logic. Two
survivors changed what the ports show, and the registers run now catches both (run record "Surviving mutants",
section "Second draw (seed 1)"). With that bench the draw reaches 25 of 30 (83.3%), still under its bar, and 18 of
20. The five survivors left over all modules were each shown to change nothing at the ports, so no test from the
specification can catch them. The default draw, which the sign-off verdict uses, is unchanged at 26 of 30 and 14 of
20.
