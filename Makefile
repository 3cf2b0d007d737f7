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
TAPS_PER_TILE := 8

.PHONY: check-pattern
check-pattern:
	@for taps in 6 7 8 9 10; do python3 scripts/gen_dof_pkg.py --check-only --taps-per-tile $$taps || exit 1; done
	@python3 scripts/gen_dof_pkg.py --compare --taps-per-tile $(TAPS_PER_TILE)
	@if python3 scripts/gen_dof_pkg.py --check-only --taps-per-tile $(TAPS_PER_TILE) \
	    --extra-file tests/cases/pattern_offcenter_row4.txt > $(BUILD)/check_pattern_bad.log; then \
	  echo "pattern check passed a pattern with a tap off the center column of row +4"; exit 1; \
	else echo "pattern check rejects tests/cases/pattern_offcenter_row4.txt"; fi
