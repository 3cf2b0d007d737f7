# Metal-only ECO on a routed block, and its trial on the top.
# Included by the root Makefile, whose BUILD and tool variables it uses.

ECO_TRIAL := status_bit0_inverted
ECO_LAYERS ?= metal
ECO_TRIAL_DIR := $(BUILD)/eco/$(ECO_TRIAL)

.PHONY: $(addsuffix .eco,$(BLOCKS)) eco-trial eco-cases spare-list-eco

# make BLOCK.eco ECO=eco/NAME.eco: the change on a copy of the routed block,
# into build/eco/NAME/
$(addsuffix .eco,$(BLOCKS)): %.eco: $(BUILD)/%/final.odb
	@[ -n "$(ECO)" ] || { echo "$@: name the change, ECO=eco/NAME.eco"; exit 1; }
	@mkdir -p $(BUILD)/eco/$(basename $(notdir $(ECO)))
	@echo "$* eco $(ECO)"
	@BLOCK=$* ECO=$(ECO) ECO_LAYERS=$(ECO_LAYERS) $(PNR_CMD) flow/lib/eco_metal.tcl > $(BUILD)/eco/$(basename $(notdir $(ECO))).log 2>&1 \
	  || { tail -20 $(BUILD)/eco/$(basename $(notdir $(ECO))).log; exit 1; }
	@tail -1 $(BUILD)/eco/$(basename $(notdir $(ECO)))/reports/eco.rpt

# The trial: STATUS bit 0 inverted through a spare inverter of the APB
# groups. The generator finds the spare and the read multiplexer's gate in
# the routed top, whose names follow its synthesis and groups. Its layout
# keeps every base layer of the released one, and DRC, LVS, the equivalence
# with the trial's RTL and the frozen placement are signed off.
eco/$(ECO_TRIAL).eco: $(BUILD)/sylhet_dof/final.odb scripts/eco_trials.py
	@python3 scripts/eco_trials.py status $(BUILD)/sylhet_dof/final.def > $@.new && mv $@.new $@ \
	  || { rm -f $@.new; exit 1; }

eco-trial: eco/$(ECO_TRIAL).eco
	@$(MAKE) --no-print-directory sylhet_dof.eco ECO=eco/$(ECO_TRIAL).eco
	@python3 scripts/check_base_layers.py $(BUILD)/sylhet_dof/final.gds $(ECO_TRIAL_DIR)/final.gds \
	  --report $(ECO_TRIAL_DIR)/base_layers.rpt
	@mkdir -p $(ECO_TRIAL_DIR)/rtl
	@patch -s -o - rtl/dof_apb.sv eco/$(ECO_TRIAL).patch > $(ECO_TRIAL_DIR)/rtl/dof_apb.sv
	@python3 scripts/eco_trial_config.py sylhet_dof $(ECO_TRIAL_DIR) $(ECO_TRIAL_DIR)/rtl/dof_apb.sv > /dev/null
	signoff run $(ECO_TRIAL_DIR)/sylhet_dof.toml --only drc,lvs,rtl,frozen \
	  --out $(ECO_TRIAL_DIR)/signoff -j $(SIGNOFF_CORES)

# A late change in the output stage, metal only: blue held to 64..959 after
# the legal range, built from at least 16 spares of the output groups. The
# generator picks the groups by name and by distance from blue's E17 flops
# and refuses one beyond spare_reach. Sign-off times every mode and corner,
# proves the netlist against the patched RTL and holds the placement and
# base layers to the released layout. ECO_OUTPUT_CHECKS=slack,frozen,rtl,drc,lvs
# adds DRC and LVS.
ECO_OUTPUT := output_blue_range
ECO_OUTPUT_DIR := $(BUILD)/eco/$(ECO_OUTPUT)
ECO_OUTPUT_CHECKS ?= slack,frozen,rtl

.PHONY: eco-output-trial
eco/$(ECO_OUTPUT).eco: $(BUILD)/sylhet_dof/final.odb scripts/eco_trials.py
	@python3 scripts/eco_trials.py blue-range $(BUILD)/sylhet_dof/final.def > $@.new && mv $@.new $@ \
	  || { rm -f $@.new; exit 1; }

eco-output-trial: eco/$(ECO_OUTPUT).eco
	@$(MAKE) --no-print-directory sylhet_dof.eco ECO=eco/$(ECO_OUTPUT).eco ECO_LAYERS=metal
	@grep '^new logic\|^taken spares' $(ECO_OUTPUT_DIR)/reports/eco.rpt | cut -c1-160
	@python3 scripts/check_base_layers.py $(BUILD)/sylhet_dof/final.gds $(ECO_OUTPUT_DIR)/final.gds \
	  --report $(ECO_OUTPUT_DIR)/base_layers.rpt
	@mkdir -p $(ECO_OUTPUT_DIR)/rtl
	@patch -s -o - rtl/dof_output.sv eco/$(ECO_OUTPUT).patch > $(ECO_OUTPUT_DIR)/rtl/dof_output.sv
	@python3 scripts/eco_trial_config.py sylhet_dof $(ECO_OUTPUT_DIR) $(ECO_OUTPUT_DIR)/rtl/dof_output.sv > /dev/null
	signoff run $(ECO_OUTPUT_DIR)/sylhet_dof.toml --only $(ECO_OUTPUT_CHECKS) \
	  --out $(ECO_OUTPUT_DIR)/signoff -j $(SIGNOFF_CORES)

# A change that moves a cell: the stage must refuse it, and the base-layer
# check must find the moved cell in the GDS that it still writes. New cells
# with a moved one are refused as well, and new cells in a metal-only change.
eco-cases: $(BUILD)/sylhet_dof/final.odb eco/$(ECO_TRIAL).eco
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

# The spares used in each trial's layout must be exactly those that its
# eco_take lines name. As a bad input, each trial is also held against the
# other's layout, which must not match.
SPARE_ECOS := $(ECO_TRIAL) $(ECO_OUTPUT)

spare-list-eco:
	@mkdir -p $(SPARE_CASES_OUT)
	@for eco in $(SPARE_ECOS); do \
	  python3 scripts/spare_list.py $(BUILD)/eco/$$eco/final.def $(SPARE_CASES_OUT)/$$eco.spares.csv \
	    --cell-lef $(SPARE_CELL_LEF) || exit 1; \
	  tr -d '\r' < $(SPARE_CASES_OUT)/$$eco.spares.csv | awk -F, '$$8 == "used" { print $$2 }' \
	    | sort > $(SPARE_CASES_OUT)/$$eco.used; \
	  awk '$$1 == "eco_take" { print $$2 }' eco/$$eco.eco | sort > $(SPARE_CASES_OUT)/$$eco.taken; \
	  [ -s $(SPARE_CASES_OUT)/$$eco.taken ] || { echo "$$eco: eco/$$eco.eco takes no spare"; exit 1; }; \
	done
	@failed=0; \
	for eco in $(SPARE_ECOS); do for layout in $(SPARE_ECOS); do \
	  cmp -s $(SPARE_CASES_OUT)/$$eco.taken $(SPARE_CASES_OUT)/$$layout.used; same=$$?; \
	  if [ $$eco = $$layout ] && [ $$same -ne 0 ]; then failed=1; \
	    echo "$$eco: the spares used are not those that eco/$$eco.eco takes:"; \
	    diff $(SPARE_CASES_OUT)/$$eco.taken $(SPARE_CASES_OUT)/$$layout.used | grep '^[<>]' | head -10; \
	  elif [ $$eco = $$layout ]; then \
	    echo "$$eco: $$(wc -l < $(SPARE_CASES_OUT)/$$eco.used) spares used, those that eco/$$eco.eco takes"; \
	  elif [ $$same -eq 0 ]; then failed=1; echo "$$eco: eco/$$eco.eco matches the layout of $$layout as well"; \
	  else echo "$$eco against the layout of $$layout: rejected as expected"; fi; \
	done; done; \
	[ $$failed -eq 0 ]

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
