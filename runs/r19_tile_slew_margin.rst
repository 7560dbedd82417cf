r19: the tile's slew margin
===========================

The tile's whole sign-off of commit 3b4c4e2 (record r18_west_strip_bridges) failed ``electrical`` on slew, at 24
scan-enable pins of the receive registers in the west strip, in both modes:

.. code-block:: text

   fail slew/func/SS: 24 pins over; worst u_rx.head_data[214]$_DFF_P_/SE 0.3217 ns (at most 0.32), u_rx.head_data[133]$_DFF_P_/SE 0.3217 ns (at most 0.32)

The flow's own check found no slew over the limit, because its extraction reads slightly faster edges than
sign-off's. The lane met the same difference in run r09 and repairs slew with a 10% margin at global route since then.
Commit 5ec13b7 sets the same margin for the tile (``flow/config/fse_tile.tcl``). The change reaches the layout from
global route on, so placement, the clock tree and the grid stay those of 3b4c4e2.

The tile's flow ran at 8 threads on r16's partitions. Sign-off's ``electrical`` and ``slack`` checks, and its drop
check with the partitions' current, then ran on the new layout, each with ``--only`` and its own output folder:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 3151 s
   PASS  slack        36 of 36 items passed, 3153 s
   slew/func/SS pass 0 pins over; worst g_east[2].u_det_queue.u_beats.g_entry[2].entry[38]$_DFF_P_/SE 0.3198 ns (at most 0.32)
   setup/func/SS pass 0.004903 ns (at least 0), ev_data[161] to u_rx.head_data[161]$_DFF_P_/D
   hold/func/FF pass 0.011244 ns (at least 0), g_east[0].u_det_queue.u_beats.g_entry[8].entry[49]$_DFF_P_/QN to g_east[0].u_det_queue.u_beats.g_entry[11].entry[55]$_DFF_P_
   setup/shift/SS pass 4.6464 ns (at least 0), scan_en to g_east[0].u_det_queue.u_pack.u_held_gate.u_icg/SE
   drop/VDD pass 1.7251 % (at most 2.5), 12.1 mV at u_lane1 (524.553, 260.617)
   drop/VSS pass 1.6513 % (at most 2.5), 11.6 mV at clkbuf_leaf_15_clk (9.18, 181.98)

``make ir-budget`` on that drop run and the partitions' r16 runs:

.. code-block:: text

   PASS VDD fse_front: 0.460 % inside, 1.725 % in fse_tile, 2.185 % (at most 3)
   PASS VSS fse_front: 0.358 % inside, 1.651 % in fse_tile, 2.010 % (at most 3)
   PASS VDD fse_lane: 0.475 % inside, 1.725 % in fse_tile, 2.200 % (at most 3)
   PASS VSS fse_lane: 0.415 % inside, 1.651 % in fse_tile, 2.066 % (at most 3)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 3b4c4e2 (r18)
     - 5ec13b7 (r19)
   * - Flow setup, SS, and hold, FF (ps)
     - +0.5, +11.2
     - +0.5, +11.1
   * - Global route overflow, router violations
     - 6, 0
     - 3, 0
   * - Cells, cell area (um2)
     - 54,020, 9,637.2
     - 51,757, 9,488.2
   * - Sign-off slew, SS (ns, at most 0.32)
     - 0.3217
     - 0.3198
   * - Flat setup, func, SS (ps)
     - +0.8
     - +0.1
   * - Flat hold, func, FF (ps)
     - +10.4
     - +10.4
   * - Flat setup and hold from ``scan_en``, shift (ps)
     - +4,236.8 (SS), +26.4 (FF)
     - +4,610.3 (SS), +36.3 (FF)
   * - Tile drop, VDD and VSS
     - 1.73%, 1.59%
     - 1.73%, 1.65%
   * - Registers behind the tile's inputs, flat less alone, FF (ps)
     - 12.7
     - 13.0

``make checks`` passed (every netlist equal to its RTL, four-state start, all 24 chains shift, SLVT 14.9% of the
tile), ``make flat-timing`` passed 48 of 48 items, ``make handoff`` found all 31 views, and ``make clock-report``
ran. The flat setup of +0.1 ps at SS is on a path from the top's observe lookup into the front end's input
registers. The worst slew, 0.3198 ns against 0.32 ns, now stands at a scan-enable pin of a detection queue in the east
strip, so the margin of 10% leaves 0.2 ps there by sign-off's extraction.

Not run
-------

- The tile's whole sign-off of this layout. Its ``drc``, ``lvs``, ``clocks``, ``goals`` and the other checks that
  depend on the routing were last run on 3b4c4e2, in record r18_west_strip_bridges. The router reports no
  violation on this layout. Record r20_tile_signoff gives the whole run that followed.
- One ``make signoff`` from a clean checkout, and the release bars.
