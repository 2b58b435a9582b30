Despina-EC integration
======================

``despina_ec`` is a flat ASAP7 hard block that sits once in each encoder core.
Its die is 182.358 x 194.400 um and it contains eight fakeram macros. Tokens
from the quantizer enter at the west edge, the bitstream leaves at the east
edge toward the stream writer, the register port faces the core's controller
on the north edge, and clocks, resets and scan pins are on the south edge.
Signals stay on M1 to M7. M8 and M9 carry the accelerator's power grid across
the block. The ports, the register map and every outcome at the ports are
given in the Despina-EC interface document, and the function in the
Despina-EC specification. The figures below come from run p16 (commit
a635f98), which carries the repairs of release 1.0 and which the sign-off
command signs off, unless another run is named. The views in the repository's
``views`` folder are run p16's. One target of the specification is open: the
``clk`` skew at SS (Open items).

Instantiation
-------------

The block is instantiated as ``despina_ec`` with its parameter ``CANDIDATES``
at 11, the value that it was hardened with. Every port is connected. In
functional use ``scan_en`` and ``scan_mode`` are tied to 0, ``scan_in`` may be
tied to 0 and ``scan_out`` is left open.

A frame runs as follows:

1. The controller loads the Pareto table once through the register port, and
   the current probabilities of each frame before it starts the frame.
2. It writes ``CTRL.START``. With ``KEEP_COUNTS`` it first loads or keeps the
   count banks.
3. The quantizer sends pass 1 on ``s_tok_*``. The block takes at most one beat
   every second ``clk`` cycle.
4. After the search, the core's DMA replays the same beats for pass 2. The
   block takes them from the start of the header phase, at the rate of the
   coder, one bin every second cycle.
5. The stream writer takes the bitstream on ``m_bs_*``. ``STATUS.DONE`` is set
   when the last word passes, and ``reg_irq`` follows it when enabled.
6. The controller reads the statistics and the updated probabilities, which it
   writes back as the current probabilities of the next frame.

In the first frame of the testbench's sustained workload (10,000 beats), pass 1
took 20,000 cycles, the search 4,774 cycles, and the 26,681 header and pass-2
bins 53,362 cycles.

Pins
----

``flow/pins.tcl`` sets the pin regions below, measured from the die origin.
They follow the macro gaps of the floorplan.

===========================================  ======  =====  ===================================
ports                                        edge    layer  region (um)
===========================================  ======  =====  ===================================
``s_tok_tdata``, ``s_tok_tvalid``,           west    M4     y from 86.160 to 108.000, the gap
``s_tok_tlast``, ``s_tok_tready``                           between the two west count banks
``m_bs_tdata``, ``m_bs_tkeep``,              east    M4     y from 44.160 to 62.640, the gap
``m_bs_tvalid``, ``m_bs_tlast``,                            above the output buffer
``m_bs_tready``
``reg_*``, ``cfg_clk``, ``cfg_rst_n``        north   M5     x from 70.644 to 158.458
``clk``, ``rst_n``, ``scan_en``,             south   M5     x from 70.644 to 158.458
``scan_mode``, ``scan_in``, ``scan_out``
===========================================  ======  =====  ===================================

The LEF abstract blocks every signal layer over the whole block, so no
top-level signal crosses it.

Clocks and modes
----------------

``clk`` and ``cfg_clk`` are asynchronous to each other. Each enters at its pin
and is distributed by the block's own tree. The insertion delay is the mean
arrival at the block's port registers in mode ``func``, from the sign-off run
of run p16.

=========  ==========  ==========  ==========================================
clock      func        shift       insertion delay at SS / TT / FF
=========  ==========  ==========  ==========================================
clk        943 ps      10 ns       582.5 / 404.7 / 303.8 ps
cfg_clk    5 ns        10 ns       271.3 / 188.2 / 140.7 ps
=========  ==========  ==========  ==========================================

The timing assumes 28 ps of setup and 8 ps of hold uncertainty on both clocks.

==========  ===========  =============  ================================================
mode        ``scan_en``  ``scan_mode``  use
==========  ===========  =============  ================================================
func        0            0              normal operation
shift       1            1              scan shift, both clocks from the tester at 10 ns,
                                        ``rst_n`` and ``cfg_rst_n`` held at 1
==========  ===========  =============  ================================================

Only these two modes are timed. The constraints assume that the tester changes
``scan_en`` and ``scan_mode`` only with both clocks at the shift period, and
``scan_en`` away from their edges. In capture, with ``scan_en`` at 0, every
clock gate follows its functional enable.

Resets
------

Both resets are active low and may come in either order. ``rst_n`` may be
asserted and released at any time. ``cfg_rst_n`` gates ``reg_ack`` and
``reg_rdata`` directly, without a register, so it must be asserted from a
``cfg_clk`` register within the 380 ps input budget. Its release may come at
any time. Inside, each domain's reset synchronizer asserts and releases the
reset at a clock edge, so both clocks must run while a reset is held.

==============  ==========  ==================================================
reset           domain      minimum low time
==============  ==========  ==================================================
``rst_n``       clk         8 cycles of ``clk`` (7.544 ns at 943 ps) and 1.5
                            cycles of ``cfg_clk`` (7.5 ns at 5 ns)
``cfg_rst_n``   cfg_clk     8 cycles of ``cfg_clk`` (40 ns)
==============  ==========  ==================================================

A shorter reset leaves the block in an undefined state. The interface
document gives what each reset does to a frame, a stream transfer and a
register request. While ``scan_mode`` is 1 the synchronizers are bypassed and
the pins drive the domain resets directly.

Port budgets
------------

Each delay below is the part of the cycle left to the neighbour, counted from
the mean arrival of the clock at this block's registers. The neighbour's
launch and capture registers must therefore be balanced against the insertion
delays above. The block keeps its port registers within 47.15 ps (5% of the
period) of that mean arrival, which the sign-off run of run p16 confirmed
(41.5 ps at SS, 33.9 ps at TT, 30.0 ps at FF).
Minimum delays are 0 on every port.

==================================  =====  =======  ==========  ===========  =================  =========
ports                               edge   clock    input (ps)  output (ps)  driving cell       load (fF)
==================================  =====  =======  ==========  ===========  =================  =========
``s_tok_tdata``, ``s_tok_tvalid``,  west   clk      380         380          BUFx4_ASAP7_75t_R  4
``s_tok_tlast``, ``s_tok_tready``
``m_bs_*``                          east   clk      470         470          BUFx4_ASAP7_75t_R  10
``reg_*``                           north  cfg_clk  2,250       2,250        BUFx4_ASAP7_75t_R  6
``cfg_rst_n``                       north  cfg_clk  380                      BUFx4_ASAP7_75t_R
``scan_in[0]``, ``scan_out[0]``     south  cfg_clk  380         470          BUFx4_ASAP7_75t_R  4
``scan_in[15:1]``,                  south  clk      380         470          BUFx4_ASAP7_75t_R  4
``scan_out[15:1]``
==================================  =====  =======  ==========  ===========  =================  =========

``rst_n`` reaches only the reset synchronizers, and its path from the pin is
bounded by one ``clk`` period from the clock source. ``cfg_rst_n`` also gates
``reg_ack`` and ``reg_rdata``, and those paths are timed with the ``cfg_clk``
budgets. ``scan_mode`` is held constant in both timed modes and
``scan_en`` in mode ``func``. In mode ``shift`` every other port has 4,000 ps
each way, and ``scan_en`` is timed like ``rst_n``, within one ``clk`` period
from the clock source and with no hold check, so that the clock reaches every
flip-flop through its open gate.

Power grid
----------

The block carries its own grid from the M1 and M2 rails through M5, M6 and M7
straps, and the accelerator's M8 and M9 straps over its whole area. The M9
straps are its supply pins, and the LEF abstract gives the M8 straps as pins
too. VDD straps on M9 lie at x = 25 + 50n um and VSS straps at x = 50 + 50n um
from the die origin, each 1.6 um wide. The M8 straps are 1.6 um wide at a pitch
of 6.25 um, placed so that both rails pass under every bump.

The IR-drop analysis fed the block only at the accelerator's bumps, modelled
as 16 um pads on a pitch of 50 um for each rail. VDD pads are centred at
x = 25 + 50n um and VSS pads at x = 50 + 50n um, in rows at y = 25 + 50m um
from the die origin. Each pad feeds the M9 strap of its rail under it at
three points, at the pad's centre and 6 um above and below it. On this die that
gives 48 VDD and 36 VSS feed points. ``scripts/bump_sources.py`` writes them
from the floorplan database.

The block's figures hold only when it is placed with the accelerator's bumps at
these offsets from its origin. The 3% limit per rail is the block's share,
from its M9 feed points down. The drop of the accelerator's grid to those
points adds to it.

Scan
----

Every flip-flop is a scan flip-flop. ASAP7's scan cells have only an inverted
output, so each chain inverts at every stage. ``scan_en`` drives the scan
enable of every flip-flop and the test enable of every clock gate, so all gates
are open during shift. The chains were stitched by location after placement,
and in run p16 they are:

=======  =========  ==========
chain    clock      flip-flops
=======  =========  ==========
0        cfg_clk    90
1 to 15  clk        450 or 451 each (6,751 in all)
=======  =========  ==========

Each chain starts and ends near the south edge, and none ends on the first
stage of a synchronizer. ``make scan-shift`` shifted every chain through the
final netlist of run p16, 6,841 flip-flops in 548 shift cycles at 10 ns.

SRAM views
----------

The eight macros are the kit's fakeram views (``fakeram_256x128`` and
``fakeram_256x64``), which have only a typical corner. Their timing arcs
carry a derate of 10% each way at every corner, and their power is the views'
own plus the specification's 6 mW for each 256x128 and 4 mW for each 256x64.
Every figure that rests on the macros is therefore an estimate: macro timing,
macro and total power, and the IR drop.

Hand-off views
--------------

``make handoff`` writes the views of the final database into
``build/despina_ec/handoff``. Each file opens with a line that says how it was
made.

===================  ===================================  =============================================
view                 files                                corner and mode
===================  ===================================  =============================================
GDS                  ``despina_ec.gds``
netlist              ``despina_ec.v``
LEF abstract         ``despina_ec.lef``                   signal layers blocked, supply pins on M8 and M9
Liberty              ``despina_ec_SS.lib``,               mode ``func`` with the built tree, one corner
                     ``despina_ec_FF.lib``                a session
SPEF                 ``despina_ec_SS.spef``,              the same extraction in both
                     ``despina_ec_FF.spef``
constraints          ``despina_ec_func.sdc``,             one file a mode
                     ``despina_ec_shift.sdc``
===================  ===================================  =============================================

ASAP7 has one set of extraction rules, so both SPEF files hold the extraction
that the flow and the sign-off command use. Each timing model is written in a
session of its own corner, because with several corners loaded the fast model
takes the slow clock-to-output. The models are written without the
constraints' driving cells and port loads, because the top times its own
drivers and loads into the model's pins. Each data input is given instead the
edge rate that the BUFx4 driver gives it at that corner. ``make handoff`` then
compares each model with the block at its corner, port by port.

Power
-----

Power is taken at SS (0.63 V, 100 C) with the final parasitics of run p16. The
workload and search-phase columns come from the sign-off power check, on the
windows of the testbench's workload run (41,187 to 191,330 ns for the workload,
60,045 to 64,552 ns for the search); the search phase is the same check run
again with ``-D window=search`` on run p16's final database. The standard-cell and macro rows split the check's
per-instance table by cell. The idle column and the idle ratio come from
``make idle-power`` on the idle stretch of the same run (209,549 to 229,351 ns).
The two simulate the workload separately, and their standard-cell figures for
the workload differ by 1.6% (2.942 and 2.896 mW). Figures marked as estimates
rest on the typical-only fakeram views.

=========================================  ================  ================  ===============
figure                                     workload          search phase      idle
=========================================  ================  ================  ===============
standard cells                             2.942 mW          14.06 mW          0.328 mW
standard-cell leakage                      0.200 mW          0.181 mW          0.211 mW
macros, views only (estimate)              12.85 mW          21.23 mW          1.03 mW
macros with the specification's figures    52.85 mW          61.23 mW          not run
(estimate)
total (estimate)                           55.79 mW          75.29 mW          not run
macro leakage, views (estimate)            1.03 mW           1.03 mW           1.03 mW
idle ratio, standard cells                                                     11.34% (limit 15%)
static IR drop, VDD (estimate)             1.46% (9.2 mV)    1.69% (10.6 mV)   not run
static IR drop, VSS (estimate)             1.82% (11.4 mV)   2.09% (13.2 mV)   not run
=========================================  ================  ================  ===============

The idle ratio is the idle standard-cell power over that of the workload in
``make idle-power`` (0.328 over 2.896 mW). In idle every memory is behind a
closed gate, so the macros' views give only their leakage. The IR limit is 3%
of each rail.

Open items
----------

Run p16 is signed off by the sign-off command: on its final database the
command gave SIGNOFF PASS (29 checks) with the committed views equal to the
rebuilt ones. Open:

- ``clk`` skew at SS is 119.0 ps on the final extraction, over the
  specification's 94 ps (86.2 ps at FF). About a hundred registers of the
  output unit arrive some 70 ps ahead of the mean arrival. The port registers
  stay within 47.15 ps of the mean, so the port budgets above hold; the skew
  is inside the block, where setup and hold are met.
- One mutant survives the testbench: the reset value of the output gate's
  enable, which changes no port in any of the 12 bench runs.
- Every figure that rests on the SRAM macros is an estimate.
- The sign-off DRC deck ran on 76 of the die's 380 windows. LVS traced the
  GDS's metal to the cells' pins, because the kit has no LVS deck, and the
  macros are black boxes in both.
- The ECO stage gave 12 clock buffers to port registers that the tree left
  early; none of the tree's nets read over 56 ps at TT after routing.
