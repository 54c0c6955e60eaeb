# FLOW
FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= $(CURDIR)/build/flow
NUM_CORES = 6
# Detailed routing has threads of its own, pinned so that a route repeats exactly. Routed database 06
# was placed on 8 threads (make signoff NUM_CORES=8) and routed on 14.
ROUTE_CORES = 14

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 has no scan twin.
# RVT cells have the areas of LVT ones, and ABC took them for 73% of the first netlists, so only the clock
# gates in the RTL and the SDC's port drivers are RVT.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

.PHONY: synth floorplan place-skip-io place-global place flow check-floorplan place-image clean-flow
RESULTS = $(WORK_HOME)/results/asap7/prw/base

synth:
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place-skip-io: floorplan
	$(ORFS) $(RESULTS)/3_1_place_gp_skip_io.odb

place-global: place-skip-io
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

place: floorplan
	$(ORFS) place

flow: place check-floorplan place-image

# CI stops at global placement, so the checks take the database that a run reached.
PLACED_ODB ?= $(RESULTS)/3_place.odb

check-floorplan:
	PLACED_ODB=$(PLACED_ODB) \
	  openroad -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

place-image:
	PLACED_ODB=$(WORK_HOME)/results/asap7/prw/base/3_place.odb PLACE_IMAGE=$(WORK_HOME)/place.png \
	  FLOW_SCRIPTS=$(CURDIR)/flow xvfb-run -a openroad -no_init -exit flow/place_image.tcl
	convert $(WORK_HOME)/place.png -resize 1000x -colors 64 $(WORK_HOME)/place_small.png

# The routed picture shows the wiring as well.
.PHONY: route-image
route-image:
	PLACED_ODB=$(RESULTS)/6_final.odb PLACE_IMAGE=$(WORK_HOME)/route.png SHOW_NETS=1 \
	  FLOW_SCRIPTS=$(CURDIR)/flow xvfb-run -a openroad -no_init -exit flow/place_image.tcl
	convert $(WORK_HOME)/route.png -resize 1000x -colors 64 $(WORK_HOME)/route_small.png

clean-flow:
	rm -rf $(WORK_HOME)

# SIZE BY UNIT
# A synthesis that keeps the hierarchy, for the breakdown by unit in the plan. The flow itself
# synthesizes flat.
.PHONY: unit-cells
unit-cells:
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/build/unit_synth NUM_CORES=1 DONT_USE_CELLS='$(DONT_USE)' \
	  SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 do-yosys-canonicalize do-yosys
	python3 scripts/unit_cells.py build/unit_synth/reports/asap7/prw/base/synth_stat.txt

# ROUTING AND ROUTED ECO
# Global route runs the project's own steps: the route with its clock-net splits and macro clock trim
# (flow/global_route.tcl), then the repair on its parasitics and a full route (flow/grt_repair.tcl). The
# detailed route is kept as 5_2_route_drt.odb. The timing ECO reads it, writes its repair and global
# route as 5_2_route_eco_grt.odb and its detailed route as 5_2_route_eco.odb, which the fill and final
# steps then take as 5_2_route.odb. It is left out of make final, since on routed database 06 it ended
# worse than it began (runs/drt_07_route_eco.rst).
.PHONY: route route-eco
route: place
	$(ORFS) $(RESULTS)/4_cts.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route
	cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_drt.odb

route-eco: $(RESULTS)/5_2_route_eco.odb
	cp $(RESULTS)/5_2_route_eco.odb $(RESULTS)/5_2_route.odb

$(RESULTS)/5_2_route_eco_grt.odb: $(RESULTS)/5_2_route_drt.odb flow/route_eco.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco

$(RESULTS)/5_2_route_eco.odb: $(RESULTS)/5_2_route_eco_grt.odb flow/route_eco_drt.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_eco_drt.tcl RUN_LOG_NAME_STEM=5_2_route_eco_drt

# ROUTER MARKERS AT POWER VIA STACKS
# Cells are kept out of a box around the M5 power straps next to each of the router's markers, and
# their nets are routed again around the wires that stay (flow/route_fix.tcl). Not part of make final:
# on database 08 it turned 6 markers into 184 among the moved cells (runs/fix_01_router_markers.rst).
.PHONY: route-fix
route-fix: $(RESULTS)/5_2_route_fix.odb

$(RESULTS)/5_2_route_fix.odb: $(RESULTS)/5_2_route_drt.odb flow/route_fix.tcl
	$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/route_fix.tcl RUN_LOG_NAME_STEM=5_2_route_fix

# MODEL AND CASES
.PHONY: cases model-test
cases:
	python3 model/gen_cases.py

model-test:
	python3 model/test_model.py

# FUNCTION
# A run of signoff empties its --out folder, so every target has its own.
SIGNOFF = signoff run signoff/prw.toml -j $(NUM_CORES)
.PHONY: bench early
bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/bench

early:
	$(SIGNOFF) --early $(PLACED_ODB) --out build/signoff/early

# The output FIFO behind its reset synchronizer, synthesized as the block is and held to its RTL by the
# rtl check on its own. It stands in for the block's rtl check (see signoff/pending).
.PHONY: rtl-read
rtl-read:
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/tests/cases/rtl_read/config.mk \
	  DESIGN_NAME=fifo_top WORK_HOME=$(CURDIR)/build/rtl_read NUM_CORES=1 DONT_USE_CELLS='$(DONT_USE)' synth
	signoff run tests/cases/rtl_read/fifo_top.toml --only rtl --out build/signoff/rtl_read

# OWN CHECKS
# Clock and B0 scripts read SS.spef, TT.spef and FF.spef from SPEF_DIR when it is given.
FINAL_ODB = $(RESULTS)/6_final.odb
SPEF_DIR ?=
CORNER_SPEF = $(if $(SPEF_DIR),SPEF_FILE=$(SPEF_DIR)/$$corner.spef)

# The [power] feed points of signoff/prw.toml and signoff/prw_b0.toml, from the floorplan's grid.
# Power by group and by unit, from the sign-off run's power of each instance and the final netlist.
.PHONY: power-units
power-units:
	python3 scripts/power_by_unit.py $(SIGNOFF_OUT)/power/instances.tsv $(RESULTS)/6_final.v \
	  --report $(SIGNOFF_OUT)/report.json

.PHONY: power-sources
power-sources:
	ODB_FILE=$(RESULTS)/2_floorplan.odb openroad -no_init -no_splash -exit scripts/power_sources.tcl

# The worst static drop per tile of each rail, from the sign-off run's voltage files.
.PHONY: drop-map
drop-map:
	python3 scripts/drop_map.py $(SIGNOFF_OUT)/ir/VDD.voltage.csv
	python3 scripts/drop_map.py $(SIGNOFF_OUT)/ir/VSS.voltage.csv --ground

.PHONY: scan-sim
scan-sim:
	scripts/scan_shift_sim.py $(PLACED_ODB) --work $(WORK_HOME)/scan_sim

.PHONY: check-vt check-hold-buffers check-clock-slew check-clock-tree b0-gap x-check
check-vt:
	ODB_FILE=$(FINAL_ODB) openroad -no_init -exit -threads 1 scripts/check_vt_share.tcl

check-hold-buffers:
	ODB_FILE=$(FINAL_ODB) openroad -no_init -exit -threads 1 scripts/check_hold_buffers.tcl

check-clock-slew:
	@failed=0; for corner in SS TT FF; do for mode in func shift; do \
	  CORNER=$$corner MODE=$$mode ODB_FILE=$(FINAL_ODB) $(CORNER_SPEF) \
	    openroad -no_init -exit -threads 1 scripts/check_clock_slew.tcl || failed=1; \
	done; done; test $$failed -eq 0

check-clock-tree:
	@failed=0; for corner in SS TT FF; do \
	  CORNER=$$corner ODB_FILE=$(FINAL_ODB) $(CORNER_SPEF) \
	    openroad -no_init -exit -threads 1 scripts/check_clock_tree.tcl || failed=1; \
	done; test $$failed -eq 0

b0-gap:
	ODB_FILE=$(FINAL_ODB) SPEF_DIR=$(SPEF_DIR) python3 scripts/report_b0_gap.py

x-check:
	XPROP_NETLIST=$(RESULTS)/1_2_yosys.v python3 scripts/check_xprop.py

# SIGN-OFF
# The whole run: the flow to GDS, sign-off in both modes at SS, TT and FF on its own extraction, and the
# project's own checks, the clock and B0 ones on that extraction. Each step runs even when one fails.
# Steps share the machine where memory allows: A0's sign-off run beside sign-off's extraction of A0 and
# the ECO's repair; the B0 route beside A0's own checks; B0's sign-off run beside B0's extraction and
# B0's own checks. The detailed route and a sign-off run's routing check (over 11 GB) never run together.
# Each step writes its log and result to SIGNOFF_LOG, and the logs are printed at the end.
SIGNOFF_OUT = build/signoff/full
SIGNOFF_LOG = build/signoff/steps
OWN_CHECKS = check-floorplan scan-sim check-vt check-hold-buffers check-clock-slew check-clock-tree b0-gap x-check
B0_CONFIG = signoff/prw_b0.toml -D a0_results=$(A0_RESULTS) -D b0_results=$(B0_RESULTS)
B0_SIGNOFF = signoff run $(B0_CONFIG) -j $(NUM_CORES)
B0_SIGNOFF_OUT = build/signoff/b0
B0_EXTRACTION = build/signoff/b0_extraction
B0_OWN_CHECKS = check-clock-slew check-clock-tree check-vt check-hold-buffers scan-sim
A0_SIGNOFF_CORES = 4
SIGNOFF_STEPS = a0-signoff a0-extraction b0-repair $(addprefix a0-,$(OWN_CHECKS)) b0-route b0-signoff \
  b0-extraction $(addprefix b0-,$(B0_OWN_CHECKS))

# $(call signoff_step,name,command): runs the command into its log and writes its result. A sign-off
# run also exits 0 when every miss is listed (SIGNOFF OPEN), so its step passes only on SIGNOFF PASS.
signoff_step = start=$$(date +%s); \
  if $(2) > $(SIGNOFF_LOG)/$(1).log 2>&1; then result=passed; else result=failed; fi; \
  case "$(1)" in *-signoff) grep -q '^SIGNOFF PASS' $(SIGNOFF_LOG)/$(1).log || result=failed;; esac; \
  echo "$(1) $$result $$(($$(date +%s) - start))" | tee $(SIGNOFF_LOG)/$(1).result

.PHONY: final signoff
final: route
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

signoff: final
	@rm -rf $(SIGNOFF_LOG) && mkdir -p $(SIGNOFF_LOG) && date +%s > $(SIGNOFF_LOG)/start
	@{ $(call signoff_step,a0-signoff,signoff run signoff/prw.toml -j $(A0_SIGNOFF_CORES) --record --out $(SIGNOFF_OUT)); } & \
	{ $(call signoff_step,a0-extraction,$(MAKE) --no-print-directory a0-extraction); \
	  $(call signoff_step,b0-repair,$(MAKE) --no-print-directory b0-repair); } & \
	wait
	@{ for step in $(OWN_CHECKS); do \
	    $(call signoff_step,a0-$$step,$(MAKE) --no-print-directory $$step PLACED_ODB=$(FINAL_ODB) SPEF_DIR=$(SIGNOFF_OUT)/parasitics); \
	  done; } & \
	{ $(call signoff_step,b0-route,$(MAKE) --no-print-directory eco); \
	  { $(call signoff_step,b0-signoff,$(B0_SIGNOFF) --record --out $(B0_SIGNOFF_OUT)); } & \
	  { $(call signoff_step,b0-extraction,$(MAKE) --no-print-directory b0-extraction); \
	    for step in $(B0_OWN_CHECKS); do \
	      $(call signoff_step,b0-$$step,env SDC_FILE=$(abspath $(B0_SDC)) $(MAKE) --no-print-directory $$step \
	        FINAL_ODB=$(B0_RESULTS)/6_final.odb PLACED_ODB=$(B0_RESULTS)/6_final.odb SPEF_DIR=$(B0_EXTRACTION)/parasitics); \
	    done; } & \
	  wait; } & \
	wait
	@for step in $(SIGNOFF_STEPS); do echo "==== $$step"; tail -40 $(SIGNOFF_LOG)/$$step.log; done
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if read name result seconds < $(SIGNOFF_LOG)/$$step.result; then :; else name=$$step; result=failed; seconds=0; fi; \
	  echo "signoff: $$name $$result in $$seconds s"; \
	  if [ "$$result" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed in $$(($$(date +%s) - $$(cat $(SIGNOFF_LOG)/start))) s"; \
	test $$failed -eq 0

# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one fails, and the last lines give the result and time of each.
# The model test and the bench need no layout, so they run beside the flow, whose synthesis and
# floorplan take one core. The early sign-off run and the scan shift simulation need only the taps and
# the stitched chains, so they take the database of the first placement pass (pins not yet placed,
# cells not yet legal) while global placement goes on. The floorplan check then reads the placed
# database. Each step writes its own log, and the logs are printed at the end in the order of CI_STEPS.
CI_STEPS = model-test bench place-skip-io early scan-sim place-global check-floorplan
CI_LOG = $(WORK_HOME)/ci

# $(call ci_step,step,cores[,database])
ci_step = start=$$(date +%s); \
  if $(MAKE) --no-print-directory $(1) NUM_CORES=$(2) PLACED_ODB=$(RESULTS)/$(or $(3),3_3_place_gp.odb) \
    > $(CI_LOG)/$(1).log 2>&1; then result=passed; else result=failed; fi; \
  echo "$(1) $$result $$(($$(date +%s) - start))" | tee $(CI_LOG)/$(1).result

.PHONY: ci
ci:
	@rm -rf $(CI_LOG) && mkdir -p $(CI_LOG) && date +%s > $(CI_LOG)/start
	@{ $(call ci_step,model-test,1); $(call ci_step,bench,4); } & \
	$(call ci_step,place-skip-io,$(NUM_CORES)); \
	{ $(call ci_step,early,4,3_1_place_gp_skip_io.odb); } & \
	{ $(call ci_step,scan-sim,1,3_1_place_gp_skip_io.odb); } & \
	$(call ci_step,place-global,$(NUM_CORES)); \
	$(call ci_step,check-floorplan,1); \
	wait
	@for step in $(CI_STEPS); do cat $(CI_LOG)/$$step.log; done
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  read name result seconds < $(CI_LOG)/$$step.result; \
	  echo "ci: $$name $$result in $$seconds s"; \
	  if [ $$result = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed in $$(($$(date +%s) - $$(cat $(CI_LOG)/start))) s"; \
	test $$failed -eq 0

# B0 ECO
# B0 is built from A0's routed database and sign-off extraction, into a flow variant of its own. The
# SDC and every other changed file are patches on copies, so A0's sources stay as they are.
A0_RESULTS ?= $(RESULTS)
# The ECO reads sign-off's own extraction of A0, from a run of the parasitics check alone, so that it
# can start while A0's whole sign-off run goes on.
A0_EXTRACTION = build/signoff/a0_extraction
A0_SPEF_DIR ?= $(A0_EXTRACTION)/parasitics
B0_WORK ?= $(WORK_HOME)
B0_RESULTS = $(B0_WORK)/results/asap7/prw/b0
B0_REPORTS = $(B0_WORK)/reports/asap7/prw/b0
B0_LOGS = $(B0_WORK)/logs/asap7/prw/b0
B0_SDC = $(B0_RESULTS)/prw_b0.sdc
B0_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(B0_WORK)) FLOW_VARIANT=b0 NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

B0_MIN_FREE_GB ?= 30
B0_INPUTS = A0_ODB=$(A0_RESULTS)/6_final.odb SPEF_DIR=$(A0_SPEF_DIR) B0_SDC=$(B0_SDC) B0_RESULTS=$(B0_RESULTS) \
  B0_REPORTS=$(B0_REPORTS) FLOW_HOME=$(FLOW_HOME) FLOW_SCRIPTS=$(CURDIR)/flow

.PHONY: eco
eco: $(B0_RESULTS)/6_final.gds
	grep -h "^B0 \|^  [A-Z].*_ASAP7_" $(B0_LOGS)/eco.log $(B0_LOGS)/route.log $(B0_LOGS)/swap.log

# patch will not write through a symbolic link in the path, which build/ can be, so every patch here
# writes to its standard output.
$(B0_SDC): constraints/prw.sdc eco/prw_b0.sdc.patch
	mkdir -p $(B0_RESULTS)
	patch -s -o - constraints/prw.sdc eco/prw_b0.sdc.patch > $@

# A run of the parasitics check on A0's final database, for the ECO.
.PHONY: a0-extraction
a0-extraction: $(A0_SPEF_DIR)/FF.spef

$(A0_SPEF_DIR)/FF.spef: $(A0_RESULTS)/6_final.odb
	signoff run signoff/prw.toml -j 3 --only parasitics --out $(A0_EXTRACTION)
	for corner in SS TT FF; do test -s $(A0_SPEF_DIR)/$$corner.spef || exit 1; done

.PHONY: b0-repair b0-extraction
b0-repair: $(B0_RESULTS)/5_1_grt.odb

# A run of the parasitics check on B0's final database, for B0's own checks.
b0-extraction: $(B0_RESULTS)/6_final.gds
	signoff run $(B0_CONFIG) -j 3 --only parasitics --out $(B0_EXTRACTION)
	for corner in SS TT FF; do test -s $(B0_EXTRACTION)/parasitics/$$corner.spef || exit 1; done

$(B0_RESULTS)/5_1_grt.odb: $(A0_RESULTS)/6_final.odb $(A0_SPEF_DIR)/FF.spef $(B0_SDC) eco/b0_eco.tcl eco/eco_libs.tcl
	mkdir -p $(B0_REPORTS) $(B0_LOGS)
	$(B0_INPUTS) /usr/bin/time -v openroad -no_init -exit -threads $(NUM_CORES) eco/b0_eco.tcl \
	  > $(B0_LOGS)/eco.log 2>&1 || { tail -20 $(B0_LOGS)/eco.log; exit 1; }

# The router took 29 GB for B0's route on database 06, and a run that runs out of memory loses
# everything. Under make signoff, A0's sign-off run goes on beside it, so the route waits up to
# B0_MEMORY_WAIT minutes for the memory, and fails if it does not come.
B0_MEMORY_WAIT ?= 90
$(B0_RESULTS)/5_2_route.odb: $(B0_RESULTS)/5_1_grt.odb eco/b0_route.tcl
	@waited=0; while awk -v need=$(B0_MIN_FREE_GB) '/MemAvailable/ { exit !($$2 < need * 1048576) }' /proc/meminfo; do \
	  if [ $$waited -ge $(B0_MEMORY_WAIT) ]; then \
	    echo "eco: less than $(B0_MIN_FREE_GB) GB available after $$waited minutes, detailed routing not started"; exit 1; fi; \
	  sleep 60; waited=$$((waited + 1)); done; \
	echo "eco: $$(awk '/MemAvailable/ { printf "%d", $$2 / 1048576 }' /proc/meminfo) GB available after $$waited minutes of waiting"
	$(B0_INPUTS) /usr/bin/time -v openroad -no_init -exit -threads $(ROUTE_CORES) eco/b0_route.tcl \
	  > $(B0_LOGS)/route.log 2>&1 || { tail -20 $(B0_LOGS)/route.log; exit 1; }

# On the routed block, the repair's threshold swaps are trimmed to the cap, and LVT cells on paths that
# still miss setup, or driving a pin over the slew limit, take their SLVT twins, which need no new wire.
$(B0_RESULTS)/5_3_swap.odb: $(B0_RESULTS)/5_2_route.odb $(B0_SDC) eco/b0_swap.tcl eco/eco_libs.tcl
	$(B0_INPUTS) openroad -no_init -exit -threads $(NUM_CORES) eco/b0_swap.tcl \
	  > $(B0_LOGS)/swap.log 2>&1 || { tail -20 $(B0_LOGS)/swap.log; exit 1; }

$(B0_RESULTS)/6_final.odb: $(B0_RESULTS)/5_3_swap.odb eco/b0_final.tcl
	$(B0_INPUTS) openroad -no_init -exit -threads $(NUM_CORES) eco/b0_final.tcl \
	  > $(B0_LOGS)/final.log 2>&1 || { tail -20 $(B0_LOGS)/final.log; exit 1; }

$(B0_RESULTS)/6_final.gds: $(B0_RESULTS)/6_final.odb
	$(B0_ORFS) do-gds > $(B0_LOGS)/gds.log 2>&1 || { tail -20 $(B0_LOGS)/gds.log; exit 1; }

# HAND-OFF VIEWS
# Each view of A0 and B0 is written, then read once by the tool that uses it. SPEF is sign-off's own
# extraction of the database (one rule set serves all three corners in this kit).
HANDOFF_DIR ?= build/handoff
B0_SPEF_DIR ?= build/signoff/b0/parasitics
VIEW_TOOL = VIEW_DIR=$(VIEW_DIR) VIEW_ODB=$(VIEW_ODB) FLOW_HOME=$(FLOW_HOME)

.PHONY: handoff handoff-a0 handoff-b0 views readback
handoff: handoff-a0 handoff-b0

handoff-a0:
	$(MAKE) --no-print-directory views VIEW_DIR=$(HANDOFF_DIR)/A0 VIEW_RESULTS=$(A0_RESULTS) \
	  VIEW_SPEF_DIR=$(A0_SPEF_DIR) VIEW_PATCHES=

handoff-b0:
	$(MAKE) --no-print-directory views VIEW_DIR=$(HANDOFF_DIR)/B0 VIEW_RESULTS=$(B0_RESULTS) \
	  VIEW_SPEF_DIR=$(B0_SPEF_DIR) VIEW_PATCHES=eco/prw_b0.sdc.patch

VIEW_ODB = $(VIEW_RESULTS)/6_final.odb

views:
	rm -rf $(VIEW_DIR) && mkdir -p $(VIEW_DIR)
	cp constraints/prw.sdc $(VIEW_DIR)/prw_signoff.sdc
	for file in $(VIEW_PATCHES); do \
	  patch -s -o - $(VIEW_DIR)/prw_signoff.sdc $$file > $(VIEW_DIR)/patched.sdc || exit 1; \
	  mv $(VIEW_DIR)/patched.sdc $(VIEW_DIR)/prw_signoff.sdc; \
	done
	patch -s -o - $(VIEW_DIR)/prw_signoff.sdc eco/prw_views.sdc.patch > $(VIEW_DIR)/prw_views.sdc
	cp $(VIEW_RESULTS)/6_final.gds $(VIEW_DIR)/prw.gds
	for corner in SS TT FF; do cp $(VIEW_SPEF_DIR)/$$corner.spef $(VIEW_DIR)/prw_$$corner.spef || exit 1; done
	$(VIEW_TOOL) openroad -no_init -exit -threads 1 eco/view_abstract.tcl > $(VIEW_DIR)/abstract.log 2>&1
	for corner in SS TT FF; do \
	  CORNER=$$corner $(VIEW_TOOL) openroad -no_init -exit -threads 1 eco/view_model.tcl \
	    > $(VIEW_DIR)/model_$$corner.log 2>&1 || exit 1; \
	done
	for mode in func shift; do \
	  MODE=$$mode $(VIEW_TOOL) openroad -no_init -exit -threads 1 eco/view_sdc.tcl \
	    > $(VIEW_DIR)/sdc_$$mode.log 2>&1 || exit 1; \
	done
	$(MAKE) --no-print-directory readback VIEW_DIR=$(VIEW_DIR)
	python3 eco/view_ports.py $(VIEW_DIR)/prw_SS.lib $(VIEW_DIR)/prw_TT.lib $(VIEW_DIR)/prw_FF.lib \
	  > $(VIEW_DIR)/port_timing.txt

# The target fails on the first view that its tool can't read.
PYTHON_EXE ?= python3
readback:
	VIEW_DIR=$(VIEW_DIR) FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit eco/readback_lef.tcl \
	  > $(VIEW_DIR)/readback_lef.log 2>&1; status=$$?; grep READBACK $(VIEW_DIR)/readback_lef.log; test $$status -eq 0
	VIEW_DIR=$(VIEW_DIR) FLOW_HOME=$(FLOW_HOME) sta -no_init -exit eco/readback_views.tcl \
	  > $(VIEW_DIR)/readback_sta.log 2>&1; status=$$?; grep READBACK $(VIEW_DIR)/readback_sta.log; test $$status -eq 0
	$(PYTHON_EXE) eco/readback_gds.py $(VIEW_DIR)/prw.gds
