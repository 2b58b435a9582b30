Floorplan
=========

The block is one flat core with the eight SRAM macros in two columns at its west
and east edges. Data flows from west to east: tokens enter at the west edge and
update the count banks, the search array in the center reads the counts, and the
encoder between the center and the east column writes the bitstream, which leaves
at the east edge. The floorplan is written in ``flow/outline.tcl``,
``flow/floorplan.tcl``, ``flow/pins.tcl`` and ``flow/pdn.tcl``, which find the
macros and ports by their cell and port names.

Outline
-------

The core was sized from the synthesized netlist at a starting utilization of
46%, counted as standard-cell and macro area over the core area. Its height is the
larger of two figures: the taller macro column with its pin gap, and the height
that gives an aspect ratio (height to width) of 1.05. The width then follows from
the area. Both the height and the macro positions are multiples of 2.16 um, the
least common multiple of the 0.27 um row and the 0.048 um M4 track pitch, so every
macro sits on a row and has its M4 pins on track. The die adds a margin of 2.16 um
on every side.

The outline is frozen with the RTL. It was derived from the netlist of the lane
copies (commit 20b7d78) and is now set by ``FROZEN_CORE`` in the floorplan
settings, so a later netlist changes the utilization and not the outline. The
frozen RTL's netlist fills 46.2% of it.

=========================  ==================  =====================================
figure                     value               source
=========================  ==================  =====================================
macro area                 8,426.9 um2         four 16.72 x 84.0, four 16.72 x 42.0
least core height          180 um              two banks (168 um) and a 12 um gap
synthesized area           15,618 um2          frozen RTL, macros included
core                       178.038 x 190.080   frozen; 46.2% utilization
aspect ratio               1.068               allowed range 1.0 to 1.3
die                        182.358 x 194.400
=========================  ==================  =====================================

Macros
------

Every fakeram has its signal pins on M4 along one short edge, so the macros are
turned only by mirroring. Each macro has a hard keep-out of 4 um along its pin
edge, which leaves the pin escapes and the hold buffers of the SRAM inputs to the
cells just outside it. The other edges have none, so the macros of a column stand
nearly abutted. The rows under each keep-out are cut away, and the slivers of less
than one macro pitch between stacked macros are blocked, so that no cell, tap or
end cap lands there.

The four count banks form a 2 x 2 block on the west edge. The edge column is
mirrored (``MY``) so that its pins face east, the inner column keeps ``R0`` so that
its pins face west, and the 30 um channel between them holds the token input, the
count update and the node counts. Each column has a gap at mid-height: the token
pins enter the channel through the edge column's gap, and the node counts leave
toward the search array through the inner column's.

The four 256x64 macros stand in one column on the east edge with their pins facing
west, toward the encoder. From north to south they are the current probabilities,
the updated probabilities, the Pareto table and the output buffer. The output
buffer sits on the south edge, and the gap above it carries the bitstream pins.

========================  ===============  ======  ================  ==========
instance                  cell             orient  origin (um)       pins face
========================  ===============  ======  ================  ==========
``u_count_bank0.u_ram``   fakeram_256x128  MY      2.160, 108.000    east
``u_count_bank1.u_ram``   fakeram_256x128  MY      2.160, 2.160      east
``u_count_bank2.u_ram``   fakeram_256x128  R0      48.924, 108.000   west
``u_count_bank3.u_ram``   fakeram_256x128  R0      48.924, 2.160     west
``u_prob_current.u_ram``  fakeram_256x64   R0      163.458, 149.040  west
``u_prob_updated.u_ram``  fakeram_256x64   R0      163.458, 105.840  west
``u_pareto.u_ram``        fakeram_256x64   R0      163.458, 62.640   west
``u_out_buffer.u_ram``    fakeram_256x64   R0      163.458, 2.160    west
========================  ===============  ======  ================  ==========

The token gap in the edge column is 21.8 um tall and the stream gap above the
output buffer 18.5 um. One row is cut above and below every macro, because a row
whose edge meets the macro's edge puts its M2 rail on the macro's obstruction.

Pins
----

Pins are placed after global placement, within the regions below, on M4 at the
east and west edges and on M5 at the north and south edges.

=====================================  ======  ============================================
ports                                  edge    region
=====================================  ======  ============================================
``s_tok_*``                            west    gap between the edge column's two banks
``m_bs_*``                             east    gap between ``u_pareto`` and ``u_out_buffer``
``reg_*``, ``cfg_clk``, ``cfg_rst_n``  north   between the inner bank column and the east
                                               column, 5 um clear of each
``clk``, ``rst_n``, ``scan_*``         south   the same span as the north edge
=====================================  ======  ============================================

The flow buffers every port beside the register that it serves, which leaves a long
wire to the pin where that register sits far from its edge. The ECO stage puts a
BUFx4 at the pin of each output whose last wire runs over 100 um and whose setup
keeps 100 ps (``s_tok_tready``, ``scan_out[0]`` and ``scan_out[1]`` in run p12),
because the Liberty model does not scale such a wire with the load outside.

Power grid
----------

Signals route on M1 to M7. M8 and M9 carry the accelerator's grid. The SRAM supply
pins are M4 bars across the whole macro, and the core's M5 straps cross over the
macros and drop vias onto them. The M9 straps lie under the accelerator's bumps,
which are 16 um pads on a 50 um pitch for each rail, VDD at x = 25 + 50n um and VSS
at x = 50 + 50n um, in rows 50 um apart. ``scripts/bump_sources.py`` writes the
feed points under each pad for the IR-drop check.

The M8 pitch of 6.25 um divides the bump pitch, and VDD runs 4 um below each bump
row's centre and VSS 3.125 um above it, so each pad lands on an M8 strap of its
rail. With M8 at 25 um the VDD straps missed every pad, and each pad's current ran
up to 10 um along the 1.6 um M9 strap to the nearest via, which cost about 17 mV at
every cell (run p8).

=====  ==========  ==========  ==========  ===============================================
layer  direction   width (um)  pitch (um)  role
=====  ==========  ==========  ==========  ===============================================
M1     horizontal  0.018       0.54        row rails
M2     horizontal  0.018       0.54        row rails
M5     vertical    0.12        5.4         core straps, also over the SRAM M4 pins
M6     horizontal  0.288       5.4         core straps
M7     vertical    0.544       10.8        core straps
M8     horizontal  1.6         6.25        accelerator grid, both rails under every pad
M9     vertical    1.6         50.0        accelerator grid, under the bumps
=====  ==========  ==========  ==========  ===============================================

The vias from M6 to M7 and from M7 to M8 use a cut pitch of 0.078 um, and those
from M8 to M9 one of 0.114 um, because the default via arrays break the cut
spacing rules there. Taps stand at most 25 um apart in every row.

Scan
----

Every flip-flop is replaced by the scan flip-flop of the same drive and flavour
after the floorplan (``flow/scan_swap.tcl``). ASAP7's ``SDFH`` cells have only a
``QN`` output, so each chain inverts at every stage. After global placement
``flow/scan_stitch.tcl`` stitches 16 chains by location. Chain 0 holds the
``cfg_clk`` registers, and chains 1 to 15 split the ``clk`` registers into strips
of equal count from west to east. Each chain runs north along the west half of
its strip and back south along the east half, so that both of its ends are near
the scan pins on the south edge. No chain mixes clocks, and no chain ends on the
first stage of a synchronizer. ``scan_en`` drives the ``SE`` pin of every scan
flip-flop and of every clock gate, the fine-grained gates that synthesis inserts
included.

Clock tree
----------

The tree is built from the gating structure of the specification. Before the
tree builder runs, ``flow/clock.tcl`` places the six root gates of ``clk`` side
by side at the centroid of the flip-flops (about the centre of the core),
legalizes them and fixes them there, because the tree builder moves a clock
gate that is only placed toward its sinks. It also takes the SRAM clock pins
off their nets. The tree builder then builds a tree
below each gate and one for the always-on flip-flops. It balances the gated
branches with buffers above the gates, so ``flow/gate_tree.tcl`` moves every
root gate onto the output of the root buffer, which stands beside the gates,
removes the buffers that are left without a load, and puts the six always-on
flip-flops on the root net as well. The root net then carries only the gates'
clock pins and those flip-flops.

The branches are aligned below the gates. The flip-flops are grouped by their
nearest clock gate (a fine-grained gate of synthesis, or the leaf net where a
flip-flop has no gate of its own below the root gate), and each group gets a
chain of RVT buffers at its gate's output or on its leaf net that brings its
mean arrival at SS to the latest group's. The chain stands at the net's driver
and its last buffer at the centre of the group's loads. Each group's own spread is a few
picoseconds, so the skew is set by the 32 ps step of one buffer. The table gate
clocks only the three table memories and gets a chain that ends one SRAM
hookup ahead of that target. ``flow/clock_repair.tcl`` then hangs each SRAM on
a buffer beside its clock pin, driven from the tree net whose arrival comes
nearest 25 ps ahead of the mean of its branch (of all ``clk`` flip-flops for
the table memories), moves port registers toward the mean, and repairs setup
(with SLVT open to it) and hold at both corners.

The tree builder clusters the registers of each tree in leaves of at most 20
registers within about 20 um (``CTS_CLUSTER_SIZE`` and ``CTS_CLUSTER_DIAMETER``
in ``flow/cts.mk``). With 30 registers and 40 um it made leaves of 30
registers over 83 um (run p12), which came back from the router at up to
86.7 ps at TT. On run p12's placed database the smaller leaves brought the
worst leaf register from 59.5 ps to 36.6 ps at TT on placement estimates, for
61 more leaf buffers, with the ``clk`` skew at SS unchanged (78.2 ps against
79.5 ps, estimated).

The clock slew limit (60 ps at TT) applies to the routed block. The ECO stage lists
the clock pins of the flip-flops and of the clock gates below the root gates that
read over 56 ps at TT on the extracted wires, and splits each such net: a copy of
its buffer on the same input takes the loads beyond the widest gap over 20 um along
the longer side of the loads' box, or beyond the median, and each buffer stands in
the middle of its own loads.

The same stage gives each port register that the routed tree left early by more
than the 47.15 ps window less 4 ps a BUFx2 on its leaf net. The early registers of
a leaf are split into groups at every gap over 20 um, and each group's buffer stands
in its middle. The stage reads the constraints on the extracted wires, as the
sign-off run does, since a port budget counts from the register nearest the mean
arrival at the time the constraints are read, and it repairs hold at SS and FF.

=========================  ==========  ==================================================
quantity                   target      reason
=========================  ==========  ==================================================
skew, SS and FF            94 ps       10% of the core period, over every flip-flop and
                                       SRAM clock pin of a clock
insertion delay at SS      650 ps      the deepest branch, the search array's, below its
                                       root gate and a fine-grained gate
buffers above the gates    root only   in idle only the root net, the gates and the
                                       always-on flip-flops toggle
=========================  ==========  ==================================================

The tree is measured by ``make check-clock-tree`` on the final block. Each
clock's skew, the latest minus the earliest rising-edge arrival over its
registers and SRAM clock pins, is held to 94 ps at SS and FF.

Checks
------

``make check-place`` reads the placed database in the flow's own mode and in modes
``func`` and ``shift``, and fails on a constraint that matches nothing, an unconstrained
endpoint, a macro outside the core, off the placement grid, unfixed or
overlapping, an illegal placement, or an unconnected supply pin.
``make check-floorplan`` runs ``scripts/check_floorplan.py``, which holds the
placed database and the flow's settings to this plan: utilization at the
floorplan, aspect ratio, macro sides, orientations and keep-outs, the pin edges,
the top routing layer and the scan chains. ``make test-floorplan-check`` shows
that it rejects the wrong settings in ``tests/cases/floorplan_bad.mk``.
