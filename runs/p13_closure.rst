p13: smaller tree leaves, the corrected ECO stage, from a clean checkout
========================================================================

Run p13 is the whole flow from a clean clone with an empty build folder,
``make signoff NUM_CORES=12``, started at commit f8cf0c4. Commit a2e6ae6,
which raises the ECO stage's setup target and changes only the ECO stage's
inputs and a document, was pulled into the clone while the router ran, before
the ECO stage read its inputs. The flow that the run used is therefore that of
commit a2e6ae6 from synthesis to sign-off. The hand-off views that it wrote
are committed after it, so the run itself compared them with run p11's views.

============  ====================================  ========
stage         commit of the stage's inputs          threads
============  ====================================  ========
synthesis to  f8cf0c4 (flow inputs equal to         12
routing       a2e6ae6's, RTL c54bee3)
ECO to        a2e6ae6                               12
sign-off
============  ====================================  ========

The placed database equals runs p11's and p12's byte for byte
(md5 cc992e98be7e).

Tree trials on run p12's placed database
----------------------------------------

The tree stage was run on copies of run p12's placed database with other
cluster bounds, and judged before routing: the clock slew at TT read from
placement estimates by a diagnostic script outside the repository, and the
skew by ``scripts/clock_tree.tcl``, the script of ``make check-clock-tree``,
on the tree database.

============================  =======  ==========  ===========  ============  ========  =======  =======
cluster size and diameter     threads  worst leaf  output       skew SS / FF  setup     hold     leaf
                                       register    chain pair   (estimated)   after     buffers  buffers
                                                                              the tree
============================  =======  ==========  ===========  ============  ========  =======  =======
30, 40 um (run p12)           12       59.5 ps     58.1 ps      79.5 / 44.2   -0.64 ps  3,465    141
30, 20 um                     7        49.5 ps     58.1 ps      78.5 / 34.3   -0.89 ps  3,468    152
20, 20 um                     7        36.6 ps     58.1 ps      78.2 / 34.3   -1.77 ps  3,463    202
20, 20 um, chain ends split   12       36.6 ps     under 37 ps  98.0 / 38.9   -1.77 ps  3,496    n/m
============================  =======  ==========  ===========  ============  ========  =======  =======

Slews are at TT in ps, skews at SS and FF in ps. The "output chain pair" is
``byte_taken`` and ``frame_done``.

With 20 registers within 20 um the worst leaf register fell from 59.5 ps to
36.6 ps. The 58.1 ps left are ``byte_taken`` and ``frame_done`` on the
output registers' alignment chain, whose last buffer stands between 7 port
registers at the south-east corner and those two registers 90 um north of
them. A trial that gave such a chain one last buffer per group of loads
apart by over 20 um removed them, but the SRAM hookups after the alignment
then chose other chain nets: ``delaybuf_g2_first_1`` drove 18.5 fF of SRAM
clock pins, which delayed the chain below it, and the skew at SS rose to
98.0 ps (``u_count_update.write_increment[1]`` at 671.4 ps against
``u_count_bank3`` at 573.4 ps). That change was not kept; the ECO stage's
split serves those two registers after routing. Cluster size 20 and
diameter 20 um were kept (commit f8cf0c4). Run p13's own tree stage, at 12
threads, gave the same figures as the 7-thread trial: skew 78.2 ps at SS and
34.3 ps at FF, setup -1.77 ps, hold +14.70 ps, 3,463 hold buffers.

ECO stage
---------

Round 1 found four clock pins over 56 ps at TT on the extracted wires: the
two clock gates ``enable_gate_12`` and ``enable_gate_33``, which share one
leaf of the output tree 190 um long, and ``byte_taken`` and ``frame_done``.
It split both nets, put buffers at the three long outputs, and swapped 298
cells to faster flavours::

    eco: 4 register and gate clock pins over 56.0 ps at TT
    eco: before setup SS wns -16.1 tns -219.4, hold FF wns 2.4 tns 0.0
    eco: setup round 0, 298 cells faster, setup SS wns 10.3 tns 0.0, hold FF wns 2.4 tns 0.0
    eco: clock slew 74.4 ps at enable_gate_33/CLK, clkbuf_leaf_3_output_clk split, 2 of 3 loads behind eco_clock_1
    eco: clock slew 69.8 ps at u_encode_path.u_stream_output.byte_taken$_SDFF_PP0_/CLK, delaybuf_g175_second_1 split, 2 of 9 loads behind eco_clock_2
    eco: after the hold buffers, setup SS wns 10.3 tns 0.0, hold FF wns -9.8 tns -78.4
    eco: after setup SS wns 6.0 tns 0.0, hold FF wns -8.5 tns -8.5

Hold read -9.8 ps once the new cells were legalized, although the hold
endpoints had been read after the clock edits. The cause was traced after the
run, with round 1 started again on run p13's routed database and its SPEF and
stopped after its hold buffers, with the worst hold paths reported before and
after them:

- The split of the output tree's leaf took the slow edge away from
  ``enable_gate_33``. At FF its clock output came 31.7 ps earlier (198.9 ps
  before the split, 167.3 ps after): the leaf buffer and the gate took 27.1
  and 34.4 ps on the 190 um leaf, the new buffer and the gate 18.4 and
  11.4 ps.
- The frame-count registers behind that gate (``frame_bytes``) launch into
  the next registers of their scan chain, which are on the control tree.
  Those scan-in paths had held by 10.3 ps (``frame_bytes[12]`` into
  ``u_sequencer.span[12]``), and after the split they read down to
  -21.65 ps at 22 endpoints.
- The hold step read all 22 and put one ``BUFx2`` in front of each, which
  adds about 12 ps at FF. Thirteen stayed short, by up to 9.8 ps
  (``search_cycles[7]``).

A split leaf thus moves the arrival of what it drives, and the hold step
gives each endpoint only one buffer however far it is short. Round 2 read
the new extraction, found no clock pin over 56 ps, and closed hold with one
buffer::

    eco: 0 register and gate clock pins over 56.0 ps at TT
    eco: before setup SS wns 6.0 tns 0.0, hold FF wns -8.5 tns -8.5
    eco: setup round 0, 149 cells faster, setup SS wns 10.0 tns 0.0, hold FF wns -8.5 tns -8.5
    eco: after the hold buffers, setup SS wns 10.0 tns 0.0, hold FF wns 3.0 tns 0.0
    eco: after setup SS wns 6.6 tns 0.0, hold FF wns 2.8 tns 0.0

The leakage recovery left 59,324 RVT, 1,429 LVT and 347 SLVT cells.

Round 1 was started a second time on run p13's routed database, at the same
12 threads, to test whether the ECO stage repeats. Its 21 report lines up to
the route (``eco:`` and ``leakage:``) were the same as the run's, word for
word. It was stopped during its route, so the written databases were not
compared.

Sign-off
--------

The run's own ``make signoff`` (sign-off command 1.6d) ended **SIGNOFF
FAIL**, 27 passed, failed **rebuilt** and **clocks**. ``rebuilt`` compared the
new Liberty models with run p11's committed ones (719 entries differ at SS,
688 at FF; the LEF abstract was equal). ``clocks`` passed all 16 of its
figures and failed only because ``signoff/pending`` still listed it: nothing
failed under the row. The own check of the Liberty models passed at both
corners (largest difference +2.9 ps at SS, ``m_bs_tkeep[2]`` setup, and
+2.6 ps at FF, ``scan_out[12]`` setup), so that row was stale as well. Every
other own check passed, and each check's test rejected its bad input.

The views that the run wrote were then copied into the clone's ``views/``,
both rows were removed from ``signoff/pending``, and the sign-off command was
run again on the same build folder with ``--record``:

::

    PASS  rebuilt      3 of 3 items passed
    PASS  clocks       ... slew/func/TT 42.073 ps (at most 60), u_search_array.u_estimate.valid[8]; 0 of 6770 pins over
    PASS  rtl          109 of 109 outputs, 6915 of 6919 registers' next states proved, 0 differences in 64 random runs
    PASS  ir           drop/VDD 1.4602 %, drop/VSS 1.8179 % (at most 3), at u_prob_current.u_ram
    SIGNOFF PASS despina_ec: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` has nothing to compare in a clean clone outside the project's
workplace, and ``record`` wrote ``runs/signoff.csv`` in this run instead of
comparing; the first run's ``record`` had passed against run p11's figures.

=============================  ===================  ============================
figure                         limit                run p13
=============================  ===================  ============================
setup slack, SS                0                    +6.6 ps
hold slack, FF / SS / TT       0                    +2.8 / +6.5 / +13.4 ps
clock slew at TT               60 ps                42.1 ps
clock skew (sign-off)          --                   81.2 ps
port registers around mean     47.15 ps             24.6 ps
clk skew, SS / FF (own check)  94 ps                88.4 / 48.2 ps
idle power ratio               15%                  10.99% (0.313 of 2.848 mW)
SLVT share                     28%                  0.57% of 61,100 cells
flops behind a clock gate      85%                  99.76% (6,754 of 6,770)
static IR drop                 3% a rail            1.82% (worst rail)
placed cells                   about 50,000         61,105
total power, workload          --                   55.75 mW (52.86 mW macros)
=============================  ===================  ============================

Pictures: ``runs/p13_units.png`` (standard cells by unit, macros named) and
``runs/p13_clock_tree.png`` (the clock nets by root gate), both written by
``make picture`` from the final database.

The run was not the release run: it started from a commit whose committed
views were run p11's. A clean-checkout ``make signoff`` of the commit that
holds run p13's views is the release run: run p14, whose databases equal
this run's byte for byte, ECO rounds included.
