Run 002: both levels through detailed placement
===============================================

``make branch-place branch-views top-place`` at commit c98dc8e, eight threads.
Timing is at SS with 5% derates (10% on the SRAM views), the specification's
uncertainty, scan flops and clock gates in, placement parasitics and ideal
clocks.

.. list-table::
   :header-rows: 1

   * - level
     - cells at synthesis
     - placed cells
     - cell area (um2)
     - utilization
     - die (um)
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - ``dpd_branch``
     - 57,362
     - 63,540
     - 7,383
     - 58.0% after the scan swap
     - 81.216 x 150.390
     - -26.6
     - -439.7
     - +21.6
   * - ``lemhi_dpd``
     - 29,379
     - 34,389
     - 3,921
     - 34.1%
     - 430.704 x 204.930
     - -11.7
     - -29.1
     - +36.7

Both levels are within 5% of the 888.8 ps period (-44 ps), the goal for this
stage. The worst paths at both levels sit in a multiplier's first stage:

- partition: ``u_tables/gain_neighbour[9]`` through the Booth 16 x 8 partial
  product to ``u_mult_neighbour/re_re_high[21]``, 27 cell stages of which 6
  are placement buffers, the same stage in all three multipliers;
- top: ``u_observe/u_estimator/operand_a0[7]`` to
  ``u_conj_mult/re_im_low[22]``, 26 stages.

Synthesis maps the multipliers with Booth encoding and ABC's delay script.
With the stock settings the partial products missed by 110 ps before any wire;
the Booth form is also 15% smaller. Every cell is LVT, so the SLVT share is 0%.

The top misses its 52% utilization. The partition row fixes the width
(426.4 um of core with the west column for the table store) and the 42 um
capture SRAMs fix the band, so the core is 200.6 um tall where 52% would ask
for 170.8 um. The partitions came out at 81 x 150 um, not the plan's 67 x 91,
because each holds 2.4 times the planned cells.

An earlier pass of the same flow, before the partition's clock ports got
their driver and before ``status_dac_rst`` became an ordinary ``clk_core``
path at the top, gave the same partition figures and -18.0 ps at the top.

Not run at this stage: clock trees, routing, parasitic extraction, FF
timing, power and IR.

``scripts/check_floorplan.tcl`` on these databases: the partition passes all
eight checks; the top passes pin sides, routing layers, macro orientation
(18 macros, none turned), keep-outs and its three chains (1,964, 95 and 92
flops) and fails utilization at 34.1%.
