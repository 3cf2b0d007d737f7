# Current density of both levels' supply grids against the kit's DC limits,
# and the bad inputs that the check must refuse. Included by the root Makefile.

EM_DIR ?= $(BUILD)/em
EM_SIGNOFF_DIR ?= $(BUILD)/signoff
EM_LAYOUT_DIR ?= $(BUILD)
EM_MODES_DIR ?= $(BUILD)/power_modes

# Each level's sign-off run (report.json, power/instances.tsv), its current
# files and its final DEF, by default those of the build, for example
# EM_IR_sylhet_dof=DIR to check the current files of another run.
em_run = $(or $(EM_RUN_$(1)),$(EM_SIGNOFF_DIR)/$(1))
em_ir = $(or $(EM_IR_$(1)),$(call em_run,$(1))/ir)
em_def = $(or $(EM_DEF_$(1)),$(EM_LAYOUT_DIR)/$(1)/final.def)
EM_TILE_LEF ?= $(EM_LAYOUT_DIR)/dof_tile/dof_tile.lef

# The corners' power comes from the hand-off check where it has run, else
# from the figures' record of the last hand-off. Only the ratios between
# the corners are taken.
EM_CORNER_POWER ?= $(firstword $(wildcard $(BUILD)/handoff_check/power.csv) runs/handoff_figures.json)

# test modes: the power of every instance in a self-test run and in scan shift
EM_MODES ?= selftest=$(EM_MODES_DIR)/selftest.tsv shift=$(EM_MODES_DIR)/scan_shift.tsv

EM_KIT_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
EM_SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
EM_LEF_dof_tile := $(EM_KIT_LEF)
EM_LEF_sylhet_dof := $(EM_KIT_LEF) $(EM_SRAM_LEF) $(EM_TILE_LEF)

# The mode tables hold the tiles flat under the top, so the tile takes the
# most that any of its six copies draws.
EM_OPTIONS_dof_tile := --mode-copies '(u_tile[0-9]+)/(.*)'
EM_OPTIONS_sylhet_dof := --block dof_tile

EM_CASE_DIR ?= $(EM_DIR)/cases
EM_GRID := tests/cases/em_grid

# $(call em_check,LEVEL): the check of one level, logged in EM_DIR/LEVEL/run.log
em_check = python3 scripts/em_check.py --def $(call em_def,$(1)) $(addprefix --lef ,$(EM_LEF_$(1))) \
  --ir $(call em_ir,$(1)) --report $(call em_run,$(1))/report.json --feeds signoff/$(1).feed.toml \
  --corner-power $(EM_CORNER_POWER) --workload $(call em_run,$(1))/power/instances.tsv \
  $(addprefix --mode ,$(EM_MODES)) $(EM_OPTIONS_$(1)) --out $(EM_DIR)/$(1)

.PHONY: em em-cases

em:
	@for file in $(foreach level,$(BLOCKS),$(call em_def,$(level)) $(call em_run,$(level))/report.json \
	    $(call em_run,$(level))/power/instances.tsv) $(EM_TILE_LEF) $(EM_CORNER_POWER); do \
	  [ -f $$file ] || { echo "$@: $$file missing"; exit 1; }; \
	done
	@for file in $(foreach mode,$(EM_MODES),$(lastword $(subst =, ,$(mode)))); do \
	  [ -f $$file ] || { echo "$@: $$file missing, from make power-selftest and power-scan-shift"; exit 1; }; \
	done
	@failed=0; \
	$(foreach level,$(BLOCKS),mkdir -p $(EM_DIR)/$(level); \
	  $(call em_check,$(level)) > $(EM_DIR)/$(level)/run.log 2>&1 \
	    || { failed=1; sed -n '/^Faults/,/^$$/p' $(EM_DIR)/$(level)/run.log | head -30; }; \
	  grep -E '^em: ' $(EM_DIR)/$(level)/run.log || echo "em: $(level) gave no verdict, see $(EM_DIR)/$(level)/run.log";) \
	[ $$failed -eq 0 ] && echo "em: reports in $(EM_DIR)/LEVEL/report.txt"; \
	[ $$failed -eq 0 ]

# Bad inputs on the small grid of tests/cases/em_grid, which the check must
# pass as it stands. A case em_NAME.sed edits the file of the grid that its
# '# file:' line names, and a case em_NAME.drop names a file that goes
# missing. The check must fail with every line that the case expects.
em_grid_check = python3 scripts/em_check.py --def $(1)/grid.def --lef $(1)/cells.lef --ir $(1)/ir \
  --report $(1)/report.json --feeds $(1)/feed.toml --corner-power $(1)/power.csv --out $(1)/out

em-cases:
	@rm -rf $(EM_CASE_DIR); mkdir -p $(EM_CASE_DIR)
	@cp -r $(EM_GRID) $(EM_CASE_DIR)/grid
	@$(call em_grid_check,$(EM_CASE_DIR)/grid) > $(EM_CASE_DIR)/grid.log 2>&1 \
	  || { tail -20 $(EM_CASE_DIR)/grid.log; echo "$@: the check fails the good grid, see $(EM_CASE_DIR)/grid.log"; exit 1; }
	@echo "em_grid: passed"
	@failed=0; total=0; \
	for case in tests/cases/em_*.sed tests/cases/em_*.drop; do \
	  [ -e $$case ] || continue; \
	  total=$$((total + 1)); name=$$(basename $${case%.*}); copy=$(EM_CASE_DIR)/$$name; log=$$copy.log; \
	  cp -r $(EM_GRID) $$copy; \
	  file=$$(sed -n 's/^# file: //p' $$case); \
	  if [ -z "$$file" ] || [ ! -f $(EM_GRID)/$$file ]; then echo "$$name: names no file of the grid"; failed=$$((failed + 1)); continue; fi; \
	  case $$case in \
	    *.sed) sed -f $$case $(EM_GRID)/$$file > $$copy/$$file \
	      || { echo "$$name: the edit failed"; failed=$$((failed + 1)); continue; }; \
	      if cmp -s $(EM_GRID)/$$file $$copy/$$file; then echo "$$name: the edit changed nothing"; failed=$$((failed + 1)); continue; fi;; \
	    *.drop) rm $$copy/$$file;; \
	  esac; \
	  $(call em_grid_check,$$copy) > $$log 2>&1; status=$$?; \
	  missing=$$(sed -n 's/^# expect: //p' $$case | while read -r line; do grep -Eq -- "$$line" $$log || echo "$$line"; done); \
	  if ! grep -q '^# expect: ' $$case; then echo "$$name: the case expects nothing"; failed=$$((failed + 1)); \
	  elif [ $$status -eq 0 ]; then echo "$$name: the check passed a bad input"; failed=$$((failed + 1)); \
	  elif [ -n "$$missing" ]; then echo "$$name: failed without '$$missing', see $$log"; failed=$$((failed + 1)); \
	  else echo "$$name: rejected"; fi; \
	done; \
	echo "$$((total - failed)) of $$total bad inputs rejected as expected"; \
	[ $$failed -eq 0 ] && [ $$total -gt 0 ]
