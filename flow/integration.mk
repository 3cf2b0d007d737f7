# Pin tables of both levels for the integration notes, from their final DEFs.
# Like the gate-level targets, these never start a layout stage: a missing
# DEF or LEF fails the target.
PIN_DEF_DIR ?= $(BUILD)
PIN_TABLE_DIR ?= doc/generated
PIN_CASE_DIR ?= $(BUILD)/pin_table_cases
PIN_CASE_STAGE ?= final
TECH_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

# The final DEFs are those of the hand-off's layouts (HANDOFF_LAYOUT_DIR_BLOCK),
# unless PIN_DEF_DIR names another build folder.
pin_final_def = $(if $(filter $(BUILD),$(PIN_DEF_DIR)),$(call handoff_layout,$(1)),$(PIN_DEF_DIR)/$(1))/final.def

# The top's chains are traced through the tile's own DEF, so both levels
# must come from the same build.
PIN_TABLE_OPTIONS_dof_tile = --lef $(PIN_DEF_DIR)/dof_tile/dof_tile.lef --tech-lef $(TECH_LEF) --scan
PIN_TABLE_OPTIONS_sylhet_dof = --tech-lef $(TECH_LEF) --scan --view dof_tile=$(call pin_final_def,dof_tile)

.PHONY: pin-tables pin-tables-cases
pin-tables:
	@for file in $(foreach block,$(BLOCKS),$(call pin_final_def,$(block))) $(PIN_DEF_DIR)/dof_tile/dof_tile.lef \
	    $(TECH_LEF); do \
	  [ -f $$file ] || { echo "$@: $$file missing, finish both levels first"; exit 1; }; \
	done
	@mkdir -p $(PIN_TABLE_DIR)
	@$(foreach block,$(BLOCKS),python3 scripts/pin_table.py $(call pin_final_def,$(block)) \
	  $(PIN_TABLE_OPTIONS_$(block)) -o $(PIN_TABLE_DIR)/$(block)_pins.rst &&) true

# Bad inputs: a case pin_table_BLOCK_NAME.sed edits a copy of BLOCK's DEF and
# .lef.sed a copy of its LEF, and the script must fail with every line that
# the case expects. PIN_CASE_STAGE=3_place runs them on the placed DEFs.
pin-tables-cases:
	@mkdir -p $(PIN_CASE_DIR)
	@failed=0; total=0; \
	for case in tests/cases/pin_table_*; do \
	  [ -e $$case ] || continue; \
	  total=$$((total + 1)); name=$$(basename $$case); name=$${name%%.*}; \
	  block=; for candidate in $(BLOCKS); do \
	    case $$name in pin_table_$${candidate}_*) block=$$candidate;; esac; done; \
	  if [ -z "$$block" ]; then echo "$$name: names no block"; failed=$$((failed + 1)); continue; fi; \
	  def=$(PIN_DEF_DIR)/$$block/$(PIN_CASE_STAGE).def; lef=$(PIN_DEF_DIR)/$$block/$$block.lef; \
	  case $$case in \
	    *.lef.sed) input=$$lef; edited=$(PIN_CASE_DIR)/$$name.lef;; \
	    *.sed) input=$$def; edited=$(PIN_CASE_DIR)/$$name.def;; \
	    *) echo "$$name: unknown kind of case"; failed=$$((failed + 1)); continue;; \
	  esac; \
	  [ -f $$input ] || { echo "$$name: $$input missing"; failed=$$((failed + 1)); continue; }; \
	  sed -f $$case $$input > $$edited || { echo "$$name: the edit failed"; failed=$$((failed + 1)); continue; }; \
	  if cmp -s $$input $$edited; then echo "$$name: the edit changed nothing"; failed=$$((failed + 1)); continue; fi; \
	  if [ $$block = dof_tile ]; then options='$(PIN_TABLE_OPTIONS_dof_tile)'; else options='$(PIN_TABLE_OPTIONS_sylhet_dof)'; fi; \
	  case $$case in \
	    *.lef.sed) options=$$(echo "$$options" | sed "s|--lef [^ ]*|--lef $$edited|"); edited=$$def;; \
	  esac; \
	  log=$(PIN_CASE_DIR)/$$name.log; \
	  python3 scripts/pin_table.py $$edited $$options -o $(PIN_CASE_DIR)/$$name.rst > $$log 2>&1; status=$$?; \
	  missing=$$(sed -n 's/^# expect: //p' $$case | while read -r line; do grep -Eq -- "$$line" $$log || echo "$$line"; done); \
	  if [ $$status -eq 0 ]; then echo "$$name: the script passed a bad input"; failed=$$((failed + 1)); \
	  elif ! grep -q '^# expect: ' $$case; then echo "$$name: the case expects nothing"; failed=$$((failed + 1)); \
	  elif [ -n "$$missing" ]; then echo "$$name: failed without '$$missing', see $$log"; failed=$$((failed + 1)); \
	  else echo "$$name: rejected"; fi; \
	done; \
	echo "$$((total - failed)) of $$total bad inputs rejected as expected"; \
	[ $$failed -eq 0 ] && [ $$total -gt 0 ]

# Per-instance table of the last flat timing run, for the floorplan document,
# the integration notes and the README. FLAT_RUN names the run in runs/.
FLAT_RUN ?= unnamed

.PHONY: flat-timing-table flat-timing-table-cases
flat-timing-table:
	@python3 scripts/flat_timing_table.py $(FLAT_DIR)/report.txt $(FLAT_RUN) -o $(PIN_TABLE_DIR)/flat_timing.rst

# Bad inputs: a case flat_timing_table_NAME.sed edits a copy of the report,
# and the script must refuse it with every line that the case expects.
flat-timing-table-cases:
	@mkdir -p $(PIN_CASE_DIR)
	@[ -f $(FLAT_DIR)/report.txt ] || { echo "$@: $(FLAT_DIR)/report.txt missing"; exit 1; }
	@failed=0; total=0; \
	for case in tests/cases/flat_timing_table_*.sed; do \
	  total=$$((total + 1)); name=$$(basename $$case .sed); \
	  edited=$(PIN_CASE_DIR)/$$name.txt; log=$(PIN_CASE_DIR)/$$name.log; \
	  sed -f $$case $(FLAT_DIR)/report.txt > $$edited; \
	  if cmp -s $(FLAT_DIR)/report.txt $$edited; then echo "$$name: the edit changed nothing"; failed=$$((failed + 1)); continue; fi; \
	  python3 scripts/flat_timing_table.py $$edited case -o $(PIN_CASE_DIR)/$$name.rst > $$log 2>&1; status=$$?; \
	  missing=$$(sed -n 's/^# expect: //p' $$case | while read -r line; do grep -Eq -- "$$line" $$log || echo "$$line"; done); \
	  if [ $$status -eq 0 ]; then echo "$$name: the script passed a bad report"; failed=$$((failed + 1)); \
	  elif [ -n "$$missing" ]; then echo "$$name: failed without '$$missing', see $$log"; failed=$$((failed + 1)); \
	  else echo "$$name: rejected"; fi; \
	done; \
	echo "$$((total - failed)) of $$total bad inputs rejected as expected"; \
	[ $$failed -eq 0 ] && [ $$total -gt 0 ]

# The top's signal pins stay at release 1.3's places. The check writes the
# places of a stage's DEF (3_place for CI, final by default) and compares
# them with flow/sylhet_dof/pin_places.tcl. PIN_PLACES_DEF replaces the DEF.
PIN_PLACES_STAGE ?= final
PIN_PLACES_DEF ?= $(BUILD)/sylhet_dof/$(PIN_PLACES_STAGE).def
PIN_PLACES_DIR ?= $(BUILD)/pin_places

.PHONY: pin-places-check pin-places-cases pin-places-placed
pin-places-placed: $(BUILD)/sylhet_dof/3_place.odb
	@$(MAKE) --no-print-directory pin-places-check pin-places-cases PIN_PLACES_STAGE=3_place

pin-places-check:
	@mkdir -p $(PIN_PLACES_DIR)
	@python3 scripts/pin_places.py $(PIN_PLACES_DEF) --source check -o $(PIN_PLACES_DIR)/places.tcl
	@tail -n +2 flow/sylhet_dof/pin_places.tcl | sort > $(PIN_PLACES_DIR)/committed.txt
	@tail -n +2 $(PIN_PLACES_DIR)/places.tcl | sort > $(PIN_PLACES_DIR)/found.txt
	@if diff $(PIN_PLACES_DIR)/committed.txt $(PIN_PLACES_DIR)/found.txt > $(PIN_PLACES_DIR)/moved.txt; then echo "pin places: every pin of $(PIN_PLACES_DEF) at its place"; \
	else echo "pin places: $$(grep -c '^>' $(PIN_PLACES_DIR)/moved.txt) pins moved, see $(PIN_PLACES_DIR)/moved.txt"; exit 1; fi

# Bad inputs: each DEF case pin_places_NAME.def must be refused, and the
# case pin_places_moved.sed, which moves one pin of the stage's DEF, must
# fail the check.
pin-places-cases:
	@mkdir -p $(PIN_PLACES_DIR)/cases
	@failed=0; total=0; \
	for case in tests/cases/pin_places_*.def; do \
	  total=$$((total + 1)); name=$$(basename $$case .def); log=$(PIN_PLACES_DIR)/cases/$$name.log; \
	  if python3 scripts/pin_places.py $$case --source case -o $(PIN_PLACES_DIR)/cases/$$name.tcl > $$log 2>&1; then \
	    echo "$$name: the DEF was read"; failed=$$((failed + 1)); \
	  elif ! grep -q '^pin places: ' $$log; then echo "$$name: failed without a message, see $$log"; failed=$$((failed + 1)); \
	  else echo "$$name: rejected"; fi; \
	done; \
	total=$$((total + 1)); edited=$(PIN_PLACES_DIR)/cases/moved.def; \
	sed -f tests/cases/pin_places_moved.sed $(PIN_PLACES_DEF) > $$edited; \
	if cmp -s $(PIN_PLACES_DEF) $$edited; then echo "pin_places_moved: the edit changed nothing"; failed=$$((failed + 1)); \
	elif $(MAKE) --no-print-directory pin-places-check PIN_PLACES_DEF=$$edited PIN_PLACES_DIR=$(PIN_PLACES_DIR)/cases/moved \
	    > $(PIN_PLACES_DIR)/cases/moved.log 2>&1; then echo "pin_places_moved: the check passed"; failed=$$((failed + 1)); \
	elif ! grep -q '1 pins moved' $(PIN_PLACES_DIR)/cases/moved.log; then echo "pin_places_moved: failed otherwise, see $(PIN_PLACES_DIR)/cases/moved.log"; failed=$$((failed + 1)); \
	else echo "pin_places_moved: rejected"; fi; \
	echo "$$((total - failed)) of $$total bad inputs rejected as expected"; \
	[ $$failed -eq 0 ] && [ $$total -gt 0 ]
