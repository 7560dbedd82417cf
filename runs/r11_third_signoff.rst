r11: third whole sign-off, with the lanes' pin vias and the front end's input hold mended
=========================================================================================

Run r10 left the front end one hold item short at FF and the tile with M4.S.2 inside the lanes and no drop figure on
the new grid. This run takes both fixes below through the flow at every level (scripts and settings of commit
eba229d, bench vectors of e267453, bumps of 89173c7 written again unchanged), then the whole sign-off of each level,
one at a time with ``--record``, and flat timing, the checks, the clock report and the hand-off on the same finals.

Lane: supply vias beside the heap macro's pins
----------------------------------------------

The tile's DRC of r10 marked M4.S.2 at 24 places, all at lane-local x 173.06 to 173.10 um. In the lane's GDS the
shapes are a routed M4 wire that ends on a pin of ``u_heap.g_copy[3].g_way[1]`` at x 173.064 um, and the M4 pad of a
VIA45 at x 173.101 um, 37 nm away. The via joins the M5 strap at x 173.1 um, which crosses that macro's supply bars
60 nm inside its pin edge, to the bar under it. The lane's own DRC checks sample windows and passed.

The power stage now removes every M4-M5 supply via whose pad comes within 40 nm of a macro's M4 signal pin at the
same height. In the lane these are the 34 vias of that one strap; the front end and the tile have none. The bars
there take their current from the strap of the same net 2.7 um on. Placement and routing did not change: the lane's
final DEF differs from r10's only in those 34 vias, and its flow figures are the same.

.. code-block:: text

   removed 34 supply vias beside macro pins

Front end: one buffer in front of the late input register
---------------------------------------------------------

Sign-off's hold at FF from ``in_event[79]`` to ``u_input.entry[77]`` was -1.6 ps where the flow read +7.7 ps. The
input's minimum delay counts from the register nearest the mean arrival. Sign-off's own extraction picked a
register whose early arrival is 168.4 ps, and the flow's picked one at 176.4 ps, so the flow read 8 ps more hold on
every input path. The input register itself stands at the mean arrival in the flow (-0.3 ps at SS, +1.6 ps at FF),
so there was no clock to move. The path has 37.2 ps of setup at SS in the flow.

The ECO keeps a hold margin at the data inputs alone (``eco_input_hold_margin``, 12 ps in the front end). After the
repair, an input register below it whose setup has more than 30 ps to spare gets one ``BUFx2_ASAP7_75t_L`` in front
of its D pin, and only that net is placed and routed again. In this run that was one register:

.. code-block:: text

   u_input.entry[77]$_DFF_P_/D: hold 20.9 ps, setup 13.9 ps, one buffer in front

Tries that did not serve, on the same routed database:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Try
     - Flow setup (ps)
     - Flow hold (ps)
     - Held
   * - Input minimum delay 8 ps lower during the repair, all data inputs
     - -5.4
     - +12.0
     - no
   * - the same with 4 ps
     - -5.5
     - +11.5
     - no
   * - the same with 6 ps
     - -11.4
     - +11.3
     - no
   * - Event registers fenced into the west strip and first pin channel during placement
     - -664.4 at global route
     - -97.4
     - no, overflow 20,000
   * - One buffer in front of the input register after the repair
     - +0.8
     - +11.8
     - yes

The lower minimum delay gave the repair more than a thousand input paths to pad, and the rounds that followed
moved other paths past zero. The fence drew the event registers into the west strip and a pin channel 12 um wide,
and their fan-out to the input queue's 16 slots left global routing 20,000 edges over. The buffer after the repair touches one net, so the rest of the
layout stays as r10 left it.

Results
-------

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
     - 28 checks, port skew 16.2 ps
   * - ``fse_front``
     - SIGNOFF PASS
     - +10.7 ps
     - +0.6 ps (FF)
     - 0.46% / 0.36%
     - 28 checks, port skew 41.2 ps against 41.65 ps
   * - ``fse_tile``
     - SIGNOFF PASS
     - +51.8 ps
     - +11.0 ps (FF)
     - 2.25% / 2.45%
     - 29 checks, port skew 19.8 ps, 505.5 mW

.. code-block:: text

   SIGNOFF PASS fse_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fse_front: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fse_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   drc deck      pass  ran 258 rules (figures: drc_violations 0, drc_stock_markers 338408)
   ir drop/VDD   pass  2.249 % (at most 2.5), 15.7 mV at clkbuf_leaf_10_clk (4.482, 170.91)
   ir drop/VSS   pass  2.4514 % (at most 2.5), 17.2 mV at clkbuf_leaf_10_clk (4.482, 171.18)
   levels        pass  build/signoff/fse_front/report.json says PASS; build/signoff/fse_lane/report.json says PASS

Tile
----

The tile's whole run took 2 hours 5 minutes at 12 cores. Its DRC now finds no marker of a
class that a stock block does not have, so M4.S.2 is gone with the vias. Its drop on the outline at RTL freeze is
2.25% on VDD and 2.45% on VSS against the top's 2.5%, worst at a clock leaf buffer in the west strip beside the
front end (x 4.5 um, y 171 um), as the drop-only run before it had found. ``make ir-budget`` sums each partition's
worst drop and the tile's: 2.72% on VDD and 2.87% on VSS through a lane, 2.71% and 2.81% through the front end,
against 3%.

Its setup at SS is +51.8 ps (``res_ready`` to the output buffer), its hold at FF +11.0 ps (inside the east
detection queue), and its port registers lie within 19.8 ps of their mean arrival against the limit of 41.65 ps. The
tile's own cells number 36,810 of the 75,000 allowed, with 328,678 placed cells over all levels.

Flat timing, checks and clock
-----------------------------

``make flat-timing`` passed all 44 items. Worst slack in ps:

.. code-block:: text

   mode   corner check      flat     front_to_lane      lane_to_east     west_to_front lane_to_writeback
   func   slow   setup       1.6              98.4             101.8              96.9             116.9
   func   slow   hold       17.0             106.4              68.8             114.9             188.9
   func   fast   hold       10.4              66.0              32.1              59.3              93.4
   shift  slow   setup    6198.5            9265.4            9268.8            9263.9            9283.9
   shift  fast   hold       10.4              66.0              32.1              59.3              93.4

``make checks`` passed: each level's final netlist is equal to its RTL (23, 27 and 15 s), no control output is unknown
from edge 4 after reset, all 24 chains shift (3,657 flops a lane chain, 4,521 to 4,522 in the front end, 3,646 to
3,647 in the top), and the SLVT share is 16.0% of the whole tile (17.5% at most at a level). ``make clock-report`` puts the
partitions' port registers 3 to 27 ps ahead of the top's facing registers at SS. The registers behind the tile's
inputs lie 13.3 ps (SS) and 10.9 ps (FF) lower in the flat tile than in the tile alone, against the 12 ps hold margin
that the tile's flow keeps at those inputs.

``make handoff`` built all 31 views and its manifest at commit eba229d, and flat timing added its reports.

Clean checkout
--------------

A clone of commit 67751b2 with an empty build folder ran ``make place``, ``make flow`` and ``make handoff`` (17
minutes at 8 threads). Every level's final DEF (date line aside) and the tile's merged GDS came out byte for byte
the same as the databases that the sign-off runs above read, and the hand-off check found all 31 views.

Release bars
------------

After the tile's run, the lane and the front end ran whole once more with ``signoff run --release`` on the same
finals. Both pass. The release bars add the ``record`` check, which compares each figure with the level's row in
``runs/signoff.csv``.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fse_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fse_front: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run here: the tile's release run (about 2 hours) and ``make signoff`` from the clean checkout to its end (about
2.5 hours of sign-off).
