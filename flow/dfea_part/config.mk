export DESIGN_NAME = dfea_part
export PLATFORM = asap7
export DESIGN_HOME = $(abspath $(dir $(DESIGN_CONFIG))/../..)

# SOURCES
export VERILOG_FILES = $(addprefix $(DESIGN_HOME)/rtl/, \
  dfea_pkg.sv \
  clock_gate.sv \
  dfea_part.sv \
  part_ingress.sv \
  corr_nibble.sv \
  flush_ctrl.sv \
  bank_wrap.sv \
  gather_port.sv \
  code_regs.sv \
  part_bist.sv \
  part_ctrl.sv)
export SDC_FILE = $(DESIGN_HOME)/constraints/$(DESIGN_NAME)/func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# SYNTHESIS
# The units are flattened. The bank wrappers stay, so that each bank keeps
# the name u_bank_N/u_ram.
export SYNTH_KEEP_MODULES = bank_wrap

# LIBRARIES
# The platform's own don't-use list is set again here with DFFHQx4 added,
# because that flop has no scan twin. The override keeps the platform from
# writing its shorter list over this one.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
export LAYER_PARASITICS_FILE = $(DESIGN_HOME)/flow/$(DESIGN_NAME)/wire_rc.tcl

# FLOORPLAN
# The outline hook turns the utilization and aspect ratio into die and core
# areas that count the scan flops, taps and port buffers to come.
export CORE_UTILIZATION = 53
export CORE_ASPECT_RATIO = 0.6667
export PRE_FLOORPLAN_TCL = $(DESIGN_HOME)/flow/$(DESIGN_NAME)/outline.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_HOME)/flow/$(DESIGN_NAME)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# MACROS
export MACRO_PLACEMENT_TCL = $(DESIGN_HOME)/flow/$(DESIGN_NAME)/banks.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# POWER GRID AND PINS
export PDN_TCL = $(DESIGN_HOME)/flow/$(DESIGN_NAME)/power_grid.tcl
export POST_PDN_TCL = $(DESIGN_HOME)/flow/$(DESIGN_NAME)/pins.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_HOME)/flow/$(DESIGN_NAME)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_HOME)/flow/$(DESIGN_NAME)/scan_enable_buffer.tcl

# Spare groups for a metal-only ECO, added by spares.tcl at the end of global
# placement. The grid over the rows is at most SPARE_PITCH_UM in x and y.
export SPARE_PITCH_UM = 36
export SPARE_MIN_GROUPS = 12

# CLOCK TREE
# Port budgets follow the tree, so the constraints are read again once it is
# built and repair runs after that. The tree is SLVT, in clusters of at most
# 32 registers with edges of 40 ps. Its LVT tree took 170 ps from the pin to
# the PHY port registers at SS, and this one takes about 130 ps. BUFx24 is
# left out: at the leaves it drew the block's largest local current, and the
# partition's VSS drop at FF came over its share.
export CTS_ARGS = -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_size 32 -max_slew 40 -no_insertion_delay
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(DESIGN_HOME)/flow/$(DESIGN_NAME)/clock_split.tcl
export POST_CTS_TCL = $(DESIGN_HOME)/flow/$(DESIGN_NAME)/after_cts.tcl

# Hold is repaired to 15 ps on estimated wires. At 10 ps the pin registers
# of upd_op kept 3 ps at FF after extraction, short of the 5 ps that flat
# timing at the top takes from the partition.
export HOLD_SLACK_MARGIN = 15

# ROUTING
# Antennas are repaired after global and after detailed routing. The kit's
# technology LEF has no antenna rules, so both passes find nothing today.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
