# Integration notes: the pin table and the clock, port and hold figures of the routed block
# These targets read the layout and the hand-off views as the last runs left them, and never remake them.

LAYOUT_DIR   ?= $(BUILD)/layout
HANDOFF_DIR  ?= $(BUILD)/handoff
RESERVED_DIR ?= $(BUILD)/r15

INTEGRATION_DIR     ?= $(BUILD)/integration
PINS_DEF            ?= $(LAYOUT_DIR)/6_final.def
PINS_LEF            ?= $(HANDOFF_DIR)/rtu.lef
FIGURES_SDC         ?= $(HANDOFF_DIR)/rtu_func.sdc
FIGURES_SPEF        ?= $(LAYOUT_DIR)/6_final.spef
FIGURES_FILLED_SPEF ?= $(RESERVED_DIR)/6_final_filled_x2.spef

.PHONY: doc-help doc-pins doc-pins-bad integration-figures

doc-help:
	@echo "make doc-pins             doc/pins.rst from $(PINS_DEF), checked against $(PINS_LEF)"
	@echo "make doc-pins-bad         show that the pin table refuses a layout without pins, with a pin off its edge or off the abstract"
	@echo "make integration-figures  clock, port and hold figures at SS, TT and FF in $(INTEGRATION_DIR)"

# pin table
doc-pins:
	python3 scripts/pin_table.py $(PINS_DEF) --lef $(PINS_LEF) -o doc/pins.rst

# A copy of the layout cut after its pins must pass. Then the generator must refuse the copy without
# its PINS section, with clk moved 5 um into the die, and with clk moved one track along the west
# edge, where the abstract no longer agrees.
pins_bad = $(INTEGRATION_DIR)/bad
move_clk = awk '/^ *- clk / { pin = 1 } pin && /(FIXED|PLACED) \(/ { $$4 += $(1); $$5 += $(2); pin = 0 } { print }'

doc-pins-bad:
	@mkdir -p $(pins_bad)
	awk '{ print } /^END PINS/ { print "END DESIGN"; exit }' $(PINS_DEF) > $(pins_bad)/pins.def
	python3 scripts/pin_table.py $(pins_bad)/pins.def --lef $(PINS_LEF) -o $(pins_bad)/pins.rst
	awk '/^PINS /, /^END PINS/ { next } { print }' $(pins_bad)/pins.def > $(pins_bad)/no_pins.def
	$(call move_clk,5000,0) $(pins_bad)/pins.def > $(pins_bad)/off_edge.def
	$(call move_clk,0,48) $(pins_bad)/pins.def > $(pins_bad)/moved.def
	@for case in "no_pins:has no PINS section" "off_edge:touches no edge" "moved:in the abstract"; do \
	    name=$${case%%:*}; fault=$${case#*:}; \
	    if python3 scripts/pin_table.py $(pins_bad)/$$name.def --lef $(PINS_LEF) -o $(pins_bad)/$$name.rst \
	        2> $(pins_bad)/$$name.log; then echo "$$name: the generator wrote a table from a broken layout"; exit 1; fi; \
	    grep -q "$$fault" $(pins_bad)/$$name.log || { echo "$$name: refused, but not for its fault"; cat $(pins_bad)/$$name.log; exit 1; }; \
	    echo "$$name: `cat $(pins_bad)/$$name.log`"; \
	done

# clock, port and hold figures
# One corner a session. SS is timed twice: on the block's own extraction, and with a wire on every
# reserved M7 track and that coupling counted twice, as the SS Liberty was.
# $(call integration_figures,CORNER,SPEF,NAME)
integration_figures = LAYOUT_DIR=$(LAYOUT_DIR) THREADS=$(THREADS) CORNER=$(1) SPEF=$(2) SDC=$(FIGURES_SDC) \
	REPORT=$(INTEGRATION_DIR)/figures_$(3).txt $(call pnr_run,flow/integration_figures.tcl,$(INTEGRATION_DIR)/figures_$(3).log)

integration-figures:
	@mkdir -p $(INTEGRATION_DIR)
	@test -f $(FIGURES_SDC) || { echo "integration-figures: no $(FIGURES_SDC), which make handoff writes"; exit 1; }
	$(call integration_figures,ss,$(FIGURES_SPEF),ss)
	$(call integration_figures,ss,$(FIGURES_FILLED_SPEF),ss_filled)
	$(call integration_figures,tt,$(FIGURES_SPEF),tt)
	$(call integration_figures,ff,$(FIGURES_SPEF),ff)
	@grep -H -E '^(clock (flops|srams|port)|worst)' $(addprefix $(INTEGRATION_DIR)/figures_,$(addsuffix .txt,ss ss_filled tt ff))
