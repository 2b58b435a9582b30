# Despina-EC

Despina-EC is the VP9 coefficient probability-update search and token encoder
of one encoder core. Pass 1 counts branch events for the 528 coefficient
contexts from the quantizer's tokens. A search then picks, for each of the
1,584 model nodes, the probability that minimizes the total bits, counting the
update flag and the subexponential delta. Pass 2 codes the compressed-header
updates and the replayed tokens with one boolean coder and streams the
bitstream out. It is hardened as one flat ASAP7 block, `despina_ec`, with
eight fakeram macros, for 1.06 GHz (943 ps) at SS.

![routed despina_ec, run p15, standard cells coloured by unit](runs/p15_units.png)

**State.** Main carries the four repairs of release 1.0 (the coder's raw byte
queue, the width of its 0xFF run counts, FRAME_BYTES cleared by START, and the
timing of the gated flip-flops in mode `shift`) and the ECO changes that their
layout needed. Run p15 (`runs/p15_repairs.rst`) built them from the RTL to
GDS with `make signoff NUM_CORES=12` in a clean clone, and the sign-off
command 1.6d gave **SIGNOFF FAIL**: the block is **not signed off**. It
missed setup by 1.0 ps at one endpoint, hold by up to 1.6 ps at two, and the
clock slew target at three clock pins, all around one clock buffer that the
ECO stage's first round placed for the output port registers; the third ECO
round that mends this is in the flow (commit d7bcd3f) but has not run. The
same buffer leaves the project's own clock skew check at 155.8 ps at SS
(limit 94 ps). These misses stand in `signoff/pending`. Apart from `record` (below), every other
check of the command passed, in mode `shift` with the gated flip-flops timed. Release 1.0 (commit a0ae323,
run p14) is the last signed-off release; it has the four faults that the
repairs mend.

Run p15 was built from commit 0bc1fce, with synthesis kept from the same
clone's start at commit d7b56d3 and the routed database from its start at
commit dd00f15, whose inputs to those stages are equal (the stamps compare
content). The hand-off views in `views/` are run p15's: they were committed
(commit 01a0a44) and pulled into the clone after `make handoff` wrote them and before
the sign-off command started, with the clone's Makefile kept at commit
0bc1fce, so `rebuilt` passed. The same sign-off run failed `record` as well,
since mode `shift` now times 36,631 endpoints where release 1.0 timed 29,334;
`runs/signoff.csv` was then written from run p15's database by a second
sign-off run with `--record`. Documents and records after commit
0bc1fce describe run p15; the flow of main adds only the third ECO round.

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
(`runs/p15_repairs.rst`); the outline is unchanged.

## Targets and results

Figures come from run p15 (commit 0bc1fce), built by `make signoff
NUM_CORES=12` with sign-off command 1.6d, except where a run is named. Run
records are in `runs/`.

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
| placed cells | about 50,000 | 61,753 in the final block; 50,784 without buffers and ties | sign-off placement, size | met |
| setup at SS, final | 0 | -1.0 ps at 1 of 14,691 endpoints (`s_tok_tvalid` to `enable_gate_106`); shift mode +268.9 ps | sign-off slack | open |
| hold at SS, TT and FF, final | 0 | -1.6 / -1.5 / -0.2 ps at the scan-in pins of `frame_done` and `m_bs_tlast`, in func and shift | sign-off slack | open |
| port registers around the mean arrival | 47.15 ps | 41.4 ps at SS | sign-off clocks | met |
| clock slew at TT | 60 ps | 75.7 ps at 3 of 6,841 clock pins (`frame_done`, `m_bs_tlast`, `m_bs_tvalid`) | sign-off clocks | open |
| clock skew per clock | 94 ps | 155.8 ps at SS (latest `frame_done`, behind `eco_port_1`), 59.4 ps at FF on `clk`; 5.0 / 6.1 ps on `cfg_clk` | `make check-clock-tree` | open |
| routing, DRC, LVS | clean | 0 opens, 0 shorts, 0 routing violations; DRC deck clean on the windows it ran on; LVS by tracing the GDS metal to the cell pins (the kit has no LVS deck), 0 opens and shorts | sign-off routing, drc, lvs | met |
| static IR drop | 3% a rail | VDD 1.46%, VSS 1.82% (workload); the search phase was not run again on run p15 (release 1.0: 1.68% / 2.09%) | sign-off ir | met |
| starting utilization | 46% | 46.67% with scan flops at the floorplan | `make check-utilization` | met |
| SLVT share | at most 28% of cells | 0.63% of 61,748 final cells | `scripts/vt_share.py` | met |
| flops behind a clock gate | at least 85% | 99.77% (6,825 of 6,841) | `scripts/gated_flops.py` | met |
| idle power ratio | at most 15% | 11.29% (idle 0.327 mW, workload 2.898 mW, final parasitics) | `make idle-power` | met |
| scan shift through every chain | all 16 chains, both data directions | 16 of 16 on the final netlist, 6,841 flops in 548 shift cycles | `make scan-shift` | met |
| four-state reset | no unknown control output | 35 of 35 checks on the final netlist | `make reset-sim` | met |
| timing models against the block | 6 ps a port figure | 438 of 438 at SS and FF; largest +3.5 ps (SS), +3.9 ps (FF) | `make handoff` | met |

Power in the workload window is 55.8 mW, almost all of it in the macros
(52.9 mW), whose figures rest on typical-only fakeram views and the
specification's estimates; the power table by phase in the integration notes
is release 1.0's.

## Open items

- Not signed off (`signoff/pending`): setup -1.0 ps at SS at one endpoint,
  hold -1.6 / -1.5 / -0.2 ps at SS / TT / FF at the scan-in pins of
  `frame_done` and `m_bs_tlast`, and clock slew 75.7 ps at TT at `frame_done`,
  `m_bs_tlast` and `m_bs_tvalid`; the own clock tree check reads 155.8 ps of
  `clk` skew at SS with `frame_done` latest. Cause, from run p15's ECO logs: the first
  ECO round delayed early port registers with clock buffers of their own, and
  `eco_port_1` drives three registers with a slew that its route left over the
  target; the second round makes no clock edits and its hold step gives an
  endpoint one buffer a round. The third ECO round (commit d7bcd3f) splits such
  a net and buffers the endpoints again; it has not run. A release run of the
  repairs from a clean checkout, with the views and record of that run, is
  still to come.
- Surviving mutant: the reset value of the output gate's enable. It lets one
  more edge through the output gate after a reset, when every register behind
  the gate is in its reset state with its enables low; the port traces of all
  12 bench runs are the same with and without it.
- The register port's unit bench (`tests/unit/run_register_port.sh`) fails
  every seed, on the RTL of release 1.0 as well (for example `keep_counts
  without start`): it no longer matches the register file. It is outside the
  sign-off bench and CI and stays in as a listed miss.
- The ECO stage routes only the nets it changes, but its route still takes
  about 45 to 60 minutes a round, since the router's first passes visit the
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
the ECO stage's two rounds); the release run p14 took 3 h 36 min from an empty
build folder to the end of the own checks, 2 h 27 min of it from the router's
start to the end of the ECO stage. In run p15 the first ECO round took 77 min and the second 70 min. `build/` may be a link to
a larger disk. Documents are in `doc/`: the specification, the interface, the
integration notes, the design review and the floorplan.
