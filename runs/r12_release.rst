r12: release 1.0, make signoff from a clean checkout with the release bars
==========================================================================

This run is the release. A fresh clone of commit 87ad462 (scripts and settings of eba229d, the RTL frozen at
8f9847d, bench vectors of e267453, bumps of 89173c7), with its ``build/`` a link to an empty folder, ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS="--release -j 12"

That target rebuilds every level from the RTL to GDS, writes the hand-off views, runs ``signoff run --release`` at
the lane, the front end and the tile in turn, and then ``make checks``, ``make flat-timing``, ``make clock-report``
and ``make ir-budget``. The release bars fail any open item and add the ``record`` check, which compares each figure
with the level's row in ``runs/signoff.csv``. The flow ran at 8 threads, and each sign-off run at 12 cores. The whole target took 2 hours 9 minutes
(128.8 minutes of wall time) and ended with status 0.

Rebuild
-------

Synthesis, the flow and the hand-off of all three levels took 6.7 minutes, and the hand-off check found all 31 views.

.. code-block:: text

   PASS 31 views present; 31 files listed in build/handoff/manifest.tsv at commit 87ad462967cd7411d51b7be51563b2b3ee58c1a9

A second clone, at commit eba229d, whose flow made the finals of run r11, was then rebuilt with ``make place``,
``make flow`` and ``make handoff`` at the same 8 threads (6.7 minutes). All 31 of its views are the same by SHA-256 as
the release's. Between the two commits the layout scripts differ only in how the ECO's script is written, and the Makefile only in
the sign-off target's options. The finals'
SHA-256, first 16 digits, for a later rebuild to compare against:

.. code-block:: text

   fse_lane   final.def 78489e74df442df4   final.gds 48f598f613b06795   fse_lane.lef  4b0c91bfbf0b7186
   fse_front  final.def f27988a02c0b27e5   final.gds 8506c76d25bbdef7   fse_front.lef 95e94563d32737db
   fse_tile   final.def 2ae2974f3511c9af   final.gds 3ec26dc3a121a85d

Sign-off with the release bars
------------------------------

Each level ran in turn: the lane in 12.5 minutes, the front end in 10.7 minutes and the tile in 1 hour 36 minutes.
Each passed ``lock`` (the three locked limits files unchanged) and the release bars' ``record``, which compares every
figure with the level's rows in ``runs/signoff.csv``. Every recorded figure, 16 a level, came out equal to the record
to the record's six significant digits, so the figures of run r11 stand for the release.

.. code-block:: text

   SIGNOFF PASS fse_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fse_front: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fse_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   lock          pass  0 of 3 locked files are missing or changed
   record        pass  18 of 18 items at each level
   drc deck      pass  ran 258 rules (figures: drc_violations 0, drc_stock_markers 338408)
   ir drop/VDD   pass  2.249 % (at most 2.5), 15.7 mV at clkbuf_leaf_10_clk (4.482, 170.91)
   ir drop/VSS   pass  2.4514 % (at most 2.5), 17.2 mV at clkbuf_leaf_10_clk (4.482, 171.18)
   levels        pass  build/signoff/fse_front/report.json says PASS; build/signoff/fse_lane/report.json says PASS

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 14 16 26

   * - Level
     - Verdict
     - Setup (SS)
     - Hold
     - Drop VDD / VSS
     - Notes
   * - ``fse_lane``
     - SIGNOFF PASS
     - +0.38 ps
     - +10.2 ps (FF)
     - 0.47% / 0.42%
     - 29 checks, 97.0 mW
   * - ``fse_front``
     - SIGNOFF PASS
     - +10.7 ps
     - +0.6 ps (FF)
     - 0.46% / 0.36%
     - 29 checks, 112.0 mW
   * - ``fse_tile``
     - SIGNOFF PASS
     - +51.8 ps
     - +11.0 ps (FF)
     - 2.25% / 2.45%
     - 30 checks, 505.5 mW, clock skew 38.4 ps

The tile's port registers lie within 16.2 ps of their mean arrival in mode ``func`` at SS, against 41.65 ps, and
within 19.8 ps in mode ``shift``, against 500 ps. Its DRC deck ran on the command's sample of 449 of the die's 2,244
windows; the other windows were not checked by this run. The tile's ``levels`` check read
the two partitions' verdicts of this same run. The tile's run read nine views of the partitions and itself (its GDS,
and each partition's LEF and Liberty at three corners), and all nine have the SHA-256 that ``manifest.tsv`` lists for
the hand-off; the partitions' GDS that it read are the ones that the partitions' runs read.

Project scripts
---------------

``make checks``, ``make flat-timing``, ``make clock-report`` and ``make ir-budget`` ran after the three sign-off
runs, on the same finals, and each passed.

.. code-block:: text

   PASS fse_lane: final.v equivalent to the RTL in 19 s, hints from the flow's synthesis
   PASS fse_front: final.v equivalent to the RTL in 22 s, hints from the flow's synthesis
   PASS fse_tile: final.v equivalent to the RTL in 14 s, hints from the flow's synthesis
   PASS reset: 2109 edges checked from edge 4 after rst_n is first sampled low, 2113 edges in all
   PASS assertions: none failed
   PASS fse_tile scan flops: 14587 of 14587 on the 24 chains
   PASS whole fse_tile (fse_tile own cells, fse_lane x4, fse_front x1): SLVT 65848 of 410785 standard cells, 16.0% (limit 35%)
   PASS flat_func_slow_setup: worst slack 1.6 ps, total 0.0 ps
   PASS flat_func_fast_hold: worst slack 10.4 ps, total 0.0 ps
   PASS flat_shift_slow_setup: worst slack 6198.5 ps, total 0.0 ps
   PASS flat_shift_fast_hold: worst slack 10.4 ps, total 0.0 ps
   PASS 31 views present; 45 files listed in build/handoff/manifest.tsv at commit 87ad462967cd7411d51b7be51563b2b3ee58c1a9
   PASS VDD fse_lane: 0.475 % inside, 2.249 % in fse_tile, 2.724 % (at most 3)
   PASS VSS fse_lane: 0.415 % inside, 2.451 % in fse_tile, 2.867 % (at most 3)
   PASS VDD fse_front: 0.459 % inside, 2.249 % in fse_tile, 2.708 % (at most 3)
   PASS VSS fse_front: 0.358 % inside, 2.451 % in fse_tile, 2.810 % (at most 3)

Flat timing passed all 44 items (the comparison table and the worst path across each boundary in mode ``func``
are in ``flat_timing_r12.txt`` beside this record), with the same worst slacks as run r11's record lists for each mode, corner, check and
boundary section. The clock report gave the same insertion delays and flat skews as r11: the tile's registers at 541.6 ps
mean at SS and 326.4 ps at FF, and the partitions' port registers between 2.8 and 27.4 ps ahead of the top's facing
registers.

Tries that did not end
----------------------

The first clone of the same commit stood in a folder where the sign-off command finds no locked limits. Its lane run
gave SIGNOFF PASS with ``lock`` not applicable, since nothing was compared. A release whose lock was not compared
is no release, so that run was stopped during the front end's sign-off, and the clone was made again beside the
project's own checkout, where ``lock`` passes at every level. The lane's figures in the stopped run equalled the
record (18 of 18 items).

The second try, from that new clone, gave SIGNOFF PASS at the lane and the front end with the same figures as above,
and its tile run had passed 12 checks when its machine was shut down; its build folder was lost with the machine. The run
above is the third try, from a fresh clone of the same commit into an empty build folder.

Not run
-------

- A whole sign-off of the hand-off folder itself. The tile's run read the same nine views by SHA-256, as above.
- The DRC deck on the windows that the sampling did not draw (``--seed`` draws others).
- Timing of the tile placed MX, and any check of the tile against the memory port's or the router's own views,
  which we do not have.
- Every figure on a path to or from an SRAM macro, and the power and drop, rest on the macros' typical view and are
  estimates.
