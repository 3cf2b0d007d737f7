# Current of the clock and busiest signal nets against their wires' limits, and
# the supply current in short windows of a gate-level run. Included by the root Makefile.

PEAK_DIR ?= $(BUILD)/peak_current
PEAK_LAYOUT ?= $(BUILD)
PEAK_SIGNOFF ?= $(BUILD)/signoff
PEAK_STA ?= sta -no_init -no_splash -threads $(THREADS) -exit
PEAK_TECH_LEF := $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_tech.lef
PEAK_VOLTAGE := 1.20
PEAK_SPEF_NAME := typ_1p20V_25C
PEAK_SIM_TIME_LIMIT := 600
PEAK_TIME_LIMIT := 3600
SIGNAL_LEVELS := dof_tile sylhet_dof
SIGNAL_BUSIEST := 10

# Windows of at most 8 clocks of clk. Besides the events of the run, the
# window script computes the busiest few windows by their number of changes.
PEAK_PERIOD := 6.734
PEAK_WINDOW_CLOCKS ?= 8
PEAK_CANDIDATES := 3
PEAK_WINDOWS_DIR = $(PEAK_DIR)/windows_$(PEAK_WINDOW_CLOCKS)

PEAK_RUN_FILES = $(addprefix $(PEAK_LAYOUT)/,sylhet_dof/final.v sylhet_dof/final.spef dof_tile/final.v dof_tile/final.spef)
PEAK_BENCH_FILES := model/dof_model.sv tb/dof_stimulus.sv tb/peak_power_tb.sv

# inputs of the window power script
PEAK_WINDOW_INPUTS = WINDOW_TOP_NETLIST=$(PEAK_LAYOUT)/sylhet_dof/final.v WINDOW_TOP_SPEF=$(PEAK_LAYOUT)/sylhet_dof/final.spef \
  WINDOW_TILE_NETLIST=$(PEAK_LAYOUT)/dof_tile/final.v WINDOW_TILE_SPEF=$(PEAK_LAYOUT)/dof_tile/final.spef \
  WINDOW_SCOPE=peak_power_tb/dut WINDOW_CLOCK="clk $(PEAK_PERIOD)" WINDOW_WORK=$(PEAK_DIR)

# $(call signal_inputs,LEVEL): the files of a level's signal current
signal_inputs = $(PEAK_LAYOUT)/$(1)/final.v $(PEAK_LAYOUT)/$(1)/final.def \
  $(PEAK_SIGNOFF)/$(1)/parasitics/$(PEAK_SPEF_NAME).spef $(PEAK_SIGNOFF)/$(1)/activity/activity.tcl

define files_check
	@for file in $(1); do \
	  [ -f $$file ] || { echo "$@: $$file missing"; exit 1; }; \
	done
	@mkdir -p $(PEAK_DIR)
endef

.PHONY: signal-current peak-current peak-current-run peak-current-windows peak-current-mean peak-current-cases

# Every level is timed at typical on the sign-off's wires, for the
# transition at each driver, and the nets are held to their wires' limits.
signal-current:
	$(call files_check,$(foreach level,$(SIGNAL_LEVELS),$(call signal_inputs,$(level))) \
	  $(PEAK_LAYOUT)/dof_tile/dof_tile_typ.lib $(PEAK_TECH_LEF))
	@for level in $(SIGNAL_LEVELS); do \
	  echo "$@: timing of $$level at typical"; \
	  SIGNAL_LEVEL=$$level SIGNAL_NETLIST=$(PEAK_LAYOUT)/$$level/final.v \
	    SIGNAL_SPEF=$(PEAK_SIGNOFF)/$$level/parasitics/$(PEAK_SPEF_NAME).spef \
	    SIGNAL_TILE_LIB=$(PEAK_LAYOUT)/dof_tile/dof_tile_typ.lib SIGNAL_TIMING=$(PEAK_DIR)/$$level.timing.tsv \
	    timeout $(PEAK_TIME_LIMIT) $(PEAK_STA) scripts/signal_timing.tcl > $(PEAK_DIR)/$$level.timing.log 2>&1 \
	    || { tail -20 $(PEAK_DIR)/$$level.timing.log; echo "$@: the timing of $$level failed"; exit 1; }; \
	  python3 scripts/signal_current.py --level $$level --def $(PEAK_LAYOUT)/$$level/final.def \
	    --spef $(PEAK_SIGNOFF)/$$level/parasitics/$(PEAK_SPEF_NAME).spef \
	    --activity $(PEAK_SIGNOFF)/$$level/activity/activity.tcl --timing $(PEAK_DIR)/$$level.timing.tsv \
	    --lef $(PEAK_TECH_LEF) --voltage $(PEAK_VOLTAGE) --busiest $(SIGNAL_BUSIEST) \
	    --table $(PEAK_DIR)/$$level.current.tsv || { echo "$@: $$level failed"; exit 1; }; \
	done

# the workload's frame and a self-test run's start on both final netlists
define peak_run
	$(call files_check,$(PEAK_RUN_FILES) $(KIT_MODELS))
	@printf '%s\n' $(PEAK_BENCH_FILES) $(PEAK_LAYOUT)/sylhet_dof/final.v $(PEAK_LAYOUT)/dof_tile/final.v $(KIT_MODELS) \
	  > $(PEAK_DIR)/peak.f
	@echo "$@: gate-level run peak_power_tb"
	@rm -f $(PEAK_DIR)/peak.vcd
	@timeout $(PEAK_SIM_TIME_LIMIT) $(call GATE_SIM,$(PEAK_DIR)/peak.f,peak_power_tb,$(SIM_SEED),\
	  +vcd=$(PEAK_DIR)/peak.vcd) > $(PEAK_DIR)/peak.sim.log 2>&1; status=$$?; \
	grep -E '^PEAK (POWER|EVENT)' $(PEAK_DIR)/peak.sim.log; \
	if [ $$status -ne 0 ] || ! grep -q '^PEAK POWER RUN' $(PEAK_DIR)/peak.sim.log; then \
	  tail -20 $(PEAK_DIR)/peak.sim.log; \
	  echo "$@: the run failed with status $$status, see $(PEAK_DIR)/peak.sim.log"; exit 1; fi
endef

# windows of the run, their power at typical and the table
define peak_windows
	$(call files_check,$(PEAK_RUN_FILES) $(PEAK_DIR)/peak.vcd $(PEAK_DIR)/peak.sim.log)
	@echo "$@: windows of $(PEAK_WINDOW_CLOCKS) clk periods"
	@timeout $(PEAK_TIME_LIMIT) python3 scripts/window_power.py cut --vcd $(PEAK_DIR)/peak.vcd \
	  --log $(PEAK_DIR)/peak.sim.log --period $(PEAK_PERIOD) --window-clocks $(PEAK_WINDOW_CLOCKS) \
	  --candidates $(PEAK_CANDIDATES) --out $(PEAK_WINDOWS_DIR)
	@echo "$@: power of each window"
	@WINDOW_LIST=$(PEAK_WINDOWS_DIR)/windows.tsv WINDOW_TABLE=$(PEAK_WINDOWS_DIR)/power.tsv $(PEAK_WINDOW_INPUTS) \
	  timeout $(PEAK_TIME_LIMIT) $(PEAK_STA) flow/lib/window_power.tcl > $(PEAK_WINDOWS_DIR)/power.log 2>&1; status=$$?; \
	grep -E '^(Error|window power:)' $(PEAK_WINDOWS_DIR)/power.log; \
	if [ $$status -ne 0 ]; then echo "$@: the power run failed, see $(PEAK_WINDOWS_DIR)/power.log"; exit 1; fi
	@python3 scripts/window_power.py report --choice $(PEAK_WINDOWS_DIR)/choice.json \
	  --power $(PEAK_WINDOWS_DIR)/power.tsv --voltage $(PEAK_VOLTAGE) --table $(PEAK_WINDOWS_DIR)/peak_current.rst
endef

peak-current:
	$(peak_run)
	$(peak_windows)

peak-current-run:
	$(peak_run)

# again on the run's VCD, such as for windows of one clock (PEAK_WINDOW_CLOCKS=1)
peak-current-windows:
	$(peak_windows)

# The run's mean power, by the test modes' power script, against the
# workload's gate-level figure of the run record Power of the test modes.
peak-current-mean:
	$(call files_check,$(PEAK_RUN_FILES) $(PEAK_DIR)/peak.vcd)
	@POWER_RUN=peak_mean POWER_TITLE="run of the peak-current bench" POWER_WORK=$(PEAK_DIR) \
	  POWER_TOP_NETLIST=$(PEAK_LAYOUT)/sylhet_dof/final.v POWER_TOP_SPEF=$(PEAK_LAYOUT)/sylhet_dof/final.spef \
	  POWER_TILE_NETLIST=$(PEAK_LAYOUT)/dof_tile/final.v POWER_TILE_SPEF=$(PEAK_LAYOUT)/dof_tile/final.spef \
	  POWER_VCD=$(PEAK_DIR)/peak.vcd POWER_SCOPE=peak_power_tb/dut POWER_CLOCKS="clk $(PEAK_PERIOD) pclk 20.0" \
	  timeout $(PEAK_TIME_LIMIT) $(PEAK_STA) flow/lib/activity_power.tcl > $(PEAK_DIR)/peak_mean.log 2>&1; status=$$?; \
	grep -E '^(Error|activity power: (level|.* total))' $(PEAK_DIR)/peak_mean.log; \
	if [ $$status -ne 0 ]; then echo "$@: the power run failed, see $(PEAK_DIR)/peak_mean.log"; exit 1; fi

# Bad inputs. A case peak_STAGE_NAME runs one stage (timing, signal, cut,
# power or report) on the outputs of make signal-current and make peak-current. A
# .sed case edits a copy of the input that its '# edit:' line names, and
# '# set:' lines replace inputs or settings, where @NAME stands for the
# input NAME. The stage must fail with every line that the case expects.
PEAK_CASES_DIR ?= $(PEAK_DIR)/cases
PEAK_CASE_WINDOWS := $(PEAK_DIR)/windows_8

peak-current-cases:
	$(call files_check,$(call signal_inputs,sylhet_dof) $(PEAK_DIR)/sylhet_dof.timing.tsv $(PEAK_DIR)/peak.sim.log \
	  $(PEAK_CASE_WINDOWS)/windows.tsv $(PEAK_CASE_WINDOWS)/power.tsv $(PEAK_CASE_WINDOWS)/choice.json)
	@rm -rf $(PEAK_CASES_DIR)
	@mkdir -p $(PEAK_CASES_DIR)
	@failed=0; total=0; \
	first=$$(awk -F'\t' '!/^#/ {print; exit}' $(PEAK_CASE_WINDOWS)/windows.tsv); \
	for case in tests/cases/peak_*; do \
	  [ -e $$case ] || continue; \
	  total=$$((total + 1)); name=$$(basename $${case%.*}); log=$(PEAK_CASES_DIR)/$$name.log; \
	  stage=$$(echo $$name | cut -d_ -f2); \
	  printf '%s\n' "$$first" > $(PEAK_CASES_DIR)/$$name.list; \
	  ( export DEF=$(PEAK_LAYOUT)/sylhet_dof/final.def SPEF=$(PEAK_SIGNOFF)/sylhet_dof/parasitics/$(PEAK_SPEF_NAME).spef \
	    SLOW_SPEF=$(PEAK_SIGNOFF)/sylhet_dof/parasitics/slow_1p08V_125C.spef NETLIST=$(PEAK_LAYOUT)/sylhet_dof/final.v \
	    TILE_LIB=$(PEAK_LAYOUT)/dof_tile/dof_tile_typ.lib \
	    ACTIVITY=$(PEAK_SIGNOFF)/sylhet_dof/activity/activity.tcl TIMING=$(PEAK_DIR)/sylhet_dof.timing.tsv \
	    RUN_VCD=$(PEAK_DIR)/peak.vcd LOG=$(PEAK_DIR)/peak.sim.log WINDOW_VCD=$$(echo "$$first" | cut -f4) \
	    LIST=$(PEAK_CASES_DIR)/$$name.list CHOICE=$(PEAK_CASE_WINDOWS)/choice.json POWER=$(PEAK_CASE_WINDOWS)/power.tsv \
	    LEF=$(PEAK_TECH_LEF) BUSIEST=$(SIGNAL_BUSIEST) PERIOD=$(PEAK_PERIOD) WINDOW_CLOCKS=8 $(PEAK_WINDOW_INPUTS); \
	    sed -n 's/^# set: //p' $$case > $(PEAK_CASES_DIR)/$$name.settings; \
	    while IFS= read -r setting; do \
	      key=$${setting%%=*}; value=$${setting#*=}; \
	      case $$value in @*) eval "value=\$$$${value#@}";; esac; \
	      export "$$key=$$value"; \
	    done < $(PEAK_CASES_DIR)/$$name.settings; \
	    edit=$$(sed -n 's/^# edit: //p' $$case); \
	    case $$case in \
	      *.sed) [ -n "$$edit" ] || { echo "the case names no input to edit"; exit 3; }; \
	        eval "source=\$$$$edit"; copy=$(PEAK_CASES_DIR)/$$name.edited.$${source##*.}; \
	        sed -f $$case $$source > $$copy || { echo "the edit failed"; exit 3; }; \
	        cmp -s $$source $$copy && { echo "the edit changed nothing"; exit 3; }; \
	        export $$edit=$$copy; \
	        [ $$edit = WINDOW_VCD ] && printf '%s\t%s\n' "$$(echo "$$first" | cut -f1-3)" $$copy > $$LIST;; \
	      *.txt) ;; \
	      *) echo "neither .sed nor .txt"; exit 3;; \
	    esac; \
	    case $$stage in \
	      timing) SIGNAL_LEVEL=sylhet_dof SIGNAL_NETLIST=$$NETLIST SIGNAL_SPEF=$$SPEF SIGNAL_TILE_LIB=$$TILE_LIB \
	        SIGNAL_TIMING=$(PEAK_CASES_DIR)/$$name.tsv timeout $(PEAK_TIME_LIMIT) $(PEAK_STA) scripts/signal_timing.tcl;; \
	      signal) timeout $(PEAK_TIME_LIMIT) python3 scripts/signal_current.py --level sylhet_dof --def $$DEF --spef $$SPEF \
	        --activity $$ACTIVITY --timing $$TIMING --lef $$LEF --voltage $(PEAK_VOLTAGE) --busiest $$BUSIEST \
	        --table $(PEAK_CASES_DIR)/$$name.tsv;; \
	      cut) timeout $(PEAK_TIME_LIMIT) python3 scripts/window_power.py cut --vcd $$RUN_VCD --log $$LOG --period $$PERIOD \
	        --window-clocks $$WINDOW_CLOCKS --out $(PEAK_CASES_DIR)/$$name;; \
	      power) WINDOW_LIST=$$LIST WINDOW_TABLE=$(PEAK_CASES_DIR)/$$name.tsv timeout $(PEAK_TIME_LIMIT) $(PEAK_STA) flow/lib/window_power.tcl;; \
	      report) timeout $(PEAK_TIME_LIMIT) python3 scripts/window_power.py report --choice $$CHOICE --power $$POWER --voltage $(PEAK_VOLTAGE) \
	        --table $(PEAK_CASES_DIR)/$$name.rst;; \
	      *) echo "no stage $$stage"; exit 3;; \
	    esac ) > $$log 2>&1; status=$$?; \
	  rm -f $(PEAK_CASES_DIR)/$$name.edited.*; \
	  missing=$$(sed -n 's/^# expect: //p' $$case | while read -r line; do grep -Eq -- "$$line" $$log || echo "$$line"; done); \
	  if [ $$status -eq 0 ]; then echo "$$name: the check passed a bad input"; failed=$$((failed + 1)); \
	  elif [ $$status -eq 3 ]; then echo "$$name: $$(tail -1 $$log)"; failed=$$((failed + 1)); \
	  elif [ $$status -eq 124 ]; then echo "$$name: no result within $(PEAK_TIME_LIMIT) s"; failed=$$((failed + 1)); \
	  elif ! grep -q '^# expect: ' $$case; then echo "$$name: the case expects nothing"; failed=$$((failed + 1)); \
	  elif [ -n "$$missing" ]; then echo "$$name: failed without '$$missing', see $$log"; failed=$$((failed + 1)); \
	  else echo "$$name: rejected"; fi; \
	done; \
	echo "$$((total - failed)) of $$total bad inputs rejected as expected"; \
	[ $$failed -eq 0 ] && [ $$total -gt 0 ]
