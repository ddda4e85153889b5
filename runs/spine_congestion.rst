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

Open
----

With the flow's adjustment of 0.25 the spine still overflows on M3 and M5, so the top's routing
settings and the trunk wiring need another look before its detailed routing. The top has not
been routed in this revision.
