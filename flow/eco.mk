# Metal-only ECO on a routed block, and its trial on the top.
# Included by the root Makefile, whose BUILD and tool variables it uses.

ECO_TRIAL := status_bit0_inverted
ECO_LAYERS ?= metal
ECO_TRIAL_DIR := $(BUILD)/eco/$(ECO_TRIAL)

.PHONY: $(addsuffix .eco,$(BLOCKS)) eco-trial eco-cases

# make BLOCK.eco ECO=eco/NAME.eco: the change on a copy of the routed block,
# into build/eco/NAME/
$(addsuffix .eco,$(BLOCKS)): %.eco: $(BUILD)/%/final.odb
	@[ -n "$(ECO)" ] || { echo "$@: name the change, ECO=eco/NAME.eco"; exit 1; }
	@mkdir -p $(BUILD)/eco/$(basename $(notdir $(ECO)))
	@echo "$* eco $(ECO)"
	@BLOCK=$* ECO=$(ECO) ECO_LAYERS=$(ECO_LAYERS) $(PNR_CMD) flow/lib/eco_metal.tcl > $(BUILD)/eco/$(basename $(notdir $(ECO))).log 2>&1 \
	  || { tail -20 $(BUILD)/eco/$(basename $(notdir $(ECO))).log; exit 1; }
	@tail -1 $(BUILD)/eco/$(basename $(notdir $(ECO)))/reports/eco.rpt

# The trial: STATUS bit 0 inverted through a spare inverter of the top. Its
# layout keeps every base layer of the released one, and DRC, LVS, the
# equivalence with the trial's RTL and the frozen placement are signed off.
eco-trial:
	@$(MAKE) --no-print-directory sylhet_dof.eco ECO=eco/$(ECO_TRIAL).eco
	@python3 scripts/check_base_layers.py $(BUILD)/sylhet_dof/final.gds $(ECO_TRIAL_DIR)/final.gds \
	  --report $(ECO_TRIAL_DIR)/base_layers.rpt
	@mkdir -p $(ECO_TRIAL_DIR)/rtl
	@patch -s -o - rtl/dof_apb.sv eco/$(ECO_TRIAL).patch > $(ECO_TRIAL_DIR)/rtl/dof_apb.sv
	@python3 scripts/eco_trial_config.py sylhet_dof $(ECO_TRIAL_DIR) $(ECO_TRIAL_DIR)/rtl/dof_apb.sv > /dev/null
	signoff run $(ECO_TRIAL_DIR)/sylhet_dof.toml --only drc,lvs,rtl,frozen \
	  --out $(ECO_TRIAL_DIR)/signoff -j $(SIGNOFF_CORES)

# A change that moves a cell: the stage must refuse it, and the base-layer
# check must find the moved cell in the GDS that it still writes. New cells
# with a moved one are refused as well, and new cells in a metal-only change.
eco-cases: $(BUILD)/sylhet_dof/final.odb
	@mkdir -p $(BUILD)/eco
	@if $(MAKE) --no-print-directory sylhet_dof.eco ECO=tests/cases/eco_spare_moved.eco > $(BUILD)/eco/cases.log 2>&1; then \
	  echo "eco_spare_moved: the stage passed a change that moves a cell"; exit 1; fi
	@grep -q "eco: cells changed" $(BUILD)/eco/eco_spare_moved.log \
	  || { echo "eco_spare_moved: the stage failed without 'cells changed', see $(BUILD)/eco/eco_spare_moved.log"; exit 1; }
	@if python3 scripts/check_base_layers.py $(BUILD)/sylhet_dof/final.gds $(BUILD)/eco/eco_spare_moved/final.gds \
	    > $(BUILD)/eco/eco_spare_moved.base_layers.log 2>&1; then \
	  echo "eco_spare_moved: the base layers compared equal with a moved cell"; exit 1; fi
	@grep -q "base layers differ" $(BUILD)/eco/eco_spare_moved.base_layers.log \
	  || { echo "eco_spare_moved: the check failed without 'base layers differ'"; exit 1; }
	@echo "eco_spare_moved: refused by the stage and by the base-layer check"
	@if $(MAKE) --no-print-directory sylhet_dof.eco ECO=tests/cases/eco_cell_moved.eco ECO_LAYERS=all > $(BUILD)/eco/cases.log 2>&1; then \
	  echo "eco_cell_moved: the stage passed new cells with a moved one"; exit 1; fi
	@grep -q "cells changed: 1 gone or moved" $(BUILD)/eco/eco_cell_moved.log \
	  || { echo "eco_cell_moved: the stage failed without 'cells changed', see $(BUILD)/eco/eco_cell_moved.log"; exit 1; }
	@echo "eco_cell_moved: refused by the stage"
	@if $(MAKE) --no-print-directory sylhet_dof.eco ECO=tests/cases/eco_cell_moved.eco > $(BUILD)/eco/cases.log 2>&1; then \
	  echo "eco_cell_moved (metal): the stage passed a new cell in a metal-only change"; exit 1; fi
	@grep -q "needs ECO_LAYERS=all" $(BUILD)/eco/eco_cell_moved.log \
	  || { echo "eco_cell_moved (metal): the stage failed without 'needs ECO_LAYERS=all'"; exit 1; }
	@echo "eco_cell_moved (metal): refused by the stage"

# Bad inputs of the spare list: a case spare_list_dof_tile_NAME.sed edits a
# copy of the tile's routed DEF, and the list must fail with every line that
# the case expects.
SPARE_CASES_OUT ?= $(BUILD)/eco/cases

.PHONY: spare-list-cases
spare-list-cases: $(BUILD)/dof_tile/final.odb
	@mkdir -p $(SPARE_CASES_OUT)
	@failed=0; total=0; \
	for case in tests/cases/spare_list_dof_tile_*.sed; do \
	  total=$$((total + 1)); name=$$(basename $$case .sed); log=$(SPARE_CASES_OUT)/$$name.log; \
	  sed -f $$case $(BUILD)/dof_tile/final.def > $(SPARE_CASES_OUT)/$$name.def; \
	  if cmp -s $(BUILD)/dof_tile/final.def $(SPARE_CASES_OUT)/$$name.def; then \
	    echo "$$name: the edit changed nothing"; failed=$$((failed + 1)); continue; fi; \
	  if python3 scripts/spare_list.py $(SPARE_CASES_OUT)/$$name.def $(SPARE_CASES_OUT)/$$name.csv \
	      --cell-lef $(SPARE_CELL_LEF) > $$log 2>&1; then \
	    echo "$$name: listed, but the input is bad"; failed=$$((failed + 1)); continue; fi; \
	  missing=$$(sed -n 's/^# expect: //p' $$case | while read -r line; do grep -Eq -- "$$line" $$log || echo "$$line"; done); \
	  if [ -n "$$missing" ]; then echo "$$name: failed without '$$missing', see $$log"; failed=$$((failed + 1)); \
	  elif ! grep -q '^# expect: ' $$case; then echo "$$name: the case expects nothing"; failed=$$((failed + 1)); \
	  else echo "$$name: rejected as expected"; fi; \
	done; \
	[ $$total -gt 0 ] || { echo "$@: no case found"; exit 1; }; \
	[ $$failed -eq 0 ] || { echo "$@: $$failed of $$total cases failed"; exit 1; }

# Spare groups of both levels for the floorplan document. SPARE_RUN names
# the run in runs/.
SPARE_RUN ?= unnamed
SPARE_REPORTS := $(BUILD)/dof_tile/reports/3_place.spares.rpt $(BUILD)/sylhet_dof/reports/3_place.spares.rpt

.PHONY: spare-table spare-table-cases
spare-table: $(BUILD)/sylhet_dof/3_place.odb
	@python3 scripts/spare_table.py $(SPARE_REPORTS) $(SPARE_RUN) -o doc/generated/spares.rst

# Bad inputs: a case spare_table_NAME.sed edits a copy of the tile's report.
spare-table-cases: $(BUILD)/sylhet_dof/3_place.odb
	@mkdir -p $(BUILD)/eco/cases
	@failed=0; total=0; \
	for case in tests/cases/spare_table_*.sed; do \
	  total=$$((total + 1)); name=$$(basename $$case .sed); log=$(BUILD)/eco/cases/$$name.log; \
	  sed -f $$case $(word 1,$(SPARE_REPORTS)) > $(BUILD)/eco/cases/$$name.rpt; \
	  if cmp -s $(word 1,$(SPARE_REPORTS)) $(BUILD)/eco/cases/$$name.rpt; then \
	    echo "$$name: the edit changed nothing"; failed=$$((failed + 1)); continue; fi; \
	  if python3 scripts/spare_table.py $(BUILD)/eco/cases/$$name.rpt $(word 2,$(SPARE_REPORTS)) case \
	      -o $(BUILD)/eco/cases/$$name.rst > $$log 2>&1; then \
	    echo "$$name: written, but the input is bad"; failed=$$((failed + 1)); continue; fi; \
	  missing=$$(sed -n 's/^# expect: //p' $$case | while read -r line; do grep -Eq -- "$$line" $$log || echo "$$line"; done); \
	  if [ -n "$$missing" ]; then echo "$$name: failed without '$$missing', see $$log"; failed=$$((failed + 1)); \
	  elif ! grep -q '^# expect: ' $$case; then echo "$$name: the case expects nothing"; failed=$$((failed + 1)); \
	  else echo "$$name: rejected as expected"; fi; \
	done; \
	[ $$total -gt 0 ] || { echo "$@: no case found"; exit 1; }; \
	[ $$failed -eq 0 ] || { echo "$@: $$failed of $$total cases failed"; exit 1; }
