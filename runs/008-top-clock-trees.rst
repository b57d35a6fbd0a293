Run 008: the top's clock trunk, trees and global route
======================================================

The top went from the placement of run 002 through its clock trees and
global route with the views of the routed partition of run 006
(``flow/lemhi_dpd/cts.tcl`` and ``flow/global_route.tcl``, commit dc0fbac,
eight threads).

Trunk and trees
---------------

The script finds the seven gates on the ``clk_core`` port's net and the four
``dpd_branch`` instances by query. The gates stand in one column under the
port, halfway down the band, each with its enable register and inverter in
the same row. A BUFx12 at the port drives the gates, which are sized up to
ICGx4: with the wrapper's x1 cell a gate took 170 ps to drive its two
buffers. Each partition pin and each of the 21 SRAM clock pins gets a trunk of
its own with a buffer at most 80 um apart, and the flops under every gate,
the ungated flops, the ``clk_axi`` flops and the ``clk_orx`` flops hang from a
tap buffer, under which the tree builder grows a tree. Delay buffers then go
in at the head of each trunk and tap: the partition pins are brought together
first, and then every tap and SRAM pin to the pins plus the partition's own
insertion from its view (160.5 to 189.7 ps at SS). ``clk_orx`` keeps its short
tree.

Three trials on the way decided the present form:

- SRAM clock pins hung on the nearest leaf of their register tree made that
  leaf's flops late by up to 250 ps. Each pin takes 25 fF. They now have
  trunks of their own.
- The first balancing counted 12 ps for a delay buffer and overshot by
  400 ps. A BUFx2 adds 17 to 21 ps at SS. The passes now count 40 ps at
  first, measure, and round down.
- The first buffer of a trunk stood a third of the way along, and the repair
  then buffered the gate's output again. It now stands beside the gate.

Clock arrivals at SS after the trunk, late, placement parasitics::

    Partition pin branch0   263.7 ps
    Partition pin branch1   264.9 ps
    Partition pin branch2   261.3 ps
    Partition pin branch3   263.7 ps
    Partition insertion 160.5 to 189.7 ps, flop target 438.5 ps
    Tap clk_core     444 registers  min  428.7  max  445.6  mean  439.1 ps
    Tap estimator   1002 registers  min  437.8  max  482.6  mean  455.8 ps
    Tap axi           97 registers  min  446.5  max  449.0  mean  447.7 ps
    Tap orx           96 registers  min  254.4  max  318.2  mean  274.9 ps
    322 delay buffers in the trunks

Global route
------------

With the partition's layer adjustment of 0.25 the router overflowed 278
gcells after three passes, all in the 8 um strip between the partitions and
the capture SRAMs (M2, M4 and M6 horizontal), while the top used 10.5% of its
routing. After 19 of the second 50 passes it had not converged and was
stopped. With 0.2 on M2 and M3, 0.1 on M4 and M5 and 0.05 on M6 and M7 it
routed without overflow. Repair then met setup with 1,064 resized cells (most
of them to SLVT) and 16 buffers, and hold with 254 buffers.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
   * - clock trees, after repair
     - -10.5
     - -107.7
     - -9.2
     -
   * - global route, before repair
     - -100.8
     - -5502.8
     - -78.8
     - 0
   * - global route, after repair
     - +0.02
     - 0
     - +8.9
     - 0

The clock arrivals of the top's registers at SS moved from 397 to 448 ps at
the clock trees to 414 to 473 ps at global route (spread 58.5 ps), and the
partition pins from 261 to 265 ps to 269 to 294 ps, because the estimates at
global route see the layers of the long trunks. The trunk is balanced on
placement estimates, which is the first thing to change: the pins must be
balanced again on global-route parasitics, and the estimator's tree, whose
leaves differ by up to 45 ps, needs smaller clusters. Both are left for the
next pass.

Detailed route
--------------

Detailed routing of this database stopped in its first pass::

    [ERROR DRT-0255] Maze Route cannot find path of net u_loader/sram_rdata\[139\] in worker of routeBox ( 15960 31920 ) ( 19950 35910 ).
    [ERROR DRT-0255] Maze Route cannot find path of net u_loader/sram_rdata\[159\] in worker of routeBox ( 15960 39900 ) ( 19950 43890 ).
    [ERROR DRT-0255] Maze Route cannot find path of net u_loader/merged_word\[66\] in worker of routeBox ( 15960 87780 ) ( 19950 91770 ).

All 23 errors lie on the east edge of the lower table SRAM. The SRAM pins
are 24 nm squares on M4, and a pin centre lies on an M4 track (offset 12 nm,
pitch 48 nm) only when the macro's origin is a multiple of 48 nm. The
floorplan set every SRAM 202.77 um less its height from the die's foot, which
left all 14 of them 18 nm off that grid, so no track reaches their pins. This
is the pin-access trial that the plan asked for (design review, DR-11), and
it failed on the origin rather than the orientation. The floorplan now snaps
every SRAM origin down to the 48 nm pitch, and the top was built again from
its floorplan (run 010).

Against the specification's clock budget the top's flops land near 440 ps
at SS, over the 350 ps limit, because the pins arrive at about 265 ps rather
than 150 ps. The trunk from the gate cluster to the far partition takes
about 210 ps on its own.
