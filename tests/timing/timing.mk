# ============================================================================
# timing.mk
# Flat timing, SRAM pin slack and final layout checks
# ============================================================================

TIMING_CPUS    ?= 13-14
TIMING_THREADS ?= 2
TIMING_ROOT    ?= build
TIMING_BUILD   := build/timing
TIMING_CASES   := $(TIMING_BUILD)/cases
TIMING_MODES   := func bist shift
TIMING_CORNERS := slow fast

# The level timed flat, and its partition copies as INSTANCE:LEVEL. A
# partition alone is timed with no blocks.
TIMING_LEVEL      ?= hje_top
TIMING_TOP_BLOCKS := u_bank0:hje_bank u_bank1:hje_bank u_bank2:hje_bank u_bank3:hje_bank u_front:hje_front
timing_blocks      = $(if $(filter hje_top,$(1)),$(TIMING_TOP_BLOCKS))
TIMING_BLOCKS     ?= $(call timing_blocks,$(TIMING_LEVEL))

# Macro masters of a level and its blocks
timing_macros = $(sort $($(1)_MACROS) $(foreach block,$(2),$($(lastword $(subst :, ,$(block)))_MACROS)))

# Runs OpenSTA script $(1) on level $(2) with blocks $(3), mode $(4) and
# corner $(5), writing to folder $(6) and log $(7), with further settings
# in $(8). The status is left to the caller.
define timing_sta
mkdir -p $(6); \
$(8) TIMING_LEVEL=$(2) TIMING_BLOCKS='$(3)' TIMING_MODE=$(4) TIMING_CORNER=$(5) \
  TIMING_ROOT=$(TIMING_ROOT) TIMING_OUT=$(6) DESIGN_NAME=$(2) BUILD_DIR=$(CURDIR)/$(6) \
  MACROS='$(call timing_macros,$(2),$(3))' \
  taskset -c $(TIMING_CPUS) sta -no_init -exit -threads $(TIMING_THREADS) $(1) > $(7) 2>&1
endef

.PHONY: flat-timing flat-timing-bad sram-slack sram-slack-bad layout-figures layout-figures-bad

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# One session for each mode and corner. A session that stops before its
# summary row leaves the row out, and the table then fails.
FLAT_OUT     = $(TIMING_BUILD)/$(TIMING_LEVEL)
FLAT_SUMMARY = $(FLAT_OUT)/flat_summary.csv
FLAT_HEADER  = level,mode,corner,setup_ws_ps,setup_tns_ps,setup_failing,hold_ws_ps,hold_tns_ps,hold_failing,crossing_setup_ps,crossing_hold_ps,unannotated,seconds,result,worst_setup,worst_hold

flat-timing:
	@rm -f $(FLAT_OUT)/*.csv
	@status=0; \
	for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	  $(call timing_sta,scripts/flat_timing.tcl,$(TIMING_LEVEL),$(TIMING_BLOCKS),$$mode,$$corner,$(FLAT_OUT),$(FLAT_OUT)/$${mode}_$${corner}.log) \
	    || status=1; \
	  grep -h '^TIMING \(SLACK\|FAIL\|RESULT\)' $(FLAT_OUT)/$${mode}_$${corner}.log || status=1; \
	  grep -q '^TIMING RESULT' $(FLAT_OUT)/$${mode}_$${corner}.log || tail -3 $(FLAT_OUT)/$${mode}_$${corner}.log; \
	  grep -q '^TIMING RESULT PASS' $(FLAT_OUT)/$${mode}_$${corner}.log || status=1; \
	done; done; \
	echo '$(FLAT_HEADER)' > $(FLAT_SUMMARY); \
	for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	  row=$(FLAT_OUT)/$${mode}_$${corner}.csv; \
	  if [ -s $$row ]; then cat $$row >> $(FLAT_SUMMARY); \
	  else echo "$(TIMING_LEVEL),$$mode,$$corner,,,,,,,,,,,MISSING,," >> $(FLAT_SUMMARY); status=1; fi; \
	done; done; \
	cut -d, -f1-14 $(FLAT_SUMMARY) | column -t -s,; \
	exit $$status

# The check must fail with one partition's SPEF left out, or the level's own
# when it has none, and again with the clock at 700 ps.
FLAT_BAD      = $(TIMING_CASES)/$(TIMING_LEVEL)
FLAT_OMITTED  = $(or $(firstword $(subst :, ,$(firstword $(TIMING_BLOCKS)))),$(TIMING_LEVEL))

flat-timing-bad:
	@mkdir -p $(FLAT_BAD)/sdc
	cp flow/sdc/$(TIMING_LEVEL).sdc flow/sdc/$(TIMING_LEVEL).func.sdc flow/sdc/hje_collar.tcl $(FLAT_BAD)/sdc/
	sed -i 's/{func 1000 bist 1000 shift 10000}/{func 700 bist 700 shift 10000}/' $(FLAT_BAD)/sdc/$(TIMING_LEVEL).sdc
	grep -q 'func 700' $(FLAT_BAD)/sdc/$(TIMING_LEVEL).sdc
	-@$(call timing_sta,scripts/flat_timing.tcl,$(TIMING_LEVEL),$(TIMING_BLOCKS),func,slow,$(FLAT_BAD)/spef,$(FLAT_BAD)/spef.log,TIMING_OMIT_SPEF=$(FLAT_OMITTED))
	-@$(call timing_sta,scripts/flat_timing.tcl,$(TIMING_LEVEL),$(TIMING_BLOCKS),func,slow,$(FLAT_BAD)/period,$(FLAT_BAD)/period.log,TIMING_SDC=$(FLAT_BAD)/sdc/$(TIMING_LEVEL).func.sdc)
	@grep -h '^TIMING \(SPEF\|FAIL\|RESULT\)' $(FLAT_BAD)/spef.log $(FLAT_BAD)/period.log
	@grep -q '^TIMING FAIL annotation' $(FLAT_BAD)/spef.log || { echo "missed the SPEF left out"; exit 1; }
	@grep -q '^TIMING RESULT FAIL' $(FLAT_BAD)/spef.log || { echo "passed without a SPEF"; exit 1; }
	@grep -q '^TIMING FAIL setup' $(FLAT_BAD)/period.log || { echo "missed the 700 ps clock"; exit 1; }
	@grep -q '^TIMING RESULT FAIL' $(FLAT_BAD)/period.log || { echo "passed at 700 ps"; exit 1; }

# ----------------------------------------------------------------------------
# Functional SRAM pin slack
# ----------------------------------------------------------------------------
SRAM_LEVELS       ?= hje_bank hje_front hje_top
SRAM_MIN_SLACK_PS ?= 30
SRAM_MACROS        = $(sort $(hje_bank_MACROS) $(hje_front_MACROS))

# Checks the levels $(1) against a bar of $(2) ps, writing under $(3)
define sram_run
status=0; \
for level in $(1); do \
  case $$level in hje_top) blocks='$(TIMING_TOP_BLOCKS)'; count=32;; hje_front) blocks=; count=4;; *) blocks=; count=7;; esac; \
  mkdir -p $(3)/$$level; \
  SRAM_MIN_SLACK_PS=$(2) SRAM_MACRO_COUNT=$$count TIMING_LEVEL=$$level TIMING_BLOCKS="$$blocks" \
    TIMING_MODE=func TIMING_CORNER=slow TIMING_ROOT=$(TIMING_ROOT) TIMING_OUT=$(3)/$$level \
    DESIGN_NAME=$$level BUILD_DIR=$(CURDIR)/$(3)/$$level MACROS='$(SRAM_MACROS)' \
    taskset -c $(TIMING_CPUS) sta -no_init -exit -threads $(TIMING_THREADS) scripts/sram_slack.tcl \
    > $(3)/$$level/sram_slack.log 2>&1 || status=1; \
  grep -h '^TIMING \(SRAM\|FAIL\|RESULT\)' $(3)/$$level/sram_slack.log | head -12; \
  grep -q '^TIMING RESULT' $(3)/$$level/sram_slack.log || tail -3 $(3)/$$level/sram_slack.log; \
  grep -q '^TIMING RESULT PASS' $(3)/$$level/sram_slack.log || status=1; \
done
endef

sram-slack:
	@$(call sram_run,$(SRAM_LEVELS),$(SRAM_MIN_SLACK_PS),$(TIMING_BUILD)); exit $$status

# A bar that no read-data path meets in a 1,000 ps cycle must fail the check.
SRAM_BAD_LEVEL ?= hje_bank
SRAM_BAD        = $(TIMING_CASES)/sram

sram-slack-bad:
	@$(call sram_run,$(SRAM_BAD_LEVEL),700,$(SRAM_BAD)); [ $$status = 1 ]
	@grep -q '^TIMING FAIL read_data' $(SRAM_BAD)/$(SRAM_BAD_LEVEL)/sram_slack.log \
	  || { echo "missed the 700 ps bar"; exit 1; }
	@grep -q '^TIMING RESULT FAIL' $(SRAM_BAD)/$(SRAM_BAD_LEVEL)/sram_slack.log

# ----------------------------------------------------------------------------
# Final layout figures
# ----------------------------------------------------------------------------
LAYOUT_LEVELS ?= hje_bank hje_front hje_top

layout_check = CHECK_LEVEL=$(1) CHECK_ODB=$(2) CHECK_OUT=$(3) \
  taskset -c $(TIMING_CPUS) openroad -no_init -exit -threads $(TIMING_THREADS) scripts/check_layout.tcl

layout-figures:
	@status=0; \
	for level in $(LAYOUT_LEVELS); do \
	  mkdir -p $(TIMING_BUILD)/$$level; \
	  $(call layout_check,$$level,$(TIMING_ROOT)/$$level/6_final.odb,$(TIMING_BUILD)/$$level) \
	    > $(TIMING_BUILD)/$$level/layout.log 2>&1 || status=1; \
	  grep -h '^CHECK' $(TIMING_BUILD)/$$level/layout.log || status=1; \
	  grep -q '^CHECK RESULT PASS' $(TIMING_BUILD)/$$level/layout.log || status=1; \
	done; exit $$status

# Copies of the bank's and the top's final databases, one with SLVT over the
# cap, a wire on M7 and a rail without vias, the other with a bank moved and
# one turned.
LAYOUT_BAD     := $(TIMING_CASES)/layout
LAYOUT_BAD_TOP ?= $(TIMING_ROOT)/hje_top/6_final.odb

layout-figures-bad:
	@mkdir -p $(LAYOUT_BAD)
	CASE_PARTITION=$(TIMING_ROOT)/hje_bank/6_final.odb CASE_PARTITION_OUTPUT=$(LAYOUT_BAD)/hje_bank.odb \
	  CASE_TOP=$(LAYOUT_BAD_TOP) CASE_TOP_OUTPUT=$(LAYOUT_BAD)/hje_top.odb \
	  taskset -c $(TIMING_CPUS) openroad -no_init -exit tests/timing/layout_bad.tcl > $(LAYOUT_BAD)/cases.log 2>&1 \
	  || { tail -5 $(LAYOUT_BAD)/cases.log; exit 1; }
	@grep -h '^CASE' $(LAYOUT_BAD)/cases.log
	! $(call layout_check,hje_bank,$(LAYOUT_BAD)/hje_bank.odb,$(LAYOUT_BAD)/hje_bank) > $(LAYOUT_BAD)/hje_bank.log 2>&1
	! $(call layout_check,hje_top,$(LAYOUT_BAD)/hje_top.odb,$(LAYOUT_BAD)/hje_top) > $(LAYOUT_BAD)/hje_top.log 2>&1
	@grep -h '^CHECK \(FAIL\|RESULT\)' $(LAYOUT_BAD)/hje_bank.log $(LAYOUT_BAD)/hje_top.log
	@for rule in slvt routing-layers rail-feed; do grep -q "^CHECK FAIL $$rule" $(LAYOUT_BAD)/hje_bank.log \
	  || { echo "check missed the broken $$rule rule"; exit 1; }; done
	@for rule in channel pin-side; do grep -q "^CHECK FAIL $$rule" $(LAYOUT_BAD)/hje_top.log \
	  || { echo "check missed the broken $$rule rule"; exit 1; }; done

# ----------------------------------------------------------------------------
# Use of the partition port budgets
# ----------------------------------------------------------------------------
# The worst flat setup path of each partition port group at SS, in func and
# bist, split into the launching level's, the top's and the capturing
# level's parts (scripts/budget_use.py). The table is included in the budget
# document. The bad case names a pin group that the design lacks, which must
# fail.
BUDGET_OUT := $(TIMING_BUILD)/budget
BUDGET_DOC := doc/budget_use.rst

.PHONY: budget-use budget-use-bad
budget-use:
	@status=0; \
	for mode in func bist; do \
	  $(call timing_sta,scripts/budget_paths.tcl,hje_top,$(TIMING_TOP_BLOCKS),$$mode,slow,$(BUDGET_OUT)/$$mode,$(BUDGET_OUT)/$$mode.log) \
	    || status=1; \
	  grep -h '^TIMING \(FAIL\|RESULT\)' $(BUDGET_OUT)/$$mode.log || { tail -3 $(BUDGET_OUT)/$$mode.log; status=1; }; \
	done; \
	[ $$status -eq 0 ] && python3 scripts/budget_use.py 1000 $(BUDGET_OUT)/budget_use.csv $(BUDGET_DOC) \
	  $(BUDGET_OUT)/func $(BUDGET_OUT)/bist

budget-use-bad:
	@mkdir -p $(BUDGET_OUT)/bad
	-@$(call timing_sta,scripts/budget_paths.tcl,hje_top,$(TIMING_TOP_BLOCKS),func,slow,$(BUDGET_OUT)/bad,$(BUDGET_OUT)/bad/func.log,BUDGET_EXTRA_PIN=sts_no_such_pin)
	@grep -h '^TIMING \(FAIL\|RESULT\)' $(BUDGET_OUT)/bad/func.log
	@grep -q '^TIMING FAIL pins: u_bank0: no pin matches sts_no_such_pin' $(BUDGET_OUT)/bad/func.log \
	  || { echo "missed the pin group that the design lacks"; exit 1; }
	@grep -q '^TIMING RESULT FAIL' $(BUDGET_OUT)/bad/func.log || { echo "passed without the group's pins"; exit 1; }
	@echo "budget-use-bad: the missing pin group failed the run, as it must"

# ----------------------------------------------------------------------------
# Flat hold against each partition alone
# ----------------------------------------------------------------------------
# Hold slack of every register and macro input at FF in func and shift, for
# each partition alone and for the top with its partitions, and the change
# from the one to the other for every partition copy (runs/hold-1.rst). A
# reading, not a check: it tells where flat timing needs hold margin.
HOLD_COMPARE_OUT := $(TIMING_BUILD)/hold_compare
HOLD_COMPARE_MODES := func shift

.PHONY: hold-compare
hold-compare:
	@status=0; for mode in $(HOLD_COMPARE_MODES); do \
	  $(call timing_sta,scripts/hold_compare.tcl,hje_bank,,$$mode,fast,$(HOLD_COMPARE_OUT)/hje_bank,$(HOLD_COMPARE_OUT)/hje_bank_$$mode.log) \
	    || { tail -3 $(HOLD_COMPARE_OUT)/hje_bank_$$mode.log; status=1; }; \
	  $(call timing_sta,scripts/hold_compare.tcl,hje_front,,$$mode,fast,$(HOLD_COMPARE_OUT)/hje_front,$(HOLD_COMPARE_OUT)/hje_front_$$mode.log) \
	    || { tail -3 $(HOLD_COMPARE_OUT)/hje_front_$$mode.log; status=1; }; \
	  $(call timing_sta,scripts/hold_compare.tcl,hje_top,$(TIMING_TOP_BLOCKS),$$mode,fast,$(HOLD_COMPARE_OUT)/hje_top,$(HOLD_COMPARE_OUT)/hje_top_$$mode.log) \
	    || { tail -3 $(HOLD_COMPARE_OUT)/hje_top_$$mode.log; status=1; }; \
	  for copy in $(TIMING_TOP_BLOCKS); do \
	    echo "== $$mode: $${copy%%:*} flat against $${copy##*:} alone"; \
	    python3 scripts/hold_delta.py $(HOLD_COMPARE_OUT)/$${copy##*:}/hold_$${mode}_fast.csv \
	      $(HOLD_COMPARE_OUT)/hje_top/hold_$${mode}_fast.csv --prefix $${copy%%:*}/ || status=1; \
	  done; \
	done; exit $$status
