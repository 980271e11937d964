# folder of the whole sign-off run of the bank (signoff run signoff/lathe_bank.toml)
SIGNOFF_OUT_lathe_bank ?= $(BUILD)/signoff/lathe_bank
# folder of the whole sign-off run of the top (signoff run signoff/lathe_gsu.toml)
SIGNOFF_OUT_lathe_gsu ?= $(BUILD)/signoff/lathe_gsu
# final netlist of the bank, as its sign-off run writes it
FINAL_NETLIST_lathe_bank ?= $(SIGNOFF_OUT_lathe_bank)/layout/final.v
# final netlist of the top, as its sign-off run writes it
FINAL_NETLIST_lathe_gsu ?= $(SIGNOFF_OUT_lathe_gsu)/layout/final.v
# extracted parasitics of the bank, one CORNER.spef for each corner
PARASITICS_lathe_bank ?= $(SIGNOFF_OUT_lathe_bank)/parasitics
# extracted parasitics of the top, one CORNER.spef for each corner
PARASITICS_lathe_gsu ?= $(SIGNOFF_OUT_lathe_gsu)/parasitics
# report of the bank's sign-off run
SIGNOFF_REPORT_lathe_bank ?= $(SIGNOFF_OUT_lathe_bank)/report.json
# report of the top's sign-off run
SIGNOFF_REPORT_lathe_gsu ?= $(SIGNOFF_OUT_lathe_gsu)/report.json
# routed bank with its fill
ROUTED_BANK_DEF ?= $(BUILD)/lathe_bank/final.def
# placed top
PLACED_TOP_DEF ?= $(BUILD)/lathe_gsu/place.def
# abstract of the bank that the top was placed with
BANK_ABSTRACT ?= $(gsu_bank_views)/lathe_bank.lef
# logs and timing reports of these checks
LAYOUT_CHECKS_OUT ?= $(BUILD)/checks/layout

BUILD ?= build
PYTHON ?= python3
OPENROAD ?= openroad
STA ?= sta
THREADS ?= 8

own_checks := slvt-lathe_bank slvt-lathe_gsu utilization ir-sum flat-timing insertion-delay clock-spread

# SLVT share of each level's final netlist
slvt-lathe_bank slvt-lathe_gsu: slvt-%:
	$(PYTHON) scripts/slvt_share.py $(FINAL_NETLIST_$*)

# bank utilization on the routed bank, channels on the placed top
utilization: $(ROUTED_BANK_DEF) $(PLACED_TOP_DEF) $(BANK_ABSTRACT)
	@mkdir -p $(LAYOUT_CHECKS_OUT)
	ROUTED_BANK_DEF=$(ROUTED_BANK_DEF) PLACED_TOP_DEF=$(PLACED_TOP_DEF) BANK_ABSTRACT=$(BANK_ABSTRACT) \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/utilization.tcl > $(LAYOUT_CHECKS_OUT)/utilization.log 2>&1 \
	  || { grep -v '^\[' $(LAYOUT_CHECKS_OUT)/utilization.log | tail -n 20; exit 1; }
	@grep -v '^\[' $(LAYOUT_CHECKS_OUT)/utilization.log

# static IR drop of both levels per rail
ir-sum:
	$(PYTHON) scripts/ir_sum.py $(SIGNOFF_REPORT_lathe_bank) $(SIGNOFF_REPORT_lathe_gsu)

# the bank's clock insertion delay at SS on its final layout
# INSERTION_EXTRA_SDC names a revision's own constraints, read after the bank's.
INSERTION_EXTRA_SDC ?=
# a derivative's bound in ps; empty for the specification's 200 ps
INSERTION_LIMIT ?=
insertion-delay:
	@mkdir -p $(LAYOUT_CHECKS_OUT)
	INSERTION_NETLIST=$(FINAL_NETLIST_lathe_bank) INSERTION_SPEF=$(PARASITICS_lathe_bank)/SS.spef \
	  INSERTION_EXTRA_SDC=$(INSERTION_EXTRA_SDC) INSERTION_LIMIT=$(INSERTION_LIMIT) INSERTION_REPORT=$(LAYOUT_CHECKS_OUT)/insertion_delay.txt \
	  $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/insertion_delay.tcl > $(LAYOUT_CHECKS_OUT)/insertion_delay.log 2>&1; \
	  status=$$?; grep -v -e '^Warning' $(LAYOUT_CHECKS_OUT)/insertion_delay.log | tail -n 6; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS insertion delay' $(LAYOUT_CHECKS_OUT)/insertion_delay.log; then exit 1; fi

# flat timing, one session for each mode and corner
# Every session runs, and the target fails after the last one if any failed.
TIMING_MODES ?= func shift
TIMING_CORNERS ?= SS FF
flat-timing:
	@mkdir -p $(LAYOUT_CHECKS_OUT)/flat_timing
	@failed=0; \
	for mode in $(TIMING_MODES); do \
	  for corner in $(TIMING_CORNERS); do \
	    log=$(LAYOUT_CHECKS_OUT)/flat_timing/$${mode}_$$corner.log; \
	    status=0; \
	    TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_REPORTS=$(LAYOUT_CHECKS_OUT)/flat_timing \
	      BANK_FINAL_NETLIST=$(FINAL_NETLIST_lathe_bank) GSU_FINAL_NETLIST=$(FINAL_NETLIST_lathe_gsu) \
	      BANK_PARASITICS=$(PARASITICS_lathe_bank) GSU_PARASITICS=$(PARASITICS_lathe_gsu) \
	      $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	    grep -h -e 'worst setup slack' -e '^Error' $$log; \
	    if [ $$status -ne 0 ] || ! grep -q '^PASS flat timing' $$log; then \
	      echo "flat timing $$mode $$corner failed, see $$log"; failed=1; \
	    fi; \
	  done; \
	done; \
	exit $$failed

# every check above, each one run even when another fails
own-checks:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(own_checks)

.PHONY: own-checks utilization ir-sum flat-timing insertion-delay slvt-lathe_bank slvt-lathe_gsu

# clock arrival of clk at each bank's registers and at the top's registers that
# talk to the bank, one session for each corner
SPREAD_CORNERS ?= SS FF
clock-spread:
	@mkdir -p $(LAYOUT_CHECKS_OUT)/clock_spread
	@for corner in $(SPREAD_CORNERS); do \
	  log=$(LAYOUT_CHECKS_OUT)/clock_spread/$$corner.log; \
	  SPREAD_CORNER=$$corner SPREAD_REPORTS=$(LAYOUT_CHECKS_OUT)/clock_spread \
	    BANK_FINAL_NETLIST=$(FINAL_NETLIST_lathe_bank) GSU_FINAL_NETLIST=$(FINAL_NETLIST_lathe_gsu) \
	    BANK_PARASITICS=$(PARASITICS_lathe_bank) GSU_PARASITICS=$(PARASITICS_lathe_gsu) \
	    $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/clock_spread.tcl > $$log 2>&1; \
	  if ! grep -q '^difference over the banks' $$log; then \
	    grep -h '^Error' $$log; echo "clock spread $$corner failed, see $$log"; exit 1; \
	  fi; \
	  sed -n '/^clock arrival/,$$p' $$log; \
	done

.PHONY: clock-spread

# reports, not checks: the top's hold and repair buffers by class, and the hold slack at
# FF of named ends as a layout session reads them (HOLD_ENDS_CORNERS, HOLD_ENDS_SPEF,
# empty for the router's own extraction; HOLD_ENDS_NAMES, a Tcl list, or release 1.0's
# thinnest ends)
buffer-classes:
	@mkdir -p $(LAYOUT_CHECKS_OUT)
	$(PYTHON) scripts/buffer_classes.py $(FINAL_NETLIST_lathe_gsu) $(BANK_ABSTRACT) | tee $(LAYOUT_CHECKS_OUT)/buffer_classes.txt

HOLD_ENDS_CORNERS ?= ff
HOLD_ENDS_SPEF ?= $(PARASITICS_lathe_gsu)/FF.spef
HOLD_ENDS_NAMES ?=
hold-ends:
	@mkdir -p $(LAYOUT_CHECKS_OUT)
	HOLD_ENDS_ODB=$(abspath $(BUILD)/lathe_gsu/route.odb) HOLD_ENDS_CORNERS="$(HOLD_ENDS_CORNERS)" \
	  HOLD_ENDS_SPEF=$(if $(HOLD_ENDS_SPEF),$(abspath $(HOLD_ENDS_SPEF))) HOLD_ENDS_NAMES='$(HOLD_ENDS_NAMES)' \
	  HOLD_ENDS_REPORT=$(abspath $(LAYOUT_CHECKS_OUT))/hold_ends.txt BANK_VIEWS=$(abspath $(gsu_bank_views)) \
	  $(call run_stage,scripts/hold_ends.tcl,$(LAYOUT_CHECKS_OUT)/hold_ends.log) > /dev/null \
	  || { tail -n 20 $(LAYOUT_CHECKS_OUT)/hold_ends.log; exit 1; }
	@cat $(LAYOUT_CHECKS_OUT)/hold_ends.txt

.PHONY: buffer-classes hold-ends

# report, not a check: a revision's clock and supply figures for the integration notes,
# from its views, its bank's register arrival files and its top's sign-off run, with
# the arrival at sign-off's reference registers timed one corner a session
HANDOFF_VIEWS ?= $(BUILD)/views/820
HANDOFF_BANK_VIEWS ?= $(gsu_bank_views)
ARRIVAL_EXTRA_SDC ?=
handoff-clock:
	@mkdir -p $(LAYOUT_CHECKS_OUT)/handoff_clock
	@for corner in SS TT FF; do \
	  log=$(LAYOUT_CHECKS_OUT)/handoff_clock/$$corner.log; \
	  ARRIVAL_CORNER=$$corner GSU_FINAL_NETLIST=$(FINAL_NETLIST_lathe_gsu) GSU_PARASITICS=$(PARASITICS_lathe_gsu) \
	    ARRIVAL_BANK_VIEWS=$(HANDOFF_BANK_VIEWS) ARRIVAL_EXTRA_SDC=$(ARRIVAL_EXTRA_SDC) \
	    ARRIVAL_EFFECTIVE_SDC=$(SIGNOFF_OUT_lathe_gsu)/timing/func/$$corner/effective.sdc \
	    ARRIVAL_REPORT=$(LAYOUT_CHECKS_OUT)/handoff_clock/$$corner.txt \
	    $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/reference_arrival.tcl > $$log 2>&1 \
	    || { grep -h '^Error' $$log; echo "reference arrival $$corner failed, see $$log"; exit 1; }; \
	done
	$(PYTHON) scripts/handoff_clock.py $(HANDOFF_VIEWS)/lathe_gsu $(HANDOFF_BANK_VIEWS) \
	  $(LAYOUT_CHECKS_OUT)/handoff_clock $(SIGNOFF_REPORT_lathe_gsu) > $(LAYOUT_CHECKS_OUT)/handoff_clock.txt \
	  || { cat $(LAYOUT_CHECKS_OUT)/handoff_clock.txt; exit 1; }
	@cat $(LAYOUT_CHECKS_OUT)/handoff_clock.txt

.PHONY: handoff-clock

# discard revision
# Scan shift on its final netlists, and the four-state reset on its patched RTL and
# final netlists, with the rules of tools/checks.mk.
SCAN_NETLISTS_lathe_bank-discard ?= $(DISCARD_BANK)/final.v
SCAN_NETLISTS_lathe_gsu-discard ?= $(DISCARD_GSU)/final.v $(DISCARD_BANK)/final.v
$(foreach level,$(LEVELS),$(eval $(call scan_rule,$(level)-discard,$(level))))

DISCARD_RESET_RTL = $(DISCARD_RTL_FILES_lathe_gsu)
DISCARD_RESET_NETLISTS ?= $(DISCARD_GSU)/final.v $(DISCARD_BANK)/final.v
$(eval $(call reset_rules,$(CHECKS)/reset-discard,DISCARD_RESET_RTL,DISCARD_RESET_NETLISTS))

reset-xcheck-discard: $(CHECKS)/reset-discard/result.txt

.PHONY: reset-xcheck-discard
