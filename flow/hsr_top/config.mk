export DESIGN_NAME     = hsr_top
export DESIGN_NICKNAME = hsr_top
export PLATFORM        = asap7

BLOCK_DIR = flow/hsr_top

# PARTITION VIEWS
# The partition enters as a macro, by the abstract of one of its stage databases (part_views.sh). Each Liberty
# view is written in a session with that corner alone, from an SDC without set_driving_cell.
HSR_PART_VIEWS ?= build/hsr_top/part_views
export HSR_PART_LEF      = $(HSR_PART_VIEWS)/hsr_part.lef
export HSR_PART_SLOW_LIB = $(HSR_PART_VIEWS)/hsr_part_slow.lib
export HSR_PART_FAST_LIB = $(HSR_PART_VIEWS)/hsr_part_fast.lib
export HSR_PART_TYPICAL_LIB = $(HSR_PART_VIEWS)/hsr_part_typ.lib
export ADDITIONAL_LEFS   = $(HSR_PART_LEF)
export ADDITIONAL_LIBS   = $(HSR_PART_SLOW_LIB)

# SOURCES
# The partition is the Liberty cell of ADDITIONAL_LIBS. Its own module is left out, because slang would give the
# black box the module's local parameters, which the cell lacks. The units below it still name the register files,
# so their models are read, although nothing of them is built.
HSR_RTL ?= $(shell $(PYTHON_EXE) flow/common/design_files.py designs/hsr_top.json)
export VERILOG_FILES      = $(filter-out rtl/hsr_part.sv,$(HSR_RTL)) $(wildcard rtl/macros/*.sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(BLOCK_DIR)/hsr_top.sdc
# SDC_FILE is gone by the clock-tree stage, so the hooks read HSR_SDC.
export HSR_SDC            = $(BLOCK_DIR)/hsr_top.sdc

# CORNERS
export CORNER         = WC
export ASAP7_USE_VT   = LVT RVT
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(HSR_PART_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(HSR_PART_FAST_LIB)
# The typical corner serves the hand-off views alone.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(HSR_PART_TYPICAL_LIB)

# SYNTHESIS
# Module boundaries are kept, so that every cell carries its unit's name into reports and the crossing list.
export ABC_CLOCK_PERIOD_IN_PS  = 1000
export ADDER_MAP_FILE          =
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# FLOORPLAN
# Two rows of three partitions (103.734 x 138.24 um) beside a 40 um spine, with channels of 10 um and about 10 um
# of margin all round. The columns stand on the M5 track pitch of the partition's pins and the rows on the row
# grid, so the channels come to 9.978 um, the spine to 39.96 um and the margins to 9.84 um (east and west) and
# 9.99 um (north and south), in a die of 350.838 x 336.42 um (118,029 um2).
export DIE_AREA            = 0 0 350.838 336.42
export CORE_AREA           = 1.08 1.08 349.758 335.34
export HSR_CHANNEL         = 10
export HSR_SPINE           = 40
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/floorplan.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export IO_CONSTRAINTS      = $(BLOCK_DIR)/pins.tcl
export PDN_TCL             = $(BLOCK_DIR)/pdn.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# SCAN
# Flops become scan flops after the floorplan and are stitched by location after global placement.
export HSR_SCAN_CLOCKS    = clk ring_clk
# Each chain leaves through a buffer of its own beside its scan_out pin.
export HSR_SCAN_OUT_BUFFER   = BUFx4_ASAP7_75t_L
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/post_floorplan.tcl

# PLACEMENT
# Timing-driven global placement stops in its buffering of the test_mode port (RSZ-2008, wire step options empty)
# once the partitions' own views are read. Buffering the ports after it avoids the stop but gained little, so the
# top is placed for wire length and routability alone. The kill receiver's port registers are therefore fixed beside
# their pins for global placement, and the port buffers are moved to their pins after it.
export PRE_GLOBAL_PLACE_TCL  = $(BLOCK_DIR)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/post_global_place.tcl
export PLACE_DENSITY       = 0.50
export GPL_TIMING_DRIVEN   = 0
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT     = 100

# CLOCK TREE
# LVT buffers only. The trunks to the partition pins are built in PRE_CTS_TCL and the tree builder serves only the
# top's own registers below them. POST_CTS_TCL then delays those registers to the pins' arrival plus the latency
# that the partition's view gives.
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(BLOCK_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(BLOCK_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0
# Repair ran on estimated wires, and 88 pins in the stations broke the 320 ps slew limit on sign-off's extraction
# (0.42 ns at worst, top-signoff-1), so it keeps a fifth in hand.
export SLEW_MARGIN            = 20

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/pre_global_route.tcl

# DETAILED ROUTE
# The router runs to its own bound and stops when no violation is left; the earlier tops, bounded at seven passes,
# kept up to 25 violations and the shorts they made (top-route-7).

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(BLOCK_DIR)/layer_rc.tcl

# GDS
# The partition's own layout is merged into the top's.
HSR_PART_GDS ?= build/hsr_part/results/asap7/hsr_part/base/6_final.gds
export ADDITIONAL_GDS = $(HSR_PART_GDS)
# The partition's register files have no layout of their own, and the merge stops on an empty cell without this.
export GDS_ALLOW_EMPTY = fake.*

# ECO
# The top's ECO repairs slew and capacitance, setup and hold. The slew repair on the extraction takes the
# scan-enable leaves and port buffers that the estimates left over 320 ps (top-signoff-5). Setup is repaired with
# scan_en and test_mode held at 0, as in sign-off's functional mode: the flow's single SDC leaves them free, and
# its setup misses at the functional period were scan-enable paths that sign-off times in shift mode only
# (top-route-5), while sign-off's one functional miss was a chain input carried from its port across the die
# (top-signoff-6). Hold is repaired after it with both free, so that it covers the shift paths too.
export HSR_ECO_REPAIR     = design setup hold
export HSR_ECO_SETUP_CASE = scan_en 0 test_mode 0
export HSR_ECO_SETUP_MARGIN = 20
# The ECO sizes the routed trees again on the extraction (flow/common/clock_trim.tcl): the partition pins aim
# their mean arrival, and the top's own flops that arrival plus the partition's latency from its pin to its sinks,
# in late arrival at SS: the published 234.8 ps (clk) and the ring clock's 60.3 ps (release-3's partition), each
# with the 5% late derate that the arrivals carry.
export HSR_ECO_CLOCK_TRIM   = clk ring_clk
export HSR_ECO_CLOCK_MODE   = behind
export HSR_ECO_CLOCK_OFFSET = clk 246.5 ring_clk 63.3
export HSR_ECO_CLOCK_SLEW   = 70
# Leaves of the top's own flops still more than 20 ps ahead of the target after the trim get delay stages
# (clock_leaf_delay.tcl): in release-2 a few small leaves stayed up to 55 ps early and set the skew across the levels.
export HSR_ECO_CLOCK_TCL    = $(BLOCK_DIR)/clock_leaf_delay.tcl
export HSR_ECO_LEAF_EARLY   = 20
