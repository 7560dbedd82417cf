# MORAY-FSE

MORAY-FSE is the concurrent fault simulation tile of a logic-simulation accelerator, in ASAP7 at 1.2 GHz. It takes
one 256-bit gate event a cycle at its west edge, evaluates the good machine once per gate, keeps for every gate a
sorted list of the faulty machines whose value differs from the good one, drops faults that converge or are already
detected, and sends gate results and detections out of its east edge. It holds 64 SRAM macros in two hardened
partition types, the front end (`fse_front`, the gate directory and good-machine evaluation) and the fault-list lane
(`fse_lane`, placed four times), under a top level (`fse_tile`).

![Routed tile](runs/tile.png)

**Status: not signed off.** Every level has been routed to GDS, but no whole sign-off run has passed yet. The table
below gives each target with its latest figure; `signoff/pending` lists every open miss.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Setup at 1.2 GHz, SS, 25 ps uncertainty, 5% OCV | slack at least 0 | lane -11.5 ps, front end +4.2 ps, top +6.8 ps; flat -26.3 ps | flow final stage and `make flat-timing`, run r07 | open |
| Hold, 8 ps uncertainty | slack at least 0 | lane +9.6 ps, front end +8.9 ps, top +8.3 ps; flat -11.3 ps at FF | as above | open (flat) |
| Scan shift at 100 MHz | slack at least 0 | flat setup +5,937 ps, hold -1.9 ps (SS) and -11.3 ps (FF) | `make flat-timing`, r07 | open (hold) |
| Latency, west to east | at most 20 cycles | 20 | bench, workload run | met |
| Gate rate, short lists | 1,000 a kilocycle | 1,000 | bench, workload run | met |
| Merged entries, long lists | 32,000 a kilocycle | 32,000 | bench, workload run | met |
| West and east port budgets | 330 ps, 375 ps outside | in the constraints; met in the top's own final timing | flow final stage | met in the flow; sign-off's port check not yet run on the finals |
| Outline | about 2:1 west to east | 709.4 x 295.65 um, 2.4:1 | floorplan | open: the lanes came out 121 um tall against the plan's 146 |
| Starting utilization | lane 62%, front end 60% | 62%, 60% | flow settings, floorplan check | met |
| Channels between partitions | at most 12 um | all within 12 um | floorplan check | met |
| Layers | partitions to M6, top to M7, power on M8 and M9 | as specified | floorplan check | met |
| SLVT share | at most 35% of cells | 15.8% of the whole tile, at most 17.8% at a level (routed netlists, run r07) | `make vt-share` | met |
| Static IR drop | 0.5% in a partition, 2.5% at the top | not run | | open |
| Cells, synthesized | lane 120,000, front end 80,000, top 50,000 | 60,941, 51,962, 36,710 | run r01 | met |
| Coverage | 90% of lines and branches | passes | sign-off `coverage` | met |
| Mutants | 85% of 30, 70% of 20 in control | passes | sign-off `mutants`, run r05 | met |
| Equivalence of the last netlists | proved at every level | lane and top proved; front end not equal (`cmd_sites[105]` wrong) | `make eqcheck-LEVEL`, run r07 | open |
| Sign-off | SIGNOFF PASS at every level | no whole run yet | | open |

Level figures come from a run of `make ci` on a clean checkout of 1ab9fe7; the flat figures from the finals of that run; the bench figures from the workload vectors of 1b563e6. Placed setup
at the slow corner in that run: lane +30.6 ps, front end +28.7 ps, top +17.4 ps. The records in [runs/](runs/index.rst) give the details.

## Open work

- No whole `signoff run` has been made at any level yet, so IR drop, power, antennas, DRC, LVS, gate-level simulation,
  equivalence and structure have no sign-off figure. The project's four-state start, scan shift and SLVT share pass on the
  last netlists.
- The front end's routed netlist is not equal to its RTL: from the clock-tree stage on, the output buffers of
  `cmd_sites[105]` and `cmd_loc[197]` both hang on one net, the input of an inverter, so `cmd_sites[105]` carries a
  wrong value. Its placed netlist, and the
  lane's and the top's routed netlists, are proved equal. The cause in the clock-tree stage is not found yet, so the
  routed front end must not be used.
- The lane misses setup by 11.5 ps after the ECO. Flat timing misses at the tile's own ports (setup -26.3 ps, hold
  -11.3 ps), because flat the port budgets count from the mean arrival over every register of the tile.
- The outline is 2.4:1 instead of about 2:1.
- The RTL is not frozen yet.
- Found and not yet mended: timing repair leaves a few buffers without a load in each level; the workload's observe
  phase takes two cycles more than its 1,026 events; one mutant in the detection packing survives because no input
  can reach it.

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
| `make signoff` | Every level from the RTL to GDS, `signoff run` at each level (partitions first), the checks and flat timing |
| `signoff run signoff/NAME.toml` | Sign-off of one level (`fse_lane`, `fse_front`, `fse_tile`) |

`make ci` checks that the design descriptions and the generated vectors are up to date, runs the reference model's
tests and the tests of the project's own check scripts, runs sign-off's `lock`, `design`, `bench`, `coverage` and `mutants` checks
on the tile and `lock`, `design`, `bench` on each partition, takes the flow at full size at every level, runs sign-off's
early constraint check on each placed level, holds placed and routed slack, router DRC and unrouted nets to
`signoff/pending`, and proves each level's last netlist equal to its RTL.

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
| `signoff/` | Sign-off configuration of each level, the locked limits, and the pending list |
| `runs/` | The table of runs and a record of each run that decided something |
| `scripts/` | The project's own small scripts (design descriptions, slack check, SLVT share, scan shift) |
