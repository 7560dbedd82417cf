Specification
=============

MORAY-FSE is one tile of a concurrent fault simulator in ASAP7 at 1.2 GHz. It takes a stream of gate events in level
order, evaluates the good machine once per gate, keeps for each gate a sorted list of the faulty machines whose value
differs from the good one, and sends one result per gate. The tile is one clock domain. It holds 64 SRAM macros and
about 300,000 placed cells, in two hardened partition types under a top level.

.. list-table::
   :header-rows: 1
   :widths: 12 14 22 52

   * - Level
     - Module
     - Instances
     - Contents
   * - top
     - ``fse_tile``
     - 1
     - Receive and decode, configuration registers, observe table, reset, result queues, detection queues, assembly
   * - partition
     - ``fse_front``
     - ``u_front``
     - Gate directory, scoreboard, age flags, good-machine evaluation, site checks, merge commands, directory
       write-back
   * - partition
     - ``fse_lane``
     - ``u_lane0`` to ``u_lane3``
     - Fault-list heap, merge tree, join and evaluation, bitmap check, drop, compaction, detection

The formats, registers, ports and the exact function are in the interface description.

Operation
---------

A gate event passes through the tile once, in stream order, and is never reordered:

#. Receive registers the event, decodes its kind and looks up the gate's observe bit. A configuration access to
   OBSERVE, CONTROL, SIM_CYCLE or ID is done here, and a STATUS access takes its place in the result queue. Gates,
   cycle starts and CLEAR go on to the front end.
#. The front end checks the scoreboard, reads the used fanins from the directory, evaluates the good machine, checks
   and sorts the sites, and broadcasts one merge command to all four lanes.
#. Each lane reads its four fanin lists from its heap, merges them in a tree, merges in the gate's sites, joins the
   entries of each fault into one machine, evaluates it, drops converged and detected machines, writes the survivors
   to its heap and answers with the new list's locator. At an observe gate it also sends its detections, each beat no
   later than the gate's response.
#. The front end writes the gate's directory entry once all four lanes have answered.
#. The assembly in the top takes each gate's detection words, lane by lane, and then its gate result, and sends them
   east in stream order.

Flip-flops of the simulated netlist are ordinary events, ordered by the array compiler. The tile needs no knowledge of
them.

Pipeline and latency
--------------------

The latency target is counted in register stages from the west pins to the east pins. Every partition port is
registered inside its partition, and a hop between partitions is one cycle of top-level wire. Edge e is the edge at
which the event is taken.

.. list-table::
   :header-rows: 1
   :widths: 6 56 12 14

   * - Reg
     - Stage
     - Level
     - Loads at
   * - 1
     - Input register
     - top
     - e
   * - 2
     - Decode, observe lookup, front end input register
     - top, front
     - e+1
   * - 3
     - Way table, scoreboard and bank crossbar to the directory macro (the macro's input register)
     - front
     - e+2
   * - 4
     - Directory data register (the fanin registers of the build stage)
     - front
     - e+3
   * - 5
     - Good-machine evaluation, command build, command output register
     - front
     - e+4
   * - 6
     - Lane command input register (after one cycle of top-level wire)
     - lane
     - e+5
   * - 7
     - Heap way table to the heap macro
     - lane
     - e+6
   * - 8
     - Heap data register, rotated by the start offset
     - lane
     - e+7
   * - 9, 10
     - First merge level (two mergers)
     - lane
     - e+8, e+9
   * - 11, 12
     - Second merge level
     - lane
     - e+10, e+11
   * - 13, 14
     - Site merge
     - lane
     - e+12, e+13
   * - 15
     - Join register (machines and their input values)
     - lane
     - e+14
   * - 16
     - Evaluation and bitmap word choice into the bitmap read, with the evaluated block registered beside it
     - lane
     - e+15
   * - 17
     - Detected filter into the drop-stage buffer
     - lane
     - e+16
   * - 18
     - Drop, compaction, heap write register and response register
     - lane
     - e+17
   * - 19
     - Assembly input register, the response queues (after one cycle of top-level wire)
     - top
     - e+18
   * - 20
     - Output register
     - top
     - e+19

The levels hold 3 registers in the top, 4 in the front end and 13 in a lane, 20 in all. The gate result is on the
east pins from edge e+19 and is taken at edge e+20 when ``res_ready`` is 1, so the latency is 20 cycles. The workload
measures the same (``latency_cycles`` 20). The target of at most 20 is met with no spare stage. The plan counted 12
lane registers, with the join, the evaluation and the word choice in one stage. The RTL gives the join its own
register ahead of the evaluation, and that costs the spare cycle. Any further stage on the command or result path,
a top station included, breaks the target.

The array scheduler issues a dependent gate 20 cycles after its fanin and expects the fanin's directory entry to be
written by then, so that the scoreboard does not hold the gate. The fanin's locators reach the front end's answer
register at edge e+18 (the same hop as the assembly's). The directory write lands and the scoreboard releases the
fanin at edge e+19, and the valid bit and the way table take the write at e+20. A dependent event taken at edge e+d
has its directory read latched at e+d+2, and a read latched at e+20 or later sees the new entry. The scoreboard
therefore holds a gate whose fanin was taken fewer than 18 cycles earlier (18 events at one event a cycle), and at the
scheduler's distance of 20 the interlock has two cycles to spare. A station on the write-back path costs one of
them. The first floorplan has no station.

A list longer than MW entries adds one cycle in each merger for each further block, so gates with long lists take
longer. The latency figure is taken in an uncontended phase with short lists, and its 20 cycles count to the gate
result of a gate without detection words. A gate with k detection words sends its first one 21 cycles after its event
and its gate result 21 + k cycles after it, because the detection queue packs the faults into words of 14 and the
gate's own words go ahead of its result. The directory write does not wait for the east port, so the scheduler's
count holds for every gate.

Throughput
----------

The workload prints three figures, and their goals are fixed:

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Figure
     - Goal
     - Measured as
   * - ``FIGURE gates_per_kcycle``
     - at least 1000
     - Events per 1,000 cycles in the short-list phase (no observe gates), gates and cycle starts alike
   * - ``FIGURE merged_per_kcycle``
     - at least 32000
     - Merged entries per 1,000 cycles over all lanes in the long-list phase (no observe gates)
   * - ``FIGURE latency_cycles``
     - at most 20
     - Longest count from the edge an event is taken to the edge its gate result is taken, in an uncontended phase,
       for gates without detection words

A merged entry is one position of the bitmap check, that is one entry of a fanin list or one site, as it leaves the
root of a lane's tree.

Both rates are steady-state rates taken at the east port. The window of a phase runs from the edge at which its first
result is taken to the edge at which its last is taken, and only what follows the first result's event counts in it.
The gate rate counts every event after that one, because a cycle start takes one event slot at the west port just as a
gate does. The merged rate counts the merged entries of every gate of the phase but the first. Latency and pipeline
fill fall outside the window, so a tile that takes one event a cycle at a constant latency scores exactly 1000.

Short lists. For gates without detections, the tile takes one gate every cycle when all of these hold:

- the used fanins of each gate fall in four different directory banks (or share gate numbers),
- in each lane, the gate's fanin lists and sites come to at most MW positions (so each list is in one heap word),
- no gate is taken less than 18 cycles after a fanin it reads (see Pipeline and latency), and ``res_ready`` stays 1.

A merger loads and merges the first blocks of both its inputs in a gate's first cycle, so a gate with at most MW
entries passes each merger in one cycle. Each further used fanin in a bank costs one cycle. Up to three gate results
share a result word.

Detections are outside these conditions. Each detection word takes an east cycle, a bitmap bank writes one word a
cycle with one more held in its pending register, and a lane stops while its detection queue is full, so an observe
gate with detections can cost cycles. Nothing is lost or reordered.

Long lists. The root of each lane's tree delivers at most MW = 8 merged entries a cycle, so the tile delivers 32 a
cycle when the lanes are equally loaded and the gates have no detections. Fault numbers interleave across the lanes
by their low two bits, so a campaign numbered from zero loads them equally. A lane with P positions for a gate takes ceil(P / 8) cycles at its
root. As an example, four fanin lists of 256 entries each in every lane give 1,024 positions, 128 cycles a lane and
4,096 merged entries across the tile in those 128 cycles. Each heap copy reads one word, 8 entries, a cycle, which
keeps a first-level merger's inputs full. The heap writer stores one word a cycle, matching the root.

The lanes run apart from each other by up to the depth of their command and detection buffers. The assembly takes
gates in stream order, so a lane with a long list holds the results of later gates but not the other lanes' work.

Units
-----

Top
~~~

- Receive: the input register with a skid register behind it, and ``ev_ready`` from a register that falls while both
  hold an event.
- Decode and admission: the head event leaves receive only while the front end's ``in_ready`` copy is 1 and a result
  credit is free, whatever its kind, which keeps every kind in stream order. A configuration read of any register but
  STATUS (or, in revision 1, DETECTED) also needs one of 4 read credits. This is why the assembly's response links need
  no ready.
- Configuration: the OBSERVE registers (2,048 flops, read by gate number in the decode stage), SIM_CYCLE, ID and the
  CLEAR decode. STATUS lives at the assembly.
- Token queue: 32 entries, one for each gate, configuration read, STATUS read and STATUS write in flight (in revision
  1 also each DETECTED read and CLEAR), in stream order, matched by 32 credits at the admission. A STATUS access
  takes an entry, so it acts at the assembly in order.
- Read word queue: 4 entries with their own 4 credits. A configuration read's data travels east here, beside its
  token, so the token queue carries no read data.
- Response queues: one a lane, 32 entries, pushed by ``rsp_valid``. The common fields of a response come from lane 0.
- Detection queues: one a lane, 12 beats. ``cmd_det_ready`` falls while fewer than LINK_SLACK + 1 beats are free, and a
  full queue stops only its lane. Each queue repacks its lane's beats of one gate into words of 14 faults.
- Assembly: for the oldest token it sends the gate's detection words (lane 0 to 3), then the gate result once all
  four responses are queued. The oldest gate result shares its word with up to two queued gate results that have no
  detections.
- Output register: ``res_ready`` from the pin drives its hold in the same cycle, and a two-entry buffer behind it
  keeps the assembly's output registered.
- Reset: the input register for ``rst_n``, the west reset register with its stretch counter, and the reset pipeline to
  each partition and to the east strip.

Front end
~~~~~~~~~

- Input register and a 16-entry event queue. ``in_ready`` falls while more than 7 entries are queued, which leaves room
  for LINK_SLACK beats, the beat in the input register and the beat on the wires. A beat with ``in_kind`` 3 is taken
  and dropped without a command.
- Flag tables in flops for each gate: valid, way, and the age as two flags, current and current-or-last (fresh). A
  read needs only the fresh flag. Both tables are grouped 32 gates to a clock gate.
- Issue: each pass reads one gate a bank, the lowest pending fanin of the bank, so fanins that share a bank are read in
  successive cycles before the gate issues. Fanins with the same gate number share one read. A head that waits for a
  lane's ready still reads the directory every cycle. A head that waits for the scoreboard skips its reads until a
  directory write lands.
- Scoreboard: an in-order queue of the gates in flight (gate number and good value), from the build stage to the
  directory write, plus the gates in the read and build stages. A head waits while a used fanin matches any of them.
  A gate may be in flight twice. A count limits the gates from issue to directory write to 32, which only limits
  throughput.
- Age flags: a gate sets its current and fresh flags in the read stage. A cycle start, at the same stage and so in
  stream order, copies every current flag to fresh and clears current.
- Site checks and sort: the count, pin and duplicate checks and an 8-input bitonic sort by fault number run beside the
  directory read, over its three cycles.
- Good-machine evaluation and command build in one stage. A command goes out only in a cycle where the front end's
  copies of all four lanes' ready are 1. A command that cannot leave waits in a hold register, a second one waits in
  the build stage, and issue stops while the hold register is full.
- Write-back: an answer register for the four lanes' locators and a 32-entry locator queue a lane. The lanes answer
  in command order, so the heads of the four queues and the head of the scoreboard queue belong to one gate. When all
  four are present the directory write leaves straight from the queue heads, and the scoreboard queue pops at the same
  edge. The valid bit and the way table take the write one edge later, and the way table forwards the new way to a
  read in between.
- CLEAR: the front end stops issuing, waits until no gate is between issue and directory write, clears every valid
  bit and age flag in one cycle, and sends CMD_CLEAR to the lanes.

Lane
~~~~

- Command input register and a 10-entry command queue. ``rsp_ready`` is 1 while at most 2 entries will be queued after
  this cycle, which leaves room for LINK_SLACK beats and the beat in the input register.
- Issue: a gate starts when every heap reader and the site block can take it and fewer than 16 gates are in flight in
  the lane. A cycle start travels with the next gate, which flips the heap half before it allocates. A CMD_CLEAR waits
  until no gate is in flight.
- Heap read: one list a fanin, each from its own heap copy, one word a cycle, through the copy's way table. The word
  is rotated by the locator's start offset, since only a short list starts off offset 0.
- Merge tree: three two-way bitonic mergers of MW entries join the four fanin lists in two levels, and a fourth
  merges in the sorted sites. A merger's block select (compare the last fault numbers of its two current blocks, take
  the next block, advance) closes in one cycle, because pipelining it would halve throughput. The bitonic network
  behind it takes two register stages. A gate with no entries in the lane leaves the tree as one all-empty block.
- Join: adjacent positions of one fault form one machine, with missing inputs taken from the fanin good values and
  sites applied. A block that is not the gate's last waits in a lookahead register until the first fault of the next
  block is known.
- Evaluation and word choice: each machine is evaluated, and the bitmap word of each bank is chosen for the block by
  the rule of the interface description, section Bitmap check. The bitmap read and the evaluated block are registered
  together.
- Detected filter: the bitmap word, with forwarding from the write, last-write and pending registers and from the
  detections of the blocks in the drop-stage buffer, drops detected machines. The buffer holds 3 blocks, because the
  bitmap macros cannot hold their read data while the drop stage stalls.
- Drop and compaction: converged and detected machines are dropped, and the survivors are packed into MW-entry words.
- Heap writer: the open word in a register, rewritten whole when a short list is appended, and the next-word pointer
  of the half. A long list's words are written as they fill, and the open word after it is its last word. When a long
  list's last block fills a word and leaves a tail, the second write waits one cycle in a spare register. Take R as
  the edge at which the response that carries the list's locator loads. The list's last word lands at R+1, or at R+2
  behind the spare register. The earliest read of the list is latched at R+7, because the front end's answer
  register, the directory write and scoreboard release, the directory read, its data register, the command output
  and the lane's command input register lie between. Every read of the list therefore comes at least five edges after
  its last write.
- Detection: at an observe gate each block with detections makes one beat of its detected lane numbers (1 to MW), in
  fault order. Beats are not packed across blocks. Their bits go to the bitmap's write port or pending register.
- LFSR, one a lane, stepped once for each block with at least one entry at the bitmap check, seeded by reset and
  CMD_CLEAR. The all-empty block of an empty gate does not step it.
- Bitmap clear after reset and at CMD_CLEAR: all four banks, one word a cycle, 64 cycles. ``rsp_ready`` stays 0 until
  the clear after reset is done. At CMD_CLEAR the lane finishes every earlier gate, clears, and takes commands from the
  queue again when done.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 20 10 52

   * - Memory
     - Macro
     - Count
     - Organisation
   * - Gate directory
     - ``fakeram_256x128``
     - 16 in ``u_front``
     - 4 banks by gate number bits 1:0. A bank holds 512 gates as two pairs (gate bit 10), and a pair is two ways of
       256 words (address gate bits 9:2).
   * - List heap
     - ``fakeram_256x128``
     - 8 in each lane
     - 4 copies, one a fanin read port. A copy is two ways of 256 words, each a whole heap.
   * - Detected-fault bitmap
     - ``fakeregfile_64x64``
     - 4 in each lane
     - One bank a macro (lane number bits 1:0), 64 words (bits 13:8) of 64 bits (bits 7:2)

The 256x128 macros are single-port and have no write mask, but a bank or a copy must take a read and a write in one
cycle. Each pair therefore has two macros, its two ways, over the same addresses, and a way table in flops records
which way holds the current copy of each word. A write goes to the way that no read uses in that cycle, and the way
table then points to it. Every write is a whole word.

Directory
~~~~~~~~~

A directory word holds the good value (2 bits) and four locators (88 bits), 90 of its 128 bits. Valid, way and age flags
stay in flops, so reset and CLEAR need no macro access.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Use in every cycle
   * - Pair, read
     - At most one fanin read, when the bank's read of this cycle falls in this pair. It goes to the way in the way
       table.
   * - Pair, write
     - At most one directory write for the whole directory, for the oldest gate whose four locators have come back.
       It goes to the way that the read does not use, or to way 0 when the pair has no read, which may be the way
       that already holds the gate. The way table and the valid bit take the write one edge later, and a read in
       between gets the new way forwarded.
   * - Both ways idle
     - Chip enable low, so an idle macro draws no access power.

A read and a write of one gate never meet, because a reader waits for the scoreboard.

Heap
~~~~

A heap word is MW entries of 16 bits, 128 bits, one macro row. A lane's heap is 256 words, and bit 7 of the address is
the simulated-cycle parity, so each half is 128 words, or 1,024 entries at MW 8. One cycle's lists go into one half
while the previous cycle's lists are read from the other, and a half is reused two cycles later.

Lists are packed by entry (the rules are in the interface description, section Heap space and overflow). A short list
goes into the open word if it fits and never spans two words. With lists of one entry a half therefore takes all 1,024
before it overflows, where one word a list would have run out at 128 lists.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Use in every cycle
   * - Copy k, read
     - At most one word of fanin k's list, through copy k's way table. A list of w words takes w cycles.
   * - Copy k, write
     - At most one word, the same word to all four copies, each to the way that its own read does not use, or to way
       0 when the copy has no read. Copy k's way bit for the word is written at the same edge, so the four copies'
       way tables can differ.

The way table is 1 bit a word and copy, 1,024 flops a lane. An append rewrites the open word with the old entries and
the new ones, and a read of an older list in that word in the same cycle gets the old version, which holds the same
entries.

Age of a list. The age flags are set when a gate leaves the front end's read stage, in stream order with the
cycle-start shift, and not at write-back. They are kept as a current flag and a fresh flag (current or last), so a
read needs one bit. Take a gate G of simulated cycle c whose write-back lands after the next cycle start. Its flags
were set in the read stage, and that cycle start clears its current flag and leaves fresh set, so a reader in cycle
c+1 finds it fresh and reads the old half, where G's list was written because the lane flips its parity in command
order. The next cycle start clears fresh, so in cycle c+2 G reads as stale, as its half is being rewritten. Had the
flag been set at write-back, G would have looked one cycle younger, and a reader in cycle c+2 would have taken a list
from a half already in reuse.

Bitmap
~~~~~~

The 64x64 register files are 1R1W with a bit mask. Our model of the macro returns the old word for a read and a
write of the same word in one cycle, and the design relies on nothing else there.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Use in every cycle
   * - Bank, read
     - At most one word, the word chosen for this bank at the current block. Idle in a block with no machine of the
       bank.
   * - Bank, write
     - At most one masked write: a clear word (64 cycles after reset or CMD_CLEAR, all banks at once), a detection
       word of the current block, or the pending register retiring in a cycle with no other write.
   * - Pending register
     - One word address and mask a bank. A detection word that finds the write port busy waits here. It takes part in
       the forwarding compare like a write in flight.

The check ORs into the read data the bits of every write to the same word still in flight, from the write port and
the pending register, so a detection at one gate is seen by the next gate's check. The detection stage stops for one
cycle only when a bank needs a further write while its pending register is full. Where a block's machines of one bank
need two words, only one is read. The other machines are kept at this gate and are checked again at their next gate.
The start slot of the choice comes from the lane's LFSR, so a fault cannot lose the choice at every gate as a fixed
priority would let it.

Sizing
------

``MERGE_WIDTH`` (entries a cycle a lane) is set to 8 in the package. Bitonic networks need a power of two, so the only
other width in the accepted range is 4. Width 8 is kept unless a level exceeds its locked cell ceiling or the sign-off
machine's capacity, about 110,000 synthesized cells in one level. The throughput goal of 32,000 merged entries per
1,000 cycles is locked: at width 4 each lane delivers 4 a cycle and the tile 16, half the goal, which would then stand
as a listed miss. A width below 8 is therefore never chosen to come nearer a total cell estimate.

.. list-table::
   :header-rows: 1
   :widths: 20 26 18 36

   * - Level
     - Estimate (placed cells)
     - Ceiling
     - Basis
   * - ``fse_lane``
     - 60,000 each
     - 120,000
     - A count of units at width 8, about 40,000 synthesized and 61,000 placed with repair, hold buffers on the
       macro inputs and the clock tree
   * - ``fse_front``
     - 40,000
     - 80,000
     - Flag tables of about 8,200 flops, the scoreboard and locator queues, the read multiplexers and command build
   * - ``fse_tile``
     - 25,000
     - 50,000
     - Observe table, queues, assembly and reset
   * - All
     - 305,000
     -
     - Four lanes, front end and top

Every level is estimated at half its ceiling or less, and the lane's synthesized estimate is well under the machine's
capacity.
The first synthesis cell count of each level is entered in the run records, and this rule is applied to it.

Floorplan
---------

The figures here are the plan's estimates, made before synthesis. The outline at RTL freeze, below, replaces them
with the measured cell area and the starting utilizations, 62% for the lane and 60% for the front end.

Macros
~~~~~~

- ``fakeram_256x128`` is 16.72 x 84.0 um. All 267 signal pins are on its west edge on M4, and it blocks M1 to M4.
  Placed upright, two mirrored macros face each other across one pin channel, and their backs abut the next pair.
- ``fakeregfile_64x64`` is 8.36 x 28.0 um.
- A pin channel of 14 um takes the pins of both macros and their hold buffers. A narrower channel cannot, because
  the macros block M1 to M4 on both sides.

Front end outline
~~~~~~~~~~~~~~~~~

The front end is about 190 x 245 um. Its 16 macros stand in two rows of eight along its north and south edges, in
mirrored pairs. A pair is 16.72 + 14 + 16.72 = 47.4 um wide, and four pairs give 189.8 um. The two rows take
2 x 84 = 168 um of the height, and the logic band between them is 77 um tall, level with the spine, so the command
pins on the east edge face the spine directly.

The area outside the macros is 190 x 245 - 16 x 16.72 x 84 = 46,550 - 22,472 = 24,078 um2, including the eight pin
channels. At 60% it takes 14,450 um2 of cells, about 0.36 um2 for each of 40,000 cells. The front end's outline is set
by its macros and channels, not its cells. If the measured cell area is lower, the logic band is made shorter at RTL
freeze.

Pins: ``in_``, ``rst_n`` and the scan pins on the west edge, and ``clk``, ``cmd_`` and ``wb_`` on the east edge, on M6,
which passes over the macro rows. The command and write-back pins stand level with the spine.

Lane outline
~~~~~~~~~~~~

The lane is about 190 x 142 um. The eight heap macros stand in mirrored pairs along the edge away from the spine,
189.8 x 84 um, and set the width. The four bitmap macros stand in the logic band as two mirrored pairs under the two
east heap pairs, near the detection stage. The logic band, 56 um tall, runs along the spine edge with every signal
pin. Data comes in at the pins, goes out to the heap, comes back through the merge tree and leaves at the pins.

The area outside the macros is 189.8 x 142 - 8 x 1,404.5 - 4 x 234.1 = 26,952 - 11,236 - 936 = 14,780 um2. At 62% it
takes 9,160 um2 of cells, about 0.15 um2 for each of 60,000 cells.

Pins: the ``cmd_`` pins and ``lane_id`` along the west half of the spine edge, since commands come from the west,
and the ``rsp_`` pins along the east half, since responses go east. Clock, reset and scan pins are on the same edge.

Tile outline
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 20 52

   * - Region
     - x (um)
     - Contents
   * - West strip
     - 0 to 16
     - Receive, input register, ``ev_ready``, reset registers
   * - Front end column
     - 16 to 206
     - ``u_front`` (y 50 to 295), configuration and observe table in the bands above and below it
   * - Channel
     - 206 to 218
     - No logic
   * - West lane column
     - 218 to 438
     - ``u_lane0`` north (R0), ``u_lane2`` south (MX)
   * - Channel
     - 438 to 450
     - No logic, scan to the south pins
   * - East lane column
     - 450 to 670
     - ``u_lane1`` north (R0), ``u_lane3`` south (MX)
   * - East strip
     - 670 to 700
     - Result queue, detection queues, assembly, output register

The width is 16 + 190 + 12 + 220 + 12 + 220 + 30 = 700 um. The height is 146 + 50 + 146 = 342 um for two lanes and
the spine, with 1.5 um at the north and south edges, 345 um in all, so the tile is about 2:1 along west-east.

The north lanes are placed R0 with their pins on their south edge. The south lanes are MX, mirrored about the x axis,
so their pins face the spine too and keep their west-to-east order. One pin assignment serves all four placements.

Channels between partitions, other than the spine, hold no logic and are at most 12 um wide. The scan pins sit along
the south edge below the front end's lower band and at the feet of the two channels, and ``clk`` in the middle.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The outline is derived by the floorplan stage from the synthesized cell area of the frozen RTL (commit 8f9847d) and
the starting utilizations, 62% for the lane and 60% for the front end. Each partition's width is set by its macro
rows and its height by its area. The floorplan check holds each partition's starting utilization within one point of
its target and the tile's aspect between 1.9:1 and 2.1:1.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (um2)
     - Macros (um2)
     - Core at the starting utilization (um2)
     - Width set by
     - Outline (um)
     - Start
   * - ``fse_lane``
     - 9,131.9
     - 12,172.2
     - 9,131.9 / 0.62 + 12,172.2 = 26,901.0
     - four heap pairs of 47.44: 189.81
     - 189.81 x 142.02
     - 61.8%
   * - ``fse_front``
     - 8,896.5
     - 22,471.7
     - 8,896.5 / 0.60 + 22,471.7 = 37,299.1
     - west strip 2, four directory pairs, east strip 4: 195.80
     - 195.80 x 190.62
     - 59.9%
   * - ``fse_tile``
     - 6,864.2 (own cells)
     - partitions
     - strips at 55%
     - the partitions, the channels and the strips
     - 650.21 x 333.18
     - 1.95:1

Lane. The heap row of four mirrored pairs sets the width, and the height is 26,901.0 / 189.81 = 141.7 um, rounded
up to the row grid. The four bitmap banks stand in the logic band as two mirrored pairs under the two east heap
pairs. Each bank pair shares the pin channel of the heap pair above it, so no heap channel is closed, and the banks
sit near the detection stage and the response pins at the east end of the spine edge. The band below the heap row
is 56 um tall, and 28 um under the banks.

Front end. The directory macros obstruct only M1 to M4, so the pins stand on M6 and may pass over the macro rows.
The band between the two rows then needs no height for pins, and the front end starts at 60%. The pin placer takes
no slot over a macro, so the rows stop 2 um short of the west edge and 4 um short of the east edge. The east strip
holds the 663 command and write-back registers beside their pins, fenced there during global placement. The 663 east
pins take every second M6 track over the middle 121 um of the east edge, and the 256 west pins the middle half of
the west edge. The band between the rows is 18.6 um tall. Its height decides the front end's timing: at 22 um the
SRAM read paths met, at 18.6 um with a 6 um east strip they missed by 85 ps, and the 2 um taken from the east strip
closed them again (run r09). Pair channels of 12 um in place of 14 gave a 24.5 um band but 9,802 global-route
overflows at the channels' ends.

Tile. The height is two lane rows, the spine and the edge margins: 2 x 142.02 + 46 + 2 x 1.5 = 333.04 um, rounded up
to 333.18. The front end (190.62 um) fits with 71 um above and below it. The width is the west strip (20 um), the
front end (195.80), a channel (12), two lanes (189.81 each) with a channel between them (12), and the east strip.
The east units take 5,633.8 um2 of cells, which at the top's 55% needs 30.7 um. That gives 650.21 x 333.18 um
(216,638 um2), or 1.95:1. The west strip is 4 um wider than its area needs because the event pins and the front
end's input pins meet there, and the earlier outline, with a 16 um strip, overflowed 1,002 global-route edges in
it. The outline is frozen at these figures. The die-area limits leave little room (the lane 43 um2, the front end
176 um2, the tile 1,362 um2), so later growth of the cell area is taken by the starting utilization, up to one point,
and beyond that by cutting cells, not by a larger outline.

Spine
~~~~~

The spine runs west to east between the north and south lanes, y 143.5 to 189.5, 46 um tall. It carries the
command broadcast, the write-back and the responses. It holds no station, since a station on the command or
result path would break the latency target, only repeaters, the top's partition-facing registers and clock buffers.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Cross-section
     - Wires
   * - Front end to west column
     - Command 215 common + 4 x 88 locators = 567, write-back 4 x 23 = 92, readies 4: 663
   * - Between the columns
     - Command 215 + 2 x 88 = 391, write-back 2 x 23 = 46, west column responses 2 x 160 = 320, readies 4: 761
   * - East column to east strip
     - Responses 4 x 160 = 640, readies 4: 644

The common command fields are 215 bits and a lane's response is 160 bits (the ports' widths in the interface
description). The busiest section has about 760 wires. The top routes them on M4 and M6, the horizontal layers at
48 nm and 64 nm pitch, which give 46 / 0.048 = 958 and 46 / 0.064 = 718 tracks, about 1,680 in all. The busiest
section uses about 45% of them. The global route of the earlier outline, with a 50 um spine, overflowed nowhere in
the spine.

Hop length. The front end's command pins stand on its east edge at x 215.8, between y 107 and 227. The east column's
command pins take the west 44% of its spine edge, x 429.6 to 513.1, at y 143.5 and 189.5. The longest command hop
is therefore about 297 um across and up to 83 um up or down, about 380 um of wire, 20 um over the plan's 360 um. The
east column's write-back pins stand at 50 to 62% of its edge (x 524.5 to 547.3), so the write-back returns over at
most about 330 um across and the same 83 um. The west column's responses reach the east strip (x 619.4) from at
least x 345.3, about 275 um. Each hop is one cycle of top-level wire. Flat timing with every level's parasitics
measures them, and the worst path through each partition boundary is in its reports.

Layers
~~~~~~

- Partitions route signals to M6 and put their power pins on M6.
- The top routes signals to M7. Its supply mesh is on M8 and M9, and it also has M5 and M6 straps in its own rows
  and pairs of M7 straps over each partition. Via stacks reach the partitions' M6 pins.

Clock
-----

The single clock ``clk`` enters at the middle of the south edge (x 325.1). The top's tree starts at the pin and
reaches each partition's ``clk`` pin and the register groups of the west and east strips. The front end covers the
spine's west end, and the top has no horizontal signal layer over a partition, so the branch to the west strip runs
along the south margin and the band under the front end, about 482 um, and the branch to the east strip along the
spine, about 486 um. A pin at the west edge would have needed about 690 um to the output registers.

Each partition has its own clock tree, and the SRAM clock pins hang on its register tree. The top balances the
partitions' insertion delays, read from their abstracts, against its own registers, so that the port registers of
every level sit near one mean clock arrival. Every port budget is counted from that mean arrival, and the skew of the
port registers is checked in sign-off.

Clock gates (``fse_clock_gate``) stand before each register group with an enable: pipeline stages, stations, the
state and way tables. Their test enable is ``scan_en``.

Budgets
-------

The functional period is 833 ps with 25 ps of setup uncertainty and 8 ps of hold uncertainty, so 808 ps is left for
a path.

Tile ports. The outside delays are fixed, and the inside gets what is left.

.. list-table::
   :header-rows: 1
   :widths: 30 12 20 38

   * - Ports
     - Mode
     - Outside (max)
     - Inside
   * - ``ev_valid``, ``ev_data``, ``rst_n`` in, ``ev_ready`` out
     - func
     - 330 ps
     - 833 - 330 - 25 = 478 ps, pin to the input register or the ``ev_ready`` register to pin
   * - ``res_ready`` in, ``res_valid``, ``res_data`` out
     - func
     - 375 ps
     - 833 - 375 - 25 = 433 ps, including ``res_ready`` to the output register's hold
   * - ``scan_en``, ``scan_in`` in, ``scan_out`` out
     - shift
     - 2.5 ns
     - 10 - 2.5 - 0.025 = 7.475 ns

In func, ``scan_en`` is held at 0 by case analysis, and the scan ports carry no functional data. In shift,
``scan_en`` is timed from its pin like the other scan ports, to every scan flop and clock gate.

Partition ports. Every partition port is registered inside its partition, so the inside of a port needs only the
flop's own timing and a short port wire. At an output we give the inside 150 ps (clock to QN, 55 to 90 ps, the
inverter, a buffer and wire). At an input the minimum delay is 0 (below), so hold repair puts two to five buffers
between the pin and the port register, 45 to 110 ps at the slow corner, besides the port buffer, the wire and the scan
flop's setup (about 40 ps). The first budget of 130 ps at an input could not hold them, and the routed lane missed
its input paths by up to 28 ps, so an input keeps 208 ps inside. The top's hop, one cycle of wire up to about 360 um
between two port registers, gets the rest: 808 - 208 - 150 = 450 ps, which also covers the skew between the two
partitions' port registers. A buffered 360 um wire takes about 200 ps at the slow corner, and at the top's placement
with 528 ps given to the hop the longest hops had +166 and +249 ps of slack. They need at most 528 - 166 = 362 ps, so
450 ps leaves them 88 ps. The budgets follow from that split:

.. list-table::
   :header-rows: 1
   :widths: 36 12 18 18 16

   * - Ports
     - Mode
     - Input delay (min, max)
     - Output delay (min, max)
     - Inside
   * - ``fse_front``: ``in_*``, ``wb_*``, ``rst_n``
     - func
     - 0, 600 ps
     -
     - 208 ps
   * - ``fse_front``: ``in_ready``, ``cmd_*``
     - func
     -
     - 0, 658 ps
     - 150 ps
   * - ``fse_lane`` (all four placements): ``cmd_*``, ``lane_id``, ``rst_n``
     - func
     - 0, 600 ps
     -
     - 208 ps
   * - ``fse_lane`` (all four placements): ``rsp_*``
     - func
     -
     - 0, 658 ps
     - 150 ps
   * - Both: ``scan_en``, ``scan_in`` in, ``scan_out`` out
     - shift
     - 0, 5.0 ns
     - 0, 5.0 ns
     - 4.975 ns
   * - Both: ``scan_en``, ``scan_in`` in, ``scan_out`` out
     - func
     - 0, 400 ps
     - 0, 400 ps
     - 408 ps

The input budget is 150 + 450 = 600 ps and the output budget 450 + 208 = 658 ps. One set serves every lane port in all
four placements, because the pin assignment and the hop budget are the same for all of them. ``lane_id`` is tied at
the top but is registered and timed like any input. The scan ports run straight to the tile's south pins, with up to
400 ps of top wire between. In func, where scan carries no data, the tile's scan ports keep nothing outside, so a
partition's scan port keeps 400 ps.

Minimum delays. The earliest that a partition input can change is the launching port register's clock to QN at the
fast corner (about 29 ps with the early derate), its inverter and port buffer (about 13 ps) and the shortest hop
(under 3 ps, where the front end's command pins face the west lanes across the 12 um channel), less the skew between
the two partitions' port registers. Sign-off holds a partition's port registers within 5% of the period of its mean
arrival, 41.6 ps, so the derived minimum is 29 + 13 + 3 - 41.6 = 3.4 ps. At the last top, the shortest hop's data
reached the lane's pins 7 ps after the lane's mean arrival at the fast corner. Neither figure is worth a constraint,
so every minimum input and output delay stays 0, and the hold buffers at the inputs stay inside the 208 ps.

Link slack. A receiver that lowers its ready at edge t can still get the beats that land at edges t, t+1 and t+2: the
ready reaches the sender's register at t+1, and the beats loaded at t and t+1 take one more cycle on the wire. The
receiver decides from a registered count, which adds one, and one station on each way adds two, so LINK_SLACK is 6.

Reset
-----

The pin ``rst_n`` goes to an input register and to the ``ev_ready`` register in the west strip, which is reset from
the pin itself. The input register feeds the west reset register and its stretch counter. The west reset register
resets the west strip's own units (receive, decode, configuration registers, observe table and credits) and drives
one register toward each partition and two toward the east strip. Each partition registers its reset once more
before use.

The ``ev_ready`` register is cleared at every edge at which the pin, its input register or the west reset register
shows reset, so it stays 0 in the edges before the receive logic's own reset arrives, even after a one-cycle pulse.
Once out of reset it stays 0 until the lanes are ready.

Edge 1 is the first edge that samples ``rst_n`` low, and edge R the first that samples it high again. The bench
measures the edge at which ``ev_ready`` rises.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Event
   * - 1
     - ``ev_ready`` is 0 after this edge, and an event taken at it is discarded.
   * - 2
     - The west reset register asserts and the stretch counter is loaded with 8.
   * - 3
     - The west strip's units are reset. The registers toward the partitions and the first east register assert.
   * - 4
     - The partitions' own reset registers and the east strip's reset register assert.
   * - 5
     - Every flop with a reset has been reset, and ``res_valid`` and every link ready are 0 after this edge.
   * - R
     - The input register shows the pin high.
   * - R+9
     - The west reset register releases, after 8 edges of stretch.
   * - R+10
     - The west strip's units run.
   * - R+12
     - The partitions and the east strip run. Each lane starts its bitmap clear.
   * - R+75
     - The last bitmap word is cleared (64 cycles).
   * - R+82
     - ``ev_ready`` is 1 after this edge, after the lanes' ``rsp_ready``, the front end's copy of it, ``in_ready``, the
       top's copy of that, the admission's ready flag and the ``ev_ready`` register.

Results offered on the east port after edges 1 to 4 may still be taken, up to edge 5. They are results of the events
before the reset and form a prefix of their result stream, because the assembly only sends what the lanes finished
before they were reset.

For a one-cycle pulse R is 2. The west strip is in reset from edge 3 through edge 11, the partitions and the east strip
from edge 5 through edge 13, and ``ev_ready`` rises after edge 84.

The stretch keeps every unit in reset at once for at least 7 edges. Without it a pulse of one cycle would reset each
unit for a single edge, and a unit whose reset arrives two registers later than another's could send a response,
launched before its reset, into an assembly that was already out of reset. The spread of reset arrival is 2 edges and
a beat in flight takes one hop, so 8 edges of stretch leave margin over both. Every beat in flight when the reset
starts lands in a receiver that is still in reset and is dropped. The west strip leaves reset two edges before the
other units, but it admits no event until the lanes' ready has come through, so it sends nothing into a unit still in
reset.

There is one clock domain, and ``rst_n`` resets the whole tile. The observe table and STATUS (and DETECTED in revision 1) are reset with the rest.

Test and scan
-------------

- Full scan at every level. ASAP7 scan flops have no asynchronous reset, so every flop with a reset uses the
  synchronous one.
- Four chains in each lane, four in the front end and four in the top: ``scan_in[23:0]`` and ``scan_out[23:0]`` at
  the tile's south edge, assigned as in the interface description, section Scan chains. The scan ports stand in the
  RTL. The chains are stitched in the layout and balanced within each level.
- Shift runs at 100 MHz with ``scan_en`` at 1, which also opens every clock gate.
- Our own scripts simulate a shift through every chain and run a short four-state simulation in which no control
  output is unknown after reset.

Power and IR drop
-----------------

At about 1.4 W/mm2 over 0.650 x 0.333 = 0.2166 mm2 the tile draws about 300 mW. For IR analysis a 256x128 macro counts
3.0 mW and a 64x64 macro 1.0 mW at full rate, so the macros come to 48 x 3.0 + 16 x 1.0 = 160 mW. Both figures are
estimates.

The static drop limit is 3% of the supply on each rail. The drops of the levels add along the path from a bump to a
cell, so we split the limit: 0.5% inside a partition and 2.5% in the top. The chip must give the tile bumps at most
40 um apart on each rail, 16 x 8 sites a rail over the tile. The ``VDD`` bumps start 20 um from the tile's south-west
corner in x and in y, and the ``VSS`` bumps sit half a pitch off them in both. Each bump is modelled as points on the M9 straps under its pad, as the
pad feeds them, not as one point. The top's sign-off IR check runs with these sources. A partition's check feeds
its M6 supply pins as ideal sources, so the drop along a partition pin between the top's via stacks is counted
in neither share. The top's grid therefore lands a via stack on every partition pin at its edges and middle line,
where the drop analysis draws the partition's current.

Threshold voltage
-----------------

Cells are LVT by default. SLVT is used only where a path needs it, at most 35% of cells at each level and in the
flat tile.

Verification
------------

A reference model gives the expected result stream of each case. The top's testbench drives the tile from the model's
vectors and compares every result word. Its runs are these, with ``ev_gaps`` the percentage of cycles in which the
bench offers no event and ``res_random`` a random ``res_ready``:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Run
     - What it exercises
   * - ``directed``
     - Single gates: three-valued evaluation, unused fanins, sites on every pin, site errors and duplicates, every
       configuration register
   * - ``directed`` with ``ev_gaps=50 res_random=1``
     - The same with gaps in the events and back-pressure
   * - ``random`` with ``ev_gaps=20``
     - Random levelized netlists with flip-flops, faults and observe gates over several simulated cycles
   * - ``observe_detect`` with ``res_random=1``
     - Observe gates and detection words, a gate with 1,024 detections in one lane beside a 1,024-entry list in
       another, two bitmap words in one bank, a detected fault whose word keeps losing the choice
   * - ``backpressure`` with ``res_random=1``
     - Every word once and in order under random ``res_ready``
   * - ``cycles``
     - Cycle starts with gates in flight, late write-backs, stale fanins two and three cycles back, the age flags of
       every group of 32 gates
   * - ``heap_overflow``
     - Many short lists in one cycle (no overflow up to 1,024 entries, overflow at the next), long lists that
       overflow, heap writes beside reads of every copy near the end of a half
   * - ``reset_traffic``, twice (the second with ``ev_gaps=10 res_random=1``)
     - Resets of 1, 3, 8 and 40 cycles in traffic, ``ev_valid`` held through the reset edge, an event in the first
       cycle after reset, the last gate before a reset read after it
   * - ``campaigns``
     - CLEAR between campaigns behind a long list, old gates read as X
   * - ``dependent``
     - Dependent gates 20 events after their fanin with no interlock stall, nearer ones that must cost interlock
       cycles, bank conflicts, and lists of two and three blocks at the root rate
   * - ``workload``
     - The sustained workload, its three figures in the short-list, long-list and latency phases, a phase with
       observe gates, and the activity for power

Revision 1
----------

Revision 1 adds DETECTED (0x24), a read-only count of the fault reports that the tile has sent since the last CLEAR
or reset. A campaign ends when its coverage goal is reached, and with revision 0 the host can learn the coverage only by
counting the detection words of all 32 tiles' result streams. ID bits 15:12 give the revision. The register, its reset
and its order against CLEAR are stated in the interface description.

DETECTED counts reports, as the detection words carry them. A fault whose bitmap word loses the choice at a later
observe gate can be reported again (interface description, section Detection), so the count is an upper bound on the
distinct faults detected. The host that needs the exact coverage still takes each fault's first report.

Count and reads
~~~~~~~~~~~~~~~

- The count is a 32-bit register in the assembly behind its own clock gate, whose enable is the east strip's reset, a
  sent detection word or the clear, and whose test enable is ``scan_en``. In the cycle that a detection word enters the
  output buffer (the assembly pops it from its lane's queue), the word's c is registered, and the count adds it in
  the next cycle. Nothing else adds to it. The extra cycle keeps the 32-bit adder off the assembly's word choice,
  which already fills most of the cycle.
- A read or the clear token reaches the head at least two cycles after any detection word, since the word's gate
  result goes out between them (a gate's token pops in the cycle after its last word at the earliest, and the next
  token is at the head one cycle later). So a read always sees the sum of every word before it, and the clear never
  meets an add still on its way.
- A token is 13 bits, a kind in bits 1:0 and an 11-bit argument in bits 12:2 (the gate number for a gate). A read of
  DETECTED takes the path of a STATUS read. The decode stage pushes a token of the STATUS read kind whose argument bit
  0 selects DETECTED, and it takes a result credit but no read credit. When the token reaches the head of the token
  queue, the assembly sends a configuration read word with address 0x24 and the count in data bits 31:0.
- Every gate ahead of the read in the stream has sent all its detection words before its own token leaves the head,
  and no later gate sends any while the read's token waits behind it. So a read shows exactly the earlier gates.
- Back-pressure on the east edge stops every token that sends a word. With no room in the output buffer no word is
  popped, no word is counted and the read waits, so a word held at the east edge is counted once, when it is taken into
  the buffer, and always before any later read's word. A STATUS write token sends no word and pops at the head whatever
  the buffer holds, in revision 0 as in revision 1.
- The assembly's reset sets the count to 0. Words that leave the east port after ``rst_n`` falls but before the
  assembly's reset belong to events before the reset and are not counted after it.

Clear in stream order
~~~~~~~~~~~~~~~~~~~~~

CLEAR still acts at the receive stage on the directory, the bitmaps and SIM_CYCLE. In revision 1 it also pushes a
token of the STATUS write kind with no flag bits and argument bit 4 set (a STATUS write uses bits 3:0), and takes a
result credit for it like a STATUS write does. The assembly sets the count to 0 when that token reaches the head, and
pops it in the same cycle like every STATUS write. The token queue's entries already hold the 11-bit argument, so no
flop is added on the way east.

No word is counted twice or missed around the clear. A detection word is sent only while its own gate's token is at the
head, so no word is sent in the cycle of the clear. Every word of a gate before the CLEAR is sent, and counted, before
the clear token reaches the head, and every word of a later gate after it has left. The lanes may run ahead and queue
words of gates after the CLEAR before the clear takes effect, and those words wait in their detection queues until
their gates reach the head.

The CLEAR now holds a result credit until its token leaves the head, behind every earlier token: about 300 cycles
behind a gate with 1,024 detections in each lane, and longer while ``res_ready`` is 0. Admission already waits for a
credit for every kind, so the stream order and the credit count hold as before, and a held credit costs one gate in
flight, never a deadlock, since no earlier token waits for a later credit. A CLEAR behind 32 tokens in flight waits for
a credit, as a gate does.

Cost
~~~~

The change adds 36 scan flops (the count and the registered c) and one clock gate, an adder of 0 to 14 into the
count, the selection of the count into the read word, and a few decode terms in the receive stage. It touches only the top level. The partitions and their
ports stay as they are.

Building revision 1
~~~~~~~~~~~~~~~~~~~

Revision 1 is part of the RTL, and the flow builds it like the rest of the design.
