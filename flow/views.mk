VIEWS_DIR = $(BUILD_DIR)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
SPARES_LIST = $(BUILD_DIR)/6_final_spares.csv
VIEWS_INPUTS = $(addprefix $(BUILD_DIR)/6_final.,odb spef v gds) $(SPARES_LIST)
MODEL_CHECK_DIR = $(BUILD_DIR)/model_check
HANDOFF_CHECK_DIR = $(BUILD_DIR)/handoff_check
SHIFT_SDC := constraints/$(DESIGN)_shift.sdc
SDC_PROCEDURES := /opt/signoff/sdc.tcl
HANDOFF_SDCS = $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(VIEWS_DIR)/$(DESIGN)_$(mode)_%.sdc))
SENSOR_HANDOFF := views/thermal_droop_monitor.lef $(VIEW_CORNERS:%=views/thermal_droop_monitor_%.lib) \
  rtl/thermal_droop_monitor.v
SPARES_COLUMNS := instance,cell,x_um,y_um,orientation,tie_nets

.PHONY: views model-check model-check-test model-tables handoff-check handoff-check-test

# hand-off views
# The views hash the final files themselves and never call the stages that made them, so that a run's final
# files copied into a build folder of their own can be turned into views.
$(BUILD_DIR)/views.stamp: flow/stages/abstract.tcl flow/stages/timing_model.tcl scripts/handoff_sdc.tcl $(PLATFORM_FILES) \
    $(FUNC_SDC) $(SHIFT_SDC) $(SDC_PROCEDURES) $(SENSOR_HANDOFF) FORCE
	@for file in $(VIEWS_INPUTS); do [ -f $$file ] || { echo "views: missing $$file (make final gds)"; exit 1; }; done
	@[ "$$(head -1 $(SPARES_LIST) | tr -d ' \r')" = "$(SPARES_COLUMNS)" ] \
	  || { echo "views: $(SPARES_LIST) does not start with the columns $(SPARES_COLUMNS)"; exit 1; }
	@[ $$(grep -c . $(SPARES_LIST)) -ge 2 ] || { echo "views: $(SPARES_LIST) lists no spare cell"; exit 1; }
	@mkdir -p $(VIEWS_DIR)
	@{ sha256sum $(filter-out FORCE,$^) $(VIEWS_INPUTS); echo "$(shell openroad -version)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of the views changed"; fi

# The SDCs are resolved for hand-off: each budget names the reference register that the sign-off procedure picks
# on the final layout at that corner, and nothing is sourced.
$(HANDOFF_SDCS): $(VIEWS_DIR)/$(DESIGN)_%.sdc: $(BUILD_DIR)/views.stamp
	$(call run_stage,views_sdc_$*,MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  $(OPENROAD) scripts/handoff_sdc.tcl)
	@grep -E '^handoff_sdc: (func|shift) ' $(BUILD_DIR)/views_sdc_$*.log

# write_timing_model adds an input's driving cell into every arc that starts at the clock port, so the models
# are written from the func SDC without it. The budgets enter no model, so the SS file serves every corner.
$(VIEWS_DIR)/$(DESIGN)_model.sdc: $(VIEWS_DIR)/$(DESIGN)_func_SS.sdc
	@[ $$(grep -c '^set_driving_cell ' $<) -eq 1 ] \
	  || { echo "views: expected one set_driving_cell line in $<"; exit 1; }
	@{ echo "# clutha_hle in func mode for the timing models, the SS hand-off SDC without set_driving_cell (generated"; \
	  echo "# by make views, not to be edited). The clock trees are built."; sed -e '1,2d' -e '/^set_driving_cell /d' $<; } > $@

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/$(DESIGN)_model.sdc
	$(call run_stage,views_model_$*,CORNER=$* $(OPENROAD) flow/stages/timing_model.tcl)

$(VIEWS_DIR)/$(DESIGN).lef: $(BUILD_DIR)/views.stamp
	$(call run_stage,views_abstract,$(OPENROAD) flow/stages/abstract.tcl)
	@grep -E '^abstract:' $(BUILD_DIR)/views_abstract.log

$(VIEWS_DIR)/$(DESIGN)_supplies.v: $(VIEWS_DIR)/$(DESIGN).lef ;

# The GDS and the SPEF are linked, not copied. The kit has one set of extraction rules, so every corner has the
# same SPEF. The sensor's views and its black-box stub go with the block, since the GDS holds no layout for it.
$(BUILD_DIR)/views_files.stamp: $(BUILD_DIR)/views.stamp
	@ln -sfn ../6_final.gds $(VIEWS_DIR)/$(DESIGN).gds
	@for corner in $(VIEW_CORNERS); do ln -sfn ../6_final.spef $(VIEWS_DIR)/$(DESIGN)_$$corner.spef; done
	@cp $(BUILD_DIR)/6_final.v $(VIEWS_DIR)/$(DESIGN).v
	@cp $(SENSOR_HANDOFF) $(VIEWS_DIR)/
	@cp $(SPARES_LIST) $(VIEWS_DIR)/$(DESIGN)_spares.csv
	@touch $@

views: $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN)_supplies.v $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(DESIGN)_%.lib) \
    $(HANDOFF_SDCS) $(BUILD_DIR)/views_files.stamp
	@rm -f $(VIEWS_DIR)/$(DESIGN)_func.sdc $(VIEWS_DIR)/$(DESIGN)_shift.sdc
	@cd $(VIEWS_DIR) && sha256sum -- *.gds *.lef *.lib *.v *.spef *.sdc *.csv > $(DESIGN).sha256
	@ls -lL $(VIEWS_DIR) | awk 'NR > 1 { print "views:", $$5, $$9 }'

# own hand-off check
# Each mode and corner is timed twice, each time in a session of its own: on the layout with the block's
# constraints as sign-off reads them, and on the hand-off set alone with the resolved SDC.
HANDOFF_TOOL_block := $(OPENROAD)
HANDOFF_TOOL_handoff := sta -no_init -no_splash -exit
HANDOFF_SESSIONS = $(foreach side,block handoff,$(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(side)_$(mode)_%)))

handoff-check: $(HANDOFF_SDCS) $(BUILD_DIR)/views_files.stamp
	@rm -rf $(HANDOFF_CHECK_DIR) && mkdir -p $(HANDOFF_CHECK_DIR)
	@echo $(HANDOFF_SESSIONS) | tr ' ' '\n' | xargs -P $(THREADS) -I {} bash -c 'set -- $$(echo {} | tr _ " "); \
	  SIDE=$$1 MODE=$$2 CORNER=$$3 CHECK_DIR=$(HANDOFF_CHECK_DIR) \
	  $$([ $$1 = block ] && echo "$(HANDOFF_TOOL_block)" || echo "$(HANDOFF_TOOL_handoff)") scripts/handoff_timing.tcl \
	  > $(HANDOFF_CHECK_DIR)/{}.log 2>&1 || echo "handoff_check: session {} failed, see $(HANDOFF_CHECK_DIR)/{}.log"'
	@$(PYTHON_EXE) scripts/handoff_compare.py $(HANDOFF_CHECK_DIR) --modes $(VIEW_MODES) --corners $(VIEW_CORNERS)

# A copy of the func SDC at SS whose clk budgets name another register, as a hand-off resolved on another
# database would, and a copy that names a register the netlist does not hold, must both fail.
handoff-check-test: $(VIEWS_DIR)/$(DESIGN)_func_SS.sdc $(BUILD_DIR)/views_files.stamp
	@rm -rf $(HANDOFF_CHECK_DIR)_test && mkdir -p $(HANDOFF_CHECK_DIR)_test/moved $(HANDOFF_CHECK_DIR)_test/renamed
	@SIDE=block MODE=func CORNER=SS CHECK_DIR=$(HANDOFF_CHECK_DIR)_test/moved $(HANDOFF_TOOL_block) scripts/handoff_timing.tcl \
	  > $(HANDOFF_CHECK_DIR)_test/block.log 2>&1 || { tail -5 $(HANDOFF_CHECK_DIR)_test/block.log; exit 1; }
	@cp $(HANDOFF_CHECK_DIR)_test/moved/block_func_SS.txt $(HANDOFF_CHECK_DIR)_test/renamed/
	@SDC=$(VIEWS_DIR)/$(DESIGN)_func_SS.sdc OUT=$(HANDOFF_CHECK_DIR)_test $(HANDOFF_TOOL_handoff) scripts/break_handoff_sdc.tcl \
	  > $(HANDOFF_CHECK_DIR)_test/break.log 2>&1 || { tail -5 $(HANDOFF_CHECK_DIR)_test/break.log; exit 1; }
	@grep -E '^break_handoff_sdc:' $(HANDOFF_CHECK_DIR)_test/break.log
	@for case in moved renamed; do \
	  SIDE=handoff MODE=func CORNER=SS CHECK_DIR=$(HANDOFF_CHECK_DIR)_test/$$case \
	  HANDOFF_SDC=$(HANDOFF_CHECK_DIR)_test/$$case.sdc $(HANDOFF_TOOL_handoff) scripts/handoff_timing.tcl \
	  > $(HANDOFF_CHECK_DIR)_test/$$case.log 2>&1 || true; \
	  if $(PYTHON_EXE) scripts/handoff_compare.py $(HANDOFF_CHECK_DIR)_test/$$case --modes func --corners SS \
	    > $(HANDOFF_CHECK_DIR)_test/$$case.txt; then \
	    echo "handoff-check-test: the check passed the $$case reference pin"; exit 1; fi; \
	  cat $(HANDOFF_CHECK_DIR)_test/$$case.txt; \
	done
	@grep -q -E '^handoff_check: FAIL func SS, .* endpoint slacks differ by more than' $(HANDOFF_CHECK_DIR)_test/moved.txt \
	  && grep -q -E '^handoff_check: FAIL func SS, no figures from the handoff session' $(HANDOFF_CHECK_DIR)_test/renamed.txt \
	  && grep -q -E 'handoff_check: .* not found' $(HANDOFF_CHECK_DIR)_test/renamed.log \
	  || { echo "handoff-check-test: the check failed, but not on the broken reference pins"; exit 1; }
	@echo "handoff-check-test: the moved and the renamed reference pin fail as they must"

# own model check
# The block is timed once a corner on its netlist and SPEF, and each model in a top of its own.
$(MODEL_CHECK_DIR)/block_%.txt: $(VIEWS_DIR)/$(DESIGN)_model.sdc scripts/model_check_block.tcl
	$(call run_stage,model_check_block_$*,CORNER=$* $(OPENROAD) scripts/model_check_block.tcl)

model-check: $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(DESIGN)_%.lib) $(VIEW_CORNERS:%=$(MODEL_CHECK_DIR)/block_%.txt)
	@failed=0; for corner in $(VIEW_CORNERS); do \
	  CORNER=$$corner sta -no_init -no_splash -exit scripts/model_check.tcl > $(MODEL_CHECK_DIR)/model_check_$$corner.log 2>&1 \
	    || failed=1; \
	  grep -E '^model_check:' $(MODEL_CHECK_DIR)/model_check_$$corner.log \
	    || { echo "model_check: FAIL $$corner, no result, see $(MODEL_CHECK_DIR)/model_check_$$corner.log"; failed=1; }; \
	done; [ $$failed -eq 0 ]

# the FF model in place of the SS one must fail
model-check-test: $(VIEWS_DIR)/$(DESIGN)_FF.lib $(MODEL_CHECK_DIR)/block_SS.txt
	@mkdir -p $(MODEL_CHECK_DIR)/wrong_corner
	@cp $(VIEWS_DIR)/$(DESIGN)_FF.lib $(MODEL_CHECK_DIR)/wrong_corner/$(DESIGN)_SS.lib
	@if CORNER=SS MODEL=$(MODEL_CHECK_DIR)/wrong_corner/$(DESIGN)_SS.lib CHECK_DIR=$(MODEL_CHECK_DIR)/wrong_corner \
	  sta -no_init -no_splash -exit scripts/model_check.tcl > $(MODEL_CHECK_DIR)/wrong_corner.log 2>&1; then \
	  echo "model-check-test: the check passed the FF model as SS"; exit 1; fi
	@grep -E '^model_check: (PASS|FAIL)' $(MODEL_CHECK_DIR)/wrong_corner.log
	@grep -q -E '^model_check: FAIL SS, [1-9][0-9]* of [0-9]+ arcs .* outside the tolerance' $(MODEL_CHECK_DIR)/wrong_corner.log \
	  && grep -q -E '^model_check: FAIL SS setup ' $(MODEL_CHECK_DIR)/wrong_corner.log \
	  || { echo "model-check-test: the check failed, but not on the arcs"; exit 1; }
	@echo "model-check-test: the FF model fails as SS as it must"

# the clock and port tables of the integration notes
model-tables: $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(DESIGN)_%.lib)
	@$(PYTHON_EXE) scripts/model_tables.py $(VIEWS_DIR) $(VIEW_CORNERS)
