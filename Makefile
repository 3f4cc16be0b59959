# RTU block build

BUILD := build
export BUILD

include tools/tools.mk

.PHONY: all
all: test

-include tests/unit/unit.mk
-include tests/tests.mk
-include tests/formal/formal.mk
-include tests/xcheck/xcheck.mk
-include tests/scan/scan.mk
-include flow/flow.mk
-include flow/reports.mk
-include doc/doc.mk
-include eco/eco.mk
-include eco/bench.mk

.DELETE_ON_ERROR:
.PHONY: FORCE help synth synth-l3 sdc-check equiv

help:
	@echo "make synth            synthesize rtl/files.f into $(BUILD)/synth (LANES=3 gives $(BUILD)/synth_l3)"
	@echo "make synth-l3         synthesize the three-lane variant"
	@echo "make sdc-check        read both modes' constraints on the netlist; a pattern that matches nothing or an untimed endpoint fails"
	@echo "make sdc-check-bad    show that the check fails on shift constraints that hold scan_en"
	@echo "make sdc-check-placed the same check on the placed netlist, scan flops included"
	@echo "make equiv            prove the netlist equal to the RTL"
	@echo "Variables: LANES=$(LANES) RTL_FILES=$(RTL_FILES) THREADS=$(THREADS)"

# Stages are redone when the content of their inputs changes. Each stamp holds the sums of its inputs
# and is rewritten only when they differ, so the stage's date moves with content, never with a touch.
define write_stamp
	@mkdir -p $(@D)
	@$(1) > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
LANES     ?= 4
RTL_FILES ?= rtl/files.f
SYNTH_DIR := $(BUILD)/$(if $(filter 4,$(LANES)),synth,synth_l$(LANES))

rtl_sources = $(shell grep -v '^\#' $(RTL_FILES) 2>/dev/null)
synth_inputs = $(RTL_FILES) $(rtl_sources) tools/synth.tcl constraints/rtu_func.sdc /opt/signoff/sdc.tcl

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call write_stamp,{ echo "lanes $(LANES)"; echo "$(synth_version)"; sha256sum $(synth_inputs); })

$(SYNTH_DIR)/rtu.v: $(SYNTH_DIR)/inputs.sha256
	$(call synth_run,$(RTL_FILES),$(SYNTH_DIR),$(LANES))
	@cat $(SYNTH_DIR)/rtu.cells

synth: $(SYNTH_DIR)/rtu.v

synth-l3:
	$(MAKE) synth LANES=3

# constraints against the netlist
# Timed in OpenSTA, as a top will time the hand-off constraints.
STA ?= sta
sdc_check_run = $(STA) -no_init -exit constraints/check_sdc.tcl > $(1) 2>&1 || { grep -v '^Warning' $(1) | tail -20; exit 1; }

$(SYNTH_DIR)/sdc_check.sha256: $(SYNTH_DIR)/rtu.v FORCE
	$(call write_stamp,sha256sum $< constraints/check_sdc.tcl constraints/rtu_func.sdc constraints/rtu_shift.sdc)

$(SYNTH_DIR)/sdc_check.pass: $(SYNTH_DIR)/sdc_check.sha256
	MODE=func NETLIST=$(SYNTH_DIR)/rtu.v REPORT_DIR=$(SYNTH_DIR) $(call sdc_check_run,$(SYNTH_DIR)/sdc_check_func.log)
	MODE=shift NETLIST=$(SYNTH_DIR)/rtu.v REPORT_DIR=$(SYNTH_DIR) $(call sdc_check_run,$(SYNTH_DIR)/sdc_check_shift.log)
	@grep -h 'SE pins' $(SYNTH_DIR)/sdc_check_shift.log
	@touch $@

sdc-check: $(SYNTH_DIR)/sdc_check.pass

# The shift constraints with scan_en held at 1, which leaves every register and SE pin untimed, must fail.
.PHONY: sdc-check-bad sdc-check-placed
sdc-check-bad: $(SYNTH_DIR)/rtu.v
	@mkdir -p $(SYNTH_DIR)/sdc_check_bad
	{ cat constraints/rtu_shift.sdc; echo 'set_case_analysis 1 [get_ports scan_en]'; } > $(SYNTH_DIR)/sdc_check_bad/rtu_shift.sdc
	! MODE=shift SDC=$(SYNTH_DIR)/sdc_check_bad/rtu_shift.sdc NETLIST=$(SYNTH_DIR)/rtu.v REPORT_DIR=$(SYNTH_DIR)/sdc_check_bad \
	    $(STA) -no_init -exit constraints/check_sdc.tcl > $(SYNTH_DIR)/sdc_check_bad/shift.log 2>&1
	@grep -E 'SE pins|ERROR' $(SYNTH_DIR)/sdc_check_bad/shift.log

# equivalence
# The checker refuses paths through links, so it runs in the real folder behind build/.
EQUIV_DIR = $(realpath $(BUILD))/$(if $(filter 4,$(LANES)),equiv,equiv_l$(LANES))

$(SYNTH_DIR)/equiv.sha256: $(SYNTH_DIR)/rtu.v FORCE
	$(call write_stamp,{ echo "$(equiv_version)"; sha256sum $< $(synth_inputs) tools/equiv.yaml tools/equiv.py; })

$(SYNTH_DIR)/equiv.pass: $(SYNTH_DIR)/equiv.sha256
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(call equiv_reference,$(RTL_FILES),$(EQUIV_DIR)/in,$(LANES))
	python3 tools/equiv.py netlist $(SYNTH_DIR)/rtu.v scan_out > $(EQUIV_DIR)/in/rtu.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	python3 tools/equiv.py job tools/equiv.yaml $(EQUIV_DIR)/in/libraries.txt $(THREADS) > $(EQUIV_DIR)/job.yaml
	$(call equiv_run,$(EQUIV_DIR))
	@tail -3 $(EQUIV_DIR)/equiv.log
	@touch $@

equiv: $(SYNTH_DIR)/equiv.pass

# equivalence of the placed netlist, scan flops and all, with scan_en held at 0
# CI proves the flow's own database. EQUIV_PLACED_DB may name a copy, while the layout is being redone.
EQUIV_PLACED_DB  ?= $(BUILD)/layout/4_place.odb
PLACED_DIR       := $(BUILD)/equiv_placed
EQUIV_PLACED_DIR  = $(realpath $(BUILD))/equiv_placed_job
EQUIV_BROKEN_DIR  = $(realpath $(BUILD))/equiv_placed_broken

$(PLACED_DIR)/netlist.sha256: $(EQUIV_PLACED_DB) FORCE
	$(call write_stamp,{ echo "$(pnr_version)"; sha256sum $(EQUIV_PLACED_DB) flow/write_netlist.tcl; })

$(PLACED_DIR)/rtu.v: $(PLACED_DIR)/netlist.sha256
	STAGE_DB=$(EQUIV_PLACED_DB) STAGE_NETLIST=$@ $(call pnr_run,flow/write_netlist.tcl,$(PLACED_DIR)/write_netlist.log)

$(PLACED_DIR)/equiv.sha256: $(PLACED_DIR)/rtu.v $(SYNTH_DIR)/rtu.v FORCE
	$(call write_stamp,{ echo "$(equiv_version)"; sha256sum $< $(SYNTH_DIR)/rtu.v $(synth_inputs) tools/equiv.yaml tools/equiv.py; })

# The checker takes the kit's scan flops for registers that hold the complement of their RTL partners
# and then finds no relation at all, so the job reads them from a restated copy of their library.
# The copy holds the same cells, which the script checks.
$(PLACED_DIR)/equiv.pass: $(PLACED_DIR)/equiv.sha256
	rm -rf $(EQUIV_PLACED_DIR)
	mkdir -p $(EQUIV_PLACED_DIR)/in
	$(call equiv_reference,$(RTL_FILES),$(EQUIV_PLACED_DIR)/in,$(LANES))
	python3 tools/equiv.py netlist $(PLACED_DIR)/rtu.v scan_out > $(EQUIV_PLACED_DIR)/in/rtu.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_PLACED_DIR)/in/stages
	python3 tools/equiv.py libraries $(EQUIV_PLACED_DIR)/in/libraries.txt $(EQUIV_PLACED_DIR)/in > $(EQUIV_PLACED_DIR)/in/libraries_scan.txt
	python3 tools/equiv.py job tools/equiv.yaml $(EQUIV_PLACED_DIR)/in/libraries_scan.txt $(THREADS) > $(EQUIV_PLACED_DIR)/job.yaml
	$(call equiv_run,$(EQUIV_PLACED_DIR))
	@tail -3 $(EQUIV_PLACED_DIR)/equiv.log
	@touch $@

.PHONY: equiv-placed equiv-placed-broken
equiv-placed: $(PLACED_DIR)/equiv.pass

# both modes on the placed netlist, whose scan flops take scan_en too
sdc-check-placed: $(PLACED_DIR)/rtu.v
	@mkdir -p $(PLACED_DIR)/sdc_check
	MODE=func NETLIST=$< REPORT_DIR=$(PLACED_DIR)/sdc_check $(call sdc_check_run,$(PLACED_DIR)/sdc_check/func.log)
	MODE=shift NETLIST=$< REPORT_DIR=$(PLACED_DIR)/sdc_check $(call sdc_check_run,$(PLACED_DIR)/sdc_check/shift.log)
	@grep -h 'SE pins' $(PLACED_DIR)/sdc_check/shift.log

# The same job on a copy of the placed netlist whose first AND2x2 is an OR2x2 must end in a difference.
equiv-placed-broken: $(PLACED_DIR)/equiv.pass
	rm -rf $(EQUIV_BROKEN_DIR)
	mkdir -p $(EQUIV_BROKEN_DIR)
	cp -r $(EQUIV_PLACED_DIR)/in $(EQUIV_BROKEN_DIR)/in
	sed -E '0,/^( *)AND2x2_ASAP7_75t_L /s//\1OR2x2_ASAP7_75t_L /' $(EQUIV_PLACED_DIR)/in/rtu.v > $(EQUIV_BROKEN_DIR)/in/rtu.v
	@! cmp -s $(EQUIV_PLACED_DIR)/in/rtu.v $(EQUIV_BROKEN_DIR)/in/rtu.v
	@diff $(EQUIV_PLACED_DIR)/in/rtu.v $(EQUIV_BROKEN_DIR)/in/rtu.v | head -4
	python3 tools/equiv.py libraries $(EQUIV_BROKEN_DIR)/in/libraries.txt $(EQUIV_BROKEN_DIR)/in > $(EQUIV_BROKEN_DIR)/in/libraries_scan.txt
	python3 tools/equiv.py job tools/equiv.yaml $(EQUIV_BROKEN_DIR)/in/libraries_scan.txt $(THREADS) > $(EQUIV_BROKEN_DIR)/job.yaml
	$(call equiv_run_broken,$(EQUIV_BROKEN_DIR))

# landing checks, as CI runs them
.PHONY: ci
ci:
	scripts/ci.sh

# SLVT share of the placed design, and the same check on a DEF that breaks the cap
.PHONY: vt-share vt-share-bad
vt-share: $(BUILD)/layout/4_place.odb
	python3 scripts/vt_share.py $(BUILD)/layout/4_place.def

vt-share-bad:
	! python3 scripts/vt_share.py tests/cases/vt_share/slvt_heavy.def
