DESIGN := clutha_hle
BUILD_DIR ?= build/$(DESIGN)
THREADS ?= 4
PYTHON_EXE ?= python3
SIGNOFF_CI_DIR ?= build/signoff_ci
SIGNOFF_EARLY_DIR ?= build/signoff_early
export BUILD_DIR THREADS

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

OPENROAD := openroad -no_init -no_splash -exit
RTL_FILES := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SENSOR_VIEWS := $(wildcard views/thermal_droop_monitor*)
PLATFORM_FILES := flow/lib/platform.tcl flow/lib/checks.tcl flow/clutha_hle/setup.tcl $(SENSOR_VIEWS)
FUNC_SDC := constraints/$(DESIGN)_func.sdc

# The checkout is laid down afresh while build/ is kept, so each stage is redone when the content of its
# inputs changes, never by date. A stamp holds their hashes and is rewritten only when they differ.
define refresh_stamp
	@mkdir -p $(BUILD_DIR)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $(basename $(notdir $@)) changed"; fi
endef

define run_stage
	@echo "make: $(1)"
	@$(2) > $(BUILD_DIR)/$(1).log 2>&1 || { tail -40 $(BUILD_DIR)/$(1).log; echo "make: $(1) failed, see $(BUILD_DIR)/$(1).log"; exit 1; }
endef

.PHONY: synth floorplan place check-floorplan check-floorplan-test check-spares check-spares-test ir ir-test sources sensor-lef sensor-lef-test sensor-route sensor-route-test picture early ci four-state four-state-test FORCE
FORCE:

# synthesis
$(BUILD_DIR)/1_synth.stamp: flow/synthesis.tcl design.json $(RTL_FILES) $(SENSOR_VIEWS) FORCE
	$(call refresh_stamp,WINDOW_ENTRIES=$(WINDOW_ENTRIES) $(shell yosys -V))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.stamp
	$(call run_stage,1_synth,yosys -c flow/synthesis.tcl)

synth: $(BUILD_DIR)/1_synth.v

# floorplan, scan flops and power grid
$(BUILD_DIR)/2_floorplan.stamp: $(BUILD_DIR)/1_synth.v flow/stages/floorplan.tcl flow/clutha_hle/floorplan.tcl \
    flow/clutha_hle/pdn.tcl flow/scan_swap.tcl $(PLATFORM_FILES) $(FUNC_SDC) FORCE
	$(call refresh_stamp,$(shell openroad -version))

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.stamp
	$(call run_stage,2_floorplan,$(OPENROAD) flow/stages/floorplan.tcl)

floorplan: $(BUILD_DIR)/2_floorplan.odb

# placement, scan chains and timing reports
$(BUILD_DIR)/3_place.stamp: $(BUILD_DIR)/2_floorplan.odb flow/stages/place.tcl flow/clutha_hle/place.tcl flow/clutha_hle/spares.tcl \
    flow/scan_stitch.tcl $(PLATFORM_FILES) $(FUNC_SDC) FORCE
	$(call refresh_stamp,$(shell openroad -version))

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_place.stamp
	$(call run_stage,3_place,$(OPENROAD) flow/stages/place.tcl)
	@cat $(BUILD_DIR)/3_place_figures.txt

place: $(BUILD_DIR)/3_place.odb

# floorplan and scan rules on the placed design
check-floorplan: $(BUILD_DIR)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep -E '^(PASS|FAIL|OPEN|check_floorplan)'

# a macro turned away from its channel, a cell dropped into the sensor halo, half the cells in SLVT, a supply
# without its port and a signal wire on M8 must all be caught, and so must a passing rule listed open
check-floorplan-test: $(BUILD_DIR)/3_place.odb
	@$(OPENROAD) scripts/break_floorplan.tcl > $(BUILD_DIR)/break_floorplan.log 2>&1
	@if DATABASE=$(BUILD_DIR)/broken_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD_DIR)/broken_floorplan.log 2>&1; then \
	  echo "check-floorplan-test: the check passed a broken floorplan"; exit 1; fi
	@grep -E '^(PASS|FAIL)' $(BUILD_DIR)/broken_floorplan.log
	@grep -q '^FAIL macro_pins' $(BUILD_DIR)/broken_floorplan.log && grep -q '^FAIL sensor_halo' $(BUILD_DIR)/broken_floorplan.log \
	  && grep -q '^FAIL vt_share' $(BUILD_DIR)/broken_floorplan.log && grep -q '^FAIL supply_pins' $(BUILD_DIR)/broken_floorplan.log \
	  && grep -q '^FAIL routing_layers .* on M8' $(BUILD_DIR)/broken_floorplan.log \
	  || { echo "check-floorplan-test: the check failed, but not on the broken rules"; exit 1; }
	@printf 'check_floorplan:outline\tno reason\n' > $(BUILD_DIR)/own_pending_passing
	@if OWN_PENDING=$(BUILD_DIR)/own_pending_passing $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD_DIR)/open_floorplan.log 2>&1; then \
	  echo "check-floorplan-test: the check passed with a passing rule listed open"; exit 1; fi
	@grep -q '^FAIL outline .*whose row must go' $(BUILD_DIR)/open_floorplan.log \
	  || { echo "check-floorplan-test: the check failed, but not on the rule listed open"; exit 1; }
	@echo "check-floorplan-test: the broken floorplan, and a passing rule listed open, fail as they must"

# static drop on the grid, with the macros' fixed powers
ir: $(BUILD_DIR)/3_place.odb
	$(OPENROAD) scripts/ir_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/ir.log | grep -E '^ir:'

# the grid of run 006 on the same placement must break the 2% limit
ir-test: $(BUILD_DIR)/3_place.odb
	@git show c6da858:flow/clutha_hle/pdn.tcl > $(BUILD_DIR)/broken_grid_pdn.tcl
	@GRID_SCRIPT=$(BUILD_DIR)/broken_grid_pdn.tcl $(OPENROAD) scripts/break_grid.tcl > $(BUILD_DIR)/break_grid.log 2>&1 \
	  || { tail -5 $(BUILD_DIR)/break_grid.log; exit 1; }
	@if DATABASE=$(BUILD_DIR)/broken_grid.odb $(OPENROAD) scripts/ir_floorplan.tcl > $(BUILD_DIR)/broken_grid_ir.log 2>&1; then \
	  echo "ir-test: the analysis passed the grid of run 006"; exit 1; fi
	@grep -E '^ir: (PASS|FAIL)' $(BUILD_DIR)/broken_grid_ir.log
	@grep -q '^ir: FAIL VSS ' $(BUILD_DIR)/broken_grid_ir.log \
	  || { echo "ir-test: the analysis failed, but not on the drop"; exit 1; }
	@echo "ir-test: the grid of run 006 fails as it must"

# the bumps as sign-off's power sources
sources: $(BUILD_DIR)/1_synth.v
	$(OPENROAD) scripts/power_sources.tcl 2>&1 | grep -E '^power_sources'

# the sensor's abstract, with its obstructions cleared from the pins by the technology LEF's spacing
sensor-lef:
	$(PYTHON_EXE) scripts/sensor_lef.py --out views/thermal_droop_monitor.lef

# the run 006 view, whose M5 obstruction stood 0.048 um from the pins, must be refused
sensor-lef-test:
	@mkdir -p $(BUILD_DIR)
	@if $(PYTHON_EXE) scripts/sensor_lef.py --broken --out $(BUILD_DIR)/broken_sensor.lef > $(BUILD_DIR)/broken_sensor_lef.log 2>&1; then \
	  echo "sensor-lef-test: the generator wrote a view with the obstruction against the pins"; exit 1; fi
	@grep -q '^sensor_lef: M5 obstruction .* within 0.072 um of ' $(BUILD_DIR)/broken_sensor_lef.log \
	  || { echo "sensor-lef-test: the generator failed, but not on the pin clearance"; exit 1; }
	@echo "sensor-lef-test: the run 006 gaps are refused as they must be"

# the sensor alone with a buffer on each signal pin, routed as in the block
sensor-route:
	@mkdir -p $(BUILD_DIR)
	$(OPENROAD) scripts/sensor_route.tcl > $(BUILD_DIR)/sensor_route.log 2>&1 || { tail -5 $(BUILD_DIR)/sensor_route.log; exit 1; }
	@grep '^sensor_route: PASS' $(BUILD_DIR)/sensor_route.log

# the same on the run 006 view must end with markers (about 30 minutes, since the router keeps trying)
sensor-route-test:
	@mkdir -p $(BUILD_DIR)
	@git show a7a3927:views/thermal_droop_monitor.lef > $(BUILD_DIR)/broken_sensor.lef
	@if SENSOR_LEF=$(BUILD_DIR)/broken_sensor.lef $(OPENROAD) scripts/sensor_route.tcl > $(BUILD_DIR)/broken_sensor_route.log 2>&1; then \
	  echo "sensor-route-test: the route passed on the run 006 view"; exit 1; fi
	@grep -q '^sensor_route: FAIL, [0-9]* markers' $(BUILD_DIR)/broken_sensor_route.log \
	  || { echo "sensor-route-test: the route failed, but not on markers"; exit 1; }
	@grep '^sensor_route: FAIL' $(BUILD_DIR)/broken_sensor_route.log
	@echo "sensor-route-test: the run 006 view fails as it must"

picture: $(BUILD_DIR)/3_place.odb
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD_DIR)/3_place.odb runs/$(DESIGN)_place.png --width 900

# signoff returns non-zero for a partial verdict, so its verdict line is read instead of its exit code.
early: $(BUILD_DIR)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/3_place.odb --out $(SIGNOFF_EARLY_DIR) 2>&1 | tee $(BUILD_DIR)/early.log || true
	@grep -q '^SIGNOFF' $(BUILD_DIR)/early.log && ! grep -q -E '^(FAIL|SIGNOFF FAIL)' $(BUILD_DIR)/early.log \
	  || { echo "early: signoff failed or gave no verdict"; exit 1; }

# spare cells on the placed database, against the record the placement stage wrote
check-spares: $(BUILD_DIR)/3_place.odb
	@DATABASE=$(BUILD_DIR)/3_place.odb SPARE_LIST=$(BUILD_DIR)/3_place_spares.csv \
	  $(OPENROAD) scripts/check_spares.tcl 2>&1 | grep -E '^check_spares'; exit $${PIPESTATUS[0]}

# one spare moved and another joined to a port's net must both be caught
check-spares-test: $(BUILD_DIR)/3_place.odb
	@DATABASE=$(BUILD_DIR)/3_place.odb BROKEN_DATABASE=$(BUILD_DIR)/broken_spares.odb \
	  $(OPENROAD) scripts/break_spares.tcl > $(BUILD_DIR)/break_spares.log 2>&1
	@if DATABASE=$(BUILD_DIR)/broken_spares.odb SPARE_LIST=$(BUILD_DIR)/3_place_spares.csv \
	  $(OPENROAD) scripts/check_spares.tcl > $(BUILD_DIR)/broken_spares.log 2>&1; then \
	  echo "check-spares-test: the check passed a moved and a connected spare"; exit 1; fi
	@grep -E '^check_spares: FAIL' $(BUILD_DIR)/broken_spares.log
	@grep -q -E '^check_spares: FAIL spare_\S+ stands at ' $(BUILD_DIR)/broken_spares.log \
	  && grep -q -E '^check_spares: FAIL spare_\S+/Y is connected to req_ready' $(BUILD_DIR)/broken_spares.log \
	  || { echo "check-spares-test: the check failed, but not on the broken spares"; exit 1; }
	@echo "check-spares-test: the moved and the connected spare fail as they must"

# four-state reset check, and the same check on a copy whose write response has lost its reset
four-state:
	scripts/four_state.sh

four-state-test:
	@mkdir -p $(BUILD_DIR)
	@if scripts/four_state.sh --broken > $(BUILD_DIR)/four_state_broken.log 2>&1; then \
	  echo "four-state-test: the check passed a broken reset"; exit 1; fi
	@grep -q '^four_state: FAIL, [0-9]* cycles with an unknown control output' $(BUILD_DIR)/four_state_broken.log \
	  || { echo "four-state-test: the check failed, but not on the unknown output"; exit 1; }
	@echo "four-state-test: the broken reset fails as it must"

# continuous integration
# The sign-off items run beside the flow parts, which take 8 of the 15 cores.
CI_TIMES := $(BUILD_DIR)/ci_times.txt
CI_THREADS := 8
CI_FLOW := four-state four-state-test properties properties-test status-test pins-check-test synth floorplan place early \
  check-floorplan check-floorplan-test check-spares check-spares-test check-clocked-test alarm-stop-test
ci:
	@mkdir -p $(BUILD_DIR)
	@: > $(CI_TIMES)
	@start=$$(date +%s); \
	  { signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI_DIR) \
	    > $(BUILD_DIR)/signoff_ci.log 2>&1 || true; echo "signoff $$(( $$(date +%s) - start )) s" >> $(CI_TIMES); } & \
	  signoff_job=$$!; flow_status=0; \
	  for part in $(CI_FLOW); do \
	    part_start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$part THREADS=$(CI_THREADS) || { echo "ci: $$part failed"; flow_status=1; break; }; \
	    echo "$$part $$(( $$(date +%s) - part_start )) s" >> $(CI_TIMES); \
	  done; \
	  wait $$signoff_job; \
	  echo "signoff_ci:"; grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF)' $(BUILD_DIR)/signoff_ci.log || true; \
	  echo "ci $$(( $$(date +%s) - start )) s" >> $(CI_TIMES); cat $(CI_TIMES); \
	  grep -q '^SIGNOFF PARTIAL' $(BUILD_DIR)/signoff_ci.log && ! grep -q '^FAIL' $(BUILD_DIR)/signoff_ci.log \
	    || { echo "ci: signoff did not end SIGNOFF PARTIAL without a FAIL, see $(BUILD_DIR)/signoff_ci.log"; exit 1; }; \
	  [ $$flow_status -eq 0 ]

include flow/backend.mk
include flow/views.mk
include flow/release.mk
include flow/clocked.mk
include flow/alarm.mk
include flow/power.mk
include tb/bench.mk
