# FP32 unit benches: model self-check, vectors from the model, one simulation per unit

UNIT_DIR       := $(BUILD)/unit
UNIT_SEED      ?= 1
UNIT_COUNT     ?= 30000
UNIT_SWEEP_EXP ?= 127
FP_UNITS       := fadd fmul fcmp recip
FP_VECTORS     := $(foreach unit,$(FP_UNITS),$(UNIT_DIR)/$(unit).hex)
FP_SOURCES     := model/fp32.py tests/unit/gen_fp_vectors.py

.PHONY: test unit-fp unit-fp-model unit-fp-negative unit-fp-sweep $(addprefix unit-fp-,$(FP_UNITS))

test: unit-fp unit-lane

unit-fp: unit-fp-model $(addprefix unit-fp-,$(FP_UNITS))

unit-fp-model:
	python3 tests/unit/check_fp32_model.py

$(FP_VECTORS) &: $(FP_SOURCES)
	python3 tests/unit/gen_fp_vectors.py --out $(UNIT_DIR) --count $(UNIT_COUNT) --seed $(UNIT_SEED)

$(addprefix unit-fp-,$(FP_UNITS)): unit-fp-%: $(UNIT_DIR)/%.hex
	$(call sim_run,tests/unit/$*.f,tb_rtu_$*,$(UNIT_SEED),+vectors=$(UNIT_DIR)/$*.hex)

# Every bench must fail on vectors with one wrong expected result
unit-fp-negative: $(FP_SOURCES)
	python3 tests/unit/gen_fp_vectors.py --out $(UNIT_DIR)/negative --count 2000 --seed $(UNIT_SEED) --corrupt
	@for unit in $(FP_UNITS); do \
	  if $(call sim_run,tests/unit/$$unit.f,tb_rtu_$$unit,$(UNIT_SEED),+vectors=$(UNIT_DIR)/negative/$$unit.hex) \
	    > $(UNIT_DIR)/negative/$$unit.log 2>&1; then \
	    echo "$$unit bench passed a wrong vector"; exit 1; \
	  fi; \
	  grep -m1 MISMATCH $(UNIT_DIR)/negative/$$unit.log; \
	done

# Every fraction of one exponent through the reciprocal, outside the default target
unit-fp-sweep: $(FP_SOURCES)
	python3 tests/unit/gen_fp_vectors.py --out $(UNIT_DIR) --recip-sweep $(UNIT_SWEEP_EXP)
	$(call sim_run,tests/unit/recip_sweep.f,tb_rtu_recip_sweep,$(UNIT_SEED),+vectors=$(UNIT_DIR)/recip_sweep.hex)

# Lock-step lane bench: release 1.1's lane beside the current one, every output compared every cycle.
# Release 1.1's lane, FIFO and park queue come from history at build time, renamed so that both lanes
# elaborate together. The shared units and the package come from the tree.
LANE_DIR     := $(UNIT_DIR)/lane
LANE_RELEASE := e5358f5
LANE_SEEDS   ?= 1 2 3 4
LANE_CYCLES  ?= 200000
LANE_OLD     := $(LANE_DIR)/rtu_lane_r11.sv
LANE_SHARED  := rtl/rtu_pkg.sv rtl/rtu_clock_gate.sv rtl/rtu_fadd.sv rtl/rtu_fmul.sv rtl/rtu_fcmp.sv \
                tb/models/ICGx1_ASAP7_75t_L.sv
LANE_NEW     := rtl/rtu_fifo.sv rtl/rtu_park_queue.sv rtl/rtu_context_store.sv rtl/rtu_lane.sv
LANE_BENCH   := tests/unit/tb_rtu_lane_lockstep.sv
LANE_BAD     := tests/faults/lane_entry_freed_early.patch

# $(call lane_list,NEW_SOURCES,LIST)
lane_list = printf '%s\n' $(LANE_SHARED) $(LANE_OLD) $(1) $(LANE_BENCH) > $(2)

# $(call lane_run,LIST,SEED,LOG): the exit status of the simulator is left in status
lane_run = $(call sim_run,$(1),tb_rtu_lane_lockstep,$(2),+seed=$(2) +cycles=$(LANE_CYCLES)) > $(3) 2>&1; status=$$?

.PHONY: unit-lane unit-lane-verilator unit-lane-bad unit-lane-mutants
.PRECIOUS: $(LANE_DIR)/seed%.log

$(LANE_OLD): tests/unit/unit.mk
	@mkdir -p $(@D)
	@git cat-file -e $(LANE_RELEASE)^{commit} 2>/dev/null || { \
	  echo "unit-lane: commit $(LANE_RELEASE) (release 1.1) is not in this clone's history."; \
	  echo "unit-lane: a shallow clone needs 'git fetch --unshallow' first; the lane check cannot run without it."; \
	  exit 1; }
	for module in rtu_fifo rtu_park_queue rtu_lane; do git show $(LANE_RELEASE):rtl/$$module.sv; done \
	  | sed -e 's/\brtu_lane\b/rtu_lane_r11/g' -e 's/\brtu_fifo\b/rtu_fifo_r11/g' \
	        -e 's/\brtu_park_queue\b/rtu_park_queue_r11/g' > $@.new
	test $$(grep -c '^module rtu_\(fifo\|park_queue\|lane\)_r11\b' $@.new) -eq 3
	mv $@.new $@

$(LANE_DIR)/lane.f: $(LANE_OLD) tests/unit/unit.mk
	$(call lane_list,$(LANE_NEW),$@)

unit-lane: $(LANE_SEEDS:%=$(LANE_DIR)/seed%.log)

$(LANE_DIR)/seed%.log: $(LANE_DIR)/lane.f FORCE
	@start=$$(date +%s); \
	$(call lane_run,$<,$*,$@); \
	echo "unit-lane seed $*: $$(tail -1 $@), exit $$status, $$(( $$(date +%s) - start )) s"; \
	grep -h '^COVERAGE' $@ | sed 's/^COVERAGE /  /'; \
	{ [ $$status -eq 0 ] && tail -1 $@ | grep -qx 'LANE PASS'; } || { grep -h -E 'MISMATCH|rror' $@ | head -10; exit 1; }

$(LANE_DIR)/verilator/Vtb_rtu_lane_lockstep: $(LANE_DIR)/lane.f $(LANE_SHARED) $(LANE_NEW) $(LANE_BENCH)
	$(VERILATOR) --binary --timing -Wno-fatal --top-module tb_rtu_lane_lockstep -Mdir $(@D) -f $< -j 4 \
		> $(LANE_DIR)/verilator.log 2>&1 || { tail -30 $(LANE_DIR)/verilator.log; exit 1; }

unit-lane-verilator: $(LANE_DIR)/verilator/Vtb_rtu_lane_lockstep
	@failed=0; \
	for seed in $(LANE_SEEDS); do \
	  log=$(LANE_DIR)/verilator/seed$$seed.log; \
	  start=$$(date +%s); \
	  $< +seed=$$seed +cycles=$(LANE_CYCLES) > $$log 2>&1; status=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  echo "unit-lane-verilator seed $$seed: $$last, exit $$status, $$(( $$(date +%s) - start )) s"; \
	  { [ $$status -eq 0 ] && [ "$$last" = 'LANE PASS' ]; } || { grep -h -E 'MISMATCH|rror' $$log | head -5; failed=1; }; \
	done; \
	exit $$failed

# The bench must catch a lane that gives an entry back while its park still waits. A patched copy of the
# current lane runs the first seed, and the target passes only on a reported mismatch.
unit-lane-bad: $(LANE_OLD)
	rm -rf $(LANE_DIR)/bad
	mkdir -p $(LANE_DIR)/bad/rtl
	cp $(LANE_NEW) $(LANE_DIR)/bad/rtl/
	patch -s -p1 -d $(LANE_DIR)/bad < $(LANE_BAD)
	$(call lane_list,$(LANE_NEW:rtl/%=$(LANE_DIR)/bad/rtl/%),$(LANE_DIR)/bad/lane.f)
	@$(call lane_run,$(LANE_DIR)/bad/lane.f,1,$(LANE_DIR)/bad/sim.log); \
	echo "unit-lane with the fault: $$(tail -1 $(LANE_DIR)/bad/sim.log), exit $$status"; \
	grep -m1 '^MISMATCH' $(LANE_DIR)/bad/sim.log; \
	test $$status -ne 0 && grep -q '^MISMATCH' $(LANE_DIR)/bad/sim.log

# Hand mutants of the context store and the lane's new lines, in copies. Each must be caught by a mismatch or
# an assertion in one of the seeds, and those marked equivalent must pass every seed.
unit-lane-mutants: $(LANE_DIR)/lane.f
	python3 tests/unit/lane_mutants.py --list $< --out $(LANE_DIR)/mutants > $(LANE_DIR)/mutants.txt
	@failed=0; \
	for name in $$(cat $(LANE_DIR)/mutants.txt); do \
	  folder=$(LANE_DIR)/mutants/$$name; \
	  verdict=survived; how=""; \
	  for seed in $(LANE_SEEDS); do \
	    log=$$folder/seed$$seed.log; \
	    $(call lane_run,$$folder/lane.f,$$seed,$$log); \
	    if [ $$status -ne 0 ] || ! tail -1 $$log | grep -qx 'LANE PASS'; then \
	      verdict=killed; \
	      how="seed $$seed: $$(grep -m1 '^MISMATCH' $$log | cut -d' ' -f2-5 | tr -d :)"; \
	      how="$$how $$($(call sim_failed_assertions,$$log) | sed 's/.*\.//' | sort -u | tr '\n' ' ')"; \
	      break; \
	    fi; \
	  done; \
	  expected=$$(cat $$folder/expected); \
	  printf '%-30s %-9s %s\n' $$name $$verdict "$$how"; \
	  case "$$verdict/$$expected" in \
	    killed/killed|survived/equivalent*) ;; \
	    *) echo "  expected $$expected"; failed=1 ;; \
	  esac; \
	done; \
	exit $$failed
