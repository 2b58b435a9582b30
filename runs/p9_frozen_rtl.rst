p9: the frozen RTL to GDS and sign-off
======================================

The RTL was frozen at commit 4f8ce1e and the outline at a1751a0. The build is
commit 1154ab6, run by make stage by stage from synthesis to the final
database. After the ECO trial below, the final stage ran again from the
router's database at commit d4815dd. The sign-off command and the project's
own checks ran side by side, with the same commands as ``make signoff``.
Synthesis, floorplan and placement ran at 8 threads, the clock tree at 8,
routing at 12 and the final stage at 14.

Changes since run p8
--------------------

=========================================  ==========================================  =================================
change                                     cause in run p8                             where
=========================================  ==========================================  =================================
a copy of the node multiples in each lane  worst setup path, 218 ps of buffering on    ``rtl/search_array.sv``,
                                           one register with about 150 loads a bit     keep attribute in synthesis
enables that cover the sequencer's reset   326 free-running flops in idle (run p6)     ``rtl/sequencer.sv``
constant keep and window-select bits,      unmatched registers in the RTL-to-netlist   ``rtl/stream_output.sv``,
packed queue slots, ``-nordff``            check                                       ``rtl/register_file.sv``,
                                                                                       ``rtl/node_queue.sv``, synthesis
one row cut above and below each macro     three VSS rail shorts into macro            ``flow/floorplan.mk``
                                           obstructions
M8 at 6.25 um, both rails under each pad   VDD 6.27%, VSS 4.58% IR drop                ``flow/pdn.tcl``
port registers moved toward the mean       99.9 ps port skew, 133 of 170 over          ``flow/port_balance.tcl``
SRAM clock hookup in two rounds            SRAMs 50 to 90 ps off their target          ``flow/clock_repair.tcl``
=========================================  ==========================================  =================================

The bench passed 16 of 16 runs on the frozen RTL, with coverage of 99.66% of
lines and 99.26% of branches, and mutants caught 28 of 30 and 20 of 20, the
same two survivors as before.

Placement
---------

The frozen netlist placed at 47.49% of the frozen core (46.76% at the
floorplan, counted with the scan flops), with 53,888 cells and 7,645.3 um2 of
standard cells. The lane copies added 930 flip-flops (6,776 in all), and
98.38% of them are behind one of 157 clock gates. Placed timing at SS, with
ideal clocks, was -23.1 ps WNS and -113.5 ps TNS, against -34.0 and -505.3 ps
in run p4. The lane multipliers no longer appear among the worst paths. The
worst path is now the count banks' read-modify-write, from one bank's read data
through the count update to the write data of the next, which the SRAMs'
early clock covers after the tree::

    u_count_bank1.u_ram/rd_out[87] (fakeram_256x128)   239.8
    ...
    u_count_bank1.u_ram/wd_in[99] (fakeram_256x128)    888.1
    slack (VIOLATED)                                   -23.1

Clock tree
----------

The port-register step moved two clock gates with 31 port registers each to
earlier tree nets and hung 15 groups of outliers on buffers of their own. With
parasitics estimated from placement it brought the clk port registers at SS
from 68 over the 47.15 ps window to 5::

    balance: before clk slow: 169 port registers, 578.4 to 678.1 ps (mean 630.6) against the clock's mean 621.1, 68 over 47.2 ps
    balance: after clk slow: 169 port registers, 602.4 to 672.3 ps (mean 625.2) against the clock's mean 623.6, 5 over 47.2 ps

The SRAM hookup in two rounds brought the count banks and the output buffer
within 10 ps of their targets, and the other three 256x64 macros within 17 to
25 ps. The repair after the tree inserted 3,694 hold buffers and 25
setup buffers and ended at +0.1 ps setup and +14.8 ps hold.

Routing
-------

Global routing left no overflow (14.9% of the resources used, 465 mm of
wire); the repair after it found 295 setup and 242 hold endpoints and fixed
them with 22 buffers, 95 resized cells and 267 hold buffers. Detailed routing
went from 17,625 violations after its first pass to 2,338, 1,736, 74, 1 and 0,
in about 1 h 45 min at 12 threads while CI ran beside it.

Timing ECO on the routed database
---------------------------------

The routed database read -9.6 ps setup at SS and -4.1 ps hold at FF with
parasitics extracted by the sign-off rules. Two ECOs were tried.

The first repaired timing with buffers and sizing at SS, FF and TT in one
session, then routed the touched nets again. Its repair closed both misses
before routing, with 54 cells new, resized or moved and 120 nets touched::

    eco: before SS setup wns -9.6 tns -89.6 hold wns 1.9 tns 0.0
    eco: before FF setup wns 241.0 tns 0.0 hold wns -4.1 tns -16.6
    eco: setup SS setup wns 5.2 tns 0.0 hold wns 17.3 tns 0.0
    eco: setup FF setup wns 244.1 tns 0.0 hold wns 8.2 tns 0.0

Its detailed route did not converge. After the incremental global route the
router's first pass reported violations all over the die, and its memory grew
past 30 GB::

    Completing 60% with 1148935 violations.
    elapsed time = 00:10:35, memory = 30509.88 (MB).

It was stopped. The same script had run away in the same way on the database
of run p8, and the cause is not known yet; the router may not be taking the
existing wires as routed.

The second (``flow/eco_swap.tcl`` in commit 7bc0248) changes only flavours. The three flavours of a cell share one layout, so no wire changes.
Cells on the failing setup paths move to a faster flavour where hold at FF
stays as it was, and cells on the failing hold paths to a slower one where
setup keeps 3 ps::

    eco_swap: before setup SS wns -9.6 tns -89.6, hold FF wns -4.1 tns -16.6
    eco_swap: setup round 0, 36 cells faster, setup SS wns 6.5 tns 0.0, hold FF wns -4.1 tns -16.6
    eco_swap: hold round 0, 8 cells slower, setup SS wns 6.5 tns 0.0, hold FF wns -2.7 tns -10.3
    eco_swap: after setup SS wns 6.5 tns 0.0, hold FF wns -2.7 tns -8.3

The remaining hold paths have no fast cell left to slow down: they run from
one scan flop's output straight to the next one's scan input, and only a delay
cell, which needs new wires, would close them.

Sign-off on the final database built from it agreed on setup and hold::

    fail hold/func/FF: -0.002652 ns (at least 0), frame_bytes[12]$_SDFFCE_PP0P_/QN to u_sequencer.span[2]$_SDFFCE_PP0P_/SI;
         8 of 14506 endpoints miss, by 0.008254 ns in all

but its GDS check, which passed without the ECO, failed::

    fail gds/wires: 8 wires, vias or pins of the database are missing from the GDS: on M2 at 118.554 42.237 um,
         on M2 at 70.674 56.817 um, on M2 at 128.814 96.543 um, on M2 at 84.936 131.643 um, on M2 at 156.756 137.817 um and 3 more

Each of the five named points lies on a scan flop that the ECO did not touch.
A missing wire in the GDS is an open on the die, which weighs more than 9.6 ps
of setup, so the stage was taken out again (commit d4815dd) and the final stage
reads the router's database. The cause is not known yet.

Leakage recovery
----------------

A slack-driven swap to slower flavours (SLVT to LVT, LVT to RVT, same
footprint) was tried on the final database of run p8, at SS with its sign-off
parasitics and a margin of 12 ps. It kept 11,035 swaps without any worse
setup or hold, but standard-cell leakage without switching fell only from
0.358 to 0.332 mW (7%). The cells that leak most sit on the critical paths,
where they stay. The step was not put into the flow.

Sign-off
--------

``signoff run signoff/despina_ec.toml`` on the final database without the ECO
(command 1.6d)::

    SIGNOFF FAIL despina_ec (not signed off): 23 passed; failed: rtl, routing, ir, record; open: slack, clocks

The rtl, routing and ir checks failed only on their pending rows, which no
longer had a miss under them and were removed, and record on the figures of run
p8. The open items::

    fail setup/func/SS: -0.009591 ns (at least 0), count_select[0]$_SDFF_PP0_/QN to u_count_bank3.u_ram/wd_in[51];
         16 of 14554 endpoints miss, by 0.0896 ns in all
    fail hold/func/FF: -0.004065 ns (at least 0), frame_bytes[3]$_SDFFCE_PP0P_/QN to u_register_port.read_hold[3]$_DFFE_PP_/D;
         14 of 14506 endpoints miss, by 0.01607 ns in all
    fail port_skew/func/SS/clk: 0.049468 ns (at most 0.04715), m_bs_tdata[24]$_DFFE_PP_/CLK at 0.529, mean 0.5785;
         10 of 169 port registers over

The checks that run p8 left open now pass::

    rtl registers 6909 of 6913 registers' next states proved equal to the RTL
    rtl outputs 109 of 109 outputs proved equal to the RTL
    routing shorts 0 shorts
    drc deck ran 258 rules
    ir drop/VDD 1.6357 % (at most 3), 10.3 mV at u_prob_current.u_ram (171.818, 170.208)
    ir drop/VSS 2.0365 % (at most 3), 12.8 mV at u_prob_current.u_ram (171.818, 169.824)

Four registers of the bin expander rest on 20,000 random cycles rather than a
proof, which the check accepts.

Own checks on the final database::

    PASS scan shift: 6776 flops on 16 chains, 543 shift cycles at 10 ns
    PASS SLVT share 6.92% of 59162 cells, limit 28.0%
    PASS 6666 of 6776 flip-flops behind a clock gate (98.38%), limit 85.0%
    workload: standard cells 3.083 mW (2.537 mW dynamic), 100.0% of pins annotated
    idle: standard cells 1.355 mW (0.760 mW dynamic), 100.0% of pins annotated
    FAIL idle standard-cell power 1.355 mW is 43.94% of the workload's 3.083 mW, limit 15.0%
    FAIL func clk SS skew 210.7 ps, limit 94 ps
    FAIL func clk FF skew 109.5 ps, limit 94 ps

The clock-tree check reads parasitics estimated from the global routes. Its
latest register is ``target_word[7]`` of the register file at 788.3 ps, and the
spread grew from 153.3 ps in run p8, partly through the gates that the
port-register step fed from other tree nets. That step has not been weighed
against the skew limit yet.

Results
-------

=========================  ==========================  ==========================
figure                     run p8                      run p9
=========================  ==========================  ==========================
setup at SS                -48.6 ps, 84 endpoints      -9.6 ps, 16 endpoints
hold at FF                 -16.6 ps, 30 endpoints      -4.1 ps, 14 endpoints
port registers, clk, SS    99.9 ps, 133 of 170 over    49.5 ps, 10 of 169 over
IR drop VDD / VSS          6.27% / 4.58%               1.64% / 2.04%
rail shorts                3                           0
RTL-to-netlist             127 points unmatched        passed
idle ratio                 51.4%                       43.9%
clk skew at SS (own)       153.3 ps                    210.7 ps
cell area                  7,831.7 um2                 8,195.5 um2
final cells                57,986                      59,162
wire                       362.4 mm                    368.7 mm
power, workload            58.4 mW                     58.3 mW
=========================  ==========================  ==========================

Not done: a timing ECO that keeps the GDS whole (see above), and a fix of the
port-register step against the tree's skew.
