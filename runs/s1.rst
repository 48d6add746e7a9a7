=================================
S1 and S2: first synthesis and W
=================================

The first synthesis of the full RTL (S1, W = 16) gave 78,839 cells and
0.433 mm2 of standard cells, with 1.707 mm2 of SRAM on top::

    78839 2.14E+06 shimoni
     9540 6.13E+04 differentiator$shimoni.u_differentiator
    Chip area for top module '\shimoni': 2140905.522400

The area is inside the estimate of 0.35 to 0.52 mm2, but the count is twice
the 37,000 of the estimate. The flow maps for delay, and the arithmetic comes
out as small gates (35,444 ``nand2_1`` and 10,637 ``inv_1``), 5.5 um2 a cell
against the 9.5 to 14 um2 that the estimate assumed.

W is the sizing parameter and must come nearest 37,000 cells within 8 to 32.
The differentiator is the only unit that scales with W, and at W = 16 it holds
9,540 cells, so no W in the range reaches 37,000. We set W = 8, the smallest.
S2 synthesised it after the multiplier change of P1 and gave 75,560 cells
(differentiator 3,738) and 0.412 mm2.

Before and after:

=====  ===  =======  ================  ==========
run    W    cells    differentiator    area (mm2)
=====  ===  =======  ================  ==========
S1     16   78,839   9,540             0.433
S2     8    75,560   3,738             0.412
=====  ===  =======  ================  ==========

Still open: the count is 2.04 times the estimate. It stays listed in the
pending items under ``cell_count``. Mapping for area would bring the count
nearer the estimate, but at the cost of the setup slack that P3 needed.
