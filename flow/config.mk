export DESIGN_NAME = prw
export DESIGN_NICKNAME = prw
export PLATFORM = asap7
export FLOW_VARIANT = base

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow

# SYNTHESIS
# The RTL file list is design.json's.
DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))")
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES))
export SDC_FILE = $(PROJECT_DIR)/constraints/prw.sdc
export PRW_SDC = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Synthesis maps at the slow corner, which sets the clock. The stock adder map (FAx1, HAxp5) is slow there.
# LVT comes first, for flops and the tree. RVT is loaded only for the clock gates in the RTL and the port
# drivers in the SDC, and SLVT for the paths that need it.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# TIMING CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# The outline is frozen. The core holds the macros and the placed cells and taps of placement 05
# (17,946 um2 after repair) at 56% utilization, 1.6 times as wide as high.
MACRO_AREA = 25600
FROZEN_CELL_AREA = 17946
TARGET_UTILIZATION = 0.56
ASPECT = 1.6
CORE_MARGIN_UM = 2.16
CORE_SIZE = $(shell awk -v cells=$(FROZEN_CELL_AREA) -v macros=$(MACRO_AREA) -v util=$(TARGET_UTILIZATION) \
  -v growth=1 -v aspect=$(ASPECT) -v margin=$(CORE_MARGIN_UM) -f $(FLOW_SCRIPTS)/core_size.awk)
export CORE_AREA = $(wordlist 1,4,$(CORE_SIZE))
export DIE_AREA = $(wordlist 5,8,$(CORE_SIZE))

# Sizing against wire-load estimates at the floorplan cannot close paths that miss by most of a cycle, so
# the synthesis buffers are taken out instead and placement buffers from real distances.
export REMOVE_ABC_BUFFERS = 1

# Shares of the free width for the west band and channels C1, C2 and C3, west to east. The east band
# takes the rest. C2 holds about 70% of the placed logic (sorter, planner, both lanes, packer ring, skid
# buffer), and at 42% of the width it spilled the packer ring and a third of the lanes into C3 and C1.
export CHANNEL_SHARES ?= 0.075 0.14 0.56 0.15

export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# PLACEMENT
# Chains are stitched by location once the first global placement has spread the flops.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place_wrappers.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/place_unlock.tcl
export PLACE_DENSITY = 0.55
# The placer's default bins (0.69 x 0.43 um) are narrower than a scan flop, and its density penalty
# grows 5% an iteration unless the wirelength grows by 446,000 um in one. Global placement then
# diverged below 20% overflow. Coarser bins and a 20,000 um reference let it converge (placement 15d).
# Its routability rounds stop once the weighted congestion estimate falls below the target. On this
# floorplan the estimate levels off near 1.25 and never met the stock target, so all fifteen rounds
# ran. At 1.30 they stop after eight, with the same global route and 159 s less (global route 12c).
# The second timing pass runs at 25% overflow instead of about 19%. Its buffer swap (25,000 removed,
# 22,000 added) then came so close to the end that the placer diverged on the RTL of commit 30b863a and
# went back to a 22% snapshot; at 25% the same netlist converged (global route 14b). At 35% the pass
# never ran (placement 18b).
export GLOBAL_PLACEMENT_ARGS = -bin_grid_count 256 -reference_hpwl 20000000 -routability_target_rc_metric 1.30 \
  -timing_driven_net_reweight_overflow {64 25}
export GPL_TIMING_DRIVEN = 1
# The placer's two timing passes stay. Placements 06 to 08 tried fewer passes, reverted buffers and a
# later second pass, and each ended worse or diverged.
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export PLACE_REPAIR_TNS = 10

# CLOCK TREE
# The SRAM clock pins come off the net before the tree and go back on the register tree after it.
# The tree builder puts the clock gates on its macro tree, in clusters of 8 within 40 um. Its own
# non-default rule is off because repair after it can stop with ODB-0445, and the post-CTS hook
# gives the trunk its rule instead.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -macro_clustering_size 8 -macro_clustering_max_diameter 40
# Port delays follow the built tree, so the SDC is read again after CTS and timing is repaired there.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
# The SRAM inputs need 50 ps of hold at every corner. A 10 ps margin leaves room for a tighter hold
# uncertainty later without new delay cells at the frozen macros.
export HOLD_SLACK_MARGIN = 10

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# A global route left with a few overflowing gcells still goes on to detailed routing, which can clear
# them, so that the sign-off run shows what is left. The step is the project's own (flow/global_route.tcl),
# since the flow's stops on overflow after its main route. The routed ECO (ROUTED ECO) is not part of
# make final.
# Thirty congestion rounds left the overflow in front of the staging column as it was (695 congested
# gcells after round 10 and 748 after round 20 in global route 07), so five are run.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 5 -congestion_report_iter_step 5 -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 1
# The project's step splits clock nets whose loads see more than this slew on the global route, and
# repairs setup on this share of the failing endpoints there. The global route read 103 ps where the
# routed database 08 read 114 ps on the same pins, so 65 ps leaves room under the 80 ps limit.
export CLOCK_SLEW_SPLIT = 65
export GRT_REPAIR_TNS = 20
# On the same tree, these left 88,388 violations after the initial detailed route against 107,926.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
# Detailed route 01 took 16 to 43 minutes a pass at this size. The router stops after pass 16 and
# after one round of antenna repair, so that a run always writes its database and the sign-off run
# shows what is left.
export DETAILED_ROUTE_END_ITERATION = 16
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1

# ROUTED ECO
# The last setup, hold and slew misses are repaired on the routed database with extracted parasitics
# (flow/route_eco.tcl). A net from a frozen flop that passes 150 ps but not 100 ps would cost B0 a
# buffer, so data nets are repaired to 90 ps at SS here and on the global route. At 99 ps, 1,000 of the
# nets that the global route of database 12 read at 90 to 99 ps were over 100 ps once routed.
export DATA_SLEW_MARGIN = 40

# REPORTS
# The stock metrics report takes minutes a stage at this size. Timing is reported on its own instead.
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_report.tcl

# FINISH
# The kit has no layout of the fakeram macros, only their abstracts, so the GDS holds them as empty cells.
export GDS_ALLOW_EMPTY = fakeram7_.*
