Run p16: the repairs of release 1.0 signed off
==============================================

Run p16 carries the four repairs of release 1.0 (the coder's raw byte queue,
the width of its 0xFF run counts, FRAME_BYTES cleared by START, and the timing
of the gated flip-flops in mode ``shift``) to GDS with the ECO changes of
commit a635f98, and the sign-off command 1.6d gave **SIGNOFF PASS** on its
final database. The project's own clock skew check misses (below).

.. image:: p16_units.png

Build
-----

Commit 65afb17 was cloned into an empty folder, with an empty build folder,
and built with one command::

    make signoff NUM_CORES=12

It started at 09:11. While the router ran, commit a635f98 was pulled into the
clone: it changes only ``flow/eco.tcl`` and ``flow/leakage_recovery.tcl``,
which only the ECO stage reads, so every stage ran from the files of commit
a635f98. Synthesis, placement, the tree and the route gave databases equal,
byte for byte, to run p15's (``synth.v``, ``cts.odb`` and ``routed.odb``
compared by checksum), since their inputs are the same.

========================  ========  ==========================================
stage                     ended     note
========================  ========  ==========================================
synthesis                 09:16
placement                 09:25
clock tree                09:35
routing                   10:51     76 min
ECO round 1               12:05     75 min
ECO round 2               13:04     58 min
ECO round 3               13:05     not needed: round 2 met setup, hold and
                                    clock slew
final stage, views        13:14
first sign-off run        13:37     about 20 min; failed (below)
own checks and tests      14:22     make ended with an error, from the first
                                    sign-off run
second sign-off run       14:02     13:42 to 14:02 on the same databases,
                                    SIGNOFF PASS
========================  ========  ==========================================

``make handoff`` wrote the views at 13:14. They were committed (commit
30b87ff) and pulled into the clone within a second, but the sign-off command
had already compared ``views/`` with them: the first sign-off run failed
``rebuilt`` on run p15's Liberty models, and ``slack`` and ``clocks`` on the
rows of ``signoff/pending`` under which nothing failed any more. Every other
check of that run passed. The rows were removed (commit 1f1d44a), pulled into
the clone, and ``signoff run signoff/despina_ec.toml`` ran again from 13:42 to
14:02 on the same databases.

ECO rounds
----------

The ECO stage of commit a635f98 differs from run p15's in three ways, each
from a cause read on run p15's databases:

- The constraints are read after the extracted parasitics, as the sign-off
  run reads them, since a port budget counts from the register nearest the
  mean arrival when they are read. Read before them, they counted from a
  register 22.6 ps earlier at SS, and the input path from ``s_tok_tvalid`` to
  ``enable_gate_106/ENA`` read +3.7 ps in the ECO against -1.0 ps at sign-off.
- Hold is read at SS and FF, where run p15 read FF only and sign-off found
  -1.6 ps at SS.
- The early port registers of one leaf net are split into groups at gaps
  over 20 um, each group with its own clock buffer in its middle. In run p15
  one buffer drove three registers 83 um apart at 75.4 ps at TT.

::

    eco: before setup SS wns -4.0 tns -13.6, hold SS and FF wns -4.1 tns -7.2
    eco: setup round 0, 189 cells faster, setup SS wns 5.9 tns 0.0, hold SS and FF wns -4.1 tns -7.2
    eco: setup round 1, 2 cells faster, setup SS wns 10.1 tns 0.0, hold SS and FF wns -4.1 tns -7.2
    eco: clk SS: 170 port registers -66.1 to 19.1 ps from the mean 581.1, limit 47.15
    eco: delaynet_g13_first_1: 2 of 5 loads behind eco_port_1
    eco: delaynet_g13_first_1: 1 of 5 loads behind eco_port_2
    eco: clk SS: 170 port registers -41.5 to 18.7 ps from the mean 581.4, limit 47.15
    eco: after the hold buffers, setup SS wns 10.1 tns 0.0, hold SS and FF wns 5.4 tns 0.0
    eco: after setup SS wns 5.5 tns 0.0, hold SS and FF wns 7.9 tns 0.0
    eco: 0 register and gate clock pins over 56.0 ps at TT
    eco: setup round 0, 304 cells faster, setup SS wns 9.8 tns 0.0, hold SS and FF wns 7.9 tns 0.0
    eco: 0 nets lose their wires:
    eco: after setup SS wns 3.5 tns 0.0, hold SS and FF wns 7.9 tns 0.0
    eco: the second round met setup, hold and clock slew

The first round made 12 port buffers (run p15: 11), 3 output buffers and
11 hold buffers, and routed 24 nets again. The second round only changed
flavours, yet its setup fell from 9.8 ps before the route to 3.5 ps after it:
its router's repair passes rerouted parts of the nets beside the clock nets
with a non-default rule, as the ECO stage's comments describe. This was not
traced further.

Sign-off
--------

The second sign-off run::

    PASS  rebuilt      3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  record       29 of 29 items passed
    SIGNOFF PASS despina_ec: 29 passed; not applicable: lock, frozen, antenna, levels, faults

``record`` compared the figures with run p15's ``runs/signoff.csv``.
``runs/signoff.csv`` was then written from this run's database by a third
sign-off run with ``--record`` (SIGNOFF PASS, ``record`` not applicable).

Figures
-------

=============================  ===================  ============================
figure                         limit                run p16
=============================  ===================  ============================
setup slack, func, SS          0                    +3.5 ps
setup slack, shift, SS         0                    +269.1 ps
hold slack, FF / SS / TT       0                    +7.9 / +18.6 / +15.5 ps
clock slew at TT               60 ps                50.0 ps
port registers around mean     47.15 ps             41.5 ps at SS
``clk`` mean arrival           --                   582.5 / 404.7 / 303.8 ps at
                                                    SS / TT / FF
static IR drop, workload       3% a rail            VDD 1.46%, VSS 1.82%
static IR drop, search phase   3% a rail            VDD 1.69%, VSS 2.09%
total power, workload          --                   55.79 mW (52.85 mW macros)
total power, search phase      --                   75.29 mW (61.23 mW macros)
cells                          about 50,000         61,747 placed; 50,784
                                                    without buffers and ties
timed endpoints                --                   36,631
mutants                        85%                  29 of 30 and 20 of 20
coverage                       90%                  99.66% lines, 99.26%
                                                    branches
RTL against the netlist        equal                109 of 109 outputs, 6,986 of
                                                    6,990 registers proved
=============================  ===================  ============================

The search-phase rows are the sign-off command's power and IR checks run again
on this run's final database with ``-D window=search``. Power and IR drop rest
on the typical-only fakeram views and on the specification's macro figures,
so they are estimates.

Own checks
----------

===========================  ==================  =========================================
check                        limit               run p16
===========================  ==================  =========================================
timing models, SS / FF       6 ps a figure       +3.5 / +3.9 ps (``scan_out[12]`` setup)
four-state reset             no unknown output   35 of 35
scan shift                   every chain         16 of 16, 6,841 flops, 548 cycles
idle power ratio             15%                 11.34% (0.328 of 2.896 mW)
``clk`` skew, SS / FF        94 ps               119.0 / 86.2 ps (open)
``cfg_clk`` skew, SS / FF    94 ps               8.1 / 7.0 ps
floorplan utilization        46%, 1.5 points     46.67%
SLVT share                   28%                 0.63% of 61,742 cells
flops behind a clock gate    85%                 99.77% (6,825 of 6,841)
===========================  ==================  =========================================

Each check's test then ran on its bad input and rejected it: a register
without reset, a skipped flop and a cut scan chain, swapped power windows, a
database without a tree, a floorplan figure outside the tolerance, and a
timing model written with the constraints' drivers and loads.

Clock skew
----------

In ``make signoff`` the clock tree check read the final database with
parasitics estimated from its global routes, and gave 123.5 ps of ``clk``
skew at SS, with the mean flip-flop arrival at 665.6 ps. The extraction and
the sign-off run put that mean at 582.5 ps, so the check now reads the final
extraction (commit fa4589d). ``make check-clock-tree`` at that commit, in the
same clone and on the same database, gives 119.0 ps at SS (limit 94 ps) and
86.2 ps at FF::

    clk      SS  1899 tree buffers
      flops   6751  min  512.4  mean  582.5  max  618.6
      macros     8  min  499.6  mean  553.8  max  588.7
      earliest 499.6 at u_out_buffer.u_ram/clk
      latest   618.6 at u_count_update.write_increment[1]$_SDFF_PP0_/CLK
    FAIL func clk SS skew 119.0 ps, limit 94 ps

The sign-off command's ``clock_skew_ns`` figure, over the flip-flops alone, is
106.2 ps. The arrivals at SS on the same extraction, in 10 ps bins, show where
the spread comes from::

    490-499    1   (u_out_buffer.u_ram)
    510-519   91   (u_stream_output: pack_word, pack_fill)
    520-549   14
    550-559   30
    560-569  650
    570-579 2254
    580-589 1978
    590-599  948
    600-609  613
    610-619  180   (latest: u_count_update, u_core_reset, register port synchronizers)

About a hundred sinks of the output unit arrive some 70 ps ahead of the mean,
and the other 6,650 sinks lie within 70 ps of one another. The SRAM clock pins
stand ahead of their branch by design (Floorplan, Clock tree). Bringing the
output unit's branch later needs a new clock tree and route, which this run
does not have; the skew target stays open in ``signoff/pending``. Earlier
runs' figures of this check (run p14: 88.4 ps) were read on global-route
estimates as well and were not read again on their extraction.

What the run did not cover
--------------------------

The sign-off command's DRC deck ran on 76 of the die's 380 windows. The LVS
check traced the GDS's metal to the cells' pins, since the kit has no LVS
deck, and the macros are black boxes. The RTL-to-netlist check rests 4 of
21,765 compare points on random cycles. One mutant survives (the reset value
of the output gate's enable). The README lists these with the other open
items.
