# Power of scan shift and the memory self-test from gate-level runs of the final
# netlists, and the workload's as the calibration. Included by the root Makefile.

POWER_MODES_DIR ?= $(BUILD)/power_modes
POWER_LAYOUT ?= $(BUILD)
POWER_STA ?= sta -no_init -no_splash -threads $(THREADS) -exit
POWER_SIM_TIME_LIMIT := 600
POWER_TIME_LIMIT := 1200

# Every chain holds at most 1,000 flops (scan_chain_limit), so a fill of
# 1,000 cycles loads them all, and the window shifts one more full load.
POWER_SHIFT_FILL := 1000
POWER_SHIFT_WINDOW := 1000

# Shift data: random, or toggling, which flips every flop on every shift
# cycle as a bound for patterns with more transitions than random ones.
POWER_SHIFT_DATA ?= random
ifeq ($(filter $(POWER_SHIFT_DATA),random toggling),)
$(error POWER_SHIFT_DATA must be random or toggling)
endif
POWER_SELFTEST_BACKGROUNDS := 1

# The workload's check takes the activity of the sign-off runs of both
# levels, and must come within this share of the top's power_mw, in percent.
POWER_CHECK_TOP_RUN ?= $(BUILD)/signoff/sylhet_dof
POWER_CHECK_TILE_RUN ?= $(BUILD)/signoff/dof_tile
POWER_CHECK_TOLERANCE := 1.0

POWER_FILES = $(addprefix $(POWER_LAYOUT)/,sylhet_dof/final.v sylhet_dof/final.spef dof_tile/final.v dof_tile/final.spef)
POWER_INPUTS = POWER_TOP_NETLIST=$(POWER_LAYOUT)/sylhet_dof/final.v POWER_TOP_SPEF=$(POWER_LAYOUT)/sylhet_dof/final.spef \
  POWER_TILE_NETLIST=$(POWER_LAYOUT)/dof_tile/final.v POWER_TILE_SPEF=$(POWER_LAYOUT)/dof_tile/final.spef

define power_files_check
	@for file in $(POWER_FILES) $(KIT_MODELS); do \
	  [ -f $$file ] || { echo "$@: $$file missing"; exit 1; }; \
	done
	@mkdir -p $(POWER_MODES_DIR)
endef

# $(call power_sim,BENCH,NAME,PLUSARGS,RESULT): a gate-level run of both final
# netlists that writes NAME.vcd and must print its RESULT line
define power_sim
	@printf '%s\n' tb/$(1).sv $(POWER_LAYOUT)/sylhet_dof/final.v $(POWER_LAYOUT)/dof_tile/final.v $(KIT_MODELS) \
	  > $(POWER_MODES_DIR)/$(2).f
	@echo "$@: gate-level run $(1)"
	@rm -f $(POWER_MODES_DIR)/$(2).vcd
	@timeout $(POWER_SIM_TIME_LIMIT) $(call GATE_SIM,$(POWER_MODES_DIR)/$(2).f,$(1),$(SIM_SEED),\
	  +vcd=$(POWER_MODES_DIR)/$(2).vcd $(3)) > $(POWER_MODES_DIR)/$(2).sim.log 2>&1; status=$$?; \
	grep -E '^$(4)' $(POWER_MODES_DIR)/$(2).sim.log; \
	if [ $$status -ne 0 ] || ! grep -q '^$(4)' $(POWER_MODES_DIR)/$(2).sim.log; then \
	  tail -20 $(POWER_MODES_DIR)/$(2).sim.log; \
	  echo "$@: the run failed with status $$status, see $(POWER_MODES_DIR)/$(2).sim.log"; exit 1; fi
endef

# $(call power_run,NAME,TITLE,SETTINGS): the power script, logged in NAME.log
define power_run
	@echo "$@: power of $(1)"
	@POWER_RUN=$(1) POWER_TITLE="$(2)" POWER_WORK=$(POWER_MODES_DIR) $(POWER_INPUTS) $(3) \
	  timeout $(POWER_TIME_LIMIT) $(POWER_STA) flow/lib/activity_power.tcl > $(POWER_MODES_DIR)/$(1).log 2>&1; status=$$?; \
	grep -E '^(Error|activity power: (level|clock|.* total|[-+]))' $(POWER_MODES_DIR)/$(1).log; \
	if [ $$status -ne 0 ]; then echo "$@: the power run failed, see $(POWER_MODES_DIR)/$(1).log"; exit 1; fi
endef

.PHONY: power-scan-shift power-selftest power-workload-check power-modes-cases

power-scan-shift:
	$(power_files_check)
	$(call power_sim,scan_shift_power_tb,scan_shift,+fill=$(POWER_SHIFT_FILL) +window=$(POWER_SHIFT_WINDOW) \
	  $(if $(filter toggling,$(POWER_SHIFT_DATA)),+toggle),SCAN POWER)
	$(call power_run,scan_shift,scan shift at 25 MHz with $(POWER_SHIFT_DATA) data,\
	  POWER_VCD=$(POWER_MODES_DIR)/scan_shift.vcd POWER_SCOPE=scan_shift_power_tb/dut POWER_CLOCKS="clk 40.0 pclk 40.0")

power-selftest:
	$(power_files_check)
	$(call power_sim,mbist_power_tb,selftest,+backgrounds=$(POWER_SELFTEST_BACKGROUNDS),MBIST POWER)
	$(call power_run,selftest,memory self-test at 148.5 MHz,\
	  POWER_VCD=$(POWER_MODES_DIR)/selftest.vcd POWER_SCOPE=mbist_power_tb/dut POWER_CLOCKS="clk 6.734 pclk 20.0")

# The sign-off counts each tile at the activity of its own bench, which no
# run of the top gives, so the workload takes the sign-off's activity tables
# of both levels in place of a VCD.
power-workload-check:
	$(power_files_check)
	@for file in $(POWER_CHECK_TOP_RUN)/report.json $(POWER_CHECK_TOP_RUN)/activity/activity.tcl \
	    $(POWER_CHECK_TILE_RUN)/activity/activity.tcl; do \
	  [ -f $$file ] || { echo "$@: $$file missing"; exit 1; }; \
	done
	$(call power_run,workload,workload with the sign-off's activity,\
	  POWER_ACTIVITY=$(POWER_CHECK_TOP_RUN)/activity/activity.tcl \
	  POWER_TILE_ACTIVITY=$(POWER_CHECK_TILE_RUN)/activity/activity.tcl \
	  POWER_REFERENCE="$$(python3 -c 'import json; print(json.load(open("$(POWER_CHECK_TOP_RUN)/report.json"))["figures"]["power_mw"])') \
	  the sign-off power_mw of $(POWER_CHECK_TOP_RUN)" POWER_REFERENCE_TOLERANCE=$(POWER_CHECK_TOLERANCE))

# Bad inputs, run on the scan-shift VCD of make power-scan-shift. A case
# activity_power_NAME.sed edits a copy of the VCD, and a case NAME.txt sets
# the script's settings on its '# set:' lines. The script must fail with
# every line that the case expects.
POWER_CASES_DIR ?= $(POWER_MODES_DIR)/cases

power-modes-cases:
	@[ -f $(POWER_MODES_DIR)/scan_shift.vcd ] || { echo "$@: $(POWER_MODES_DIR)/scan_shift.vcd missing, run make power-scan-shift"; exit 1; }
	@rm -rf $(POWER_CASES_DIR)
	@mkdir -p $(POWER_CASES_DIR)
	@failed=0; total=0; \
	for case in tests/cases/activity_power_*; do \
	  [ -e $$case ] || continue; \
	  total=$$((total + 1)); name=$$(basename $${case%.*}); log=$(POWER_CASES_DIR)/$$name.log; \
	  vcd=$(POWER_MODES_DIR)/scan_shift.vcd; \
	  case $$case in \
	    *.sed) vcd=$(POWER_CASES_DIR)/$$name.vcd; sed -f $$case $(POWER_MODES_DIR)/scan_shift.vcd > $$vcd \
	      || { echo "$$name: the edit failed"; failed=$$((failed + 1)); continue; }; \
	      if cmp -s $(POWER_MODES_DIR)/scan_shift.vcd $$vcd; then \
	        echo "$$name: the edit changed nothing"; failed=$$((failed + 1)); rm -f $$vcd; continue; fi;; \
	    *.txt) ;; \
	    *) echo "$$name: neither .sed nor .txt"; failed=$$((failed + 1)); continue;; \
	  esac; \
	  sed -n 's/^# set: //p' $$case > $(POWER_CASES_DIR)/$$name.settings; \
	  ( export POWER_RUN=$$name POWER_WORK=$(POWER_CASES_DIR) $(POWER_INPUTS) POWER_VCD=$$vcd \
	      POWER_SCOPE=scan_shift_power_tb/dut POWER_CLOCKS="clk 40.0 pclk 40.0"; \
	    while IFS= read -r setting; do export "$$setting"; done < $(POWER_CASES_DIR)/$$name.settings; \
	    timeout $(POWER_TIME_LIMIT) $(POWER_STA) flow/lib/activity_power.tcl ) > $$log 2>&1; status=$$?; \
	  case $$case in *.sed) rm -f $$vcd;; esac; \
	  missing=$$(sed -n 's/^# expect: //p' $$case | while read -r line; do grep -Eq -- "$$line" $$log || echo "$$line"; done); \
	  if [ $$status -eq 0 ]; then echo "$$name: the script passed a bad input"; failed=$$((failed + 1)); \
	  elif [ $$status -eq 124 ]; then echo "$$name: no result within $(POWER_TIME_LIMIT) s"; failed=$$((failed + 1)); \
	  elif ! grep -q '^# expect: ' $$case; then echo "$$name: the case expects nothing"; failed=$$((failed + 1)); \
	  elif [ -n "$$missing" ]; then echo "$$name: failed without '$$missing', see $$log"; failed=$$((failed + 1)); \
	  else echo "$$name: rejected"; fi; \
	done; \
	echo "$$((total - failed)) of $$total bad inputs rejected as expected"; \
	[ $$failed -eq 0 ] && [ $$total -gt 0 ]
