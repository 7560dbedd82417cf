First synthesis and the merge width
===================================

Synthesis of every level at full size, MERGE_WIDTH 8, at the slow corner with LVT and SLVT cells and the macros as
black boxes, every RTL register kept. Run from a clean checkout of commit ffdb1df with ``make synth``.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Area (um2, with macros)
     - Ceiling (cells)
   * - ``fse_lane``
     - 60,941
     - 14,626
     - 21,094
     - 120,000
   * - ``fse_front``
     - 51,962
     - 18,085
     - 30,948
     - 80,000
   * - ``fse_tile`` (own cells)
     - 36,710
     - 14,587
     - 6,857
     - 50,000

The whole tile is 51,962 + 4 x 60,941 + 36,710 = 332,436 synthesized cells, against the plan's estimate of about
290,000 placed cells. The first trial synthesis of the lane, a few commits earlier, gave 58,885 and the whole tile
339,909.

We keep MERGE_WIDTH at 8. Every level lies under its cell ceiling and under the sign-off machine's capacity of about
110,000 synthesized cells in one level. Width 4 would bring the total nearer 290,000, but it caps each lane at 4
merged entries a cycle, so the tile could never reach the locked 32,000 merged entries per 1,000 cycles. The
specification, section Sizing, states this rule.

What is large:

- The lane's merge tree is about 24,000 cells, most of it the two block slots a merger input needs to take a block
  every cycle, and the four-block site queue.
- About half of the front end is its 8,192 table flops (valid, way and two age flags for each of 2,048 gates) with
  their update and read logic.
- The top's own cells are mostly flip-flop queues: result credits, detection queues and the 2,048-bit observe table.

Not checked here: timing (the synthesis slack uses wire estimates by fan-out and no repair), and the placed cell
count, which the placement records give.
