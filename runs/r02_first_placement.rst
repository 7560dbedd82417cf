First placement of every level
==============================

The first run of the flow through detailed placement at every level, with scan flops swapped in and the chains
stitched, timed at the slow corner with ideal clocks, 25 ps of setup uncertainty and 5% derates. Flow scripts at
ef6eed1, with the lane's RTL as it stood in the working tree before its first commit (3ba9ff4).

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Placed utilization
     - Outline (um)
   * - ``fse_lane``
     - -217.4
     - -90,955
     - 72%
     - 222.48 x 121.23
   * - ``fse_front``
     - +8.9
     - 0
     - 64.5%
     - 189.81 x 220.05
   * - ``fse_tile``
     - -137.1
     - -209
     - 20%
     - 678.78 x 295.65

Worst paths and causes:

- Lane: every one of the worst paths starts at the ``lane_id`` port, which fed the site filter without a register,
  against the rule that every partition port is registered inside. After it come the merger's block select (19
  levels, -166 ps), the detected filter's kept registers (-127 ps) and the join to the bitmap read address.
- Tile: ``u_rx.head_data`` through the 2,048-entry observe lookup to ``u_front/in_observe``. The observe table was
  placed in the spine, about 200 um east of the front end's ``in_`` pins, because the west strip was only 10 um wide.

Fixes that followed: the lane number is registered inside the lane (d616010), the merger's select loop was shortened
(ce0939b), the top's west units (receive, configuration, observe table, reset) are held by a placement region in the
west strip and the bands beside ``u_front``, and its east units in an east strip (b323c2d, cd83a6e). The next record
has the figures after them.

The floorplan check passed every item on all three placed databases.
