# Timing of both levels' final layouts with the metal fill extracted, beside
# the same reading with the fill left out. Included by the root Makefile.

FILL_DIR ?= $(BUILD)/fill_timing
FILL_LAYOUT_DIR ?= $(BUILD)
FILL_SIGNOFF_DIR ?= $(BUILD)/signoff
FILL_LEVELS ?= dof_tile sylhet_dof
FILL_READINGS := filled unfilled
FILL_MODES := func shift capture
FILL_CORNERS := slow fast

# Floors of the reading with fill, setup at slow and hold at fast in every
# mode. The fill is taken as grounded metal, which bounds the floating fill
# from above, so the floors need not cover the fill. They keep 0.05 ns for
# what this reading may still differ from a sign-off that counts the fill,
# beyond the 0.02 ns to which the reading without fill must agree with the
# sign-off's figures.
FILL_SETUP_FLOOR ?= 0.05
FILL_HOLD_FLOOR ?= 0.05
FILL_AGREEMENT ?= 0.02

# Sessions run side by side with one thread each, six threads in all. The
# sign-off's own extractor and timer run them, because the layout tool's
# reading without fill missed the sign-off's figures by more than
# FILL_AGREEMENT (K2): its extraction reads short nets heavier, and its
# timer counts port budgets on a reference pin otherwise.
FILL_SESSIONS := 6
FILL_THREADS := 1
FILL_CMD ?= openroad -no_init -no_splash -threads $(FILL_THREADS) -exit
FILL_TIME_LIMIT := 900

FILL_EXTRACTED := $(foreach level,$(FILL_LEVELS),$(foreach reading,$(FILL_READINGS),$(FILL_DIR)/$(level)/$(reading)/extracted))
FILL_TIMED := $(foreach level,$(FILL_LEVELS),$(foreach reading,$(FILL_READINGS),$(foreach mode,$(FILL_MODES),\
  $(foreach corner,$(FILL_CORNERS),$(FILL_DIR)/$(level)/$(reading)/$(mode)_$(corner).txt))))
$(foreach reading,$(FILL_EXTRACTED),$(eval $(filter $(dir $(reading))%,$(FILL_TIMED)): $(reading)))

fill_check = python3 scripts/fill_timing.py --dir $(1) --signoff $(FILL_SIGNOFF_DIR) --levels $(2) \
  --setup-floor $(FILL_SETUP_FLOOR) --hold-floor $(FILL_HOLD_FLOOR) --agreement $(FILL_AGREEMENT)

# $(call fill_session,LEVEL,READING,STEP,MODE,CORNER,OUT,LOG) runs one
# session and leaves its status in $$status. A case hands its session a
# copy of the layouts in FILL_LAYOUT_DIR of the environment.
fill_session = FILL_LEVEL=$(1) FILL_READING=$(2) FILL_STEP=$(3) MODE=$(4) CORNER=$(5) FILL_OUT=$(6) \
  FILL_LAYOUT_DIR=$${FILL_LAYOUT_DIR:-$(FILL_LAYOUT_DIR)} timeout $(FILL_TIME_LIMIT) $(FILL_CMD) flow/lib/fill_timing.tcl > $(7) 2>&1; status=$$?; \
  [ $$status -eq 124 ] && echo "fill timing: no result within $(FILL_TIME_LIMIT) s" >> $(7); true

$(FILL_EXTRACTED): $(FILL_DIR)/%/extracted:
	@mkdir -p $(@D)
	@echo "fill timing: extracting $(subst /, ,$*)"
	@start=$$(date +%s); \
	$(call fill_session,$(word 1,$(subst /, ,$*)),$(word 2,$(subst /, ,$*)),extract,,,$(@D),$(@D)/extract.log); \
	echo "fill timing: extracted $(subst /, ,$*) in $$(( $$(date +%s) - start )) s, status $$status" >> $(@D)/extract.log; \
	if [ $$status -ne 0 ]; then grep -E '^(Error|fill timing)' $(@D)/extract.log | tail -3; exit 1; fi; \
	touch $@

$(FILL_TIMED): $(FILL_DIR)/%.txt:
	@level=$(word 1,$(subst /, ,$*)); reading=$(word 2,$(subst /, ,$*)); \
	mode=$(firstword $(subst _, ,$(notdir $*))); corner=$(lastword $(subst _, ,$(notdir $*))); \
	start=$$(date +%s); \
	$(call fill_session,$$level,$$reading,time,$$mode,$$corner,$(@D),$(FILL_DIR)/$*.log); \
	echo "fill timing: timed $$level $$reading $$mode $$corner in $$(( $$(date +%s) - start )) s, status $$status" >> $(FILL_DIR)/$*.log; \
	if [ $$status -ne 0 ]; then rm -f $@; grep -E '^(Error|fill timing)' $(FILL_DIR)/$*.log | tail -3; exit 1; fi

.PHONY: fill-timing fill-timing-sessions fill-timing-cases
fill-timing-sessions: $(FILL_TIMED)

# The table is written from whatever the sessions gave, and the check fails
# on any figure that is missing.
fill-timing:
	@rm -rf $(FILL_DIR); mkdir -p $(FILL_DIR)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(FILL_SESSIONS) fill-timing-sessions; sessions=$$?; \
	echo "fill timing: sessions took $$(( $$(date +%s) - start )) s"; \
	$(call fill_check,$(FILL_DIR),$(FILL_LEVELS)); check=$$?; \
	[ $$sessions -eq 0 ] && [ $$check -eq 0 ]

# Bad inputs, on the tile. A case fill_timing_NAME.def.sed edits a copy of
# the final DEF for the extraction with fill, .sdc.sed a copy of the func
# constraints for the slow session with fill, .result.sed the file of the
# tile's results that its '# file:' line names and .report.sed the tile's
# sign-off report, both for the check. A case .args gives the check further
# options, and .drop names the variable (FILL_DEF, FILL_SDC, FILL_SPEF or
# FILL_SIGNOFF_DIR) whose file goes missing, in the step of its '# step:'
# line. With FILL_LAYOUT_DIR, the file of its '# file:' line goes missing
# from a copy of the layouts, for the level of its '# level:' line. The
# check passes the tile's own results first, and each case must fail with
# every line that it expects.
FILL_CASE_DIR ?= $(BUILD)/fill_timing_cases
FILL_GOOD := $(FILL_CASE_DIR)/good

fill-timing-cases:
	@rm -rf $(FILL_CASE_DIR); mkdir -p $(FILL_CASE_DIR)
	@$(MAKE) --no-print-directory -k -j $(FILL_SESSIONS) fill-timing-sessions FILL_DIR=$(FILL_GOOD) FILL_LEVELS=dof_tile \
	  || { echo "$@: the tile's sessions failed"; exit 1; }
	@$(call fill_check,$(FILL_GOOD),dof_tile) > $(FILL_CASE_DIR)/good.log 2>&1 \
	  || { tail -20 $(FILL_CASE_DIR)/good.log; echo "$@: the check fails the tile's own results, see $(FILL_CASE_DIR)/good.log"; exit 1; }
	@echo "fill_timing_good: passed"
	@failed=0; total=0; \
	for case in tests/cases/fill_timing_*; do \
	  [ -e $$case ] || continue; \
	  total=$$((total + 1)); name=$$(basename $$case); name=$${name%%.*}; \
	  dir=$(FILL_CASE_DIR)/$$name; log=$$dir.log; mkdir -p $$dir; \
	  variable=; edited=; signoff=$(FILL_SIGNOFF_DIR); step=$$(sed -n 's/^# step: //p' $$case); \
	  level=$$(sed -n 's/^# level: //p' $$case); level=$${level:-dof_tile}; \
	  case $$case in \
	    *.def.sed) input=$(FILL_LAYOUT_DIR)/dof_tile/final.def; edited=$$dir/final.def; variable=FILL_DEF; step=extract;; \
	    *.sdc.sed) input=constraints/dof_tile.func.sdc; edited=$$dir/func.sdc; variable=FILL_SDC; step=time;; \
	    *.result.sed) file=$$(sed -n 's/^# file: //p' $$case); input=$(FILL_GOOD)/$$file; edited=$$dir/results/$$file; step=check;; \
	    *.report.sed) input=$(FILL_SIGNOFF_DIR)/dof_tile/report.json; signoff=$$dir/signoff; edited=$$signoff/dof_tile/report.json; \
	      mkdir -p $$signoff/dof_tile; step=check;; \
	    *.args) input=; step=check;; \
	    *.drop) input=; variable=$$(grep -v '^#' $$case | head -1); edited=$$dir/missing; \
	      if [ "$$variable" = FILL_SIGNOFF_DIR ]; then signoff=$$edited; step=check; fi; \
	      if [ "$$variable" = FILL_LAYOUT_DIR ]; then edited=$$dir/layout; \
	        for block in $(BLOCKS); do mkdir -p $$edited/$$block; cp -rs $$(readlink -f $(FILL_LAYOUT_DIR)/$$block)/. $$edited/$$block/; done; \
	        rm $$edited/$$(sed -n 's/^# file: //p' $$case) || { echo "$$name: names no file of the layouts"; failed=$$((failed + 1)); continue; }; fi;; \
	    *) echo "$$name: unknown kind of case"; failed=$$((failed + 1)); continue;; \
	  esac; \
	  if [ "$$step" = check ]; then cp -r $(FILL_GOOD) $$dir/results; fi; \
	  if [ -n "$$input" ]; then \
	    [ -f "$$input" ] || { echo "$$name: no file $$input to edit"; failed=$$((failed + 1)); continue; }; \
	    sed -f $$case $$input > $$edited || { echo "$$name: the edit failed"; failed=$$((failed + 1)); continue; }; \
	    if cmp -s $$input $$edited; then echo "$$name: the edit changed nothing"; failed=$$((failed + 1)); continue; fi; \
	  fi; \
	  case $$step in \
	    extract) ( export $$variable=$$edited; $(call fill_session,$$level,filled,extract,,,$$dir,$$log); exit $$status ); status=$$?;; \
	    time) ( export FILL_SPEF=$(FILL_GOOD)/dof_tile/filled/slow.spef; export $$variable=$$edited; \
	      $(call fill_session,$$level,filled,time,func,slow,$$dir,$$log); exit $$status ); status=$$?;; \
	    check) options=$$([ $${case##*.} = args ] && grep -v '^#' $$case); \
	      $(call fill_check,$$dir/results,dof_tile) --signoff $$signoff $$options > $$log 2>&1; status=$$?;; \
	    *) echo "$$name: names no step"; failed=$$((failed + 1)); continue;; \
	  esac; \
	  missing=$$(sed -n 's/^# expect: //p' $$case | while read -r line; do grep -Eq -- "$$line" $$log || echo "$$line"; done); \
	  if [ $$status -eq 0 ]; then echo "$$name: the run passed a bad input"; failed=$$((failed + 1)); \
	  elif grep -q 'no result within' $$log; then echo "$$name: no result within $(FILL_TIME_LIMIT) s"; failed=$$((failed + 1)); \
	  elif ! grep -q '^# expect: ' $$case; then echo "$$name: the case expects nothing"; failed=$$((failed + 1)); \
	  elif [ -n "$$missing" ]; then echo "$$name: failed without '$$missing', see $$log"; failed=$$((failed + 1)); \
	  else echo "$$name: rejected"; fi; \
	done; \
	echo "$$((total - failed)) of $$total bad inputs rejected as expected"; \
	[ $$failed -eq 0 ] && [ $$total -gt 0 ]
