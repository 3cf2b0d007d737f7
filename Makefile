# Sylhet-DOF implementation flow: make BLOCK.STAGE, for example make dof_tile.place

include tools/tools.mk

BLOCKS := dof_tile sylhet_dof
BUILD := build
CORNERS := slow typ fast

export THREADS := 4
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export PYTHON_EXE ?= python3

.PHONY: all FORCE
all: dof_tile.place

# A stamp holds the content hashes of a stage's inputs and the tool's version.
# It is rewritten only when they change, so a stage is redone when what it
# reads changes, whatever the files' dates.
define stamp
	@mkdir -p $(@D)
	@{ $(1); tclsh flow/lib/inputs.tcl $(2) $(3) | xargs -r sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(2) $(3): inputs changed"; fi
endef

# A stage's log is kept beside its results, and its tail is shown on failure.
define run
	@echo "$(2) $(3)"
	@$(1) > $(BUILD)/$(2)/$(3).log 2>&1 || { tail -30 $(BUILD)/$(2)/$(3).log; exit 1; }
endef

define block_rules
$(BUILD)/synth/$(1).stamp: FORCE
	$$(call stamp,$(SYNTH_VERSION),$(1),synth)

$(BUILD)/synth/$(1).v: $(BUILD)/synth/$(1).stamp
	@mkdir -p $(BUILD)/synth/$(1)
	$$(call run,$(SYNTH_CMD) $(1),synth/$(1),synth)

$(BUILD)/$(1)/floorplan.stamp: $(BUILD)/synth/$(1).v FORCE
	$$(call stamp,$(PNR_VERSION),$(1),floorplan)

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/floorplan.stamp
	$$(call run,BLOCK=$(1) $(PNR_CMD) flow/lib/floorplan.tcl,$(1),floorplan)

$(BUILD)/$(1)/place.stamp: $(BUILD)/$(1)/2_floorplan.odb FORCE
	$$(call stamp,$(PNR_VERSION),$(1),place)

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/place.stamp
	$$(call run,BLOCK=$(1) $(PNR_CMD) flow/lib/place.tcl,$(1),place)

$(BUILD)/$(1)/cts.stamp: $(BUILD)/$(1)/3_place.odb FORCE
	$$(call stamp,$(PNR_VERSION),$(1),cts)

$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/cts.stamp
	$$(call run,BLOCK=$(1) $(PNR_CMD) flow/lib/cts.tcl,$(1),cts)

$(BUILD)/$(1)/grt.stamp: $(BUILD)/$(1)/4_cts.odb FORCE
	$$(call stamp,$(PNR_VERSION),$(1),grt)

$(BUILD)/$(1)/5_1_grt.odb: $(BUILD)/$(1)/grt.stamp
	$$(call run,BLOCK=$(1) $(PNR_CMD) flow/lib/grt.tcl,$(1),grt)

$(BUILD)/$(1)/route.stamp: $(BUILD)/$(1)/5_1_grt.odb FORCE
	$$(call stamp,$(PNR_VERSION),$(1),route)

$(BUILD)/$(1)/5_route.odb: $(BUILD)/$(1)/route.stamp
	$$(call run,BLOCK=$(1) $(PNR_CMD) flow/lib/route.tcl,$(1),route)

$(BUILD)/$(1)/finish.stamp: $(BUILD)/$(1)/5_route.odb FORCE
	$$(call stamp,$(PNR_VERSION),$(1),finish)

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/finish.stamp
	$$(call run,BLOCK=$(1) $(PNR_CMD) flow/lib/finish.tcl,$(1),finish)

# The abstract is written from the stage that the block's abstract_source names.
$(BUILD)/$(1)/abstract.stamp: $(BUILD)/$(1)/$$(shell sed -n 's/^set abstract_source //p' flow/$(1)/setup.tcl).odb FORCE
	$$(call stamp,$(PNR_VERSION),$(1),abstract)

# one session for each corner's timing view
$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/abstract.stamp
	@for corner in $(CORNERS); do \
	  echo "$(1) abstract $$$$corner"; \
	  CORNER=$$$$corner BLOCK=$(1) $(PNR_CMD) flow/lib/abstract.tcl > $(BUILD)/$(1)/abstract_$$$$corner.log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/abstract_$$$$corner.log; exit 1; }; \
	done

.PHONY: $(1).synth $(1).floorplan $(1).place $(1).cts $(1).grt $(1).route $(1).finish $(1).abstract $(1).clean
$(1).synth: $(BUILD)/synth/$(1).v
$(1).floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(1).place: $(BUILD)/$(1)/3_place.odb
$(1).cts: $(BUILD)/$(1)/4_cts.odb
$(1).grt: $(BUILD)/$(1)/5_1_grt.odb
$(1).route: $(BUILD)/$(1)/5_route.odb
$(1).finish: $(BUILD)/$(1)/final.odb
$(1).abstract: $(BUILD)/$(1)/$(1).lef
$(1).clean:
	rm -rf $(BUILD)/$(1) $(BUILD)/synth/$(1) $(BUILD)/synth/$(1).*
endef

$(foreach block,$(BLOCKS),$(eval $(call block_rules,$(block))))

# the top places the tile's abstract
$(BUILD)/sylhet_dof/floorplan.stamp: $(BUILD)/dof_tile/dof_tile.lef
$(BUILD)/sylhet_dof/finish.stamp: $(BUILD)/dof_tile/final.odb

# Tap pattern: every tap count keeps the line store's three rules, the
# committed tables are the generator's, and the check rejects a bad pattern.
TAPS_PER_TILE := 6

.PHONY: check-pattern
check-pattern:
	@for taps in 6 7 8 9 10; do python3 scripts/gen_dof_pkg.py --check-only --taps-per-tile $$taps || exit 1; done
	@python3 scripts/gen_dof_pkg.py --compare --taps-per-tile $(TAPS_PER_TILE)
	@if python3 scripts/gen_dof_pkg.py --check-only --taps-per-tile $(TAPS_PER_TILE) \
	    --extra-file tests/cases/pattern_offcenter_row4.txt > $(BUILD)/check_pattern_bad.log; then \
	  echo "pattern check passed a pattern with a tap off the center column of row +4"; exit 1; fi
	@grep -q 'PATTERN FAIL: (3, 4) is in row 4 but off the center column' $(BUILD)/check_pattern_bad.log \
	  || { echo "pattern check failed without the off-center fault, see $(BUILD)/check_pattern_bad.log"; exit 1; }
	@echo "pattern check rejects tests/cases/pattern_offcenter_row4.txt"

# Continuous integration: make ci runs the lanes below side by side, and the
# steps of each lane in order. A step's output goes to $(CI)/logs/STEP.log,
# whose last lines are printed when the step fails.

# A fresh clone has no build folder, so a plain one is made.
ifeq ($(wildcard $(BUILD)/.),)
$(shell mkdir -p $(BUILD))
endif

CI := $(BUILD)/ci

# Every call of make hashes the layout stages' inputs again and rewrites
# their stamps, so a step that reads the layout must go into the layout
# lane, after place, and never run beside another such step.
CI_LANES := rtl mutants layout checks
# the sign-off's RTL groups at both levels, the longest steps
CI_LANE_rtl := design-sylhet_dof design-dof_tile
# the mutant proofs, the next longest step, on two threads
CI_LANE_mutants := prove-mutants
# both levels' layout and every check that reads it
CI_LANE_layout := place place-checks early-dof_tile early-sylhet_dof equiv-dof_tile equiv-sylhet_dof \
  check-floorplan check-floorplan-cases check-tm2 check-tm2-cases scan-shift scan-shift-cases \
  reset-state reset-state-cases pin-table-cases spare-list-cases spare-table-cases \
  check-base-layers-cases reset-tree-placed pin-places-placed
# the other proofs, benches and checks, which read only committed files
CI_LANE_checks := check-pattern prove-mutants-cases prove-grade prove-selftest prove-selftest-cases \
  bench-cases sram-capture-cases tile-uncovered tile-uncovered-cases tile-colors tile-colors-cases \
  slack-classes-cases mbist-faults mbist-faults-cases integration-check integration-check-cases em-cases \
  sram-model-check sram-model-check-cases check-fill-cases

# A failure of one of these leaves the rest of its lane not run.
CI_GATES := place

# Threads of each step. The sign-off's -j, THREADS of the layout and of the
# self-test proof's equivalence, and two fault runs of two simulator threads
# keep a lane within 4, and the mutant proofs' base case and induction step
# take 2, so that CI takes at most 14 of the 15 cores.
CI_THREADS := THREADS=4 SIGNOFF_CORES=4 MBIST_FAULT_JOBS=2

CI_STEPS := $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane)))
SIGNOFF_CORES := 4
PLACE_CHECK_MODES := func shift capture

.PHONY: ci $(CI_STEPS)
ci:
	@python3 scripts/ci_lanes.py --make "$(MAKE) --no-print-directory $(CI_THREADS)" --logs $(CI)/logs \
	  --gates "$(CI_GATES)" $(foreach lane,$(CI_LANES),--lane $(lane) "$(CI_LANE_$(lane))")

# RTL, bench, mutants, coverage and lock of each level, each into a folder of its own
$(addprefix design-,$(BLOCKS)): design-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants,coverage --out $(CI)/signoff/$*.design -j $(SIGNOFF_CORES)

# the tile through its abstract, and the top through placement
place:
	$(MAKE) --no-print-directory sylhet_dof.place

place-checks: $(BUILD)/dof_tile/3_place.odb $(BUILD)/sylhet_dof/3_place.odb
	@for block in $(BLOCKS); do for mode in $(PLACE_CHECK_MODES); do \
	  echo "$$block place checks, mode $$mode"; \
	  MODE=$$mode BLOCK=$$block $(PNR_CMD) flow/lib/place_checks.tcl > $(BUILD)/$$block/place_checks_$$mode.log 2>&1 \
	    || { grep '^place check' $(BUILD)/$$block/place_checks_$$mode.log | head -40; exit 1; }; \
	done; done

# constraints of each level on its placed layout
$(addprefix early-,$(BLOCKS)): early-%: $(BUILD)/%/3_place.odb
	signoff run signoff/$*.toml --early $(BUILD)/$*/3_place.def --out $(CI)/signoff/$*.early -j $(SIGNOFF_CORES)

# placed netlists against the RTL, the top with the tiles as black boxes
$(addprefix equiv-,$(BLOCKS)): equiv-%: $(BUILD)/%/3_place.odb
	$(EQUIV_CHECK) $* $(BUILD)/$*/3_place.v

check-floorplan: $(BUILD)/dof_tile/3_place.odb $(BUILD)/sylhet_dof/3_place.odb
	@for block in $(BLOCKS); do python3 scripts/check_floorplan.py $$block || exit 1; done

# The tile's outline is derived from its routed cell area, so its routed
# utilization is held to the plan as well. The case turns the fill into
# decaps, which the check must count.
.PHONY: check-floorplan-routed
check-floorplan-routed:
	@[ -f $(BUILD)/dof_tile/final.def ] || { echo "$@: $(BUILD)/dof_tile/final.def missing"; exit 1; }
	@python3 scripts/check_floorplan.py dof_tile --routed $(BUILD)/dof_tile/final.def
	@mkdir -p $(CI)/cases
	@sed -f tests/cases/routed_dof_tile_fill_counted.sed $(BUILD)/dof_tile/final.def > $(CI)/cases/routed_fill.def
	@if cmp -s $(BUILD)/dof_tile/final.def $(CI)/cases/routed_fill.def; then echo "$@: the case changed nothing"; exit 1; fi
	@if python3 scripts/check_floorplan.py dof_tile --routed $(CI)/cases/routed_fill.def > $(CI)/cases/routed_fill.log 2>&1; then \
	  echo "$@: the check passed a routed DEF whose fill counts as cells"; exit 1; fi
	@grep -q "routed utilization .* not within" $(CI)/cases/routed_fill.log \
	  || { echo "$@: the case failed without the utilization fault, see $(CI)/cases/routed_fill.log"; exit 1; }
	@echo "routed_dof_tile_fill_counted: rejected"

# Bad inputs. A floorplan case edits a copy of a placed DEF (.sed, .py) or
# of a block's settings (.setup.sed), and a place case damages the loaded
# design (.tcl). Each check must fail with every line that its case expects.
check-floorplan-cases: $(BUILD)/dof_tile/3_place.odb $(BUILD)/sylhet_dof/3_place.odb
	@mkdir -p $(CI)/cases
	@failed=0; total=0; \
	for block in $(BLOCKS); do \
	  for case in tests/cases/floorplan_$${block}_* tests/cases/floorplan_place_$${block}_*; do \
	    [ -e $$case ] || continue; \
	    total=$$((total + 1)); \
	    name=$$(basename $${case%.*}); log=$(CI)/cases/$$name.log; \
	    input=$(BUILD)/$$block/3_place.def; option=--def; edited=$(CI)/cases/$$name.def; \
	    case $$case in \
	      *.setup.sed) input=flow/$$block/setup.tcl; option=--setup; edited=$(CI)/cases/$$name.tcl; \
	        sed -f $$case $$input > $$edited;; \
	      *.sed) sed -f $$case $$input > $$edited;; \
	      *.py) python3 $$case < $$input > $$edited;; \
	      *.tcl) input=;; \
	    esac || { echo "$$name: the edit failed"; failed=$$((failed + 1)); continue; }; \
	    if [ -n "$$input" ] && cmp -s $$input $$edited; then \
	      echo "$$name: the edit changed nothing"; failed=$$((failed + 1)); continue; fi; \
	    if [ -n "$$input" ]; then python3 scripts/check_floorplan.py $$block $$option $$edited > $$log 2>&1; \
	    else PLACE_CHECKS_CASE=$$case BLOCK=$$block $(PNR_CMD) flow/lib/place_checks.tcl > $$log 2>&1; fi; \
	    status=$$?; \
	    missing=$$(sed -n 's/^# expect: //p' $$case | while read -r line; do grep -Eq -- "$$line" $$log || echo "$$line"; done); \
	    if [ $$status -eq 0 ]; then echo "$$name: the check passed a bad input"; failed=$$((failed + 1)); \
	    elif ! grep -q '^# expect: ' $$case; then echo "$$name: the case expects nothing"; failed=$$((failed + 1)); \
	    elif [ -n "$$missing" ]; then echo "$$name: failed without '$$missing', see $$log"; failed=$$((failed + 1)); \
	    else echo "$$name: rejected"; fi; \
	  done; \
	done; \
	echo "$$((total - failed)) of $$total bad inputs rejected as expected"; \
	[ $$failed -eq 0 ] && [ $$total -gt 0 ]

# picture of a stage's layout, drawn by the open tools from its DEF
%.picture:
	@block=$(firstword $(subst ., ,$*)); stage=$(word 2,$(subst ., ,$*)); \
	BLOCK=$$block STAGE=$$stage QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/lib/picture.tcl \
	  > $(BUILD)/$$block/$$stage.picture.log 2>&1 || { tail -20 $(BUILD)/$$block/$$stage.picture.log; exit 1; }; \
	echo "$(BUILD)/$$block/$$stage.png"

# The README's picture of the top, redrawn from its latest placed or routed
# DEF with the fill and the fill cells hidden, and the floorplan document's
# picture with them.
.PHONY: readme-picture readme-picture-filled
readme-picture: README_VIEW = floorplan
readme-picture: README_PICTURE = doc/images/sylhet_dof.png
readme-picture-filled: README_VIEW = filled
readme-picture-filled: README_PICTURE = doc/images/sylhet_dof_filled.png
readme-picture readme-picture-filled:
	@mkdir -p doc/images
	@stage=$$(for s in final 5_route 4_cts 3_place; do [ -f $(BUILD)/sylhet_dof/$$s.def ] && { echo $$s; break; }; done); \
	BLOCK=sylhet_dof STAGE=$$stage PICTURE_VIEW=$(README_VIEW) WIDTH=800 PICTURE=$(README_PICTURE) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/lib/picture.tcl > $(BUILD)/$@.log 2>&1 \
	  || { tail -20 $(BUILD)/$@.log; exit 1; }; \
	echo "$(README_PICTURE) from $$stage"

# Gate-level runs of the placed netlists: every scan chain shifts with its
# length from the layout, and no output that matters is X after the resets.
# NETLIST_DIR holds BLOCK/3_place.v and BLOCK/3_place.def of both blocks.
NETLIST_DIR ?= $(BUILD)
SIM_DIR ?= $(BUILD)/gate_sim
SIM_SEED ?= 1
SIM_TIME_LIMIT := 120

TOP_NETLIST := $(NETLIST_DIR)/sylhet_dof/3_place.v
TILE_NETLIST := $(NETLIST_DIR)/dof_tile/3_place.v
PLACED_FILES := $(TOP_NETLIST) $(TILE_NETLIST) \
  $(NETLIST_DIR)/sylhet_dof/3_place.def $(NETLIST_DIR)/dof_tile/3_place.def

KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS := $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The placed files are prerequisites only where they exist, so that these
# targets never start a layout stage.
define placed_check
	@for file in $(PLACED_FILES) $(KIT_MODELS); do \
	  [ -f $$file ] || { echo "$@: $$file missing, place both blocks first"; exit 1; }; \
	done
	@mkdir -p $(SIM_DIR)/cases
endef

# chain, flops and inversion of each chain, traced through the tiles
define scan_lengths
	@python3 scripts/scan_lengths.py $(NETLIST_DIR)/sylhet_dof/3_place.def \
	  dof_tile=$(NETLIST_DIR)/dof_tile/3_place.def > $(SIM_DIR)/scan_lengths.txt \
	  || { echo "$@: no chain lengths from the placed DEFs"; exit 1; }
endef

# $(call gate_run,BENCH,TOP.v,TILE.v,NAME,PLUSARGS) leaves NAME.f and NAME.log
# in SIM_DIR and the simulation's status in $$?
gate_run = printf '%s\n' tb/$(1).sv $(2) $(3) $(KIT_MODELS) > $(SIM_DIR)/$(4).f; \
  timeout $(SIM_TIME_LIMIT) $(call GATE_SIM,$(SIM_DIR)/$(4).f,$(1),$(SIM_SEED),$(5)) > $(SIM_DIR)/$(4).log 2>&1

# $(call gate_check,BENCH,NAME,PLUSARGS,RESULT LINES,PASS LINE)
define gate_check
	@$(call gate_run,$(1),$(TOP_NETLIST),$(TILE_NETLIST),$(2),$(3)); status=$$?; \
	grep -E '$(4)' $(SIM_DIR)/$(2).log; \
	if [ $$status -ne 0 ] || ! grep -q '$(5)' $(SIM_DIR)/$(2).log; then \
	  tail -20 $(SIM_DIR)/$(2).log; echo "$@ failed with status $$status, see $(SIM_DIR)/$(2).log"; exit 1; fi
endef

# Bad inputs: a case BENCH_BLOCK_NAME.sed edits a copy of BLOCK's netlist, and
# the run must fail with every line that the case expects.
define gate_cases
	@failed=0; total=0; \
	for case in tests/cases/$(1)_*.sed; do \
	  [ -e $$case ] || continue; \
	  total=$$((total + 1)); name=$$(basename $$case .sed); \
	  block=; for candidate in $(BLOCKS); do \
	    case $$name in $(1)_$${candidate}_*) block=$$candidate;; esac; done; \
	  if [ -z "$$block" ]; then echo "$$name: names no block"; failed=$$((failed + 1)); continue; fi; \
	  edited=$(SIM_DIR)/cases/$$name.v; top=$(TOP_NETLIST); tile=$(TILE_NETLIST); \
	  sed -f $$case $(NETLIST_DIR)/$$block/3_place.v > $$edited \
	    || { echo "$$name: the edit failed"; failed=$$((failed + 1)); continue; }; \
	  if cmp -s $(NETLIST_DIR)/$$block/3_place.v $$edited; then \
	    echo "$$name: the edit changed nothing"; failed=$$((failed + 1)); continue; fi; \
	  if [ $$block = sylhet_dof ]; then top=$$edited; else tile=$$edited; fi; \
	  $(call gate_run,$(1)_tb,$$top,$$tile,cases/$$name,$(2)); status=$$?; \
	  log=$(SIM_DIR)/cases/$$name.log; \
	  missing=$$(sed -n 's/^# expect: //p' $$case | while read -r line; do grep -Eq -- "$$line" $$log || echo "$$line"; done); \
	  if [ $$status -eq 0 ]; then echo "$$name: the run passed a bad input"; failed=$$((failed + 1)); \
	  elif [ $$status -eq 124 ]; then echo "$$name: no result within $(SIM_TIME_LIMIT) s"; failed=$$((failed + 1)); \
	  elif ! grep -q '^# expect: ' $$case; then echo "$$name: the case expects nothing"; failed=$$((failed + 1)); \
	  elif [ -n "$$missing" ]; then echo "$$name: failed without '$$missing', see $$log"; failed=$$((failed + 1)); \
	  else echo "$$name: rejected"; fi; \
	done; \
	echo "$$((total - failed)) of $$total bad inputs rejected as expected"; \
	[ $$failed -eq 0 ] && [ $$total -gt 0 ]
endef

.PHONY: scan-shift reset-state scan-shift-cases reset-state-cases

scan-shift: $(wildcard $(PLACED_FILES))
	$(placed_check)
	$(scan_lengths)
	$(call gate_check,scan_shift_tb,scan_shift,+lengths=$(SIM_DIR)/scan_lengths.txt,^(chain|SCAN SHIFT),^SCAN SHIFT PASS)

reset-state: $(wildcard $(PLACED_FILES))
	$(placed_check)
	$(call gate_check,reset_state_tb,reset_state,,^(ERROR at|reset state|RESET STATE),^RESET STATE PASS)

scan-shift-cases: $(wildcard $(PLACED_FILES))
	$(placed_check)
	$(scan_lengths)
	$(call gate_cases,scan_shift,+lengths=$(SIM_DIR)/scan_lengths.txt)

reset-state-cases: $(wildcard $(PLACED_FILES))
	$(placed_check)
	$(call gate_cases,reset_state,)

# Bad RTL for the testbench: a case bench_TEST_NAME.sed edits a copy of the
# RTL file that its '# file:' line names, the run of its '# run:' line goes
# on that copy, and the bench must fail with every line that the case
# expects. The simulator exits 0 either way, so its log decides.
BENCH_CASE_DIR ?= $(BUILD)/bench_cases
BENCH_CASE_TIME_LIMIT := 600

# The top's bench runs on the line SRAM model of its own, as in the sign-off.
BENCH_MODELS = $(filter-out %/RM_IHPSG13_1P_256x48_c2_bm_bist.v %/RM_IHPSG13_1P_core_behavioral_bm_bist.v,$(KIT_MODELS)) \
  tb/dof_sram_model.sv

.PHONY: bench-cases
bench-cases:
	@mkdir -p $(BENCH_CASE_DIR)
	@failed=0; total=0; \
	for case in tests/cases/bench_*.sed; do \
	  [ -e $$case ] || continue; \
	  total=$$((total + 1)); name=$$(basename $$case .sed); dir=$(BENCH_CASE_DIR)/$$name; \
	  file=$$(sed -n 's/^# file: //p' $$case); plusargs=$$(sed -n 's/^# run: //p' $$case); \
	  mkdir -p $$dir; edited=$$dir/$$(basename $$file); \
	  sed -f $$case $$file > $$edited || { echo "$$name: the edit failed"; failed=$$((failed + 1)); continue; }; \
	  if cmp -s $$file $$edited; then echo "$$name: the edit changed nothing"; failed=$$((failed + 1)); continue; fi; \
	  { printf '%s\n' $(BENCH_MODELS); \
	    python3 -c 'import json; design = json.load(open("design.json")); print("\n".join(design["files"] + design["bench"]["files"]))' \
	      | sed "s|^$$file$$|$$edited|"; } > $$dir/files.f; \
	  timeout $(BENCH_CASE_TIME_LIMIT) $(call RTL_SIM,$$dir/files.f,sylhet_dof_tb,1,$$plusargs) > $$dir/run.log 2>&1; status=$$?; \
	  missing=$$(sed -n 's/^# expect: //p' $$case | while read -r line; do grep -Eq -- "$$line" $$dir/run.log || echo "$$line"; done); \
	  if [ $$status -eq 124 ]; then echo "$$name: no result within $(BENCH_CASE_TIME_LIMIT) s"; failed=$$((failed + 1)); \
	  elif grep -q '^BENCH PASS' $$dir/run.log; then echo "$$name: the bench passed a bad RTL"; failed=$$((failed + 1)); \
	  elif ! grep -q '^# expect: ' $$case; then echo "$$name: the case expects nothing"; failed=$$((failed + 1)); \
	  elif [ -n "$$missing" ]; then echo "$$name: failed without '$$missing', see $$dir/run.log"; failed=$$((failed + 1)); \
	  else echo "$$name: rejected"; fi; \
	done; \
	echo "$$((total - failed)) of $$total bad inputs rejected as expected"; \
	[ $$failed -eq 0 ] && [ $$total -gt 0 ]

# Benches of the taps' color enables, in four-state simulation. The enables
# only save power, so the sums show no fault in them: tile-uncovered runs a
# blurred beat after reset with five uncovered slots, whose sums must be
# known and exact, and tile-colors reads the color registers against the
# specification's rule over random beats and resets. A case
# BENCH_NAME.sed (uncovered_ or colors_) edits the RTL file of its
# '# file:' line, and the run must fail with every line that it expects.
TILE_BENCH_DIR ?= $(BUILD)/tile_benches
TILE_BENCH_RTL = $(KIT_MODELS) $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/dof_tile.json"))["files"]))')
TILE_BENCHES := uncovered colors

.PHONY: $(addprefix tile-,$(TILE_BENCHES)) $(addsuffix -cases,$(addprefix tile-,$(TILE_BENCHES)))
$(addprefix tile-,$(TILE_BENCHES)): tile-%:
	@mkdir -p $(TILE_BENCH_DIR)/$*
	@printf '%s\n' $(TILE_BENCH_RTL) tb/dof_tile_$*_tb.sv > $(TILE_BENCH_DIR)/$*/files.f
	@timeout $(BENCH_CASE_TIME_LIMIT) $(call RTL_SIM,$(TILE_BENCH_DIR)/$*/files.f,dof_tile_$*_tb,1,+seed=1) > $(TILE_BENCH_DIR)/$*/run.log 2>&1; \
	grep -E '^(ERROR|dof_tile|uncovered|UNCOVERED|BENCH)' $(TILE_BENCH_DIR)/$*/run.log | tail -5; \
	grep -Eq '^(UNCOVERED|BENCH) PASS' $(TILE_BENCH_DIR)/$*/run.log || { echo "$@ failed, see $(TILE_BENCH_DIR)/$*/run.log"; exit 1; }

$(addsuffix -cases,$(addprefix tile-,$(TILE_BENCHES))): tile-%-cases:
	@mkdir -p $(TILE_BENCH_DIR)/$*/cases
	@failed=0; total=0; \
	for case in tests/cases/$*_*.sed; do \
	  [ -e $$case ] || continue; \
	  total=$$((total + 1)); name=$$(basename $$case .sed); dir=$(TILE_BENCH_DIR)/$*/cases/$$name; mkdir -p $$dir; \
	  file=$$(sed -n 's/^# file: //p' $$case); edited=$$dir/$$(basename $$file); \
	  sed -f $$case $$file > $$edited || { echo "$$name: the edit failed"; failed=$$((failed + 1)); continue; }; \
	  if cmp -s $$file $$edited; then echo "$$name: the edit changed nothing"; failed=$$((failed + 1)); continue; fi; \
	  printf '%s\n' $(TILE_BENCH_RTL) tb/dof_tile_$*_tb.sv | sed "s|^$$file$$|$$edited|" > $$dir/files.f; \
	  timeout $(BENCH_CASE_TIME_LIMIT) $(call RTL_SIM,$$dir/files.f,dof_tile_$*_tb,1,+seed=1) > $$dir/run.log 2>&1; status=$$?; \
	  missing=$$(sed -n 's/^# expect: //p' $$case | while read -r line; do grep -Eq -- "$$line" $$dir/run.log || echo "$$line"; done); \
	  if [ $$status -eq 124 ]; then echo "$$name: no result within $(BENCH_CASE_TIME_LIMIT) s"; failed=$$((failed + 1)); \
	  elif grep -Eq '^(UNCOVERED|BENCH) PASS' $$dir/run.log; then echo "$$name: the run passed a bad RTL"; failed=$$((failed + 1)); \
	  elif ! grep -q '^# expect: ' $$case; then echo "$$name: the case expects nothing"; failed=$$((failed + 1)); \
	  elif [ -n "$$missing" ]; then echo "$$name: failed without '$$missing', see $$dir/run.log"; failed=$$((failed + 1)); \
	  else echo "$$name: rejected"; fi; \
	done; \
	echo "$$((total - failed)) of $$total bad inputs rejected as expected"; \
	[ $$failed -eq 0 ] && [ $$total -gt 0 ]

# map of a global route's overflow, beside its DEF
%.congestion:
	@python3 flow/lib/congestion_map.py $(BUILD)/$*/reports/5_1_grt.congestion.rpt $(BUILD)/$*/5_1_grt.def \
	  $(BUILD)/$*/5_1_grt.congestion.png $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef $(BUILD)/dof_tile/dof_tile.lef

# TopMetal2 wide-line spacing (rule TM2.bR) on the top's grid, from the
# floorplan DEF on. The sign-off's DRC applies the rule only to a finished
# GDS. TM2_DEF may name a later stage's DEF.
TM2_DEF ?= $(BUILD)/sylhet_dof/2_floorplan.def
TM2_DIR ?= $(CI)/tm2

.PHONY: check-tm2 check-tm2-cases
check-tm2:
	@python3 scripts/check_tm2_spacing.py --def $(TM2_DEF)

# Bad inputs: a case tm2_NAME.sed or .py edits a copy of TM2_DEF, and the
# check must fail with every line that the case expects.
check-tm2-cases:
	@mkdir -p $(TM2_DIR)
	@[ -f $(TM2_DEF) ] || { echo "$@: $(TM2_DEF) missing"; exit 1; }
	@failed=0; total=0; \
	for case in tests/cases/tm2_*; do \
	  [ -e $$case ] || continue; \
	  total=$$((total + 1)); \
	  name=$$(basename $${case%.*}); edited=$(TM2_DIR)/$$name.def; log=$(TM2_DIR)/$$name.log; \
	  case $$case in \
	    *.sed) sed -f $$case $(TM2_DEF) > $$edited;; \
	    *.py) python3 $$case < $(TM2_DEF) > $$edited;; \
	    *) false;; \
	  esac || { echo "$$name: the edit failed"; failed=$$((failed + 1)); continue; }; \
	  if cmp -s $(TM2_DEF) $$edited; then echo "$$name: the edit changed nothing"; failed=$$((failed + 1)); continue; fi; \
	  python3 scripts/check_tm2_spacing.py --def $$edited > $$log 2>&1; status=$$?; \
	  missing=$$(sed -n 's/^# expect: //p' $$case | while read -r line; do grep -Eq -- "$$line" $$log || echo "$$line"; done); \
	  if [ $$status -eq 0 ]; then echo "$$name: the check passed a bad input"; failed=$$((failed + 1)); \
	  elif ! grep -q '^# expect: ' $$case; then echo "$$name: the case expects nothing"; failed=$$((failed + 1)); \
	  elif [ -n "$$missing" ]; then echo "$$name: failed without '$$missing', see $$log"; failed=$$((failed + 1)); \
	  else echo "$$name: rejected"; fi; \
	done; \
	echo "$$((total - failed)) of $$total bad inputs rejected as expected"; \
	[ $$failed -eq 0 ] && [ $$total -gt 0 ]

# Flat timing of the top with every tile's own netlist and parasitics, which
# the sign-off run leaves out: worst slack inside, into and out of each tile,
# and the tiles' port budgets at each position. It reads the sign-off outputs
# of both levels under FLAT_SIGNOFF_DIR, or with FLAT_INPUTS=flow the flow's
# final netlists and SPEF.
# FLAT_TOP_NETLIST, FLAT_TOP_SPEF, FLAT_TILE_NETLIST and FLAT_TILE_SPEF
# replace single files.
FLAT_DIR ?= $(BUILD)/flat_timing
FLAT_INPUTS ?= signoff
FLAT_SIGNOFF_DIR ?= $(BUILD)/signoff
FLAT_TOP_RUN ?= sylhet_dof
FLAT_MODES := func shift capture
FLAT_CORNERS := slow fast
FLAT_TIME_LIMIT := 1200
FLAT_ROW := %-5s %-6s %-7s %9s %9s %9s %9s %9s %9s %9s %9s %9s %9s %9s  %s\n

.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/report.txt $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(addprefix $(FLAT_DIR)/$(mode)_$(corner),.txt .rpt .log)))
	@failed=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  echo "flat timing $$mode $$corner"; log=$(FLAT_DIR)/$${mode}_$$corner.log; \
	  MODE=$$mode CORNER=$$corner FLAT_DIR=$(FLAT_DIR) FLAT_INPUTS=$(FLAT_INPUTS) FLAT_SIGNOFF_DIR=$(FLAT_SIGNOFF_DIR) FLAT_TOP_RUN=$(FLAT_TOP_RUN) \
	    timeout $(FLAT_TIME_LIMIT) $(PNR_CMD) flow/lib/flat_timing.tcl > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ]; then failed=1; \
	    grep -E '^(Error|flat timing: FAIL)' $$log | head -10; \
	    [ $$status -eq 124 ] && echo "flat timing $$mode $$corner: no result within $(FLAT_TIME_LIMIT) s"; \
	    [ -f $(FLAT_DIR)/$${mode}_$$corner.txt ] || echo "flat timing $$mode $$corner: no figures, see $$log"; \
	  fi; \
	done; done; \
	{ printf '$(FLAT_ROW)' mode corner part setup hold in-setup in-hold out-setup out-hold clock \
	    in-room in-min out-room out-min budgets; \
	  for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    cat $(FLAT_DIR)/$${mode}_$$corner.txt 2>/dev/null; done; done; \
	  for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    grep -h -E '^(Error|flat timing: FAIL)' $(FLAT_DIR)/$${mode}_$$corner.log; done; done; } > $(FLAT_DIR)/report.txt; \
	cat $(FLAT_DIR)/report.txt; \
	[ $$failed -eq 0 ] && echo "flat timing passed, see $(FLAT_DIR)/report.txt"

# Bad inputs, each timed in mode func at the slow corner: a case
# flat_timing_NAME.top.sed edits a copy of the top's netlist, .spef.sed one of
# the top's SPEF, and .drop names the input whose file goes missing. The run
# must fail with every line that the case expects.
ifeq ($(FLAT_INPUTS),flow)
FLAT_CASE_NETLIST := $(BUILD)/sylhet_dof/final.v
FLAT_CASE_SPEF := $(BUILD)/sylhet_dof/final.spef
else
FLAT_CASE_NETLIST := $(FLAT_SIGNOFF_DIR)/sylhet_dof/layout/final.v
FLAT_CASE_SPEF := $(FLAT_SIGNOFF_DIR)/sylhet_dof/parasitics/slow_1p08V_125C.spef
endif

.PHONY: flat-timing-cases
flat-timing-cases:
	@mkdir -p $(FLAT_DIR)/cases
	@failed=0; total=0; \
	for case in tests/cases/flat_timing_*; do \
	  [ -e $$case ] || continue; \
	  case $$case in */flat_timing_table_*) continue;; esac; \
	  total=$$((total + 1)); name=$$(basename $$case); name=$${name%%.*}; \
	  dir=$(FLAT_DIR)/cases/$$name; log=$$dir.log; mkdir -p $$dir; \
	  case $$case in \
	    *.top.sed) input=$(FLAT_CASE_NETLIST); edited=$$dir/final.v; variable=FLAT_TOP_NETLIST;; \
	    *.spef.sed) input=$(FLAT_CASE_SPEF); edited=$$dir/final.spef; variable=FLAT_TOP_SPEF;; \
	    *.drop) input=; edited=$$dir/missing.spef; variable=$$(grep -v '^#' $$case | head -1);; \
	    *) echo "$$name: unknown kind of case"; failed=$$((failed + 1)); continue;; \
	  esac; \
	  if [ -n "$$input" ]; then \
	    sed -f $$case $$input > $$edited || { echo "$$name: the edit failed"; failed=$$((failed + 1)); continue; }; \
	    if cmp -s $$input $$edited; then echo "$$name: the edit changed nothing"; failed=$$((failed + 1)); continue; fi; \
	  else rm -f $$edited; fi; \
	  env $$variable=$$edited MODE=func CORNER=slow FLAT_DIR=$$dir FLAT_INPUTS=$(FLAT_INPUTS) FLAT_SIGNOFF_DIR=$(FLAT_SIGNOFF_DIR) \
	    timeout $(FLAT_TIME_LIMIT) $(PNR_CMD) flow/lib/flat_timing.tcl > $$log 2>&1; status=$$?; \
	  missing=$$(sed -n 's/^# expect: //p' $$case | while read -r line; do grep -Eq -- "$$line" $$log || echo "$$line"; done); \
	  if [ $$status -eq 0 ]; then echo "$$name: the run passed a bad input"; failed=$$((failed + 1)); \
	  elif [ $$status -eq 124 ]; then echo "$$name: no result within $(FLAT_TIME_LIMIT) s"; failed=$$((failed + 1)); \
	  elif ! grep -q '^# expect: ' $$case; then echo "$$name: the case expects nothing"; failed=$$((failed + 1)); \
	  elif [ -n "$$missing" ]; then echo "$$name: failed without '$$missing', see $$log"; failed=$$((failed + 1)); \
	  else echo "$$name: rejected"; fi; \
	done; \
	echo "$$((total - failed)) of $$total bad inputs rejected as expected"; \
	[ $$failed -eq 0 ] && [ $$total -gt 0 ]

# Setup slack of every endpoint by class of path and stage, from flat timing
# in func at the slow corner. The table is written even where slack is
# negative, but a run that gives no endpoint table fails.
SLACK_CLASSES_DIR ?= $(BUILD)/slack_classes
SLACK_CLASSES_RUN ?= flat timing of the sign-off's layouts

.PHONY: slack-classes slack-classes-cases
slack-classes:
	@mkdir -p $(SLACK_CLASSES_DIR)
	@rm -f $(SLACK_CLASSES_DIR)/endpoints.tsv
	@MODE=func CORNER=slow FLAT_DIR=$(SLACK_CLASSES_DIR) FLAT_INPUTS=$(FLAT_INPUTS) FLAT_SIGNOFF_DIR=$(FLAT_SIGNOFF_DIR) \
	  FLAT_TOP_RUN=$(FLAT_TOP_RUN) FLAT_COMPARE=0 FLAT_ENDPOINTS=$(SLACK_CLASSES_DIR)/endpoints.tsv FLAT_ENDPOINT_SLACK=7.0 \
	  timeout $(FLAT_TIME_LIMIT) $(PNR_CMD) flow/lib/flat_timing.tcl > $(SLACK_CLASSES_DIR)/flat.log 2>&1; \
	if grep -q '^Error' $(SLACK_CLASSES_DIR)/flat.log || [ ! -s $(SLACK_CLASSES_DIR)/endpoints.tsv ]; then \
	  echo "slack classes: no endpoint table, see $(SLACK_CLASSES_DIR)/flat.log"; exit 1; fi
	python3 scripts/slack_classes.py $(SLACK_CLASSES_DIR)/endpoints.tsv --run "$(SLACK_CLASSES_RUN)" \
	  -o $(SLACK_CLASSES_DIR)/classes.txt

# Bad inputs: a case slack_classes_NAME.tsv is an endpoint table that the
# script must refuse.
slack-classes-cases:
	@mkdir -p $(SLACK_CLASSES_DIR)/cases
	@failed=0; total=0; \
	for case in tests/cases/slack_classes_*.tsv; do \
	  [ -e $$case ] || continue; \
	  total=$$((total + 1)); name=$$(basename $$case .tsv); log=$(SLACK_CLASSES_DIR)/cases/$$name.log; \
	  if python3 scripts/slack_classes.py $$case --run case > $$log 2>&1; then \
	    echo "$$name: the table was read"; failed=$$((failed + 1)); \
	  elif ! grep -q '^slack classes: ' $$log; then echo "$$name: failed without a message, see $$log"; failed=$$((failed + 1)); \
	  else echo "$$name: rejected"; fi; \
	done; \
	echo "$$((total - failed)) of $$total bad inputs rejected as expected"; \
	[ $$failed -eq 0 ] && [ $$total -gt 0 ]

# Core reset tree of the top on a stage's database, final by default: each
# level's buffers, cells, fanout and longest wire, and the arrival at the
# tile pins. The check fails on a load off the tree, a buffer that is not
# the tree's own or not protected, a net over the fanout limit, a shared
# tile branch or a design rule broken on the tree.
RESET_TREE_STAGE ?= final
RESET_TREE_DIR ?= $(BUILD)/reset_tree

.PHONY: reset-tree-check reset-tree-cases
reset-tree-check:
	@[ -f $(BUILD)/sylhet_dof/$(RESET_TREE_STAGE).odb ] || { echo "$@: $(BUILD)/sylhet_dof/$(RESET_TREE_STAGE).odb missing"; exit 1; }
	@mkdir -p $(RESET_TREE_DIR)
	@log=$(RESET_TREE_DIR)/$(RESET_TREE_STAGE).log; \
	RESET_TREE_STAGE=$(RESET_TREE_STAGE) RESET_TREE_DIR=$(RESET_TREE_DIR) BLOCK=sylhet_dof \
	  $(PNR_CMD) flow/lib/reset_tree_check.tcl > $$log 2>&1; status=$$?; \
	grep -E '^(reset tree|Error)' $$log; \
	if [ $$status -ne 0 ] || ! grep -q '^reset tree: .* as planned$$' $$log; then \
	  echo "$@ failed with status $$status, see $$log"; exit 1; fi; \
	cat $(RESET_TREE_DIR)/$(RESET_TREE_STAGE).reset_tree.rpt

# both on the placed top, as CI has no routed one
.PHONY: reset-tree-placed
reset-tree-placed: $(BUILD)/sylhet_dof/3_place.odb
	@$(MAKE) --no-print-directory reset-tree-check reset-tree-cases RESET_TREE_STAGE=3_place

# Bad inputs: a case reset_tree_NAME.tcl damages the loaded database, and the
# check must fail with every line that the case expects.
reset-tree-cases:
	@[ -f $(BUILD)/sylhet_dof/$(RESET_TREE_STAGE).odb ] || { echo "$@: $(BUILD)/sylhet_dof/$(RESET_TREE_STAGE).odb missing"; exit 1; }
	@mkdir -p $(RESET_TREE_DIR)/cases
	@failed=0; total=0; \
	for case in tests/cases/reset_tree_*.tcl; do \
	  [ -e $$case ] || continue; \
	  total=$$((total + 1)); name=$$(basename $$case .tcl); log=$(RESET_TREE_DIR)/cases/$$name.log; \
	  RESET_TREE_STAGE=$(RESET_TREE_STAGE) RESET_TREE_DIR=$(RESET_TREE_DIR)/cases RESET_TREE_CASE=$$case BLOCK=sylhet_dof \
	    $(PNR_CMD) flow/lib/reset_tree_check.tcl > $$log 2>&1; status=$$?; \
	  missing=$$(sed -n 's/^# expect: //p' $$case | while read -r line; do grep -Eq -- "$$line" $$log || echo "$$line"; done); \
	  if [ $$status -eq 0 ]; then echo "$$name: the check passed a bad input"; failed=$$((failed + 1)); \
	  elif ! grep -q '^# expect: ' $$case; then echo "$$name: the case expects nothing"; failed=$$((failed + 1)); \
	  elif [ -n "$$missing" ]; then echo "$$name: failed without '$$missing', see $$log"; failed=$$((failed + 1)); \
	  else echo "$$name: rejected"; fi; \
	done; \
	echo "$$((total - failed)) of $$total bad inputs rejected as expected"; \
	[ $$failed -eq 0 ] && [ $$total -gt 0 ]

# Sign-off from a clean checkout: both levels to GDS and the tile's views,
# the sign-off command at each level, then the project's own checks that it
# does not make. Only SIGNOFF PASS at both levels, with these passing, is
# signed off.
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory dof_tile.finish dof_tile.abstract sylhet_dof.finish
	signoff run signoff/dof_tile.toml -j 8 --out $(BUILD)/signoff/dof_tile
	signoff run signoff/sylhet_dof.toml -j 8 --out $(BUILD)/signoff/sylhet_dof
	$(MAKE) --no-print-directory scan-shift reset-state check-floorplan check-floorplan-routed check-tm2 \
	  flat-timing reset-tree-check pin-places-check power-breakdown power-breakdown-cases \
	  POWER_OUT=$(BUILD)/power/power_breakdown.rst
	$(MAKE) --no-print-directory power-selftest power-scan-shift
	$(MAKE) --no-print-directory em
	$(MAKE) --no-print-directory fill-timing sram-model-check

# Margin of a block's global route, judged by routing it again with less
# capacity. It reads the grt stage's database and changes nothing.
%.route-margin:
	@BLOCK=$* $(PNR_CMD) flow/lib/route_margin.tcl > $(BUILD)/$*/route_margin.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/route_margin.log; exit 1; }
	@cat $(BUILD)/$*/reports/5_1_grt.margin.rpt

# the pin table's bad inputs on the placed DEFs, as CI has no routed ones
.PHONY: pin-table-cases
pin-table-cases:
	@$(MAKE) --no-print-directory pin-tables-cases PIN_CASE_STAGE=3_place

# hand-off views and the integration notes' tables
include flow/handoff.mk
include flow/integration.mk
include flow/integration_notes.mk
include flow/prove.mk
include flow/eco.mk
include flow/sram_capture.mk
include flow/base_layers.mk
include flow/power.mk
include flow/tile_power.mk
include flow/halo.mk
include flow/mbist_faults.mk
include flow/activity_power.mk
include flow/em.mk
include flow/peak_current.mk
include flow/sram_model.mk
include flow/fill_timing.mk
include flow/fill_cases.mk
