export FLOORPLAN_UTILIZATION = 46
export FLOORPLAN_ASPECT = 1.05
export FLOORPLAN_MARGIN = 2.16
# core width and height, frozen with the RTL; 46% of the frozen RTL's synthesized area
export FROZEN_CORE = 178.038 190.080
export FLOORPLAN_PIN_GAP = 12
export BANK_CHANNEL = 30
export MACRO_KEEPOUT = 4

export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# Rows run up to the macros' sides; the keep-outs on the pin side come from floorplan.tcl.
# Above and below a macro one row is cut: a row whose edge met the macro's edge put its
# M2 rail on that edge, and the rail's half width shorted into the macro's obstruction
# (three VSS shorts in the sign-off run on the first pass to GDS).
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0.27

# Timing is repaired after placement, with wire parasitics, so the floorplan only
# removes the synthesis buffers.
export REMOVE_ABC_BUFFERS = 1
