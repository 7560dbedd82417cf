Placement after the lane number and the top's regions
=====================================================

The same flow after the lane registers ``lane_id`` (d616010) and the top holds its west and east units in placement
regions (b323c2d, cd83a6e, ffdb1df), with ports buffered before repair (75eb7cd). Slow corner, ideal clocks. Flow
scripts at b5a26fe, run into a build folder of its own.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cell area (um2)
     - Cells
   * - ``fse_lane``
     - +23.7
     - +8.5
     - 10,730
     - 65,502
   * - ``fse_front``
     - +10.1
     - +7.5
     - 10,915
     - 58,935
   * - ``fse_tile``
     - +6.1
     - +12.1
     - 8,668
     - 43,648

Every level now meets the placement bar of 5% of the period (-42 ps). Before the lane number was registered, the same
lane placement read -221.7 ps. With the ``lane_id`` paths set aside in a diagnostic run on that database, the lane's
worst path was +14.1 ps (a bitmap read address), which is what the fix gave.
