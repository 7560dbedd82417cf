r14: revision 1's ECO by rectification, within its own goals
=============================================================

Run r13 built revision 1 as an ECO on release 1.0's routed tile and met every target but the ECO's own goals, which
were set from the plan before the first layout run: 671 cells added against at most 600, 530 removed against at
most 500 and 2,506 nets rerouted against at most 1,500. Its cause was the logic patch: the patched netlist's
selection of the 34 read-word bits holds no net with release 1.0's selection, so the patch copied the new selection
(about 250 of its 477 cells) and left the old one to be swept out. This run changes how the patch is derived and how
the stage closes timing, with release 1.0, the patched RTL and the goals as they were. Every ECO run below is
``make eco-tile`` at 8 threads, about a minute each; release 1.0 was rebuilt first with ``make place`` and
``make flow`` at 8 threads and gave the finals that run r12 lists, by SHA-256, at all three levels.

The patch: rectification instead of a copy
------------------------------------------

``eco/netlist_patch.py`` still matches the patched netlist's nets to release 1.0's by simulation and small proofs.
Before it copies a changed register's new cone, it now tries a rectification of the register's old net: a new value
that equals the old one except where a select net of the patched netlist holds, and there a constant or a register
output of the patched netlist. Such a net keeps its old logic and gets one or two gates in front of all its loads;
the gates are the first form, of one gate and else of two, from nine small cells whose truth table is exactly the
choice. A select or data net may need at most 4 new cells, and the whole rectification must need fewer cells than a
copy of the new cone. Nets with several loads go first, since one gate then mends every register behind them; a
register that is still wrong after the rectifications takes a copy of its new cone as before. The choice is found on
the matching's 40,976 patterns, so the rectified netlist is then checked on 46,016 fresh ones, and the proof of the
ECO's final netlist against the patched RTL is what ties it to revision 1.

.. code-block:: text

   sinks changed: 185 (75 on new cells, 6 moved to a copy of their new cone, the rest mended by rectifications)
   rectifications: 37 nets, 71 gates, 130 loads moved onto them
   new cells: 242
   frozen netlist with the patch against the patched netlist: 31935 sinks, 0 missing, 0 different
   routed netlist with the patch against the patched netlist: 31931 sinks, 0 missing, 0 different

The 34 rectified read-word nets are the assembly's output bits, the nets at ``u_output.buffer1``'s D pins that also
feed the output register's and ``buffer0``'s choices, so each gate pair mends all three registers of its bit. Their
select net is the patched netlist's "not a read of DETECTED at the head", and their data are the count's flop
outputs (or 0 and 1 for the two address bits that differ). The other three are ``u_cfg.is_read_word``,
``u_cfg.makes_token`` and the ID's revision bit in ``u_cfg.read_word``. ``u_cfg.is_status_read`` and four bits of
``u_cfg.token_data`` keep a copy of their new cone, since a rectification there would have needed more cells. Two new
tests in ``eco/test_netlist_patch.py`` build such a choice and check the patch; one of them corrupts a built gate
and sees the check fail.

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
     - The rectified patch (244 cells) in r13's stage
     - -65.5
     - +11.5
     - ``u_cfg.makes_token``: the rectification's gate sits in front of the four hold buffers that release 1.0 put on
       that input path, and the repair buffered 383 nets; about 750 cells added
   * - 2
     - Hold buffers between a rectification and the registers behind it (121) are taken out for the hold repair to
       redo
     - +18.9
     - +11.5
     - Met, but the placement-stage repair inserted 346 buffers, on release 1.0's own nets
   * - 3
     - As run 2, without the placement-stage setup repair (a trial, not kept)
     - -84.0
     - +11.5
     - The count's 32-bit add, unsized, which the repair on routes alone did not close
   * - 4
     - The placement-stage repair holds release 1.0's untouched nets as well as its cells
     - +1.8
     - +11.5
     - Met with 70 buffers; 402 cells added, 134 removed and 1,051 nets rerouted by sign-off's count. The
       equivalence proof failed: two ``sent_count`` flops had taken a clock leaf below the output buffer's clock gate
   * - 5
     - A new flop's leaf must reach the clk pin through buffers alone
     - +3.6
     - +11.5
     - Met: 0 limit misses, 0 router violations, 0 unrouted nets; the proof passes

Run 1 shows why a rectification's delay matters: the gate lengthens both the longest and the shortest paths through
it, and release 1.0's hold buffers on those paths were sized for the paths without it. Run 2 takes them out where
they lie between a rectification and the first register behind it (through at most three gates) and lets the hold
repair on routes put back what the new paths need (56 hold buffers). Run 3 showed that the placement-stage repair
is still needed for the count's add; run 2's log showed what it spent its buffers on: on placement estimates
release 1.0's own paths into the output registers read tens of picoseconds worse than on their routes, and the
repair, free to buffer any net, rebuffered them by the hundred. Run 4 holds those nets as it already held their
cells. The failure in run 4 was r13's: the ECO gave a new flop the leaf of the nearest east strip flop whose clock
net a buffer drives, and below a clock gate's tree that is also true. It happened to pick an ungated leaf in r13.
The stage now follows the leaf up to the clk pin, and a comparison of the final netlist with the patched netlist on
random patterns, and ``make equivalence-eco``, agree with it.

Sign-off of the ECO'd tile
--------------------------

``signoff run signoff/fse_tile_eco.toml --record -j 12`` on run 5's database (commit f716f05 for the stage, d2fd2cb
for its comments, which rewrite the same ``final.def``, SHA-256 323c19efd3fd3635) took 1 hour 52 minutes. The
pending list was empty. Every check of the design passed, the ECO's goals among them:

.. code-block:: text

   PASS  frozen       7 of 7 items passed   placement: frozen.except allows 134 changes; clock_tree: 37
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed   lines 100%, branches 99.8%
   PASS  mutants      2 of 2 items passed   29 of 30 (survivor 11, record r13), 20 of 20 in control logic
   PASS  slack        36 of 36 items passed setup/func/SS 0.00788 ns, hold/func/FF 0.011251 ns
   PASS  clocks       10 of 10 items passed port_skew/func/SS/clk 0.01572 ns (at most 0.04165)
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed   the deck ran on 449 of the die's 2244 windows
   PASS  goals        8 of 8 items passed   cells_added 407 (at most 600), cells_removed 134 (at most 500),
                                            cells_moved 0 (at most 0), nets_rerouted 1040 (at most 1500)
   FAIL  levels       0 of 2 items passed   fse_front, fse_lane: no run of its own has judged this GDS
   SIGNOFF FAIL fse_tile-eco (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

``levels`` failed because this machine's build held no sign-off run of the partitions: the build folder was new,
and release 1.0's rebuild ran no sign-off. The same absence left the partitions out of ``power`` (5.64 mW, the top's
own cells alone, where r13 read 505.5 mW with the partitions' runs present) and out of the drop. The three checks
ran again after the partition runs; see below. The figures that this run wrote to ``runs/signoff.csv`` are its own,
but for ``power_mw``, which the run below renews.

The setup figure moved from r13's +22.0 ps to +7.9 ps: the worst path now ends at ``u_output.res_data[23]``, a
response register through the rectified bit's gates, with the hold buffers that release 1.0 had put there taken out
and partly put back. Hold at FF is r13's +11.3 ps, on a path that the ECO does not touch.

Then ``signoff run signoff/fse_lane.toml -j 12`` and ``signoff/fse_front.toml`` gave SIGNOFF PASS (29 checks each,
with r12's figures: lane setup +0.38 ps, power 96.98 mW; front end hold +0.6 ps at FF, power 111.96 mW), and
``signoff run signoff/fse_tile_eco.toml --only power,ir,levels --record -j 12`` (its own output folder, 22 minutes)
passed all three:

.. code-block:: text

   PASS  power        3 of 3 items passed   each fse_front counts with the 112 mW of its own run, each fse_lane with 96.98 mW
   PASS  ir           2 of 2 items passed   drop/VDD 2.2526 %, drop/VSS 2.455 % (at most 2.5)
   PASS  levels       2 of 2 items passed
   figures: power_mw=505.54

So every check of the ECO'd tile has passed on this database, though not in one run. ``scripts/ir_budget.py`` on
these runs gives 2.727% and 2.870% through a lane and 2.712% and 2.813% through the front end, against 3%.

Project checks on the ECO's netlist: ``make eco-checks`` passed (``equivalence-eco`` in 27 s, ``fourstate-eco``, all
24 chains in ``scan-shift-eco``, SLVT 8.0% of the top's cells and 16.1% of the whole tile). ``make flat-timing-eco``
passed all 44 items: func SS setup +1.6 ps and hold +17.0 ps, FF hold +10.4 ps, shift setup +6,200.1 ps. The
picture ``runs/tile_eco.png`` (``make picture-eco``) marks the 407 added cells: most lie in the east strip by the
assembly and the output registers, a few by the configuration decode at the west edge.

Not run or open
---------------

- The clean-checkout ``make signoff SIGNOFF_FLAGS="--release -j 12"`` that would make revision 1 release 1.1. It takes
  about four hours: release 1.0's three levels took 2 hours 9 minutes in r12 and the ECO'd tile's whole run 1 hour
  52 minutes here.
- A whole run of the ECO'd tile that passes in one piece: ``levels`` failed in the whole run for the reason above.
- The DRC deck outside its sample of windows, and a whole sign-off of ``build/handoff_eco``.
- The rectification is chosen on signatures; only the equivalence proof of the final netlist ties it to the patched
  RTL, and that proof is what caught run 4's clock leaf, not the patch script.
