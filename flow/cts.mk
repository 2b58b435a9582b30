# From the clock tree on, timing is repaired at the slow and fast corners together.
# The SRAMs have only a typical view, so it serves both.
ifneq ($(filter cts route final,$(FLOW_STAGE)),)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
endif

export CTS_BUF_LIST = BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R
# Leaves of at most 20 registers within about 20 um: with 30 and 40 um the tree builder
# made leaves of 30 registers over 83 um (run p12), up to 59 ps at TT from placement
# estimates before routing and 86.7 ps after, against the clock slew limit of 60 ps.
# With 20 and 20 the worst leaf register read 36.6 ps by the same estimate, for 61
# more leaf buffers.
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 20
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/clock_repair.tcl
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
