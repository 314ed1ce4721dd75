# spare check of a changed block, against the committed spare-cell patch and the base's placement record
ECO_DIR ?= build/eco
ECO_SPARE_PATCH ?= eco/release_1_2/patch.csv
SPARES_ECO_DATABASE ?= $(ECO_DIR)/6_final.odb
SPARES_ECO_LIST ?= $(ECO_DIR)/6_final_spares.csv
SPARES_ECO_PLAN ?= $(ECO_BASE_DIR)/3_place_spares.csv
SPARES_ECO_TEST_DIR ?= $(ECO_DIR)/spares_test
CHECK_SPARES_ECO = SPARE_PATCH=$(ECO_SPARE_PATCH) SPARE_PLAN=$(SPARES_ECO_PLAN) SPARE_LIST=$(SPARES_ECO_LIST) \
  $(OPENROAD) scripts/check_spares.tcl

.PHONY: check-spares-eco check-spares-eco-test

check-spares-eco: $(SPARES_ECO_DATABASE) $(SPARES_ECO_LIST)
	@DATABASE=$(SPARES_ECO_DATABASE) $(CHECK_SPARES_ECO) 2>&1 | grep -E '^check_spares'; exit $${PIPESTATUS[0]}

# The unbroken block must pass. A free spare on a live net, a used spare's pin on another net, a patch without
# one of a used spare's rows, a list with a wrong driven net and an unreadable patch must each fail on their own
# line.
check-spares-eco-test: $(SPARES_ECO_DATABASE) $(SPARES_ECO_LIST)
	@rm -rf $(SPARES_ECO_TEST_DIR) && mkdir -p $(SPARES_ECO_TEST_DIR)
	@DATABASE=$(SPARES_ECO_DATABASE) $(CHECK_SPARES_ECO) > $(SPARES_ECO_TEST_DIR)/unbroken.log 2>&1 \
	  || { grep -E '^check_spares' $(SPARES_ECO_TEST_DIR)/unbroken.log; echo "check-spares-eco-test: the unbroken block failed"; exit 1; }
	@grep -E '^check_spares: PASS, .* used as the patch says' $(SPARES_ECO_TEST_DIR)/unbroken.log
	@for break in free used; do \
	  DATABASE=$(SPARES_ECO_DATABASE) SPARE_PATCH=$(ECO_SPARE_PATCH) BREAK=$$break \
	    BROKEN_DATABASE=$(SPARES_ECO_TEST_DIR)/broken_$$break.odb \
	    $(OPENROAD) scripts/break_spares_eco.tcl > $(SPARES_ECO_TEST_DIR)/break_$$break.log 2>&1 \
	    || { tail -5 $(SPARES_ECO_TEST_DIR)/break_$$break.log; echo "check-spares-eco-test: break $$break failed"; exit 1; }; \
	  read -r pin old new < <(sed -n 's/^break_spares_eco: \(\S*\) from \(\S*\) to \(\S*\)$$/\1 \2 \3/p' \
	    $(SPARES_ECO_TEST_DIR)/break_$$break.log) \
	    || { echo "check-spares-eco-test: break $$break reported no pin"; exit 1; }; \
	  if [ $$break = free ]; then expected="$$pin is on $$new, not on one of its recorded tie nets"; \
	  else expected="$$pin is on $$new, the patch says $$old"; fi; \
	  if DATABASE=$(SPARES_ECO_TEST_DIR)/broken_$$break.odb $(CHECK_SPARES_ECO) \
	    > $(SPARES_ECO_TEST_DIR)/broken_$$break.log 2>&1; then \
	    echo "check-spares-eco-test: the check passed the broken $$break spare"; exit 1; fi; \
	  grep -E '^check_spares: FAIL' $(SPARES_ECO_TEST_DIR)/broken_$$break.log; \
	  grep -q -x -F "check_spares: FAIL $$expected" $(SPARES_ECO_TEST_DIR)/broken_$$break.log \
	    && grep -q -x -E 'check_spares: FAIL, 1 misses in [0-9]+ spares' $(SPARES_ECO_TEST_DIR)/broken_$$break.log \
	    || { echo "check-spares-eco-test: the check failed, but not on the broken $$break spare alone"; exit 1; }; \
	done
	@grep -v '^spare_north3_29_SDFHx1,.*,SI,' $(ECO_SPARE_PATCH) > $(SPARES_ECO_TEST_DIR)/patch_without_row.csv
	@sed 's/^\(spare_north3_8_NAND2x1,.*,\)$$/\1overflow_set/' $(SPARES_ECO_LIST) > $(SPARES_ECO_TEST_DIR)/list_wrong_drives.csv
	@if DATABASE=$(SPARES_ECO_DATABASE) SPARE_PATCH=$(SPARES_ECO_TEST_DIR)/patch_without_row.csv \
	  SPARE_PLAN=$(SPARES_ECO_PLAN) SPARE_LIST=$(SPARES_ECO_TEST_DIR)/list_wrong_drives.csv \
	  $(OPENROAD) scripts/check_spares.tcl > $(SPARES_ECO_TEST_DIR)/broken_files.log 2>&1; then \
	  echo "check-spares-eco-test: the check passed a patch without a row and a wrong list"; exit 1; fi
	@grep -E '^check_spares: FAIL' $(SPARES_ECO_TEST_DIR)/broken_files.log
	@grep -q -x -F 'check_spares: FAIL spare_north3_29_SDFHx1/SI has no row in the patch, on spare_north3_tie3' \
	  $(SPARES_ECO_TEST_DIR)/broken_files.log \
	  && grep -q -x -F "check_spares: FAIL spare_north3_8_NAND2x1 drives 'overflow_set' in the list, the patch says ''" \
	  $(SPARES_ECO_TEST_DIR)/broken_files.log \
	  || { echo "check-spares-eco-test: the check failed, but not on the missing row and the wrong list"; exit 1; }
	@{ head -2 $(ECO_SPARE_PATCH); echo 'spare_north3_22_AO22x1,AO22x1_ASAP7_75t_L,A1'; } \
	  > $(SPARES_ECO_TEST_DIR)/patch_unreadable.csv
	@if DATABASE=$(SPARES_ECO_DATABASE) SPARE_PATCH=$(SPARES_ECO_TEST_DIR)/patch_unreadable.csv \
	  SPARE_PLAN=$(SPARES_ECO_PLAN) SPARE_LIST=$(SPARES_ECO_LIST) \
	  $(OPENROAD) scripts/check_spares.tcl > $(SPARES_ECO_TEST_DIR)/unreadable.log 2>&1; then \
	  echo "check-spares-eco-test: the check passed an unreadable patch"; exit 1; fi
	@grep -E '^check_spares: FAIL' $(SPARES_ECO_TEST_DIR)/unreadable.log
	@grep -q -E '^check_spares: FAIL, \S+ has an unreadable line' $(SPARES_ECO_TEST_DIR)/unreadable.log \
	  || { echo "check-spares-eco-test: the check failed, but not on the unreadable patch"; exit 1; }
	@echo "check-spares-eco-test: the unbroken block passes, the free and the used spare, the missing row, the wrong list and the unreadable patch fail as they must"
