p12: release attempt from a clean checkout, and a clock slew repair in the ECO
==============================================================================

Run p12 was started as the release run: a clean clone of commit a43d5fd with an
empty build folder, ``make signoff NUM_CORES=12``. It carries the root-gate and
chain fixes of commit 8aa9337 to routing. On the way it showed that the flow
as committed would fail the clock slew at TT again, so the ECO stage was
changed while the router ran, and the run was pulled forward to the changed
commits before its ECO stage. It is therefore not a release run, and the
block is not signed off.

============  ========================================================  ===========
stage         commit of the stage's inputs                              threads
============  ========================================================  ===========
synthesis to  a43d5fd (RTL c54bee3)                                     12
routing
ECO, round 1  4b33507, by the run's own ``make signoff``                12
ECO, round 2  7b36c73, the recipe's second command run by hand          12
============  ========================================================  ===========

Reproducibility
---------------

A second clean clone (of commit 0d01070, whose flow inputs up to routing equal
a43d5fd's) was run beside it with the same thread count and stopped after its
router. Both clones built the same databases byte for byte::

    placed.odb  cc992e98be7e0f94ead5445a7283a105   (also equal to run p11's, built at 10 threads)
    cts.odb     3a9482b0f07b45f13f0dbd29c7a068ab
    routed.odb  c32d1ad467655848f1cd04e064b3be09

Placement and tree
------------------

The placed database is run p11's. The tree stage with commit 8aa9337 kept the
six root gates in one row from x = 101.0 to 106.7 um at y = 104.5 um, fixed,
beside the root buffer at (103.8, 104.2) um, and gave the figures of the trial
on run p11's copy::

    clock: 6 root gates placed from (101.25, 104.76) um
    gates: 6 root gates and 6 always-on flops on clknet_0_clk, 25 buffers above them removed
    gates: round first, 173 groups, target 622.1 ps, 169 groups delayed by 396 buffers
    worst slack max -0.64
    worst slack min 14.71

The repair after the tree inserted 3,465 hold buffers.

Clock slew at TT
----------------

Run p11 failed the clock slew at TT (63.9 ps at six pins, limit 60 ps). The
slews of this run's tree, read at TT from placement estimates by a diagnostic
script outside the repository, were as high: up to 59.5 ps on an ``argmin``
leaf and 58.1 ps on the output registers' leaf, against 57.7 ps on the leaf
that reached 63.9 ps in run p11 after routing. The last chain buffer now
stands at the centre of its loads, but the leaf itself still spans 96 um from
the output registers to ``byte_taken`` and ``frame_done``. After the route,
the four nets over 56 ps were three tree leaves of 30 loads each and that
leaf.

The tree builder was asked for clusters of at most 30 sinks and 40 um
(``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``), yet ``clknet_leaf_9__51570_``
spans 83 um. Its log measures in units of 1,350 database units (1.35 um) and
gives the region of that gate's tree as 18.9 x 59.2 of them::

    [INFO CTS-0029]  Register sinks will be clustered in groups of up to 30 and with maximum cluster diameter of 40.0 um.
    [INFO CTS-0020]  Wire segment unit: 1350  dbu (1 um).
    [INFO CTS-0026]     Height: 59.1722.

How the 40 um bound was applied was not traced. A smaller diameter and
cluster size, judged at the tree stage by the slew at TT, is the fix at the
cause that was not tried.

The ECO stage was given a clock slew repair (commit eb062d4). Its extraction
session also reads the TT libraries and lists the register clock pins over
56 ps on the router's wires. On this run's router database::

    eco: 26 register clock pins over 56.0 ps at TT
    eco: clock slew 57.3 ps at ...lanes[8].u_eval.total[20]..., clkbuf_leaf_2__51561_ moved 11.4 um
    eco: clock slew 61.4 ps at ...lanes[3].u_eval.zero_triple[1]..., clkbuf_leaf_33__51530_ split, 15 of 30 loads behind eco_clock_1
    eco: clock slew 65.9 ps at ...u_argmin.tree[1].node[2].left[24]..., clkbuf_leaf_9__51570_ moved 16.0 um
    eco: clock slew 69.3 ps at ...u_stream_output.byte_taken..., delaybuf_g175_second_1 moved 26.1 um

After the route, the second round's extraction listed 38 pins over 56 ps, all
on the two leaves whose buffer had only been moved, and 86.7 ps at the worst
(``clknet_leaf_9__51570_``, 30 loads over 83 um, whose wire resistance rose
from 5.08 to 5.92 kOhm in the router's new path). The split leaf and the
output registers' leaf fell under 56 ps. The moves are therefore replaced by
splits in the commit after this run (the loads beyond the widest gap, or the
median, get a copy of the buffer on the same input); that was tried only up to
the edits, not routed.

Outputs with a long last wire
-----------------------------

The Liberty models missed their check on ``scan_out[0]`` in run p11. The path
in the block at SS shows the cause: the port buffer stands beside its register
in the register port, 159 um from the pin on the south edge::

    output229/Y (BUFx2_ASAP7_75t_R)     26.4 fF  221.8 ps slew   94.0 ps
    scan_out[0] (out)                            300.3 ps slew   71.6 ps wire

The model does not scale those 71.6 ps of wire with the load outside. The ECO
now puts a BUFx4 at the pin of every output whose last wire runs over 100 um
and whose setup keeps 100 ps::

    eco: output s_tok_tready 127 um from its driver, setup slack 278.1 ps
    eco: output scan_out[0] 159 um from its driver, setup slack 4207.6 ps
    eco: output scan_out[1] 100 um from its driver, setup slack 256.6 ps

Timing through the ECO
----------------------

The first round took the hold endpoints before its clock edits and read hold
at -2.5 ps after them; the endpoints are now taken after the edits (commit
4b33507), which read +5.0 ps. The moved and split nets are still timed with
their old wires, so the routed result missed both checks::

    eco: edited, before routing, setup SS wns 6.0 tns 0.0, hold FF wns 5.0 tns 0.0
    eco: after setup SS wns -6.7 tns -6.7, hold FF wns -7.3 tns -53.1

A second round on the first round's database, with the clock edits off, was
added (commit 7b36c73). On the extracted wires it read::

    eco: before setup SS wns -26.9 tns -43.0, hold FF wns -7.3 tns -53.1
    eco: setup round 0, 227 cells faster, setup SS wns 5.8 tns 0.0, hold FF wns -7.3 tns -53.1
    eco: 27 new cells
    eco: edited, before routing, setup SS wns -2.7 tns -16.7, hold FF wns 4.0 tns 0.0

Its route of the 27 changed nets went from 1,217 violations to 0 in about 45
minutes, and left setup short::

    eco: after setup SS wns -7.4 tns -56.3, hold FF wns 4.7 tns 0.0
    eco: 228 flavour swaps, 27 new cells, 27 nets routed again

Setup fell from +6.3 ps after the flavour swaps to -2.7 ps once the 27 hold
buffers were in, and to -7.4 ps after the route. The hold buffers were placed
only where the endpoint keeps 25 ps of setup, so the loss is on other paths
through the same nets, and the route adds the rest. The ECO's margins (6 ps of
setup sought, 5 ps of hold) do not cover that, so a round that inserts hold
buffers needs to read setup again after them and swap once more before it
routes.

Sign-off
--------

``make signoff`` then ran the final stage, the hand-off views and the sign-off
command (1.6d) on this database::

    own check timing_models: PASS
    model at SS: 438 port figures, largest difference +2.8 ps (m_bs_tlast setup), tolerance 6.0 ps
    model at FF: 438 port figures, largest difference +2.6 ps (scan_out[12] setup), tolerance 6.0 ps
    SIGNOFF FAIL despina_ec (not signed off): 19 passed; failed: gatesim, equiv, rtl, structure, power, ir, slack, rebuilt, record; open: clocks
    fail loop: 3 combinational loops not listed under [[allow]] what = "loop": (eco_output_1), (eco_output_2), (eco_output_3)
    fail drivers: 3 nets with drivers that can fight not listed under [[allow]] what = "drivers": s_tok_tready, scan_out[0], scan_out[1]
    fail setup/func/SS: -0.007395 ns (at least 0), u_count_bank1.u_ram/rd_out[40] to u_count_bank0.u_ram/wd_in[49]; 21 of 14545 endpoints miss
    fail slew/func/TT: 86.723 ps (at most 60), u_search_array.u_argmin.tree[1].node[0].compare.right[37]$_DFFE_PP_/CLK; 34 of 6770 pins over

The buffers at the output pins fixed the Liberty models (largest difference
+2.8 ps, was +9.0 ps at SS in run p11), but the ECO connected them wrongly.
It moved each port onto a new net and left the old net, which carries the
port's name, on the old driver. The netlist writes a net of that name as the
port, so the port had two drivers and a loop through the new buffer. Every
check that reads the netlist failed on that alone: structure, equiv and rtl
(``s_tok_tready``), gatesim (the bench does not build), and power, ir and the
own reset and scan simulations, which simulate it. The ECO now leaves the port
on its net and moves the old driver to the new net (commit 05df99f); a netlist
written from run p11's database with that edit shows ``output229`` driving
``eco_output_net_1`` and the buffer driving ``scan_out[0]``. The rest of the
figures of this run are those of a failing block and are not recorded here.
The own checks after the reset and scan simulations were not run.

Not done or not checked
-----------------------

- The release run: this run moved to later commits twice before its ECO stage
  and ran the second ECO round by hand, so it is no clean-checkout run of one
  commit.
- The split-only clock slew repair and the corrected output buffers of the
  last commits were not routed or signed off.
- ``--record`` was not given, so ``runs/signoff.csv`` still holds run p11.
- The first ECO round's route took about 75 minutes while the second clone
  ran beside it at 12 threads.
