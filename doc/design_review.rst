Design review
=============

The plan was reviewed against the requirements before design work. Each row is
a fault that a reviewer showed with a failing case, the fix, and the test or
run that covers it. Rows R1 to R3 come from a second review of the plan, and
rows C1 to C7 from the review of the clock gating at the tree root. No
requirement was eased.

Serious
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - id
     - failing case
     - fix
     - covered by
   * - D1
     - Totals left out the update flag. With n0 = 5, n1 = 0 and old
       probability 56, the node moved to 255 (1,541 against 2,805) although
       keeping it is cheaper once the flag is counted (2,811 against 3,077).
     - Every candidate's update cost includes cost(4), and the old total
       includes cost(252).
     - Model unit test of that node; bench case ``window_edges``, which holds it
       as a directed node; search array unit test on random nodes.
   * - D2
     - The one-branch window was read at the wrong address. At K = 8 and
       s = 100, group 0 read cost(125) to cost(132), which belong to group 3.
     - Group g reads upward from 257 - s - (g + 1)K with the lanes reversed;
       lanes past candidate 31 are masked.
     - Bench case ``window_edges`` (every window start 1 to 224, each group
       winning, and 512 nodes decided by one delta length in every lane);
       search array unit test at K = 8 and at a K with masked lanes.
   * - D3
     - All flags before all deltas idled the coder. A frame that updates only
       node 1,583 needed about 197 word reads with no bin to code.
     - Each node's flag is followed at once by its delta, in node order.
     - Bench case ``sparse_updates``; the ``pass2_rate`` goal in the workload
       run.
   * - D4
     - The step from header to pass 2 left a gap of two or three cycles in
       every frame, so the pass-2 rate exceeded 2.0.
     - Pass 2 accepts beats from the start of the header phase and prefetches
       its probability words.
     - The ``pass2_rate`` goal in the workload run; the encode path unit test
       asserts a bin every second cycle across the phase change.
   * - D5
     - Choosing K by size broke the search goal (K = 7 gives 7,935 cycles) or
       added idle evaluators (K = 9).
     - K is chosen among 4 to 8, 11 and 12, and the search goal follows it.
     - First synthesis and placement counts in the run records; the
       ``bench_search_cycles`` goal.
   * - D6
     - Root clock gates blocked the synchronous reset, so registers behind a
       closed gate kept random values after power-up.
     - Every gate of a domain is forced open while its reset is asserted;
       ready, valid and acknowledge outputs fall with the reset pin.
     - Gate-level simulation from random starts; the bench's reset runs; the
       four-state reset simulation.
   * - D7
     - Leakage alone broke the idle target with an LVT base (26%, and 41% at
       the SLVT cap).
     - RVT is the base flavour, flops and clock tree included; LVT and SLVT
       cells are charged to the idle budget.
     - Idle-ratio estimate on the placed netlist, and at sign-off.
   * - D8
     - A frame with no tokens could not end pass 1.
     - Token code 15 is a beat with no token, which may carry ``tlast``.
     - Bench case ``no_tokens``.

Minor
-----

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - id
     - failing case
     - fix
     - covered by
   * - D9
     - Register accesses to the count banks in idle reached gated logic.
     - A region's gate opens while a register access to its memories is
       pending.
     - Bench case ``saturated`` (count preload and read-back).
   * - D10
     - A core reset in the register handshake gave zero data or a repeated
       request.
     - The interface document gives one outcome for each phase; the crossing
       is built to give it.
     - Bench reset runs in each phase of a handshake; register port unit test.
   * - D11
     - The ML estimate was undefined for n0 + n1 = 0.
     - The estimate is 128 then.
     - Every case with an unused transform size (``no_tokens``,
       ``sparse_updates``).
   * - D12
     - The window can miss the overall minimum (n0 = 2, n1 = 0, old 4).
     - None: the search is over 32 candidates by requirement. The
       specification states it.
     - Model unit test and bench case ``window_edges`` agree on that node.
   * - D13
     - The cell ceiling allows 150,000 synthesized cells.
     - None: the ceiling is twice the estimate. The counts of each synthesis
       are recorded.
     - Synthesis counts in the run records.
   * - D14
     - The macro stacks did not fit the planned die with the default halo.
     - Macros in a stack abut, with a halo on the pin side only; the core
       height comes from the stacks.
     - Floorplan script and the floorplan check in CI.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - id
     - failing case
     - fix
     - covered by
   * - R1
     - With the gates' test enable on ``scan_mode``, every gate stays open in
       capture, so a gate enable stuck at 0 passes every scan test and fails
       in the field.
     - The test enable is ``scan_en``: gates are open in shift and follow
       their enables in capture. Both timed modes keep their values.
     - The scan check in CI, which fails when a clock gate's test enable is
       not driven from ``scan_en``.
   * - R2
     - A reset asserted asynchronously into synchronous-reset flip-flops
       reaches the address and write-enable registers at different edges, so
       an interrupted register write can write the wrong SRAM word.
     - Both assertion and release of each reset are synchronized, and the
       synchronized reset is timed to every flip-flop and gate as a
       single-cycle path. The ready, valid and acknowledge outputs still fall
       with the pin.
     - Bench reset runs during memory-window writes, with every word read
       back; setup and hold on the reset distribution in sign-off timing.
   * - R3
     - IR drop at frame-average activity hides the search phase, whose
       current is about twelve times the average in the centre of the block
       and lasts long enough to be a static load.
     - A second static IR analysis with the activity of the search phase
       alone, against the same 3% limit.
     - The sign-off configuration's power window is a variable, and the
       search phase of the workload run is analysed as a second run
       (runs p8 and p9).
   * - R4
     - The plan gated ``s_tok_tready`` and ``m_bs_tvalid`` with the ``rst_n``
       pin. The first placement failed that path by 153 ps: the locked budgets
       of 380 ps in and 470 ps out, with 28 ps of uncertainty, leave 65 ps of
       the 943 ps cycle for an input buffer, a gate and an output buffer
       across the die.
     - The two outputs come from registers that the synchronized reset clears,
       so they fall when the core logic enters reset, and no beat passes while
       that logic is in reset. ``reg_ack`` and ``reg_rdata`` keep their gate on
       ``cfg_rst_n``, whose budgets leave over 400 ps.
     - Placed timing at SS in the run records; the bench's reset runs.
   * - R5
     - The idle budget counts the root gates and the flavour choice, but at
       SS and 100 C the placed block leaks 0.58 mW, 17.7% of the workload's
       standard-cell power on its own, and the ungated tree with its latency
       pads and 326 free-running sequencer flops adds 1.05 mW. Idle measured
       51.3% of the workload against the 15% limit.
     - Partly fixed. The sequencer registers' enables now cover their reset,
       so synthesis gates them (98.38% of flops behind a gate), which took
       idle to 43.9% in run p9. A slack-driven swap to slower flavours after
       routing cut leakage by only 7%, because the leaky cells sit on the
       critical paths. Fixed at run p11 by the root gates of the next
       section, synthesis to RVT and LVT only and a leakage recovery after
       the ECO: idle 11.17% in run p11 and 10.99% in the release run p14.
     - ``make idle-power`` on each clock-tree and final database (runs p6,
       p7, p8, p9, p11, p13, p14).

Clock gating at the root
------------------------

The Clock gating section was rewritten to gate the top of both clock trees:
seven root gates, 16 always-on flip-flops, and every memory behind the gate of
the unit that accesses it. A reviewer with only the requirements and the
changed sections worked cases through it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - id
     - failing case
     - fix
     - covered by
   * - C1
     - Read as written, the reset reached the unit gates only through the
       enable registers on the control clock, so after ``rst_n`` falls in idle
       the output registers would change at the sixth ``clk`` edge, not at the
       fourth that the interface gives.
     - The text was wrong, not the design: the synchronized reset is ORed into
       each gate's enable after its enable register, so every gate passes the
       edge after the reset asserts. The section now says so.
     - Four-state reset simulation of the final netlist (``make reset-sim``);
       the bench's reset runs in traffic and in every handshake phase.
   * - C2
     - Yosys' ``clockgate`` ties the test enable of the gates it adds to 0, so
       in shift those gates stay shut and the chains break.
     - The synthesis script connects every added gate's test enable to
       ``scan_en``; the section now states it.
     - The scan check in CI (every gate's test enable from ``scan_en``); the
       scan shift simulation through all 16 chains of the final netlist.
   * - C3
     - Gating removes only clock power. At SS and 100 C the leakage of a
       netlist with SLVT up to its cap is about 0.8 mW, which alone is 14% to
       21% of an estimated 3 to 5 mW workload.
     - Synthesis maps to RVT and LVT only, SLVT only in the setup repairs of
       failing paths, and a leakage recovery step after timing closure moves
       cells with slack toward RVT. The idle breakdown with leakage by flavour
       is measured on each final database.
     - ``make idle-power`` with its breakdown (run records p11 on).
   * - C4
     - A core reset just after the acknowledge crossed could clear the read
       data while the register port captures it.
     - None needed: the core's read data register has no reset, so it holds
       the value of the acknowledged read.
     - The bench run with resets in every handshake phase (``no_tokens
       +resets=handshake``).
   * - C5
     - The table gate was listed open in the search, but the search gate in
       the search and a drain, so decisions written after the search phase
       would be lost.
     - The last decision is written in the last cycle of the search phase,
       and the table gate stays open through the header; the table now says
       so.
     - Bit-exact bench frames in which the last nodes update
       (``random_frames``, ``workload``).
   * - C6
     - A host that polls a register keeps the control branch clocked for
       most of each transfer, so idle with polling is not idle.
     - Idle is defined as the idle phase with no register traffic, which is
       the bench's idle stretch.
     - The idle window of the workload run, which has no register traffic.
   * - C7
     - The settling time after a core reset was given as 32 cycles here and
       as 31 in the interface.
     - The section refers to the settling count, which the interface gives
       once.
     - The bench run with requests in the first cycles after a core reset.
