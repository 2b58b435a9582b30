Run p15: the release 1.0 repairs
================================

Run p15 carries four repairs of release 1.0 through the whole flow: the
boolean coder's raw byte queue, the width of its 0xFF run counts, the clearing
of FRAME_BYTES by START and the timing of the gated flip-flops in mode
``shift``. The routed database of release 1.0 could not take them as an ECO,
since three of them change the RTL and the fourth changes the constraints
that every stage reads, so the block was built again from the RTL.

Repairs
-------

The coder took a bin while at most two raw bytes waited (``room``), on the
assumption that its byte arrived three cycles later behind at most one other.
A bin's byte is pushed four cycles after the bin is taken, behind the bytes of
up to two bins still in the normalize, add and take stages, so a fifth byte
could land on the four-entry queue's waiting head when the drain was busy with
a run of 0xFF bytes or held by a full output FIFO. The queue now has eight
places, and a bin is taken only while the waiting bytes and the bins in those
three stages number at most seven. This admits every bin that the old rule
admitted. A first mend that kept four places lost a cycle at runs of five to
seven 0xFF bytes and failed the rate checks of two unit benches (the encode
path's ``extremes`` stream and the smoke frame ``saturated``, 15,294 cycles for
7,646 bins); it was replaced before its run finished.

The run counts ``ff_count`` and ``run_count`` were 16 bits wide and wrapped
on a run of more than 65,536 bytes. They are now 32 bits, as wide as
FRAME_BYTES. No other count of the encode path can pass its width in a frame:
the count words saturate by the specification, and the other counters are
bounded by queue depths or by the node count.

FRAME_BYTES was counted in the output unit, whose clock gate is closed until
the header, so START could not clear it. The output unit now gives one strobe
per byte and the sequencer counts it among the other statistics, which START
clears.

In mode ``shift`` the constraints held ``scan_en`` at 1 by case analysis.
OpenSTA passes no clock through a clock gate whose test enable is constant,
so 6,754 of the 6,770 flip-flops were never clocked in that mode. ``scan_en``
now has a zero input delay at the clock source, a bound of one ``clk`` period
(``set_max_delay 943 -ignore_clock_latency``) and no hold check, in modes
``shift`` and ``flow``, like ``rst_n`` in mode ``func``. ``make check-place``
now runs the unconstrained-endpoint check in mode ``shift`` as well.

Constraints tried first
-----------------------

Three forms of the ``shift`` constraints failed the sign-off command's early
run, on placed databases of this run's first two starts (commits 2cc0073 and
d7b56d3, which the later repairs stopped), and were not carried further:

============================================  ===================================================
``scan_en`` in mode ``shift``                 early run
============================================  ===================================================
input delay 4,000 ps, ``set_max_delay         ``sdc``: ``set_max_delay: 10 (at most 0.943)``
10000``, as in the flow mode
input delay 4,000 ps against each clock,      ``constrained``: ``crossings/shift: clk to cfg_clk:
false paths between the two copies            no bound on the paths to enable_gate_9/SE ...``
input delay 0 at the mean arrival, no bound   ``sdc``: ``input_delay/shift: scan_en: [0, 0] ns``
                                              ``(min at most 0, max at least 4)``
============================================  ===================================================

The form kept passes the early run (``sdc`` 23 of 23, ``constrained``,
``exceptions``). Checked on the placed database of the first start with the
constraints of release 1.0, mode ``shift`` gave 14,526 unconstrained endpoints
(``check_place (shift): 14527 failures``); with the new constraints it is
clean in all three modes. Before any repair, the flow's buffer chain on
``scan_en`` reached ``enable_gate_135`` in 1,176 ps (-322 ps against the new
bound); on the clock tree database, timed at SS with propagated clocks and placement
parasitics, its worst path had +261 ps.

Starts
------

Run p15 was built in one clean clone, ``make signoff NUM_CORES=12`` started
four times as the repairs and the flow changed. Each start rebuilt only the
stages whose inputs' content had changed.

========  ===========  ==========================================================
start     commit       what ended it
========  ===========  ==========================================================
1         2cc0073      stopped at the route: the four-place coder queue lost
                       cycles in two unit benches (commit 54bf70a)
2         d7b56d3      stopped at the route: the shift constraints failed the
                       early run (commit dd00f15); synthesis kept
3         dd00f15      stopped in the first ECO round: setup stuck at -3.7 ps and
                       the leakage recovery took TNS to -98.1 ps (commit 0bc1fce)
4         0bc1fce      ran to the end; the routed database of start 3 kept
========  ===========  ==========================================================

ECO rounds
----------

The ECO stage now times the flow mode, which holds the paths of both
sign-off modes. ::

    eco: before setup SS wns -4.0 tns -13.6, hold FF wns -3.2 tns -7.1
    eco: setup round 0, 189 cells faster, setup SS wns 5.9 tns 0.0, hold FF wns -3.2 tns -7.1
    eco: setup round 1, 2 cells faster, setup SS wns 10.1 tns 0.0, hold FF wns -3.2 tns -7.1
    eco: clk SS: 170 port registers -66.1 to 19.1 ps from the mean 581.1, limit 47.15
    eco: clk SS: 170 port registers -41.5 to 18.7 ps from the mean 581.4, limit 47.15
    eco: after the hold buffers, setup SS wns 10.1 tns 0.0, hold FF wns 7.0 tns 0.0
    eco: after setup SS wns -2.7 tns -6.9, hold FF wns -11.5 tns -19.5
    eco: 3 register and gate clock pins over 56.0 ps at TT
    eco: setup round 0, 321 cells faster, setup SS wns 9.6 tns 0.0, hold FF wns -11.5 tns -28.7
    eco: after the hold buffers, setup SS wns 9.6 tns 0.0, hold FF wns -0.3 tns -0.3
    eco: after setup SS wns 3.7 tns 0.0, hold FF wns -0.2 tns -0.2

The first round gave 11 clock buffers to port registers that the tree left
up to 66.1 ps early. One of them, ``eco_port_1``, drives ``frame_done``,
``m_bs_tlast`` and ``m_bs_tvalid``, and its net read 75.4 ps at TT after the
round's route. The second round lists such pins but makes no clock edits, and
its hold step gave the one endpoint still short its single buffer a round.
A third ECO round, which splits such a net and buffers the endpoints again,
was added to the flow after this run (commit d7bcd3f) and has not run.

Sign-off
--------

::

    FAIL  slack        29 of 36 items passed
            fail setup/func/SS: -0.001026 ns (at least 0), s_tok_tvalid to enable_gate_106/ENA; 1 of 14691 endpoints miss
            fail hold/func/SS: -0.001585 ns (at least 0), u_sequencer.held_word[0][22]$_DFFE_PP_/QN to frame_done$_SDFF_PP0_/SI; 2 of 14643 endpoints miss
            fail hold/func/FF: -0.000151 ns (at least 0), u_encode_path.u_stream_output.read_last$_DFFE_PP_/QN to m_bs_tlast$_SDFFE_PP0P_/SI; 1 of 14643 endpoints miss
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 75.673 ps (at most 60), frame_done$_SDFF_PP0_/CLK; 3 of 6841 pins over
    FAIL  record       26 of 29 items passed
            fail timed_endpoints: 36631, recorded as 29334 (within 587)
    SIGNOFF FAIL despina_ec (not signed off): 26 passed; failed: slack, clocks, record; not applicable: lock, frozen, antenna, levels, faults

Mode ``shift`` has the same hold misses as ``func`` and meets setup by
268.9 ps at SS, with every scan flip-flop timed. ``record`` failed because
the shift mode now times 36,631 endpoints (release 1.0: 29,334) and its
exceptions cover 14,524 (330); ``runs/signoff.csv`` was written again from
this run's database by ``signoff run --record``. Every other check passed:
the bench, gate-level simulation, coverage (99.66% lines, 99.26% branches),
mutants (29 of 30), the RTL-to-netlist check (109 of 109 outputs, 6,986 of
6,990 registers proved), crossings, routing, DRC, LVS, power and IR drop.

==============================  ==================  ===================  ===================
figure                          limit               release 1.0 (p14)    run p15
==============================  ==================  ===================  ===================
setup slack, SS                 0                   +6.6 ps              -1.0 ps
hold slack, SS / TT / FF        0                   +6.5 / +13.4 /       -1.6 / -1.5 /
                                                    +2.8 ps              -0.2 ps
clock slew at TT                60 ps               42.1 ps              75.7 ps
port registers around mean      47.15 ps            24.6 ps              41.4 ps
static IR drop, workload        3% a rail           1.46% / 1.82%        1.46% / 1.82%
total power, workload           --                  55.75 mW             55.80 mW
placed cells                    about 50,000        61,105               61,753
flip-flops                      --                  6,770                6,841
==============================  ==================  ===================  ===================

Power and IR drop rest on the typical-only fakeram views and the
specification's macro figures, so they are estimates. The search-phase power
and IR runs were not repeated on this run's database.

Own checks
----------

===========================  ==================  =========================================
check                        limit               run p15
===========================  ==================  =========================================
timing models, SS / FF       6 ps a figure       +3.5 / +3.9 ps (``scan_out[12]`` setup)
four-state reset             no unknown output   35 of 35
scan shift                   every chain         16 of 16, 6,841 flops, 548 cycles
idle power ratio             15%                 11.29% (0.327 of 2.898 mW)
``clk`` skew, SS / FF        94 ps               155.8 / 59.4 ps, open: ``frame_done``
                                                 latest at 750.6 ps, behind ``eco_port_1``
``cfg_clk`` skew, SS / FF    94 ps               5.0 / 6.1 ps
floorplan utilization        46%, 1.5 points     46.67%
SLVT share                   28%                 0.63% of 61,748 cells
flops behind a clock gate    85%                 99.77% (6,825 of 6,841)
===========================  ==================  =========================================

Each check's test then ran on its bad input and rejected it: a register
without reset, a skipped flop and a cut scan chain, swapped power windows, a
database without a tree, a floorplan figure outside the tolerance, and a
timing model written with the constraints' drivers and loads. The last start
ran from 04:58 to 08:28 (3 h 30 min) and make ended with an error, since the
sign-off command failed and the clone's ``signoff/pending`` was still empty
for the clock tree check.

What was not covered
--------------------

The third ECO round was not run. The search-phase power and IR runs were not
repeated. No release run from a clean checkout of the commit that holds this
run's views and record has been made. The sign-off command's DRC deck ran on
a sample of the die's windows and its LVS traces metal only, as before.
