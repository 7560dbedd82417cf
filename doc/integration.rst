Integration
===========

This note is for the chip team that places MORAY-FSE tiles in the accelerator array. It gives what the array needs
to know about one tile: its place and outline, its ports and budgets, clock, reset, scan, power, the partitions'
budgets, the scripts that shape the layout, and the views we hand off. The function and the formats are in the
interface description, and every limit is in the specification.

Figures that depend on the layout name the run that made them. Run r19 is the layout meant for release 1.2, which
builds revision 1 from the RTL and times ``scan_en`` in shift. Its partitions are those of run r16, where the lane
and the front end gave SIGNOFF PASS. Its tile differs from r16's in the top's grid over the west strip (section
Power) and in a slew margin at global route. Run r20, the tile's whole sign-off of r19's build, gave SIGNOFF PASS.
No single clean-checkout ``make signoff`` has run on this layout, so release 1.1 stays the last release. The
partitions' outlines and places have not changed since run r09, so the figures of earlier runs for them still
hold. The tile is 0.108 um wider than in r09, because its east strip is sized from the measured area of its east
units, which grew with revision 1. Release 1.0 (commit 87ad462, run r12) and release 1.1 (commit 5e7831f, run r15)
are the earlier releases.

Placement in the array
----------------------

The array holds 32 tiles, one for each HBM3 channel. Each tile stands with its west edge against its channel's memory
port and its east edge facing the write-back router across a routing channel.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - What meets it
   * - West
     - The memory port, abutted. Event stream and ``rst_n``.
   * - East
     - The write-back router, across a channel. Result stream.
   * - South
     - Clock at the middle of the edge, and the 24 scan chains with ``scan_en``.
   * - North
     - No signal pins. Only the supply straps cross it.

We sign off the tile placed R0. MX keeps the west and east edges but moves the clock and scan pins to the north edge,
which the array does not plan and which we have not checked. R180 and MY swap the west and east edges and are not
allowed.

Outline and pins
~~~~~~~~~~~~~~~~

.. list-table:: Outline, run r16
   :header-rows: 1
   :widths: 24 22 54

   * - Block
     - Size (um)
     - Placed at, lower left (um), orientation
   * - ``fse_tile``
     - 650.322 x 333.18
     - as the array places it, R0
   * - ``u_front``
     - 195.804 x 190.62
     - (20.000, 71.232), R0
   * - ``u_lane0``
     - 189.81 x 142.02
     - (227.808, 189.520), R0, north row, west column
   * - ``u_lane1``
     - 189.81 x 142.02
     - (429.648, 189.520), R0, north row, east column
   * - ``u_lane2``
     - 189.81 x 142.02
     - (227.808, 1.500), MX, south row, west column
   * - ``u_lane3``
     - 189.81 x 142.02
     - (429.648, 1.500), MX, south row, east column

The tile is 1.95:1 along west-east. The spine between the lane rows runs from y 143.52 to 189.52 um.

.. list-table:: Pins, run r11
   :header-rows: 1
   :widths: 20 12 22 46

   * - Pins
     - Edge
     - Layers
     - Place (um along the edge)
   * - ``ev_data``, ``ev_valid``, ``ev_ready``, ``rst_n``
     - west
     - M4 and M6
     - ``ev_data`` over y 1.6 to 332.4, the others near y 142
   * - ``res_data``, ``res_valid``, ``res_ready``
     - east
     - M4 and M6
     - ``res_data`` over y 3.0 to 228.6, the others near y 93
   * - ``clk``
     - south
     - M5
     - x 325.1, the middle of the edge
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - south
     - M5 and M7
     - x 20.1 to 429.6, below the front end and at the feet of the channels west of each lane column
   * - ``VDD``, ``VSS``
     - over the die
     - M9
     - Straps north to south, 2.0 um wide, one of each net every 20 um, and one more ``VSS`` strap in the west
       strip. The abstract has 33 full-height shapes of ``VDD``, 34 of ``VSS`` and 11 short ``VDD`` pieces at x 219
       to 221, in the channel east of the front end. The grid builder adds these pieces only together with the
       partitions' grids, and they need no connection from the array

Signal pins keep clear of the supply straps where these reach the die edge. The tile routes signals to M7, and its
abstract blocks M1 to M9 over the whole outline, so the array routes over a tile on no layer. Power reaches the tile
only at its M9 straps.

Ports
-----

Every input is driven in our constraints by a ``BUFx4_ASAP7_75t_L``. Budgets count from the mean clock arrival of
the tile's registers, as the specification's section Budgets sets them, and every minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 14 12 12 34

   * - Port
     - Dir
     - Width
     - Outside budget (max)
     - Inside
     - Load
     - During and right after reset
   * - ``clk``
     - in
     - 1
     -
     -
     - 4 fF
     - Runs through reset. 1.2 GHz in func, 100 MHz in shift.
   * - ``rst_n``
     - in
     - 1
     - 330 ps
     - 478 ps
     - 4 fF
     - Active low, sampled at the rising edge. A pulse of one cycle resets the whole tile.
   * - ``ev_valid``, ``ev_data``
     - in
     - 1, 256
     - 330 ps
     - 478 ps
     - 4 fF
     - Ignored while ``ev_ready`` is 0. An event taken at the first edge that samples ``rst_n`` low is discarded.
   * - ``ev_ready``
     - out
     - 1
     - 330 ps
     - 478 ps
     - 4 fF
     - 0 from the first edge of reset until 82 edges after ``rst_n`` is seen high, then 1. Driven by a register.
   * - ``res_valid``, ``res_data``
     - out
     - 1, 256
     - 375 ps
     - 433 ps
     - 10 fF
     - A word offered before reset may still be taken up to the fifth edge of reset. ``res_valid`` is 0 from then
       until the first result after reset.
   * - ``res_ready``
     - in
     - 1
     - 375 ps
     - 433 ps
     - 10 fF
     - Free at any time. It acts in the same cycle, into the output register's hold.
   * - ``scan_en``
     - in
     - 1
     - 2.5 ns in shift, 330 ps in func
     - 7.475 ns in shift
     - 10 fF
     - Held at 0 in functional use and through reset. At 1 every flop shifts and ``rst_n`` has no effect.
   * - ``scan_in``
     - in
     - 24
     - 2.5 ns in shift, 330 ps in func
     - 7.475 ns in shift
     - 10 fF
     - Read only while ``scan_en`` is 1.
   * - ``scan_out``
     - out
     - 24
     - 2.5 ns in shift, 330 ps in func
     - 7.475 ns in shift
     - 10 fF
     - The last flop of each chain. It toggles in func, where its paths are not timed.

The loads of the outputs are those of our constraints, and every load is the one that the sign-off limits give for
the port's group. In func the constraints cut the setup paths from ``scan_in`` and every path to
``scan_out``, since the tester uses them only while shifting. The hold checks from ``scan_in`` stay in func.

Clock
-----

The one clock ``clk`` enters at the middle of the south edge on M5. The top's trunk runs north over the west lane
column to the spine and then west and east along it, with branches to each partition's ``clk`` pin and to the
register groups of the west and east strips. Each partition has its own tree, with its SRAM clock pins on register
leaves.

The top's tree is built against each routed partition's Liberty view at the slow and fast corners, with a skew
target of 30 ps. Input registers that come more than 10 ps early get a leaf buffer of their own, which brings them
near the mean arrival from which every port budget counts. Each partition's ``clk`` pin then gets a chain of
buffers until the partition's port registers, at the insertion measured on the routed partition, meet the top's
registers on its pins at SS and FF. Sign-off holds the port registers of each level within 5% of the period of
their mean. ``make clock-report`` measures each level alone and the flat skew.

.. list-table:: Clock figures, runs r16 (partitions) and r20 (tile)
   :header-rows: 1
   :widths: 18 16 16 16 14 20

   * - Level
     - Insertion, SS (ps)
     - Insertion, TT (ps)
     - Insertion, FF (ps)
     - Skew (ps)
     - Port register skew (ps)
   * - ``fse_tile``
     - 581.1
     - 438.4
     - 356.9
     - 48.8
     - 11.1
   * - ``fse_front``
     - 310.6
     - 228.2
     - 182.2
     - 65.3
     - 41.2
   * - ``fse_lane``
     - 242.6
     - 179.0
     - 143.4
     - 45.1
     - 16.2

Insertion is the mean arrival at the level's own registers, from the level's ``clk`` pin, in func, from the level's
whole sign-off run (``clock_arrival_clk_func_SS_ns`` and the like, ``clock_skew_ns``, and the port register skew in
func from its ``clocks`` check). The tile's figure leaves out the partitions' registers. The clock report, on the
flow's own extraction, puts the tile's mean at 572.4 ps (SS) and 349.0 ps (FF) in run r19.

.. list-table:: Flat skew of the partitions' port registers to the top's facing registers, run r19 (make clock-report)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Partition
     - Clock pin, SS (ps)
     - Skew, SS (ps)
     - Clock pin, FF (ps)
     - Skew, FF (ps)
   * - ``u_front``
     - 271.5
     - +0.3
     - 152.6
     - -15.0
   * - ``u_lane0``
     - 336.0
     - +0.8
     - 186.7
     - -20.6
   * - ``u_lane1``
     - 333.5
     - -0.1
     - 198.4
     - -6.7
   * - ``u_lane2``
     - 337.3
     - -0.1
     - 187.1
     - -21.7
   * - ``u_lane3``
     - 327.8
     - -9.6
     - 194.1
     - -13.7

The partitions' port registers come within 9.6 ps of the top's at SS and 6.7 to 21.7 ps ahead of them at FF. The
flat mean arrival lies 2.0 ps (SS) and 13.0 ps (FF) under the top's own, and the registers behind the tile's inputs
come that much later against it. The tile's flow keeps a hold margin of 12 ps at its inputs for this, which sign-off
does not see, so at FF that margin is 1.0 ps short in r19. Flat hold at FF still passes, at +10.4 ps.

Reset
-----

Reset is synchronous and active low, with one clock domain. The tile registers ``rst_n`` at its west edge and
stretches it inside, so a pulse of one cycle holds every unit in reset together for at least seven edges. Edge 1 is
the first edge that samples ``rst_n`` low, and edge R the first that samples it high again.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - At the ports
   * - 1
     - ``ev_ready`` is 0 after this edge, and an event taken at it is discarded.
   * - 5
     - ``res_valid`` is 0 after this edge. Words offered after edges 1 to 4 may still be taken up to here, and they
       are a prefix of the results of the events before the reset.
   * - R+82
     - ``ev_ready`` is 1 after this edge, once every lane has cleared its bitmap.

The host may offer an event from the first cycle after ``rst_n`` rises. It waits for ``ev_ready`` like any other
event. For a one-cycle pulse R is 2 and ``ev_ready`` rises after edge 84. After reset the directory and the age flags
are clear, and OBSERVE, STATUS and SIM_CYCLE are 0. A functional run after a scan load starts with a reset.

Scan
----

The tile has 24 chains, all with their ends at the south pins. Each level keeps four chains of its own, stitched by
location and balanced within the level. The partitions' chains run straight to the tile's pins and are not joined to
the top's.

.. list-table:: Chains, run r19 (make checks)
   :header-rows: 1
   :widths: 22 18 18 42

   * - Tile pins
     - Level
     - Flops a chain
     - Order through the level
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - top
     - 3,655 to 3,656
     - Column by column of 60 um from west to east, and within a column from the latest clock leaf to the earliest
   * - ``scan_in[7:4]``, ``scan_out[7:4]``
     - ``u_front``
     - 4,521 to 4,522
     - as in the top
   * - ``scan_in[4l+11:4l+8]``, ``scan_out[4l+11:4l+8]``
     - ``u_lane0`` to ``u_lane3`` (l)
     - 3,657
     - as in the top

Shift runs at 100 MHz with ``scan_en`` at 1, which also opens every clock gate. The longest chain takes 4,522 shift
cycles, 45.2 us at 100 MHz. ``scan_en`` has 2.5 ns outside the tile in shift and must settle before the first shift
edge. Shift times it from the pin at every level, setup and hold at SS and FF, to every scan flop and clock gate,
with a minimum delay of 0. Each level gives it a port buffer, and its hold buffers are added in the ECO stage.
Sign-off and flat timing both time shift, and our scan-shift check shifted through every chain of the final netlists
in run r19. Every flop of every level is on a chain, 14,623 in the top, 18,085 in the front end and 14,628 in each
lane.

Power
-----

The tile takes ``VDD`` and ``VSS`` on its M9 straps. The top's grid has M8 and M9 straps 2.0 um wide and 1.0 um
apart over the whole tile, one of each net every 20 um, and its M9 straps are the tile's supply pins. The top's own
rows get rails on M1 and M2 and M5 and M6 straps every 5.4 um. The stacks from those M6 straps to M9 keep to one
column of cuts, because their M7 pad follows the cut array and the deck allows at most 0.64 um of M7 across.

Each partition has a grid of its own over it in the top.

- M7 straps 0.544 um wide, in pairs of ``VDD`` and ``VSS``. One pair stands at each edge of the partition and one on
  its middle line, and the others stand evenly between, 10.434 um apart over a lane and 10.768 um over the front end.
- M8 straps 1.6 um wide every 6.0 um. The grid builder cuts the top's M8 away over a partition, so the partition's
  grid carries its own.
- Via stacks from the partition's M6 supply pins to M7, M8 and the top's M9.

The west strip, between the west edge and the front end, has one more ``VSS`` M9 strap at x = 13.5 um, between its
pair and the front end. Because the top's M8 is cut away over the front end, the strip's straps would otherwise
reach the mesh only at the strip's north and south ends. The front end's M8 straps are therefore carried west over
the strip: all 32 ``VSS`` straps onto the new strap, and 23 of the 32 ``VDD`` straps onto the ``VDD`` strap at x =
7 um, each with a via. A ``VDD`` strap is carried only where no ``VSS`` M8 stands within 1.0 um, and 16 ``VSS``
stacks on the new strap make way for these bridges. Record r18_west_strip_bridges gives the step.

The drop analysis draws a partition's current at the middle and at both ends of each of its M6 supply pins, and the M7
pairs stand where it draws. The power stage also removes the M4 to M5 supply vias whose M4 pads come within 40 nm of
a macro's M4 signal pins, 34 in each lane and none in the front end or the top (run r11). The macro's supply bars take
their current from the next strap of the net.

Bumps stand 40 um apart on each rail, 128 of ``VDD`` and 128 of ``VSS``, and the ``VSS`` bumps sit half a pitch off
the ``VDD`` bumps in x and in y. Each bump feeds the one M9 strap of its net under its 16 um pad at three points 6 um
apart, 384 points a rail. ``make bumps`` writes these points from the tile's placed layout for the drop analysis.
The chip must give the tile this map or a denser one. With bumps 50 um apart the top's share is missed at the
tile's corners (record r16).

.. list-table:: Power of the sustained workload, runs r16 and r20
   :header-rows: 1
   :widths: 20 20 20 40

   * - Level
     - Power (mW)
     - Current at 0.70 V (mA)
     - Of which SRAM macros (mW)
   * - ``fse_lane``, each
     - 96.9
     - 138
     - 81.3, estimate
   * - ``fse_front``
     - 112.0
     - 160
     - 101.8, estimate
   * - ``fse_tile``, whole
     - 505.7
     - 722
     - 426.8 in the partitions, estimate

The figures are each level's ``power_mw`` and ``macro_power_mw`` from its whole sign-off run, at TT on the workload
case. The SRAM macros have one typical view, with no slow or fast corner, so the macro power and every figure built
on it are estimates. The partitions take 499.8 mW of the tile's power, most of it in their macros, and the top's own
cells 5.9 mW. The tile's power is that of its whole sign-off run, r20, 505.74 mW on the same workload. The
current is the power over the 0.70 V supply.

The static drop limit is 3% of the supply on each rail, split into 0.5% inside a partition and 2.5% in the top.

.. list-table:: Static drop, runs r16 (partitions) and r20 (tile)
   :header-rows: 1
   :widths: 22 12 12 12 42

   * - Level
     - Limit
     - VDD
     - VSS
     - Worst at
   * - ``fse_lane``
     - 0.5%
     - 0.47%
     - 0.42%
     - a bitmap macro of the detection stage, on both rails
   * - ``fse_front``
     - 0.5%
     - 0.46%
     - 0.36%
     - a clock leaf buffer in the west pin channel of the south directory row, on both rails
   * - ``fse_tile``
     - 2.5%
     - 1.73%
     - 1.65%
     - a supply pin of ``u_lane1`` on VDD, and a clock buffer in the west strip level with the front end on VSS.
       Run r16 read 2.43% and 2.82% there, before the bridges of record r18_west_strip_bridges

A partition's check feeds its M6 pins as ideal sources and the tile's check feeds the bump points, so the drops add
along a path from a bump to a cell in a partition. The sums below add the lane's worst drop, the larger of the two
partitions' on both rails, to the tile's (``make ir-budget``).

.. list-table:: Drop from a bump to a partition's cell, runs r16 and r20
   :header-rows: 1
   :widths: 14 22 16 16 12 20

   * - Rail
     - Worst partition
     - Tile
     - Sum
     - Limit
     - State
   * - ``VDD``
     - 0.475%, ``fse_lane``
     - 1.73%
     - 2.20%
     - 3%
     - met
   * - ``VSS``
     - 0.415%, ``fse_lane``
     - 1.65%
     - 2.07%
     - 3%
     - met

The drop rests on the macros' estimated current.

Partition budgets
-----------------

Every partition port is registered inside its partition. The inside keeps 208 ps at an input and 150 ps at an output,
and the top's hop between two port registers gets the other 450 ps of the 808 ps left after the uncertainty. The
figures come from the specification's section Budgets, and every minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Ports
     - Mode
     - Input delay (max)
     - Output delay (max)
     - Inside
   * - ``fse_front``: ``in_*``, ``wb_*``, ``rst_n``
     - func
     - 600 ps
     -
     - 208 ps
   * - ``fse_front``: ``in_ready``, ``cmd_*``
     - func
     -
     - 658 ps
     - 150 ps
   * - ``fse_lane``: ``cmd_*``, ``lane_id``, ``rst_n``
     - func
     - 600 ps
     -
     - 208 ps
   * - ``fse_lane``: ``rsp_*``
     - func
     -
     - 658 ps
     - 150 ps
   * - Both: ``scan_en``, ``scan_in``, ``scan_out``
     - shift
     - 5.0 ns
     - 5.0 ns
     - 4.975 ns
   * - Both: ``scan_en``, ``scan_in``, ``scan_out``
     - func
     - 400 ps
     - 400 ps
     - 408 ps

One set serves all four lane placements. Every lane pin sits on the lane's south edge. The north lanes are placed R0
and the south lanes MX, so every lane's pins face the spine in the same west-to-east order, with the command pins in
the west half and the response pins in the east half. ``lane_id`` is tied at the top.

Layout scripts
--------------

The scripts in ``flow/scripts/`` shape the layout, and the settings in ``flow/config/`` drive them. The values below
are the settings themselves, and a figure that a run gave names that run.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Script
     - What it does, and the settings it reads
   * - ``floorplan.tcl``
     - Measures each level's cell and macro area and sizes the core at ``utilization`` (lane 62%, front end 60%,
       top 55%), then runs the level's macro and pin scripts. A level's script may fence groups of cells for global
       placement, and detailed placement removes the fences.
   * - ``macros_fse_lane.tcl``
     - Eight heap macros in mirrored pairs along the edge away from the spine, around pin channels of
       ``pair_channel`` (14 um). The four bitmap macros stand as two mirrored pairs under the two east heap pairs,
       each sharing the pin channel of the pair above. The width follows the heap row and the height the area.
   * - ``macros_fse_front.tcl``
     - Sixteen directory macros in two rows of eight along the north and south edges, with the logic band between.
       The rows start ``west_strip`` (2 um) from the west edge and stop ``east_strip`` (4 um) short of the east edge,
       since the pin placer takes no slot over a macro.
   * - ``macros_fse_tile.tcl``
     - Places the front end and the four lanes around the ``spine`` (46 um), with ``channel`` (12 um) between
       partitions and ``edge_margin`` (1.5 um) north and south. The west strip is at least ``west_strip`` (20 um)
       and the east strip at least ``east_strip`` (16 um), each sized for its units at the top's utilization.
       ``north_lanes`` are placed R0 and ``south_lanes`` MX. The channels and margins are placement blockages.
       Fences hold the west units in the west strip and the west ``band_reach`` (40 um) of the bands above and
       below the front end, and the east units in the east strip.
   * - ``pins_fse_lane.tcl``
     - Every pin on the spine edge on ``pin_layers`` (M5), clear of the M5 straps. Commands and ``lane_id`` take the
       west 44%, reset and scan the rest of the west half, and responses the east half with the write-back locator
       first. ``clk`` stands in the middle between two strap pairs.
   * - ``pins_fse_front.tcl``
     - Event, reset and scan pins in the middle half of the west edge, and command, write-back and clock pins in the
       middle of the east edge on every second track, all on ``pin_layers`` (M6) and clear of the M6 straps. The
       663 command and write-back registers are fenced into the east strip beside their pins for global placement.
   * - ``pins_fse_tile.tcl``
     - Pin sides as in this note. The event and result pins on ``pin_layers`` (M4 and M6), ``clk`` on M5 and the
       scan pins on M5 and M7, all clear of the straps. A lane column's scan pins stand at the foot of the channel
       west of it, and the other scan pins below the front end.
   * - ``power.tcl``
     - Taps every ``tap_distance`` (25 um), removes rows and taps inside the channels and builds the level's grid.
       It then removes the M4 to M5 supply vias whose M4 pads come within 40 nm of a macro's M4 signal pins, which
       broke the M4 end spacing (M4.S.2). Last it makes the supply pins again on ``supply_pin_layer`` (M6
       in a partition, M9 in the top).
   * - ``pdn_block.tcl``
     - The partition grid. Rails on M1 and M2, M5 straps every ``m5_strap_pitch`` (2.7 um), M6 straps every 5.4 um
       as the supply pins, and M5 straps every 1.35 um of their own over the bitmap macros.
   * - ``pdn_top.tcl``
     - The top grid, as in the section Power. Rails and M5 and M6 straps in the top's own rows, M8 and M9 straps
       2.0 um wide every 20 um over the whole tile, stacks with one column of cuts from M6 to M9, and over each
       partition M7 strap pairs at its edges and middle line, M8 straps every 6 um and stacks from its M6 pins.
       In the west strip one more ``VSS`` M9 strap, and the front end's M8 straps carried over the strip onto its M9
       straps (``bridge_west_strip``, which ``power.tcl`` calls after the grid builder).
   * - ``eco.tcl``
     - A late-clocked register that starts a failing path and has setup to spare at its own inputs first takes its
       clock from the input of its leaf buffer. Repair on extracted wires follows, with ``eco_hold_margin`` (front
       end 12 ps) in place of the earlier stages' hold margin where a level sets it. Last, where a level sets
       ``eco_input_hold_margin`` (front end 12 ps), an input register under that hold margin with more than
       ``input_hold_setup`` (30 ps) of setup gets one buffer in front of its D pin, and only that net is routed
       again. In run r11 the front end's ``u_input.entry[77]`` got one.

Hand-off views
--------------

``make handoff`` gathers the views below in ``build/handoff/``, one folder a level, and writes ``manifest.tsv`` with
each file, the commit it was built from (marked ``-dirty`` when tracked files differed from it) and its SHA-256. The
target fails when a view is missing, empty or of the wrong kind, and then writes no manifest. The commit is the one
at which make found every view up to date with its scripts and sources. A database made on an earlier commit and
kept since is listed under the later one. ``make flat-timing`` adds its reports in ``flat_timing/`` and writes the
manifest again.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Made from
   * - ``fse_tile/fse_tile.gds``
     - The tile's final GDS, which already holds both partitions' final GDS and the kit's LVT and SLVT cells. It is
       the one layout that sign-off's DRC and LVS read. The SRAM macros have no layout in the kit and stand as empty
       cells.
   * - ``LEVEL/LEVEL.lef``
     - The level's abstract from its power-grid database. Every layer the level uses is blocked over its whole
       outline, clipped to it.
   * - ``LEVEL/LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - A timing model of the routed level with its own parasitics, one session a corner, at SS, TT and FF
       respectively. The constraints are the level's own in func with their driving-cell lines left out, and the
       clock is propagated. The macros' typical view serves every corner. The model leaves out path exceptions given
       with a through or to point, so the tile's model times the paths to ``scan_out``.
   * - ``LEVEL/LEVEL.v``
     - The level's final netlist, without taps and fill. The tile's netlist holds the partitions as instances.
   * - ``LEVEL/LEVEL_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - The level's one extraction from its final stage. The kit has one set of extraction rules, so the three files
       are the same, as they are in sign-off's own extraction.
   * - ``LEVEL/LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - The level's constraints read in that mode on the routed database and written out whole. Each budget counts
       from a reference pin, a register clock pin at the routed tree's mean arrival at SS. The tile's flow-only hold
       margin at its inputs stays out.
   * - ``flat_timing/``
     - Flat timing of the whole tile in both modes at SS and FF, setup and hold, with every level's netlist and SPEF.
       Each report holds the ten worst paths of its check and the worst path across each partition boundary.

In run r12 the tile's GDS and the partitions' abstracts and Liberty views in the hand-off are the same files, by
their SHA-256 in ``manifest.tsv``, as those that the tile's release sign-off run of r12 read, all nine of them. The
partitions' GDS that the tile's run read are the ones that the partitions' own sign-off runs read.

Flat timing
-----------

Flat timing reads every level's routed netlist and SPEF into one tile and times it with the tile's constraints. Its
boundary sections follow the links between the partitions, and in shift one more section follows ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Section
     - Paths
   * - ``front_to_lane``
     - Through the front end's ``cmd_`` outputs into the lanes' ``cmd_`` inputs
   * - ``lane_to_east``
     - Through the lanes' ``rsp_`` outputs to the top's registers, the east units
   * - ``west_to_front``
     - Through the front end's ``in_`` inputs, from receive and the observe lookup
   * - ``lane_to_writeback``
     - Through the lanes' ``rsp_`` outputs into the front end's ``wb_`` inputs
   * - ``scan_enable``
     - From ``scan_en`` to the scan flops and clock gates of every level, in shift

.. list-table:: Flat timing on run r19's finals, worst slack in ps (make flat-timing)
   :header-rows: 1
   :widths: 8 7 7 10 12 12 12 12 12

   * - Mode
     - Corner
     - Check
     - Whole tile
     - ``front_to_lane``
     - ``lane_to_east``
     - ``west_to_front``
     - ``lane_to_writeback``
     - ``scan_enable``
   * - func
     - SS
     - setup
     - 0.1
     - 61.9
     - 86.6
     - 0.1
     - 81.0
     - -
   * - func
     - SS
     - hold
     - 17.0
     - 122.5
     - 61.6
     - 82.8
     - 146.4
     - -
   * - func
     - FF
     - setup
     - 167.9
     - 405.2
     - 433.6
     - 323.1
     - 405.3
     - -
   * - func
     - FF
     - hold
     - 10.4
     - 71.9
     - 26.1
     - 61.7
     - 77.6
     - -
   * - shift
     - SS
     - setup
     - 4,610.3
     - 9,228.9
     - 9,253.6
     - 9,167.1
     - 9,248.0
     - 4,610.3
   * - shift
     - SS
     - hold
     - 17.0
     - 122.5
     - 61.6
     - 82.8
     - 146.4
     - 76.8
   * - shift
     - FF
     - setup
     - 5,939.2
     - 9,572.2
     - 9,600.6
     - 9,490.1
     - 9,572.3
     - 5,939.2
   * - shift
     - FF
     - hold
     - 10.4
     - 71.9
     - 26.1
     - 61.7
     - 77.6
     - 36.3

Every item passes, and every loaded driver has its parasitics. The worst setup path of the tile crosses into the
front end, from the observe lookup register ``u_cfg.lookup_gate[7]`` in the top to the input register
``u_input.entry[241]``, at +0.1 ps. Paths to or from a macro rest on the macro's typical view and are estimates.
The worst hold path at FF lies inside a lane, from one output register to another (``u_output.rsp_loc[0]`` to
``rsp_gate[3]``). In shift the worst setup path starts at ``scan_en``, whose
7.475 ns inside the tile leave 4,610.3 ps at SS, and its worst hold path, +36.3 ps at FF, ends at a configuration
read register of the top.

What was run
------------

Run r16 built every level from the RTL to GDS at commit 06041f9 (the flow at 8 threads). Runs r18 and r19 rebuilt the
tile alone on r16's partitions, at commits 3b4c4e2 (from its power stage) and 5ec13b7 (from its floorplan, with the
same layout as r18 up to global route), and judged each in its own checkout. Run r20 is the whole sign-off of r19's
build.

- ``signoff run`` of the lane and the front end in r16, each SIGNOFF PASS with 28 checks passed, among them ``lock``,
  and again with the release bars in r20, each SIGNOFF PASS with 29 checks passed.
- The tile's whole ``signoff run`` of r19's build, in r20. It gave SIGNOFF PASS with 29 checks passed, among them
  ``slack`` (setup +4.9 ps at SS, hold +11.2 ps at FF), ``electrical`` (worst slew 0.3198 ns), ``clocks``, ``drc``,
  ``lvs``, ``ir`` (1.73% and 1.65%), ``goals`` and ``levels``. A clean clone rebuilt that tile with the same SHA-256.
- The tile's whole ``signoff run`` of the layout before the slew margin (commit 3b4c4e2, run r18), which failed
  ``electrical`` alone, at 24 scan-enable pins (0.3217 ns of slew against 0.32 ns).
- ``make handoff``, which finds all 31 views, and ``make checks`` on r19. Each level's final netlist is equivalent to
  its RTL, no control output is unknown from edge 4 after reset, every one of the 24 chains shifts, and SLVT cells are
  14.9% of the whole tile (16.7% at most at a level, against 35%).
- ``make flat-timing``, which passes all 48 items in both modes at SS and FF, and ``make clock-report``, on r19.
- ``make ir-budget`` on r20's run and r16's partition runs, which passes every sum (section Power).
- Not run: one clean-checkout ``make signoff``, the release bars on the tile, a whole sign-off of the hand-off
  folder, the DRC deck on the windows outside the sample, timing of the tile placed MX, and any check of the tile
  against the memory port's or the router's own views, which we do not have.

Open items
----------

The pending list is empty, and every level has given SIGNOFF PASS on its current layout, each in a run of its own
(section What was run). Thin margins that the array should know of, from runs r16, r19 and r20, are in the table
below.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - Margin
     - Measured
     - Limit
     - Where
   * - Lane setup at SS
     - +0.42 ps
     - at least 0
     - ``cmd_sites[16]`` to ``u_cmd_queue.input_command[106]`` (sign-off)
   * - Front end hold at TT
     - +2.7 ps
     - at least 0
     - ``in_event[11]`` to ``u_input.entry[9]`` (sign-off)
   * - Front end port register skew at SS
     - 41.2 ps
     - at most 41.65 ps
     - ``u_input.entry[132]`` against the mean arrival (sign-off)
   * - Flat setup at SS
     - +0.1 ps
     - at least 0
     - ``u_cfg.lookup_gate[7]`` in the top to ``u_input.entry[241]`` in the front end (flat timing)
   * - Slew in the tile, SS
     - 0.3198 ns
     - at most 0.32 ns
     - a scan-enable pin of a detection queue in the east strip (sign-off ``electrical`` of r20)
   * - Hold at the tile's inputs, FF
     - 13.0 ps later in the flat tile
     - 12 ps flow margin
     - the registers behind the tile's inputs (clock report); flat hold passes at +10.4 ps

Revision 1
----------

Revision 1 is built from the RTL at every level. For the array it differs from release 1.0 in these points alone:

- DETECTED (0x24, read only) counts the fault reports sent since the last CLEAR or reset, in stream order. ID bits
  15:12 read 1, so ID is 0x4653_0000_0000_1408. The interface description gives both.
- A CLEAR now holds a result credit until its token leaves the assembly. The stream order and every latency figure
  above stay as they are.
- The ports, pins, outline and the partitions' places are release 1.0's.

Release 1.1 (commit 5e7831f) built the same revision as an ECO on release 1.0's routed tile. Its scripts and patches
in ``eco/`` run at commit 0f25088.
