# MORAY-FSE

MORAY-FSE is the concurrent fault simulation tile of a logic-simulation accelerator, in ASAP7 at 1.2 GHz. It takes
one 256-bit gate event a cycle at its west edge, evaluates the good machine once per gate, keeps for every gate a
sorted list of the faulty machines whose value differs from the good one, drops faults that converge or are already
detected, and sends gate results and detections out of its east edge. It holds 64 SRAM macros in two hardened
partition types, the front end (`fse_front`, the gate directory and good-machine evaluation) and the fault-list lane
(`fse_lane`, placed four times), under a top level (`fse_tile`).

![Routed tile, run r19](runs/tile.png)

**Layout of run r19, commit 5ec13b7. SIGNOFF PASS at every level, each level in a run of its own.** This layout
builds revision 1 (the DETECTED register and ID revision 1, specification, section Revision 1) with the flow from the
RTL at every level. Shift times `scan_en` from its pin at every level, and the chip must give the tile bumps at most
40 um apart on each rail (specification, section Power and IR drop). The lane and the front end each gave SIGNOFF
PASS in a whole sign-off run of r16, and their layouts are unchanged since. The tile's whole sign-off of r19's
layout gave SIGNOFF PASS in run r20. In the tile, the front end's M8 supply straps are carried west over the west
strip onto the strip's own M9 straps, which took the top's drop from 2.43% and 2.82% (r16) to 1.73% and 1.65%, and
global route repairs slew with a margin, which r18's whole run had missed by 1.7 ps at 24 scan-enable pins. The
project's checks, flat timing in both modes, the clock report and the drop sum pass on this layout. The single
clean-checkout `make signoff` that signs the design off as a release has not run, so release 1.1 (commit 5e7831f)
stays the last release. The table gives each target with its figure and the run that made it.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Setup at 1.2 GHz, SS, 25 ps uncertainty, 5% OCV | slack at least 0 | lane +0.42 ps, front end +10.3 ps (r16), top +4.9 ps; flat +0.1 ps | sign-off `slack` (r20), `make flat-timing` (r19) | met |
| Hold, 8 ps uncertainty | slack at least 0 | lane +10.2 ps (FF), front end +2.7 ps (TT) (r16), top +11.2 ps (FF); flat +10.4 ps (FF) | as above | met |
| Scan shift at 100 MHz, `scan_en` 2.5 ns outside | slack at least 0 | `scan_en` to every scan flop and clock gate, setup at SS: +3,568 ps (lane), +3,543 ps (front end) (r16), +4,646 ps (top); flat setup +4,610.3 ps, hold +36.3 ps (FF) from `scan_en` | sign-off `slack` in shift (r20), `make flat-timing` (r19) | met |
| Latency, west to east | at most 20 cycles to the result of a gate without detection words (with k of them, 21 + k) | 20 | bench, workload run, r16 | met |
| Gate rate, short lists | 1,000 a kilocycle | 1,000 | as above | met |
| Merged entries, long lists | 32,000 a kilocycle | 32,000 | as above | met |
| West and east port budgets | 330 ps, 375 ps outside | the top's own sign-off passes them, and flat timing meets them with every level's parasitics | sign-off `slack` (r20), `make flat-timing` (r19) | met |
| Outline | about 2:1 west to east | 650.32 x 333.18 um, 1.95:1 | floorplan check, sign-off `goals`, r20 | met |
| Starting utilization | lane 62%, front end 60% | 61.8%, 59.9% | floorplan check | met |
| Die area at RTL freeze | lane 27,000, front end 37,500, tile 218,000 um2 | 26,957, 37,324, 216,674 um2 | sign-off `goals`, r16 and r20 | met |
| Channels between partitions | at most 12 um | all within 12 um | floorplan check | met |
| Layers | partitions to M6, top to M7, power on M8 and M9 | partitions to M6; the top's signals to M7, its mesh on M8 and M9, with M5 and M6 straps in its own rows and M7 strap pairs over each partition | floorplan check, sign-off `routing` | met |
| SLVT share | at most 35% of cells | 14.9% of the whole tile, at most 16.7% at a level | `make vt-share`, r19 | met |
| Static IR drop, bumps 40 um apart | 0.5% in a partition, 2.5% at the top, 3% per rail | lane 0.47% and 0.42%, front end 0.46% and 0.36% (r16), top 1.73% and 1.65%; sums through a lane 2.20% and 2.07% | sign-off `ir`, `make ir-budget`, r20 | met |
| Cells, synthesized | lane 120,000, front end 80,000, top 50,000 | 60,521, 52,260, and the top within its 50,000 (size passes) | sign-off `size`, r16 and r20 | met |
| Coverage | 90% of lines and branches | lane 100% and 99.7%, front end 100% and 100% (r16), top 100% and 99.8% | sign-off `coverage`, r20 | met |
| Mutants | 85% of 30, 70% of 20 in control | lane 28 and 19, front end 28 and 18 (r16; the lane 29 and 19 with the release bars in r20), top 29 and 20, its one survivor the unreachable packer compare of record r13 | sign-off `mutants`, r16 and r20 | met |
| Equivalence of the last netlists | proved at every level | proved at every level | sign-off `equiv` and `rtl` (r20), `make checks` (r19) | met |
| Full scan | every flop on a chain | 14,623 flops in the top, 18,085 in the front end, 14,628 in each lane; all 24 chains shift | `make checks`, r19 | met |
| DRC and LVS | clean | clean at every level on the deck's sampled windows, LVS passes at every level | sign-off `drc`, `lvs`, r16 and r20 | met |
| Sign-off | SIGNOFF PASS at every level | lane and front end PASS with 28 checks (r16), and with 29 under the release bars (r20); top PASS with 29 (r20); no single clean-checkout `make signoff` has run on this layout | `signoff run` at each level, r16 and r20 | met at each level; the clean-checkout run is open |

The partitions' figures come from run r16 on commit 06041f9. The tile's come from commit 5ec13b7, from the flow and
the project's checks of run r19 and the whole sign-off of that build in run r20. `runs/signoff.csv` holds every
level's sign-off figures.
[runs/](runs/index.rst) has the records. The SRAM macros have a typical view only, so every figure on a path to or
from a macro, and the power and drop, are estimates.

## Earlier releases

| Release | Commit | Run | What it is |
|---|---|---|---|
| 1.0 | 87ad462 | r12 | Revision 0. A clean-checkout `make signoff SIGNOFF_FLAGS="--release -j 12"` gave SIGNOFF PASS at every level with the release bars. |
| 1.1 | 5e7831f | r15 | Revision 1 as an ECO on release 1.0's routed tile, with its own sign-off configuration and goals. Its clean-checkout release run gave SIGNOFF PASS at every level. |

The ECO's scripts and patches stay in [eco/](eco/) with its sign-off configuration (`signoff/fse_tile_eco.toml`).
They are outside the build and CI, and run at commit 0f25088, where release 1.1's sources are still unpatched. Both
releases timed `scan_en` in neither mode and were analysed for bumps 40 um apart only.

## RTL freeze

The RTL is frozen at commit 8f9847d. The outline that the starting utilizations give for it is derived in the
specification, section Outline at RTL freeze: a lane of 189.81 x 142.02 um, a front end of 195.80 x 190.62 um and a
tile of 650.21 x 333.18 um. A later RTL change needs a reason from a report, a review or a failing test. The one
since then is revision 1 (specification, section Revision 1), in the tree from commit 3c745ad.

## Open work

- Thin margins: the lane's setup at sign-off is +0.42 ps, the front end's hold +2.7 ps (TT), flat setup +0.1 ps, and
  the front end's port register skew 41.2 ps against its limit of 41.65 ps. The front end's input hold rests on one
  buffer that the flow's ECO stage puts in front of an input register, because sign-off picks another reference
  register for the input budgets than the flow does (record r11). The same difference made sign-off read up to 15 ps
  less hold on `scan_en` than the flow (record r16), so the ECO stage keeps a margin of 25 ps there. The deeper fix
  is a flow whose extraction and reference register match sign-off's, so that no level needs a margin of its own.
- The tile's inputs keep a flow-only hold margin of 12 ps, but on run r19's layout the registers behind them lie
  13.0 ps (FF) lower in the flat tile than in the tile alone (`make clock-report`), against 8.5 ps in r16, so the
  margin depends on the layout and is now short by 1.0 ps. Flat hold still passes (+10.4 ps at FF).
- The chip must give the tile bumps at most 40 um apart on each rail. At 50 um the top's drop reads 6.64% on `VSS`
  (record r16). A stronger top mesh was not tried.
- Mutants that survive have a test or a written argument in records r09_mutants and r16. The lane's mutant 2
  (`fse_compact.sv`, line 89), a survivor in r16, was proved equivalent by the command in the release-bar run of
  r20. The lane's one missed branch, the word-count saturation in `fse_compact.sv` (line 123), is
  reached by no vector and by reading by no input, since a merged list holds at most 257 words (record r16). The
  two-word write choice's pending-register hits in the detection stage are reached by no run.
- Each RTL unit with assertions carries the same few lines that start its checks after the first reset. They were
  added before the freeze and are left as they are.
- In the scripts, the port-register tracing is written twice (the front end's pin script and the clock tree stage),
  the ECO stage's input hold and scan-enable steps keep their own port lists beside the SDC's, and nothing in CI keeps
  router-only commands out of the layout scripts.
- Sign-off's DRC deck runs on a sample of each die's windows; the windows outside the sample were not checked in any
  run. The tile's abstract carries 11 short `VDD` pieces on M9 in the channel east of the front end. The grid
  builder's channel repair adds them, because the lanes' halo begins 0.19 um west of the nearest `VDD` M9 strap, and
  they join no partition grid (record r13). Release 1.1's ECO removed them; the flow leaves them.
- The tile's worst slew is 0.3198 ns against 0.32 ns, at a scan-enable pin of a detection queue in the east strip
  (run r20). The flow's extraction reads slightly faster edges than sign-off's, so the tile, like the lane, repairs
  slew with a 10% margin at global route, and that margin leaves 0.2 ps by sign-off's figure (record
  r19_tile_slew_margin).
- No single `make signoff` ran from a clean checkout on this layout, and the release bars were applied to the
  partitions alone. Each level gave SIGNOFF PASS in a run of its own, the partitions in r16 (and with the release
  bars in r20) and the tile in r20. The tile's run took 3 hours 15 minutes at 14 cores, and its DRC step needs about
  30 GB (run r18). A clean clone of commit 3356df1, with r16's partition builds copied in, rebuilt r20's tile from
  synthesis with the same SHA-256 for its netlists, DEF, GDS and SPEF. For r16, a clean clone of commit d533e2c
  rebuilt every level's databases and views with the same SHA-256 as the judged build.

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
| `make signoff` | Every level from the RTL to GDS, `signoff run` at each level (partitions first), the checks, flat timing, the clock report and the drop sum; `SIGNOFF_FLAGS="--release -j 12"` applies the release bars at 12 cores a run |
| `make clock-report` | Each level's insertion delay and the flat skew between the top's and the partitions' port registers |
| `make ir-budget` | Each partition's worst drop plus the tile's, against 3% on each rail |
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
| `eco/` | Release 1.1's ECO of revision 1 (patches, logic patch script, ECO stage), outside the build; it runs at commit 0f25088 |
| `signoff/` | Sign-off configuration of each level, the locked limits, the tile's bump map and the pending list; `fse_tile_eco*.toml` are release 1.1's |
| `runs/` | The table of runs and a record of each run that decided something |
| `scripts/` | The project's own small scripts (design descriptions, slack check, SLVT share, scan shift) |
