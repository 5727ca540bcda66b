Lock search and output-range limit
==================================

Two faults of release 1.3's RTL were mended in commit 0bc352b, and the mended sources were laid out once from
synthesis with release 1.3's floorplan, constraints and flow.

Faults
------

The deframer committed to a frame at every 0 to 1 transition of the frame lane and judged the pattern only after
ten UIs. When such a frame failed and had started on a falling edge, the next frame's UI 0 sat in the second half of
the word that ended it, and the hunt resumed only with the following word. A candidate taken inside a partial first
frame swallowed the next frame's UI 0 the same way. Either case locked four frames late, and frames that passed
during the hunt were not counted, so ``FIRST_FRAME`` could read one low. The hunt now keeps the frame lane's last
ten UIs and looks for the whole frame start at both UI positions of each word, including the second UI of a word
in which a followed frame ends bad.

At ``WORD_BITS`` above 12 the output stage compared the word with its own limits, while several words round and
saturate to 2047 and -2048. The compare is now on the 12-bit sample there. At W = 11 the function is unchanged.

Tests
-----

==========================================  ===========================  ===========================
Test                                        RTL of cce2117               RTL of 0bc352b
==========================================  ===========================  ===========================
bench ``test=lock_search``                  BENCH FAIL, 57 errors        BENCH PASS
bench ``test=partial_frame``                BENCH FAIL, 100 errors       BENCH PASS
bench ``test=framing``, with both above     BENCH FAIL, 157 errors       BENCH PASS
unit bench ``output_limit`` at W = 14       fails (W = 13 and 14)        PASS, 12 of 960 kept at limit
model tests (``tests/model``)               n/a                          142 passed
==========================================  ===========================  ===========================

The sign-off runs at most 12 bench runs, so the ``framing`` run also takes the lock-search and partial-frame cases,
which stay selectable on their own. The bench tests were run in the simulator with seed 1 on the mended RTL and on a copy with the deframer of
cce2117. On the old deframer, bands with falling-edge frames start the record a frame late after a bad frame, and
every partial first frame gives ``FIRST_FRAME`` 5. The twelve bench runs passed on the mended RTL in Verilator
before the framing run took the new cases. The unit bench's result on the old output stage is the one taken when it was
added, at W = 11 to 14.

Layout
------

``make final`` at commit 0bc352b (flow settings of release 1.3, 4 threads) gave a DEF with sha256 56b8762f90bc...
``signoff run --only slack,electrical,power`` on it passed all three groups:

==========================================  ============  ============
Figure                                      Release 1.3   0bc352b
==========================================  ============  ============
setup slack, func, SS                       +28.3 ps      +26.9 ps
hold slack, FF                              +4.1 ps       +3.2 ps
power on the streaming window               40.15 mW      40.14 mW
standard-cell power on the window           23.80 mW      23.80 mW
==========================================  ============  ============

``make equiv-final`` proved the routed netlist equivalent to the mended RTL (verdict EQUIVALENT).

Not run
-------

At commit 10d7fda sign-off's lock, design and bench groups passed in
Verilator (``make bench``: 3, 14 and 19 items, 719.93 and 748.65 MS/s). The whole sign-off (``make signoff
SIGNOFF_FLAGS=--release``) has not been run on this layout, so it is not signed off, and the mutant draws,
coverage, DRC, LVS, the planted faults and the own checks of the hand-off views have not been run on it.
