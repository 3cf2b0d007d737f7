# The tile's power at the top's workload activity: the port traffic of each
# tile in the top's workload run, its replay on one tile, and the sign-off's
# power check on copies of the tile's configuration. Included by the root
# Makefile.

TILE_PERIOD = $(shell python3 -c 'import json; print(json.load(open("designs/dof_tile.json"))["clocks"][0]["period_ns"])')
TILE_TRACE_PERIOD ?= $(TILE_PERIOD)
tile_trace_dir = $(BUILD)/tile_trace/$(shell python3 -c 'print(round($(1) * 1000))')ps
TILE_TRACE_DIR = $(call tile_trace_dir,$(TILE_TRACE_PERIOD))
TILE_TRACE_TIME_LIMIT := 600
TILE_INSTANCES := 0 1 2 3 4 5
TILE_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/dof_tile.json"))["files"]))')
TOP_BENCH_FILES = $(shell python3 -c 'import json; design = json.load(open("design.json")); print(" ".join(design["files"] + design["bench"]["files"]))')

.PHONY: tile-trace tile-replay tile-replay-cases tile-power tile-power-table tile-power-cases

# The top's workload run at TILE_TRACE_PERIOD, with a trace bound into each
# tile. The sign-off runs the top's bench in Verilator with seed 1, and the
# scene of the workload is drawn from the simulator's random numbers, so the
# trace is made in the same simulator with the same seed. Our own simulator
# draws another scene (478 passed pixels against the sign-off's 502).
VERILATOR ?= verilator
TILE_TRACE_BUILD = $(TILE_TRACE_DIR)/obj

tile-trace:
	@mkdir -p $(TILE_TRACE_DIR)
	@rm -f $(TILE_TRACE_DIR)/u_tile*.trace
	@$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j $(THREADS) \
	  --Mdir $(TILE_TRACE_BUILD) --top-module sylhet_dof_tb -o bench \
	  $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	  $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(TOP_BENCH_FILES) tb/dof_tile_port_trace.sv > $(TILE_TRACE_DIR)/build.log 2>&1 \
	  || { tail -20 $(TILE_TRACE_DIR)/build.log; echo "$@: the build failed"; exit 1; }
	@timeout $(TILE_TRACE_TIME_LIMIT) $(TILE_TRACE_BUILD)/bench +verilator+seed+1 +test=workload \
	  +period_ns=$(TILE_TRACE_PERIOD) +trace_dir=$(TILE_TRACE_DIR) > $(TILE_TRACE_DIR)/run.log 2>&1; \
	grep -E '^(ERROR|BENCH|TRACE|workload)' $(TILE_TRACE_DIR)/run.log | tail -9; \
	grep -q '^BENCH PASS' $(TILE_TRACE_DIR)/run.log || { echo "$@: the workload run failed, see $(TILE_TRACE_DIR)/run.log"; exit 1; }; \
	for tile in $(TILE_INSTANCES); do \
	  tail -1 $(TILE_TRACE_DIR)/u_tile$$tile.trace 2>/dev/null | grep -q '^# end ' \
	    || { echo "$@: no whole trace of u_tile$$tile"; exit 1; }; \
	done

# Replay of each instance's trace on the tile's RTL, in four states
TILE_REPLAY_DIR ?= $(BUILD)/tile_replay
TILE_REPLAY_TIME_LIMIT := 120

define tile_replay_run
	printf '%s\n' $(KIT_MODELS) $(TILE_RTL_FILES) model/dof_model.sv tb/dof_tile_replay_tb.sv > $(1)/files.f; \
	timeout $(TILE_REPLAY_TIME_LIMIT) $(call RTL_SIM,$(1)/files.f,dof_tile_replay_tb,1,+tile=$(2) +period_ns=$(TILE_TRACE_PERIOD) $(3)) > $(1)/run.log 2>&1
endef

tile-replay:
	@failed=0; \
	for tile in $(TILE_INSTANCES); do \
	  dir=$(TILE_REPLAY_DIR)/u_tile$$tile; mkdir -p $$dir; \
	  $(call tile_replay_run,$$dir,$$tile,+trace_dir=$(TILE_TRACE_DIR)); \
	  grep -E '^(ERROR|replay|BENCH)' $$dir/run.log | tail -3; \
	  grep -q '^BENCH PASS' $$dir/run.log || { echo "u_tile$$tile: the replay failed, see $$dir/run.log"; failed=$$((failed + 1)); }; \
	done; \
	[ $$failed -eq 0 ]

# A case tile_power_replay_NAME.sed edits a copy of the trace of the
# instance on its '# tile:' line, and the replay must fail with every line
# of its '# expect:' comments.
tile-replay-cases:
	@mkdir -p $(TILE_REPLAY_DIR)/cases
	@failed=0; total=0; \
	for case in tests/cases/tile_power_replay_*.sed; do \
	  [ -e $$case ] || continue; \
	  total=$$((total + 1)); name=$$(basename $$case .sed); dir=$(TILE_REPLAY_DIR)/cases/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; tile=$$(sed -n 's/^# tile: //p' $$case); \
	  trace=$(TILE_TRACE_DIR)/u_tile$$tile.trace; \
	  [ -n "$$tile" ] && [ -e $$trace ] || { echo "$$name: no trace of u_tile$$tile (make tile-trace)"; failed=$$((failed + 1)); continue; }; \
	  sed -f $$case $$trace > $$dir/u_tile$$tile.trace || { echo "$$name: the edit failed"; failed=$$((failed + 1)); continue; }; \
	  if cmp -s $$trace $$dir/u_tile$$tile.trace; then echo "$$name: the edit changed nothing"; failed=$$((failed + 1)); continue; fi; \
	  $(call tile_replay_run,$$dir,$$tile,+trace_dir=$$dir); status=$$?; \
	  missing=$$(sed -n 's/^# expect: //p' $$case | while read -r line; do grep -Fq -- "$$line" $$dir/run.log || echo "$$line"; done); \
	  if [ $$status -eq 124 ]; then echo "$$name: no result within $(TILE_REPLAY_TIME_LIMIT) s"; failed=$$((failed + 1)); \
	  elif grep -q '^BENCH PASS' $$dir/run.log; then echo "$$name: the replay passed a bad trace"; failed=$$((failed + 1)); \
	  elif ! grep -q '^# expect: ' $$case; then echo "$$name: the case expects nothing"; failed=$$((failed + 1)); \
	  elif [ -n "$$missing" ]; then echo "$$name: failed without '$$missing', see $$dir/run.log"; failed=$$((failed + 1)); \
	  else echo "$$name: rejected"; fi; \
	done; \
	echo "$$((total - failed)) of $$total bad inputs rejected as expected"; \
	[ $$failed -eq 0 ] && [ $$total -gt 0 ]

# The sign-off's power check of the tile on its own bench and on the replay
# of each instance, at each period of TILE_POWER_PERIODS, on the layout in
# build/dof_tile. Each run has a copy of the tile's configuration in which
# that bench is the design's bench (scripts/tile_power_config.py), because
# the power check takes its workload from the design's bench alone.
TILE_POWER_DIR ?= $(BUILD)/tile_power
TILE_POWER_PERIODS ?= $(TILE_PERIOD) 7.41
TILE_POWER_BENCHES := own $(addprefix u_tile,$(TILE_INSTANCES))
tile_power_runs = $(foreach period,$(TILE_POWER_PERIODS),$(foreach bench,$(TILE_POWER_BENCHES),$(TILE_POWER_DIR)/$(period)ns/$(bench)))

tile-power:
	@for period in $(TILE_POWER_PERIODS); do \
	  $(MAKE) --no-print-directory tile-trace TILE_TRACE_PERIOD=$$period || exit 1; \
	  for bench in $(TILE_POWER_BENCHES); do \
	    dir=$(TILE_POWER_DIR)/$${period}ns/$$bench; \
	    config=$$(python3 scripts/tile_power_config.py $$dir $$bench $$period) || exit 1; \
	    echo "$$bench at $$period ns"; \
	    signoff run $$config --only power --out $$dir/run -j $(THREADS) > $$dir/run.log 2>&1; \
	    grep -E '^(PASS|FAIL|ERROR) |^figures' $$dir/run.log; \
	  done; \
	done
	@$(MAKE) --no-print-directory tile-power-table

tile-power-table:
	@python3 scripts/tile_power_table.py --out $(TILE_POWER_DIR)/tile_power.rst $(tile_power_runs)

# A case tile_power_table_NAME.sed edits the report.json of the run on its
# '# run:' line (PERIODns/BENCH) in a copy of the runs, and the table must
# fail with every line of its '# expect:' comments.
tile-power-cases:
	@mkdir -p $(TILE_POWER_DIR)/cases
	@failed=0; total=0; \
	for case in tests/cases/tile_power_table_*.sed; do \
	  [ -e $$case ] || continue; \
	  total=$$((total + 1)); name=$$(basename $$case .sed); copy=$(TILE_POWER_DIR)/cases/$$name; log=$$copy.log; \
	  run=$$(sed -n 's/^# run: //p' $$case); \
	  [ -n "$$run" ] && [ -e $(TILE_POWER_DIR)/$$run/run/report.json ] || { echo "$$name: no run $$run (make tile-power)"; failed=$$((failed + 1)); continue; }; \
	  rm -rf $$copy; \
	  for folder in $(tile_power_runs); do \
	    part=$${folder#$(TILE_POWER_DIR)/}; mkdir -p $$copy/$$part/run; \
	    ln -s $(abspath $(TILE_POWER_DIR))/$$part/dof_tile.json $$copy/$$part/dof_tile.json; \
	    ln -s $(abspath $(TILE_POWER_DIR))/$$part/run/report.json $$copy/$$part/run/report.json; \
	  done; \
	  rm $$copy/$$run/run/report.json; \
	  sed -f $$case $(TILE_POWER_DIR)/$$run/run/report.json > $$copy/$$run/run/report.json || { echo "$$name: the edit failed"; failed=$$((failed + 1)); continue; }; \
	  if cmp -s $(TILE_POWER_DIR)/$$run/run/report.json $$copy/$$run/run/report.json; then echo "$$name: the edit changed nothing"; failed=$$((failed + 1)); continue; fi; \
	  python3 scripts/tile_power_table.py --out $$copy/tile_power.rst \
	    $(patsubst $(TILE_POWER_DIR)/%,$$copy/%,$(tile_power_runs)) > $$log 2>&1; status=$$?; \
	  missing=$$(sed -n 's/^# expect: //p' $$case | while read -r line; do grep -Fq -- "$$line" $$log || echo "$$line"; done); \
	  if ! grep -q '^# expect: ' $$case; then echo "$$name: the case expects nothing"; failed=$$((failed + 1)); \
	  elif [ $$status -eq 0 ]; then echo "$$name: the table passed a bad run"; failed=$$((failed + 1)); \
	  elif [ -n "$$missing" ]; then echo "$$name: failed without '$$missing', see $$log"; failed=$$((failed + 1)); \
	  else echo "$$name: rejected"; fi; \
	done; \
	echo "$$((total - failed)) of $$total bad inputs rejected as expected"; \
	[ $$failed -eq 0 ] && [ $$total -gt 0 ]
