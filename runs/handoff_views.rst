Hand-off views of the final block
=================================

The target was developed on the final database of run p10
(``build/despina_ec/final.odb`` of 17:14, SHA-256 beginning 6a774da0ebb6b09d,
with its SPEF ``6_final.spef`` and its GDS and netlist). Make was run with
``-o build/despina_ec/final.odb``, so that it took that database as it stood,
with ``NUM_CORES=2`` and with ``HANDOFF`` set to a scratch folder. The whole
target took 6 minutes. Every figure below is printed again by the target, so
this record is refreshed by running it on the database of the closing run.

Views
-----

===========================  ===========================================================
file                         content
===========================  ===========================================================
``despina_ec.gds``           copy of the final GDS
``despina_ec.v``             final netlist
``despina_ec_SS.spef``,      the one extraction of the routed block, by the platform's
``despina_ec_FF.spef``       rules, as the flow and the sign-off command make it
``despina_ec_SS.lib``,       timing models of mode ``func``, each written in a session
``despina_ec_FF.lib``        with the libraries of its corner alone
``despina_ec_func.sdc``,     the constraints of each mode as OpenSTA reads them, with
``despina_ec_shift.sdc``     the port budgets' reference registers named
``despina_ec.lef``           abstract with signal pins, supply pins on M8 and M9, and
                             obstructions on M1 to M7
===========================  ===========================================================

ASAP7 has a single set of extraction rules (one ``DensityModel`` in
``rcx_patterns.rules``), so there is no separate FF extraction. The flow's SPEF
equals the one that the sign-off run of 18:00 extracted, apart from the date
line, and both hand-off files are that extraction. Each text view begins with
a comment line that names ``make handoff``.

Timing models
-------------

The previous target wrote each model from the constraints as they stand, with
``set_input_transition 10`` on every input after them. Three faults were found
by writing SS models from variants of the constraints and comparing them:

- The clock ports' BUFx4 driver was counted into every arc. It moved the
  clock insertion of ``clk`` from 481.7 to 504.1 ps, and every
  clock-to-output arc by 23.0 ps on ``clk`` and 14.9 ps on ``cfg_clk``.
  OpenSTA keeps a driving cell when a transition is set later, so the 10 ps
  transition changed nothing, and the previous SS model equals one written
  without it.
- write_timing_model sets the port loads aside, yet its clock-to-output tables
  still started from the delay into them. That added 27 to 30 ps on the
  ``m_bs_*`` outputs (10 fF), 17 ps on ``reg_*`` (6 fF) and 12 to 14 ps on
  ``s_tok_tready`` and ``scan_out`` (4 fF).
- The data inputs' driver was counted into their setup and hold arcs as well
  (21.5 ps into the 11 fF of ``m_bs_tready``), and the top counts its own
  driver again. Without any driver the first gate sees a sharp edge instead,
  which made the setup arcs up to 18.7 ps optimistic (``s_tok_tdata[16]``).

The models are now written from a copy of the constraints without
``set_driving_cell`` and ``set_load``. Each data input gets the transition that
the BUFx4 gives it at that corner, measured in a session of its own (at SS 50.1
ps rising on ``m_bs_tready``, 67.7 ps on ``s_tok_tdata[16]``)::

    set_input_transition -rise 50.13 [get_ports {m_bs_tready}]
    set_input_transition -rise 67.73 [get_ports {s_tok_tdata[16]}]

``m_bs_tlast`` at SS, as an example, rises 754.4 ps after the clock edge at
1.44 fF in the previous model and 704.1 ps in the new one.

Check of the models
-------------------

``scripts/timing_model_check.tcl`` times the block with its SPEF in
OpenROAD, and the model in OpenSTA inside a netlist that has the same ports,
both from the same constraints, loads and transitions, with the clocks ideal at
the ports and no derates. It compares the worst setup and hold slack of every
data port and fails on a difference over 6 ps or a path on one side only. The
resets, which are bounded from the pin by ``set_max_delay``, are left out.

::

    note: hold at the outputs not compared, model up to +47.9 ps (scan_out[10] hold)
    model at SS: 438 port figures, largest difference +3.8 ps (scan_out[0] setup), tolerance 6.0 ps
    PASS model at SS
    note: hold at the outputs not compared, model up to +23.9 ps (scan_out[10] hold)
    model at FF: 438 port figures, largest difference +5.5 ps (scan_out[1] setup), tolerance 6.0 ps
    PASS model at FF

At the inputs the model and the block agree within 0.1 ps. At the outputs
the model is up to 5.5 ps early, because it does not scale the delay of the
wire from the last driver to the pin with the outside load (``scan_out[1]``
has 26 ps of wire delay after its last buffer at FF).

``make test-timing-model-check`` writes an SS model from the constraints as
they stand, as the previous target did, and the check rejects it::

    FAIL m_bs_tvalid setup: slack -350.8 ps on the model, -301.7 ps on the block, -49.1 ps
    model at SS: 438 port figures, largest difference -51.1 ps (m_bs_tdata[10] setup), tolerance 6.0 ps
    FAIL 303 of 438 figures of the SS model
    test-timing-model-check: model with the constraints' drivers and loads rejected

Abstract
--------

write_abstract_lef gave the supply pins only on the M9 straps, because pdngen
pins its top layer, and an obstruction over the whole block on every layer up
to M9, so the accelerator's grid could reach neither rail on M8. The M8 straps
of the final database are now added to the pins and the supply wires are
dropped from the session's copy before the abstract is written. The 260
signal pins are on the edges and layers of the floorplan: 67 on M4 at the
west edge, 75 on M4 at the east edge, 82 on M5 at the north edge and 36 on M5
at the south edge. The abstract and the SS model link together in OpenROAD
with the platform's technology LEF.

Before and after
----------------

The previous target (``flow/handoff.tcl`` of commit 3b581da) was run on the
same database, and its models were compared by the new check.

==============================  ======================================  =====================================
figure                          previous target                         ``make handoff``
==============================  ======================================  =====================================
SS model, figures over 6 ps     303 of 438, worst -51.1 ps              0 of 438, worst +3.8 ps
FF model, figures over 6 ps     164 of 438, worst -21.1 ps              0 of 438, worst +5.5 ps
supply pins                     M9 (4 VDD, 3 VSS straps)                M9 and M8 (28 straps a rail)
obstructions                    M1 to M9, whole block                   M1 to M7, whole block
constraints                     mode ``func``, written at SS            ``func`` and ``shift``, SS and FF
SPEF                            one copy                                SS and FF, same extraction
==============================  ======================================  =====================================

Not checked and open
--------------------

- write_timing_model gives only the latest clock-to-output time, so hold at
  the block's outputs, seen through a model, is up to 47.9 ps optimistic at SS
  and 23.9 ps at FF. The block's own sign-off holds the outputs to their
  budget, which the top must then meet.
- The models carry no on-chip variation, because write_timing_model sets the
  derates aside. In a run of the check with the constraints' 5% derates kept
  at both sides, the setup and hold arcs at the inputs were up to 43.4 ps
  optimistic at SS (``scan_in[11]``) and 23.8 ps at FF. The clock-to-output
  arcs are derated at the top like any cell.
- The models are of mode ``func``. The shift mode and the resets' arcs are not
  modelled or compared.
- The transitions assume the specification's BUFx4 at each data input.
- The views were built into a scratch folder, and ``build/despina_ec/handoff/``
  holds none yet. ``make signoff`` runs neither the check nor its test.
- ``signoff run`` was not run. ``signoff validate`` accepted the
  ``[[rebuilt]]`` entries for the LEF and the two models under ``views/``,
  which are not yet committed. They must come from the closing run's database,
  and ``make handoff`` must run before the sign-off command so that the built
  views under ``build/despina_ec/handoff/`` are current.

Run p11
-------

``make handoff NUM_CORES=4`` built the views from run p11's final database,
and the LEF abstract and the two models were committed under ``views/``; the
sign-off run's ``rebuilt`` check found them equal to the ones built (3 of 3).
The check of the models failed on one figure of 438 at each corner::

    FAIL scan_out[0] setup: slack 3970.3 ps on the model, 3961.3 ps on the block, +9.0 ps
    model at SS: 438 port figures, largest difference +9.0 ps (scan_out[0] setup), tolerance 6.0 ps
    model at FF: 438 port figures, largest difference +11.9 ps (scan_out[0] setup), tolerance 6.0 ps

``scan_out[0]`` ends chain 0, which holds the ``cfg_clk`` registers under the
north edge, and leaves at the south edge, so its last stage drives the longest
output wire of the block. The model is optimistic there by up to 11.9 ps in a
mode timed at 10 ns. The cause inside ``write_timing_model`` was not traced;
the miss stays listed in ``signoff/pending`` (``timing_models``).
