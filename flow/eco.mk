# Release 1.2 is a metal-only change on release 1.1's spare cells. The frozen design (rtl/, tb/, model/ and
# the flow up to 6_final) stays as it was, so BUILD_DIR holds release 1.1's database. The change is a source
# patch applied to a copy and a spare-cell patch applied to that database, both under eco/.
ECO := release_1_2
ECO_DIR ?= build/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_SOURCE_PATCH := eco/$(ECO)/source.patch
ECO_SPARE_PATCH := eco/$(ECO)/patch.csv
ECO_COPIED := Makefile rtl tb model sim tests views flow scripts constraints design.json
ECO_ROUTE_THREADS := 8
ECO_PYTHON := openroad -python -no_init -no_splash -exit
ECO_SIGNOFF_DIR := build/signoff/$(DESIGN)_eco
ECO_RELEASE_DIR := build/signoff/$(DESIGN)_eco_release
ECO_SPARE_COLUMNS := instance,cell,x_um,y_um,orientation,tie_nets,drives
# the base is release 1.1's build, BUILD_DIR unless a finished base is named
ECO_BASE_DIR ?= $(BUILD_DIR)
# The views and their checks hash the final files and never call the stages that made them, so a make with
# ECO_DIR as its build folder turns the changed block into views without touching the base.
ECO_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) SPARES_COLUMNS=$(ECO_SPARE_COLUMNS)

# A make whose build folder is ECO_DIR (ECO_MAKE) uses only the view rules, which would otherwise meet these.
ifneq ($(abspath $(ECO_DIR)),$(abspath $(BUILD_DIR)))

define eco_stage
	@echo "make: $(1)"
	@$(2) > $(ECO_DIR)/$(1).log 2>&1 || { tail -40 $(ECO_DIR)/$(1).log; echo "make: $(1) failed, see $(ECO_DIR)/$(1).log"; exit 1; }
endef

define eco_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $(basename $(notdir $@)) changed"; fi
endef

.PHONY: patch-sources patch-status-test patch-synth patch patch-picture patch-views patch-views-test patch-layers patch-checks patch-signoff patch-release base-fingerprint \
  base-fingerprint-test base-stages signoff

# the changed sources: a copy of the frozen design's with the source patch applied
$(ECO_DIR)/source.stamp: $(ECO_SOURCE_PATCH) scripts/eco_design.py $(shell find $(ECO_COPIED) -type f) FORCE
	$(call eco_stamp,)

$(ECO_DIR)/design.json: $(ECO_DIR)/source.stamp
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	@cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	@patch -s -p1 -d $(ECO_SOURCE) < $(ECO_SOURCE_PATCH) || { echo "eco: $(ECO_SOURCE_PATCH) did not apply"; exit 1; }
	@$(PYTHON_EXE) scripts/eco_design.py $(ECO_SOURCE)/design.json $(ECO_SOURCE) > $@.new && mv $@.new $@
	@echo "eco: sources of $(ECO) in $(ECO_SOURCE)"

patch-sources: $(ECO_DIR)/design.json

# the changed bench against four broken copies of the changed RTL, run in the copy (tb/bench.mk, status-test)
patch-status-test: $(ECO_DIR)/design.json
	@$(MAKE) --no-print-directory -C $(ECO_SOURCE) status-test BUILD_DIR=$(abspath $(ECO_DIR))/bench PYTHON_EXE=$(PYTHON_EXE)

# synthesis of the changed RTL, for equivalence and for finding the changed logic; it builds no layout
$(ECO_DIR)/1_synth.stamp: $(ECO_DIR)/design.json flow/synthesis.tcl $(SENSOR_VIEWS) FORCE
	$(call eco_stamp,$(shell yosys -V))

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/1_synth.stamp
	@echo "make: eco 1_synth"
	@cd $(ECO_SOURCE) && BUILD_DIR=$(abspath $(ECO_DIR)) VIEWS_DIR=$(abspath views) yosys -c $(abspath flow/synthesis.tcl) \
	  > $(abspath $(ECO_DIR))/1_synth.log 2>&1 || { tail -20 $(ECO_DIR)/1_synth.log; echo "eco: synthesis failed"; exit 1; }

patch-synth: $(ECO_DIR)/1_synth.v

# the spare-cell patch on release 1.1's final database, routing only the nets it touches
$(ECO_DIR)/7_eco.stamp: $(ECO_BASE_DIR)/6_final.odb $(ECO_DIR)/1_synth.v $(ECO_SPARE_PATCH) scripts/eco_spare_list.py flow/stages/metal_eco.tcl \
    flow/stages/metal_eco_route.tcl flow/stages/metal_eco_corners.py flow/stages/metal_eco_splice.py \
    flow/stages/metal_eco_final.tcl flow/stages/eco_report.tcl flow/clutha_hle/eco.tcl $(PLATFORM_FILES) \
    constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc FORCE
	$(call eco_stamp,$(shell openroad -version) THREADS=$(ECO_ROUTE_THREADS))

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/7_eco.stamp
	$(call eco_stage,7_eco,BUILD_DIR=$(ECO_DIR) BASE_DIR=$(ECO_BASE_DIR) PATCH_FILE=$(ECO_SPARE_PATCH) \
	  $(OPENROAD) flow/stages/metal_eco.tcl)
	@rm -f $(ECO_DIR)/7_eco_keepouts.txt
	$(call eco_stage,7_eco_route,BUILD_DIR=$(ECO_DIR) THREADS=$(ECO_ROUTE_THREADS) \
	  $(OPENROAD) flow/stages/metal_eco_route.tcl)
	@for attempt in 1 2 3; do \
	  BUILD_DIR=$(ECO_DIR) TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(ECO_PYTHON) flow/stages/metal_eco_corners.py \
	    > $(ECO_DIR)/7_eco_corners_$$attempt.log 2>&1 || { tail -5 $(ECO_DIR)/7_eco_corners_$$attempt.log; exit 1; }; \
	  grep -E '^metal_eco_corners: [0-9]+ corner' $(ECO_DIR)/7_eco_corners_$$attempt.log; \
	  grep -q -E '^metal_eco_corners: 0 corner' $(ECO_DIR)/7_eco_corners_$$attempt.log && break; \
	  [ $$attempt -lt 3 ] || { echo "make: corner spacing misses remain after three routings"; exit 1; }; \
	  echo "make: 7_eco_route again, with keep-outs"; \
	  BUILD_DIR=$(ECO_DIR) THREADS=$(ECO_ROUTE_THREADS) $(OPENROAD) flow/stages/metal_eco_route.tcl \
	    > $(ECO_DIR)/7_eco_route_$$attempt.log 2>&1 || { tail -20 $(ECO_DIR)/7_eco_route_$$attempt.log; exit 1; }; \
	  grep -E '^metal_eco_route' $(ECO_DIR)/7_eco_route_$$attempt.log; \
	done
	$(call eco_stage,7_eco_splice,BUILD_DIR=$(ECO_DIR) $(ECO_PYTHON) flow/stages/metal_eco_splice.py)
	$(call eco_stage,7_eco_final,BUILD_DIR=$(ECO_DIR) $(OPENROAD) flow/stages/metal_eco_final.tcl)
	@cp $(ECO_BASE_DIR)/scan_chains.txt $(ECO_DIR)/scan_chains.txt
	@$(PYTHON_EXE) scripts/eco_spare_list.py $(ECO_BASE_DIR)/6_final_spares.csv $(ECO_SPARE_PATCH) > $(ECO_DIR)/6_final_spares.csv
	@echo "make: 7_eco reports, func and shift at SS, TT and FF"
	@for run in func_SS func_TT func_FF shift_SS shift_FF; do \
	  BUILD_DIR=$(ECO_DIR) MODE=$${run%_*} CORNER=$${run#*_} $(OPENROAD) flow/stages/eco_report.tcl \
	    > $(ECO_DIR)/7_eco_$$run.log 2>&1 & \
	done; failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	for run in func_SS func_TT func_FF shift_SS shift_FF; do \
	  grep -q '^eco: changed paths' $(ECO_DIR)/7_eco_$$run.log || { tail -20 $(ECO_DIR)/7_eco_$$run.log; echo "make: 7_eco_$$run failed"; failed=1; }; \
	done; [ $$failed -eq 0 ]
	@grep -h -E '^(metal_eco|metal_eco_route|metal_eco_splice|eco):' $(ECO_DIR)/7_eco.log $(ECO_DIR)/7_eco_route.log \
	  $(ECO_DIR)/7_eco_splice.log \
	  $(ECO_DIR)/7_eco_*_??.log | grep -v 'changed path .* through'

$(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.spef $(ECO_DIR)/6_final_spares.csv: $(ECO_DIR)/6_final.odb ;

patch: $(ECO_DIR)/6_final.odb

# stream, as the base's GDS is streamed
$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb $(STREAM_LEFS) $(STREAM_GDS)
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_DIR)/6_final.lyt --reference-dir $(ECO_DIR) --lef-files $(STREAM_LEFS)
	$(call eco_stage,6_gds,GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(ECO_DIR)/6_final.def -rd in_files='$(STREAM_GDS)' -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(ECO_DIR)/6_final.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py)
	@grep -E '^\[(ERROR|WARNING)\]|All LEF cells|No orphan' $(ECO_DIR)/6_gds.log | sort | uniq -c

# hand-off views of the changed block, and the abstract's pins against release 1.1's
patch-views: $(ECO_DIR)/6_final.gds
	@$(ECO_MAKE) views
	@mkdir -p $(ECO_DIR)/base_abstract/views && ln -sfn $(abspath $(ECO_BASE_DIR))/6_final.odb $(ECO_DIR)/base_abstract/6_final.odb
	$(call eco_stage,base_abstract,BUILD_DIR=$(ECO_DIR)/base_abstract $(OPENROAD) flow/stages/abstract.tcl)
	@$(PYTHON_EXE) scripts/lef_pins.py $(ECO_DIR)/base_abstract/views/$(DESIGN).lef $(ECO_DIR)/views/$(DESIGN).lef \
	  | tee $(ECO_DIR)/lef_pins.txt

# a pin moved in a copy of the changed abstract must fail
patch-views-test: $(ECO_DIR)/views/$(DESIGN).lef
	@awk '/^ *PIN / && !done { pin = 1 } pin && /^ *RECT / && !done { sub(/RECT +[0-9.]+/, "RECT 0.001"); done = 1 } { print }' \
	  $(ECO_DIR)/views/$(DESIGN).lef > $(ECO_DIR)/moved_pin.lef
	@if $(PYTHON_EXE) scripts/lef_pins.py $(ECO_DIR)/base_abstract/views/$(DESIGN).lef $(ECO_DIR)/moved_pin.lef \
	  > $(ECO_DIR)/moved_pin.log 2>&1; then echo "patch-views-test: the comparison passed a moved pin"; exit 1; fi
	@grep -E '^lef_pins: FAIL .* differs' $(ECO_DIR)/moved_pin.log || { echo "patch-views-test: the comparison failed, but not on the moved pin"; exit 1; }
	@echo "patch-views-test: the moved pin fails as it must"

# the change round the used spares for the README: cells, used spares and the new wires on M2, M3 and M4
patch-picture: $(ECO_DIR)/6_final.odb
	@$(ECO_PYTHON) scripts/patch_picture.py dump $(ECO_DIR)/6_final.odb $(ECO_DIR)/7_eco_touched.txt $(ECO_SPARE_PATCH) \
	  $(ECO_DIR)/patch_picture.txt 2>&1 | grep -E '^patch_picture'
	@$(PYTHON_EXE) scripts/patch_picture.py draw $(ECO_DIR)/patch_picture.txt runs/$(DESIGN)_patch.png

# the layers that changed, the shapes of every held net, and the base against its committed fingerprint
ECO_FINGERPRINT := eco/$(ECO)/base_fingerprint.txt.gz
FINGERPRINT = openroad -python -no_init -no_splash -exit scripts/layout_fingerprint.py
patch-layers: $(ECO_DIR)/6_final.odb
	@$(FINGERPRINT) shapes $(ECO_BASE_DIR)/6_final.odb $(ECO_DIR)/6_final.odb 2>&1 | grep -v -E '^\[INFO|^OpenROAD|^Features|^This program|^license' \
	  | tee $(ECO_DIR)/layers.txt
	@$(PYTHON_EXE) -c 'import sys; nets = open(sys.argv[1]).readline().split(":", 2)[2].split(); touched = open(sys.argv[2]).read().split(); \
	  extra = sorted(set(nets) - set(touched)); print("patch-layers:", "PASS, only touched nets changed" if not extra else "FAIL, untouched nets changed: " + " ".join(extra)); \
	  sys.exit(1 if extra else 0)' $(ECO_DIR)/layers.txt $(ECO_DIR)/7_eco_touched.txt

base-fingerprint: $(ECO_BASE_DIR)/6_final.odb
	@$(FINGERPRINT) compare $(ECO_BASE_DIR)/6_final.odb $(ECO_FINGERPRINT) 2>&1 | grep -E '^layout_fingerprint'; \
	  exit $${PIPESTATUS[0]}

# each stage database of the base against run 021's digest, so that a rebuild that differs names its first stage
ECO_STAGE_DIGESTS := eco/$(ECO)/base_stages.txt
BASE_STAGES := 3_place 4_cts 5_1_grt 5_route 5_eco 6_final
base-stages: $(ECO_BASE_DIR)/6_final.odb
	@mkdir -p $(ECO_DIR)
	@$(FINGERPRINT) digest $(BASE_STAGES:%=$(ECO_BASE_DIR)/%.odb) 2>&1 | grep -E '^[0-9a-f]{64} ' > $(ECO_DIR)/base_stages.txt
	@[ $$(grep -c . $(ECO_DIR)/base_stages.txt) -eq $(words $(BASE_STAGES)) ] \
	  || { echo "base-stages: FAIL, not every stage database could be read"; exit 1; }
	@awk 'NR == FNR { if ($$0 !~ /^#/) { n = split($$2, part, "/"); digest[part[n]] = $$1 }; next } \
	  { n = split($$2, part, "/"); stage = part[n]; same = ($$1 == digest[stage]); bad += !same; \
	    print "base-stages:", stage, (same ? "equal to run 021" : "differs from run 021") } \
	  END { exit bad > 0 }' $(ECO_STAGE_DIGESTS) $(ECO_DIR)/base_stages.txt

# the committed fingerprint with one instance moved by a site must fail
base-fingerprint-test: $(ECO_BASE_DIR)/6_final.odb
	@mkdir -p $(ECO_DIR)
	@zcat $(ECO_FINGERPRINT) | awk '/^inst / && !done { $$4 = $$4 + 54; done = 1 } { print }' > $(ECO_DIR)/moved_fingerprint.txt
	@if $(FINGERPRINT) compare $(ECO_BASE_DIR)/6_final.odb $(ECO_DIR)/moved_fingerprint.txt > $(ECO_DIR)/moved_fingerprint.log 2>&1; then \
	  echo "base-fingerprint-test: the comparison passed a moved instance"; exit 1; fi
	@grep -q '^layout_fingerprint: first instance difference at line 1' $(ECO_DIR)/moved_fingerprint.log \
	  || { echo "base-fingerprint-test: the comparison failed, but not on the moved instance"; exit 1; }
	@echo "base-fingerprint-test: the moved instance fails as it must"

# own checks on the changed block: the floorplan rules read the base's unfilled database, which the change
# leaves as it is, and the spare check reads the committed patch and the placement record
patch-checks: $(ECO_DIR)/6_final.odb
	@BUILD_DIR=$(ECO_DIR) FLOORPLAN_DATABASE=$(ECO_BASE_DIR)/5_eco.odb DESIGN_JSON=$(ECO_DIR)/design.json \
	  SPARE_PATCH=$(ECO_SPARE_PATCH) SPARE_PLAN=$(ECO_BASE_DIR)/3_place_spares.csv SPARE_LIST=$(ECO_DIR)/6_final_spares.csv \
	  scripts/own_checks.sh

# the complete sign-off of the changed block, then the own checks, the model check and the hand-off check; the
# run's figures go to runs/signoff.csv, against which the release bars compare (ECO_RECORD= leaves it)
ECO_RECORD ?= --record
patch-signoff: patch-views
	@status=0; signoff run signoff/$(DESIGN)_eco.toml -D build=$(ECO_DIR) -D base=$(ECO_BASE_DIR) $(ECO_RECORD) --out $(ECO_SIGNOFF_DIR) \
	  > $(ECO_DIR)/signoff.log 2>&1 || status=$$?; grep -E '^(PASS|FAIL|ERROR|OPEN|N/A)? *[a-z]|^SIGNOFF' $(ECO_DIR)/signoff.log | grep -v '^ '; \
	  own=0; $(MAKE) --no-print-directory patch-checks || own=$$?; \
	  layers=0; $(MAKE) --no-print-directory patch-layers || layers=$$?; \
	  model=0; $(ECO_MAKE) model-check || model=$$?; \
	  handoff=0; $(ECO_MAKE) handoff-check || handoff=$$?; \
	  grep -E '^SIGNOFF' $(ECO_DIR)/signoff.log || { echo "signoff: no verdict, see $(ECO_DIR)/signoff.log"; exit 1; }; \
	  [ $$status -eq 0 ] && [ $$own -eq 0 ] && [ $$layers -eq 0 ] && [ $$model -eq 0 ] && [ $$handoff -eq 0 ]

# the release bars on the changed block
patch-release: patch-views
	@signoff run signoff/$(DESIGN)_eco.toml -D build=$(ECO_DIR) -D base=$(ECO_BASE_DIR) --release --out $(ECO_RELEASE_DIR) \
	  > $(ECO_DIR)/signoff_release.log 2>&1; status=$$?; grep -E '^SIGNOFF|^(FAIL|ERROR) ' $(ECO_DIR)/signoff_release.log; exit $$status

# Release 1.2 from a clean checkout: release 1.1's base, its stages and fingerprint against run 021's, the
# change, then two sign-off runs of the changed block. The sign-off command compares a release run's figures with
# runs/signoff.csv and refuses to write that record in the same run, so the complete sign-off writes the record
# (ECO_RECORD) beside the own checks, the layer count, the model check and the hand-off check, and the release bars
# run after it. A base that differs from run 021's is reported and the run goes on, so that the record can say
# where it differs.
signoff: $(ECO_BASE_DIR)/6_final.odb
	@$(MAKE) --no-print-directory base-stages || echo "signoff: a stage of the base differs from run 021's"
	@$(MAKE) --no-print-directory base-fingerprint || echo "signoff: the base differs from $(ECO_FINGERPRINT)"
	@$(MAKE) --no-print-directory patch
	@$(MAKE) --no-print-directory patch-views
	@signoff run signoff/$(DESIGN)_eco.toml -D build=$(ECO_DIR) -D base=$(ECO_BASE_DIR) $(ECO_RECORD) \
	    --out $(ECO_SIGNOFF_DIR) > $(ECO_DIR)/signoff.log 2>&1 & record_job=$$!; \
	  own=0; $(MAKE) --no-print-directory patch-checks || own=$$?; \
	  layers=0; $(MAKE) --no-print-directory patch-layers || layers=$$?; \
	  model=0; $(ECO_MAKE) model-check || model=$$?; \
	  handoff=0; $(ECO_MAKE) handoff-check || handoff=$$?; \
	  record=0; wait $$record_job || record=$$?; \
	  echo "signoff: complete run with the record ($(ECO_DIR)/signoff.log):"; \
	  grep -E '^(PASS|FAIL|ERROR|OPEN|N/A)? *[a-z]|^SIGNOFF' $(ECO_DIR)/signoff.log | grep -v '^ '; \
	  grep -q '^SIGNOFF PASS' $(ECO_DIR)/signoff.log || { echo "signoff: the complete run did not pass, see $(ECO_DIR)/signoff.log"; exit 1; }; \
	  release=0; signoff run signoff/$(DESIGN)_eco.toml -D build=$(ECO_DIR) -D base=$(ECO_BASE_DIR) --release \
	    --out $(ECO_RELEASE_DIR) > $(ECO_DIR)/signoff_release.log 2>&1 || release=$$?; \
	  echo "signoff: release bars ($(ECO_DIR)/signoff_release.log):"; \
	  grep -E '^(PASS|FAIL|ERROR|OPEN|N/A)? *[a-z]|^SIGNOFF' $(ECO_DIR)/signoff_release.log | grep -v '^ '; \
	  grep -q '^SIGNOFF' $(ECO_DIR)/signoff_release.log || { echo "signoff: no verdict, see $(ECO_DIR)/signoff_release.log"; exit 1; }; \
	  [ $$record -eq 0 ] && [ $$release -eq 0 ] && [ $$own -eq 0 ] && [ $$layers -eq 0 ] && [ $$model -eq 0 ] \
	    && [ $$handoff -eq 0 ]

endif
