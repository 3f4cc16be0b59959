# Proofs for the mutants that the bench lets through, and the broken inputs that each proof must refute

FORMAL_DIR   := $(abspath $(BUILD))/formal
FORMAL_SRC   := $(CURDIR)/tests/formal
SBY          ?= sby
YOSYS        ?= yosys
YOSYS_ABC    ?= yosys-abc
PROOF_LIMIT  ?= 300

.PHONY: mutant-proofs mutant-proofs-bad mutant-bench-bad \
        proof-reset-copies proof-park-valid-step proof-compare-nan proof-fmul-nan \
        bad-reset-copies bad-park-valid-step bad-compare-nan bad-fmul-nan

# mutant-bench-bad is the bench's own demonstration for mutant 27 (26 up to release 1.1)
mutant-proofs: proof-reset-copies proof-park-valid-step proof-compare-nan proof-fmul-nan

mutant-proofs-bad: bad-reset-copies bad-park-valid-step bad-compare-nan bad-fmul-nan

# $(call formal_copy,DIR,FILES,PATCH): fresh DIR with a copy of FILES, and PATCH applied if given
formal_copy = rm -rf $(1) && mkdir -p $(1)/rtl && cp $(2) $(1)/rtl/ \
	$(if $(3),&& patch -s -p1 -d $(1) < $(3))

# $(call formal_sby,DIR,TEMPLATE,SED): fill the template, run it in DIR with a time limit, keep the wall time
formal_sby = sed -e 's|@ROOT@|$(CURDIR)|g' -e 's|@WORK@|$(1)|g' $(3) $(FORMAL_SRC)/$(2) > $(1)/proof.sby && \
	start=$$(date +%s.%N); \
	( cd $(1) && timeout $(PROOF_LIMIT) $(SBY) -f proof.sby > sby.log 2>&1 ); status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc)

# sby: exit 0 is a full proof, exit 2 a failed assertion; anything else (error, time-out, unknown) fails both
formal_pass = grep -h 'summary: \(successful\|engine\)' $(1)/proof/logfile.txt | sed 's/.*summary: /  /'; \
	printf '%s: exit %s, %.1f s\n' $(2) $$status $$seconds; test $$status -eq 0
formal_refuted = { grep -m1 'counterexample trace \[basecase\]' $(1)/proof/logfile.txt; \
	  grep -m1 'failed assertion' $(1)/proof/logfile.txt; } | sed -e 's/.*summary: */  /' -e 's/ at .*formal\// at /'; \
	printf '%s: exit %s, %.1f s\n' $(2) $$status $$seconds; \
	test $$status -eq 2 && grep -q 'counterexample trace \[basecase\]' $(1)/proof/logfile.txt

# 110 (108 up to release 1.1), first half: the reset copies agree from the first edge that samples rst_n low
proof-reset-copies:
	@$(call formal_copy,$(FORMAL_DIR)/reset_copies,rtl/rtu_reset.sv,)
	@$(call formal_sby,$(FORMAL_DIR)/reset_copies,reset_copies.sby,); \
	$(call formal_pass,$(FORMAL_DIR)/reset_copies,$@)

bad-reset-copies:
	@$(call formal_copy,$(FORMAL_DIR)/reset_copies_bad,rtl/rtu_reset.sv,$(FORMAL_SRC)/bad/reset_copy_from_pin.patch)
	@$(call formal_sby,$(FORMAL_DIR)/reset_copies_bad,reset_copies.sby,); \
	$(call formal_refuted,$(FORMAL_DIR)/reset_copies_bad,$@)

# 110, second half: one step of lane 2 and the scheduler, design against mutant, from any common state.
# The miter goes to the prover as an AIG whose one output is high where any output or next state differs.
PARK_VALID_RTL := rtl/rtu_pkg.sv rtl/rtu_clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.sv rtl/rtu_fifo.sv \
                  rtl/rtu_round_robin.sv rtl/rtu_fadd.sv rtl/rtu_fmul.sv rtl/rtu_fcmp.sv rtl/rtu_park_queue.sv rtl/rtu_context_store.sv \
                  rtl/rtu_lane.sv rtl/rtu_sched.sv

# $(call park_valid_step,DIR,DEFINES,VERDICT)
park_valid_step = $(call formal_copy,$(1),rtl/rtu_park_queue.sv rtl/rtu_lane.sv,$(FORMAL_SRC)/mutants/park_valid_in_reset.patch) && \
	sed -i -e 's/\brtu_park_queue\b/rtu_park_queue_mutant/' -e 's/\brtu_lane\b/rtu_lane_mutant/' $(1)/rtl/*.sv && \
	sed -e 's/\bmodule park_valid_scope\b/module park_valid_scope_mutant/' -e 's/^  rtu_lane u_lane/  rtu_lane_mutant u_lane/' \
		$(FORMAL_SRC)/park_valid_scope.sv > $(1)/scope_mutant.sv && \
	grep -q '^  rtu_park_queue_mutant ' $(1)/rtl/rtu_lane.sv && \
	grep -q '^  rtu_lane_mutant u_lane' $(1)/scope_mutant.sv && \
	echo "read_slang $(2) $(addprefix $(CURDIR)/,$(PARK_VALID_RTL)) rtl/rtu_park_queue.sv rtl/rtu_lane.sv \
		$(FORMAL_SRC)/park_valid_scope.sv scope_mutant.sv --ignore-assertions \
		--top park_valid_scope --top park_valid_scope_mutant" > $(1)/read.ys && \
	start=$$(date +%s.%N); \
	( cd $(1) && timeout $(PROOF_LIMIT) $(YOSYS) -q -l yosys.log $(FORMAL_SRC)/park_valid_step.ys > /dev/null 2>&1 && \
	  timeout $(PROOF_LIMIT) $(YOSYS_ABC) -c "read_aiger miter.aig; print_stats; iprove; write_cex -n cex.txt" \
		> prover.log 2>&1 ); status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep -h 'and =\|SATISFIABLE' $(1)/prover.log | sed -e 's/\x1b\[[0-9;]*m//g' -e 's/^/  /'; \
	printf '%s: exit %s, %.1f s\n' $@ $$status $$seconds; \
	test $$status -eq 0 && grep -q '^$(3) ' $(1)/prover.log

proof-park-valid-step:
	@$(call park_valid_step,$(FORMAL_DIR)/park_valid_step,,UNSATISFIABLE)

# The same step with the lane and the scheduler on separate resets, which the first half rules out
bad-park-valid-step:
	@$(call park_valid_step,$(FORMAL_DIR)/park_valid_step_bad,-D SEPARATE_RESETS,SATISFIABLE)
	@awk '/^input/ && ($$4 == "in_rst" || $$4 == "in_sched_rst") { name[$$2] = $$4 } \
	      END { while ((getline line < "$(FORMAL_DIR)/park_valid_step_bad/cex.txt") > 0) \
	              if (split(line, part, /[@=]/) == 3) { index_of = substr(part[1], 3) + 0; \
	                if (index_of in name) print "  counterexample: " name[index_of] " = " part[3] } }' \
		$(FORMAL_DIR)/park_valid_step_bad/miter.map

# 98, compare: the stuck NaN test changes lt only for a negative NaN a against an ordered b
# $(call compare_copy,DIR)
compare_copy = $(call formal_copy,$(1),rtl/rtu_fcmp.sv,$(FORMAL_SRC)/mutants/compare_nan_exponent.patch) && \
	sed 's/\brtu_fcmp\b/rtu_fcmp_mutant/' $(1)/rtl/rtu_fcmp.sv > $(1)/rtl/rtu_fcmp_mutant.sv && \
	grep -q '^module rtu_fcmp_mutant' $(1)/rtl/rtu_fcmp_mutant.sv

proof-compare-nan:
	@$(call compare_copy,$(FORMAL_DIR)/compare_nan)
	@$(call formal_sby,$(FORMAL_DIR)/compare_nan,compare_nan.sby,-e 's|@DEFINES@||'); \
	$(call formal_pass,$(FORMAL_DIR)/compare_nan,$@)

# Without the exception the mutant must show its difference
bad-compare-nan:
	@$(call compare_copy,$(FORMAL_DIR)/compare_nan_bad)
	@$(call formal_sby,$(FORMAL_DIR)/compare_nan_bad,compare_nan.sby,-e 's|@DEFINES@|-D NO_EXCEPTION|'); \
	$(call formal_refuted,$(FORMAL_DIR)/compare_nan_bad,$@)

# 98, multiplier: from the first reset on, the product register never holds a negative NaN
proof-fmul-nan:
	@$(call formal_copy,$(FORMAL_DIR)/fmul_nan,rtl/rtu_fmul.sv,)
	@$(call formal_sby,$(FORMAL_DIR)/fmul_nan,fmul_nan_sign.sby,); \
	$(call formal_pass,$(FORMAL_DIR)/fmul_nan,$@)

bad-fmul-nan:
	@$(call formal_copy,$(FORMAL_DIR)/fmul_nan_bad,rtl/rtu_fmul.sv,$(FORMAL_SRC)/bad/fmul_signed_nan.patch)
	@$(call formal_sby,$(FORMAL_DIR)/fmul_nan_bad,fmul_nan_sign.sby,); \
	$(call formal_refuted,$(FORMAL_DIR)/fmul_nan_bad,$@)

# 27: push_burst on a copy of the sources with pending bit 3 of entry 5 of lane 3 stuck at 0. The target
# passes only where the bench fails on the park order check.
MUTANT_BENCH_DIR := $(FORMAL_DIR)/bench_pending_bit

mutant-bench-bad: $(BENCH_DIR)/fakeram_256x64.v
	@rm -rf $(MUTANT_BENCH_DIR) && mkdir -p $(MUTANT_BENCH_DIR)
	@cp -r rtl tb $(MUTANT_BENCH_DIR)/
	@patch -s -p1 -d $(MUTANT_BENCH_DIR) < $(FORMAL_SRC)/mutants/pending_bit_stuck.patch
	@{ echo +define+RTU_TB_LANE_PROBE; \
	  grep -v '^#' rtl/files.f | sed 's#^#$(MUTANT_BENCH_DIR)/#'; \
	  echo $(MUTANT_BENCH_DIR)/tb/models/fakeram7_64x256.sv; \
	  echo $(MUTANT_BENCH_DIR)/tb/models/ICGx1_ASAP7_75t_L.sv; \
	  echo $(BENCH_DIR)/fakeram_256x64.v; \
	  echo $(MUTANT_BENCH_DIR)/tb/rtu_tb.sv; } > $(MUTANT_BENCH_DIR)/bench.f
	@start=$$(date +%s.%N); \
	$(call sim_run,$(MUTANT_BENCH_DIR)/bench.f,rtu_tb,1,+test=push_burst +seed=1 +period_ns=1.0) \
		> $(MUTANT_BENCH_DIR)/sim.log 2>&1; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep -m1 '^ERROR' $(MUTANT_BENCH_DIR)/sim.log | sed 's/^/  /'; \
	printf 'push_burst with the stuck bit: %s, %.1f s\n' "$$(tail -1 $(MUTANT_BENCH_DIR)/sim.log)" $$seconds; \
	tail -1 $(MUTANT_BENCH_DIR)/sim.log | grep -qx 'BENCH FAIL' && \
	grep -q '^ERROR.*lane 3 gave a park with .* not yet written' $(MUTANT_BENCH_DIR)/sim.log
