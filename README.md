# MORAY-FSE

MORAY-FSE is the concurrent fault simulation tile of a logic-simulation accelerator, in ASAP7 at 1.2 GHz. It takes
one 256-bit gate event a cycle at its west edge, evaluates the good machine once per gate, keeps for every gate a
sorted list of the faulty machines whose value differs from the good one, drops faults that converge or are already
detected, and sends gate results and detections out of its east edge. It holds 64 SRAM macros in two hardened
partition types, the front end (`fse_front`, the gate directory and good-machine evaluation) and the fault-list lane
(`fse_lane`, placed four times), under a top level (`fse_tile`).

![Routed tile of release 1.1, with the cells that its ECO added in red](runs/tile_eco.png)

**Release 1.1, commit 5e7831f.** Release 1.1 adds one register to release 1.0. DETECTED (0x24, read only) counts the
fault reports sent since the last CLEAR or reset, in stream order, and ID bits 15:12 give the revision, 1
(specification, section Revision 1; [doc/interface.rst](doc/interface.rst)). The change is an ECO on release 1.0's
routed tile. Release 1.0's RTL, scripts and bench are unchanged and still rebuild its finals. The RTL, model, vector
and bench changes are patches in [eco/](eco/) that make applies to a copy, and `make eco-tile` adds the new logic to
release 1.0's final tile database without moving any of its cells. The logic change comes from a synthesis of the
patched top compared with release 1.0's netlist, and mends 37 of release 1.0's nets, the 34 read-word bits among them,
with one or two gates each (record r14). The partitions are release 1.0's, with the same files.
`make signoff SIGNOFF_FLAGS="--release -j 12"` from a clean checkout of commit 5e7831f rebuilt release 1.0's levels
with the SHA-256 of run r12 and the ECO'd tile with that of run r14. The lane, the front end, release 1.0's tile and
the ECO'd tile each gave SIGNOFF PASS with the release bars, and the project's scripts passed in the same run (run
r15). The pending list is empty. The table gives each target with release 1.1's figure and the run that made it.

| Target | Specification | Release 1.1 | Source | State |
|---|---|---|---|---|
| Setup at 1.2 GHz, SS, 25 ps uncertainty, 5% OCV | slack at least 0 | lane +0.38 ps, front end +10.7 ps, top +7.9 ps (release 1.0: +51.8 ps); flat +1.6 ps | sign-off `slack`, `make flat-timing-eco`, r15 | met |
| Hold, 8 ps uncertainty | slack at least 0 | lane +10.2 ps, front end +0.6 ps, top +11.3 ps, all at FF; flat +10.4 ps (FF) | as above | met |
| Scan shift at 100 MHz | slack at least 0 | flat setup +6,200.1 ps, hold +10.4 ps (FF) | `make flat-timing-eco`, r15 | met |
| Latency, west to east | at most 20 cycles to the result of a gate without detection words (with k of them, 21 + k) | 20 | bench on the patched sources, workload run, r15 | met |
| Gate rate, short lists | 1,000 a kilocycle | 1,000 | as above | met |
| Merged entries, long lists | 32,000 a kilocycle | 32,000 | as above | met |
| West and east port budgets | 330 ps, 375 ps outside | sign-off `sdc`, `slack` and `clocks` pass on the ECO'd tile (port registers within 15.7 ps of their mean in `func`, against 41.65 ps); flat timing meets them with every level's parasitics | sign-off, `make flat-timing-eco`, r15 | met |
| Outline, pins and partitions | release 1.0's (650.21 x 333.18 um, 1.95:1) | unchanged; no cell of release 1.0 moved | sign-off `frozen`, r15 | met |
| Channels, layers, utilization | as release 1.0 | unchanged | sign-off `frozen` and `routing`, r15 | met |
| SLVT share | at most 35% of cells | 8.0% of the top's cells, 16.1% of the whole tile | `make vt-share-eco`, r15 | met |
| Static IR drop | 0.5% in a partition, 2.5% at the top, 3% per rail | lane 0.47% and 0.42%, front end 0.46% and 0.36%, top 2.25% and 2.46%; sum through a lane 2.73% and 2.87%, through the front end 2.71% and 2.81% | sign-off `ir`, `make ir-budget-eco`, r15 | met |
| Cells, synthesized | lane 120,000, front end 80,000, top 50,000 | 60,521, 52,260, 36,958 own cells | sign-off `size`, r15 | met |
| Coverage | 90% of lines and branches | tile on the patched sources 100% and 99.8%; lane 99.5% and 99.0%, front end 100% | sign-off `coverage`, r15 | met |
| Mutants | 85% of 30, 70% of 20 in control | tile on the patched sources 29 and 20 (the survivor unreachable, record r13); lane 29 and 19, front end 28 and 18 | sign-off `mutants`, r15 | met |
| Equivalence | the ECO's netlist with the patched RTL, and every level | proved at every level | sign-off `equiv` and `rtl`, `make eco-checks`, `make checks`, r15 | met |
| Full scan | every new flop on a chain | 36 new flops on the top's four chains; all 24 chains shift | `make eco-checks`, r15 | met |
| DRC and LVS | clean | clean on the deck's sampled windows (449 of 2,244 at the tile); LVS passes | sign-off `drc`, `lvs`, r15 | met |
| Cells added (ECO's goal) | at most 600 | 407 | sign-off `frozen` and `goals`, r15 | met |
| Cells removed (ECO's goal) | at most 500 | 134 | as above | met |
| Cells moved (ECO's goal) | 0 | 0 | as above | met |
| Nets rerouted (ECO's goal) | at most 1,500 | 1,040 | as above | met |
| Sign-off | SIGNOFF PASS at every level | lane, front end, release 1.0's tile and the ECO'd tile PASS with the release bars | `signoff run --release` in `make signoff`, r15 | met |
| Release | clean-checkout `make signoff` with the release bars | every level PASS and every project script passes in one run | `make signoff SIGNOFF_FLAGS="--release -j 12"`, r15 | met |

The figures come from run r15, the release run of commit 5e7831f. The partitions' and release 1.0's tile figures equal
run r12's and the ECO'd tile's equal run r14's, as the release bars' `record` check found when it compared each with
`runs/signoff.csv`. [runs/](runs/index.rst) has the records. The SRAM macros have a typical view only, so every
figure on a path to or from a macro, and the power and drop, are estimates.

## Release 1.0

![Routed tile of release 1.0](runs/tile.png)

**Release 1.0, commit 87ad462.** `make signoff SIGNOFF_FLAGS="--release -j 12"` from a clean checkout of that commit
rebuilt every level from the RTL to GDS, and the lane, the front end and the tile each gave SIGNOFF PASS with the
release bars (run r12). The project's checks, flat timing with every level's parasitics in both modes, the clock
report and the drop sum passed in the same run. The pending list is empty. The RTL is frozen at commit 8f9847d,
and the floorplan meets the outline at RTL freeze (1.95:1). The table gives each target with its figure and the run
that made it.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Setup at 1.2 GHz, SS, 25 ps uncertainty, 5% OCV | slack at least 0 | lane +0.38 ps, front end +10.7 ps, top +51.8 ps; flat +1.6 ps | sign-off `slack`, `make flat-timing`, run r12 | met |
| Hold, 8 ps uncertainty | slack at least 0 | lane +10.2 ps, front end +0.6 ps, top +11.0 ps, all at FF; flat +10.4 ps (FF) | as above | met |
| Scan shift at 100 MHz | slack at least 0 | flat setup +6,198.5 ps, hold +10.4 ps (FF) | as above | met |
| Latency, west to east | at most 20 cycles | 20 | bench, workload run, r12 | met |
| Gate rate, short lists | 1,000 a kilocycle | 1,000 | bench, workload run, r12 | met |
| Merged entries, long lists | 32,000 a kilocycle | 32,000 | bench, workload run, r12 | met |
| West and east port budgets | 330 ps, 375 ps outside | sign-off `sdc`, `slack` and `clocks` pass at the top (port registers within 16.2 ps of their mean in `func`, against 41.65 ps); flat timing meets them with every level's parasitics | sign-off at the top, flat timing, r12 | met |
| Outline | about 2:1 west to east | 650.21 x 333.18 um, 1.95:1 | floorplan check; derived in the specification, section Outline at RTL freeze | met |
| Starting utilization | lane 62%, front end 60% | 61.8%, 59.9% | floorplan check | met |
| Die area at RTL freeze | lane 27,000, front end 37,500, tile 218,000 um2 | 26,957, 37,324, 216,638 um2 | sign-off `goals`, r12 | met |
| Channels between partitions | at most 12 um | all within 12 um | floorplan check | met |
| Layers | partitions to M6, top to M7, power on M8 and M9 | partitions to M6; the top's signals to M7, its mesh on M8 and M9, with M5 and M6 straps in its own rows and M7 strap pairs over each partition | floorplan check, sign-off `routing` | met |
| SLVT share | at most 35% of cells | 16.0% of the whole tile, at most 17.5% at a level | `make vt-share`, r12 | met |
| Static IR drop | 0.5% in a partition, 2.5% at the top, 3% per rail | lane 0.47% and 0.42%, front end 0.46% and 0.36%, top 2.25% and 2.45%; sum through a lane 2.72% and 2.87% | sign-off `ir`, `make ir-budget`, r12 | met |
| Cells, synthesized | lane 120,000, front end 80,000, top 50,000 | 60,521, 52,260, 36,810 own cells | sign-off `size`, r12 | met |
| Coverage | 90% of lines and branches | lane 99.5% and 99.0%, front end 100%, tile 99.7% and 99.3% | sign-off `coverage`, r12 | met |
| Mutants | 85% of 30, 70% of 20 in control | lane 29 and 19, front end 28 and 18, tile 29 and 20 | sign-off `mutants`, r12 | met |
| Equivalence of the last netlists | proved at every level | proved at every level | sign-off `equiv` and `rtl`, `make equivalence`, r12 | met |
| Sign-off | SIGNOFF PASS at every level | lane and front end PASS with 29 checks, tile with 30 | `signoff run --release` in `make signoff`, r12 | met |
| Release | release bars at every level, clean-checkout `make signoff` | every level PASS with the release bars, and every project script passes, in one `make signoff` from a clean checkout | `make signoff SIGNOFF_FLAGS="--release -j 12"`, r12 | met |

The figures come from run r12, the release run of commit 87ad462. Its 31 views equal by SHA-256 those that a
rebuild of commit eba229d, whose flow made the finals of run r11, writes, and every sign-off figure equals
`runs/signoff.csv` to its six significant digits (the `record` check allows 2%). The figures stand in `runs/signoff.csv`, and [runs/](runs/index.rst) has the records. The SRAM macros
have a typical view only, so every figure on a path to or from a macro, and the power and drop, are estimates.

## RTL freeze

The RTL is frozen at commit 8f9847d. The outline that the starting utilizations give for it is derived in the
specification, section Outline at RTL freeze: a lane of 189.81 x 142.02 um, a front end of 195.80 x 190.62 um and a
tile of 650.21 x 333.18 um. A later RTL change needs a reason from a report, a review or a failing test.

## Open work

- Thin margins: the lane's setup at sign-off is +0.38 ps, the front end's hold at FF +0.6 ps, flat setup +1.6 ps, and
  the front end's port register skew 41.2 ps against its limit of 41.65 ps. The front end's input hold rests on one
  buffer that the ECO puts in front of `u_input.entry[77]`, because sign-off picks another reference register for
  the input budgets than the flow does, about 8 ps earlier at FF (record r11), and the ECO picks registers by the
  flow's hold; the two reference registers differ by up to 11.6 ps at FF. The deeper fix is a flow whose extraction
  and reference register match sign-off's, so that no level needs a hold margin of its own.
- The tile's inputs keep a flow-only hold margin of 12 ps, against the 10.9 ps (FF) by which the registers behind
  them lie lower in the flat tile than in the tile alone (`make clock-report`). The partitions' port registers are
  clocked 3 to 27 ps ahead of the top's facing registers at SS (same report).
- Mutants that survive have a test or a written argument in record r09_mutants. The two-word write choice's
  pending-register hits in the detection stage are reached by no run.
- Each RTL unit with assertions carries the same few lines that start its checks after the first reset. They were
  added before the freeze and are left as they are.
- In the scripts, the port-register tracing is written twice (the front end's pin script and the clock tree stage),
  the ECO's input hold step keeps its own list of data inputs beside the SDC's, and nothing in CI keeps router-only
  commands out of the layout scripts.
- Sign-off's DRC deck runs on a sample of each die's windows (449 of the tile's 2,244 in r12); the windows outside
  the sample were not checked in any run. Release 1.0's abstract carries 11 short `VDD` pieces on M9 in the channel
  east of the front end. The grid builder's channel repair adds them, because the lanes' halo begins 0.19 um west of
  the nearest `VDD` M9 strap, and they join no partition grid (record r13). Revision 1's ECO removes them, and its
  abstract differs from release 1.0's by those 11 rectangles alone.
- Release 1.1: the ECO's worst setup path at the top, +7.9 ps, runs through a rectified read-word bit into
  `u_output.res_data`, where release 1.0's top had +51.8 ps. The rectification is chosen on simulation patterns, and
  only the proof of the ECO's netlist against the patched RTL ties it to revision 1. One mutant of release 1.0's
  packer survives on the patched sources; no input reaches it, as record r13 shows. The picture script of the ECO'd
  tile repeats the view set-up of release 1.0's picture script, which stays as released.
- A whole sign-off run of the tile needs about 30 GB in its DRC step. In r15 the clean-checkout `make signoff` took
  4 hours 34 minutes at 12 cores a run, 1 hour 46 minutes of it for release 1.0's tile and 1 hour 59 minutes for the
  ECO'd tile.

## Using the repository

The project needs the installed `signoff` command (the project's sign-off), the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst), Verilator, KLayout, OpenROAD for
pictures, the ASAP7 platform of the OpenROAD flow scripts (`$FLOW_HOME/platforms/asap7`), and Python 3.11 with pytest
and docutils. `build/` holds every generated file; it may be a link to a larger disk.

| Command | What it does |
|---|---|
| `make ci` | The test command: everything a landing must pass (see below). `.ci/run` installs the packages and calls it. |
| `make synth`, `make place`, `make flow` | Synthesis, placement, and the whole flow to GDS at every level |
| `make checks` | Equivalence, four-state start, scan shift through every chain, SLVT share |
| `make flat-timing` | Flat timing of the whole tile with every level's netlist and parasitics, both modes, SS and FF |
| `make handoff` | The hand-off views of every level in `build/handoff/`: GDS, LEF, Liberty at each corner, netlist, SPEF, SDC |
| `make bumps` | Writes the tile's supply bumps for the drop analysis (`signoff/fse_tile.bumps.toml`) from its grid |
| `make signoff` | Every level from the RTL to GDS and revision 1's ECO, `signoff run` at each level and on the ECO'd tile (partitions first), the checks, flat timing, the clock report and the drop sum of both tiles; `SIGNOFF_FLAGS="--release -j 12"` applies the release bars at 12 cores a run |
| `make clock-report` | Each level's insertion delay and the flat skew between the top's and the partitions' port registers |
| `make ir-budget` | Each partition's worst drop plus the tile's, against 3% on each rail |
| `make eco-tile`, `make eco-checks` | Revision 1: the patched sources in `build/eco/src`, the ECO on release 1.0's routed tile in `build/fse_tile_eco`, and its proof, four-state start, scan shift and SLVT share |
| `make handoff-eco`, `make flat-timing-eco`, `make clock-report-eco` | Revision 1's hand-off in `build/handoff_eco`, its flat timing and clock report |
| `signoff run signoff/NAME.toml` | Sign-off of one level (`fse_lane`, `fse_front`, `fse_tile`), or of the ECO'd tile (`fse_tile_eco`) |

`make ci` checks that the design descriptions and the generated vectors are up to date, runs the reference model's
tests and the tests of the project's own check scripts, runs sign-off's `lock`, `design`, `bench`, `coverage` and `mutants` checks
on the tile and `lock`, `design`, `bench` on each partition, takes the flow at full size at every level, runs sign-off's
early constraint check on each placed level, holds placed and routed slack, router DRC and unrouted nets to
`signoff/pending`, and proves each level's last netlist equal to its RTL. For revision 1 it runs the patched model's
tests and checks its vectors, runs sign-off's `lock`, `design`, `bench`, `coverage` and `mutants` checks on the patched
sources, runs the ECO stage after the flow, holds its slack, router DRC and unrouted nets to `signoff/pending`, and
proves its netlist equal to the patched RTL.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `fse_pkg.sv` holds the sizes and codes |
| `tb/` | The top-level testbench (`fse_tile_tb.sv`); `tb/unit/` development benches of the units |
| `model/` | The Python reference model and the generator of the bench vectors |
| `tests/cases/` | Generated vectors (`model/gen_cases.py`), listed in `index.txt` |
| `doc/` | Specification (`plan.rst`), interface (`interface.rst`), design review (`design_review.rst`) |
| `flow/` | Constraints by level and mode (`sdc/`), settings by level (`config/`), one script per stage (`scripts/`) |
| `tools/` | Tool names, command lines and the synthesis script; see its README |
| `eco/` | Revision 1: the patches to the RTL, model, vectors and bench, the logic patch script and the ECO stage |
| `signoff/` | Sign-off configuration of each level and of the ECO'd tile, the locked limits, and the pending list |
| `runs/` | The table of runs and a record of each run that decided something |
| `scripts/` | The project's own small scripts (design descriptions, slack check, SLVT share, scan shift) |
