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
  check-floorplan check-floorplan-cases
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

# RTL, bench and lock of each level, each into a folder of its own
$(addprefix design-,$(BLOCKS)): design-%:
	signoff run signoff/$*.toml --only lock,design,bench --out $(CI)/signoff/$*.design -j $(SIGNOFF_CORES)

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
