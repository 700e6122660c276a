export DESIGN_NAME = dfea_top
export PLATFORM = asap7
export DESIGN_HOME = $(abspath $(dir $(DESIGN_CONFIG))/../..)

# SOURCES
# The partition is a black box here. Its RTL gives the ports, and its views come from its own run. The
# layout is built from the RTL in TOP_RTL, which the Makefile sets to that of the release it starts from.
export TOP_RTL ?= $(DESIGN_HOME)/rtl
export VERILOG_FILES = $(addprefix $(TOP_RTL)/, \
  dfea_pkg.sv \
  clock_gate.sv \
  dfea_top.sv \
  clk_rst.sv \
  clock_mux.sv \
  reset_sync.sv \
  sync_bit.sv \
  mc_if.sv \
  apb_regs.sv \
  apb_core_link.sv \
  sweep_seq.sv \
  gather_xbar.sv \
  update_unit.sv \
  bist_ctrl.sv \
  tap_ctrl.sv \
  dfea_part.sv)
export SYNTH_BLACKBOXES = dfea_part
# The clock muxes keep their borders. Flattened, the APB and TAP muxes were merged with the core mux, and
# their test inputs took tck from the port instead of the core clock root.
export SYNTH_KEEP_MODULES = clock_mux
export TOP_CONSTRAINTS ?= $(DESIGN_HOME)/constraints/$(DESIGN_NAME)
export SDC_FILE = $(TOP_CONSTRAINTS)/func.sdc
PART_VIEWS ?= $(DESIGN_HOME)/build/dfea_part/views
# The abstract comes through the copy that the Makefile notches around the M5 pins.
PART_LEF ?= $(DESIGN_HOME)/build/dfea_top/views/dfea_part.lef
export ADDITIONAL_LEFS = $(PART_LEF)

# LIBRARIES
# As in the partition, DFFHQx4 is kept out because it has no scan twin.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PART_VIEWS)/dfea_part_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PART_VIEWS)/dfea_part_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PART_VIEWS)/dfea_part_typical.lib
export ADDITIONAL_LIBS = $(PART_VIEWS)/dfea_part_slow.lib
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
export LAYER_PARASITICS_FILE = $(DESIGN_HOME)/flow/$(DESIGN_NAME)/wire_rc.tcl

# FLOORPLAN
# The outline follows the partition's abstract (outline.tcl). Rows stay only in the south margin and the
# strip, so the tap step cuts none around the partitions.
export PRE_FLOORPLAN_TCL = $(DESIGN_HOME)/flow/$(DESIGN_NAME)/die.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_HOME)/flow/$(DESIGN_NAME)/after_floorplan.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Clock nets keep to M5 to M7, so that the trunk's long horizontal spans take M6.
export MIN_CLK_ROUTING_LAYER = M5
export FASTROUTE_TCL = $(DESIGN_HOME)/flow/$(DESIGN_NAME)/fastroute.tcl

# MACROS
export MACRO_PLACEMENT_TCL = $(DESIGN_HOME)/flow/$(DESIGN_NAME)/macros.tcl
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0

# POWER GRID AND PINS
export PDN_TCL = $(DESIGN_HOME)/flow/$(DESIGN_NAME)/pdn.tcl
export POST_PDN_TCL = $(DESIGN_HOME)/flow/$(DESIGN_NAME)/after_grid.tcl

# PLACEMENT
export PLACE_DENSITY = 0.40
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_R
export POST_GLOBAL_PLACE_TCL = $(DESIGN_HOME)/flow/$(DESIGN_NAME)/after_global_place.tcl

# Spare groups for a metal-only ECO, added by spares.tcl at the end of global placement. Each band of
# rows (the south margin and the strip) gets its own grid of at most SPARE_PITCH_UM.
export SPARE_PITCH_UM = 50
export SPARE_MIN_GROUPS = 48

# CLOCK TREE
# The trunk and H-tree are placed by clock_trunk.tcl, which also names the nets that the tree builder may
# work on. The local trees are LVT, where the partition's tree is SLVT.
export PRE_CTS_TCL = $(DESIGN_HOME)/flow/$(DESIGN_NAME)/clock_trunk.tcl
export CTS_BUF_LIST = BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L

# Port budgets follow the tree, so repair waits for after_cts.tcl, which reads the constraints again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_HOME)/flow/$(DESIGN_NAME)/after_cts.tcl

# Hold is repaired to 25 ps on estimated wires. With 15 ps, as in the partition, the port inputs into the
# top's registers came out up to 15 ps short on the extracted layout, since their budgets count from the
# mean clock arrival, which moves against each register between estimate and extraction.
export HOLD_SLACK_MARGIN = 25

# ROUTING
# The repair after global routing is skipped. It buffered 85,964 nets with 124,456 cells against
# crosstalk on the wires into and over the partitions, which no limit asks for, and the die overflowed.
export SKIP_INCREMENTAL_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ECO
# The routed layout's last misses are repaired in func and then shift mode (eco.tcl). Each round extracts
# once, before its repair, and the router then lays new wires for every net that the repair touched, so
# the last round judges its repair on parasitics from before it. On l13-9 that read the mc_rsp_ready path
# 17 to 19 ps better than sign-off, while the timing set-up itself differed by under 1 ps (run
# eco-correlation-1), so setup takes 35 ps. Hold stays at 15 ps: at 25 ps the shift round put hold delay
# on the memory controller inputs that left their functional setup at +1.1 ps in the ECO's own reading
# (run l13-8).
export ECO_SETUP_MARGIN = 35
export ECO_HOLD_MARGIN = 15

# FINAL LAYOUT
# The partition's own GDS is merged into the top's.
export ADDITIONAL_GDS = $(DESIGN_HOME)/build/dfea_part/final/dfea_part.gds

# IR DROP
# The final report analyses both supplies, with the M8 and M9 resistances of wire_rc.tcl.
export PWR_NETS_VOLTAGES = VDD 0.63
export GND_NETS_VOLTAGES = VSS 0.0
