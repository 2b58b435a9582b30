Run p14: release 1.0
====================

Run p14 is the release run of ``despina_ec``. Commit a0ae323 was cloned into
an empty folder, with an empty build folder, and built with one command::

    make signoff NUM_CORES=12

That command runs synthesis, floorplan, placement, clock tree, routing, both
ECO rounds, the final stage, the hand-off views, one run of the sign-off
command (1.6d) and the project's own checks with the test of each. It started
at 11:24 and ended at 14:59, 3 h 36 min, with no error from make and no stage
started again by hand. Commit a0ae323 holds run p13's hand-off views in
``views/``, run p13's sign-off figures in ``runs/signoff.csv`` and an empty
``signoff/pending``.

Repeatability
-------------

Every database of the run equals run p13's, byte for byte. Run p13 was built
from commit f8cf0c4 with the ECO stage of commit a2e6ae6; commit a0ae323 has
the same RTL, constraints and flow.

==============  ================================  ===========================
stage           database                          against run p13
==============  ================================  ===========================
synthesis       ``synth.v``                       equal
placement       ``placed.odb``                    equal
clock tree      ``cts.odb``                       equal
routing         ``routed.odb``                    equal
ECO round 1     ``eco_first.odb``                 equal
ECO round 2     ``eco.odb``                       equal
final           ``final.odb``, ``final.v``        equal
final           ``final.gds``                     equal but for the dates in
                                                  its 221 library and
                                                  structure headers
==============  ================================  ===========================

The GDS comparison read both files record by record: of 9,138,997 records
each, only the BGNLIB record and 220 BGNSTR records differ, and those hold the
write date. Every ``eco:`` and ``leakage:`` line of both ECO rounds equals run
p13's, so the figures of run p13's record (its ECO section included) are this
run's as well.

Sign-off
--------

::

    PASS  rebuilt      3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  record       29 of 29 items passed
    SIGNOFF PASS despina_ec: 29 passed; not applicable: lock, frozen, antenna, levels, faults

``rebuilt`` found the committed LEF abstract equal to the rebuilt one and
0 entries different in each Liberty model. ``record`` compared 27 figures with
``runs/signoff.csv`` and found each one equal to the recorded value. ``lock``
has no locked copy to compare with in a clone outside the project's
workplace. Of the report's figures, only the RTL simulation's run time
(9.5 s against 8.4 s) differs from run p13's sign-off run.

Own checks
----------

===========================  ==================  =========================================
check                        limit               run p14
===========================  ==================  =========================================
timing models, SS / FF       6 ps a figure       +2.9 ps (``m_bs_tkeep[2]`` setup) /
                                                 +2.6 ps (``scan_out[12]`` setup)
four-state reset             no unknown output   35 of 35
scan shift                   every chain         16 of 16, 6,770 flops, 543 cycles
idle power ratio             15%                 10.99% (0.313 of 2.848 mW)
``clk`` skew, SS / FF        94 ps               88.4 / 48.2 ps
``cfg_clk`` skew, SS / FF    94 ps               6.6 / 6.3 ps
floorplan utilization        46%, 1.5 points     46.57%
SLVT share                   28%                 0.57% of 61,100 cells
flops behind a clock gate    85%                 99.76% (6,754 of 6,770)
===========================  ==================  =========================================

Each check's test then ran on its bad input and rejected it: a register
without reset, a skipped flop and a cut scan chain, swapped power windows, a
database without a tree, a floorplan figure outside the tolerance, and a
timing model written with the constraints' drivers and loads.

Figures
-------

=============================  ===================  ============================
figure                         limit                run p14
=============================  ===================  ============================
setup slack, SS                0                    +6.6 ps
hold slack, FF / SS / TT       0                    +2.8 / +6.5 / +13.4 ps
clock slew at TT               60 ps                42.1 ps
port registers around mean     47.15 ps             24.6 ps at SS
static IR drop, workload       3% a rail            VDD 1.46%, VSS 1.82%
static IR drop, search phase   3% a rail            VDD 1.68%, VSS 2.09%
total power, workload          --                   55.75 mW (52.86 mW macros)
total power, search phase      --                   75.20 mW (61.25 mW macros)
cells                          about 50,000         61,105 placed; 50,677
                                                    without buffers and ties
=============================  ===================  ============================

The search-phase row is the sign-off command's power and IR checks run again
on this run's final database with ``-D window=search``. Power and IR drop rest
on the typical-only fakeram views and on the specification's macro figures,
so they are estimates.

What the run did not cover
--------------------------

The sign-off command's DRC deck ran on 76 of the die's 380 windows. The LVS
check traced the GDS's metal to the cells' pins, since the kit has no LVS
deck, and the macros are black boxes. The RTL-to-netlist check rests 4 of
21,552 compare points on random cycles. One mutant survives (the reset value
of the output gate's enable). The README lists these with the other open
items.
