r20: whole sign-off of the tile at commit 5ec13b7
=================================================

Run r19 (record r19_tile_slew_margin) passed ``electrical``, ``slack`` and the drop check on the tile of commit
5ec13b7, each run alone. This run is the tile's whole sign-off of that same build, on r16's partitions and their
sign-off folders. It ran from the checkout of commit 3356df1, whose RTL, tests, constraints, flow and sign-off
configuration are those of 5ec13b7 (the commits between them change only the README, the documents and the run
records), with an empty pending list:

.. code-block:: text

   signoff run signoff/fse_tile.toml --record -j 14

It took 3 hours 15 minutes (11,671 s) and passed every check:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 6237 s
   PASS  slack        36 of 36 items passed, 6244 s
   PASS  drc          3 of 3 items passed, 6895 s
   PASS  lvs          7 of 7 items passed, 7331 s
   PASS  clocks       10 of 10 items passed, 10514 s
   PASS  grid         7 of 7 items passed, 10725 s
   PASS  ir           2 of 2 items passed, 11176 s
   PASS  routing      6 of 6 items passed, 11671 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS fse_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Lines from its report:

.. code-block:: text

   slew/func/SS pass 0 pins over; worst g_east[2].u_det_queue.u_beats.g_entry[2].entry[38]$_DFF_P_/SE 0.3198 ns (at most 0.32)
   setup/func/SS pass 0.004903 ns (at least 0), ev_data[161] to u_rx.head_data[161]$_DFF_P_/D
   hold/func/FF pass 0.011244 ns (at least 0), g_east[0].u_det_queue.u_beats.g_entry[8].entry[49]$_DFF_P_/QN to g_east[0].u_det_queue.u_beats.g_entry[11].entry[55]$_DFF_P_/SI
   setup/shift/SS pass 4.6464 ns (at least 0), scan_en to g_east[0].u_det_queue.u_pack.u_held_gate.u_icg/SE
   port_skew/func/SS/clk pass 0.011102 ns (at most 0.04165), u_reset.pin_q$_DFF_P_/CLK at 0.5922, mean 0.5811; 0 of 1020 port registers over
   drop/VDD pass 1.7251 % (at most 2.5), 12.1 mV at u_lane1 (524.553, 260.617)
   drop/VSS pass 1.6513 % (at most 2.5), 11.6 mV at clkbuf_leaf_15_clk (9.18, 181.98)
   drc deck pass ran 258 rules (the deck ran on 449 of the die's 2244 windows)
   lvs opens pass 0 of 53335 nets open
   branches pass 99.823 % (at least 90), 565 of 566 covered; not rtl/fse_compact.sv:123 (cond_then)
   mutants all pass 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)
   mutants control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)

The figures of ``electrical``, ``slack`` and ``ir`` are those of r19's runs alone, to the last digit. ``make
ir-budget`` on this run and the partitions' r16 runs:

.. code-block:: text

   PASS VDD fse_front: 0.460 % inside, 1.725 % in fse_tile, 2.185 % (at most 3)
   PASS VSS fse_front: 0.358 % inside, 1.651 % in fse_tile, 2.010 % (at most 3)
   PASS VDD fse_lane: 0.475 % inside, 1.725 % in fse_tile, 2.200 % (at most 3)
   PASS VSS fse_lane: 0.415 % inside, 1.651 % in fse_tile, 2.066 % (at most 3)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure
     - 3b4c4e2 (r18)
     - 5ec13b7 (r20)
   * - Verdict
     - FAIL, ``electrical``
     - PASS, 29 checks
   * - Worst slew, SS (ns, at most 0.32)
     - 0.3217
     - 0.3198
   * - Setup, SS, and hold, FF (ps)
     - +3.5, +10.4
     - +4.9, +11.2
   * - Setup from ``scan_en``, shift, SS (ps)
     - +4,285.6
     - +4,646.4
   * - Clock insertion, SS, TT, FF (ps)
     - 579.1, 436.8, 355.4
     - 581.1, 438.4, 356.9
   * - Clock skew, port register skew, func, SS (ps)
     - 46.2, 11.1
     - 48.8, 11.1
   * - Tile drop, VDD and VSS
     - 1.73%, 1.59%
     - 1.73%, 1.65%
   * - Power on the workload, TT (mW)
     - 505.79
     - 505.74
   * - Placed cells, cell area (um2)
     - 54,020, 9,637.2
     - 51,757, 9,488.2

``runs/signoff.csv`` takes this run's tile rows.

Rebuild from a clean clone
--------------------------

A clean clone of commit 3356df1, with r16's partition builds and views copied in, rebuilt the tile from synthesis
with ``make final-fse_tile THREADS=8`` in 4.1 minutes. Its ``synth.v``, ``final.v``, ``final.def``, ``final.gds``
and ``final.spef`` have the same SHA-256 as the build that this run judged.

Release bars on the partitions
------------------------------

After the tile's run, each partition's r16 build was judged again with the release bars, each run with its own
output folder, one after the other:

.. code-block:: text

   signoff run signoff/fse_lane.toml --release -j 14 --out <scratch>/rel_lane
   SIGNOFF PASS fse_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/fse_front.toml --release -j 14 --out <scratch>/rel_front
   SIGNOFF PASS fse_front: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

They took 26 and 24 minutes. ``record`` passed 18 of 18 items at each level, so every figure matches the level's r16
row in ``runs/signoff.csv`` within its bar. In the lane's release run the command gives mutant 2 (``fse_compact.sv``,
line 89) as proved equivalent, where run r16 had left it a survivor, and draws another in its place, which the bench
catches. We did not look into why the two runs judge it differently:

.. code-block:: text

   2,all,equivalent,,"rtl/fse_compact.sv:89: bit 0 of a constant inverted in '(MW_BITS+2)'(j) == (MW_BITS+2)'(held_now) + (MW_BITS+2)'(s)', in the logic of u_compact.joined"
   mutants all pass 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   mutants control pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)

The lane's other survivors (24 and 93) and the front end's (6, 9, 94 and 99) are those of run r16, with their
arguments in records r09_mutants and r16.

Not run
-------

- One ``make signoff`` from a clean checkout, and the release bars on the tile. The lane and the front end were
  last signed off in run r16, on the layouts that this tile places, and pass the release bars on those builds.
- The DRC deck on the 1,795 windows outside its sample.
- ``make checks``, ``make flat-timing`` and ``make clock-report`` were not run again. They ran on this same build in
  record r19_tile_slew_margin.
