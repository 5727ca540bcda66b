Word length from cell counts
============================

The plan sets ``WORD_BITS`` to the value whose synthesized cell count comes nearest 50,000. The
whole slice was synthesized at each allowed value with the same script and settings (slow corner, RVT,
LVT and SLVT, registers kept, instantiated clock gates kept), with only the package constant changed in
a copy. The counts include buffers and the 167 clock gates and exclude the ten SRAMs.

======  ======  =========  ==============  ===================
W       Cells   Registers  Area (um2)      Distance from 50k
======  ======  =========  ==============  ===================
11      48,371  11,347     9,993           1,629
12      52,089  11,932     10,455          2,089
13      54,859  12,517     10,898          4,859
14      58,842  13,100     11,411          8,842
======  ======  =========  ==============  ===================

The areas include the SRAMs (2,797 um2). The first synthesis of the complete top, before the last RTL
fixes, gave 52,809 cells at W = 12.

W = 11 is nearest, so the slice is built at 11. The reference model's tests give the price in accuracy:
against an ideal floating-point stitch the bit-exact output reaches about 27 dB at W = 12 on the
workload case and about 6 dB less per bit removed. The loss comes from halving at each of the eight
forward butterflies, which the plan chose so that no input can overflow the forward transform. This is
listed as a weakness in the plan.
