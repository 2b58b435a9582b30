# Despina-EC

Despina-EC is the VP9 coefficient probability-update search and token encoder
of one encoder core. Pass 1 counts branch events for the 528 coefficient
contexts from the quantizer's tokens. A search then picks, for each of the
1,584 model nodes, the probability that minimizes the total bits, counting the
update flag and the subexponential delta. Pass 2 codes the compressed-header
updates and the replayed tokens with one boolean coder and streams the
bitstream out. It is hardened as one flat ASAP7 block, `despina_ec`, with
eight fakeram macros, for 1.06 GHz (943 ps) at SS.

![routed despina_ec, run p11, standard cells coloured by unit](runs/p11_units.png)

Run p11 (flow and RTL of commit 909191d, released views of commit 32f070d) is
the current block. It gates the top of both clock trees, maps to RVT and LVT
with SLVT only where a setup repair needs it, aligns the tree below the gates,
and routes its ECO incrementally. The sign-off command (1.6d, every mode and
corner) passed 28 checks and failed one, **clocks**: the clock slew at TT is
63.9 ps against 60 ps at 6 of 6,770 clock pins, all on one leaf net. With that
miss listed in `signoff/pending`, a second run ended **SIGNOFF OPEN** (29 passed; open: clocks). The block is
therefore **not signed off**, and release 1.0 is not declared. Every own check of the project passed, the idle
ratio (11.17%) and the clock skew (92.3 ps) included, except the check of the
Liberty models, which misses on one port (`timing_models` in `signoff/pending`).
The clock tree is drawn in `runs/p11_clock_tree.png`.

Run p12 (`runs/p12_release_attempt.rst`) was started as the release run from
a clean checkout, changed its ECO stage on the way and ended **SIGNOFF FAIL**.
Its placement, tree and route came out byte for byte equal in two clean
clones. Its tree still left leaves near the TT slew limit, the ECO stage's
first clock slew repair made two of them worse (86.7 ps), setup missed by
7.4 ps after the ECO, and the new buffers at three output pins were connected
so that the netlist has two drivers on each of those ports. The same buffers
brought the Liberty models within 2.8 ps of the block. The ECO stage now
splits such leaves, connects the output buffers correctly and runs in two
rounds (commits eb062d4 to 05df99f); that flow has not been run end to end.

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

Figures come from run p11: RTL and flow of commit 909191d, built stage by stage
by make in one build folder, sign-off command 1.6d, except where a run is named.
Run records are in `runs/`.

| target | limit | measured | source | state |
|---|---|---|---|---|
| output bit-exact against the model | all frames | 12 of 12 bench runs on RTL and on the final netlist | sign-off bench, gatesim | met |
| pass-1 rate | at most 2.0 cycles a beat | 20,000 / 10,000 = 2.0 | bench workload | met |
| search cycles | at most 4,800 | 4,774 (K = 11) | bench workload | met |
| decision latency | at most 32 cycles | 24 | bench workload | met |
| header and pass-2 rate | at most 2.0 cycles a bin | 53,362 / 26,681 = 2.0 | bench workload | met |
| coverage | 90% lines and branches | 99.66% lines, 99.26% branches | sign-off coverage | met |
| mutants | 85% caught | 29 of 30 (97%) and 20 of 20 with the bench of commit 0d01070 (`signoff run --only lock,design,bench,coverage,mutants`); 1 survivor listed below | sign-off mutants | met |
| RTL against the netlist | equal | 109 of 109 outputs and 6,915 of 6,919 registers proved, 4 on random runs | sign-off rtl | met |
| die area | at most 35,451 um2 | 35,450 um2 (die 182.358 x 194.400 um) | sign-off goals | met |
| placed cells | about 50,000 | 55,413 placed, 61,028 final | run p11 | met |
| setup at SS, final | 0 | +2.6 ps (-10.1 ps on the router's database) | sign-off slack | met |
| hold at FF and TT, final | 0 | +5.1 ps at FF | sign-off slack | met |
| port registers around the mean arrival | 47.15 ps | 32.0 ps at SS | sign-off clocks | met |
| clock slew at TT | 60 ps | 63.9 ps at 6 of 6,770 clock pins | sign-off clocks | open |
| clock skew per clock | 94 ps | 92.3 ps at SS, 48.9 ps at FF on `clk` (83.7 and 46.3 ps with the final SPEF) | `make check-clock-tree` | met |
| routing, DRC, LVS | clean | 0 opens, 0 shorts, 0 DRC violations, LVS equal | sign-off routing, drc, lvs | met |
| static IR drop | 3% a rail | VDD 1.46%, VSS 1.82% (workload); VDD 1.68%, VSS 2.09% (search phase) | sign-off ir | met |
| starting utilization | 46% | 46.57% with scan flops at the floorplan | `make check-utilization` | met |
| SLVT share | at most 28% of cells | 0.63% of 61,028 final cells | `scripts/vt_share.py` | met |
| flops behind a clock gate | at least 85% | 99.76% (6,754 of 6,770) | `scripts/gated_flops.py` | met |
| idle power ratio | at most 15% | 11.17% (idle 0.320 mW, workload 2.868 mW, final parasitics) | `make idle-power` | met |
| scan shift through every chain | all 16 chains, both data directions | 16 of 16 on the final netlist | `make scan-shift` | met |
| four-state reset | no unknown control output | 35 of 35 checks on the final netlist | `make reset-sim` | met |
| timing models against the block | 6 ps a port figure | 437 of 438 at SS and FF; `scan_out[0]` setup +9.0 ps (SS), +11.9 ps (FF) | `make handoff` | open |

Power in the workload window is 55.8 mW, almost all of it in the macros,
whose figures rest on typical-only fakeram views and the specification's
estimates; the power table by phase is in the integration notes.

## Open items

- Release 1.0 is not declared. No clean-checkout `make signoff` of one
  commit has reached the sign-off command with the committed flow.
- Clock slew at TT: 63.9 ps against 60 ps at 6 clock pins of one leaf net of
  the output gate's tree (run p11). Commit 8aa9337 keeps each alignment
  chain's last buffer at the centre of its loads, but run p12's tree still
  had leaves of 30 loads over 83 um and one of 9 loads over 96 um near the
  limit. The ECO stage's first repair moved such a leaf's buffer to the middle
  of its loads, and after the router two leaves read up to 86.7 ps. The
  committed ECO stage splits each leaf over 56 ps at TT with a copy of its
  buffer instead, as it did on the one leaf that run p12 split (61.4 ps to
  under 56 ps). Leaves of that size are the cause, so the tree's own cluster
  diameter is the next place to fix it.
- The ECO stage's clock edits are timed with the edited nets' old wires, and
  run p12's first round left setup at -6.7 ps and hold at -7.3 ps after its
  route. The second round on its database closed hold (+4.7 ps) and left setup
  at -7.4 ps, because its 27 hold buffers and their route took setup from
  +6.3 ps to -7.4 ps after its flavour swaps.
- The Liberty models' `scan_out[0]` setup figure differs from the block's by
  9.0 ps at SS and 11.9 ps at FF, against a 6 ps tolerance (run p11). The
  cause is a 159 um wire from the port buffer, which stands beside its
  register in the register port, to the pin (71.6 ps of wire delay at SS).
  The ECO stage now puts a buffer at the pin of each output whose last wire
  runs over 100 um (`s_tok_tready`, `scan_out[0]`, `scan_out[1]` in run p12);
  on run p12's final database the check then passed at both corners, the
  largest difference +2.8 ps (SS) and +2.6 ps (FF). Run p12 connected those
  buffers so that each port had two drivers in the netlist, which failed every
  netlist check; commit 05df99f connects them correctly and was not routed.
  Run p12 is not the released block, so the row stays open.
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
the ECO stage's two rounds), which took most of run p12's four hours, part of
them with a second clone running beside it. `build/` may be a link to
a larger disk. Documents are in `doc/`: the specification, the interface, the
integration notes, the design review and the floorplan.
