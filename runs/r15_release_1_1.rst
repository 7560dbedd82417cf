r15: release 1.1, make signoff from a clean checkout with the release bars
==========================================================================

This run is release 1.1. A fresh clone of commit 5e7831f, beside the project's own checkout so that the sign-off
command finds the locked limits, with its ``build/`` a link to an empty folder, ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS="--release -j 12"

That target rebuilds release 1.0's three levels from the RTL to GDS and writes their hand-off, applies the revision 1
patches to a copy of the sources and runs the ECO on release 1.0's routed tile, writes the ECO'd tile's hand-off, and
runs ``signoff run --release`` on the lane, the front end, release 1.0's tile and the ECO'd tile in turn. Then it
runs the project's scripts on both tiles: ``make checks``, ``make flat-timing``, ``make clock-report`` and
``make ir-budget`` on release 1.0, and ``make eco-checks``, ``make flat-timing-eco``, ``make clock-report-eco`` and
``make ir-budget-eco`` on the ECO'd tile. The release bars fail any open item and add the ``record`` check, which
compares each figure with the level's rows in ``runs/signoff.csv``. The flow ran at 8 threads and each sign-off run
at 12 cores. The whole target took 4 hours 34 minutes and ended with status 0.

Rebuild and ECO
---------------

Synthesis, the flow and the hand-off of release 1.0's three levels, the ECO and the ECO'd tile's hand-off took 12.0
minutes. Every final has the SHA-256 that run r12 lists for release 1.0 and that run r14 lists for the ECO stage
(first 16 digits):

.. code-block:: text

   fse_lane      final.def 78489e74df442df4   final.gds 48f598f613b06795   fse_lane.lef  4b0c91bfbf0b7186
   fse_front     final.def f27988a02c0b27e5   final.gds 8506c76d25bbdef7   fse_front.lef 95e94563d32737db
   fse_tile      final.def 2ae2974f3511c9af   final.gds 3ec26dc3a121a85d
   fse_tile_eco  final.def 323c19efd3fd3635

Both hand-off checks found their 31 views, and all 62 files have the SHA-256 of the hand-offs that the build of run
r14 wrote.

.. code-block:: text

   PASS 31 views present; 31 files listed in build/handoff/manifest.tsv at commit 5e7831fb907ca4b189603df1ff61cb86a1f98c1a
   PASS 31 views present; 31 files listed in build/handoff_eco/manifest.tsv at commit 5e7831fb907ca4b189603df1ff61cb86a1f98c1a

Sign-off with the release bars
------------------------------

The four runs took 16.1 minutes (lane), 14.3 minutes (front end), 1 hour 46 minutes (release 1.0's tile) and 1 hour
59 minutes (the ECO'd tile). Each passed ``lock``, which compares the limits files with the locked ones, and the
release bars' ``record``. Every recorded figure came out equal to its row in ``runs/signoff.csv`` to the record's
six significant digits, so the figures of run r12 stand for the partitions and release 1.0's tile, and those of run
r14 for the ECO'd tile.

.. code-block:: text

   SIGNOFF PASS fse_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fse_front: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fse_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fse_tile-eco: 31 passed; not applicable: antenna, rebuilt, faults

The ECO'd tile's run, in the order that the command printed them:

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed   lines 1452 of 1452, branches 565 of 566 (99.823 %)
   PASS  frozen       7 of 7 items passed   ports, pins, pin_order, outline, placement, clock_tree: 0 changes
   PASS  mutants      2 of 2 items passed   29 of 30 caught, 20 of 20 in control logic
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed setup/func/SS 0.00788 ns, to u_output.res_data[23]
   PASS  drc          3 of 3 items passed   ran 258 rules on 449 of the die's 2244 windows
   PASS  power        3 of 3 items passed   505.54 mW
   PASS  clocks       10 of 10 items passed port_skew/func/SS/clk 0.01572 ns (at most 0.04165)
   PASS  ir           2 of 2 items passed   drop/VDD 2.2526 %, drop/VSS 2.455 % (at most 2.5)
   PASS  levels       2 of 2 items passed   build/signoff/fse_front and fse_lane report.json say PASS
   PASS  goals        8 of 8 items passed   cells_added 407 (at most 600), cells_removed 134 (at most 500),
                                            cells_moved 0 (at most 0), nets_rerouted 1040 (at most 1500)
   PASS  record       18 of 18 items passed

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 14 16 28

   * - Level
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - Drop VDD / VSS
     - Notes
   * - ``fse_lane``
     - SIGNOFF PASS
     - +0.38 ps
     - +10.2 ps
     - 0.47% / 0.42%
     - 29 checks, 97.0 mW
   * - ``fse_front``
     - SIGNOFF PASS
     - +10.7 ps
     - +0.6 ps
     - 0.46% / 0.36%
     - 29 checks, 112.0 mW
   * - ``fse_tile`` (release 1.0)
     - SIGNOFF PASS
     - +51.8 ps
     - +11.0 ps
     - 2.25% / 2.45%
     - 30 checks, 505.5 mW
   * - ``fse_tile-eco`` (release 1.1)
     - SIGNOFF PASS
     - +7.9 ps
     - +11.3 ps
     - 2.25% / 2.46%
     - 31 checks, 505.5 mW; goals 407 added, 134 removed, 0 moved, 1,040 nets rerouted

Unlike run r14, the ECO'd tile passed every check in one run, because the partitions' runs of the same build stood
before it, so ``levels`` read their verdicts and ``power`` and ``ir`` counted their power. The one branch that the
bench misses on the patched sources is in ``fse_compact.sv`` (line 123), a lane unit that the patches leave as
released (the same SHA-256 as the lane's own source).

Project scripts
---------------

Every project script passed on both tiles. Release 1.0's scripts gave run r12's figures, and the ECO'd tile's gave
run r14's:

.. code-block:: text

   PASS fse_tile: final.v equivalent to the RTL in 27 s, hints from the flow's synthesis      (ECO's netlist, patched RTL)
   PASS fse_tile scan flops: 14623 of 14623 on the 24 chains
   PASS whole fse_tile (fse_tile own cells, fse_lane x4, fse_front x1): SLVT 66020 of 411058 standard cells, 16.1% (limit 35%)
   PASS flat_func_slow_setup: worst slack 1.6 ps, total 0.0 ps
   PASS flat_func_fast_hold: worst slack 10.4 ps, total 0.0 ps
   PASS flat_shift_slow_setup: worst slack 6200.1 ps, total 0.0 ps
   PASS flat_shift_fast_hold: worst slack 10.4 ps, total 0.0 ps
   PASS 31 views present; 45 files listed in build/handoff_eco/manifest.tsv at commit 5e7831fb907ca4b189603df1ff61cb86a1f98c1a
   PASS VDD fse_lane: 0.475 % inside, 2.253 % in fse_tile-eco, 2.727 % (at most 3)
   PASS VSS fse_lane: 0.415 % inside, 2.455 % in fse_tile-eco, 2.870 % (at most 3)
   PASS VDD fse_front: 0.459 % inside, 2.253 % in fse_tile-eco, 2.712 % (at most 3)
   PASS VSS fse_front: 0.358 % inside, 2.455 % in fse_tile-eco, 2.813 % (at most 3)

Release 1.0's equivalence proofs took 27 s, 30 s and 19 s (lane, front end, tile), against 19 s, 22 s and 14 s in
run r12, on the same netlists. The first 26 lines of both flat timing comparisons (``compare.txt`` in each hand-off
folder) equal line by line the excerpts of runs r12 and r14 that stand beside their records.

Not run
-------

- A whole sign-off of either hand-off folder itself. Each tile's run read nine views (its GDS, and each partition's
  LEF and Liberty at three corners), and all nine have the SHA-256 that its hand-off's ``manifest.tsv`` lists. The
  hand-offs hold no partition GDS of their own, since the tile's GDS contains them. This was compared for both
  tiles' runs from the inputs that their reports list.
- The DRC deck on the windows that the sampling did not draw (``--seed`` draws others).
- Timing of the tile placed MX, and any check of the tile against the memory port's or the router's own views,
  which we do not have.
- Every figure on a path to or from an SRAM macro, and the power and drop, rest on the macros' typical view and are
  estimates.
