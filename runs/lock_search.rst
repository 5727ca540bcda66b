Lock search and output-range limit
==================================

Two faults of release 1.3's RTL were mended in commit 0bc352b. The first layout of those sources passed the whole
release sign-off, but its coverage showed that one new branch of the deframer was never taken, and reasoning about
that branch found a third fault, in the mend itself. Commit ecef414 mended it, and its sources were laid out once
from synthesis with release 1.3's floorplan, constraints and flow. That layout is release 1.4 (run record
"Release 1.4").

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

The branch that coverage left untaken finds a frame that completes in the second UI of the word where a followed
falling-edge frame ends bad. Such a frame starts one UI after the followed one and holds its last nine UIs, so the
followed window is not a frame of the sender. Commit 0bc352b counted both, so a one-UI slip of band A's frames
before lock gave ``FIRST_FRAME`` 7 while the record started at frame 6, which is the kind of fault the first mend
was for. Commit ecef414 counts only the found frame.

Tests
-----

The bench tests were run in the simulator with seed 1 on the bench of ecef414, in copies of the tree whose deframer
came from each commit.

==========================================  =====================  =====================  ============
Test                                        Release 1.3's RTL      0bc352b                ecef414
==========================================  =====================  =====================  ============
bench ``test=lock_search``                  BENCH FAIL, 57 errors  BENCH PASS             BENCH PASS
bench ``test=partial_frame``                BENCH FAIL, 100 errors BENCH PASS             BENCH PASS
bench ``test=frame_slip``                   BENCH FAIL, 40 errors  BENCH FAIL, 2 errors   BENCH PASS
bench ``test=framing``, with all three      BENCH FAIL, 197 errors BENCH FAIL, 2 errors   BENCH PASS
unit bench ``output_limit`` at W = 14       fails (W = 13 and 14)  PASS                   PASS
==========================================  =====================  =====================  ============

The sign-off runs at most 12 bench runs, so the ``framing`` run also takes the lock-search, partial-frame and slip
cases, which stay selectable on their own. On release 1.3's deframer, bands with falling-edge frames start the
record a frame late after a bad frame, and every partial first frame gives ``FIRST_FRAME`` 5. On 0bc352b's, the two
band-A slips read ``FIRST_FRAME`` 7 where 6 is right, and their output data matched frame 6. The two band-B slips
pass on both, because band B's count reaches no port, so they check only the later lock and the pairing. The
unit bench's result on the old output stage is the one taken when it was added, at W = 11 to 14. The model tests
(``tests/model``) passed, 142 of 142.

Layouts
-------

Both layouts came from ``make final`` with release 1.3's flow settings at 4 threads.

==========================================  ============  ==================  ==================
Figure                                      Release 1.3   0bc352b             ecef414 (1.4)
==========================================  ============  ==================  ==================
DEF sha256                                  ccc041766c68  56b8762f90bc        4101a001ec21
synthesized cells                           48,924        49,379              49,522
setup slack, func, SS                       +28.3 ps      +26.9 ps            +28.0 ps
hold slack, FF                              +4.1 ps       +3.2 ps             +2.9 ps
power on the streaming window               40.15 mW      40.14 mW            40.15 mW
standard-cell power on the window           23.80 mW      23.80 mW            23.80 mW
cell area                                   8,640.8 um2   8,670.3 um2         8,683.8 um2
global-route edges over capacity            34            not read            43
==========================================  ============  ==================  ==================

The layout of 0bc352b went through one whole ``make signoff SIGNOFF_FLAGS=--release`` at commit 31eddea, which gave
``SIGNOFF PASS fde_slice: 30 passed``, and every own check passed. Its coverage was 99.1% of lines and 98.7% of
branches, and ``rtl/fde_deframer.sv:124`` (``if (found_after_bad)``) was among the 11 lines and 7 branches left
uncovered. That run is superseded and its figures are not release figures. The layout of ecef414 went through its
own release run (run record "Release 1.4").
