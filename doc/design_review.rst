Design review
=============

The plan was reviewed against the requirements by reviewers who took no part in it. Each finding below has its
failing case, its severity, the fix now in the specification or the reason for none, and the test or run that covers
it. Bench runs are named as in the specification, section Verification. Flow runs are make targets, and sign-off
runs are named by their checks.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 22 18 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - O1
     - With one heap word for each list, 200 gates with one-entry lists in one simulated cycle fill the 128-word half
       at the 129th gate, with 128 of 1,024 entries used.
     - high
     - Lists are packed by entry into an open word kept in a register and rewritten whole. A short list never spans
       two words, and the locator carries a start offset.
     - Bench run heap_overflow: no overflow up to 1,024 entries, overflow at the next
     - Passed in run r08 (bench run heap_overflow)
   * - O2
     - A merger that takes one block a cycle needs two cycles for four fanin lists of two entries each, so the tile
       reaches 500 gates per 1,000 cycles.
     - high
     - At a gate's first block a merger loads and merges the first blocks of both inputs in one cycle.
     - Bench run workload, short-list phase (gates per 1,000 cycles at least 1,000)
     - Passed in run r08: 1,000 gates per 1,000 cycles
   * - O3
     - With the lane taken from fault bits 15:14, a campaign numbered from zero puts every fault in lane 0, giving 8
       merged entries a cycle and an early overflow.
     - medium
     - The lane is fault bits 1:0 and the lane number bits 15:2.
     - Bench run workload, long-list phase with faults numbered from zero (merged entries at least 32,000)
     - Passed in run r08: 32,000 merged entries per 1,000 cycles
   * - O4
     - With one result word a gate, 100 observe gates in 1,000 take 100 more output cycles, so 909 gates per 1,000
       cycles.
     - medium
     - A result word carries up to three gate results when more are queued.
     - Bench run workload, phase with observe gates
     - Passed in run r08: the observe phase takes 1,026 events in 1,028 cycles
   * - O5
     - Two detections in one bitmap bank, in different words, in one cycle meet at the single write port, and one bit
       is lost.
     - medium
     - A pending-write register in each bank, included in the forwarding compare. The detection stage stops only when
       a bank needs a further write while that register is full.
     - Bench run observe_detect: two detections in one bank and two words in one block, then later gates that each
       hold one of them and must drop it
     - Passed in run r08 (bench run observe_detect)

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 22 18 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - L1
     - An observe gate with 1,000 detections. A shared result queue waits for a lane that waits for the queue, in
       either order of result and detection words, and the tile stops for good.
     - high
     - One detection queue a lane, which stops only that lane and keeps room for the beats in flight. The assembly
       sends each gate's detection words, lane by lane, and then its gate result.
     - Bench run observe_detect: a maximum-detection gate while another lane works through a long list, with
       ``res_ready`` toggling
     - Passed in run r08 (bench run observe_detect)
   * - L2
     - With a registered ``res_ready``, the word of the cycle in which the receiver drops ready is lost and a later
       word is sent twice.
     - high
     - The ``res_ready`` pin drives the output register's hold in the same cycle, with a two-entry buffer behind it.
     - Bench run backpressure: random ``res_ready``, every word once and in order
     - Passed in run r08 (bench run backpressure)
   * - L3
     - The bitmap survives reset. After a reset in mid-campaign, fault 0x0123 stays marked and is never reported
       again, and after power-up arbitrary faults are dropped.
     - high
     - Each lane clears its bitmap after every reset (64 cycles) before ``ev_ready`` rises. CLEAR clears it between
       campaigns.
     - Bench runs reset_traffic, and the four-state simulation after reset, ``make fourstate`` (no unknown drop
       decision)
     - Passed in run r08 (both reset_traffic runs, and ``make fourstate``)
   * - L4
     - A two-bit cycle stamp aliases. A list written in cycle 0 and read in cycle 5 looks one cycle old, and another
       gate's faults are merged without notice.
     - medium
     - Two age flags for each gate in the front end (this cycle, last cycle), shifted at each cycle start and cleared
       by reset. A read that finds neither set is flagged stale.
     - Bench run cycles: a fanin last written three cycles earlier, with the stale flag expected
     - Passed in run r08 (bench run cycles)
   * - L5
     - ``ev_ready`` comes from a register that is not yet in reset, so an event offered in the first cycle in which
       reset is sampled completes its handshake and is lost.
     - medium
     - The ``ev_ready`` register is reset from the ``rst_n`` pin. An event taken at the edge that first samples reset
       is discarded, as the interface description states.
     - Bench run reset_traffic: ``ev_valid`` held through the reset edge and in the first cycle after reset
     - Passed in run r08 (both reset_traffic runs)

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 22 18 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - B1
     - A front end 150 um wide with eight macros in a row leaves pair channels of 4 um for 534 pins and their hold
       buffers, where 10 to 16 um is needed.
     - high
     - The front end is about 190 um wide with 14 um pair channels, about 245 um tall, centred on the spine.
     - Flow runs ``make place-fse_front``, whose floorplan check holds keep-outs, channels and pin sides, and
       ``make groute-fse_front``, which reports the congested cells of the global route
     - Run r08: the floorplan check passes, and the global route has 52 edges over their reduced capacity, which detailed routing clears with no violation
   * - B2
     - A clock pin at the west edge leaves 255 to 320 ps of trunk to the east output registers. This is not a fault as
       stated, since the budgets count from the mean register arrival, but the long trunk costs OCV and skew.
     - low
     - ``clk`` enters at the middle of the south edge.
     - Sign-off checks clocks (skew at port registers) and slack of ``fse_tile`` in both modes, and flat timing
       (``make flat-timing``)
     - Run r11: the top's clocks check passes (port registers within 19.8 ps of their mean arrival), and flat
       timing meets setup and hold in both modes at both corners (worst +1.6 ps setup, +10.4 ps hold)
   * - B3
     - Counted register by register, with the lane's input register and the site merge included, the latency was 22,
       and the write-back landed after a dependent gate's read.
     - high
     - Table recounted, the top stations taken off the command and result paths (each hop is one cycle of wire up to
       about 360 um), and a fourth merger added for the sites: 19 registers. The RTL has 20, 13 of them in a lane,
       which meets the bound with no spare stage, and its interlock still has two cycles to spare.
     - Bench run workload (latency at most 20), and bench run dependent: a dependent gate 20 cycles after its fanin
       with no interlock stall
     - Passed in run r08: latency 20 cycles, and bench run dependent
   * - B4
     - An IR split of 1% in a partition and 2% in the top at about 1.4 W/mm2. With each bump as a single source point
       the top alone reads about 2.7%.
     - medium
     - The split is 0.5% in a partition and 2.5% in the top. Bumps stand at most 40 um apart on each rail, each as
       points on the M9 straps under its pad. At 50 um the top reads 6.64% on VSS (record r16).
     - Sign-off check ir of ``fse_lane``, ``fse_front`` and ``fse_tile`` with those sources
     - Run r20: the lane drops 0.47% and the front end 0.46% (limit 0.5%, run r16). The tile drops 1.73% on VDD and
       1.65% on VSS with bumps 40 um apart (limit 2.5%) in its whole sign-off, which passes, and the sums through a
       partition are at most 2.20% (limit 3%). Run r16 read 2.82% on VSS in the west strip, before the top's grid
       carried the front end's M8 straps over the strip (record r18_west_strip_bridges)
   * - B5
     - The lane estimate of 52,000 cells is low. A count of units gives about 61,000 placed, 327,000 in all, and
       choosing the width nearest 290,000 could give a width below 8 and miss 32 merged entries a cycle.
     - medium
     - Estimates of 60,000 a lane, 40,000 for the front end and 25,000 for the top. The width rule is replaced (S3).
     - Flow run ``make synth`` (cell count of each level) and sign-off check size at each level
     - Run r08: 60,533 cells in a lane, 52,276 in the front end, 36,821 in the top; check size passes at the lane and the front end

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 22 18 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - S1
     - Campaign leak. If CLEAR clears the valid bits at once, a gate issued just before it writes its entry back
       afterwards, so in the new campaign that gate reads valid with a list from the old one.
     - high
     - CLEAR waits in the front end until no gate is in flight, then clears the valid bits and age flags. Every gate
       then reads invalid (X, empty lists).
     - Bench run campaigns
     - Passed in run r08 (bench run campaigns)
   * - S2
     - One-cycle reset. A pulse of one cycle resets each unit for one edge, and a unit whose reset arrives one register
       later sends a response, launched before its reset, into an assembly that is already out of reset.
     - high
     - The internal reset is stretched to 8 cycles, longer than the spread of reset arrival plus a hop, so every unit
       is in reset at once and every beat in flight is dropped.
     - Bench run reset_traffic (one-cycle pulses in traffic)
     - Passed in run r08 (both reset_traffic runs)
   * - S3
     - Width rule. Taking the width nearer 290,000 cells picks 4 when width 8 counts 350,000 and width 4 counts
       233,000, though no level exceeds its ceiling. The tile then stops at 16 merged entries a cycle against the
       locked 32.
     - medium
     - Width 8 is kept unless a level exceeds its locked cell ceiling or the sign-off machine's capacity.
     - Flow run ``make synth`` (cell count of each level) and sign-off check size
     - Run r08: every level within its ceiling, so the width stays 8
   * - S4
     - Late write-back and age flags. With the flag set at write-back, a gate issued in cycle c whose write-back
       lands after the next cycle start looks written in cycle c+1. In cycle c+2 it still has its last flag, and a
       reader takes its list from the half that is being rewritten.
     - high
     - The age flag is set at issue, in stream order with the cycle-start shift.
     - Bench run cycles
     - Passed in run r08 (bench run cycles)
   * - S5
     - A detected fault whose bitmap word always loses. With a fixed priority in the block, a detected fault that
       always shares a block with a machine of its bank that needs another word is never dropped. It runs through its
       whole cone, takes list space and is reported again at each observe gate.
     - medium
     - Each bank's word is chosen from a cyclic start slot taken from a per-lane LFSR, stepped once for each merged
       block and seeded at reset and CLEAR. The exact rule is in the interface description, section Bitmap check.
     - Bench run observe_detect
     - Passed in run r08 (bench run observe_detect)

Floorplan at RTL freeze
-----------------------

The outline of the specification's section Outline at RTL freeze was read once more before its first full run, by a
reviewer who took no part in it, against the requirements and the specification alone.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 22 18 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - F1
     - The front end at 197.80 x 192.24 um covers 38,025 um2, over the limit of 37,500, and starts at 57.2%. The
       least band height of the floorplan script set the height, not the area.
     - high
     - The least band no longer binds, and the east strip is 4 um: 195.80 x 190.62 um, 37,324 um2, starting 59.9%.
     - Floorplan check (starting utilization) and sign-off check goals
     - Run r09: floorplan check passes at 59.9%; goals pass in the whole runs of r10 and r11
   * - F2
     - No margin under the die-area limits. Two percent more cells would give a lane of 27,213 um2 and a tile of
       219,064 um2 if the outline followed the area.
     - medium
     - The outline is frozen. Growth is taken by the starting utilization up to one point, beyond that by cutting
       cells (specification, section Outline at RTL freeze).
     - Floorplan check and sign-off check goals at every level
     - No cell growth since the freeze
   * - F3
     - The lanes' write-back pins could stand anywhere in the east half of the spine edge, making the east column's
       write-back hop up to 487 um.
     - medium
     - None needed: the pin script keeps the write-back pins at 50 to 62% of the edge, so the hop is at most about
       330 um across. The specification gives the spans.
     - Flat timing, worst path through the write-back boundary
     - Flat timing of run r11: +116.9 ps setup at SS, +93.4 ps hold at FF through that boundary
   * - F4
     - The front end's command pins span 121 um, wider than the 46 um spine, so the longest command hop is about
       380 um, 20 um over the plan's 360.
     - low
     - Kept, since the 663 pins on M6 need the span. The hop is timed flat.
     - Flat timing, worst path through the front end to lane boundary
     - Flat timing of run r11: +98.4 ps setup at SS, +66.0 ps hold at FF through that boundary
   * - F5
     - The clock branch to the west strip cannot run along the spine, which the front end covers, and ``clk`` is no
       longer at x 350.
     - medium
     - The specification's Clock section gives the branches from the middle of the south edge (about 482 and
       486 um). The tree builder routes them.
     - Sign-off check clocks at the top, the clock report of each level
     - Whole tile run of r11: clocks passes (clock skew 38.4 ps, port registers within 19.8 ps)
   * - F6
     - A partition's drop check feeds its M6 pins as ideal sources, so the drop along a pin between the top's via
       stacks falls in neither share.
     - low
     - The top lands a via stack on every partition pin at the partition's edges and middle line, where the drop
       analysis draws the partition's current.
     - Sign-off check ir at the top, and the project's per-rail sum of the levels' drops
     - Whole tile run of r11: 2.25% and 2.45% at the top; ``make ir-budget`` passes, 2.87% at most
   * - F7
     - The spine was justified by room for stations that the latency target forbids, and its track share is 61%
       with the routing adjustment, not 45%.
     - low
     - The specification names what the spine holds (repeaters, the top's partition-facing registers, clock
       buffers) and no station.
     - Global route of the tile
     - Run r09: 65 overflows, none in the spine
   * - F8
     - The front end's 2 um west strip holds no register, so the input registers for pins over the macro rows sit in
       the first pin channels beside 534 macro pins.
     - low
     - The west pins take the middle half of the west edge, so most input registers stand in the band.
     - Front end's setup and hold at sign-off
     - Whole front end run of r11: setup +10.7 ps at SS and hold +0.6 ps at FF, the hold after one ECO buffer in
       front of an input register (record r11). Run r10 had missed hold there by 1.6 ps
   * - F9
     - The tile's pin layers are both horizontal, though 50 pins stand on the south edge.
     - low
     - None needed: the pin script gives the south edge M5 and M7 as its vertical layers.
     - Floorplan check (pin sides, signal layers)
     - Run r09: floorplan check passes
   * - F10
     - Stale figures in the specification's estimate sections (700 x 345 um, 0.2415 mm2, clock at x 350).
     - low
     - The estimate sections are marked as replaced by the outline at RTL freeze, and the power and clock figures
       are worked again.
     - Reading of the specification
     - Updated for run r09

Revision 1
----------

The plan for revision 1 (specification, section Revision 1, and the DETECTED register in the interface description)
was read once more before its RTL patch, against the change it answers, by a reviewer who had no part in it and read
neither the RTL nor the bench. The ordering argument held in every stream case worked through: a CLEAR right behind an
observe gate with 1,059 detections over three lanes, lanes that run ahead of a CLEAR, a read held for many cycles with
``res_ready`` low, a read, a CLEAR and a read back to back, the credit counts, the wrap and a revision 0 host.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 22 18 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - A clock gate enabled only by a sent word or the clear never loads the reset, so a DETECTED read as the first
       event after a reset in traffic returns the old count, and X after power-up.
     - high
     - The count's gate is enabled by the east strip's reset too.
     - Bench run ``reset_traffic`` (a read right after a reset ends), the four-state simulation
     - Passed in run r13: bench run ``reset_traffic`` reads 0 in the first cycle after two resets, and the four-state run of the patched RTL passes
   * - R2
     - The new gate's clock taken from the leaf of a register that is itself gated clocks the count only when both
       enables are true, so words are missed while the output register holds.
     - high
     - The new gate takes an ungated leaf net of the tree (that of the nearest flop clocked straight from a leaf
       buffer), with its test enable on ``scan_en``.
     - Equivalence of the ECO's netlist with the patched RTL, scan shift through every chain, the clock report
     - Passed in run r13: the ECO's netlist is proved equal, all 24 chains shift, and the gate takes an ungated leaf (record r13).
       Run r14 found the rule too weak: a leaf below another gate's tree is also driven by a buffer, and two new
       ``sent_count`` flops took one, which the equivalence proof failed. The stage now follows each leaf up to the
       clk pin through buffers alone, and the proof passes (record r14)
   * - R3
     - The ECO's sign-off named no proof against the revision 1 RTL, so nothing tied the routed database to it.
     - high
     - The ECO's netlist is proved equal to the patched RTL by the project's equivalence step and by its own
       sign-off.
     - ``make eco-checks``, sign-off checks equiv and rtl of the ECO's configuration
     - Passed in run r13: ``make equivalence-eco``, and sign-off's ``equiv`` and ``rtl``
   * - R4
     - The clear token's argument bit 4 was not shown, and if the argument had four bits the token queue would need
       32 more flops and a new bit across the tile.
     - medium
     - None needed. The specification now gives the token's format: a 2-bit kind and an 11-bit argument, so bit 4
       exists in every entry.
     - Reading of the specification
     - Stated in the specification, section Revision 1
   * - R5
     - DETECTED counts reports, and a fault whose bitmap word loses the choice at a later observe gate is reported
       again, so a host that takes the count for coverage can stop a campaign early.
     - medium
     - DETECTED stays as the change defines it, and both documents call it a count of reports, an upper bound on the
       distinct faults.
     - Bench run ``observe_detect`` (a fault reported twice), reading of the documents
     - Passed in run r13: ``observe_detect`` reports faults again, and the count reaches 69,760
   * - R6
     - "No cell moved" was undefined for fill, which is put back as new instances, and repair by resizing a cell of
       release 1.0 would move it or overlap its neighbours.
     - medium
     - Fill is left out of the comparison. Every other cell of release 1.0 keeps its name, place and orientation,
       removed cells are counted, and the repair sizes new cells only.
     - Sign-off check frozen (placement) and the goals cells_moved and cells_removed
     - Run r13: ``frozen`` passes with no cell moved and fill left out. The goal cells_removed was missed (530 against 500).
       Run r14: 134 removed, 0 moved, and the goal is met (record r14)
   * - R7
     - A patch input whose driver the routed database lacks had no rule, and a guess would connect the wrong net.
     - low
     - The stage stops with the net's name. The equivalence proof catches any wrong connection.
     - The patch script's own test of a missing driver, the equivalence proof
     - Run r13: the patch script fails on a routed netlist that differs from release 1.0's (its own test), and the proof passes
   * - R8
     - All 32 new flops on one chain make it 32 flops longer than the other three of the top.
     - low
     - The new flops go in pairs into each of the top's four chains where it passes the east strip (10, 10, 8 and 8
       of 36, with the registered c).
     - Scan shift through every chain of the ECO's netlist
     - Passed in run r13: the top's chains hold 3,656, 3,657, 3,655 and 3,655 flops, and every chain shifts
   * - R9
     - The CLEAR was said to hold its credit for a few cycles, where it holds it until every earlier token has left,
       about 300 cycles behind a gate with 1,024 detections in each lane.
     - low
     - The specification gives the real hold and why it cannot deadlock.
     - Reading of the specification
     - Stated in the specification, section Revision 1
   * - R10
     - Back-pressure was said to stop the whole assembly, but the clear token pops with the buffer full.
     - low
     - The specification states once that a token that sends no word pops at the head whatever the buffer holds, as
       a STATUS write did in revision 0.
     - Bench run ``backpressure`` with a CLEAR under random ``res_ready``
     - Passed in run r13: ``observe_detect`` sends CLEARs under random ``res_ready``
   * - R11
     - The specification's Top and Reset sections and the integration note still described revision 0 only.
     - low
     - Both sections name DETECTED and the CLEAR token, and the integration note gets a revision 1 section at
       release 1.1.
     - Reading of the documents
     - Top and Reset sections updated, and the integration note has a section Revision 1

Revision 1 is now built by the flow from the RTL (run r16). R2, R3, R6, R7 and R8 concern release 1.1's ECO and hold
for that release. In runs r16 and r18 every level's netlist is proved equal to its RTL, every chain shifts, and the top's
four chains hold 3,655 to 3,656 flops.
