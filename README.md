# Despina-EC

Despina-EC is the VP9 coefficient probability-update search and token encoder
of one encoder core. Pass 1 counts branch events for the 528 coefficient
contexts from the quantizer's tokens. A search then picks, for each of the
1,584 model nodes, the probability that minimizes the total bits, counting the
update flag and the subexponential delta. Pass 2 codes the compressed-header
updates and the replayed tokens with one boolean coder and streams the
bitstream out. It is hardened as one flat ASAP7 block, `despina_ec`, with
eight fakeram macros, for 1.06 GHz (943 ps) at SS.

![routed despina_ec, run p10](runs/p10_final.png)

The sign-off command passes: `signoff run signoff/despina_ec.toml` (1.6d,
every mode and corner) on the final database of run p10 ended with
**SIGNOFF PASS** (29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults). The block is still **not signed off by the project's own checks**:
the idle power ratio and the clock skew stay open in `signoff/pending`. The RTL
is frozen at commit 4f8ce1e, and the outline with it (core 178.038 x 190.080
um, die 182.358 x 194.400 um). Run p10 built the frozen RTL to GDS again from
the committed files, with a timing ECO on the routed block that closed setup,
hold and port skew.

## RTL freeze

The RTL was frozen after the changes that run p8 called for: a copy of the
node multiples in each search lane (the worst setup path), sequencer enables
that cover their reset (free-running flops in idle), and constant or packed
registers that the RTL-to-netlist check can pair. The outline was derived at
46% of the synthesized area of the lane-copy netlist and is set by
`FROZEN_CORE` in the floorplan settings (commit a1751a0); the frozen RTL fills
46.2% of it. A later RTL change needs a reason from a report, a review or a
failing test, and is recorded in `runs/`.

## Targets and results

Figures come from commit f71816e (RTL 4f8ce1e), built from the committed files
by make stage by stage with its ECO stage (run p10), sign-off command 1.6d,
except where a run is named. Run records are in `runs/`.

| target | limit | measured | source | state |
|---|---|---|---|---|
| output bit-exact against the model | all frames | 12 of 12 bench runs on RTL and on the final netlist | sign-off bench, gatesim | met |
| pass-1 rate | at most 2.0 cycles a beat | 20,000 / 10,000 = 2.0 | bench workload | met |
| search cycles | at most 6,400 | 4,774 (K = 11) | bench workload | met |
| decision latency | at most 32 cycles | 24 | bench workload | met |
| header and pass-2 rate | at most 2.0 cycles a bin | 53,362 / 26,681 = 2.0 | bench workload | met |
| coverage | 90% lines and branches | 99.66% lines, 99.26% branches | sign-off coverage | met |
| mutants | 85% caught | 28 of 30 (93%) and 20 of 20; 2 survivors listed below | sign-off mutants | met |
| RTL against the netlist | equal | 109 of 109 outputs and 6,909 of 6,913 registers proved, 4 on random runs | sign-off rtl | met |
| placed cells | about 50,000 | 53,888 placed, 59,203 final | run p10 | met |
| setup at SS, `clk` 943 ps, placed | WNS within 47 ps (5%) | -23.1 ps | run p9, repeated in run p10 | met |
| setup at SS, final | 0 | +7.9 ps (after the ECO stage; -9.6 ps on the router's database) | sign-off slack | met |
| hold at FF and TT, final | 0 | +2.7 ps at FF (after the ECO stage; -4.1 ps before) | sign-off slack | met |
| port registers around the mean arrival | 47.15 ps | 42.6 ps at SS (49.5 ps before the ECO stage) | sign-off clocks | met |
| clock skew per clock | 94 ps | 210.7 ps at SS, 109.5 ps at FF on `clk` | `make check-clock-tree` | open |
| routing, DRC, LVS | clean | 0 opens, 0 shorts, 0 DRC violations, LVS equal | sign-off routing, drc, lvs | met |
| static IR drop | 3% a rail | VDD 1.64%, VSS 2.04% (workload); VDD 1.68%, VSS 2.08% (search phase) | sign-off ir | met |
| starting utilization | 46% | outline frozen at 46% of the lane-copy netlist; 46.76% with scan flops at the floorplan | `make check-utilization` | met |
| SLVT share | at most 28% of cells | 6.97% of 59,203 final cells | `scripts/vt_share.py` | met |
| flops behind a clock gate | at least 85% | 98.38% of 6,776, final | `scripts/gated_flops.py` | met |
| idle power ratio | at most 15% | 44.1% (idle 1.362 mW, workload 3.089 mW, final parasitics) | `make idle-power` | open |
| scan shift through every chain | all 16 chains, both data directions | 16 of 16 on the final netlist | `make scan-shift` | met |
| four-state reset | no unknown control output | 35 of 35 checks on the final netlist | `make reset-sim` | met |

Power in the workload window is 58.3 mW, almost all of it in the macros,
whose figures rest on typical-only fakeram views and the specification's
estimates; in the search phase it is 75.0 mW.

## Open items

- The tree's skew on `clk` is 210.7 ps at SS (109.5 ps at FF) against the 94 ps limit. The
  port-register step, which feeds some gates from other tree nets, has not
  been weighed against it.
- Idle power is 44.1% of the workload against 15% (run p10). Three attempts are recorded: synthesis
  without SLVT and a weak tree root (run p7, timing lost), sequencer enables
  that put the free-running flops behind gates (98.38% gated; 51.4% to 43.9%
  with the frozen RTL, run p9), and a slack-driven swap to slower flavours
  (run p9, 7% of the leakage). Leakage at SS and the ungated top of the clock
  tree alone exceed the limit. The target stays open with its best figure.
- The ECO stage routes the whole block again (about 45 minutes at 10
  threads), since the detailed router did not keep the other nets' wires when
  only the touched nets were cleared; the cause of that was not traced.
- Surviving mutants: the reset value of the output gate's enable, and an
  inverted test enable on the search gate. Both change only which clock gates
  are open: the outputs of the reset, stall and handshake runs were traced
  cycle by cycle and are the same with and without them. A check of the root
  gates' edges catches both, but the bench may not look inside the design, so
  it is not in the bench.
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
| `make eco` | the timing ECO on the routed block (`flow/eco.tcl`) |
| `make signoff` | the whole flow to GDS, the sign-off run and the project's own checks of the final block |
| `make handoff` | GDS, abstract, Liberty at SS and FF, netlist, SPEF and constraints |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases/` |

A full `make signoff` takes about two and a half hours on 10 to 12 threads,
most of it in the two detailed routes (the flow's and the ECO stage's). `build/` may be a link to a larger disk. Documents are in
`doc/`: the specification, the interface, the design review and the
floorplan.
