Run 001: first synthesis of the partition
=========================================

The first synthesis of ``dpd_branch`` at ``TABLE_DEPTH`` 32 (ORFS Yosys at the
SS corner, ``-noabc``, empty adder map, LVT and RVT cells) gave:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
   * - whole partition
     - 50,868
     - 6,023
   * - gain tables (3 x 32 x 32 bits)
     - 18,610
     - 2,170
   * - each complex multiplier
     - 8,584
     - 1,016
   * - FIFO
     - 3,056
     - 388

The plan expects about 26,000 cells. The tables move by about 4,650 cells for
each 8 entries, close to the requirements' 4,500, but the three multipliers
alone take 25,752 cells, so no depth in the accepted range reaches the plan.
Depth 16 comes nearest and is now set in ``lemhi_pkg``. The miss against the
planned size stays listed.

A quick synthesis of each unit with ABC mapping gave fewer cells for the same
logic (36,230 at depth 32 and 30,928 at depth 16), so the count also depends
on the mapping that timing closure needs.

The top's own logic came to about 4,500 cells for the control units and
14,500 for capture and estimator (unit synthesis with ABC mapping, macros as
black boxes), against the plan's 17,000 for the whole top. The first ORFS
synthesis of the top (commit 2ddb059, Booth multipliers and ABC's delay
script, the partition as a black box) gave 29,379 cells, the 14 SRAMs and four
partitions included.
