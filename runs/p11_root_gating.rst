p11: clock gates at the tree root, RVT base and an incremental ECO
===================================================================

Run p10 passed the sign-off command, but its idle standard-cell power was 44.1%
of the workload's and the ``clk`` skew 210.7 ps at SS. Its idle report
(``make idle-power`` with the breakdown added in this run) gave the causes:

==============================  ========
idle, run p10 (mW at SS)        
==============================  ========
root net and root gates         0.687
always-on flops                 0.075
tree below the gates            0.016
flops below the gates           0.023
repair and hold buffers         0.084
combinational logic             0.477
total                           1.362
leakage, SLVT (8,952 cells)     0.420
leakage, LVT (7,943 cells)      0.058
leakage, RVT                    0.123
==============================  ========

The flavour counts of this table include the fill cells of each flavour,
which leak nothing; the checker counted them in until this run. The ungated
top of the tree, with the tree builder's latency pads, 54 fine-grained gates
and 110 flops on the free clock, and the SLVT cells were the two large items.

RTL change
----------

The RTL frozen at commit 4f8ce1e was changed for the clock structure, with run
p10's idle report as the reason (commit c54bee3). Three gates were added: the
sequencer, register file and token input behind ``u_gate_control``, the three
table memories behind ``u_gate_table``, and the ``cfg_clk`` handshake registers
behind ``u_gate_config``. Only 16 flops now see every edge (6 on ``clk``, 10 on
``cfg_clk``). The changed Clock gating section was reviewed first (design
review, rows C1 to C7). The bench passed 16 of 16 items, coverage 99.66% of
lines and 99.26% of branches, mutants 28 of 30 and 20 of 20. The outline is
unchanged.

Flavours
--------

Synthesis maps to RVT and LVT only (SLVT in the dont-use list), which gave
49,485 RVT and 5,044 LVT cells. The placed block then missed setup by far
more than run p9's -23.1 ps::

    mode func
    setup wns -180.6 ps
    setup tns -40880.5 ps
    hold wns 22.6 ps

The worst paths run from a count bank's read data through the branch sums to
``branch_one`` and ``branch_zero``, 19 logic stages of RVT and LVT. SLVT is
open to the setup repair after the tree alone, which changes only failing
paths: it moved 1,001 cells to SLVT and left -7.2 ps. The repair after global
routing and the hold repairs use RVT and LVT only.

Clock tree
----------

``flow/clock.tcl`` places the six root gates at the flops' centroid, and
``flow/gate_tree.tcl`` rebuilds the top of the tree after the tree builder::

    gates: 6 root gates and 6 always-on flops on clknet_0_clk, 30 buffers above them removed
    gates: round first, 173 groups, target 606.1 ps, 169 groups delayed by 491 buffers
    gates: u_gate_table.u_icg clocks no flop, chain end 258.1 ps against 606.1, 11 delay buffers added
    gates: round second, 173 groups, target 608.5 ps, 93 groups delayed by 95 buffers

Grouping the flops by their nearest gate was the second attempt. The first
aligned each root gate's branch as a whole (run p11a below) and left 116.4 ps
of skew at SS, because the groups inside a branch spread from 523 to 622 ps
while each group's own spread was a few picoseconds.

========================  ===============  ===============  =================
tree (SS, estimated from  run p10          p11a: branches   p11: groups
placement)                                 aligned          aligned, lead 25
========================  ===============  ===============  =================
flops, min to max         577.6 to 788.4   522.0 to 622.0   583.3 to 634.7
SRAM clock pins           603.0 to 675.4   505.5 to 549.3   562.9 to 598.6
skew SS / FF              210.7 / 109.5    116.4 / 77.3     71.8 / 38.2
hold buffers              3,694            2,088            3,458
========================  ===============  ===============  =================

Run p10's figures are from its final database. Run p11a's SRAM lead was
40 ps, and the SRAM clock pins then set the earliest arrival; the lead is now
25 ps. The root gates were first placed FIRM, and one of them overlapped a
tap cell, which the global route stage's placement check caught
(``DPL-0033``); they are now left to the legalizer.

Routing
-------

Global routing left no overflow (15.2% of the resources used). The detailed
router went from 17,583 violations to 0 in seven passes.

ECO stage
---------

The ECO's detailed route had run away in runs p9 and p10 whenever only the
touched nets were cleared. The cause: ``extract_parasitics`` rewrites the wires
that it reads, in the session that then routes::

    census as read: 59745 wired nets, 1177511 paths, 607431 vias, 97466 patches
    census after extract_parasitics: 59745 wired nets, 152733 paths, 607431 vias, 0 patches

The router's own check found 5 violations in a 20 um window as read and 40,636
after the extraction. Extraction now runs in a session of its own, and the ECO
session reads its SPEF and routes only the nets whose pins changed or moved.
The router's first three passes visit the whole die; with its 7-gcell clips
they exceeded 21 GB, so they use 21-gcell clips. On run p10's routed database
the incremental ECO cleared 37 nets and routed them clean (977 violations to
0), with every other wire kept.

On this run's routed database::

    eco: before setup SS wns -10.1 tns -86.2, hold FF wns 2.3 tns 0.0
    eco: setup round 0, 169 cells faster, setup SS wns 6.6 tns 0.0, hold FF wns 2.3 tns 0.0
    eco: clk SS: 171 port registers -32.4 to 15.7 ps from the mean 542.2, limit 47.15
    leakage: before recovery RVT 61468, LVT 2168, SLVT 1291, setup floor 6.0 ps, hold floor 3.0 ps
    leakage: SL step, 994 candidates with 25.0 ps of setup slack, 906 moved
    leakage: L step, 1757 candidates with 25.0 ps of setup slack, 1660 moved
    leakage: after recovery RVT 63128, LVT 1414, SLVT 385
    eco: edited, before routing, setup SS wns 6.0 tns 0.0, hold FF wns 5.4 tns 0.0
    eco: 6 nets lose their wires: net17122 net17604 net17623 net17672 net17732 net17808

The leakage recovery moves logic cells with at least 25 ps of setup slack one
flavour slower, in batches, and takes back any batch that would bring setup at
SS under 6 ps or hold at FF under 3 ps. Cells of the clock tree are left out.

The detailed route of the six cleared nets, after the extraction in its own
session, went from 5,607 violations through 1,941, 1,825, 49, 6 and 6 to 0::

    eco: after setup SS wns 2.6 tns 0.0, hold FF wns 5.1 tns 0.0
    eco: 169 flavour swaps, 6 new cells, 6 nets routed again

The route took 48 minutes at 10 threads, about as long as the full reroute of
run p10: the first three passes visit the whole die, and the repair passes
re-route about 570 nets that were never touched, around the clock nets whose
non-default spacing the router's first pass reports against the rails. The
global route of the edit window also re-planned the nets on the 2,566 cells
that the leakage recovery moved; their wires were kept. Setup fell from 6.0 to
2.6 ps over the route.

The root gates are not together at the root in this run. They were placed
together before the tree (``clock: 6 root gates placed from (101.25, 104.76)
um``), but the tree builder moves clock gates whose status is PLACED toward
their sinks, so its root tree saw them over a region of 80 x 53 um::

    [INFO CTS-0023]  Original sink region: [(65190, 90556), (145652, 143908)].

With FIRM status (runs p11a and the first p11 tree) the region was
(101735, 104916) to (107135, 104916), but one gate then overlapped a tap cell.
The next run places them FIRM after legalizing them once; this run's root net
spans the six gates from the root buffer at (105.5, 114.5) um.

Sign-off and own checks
-----------------------

``make final`` and ``make handoff`` ran, then ``signoff run
signoff/despina_ec.toml --record`` (command 1.6d, every mode and corner) and,
beside it, the project's own checks and their negative tests one target at a
time (not as one ``make signoff``)::

    SIGNOFF FAIL despina_ec (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record
    fail slew/func/TT: 63.866 ps (at most 60), u_encode_path.u_stream_output.byte_taken$_SDFF_PP0_/CLK; 6 of 6770 pins over

The six pins sit on one leaf net of the output gate's tree. The alignment step
put that leaf's two delay buffers at the leaf driver's place and hung the whole
leaf on the last one; the leaf runs from the output registers near the
south-east corner to ``byte_taken`` and ``frame_done`` 93 um to the north. The
next run places a leaf's chain at the centroid of its loads. The miss is
listed in ``signoff/pending``, and a second run of the command on the same
database with that list ended::

    SIGNOFF OPEN despina_ec (not signed off): 29 passed; open: clocks; not applicable: frozen, antenna, levels, faults

==============================  ================  ================
figure                          run p10           run p11
==============================  ================  ================
setup at SS (sign-off)          +7.857 ps         +2.578 ps
hold at FF (sign-off)           +2.704 ps         +5.096 ps
port registers of clk, SS       42.6 ps           32.0 ps
clk skew SS / FF (own check)    210.7 / 109.5 ps  92.3 / 48.9 ps
clk skew SS / FF, final SPEF    n/m               83.7 / 46.3 ps
clk insertion, SS mean (SPEF)   n/m               542.4 ps
hold buffers after the tree     3,694             3,458
cell area                       8,198.5 um2       8,411.5 um2
wire length                     368.8 mm          376.3 mm
power, workload                 58.27 mW          55.77 mW
IR drop VDD / VSS (workload)    1.64% / 2.04%     1.46% / 1.82%
SLVT share                      6.97%             0.63% (385 cells)
flops behind a gate             98.38%            99.76% (6,754 of 6,770)
idle ratio                      44.1%             11.17%
==============================  ================  ================

The second static IR analysis, ``signoff run --only power,ir -D
window=search``, gave 74.93 mW in the search phase and a drop of 1.68% on VDD
and 2.09% on VSS.

Idle breakdown (``make idle-power``, SS, final parasitics):

==================================  ============  ============  ==============
item (mW)                           idle, p10     idle, p11     workload, p11
==================================  ============  ============  ==============
root net and root gates             0.687         0.103         0.110
always-on flops                     0.075         0.008         0.008
tree below the gates                0.016         0.021         1.437
flops below the gates               0.023         0.024         0.608
repair and hold buffers             0.084         0.044         0.283
combinational logic                 0.477         0.121         0.422
standard cells in all               1.362         0.320         2.868
leakage, RVT                        0.123         0.149         0.135
leakage, LVT                        0.058         0.021         0.019
leakage, SLVT                       0.420         0.040         0.036
==================================  ============  ============  ==============

The groups hold the leakage of their cells; the three leakage rows split the
same leakage by flavour. Idle is now 11.17% of the workload (0.320 mW against
2.868 mW), within the 15% limit. The macros' idle power is not part of the
figure: with every memory behind a gate, none of the eight gets a clock edge in
idle, where in run p10 the three table memories did (2.85 mW each by their
Liberty, an estimate). Own checks on the final database: reset 35 of 35, scan
shift 16 of 16 chains, SLVT 0.63% of 61,028 cells, 160 clock gates with their
test enable on ``scan_en``, utilization 46.57% at the floorplan, clock tree
92.3 ps at SS and 48.9 ps at FF, idle 11.17%; each negative test rejected its
bad input.

Review findings
---------------

The review of runs p6 to p10 named six findings. The clock gating (1), the
flavours (2) and the tree (3) are the subject of this run. The exception
reasons (4) were read against the RTL and corrected (commit 4084f18). The ECO
(5) now routes incrementally; its cause is above. The pictures (6) are
``p11_units.png`` and ``p11_clock_tree.png``, made by ``make picture``.

Not done or not checked
-----------------------

- The run was built in the working build folder, stage by stage, not by one
  ``make signoff`` from a clean checkout.
- The root gates are not placed together (above), and one leaf of the output
  gate's tree breaks the clock slew limit at TT. Commit 8aa9337 fixes the
  gates once legalized and puts each chain's last buffer at the centre of its
  loads; on a copy of this run's placed database the tree stage then kept the
  gates within 6 um of the root buffer, left a legal placement and 79.5 ps of
  skew at SS (estimated from placement), setup -0.6 ps and hold +14.7 ps. It
  was not routed or signed off.
- The timing models miss their check on ``scan_out[0]`` by 3 to 6 ps over the
  tolerance (record ``handoff_views``).
- Surviving mutants of this RTL: the reset value of the output gate's enable
  (as before) and an inverted ``running`` register of the boolean coder, which
  differs only between a reset and the first start, when no bin arrives; the
  second was reasoned about, not traced.
