# Self-test runs of the top with a faulty SRAM model in each of the nine
# line SRAM positions. Included by the root Makefile, whose BUILD,
# KIT_MODELS and RTL_SIM it uses.

MBIST_FAULT_DIR ?= $(BUILD)/mbist_faults
MBIST_FAULT_JOBS ?= 2
MBIST_FAULT_TIME_LIMIT := 300
MBIST_FAULT_SRAMS := 0 1 2 3 4 5 6 7 8

# The fault model takes the place of the kit's SRAM model files.
MBIST_FAULT_FILES = $(filter-out %/RM_IHPSG13_1P_256x48_c2_bm_bist.v %/RM_IHPSG13_1P_core_behavioral_bm_bist.v,$(KIT_MODELS)) \
  tb/dof_sram_fault_model.sv \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  tb/mbist_fault_tb.sv

# Fault parameters by position: a cell's address, a victim word with both
# neighbours, a bit, the word that the cell's address also reaches (one
# address bit wrong), and two bits of one word whose numbers first differ
# in bit 0, 1, 2, 3, 4, 5, 0, 1 and 2, so that every background from 1 to
# 6 is needed once.
MBIST_FAULT_CELLS := 0 37 70 101 128 159 190 223 255
MBIST_FAULT_VICTIMS := 1 37 70 101 128 159 190 223 254
MBIST_FAULT_BITS := 0 7 13 22 29 35 41 46 47
MBIST_FAULT_ALIASES := 1 39 66 109 144 191 254 95 254
MBIST_FAULT_PAIRS := 0,1 5,7 9,13 16,24 20,36 47,15 46,47 30,28 33,37
MBIST_FAULT_RETENTION := 2000

# one line a run: name and plusargs
define mbist_fault_runs
	echo "good"; \
	echo "off +fault=stuck1 +fault_sram=4 +fault_bit=47 +fault_off"; \
	for sram in $(MBIST_FAULT_SRAMS); do \
	  set -- $(MBIST_FAULT_CELLS); shift $$sram; cell=$$1; \
	  set -- $(MBIST_FAULT_VICTIMS); shift $$sram; victim=$$1; \
	  set -- $(MBIST_FAULT_BITS); shift $$sram; bit=$$1; \
	  set -- $(MBIST_FAULT_ALIASES); shift $$sram; alias=$$1; \
	  set -- $(MBIST_FAULT_PAIRS); shift $$sram; pair=$$1; \
	  rise=$$((sram % 2)); level=$$((sram / 2 % 2)); \
	  at="+fault_sram=$$sram"; \
	  echo "s$$sram.stuck0_46 $$at +fault=stuck0 +fault_bit=46"; \
	  echo "s$$sram.stuck0_47 $$at +fault=stuck0 +fault_bit=47"; \
	  echo "s$$sram.stuck1_46 $$at +fault=stuck1 +fault_bit=46"; \
	  echo "s$$sram.stuck1_47 $$at +fault=stuck1 +fault_bit=47"; \
	  echo "s$$sram.stuck0 $$at +fault=stuck0 +fault_bit=$$bit"; \
	  echo "s$$sram.stuck1 $$at +fault=stuck1 +fault_bit=$$(( (bit + 17) % 46 ))"; \
	  echo "s$$sram.rise $$at +fault=rise +fault_address=$$cell +fault_bit=$$bit"; \
	  echo "s$$sram.fall $$at +fault=fall +fault_address=$$cell +fault_bit=$$((47 - bit))"; \
	  echo "s$$sram.alias $$at +fault=alias +fault_address=$$cell +fault_victim=$$alias"; \
	  echo "s$$sram.no_word $$at +fault=no_word +fault_address=$$cell"; \
	  for side in below above; do \
	    if [ $$side = below ]; then aggressor=$$((victim - 1)); else aggressor=$$((victim + 1)); fi; \
	    pair_at="$$at +fault_address=$$aggressor +fault_victim=$$victim +fault_bit=$$bit"; \
	    echo "s$$sram.invert_$$side $$pair_at +fault=invert +fault_rise=$$rise"; \
	    echo "s$$sram.idempotent_$$side $$pair_at +fault=idempotent +fault_rise=$$rise +fault_value=$$level"; \
	    echo "s$$sram.state_$$side $$pair_at +fault=state +fault_state=$$level +fault_value=$$rise"; \
	  done; \
	  echo "s$$sram.bits $$at +fault=bits +fault_address=$$cell +fault_bit=$${pair%,*} +fault_victim_bit=$${pair#*,}" \
	    "+fault_state=$$rise +fault_value=$$rise"; \
	  echo "s$$sram.retention $$at +fault=retention +fault_address=$$cell +fault_bit=$$bit" \
	    "+fault_clocks=$(MBIST_FAULT_RETENTION)"; \
	done
endef

# Verdict of a run's log: a run without a result line or the bench's PASS
# fails, and a run of a fault that March C- does not cover passes either way.
define mbist_fault_verdict
	if ! grep -q '^result: ' $(1); then echo "no result"; \
	elif ! grep -q '^MBIST FAULT PASS' $(1); then echo "FAILED, $$(grep -m 1 '^ERROR' $(1))"; \
	elif grep -q '^expected: not covered' $(1); then \
	  echo "not covered, $$(sed -n 's/^verdict: not covered by March C-, //p' $(1))"; \
	elif grep -q '^expected: pass' $(1); then echo "pass"; \
	else sed -n 's/^result: fail, .*fail flags [01]*, \(sram [0-9]* address [0-9]*\) \(element [0-9]*\) \(background [0-9]*\) .*/found, \1 (\2, \3)/p' $(1); fi
endef

.PHONY: mbist-faults mbist-faults-cases

mbist-faults:
	@rm -rf $(MBIST_FAULT_DIR)/runs
	@mkdir -p $(MBIST_FAULT_DIR)/runs
	@printf '%s\n' $(MBIST_FAULT_FILES) > $(MBIST_FAULT_DIR)/files.f
	@{ $(mbist_fault_runs); } > $(MBIST_FAULT_DIR)/runs.txt
	@echo "mbist faults: $$(wc -l < $(MBIST_FAULT_DIR)/runs.txt) runs, $(MBIST_FAULT_JOBS) at a time"
	@start=$$(date +%s); \
	xargs -P $(MBIST_FAULT_JOBS) -L 1 sh -c 'log=$(MBIST_FAULT_DIR)/runs/$$1.log; shift; \
	  timeout $(MBIST_FAULT_TIME_LIMIT) $(call RTL_SIM,$(MBIST_FAULT_DIR)/files.f,mbist_fault_tb,1,"$$@") > $$log 2>&1 || true' sh \
	  < $(MBIST_FAULT_DIR)/runs.txt; \
	echo "mbist faults: runs took $$(( $$(date +%s) - start )) s"
	@while read -r name plusargs; do \
	  log=$(MBIST_FAULT_DIR)/runs/$$name.log; \
	  printf '%-24s %s\n' $$name "$$($(call mbist_fault_verdict,$$log))"; \
	done < $(MBIST_FAULT_DIR)/runs.txt > $(MBIST_FAULT_DIR)/report.txt; \
	cat $(MBIST_FAULT_DIR)/report.txt; \
	echo "mbist faults by class:"; \
	awk '{ class = $$1; sub(/^s[0-9]+[.]/, "", class); verdict = $$0; sub(/^[^ ]+ +/, "", verdict); sub(/, (sram|ERROR).*/, "", verdict); \
	  runs[class " " verdict]++ } END { for (key in runs) print key ": " runs[key] }' $(MBIST_FAULT_DIR)/report.txt | sort; \
	failed=$$(grep -Ec '^[^ ]+ +(no result|FAILED)' $(MBIST_FAULT_DIR)/report.txt); \
	total=$$(wc -l < $(MBIST_FAULT_DIR)/report.txt); \
	echo "mbist faults: $$((total - failed)) of $$total runs as predicted, retention listed as not covered"; \
	[ $$failed -eq 0 ] && [ $$total -gt 0 ]

# Bad inputs: a case mbist_fault_NAME.sed edits the bench or the fault
# model named by its '# file:' line, and the run of its '# run:' line must
# fail with every line that the case expects. The verdict is appended to
# the log, so that a case may expect it too.
mbist-faults-cases:
	@mkdir -p $(MBIST_FAULT_DIR)/cases
	@failed=0; total=0; \
	for case in tests/cases/mbist_fault_*.sed; do \
	  [ -e $$case ] || continue; \
	  total=$$((total + 1)); name=$$(basename $$case .sed); dir=$(MBIST_FAULT_DIR)/cases/$$name; mkdir -p $$dir; \
	  file=$$(sed -n 's/^# file: //p' $$case); plusargs=$$(sed -n 's/^# run: //p' $$case); \
	  edited=$$dir/$$(basename $$file); log=$$dir/run.log; \
	  sed -f $$case $$file > $$edited || { echo "$$name: the edit failed"; failed=$$((failed + 1)); continue; }; \
	  if cmp -s $$file $$edited; then echo "$$name: the edit changed nothing"; failed=$$((failed + 1)); continue; fi; \
	  printf '%s\n' $(MBIST_FAULT_FILES) | sed "s|^$$file$$|$$edited|" > $$dir/files.f; \
	  timeout $(MBIST_FAULT_TIME_LIMIT) $(call RTL_SIM,$$dir/files.f,mbist_fault_tb,1,$$plusargs) > $$log 2>&1; status=$$?; \
	  verdict=$$($(call mbist_fault_verdict,$$log)); echo "verdict: $$verdict" >> $$log; \
	  missing=$$(sed -n 's/^# expect: //p' $$case | while read -r line; do grep -Eq -- "$$line" $$log || echo "$$line"; done); \
	  if [ $$status -eq 124 ]; then echo "$$name: no result within $(MBIST_FAULT_TIME_LIMIT) s"; failed=$$((failed + 1)); \
	  elif ! echo "$$verdict" | grep -Eq '^(no result|FAILED)'; then echo "$$name: the run passed a bad input ($$verdict)"; failed=$$((failed + 1)); \
	  elif ! grep -q '^# expect: ' $$case; then echo "$$name: the case expects nothing"; failed=$$((failed + 1)); \
	  elif [ -n "$$missing" ]; then echo "$$name: failed without '$$missing', see $$log"; failed=$$((failed + 1)); \
	  else echo "$$name: rejected"; fi; \
	done; \
	echo "$$((total - failed)) of $$total bad inputs rejected as expected"; \
	[ $$failed -eq 0 ] && [ $$total -gt 0 ]
