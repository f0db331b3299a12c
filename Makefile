BUILD ?= build
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
PYTHON_EXE ?= /opt/eda/bin/python3

# The platform's list plus DFFHQx4, which has no scan twin. It goes on the command line because the
# platform sets the variable after the design's config.
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# SLVT costs no more area than LVT, so mapping would take it everywhere. Synthesis maps to LVT alone and the
# repair steps use SLVT only on paths that need it.
SYNTH_DONT_USE_CELLS ?= $(DONT_USE_CELLS) *_ASAP7_75t_SL

FLOW_WORK = $(BUILD)/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/wde/base
RESULTS = $(FLOW_RESULTS)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
       WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES)

SIM_DIR = $(BUILD)/sim
design = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print($(1))')
RTL_FILES = $(call design,*d["files"])
BENCH_TOP = $(call design,d["bench"]["top"])
BENCH_FILES = $(call design,*d["bench"]["files"])
BENCH_INCLUDES = $(call design,*["-I" + path for path in d["bench"]["inc"] + d["inc"]])
BENCH_PERIOD = $(call design,d["clocks"][0]["period_ns"])
SIM_MODELS = $(wildcard tb/models/*.v)

.PHONY: all synth floorplan place cts route final views update-views test-views clock-report early signoff sim lint \
        clean ci check-floorplan check-supply test-placed-checks picture

all: final

# FLOW STAGES
synth:
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE_CELLS)" synth

floorplan: synth
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" floorplan

place: floorplan
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" place

cts: place
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" cts

route: cts
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" route

final: route
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" finish

# CLOCK TREE
# Skew, insertion and slew of both clocks on the final layout, one session for each mode and corner.
CLOCK_DB ?= $(RESULTS)/6_final.odb
CLOCK_SPEF ?= $(RESULTS)/6_final.spef
CLOCK_WORK ?= $(abspath $(BUILD))/clock_report
CLOCK_SKEW_LIMIT ?= 50

clock-report: final
	mkdir -p $(CLOCK_WORK)
	status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(ORFS) run RUN_SCRIPT=scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$${mode}_$${corner} \
	      CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_DB=$(abspath $(CLOCK_DB)) \
	      CLOCK_SPEF=$(if $(filter estimate,$(CLOCK_SPEF)),estimate,$(abspath $(CLOCK_SPEF))) \
	      CLOCK_WORK=$(CLOCK_WORK) CLOCK_EXTRA_SDC=$(abspath $(CLOCK_EXTRA_SDC)) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	      > $(CLOCK_WORK)/$${mode}_$${corner}.log 2>&1 || status=1; \
	    grep -m 10 "^FAIL \|^Error" $(CLOCK_WORK)/$${mode}_$${corner}.log; \
	    for figure in "CLOCK clk" "CLOCK pclk" "BRANCHES clk" "SLEW clk" "SLEW pclk"; do \
	      grep -q "^$$figure " $(CLOCK_WORK)/$${mode}_$${corner}.log \
	        || { echo "no $$figure figures for $$mode at $$corner"; status=1; }; \
	    done; \
	    grep "^CLOCK [a-z]\|^BRANCHES \|^SLEW " $(CLOCK_WORK)/$${mode}_$${corner}.log; \
	    grep "^CLOCK REPORT" $(CLOCK_WORK)/$${mode}_$${corner}.log || status=1; \
	  done; \
	done; \
	exit $$status

# PATH CLASSES AND CELL SPLIT
# Worst setup path of each path class at the slow corner in func, and the worst hold at the fast corner in
# func and shift, on the parasitics that sign-off extracted, so the target runs after the command.
PATHS_DB ?= $(RESULTS)/6_final.odb
SIGNOFF_CONFIG ?= wde
PATHS_SPEF_SLOW ?= $(BUILD)/signoff/$(SIGNOFF_CONFIG)/parasitics/SS.spef
PATHS_SPEF_FAST ?= $(BUILD)/signoff/$(SIGNOFF_CONFIG)/parasitics/FF.spef
PATHS_WORK ?= $(abspath $(BUILD))/path_classes
REPORT_THREADS ?= 4

path-classes: final
	mkdir -p $(PATHS_WORK)
	status=0; \
	for session in func:slow func:fast shift:fast; do \
	  mode=$${session%%:*}; corner=$${session#*:}; log=$(PATHS_WORK)/$${mode}_$${corner}.log; \
	  spef=$(abspath $(PATHS_SPEF_SLOW)); [ $$corner = fast ] && spef=$(abspath $(PATHS_SPEF_FAST)); \
	  $(ORFS) run NUM_CORES=$(REPORT_THREADS) RUN_SCRIPT=scripts/path_classes.tcl \
	    RUN_LOG_NAME_STEM=path_classes_$${mode}_$${corner} PATHS_MODE=$$mode PATHS_CORNER=$$corner \
	    PATHS_DB=$(abspath $(PATHS_DB)) PATHS_SPEF=$$spef PATHS_WORK=$(PATHS_WORK)/liberty_$$corner \
	    PATHS_THREADS=$(REPORT_THREADS) > $$log 2>&1 || status=1; \
	  grep -m 20 "^FAIL \|^Error" $$log; \
	  grep "^PARASITICS \|^CLASS \|^  " $$log; \
	  grep "^PATH CLASSES" $$log || { echo "no verdict for $$mode at $$corner"; status=1; }; \
	  grep -q "^PATH CLASSES PASS" $$log || status=1; \
	done; \
	exit $$status

# Cell count and area of every class in the routed database and, for comparison, the synthesized one.
SPLIT_DB ?= $(RESULTS)/6_final.odb
SPLIT_SYNTH ?= $(RESULTS)/1_synth.odb
HOLD_BUFFER_LIMIT ?= 4000

cell-split: final
	SPLIT_DB=$(SPLIT_DB) SPLIT_SYNTH=$(SPLIT_SYNTH) SPLIT_HOLD_LIMIT=$(HOLD_BUFFER_LIMIT) \
	  openroad -no_init -no_splash -threads $(REPORT_THREADS) -exit scripts/cell_split.tcl

# Power of each group of cells at the slow corner on the workload, with sign-off's activity, parasitics and
# port loads, so the target runs after the command.
POWER_DB ?= $(RESULTS)/6_final.odb
POWER_SPEF ?= $(BUILD)/signoff/$(SIGNOFF_CONFIG)/parasitics/SS.spef
POWER_ACTIVITY ?= $(BUILD)/signoff/$(SIGNOFF_CONFIG)/activity/activity.tcl
POWER_LOADS ?= $(BUILD)/signoff/$(SIGNOFF_CONFIG)/power/ports.sdc
POWER_LIMITS ?= signoff/wde.limits.toml
POWER_WORK ?= $(abspath $(BUILD))/power_split

power-split: final
	mkdir -p $(POWER_WORK)
	$(ORFS) run NUM_CORES=$(REPORT_THREADS) RUN_SCRIPT=scripts/power_split.tcl RUN_LOG_NAME_STEM=power_split \
	  POWER_DB=$(abspath $(POWER_DB)) POWER_SPEF=$(abspath $(POWER_SPEF)) \
	  POWER_ACTIVITY=$(abspath $(POWER_ACTIVITY)) POWER_LOADS=$(abspath $(POWER_LOADS)) \
	  POWER_LIMITS=$(abspath $(POWER_LIMITS)) POWER_THREADS=$(REPORT_THREADS) > $(POWER_WORK)/power_split.log 2>&1; \
	  status=$$?; \
	  grep -m 20 "^FAIL \|^UNCLASSIFIED \|^Error" $(POWER_WORK)/power_split.log; \
	  grep "^POWER \|^GROUP " $(POWER_WORK)/power_split.log; \
	  grep -q "^POWER SPLIT PASS" $(POWER_WORK)/power_split.log && exit $$status; exit 1

# HAND-OFF VIEWS
# The views come from the flow's results, or from any folder that holds a routed 6_final.odb and its GDS
# (make views RESULTS=FOLDER), which the flow then leaves alone. Each step is an openroad session of its own.
# Extraction gets one because it rewrites the wires of the database that it reads, and each Liberty view one
# because with both corners loaded the fast view takes the slow clock-to-output.
VIEWS ?= $(BUILD)/views
VIEWS_COMMITTED_DIR ?= views
VIEWS_DB = $(RESULTS)/6_final.odb
VIEWS_GDS = $(RESULTS)/6_final.gds
VIEWS_LOGS = $(VIEWS)/logs

# ASAP7 has one set of extraction rules, so both corners extract with it.
VIEWS_RCX_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Views that are committed under views/, and those that only the build folder keeps.
VIEWS_COMMITTED = wde.lef wde_ss.lib wde_ff.lib wde_func_ss.sdc wde_func_ff.sdc wde_shift_ss.sdc wde_shift_ff.sdc
VIEWS_BUILT = wde.gds wde.v wde_pg.v wde_ss.spef wde_ff.spef insertion_ss.txt insertion_ff.txt

views: $(if $(filter $(FLOW_RESULTS),$(RESULTS)),final)
	test -f $(VIEWS_DB) && test -f $(VIEWS_GDS) || { echo "no $(VIEWS_DB) or $(VIEWS_GDS)"; exit 1; }
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS_LOGS)

# GDS, netlists and abstract
	cp $(VIEWS_GDS) $(VIEWS)/wde.gds
	$(ORFS) run RUN_SCRIPT=scripts/views_write.tcl RUN_LOG_NAME_STEM=views_write \
	  VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_DIR=$(abspath $(VIEWS)) > $(VIEWS_LOGS)/write.log 2>&1 \
	  || { tail -20 $(VIEWS_LOGS)/write.log; exit 1; }

# Parasitics, plain SDC and timing model of each corner. The model's timing groups are put in a fixed
# order (scripts/lib_order), since the writer orders the two clocks' arcs of rst_n differently from one
# session to the next (run r23).
# The project's SDC of each mode measures the clock arrivals that its port delays count from, and
# views_sdc.tcl writes them into a plain SDC, with the objects of filtered queries named from the database.
# A fresh session on the plain SDC must give the same port slacks.
	for pair in slow:ss fast:ff; do \
	  corner=$${pair%%:*}; view=$${pair#*:}; \
	  $(ORFS) run RUN_SCRIPT=scripts/views_extract.tcl RUN_LOG_NAME_STEM=views_extract_$$view \
	    VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_RCX_RULES=$(VIEWS_RCX_RULES) \
	    VIEWS_SPEF=$(abspath $(VIEWS))/wde_$$view.spef > $(VIEWS_LOGS)/extract_$$view.log 2>&1 \
	    || { tail -20 $(VIEWS_LOGS)/extract_$$view.log; exit 1; }; \
	  for mode in func shift; do \
	    name=$${mode}_$$view; \
	    $(ORFS) run RUN_SCRIPT=scripts/views_ports.tcl RUN_LOG_NAME_STEM=views_project_$$name \
	      VIEWS_CORNER=$$corner VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_SPEF=$(abspath $(VIEWS))/wde_$$view.spef \
	      VIEWS_SDC=constraints/wde_$$mode.sdc VIEWS_ARRIVAL=$(abspath $(VIEWS_LOGS))/arrival_$$name.txt \
	      VIEWS_LIBRARIES=$(abspath $(VIEWS_LOGS))/libraries_$$view.txt \
	      VIEWS_SLACKS=$(abspath $(VIEWS_LOGS))/slacks_project_$$name.txt > $(VIEWS_LOGS)/project_$$name.log 2>&1 \
	      || { grep -v STA-1212 $(VIEWS_LOGS)/project_$$name.log | tail -20; exit 1; }; \
	    $(ORFS) run RUN_SCRIPT=scripts/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$name \
	      VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_SDC=constraints/wde_$$mode.sdc \
	      VIEWS_ARRIVAL=$(abspath $(VIEWS_LOGS))/arrival_$$name.txt VIEWS_CORNER=$$view \
	      VIEWS_OUTPUT=$(abspath $(VIEWS))/wde_$$name.sdc > $(VIEWS_LOGS)/sdc_$$name.log 2>&1 \
	      || { tail -20 $(VIEWS_LOGS)/sdc_$$name.log; exit 1; }; \
	    $(ORFS) run RUN_SCRIPT=scripts/views_ports.tcl RUN_LOG_NAME_STEM=views_plain_$$name \
	      VIEWS_CORNER=$$corner VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_SPEF=$(abspath $(VIEWS))/wde_$$view.spef \
	      VIEWS_SDC=$(abspath $(VIEWS))/wde_$$name.sdc \
	      VIEWS_SLACKS=$(abspath $(VIEWS_LOGS))/slacks_plain_$$name.txt > $(VIEWS_LOGS)/plain_$$name.log 2>&1 \
	      || { grep -v STA-1212 $(VIEWS_LOGS)/plain_$$name.log | tail -20; exit 1; }; \
	    grep "^VIEWS ARRIVAL" $(VIEWS_LOGS)/project_$$name.log | sed "s/^/$$name /"; \
	  done; \
	  sed '/^set_driving_cell /d' $(VIEWS)/wde_func_$$view.sdc > $(VIEWS_LOGS)/wde_func_$${view}_model.sdc; \
	  ! grep -q "set_driving_cell" $(VIEWS_LOGS)/wde_func_$${view}_model.sdc || exit 1; \
	  $(ORFS) run RUN_SCRIPT=scripts/views_model.tcl RUN_LOG_NAME_STEM=views_model_$$view \
	    VIEWS_CORNER=$$corner VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_SPEF=$(abspath $(VIEWS))/wde_$$view.spef \
	    VIEWS_SDC=$(abspath $(VIEWS_LOGS))/wde_func_$${view}_model.sdc VIEWS_LIBRARY=wde_$$view \
	    VIEWS_LIB=$(abspath $(VIEWS))/wde_$$view.lib VIEWS_INSERTION=$(abspath $(VIEWS))/insertion_$$view.txt \
	    > $(VIEWS_LOGS)/model_$$view.log 2>&1 \
	    || { grep -v STA-1212 $(VIEWS_LOGS)/model_$$view.log | tail -20; exit 1; }; \
	  $(PYTHON) scripts/lib_order $(VIEWS)/wde_$$view.lib || exit 1; \
	  grep "^worst slack\|^VIEWS INSERTION" $(VIEWS_LOGS)/model_$$view.log | sed "s/^/$$view /"; \
	  for clock in clk pclk; do \
	    grep -q "^$$clock [0-9.]*$$" $(VIEWS)/insertion_$$view.txt \
	      || { echo "no insertion delay of $$clock at $$view"; exit 1; }; \
	  done; \
	done

	cd $(VIEWS) && sha256sum $(VIEWS_BUILT) $(VIEWS_COMMITTED) > checksums.txt
	cat $(VIEWS)/checksums.txt
	scripts/check_views $(VIEWS) $(VIEWS_DB)

# The committed views and the pin table of the integration notes, from a build of make views. The insertion
# delays stay in the build folder, since they change with every layout.
update-views:
	for file in $(VIEWS_COMMITTED) insertion_ss.txt insertion_ff.txt; do \
	  test -f $(VIEWS)/$$file || { echo "no $(VIEWS)/$$file"; exit 1; }; \
	done
	mkdir -p $(VIEWS_COMMITTED_DIR)
	cp $(addprefix $(VIEWS)/,$(VIEWS_COMMITTED)) $(VIEWS_COMMITTED_DIR)/
	scripts/pin_table $(VIEWS_COMMITTED_DIR)/wde.lef --write doc/integration.rst

# Each item of the views check must fail on its deliberate fault.
VIEWS_FAULTS = pin_side:lef_pins pin_side:interface_ports port_table_width:interface_ports \
               supply_strap:supply_pins outline:lef_outline open_layer:lef_obstructions \
               missing_pin:liberty_pins_ss missing_arc:liberty_arcs_ff missing_arc:same_arcs \
               slow_setup:setup_budget_ss no_budget:setup_budget_ss no_insertion:setup_budget_ss \
               late_insertion:setup_budget_ss stale_table:pin_table sourced_helper:sdc_plain \
               tcl_variable:sdc_plain bracket_expr:sdc_plain foreign_command:sdc_plain slack_drift:sdc_slacks_ss \
               held_scan_enable:sdc_clocks_ss

test-views:
	mkdir -p $(BUILD)/tests
	status=0; \
	for entry in $(VIEWS_FAULTS); do \
	  fault=$${entry%%:*}; item=$${entry#*:}; case=$(BUILD)/tests/views_$$fault; log=$$case.log; \
	  rm -rf $$case; \
	  $(PYTHON) tests/cases/views_fault.py $$fault $(VIEWS) $$case || exit 1; \
	  if scripts/check_views $$case $(VIEWS_DB) $$(cat $$case/options) > $$log 2>&1; then \
	    echo "the views check passed the fault $$fault"; status=1; \
	  elif grep -q "^FAIL $$item: " $$log; then \
	    echo "fault $$fault: $$(grep "^FAIL $$item: " $$log | cut -c1-120)"; \
	  else \
	    echo "fault $$fault did not fail $$item ($$log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# SIGN-OFF
early: place
	signoff run signoff/wde.toml --early $(RESULTS)/3_place.odb

# The command's verdict, then each project check on the same build. A check passes only on its own PASS line
# with its figure. A failing check is open when signoff/pending has a row under its name, as the command
# treats its own items, and fails the target otherwise.
CHECK_LOGS = $(BUILD)/checks
PROJECT_CHECKS = check-floorplan:PASS.utilization check-supply:PASS.supply_pins xcheck:XCHECK.PASS \
                 scan-shift:SCAN.SHIFT.PASS slvt-share:SLVT.SHARE.PASS clock-report:CLOCK.REPORT.PASS \
                 path-classes:PATH.CLASSES.PASS cell-split:CELL.SPLIT.PASS power-split:POWER.SPLIT.PASS

.PHONY: signoff-config

signoff: final
	$(MAKE) --no-print-directory signoff-config

signoff-config:
	mkdir -p $(CHECK_LOGS)
	status=0; views=PASS; \
	$(MAKE) --no-print-directory views > $(CHECK_LOGS)/views.log 2>&1 && grep -q "^VIEWS PASS" $(CHECK_LOGS)/views.log \
	  || views=FAIL; \
	signoff run signoff/$(SIGNOFF_CONFIG).toml -j $(NUM_CORES) --record || status=1; \
	for entry in $(PROJECT_CHECKS); do \
	  check=$${entry%%:*}; figure=$${entry#*:}; log=$(CHECK_LOGS)/$$check.log; \
	  if $(MAKE) --no-print-directory $$check > $$log 2>&1 && grep -q "^$$figure" $$log; then \
	    echo "PASS  $$check"; \
	  elif grep -q "^$$check " signoff/pending; then \
	    echo "OPEN  $$check ($$log)"; \
	  else \
	    echo "FAIL  $$check ($$log)"; status=1; \
	  fi; \
	done; \
	if [ $$views = PASS ]; then \
	  echo "PASS  views"; \
	elif grep -q "^views " signoff/pending; then \
	  echo "OPEN  views ($(CHECK_LOGS)/views.log)"; \
	else \
	  echo "FAIL  views ($(CHECK_LOGS)/views.log)"; status=1; \
	fi; \
	exit $$status

# PLACED DESIGN CHECKS
CHECK_PLACED ?= $(RESULTS)/3_place.odb

check-floorplan: place
	CHECK_ODB=$(CHECK_PLACED) CHECK_SYNTH=$(RESULTS)/1_synth.odb CHECK_CONFIG=flow/config.mk \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-supply: place
	CHECK_ODB=$(CHECK_PLACED) openroad -no_init -no_splash -exit scripts/check_supply.tcl

# Each check must fail on its deliberate fault.
test-placed-checks: place
	mkdir -p $(BUILD)/tests
	if CHECK_ODB=$(RESULTS)/3_place.odb CHECK_SYNTH=$(RESULTS)/1_synth.odb CHECK_CONFIG=flow/config.mk \
	  openroad -no_init -no_splash -exit tests/cases/floorplan_flipped_sram.tcl > $(BUILD)/tests/flipped_sram.log 2>&1; \
	  then echo "the floorplan check passed a flipped SRAM"; exit 1; fi
	grep -q "^FAIL macro_orientation" $(BUILD)/tests/flipped_sram.log
	CHECK_ODB=$(RESULTS)/3_place.odb CHECK_OUT=$(BUILD)/tests/loose_pin.odb \
	  openroad -no_init -no_splash -exit tests/cases/supply_loose_pin.tcl > $(BUILD)/tests/loose_pin_make.log 2>&1
	if CHECK_ODB=$(BUILD)/tests/loose_pin.odb openroad -no_init -no_splash -exit scripts/check_supply.tcl \
	  > $(BUILD)/tests/loose_pin.log 2>&1; then echo "the supply check passed a loose pin"; exit 1; fi
	grep -q "^FAIL supply_pins" $(BUILD)/tests/loose_pin.log

# LAYOUT PICTURE
# The picture of a database (PICTURE_ODB, default the placed one) is drawn by KLayout from a dump of its boxes.
PICTURE_ODB ?= $(RESULTS)/3_place.odb
PICTURE ?= $(BUILD)/picture/placed.png
picture:
	mkdir -p $(dir $(PICTURE)) $(BUILD)/picture
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_DUMP=$(BUILD)/picture/boxes.txt \
	  openroad -no_init -no_splash -exit scripts/layout_dump.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/picture/boxes.txt $(PICTURE)

# CONTINUOUS INTEGRATION
# Function checks beside the flow through placement, the wrap bench, the placed design's own checks and the
# early sign-off.
ci:
	mkdir -p $(BUILD)
	signoff run signoff/wde.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function \
	  > $(BUILD)/function.log 2>&1 & checks=$$!; \
	$(MAKE) place; placed=$$?; \
	wait $$checks; functions=$$?; \
	cat $(BUILD)/function.log; \
	[ $$placed -eq 0 ] && [ $$functions -eq 0 ]
	$(MAKE) wrap test-wrap
	$(MAKE) check-floorplan check-supply test-placed-checks
	signoff run signoff/wde.toml --early $(RESULTS)/3_place.odb --out $(BUILD)/signoff/early

# SIMULATION
# A run passes only if its last line, before the simulator's own report, is BENCH PASS.
sim:
	rm -rf $(SIM_DIR)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -Wno-fatal -j $(NUM_CORES) --top-module $(BENCH_TOP) -Mdir $(SIM_DIR)/obj \
	  -o bench $(BENCH_INCLUDES) $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(SIM_DIR)/build.log 2>&1 \
	  || { tail -20 $(SIM_DIR)/build.log; exit 1; }
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(SIM_DIR)/runs.txt
	status=0; run=0; \
	while read -r arguments; do \
	  run=$$((run + 1)); log=$(SIM_DIR)/run_$$run.log; \
	  timeout 600 $(SIM_DIR)/obj/bench $$arguments +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|^%Error" $$log; then \
	    echo "PASS $$arguments"; \
	  else \
	    echo "FAIL $$arguments ($$log)"; tail -5 $$log; status=1; \
	  fi; \
	done < $(SIM_DIR)/runs.txt; \
	[ $$run -gt 0 ] && exit $$status || { echo "no bench runs in design.json"; exit 1; }

# The kit cell models are not ours to lint, so a run-time waiver file keeps them out.
lint:
	mkdir -p $(BUILD)/lint
	printf '`verilator_config\nlint_off -file "tb/models/*"\n' > $(BUILD)/lint/models.vlt
	verilator --lint-only -Wall --top-module $(call design,d["top"]) $(BUILD)/lint/models.vlt \
	  $(SIM_MODELS) $(RTL_FILES)

clean:
	rm -rf $(FLOW_WORK) $(SIM_DIR)

# PROJECT CHECKS
# Each runs on whatever database or netlist it is given, and fails when its input is missing.
XCHECK_WORK ?= $(BUILD)/xcheck
XCHECK_DESIGN ?= design.json
SCAN_WORK ?= $(BUILD)/scan_shift
SCAN_DB ?= $(RESULTS)/6_final.odb
SCAN_CHAINS ?= $(RESULTS)/scan_chains.tsv
SLVT_DB ?= $(RESULTS)/6_final.odb
SLVT_LIMIT ?= 28

.PHONY: xcheck test-xcheck scan-shift test-scan-shift slvt-share test-slvt-share path-classes cell-split \
        power-split test-report-scripts

xcheck:
	XCHECK_DESIGN=$(XCHECK_DESIGN) scripts/xcheck $(XCHECK_WORK)

scan-shift:
	scripts/scan_shift $(SCAN_DB) $(SCAN_WORK) --chains $(SCAN_CHAINS) --jobs $(NUM_CORES)

slvt-share:
	scripts/slvt_share $(SLVT_DB) $(SLVT_LIMIT)

# Each check must fail on its deliberate fault.
test-xcheck:
	mkdir -p $(BUILD)/tests
	if scripts/xcheck $(XCHECK_WORK)_unreset tests/cases/xcheck_unreset_pslverr.patch \
	  > $(BUILD)/tests/xcheck_unreset.log 2>&1; then echo "the X check passed an unreset apb_pslverr"; exit 1; fi
	grep -q "^XCHECK ERROR .* apb_pslverr is x" $(BUILD)/tests/xcheck_unreset.log

test-scan-shift:
	mkdir -p $(BUILD)/tests
	SCAN_DB=$(SCAN_DB) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_NETLIST=$(BUILD)/tests/broken_link.v \
	  openroad -no_init -no_splash -exit tests/cases/scan_shift_broken_link.tcl > $(BUILD)/tests/broken_link_make.log 2>&1
	if scripts/scan_shift $(BUILD)/tests/broken_link.v $(BUILD)/scan_shift_broken --chains $(SCAN_CHAINS) \
	  --jobs $(NUM_CORES) > $(BUILD)/tests/broken_link.log 2>&1; then echo "the scan shift passed a broken chain"; exit 1; fi
	grep -q "^chain 3: .* wrong" $(BUILD)/tests/broken_link.log

test-slvt-share:
	mkdir -p $(BUILD)/tests
	if scripts/slvt_share $(SLVT_DB) 0 > $(BUILD)/tests/slvt_zero.log 2>&1; then \
	  echo "the SLVT check passed a limit of 0%"; exit 1; fi
	grep -q "^SLVT SHARE FAIL: .* is above 0%" $(BUILD)/tests/slvt_zero.log

test-report-scripts:
	mkdir -p $(BUILD)/tests
	PATHS_DB=$(abspath $(PATHS_DB)) PATHS_OUT=$(abspath $(BUILD))/tests/renamed_stall.odb \
	  openroad -no_init -no_splash -exit tests/cases/path_classes_renamed_stall.tcl > $(BUILD)/tests/renamed_stall_make.log 2>&1
	if $(ORFS) run NUM_CORES=$(REPORT_THREADS) RUN_SCRIPT=scripts/path_classes.tcl RUN_LOG_NAME_STEM=path_classes_renamed_stall \
	  PATHS_MODE=func PATHS_CORNER=slow PATHS_DB=$(abspath $(BUILD))/tests/renamed_stall.odb \
	  PATHS_SPEF=$(abspath $(PATHS_SPEF_SLOW)) PATHS_WORK=$(abspath $(BUILD))/tests/liberty_slow \
	  PATHS_THREADS=$(REPORT_THREADS) > $(BUILD)/tests/renamed_stall.log 2>&1; then \
	  echo "the path classes passed a design without its stall register"; exit 1; fi
	grep -q "^FAIL class stall_gate: no path" $(BUILD)/tests/renamed_stall.log
	if SPLIT_DB=$(SPLIT_DB) SPLIT_HOLD_LIMIT=$(HOLD_BUFFER_LIMIT) openroad -no_init -no_splash -threads $(REPORT_THREADS) -exit \
	  tests/cases/cell_split_spare_buffer.tcl > $(BUILD)/tests/spare_buffer.log 2>&1; then \
	  echo "the cell split passed an unclassified buffer"; exit 1; fi
	grep -q "^UNCLASSIFIED layout spare_buffer_0 " $(BUILD)/tests/spare_buffer.log
	if SPLIT_DB=$(SPLIT_DB) SPLIT_HOLD_LIMIT=0 openroad -no_init -no_splash -threads $(REPORT_THREADS) -exit \
	  scripts/cell_split.tcl > $(BUILD)/tests/hold_limit.log 2>&1; then \
	  echo "the cell split passed hold buffers over a limit of 0"; exit 1; fi
	grep -q "^FAIL hold_buffers: " $(BUILD)/tests/hold_limit.log
	if $(ORFS) run RUN_SCRIPT=scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_skew_limit \
	  CLOCK_MODE=func CLOCK_CORNER=slow CLOCK_DB=$(abspath $(CLOCK_DB)) CLOCK_SPEF=$(abspath $(CLOCK_SPEF)) \
	  CLOCK_WORK=$(abspath $(BUILD))/tests/clock_report CLOCK_SKEW_LIMIT=1 > $(BUILD)/tests/skew_limit.log 2>&1; then \
	  echo "the clock report passed a skew over a limit of 1 ps"; exit 1; fi
	grep -q "^FAIL clk skew .* above the limit of 1 ps" $(BUILD)/tests/skew_limit.log
	if $(ORFS) run NUM_CORES=$(REPORT_THREADS) RUN_SCRIPT=scripts/power_split.tcl RUN_LOG_NAME_STEM=power_split_no_activity \
	  POWER_DB=$(abspath $(POWER_DB)) POWER_SPEF=$(abspath $(POWER_SPEF)) \
	  POWER_ACTIVITY=$(abspath $(BUILD))/tests/no_activity.tcl POWER_LOADS=$(abspath $(POWER_LOADS)) \
	  POWER_LIMITS=$(abspath $(POWER_LIMITS)) > $(BUILD)/tests/no_activity.log 2>&1; then \
	  echo "the power split passed without an activity file"; exit 1; fi
	grep -q "^FAIL inputs: .*/no_activity.tcl is missing" $(BUILD)/tests/no_activity.log

# FORMAL
# The unready activation source can never rise. Each task must end with the status that it is listed under,
# so two_slots, which allows the prefetch only two window slots, must fail. Outside CI, since length64 alone
# has taken from seven to over twenty minutes. The length128 task stays in the SBY file but not here, because
# it did not finish within 30 minutes.
FORMAL_WORK = $(BUILD)/formal
FORMAL_JOBS ?= 4
UNREADY_PROVED = length32 length64 bmc
UNREADY_FAILED = two_slots

.PHONY: prove-unready

prove-unready:
	rm -rf $(addprefix $(FORMAL_WORK)/act_unready_,$(UNREADY_PROVED) $(UNREADY_FAILED))
	mkdir -p $(FORMAL_WORK)
	sby -f -j $(FORMAL_JOBS) --prefix $(FORMAL_WORK)/act_unready formal/act_unready.sby \
	  $(UNREADY_PROVED) $(UNREADY_FAILED) > $(FORMAL_WORK)/act_unready.log 2>&1 || true
	status=0; \
	for task in $(UNREADY_PROVED) $(UNREADY_FAILED); do \
	  case " $(UNREADY_FAILED) " in *" $$task "*) expected=FAIL;; *) expected=PASS;; esac; \
	  work=$(FORMAL_WORK)/act_unready_$$task; \
	  result=$$(cut -d ' ' -f 1 $$work/status 2>/dev/null); \
	  elapsed=$$(sed -n 's/.*summary: Elapsed clock time \[H:MM:SS (secs)\]: \([0-9:]*\).*/\1/p' $$work/logfile.txt 2>/dev/null); \
	  echo "$$task: $${result:-NO STATUS} in $${elapsed:-unknown time}, expected $$expected"; \
	  [ "$$result" = "$$expected" ] || status=1; \
	done; \
	exit $$status

# COUNTER WRAP
# Wrap of the stall cause counts from a start near 2^32. Its bench forces the core's counters, which the
# sign-off bench may not reach, so it runs apart from the sign-off runs. The arguments are the source folder
# and the work folder, and a run passes only on a last line of WRAP PASS.
wrap_run = rm -rf $(2) && mkdir -p $(2) && \
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(NUM_CORES) --top-module wde_wrap_tb \
    -Mdir $(2)/obj -o wrap $(SIM_MODELS) $(1)/rtl/*.sv $(1)/model/wde_model.sv \
    $(1)/tb/wde_wrap_tb.sv > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }; \
  timeout 300 $(2)/obj/wrap > $(2)/run.log 2>&1; \
  grep "^ERROR\|^WRAP" $(2)/run.log; \
  [ "$$(grep -v '^- ' $(2)/run.log | tail -n 1)" = "WRAP PASS" ] && ! grep -q "^%Error\|WRAP FAIL" $(2)/run.log

.PHONY: wrap test-wrap

wrap:
	$(call wrap_run,.,$(BUILD)/wrap)

# The wrap check must fail on a result count that saturates.
test-wrap:
	mkdir -p $(BUILD)/tests
	rm -rf $(BUILD)/saturating
	mkdir -p $(BUILD)/saturating/sources
	cp -r rtl tb model $(BUILD)/saturating/sources/
	patch -s -d $(BUILD)/saturating/sources -p1 < tests/cases/wrap_saturating_count.patch
	if ( $(call wrap_run,$(BUILD)/saturating/sources,$(BUILD)/saturating/wrap) ) > $(BUILD)/tests/wrap_saturating.log 2>&1; \
	  then echo "the wrap check passed a saturating result count"; exit 1; fi
	grep -q "^ERROR .*RESULT_WAIT_COUNT did not wrap" $(BUILD)/tests/wrap_saturating.log
	grep "^ERROR\|^WRAP" $(BUILD)/tests/wrap_saturating.log
