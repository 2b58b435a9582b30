# Despina-EC

Despina-EC is the VP9 coefficient probability-update search and token encoder
of one encoder core. Pass 1 counts branch events for the 528 coefficient
contexts from the quantizer's tokens. A search then picks, for each of the
1,584 model nodes, the probability that minimizes the total bits, counting the
update flag and the subexponential delta. Pass 2 codes the compressed-header
updates and the replayed tokens with one boolean coder and streams the
bitstream out. It is hardened as one flat ASAP7 block, `despina_ec`, with
eight fakeram macros, for 1.06 GHz (943 ps) at SS.

![routed despina_ec, release 1.0 (runs p13 and p14), standard cells coloured by unit](runs/p13_units.png)

**Release 1.0** is commit a0ae323. Its release run, run p14
(`runs/p14_release.rst`), built a clean checkout of that commit with an empty
build folder by one `make signoff NUM_CORES=12`: the whole flow, the hand-off
views, one run of the sign-off command and the project's own checks. The
sign-off command 1.6d gave **SIGNOFF PASS** (29 passed; not applicable: lock,
which has no locked copy in a clone outside the project's workplace, frozen,
antenna, levels and faults), with the committed views equal to the rebuilt
ones and every recorded figure equal to `runs/signoff.csv`. Every own check of
the project passed in the same run, each with its test rejecting a bad input.
The block counts as signed off because both hold in that one run. The commits
after a0ae323 change only documents and run records.

Run p14 rebuilt run p13 (`runs/p13_closure.rst`) byte for byte at every
stage, from the synthesized netlist to the final database; only the GDS
headers' dates differ. Run p13 is therefore the record of how the block was
closed: clock tree leaves of at most 20 registers within 20 um, an ECO stage
that splits every clock net reading over 56 ps at TT, buffers the three
outputs with long last wires and keeps 10 ps of setup for its routes, and
a leakage recovery after timing closure. The clock tree picture is
`runs/p13_clock_tree.png`.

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
unchanged.

## Targets and results

Figures come from run p14, the release run of commit a0ae323 (RTL of commit
c54bee3), built from a clean checkout by `make signoff NUM_CORES=12` with
sign-off command 1.6d, except where a run is named. Its databases equal run
p13's. Run records are in `runs/`.

| target | limit | measured | source | state |
|---|---|---|---|---|
| output bit-exact against the model | all frames | 12 of 12 bench runs on RTL and on the final netlist | sign-off bench, gatesim | met |
| pass-1 rate | at most 2.0 cycles a beat | 20,000 / 10,000 = 2.0 | bench workload | met |
| search cycles | at most 4,800 | 4,774 (K = 11) | bench workload | met |
| decision latency | at most 32 cycles | 24 | bench workload | met |
| header and pass-2 rate | at most 2.0 cycles a bin | 53,362 / 26,681 = 2.0 | bench workload | met |
| coverage | 90% lines and branches | 99.66% lines, 99.26% branches | sign-off coverage | met |
| mutants | 85% caught | 29 of 30 (97%) and 20 of 20; 1 survivor listed below | sign-off mutants | met |
| RTL against the netlist | equal | 109 of 109 outputs and 6,915 of 6,919 registers proved, 4 on random runs | sign-off rtl | met |
| die area | at most 35,451 um2 | 35,450 um2 (die 182.358 x 194.400 um) | sign-off goals | met |
| placed cells | about 50,000 | 61,105 in the final block; 50,677 without buffers and ties | sign-off placement, size | met |
| setup at SS, final | 0 | +6.6 ps (-16.1 ps on the router's database) | sign-off slack | met |
| hold at FF and TT, final | 0 | +2.8 ps at FF, +13.4 ps at TT | sign-off slack | met |
| port registers around the mean arrival | 47.15 ps | 24.6 ps at SS | sign-off clocks | met |
| clock slew at TT | 60 ps | 42.1 ps, 0 of 6,770 register clock pins over | sign-off clocks | met |
| clock skew per clock | 94 ps | 88.4 ps at SS, 48.2 ps at FF on `clk` | `make check-clock-tree` | met |
| routing, DRC, LVS | clean | 0 opens, 0 shorts, 0 routing violations; DRC deck clean on the 76 of 380 windows it ran on; LVS by tracing the GDS metal to the cell pins (the kit has no LVS deck), 0 opens and shorts | sign-off routing, drc, lvs | met |
| static IR drop | 3% a rail | VDD 1.46%, VSS 1.82% (workload); VDD 1.68%, VSS 2.09% (search phase, the same check with `-D window=search` on run p14's final database) | sign-off ir | met |
| starting utilization | 46% | 46.57% with scan flops at the floorplan | `make check-utilization` | met |
| SLVT share | at most 28% of cells | 0.57% of 61,100 final cells | `scripts/vt_share.py` | met |
| flops behind a clock gate | at least 85% | 99.76% (6,754 of 6,770) | `scripts/gated_flops.py` | met |
| idle power ratio | at most 15% | 10.99% (idle 0.313 mW, workload 2.848 mW, final parasitics) | `make idle-power` | met |
| scan shift through every chain | all 16 chains, both data directions | 16 of 16 on the final netlist | `make scan-shift` | met |
| four-state reset | no unknown control output | 35 of 35 checks on the final netlist | `make reset-sim` | met |
| timing models against the block | 6 ps a port figure | 438 of 438 at SS and FF; largest +2.9 ps (SS), +2.6 ps (FF) | `make handoff` | met |

Power in the workload window is 55.8 mW, almost all of it in the macros,
whose figures rest on typical-only fakeram views and the specification's
estimates; the power table by phase is in the integration notes.

## Open items

- The ECO stage's first round left hold at -9.8 ps after its new cells were
  legalized and -8.5 ps after its route in run p13; the second round closed
  it with one buffer (+2.8 ps). Cause, traced after the run (run p13's
  record): splitting the output tree's 190 um leaf took the slow edge away
  from `enable_gate_33`, whose clock then arrived 31.7 ps earlier at FF; the
  scan-in paths from the frame-count registers behind it into the control
  tree fell from +10.3 to -21.65 ps at 22 endpoints, and the hold step puts
  only one buffer (about 12 ps) in front of each endpoint. Not changed in
  the flow: a hold step that buffers an endpoint until it meets its target
  would close this in one round.
- Two leaves of the tree still need the ECO stage's split after routing: the
  output tree's leaf that carries two clock gates 190 um apart
  (`enable_gate_12`, `enable_gate_33`, 74.4 ps at TT in run p13), and the
  alignment chain whose last buffer stands between the output port registers
  and `byte_taken` and `frame_done` (69.8 ps). Splitting such chains at the
  tree stage moved the SRAM hookups and raised the estimated skew at SS to
  98.0 ps, so it was not kept (run p13's record).
- The ECO stage routes only the nets it changes, but its route still takes
  about 45 minutes a round, since the router's first passes visit the whole
  die and its repair passes reroute about 570 clock and signal nets near the
  clock nets with a non-default spacing rule.
- Surviving mutant: the reset value of the output gate's enable. It lets one
  more edge through the output gate after a reset, when every register behind
  the gate is in its reset state with its enables low; the port traces of all
  12 bench runs are the same with and without it. The inverted `running`
  register of the boolean coder, which had survived and had been thought to
  act only before the first start, takes a bin only every second cycle after
  a held pass 2; the phase-access run now releases a held pass 2 one cycle
  apart twice and catches it.
- Figures that involve the SRAMs rest on typical-only fakeram views and on
  the specification's macro power figures, so they are estimates.
- What the sign-off command does not cover: its DRC deck ran on 76 of the
  die's 380 windows (`--seed` draws others), LVS traces the GDS's metal to
  the cells' pins because the kit has no LVS deck, the macros are black boxes
  in both, and 4 of 21,552 compare points of the RTL-to-netlist check
  (second-bin masks of the bin expander) rest on 20,000 random cycles.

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
the ECO stage's two rounds); the release run p14 took 3 h 36 min from an empty
build folder to the end of the own checks, 2 h 27 min of it from the router's
start to the end of the ECO stage. `build/` may be a link to
a larger disk. Documents are in `doc/`: the specification, the interface, the
integration notes, the design review and the floorplan.
