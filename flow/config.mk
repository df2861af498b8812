export DESIGN_NAME = abeokuta_bpm
export DESIGN_NICKNAME = abeokuta_bpm
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist \
        RM_IHPSG13_1P_64x64_c2_bm_bist \
        RM_IHPSG13_1P_512x64_c2_bm_bist \
        RM_IHPSG13_2P_512x32_c2_bm_bist

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(NETLIST)
export SDC_FILE ?= $(SDC)
export FLOW_SDC = $(SDC_FILE)

# macros
export ADDITIONAL_LEFS += $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS += $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS += $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS += $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast

export DONT_USE_CELLS += sg13g2_IOPad*

# floorplan
# die 2450 x 2185 um and core 1700.16 x 1436.4 um (380 rows), whose edges
# lie on the site and row grid, 374.2 to 375.0 um inside the die; the width
# holds the two banks of an edge row and the centre row's channels, the
# height gives the standard cells about 57% of the free rows
export DIE_AREA = 0 0 2450 2185
export CORE_AREA = 374.88 374.22 2075.04 1810.62
export FOOTPRINT_TCL = $(FLOW_DIR)pad_ring.tcl
export IO_LENGTH = 180
export IO_WIDTH = 80
export IO_SEALRING_OFFSET = 70
export IO_BONDPAD_SIZE = 70
export MAKE_TRACKS = $(FLOW_DIR)make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macro_place.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(FLOW_DIR)tapcell.tcl
export PDN_TCL = $(FLOW_DIR)pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)post_pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# wire parasitics fitted to the sign-off extraction
export LAYER_PARASITICS_FILE = $(FLOW_DIR)layer_rc.tcl

# placement
# a local limit above the cells' share of the free rows, which is 0.57 in
# release 1.2's core
export PLACE_DENSITY = 0.68
export DONT_BUFFER_PORTS = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)scan_stitch.tcl

# timing repair
# revision A repairs with the margin of revision B's period (8.695 - 8.333 ns)
export SETUP_SLACK_MARGIN = 0.36
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100
export SHIFT_SDC = $(FLOW_DIR)../constraints/shift.sdc
export SHIFT_MODE_TCL = $(FLOW_DIR)shift_mode.tcl

# clock tree
# the kit's fanout limit of 8 binds clock nets too; clock_root.tcl builds the
# gate branches and the sram tree ahead of the main trees, and no buffer
# distance is given, since 150 um made the tree 18 levels deep
export CTS_CLUSTER_SIZE = 8
export PRE_CTS_TCL = $(FLOW_DIR)clock_root.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)post_cts.tcl

# routing and finish
# fill cells without decaps, which break the kit's Metal1 spacing; metal
# fill by the platform's rules
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)pre_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export USE_FILL = 1
