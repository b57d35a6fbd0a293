Run 010: the top built again from its floorplan, routed to GDS
==============================================================

With every SRAM origin on the 48 nm M4 track pitch (commit 15c9f77) the top
was built again from its floorplan through placement, the clock trunk,
global and detailed route, fill and GDS, eight threads up to global route and
eleven for detailed route. The partition's views came from run 006 for the
clock trees and global route.

Clock trunk
-----------

::

    Partition pin branch0   265.6 ps
    Partition pin branch1   268.2 ps
    Partition pin branch2   266.9 ps
    Partition pin branch3   264.5 ps
    Partition insertion 160.5 to 189.7 ps, flop target 441.4 ps
    Tap estimator   1002 registers  min  416.1  max  459.8  mean  436.0 ps
    Tap capture      201 registers  min  444.8  max  472.1  mean  452.5 ps
    294 delay buffers in the trunks

The four partition pins lie within 3.7 ps of each other on placement
estimates. The estimator's tree spreads its leaves over 44 ps.

Global route
------------

No overflow, with the layer adjustments of run 008. Repair left setup 20.6 ps
short on 11 endpoints, all in the estimator's conjugate multiplier, where the
launching register's leaf sits up to 45 ps behind the capturing one's.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
   * - clock trees, after repair
     - -33.7
     - -523.9
     - -15.8
     -
   * - global route, before repair
     - -88.3
     - -5537.8
     - -26.5
     - 0
   * - global route, after repair
     - -20.6
     - -104.0
     - +8.5
     - 0

Run 008's global route met setup on the same netlist, so this miss moves with
the placement of a few estimator flops rather than with the design. The cure
is the estimator tree's skew (smaller clusters, and balancing on global-route
parasitics), which the next pass takes up.

Detailed route
--------------

The table SRAMs' pins were reached this time. The router's violations fell
from 9,090 to 504 over five passes and then only slowly, by a few dozen a
pass::

    [INFO DRT-0199]   Number of violations = 9090.
    [INFO DRT-0199]   Number of violations = 1848.
    [INFO DRT-0199]   Number of violations = 1560.
    [INFO DRT-0199]   Number of violations = 729.
    [INFO DRT-0199]   Number of violations = 539.
    [INFO DRT-0199]   Number of violations = 504.
    [INFO DRT-0199]   Number of violations = 494.
    [INFO DRT-0199]   Number of violations = 458.
    [INFO DRT-0199]   Number of violations = 417.
    [INFO DRT-0199]   Number of violations = 351.
    [INFO DRT-0199]   Number of violations = 235.
    [INFO DRT-0199]   Number of violations = 158.
    [INFO DRT-0199]   Number of violations = 84.
    [INFO DRT-0199]   Number of violations = 84.

Every one of the 504 of the fifth pass (225 end-of-line keep-outs, 137 shorts, and spacing on
M2 to M6) lies within x = 420 to 430 um and y = 150 to 170 um, the corner
where the observation pins come up from the east edge beside the east
partition into the band. The floorplan's pin placer had spread ``orx_data``
and its neighbours over the whole east edge, so most of them stand beside
that partition, with only its 3.5 um margin to the die's edge in which to
reach the band. The floorplan now keeps them on the band's stretch of the
east edge (checked by a floorplan run, which placed all of them there), so
the next build of the top no longer needs that corner. This database predates
that change.

The route was still running, at 84 violations after 14 passes and about
75 minutes, when this record landed, so the top has no final database, GDS or
signoff run from this pass.
