p10: rebuild on a new machine and the timing ECO on the routed block
====================================================================

The build folder of run p9 was lost with its machine, so the frozen RTL was
built again from the committed files (commit b421003, whose design and flow
inputs are those of run p9) by ``make final NUM_CORES=12``. The ECO stage
below was then added (commit f71816e) and ``make final`` ran it and the
final stage again. The sign-off command and the project's own checks ran on
the final database of that commit.

Rebuild
-------

The rebuild repeated run p9 to the digit at every stage that was compared:
the port-register step's lines, 3,694 hold buffers and 25 setup buffers after
the tree, the detailed router's violations (17,625, 2,338, 1,736, 74, 2, 1,
1, 0), and the sign-off run on the final database without the ECO::

    fail setup/func/SS: -0.009591 ns (at least 0), count_select[0]$_SDFF_PP0_/QN to u_count_bank3.u_ram/wd_in[51];
         16 of 14554 endpoints miss, by 0.0896 ns in all
    fail hold/func/FF: -0.004065 ns (at least 0), frame_bytes[3]$_SDFFCE_PP0P_/QN to u_register_port.read_hold[3]$_DFFE_PP_/D;
         14 of 14506 endpoints miss, by 0.01607 ns in all
    fail port_skew/func/SS/clk: 0.049468 ns (at most 0.04715), m_bs_tdata[24]$_DFFE_PP_/CLK at 0.529, mean 0.5785;
         10 of 169 port registers over

Detailed routing took 43 minutes at 12 threads with nothing else running,
against about 1 h 45 min in run p9 beside CI.

On the new machine ``python3`` on the PATH is not the system Python, so the
Debian package of pytest that CI installed did not serve it and CI failed in
the model tests. CI now installs pytest from PyPI for that Python when Debian's
package leaves it missing (commit 6cd7989); a clean-clone CI run then passed.

Timing ECO
----------

``flow/eco.tcl`` is a stage of its own between routing and the final stage.
It reads the router's database, extracts parasitics with the rules that
sign-off extracts with, and times it at SS and FF in the func mode. Its first
figures equal sign-off's (-9.6 ps setup, -4.1 ps hold, port registers of clk
from -49.5 ps to +30.1 ps around a mean of 578.5 ps), so its decisions rest on
the same timing. It makes three kinds of change:

- cells on setup paths at SS short of 6 ps move to a faster flavour, where
  hold at FF does not get worse; cells of the clock tree keep theirs;
- port registers within 4 ps of the early edge of the 5% window get one
  buffer before their leaf driver (four leaf nets, 34 registers, all of the
  ``m_bs_tdata`` registers that the port-register step had hung on buffers of
  their own);
- each hold endpoint at FF short of 5 ps whose setup keeps 25 ps gets a
  buffer before its pin.

::

    eco: before setup SS wns -9.6 tns -89.6, hold FF wns -4.1 tns -16.6
    eco: setup round 0, 70 cells faster, setup SS wns 6.5 tns 0.0, hold FF wns -4.1 tns -16.6
    eco: clk SS: 169 port registers -42.6 to 30.0 ps from the mean 578.6, limit 47.15
    eco: edited, before routing, setup SS wns 6.5 tns 0.0, hold FF wns 5.2 tns 0.0

Only the 41 new cells were legalized, with every other cell locked; the
largest move was 4.6 um.

Two faults of the ECO attempts in run p9 were found and fixed here.

**The detailed router ran away.** With only the wires of the 64 touched nets
removed and the global route made incremental, the router again reported
714,549 violations at 30% of its first pass and 1,153,538 at 60%, with 28 GB
of memory, as in run p9. Setting the flow's routing layers did not change
that. The router's region query held 66,762 shapes on M2 for a block with
368 mm of wire, which suggests that it did not read the kept wires as routed;
the cause was not traced further. The stage now removes
every signal wire and routes the block again from the start with the flow's
layers and adjustment: the global route left no overflow and the detailed
route went from 17,765 violations to 0 in the same number of passes as the
flow's own::

    [INFO DRT-0199]   Number of violations = 17765.
    ...
    [INFO DRT-0199]   Number of violations = 0.

**Wires were missing from the GDS.** The first complete run of the stage wrote
its database after the last extraction. Its sign-off run failed the GDS check
at the same points as the flavour-swap ECO of run p9, and the routing check
found the cause::

    fail gds/wires: 11 wires, vias or pins of the database are missing from the GDS: on M2 at 118.554 40.077 um,
         on M2 at 118.554 42.237 um, on M2 at 70.674 56.817 um, ...
    fail rules/Min_Area/M2: 22673 in .../routing/violations.txt
    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

A DEF written from the router's database before and after
``extract_parasitics`` differed from the first net on, 75 MB against 43 MB:
the extraction rewrites the wires it reads. The stage now writes its database
before the last extraction, which only reports.

Figures after the reroute, extracted by the sign-off rules::

    eco: after setup SS wns 7.9 tns 0.0, hold FF wns 2.7 tns 0.0
    eco: 70 flavour swaps, 41 new cells

Sign-off
--------

``make signoff`` ran the sign-off command (1.6d) with every mode and corner
on the final database, with the pending list that still held the rows of run
p9 for slack and port skew::

    SIGNOFF FAIL despina_ec (not signed off): 26 passed; failed: slack, clocks, record; not applicable: frozen,
         antenna, rebuilt, levels, faults
    fail pending/*: nothing fails under the pending row despina_ec:slack: remove the row
    fail pending/*: nothing fails under the pending row despina_ec:clocks: remove the row

Every check of the command passed on its own items: setup and hold in both
modes at every corner, port skew, routing, DRC (3 of 3 items, 76 of 380
windows), LVS with the GDS whole, IR drop, power, the RTL-to-netlist check,
the gate-level bench. Slack and clocks failed only because their pending rows
had no miss left under them, and record because ``runs/signoff.csv`` still
held run p8's figures. A second run, with ``--record``, on the same database
wrote ``runs/signoff.csv`` and ended the same way on slack and clocks::

    SIGNOFF FAIL despina_ec (not signed off): 26 passed; failed: slack, clocks; not applicable: frozen, antenna,
         rebuilt, levels, faults, record
 The two rows were then removed from
``signoff/pending``, and a third run on the same database, with that list and
the new ``runs/signoff.csv``, passed::

    SIGNOFF PASS despina_ec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off figures with the ECO stage: setup +7.857 ps at SS, hold +2.704 ps,
29,352 timed endpoints, cell area 8,198.5 um2, wire 368.8 mm, 58.27 mW in the
workload window. The search phase (``-D window=search --only power,ir``) drew
75.0 mW with drops of 1.68% on VDD and 2.08% on VSS.

Own checks
----------

``make signoff NUM_CORES=4`` ran on the final database, after the ECO stage
and the final stage, as one command: the sign-off command without a record,
then the project's own checks and their tests on bad inputs::

    PASS all 35 checks
    PASS scan shift: 6776 flops on 16 chains, 543 shift cycles at 10 ns
    FAIL idle standard-cell power 1.362 mW is 44.08% of the workload's 3.089 mW, limit 15.0%
    FAIL func clk SS skew 210.7 ps, limit 94 ps
    FAIL func clk FF skew 109.5 ps, limit 94 ps
    PASS SLVT share 6.97% of 59203 cells, limit 28.0%
    PASS 6666 of 6776 flip-flops behind a clock gate (98.38%), limit 85.0%

The idle ratio and the clock skew stay open in ``signoff/pending``; the four
new clock buffers of the ECO stage left the skew as it was.

Results
-------

=========================  ==========================  ==========================
figure                     run p9                      run p10, with the ECO
=========================  ==========================  ==========================
setup at SS                -9.6 ps, 16 endpoints       +7.9 ps
hold at FF                 -4.1 ps, 14 endpoints       +2.7 ps
port registers, clk, SS    49.5 ps, 10 of 169 over     42.6 ps, none over
standard-cell area         8,195.5 um2                 8,198.5 um2
final cells                59,162                      59,203
IR drop VDD / VSS          1.64% / 2.04%               1.64% / 2.04%
search phase IR VDD / VSS  not run on it               1.68% / 2.08%
power, workload            58.3 mW                     58.3 mW
idle ratio                 43.9%                       44.1%
clk skew SS / FF           210.7 / 109.5 ps            210.7 / 109.5 ps
=========================  ==========================  ==========================
