Bench, workload figures and mutants
===================================

The top-level bench through sign-off (``signoff run signoff/fse_tile.toml --only bench`` and ``--only mutants``) on the
whole RTL, twelve runs.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 92 s
   figures: bench_cycles=15345 bench_gates_per_kcycle=981 bench_merged_per_kcycle=32000 bench_latency_cycles=20
   PASS  mutants      2 of 2 items passed, 1590 s

Bench at cfc281f, RTL at d616010. The gate rate missed its goal of 1,000. Every lost cycle was the front end's
scoreboard holding a gate whose fanin was taken fewer than 18 events earlier: after each cycle start in the short-list
phase, the first gates of a ring read fanins only 6 to 19 events back, which the specification's one-gate-a-cycle
condition rules out. A model of that interlock predicted the 58 lost cycles one for one, and a probe of the front end's
scoreboard showed it busy for exactly those cycles. The cause lay in the vectors, not the RTL. The generator now draws
every fanin of the short-list and observe phases from gates taken at least 20 events earlier, with a test that fails on
a nearer one (1b563e6). The same bench then gave, with the RTL unchanged:

.. code-block:: text

   PASS  bench        15 of 15 items passed
   FIGURE gates_per_kcycle 1000
   FIGURE merged_per_kcycle 32000
   FIGURE latency_cycles 20

The same figures came out after the front end's port registers changed (55c1755). The observe phase still takes 1,028
cycles for 1,026 events, two more than the rate allows, and the cause has not been looked into.

Rates are steady-state rates at the east port, from the edge at which a phase's first result is taken to that of its
last. Before that method, the window also counted the pipeline fill, and the same run read 981 and 31,995.

Mutants, first run (bench at 85081b5): 26 of 30 caught over all modules and 18 of 20 in control logic, both above the
bars. The six survivors got new stimulus and checks, each confirmed on a hand-mutated copy of the RTL, and the second
run left one survivor, a compare in the detection packing that matters only when 15 detections are held, which no
input can reach because a beat carries at most 8 and at most 13 are held. It stays a survivor, as the proof step did
not settle it in its time limit.
