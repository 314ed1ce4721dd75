ALARM_DATABASE ?= $(if $(wildcard $(BUILD_DIR)/6_final.odb),$(BUILD_DIR)/6_final.odb,$(BUILD_DIR)/3_place.odb)
ALARM_SPEF ?= $(if $(wildcard $(BUILD_DIR)/6_final.odb),$(BUILD_DIR)/6_final.spef,none)
ALARM_DIR = $(BUILD_DIR)/alarm_stop
ALARM_CORNERS := SS TT FF
ALARM = DATABASE=$(ALARM_DATABASE) SPEF=$(ALARM_SPEF) $(OPENROAD) scripts/alarm_stop.tcl

.PHONY: alarm-stop alarm-stop-test

# the alarm's stop through the capture flop's set, and the func SDC's bound on the leg to the synchronizer, at
# each corner in a session of its own; the database is read as it stands, and no stage is called
alarm-stop:
	@[ -f $(ALARM_DATABASE) ] || { echo "alarm_stop: FAIL, missing $(ALARM_DATABASE)"; exit 1; }
	@mkdir -p $(ALARM_DIR)
	@status=0; for corner in $(ALARM_CORNERS); do \
	  CORNER=$$corner $(ALARM) > $(ALARM_DIR)/$$corner.log 2>&1 || status=1; \
	  grep -E '^alarm_stop: ' $(ALARM_DIR)/$$corner.log \
	    || { echo "alarm_stop: FAIL $$corner, no result, see $(ALARM_DIR)/$$corner.log"; status=1; }; \
	done; [ $$status -eq 0 ]

# The func SDC must pass at SS; a copy without the leg's bound and a copy with the bound at 400 ps must each
# fail on its own line.
alarm-stop-test:
	@[ -f $(ALARM_DATABASE) ] || { echo "alarm-stop-test: missing $(ALARM_DATABASE)"; exit 1; }
	@mkdir -p $(ALARM_DIR)
	@CORNER=SS $(ALARM) > $(ALARM_DIR)/test_unbroken.log 2>&1 \
	  || { grep -E '^alarm_stop' $(ALARM_DIR)/test_unbroken.log; echo "alarm-stop-test: the func SDC failed"; exit 1; }
	@grep -E '^alarm_stop: (bound|PASS)' $(ALARM_DIR)/test_unbroken.log
	@grep -v -F -x 'set_max_delay 300 -ignore_clock_latency -from $$alarm_capture -to $$alarm_first_stage' $(FUNC_SDC) \
	  > $(ALARM_DIR)/without_leg_bound.sdc
	@sed 's/^set_max_delay 300 -ignore_clock_latency -from \$$alarm_capture /set_max_delay 400 -ignore_clock_latency -from $$alarm_capture /' \
	  $(FUNC_SDC) > $(ALARM_DIR)/loose_leg_bound.sdc
	@for broken in without_leg_bound loose_leg_bound; do \
	  cmp -s $(FUNC_SDC) $(ALARM_DIR)/$$broken.sdc && { echo "alarm-stop-test: $$broken.sdc is the func SDC unchanged"; exit 1; }; \
	  if SDC=$(ALARM_DIR)/$$broken.sdc CORNER=SS $(ALARM) > $(ALARM_DIR)/test_$$broken.log 2>&1; then \
	    echo "alarm-stop-test: the check passed $$broken.sdc"; exit 1; fi; \
	  grep -E '^alarm_stop: FAIL' $(ALARM_DIR)/test_$$broken.log || true; \
	done
	@grep -q -E "^alarm_stop: FAIL SS, the leg from the capture flop to the first stage's D carries no bound of its own" \
	  $(ALARM_DIR)/test_without_leg_bound.log \
	  && grep -q -E "^alarm_stop: FAIL SS, the leg's bound reads 400.0 ps, over 300.0 ps" $(ALARM_DIR)/test_loose_leg_bound.log \
	  || { echo "alarm-stop-test: the check failed, but not on the missing and the loose bound"; exit 1; }
	@echo "alarm-stop-test: the missing and the loose bound fail as they must"
