# Hand-off views of both levels for chip integration, and their read-back.
# Included by the root Makefile, whose BUILD, BLOCKS and tool commands it uses.

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_SIGNOFF_DIR ?= $(BUILD)/signoff

# The views and SPEF files carry the metal fill as make fill-timing extracts
# it, as grounded metal with the sign-off's extractor and corner scales,
# since the sign-off's own parasitics leave the fill out. signoff takes
# those instead, flow the layout flow's extraction.
HANDOFF_PARASITICS ?= fill
HANDOFF_CORNERS := slow typ fast
HANDOFF_SPEF_CORNERS := slow typ fast
HANDOFF_MODES := func shift capture
HANDOFF_TIME_LIMIT := 900

# Worst slack at the parent's ports through the view against flat timing, in
# ns. The view interpolates its output delay tables at the parent's load and
# keeps one early and one late arc a pin, which is worth a few picoseconds.
HANDOFF_PARENT_TOLERANCE := 0.010

# The same for every port's budget against the block under its own
# constraints. At the slow corner the view's single clock-to-output arc a
# pin reads up to 12 ps early on the top's output bus (V2).
HANDOFF_BUDGET_TOLERANCE := 0.015

# Power of each view in a parent that only clocks it, against the figure it
# was made from, in percent
HANDOFF_POWER_TOLERANCE := 2

# the sign-off's names of the corners
HANDOFF_CORNER_NAMES := slow=slow_1p08V_125C typ=typ_1p20V_25C fast=fast_1p32V_m40C
handoff_corner_name = $(patsubst $(1)=%,%,$(filter $(1)=%,$(HANDOFF_CORNER_NAMES)))

# The manifest names each sign-off run by the project's label when given,
# for example HANDOFF_RUN_NAME_sylhet_dof=F84.
#
# Layout folder and sign-off run of each block, by default build/BLOCK and
# BLOCK. A layout after an ECO is handed off with, for example,
# HANDOFF_LAYOUT_DIR_sylhet_dof=build/eco/NAME and HANDOFF_RUN_sylhet_dof=RUN.
handoff_layout = $(or $(HANDOFF_LAYOUT_DIR_$(1)),$(BUILD)/$(1))
handoff_run = $(HANDOFF_SIGNOFF_DIR)/$(or $(HANDOFF_RUN_$(1)),$(1))
HANDOFF_BLOCK_OPTIONS = $(foreach block,$(BLOCKS),--layout $(block)=$(call handoff_layout,$(block)) \
  --run $(block)=$(call handoff_run,$(block)))

# The hand-off starts no layout stage: the final files must exist.
HANDOFF_LAYOUT_FILES = $(foreach block,$(BLOCKS),$(addprefix $(call handoff_layout,$(block))/final.,odb def v gds spef))

# the kit's cells, whose input pins the spare list reads
SPARE_CELL_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# $(call handoff_spef,BLOCK,CORNER): the parasitics that a view and the hand-off SPEF take
ifeq ($(HANDOFF_PARASITICS),signoff)
handoff_spef = $(call handoff_run,$(1))/parasitics/$(call handoff_corner_name,$(2)).spef
else ifeq ($(HANDOFF_PARASITICS),flow)
handoff_spef = $(call handoff_layout,$(1))/final.$(2).spef
else ifeq ($(HANDOFF_PARASITICS),fill)
handoff_spef = $(FILL_DIR)/$(1)/filled/$(2).spef
else
$(error HANDOFF_PARASITICS must be signoff, flow or fill)
endif

# $(call handoff_power_figures,BLOCK,CORNER): the typical views take the
# sign-off's power, which counts each hardened block by its own run, and the
# others the flow's power report
handoff_power_figures = $(if $(and $(filter typ,$(2)),$(filter signoff,$(HANDOFF_PARASITICS))), \
  --signoff $(call handoff_run,$(1)) \
  $(foreach block,$(filter-out $(1),$(BLOCKS)),--block-signoff $(block)=$(call handoff_run,$(block))))

# $(call handoff_session,NAME,COMMAND): a tool run with its log in HANDOFF_WORK
define handoff_session
timeout $(HANDOFF_TIME_LIMIT) env $(2) > $(HANDOFF_WORK)/$(1).log 2>&1; status=$$?; \
if [ $$status -ne 0 ]; then tail -20 $(HANDOFF_WORK)/$(1).log; \
  [ $$status -eq 124 ] && echo "handoff: $(1) gave no result within $(HANDOFF_TIME_LIMIT) s"; \
  echo "handoff: $(1) failed, see $(HANDOFF_WORK)/$(1).log"; exit 1; fi
endef

.PHONY: handoff handoff-check handoff-check-cases
handoff:
	@for file in $(HANDOFF_LAYOUT_FILES) $(SPARE_CELL_LEF) $(foreach block,$(BLOCKS),$(call handoff_run,$(block))/report.json \
	    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(block),$(corner)))); do \
	  [ -f $$file ] || { echo "handoff: $$file missing"; exit 1; }; \
	done
	@if [ $(HANDOFF_PARASITICS) = signoff ]; then \
	  python3 scripts/handoff_files.py match --build $(BUILD) $(HANDOFF_BLOCK_OPTIONS) || exit 1; fi
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK) $(addprefix $(HANDOFF_DIR)/signoff/,$(BLOCKS))
# views, the tile's first, since the top's views link the tile's
	@$(foreach block,$(BLOCKS),$(foreach corner,$(HANDOFF_CORNERS), \
	  echo "handoff: views of $(block), $(corner) corner"; \
	  $(call handoff_session,views_$(block)_$(corner),BLOCK=$(block) CORNER=$(corner) \
	    HANDOFF_LAYOUT=$(call handoff_layout,$(block)) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
	    HANDOFF_SPEF=$(call handoff_spef,$(block),$(corner)) $(PNR_CMD) flow/lib/handoff_views.tcl);))
# Power, the tile's first, since the top counts its tiles by their views. It
# runs in the read-back's timer, because the layout tool's own power report
# gave the tile 16.34 mW at typ against the sign-off's 18.89 mW, with 31% less
# internal power in the flops.
	@$(foreach block,$(BLOCKS),$(foreach corner,$(HANDOFF_CORNERS), \
	  echo "handoff: power of $(block), $(corner) corner"; \
	  $(call handoff_session,power_$(block)_$(corner),BLOCK=$(block) CORNER=$(corner) HANDOFF_VIEWS=$(HANDOFF_DIR) \
	    HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_NETLIST=$(call handoff_layout,$(block))/final.v HANDOFF_SPEF=$(call handoff_spef,$(block),$(corner)) \
	    HANDOFF_ACTIVITY=$(call handoff_run,$(block))/activity/activity.tcl \
	    HANDOFF_POWER_TABLE=$(HANDOFF_WORK)/power_$(block)_$(corner).tsv \
	    HANDOFF_POWER_REPORT=$(HANDOFF_WORK)/power_$(block)_$(corner).rpt $(HANDOFF_STA) flow/lib/handoff_power.tcl); \
	  mv $(HANDOFF_DIR)/$(block)_$(corner).lib $(HANDOFF_WORK)/$(block)_$(corner).timing.lib || exit 1; \
	  python3 scripts/liberty_power.py --block $(block) --corner $(corner) \
	    --view $(HANDOFF_WORK)/$(block)_$(corner).timing.lib --out $(HANDOFF_DIR)/$(block)_$(corner).lib \
	    --record $(HANDOFF_WORK)/power_$(block)_$(corner).json --sdc constraints/$(block).func.sdc \
	    --instances $(HANDOFF_WORK)/power_$(block)_$(corner).tsv --report $(HANDOFF_WORK)/power_$(block)_$(corner).rpt \
	    $(call handoff_power_figures,$(block),$(corner)) || exit 1;))
	@$(foreach block,$(BLOCKS), \
	  cp $(call handoff_layout,$(block))/final.gds $(HANDOFF_DIR)/$(block).gds; \
	  cp $(call handoff_layout,$(block))/final.v $(HANDOFF_DIR)/$(block).v; \
	  python3 scripts/spare_list.py $(call handoff_layout,$(block))/final.def $(HANDOFF_DIR)/$(block).spares.csv \
	    --cell-lef $(SPARE_CELL_LEF) || exit 1; \
	  $(foreach corner,$(HANDOFF_SPEF_CORNERS),cp $(call handoff_spef,$(block),$(corner)) $(HANDOFF_DIR)/$(block).$(corner).spef;) \
	  cp $(call handoff_run,$(block))/report.json $(HANDOFF_DIR)/signoff/$(block)/report.json; \
	  python3 scripts/handoff_files.py summary --report $(call handoff_run,$(block))/report.json \
	    --out $(HANDOFF_DIR)/signoff/$(block)/summary.txt || exit 1;)
	@python3 scripts/handoff_files.py manifest --dir $(HANDOFF_DIR) --build $(BUILD) \
	  $(HANDOFF_BLOCK_OPTIONS) --parasitics $(HANDOFF_PARASITICS) --fill-dir $(FILL_DIR) \
	  --power $(HANDOFF_WORK) $(foreach block,$(BLOCKS),$(if $(HANDOFF_RUN_NAME_$(block)),--run-name $(block)=$(HANDOFF_RUN_NAME_$(block)))) \
	  --layout-version "$$($(PNR_VERSION))" --synth-version "$$($(SYNTH_VERSION))" \
	  $(addprefix --corner-name ,$(HANDOFF_CORNER_NAMES)) --rules $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Read-back. Every view is read by a tool that takes it: the LEFs and DEFs by
# the layout tool, the GDS by KLayout, the Liberty and the SDC by sta, which
# also times the top's view in a parent against flat timing of both levels
# and reads its power. The part budgets times each view under its own
# hand-off constraints in func against the block's netlist under the
# block's constraints, without derates and uncertainty. The part halo places the hand-off's GDS in a parent
# and runs the kit's DRC around it (flow/halo.mk, into build/halo).
# HANDOFF_CHECK_DIR holds the views under test, HANDOFF_CHECK_OUT the results.
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)
HANDOFF_CHECK_OUT ?= $(BUILD)/handoff_check
HANDOFF_CHECK_PARTS ?= layout liberty sdc budgets parent signoff manifest power halo
HANDOFF_STA ?= sta -no_init -no_splash -threads $(THREADS) -exit
HANDOFF_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
HANDOFF_KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

# $(call handoff_step,OUT,NAME,COMMAND): one read-back run, logged in OUT
define handoff_step
timeout $(HANDOFF_TIME_LIMIT) env $(3) > $(1)/$(2).log 2>&1; status=$$?; \
if [ $$status -ne 0 ]; then grep -E '^(Error|handoff)' $(1)/$(2).log | tail -5; \
  [ $$status -eq 124 ] && echo "handoff check: $(2) gave no result within $(HANDOFF_TIME_LIMIT) s"; \
  echo "handoff check: $(2) failed, see $(1)/$(2).log"; failed=1; fi;
endef

# $(call handoff_check_run,VIEWS,OUT,PARTS), in the shell, so that a case can
# name its folder and parts at run time
define handoff_check_run
rm -rf $(2); mkdir -p $(2); failed=0; \
[ -f $(1)/manifest.txt ] || { echo "handoff check: $(1) holds no hand-off, run make handoff"; exit 1; }; \
case " $(3) " in *" layout "*) $(foreach block,$(BLOCKS), \
  $(call handoff_step,$(2),layout_$(block),BLOCK=$(block) HANDOFF_LEF=$(1)/$(block).lef \
    HANDOFF_DEF=$(call handoff_layout,$(block))/final.def HANDOFF_VIEWS=$(1) \
    HANDOFF_SHAPES=$(2)/$(block).shapes $(PNR_CMD) flow/lib/handoff_layout.tcl) \
  $(PYTHON_EXE) scripts/handoff_check.py layout $(block) --shapes $(2)/$(block).shapes \
    --def $(call handoff_layout,$(block))/final.def --gds $(1)/$(block).gds --map $(HANDOFF_MAP) \
    --lef-name $(block).lef || failed=1;) ;; esac; \
case " $(3) " in *" liberty "*) for block in $(BLOCKS); do \
  for corner in $(HANDOFF_CORNERS); do \
    $(call handoff_step,$(2),liberty_$${block}_$$corner,BLOCK=$$block CORNER=$$corner \
      HANDOFF_VIEWS=$(1) HANDOFF_LIB=$(1)/$${block}_$$corner.lib \
      HANDOFF_NETLIST=$(1)/$$block.v HANDOFF_DUMP=$(2)/$${block}_$$corner.ports \
      $(HANDOFF_STA) flow/lib/handoff_liberty.tcl) \
  done; \
  python3 scripts/handoff_check.py liberty $$block --views $(1) --out $(2) \
    $(foreach corner,$(HANDOFF_CORNERS),--kit-lib $(corner)=$(HANDOFF_KIT_LIBS)/sg13g2_stdcell_$(call handoff_corner_name,$(corner)).lib) \
    || failed=1; \
done;; esac; \
case " $(3) " in *" sdc "*) for block in $(BLOCKS); do \
  for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
    $(call handoff_step,$(2),sdc_$$block.$$mode.$$corner,BLOCK=$$block CORNER=$$corner \
      HANDOFF_VIEWS=$(1) HANDOFF_SDC=$(1)/$$block.$$mode.$$corner.sdc \
      HANDOFF_NETLIST=$(1)/$$block.v HANDOFF_DUMP=$(2)/$$block.$$mode.$$corner.clocks \
      $(HANDOFF_STA) flow/lib/handoff_liberty.tcl) \
  done; done; \
  python3 scripts/handoff_check.py sdc $$block --views $(1) --out $(2) || failed=1; \
done;; esac; \
case " $(3) " in *" parent "*) for corner in $(HANDOFF_SPEF_CORNERS); do \
  $(call handoff_step,$(2),parent_$$corner,HANDOFF_SIDE=parent CORNER=$$corner HANDOFF_VIEWS=$(1) \
    HANDOFF_WORK=$(2) HANDOFF_FIGURES=$(2)/parent_$$corner.txt $(HANDOFF_STA) flow/lib/handoff_parent.tcl) \
  $(call handoff_step,$(2),flat_$$corner,HANDOFF_SIDE=flat CORNER=$$corner HANDOFF_VIEWS=$(1) \
    HANDOFF_WORK=$(2) HANDOFF_FIGURES=$(2)/flat_$$corner.txt $(PNR_CMD) flow/lib/handoff_parent.tcl) \
  python3 scripts/handoff_check.py parent --corner $$corner --parent $(2)/parent_$$corner.txt \
    --flat $(2)/flat_$$corner.txt --tolerance $(HANDOFF_PARENT_TOLERANCE) || failed=1; \
done;; esac; \
case " $(3) " in *" power "*) for block in $(BLOCKS); do \
  for corner in $(HANDOFF_CORNERS); do \
    $(call handoff_step,$(2),power_$${block}_$$corner,BLOCK=$$block CORNER=$$corner \
      HANDOFF_LIB=$(1)/$${block}_$$corner.lib HANDOFF_WORK=$(2) \
      HANDOFF_FIGURES=$(2)/power_$${block}_$$corner.rpt $(HANDOFF_STA) flow/lib/handoff_power_parent.tcl) \
  done; done; \
  python3 scripts/handoff_check.py power --views $(1) --out $(2) --flow $(HANDOFF_WORK) \
    --tolerance $(HANDOFF_POWER_TOLERANCE) || failed=1;; esac; \
case " $(3) " in *" signoff "*) $(foreach block,$(BLOCKS), \
  python3 scripts/handoff_check.py signoff $(block) --report $(1)/signoff/$(block)/report.json \
    --build $(BUILD) --layout $(call handoff_layout,$(block)) || failed=1;) ;; esac; \
case " $(3) " in *" budgets "*) for block in $(BLOCKS); do for corner in $(HANDOFF_CORNERS); do \
  $(call handoff_step,$(2),budgets_view_$${block}_$$corner,BLOCK=$$block CORNER=$$corner HANDOFF_SIDE=view \
    HANDOFF_VIEWS=$(1) HANDOFF_WORK=$(2) HANDOFF_FIGURES=$(2)/budgets_view_$${block}_$$corner.txt \
    $(HANDOFF_STA) flow/lib/handoff_budgets.tcl) \
  $(call handoff_step,$(2),budgets_block_$${block}_$$corner,BLOCK=$$block CORNER=$$corner HANDOFF_SIDE=block \
    HANDOFF_VIEWS=$(1) HANDOFF_WORK=$(2) HANDOFF_FIGURES=$(2)/budgets_block_$${block}_$$corner.txt \
    $(PNR_CMD) flow/lib/handoff_budgets.tcl) \
  python3 scripts/handoff_check.py budgets $$block --corner $$corner --sdc $(1)/$$block.func.$$corner.sdc \
    --view $(2)/budgets_view_$${block}_$$corner.txt --block-figures $(2)/budgets_block_$${block}_$$corner.txt \
    --tolerance $(HANDOFF_BUDGET_TOLERANCE) || failed=1; \
done; done;; esac; \
case " $(3) " in *" halo "*) $(MAKE) --no-print-directory halo-check HALO_GDS=$(1)/sylhet_dof.gds \
  HALO_LEF=$(1)/sylhet_dof.lef > $(2)/halo.log 2>&1 || { tail -5 $(2)/halo.log; \
  echo "handoff check: halo failed, see $(2)/halo.log"; failed=1; };; esac; \
case " $(3) " in *" manifest "*) python3 scripts/handoff_check.py manifest --dir $(1) || failed=1;; esac; \
if [ $$failed -eq 0 ]; then echo "handoff check passed: $(3)"; \
else echo "handoff check failed, see $(2)"; exit 1; fi
endef

handoff-check:
	@$(call handoff_check_run,$(HANDOFF_CHECK_DIR),$(HANDOFF_CHECK_OUT),$(HANDOFF_CHECK_PARTS))
	@$(MAKE) --no-print-directory em

# Bad inputs. A case handoff_NAME.sed or .py edits a copy of the hand-off file
# that its '# file:' line names, in a folder that links every other file, and
# '# part:' names the read-back to run. The check must fail with every line
# that the case expects.
HANDOFF_CASES_OUT ?= $(BUILD)/handoff_cases

handoff-check-cases:
	@[ -f $(HANDOFF_DIR)/manifest.txt ] || { echo "$@: $(HANDOFF_DIR) holds no hand-off, run make handoff"; exit 1; }
	@rm -rf $(HANDOFF_CASES_OUT)
	@mkdir -p $(HANDOFF_CASES_OUT)
	@failed=0; total=0; \
	for case in tests/cases/handoff_*; do \
	  [ -e $$case ] || continue; \
	  total=$$((total + 1)); name=$$(basename $${case%.*}); dir=$(HANDOFF_CASES_OUT)/$$name; log=$$dir.log; \
	  file=$$(sed -n 's/^# file: //p' $$case | head -1); part=$$(sed -n 's/^# part: //p' $$case | head -1); \
	  if [ -z "$$file" ] || [ ! -f $(HANDOFF_DIR)/$$file ] || [ -z "$$part" ]; then \
	    echo "$$name: names no hand-off file or part"; failed=$$((failed + 1)); continue; fi; \
	  mkdir -p $$dir/views; cp -rs $(abspath $(HANDOFF_DIR))/. $$dir/views/ && rm $$dir/views/$$file \
	    || { echo "$$name: no copy of the hand-off"; failed=$$((failed + 1)); continue; }; \
	  case $$case in \
	    *.sed) sed -f $$case $(HANDOFF_DIR)/$$file > $$dir/views/$$file;; \
	    *.py) python3 $$case < $(HANDOFF_DIR)/$$file > $$dir/views/$$file;; \
	    *) false;; \
	  esac || { echo "$$name: the edit failed"; failed=$$((failed + 1)); continue; }; \
	  if cmp -s $(HANDOFF_DIR)/$$file $$dir/views/$$file; then echo "$$name: the edit changed nothing"; failed=$$((failed + 1)); continue; fi; \
	  ( $(call handoff_check_run,$$dir/views,$$dir/out,$$part) ) > $$log 2>&1; status=$$?; \
	  missing=$$(sed -n 's/^# expect: //p' $$case | while read -r line; do grep -Eq -- "$$line" $$log || echo "$$line"; done); \
	  if [ $$status -eq 0 ]; then echo "$$name: the check passed a bad input"; failed=$$((failed + 1)); \
	  elif ! grep -q '^# expect: ' $$case; then echo "$$name: the case expects nothing"; failed=$$((failed + 1)); \
	  elif [ -n "$$missing" ]; then echo "$$name: failed without '$$missing', see $$log"; failed=$$((failed + 1)); \
	  else echo "$$name: rejected"; fi; \
	done; \
	echo "$$((total - failed)) of $$total bad inputs rejected as expected"; \
	[ $$failed -eq 0 ] && [ $$total -gt 0 ]
