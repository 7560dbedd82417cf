r18: bridges from the west strip to the front end's straps
==========================================================

Run r16's whole tile sign-off failed ``ir`` on ``VSS``, 2.82% against the top's 2.5%, in the west strip level with
the front end (record r17_west_strip_bridge). The strip's M9 pair reached a bump there only through about 95 um of
M9 to the north and south bands, because the grid builder cuts the core's M8 away over the front end's grid. Run
r17 carried the front end's M8 straps over the strip but had to remove most of the strip's stacks from M6 to M9, and
``VSS`` got worse. This record gives two more grid changes, each run through the flow and sign-off's drop check, and
the whole sign-off of the second.

A bridge for VSS alone
----------------------

Commit 60171fe adds one full-height ``VSS`` M9 strap (x = 13.5 to 15.5 um) between the strip's pair and the front end,
so that the front end's ``VSS`` straps can reach a strip strap without crossing a ``VDD`` shape. A step after the grid
builder (``flow/scripts/pdn_top.tcl``, section WEST STRIP BRIDGES) carries each of the front end's 32 ``VSS`` M8
straps west onto it. No stack is removed. The core's ``VSS`` stubs now run to the new strap, and the first version
of the step left three M8 spacing violations on ``VSS`` in the router, each where a bridge ended 0.968 um from a stub:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:VSS
           bbox = (13.5000, 103.0320) - (15.5000, 104.0000) on Layer M8

Such a stub is now joined to the bridge by a patch on the strap. The step then reports
``32 of 32 VSS straps carried to x = 13.5 um, 18 vias added, 14 sharing a via, 6 stubs joined``, the tile's flow
routes with no violation (setup +3.2 ps, hold +11.6 ps), and ``check_power_grid`` finds each supply in one piece.
Sign-off's drop check (``--only levels,power,ir``, with the partitions' current):

.. code-block:: text

   fail drop/VDD: 2.6457 % (at most 2.5), 18.5 mV at clkbuf_leaf_6_clk (8.91, 182.25)
   ir drop/VSS pass 1.7844 % (at most 2.5), 12.5 mV at clkbuf_leaf_9_clk (8.802, 185.76)

``VSS`` fell from 19.7 to 12.5 mV, but ``VDD`` rose from 17.0 to 18.5 mV with an unchanged ``VDD`` grid. The worst
drop in squares of 25 um along the strip (x below 25 um) shows why:

.. code-block:: text

   y (um)           0     25    50    75   100   125   150   175   200   225   250   275   300   325
   VDD r16 (mV)    0.3   0.9   3.3   6.6  10.1  12.7  14.9  17.0  12.2   9.1   3.8   1.0   0.3   0.2
   VDD 60171fe     0.3   0.8   3.0   5.8   9.6  11.9  13.3  18.5  11.2   7.6   3.4   0.9   0.3   0.2
   VSS r16         1.4   2.5   5.3   8.9  12.3  14.7  16.9  19.7  14.3  11.5   6.0   2.4   1.2   0.7
   VSS 60171fe     1.9   2.9   5.0   6.1   7.5   9.0   8.0  12.5   7.3   6.6   5.0   2.5   1.4   0.9

The bridge removed most of the climb along the strip on ``VSS``. The ``VDD`` profile is r16's, with a peak at y = 175
to 200 um, where the worst point is a leaf buffer of the rebuilt clock tree. We did not list the cells in that square. The current on the ``VDD`` M9 strap of the strip was
not higher than in r16 (0.57 to 0.85 mA across y = 71, 120, 180 and 262 um, against 0.56 to 0.94 mA), so the rise is
the local load at that peak on top of the climb that ``VDD`` still had.

Bridges for both rails
----------------------

Commit 3b4c4e2 carries the front end's ``VDD`` straps as well, west to the strip's ``VDD`` strap at x = 7 to 9 um. A
``VDD`` bridge crosses the new ``VSS`` strap, so it is carried only where no ``VSS`` wire stands within 1.0 um, and
a ``VSS`` stack on the new strap gives way where it is in its path:

.. code-block:: text

   west strip bridge: 32 of 32 VSS straps carried to x = 13.5 um, 18 vias added, 14 sharing a via, 6 stubs joined, 0 VDD stack vias removed
   west strip bridge: 23 of 32 VDD straps carried to x = 7.0 um, 8 vias added, 15 sharing a via, 3 stubs joined, 48 VSS stack vias removed

The nine ``VDD`` straps left out pass within 1.0 um of the core's ``VSS`` stubs. The 48 vias are 16 stacks, so 6 of
the 22 stacks on the new ``VSS`` strap level with the front end stay. The ``VSS`` stacks on the strip's first strap
(x = 4 to 6 um), which carried r16's current, are all kept, and the core's ``VSS`` stubs join that strap to the new
one.

The tile's flow routes with no violation (setup +0.5 ps, hold +11.2 ps, 6 global-route edges over capacity, 4 of
them in the strip at x = 10.8 um, y = 197 to 207 um), and ``check_power_grid`` finds each supply in one piece.
Sign-off's drop check on this layout, again with the partitions' current:

.. code-block:: text

   drop/VDD pass 1.7253 % (at most 2.5), 12.1 mV at u_lane1 (524.553, 260.617)
   drop/VSS pass 1.5914 % (at most 2.5), 11.1 mV at clkbuf_leaf_15_clk (9.288, 181.98)
   fail pending/*: nothing fails under the pending row fse_tile:ir: remove the row

.. code-block:: text

   y (um)           0     25    50    75   100   125   150   175   200   225   250   275   300   325
   VDD 3b4c4e2     0.3   0.7   2.2   3.0   4.9   5.1   5.8   8.0   5.3   4.1   2.3   0.6   0.2   0.1
   VSS 3b4c4e2     1.9   2.9   4.9   6.1   8.2   8.7   8.5  11.1   8.2   7.0   4.6   2.4   1.4   0.9

The worst ``VDD`` point is now in a lane, far from the strip. ``VSS`` gave up 0.2 to 0.7 mV in the strip for the
stacks that made way, and its worst point stays there. Commit c43df52 then takes the drop row off the pending list.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (flow at 8 threads)
     - r16
     - 60171fe
     - 3b4c4e2
   * - Flow setup, SS (ps)
     - +0.5
     - +3.2
     - +0.5
   * - Flow hold, FF (ps)
     - +8.4
     - +11.6
     - +11.2
   * - Global route overflow
     - 3
     - 2
     - 6
   * - Router violations
     - 0
     - 0
     - 0
   * - Cells, cell area (um2)
     - 53,551, 9,743.9
     - 55,065, 9,794.3
     - 54,020, 9,637.2
   * - Flat setup and hold, func (ps)
     - +1.0, +8.4 (FF)
     - +1.0, +10.4 (FF)
     - +0.8, +10.4 (FF)
   * - Tile drop, VDD and VSS
     - 2.43%, 2.82%
     - 2.65%, 1.78%
     - 1.73%, 1.59%

``make checks`` (every netlist equal to its RTL, four-state start, all 24 chains shift, SLVT 14.9% and 15.0% of the tile) and
``make flat-timing`` (48 of 48) passed on both new layouts, and ``make bumps`` wrote the same bump file.

Whole sign-off of 3b4c4e2
-------------------------

``signoff run signoff/fse_tile.toml --record -j 14`` ran on this layout, from the checkout of commit c43df52:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 6521 s
           fail slew/func/SS: 24 pins over; worst u_rx.head_data[214]$_DFF_P_/SE 0.3217 ns (at most 0.32), u_rx.head_data[133]$_DFF_P_/SE 0.3217 ns (at most 0.32)
           fail slew/shift/SS: 24 pins over; worst u_rx.head_data[214]$_DFF_P_/SE 0.3217 ns (at most 0.32), u_rx.head_data[133]$_DFF_P_/SE 0.3217 ns (at most 0.32)
   PASS  ir           2 of 2 items passed, 12737 s
   SIGNOFF FAIL fse_tile (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The run took 3 hours 43 minutes. Every other check passed: ``slack`` (setup +3.5 ps at SS, hold +10.4 ps at FF,
setup from ``scan_en`` in shift +4,285.6 ps), ``clocks`` (port register skew 11.1 ps at SS against 41.65 ps),
``drc`` on the deck's 449 sampled windows, ``lvs``, ``grid``, ``routing``, ``ir`` (1.73% and 1.59%), ``levels`` and
``goals``. Coverage was 100% of lines and 99.8% of branches, and mutants 29 of 30 and 20 of 20. The slew failure and
its fix are in record r19_tile_slew_margin. A clean clone of commit c43df52, with r16's partition builds copied in,
rebuilt this tile from synthesis with the same SHA-256 for ``synth.v``, ``final.v``, ``final.def``, ``final.gds``
and ``final.spef``.

Not run
-------

- A DRC run with sign-off's deck on the bridges outside the deck's sampled windows.
- One ``make signoff`` from a clean checkout, and the release bars.
