# Release 1.3: the step limit as a field of the configuration packet, made as an ECO on release 1.2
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
	@echo "make eco-layout       the ECO on release 1.2's final database, to $(ECO_DIR)/layout/6_final.gds"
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
# The patch logic is mapped on its own, and the ECO stage puts it into release 1.2's final database.
# Its result is this folder's 5_route, so that the release's ECO, reserved-track and finish stages
# and the GDS run on it unchanged, with LAYOUT_DIR pointing here.
ECO_LAYOUT    := $(ECO_DIR)/layout
ECO_PATCH_DIR := $(ECO_DIR)/patch
START_LAYOUT  := $(BUILD)/layout

.PHONY: eco-patch eco-layout

# The release's stages run again below with LAYOUT_DIR in this folder, where they must not see these rules.
ifneq ($(LAYOUT_DIR),$(ECO_LAYOUT))

$(ECO_PATCH_DIR)/patch.sha256: FORCE
	$(call write_stamp,{ echo "$(synth_version)"; sha256sum eco/rtu_eco_step_limit.sv eco/rtu_eco_step_limit.sdc tools/synth_patch.tcl eco/patch_cells.py; })

$(ECO_PATCH_DIR)/cells.tcl: $(ECO_PATCH_DIR)/patch.sha256
	$(call patch_synth_run,eco/rtu_eco_step_limit.sv,rtu_eco_step_limit,eco/rtu_eco_step_limit.sdc,$(ECO_PATCH_DIR)/patch.v)
	python3 eco/patch_cells.py $(ECO_PATCH_DIR)/patch.v $@

$(ECO_LAYOUT)/5_route.sha256: $(START_LAYOUT)/6_final.odb $(ECO_PATCH_DIR)/cells.tcl FORCE
	$(call write_stamp,{ echo "$(pnr_version)"; sha256sum $(START_LAYOUT)/6_final.odb $(START_LAYOUT)/6_final.spef $(START_LAYOUT)/scan_chains.txt \
	    $(ECO_PATCH_DIR)/cells.tcl $(layout_common) eco/step_limit_eco.tcl; })

$(ECO_LAYOUT)/5_route.odb: $(ECO_LAYOUT)/5_route.sha256
	LAYOUT_DIR=$(ECO_LAYOUT) SDC=$(LAYOUT_SDC) THREADS=$(THREADS) START_DB=$(START_LAYOUT)/6_final.odb \
	    START_SPEF=$(START_LAYOUT)/6_final.spef START_CHAINS=$(START_LAYOUT)/scan_chains.txt PATCH_CELLS=$(ECO_PATCH_DIR)/cells.tcl \
	    $(call pnr_run,eco/step_limit_eco.tcl,$(ECO_LAYOUT)/5_route.log)
	@grep -E '^patch:' $(ECO_LAYOUT)/5_route.log
	@grep -E 'Number of violations' $(ECO_LAYOUT)/5_route.log | tail -1

eco-patch: $(ECO_LAYOUT)/5_route.odb

# The reserved-track stage keeps release 1.3's margin of 20.4 ps. Release 1.2's own paths sit at its
# 21 ps, and sizing a locked start cell would have to move it.
eco-layout: $(ECO_LAYOUT)/5_route.odb
	ECO_SETUP_MARGIN=20.4 $(MAKE) LAYOUT_DIR=$(ECO_LAYOUT) -o $(ECO_LAYOUT)/5_route.odb gds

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

# map of the ECO's cells, the picture in doc/images
.PHONY: eco-map
eco-map: eco-layout
	python3 eco/eco_map.py $(ECO_LAYOUT)/6_final.def $(START_LAYOUT)/6_final.def $(ECO_LAYOUT)/eco_changes.txt \
	    $(ECO_DIR)/eco_map.mvg $(platform_dir)/lef/fakeram_256x64.lef $(platform_dir)/lef/fakeram7_64x256.lef
	convert -size 560x470 xc:white -draw "$$(cat $(ECO_DIR)/eco_map.mvg)" -colors 64 doc/images/rtu_eco_map.png

# checks and sign-off
# The project's own checks run on the ECO's layout and on the patched RTL, and sign-off runs its own
# configuration, whose frozen check holds the layout to release 1.2's final database.
eco_make = $(MAKE) LAYOUT_DIR=$(ECO_LAYOUT) RESERVED_DIR=$(ECO_DIR)/r15 -o $(ECO_LAYOUT)/5_route.odb
ECO_SIGNOFF_ARGS ?=

.PHONY: eco-xcheck eco-checks eco-signoff

# The bench data of the copy are its own generated cases, so they come first.
$(ECO_DIR)/design.json: $(ECO_SRC)/.patched $(ECO_DIR)/cases.done eco/design_json.py
	python3 eco/design_json.py $(ECO_SRC)/design.json $(ECO_SRC) $@

.PHONY: eco-signoff-function
eco-signoff-function: $(ECO_DIR)/design.json
	signoff run signoff/rtu_eco.toml --only lock,design,bench -j $(THREADS) --out build/signoff/ci_eco_function

eco-xcheck: $(ECO_SRC)/.patched
	$(MAKE) -C $(ECO_SRC) BUILD=$(ECO_BUILD) xcheck

eco-checks: eco-layout
	failed=0; \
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
