# Reports on the routed layout: pictures of the floorplan, where the timing margin is, and the area by class

PICTURE_DIR ?= $(BUILD)/pictures
MARGIN_DIR  ?= $(BUILD)/margin

.PHONY: floorplan-pictures floorplan-pictures-bad doc-floorplan-pictures margin-report area-report area-report-bad

# floorplan pictures
$(PICTURE_DIR)/cells.png $(PICTURE_DIR)/floorplan.txt &: $(LAYOUT_DIR)/6_final.odb scripts/floorplan_picture.tcl
	@mkdir -p $(PICTURE_DIR)
	QT_QPA_PLATFORM=offscreen DEF=$(LAYOUT_DIR)/6_final.def PNG=$(PICTURE_DIR)/cells.png PLAN=$(PICTURE_DIR)/floorplan.txt \
	    openroad -exit -no_init -no_splash scripts/floorplan_picture.tcl > $(PICTURE_DIR)/floorplan.log 2>&1 \
	    || { tail -20 $(PICTURE_DIR)/floorplan.log; exit 1; }

# The route stage saves its database after global route as 5_2_grt.odb.
$(PICTURE_DIR)/gcell_usage.txt: $(LAYOUT_DIR)/5_route.odb flow/gcell_usage.tcl
	@mkdir -p $(@D)
	$(layout_env) ODB=$(LAYOUT_DIR)/5_2_grt.odb USAGE=$@ $(call pnr_run,flow/gcell_usage.tcl,$(@D)/gcell_usage.log)

picture_parts = $(addprefix $(PICTURE_DIR)/,density.png placement.mvg congestion_map.png congestion.mvg congestion.txt)
picture_inputs = --plan $(PICTURE_DIR)/floorplan.txt --cells $(PICTURE_DIR)/cells.png --usage $(PICTURE_DIR)/gcell_usage.txt

$(picture_parts) &: $(PICTURE_DIR)/cells.png $(PICTURE_DIR)/gcell_usage.txt $(LAYOUT_DIR)/5_route.odb scripts/floorplan_pictures.py
	python3 scripts/floorplan_pictures.py $(picture_inputs) --overflow $(LAYOUT_DIR)/5_2_congestion.rpt \
	    --out $(PICTURE_DIR) > /dev/null

# The machine's ImageMagick policy refuses drawings read from a file (@file), so they go in as text.
$(PICTURE_DIR)/rtu_floorplan_final.png: $(picture_parts)
	convert $(PICTURE_DIR)/density.png \( $(PICTURE_DIR)/cells.png -level 0,60% \) -compose Multiply -composite \
	    -compose Over -draw "$$(cat $(PICTURE_DIR)/placement.mvg)" $@

$(PICTURE_DIR)/rtu_congestion.png: $(picture_parts)
	convert $(PICTURE_DIR)/congestion_map.png -draw "$$(cat $(PICTURE_DIR)/congestion.mvg)" $@

floorplan-pictures: $(PICTURE_DIR)/rtu_floorplan_final.png $(PICTURE_DIR)/rtu_congestion.png
	@cat $(PICTURE_DIR)/congestion.txt

# A congestion report with an edge at the die's corner gcell, which is far from full, belongs to
# another route and must be refused.
floorplan-pictures-bad: $(picture_parts)
	@mkdir -p $(PICTURE_DIR)/bad
	{ cat $(LAYOUT_DIR)/5_2_congestion.rpt; \
	  printf 'violation type: Horizontal congestion\n\tsrcs: net:none\n\tcomment: capacity:8 usage:9 congestion:1\n'; \
	  printf '\tbbox = (0.0000, 0.0000) - (0.5700, 0.5700) on Layer -\n'; } > $(PICTURE_DIR)/bad/5_2_congestion.rpt
	@if python3 scripts/floorplan_pictures.py $(picture_inputs) --overflow $(PICTURE_DIR)/bad/5_2_congestion.rpt \
	    --out $(PICTURE_DIR)/bad > $(PICTURE_DIR)/bad/pictures.log 2>&1; then \
	    echo "floorplan-pictures-bad: a report of another route was drawn"; exit 1; fi
	@tail -1 $(PICTURE_DIR)/bad/pictures.log

# The pictures in doc/images, in 256 colours
doc-floorplan-pictures: floorplan-pictures
	convert $(PICTURE_DIR)/rtu_floorplan_final.png -colors 256 doc/images/rtu_floorplan_final.png
	convert $(PICTURE_DIR)/rtu_congestion.png -colors 256 doc/images/rtu_congestion.png

# margin report
# The SS session times setup on the block's own extraction and on the one with the reserved tracks
# filled; the FF session times hold and puts every hold and clock-tree buffer down to what it serves.
margin_filled_spef = $(RESERVED_DIR)/6_final_filled_x2.spef
margin_env = $(layout_env) REPORT_DIR=$(MARGIN_DIR) SPEF=$(LAYOUT_DIR)/6_final.spef
margin_ss = $(addprefix $(MARGIN_DIR)/,setup_own.tsv setup_filled.tsv setup_filled_own.tsv srams_ss.tsv)
margin_ff = $(addprefix $(MARGIN_DIR)/,hold_ff.tsv hold_buffers.tsv clock_buffers.tsv srams_ff.tsv)

$(margin_ss) &: $(LAYOUT_DIR)/6_final.odb $(margin_filled_spef) flow/margin_report.tcl flow/settings.tcl
	@mkdir -p $(MARGIN_DIR)
	$(margin_env) CORNER=ss FILLED_SPEF=$(margin_filled_spef) $(call pnr_run,flow/margin_report.tcl,$(MARGIN_DIR)/margin_ss.log)

$(margin_ff) &: $(LAYOUT_DIR)/6_final.odb flow/margin_report.tcl flow/settings.tcl
	@mkdir -p $(MARGIN_DIR)
	$(margin_env) CORNER=ff $(call pnr_run,flow/margin_report.tcl,$(MARGIN_DIR)/margin_ff.log)

$(MARGIN_DIR)/summary.txt: $(margin_ss) $(margin_ff) $(LAYOUT_DIR)/5_cts.def $(LAYOUT_DIR)/5_2_grt.def scripts/margin_summary.py
	python3 scripts/margin_summary.py $(MARGIN_DIR) --stage "Clock tree=$(LAYOUT_DIR)/5_cts.def" \
	    --stage "Global route=$(LAYOUT_DIR)/5_2_grt.def" --last-stage ECO > /dev/null

margin-report: $(MARGIN_DIR)/summary.txt
	@grep -h '^margin:' $(MARGIN_DIR)/margin_ss.log $(MARGIN_DIR)/margin_ff.log
	@echo "summary in $(MARGIN_DIR)/summary.txt"

# margin report against reserved-timing
# Both time setup at SS with the reserved tracks filled and the coupling counted twice. They must count
# the port budgets from the same register, at that extraction's mean clock arrival, and read the same
# slack at each endpoint that both list, the path from PORT_AGREEMENT_PORT among them.
PORT_AGREEMENT_PORT ?= disp_header[0]
PORT_AGREEMENT_PS   ?= 0.2
reserved_filled_log  = $(RESERVED_DIR)/timing_filled_ss.log
port_agreement = python3 scripts/port_agreement.py --margin $(1) --reserved $(reserved_filled_log) \
	--extraction $(notdir $(margin_filled_spef)) --port '$(PORT_AGREEMENT_PORT)' --tolerance $(PORT_AGREEMENT_PS)

.PHONY: port-agreement port-agreement-bad

port-agreement: $(margin_ss)
	@test -f $(reserved_filled_log) || { echo "port-agreement: no $(reserved_filled_log), which make reserved-timing writes"; exit 1; }
	@test $(reserved_filled_log) -nt flow/reserved_timing.tcl || { echo "port-agreement: $(reserved_filled_log) is older than its script"; exit 1; }
	$(call port_agreement,$(MARGIN_DIR)) > $(MARGIN_DIR)/port_agreement.txt; status=$$?; \
	    cat $(MARGIN_DIR)/port_agreement.txt; exit $$status

# A copy of the margin report that keeps the register found on the block's own extraction for the
# filled one, as the report did before it read the constraints again, must be seen apart.
port-agreement-bad: $(margin_ss)
	@mkdir -p $(MARGIN_DIR)/bad
	cp flow/settings.tcl $(MARGIN_DIR)/bad/settings.tcl
	sed '/^    read_sdc \$$::sdc_file$$/d' flow/margin_report.tcl > $(MARGIN_DIR)/bad/margin_report.tcl
	@! cmp -s flow/margin_report.tcl $(MARGIN_DIR)/bad/margin_report.tcl
	$(margin_env) REPORT_DIR=$(MARGIN_DIR)/bad CORNER=ss FILLED_SPEF=$(margin_filled_spef) \
	    $(call pnr_run,$(MARGIN_DIR)/bad/margin_report.tcl,$(MARGIN_DIR)/bad/margin_ss.log)
	@if $(call port_agreement,$(MARGIN_DIR)/bad) > $(MARGIN_DIR)/bad/port_agreement.txt; then \
	    echo "port-agreement-bad: the two scripts were taken to agree"; exit 1; fi
	@grep '^FAIL' $(MARGIN_DIR)/bad/port_agreement.txt

# area by class
# The report reads the final DEF and depends on it, not on the database, so a finished layout such as
# a release's is read as it stands and no stage is asked for. AREA_DIR takes the report elsewhere
# where LAYOUT_DIR must not be written. The power column comes from the sign-off's power check of the
# same layout, where that run lies beside it.
AREA_DIR     ?= $(LAYOUT_DIR)
AREA_NETLIST ?= $(dir $(LAYOUT_DIR))synth/rtu.v
AREA_POWER   ?= $(dir $(LAYOUT_DIR))signoff/rtu/power/instances.tsv
area_report = python3 scripts/area_report.py $(1) $(addprefix --lef ,$(gds_lefs))

$(AREA_DIR)/area_report.txt: $(LAYOUT_DIR)/6_final.def $(wildcard $(AREA_POWER)) scripts/area_report.py scripts/margin_summary.py
	@mkdir -p $(@D)
	{ echo "make area-report LAYOUT_DIR=$(LAYOUT_DIR) AREA_DIR=$(AREA_DIR), from $<"; echo; \
	  $(call area_report,$<) --netlist $(AREA_NETLIST) \
	    $(if $(wildcard $(AREA_POWER)),--power $(AREA_POWER) --limits signoff/rtu.limits.toml); } > $@

area-report: $(AREA_DIR)/area_report.txt
	@sed -n '/^Class /,/^Fillers/{p;/^Fillers/q}' $<
	@echo "report in $<"

# A missing DEF, one with a flop on a master that no LEF sizes, and one cut short in its nets must
# each be refused.
area-report-bad: $(LAYOUT_DIR)/6_final.def
	@mkdir -p $(AREA_DIR)/bad
	sed '0,/ SDFHx1_ASAP7_75t_L /s// SDFHx9_ASAP7_75t_L /' $< > $(AREA_DIR)/bad/unknown_cell.def
	head -n $$(( $$(wc -l < $<) / 2 )) $< > $(AREA_DIR)/bad/cut_short.def
	rm -f $(AREA_DIR)/bad/missing.def
	@for case in missing unknown_cell cut_short; do \
	    if $(call area_report,$(AREA_DIR)/bad/$$case.def) > $(AREA_DIR)/bad/$$case.txt 2>&1; then \
	        echo "$$case: the report passed a broken DEF"; exit 1; fi; \
	    echo "$$case: `tail -1 $(AREA_DIR)/bad/$$case.txt`"; \
	done

# hold buffers by class
# Like the area report, this reads the final DEF as it stands. HOLD_DIR takes the report elsewhere where
# LAYOUT_DIR must not be written. With the margin report's hold paths beside it, each class gets its
# median skew, logic depth and slack at FF.
HOLD_DIR   ?= $(LAYOUT_DIR)
HOLD_PATHS ?= $(MARGIN_DIR)/hold_buffers.tsv
hold_classes = python3 scripts/hold_classes.py $(1) $(addprefix --lef ,$(gds_lefs))

.PHONY: hold-classes hold-classes-bad

$(HOLD_DIR)/hold_classes.txt: $(LAYOUT_DIR)/6_final.def $(wildcard $(HOLD_PATHS)) scripts/hold_classes.py
	@mkdir -p $(@D)
	$(call hold_classes,$<) $(if $(wildcard $(HOLD_PATHS)),--paths $(HOLD_PATHS)) > $@.new
	mv $@.new $@

hold-classes: $(HOLD_DIR)/hold_classes.txt
	@sed -n '/^=/,/^Total/{p;/^Total/q}' $<
	@echo "report in $<"

# A missing DEF, one cut short in its nets, one with a component line that does not parse and one
# without hold buffers must each be refused, never counted as nothing.
hold-classes-bad: $(LAYOUT_DIR)/6_final.def
	@mkdir -p $(HOLD_DIR)/bad
	rm -f $(HOLD_DIR)/bad/missing.def
	head -n $$(( $$(wc -l < $<) * 3 / 4 )) $< > $(HOLD_DIR)/bad/cut_short.def
	awk '{ print } /^COMPONENTS/ && !done { print "    hold1 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;"; done = 1 }' \
	    $< > $(HOLD_DIR)/bad/unparsed.def
	sed -E 's/\<hold([0-9]+)\>/pad\1/g' $< > $(HOLD_DIR)/bad/no_holds.def
	@for case in missing cut_short unparsed no_holds; do \
	    if $(call hold_classes,$(HOLD_DIR)/bad/$$case.def) > $(HOLD_DIR)/bad/$$case.txt 2>&1; then \
	        echo "$$case: hold buffers counted from a broken DEF"; exit 1; fi; \
	    echo "$$case: `tail -1 $(HOLD_DIR)/bad/$$case.txt`"; \
	done
