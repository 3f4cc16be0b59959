# Tool bindings. Everything that names a tool or holds its options lives here.

SYNTH      ?= gatesyn
PNR        ?= laypnr
SIM        ?= poppy
EQUIV      ?= eqcheck
THREADS    ?= 8
SIM_THREADS ?= 4

# $(call sim_run,FILELIST,TOP,SEED,PLUSARGS)
sim_run = $(SIM) sim --threads $(SIM_THREADS) -f $(1) --top $(2) --seed $(3) $(4)

# $(call sim_failed_assertions,LOG): the scope of each failed assertion in a simulator log, one a line
sim_failed_assertions = grep -A1 'ProcAssertFail' $(1) | sed -n 's/.*Scope: //p'

# Versions, for the content stamps of the stages
synth_version = $(shell $(SYNTH) --version 2>&1 | head -1)
equiv_version = $(shell $(EQUIV) --version 2>&1 | head -1)

# $(call synth_run,FILELIST,OUT_DIR,LANES)
synth_run = $(SYNTH) --run-record $(2)/run.json tools/synth.tcl $(1) $(2) $(3) $(THREADS) > $(2)/synth.log 2>&1 \
	|| { tail -30 $(2)/synth.log; exit 1; }

# $(call equiv_reference,FILELIST,OUT_DIR,LANES): reference.v without the scan outputs, and libraries.txt
equiv_reference = $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(THREADS) reference > $(2)/reference.log 2>&1 \
	|| { tail -30 $(2)/reference.log; exit 1; }

# $(call equiv_run,WORK_DIR): the job and its inputs must lie in a real folder, inputs one level down
equiv_run = cd $(1) && $(EQUIV) --config job.yaml > equiv.log 2>&1 \
	|| { tail -30 equiv.log; exit 1; }

# $(call equiv_run_broken,WORK_DIR): succeeds only where the checker shows a difference (exit 1); a pass or no answer fails
equiv_run_broken = cd $(1) && { $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; }; \
	grep -m1 'Verdict' equiv.log; test $$status -eq 1

# $(call xcheck_run,FILELIST,LOG,TWO_STATE_SEED): four-state from unknown, or two-state random start of the DUT
xcheck_random = --two-state=random:
xcheck_run = $(SIM) sim -f $(1) --top rtu_xcheck_tb --seed 1 $(if $(3),$(3) --two-state-module rtu --two-state-no-assert) > $(2) 2>&1; \
	tail -3 $(2); tail -1 $(2) | grep -q 'XCHECK PASS'

# Every tool named above must be on PATH
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# $(call patch_synth_run,SOURCE,TOP,SDC,NETLIST): a small patch module mapped to the block's cells
patch_synth_run = $(SYNTH) tools/synth_patch.tcl $(1) $(2) $(3) $(4) > $(4:.v=.log) 2>&1 \
	|| { tail -30 $(4:.v=.log); exit 1; }
