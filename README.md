# Despina-EC

Despina-EC is the VP9 coefficient probability-update search and token encoder
of one encoder core. Pass 1 counts branch events for the 528 coefficient
contexts from the quantizer's tokens. A search then picks, for each of the
1,584 model nodes, the probability that minimizes the total bits, counting the
update flag and the subexponential delta. Pass 2 codes the compressed-header
updates and the replayed tokens with one boolean coder and streams the
bitstream out. It is hardened as one flat ASAP7 block, `despina_ec`, with
eight fakeram macros, for 1.06 GHz (943 ps) at SS.

![routed despina_ec, run p16, standard cells coloured by unit](runs/p16_units.png)

**State.** Main carries the four repairs of release 1.0 (the coder's raw byte
queue, the width of its 0xFF run counts, FRAME_BYTES cleared by START, and the
timing of the gated flip-flops in mode `shift`) and the ECO changes that their
layout needed. Run p16 built them from the RTL to GDS with `make signoff
NUM_CORES=12` in a clean clone, and the sign-off command 1.6d gave **SIGNOFF
PASS** on its final database, in modes `func` and `shift` with every scan
flip-flop timed. One target of the specification that the command does not
measure is missed: the project's clock tree check reads 119.0 ps of `clk` skew
at SS (limit 94 ps), and stands in `signoff/pending`. Release 1.0 (commit
a0ae323, run p14) is the last release; it has the four faults that the
repairs mend.

Run p16 started from commit 65afb17; commit a635f98, which changes only the
ECO stage, was pulled into the clone while the router ran, so every stage ran
from the files of commit a635f98, and the databases up to the route equal run
p15's byte for byte. The first sign-off run in `make signoff` failed only on
what the starting commit held: run p15's views, which the command compared
before the new ones were committed (commit 30b87ff), and two rows of
`signoff/pending` that nothing failed under any more. With those rows removed
(commit 1f1d44a) the command ran again on the same databases and passed. The
clock tree check was then made to read the final extraction in place of
global-route estimates (commit fa4589d), which moved
its figure from 123.5 ps to 119.0 ps on the same database. The run record of
run p16 in `runs/` gives the stages, times and figures.

## RTL freeze

The RTL was frozen after the changes that run p8 called for: a copy of the
node multiples in each search lane (the worst setup path), sequencer enables
that cover their reset (free-running flops in idle), and constant or packed
registers that the RTL-to-netlist check can pair. The outline was derived at
46% of the synthesized area of the lane-copy netlist and is set by
`FROZEN_CORE` in the floorplan settings (commit a1751a0); the frozen RTL fills
46.2% of it. A later RTL change needs a reason from a report, a review or a
failing test, and is recorded in `runs/`. The clock gating was changed after
the freeze (commit c54bee3), with run p10's idle report as the reason and a
review of the changed section (design review, rows C1 to C7); the outline is
unchanged. The repairs of run p15 changed the coder, the output unit and the
sequencer after the freeze, each with a failing bench run as the reason
(run record of run p15); the outline is unchanged.

## Targets and results

Figures come from run p16 (commit a635f98), built by `make signoff
NUM_CORES=12` with sign-off command 1.6d, and from its second sign-off run,
except where a command or run is named. Run records are in `runs/`.

| target | limit | measured | source | state |
|---|---|---|---|---|
| output bit-exact against the model | all frames | 12 of 12 bench runs on RTL and on the final netlist | sign-off bench, gatesim | met |
| pass-1 rate | at most 2.0 cycles a beat | 20,000 / 10,000 = 2.0 | bench workload | met |
| search cycles | at most 4,800 | 4,774 (K = 11) | bench workload | met |
| decision latency | at most 32 cycles | 24 | bench workload | met |
| header and pass-2 rate | at most 2.0 cycles a bin | 53,362 / 26,681 = 2.0 | bench workload | met |
| coverage | 90% lines and branches | 99.66% lines, 99.26% branches | sign-off coverage | met |
| mutants | 85% caught | 29 of 30 (97%) and 20 of 20; 1 survivor listed below | sign-off mutants | met |
| RTL against the netlist | equal | 109 of 109 outputs and 6,986 of 6,990 registers proved, 4 on random runs | sign-off rtl | met |
| die area | at most 35,451 um2 | 35,450 um2 (die 182.358 x 194.400 um) | sign-off goals | met |
| placed cells | about 50,000 | 61,747 in the final block; 50,784 without buffers and ties | sign-off placement, size | met |
| setup at SS, final | 0 | +3.5 ps in func (a search lane's update cost), +269.1 ps in shift | sign-off slack | met |
| hold at FF, SS and TT, final | 0 | +7.9 / +18.6 / +15.5 ps, in func and shift | sign-off slack | met |
| port registers around the mean arrival | 47.15 ps | 41.5 ps at SS | sign-off clocks | met |
| clock slew at TT | 60 ps | 50.0 ps | sign-off clocks | met |
| clock skew per clock | 94 ps | 119.0 ps at SS, 86.2 ps at FF on `clk` (about a hundred output-unit registers some 70 ps early); 8.1 / 7.0 ps on `cfg_clk`; on the final extraction (commit fa4589d) | `make check-clock-tree` | open |
| routing, DRC, LVS | clean | 0 opens, 0 shorts, 0 routing violations; DRC deck clean on the windows it ran on; LVS by tracing the GDS metal to the cell pins (the kit has no LVS deck), 0 opens and shorts | sign-off routing, drc, lvs | met |
| static IR drop | 3% a rail | VDD 1.46%, VSS 1.82% (workload); VDD 1.69%, VSS 2.09% (search phase) | sign-off ir | met |
| starting utilization | 46% | 46.67% with scan flops at the floorplan | `make check-utilization` | met |
| SLVT share | at most 28% of cells | 0.63% of 61,742 final cells | `scripts/vt_share.py` | met |
| flops behind a clock gate | at least 85% | 99.77% (6,825 of 6,841) | `scripts/gated_flops.py` | met |
| idle power ratio | at most 15% | 11.34% (idle 0.328 mW, workload 2.896 mW, final parasitics) | `make idle-power` | met |
| scan shift through every chain | all 16 chains, both data directions | 16 of 16 on the final netlist, 6,841 flops in 548 shift cycles | `make scan-shift` | met |
| four-state reset | no unknown control output | 35 of 35 checks on the final netlist | `make reset-sim` | met |
| timing models against the block | 6 ps a port figure | 438 of 438 at SS and FF; largest +3.5 ps (SS), +3.9 ps (FF) | `make handoff` | met |

Power in the workload window is 55.8 mW, almost all of it in the macros
(52.9 mW), whose figures rest on typical-only fakeram views and the
specification's estimates; the search phase draws 75.3 mW (61.2 mW macros).
The integration notes give the power table by phase.

## Open items

- Clock skew (`signoff/pending`): the clock tree check reads 119.0 ps of
  `clk` skew at SS on run p16's final extraction (limit 94 ps). About a
  hundred registers of the output unit (`pack_word`, `pack_fill`) arrive near
  512 ps, some 70 ps ahead of the mean of 582.5 ps, and the latest register
  at 618.6 ps; the sign-off command's skew figure over the flip-flops is
  106.2 ps. Closing it needs the tree stage to bring the output unit's branch
  later, and a new route. Figures of this check before commit fa4589d,
  release 1.0's 88.4 ps among them, were read on global-route estimates.
- `make signoff` in run p16's clone ended with an error, since the first
  sign-off run met the views and pending rows of its starting commit; the
  second run on the same databases passed. No clean checkout of a commit that
  already holds run p16's views and record has been built.
- Surviving mutant: the reset value of the output gate's enable. It lets one
  more edge through the output gate after a reset, when every register behind
  the gate is in its reset state with its enables low; the port traces of all
  12 bench runs are the same with and without it.
- The register port's unit bench (`tests/unit/run_register_port.sh`) fails
  every seed, on the RTL of release 1.0 as well (for example `keep_counts
  without start`): it no longer matches the register file. It is outside the
  sign-off bench and CI and stays in as a listed miss.
- The ECO stage routes only the nets it changes, but its route still takes
  about 45 to 75 minutes a round (run p16: 75 and 58 minutes), since the router's first passes visit the
  whole die and its repair passes reroute nets near the clock nets with a
  non-default spacing rule.
- Figures that involve the SRAMs rest on typical-only fakeram views and on
  the specification's macro power figures, so they are estimates.
- What the sign-off command does not cover: its DRC deck ran on 76 of the
  die's 380 windows (`--seed` draws others), LVS traces the GDS's metal to
  the cells' pins because the kit has no LVS deck, the macros are black boxes
  in both, and 4 of 21,765 compare points of the RTL-to-netlist check
  rest on random cycles.
- No ECO script or metal patch of release 1.0's database is left unused: the
  repairs were built from the RTL, and the ECO stage (`flow/eco.tcl`) is part
  of the flow at every commit.

## Use

The tools are the machine's: Yosys (with `read_slang`), Verilator, Icarus
Verilog, OpenROAD and OpenROAD-flow-scripts with its asap7 platform, Python 3,
and the sign-off command `signoff`, which the project needs and does not
contain.

| command | does |
|---|---|
| `make ci` | the test command: lock, design and bench checks, mutants and coverage, the model's tests, the four-state reset simulation, synthesis to placement, the placement, floorplan and utilization checks, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan and placement into `build/despina_ec/` |
| `make eco` | the timing ECO and leakage recovery on the routed block (`flow/eco.tcl`) |
| `make signoff` | the whole flow to GDS, the hand-off views, the sign-off run and the project's own checks of the final block |
| `make handoff` | GDS, LEF abstract, Liberty at SS and FF with their check against the block, netlist, SPEF and the constraints of each mode; the committed LEF and Liberty are in `views/` |
| `make picture` | the layout picture by unit and the clock tree picture |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases/` |

A full `make signoff NUM_CORES=12` runs three detailed routes (the flow's and
the ECO stage's two rounds), and a fourth where the second round leaves setup,
hold or clock slew short. In run p16 the route ended 1 h 40 min after the
start, the two ECO rounds took 75 and 58 minutes, and the views were written
4 h 3 min after the start; the sign-off run and the own checks take about
another hour. `build/` may be a link to
a larger disk. Documents are in `doc/`: the specification, the interface, the
integration notes, the design review and the floorplan.
