# Layout: floorplan, power grid, scan swap, placement, clock tree, routing, ECO, finish and GDS
# Each stage starts from the database of the stage before. Its stamp holds the sums of that
# database and of its own scripts, so a stage is redone only when their content changes.

include tools/pnr.mk

LAYOUT_DIR     ?= $(BUILD)/layout
LAYOUT_NETLIST ?= $(BUILD)/synth/rtu.v
LAYOUT_SDC     ?= constraints/rtu_func.sdc

layout_env    = NETLIST=$(LAYOUT_NETLIST) SDC=$(LAYOUT_SDC) LAYOUT_DIR=$(LAYOUT_DIR) THREADS=$(THREADS)
layout_common = flow/settings.tcl flow/setup.tcl $(LAYOUT_SDC) /opt/signoff/sdc.tcl

.PHONY: floorplan place cts route eco eco-reserved finish gds power-sources layout-check layout-check-bad \
	layout-check-routed layout-check-routed-bad layout-picture layout-help signoff

layout-help:
	@echo "make floorplan        outline, macros, pins, taps, power grid and scan flops in $(LAYOUT_DIR)"
	@echo "make place            global placement, scan stitching, repair and detailed placement"
	@echo "make layout-check     hold the floorplan and the placed design to their targets"
	@echo "make layout-check-bad show that the check fails on a turned macro, a moved strap and a lost blockage"
	@echo "make layout-picture   $(LAYOUT_DIR)/rtu_place.png and rtu_final.png"
	@echo "make cts              clock tree, scan chains in tree order, setup and hold repair"
	@echo "make route            global route with repair, detailed route"
	@echo "make eco              repair on extracted wires of the routed design, touched nets routed again"
	@echo "make eco-reserved     sizing for the top's wires on the reserved M7 tracks, touched nets routed again"
	@echo "make finish           fillers, $(LAYOUT_DIR)/6_final.{odb,def,v,spef}"
	@echo "make gds              $(LAYOUT_DIR)/6_final.gds"
	@echo "make power-sources    $(POWER_SOURCES), the IR feed points under the top's M8 straps"
	@echo "make layout-check-routed      M7 reservation of the routed DEF and of its MY mirror"
	@echo "make layout-check-routed-bad  show that it fails on an M7 wire on a reserved track"
	@echo "make signoff          everything to GDS, the project's layout checks, then the whole sign-off"

# floorplan
$(LAYOUT_DIR)/1_floorplan.sha256: FORCE
	$(call write_stamp,{ echo "$(pnr_version)"; sha256sum $(LAYOUT_NETLIST) $(layout_common) flow/floorplan.tcl; })

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.sha256
	$(layout_env) $(call pnr_run,flow/floorplan.tcl,$(LAYOUT_DIR)/1_floorplan.log)
	@grep -E '^(cells|die|floorplan utilization|M7)' $(LAYOUT_DIR)/1_floorplan.log

# power grid
$(LAYOUT_DIR)/2_pdn.sha256: $(LAYOUT_DIR)/1_floorplan.odb FORCE
	$(call write_stamp,{ echo "$(pnr_version)"; sha256sum $< $(layout_common) flow/pdn.tcl; })

$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_DIR)/2_pdn.sha256
	$(layout_env) $(call pnr_run,flow/pdn.tcl,$(LAYOUT_DIR)/2_pdn.log)

# scan flops
$(LAYOUT_DIR)/3_scan.sha256: $(LAYOUT_DIR)/2_pdn.odb FORCE
	$(call write_stamp,{ echo "$(pnr_version)"; sha256sum $< $(layout_common) flow/scan_swap.tcl; })

$(LAYOUT_DIR)/3_scan.odb: $(LAYOUT_DIR)/3_scan.sha256
	$(layout_env) $(call pnr_run,flow/scan_swap.tcl,$(LAYOUT_DIR)/3_scan.log)
	@grep -E '^(scan swap|Warning)' $(LAYOUT_DIR)/3_scan.log

floorplan: $(LAYOUT_DIR)/3_scan.odb

# placement
$(LAYOUT_DIR)/4_place.sha256: $(LAYOUT_DIR)/3_scan.odb FORCE
	$(call write_stamp,{ echo "$(pnr_version)"; sha256sum $< $(layout_common) flow/place.tcl; })

$(LAYOUT_DIR)/4_place.odb: $(LAYOUT_DIR)/4_place.sha256
	$(layout_env) $(call pnr_run,flow/place.tcl,$(LAYOUT_DIR)/4_place.log)
	@grep -E '^(scan|worst slack|tns|wns|Design area)' $(LAYOUT_DIR)/4_place.log

place: $(LAYOUT_DIR)/4_place.odb

# checks
# The floorplan is judged before the scan swap grows the flops, the scan chains after placement.
layout_check = openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > $(1) 2>&1; \
	status=$$?; grep -E '^(FAIL|scan:)|passed,' $(1); exit $$status

layout-check: $(LAYOUT_DIR)/2_pdn.odb $(LAYOUT_DIR)/4_place.odb
	STAGE=floorplan DEF=$(LAYOUT_DIR)/2_pdn.def $(call layout_check,$(LAYOUT_DIR)/check_floorplan.log)
	STAGE=placed DEF=$(LAYOUT_DIR)/4_place.def $(call layout_check,$(LAYOUT_DIR)/check_place.log)

# Each broken copy of the placed DEF must fail the check: a node bank turned R180, an M7 strap
# moved onto a reserved track, one reserved track without its blockage, a node bank moved onto
# another, and the VDD pins of every cell left off their net.
layout-check-bad: $(LAYOUT_DIR)/4_place.odb
	@mkdir -p $(LAYOUT_DIR)/bad
	sed -E '0,/(fakeram_256x64 \+ FIXED \( [0-9]+ [0-9]+ \)) F?N /s//\1 S /' $(LAYOUT_DIR)/4_place.def > $(LAYOUT_DIR)/bad/turned.def
	sed -E '0,/M7 32 \+ SHAPE STRIPE \( [0-9]+ ([0-9]+) \) \( [0-9]+ /s//M7 32 + SHAPE STRIPE ( 2320 \1 ) ( 2320 /' $(LAYOUT_DIR)/4_place.def > $(LAYOUT_DIR)/bad/strap.def
	awk '/LAYER M7 RECT/ && ++seen == 12 { next } { print }' $(LAYOUT_DIR)/4_place.def > $(LAYOUT_DIR)/bad/blockage.def
	sed -E '/u_node_bank_1\.u_sram\.u_macro fakeram_256x64/s/FIXED \( [0-9]+ [0-9]+ \)/FIXED ( 112752 117744 )/' $(LAYOUT_DIR)/4_place.def > $(LAYOUT_DIR)/bad/overlap.def
	sed -E 's/\( \* VDD \)/( * VDD_UNUSED )/' $(LAYOUT_DIR)/4_place.def > $(LAYOUT_DIR)/bad/supply.def
	@for case in turned strap blockage overlap supply; do \
	    if STAGE=placed DEF=$(LAYOUT_DIR)/bad/$$case.def openroad -exit -no_init -no_splash scripts/check_floorplan.tcl \
	        > $(LAYOUT_DIR)/bad/$$case.log 2>&1; then echo "$$case: the check passed a broken layout"; exit 1; fi; \
	    echo "$$case: `grep -m1 '^FAIL' $(LAYOUT_DIR)/bad/$$case.log`"; \
	done

# picture
$(LAYOUT_DIR)/rtu_place.png: $(LAYOUT_DIR)/4_place.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(LAYOUT_DIR)/4_place.def PNG=$@ \
	    openroad -exit -no_init -no_splash scripts/layout_picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/picture.log; exit 1; }

# The routed picture is the one in doc/images.
$(LAYOUT_DIR)/rtu_final.png: $(LAYOUT_DIR)/6_final.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(LAYOUT_DIR)/6_final.def PNG=$@ \
	    openroad -exit -no_init -no_splash scripts/layout_picture.tcl > $(LAYOUT_DIR)/picture_final.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/picture_final.log; exit 1; }

layout-picture: $(LAYOUT_DIR)/rtu_place.png $(LAYOUT_DIR)/rtu_final.png

# The README's picture, a reduced copy of the routed one
.PHONY: doc-picture
doc-picture: $(LAYOUT_DIR)/rtu_final.png
	convert $< -resize 420x -colors 256 doc/images/rtu_layout.png

# clock tree
$(LAYOUT_DIR)/5_cts.sha256: $(LAYOUT_DIR)/4_place.odb FORCE
	$(call write_stamp,{ echo "$(pnr_version)"; sha256sum $< $(layout_common) flow/cts.tcl flow/cts_gate_branches.tcl; })

$(LAYOUT_DIR)/5_cts.odb: $(LAYOUT_DIR)/5_cts.sha256
	$(layout_env) $(call pnr_run,flow/cts.tcl,$(LAYOUT_DIR)/5_cts.log)
	@grep -E '^(clock:|scan:|worst|tns|Design area)' $(LAYOUT_DIR)/5_cts.log

cts: $(LAYOUT_DIR)/5_cts.odb

# routing
$(LAYOUT_DIR)/5_route.sha256: $(LAYOUT_DIR)/5_cts.odb FORCE
	$(call write_stamp,{ echo "$(pnr_version)"; sha256sum $< $(layout_common) flow/route.tcl; })

$(LAYOUT_DIR)/5_route.odb: $(LAYOUT_DIR)/5_route.sha256
	$(layout_env) $(call pnr_run,flow/route.tcl,$(LAYOUT_DIR)/5_route.log)
	@grep -E '^(M7:|global route:)|GRT-9010' $(LAYOUT_DIR)/5_route.log
	@grep -E 'Number of violations' $(LAYOUT_DIR)/5_route.log | tail -1

route: $(LAYOUT_DIR)/5_route.odb

# ECO
$(LAYOUT_DIR)/5_eco.sha256: $(LAYOUT_DIR)/5_route.odb FORCE
	$(call write_stamp,{ echo "$(pnr_version)"; sha256sum $< $(layout_common) flow/eco.tcl tools/pnr_eco.tcl; })

$(LAYOUT_DIR)/5_eco.odb: $(LAYOUT_DIR)/5_eco.sha256
	$(layout_env) $(call pnr_run,flow/eco.tcl,$(LAYOUT_DIR)/5_eco.log)
	@grep -E '^after ECO|Round . kept' $(LAYOUT_DIR)/5_eco.log

eco: $(LAYOUT_DIR)/5_eco.odb

# ECO for the top's wires on the reserved M7 tracks
# Sizes the cells of the paths that miss on the filled extraction with doubled coupling, and routes
# the touched nets again. Its rounds keep their extractions in $(LAYOUT_DIR)/5_reserved.
reserved_eco_scripts = flow/eco_reserved.tcl flow/reserved_fill.tcl flow/reserved_extract.tcl \
	scripts/double_coupling.py tools/pnr_eco_reserved.tcl

$(LAYOUT_DIR)/5_reserved.sha256: $(LAYOUT_DIR)/5_eco.odb FORCE
	$(call write_stamp,{ echo "$(pnr_version)"; sha256sum $< $(layout_common) $(reserved_eco_scripts); })

$(LAYOUT_DIR)/5_reserved.odb: $(LAYOUT_DIR)/5_reserved.sha256
	$(layout_env) $(call pnr_run,flow/eco_reserved.tcl,$(LAYOUT_DIR)/5_reserved.log)
	@grep -E '^eco: ' $(LAYOUT_DIR)/5_reserved.log

eco-reserved: $(LAYOUT_DIR)/5_reserved.odb

# finish
$(LAYOUT_DIR)/6_final.sha256: $(LAYOUT_DIR)/5_reserved.odb FORCE
	$(call write_stamp,{ echo "$(pnr_version)"; sha256sum $< $(layout_common) flow/finish.tcl; })

$(LAYOUT_DIR)/6_final.odb: $(LAYOUT_DIR)/6_final.sha256
	$(layout_env) $(call pnr_run,flow/finish.tcl,$(LAYOUT_DIR)/6_final.log)
	@grep -E '^(final:|tns|Design area)' $(LAYOUT_DIR)/6_final.log

finish: $(LAYOUT_DIR)/6_final.odb

# GDS
# The SRAMs have no layout in the kit and stay empty cells, which sign-off takes as black boxes.
platform_dir = $(FLOW_HOME)/platforms/asap7
gds_lefs = $(platform_dir)/lef/asap7_tech_1x_201209.lef $(platform_dir)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(platform_dir)/lef/fakeram_256x64.lef $(platform_dir)/lef/fakeram7_64x256.lef
gds_cells = $(platform_dir)/gds/asap7sc7p5t_28_L_220121a.gds

# The DEF is written with the database, so rules on it depend on the database.
$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/6_final.odb scripts/gds_merge.py
	klayout -zz -rd def=$(LAYOUT_DIR)/6_final.def -rd out=$@ -rd tech=$(platform_dir)/KLayout/asap7.lyt \
	    -rd lefs="$(gds_lefs)" -rd gds="$(gds_cells)" -rd allow_empty='^fakeram' \
	    -r scripts/gds_merge.py > $(LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/gds.log; rm -f $@; exit 1; }
	@grep '^gds_merge' $(LAYOUT_DIR)/gds.log

gds: $(LAYOUT_DIR)/6_final.gds

# IR feed points
POWER_SOURCES ?= signoff/rtu_power.toml

$(POWER_SOURCES): $(LAYOUT_DIR)/6_final.odb scripts/power_sources.py
	python3 scripts/power_sources.py $(LAYOUT_DIR)/6_final.def $@

power-sources: $(POWER_SOURCES)

# M7 reservation after routing
# The routed DEF and its mirror (MY about the die's centre line) must leave every reserved track empty.
# The mirror stands on the wrong sides for pins and macros, so only its M7 and layer verdicts count.
mirror_check = openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > $(2) 2>&1; \
	grep -E '^FAIL (m7|layers)/' $(2) && exit 1; \
	test `grep -cE '^PASS (m7/(blockages|straps|strap_width|routes)|layers/top)$$' $(2)` -eq 5 || { tail -5 $(2); exit 1; }; \
	echo "$(1): M7 reservation and layers clean"

layout-check-routed: $(LAYOUT_DIR)/6_final.odb
	STAGE=routed DEF=$(LAYOUT_DIR)/6_final.def $(call layout_check,$(LAYOUT_DIR)/check_routed.log)
	python3 scripts/mirror_def.py $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final_my.def $(gds_lefs) > /dev/null
	STAGE=routed DEF=$(LAYOUT_DIR)/6_final_my.def $(call mirror_check,mirror,$(LAYOUT_DIR)/check_routed_my.log)

# A copy of the routed DEF with one M7 wire on the first reserved track must fail, and so must its mirror.
layout-check-routed-bad: $(LAYOUT_DIR)/6_final.odb
	@mkdir -p $(LAYOUT_DIR)/bad
	awk '/^NETS /{n=1} {print} n==1 && /\+ ROUTED /{print "      NEW M7 ( 16 10000 ) ( 16 20000 )"; n=2}' \
	    $(LAYOUT_DIR)/6_final.def > $(LAYOUT_DIR)/bad/m7_wire.def
	python3 scripts/mirror_def.py $(LAYOUT_DIR)/bad/m7_wire.def $(LAYOUT_DIR)/bad/m7_wire_my.def $(gds_lefs) > /dev/null
	@for case in m7_wire m7_wire_my; do \
	    STAGE=routed DEF=$(LAYOUT_DIR)/bad/$$case.def openroad -exit -no_init -no_splash scripts/check_floorplan.tcl \
	        > $(LAYOUT_DIR)/bad/$$case.log 2>&1; \
	    grep -q '^FAIL m7/routes' $(LAYOUT_DIR)/bad/$$case.log || { echo "$$case: the check missed the wire"; exit 1; }; \
	    echo "$$case: `grep -m1 '^FAIL m7/routes' $(LAYOUT_DIR)/bad/$$case.log`"; \
	done

# sign-off
# From a clean checkout this builds every stage to the GDS, runs the project's own layout checks,
# writes the IR feed points and then the whole sign-off of release 1.2's database. It then does the
# same for the ECOs on that database, release 1.4's on release 1.3's (eco/eco.mk), with their own
# configuration. Each
# sign-off takes an hour or more; with --out, give the ECO's run its own folder in ECO_SIGNOFF_ARGS.
# The project's own checks run after the layout, and sign-off runs whatever they found; the target
# fails at the end if any of them failed.
# The run's figures are compared with runs/signoff.csv. After a change that moves them on purpose,
# SIGNOFF_ARGS=--record writes them anew, and the file is committed.
SIGNOFF_ARGS ?=

signoff:
	$(MAKE) synth
	$(MAKE) gds power-sources
	failed=0; \
	for check in layout-check layout-check-routed scan-sim xcheck reserved-timing; do \
	  $(MAKE) $$check || { echo "own check failed: $$check"; failed=1; }; \
	done; \
	python3 scripts/vt_share.py $(LAYOUT_DIR)/6_final.def || failed=1; \
	signoff run signoff/rtu.toml -j $(THREADS) $(SIGNOFF_ARGS) || failed=1; \
	$(MAKE) eco-signoff ECO_SIGNOFF_ARGS="$(ECO_SIGNOFF_ARGS)" || failed=1; \
	exit $$failed

# timing with the top's wires on the reserved M7 tracks
# The top may run a switching wire on every reserved track. A copy of the routed block gets one,
# and setup at SS counts its coupling twice (a neighbour switching the other way); hold at FF once.
RESERVED_DIR ?= $(BUILD)/r15
reserved_filled = $(RESERVED_DIR)/6_final_filled.spef

$(RESERVED_DIR)/6_final.spef: $(LAYOUT_DIR)/6_final.odb flow/reserved_extract.tcl
	@mkdir -p $(@D)
	$(layout_env) ODB=$< SPEF=$@ $(call pnr_run,flow/reserved_extract.tcl,$(@D)/extract.log)

$(reserved_filled): $(LAYOUT_DIR)/6_final.odb flow/reserved_fill.tcl flow/reserved_extract.tcl
	@mkdir -p $(@D)
	$(layout_env) $(call pnr_run,flow/reserved_fill.tcl,$(@D)/fill.log)
	@grep '^fill:' $(@D)/fill.log
	$(layout_env) ODB=$(LAYOUT_DIR)/6_final_filled.odb SPEF=$@ $(call pnr_run,flow/reserved_extract.tcl,$(@D)/extract_filled.log)

$(RESERVED_DIR)/6_final_filled_x2.spef: $(reserved_filled) scripts/double_coupling.py
	python3 scripts/double_coupling.py $< $@ --nets $(@D)/fill_coupling.tsv

# $(call reserved_timing,SETUP_SPEFS,HOLD_SPEF,FILL_NETS,NAME): the first setup SPEF is the one judged.
# Each corner is timed in a session of its own, SS first, whose report the FF session adds to.
reserved_timing = $(layout_env) SETUP_SPEFS="$(1)" FILL_NETS=$(3) REPORT=$(RESERVED_DIR)/$(4)_timing.rpt CORNER=ss \
	$(call pnr_run,flow/reserved_timing.tcl,$(RESERVED_DIR)/timing_$(4)_ss.log); \
	$(layout_env) HOLD_SPEF=$(2) REPORT=$(RESERVED_DIR)/$(4)_timing.rpt CORNER=ff \
	$(call pnr_run,flow/reserved_timing.tcl,$(RESERVED_DIR)/timing_$(4)_ff.log)

.PHONY: reserved-timing reserved-timing-bad

reserved-timing: $(RESERVED_DIR)/6_final.spef $(RESERVED_DIR)/6_final_filled_x2.spef
	$(call reserved_timing,$<,$<,,unfilled)
	$(call reserved_timing,$(word 2,$^) $(reserved_filled),$(reserved_filled),$(RESERVED_DIR)/fill_coupling.tsv,filled)
	@grep -h '^timing:' $(addprefix $(RESERVED_DIR)/timing_,unfilled_ss.log unfilled_ff.log filled_ss.log filled_ff.log) \
	    | tee $(RESERVED_DIR)/summary.txt
	@awk '$$2 == "setup" && $$4 == "6_final_filled_x2.spef:" { found = 1; if ($$6 < 0) late = 1 } \
	    END { exit !found || late }' $(RESERVED_DIR)/summary.txt \
	    || { echo "reserved-timing: setup at SS misses with the top's wires on the reserved tracks"; exit 1; }

# The coupling is doubled only where the extraction has fill nets: a SPEF without any, and one with a
# coupling line cut short, must both be refused.
reserved-timing-bad: $(RESERVED_DIR)/6_final.spef $(reserved_filled)
	@mkdir -p $(RESERVED_DIR)/bad
	awk '/^\*/ { cap = /^\*CAP/ } cap && NF == 4 && !cut { print $$1, $$2; cut = 1; next } { print }' \
	    $(reserved_filled) > $(RESERVED_DIR)/bad/cut_line.spef
	@for spef in $(RESERVED_DIR)/6_final.spef $(RESERVED_DIR)/bad/cut_line.spef; do \
	    if python3 scripts/double_coupling.py $$spef $(RESERVED_DIR)/bad/doubled.spef 2> $(RESERVED_DIR)/bad/refusal.txt; \
	    then echo "$$spef: doubled without complaint"; exit 1; fi; \
	    cat $(RESERVED_DIR)/bad/refusal.txt; \
	done


# hand-off views
# Each corner's Liberty and SPEF come from a session of their own, and the SS session also writes the
# raw abstract. The views are timed from the SDC without its driving cells, which is the one handed off.
HANDOFF_DIR ?= $(BUILD)/handoff
handoff_sdc = $(HANDOFF_DIR)/rtu_func.sdc
handoff_source_sdc = $(HANDOFF_DIR)/source/rtu_func.sdc
handoff_shift_sdc = $(HANDOFF_DIR)/rtu_shift.sdc
handoff_shift_source_sdc = $(HANDOFF_DIR)/source/rtu_shift.sdc
handoff_views = $(addprefix $(HANDOFF_DIR)/,rtu.gds rtu.v rtu_func.sdc rtu_shift.sdc rtu_ss.spef rtu_ff.spef rtu.lef \
	rtu_ss.lib rtu_ff.lib)
handoff_check = python3 scripts/check_handoff.py --def $(LAYOUT_DIR)/6_final.def --netlist $(HANDOFF_DIR)/rtu.v \
	--sdc $(if $(4),$(4),$(handoff_sdc)) --shift-sdc $(if $(7),$(7),$(handoff_shift_sdc)) \
	--lef $(1) --slow $(2) --fast $(3) \
	--gds $(if $(5),$(5),$(HANDOFF_DIR)/rtu.gds) --spef $(HANDOFF_DIR)/rtu_ss.spef $(if $(6),$(6),$(HANDOFF_DIR)/rtu_ff.spef)

.PHONY: handoff handoff-check-bad

$(handoff_source_sdc): $(LAYOUT_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(handoff_shift_source_sdc): constraints/rtu_shift.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# The shift mode is written as timed in a session of its own at SS, on the hand-off extraction.
$(handoff_shift_sdc): $(LAYOUT_DIR)/6_final.odb $(HANDOFF_DIR)/rtu_ss.spef $(handoff_shift_source_sdc) \
		flow/handoff_shift.tcl flow/settings.tcl
	$(layout_env) SDC=$(handoff_shift_source_sdc) SPEF=$(HANDOFF_DIR)/rtu_ss.spef HANDOFF_DIR=$(HANDOFF_DIR) \
	    $(call pnr_run,flow/handoff_shift.tcl,$(HANDOFF_DIR)/handoff_shift.log)
	@grep '^handoff: .* slack' $(HANDOFF_DIR)/handoff_shift.log

# The SS session writes the SDC as timed, with the clock arrivals of the built tree resolved, so that
# it stands without the helper that the source SDC calls.
$(handoff_sdc): $(HANDOFF_DIR)/rtu_ss.lib
	test -f $@ && touch $@

handoff_filled_ss = $(RESERVED_DIR)/6_final_filled_x2.spef

$(HANDOFF_DIR)/rtu_ss.lib $(HANDOFF_DIR)/rtu_ss.spef: $(RESERVED_DIR)/6_final_filled_x2.spef
$(HANDOFF_DIR)/rtu_%.lib $(HANDOFF_DIR)/rtu_%.spef: $(LAYOUT_DIR)/6_final.odb $(handoff_source_sdc) flow/handoff.tcl flow/settings.tcl \
		scripts/output_margin.py
	$(layout_env) SDC=$(handoff_source_sdc) CORNER=$* HANDOFF_DIR=$(HANDOFF_DIR) FILLED_SPEF=$(handoff_filled_$*) \
	    $(call pnr_run,flow/handoff.tcl,$(HANDOFF_DIR)/handoff_$*.log)
	@grep '^handoff: .* slack' $(HANDOFF_DIR)/handoff_$*.log
	python3 scripts/output_margin.py $(HANDOFF_DIR)/rtu_$*_raw.lib $(HANDOFF_DIR)/rtu_$*_probes.tsv $(HANDOFF_DIR)/rtu_$*.lib

$(HANDOFF_DIR)/rtu.lef: $(HANDOFF_DIR)/rtu_ss.lib scripts/abstract_m7.py
	python3 scripts/abstract_m7.py $(HANDOFF_DIR)/rtu_raw.lef $@

$(HANDOFF_DIR)/rtu.gds: $(LAYOUT_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/rtu.v: $(LAYOUT_DIR)/6_final.odb
	@mkdir -p $(@D)
	cp $(LAYOUT_DIR)/6_final.v $@

handoff: $(handoff_views)
	$(call handoff_check,$(HANDOFF_DIR)/rtu.lef,$(HANDOFF_DIR)/rtu_ss.lib,$(HANDOFF_DIR)/rtu_ff.lib) \
	    > $(HANDOFF_DIR)/check.log || { grep -v '^PASS' $(HANDOFF_DIR)/check.log; exit 1; }
	@grep -E '^PASS (lef/m7_reserved|corners|gds/instances|spef/corners|sdc_shift/mode)|^check_handoff' $(HANDOFF_DIR)/check.log
	{ echo "# RTU hand-off views, written by make handoff"; \
	  echo "commit $$(git rev-parse HEAD 2>/dev/null || echo unknown)$$(git diff --quiet HEAD -- 2>/dev/null || echo ' with local changes')"; \
	  echo "run $(or $(RUN),not recorded)"; \
	  cd $(HANDOFF_DIR) && sha256sum $(notdir $(handoff_views)); } > $(HANDOFF_DIR)/manifest.txt
	@head -3 $(HANDOFF_DIR)/manifest.txt

# The check must refuse the raw abstract, whose M7 blockage covers the reserved tracks, an abstract
# without one pin, the SS Liberty handed in as the FF one, the source SDC, which calls a helper, a GDS
# without the tap cells, an FF SPEF cut short, and the func SDC handed in as the shift one.
handoff-check-bad: $(handoff_views)
	@mkdir -p $(HANDOFF_DIR)/bad
	awk '/^  PIN leaf_valid$$/ { skip = 1 } !skip { print } /^  END leaf_valid$$/ { skip = 0 }' \
	    $(HANDOFF_DIR)/rtu.lef > $(HANDOFF_DIR)/bad/pin.lef
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	    layout.prune_cell(layout.cell(sys.argv[3]).cell_index(), -1); layout.write(sys.argv[2])' \
	    $(HANDOFF_DIR)/rtu.gds $(HANDOFF_DIR)/bad/taps.gds TAPCELL_ASAP7_75t_L
	head -n $$(( $$(wc -l < $(HANDOFF_DIR)/rtu_ff.spef) / 2 )) $(HANDOFF_DIR)/rtu_ff.spef > $(HANDOFF_DIR)/bad/half.spef
	@for case in "raw $(HANDOFF_DIR)/rtu_raw.lef $(HANDOFF_DIR)/rtu_ff.lib lef/m7_reserved" \
	             "pin $(HANDOFF_DIR)/bad/pin.lef $(HANDOFF_DIR)/rtu_ff.lib lef/pins" \
	             "corner $(HANDOFF_DIR)/rtu.lef $(HANDOFF_DIR)/rtu_ss.lib corners/clock_to_output" \
	             "sdc $(HANDOFF_DIR)/rtu.lef $(HANDOFF_DIR)/rtu_ff.lib sdc/standalone $(handoff_source_sdc)" \
	             "gds $(HANDOFF_DIR)/rtu.lef $(HANDOFF_DIR)/rtu_ff.lib gds/instances $(handoff_sdc) $(HANDOFF_DIR)/bad/taps.gds" \
	             "spef $(HANDOFF_DIR)/rtu.lef $(HANDOFF_DIR)/rtu_ff.lib spef/corners $(handoff_sdc) $(HANDOFF_DIR)/rtu.gds $(HANDOFF_DIR)/bad/half.spef" \
	             "shift $(HANDOFF_DIR)/rtu.lef $(HANDOFF_DIR)/rtu_ff.lib sdc_shift/mode $(handoff_sdc) $(HANDOFF_DIR)/rtu.gds $(HANDOFF_DIR)/rtu_ff.spef $(handoff_sdc)"; do \
	    set -- $$case; \
	    if $(call handoff_check,$$2,$(HANDOFF_DIR)/rtu_ss.lib,$$3,$${5:-$(handoff_sdc)},$${6:-$(HANDOFF_DIR)/rtu.gds},$${7:-$(HANDOFF_DIR)/rtu_ff.spef},$${8:-$(handoff_shift_sdc)}) > $(HANDOFF_DIR)/bad/$$1.log; then \
	        echo "$$1: the check passed a broken view"; exit 1; fi; \
	    grep -q "^FAIL $$4:" $(HANDOFF_DIR)/bad/$$1.log || { echo "$$1: failed, but not on $$4"; exit 1; }; \
	    echo "$$1: `grep -m1 "^FAIL $$4:" $(HANDOFF_DIR)/bad/$$1.log | cut -c1-150`"; \
	done

# hand-off model against flat timing
# Each corner is timed twice in sessions of their own: flat, from the hand-off netlist and SPEF (at SS
# the extraction with the reserved tracks filled, which the SS Liberty holds), and through the Liberty
# model and abstract in a top that holds one copy. The flat session takes no credit for a clock path
# shared inside the block (MODEL_CRPR=0), since a path at the top shares only the clock up to the clk port.
MODEL_DIR ?= $(BUILD)/model_check
# MODEL_CRPR=1 times the flat block with that credit, as its own sign-off does, for comparison only.
MODEL_CRPR ?= 0
model_check_spef_ss = $(handoff_filled_ss)
model_check_spef_ff = $(HANDOFF_DIR)/rtu_ff.spef
# $(call model_check_run,MODE,CORNER,LIBERTY,REPORT)
model_check_run = MODE=$(1) CORNER=$(2) HANDOFF_DIR=$(HANDOFF_DIR) SPEF=$(model_check_spef_$(2)) MODEL_LIB=$(3) \
	REPORT=$(4) THREADS=$(THREADS) CRPR=$(MODEL_CRPR) $(call pnr_run,flow/model_check.tcl,$(basename $(4)).log)
model_check_compare = python3 scripts/compare_model.py $(1) $(2) > $(3); status=$$?; \
	grep -v '^FAIL' $(3); grep -m5 '^FAIL' $(3); exit $$status

.PHONY: handoff-model-check handoff-model-check-bad

handoff-model-check:
	@for view in $(handoff_views) $(handoff_filled_ss); do \
	    test -f $$view || { echo "handoff-model-check: no $$view, which make handoff writes"; exit 1; }; \
	done
	@mkdir -p $(MODEL_DIR)
	$(call model_check_run,flat,ss,,$(MODEL_DIR)/flat_ss.txt)
	$(call model_check_run,model,ss,$(HANDOFF_DIR)/rtu_ss.lib,$(MODEL_DIR)/model_ss.txt)
	$(call model_check_run,flat,ff,,$(MODEL_DIR)/flat_ff.txt)
	$(call model_check_run,model,ff,$(HANDOFF_DIR)/rtu_ff.lib,$(MODEL_DIR)/model_ff.txt)
	@status=0; for corner in ss ff; do \
	    ( $(call model_check_compare,$(MODEL_DIR)/flat_$$corner.txt,$(MODEL_DIR)/model_$$corner.txt,$(MODEL_DIR)/compare_$$corner.txt) ) \
	    || status=1; \
	done; exit $$status

# The comparison must refuse the SS model read as the FF one, as a session with both corners loaded
# would write it, and a model report cut after its first half.
handoff-model-check-bad:
	@test -f $(MODEL_DIR)/flat_ff.txt -a -f $(MODEL_DIR)/top_ff.sdc -a -f $(MODEL_DIR)/model_ff.txt \
	    || { echo "handoff-model-check-bad: run make handoff-model-check first"; exit 1; }
	@mkdir -p $(MODEL_DIR)/bad
	cp $(MODEL_DIR)/top_ff.sdc $(MODEL_DIR)/bad/top_ff.sdc
	@$(call model_check_run,model,ff,$(HANDOFF_DIR)/rtu_ss.lib,$(MODEL_DIR)/bad/model_ff.txt)
	head -n $$(( $$(wc -l < $(MODEL_DIR)/model_ff.txt) / 2 )) $(MODEL_DIR)/model_ff.txt > $(MODEL_DIR)/bad/half_ff.txt
	@for case in "corner $(MODEL_DIR)/bad/model_ff.txt optimistic" "half $(MODEL_DIR)/bad/half_ff.txt only in the flat report"; do \
	    name=$${case%% *}; rest=$${case#* }; report=$${rest%% *}; expect=$${rest#* }; \
	    if python3 scripts/compare_model.py $(MODEL_DIR)/flat_ff.txt $$report > $(MODEL_DIR)/bad/$$name.txt; then \
	        echo "$$name: the comparison passed a broken model"; exit 1; fi; \
	    grep -q "^FAIL .*$$expect" $(MODEL_DIR)/bad/$$name.txt || { echo "$$name: failed, but not as '$$expect'"; exit 1; }; \
	    echo "$$name: $$(grep -c '^FAIL' $(MODEL_DIR)/bad/$$name.txt) failures, first: $$(grep -m1 "^FAIL .*$$expect" $(MODEL_DIR)/bad/$$name.txt)"; \
	done
