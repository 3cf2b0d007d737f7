# Our line SRAM model against the kit's, side by side on the same random
# accesses, and the top's bench on the kit's model. Included by the root
# Makefile, whose BUILD, THREADS, KIT_LIBS, KIT_MODELS, BENCH_MODELS and
# RTL_SIM it uses.

SRAM_MODEL_DIR ?= $(BUILD)/sram_model
SRAM_MODEL_SEEDS := 1 2 3 4
SRAM_MODEL_ACCESSES := 100000
SRAM_MODEL_CASE_SEED := 1
SRAM_MODEL_TIME_LIMIT := 120
SRAM_KIT_WRAPPER := $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
SRAM_KIT_CORE := $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SRAM_MODEL_OURS := tb/dof_sram_model.sv
SRAM_MODEL_SOURCES := tb/sram_model_check_tb.sv model/dof_model.sv tb/dof_stimulus.sv $(SRAM_MODEL_OURS)
VERILATOR ?= verilator
VERILATOR_OPTIONS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-assign 0 --x-initial 0 -j $(THREADS)

define sram_model_tools
	@for tool in $(firstword $(call RTL_SIM)) $(VERILATOR); do \
	  command -v $$tool > /dev/null || { echo "$@: $$tool not found"; exit 1; }; \
	done
endef

# Both models have the kit's module name, so the kit's goes in as a renamed
# copy. The kit's files set no timescale and take the 1 ns unit of the
# files before them. Our model needs the package dof_stored_bit of
# tb/dof_stimulus.sv.
define sram_model_inputs
	@for file in $(SRAM_KIT_WRAPPER) $(SRAM_KIT_CORE) $(SRAM_MODEL_SOURCES); do \
	  [ -f $$file ] || { echo "$@: $$file missing"; exit 1; }; \
	done
	$(sram_model_tools)
	@mkdir -p $(SRAM_MODEL_DIR)
	@sed 's/^module RM_IHPSG13_1P_256x48_c2_bm_bist (/module kit_RM_IHPSG13_1P_256x48_c2_bm_bist (/' \
	  $(SRAM_KIT_WRAPPER) > $(SRAM_MODEL_DIR)/kit_sram.v
	@grep -q '^module kit_RM_IHPSG13_1P_256x48_c2_bm_bist (' $(SRAM_MODEL_DIR)/kit_sram.v \
	  || { echo "$@: no module RM_IHPSG13_1P_256x48_c2_bm_bist to rename in $(SRAM_KIT_WRAPPER)"; exit 1; }
endef

# $(call sram_model_files,OUR_MODEL) prints the files list
sram_model_files = printf '%s\n' tb/sram_model_check_tb.sv model/dof_model.sv tb/dof_stimulus.sv $(1) \
  $(SRAM_MODEL_DIR)/kit_sram.v $(SRAM_KIT_CORE)

# $(call sram_model_verdict,LOG,STATUS): the bench's count line, or why it failed
define sram_model_verdict
if [ $(2) -eq 124 ]; then echo "FAILED, no result within $(SRAM_MODEL_TIME_LIMIT) s"; \
elif grep -q '^SRAM MODEL PASS' $(1) && ! grep -Eq '^(MISMATCH|SRAM MODEL FAIL)' $(1); then \
  sed -n 's/^SRAM MODEL PASS: //p' $(1); \
else echo "FAILED, $$(grep -m 1 -E '^(MISMATCH|SRAM MODEL FAIL)' $(1) || echo 'no verdict line')"; fi
endef

.PHONY: sram-model-check sram-model-check-cases bench-kit-sram bench-kit-sram-cases

# Each seed runs in four states in the simulator, with the kit's timing
# branch and its checks, and in two states in Verilator, with the kit's
# functional branch.
sram-model-check:
	$(sram_model_inputs)
	@rm -rf $(SRAM_MODEL_DIR)/runs $(SRAM_MODEL_DIR)/verilator
	@mkdir -p $(SRAM_MODEL_DIR)/runs
	@$(call sram_model_files,$(SRAM_MODEL_OURS)) > $(SRAM_MODEL_DIR)/files.f
	@start=$$(date +%s); rm -f $(SRAM_MODEL_DIR)/report.txt; \
	for seed in $(SRAM_MODEL_SEEDS); do \
	  log=$(SRAM_MODEL_DIR)/runs/sim_seed$$seed.log; \
	  timeout $(SRAM_MODEL_TIME_LIMIT) $(call RTL_SIM,$(SRAM_MODEL_DIR)/files.f,sram_model_check_tb,$$seed,+seed=$$seed +accesses=$(SRAM_MODEL_ACCESSES)) \
	    > $$log 2>&1; status=$$?; \
	  printf '%-18s %s\n' sim_seed$$seed "$$($(call sram_model_verdict,$$log,$$status))" >> $(SRAM_MODEL_DIR)/report.txt; \
	done; \
	if timeout $(SRAM_MODEL_TIME_LIMIT) $(VERILATOR) $(VERILATOR_OPTIONS) -DFUNCTIONAL --Mdir $(SRAM_MODEL_DIR)/verilator \
	    --top-module sram_model_check_tb -o bench -f $(SRAM_MODEL_DIR)/files.f > $(SRAM_MODEL_DIR)/verilator_build.log 2>&1; then \
	  for seed in $(SRAM_MODEL_SEEDS); do \
	    log=$(SRAM_MODEL_DIR)/runs/verilator_seed$$seed.log; \
	    timeout $(SRAM_MODEL_TIME_LIMIT) $(SRAM_MODEL_DIR)/verilator/bench +seed=$$seed +accesses=$(SRAM_MODEL_ACCESSES) > $$log 2>&1; status=$$?; \
	    printf '%-18s %s\n' verilator_seed$$seed "$$($(call sram_model_verdict,$$log,$$status))" >> $(SRAM_MODEL_DIR)/report.txt; \
	  done; \
	else \
	  printf '%-18s %s\n' verilator "FAILED, the build failed, see $(SRAM_MODEL_DIR)/verilator_build.log" >> $(SRAM_MODEL_DIR)/report.txt; \
	fi; \
	cat $(SRAM_MODEL_DIR)/report.txt; \
	runs=$$(wc -l < $(SRAM_MODEL_DIR)/report.txt); failed=$$(grep -c ' FAILED' $(SRAM_MODEL_DIR)/report.txt); \
	reads=$$(sed -n 's/.* accesses, \([0-9]*\) read and .*/\1/p' $(SRAM_MODEL_DIR)/report.txt | awk '{ sum += $$1 } END { print sum + 0 }'); \
	if [ $$failed -eq 0 ] && [ $$runs -eq $$(( 2 * $(words $(SRAM_MODEL_SEEDS)) )) ]; then \
	  echo "sram model check: PASS, $$runs runs of $(SRAM_MODEL_ACCESSES) accesses (seeds $(SRAM_MODEL_SEEDS), simulator and Verilator), $$reads read words the same, $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "sram model check: FAIL, $$failed of $$runs runs failed, see $(SRAM_MODEL_DIR)/runs"; exit 1; \
	fi

# Bad inputs: a case sram_model_NAME.sed edits a copy of our model, and the
# check's run with seed $(SRAM_MODEL_CASE_SEED) must fail with a mismatch line
# and every line that the case expects. The cases sram_model_bench_NAME.sed
# are those of bench-kit-sram.
sram-model-check-cases:
	$(sram_model_inputs)
	@mkdir -p $(SRAM_MODEL_DIR)/cases
	@failed=0; total=0; \
	for case in tests/cases/sram_model_*.sed; do \
	  [ -e $$case ] || continue; \
	  case $$case in */sram_model_bench_*) continue;; esac; \
	  total=$$((total + 1)); name=$$(basename $$case .sed); dir=$(SRAM_MODEL_DIR)/cases/$$name; mkdir -p $$dir; \
	  edited=$$dir/dof_sram_model.sv; log=$$dir/run.log; \
	  sed -f $$case $(SRAM_MODEL_OURS) > $$edited || { echo "$$name: the edit failed"; failed=$$((failed + 1)); continue; }; \
	  if cmp -s $(SRAM_MODEL_OURS) $$edited; then echo "$$name: the edit changed nothing"; failed=$$((failed + 1)); continue; fi; \
	  $(call sram_model_files,$$edited) > $$dir/files.f; \
	  timeout $(SRAM_MODEL_TIME_LIMIT) $(call RTL_SIM,$$dir/files.f,sram_model_check_tb,$(SRAM_MODEL_CASE_SEED),+seed=$(SRAM_MODEL_CASE_SEED) +accesses=$(SRAM_MODEL_ACCESSES)) \
	    > $$log 2>&1; status=$$?; \
	  missing=$$(sed -n 's/^# expect: //p' $$case | while read -r line; do grep -Eq -- "$$line" $$log || echo "$$line"; done); \
	  if [ $$status -eq 124 ]; then echo "$$name: no result within $(SRAM_MODEL_TIME_LIMIT) s"; failed=$$((failed + 1)); \
	  elif grep -q '^SRAM MODEL PASS' $$log; then echo "$$name: the check passed a bad model"; failed=$$((failed + 1)); \
	  elif ! grep -q '^MISMATCH at ' $$log; then echo "$$name: failed without a mismatch line, see $$log"; failed=$$((failed + 1)); \
	  elif ! grep -q '^# expect: ' $$case; then echo "$$name: the case expects nothing"; failed=$$((failed + 1)); \
	  elif [ -n "$$missing" ]; then echo "$$name: failed without '$$missing', see $$log"; failed=$$((failed + 1)); \
	  else echo "$$name: rejected, $$(grep -m 1 '^MISMATCH at ' $$log | sed 's/, after .*:/:/')"; fi; \
	done; \
	echo "sram model check cases: $$((total - failed)) of $$total bad models rejected as expected"; \
	[ $$failed -eq 0 ] && [ $$total -gt 0 ]

# The top's bench on the kit's model. Each of the other ten runs holds a
# stored-bit case, which only our model can make, and the bench has no
# switch to leave them out. So the two runs without one go on the kit's
# functional model and on ours, in the simulator and in Verilator, and
# must pass and print the same lines.
BENCH_KIT_DIR ?= $(SRAM_MODEL_DIR)/bench
BENCH_KIT_CASE_DIR ?= $(SRAM_MODEL_DIR)/bench_cases
BENCH_KIT_TESTS := workload reset_apb_handover
BENCH_KIT_SIMULATORS := sim verilator
BENCH_KIT_OURS := tb/dof_sram_model.sv
BENCH_KIT_TIME_LIMIT := 600
BENCH_KIT_SEED := 1
BENCH_KIT_RTL = $(shell python3 -c 'import json; design = json.load(open("design.json")); print(" ".join(design["files"] + design["bench"]["files"]))')
BENCH_KIT_OWN_MODELS = $(patsubst tb/dof_sram_model.sv,$(BENCH_KIT_OURS),$(BENCH_MODELS))

bench-kit-sram:
	@for file in $(KIT_MODELS) $(BENCH_KIT_OWN_MODELS) $(BENCH_KIT_RTL); do \
	  [ -f $$file ] || { echo "$@: $$file missing"; exit 1; }; \
	done
	$(sram_model_tools)
	@rm -rf $(BENCH_KIT_DIR)
	@mkdir -p $(BENCH_KIT_DIR)/runs
	@{ echo +define+FUNCTIONAL; printf '%s\n' $(KIT_MODELS) $(BENCH_KIT_RTL); } > $(BENCH_KIT_DIR)/kit.f
	@printf '%s\n' $(BENCH_KIT_OWN_MODELS) $(BENCH_KIT_RTL) > $(BENCH_KIT_DIR)/ours.f
	@python3 -c 'import json, sys; runs = json.load(open("design.json"))["bench"]["plusargs"]; \
	  chosen = [run for run in runs if run.split()[0][len("+test="):] in sys.argv[1:]]; \
	  print("\n".join(chosen)); sys.exit(len(chosen) != len(sys.argv) - 1)' $(BENCH_KIT_TESTS) > $(BENCH_KIT_DIR)/runs.txt \
	  || { echo "$@: design.json does not hold the runs $(BENCH_KIT_TESTS)"; exit 1; }
	@for model in $(if $(filter verilator,$(BENCH_KIT_SIMULATORS)),kit ours); do \
	  echo "$@: Verilator build of the bench with $$model.f"; \
	  timeout $(BENCH_KIT_TIME_LIMIT) $(VERILATOR) $(VERILATOR_OPTIONS) --Mdir $(BENCH_KIT_DIR)/verilator_$$model \
	    --top-module sylhet_dof_tb -o bench -f $(BENCH_KIT_DIR)/$$model.f > $(BENCH_KIT_DIR)/verilator_$$model.log 2>&1 \
	    || { tail -20 $(BENCH_KIT_DIR)/verilator_$$model.log; echo "$@: the Verilator build with $$model.f failed"; exit 1; }; \
	done
	@failed=0; runs=0; \
	while read -r plusargs; do \
	  test=$$(echo $$plusargs | sed 's/^+test=\([a-z_]*\).*/\1/'); \
	  for model in kit ours; do \
	    for simulator in $(BENCH_KIT_SIMULATORS); do \
	      log=$(BENCH_KIT_DIR)/runs/$${simulator}_$${test}_$$model.log; \
	      if [ $$simulator = sim ]; then \
	        timeout $(BENCH_KIT_TIME_LIMIT) $(call RTL_SIM,$(BENCH_KIT_DIR)/$$model.f,sylhet_dof_tb,$(BENCH_KIT_SEED),$$plusargs) \
	          < /dev/null > $$log 2>&1 & \
	      else \
	        timeout $(BENCH_KIT_TIME_LIMIT) $(BENCH_KIT_DIR)/verilator_$$model/bench +verilator+seed+$(BENCH_KIT_SEED) $$plusargs \
	          < /dev/null > $$log 2>&1 & \
	      fi; \
	    done; \
	    wait; \
	  done; \
	  for simulator in $(BENCH_KIT_SIMULATORS); do \
	    runs=$$((runs + 1)); lines=$(BENCH_KIT_DIR)/runs/$${simulator}_$${test}; \
	    for model in kit ours; do \
	      grep -E "^($$test: |FIGURE |BENCH |ERROR at )" $${lines}_$$model.log > $${lines}_$$model.lines; \
	    done; \
	    if [ "$$(tail -1 $${lines}_kit.lines)" != "BENCH PASS" ] || grep -Eq '^(BENCH FAIL|ERROR at)' $${lines}_kit.lines; then \
	      echo "$$simulator $$test: FAILED on the kit's model, see $${lines}_kit.log"; failed=$$((failed + 1)); \
	    elif ! cmp -s $${lines}_kit.lines $${lines}_ours.lines; then \
	      echo "$$simulator $$test: FAILED, the lines differ from those on our model, see $${lines}_ours.lines"; failed=$$((failed + 1)); \
	    else \
	      echo "$$simulator $$test: BENCH PASS on the kit's model, $$(wc -l < $${lines}_kit.lines) lines as on ours ($$(grep "^$$test: .* checked" $${lines}_kit.lines))"; \
	    fi; \
	  done; \
	done < $(BENCH_KIT_DIR)/runs.txt; \
	if [ $$failed -eq 0 ] && [ $$runs -eq $$(( $(words $(BENCH_KIT_TESTS)) * $(words $(BENCH_KIT_SIMULATORS)) )) ]; then \
	  echo "bench on the kit's SRAM model: PASS, $$runs runs ($(BENCH_KIT_TESTS) in $(BENCH_KIT_SIMULATORS))"; \
	else echo "bench on the kit's SRAM model: FAIL, $$failed of $$runs runs"; exit 1; fi

# Bad inputs: a case sram_model_bench_NAME.sed edits a copy of our model,
# and bench-kit-sram on it, in the simulator alone, must fail with every
# line that the case expects.
bench-kit-sram-cases:
	@mkdir -p $(BENCH_KIT_CASE_DIR)
	@failed=0; total=0; \
	for case in tests/cases/sram_model_bench_*.sed; do \
	  [ -e $$case ] || continue; \
	  total=$$((total + 1)); name=$$(basename $$case .sed); dir=$(BENCH_KIT_CASE_DIR)/$$name; mkdir -p $$dir; \
	  edited=$$dir/dof_sram_model.sv; log=$$dir/make.log; \
	  sed -f $$case tb/dof_sram_model.sv > $$edited || { echo "$$name: the edit failed"; failed=$$((failed + 1)); continue; }; \
	  if cmp -s tb/dof_sram_model.sv $$edited; then echo "$$name: the edit changed nothing"; failed=$$((failed + 1)); continue; fi; \
	  $(MAKE) --no-print-directory bench-kit-sram BENCH_KIT_DIR=$$dir/run BENCH_KIT_OURS=$$edited BENCH_KIT_SIMULATORS=sim \
	    > $$log 2>&1; status=$$?; \
	  missing=$$(sed -n 's/^# expect: //p' $$case | while read -r line; do grep -Eq -- "$$line" $$log || echo "$$line"; done); \
	  if [ $$status -eq 0 ]; then echo "$$name: bench-kit-sram passed a bad model"; failed=$$((failed + 1)); \
	  elif ! grep -q '^# expect: ' $$case; then echo "$$name: the case expects nothing"; failed=$$((failed + 1)); \
	  elif [ -n "$$missing" ]; then echo "$$name: failed without '$$missing', see $$log"; failed=$$((failed + 1)); \
	  else echo "$$name: rejected, $$(grep '^bench on the kit' $$log)"; fi; \
	done; \
	echo "bench-kit-sram cases: $$((total - failed)) of $$total bad models rejected as expected"; \
	[ $$failed -eq 0 ] && [ $$total -gt 0 ]
