Second routing and flat timing
==============================

The flow after the front end's ports go straight into flip-flops (55c1755), the partition inputs keep 208 ps inside
(a0cbdf6), the scan chains walk 60 um columns west to east (418e82c) and the ECO moves late registers onto their own
leaf buffers (3b7fbf4). Every level to the final stage at the slow corner with the propagated clock, in a build folder
of its own at 8 threads.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Router DRC
     - Unrouted nets
     - Cells
   * - ``fse_lane``
     - -11.5
     - -79.7
     - +9.6
     - 0
     - 0
     - 73,517
   * - ``fse_front``
     - +4.2
     - 0
     - +8.9
     - 0
     - 0
     - 63,928
   * - ``fse_tile`` (own cells)
     - +19.6
     - 0
     - +7.0
     - 0
     - 0
     - 56,858

Against the first routing (r04) the front end went from -119.3 to +4.2 ps, since no port drives a clock-gate enable
any more, and the lane from -27.5 to -11.5 ps. The lane's last paths start at ``u_detect.kept_count`` and end at the
compaction's spare register and the clock-gate enables of the output, compaction and kept registers. They stay in
``signoff/pending``.

Flat timing of the whole tile (``make flat-timing``): every level's final netlist and SPEF, the partitions' by
instance path, the top's constraints, one session a mode and corner. Every loaded driver was annotated (421,866). The
run read the tile's constraints of 1ab9fe7, which cut the scan pins' paths in func; before that the worst path was
``scan_in[9]`` into the lane at -76.7 ps, through a scan flop's check on its scan input, which does not follow
``scan_en``.

.. code-block:: text

   FAIL flat_func_slow_setup: worst slack -11.5 ps, total -247.9 ps
   PASS flat_func_slow_hold: worst slack 18.0 ps
   PASS flat_func_fast_setup: worst slack 209.5 ps
   FAIL flat_func_fast_hold: worst slack -4.0 ps, total -6.9 ps
   PASS flat_shift_slow_setup: worst slack 6684.0 ps
   PASS flat_shift_slow_hold: worst slack 18.0 ps
   PASS flat_shift_fast_setup: worst slack 6998.7 ps
   FAIL flat_shift_fast_hold: worst slack -4.0 ps, total -6.9 ps

The flat setup miss is the lane's own path above. The worst path that crosses a partition boundary has +24.8 ps
(``u_cfg.lookup_gate[6]`` to ``u_front/u_input.entry[241]``). The flat hold miss of -4.0 ps at the fast corner lies
inside a level, where each level alone read between +7.0 and +9.6 ps; the margin that hold repair keeps inside a level
is not yet enough for the flat view. Not run on these databases: a whole sign-off run, IR drop, antennas and the DRC
and LVS decks.
