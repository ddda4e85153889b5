Spine congestion at the top
===========================

A trial global route of the placed top (``place-1``, spine 35 um, M2 to M7, adjustment 0.25,
clock nets skipped) overflowed at mid-height of the spine:

.. code-block:: text

   spine 35 um   total overflow 242,536   M3 158,359   M5 51,209   M7 6,931
   spine 52 um   total overflow  21,640   M3  15,588   M5  3,616   M7 1,318

About 2,400 nets crossed the spine at mid-height, against the plan's 1,200 trunk wires. Of
these, 360 to 480 were raw ``rd_data`` outputs of the banks on their way to one 8-way AND-OR,
because synthesis had turned the read trunks into a balanced tree at a single place instead of
the chains of the plan.

Fix
---

The RTL now joins each pair of banks into a northward lookup chain and a southward write-back
chain in ``stm_read_join``, one instance per bank row, kept whole through synthesis so that ABC
cannot rebalance the chains. The bench passed unchanged. The spine stays at 35 um.

.. list-table::
   :header-rows: 1

   * - run
     - trial global route, no adjustment
     - trial global route, adjustment 0.25
     - placed setup WNS (ps)
   * - place-1, one AND-OR
     - not run
     - 242,536
     - -5.6
   * - place-2, chains
     - 0 (M3 29%, M5 30%)
     - 30,033 (M3 19,648, M5 8,275)
     - -1.4

Spine width
-----------

The clock tree and its repair added about 1,200 cells to the placed top, and the route stage's global
route of that database (spine 35 um, the flow's adjustments of 0.25 on M3 and 0.15 on M5 and M7) did
not converge:

.. code-block:: text

   M3   1112076   436435   39.25%   1 /  9 / 23661
   M5    898722   335291   37.31%   1 /  7 /  8578
   M7    608757   191980   31.54%   1 /  4 /  1855
   Total         4812974  1485520   30.86%  20 / 24 / 35826

Nine tenths of the overflow was vertical, between y = 60 and 240 um, that is over the two middle
pair rows, where the fill trunk, both read chains and the offers to the central merge all pass. Over
the banks (x 80 to 100 and 150 to 160) it was M7 only. The wires are those of the plan, so the spine
needs more vertical tracks, not other wiring. We placed the same netlist at two more widths and
routed each globally with the route stage's adjustments and ten congestion iterations:

.. list-table::
   :header-rows: 1

   * - spine (um)
     - die (um)
     - ratio
     - placed setup WNS (ps)
     - overflow
     - iterations
     - M3 / M5 / M7 usage
   * - 34.8
     - 248.6 x 406.1
     - 1.63
     - -1.4
     - 35,826 (after the tree)
     - 2 of 50, stopped
     - 39 / 37 / 32%
   * - 45.1
     - 259.0 x 406.1
     - 1.57
     - -0.5
     - 0
     - 3
     - 32 / 33 / 22%
   * - 52.1
     - 265.9 x 406.1
     - 1.53
     - -0.7
     - 0
     - 2
     - 31 / 30 / 18%

The spine is now 45 um. It routes globally with the flow's adjustments and keeps the outline at
1.57:1. The 52 um spine adds little margin for a further 0.05 of the ratio. The change is entry R21
of the review table.
