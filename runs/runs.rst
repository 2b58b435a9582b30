Runs
====

Each row is one run of the flow on the full design. Times are in ps at SS
(0.63 V, 100 C) with 5% OCV and 28 ps of setup uncertainty. Placed rows come
from the placement check (``make check-place``, mode ``func``, ideal clocks,
parasitics estimated from placement), clock-tree rows from the repair's own
report at SS and FF, and the final row from the sign-off run (hold at FF).
Overflow and DRC are not measured before global and detailed routing. The
``routed`` row of run p10 is the sign-off run on the final database built from
the router's database without the ECO stage; those of runs p11 to p15 are the ECO
stage's first timing of the router's database, with the sign-off extraction. The
ECO rows of runs p12 to p16 are each round's timing after its route. From run
p16 on, the ECO stage reads hold at SS and FF, and its rows give the worse of
the two.

====  =========================  ======  ===========  ======  ========  =====  ========  ===  ==========  =======
run   RTL                        K       stage        WNS     TNS       hold   overflow  DRC  cell area   cells
====  =========================  ======  ===========  ======  ========  =====  ========  ===  ==========  =======
p1    587087a                    8       placed       -153.2  -378.5    10.6   n/m       n/m  5,911.6     42,671
p2    4a95ee1, K = 11            11      placed       -21.7   -399.7    14.7   n/m       n/m  7,201.9     51,987
p3    4e1f339                    11      placed       -56.8   -1057.4   11.7   n/m       n/m  7,195.6     51,970
p4    67ab8e2                    11      placed       -34.0   -505.3    11.3   n/m       n/m  7,319.8     53,103
p5    67ab8e2                    11      clock tree   -10.1   n/m       15.0   n/m       n/m  n/m         54,262
p7    67ab8e2 + sequencer trial  11      clock tree   -176.9  n/m       11.8   n/m       n/m  n/m         n/m
p8    67ab8e2, flow d631a75      11      final        -48.6   -1203.8   -16.6  0         0    7,831.7     57,986
p9    4f8ce1e, flow 1154ab6      11      placed       -23.1   -113.5    11.0   n/m       n/m  7,645.3     53,888
p9    4f8ce1e, flow 1154ab6      11      final        -9.6    -89.6     -4.1   0         0    8,195.5     59,162
p10   4f8ce1e, flow b421003      11      routed       -9.6    -89.6     -4.1   0         0    8,195.5     n/m
p10   4f8ce1e, flow f71816e      11      final, ECO   7.9     0.0       2.7    0         0    8,198.5     59,203
p11a  c54bee3, trial flow        11      clock tree   -0.5    n/m       14.7   n/m       n/m  n/m         n/m
p11   c54bee3, flow 909191d      11      placed       -180.6  -40880.5  22.6   n/m       n/m  7,741.3     55,413
p11   c54bee3, flow 909191d      11      clock tree   -7.2    n/m       14.6   n/m       n/m  n/m         n/m
p11   c54bee3, flow 909191d      11      routed       -10.1   -86.2     2.3    0         0    n/m         n/m
p11   c54bee3, flow 909191d      11      final, ECO   2.6     0.0       5.1    0         0    8,411.5     61,028
p12   c54bee3, flow a43d5fd      11      clock tree   -0.6    n/m       14.7   n/m       n/m  n/m         n/m
p12   c54bee3, flow a43d5fd      11      routed       -7.1    -30.8     -0.4   0         0    n/m         n/m
p12   c54bee3, ECO 4b33507       11      ECO round 1  -6.7    -6.7      -7.3   0         0    n/m         n/m
p12   c54bee3, ECO 7b36c73       11      ECO round 2  -7.4    -56.3     4.7    0         0    n/m         n/m
p13   c54bee3, flow f8cf0c4      11      clock tree   -1.8    n/m       14.7   n/m       n/m  n/m         n/m
p13   c54bee3, flow f8cf0c4      11      routed       -16.1   -219.4    2.4    0         0    n/m         n/m
p13   c54bee3, ECO a2e6ae6       11      ECO round 1  6.0     0.0       -8.5   0         0    n/m         n/m
p13   c54bee3, flow a2e6ae6      11      final, ECO   6.6     0.0       2.8    0         0    8,413.7     61,105
p14   c54bee3, flow a0ae323      11      clock tree   -1.8    n/m       14.7   n/m       n/m  n/m         n/m
p14   c54bee3, flow a0ae323      11      routed       -16.1   -219.4    2.4    0         0    n/m         n/m
p14   c54bee3, flow a0ae323      11      ECO round 1  6.0     0.0       -8.5   0         0    n/m         n/m
p14   c54bee3, flow a0ae323      11      final, ECO   6.6     0.0       2.8    0         0    8,413.7     61,105
p15   54bf70a, flow dd00f15      11      clock tree   -2.4    n/m       15.0   n/m       n/m  n/m         n/m
p15   54bf70a, flow dd00f15      11      routed       -4.0    -13.6     -3.2   0         0    n/m         n/m
p15   54bf70a, ECO 0bc1fce       11      ECO round 1  -2.7    -6.9      -11.5  0         0    n/m         n/m
p15   54bf70a, ECO 0bc1fce       11      ECO round 2  3.7     0.0       -0.2   0         0    n/m         n/m
p15   54bf70a, flow 0bc1fce      11      final, ECO   -1.0    -1.0      -0.2   0         0    8,504.4     61,753
p16   54bf70a, flow a635f98      11      clock tree   -2.4    n/m       15.0   n/m       n/m  n/m         n/m
p16   54bf70a, flow a635f98      11      routed       -4.0    -13.6     -4.1   0         0    n/m         n/m
p16   54bf70a, ECO a635f98       11      ECO round 1  5.5     0.0       7.9    0         0    n/m         n/m
p16   54bf70a, ECO a635f98       11      ECO round 2  3.5     0.0       7.9    0         0    n/m         n/m
p16   54bf70a, flow a635f98      11      final, ECO   3.5     0.0       7.9    0         0    8,503.9     61,747
====  =========================  ======  ===========  ======  ========  =====  ========  ===  ==========  =======

Cell area is standard cells only (um2); the eight macros add 8,253 um2 by
their Liberty areas. ``n/m`` is not measured at that stage.

RTL freeze
----------

The RTL is frozen at commit 4f8ce1e, from run p9 on. The outline is frozen
with it: core 178.038 x 190.080 um, die 182.358 x 194.400 um, derived at 46%
of the synthesized area and set by ``FROZEN_CORE`` in the floorplan settings
(commit a1751a0). A later RTL change needs a reason from a report, a review or
a failing test, and its run record names that reason. The clock gating was
changed at commit c54bee3, with run p10's idle report as the reason (run p11);
the outline stayed.

Records
-------

- :doc:`p1_first_placement`: first placement at K = 8; the reset-pin gating of
  the stream outputs cannot meet the port budgets.
- :doc:`p2_candidates`: placement at K = 11, which sets ``CANDIDATES``.
- :doc:`p3_ci_placement`: the landed flow from a clean checkout, as CI runs it.
- :doc:`p4_node_sums`: branch sums formed per bank ahead of the select; a
  synthesis target of 700 ps changed nothing.
- :doc:`p5_clock_tree`: the SRAM clock pins get a buffer of their own beside
  the macro.
- :doc:`p6_idle_power`: idle power is 51% of the workload; its causes.
- :doc:`p7_idle_trial`: three idle fixes tried together; timing lost.
- :doc:`p8_first_signoff`: the first pass to GDS and the full sign-off run.
- :doc:`p9_frozen_rtl`: the frozen RTL and outline to GDS and sign-off; the
  timing ECO's detailed route did not converge.
- :doc:`p10_eco`: the frozen RTL rebuilt from the committed files on a new
  machine, equal to run p9; the ECO stage closes setup, hold and port skew.
- :doc:`p11_root_gating`: clock gates at the root of both trees, RVT and LVT
  synthesis with SLVT only in the setup repairs, the tree aligned below the
  gates, an incremental ECO route and leakage recovery.
- :doc:`p12_release_attempt`: the release run from a clean checkout, equal to a
  second clone through routing; a clock slew repair and long-output buffers
  in the ECO stage, and a second ECO round.
- :doc:`p13_closure`: leaves of 20 registers within 20 um, the ECO stage's
  slew split and setup margin, from a clean checkout; SIGNOFF PASS once its
  own views were committed.
- :doc:`p14_release`: release 1.0, a clean checkout of commit a0ae323 built
  by ``make signoff``; every database equals run p13's, SIGNOFF PASS and
  every own check passed.
- :doc:`p15_repairs`: the repairs of release 1.0 (coder byte queue, 0xFF run
  counts, FRAME_BYTES at START, shift-mode timing) built from the RTL; the
  ECO stage's flop swaps and recovery guard; not signed off, setup, hold and
  clock slew miss at four output port registers.
- :doc:`p16_release`: the repairs from a clean checkout with the ECO stage
  reading the constraints on extracted wires, hold at SS and FF and port
  buffers by place; SIGNOFF PASS, the clock skew target open.
- :doc:`handoff_views`: the hand-off views and the check of the Liberty models.

``runs/signoff.csv`` holds the figures of the last recorded sign-off run. It is
written by ``signoff run signoff/despina_ec.toml --record`` and is not edited
by hand.
