# Sylhet-DOF implementation flow: make BLOCK.STAGE, for example make dof_tile.place

include tools/tools.mk

BLOCKS := dof_tile sylhet_dof
BUILD := build
CORNERS := slow typ fast

export THREADS := 4
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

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

$(BUILD)/$(1)/abstract.stamp: $(BUILD)/$(1)/3_place.odb FORCE
	$$(call stamp,$(PNR_VERSION),$(1),abstract)

# one session for each corner's timing view
$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/abstract.stamp
	@for corner in $(CORNERS); do \
	  echo "$(1) abstract $$$$corner"; \
	  CORNER=$$$$corner BLOCK=$(1) $(PNR_CMD) flow/lib/abstract.tcl > $(BUILD)/$(1)/abstract_$$$$corner.log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/abstract_$$$$corner.log; exit 1; }; \
	done

.PHONY: $(1).synth $(1).floorplan $(1).place $(1).abstract $(1).clean
$(1).synth: $(BUILD)/synth/$(1).v
$(1).floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(1).place: $(BUILD)/$(1)/3_place.odb
$(1).abstract: $(BUILD)/$(1)/$(1).lef
$(1).clean:
	rm -rf $(BUILD)/$(1) $(BUILD)/synth/$(1) $(BUILD)/synth/$(1).*
endef

$(foreach block,$(BLOCKS),$(eval $(call block_rules,$(block))))

# the top places the tile's abstract
$(BUILD)/sylhet_dof/floorplan.stamp: $(BUILD)/dof_tile/dof_tile.lef

# Tap pattern: every tap count keeps the line store's three rules, the
# committed tables are the generator's, and the check rejects a bad pattern.
TAPS_PER_TILE := 6

.PHONY: check-pattern
check-pattern:
	@for taps in 6 7 8 9 10; do python3 scripts/gen_dof_pkg.py --check-only --taps-per-tile $$taps || exit 1; done
	@python3 scripts/gen_dof_pkg.py --compare --taps-per-tile $(TAPS_PER_TILE)
	@if python3 scripts/gen_dof_pkg.py --check-only --taps-per-tile $(TAPS_PER_TILE) \
	    --extra-file tests/cases/pattern_offcenter_row4.txt > $(BUILD)/check_pattern_bad.log; then \
	  echo "pattern check passed a pattern with a tap off the center column of row +4"; exit 1; \
	else echo "pattern check rejects tests/cases/pattern_offcenter_row4.txt"; fi

# Continuous integration: make ci runs each step below in order, prints its
# time and stops at the first failure.

# A fresh clone has no build folder, so a plain one is made.
ifeq ($(wildcard $(BUILD)/.),)
$(shell mkdir -p $(BUILD))
endif

CI := $(BUILD)/ci
CI_STEPS := check-pattern design-sylhet_dof design-dof_tile place place-checks \
  early-dof_tile early-sylhet_dof equiv-dof_tile equiv-sylhet_dof \
  check-floorplan check-floorplan-cases scan-shift scan-shift-cases reset-state reset-state-cases
SIGNOFF_CORES := 4
PLACE_CHECK_MODES := func shift

.PHONY: ci $(CI_STEPS)
ci:
	@mkdir -p $(CI)
	@stopped=; for step in $(CI_STEPS); do \
	  if [ -n "$$stopped" ]; then echo "ci: $$step not run"; continue; fi; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then verdict=passed; else verdict=failed; stopped=$$step; fi; \
	  echo "ci: $$step $$verdict in $$(( $$(date +%s) - start )) s"; \
	done; \
	[ -z "$$stopped" ]

# RTL, bench, mutants and lock of each level, each into a folder of its own
$(addprefix design-,$(BLOCKS)): design-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants --out $(CI)/signoff/$*.design -j $(SIGNOFF_CORES)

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

# the README's picture, redrawn from the top's latest placed or routed DEF
.PHONY: readme-picture
readme-picture:
	@mkdir -p doc/images
	@stage=$$(for s in 6_final 5_route 4_cts 3_place; do [ -f $(BUILD)/sylhet_dof/$$s.def ] && { echo $$s; break; }; done); \
	BLOCK=sylhet_dof STAGE=$$stage WIDTH=800 PICTURE=doc/images/sylhet_dof.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/lib/picture.tcl > $(BUILD)/readme_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/readme_picture.log; exit 1; }; \
	echo "doc/images/sylhet_dof.png from $$stage"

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
