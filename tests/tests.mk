# Top-level testbench: every run in the four-state simulator, or all of them in Verilator

# A run is a test name, or NAME.SEED for another seed of it. Keep in step with design.json.
# design.json holds at most twelve runs (sign-off's limit), so reset_many.3 runs here only. So does push_burst,
# whose check needs the lane probe.
BENCH_RUNS  := workload backpressure zero_latency reset_mid reset_many frame directed step_limit even_rays one_bank \
               backpressure.2 reset_many.3 reset_pulse push_burst
BENCH_DIR   := $(BUILD)/tb
BENCH_LIST  := $(BENCH_DIR)/bench.f
KIT_RAM     := $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v
VERILATOR   ?= verilator

bench_test = $(basename $(1))
bench_seed = $(or $(patsubst .%,%,$(suffix $(1))),1)

.PHONY: bench bench-verilator bench-assert-bad cases
.PRECIOUS: $(BENCH_DIR)/sim/%.log

# The kit's 256 x 64 model ORs a write into the old word. The copy replaces the word, as sign-off's does.
$(BENCH_DIR)/fakeram_256x64.v: $(KIT_RAM)
	@mkdir -p $(@D)
	sed -e 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

# The lane probe counts reset_pulse's targets inside the lanes, in the RTL alone (see tb/rtu_tb.sv)
$(BENCH_LIST): rtl/files.f $(BENCH_DIR)/fakeram_256x64.v tests/tests.mk
	{ echo +define+RTU_TB_LANE_PROBE; \
	  cat rtl/files.f; \
	  echo tb/models/fakeram7_64x256.sv; \
	  echo tb/models/ICGx1_ASAP7_75t_L.sv; \
	  echo $(BENCH_DIR)/fakeram_256x64.v; \
	  echo tb/rtu_tb.sv; } > $@

# Each run leaves its log and passes only when the last line is BENCH PASS and the simulator exits 0.
# A failed assertion leaves the bench's own verdict alone, so only the exit status shows it.
bench: $(BENCH_RUNS:%=$(BENCH_DIR)/sim/%.log)

$(BENCH_DIR)/sim/%.log: $(BENCH_LIST) FORCE
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	$(call sim_run,$(BENCH_LIST),rtu_tb,$(call bench_seed,$*),+test=$(call bench_test,$*) +seed=$(call bench_seed,$*) +period_ns=1.0) \
		> $@ 2>&1; status=$$?; \
	echo "bench $*: $$(tail -1 $@), exit $$status, $$(( $$(date +%s) - start )) s"; \
	grep -h -E '^(FIGURE|TARGET)' $@ | sed 's/^/  /'; \
	{ [ $$status -eq 0 ] && tail -1 $@ | grep -qx 'BENCH PASS'; } || { grep -h -E 'ERROR|rror' $@ | head -10; exit 1; }

$(BENCH_DIR)/verilator/Vrtu_tb: $(BENCH_LIST) tb/rtu_tb.sv $(shell cat rtl/files.f 2>/dev/null)
	$(VERILATOR) --binary --timing -Wno-fatal --top-module rtu_tb -Mdir $(@D) -f $(BENCH_LIST) -j 4 \
		> $(BENCH_DIR)/verilator.log 2>&1 || { tail -30 $(BENCH_DIR)/verilator.log; exit 1; }

bench-verilator: $(BENCH_DIR)/verilator/Vrtu_tb
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  test=$${run%%.*}; seed=$${run#$$test}; seed=$${seed#.}; \
	  log=$(BENCH_DIR)/verilator/$$run.log; \
	  start=$$(date +%s.%N); \
	  $< +test=$$test +seed=$${seed:-1} +period_ns=1.0 > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  printf 'bench %-16s %-11s %5.1f s\n' $$run "$$last" $$(echo "$$(date +%s.%N) - $$start" | bc); \
	  grep -h -E '^(FIGURE|TARGET)' $$log | sed 's/^/  /'; \
	  [ "$$last" = "BENCH PASS" ] || { grep -h '^ERROR' $$log | head -5; failed=1; }; \
	done; \
	exit $$failed

cases:
	python3 tests/gen_cases.py

# The lane's returned-ray assertion must fire on the fault that it is there for. A copy of the sources with
# the fault patch runs reset_pulse, and the target passes only where the simulator reports
# returned_ray_requests failing. The fault leaves every word right, so the bench's own checks pass.
ASSERT_BAD_DIR   := $(BENCH_DIR)/assert_bad
ASSERT_BAD_PATCH := tests/faults/returned_ray_waits.patch

bench-assert-bad: $(BENCH_DIR)/fakeram_256x64.v
	rm -rf $(ASSERT_BAD_DIR)
	mkdir -p $(ASSERT_BAD_DIR)
	cp -r rtl tb $(ASSERT_BAD_DIR)/
	patch -s -p1 -d $(ASSERT_BAD_DIR) < $(ASSERT_BAD_PATCH)
	{ echo +define+RTU_TB_LANE_PROBE; \
	  grep -v '^#' rtl/files.f | sed 's#^#$(ASSERT_BAD_DIR)/#'; \
	  echo $(ASSERT_BAD_DIR)/tb/models/fakeram7_64x256.sv; \
	  echo $(ASSERT_BAD_DIR)/tb/models/ICGx1_ASAP7_75t_L.sv; \
	  echo $(BENCH_DIR)/fakeram_256x64.v; \
	  echo $(ASSERT_BAD_DIR)/tb/rtu_tb.sv; } > $(ASSERT_BAD_DIR)/bench.f
	@{ $(call sim_run,$(ASSERT_BAD_DIR)/bench.f,rtu_tb,1,+test=reset_pulse +seed=1 +period_ns=1.0) \
		> $(ASSERT_BAD_DIR)/sim.log 2>&1; status=$$?; }; \
	echo "bench reset_pulse with the fault: $$(tail -1 $(ASSERT_BAD_DIR)/sim.log), exit $$status"; \
	$(call sim_failed_assertions,$(ASSERT_BAD_DIR)/sim.log) | sed 's/\.g_lane\[[0-9]*\]\./.g_lane[*]./' \
		| sort | uniq -c | sed 's/^ */  failed /'; \
	test $$status -eq 1 && $(call sim_failed_assertions,$(ASSERT_BAD_DIR)/sim.log) | grep -q '\.returned_ray_requests$$'

FORCE:
