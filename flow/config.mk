# Paths count from the project's root, where the Makefile runs the flow.
FLOW_SCRIPTS = flow/scripts

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = wde
export DESIGN_NICKNAME = wde
export VERILOG_FILES = $(sort $(wildcard rtl/*.sv))
export VERILOG_TOP_PARAMS = LANES 6
export SDC_FILE = constraints/wde_flow.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# CORNERS
# Synthesis maps at SS. The later stages repair setup at SS and hold at both corners, and the SRAMs bring
# their one typical view to each.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# LVT is named first, so flops, ties and clock buffers are LVT and SLVT serves only where a path needs it.
export ASAP7_USE_VT = LVT SLVT

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1

# Every module keeps its level, down to the synchronizers, so that the floorplan and the scan stitch find
# their instances by name.
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The SDC sets the period through a variable, which the flow cannot parse.
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The platform's adder map gives ripple carries of FAx1 cells, far too slow for the adder trees at 1 GHz,
# so Yosys builds carry lookahead adders from gates.
export ADDER_MAP_FILE =

# Yosys's own ABC pass runs, and the liberty mapping takes the delay script: 17,000 fewer cells and 1,450 um2
# less logic than the flow without the pass (run r16). The pair units are mapped as in release 1.0 by the
# project's synthesis script.
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl
export SYNTH_ARGS =
export ABC_AREA = 0

# FLOORPLAN
# The flow needs a first floorplan, which floorplan.tcl then replaces with one sized from the netlist.
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 1.5
export CORE_MARGIN = 2
export MACRO_PLACE_HALO = 2 2
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# PLACEMENT
# Repair after placement keeps slews 20% under the limit, because routed nets came out longer than their
# estimates and left 50 pins over it in r05.
export SLEW_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/detail_place.tcl

# CLOCK TREE
# Port budgets follow the built tree, so the SDC is read again after the tree and before timing repair.
# The flow unsets SDC_FILE after synthesis, so the path travels under a name of our own.
export WDE_FLOW_SDC = constraints/wde_flow.sdc
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The placement estimate lies within 5 ps of the extracted hold slack for 95% of the endpoints at FF (run
# r16), and the routed ECO mends the rest on extracted parasitics, so repair after the tree aims 6 ps high.
export HOLD_SLACK_MARGIN = 6

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route.tcl
# Repair at global route added 4,800 buffers in 1,900 rounds without moving the worst hold slack (-20.8 ps on
# a scan input), so it is skipped. The routed ECO below owns the hold misses.
export SKIP_INCREMENTAL_REPAIR = 1

# ROUTED ECO
# Before the filler cells go in, eco.tcl times the routed layout with extracted parasitics, removes the hold
# cells that the extraction shows idle, mends what the estimates hid, and routes again only the nets that it
# changed. Every other wire stays, the clock tree's included, so each margin covers only the new cells' own
# wires. Routing every wire again (run r19) took 6.5 ps of setup and up to 17 ps of hold; run r21 kept the
# wires.
export PRE_FILLCELL_TCL = $(FLOW_SCRIPTS)/eco.tcl
# Violations that the ECO's route leaves are routed again in sessions of their own (run r22).
export POST_FILLCELL_TCL = $(FLOW_SCRIPTS)/eco_reroute.tcl
export ECO_HOLD_MARGIN = 6
export ECO_SETUP_MARGIN = 15
export ECO_SLEW_MARGIN = 20

# FINISHING
# Filler cells close every row after routing. Metal fill stays off, because the platform gives the flow no
# fill rules (FILL_CONFIG), which density_fill needs.
export USE_FILL = 0
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final.tcl
