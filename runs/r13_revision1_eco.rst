r13: revision 1 as an ECO on release 1.0's routed tile
======================================================

Revision 1 adds the DETECTED register (specification, section Revision 1). It was built as an ECO on the final tile
database of release 1.0, which ``make flow`` rebuilt at 8 threads from this checkout with the SHA-256 that run r12
lists for all three levels (``final.def`` and ``final.gds``). The partitions were not touched. Every ECO run below is
``make eco-tile`` at 8 threads, about a minute each, and the figures are the stage's own reports on extracted wires
at SS (setup) and FF (hold).

How the logic change was derived
--------------------------------

No tool computes a functional patch, so ``eco/netlist_patch.py`` derives one. The patched RTL is synthesized with
release 1.0's script and settings, and that netlist is compared with release 1.0's synthesized top. The synthesis
maps the whole top afresh, so gate names and structure differ far from the change, and only the registers, ports and
partition pins keep their names. The script therefore matches nets by function: it simulates both netlists with the
same random and targeted patterns from the named sources (40,800 patterns), proves a candidate pair over all input
values where its cone has at most 16 inputs, and cuts the new netlist at every net that has a match. What lies
between the cuts and the registers whose D function changed is the patch. It then rebuilds the routed netlist with
the patch in memory and checks it against the patched netlist on 47,008 fresh patterns.

.. code-block:: text

   sinks changed: 185 (75 on new cells, 110 moved)
   sinks unchanged: 28392 proved, 3358 on signatures only
   new cells: 477
   routed netlist with the patch against the patched netlist: 31923 sinks, 0 missing, 0 different

The 110 moved pins are the D inputs of 34 bits of each of ``u_output.res_data``, ``buffer0`` and ``buffer1`` (the
read word's address and data bits), four bits of ``u_cfg.token_data``, one of ``u_cfg.read_word`` (the ID's revision)
and the decode flags ``is_read_word``, ``is_status_read`` and ``makes_token``. The patch is larger than the change:
the new netlist's selection logic for the 34 output bits does not contain release 1.0's as a net, so about 250 of
the 477 cells re-implement that selection. The proof of the ECO's netlist against the patched RTL, not the matching,
ties the result to revision 1: ``make equivalence-eco`` finds it equivalent in 24 s, and so do sign-off's ``equiv``
and ``rtl``.

Closing the ECO's timing
------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 44 12 12 26

   * - Run
     - Change
     - Setup WNS
     - Hold WNS
     - What limited it
   * - 1
     - Patch of 435 cells, the count adding c in the word's own cycle, the clock gate (ICGx1) beside the nearest
       east strip gate, each new cell at the centre of its placed neighbours
     - -192.0
     - +2.3
     - The 32-bit add behind the assembly's word choice (response queue select to ``detected[22]``)
   * - 2
     - RTL: c registered and added a cycle later (the patch grows to 477 cells)
     - -2.1
     - +11.5
     - 33 slew misses, 503 ps against 320 ps, on the ICGx1's 32 clock pins
   * - 3
     - The gate takes its sibling's size (ICGx8DC)
     - -109.7
     - +11.5
     - Its flops now 70 ps early, and output register paths through new cells 100 um off their line
   * - 4
     - First places from placed neighbours only, nets of more than eight pins left out
     - -443.0
     - -255.6
     - The gate, whose only nets were its clocks, placed 450 um from its flops
   * - 5
     - The gate at the centre of its flops
     - -303.9
     - +11.5
     - The add from c into the count: the gate's flops clocked 133 ps before c's
   * - 6
     - The gate on an ungated leaf (nearest leaf-clocked flop), a quadratic first placement of the new cells
     - -77.4
     - +11.5
     - Output register paths through the copied selection cells, unsized
   * - 7
     - Release 1.0's cells not held during the repair
     - -77.4
     - +11.5
     - The same figures to the last digit, so the repair had not been held back by them. Reverted.
   * - 8
     - The placement-stage repair on the new cells before routing, then the repair on extracted wires
     - +14.7
     - +11.5
     - Met: 0 limit misses, 0 router violations, 0 unrouted nets

Run 2's change is in the RTL patch, and the specification (section Revision 1) gives why a read or the clear can never
meet an add still on its way: a read or a clear token reaches the head at least two cycles after any detection word,
since the word's gate result goes out between them. An assertion in the assembly holds it in every bench run. Runs 3
to 6 follow the clock gate: the east strip's other gates sit high on the tree with buffers below them, so a new gate
beside them, driving its flops directly, clocks them about 70 ps before the mean, and from an ungated leaf one gate
after it. Run 8 gives the new cells what release 1.0's cells had: a repair on placement estimates before any wire is
drawn.

Sign-off of the ECO'd tile
--------------------------

``signoff run signoff/fse_tile_eco.toml --record -j 12`` on run 8's database (commit c6df1be) took 1 hour 51 minutes.
A first run on the same layout before the names were fixed failed ``parasitics``: the new cells had been created
with raw bus brackets in their names, where the database keeps synthesized names escaped, so sign-off's extraction
could not annotate their 90 nets. Created with escaped names, every check passes but the ECO's own goals:

.. code-block:: text

   PASS  frozen       7 of 7 items passed (placement: frozen.except allows 530 changes; clock_tree: 37)
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed   setup/func/SS 0.021969 ns, hold/func/FF 0.011251 ns
   PASS  clocks       10 of 10 items passed   port_skew/func/SS/clk 0.015687 ns (at most 0.04165)
   PASS  ir           2 of 2 items passed     drop/VDD 2.2531 %, drop/VSS 2.4554 % (at most 2.5)
   PASS  drc          3 of 3 items passed     the deck ran on 449 of the die's 2244 windows
   PASS  lvs          7 of 7 items passed
   OPEN  goals        5 of 8 items passed     cells_added 671 (at most 600), cells_removed 530 (at most 500),
                                              nets_rerouted 2506 (at most 1500)
   SIGNOFF OPEN fse_tile-eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

The project's checks on the ECO's netlist pass: ``make equivalence-eco`` (equivalent in 31 s), ``make fourstate-eco``
(19 items), ``make scan-shift-eco`` (all 24 chains, 14,623 flops in the top) and ``make vt-share-eco`` (8.1% SLVT in
the top, 16.1% in the whole tile). ``make flat-timing-eco`` passes every item (func SS setup +1.6 ps, FF hold
+10.4 ps, shift setup +6,191.9 ps), and ``make ir-budget-eco`` gives 2.728% and 2.871% through a lane, 2.713% and
2.814% through the front end, against 3%. The sign-off's partition runs are release 1.0's (run r12) on the same GDS.
After the new ``observe_detect`` vectors were added, the bench ran again with ``--only bench --record`` and passed;
coverage and mutants with those vectors are left to CI.

Mutants on the patched sources
------------------------------

Sign-off's mutation run on the patched sources caught 29 of 30 mutants and 20 of 20 in control logic on the first
ECO database, and left two survivors on the second:

- Survivor 22, in the new logic: bit 15 of the count's sum stuck at 0. No bench run took the count past 32,767. A new
  part of the ``observe_detect`` case now builds a list of 64 entries a lane, one in each bitmap word of bank 0, and
  observes 31 copies of it, so that each copy reports seven of every eight faults again. Ten such rounds take the
  count to 69,760, past 2\ :sup:`15` and 2\ :sup:`16`, with two reads of DETECTED a round. With the mutant applied by
  hand the run fails at the first read past 2\ :sup:`15` (``DETECTED reads 2112 ..., the detection words since reset
  or CLEAR hold 34880``), and so does bit 16 stuck at 0. The run takes 2.7 s of the bench's 40 s.
- Survivor 11, in release 1.0's lane-0 packer: bit 2 of the slot constant flipped in
  ``5'(i) == 5'(held_count) + 5'(j)``. Traced through the mutated netlist, it is slot 17 with j = 2, which the good
  RTL fills only when ``held_count`` is 15. The held count never exceeds 13: a beat carries at most 8 faults and the
  packer emits a word at 14, and a k-induction proof of ``held_count <= 13`` on the packer passes (and fails at step 5
  with the beat count left free). No input reaches the mutated compare, so no test can catch it. A random
  side-by-side run of the good and the mutated packer (1,000,000 cycles) showed no difference with beats of at most 8
  faults and 128 with beats of up to 15. Sign-off's own proof of this mutant ran out of time and left it as a
  survivor. The reachable neighbour (11 held faults with a beat of 7 or more, slot 17 filled from j = 6) is not
  reached by any run either.

Not run or open
---------------

- The ECO's own targets, set from the plan before the first run, were missed: 671 cells added against 600, 530
  removed against 500 and 2,506 nets rerouted against 1,500 (``signoff/pending``). No cell of release 1.0 moved. The
  cause is the patch's size: the new netlist's selection of the 34 read-word bits does not contain release 1.0's as
  a net, so the patch re-implements it instead of adding one selection in front of the three output registers.
- Not run: the clean-checkout ``make signoff`` with the release bars that would make revision 1 release 1.1, a
  whole sign-off of ``build/handoff_eco``, and the DRC deck outside its sample of windows.
