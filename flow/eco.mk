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

# The spares used in each change's layout must be exactly those that its
# eco_take lines name: none in the released ECO, which adds cells, and 59 in
# the metal-only attempt. As a bad input, each change is also held against
# the other's layout, which must not match.
SPARE_ECOS := legal_range legal_range_spares

.PHONY: spare-list-eco
spare-list-eco:
	@mkdir -p $(SPARE_CASES_OUT)
	@for eco in $(SPARE_ECOS); do \
	  python3 scripts/spare_list.py $(BUILD)/eco/$$eco/final.def $(SPARE_CASES_OUT)/$$eco.spares.csv \
	    --cell-lef $(SPARE_CELL_LEF) || exit 1; \
	  tr -d '\r' < $(SPARE_CASES_OUT)/$$eco.spares.csv | awk -F, '$$8 == "used" { print $$2 }' \
	    | sort > $(SPARE_CASES_OUT)/$$eco.used; \
	  awk '$$1 == "eco_take" { print $$2 }' eco/$$eco.eco | sort > $(SPARE_CASES_OUT)/$$eco.taken; \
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

# The released change: the output limited to the legal video range, made
# with new cells by the E17 flops (ECO_LAYERS=all), since the spares are too
# far from them to meet the clock (eco/legal_range_spares.eco). The RTL and
# bench patches go onto a copy of the sources, whose synthesis the
# sign-off's equivalence check reads.
ECO_RELEASE := legal_range
ECO_RELEASE_DIR := $(BUILD)/eco/$(ECO_RELEASE)
ECO_SOURCES := $(ECO_RELEASE_DIR)/src
ECO_PATCHES := eco/$(ECO_RELEASE).rtl.patch eco/$(ECO_RELEASE).bench.patch

.PHONY: eco-release eco-sources eco-synth eco-base-layers eco-spares eco-bench-cases eco-bench-base eco-pictures
eco-release: $(BUILD)/sylhet_dof/final.odb
	@$(MAKE) --no-print-directory sylhet_dof.eco ECO=eco/$(ECO_RELEASE).eco ECO_LAYERS=all
	@$(MAKE) --no-print-directory eco-sources eco-synth eco-base-layers

eco-sources:
	@rm -rf $(ECO_SOURCES)
	@mkdir -p $(ECO_SOURCES)
	@cp -r Makefile rtl model tb flow tools constraints designs design.json scripts tests $(ECO_SOURCES)/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SOURCES) < $$patch || { echo "$@: $$patch does not apply"; exit 1; }; done
	@python3 scripts/eco_design.py $(ECO_SOURCES) > $(ECO_RELEASE_DIR)/design.json
	@echo "$(ECO_RELEASE) sources: $(ECO_PATCHES) applied in $(ECO_SOURCES)"

eco-synth:
	@mkdir -p $(ECO_SOURCES)/build/synth/sylhet_dof
	@echo "$(ECO_RELEASE) synth"
	@cd $(ECO_SOURCES) && $(SYNTH_CMD) sylhet_dof > build/synth/sylhet_dof/synth.log 2>&1 \
	  || { tail -30 build/synth/sylhet_dof/synth.log; exit 1; }

# The bench's bad inputs, those of the patch among them, in the copy
eco-bench-cases:
	@[ -f $(ECO_SOURCES)/design.json ] || { echo "$@: no patched sources, make eco-sources first"; exit 1; }
	@cd $(ECO_SOURCES) && $(MAKE) --no-print-directory bench-cases

# The patched bench on the released RTL: the extremes run must fail on the
# first output that the legal range changes, and pass on the patched RTL.
ECO_BENCH_DIR := $(ECO_RELEASE_DIR)/bench
ECO_BENCH_RUN := +test=extremes +seed=7
eco-bench-base:
	@[ -f $(ECO_SOURCES)/design.json ] || { echo "$@: no patched sources, make eco-sources first"; exit 1; }
	@mkdir -p $(ECO_BENCH_DIR)
	@for rtl in released patched; do \
	  { printf '%s\n' $(KIT_MODELS); \
	    python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print("\n".join(design["files"] + design["bench"]["files"]))' \
	      $(ECO_RELEASE_DIR)/design.json | if [ $$rtl = released ]; then sed 's|^$(ECO_SOURCES)/rtl/|rtl/|'; else cat; fi; \
	  } > $(ECO_BENCH_DIR)/$$rtl.f; \
	  $(call RTL_SIM,$(ECO_BENCH_DIR)/$$rtl.f,sylhet_dof_tb,1,$(ECO_BENCH_RUN)) > $(ECO_BENCH_DIR)/$$rtl.log 2>&1; \
	done; \
	grep -q '^BENCH PASS' $(ECO_BENCH_DIR)/patched.log \
	  || { echo "$@: the patched bench fails on the patched RTL, see $(ECO_BENCH_DIR)/patched.log"; exit 1; }; \
	grep -q '^BENCH PASS' $(ECO_BENCH_DIR)/released.log \
	  && { echo "$@: the patched bench passes on the released RTL"; exit 1; }; \
	grep -Eq 'ERROR at .*expected rgb' $(ECO_BENCH_DIR)/released.log \
	  || { echo "$@: the released RTL failed without a wrong output, see $(ECO_BENCH_DIR)/released.log"; exit 1; }; \
	grep -m1 'ERROR at' $(ECO_BENCH_DIR)/released.log; grep -m1 '^BENCH FAIL' $(ECO_BENCH_DIR)/released.log; \
	echo "$(ECO_BENCH_RUN): fails on the released RTL, passes on the patched RTL"

# New cells change the base layers, so the comparison reports which ones
# (1); that they are equal (0), or could not be compared (2), fails.
eco-base-layers:
	@python3 scripts/check_base_layers.py $(BUILD)/sylhet_dof/final.gds $(ECO_RELEASE_DIR)/final.gds \
	  --report $(ECO_RELEASE_DIR)/base_layers.rpt > $(ECO_RELEASE_DIR)/base_layers.log; status=$$?; \
	  tail -1 $(ECO_RELEASE_DIR)/base_layers.log; \
	  [ $$status -eq 1 ] || { echo "$@: expected changed base layers, see $(ECO_RELEASE_DIR)/base_layers.log"; exit 1; }

# The same change from the spares alone, metal only, and its setup at
# sign-off. It misses the clock, so it is kept as a record.
eco-spares: $(BUILD)/sylhet_dof/final.odb
	@$(MAKE) --no-print-directory sylhet_dof.eco ECO=eco/$(ECO_RELEASE)_spares.eco
	@python3 scripts/check_base_layers.py $(BUILD)/sylhet_dof/final.gds $(BUILD)/eco/$(ECO_RELEASE)_spares/final.gds \
	  --report $(BUILD)/eco/$(ECO_RELEASE)_spares/base_layers.rpt | tail -1
	@cp $(ECO_RELEASE_DIR)/design.json $(BUILD)/eco/$(ECO_RELEASE)_spares/design.json
	@mkdir -p $(BUILD)/eco/$(ECO_RELEASE)_spares/src/build/synth
	@cp $(ECO_SOURCES)/build/synth/sylhet_dof.v $(BUILD)/eco/$(ECO_RELEASE)_spares/src/build/synth/
	-signoff run signoff/sylhet_dof_eco.toml -D eco=$(ECO_RELEASE)_spares --only slack \
	  --out $(BUILD)/eco/$(ECO_RELEASE)_spares/signoff -j $(SIGNOFF_CORES)

# Pictures of the output stage after each form of the change, for the run
# record: new cells red, taken spares orange, E17 data flops blue.
ECO_PICTURE_WINDOW := 1250 800 2700 1000
ECO_PICTURE_LEFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(BUILD)/dof_tile/dof_tile.lef
eco-pictures:
	@python3 scripts/eco_picture.py $(ECO_RELEASE_DIR)/final.def runs/release_1_2_cells.png $(ECO_PICTURE_WINDOW) \
	  --scale 1.25 $(addprefix --lef ,$(ECO_PICTURE_LEFS))
	@python3 scripts/eco_picture.py $(BUILD)/eco/$(ECO_RELEASE)_spares/final.def runs/release_1_2_spares.png \
	  $(ECO_PICTURE_WINDOW) --scale 1.25 $(addprefix --lef ,$(ECO_PICTURE_LEFS))
