First whole sign-off runs at every level
=========================================

Every level was rebuilt from the RTL at eight threads and taken through a whole ``signoff run`` with ``--record``,
partitions first. The partitions' figures come from the databases of commit 2303a7c (RTL 8f9847d, bench vectors
76f56e3), and the tile's from 9686f27 with the sign-off configuration of 0a5154c. The figures
are in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS fse_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS fse_front: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fse_lane``
     - ``fse_front``
   * - Setup, worst of both modes and three corners (ps)
     - +18.8 (``cmd_loc[18]`` in, SS)
     - +4.8 (``in_event[164]`` in, SS)
   * - Hold (ps)
     - +9.4 (FF)
     - +8.6 (FF)
   * - Port register skew (ps, limit 41.7)
     - 19.3
     - 27.3
   * - Static drop (limit 0.5%)
     - 0.48% VDD, 0.41% VSS
     - 0.26% VDD, 0.31% VSS
   * - Power (mW, workload)
     - 97.0
     - 111.8
   * - Coverage, lines and branches
     - 99.5%, 99.0%
     - 100%, 100%
   * - Mutants, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 17 of 20
   * - Synthesized cells
     - 60,521
     - 52,260

Causes and fixes
----------------

Four misses had to be mended before the partitions passed.

- Gate-level simulation from all ones failed at the first edge: ``fse_cfg``'s credit assertion judged state that no
  reset had set yet, because gate-level runs keep the units around the netlist as RTL and fill their registers with
  ones. The units' assertions now start after the first reset (8f9847d).
- The lane's coverage was 89.4% of lines and 87.6% of branches, because a partition's bench ran only the workload.
  It now runs every run of the tile's bench (7c1f5a9).
- The lane dropped 1.69% against 0.5%, worst at the bitmap macros: only one core M5 strap of each net crossed these
  8.4 um macros, so their whole current ran along their M4 bars. The partition grid now has M5 straps at 2.7 um and
  the bitmap macros straps of their own at 1.35 um (2303a7c).
- Mutants: the lane caught 25 of 30 and the front end 22 of 30 (85% is needed). New vector sections cover bitmap
  marks from every slot of a block, a bank's second word beside other banks' entries of that word, age flags of
  every gate by bit parity, and a gate of every group of 32 across a reset (40da6d5, 76f56e3). Emulations of the
  missed mutants were checked to fail the new runs before the whole runs were made.

The front end's ``in_event[1:0]`` and the tile's ``ev_data[255:241]`` are listed under ``[[allow]]`` as read by
nothing, with their reasons.

Mutants that still survive, and why no test catches them:

- Lane, ``group2`` in the bitmap write choice with its candidate term stuck at 1: emulated at slots 1 to 7 it fails
  the observe_detect run. At slot 0 no legal block can hold another bank's entry of a bank's second word, because a
  block is sorted by fault number.
- Front end, ``read_pair`` of one way with its pair bit stuck at 0: it only adds a write of the newest data into the
  other way of the same row, which the way table never points to.
- Front end, ``lane_ready`` reset to 1 in bit 2: the four lanes report ready in the same cycle after every reset.
- Not yet analysed: lane ``u_heap.write_way``, ``u_join.same``, ``u_merger.from_slot``, ``u_reader.continue_list``;
  front end ``g_group[38].valid_bits`` reset, ``u_way_table`` write compare of group 58 and three clock-gate enables.

Tile
----

The tile's whole run (databases of 9686f27, configuration of 0a5154c) passed 27 checks, ``levels`` included, and
failed two:

.. code-block:: text

   FAIL  ir           drop/VDD: 4.2511 % (at most 2.5), 29.8 mV at u_lane0 (329.064, 232.757)
                      drop/VSS: 4.272 % (at most 2.5), 29.9 mV at u_lane2 (329.064, 62.547)
   FAIL  drc          rule/M4.S.2: 22 of 'Min. horizontal spacing between M4 : 40nm' at (390.89, 1.58) ...
                      rule/M7.W.2: 645 of 'Max. horizontal width of M7 : 640nm' at (5.00, 140.91) ...
   SIGNOFF FAIL fse_tile (not signed off): 27 passed; failed: ir, drc

Setup at sign-off is +0.75 ps and hold +5.5 ps; the power of the workload is 505.6 mW. The M7 width markers sit at
the via stacks from M6 to M9 under the M8 and M9 straps, whose pads follow the straps' width of 2.0 um. The deck ran
on 426 of the die's 2,130 windows. Both misses stand in ``signoff/pending``. The runs before this one stopped on
``ev_data[255:241]`` (read by nothing, since the interface reserves them) and on ``scan_in`` as an asynchronous input
into the partitions in func; both are now listed with their reasons. One run was killed by the kernel for memory in
its DRC step (about 30 GB) while a clean-checkout CI ran beside it.

Tile grid and flat timing
-------------------------

A first check of the tile's drop with the bump model (bumps 40 um apart on each rail, three points on each M9 strap
under a 16 um pad) read 4.47% on VDD and 4.84% on VSS against 2.5%, worst at the partitions' centres. Three grids
were tried:

.. list-table::
   :header-rows: 1

   * - M8 and M9 straps
     - Result
   * - 1.6 um every 20 um (before)
     - drop 4.47% VDD, 4.84% VSS
   * - 2.0 um every 8 um
     - global route 2,729 edges over, 14,100 router violations: a via stack through M7 at every crossing with an M6
       strap
   * - M9 straps of their own over the partitions
     - the grid builder stopped on the core grid's M6 channels (PDN-0179)
   * - 2.0 um every 20 um (now)
     - routed clean; drop 4.25% VDD, 4.27% VSS, worst at ``u_lane0`` and ``u_lane2``

Flat timing (``make flat-timing``) of the final databases, every loaded driver annotated:

.. code-block:: text

   PASS flat_func_slow_setup: worst slack 3.4 ps, total 0.0 ps
   PASS flat_func_slow_hold: worst slack 31.5 ps, total 0.0 ps
   PASS flat_func_fast_setup: worst slack 230.1 ps, total 0.0 ps
   PASS flat_func_fast_hold: worst slack 6.7 ps, total 0.0 ps
   PASS flat_shift_slow_setup: worst slack 6004.8 ps, total 0.0 ps
   PASS flat_shift_slow_hold: worst slack 31.5 ps, total 0.0 ps
   PASS flat_shift_fast_setup: worst slack 6679.9 ps, total 0.0 ps
   PASS flat_shift_fast_hold: worst slack 6.7 ps, total 0.0 ps

Before, flat hold missed by 104.3 ps at ``scan_in`` in shift, which the func constraints had cut, so the flow never
repaired it, and by up to 11.9 ps at ``res_ready`` and ``ev_data``. Flat, the budgets count from the mean arrival over
every register of the tile, and the partitions' registers are clocked ahead of the top's. The scan inputs now keep
their hold check in func, and the tile's flow repairs hold at every input with a margin (120 ps at ``scan_in``, 20 ps
elsewhere) that sign-off does not see.

The project's checks on the final netlists: equivalence proved at every level, the four-state start passes (19
items), scan shift passes through all 36 chains (4 in each partition, 24 at the tile), and the SLVT share is 18.6% in
a lane, 13.0% in the front end, 12.4% in the top and 16.9% over the whole tile.

Earlier in this run, the front end's routed netlist was found not equal to its RTL. The clock-tree stage's scan
reordering reconnected the first pin on the path from a chain's old last register to ``scan_out``, and in the front
end that pin was a repair buffer that also fed the inverter behind ``cmd_loc[197]``. The chain's last register now
stays last and only scan inputs move (bdb4c46). The same change and a shallower mark decision in the detection stage
took the lane's final setup from -11.5 to +0.6 ps (bdb14a5).

Clean checkout
--------------

``.ci/run`` on a fresh clone of 8668504 with an empty HOME passed in 1,893 s (the flow part in 488 s). Its final
stages gave the same figures to the digit as the runs above: setup +0.6, +0.4 and +15.2 ps, hold +10.3, +10.7 and
+6.7 ps, no router violation and no unrouted net, and every level's final netlist proved equal to its RTL.

