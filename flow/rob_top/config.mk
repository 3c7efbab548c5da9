# Top level settings

export DESIGN_NAME = rob_top
export DESIGN_NICKNAME = rob_top
export PLATFORM = asap7
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

# Macros
# The partition's timing view joins once the partition is placed.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(CHANNEL_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(wildcard $(CHANNEL_LIB))

# Floorplan
# Four routed partitions 77.64 um wide with three 11.79 um channels take
# 346 um, so the die is 348 um wide. The band above the banks must be about
# 40 um tall for the routes that cross the die beside the keep-out, where
# only M6 passes over a bank (run r06), which makes the die 214.24 um tall.
# The core reaches the bottom edge, where the partitions abut the die. The
# upper margin of 2.16 um is a whole number of rows and of M4 and M5
# pitches, so macros on a 2.16 um grid keep their pins on tracks.
export DIE_AREA = 0 0 348 214.24
export CORE_AREA = 0.864 0 347.136 212.08
export POST_FLOORPLAN_TCL = $(LAYOUT_FLOW_DIR)/scan_swap.tcl

# Macros, keep-out and pins
export MACRO_PLACEMENT_TCL = $(LAYOUT_FLOW_DIR)/rob_top/macros.tcl
export POST_MACRO_PLACE_TCL = $(LAYOUT_FLOW_DIR)/rob_top/pins.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 0 0

# Power grid
export PDN_TCL = $(LAYOUT_FLOW_DIR)/rob_top/pdn.tcl
export POST_PDN_TCL = $(LAYOUT_FLOW_DIR)/rob_top/pdn_clip.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_FLOW_DIR)/scan_stitch.tcl

# Corners
# Both corners are repaired, each with its own views of the memories and
# the partition.
MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
              $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(wildcard $(CHANNEL_LIB))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(wildcard $(CHANNEL_FAST_LIB))

# Clock tree, routing and finishing
include $(LAYOUT_FLOW_DIR)/rob_top/cts.mk
include $(LAYOUT_FLOW_DIR)/rob_top/route.mk
include $(LAYOUT_FLOW_DIR)/rob_top/finish.mk
