First routing of every level
============================

Clock tree, global route, detailed route, a scripted ECO and the final stage at every level, timed with the propagated
clock at the slow corner. The top is assembled from the routed partitions' abstracts and per-corner timing views, and
its GDS is merged with theirs. Flow scripts at b5a26fe.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router DRC
     - Cells
   * - ``fse_front``
     - clock tree
     - -134.7
     - +0.8
     -
     -
     - 62,452
   * - ``fse_front``
     - final
     - -119.3
     - +0.4
     - 9 (global route)
     - 0
     - 63,680
   * - ``fse_lane``
     - clock tree
     - -19.6
     - -10.7
     -
     -
     - 70,970
   * - ``fse_lane``
     - final, after ECO
     - -27.5
     - 0.0
     - 181 (global route)
     - 0
     - 73,489
   * - ``fse_tile``
     - clock tree
     - -279.2
     - +5.3
     -
     -
     - 47,375
   * - ``fse_tile``
     - final, after ECO
     - +1.6
     - +9.8
     - 11 (global route)
     - 0
     - 57,112

Overflow counts global-route edges over their reduced capacity. Every one still had free tracks, and detailed routing
left no marker.

Causes of what is left:

- Front end: ``in_valid`` drives the enable of the input entry's clock gate, and ``wb_valid`` the write-back's, with no
  register in between. A clock gate is clocked about 145 ps before its registers and needs about 84 ps of setup, so the
  port budget cannot reach it. This breaks the rule that every partition port is registered inside, and is being fixed
  in the RTL.
- Lane: only port paths remain. Hold repair puts three to five buffers on each input (70 to 110 ps at the slow corner),
  because the minimum input delay is 0, and the 130 ps kept inside an input cannot hold them. The partitions' budgets
  are being moved towards the inputs.
- Lane clock: ungated port registers are clocked about 45 ps before the gated registers' mean arrival, over the 30 ps
  window that sign-off allows at port registers.

Sign-off's own timing on these databases (``--only slack,electrical,clocks`` on the front end, ``slack,electrical`` on the
tile):

.. code-block:: text

   fse_tile   FAIL slack setup/func/SS: -0.001428 ns, u_cfg.lookup_gate[6]$_DFF_P_/QN to u_front/in_observe
              FAIL slack min_period/func/SS: -0.029373 ns, u_front/clk
              PASS electrical 13 of 13
   fse_front  FAIL slack setup/func/TT: -0.045739 ns, wb_valid[3] to u_writeback.u_answer_gate.u_icg/ENA
              FAIL slack hold/func/FF: -0.02013 ns, in_event[17] to u_input.entry[15]$_DFF_P_/D (173 endpoints)
              PASS clocks 10 of 10, electrical 13 of 13

The front end's sign-off run read the database routed before the flow timed every stage with the propagated clock,
so its hold figures are older than the table's. The tile's minimum-period miss is the front end's own, carried by its
timing view. No whole sign-off run, equivalence of the routed netlists, IR drop, antenna or DRC deck was run here.
