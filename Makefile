DESIGN := despina_ec
BUILD := build/$(DESIGN)
NUM_CORES ?= 4
PYTHON ?= python3
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow

export FLOW_HOME

ORFS_WORK := $(CURDIR)/$(BUILD)/orfs
RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/base
REPORTS := $(ORFS_WORK)/reports/asap7/$(DESIGN)/base
LOGS := $(ORFS_WORK)/logs/asap7/$(DESIGN)/base

# The platform overwrites DONT_USE_CELLS, so the list is given on the command line.
# DFFHQx4 has no scan twin. SLVT is kept out of synthesis and of every repair but the
# setup repairs after the tree and on the routed block, which take it back only for
# their failing paths. ORFS runs its steps in order, so it gets no job slots.
SLVT_CELLS := *_ASAP7_75t_SL
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* $(SLVT_CELLS)
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SDC := constraints/$(DESIGN).sdc
# The flow reads only the top, the RTL files and the clocks of design.json, so a stage
# is stamped with those alone and a change to the bench's runs rebuilds nothing.
FLOW_DESIGN := $(BUILD)/flow_design.json
COMMON := $(FLOW_DESIGN) flow/config.mk

$(FLOW_DESIGN): FORCE
	@mkdir -p $(@D)
	@$(PYTHON) -c 'import json, sys; design = json.load(open("design.json")); \
	  json.dump({key: design[key] for key in ("top", "files", "clocks")}, sys.stdout, indent=1)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A stage reruns only when the content of one of its inputs changed. Its stamp holds
# the inputs' checksums and is rewritten only when they differ.
define stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: all synth floorplan place cts route eco final signoff bumps check-place check-floorplan test-floorplan-check early bench ci clean FORCE model-test check-cells picture \
  reset-sim test-reset-sim check-utilization test-utilization-check check-clock-tree test-clock-tree-check \
  scan-shift test-scan-shift idle-power test-idle-power handoff
.DELETE_ON_ERROR:

all: place

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/placed.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/routed.odb
eco: $(BUILD)/eco_last.odb
final: $(BUILD)/final.odb

# The command's verdict comes first, then the project's own checks of the final block.
# An own check that fails is reported as open while its key stands in signoff/pending,
# and fails the target otherwise.
OWN_CHECKS := reset-sim:reset_four_state scan-shift:scan_shift_simulation \
  idle-power:idle_power_ratio check-clock-tree:clock_tree check-utilization:utilization \
  check-cells:cell_shares
OWN_CHECK_TESTS := test-reset-sim test-scan-shift test-idle-power test-clock-tree-check \
  test-utilization-check test-timing-model-check

# The hand-off views are built first, so that the command compares the committed ones
# with them. The check of the timing models against the block ends that target.
signoff: $(BUILD)/final.odb
	status=0; \
	if $(MAKE) --no-print-directory handoff; then \
	  echo "own check timing_models: PASS"; \
	elif grep -q "^timing_models " signoff/pending; then \
	  echo "own check timing_models: FAIL, listed in signoff/pending"; \
	else \
	  echo "own check timing_models: FAIL"; status=1; \
	fi; \
	signoff run signoff/$(DESIGN).toml || status=1; \
	for entry in $(OWN_CHECKS); do \
	  target=$${entry%%:*}; key=$${entry##*:}; \
	  if $(MAKE) --no-print-directory $$target RESET_NETLIST=$(BUILD)/final.v \
	      CELLS_ODB=$(BUILD)/final.odb; then \
	    echo "own check $$key: PASS"; \
	  elif grep -q "^$$key " signoff/pending; then \
	    echo "own check $$key: FAIL, listed in signoff/pending"; \
	  else \
	    echo "own check $$key: FAIL"; status=1; \
	  fi; \
	done; \
	for test in $(OWN_CHECK_TESTS); do \
	  $(MAKE) --no-print-directory $$test RESET_NETLIST=$(BUILD)/final.v || status=1; \
	done; \
	exit $$status

# synthesis
$(BUILD)/synth.sum: $(COMMON) $(RTL) flow/synth.mk flow/synth.tcl FORCE
	$(stamp)

$(BUILD)/synth.v: $(BUILD)/synth.sum
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(RESULTS)/1_2_yosys.v $@
	cp $(REPORTS)/synth_stat.txt $(BUILD)/synth_stat.txt

# floorplan, macros, scan flops and power grid
$(BUILD)/floorplan.sum: $(BUILD)/synth.v $(COMMON) $(SDC) flow/floorplan.mk flow/outline.tcl \
    flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl FORCE
	$(stamp)

# The constraints enter at the floorplan, so that a change to them does not rerun synthesis.
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sum
	cp $(SDC) $(RESULTS)/1_synth.sdc
	$(ORFS) do-floorplan
	cp $(RESULTS)/2_floorplan.odb $@

# placement, scan stitching and pins
$(BUILD)/place.sum: $(BUILD)/floorplan.odb $(COMMON) $(SDC) flow/place.mk flow/scan_stitch.tcl \
    flow/pins.tcl flow/supplies.tcl FORCE
	$(stamp)

$(BUILD)/placed.odb: $(BUILD)/place.sum
	$(ORFS) do-place
	cp $(REPORTS)/scan_chains.rpt $(BUILD)/scan_chains.rpt
	cp $(RESULTS)/3_place.odb $@

# clock tree, with timing repair at both corners
$(BUILD)/cts.sum: $(BUILD)/placed.odb $(COMMON) $(SDC) flow/cts.mk flow/clock.tcl \
    flow/gate_tree.tcl flow/clock_repair.tcl flow/port_balance.tcl FORCE
	$(stamp)

$(BUILD)/cts.odb: $(BUILD)/cts.sum
	$(ORFS) FLOW_STAGE=cts do-cts
	cp $(RESULTS)/4_cts.odb $@

# global and detailed routing
$(BUILD)/route.sum: $(BUILD)/cts.odb $(COMMON) flow/cts.mk flow/route.mk FORCE
	$(stamp)

$(BUILD)/routed.odb: $(BUILD)/route.sum
	$(ORFS) FLOW_STAGE=route do-route
	cp $(RESULTS)/5_route.odb $@

# Last timing fixes on the routed block (flow/eco.tcl): flavour swaps on failing setup
# paths and buffers before failing hold endpoints, with only their nets routed again.
# The finishing steps then read this database in place of the router's.
$(BUILD)/eco.sum: $(BUILD)/routed.odb $(COMMON) $(SDC) flow/eco.tcl flow/leakage_recovery.tcl FORCE
	$(stamp)

# A second round on the first one's database closes the timing that the first round's
# clock edits moved, since the first round times moved clock nets with their old wires.
$(BUILD)/eco.odb: $(BUILD)/eco.sum
	ECO_IN=$(BUILD)/routed.odb ECO_OUT=$(BUILD)/eco_first.odb SDC_FILE=$(SDC) \
	  $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) flow/eco.tcl > $(BUILD)/eco_first.log 2>&1 \
	  || { tail -25 $(BUILD)/eco_first.log; exit 1; }
	grep '^eco: ' $(BUILD)/eco_first.log
	ECO_IN=$(BUILD)/eco_first.odb ECO_OUT=$@ ECO_CLOCK_EDITS=0 SDC_FILE=$(SDC) \
	  $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) flow/eco.tcl > $(BUILD)/eco.log 2>&1 \
	  || { tail -25 $(BUILD)/eco.log; exit 1; }
	grep '^eco: ' $(BUILD)/eco.log

# A third round runs only where the second one left setup or hold short of zero after
# its route, or a clock pin over the slew target: the hold step gives each endpoint one
# buffer a round, and the second round makes no clock edits, so a port buffer of the
# first round stays unsplit (run p15: hold at FF -0.3 ps after the second round's
# buffers, and 75.4 ps at TT behind eco_port_1). The third round makes clock edits
# only for the latter.
$(BUILD)/eco_last.odb: $(BUILD)/eco.odb
	slew=$$(wc -l < $(BUILD)/eco_clock_slew.txt); \
	if [ $$slew -gt 0 ] || $(PYTHON) -c 'import re, sys; \
	    line = [l for l in open(sys.argv[1]) if l.startswith("eco: after setup")][-1]; \
	    setup, hold = map(float, re.findall(r"wns (-?[0-9.]+)", line)); sys.exit(0 if min(setup, hold) < 0 else 1)' \
	    $(BUILD)/eco.log; then \
	  ECO_IN=$< ECO_OUT=$@ ECO_CLOCK_EDITS=$$([ $$slew -gt 0 ] && echo 1 || echo 0) SDC_FILE=$(SDC) \
	    $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) flow/eco.tcl > $(BUILD)/eco_last.log 2>&1 \
	    || { tail -25 $(BUILD)/eco_last.log; exit 1; }; \
	  grep '^eco: ' $(BUILD)/eco_last.log; \
	else \
	  echo "eco: the second round met setup, hold and clock slew" > $(BUILD)/eco_last.log; \
	  cp $< $@; \
	fi
	cp $@ $(RESULTS)/5_route.odb

# fill, final report and GDS
$(BUILD)/final.sum: $(BUILD)/eco_last.odb $(COMMON) flow/cts.mk flow/final.mk flow/layer_rc.tcl FORCE
	$(stamp)

$(BUILD)/final.odb: $(BUILD)/final.sum
	$(ORFS) FLOW_STAGE=final do-finish do-gds
	cp $(RESULTS)/6_final.gds $(BUILD)/final.gds
	cp $(RESULTS)/6_final.v $(BUILD)/final.v
	cp $(RESULTS)/6_final.odb $@

# checks on the placed block
check-place: $(BUILD)/placed.odb
	for mode in flow func shift; do \
	  env $$([ $$mode = flow ] || echo SDC_MODE=$$mode) SDC_FILE=$(SDC) PLACED_ODB=$< \
	    REPORT=$(BUILD)/check_place_$$mode.rpt \
	    $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) flow/check_place.tcl \
	    > $(BUILD)/check_place_$$mode.log 2>&1 || { tail -25 $(BUILD)/check_place_$$mode.log; exit 1; }; \
	  tail -1 $(BUILD)/check_place_$$mode.log; \
	done

SETTINGS := flow/config.mk $(filter-out flow/config.mk,$(wildcard flow/*.mk))
CHECK_FLOORPLAN = $(OPENROAD) -python -exit -no_splash scripts/check_floorplan.py \
  --synth $(RESULTS)/1_synth.odb --placed $(BUILD)/placed.odb

check-floorplan: $(BUILD)/placed.odb
	$(CHECK_FLOORPLAN) $(SETTINGS)

# The check must reject settings that break the plan.
test-floorplan-check: $(BUILD)/placed.odb
	$(CHECK_FLOORPLAN) $(SETTINGS) tests/cases/floorplan_bad.mk > $(BUILD)/floorplan_bad.log 2>&1; \
	  status=$$?; cat $(BUILD)/floorplan_bad.log; \
	  [ $$status -eq 1 ] && grep -q "FAIL settings: MAX_ROUTING_LAYER is M9" $(BUILD)/floorplan_bad.log \
	    && grep -q "FAIL settings: FLOORPLAN_UTILIZATION is 60" $(BUILD)/floorplan_bad.log \
	    && echo "test-floorplan-check: bad settings rejected"

# Feed points for the IR-drop check, from the power grid of the frozen outline. The
# database is read as it stands, so that a change of the RTL does not rebuild it here.
bumps:
	$(OPENROAD) -python -exit -no_splash scripts/bump_sources.py $(BUILD)/floorplan.odb \
	  signoff/$(DESIGN).power.toml

early: $(BUILD)/placed.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/placed.odb

bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py
	$(PYTHON) model/gen_cases.py --check

# flavour shares and clock gating of the placed block
CELLS_ODB ?= $(BUILD)/placed.odb

check-cells: $(CELLS_ODB)
	$(OPENROAD) -python -exit -no_splash scripts/vt_share.py $< 28
	$(OPENROAD) -python -exit -no_splash scripts/gated_flops.py $< 85

# cells coloured by unit and the clock tree, drawn with KLayout
DATABASE ?= $(BUILD)/final.odb
PICTURE_DIR ?= $(BUILD)

picture: $(DATABASE)
	$(OPENROAD) -python -exit -no_splash scripts/layout_picture.py $< $(PICTURE_DIR)

# four-state simulation of the resets, on the synthesized netlist in CI and on the
# final netlist at sign-off
RESET_NETLIST ?= $(BUILD)/synth.v

reset-sim: $(RESET_NETLIST)
	$(PYTHON) scripts/reset_four_state.py $< --work $(BUILD)/reset_sim

# The simulation must find the bitstream valid register once its reset is removed.
test-reset-sim: $(RESET_NETLIST)
	$(PYTHON) scripts/reset_four_state.py $< --work $(BUILD)/reset_sim_bad --remove-reset m_bs_tvalid \
	  > $(BUILD)/reset_sim_bad.log 2>&1; \
	  status=$$?; cat $(BUILD)/reset_sim_bad.log; \
	  [ $$status -eq 1 ] && grep -q "FAIL power_up m_bs_tvalid" $(BUILD)/reset_sim_bad.log \
	    && grep -q "FAIL both m_bs_tvalid" $(BUILD)/reset_sim_bad.log \
	    && echo "test-reset-sim: register without reset found"

# utilization at the floorplan and after placement
check-utilization: $(BUILD)/floorplan.odb $(BUILD)/placed.odb
	$(OPENROAD) -python -exit -no_splash scripts/utilization.py $^

# The check must reject a floorplan figure outside a zero tolerance.
test-utilization-check: $(BUILD)/floorplan.odb $(BUILD)/placed.odb
	$(OPENROAD) -python -exit -no_splash scripts/utilization.py $^ 0 > $(BUILD)/utilization_bad.log 2>&1; \
	  status=$$?; cat $(BUILD)/utilization_bad.log; \
	  [ $$status -eq 1 ] && grep -q "FAIL floorplan utilization" $(BUILD)/utilization_bad.log \
	    && echo "test-utilization-check: floorplan figure outside the tolerance rejected"

# Clock skew and insertion delay of the final block at SS and FF, in mode func. The
# tree is the same in shift, where OpenSTA passes no rising edge through a clock gate
# whose test enable is held at 1, so that mode is not measured here.
SKEW_LIMIT_PS := 94
CLOCK_TREE = env SDC_MODE=func SDC_FILE=$(SDC) SKEW_LIMIT=$(SKEW_LIMIT_PS) \
  $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) scripts/clock_tree.tcl

# The final block is read with its final extraction, one set of RC rules for both
# corners as at sign-off. Estimated from the global routes, run p16's final block put
# the mean clk arrival at SS at 665.6 ps, against 582.5 ps extracted and at sign-off.
check-clock-tree: $(BUILD)/final.odb
	DATABASE=$< SPEF_SLOW=$(FINAL_SPEF) SPEF_FAST=$(FINAL_SPEF) $(CLOCK_TREE) > $(BUILD)/clock_tree.log 2>&1; status=$$?; \
	  grep -v -E "^\[(WARNING|INFO)" $(BUILD)/clock_tree.log; exit $$status

# The check must reject a database without a clock tree.
test-clock-tree-check: $(BUILD)/placed.odb
	DATABASE=$< $(CLOCK_TREE) > $(BUILD)/clock_tree_bad.log 2>&1; \
	  status=$$?; tail -1 $(BUILD)/clock_tree_bad.log; \
	  [ $$status -eq 2 ] && grep -q "FAIL clk has no clock tree" $(BUILD)/clock_tree_bad.log \
	    && echo "test-clock-tree-check: database without a tree rejected"

# gate-level shift through every scan chain and the idle power ratio, on the final block
GATESIM := $(BUILD)/gatesim
FINAL_SPEF := $(RESULTS)/6_final.spef

scan-shift: $(BUILD)/final.odb
	$(OPENROAD) -python -exit -no_splash scripts/scan_shift.py $< --work $(GATESIM)/scan

# The shift simulation must catch a chain that skips a flop and a chain that is cut.
test-scan-shift: $(BUILD)/final.odb
	mkdir -p $(GATESIM)
	DATABASE=$< NETLIST=$(GATESIM)/scan_broken.v $(OPENROAD) -exit -no_splash tests/cases/scan_broken.tcl \
	  > $(GATESIM)/scan_broken_netlist.log 2>&1
	$(OPENROAD) -python -exit -no_splash scripts/scan_shift.py $< --netlist $(GATESIM)/scan_broken.v \
	  --work $(GATESIM)/scan_broken > $(GATESIM)/scan_broken.log 2>&1; \
	  status=$$?; cat $(GATESIM)/scan_broken.log; \
	  [ $$status -eq 1 ] && grep -q "^FAIL chain  7" $(GATESIM)/scan_broken.log \
	    && grep -q "^FAIL chain 12" $(GATESIM)/scan_broken.log \
	    && [ $$(grep -c "^PASS chain" $(GATESIM)/scan_broken.log) -eq 14 ] \
	    && echo "test-scan-shift: a skipped flop and a cut chain are caught"

idle-power: $(BUILD)/final.odb
	$(OPENROAD) -python -exit -no_splash scripts/idle_power.py $< $(FINAL_SPEF) --work $(GATESIM)/power

# Swapped windows must fail the idle limit.
test-idle-power: $(BUILD)/final.odb
	$(OPENROAD) -python -exit -no_splash scripts/idle_power.py $< $(FINAL_SPEF) --work $(GATESIM)/power_swapped \
	  --workload idle_start_ns,idle_end_ns --idle workload_start_ns,workload_end_ns \
	  > $(GATESIM)/power_swapped.log 2>&1; \
	  status=$$?; cat $(GATESIM)/power_swapped.log; \
	  [ $$status -eq 1 ] && grep -q "^FAIL idle standard-cell power" $(GATESIM)/power_swapped.log \
	    && echo "test-idle-power: swapped windows rejected"

# hand-off views of the final block: GDS, netlist, abstract, Liberty and SPEF at SS and
# FF, and the constraints of each mode. HANDOFF may name another folder for a trial.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_NOTE := Generated by make handoff from the final database of $(DESIGN). Do not edit.
STA ?= sta
.PHONY: test-timing-model-check

HANDOFF_VIEW = FINAL_ODB=$(BUILD)/final.odb FINAL_SPEF=$(FINAL_SPEF) NOTE='$(HANDOFF_NOTE)' \
  $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) flow/handoff.tcl

# A model and the block at one corner, port by port, for the shell variables corner,
# model and work. The model's run leaves its exit code in status.
CHECK_TIMING_MODEL = export CORNER=$$corner MODEL=$$model TABLE=$$work/check_$$corner.tsv \
    SDC_FILE="$(HANDOFF)/model.sdc $(HANDOFF)/transitions_$$corner.sdc $(HANDOFF)/loads.sdc" \
    FINAL_ODB=$(BUILD)/final.odb FINAL_SPEF=$(HANDOFF)/$(DESIGN)_$$corner.spef NETLIST=$(BUILD)/final.v; \
  VIEW=block $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) scripts/timing_model_check.tcl \
    > $$work/check_block_$$corner.log 2>&1 || { tail -5 $$work/check_block_$$corner.log; exit 1; }; \
  VIEW=model $(STA) -exit -no_splash -threads $(NUM_CORES) scripts/timing_model_check.tcl \
    > $$work/check_model_$$corner.log 2>&1; status=$$?; \
  tail -3 $$work/check_model_$$corner.log

# ASAP7 has one set of extraction rules, so the SS and FF files hold the same extraction,
# the one that the flow and the sign-off command make.
# The timing models are written from a copy of the constraints without set_driving_cell
# and set_load. write_timing_model counts a clock port's driver into every arc, and it
# sets the port loads aside but starts its clock-to-output tables from the delay into them.
# Each data input gets, in place of its driver, the edge rate that the driver gives it
# at that corner. The top times its own driver into the model's pin capacitance, so the
# driver's delay kept here would count twice and make the hold arcs optimistic, and a
# sharp edge would make the setup arcs optimistic.
handoff: $(BUILD)/final.odb
	mkdir -p $(HANDOFF)
	cp $(BUILD)/final.gds $(HANDOFF)/$(DESIGN).gds
	{ echo "// $(HANDOFF_NOTE)"; cat $(BUILD)/final.v; } > $(HANDOFF)/$(DESIGN).v
	for corner in SS FF; do \
	  { echo "// $(HANDOFF_NOTE) The SS and FF files hold the same extraction."; cat $(FINAL_SPEF); } \
	    > $(HANDOFF)/$(DESIGN)_$$corner.spef; \
	done
	sed -E '/^[[:space:]]*set_(driving_cell|load)[[:space:]]/d' $(SDC) > $(HANDOFF)/model.sdc
	grep -E '^[[:space:]]*set_load[[:space:]]' $(SDC) > $(HANDOFF)/loads.sdc
	! grep -n -E 'set_driving_cell|set_load' $(HANDOFF)/model.sdc
	for corner in SS FF; do \
	  VIEW=transitions CORNER=$$corner SDC_FILE=$(SDC) OUT=$(HANDOFF)/transitions_$$corner.sdc \
	    $(HANDOFF_VIEW) > $(HANDOFF)/transitions_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF)/transitions_$$corner.log; exit 1; }; \
	  VIEW=liberty CORNER=$$corner SDC_FILE="$(HANDOFF)/model.sdc $(HANDOFF)/transitions_$$corner.sdc" \
	    OUT=$(HANDOFF)/$(DESIGN)_$$corner.lib $(HANDOFF_VIEW) > $(HANDOFF)/liberty_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF)/liberty_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	  VIEW=constraints SDC_MODE=$$mode SDC_FILE=$(SDC) OUT=$(HANDOFF)/$(DESIGN)_$$mode.sdc \
	    $(HANDOFF_VIEW) > $(HANDOFF)/constraints_$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF)/constraints_$$mode.log; exit 1; }; \
	done
	VIEW=abstract OUT=$(HANDOFF)/$(DESIGN).lef $(HANDOFF_VIEW) > $(HANDOFF)/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF)/abstract.log; exit 1; }
	ls -l $(HANDOFF)
	failed=0; \
	for corner in SS FF; do \
	  model=$(HANDOFF)/$(DESIGN)_$$corner.lib; work=$(HANDOFF); $(CHECK_TIMING_MODEL); \
	  [ $$status -eq 0 ] || failed=1; \
	done; \
	[ $$failed -eq 0 ]

# The check must reject a model written from the constraints as they stand, with their
# drivers and loads. It reads the files of the last make handoff.
test-timing-model-check: $(BUILD)/final.odb
	mkdir -p $(HANDOFF)/bad
	VIEW=liberty CORNER=SS SDC_FILE=$(SDC) OUT=$(HANDOFF)/bad/$(DESIGN)_SS.lib $(HANDOFF_VIEW) \
	  > $(HANDOFF)/bad/liberty_SS.log 2>&1 || { tail -20 $(HANDOFF)/bad/liberty_SS.log; exit 1; }
	corner=SS; model=$(HANDOFF)/bad/$(DESIGN)_SS.lib; work=$(HANDOFF)/bad; $(CHECK_TIMING_MODEL); \
	  [ $$status -eq 1 ] && grep -q "^FAIL m_bs_tvalid setup" $(HANDOFF)/bad/check_model_SS.log \
	    && echo "test-timing-model-check: model with the constraints' drivers and loads rejected"

# The bench runs beside synthesis and placement, and the checks of the placed
# block beside each other, to keep CI near 20 minutes.
ci:
	$(MAKE) -j3 --output-sync=target bench model-test place
	$(MAKE) -j3 --output-sync=target check-place early check-floorplan test-floorplan-check check-cells \
	  reset-sim test-reset-sim check-utilization test-utilization-check

clean:
	rm -rf $(BUILD)
