# Releases 1.3 and 1.4 as ECOs on release 1.2: the step limit as a field of the configuration packet,
# then canonical NaN ray fields at setup on release 1.3's database
# The sources of release 1.2 stay as they are. The build copies them, applies the patches in eco/ and
# builds the copy like the project itself, in a build folder of its own.

ECO_DIR       := $(BUILD)/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_BUILD      = $(realpath $(BUILD))/eco/build
ECO_PATCHES   := $(sort $(wildcard eco/*.patch))
eco_copied    := Makefile design.json rtl tb model tests tools constraints scripts flow signoff

.PHONY: eco-src eco-synth eco-help

eco-help:
	@echo "make eco-src          $(ECO_SRC): the sources with the patches of eco/ applied"
	@echo "make eco-synth        synthesis of the patched RTL in $(ECO_DIR)/build/synth"
	@echo "make eco-step-limit   release 1.3: the step-limit ECO on release 1.2's final database, to $(ECO_STEP_LIMIT)/6_final.gds"
	@echo "make eco-layout       release 1.4: the NaN ECO on release 1.3's final database, to $(ECO_LAYOUT)/6_final.gds"
	@echo "make eco-report       setup and hold through the new logic on the ECO's database"
	@echo "make eco-checks       the project's own checks on the ECO's layout and patched RTL"
	@echo "make eco-signoff      the checks, then sign-off of signoff/rtu_eco.toml"

$(ECO_DIR)/src.sha256: FORCE
	$(call write_stamp,{ find $(eco_copied) -type f | LC_ALL=C sort | xargs sha256sum; sha256sum $(ECO_PATCHES); })

$(ECO_SRC)/.patched: $(ECO_DIR)/src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC) $(ECO_DIR)/build
	tar cf - $(eco_copied) | tar xf - -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	@touch $@

eco-src: $(ECO_SRC)/.patched

# The patched lane at the reset limit against release 1.1's lane, which the check takes from this
# clone's history.
.PHONY: eco-unit-lane
eco-unit-lane: $(ECO_SRC)/.patched
	GIT_DIR=$(CURDIR)/.git $(MAKE) -C $(ECO_SRC) BUILD=$(ECO_BUILD) unit-lane

eco-synth: $(ECO_SRC)/.patched
	$(MAKE) -C $(ECO_SRC) BUILD=$(ECO_BUILD) synth

# layout
# Each patch is mapped on its own, and its ECO stage puts it into the final database of the release
# before. Its result is that folder's 5_route, so that the release's ECO, reserved-track and finish
# stages and the GDS run on it unchanged, with LAYOUT_DIR pointing there. Release 1.4's folder holds
# the database that the checks, hand-off and sign-off read.
ECO_STEP_LIMIT := $(ECO_DIR)/layout
ECO_LAYOUT     := $(ECO_DIR)/layout_nan
ECO_PATCH_DIR  := $(ECO_DIR)/patch
ECO_NAN_PATCH  := $(ECO_DIR)/nan_patch
START_LAYOUT   := $(BUILD)/layout

.PHONY: eco-patch eco-step-limit eco-nan-patch eco-layout

# The release's stages run again below with LAYOUT_DIR in these folders, where they must not see these rules.
ifeq ($(filter $(LAYOUT_DIR),$(ECO_STEP_LIMIT) $(ECO_LAYOUT)),)

$(ECO_PATCH_DIR)/patch.sha256: FORCE
	$(call write_stamp,{ echo "$(synth_version)"; sha256sum eco/rtu_eco_step_limit.sv eco/rtu_eco_step_limit.sdc tools/synth_patch.tcl eco/patch_cells.py; })

$(ECO_PATCH_DIR)/cells.tcl: $(ECO_PATCH_DIR)/patch.sha256
	$(call patch_synth_run,eco/rtu_eco_step_limit.sv,rtu_eco_step_limit,eco/rtu_eco_step_limit.sdc,$(ECO_PATCH_DIR)/patch.v)
	python3 eco/patch_cells.py $(ECO_PATCH_DIR)/patch.v $@

$(ECO_STEP_LIMIT)/5_route.sha256: $(START_LAYOUT)/6_final.odb $(ECO_PATCH_DIR)/cells.tcl FORCE
	$(call write_stamp,{ echo "$(pnr_version)"; sha256sum $(START_LAYOUT)/6_final.odb $(START_LAYOUT)/6_final.spef $(START_LAYOUT)/scan_chains.txt \
	    $(ECO_PATCH_DIR)/cells.tcl $(layout_common) eco/step_limit_eco.tcl; })

$(ECO_STEP_LIMIT)/5_route.odb: $(ECO_STEP_LIMIT)/5_route.sha256
	LAYOUT_DIR=$(ECO_STEP_LIMIT) SDC=$(LAYOUT_SDC) THREADS=$(THREADS) START_DB=$(START_LAYOUT)/6_final.odb \
	    START_SPEF=$(START_LAYOUT)/6_final.spef START_CHAINS=$(START_LAYOUT)/scan_chains.txt PATCH_CELLS=$(ECO_PATCH_DIR)/cells.tcl \
	    $(call pnr_run,eco/step_limit_eco.tcl,$(ECO_STEP_LIMIT)/5_route.log)
	@grep -E '^patch:' $(ECO_STEP_LIMIT)/5_route.log
	@grep -E 'Number of violations' $(ECO_STEP_LIMIT)/5_route.log | tail -1

eco-patch: $(ECO_STEP_LIMIT)/5_route.odb

# The reserved-track stage keeps release 1.3's margin of 20.4 ps. Release 1.2's own paths sit at its
# 21 ps, and sizing a locked start cell would have to move it.
eco-step-limit: $(ECO_STEP_LIMIT)/5_route.odb
	ECO_SETUP_MARGIN=20.4 $(MAKE) LAYOUT_DIR=$(ECO_STEP_LIMIT) -o $(ECO_STEP_LIMIT)/5_route.odb gds

$(ECO_NAN_PATCH)/patch.sha256: FORCE
	$(call write_stamp,{ echo "$(synth_version)"; sha256sum eco/rtu_eco_setup_nan.sv eco/rtu_eco_setup_nan.sdc tools/synth_patch.tcl eco/patch_cells.py; })

$(ECO_NAN_PATCH)/cells.tcl: $(ECO_NAN_PATCH)/patch.sha256
	$(call patch_synth_run,eco/rtu_eco_setup_nan.sv,rtu_eco_setup_nan,eco/rtu_eco_setup_nan.sdc,$(ECO_NAN_PATCH)/patch.v)
	python3 eco/patch_cells.py $(ECO_NAN_PATCH)/patch.v $@

# Release 1.3's final database is made by the call above, so the stamp reads it as a plain file.
$(ECO_LAYOUT)/5_route.sha256: $(ECO_NAN_PATCH)/cells.tcl FORCE
	$(call write_stamp,{ echo "$(pnr_version)"; sha256sum $(ECO_STEP_LIMIT)/6_final.odb $(ECO_STEP_LIMIT)/6_final.spef $(ECO_STEP_LIMIT)/scan_chains.txt \
	    $(ECO_NAN_PATCH)/cells.tcl $(layout_common) eco/setup_nan_eco.tcl; })

$(ECO_LAYOUT)/5_route.odb: $(ECO_LAYOUT)/5_route.sha256
	LAYOUT_DIR=$(ECO_LAYOUT) SDC=$(LAYOUT_SDC) THREADS=$(THREADS) START_DB=$(ECO_STEP_LIMIT)/6_final.odb \
	    START_SPEF=$(ECO_STEP_LIMIT)/6_final.spef START_CHAINS=$(ECO_STEP_LIMIT)/scan_chains.txt PATCH_CELLS=$(ECO_NAN_PATCH)/cells.tcl \
	    $(call pnr_run,eco/setup_nan_eco.tcl,$(ECO_LAYOUT)/5_route.log)
	@grep -E '^patch:' $(ECO_LAYOUT)/5_route.log
	@grep -E 'Number of violations' $(ECO_LAYOUT)/5_route.log | tail -1

eco-nan-patch:
	$(MAKE) eco-step-limit
	$(MAKE) $(ECO_LAYOUT)/5_route.odb

# With the NaN cells in, the stage reads release 1.2's path from lane 0's park read pointer to a slot's
# tmax clock gate at 20.4 ps, just under that margin, and would size a locked start cell. Release 1.4
# therefore holds it at 20.0 ps.
eco-layout: eco-nan-patch
	ECO_SETUP_MARGIN=20.0 $(MAKE) LAYOUT_DIR=$(ECO_LAYOUT) -o $(ECO_LAYOUT)/5_route.odb gds

# paths through the new logic on the final database
.PHONY: eco-report
eco-report: eco-layout
	@mkdir -p $(ECO_DIR)/report
	LAYOUT_DIR=$(ECO_LAYOUT) SDC=$(LAYOUT_SDC) THREADS=$(THREADS) REPORT=$(ECO_DIR)/report/paths.rpt \
	    $(call pnr_run,eco/step_limit_report.tcl,$(ECO_DIR)/report/report.log)
	@grep '^eco report:' $(ECO_DIR)/report/report.log | tee $(ECO_DIR)/report/summary.txt

# hand-off views of the ECO's database, with their checks, as release 1.2's
.PHONY: eco-handoff
eco-handoff: eco-layout
	$(eco_make) HANDOFF_DIR=$(ECO_DIR)/handoff MODEL_DIR=$(ECO_DIR)/model_check handoff handoff-check-bad \
	    handoff-model-check handoff-model-check-bad

# map of both ECOs' cells, the picture in doc/images
.PHONY: eco-map
eco-map: eco-layout
	python3 eco/eco_map.py $(ECO_LAYOUT)/6_final.def $(START_LAYOUT)/6_final.def $(ECO_STEP_LIMIT)/eco_changes.txt \
	    $(ECO_DIR)/eco_map.mvg $(platform_dir)/lef/fakeram_256x64.lef $(platform_dir)/lef/fakeram7_64x256.lef
	convert -size 560x470 xc:white -draw "$$(cat $(ECO_DIR)/eco_map.mvg)" -colors 64 doc/images/rtu_eco_map.png

# checks and sign-off
# The project's own checks run on the ECO's layout and on the patched RTL, and sign-off runs its own
# configuration, whose frozen check holds the layout to release 1.2's final database.
eco_make = $(MAKE) LAYOUT_DIR=$(ECO_LAYOUT) RESERVED_DIR=$(ECO_DIR)/r15 -o $(ECO_LAYOUT)/5_route.odb
ECO_SIGNOFF_ARGS ?=

.PHONY: eco-xcheck eco-checks eco-signoff eco-equiv eco-equiv-bad

# The bench data of the copy are its own generated cases, so they come first.
$(ECO_DIR)/design.json: $(ECO_SRC)/.patched $(ECO_DIR)/cases.done eco/design_json.py
	python3 eco/design_json.py $(ECO_SRC)/design.json $(ECO_SRC) $@

.PHONY: eco-signoff-function
eco-signoff-function: $(ECO_DIR)/design.json
	signoff run signoff/rtu_eco.toml --only lock,design,bench -j $(THREADS) --out build/signoff/ci_eco_function

eco-xcheck: $(ECO_SRC)/.patched
	$(MAKE) -C $(ECO_SRC) BUILD=$(ECO_BUILD) xcheck

# The routed netlist of release 1.4 against the patched RTL, with scan_en held at 0. Each ECO is a hand
# edit of the database, so this proves both against the RTL that the bench runs.
eco-equiv: eco-layout
	$(MAKE) -C $(ECO_SRC) BUILD=$(ECO_BUILD) EQUIV_PLACED_DB=$(realpath $(ECO_LAYOUT))/6_final.odb equiv-placed

# Release 1.3's routed netlist lacks the NaN logic, so the same job must end in a difference.
eco-equiv-bad: eco-layout
	rm -rf $(ECO_BUILD)/equiv_placed_job
	-$(MAKE) -C $(ECO_SRC) BUILD=$(ECO_BUILD) EQUIV_PLACED_DB=$(realpath $(ECO_STEP_LIMIT))/6_final.odb equiv-placed \
	    > $(ECO_DIR)/equiv_bad.log 2>&1
	test -f $(ECO_BUILD)/equiv_placed_job/job.yaml
	$(call equiv_run_broken,$(ECO_BUILD)/equiv_placed_job)

eco-checks: eco-layout
	failed=0; \
	$(MAKE) eco-equiv || { echo "own check failed: eco-equiv"; failed=1; }; \
	$(eco_make) layout-check-routed || { echo "own check failed: layout-check-routed"; failed=1; }; \
	$(eco_make) SCAN_NETLIST=$(ECO_LAYOUT)/6_final.v SCAN_CHAIN_LIST=$(ECO_LAYOUT)/scan_chains.txt \
	    SCAN_DIR=$(ECO_DIR)/scan scan-sim || { echo "own check failed: scan-sim"; failed=1; }; \
	$(MAKE) eco-xcheck || { echo "own check failed: xcheck"; failed=1; }; \
	$(eco_make) reserved-timing || { echo "own check failed: reserved-timing"; failed=1; }; \
	python3 scripts/vt_share.py $(ECO_LAYOUT)/6_final.def || failed=1; \
	exit $$failed

eco-signoff: $(ECO_DIR)/design.json
	$(MAKE) eco-synth
	failed=0; \
	$(MAKE) eco-checks || failed=1; \
	signoff run signoff/rtu_eco.toml -j $(THREADS) $(ECO_SIGNOFF_ARGS) || failed=1; \
	exit $$failed

endif
