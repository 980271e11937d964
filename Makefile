# Lathe-GSU build
# Every result is rebuilt from committed files. build/ may be a link to a
# cache folder; it is never committed.

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include tools/checks.mk
include flow/lathe_bank/flow.mk
include flow/lathe_bank/backend.mk
include flow/lathe_gsu/flow.mk
include flow/lathe_gsu/backend.mk
include eco/eco.mk
include eco/discard.mk
include two_lanes/two_lanes.mk
include flow/views.mk
include model/murphi/model.mk
include scripts/checks.mk

help:
	@echo "make test          reference model self-test and case check"
	@echo "make cases         regenerate tests/cases from the reference model"
	@echo "make sim           testbench runs in the simulator"
	@echo "make synth         synthesis of both levels"
	@echo "make lathe_bank-layout   bank floorplan, grid and placement, picture and floorplan check"
	@echo "make model         Murphi models of the handshake and the accumulate pipeline"
	@echo "make eco           the 850 MHz revision: timing ECO rounds on the routed 820 MHz levels"
	@echo "make views         hand-off views of both levels and all three revisions in build/views"
	@echo "make pin-order     the committed bank pin order against the floorplan and every revision's routed LEF"
	@echo "make handoff-clock, handoff-clock-850, handoff-clock-discard   a revision's clock and supply figures for the integration notes"
	@echo "make scan-lathe_bank-discard, scan-lathe_gsu-discard   scan shift through the discard revision's final netlists"
	@echo "make reset-xcheck-discard   four-state reset of the discard revision's patched RTL and final netlists"
	@echo "make own-checks-discard   the project's own layout checks on the discard revision's sign-off runs"
	@echo "make sim-edges-discard    the edge checks on the patched RTL and testbench"
	@echo "make two-lanes-synth, two-lanes-bank-backend, two-lanes-gsu-backend   the two-lane derivative's synthesis and layout"
	@echo "make signoff-lathe_bank-two_lanes, signoff-lathe_gsu-two_lanes   the derivative's sign-off runs"
	@echo "make own-checks-two_lanes, handoff-clock-two_lanes   the derivative's own layout checks and clock and supply figures"
	@echo "make two-lanes-buffer-classes   the derivative top's hold and repair buffers by class"
	@echo "make mutant-proof-two_lanes   the proof of the derivative top's surviving sweep-queue mutant"
	@echo "make signoff       all three revisions and the derivative to GDS, the sign-off command at every level and the project's own checks"
	@echo "make release       make signoff under the release bars, against the figures in runs/signoff.csv"
	@echo "make ci            the checks that CI runs"

# reference model
test-model:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_cases.py --check

cases:
	$(PYTHON) model/gen_cases.py

test: test-model

ci:
	bash .ci/run

# sign-off
# Every level is rebuilt to GDS, the bank is signed off before the top, and the
# project's own checks follow. Every step runs; the target fails if any failed.
# The top's levels check reads the bank's run in $(BUILD)/signoff/lathe_bank.
SIGNOFF_STEPS := signoff-lathe_bank signoff-lathe_gsu scan-lathe_bank scan-lathe_gsu reset-xcheck own-checks \
  lathe_bank-eco-equivalence lathe_gsu-eco-equivalence lathe_bank-eco-unchanged lathe_gsu-eco-unchanged \
  signoff-lathe_bank-850 signoff-lathe_gsu-850 own-checks-850 \
  signoff-lathe_bank-discard signoff-lathe_gsu-discard lathe_bank-discard-equivalence lathe_gsu-discard-equivalence \
  scan-lathe_bank-discard scan-lathe_gsu-discard reset-xcheck-discard own-checks-discard sim-edges-discard \
  sim-edges views pin-order \
  signoff-lathe_bank-two_lanes signoff-lathe_gsu-two_lanes lathe_bank-two_lanes-equivalence lathe_gsu-two_lanes-equivalence \
  scan-lathe_bank-two_lanes scan-lathe_gsu-two_lanes reset-xcheck-two_lanes own-checks-two_lanes sim-edges-two_lanes \
  two-lanes-views two-lanes-pin-order two-lanes-buffer-classes mutant-proof-two_lanes

# SIGNOFF_FLAGS=--release applies the release bars, under which an open item fails
# and every figure is compared with runs/signoff.csv. The command refuses --record
# with --release, so the record is written by runs of its own.
SIGNOFF_FLAGS ?=

signoff-lathe_bank: lathe_bank-backend
	signoff run signoff/lathe_bank.toml -j $(THREADS) --out $(BUILD)/signoff/lathe_bank $(SIGNOFF_FLAGS)

signoff-lathe_gsu: lathe_gsu-backend
	signoff run signoff/lathe_gsu.toml -j $(THREADS) --out $(BUILD)/signoff/lathe_gsu $(SIGNOFF_FLAGS)

# the 850 MHz revision, from the timing ECO
signoff-lathe_bank-850: lathe_bank-eco
	signoff run signoff/lathe_bank_850.toml -j $(THREADS) --out $(BUILD)/signoff/lathe_bank-850 $(SIGNOFF_FLAGS)

signoff-lathe_gsu-850: lathe_gsu-eco
	signoff run signoff/lathe_gsu_850.toml -j $(THREADS) --out $(BUILD)/signoff/lathe_gsu-850 $(SIGNOFF_FLAGS)

# the discard revision, from the functional ECO on the 850 MHz levels
signoff-lathe_bank-discard: lathe_bank-discard discard-src
	signoff run signoff/lathe_bank_discard.toml -j $(THREADS) --out $(BUILD)/signoff/lathe_bank-discard $(SIGNOFF_FLAGS)

signoff-lathe_gsu-discard: lathe_gsu-discard discard-src
	signoff run signoff/lathe_gsu_discard.toml -j $(THREADS) --out $(BUILD)/signoff/lathe_gsu-discard $(SIGNOFF_FLAGS)

own-checks-850:
	CLK_PERIOD=$(ECO_PERIOD) TIMING_EXTRA_SDC_func=eco/lathe_gsu_850.sdc $(MAKE) --no-print-directory own-checks \
	  INSERTION_EXTRA_SDC=eco/lathe_bank_850.sdc \
	  SIGNOFF_OUT_lathe_bank=$(BUILD)/signoff/lathe_bank-850 SIGNOFF_OUT_lathe_gsu=$(BUILD)/signoff/lathe_gsu-850 \
	  ROUTED_BANK_DEF=$(ECO_BANK)/final.def LAYOUT_CHECKS_OUT=$(BUILD)/checks/layout-850

handoff-clock-850:
	CLK_PERIOD=$(ECO_PERIOD) $(MAKE) --no-print-directory handoff-clock HANDOFF_VIEWS=$(BUILD)/views/850 \
	  HANDOFF_BANK_VIEWS=$(ECO_BANK_VIEWS) ARRIVAL_EXTRA_SDC=eco/lathe_gsu_850.sdc \
	  SIGNOFF_OUT_lathe_gsu=$(BUILD)/signoff/lathe_gsu-850 LAYOUT_CHECKS_OUT=$(BUILD)/checks/layout-850

# the discard revision's own checks, at 850 MHz on its sign-off runs
DISCARD_SIGNOFF_lathe_bank ?= $(BUILD)/signoff/lathe_bank-discard
DISCARD_SIGNOFF_lathe_gsu ?= $(BUILD)/signoff/lathe_gsu-discard

own-checks-discard:
	CLK_PERIOD=$(ECO_PERIOD) TIMING_EXTRA_SDC_func=eco/lathe_gsu_850.sdc $(MAKE) --no-print-directory own-checks \
	  INSERTION_EXTRA_SDC=eco/lathe_bank_850.sdc \
	  SIGNOFF_OUT_lathe_bank=$(DISCARD_SIGNOFF_lathe_bank) SIGNOFF_OUT_lathe_gsu=$(DISCARD_SIGNOFF_lathe_gsu) \
	  ROUTED_BANK_DEF=$(DISCARD_BANK)/final.def LAYOUT_CHECKS_OUT=$(BUILD)/checks/layout-discard

handoff-clock-discard:
	CLK_PERIOD=$(ECO_PERIOD) $(MAKE) --no-print-directory handoff-clock HANDOFF_VIEWS=$(BUILD)/views/discard \
	  HANDOFF_BANK_VIEWS=$(DISCARD_BANK_VIEWS) ARRIVAL_EXTRA_SDC=eco/lathe_gsu_850.sdc \
	  SIGNOFF_OUT_lathe_gsu=$(DISCARD_SIGNOFF_lathe_gsu) LAYOUT_CHECKS_OUT=$(BUILD)/checks/layout-discard

# edge checks on the patched copy, with its own checkers and SRAM models
sim-edges-discard: discard-src
	$(MAKE) --no-print-directory sim-edges SIM_DESIGN=designs/lathe_gsu_discard.json EDGE_OUT=$(BUILD)/sim_edges-discard \
	  EDGE_CHECKS="$(patsubst tb/%,$(DISCARD_SRC)/tb/%,$(EDGE_CHECKS))" SIM_MODELS="$(patsubst tb/%,$(DISCARD_SRC)/tb/%,$(SIM_MODELS))"

# The 850 MHz and discard revisions and the two-lane derivative are built by the steps
# that need them, after the 820 MHz runs, so that a failing round does not stop the
# sign-off of an earlier revision.
signoff: lathe_bank-backend lathe_gsu-backend
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "every sign-off step passed"

# release: every level of the three revisions and the derivative under the release bars
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

.PHONY: help test test-model cases ci signoff release signoff-lathe_bank signoff-lathe_gsu signoff-lathe_bank-850 \
  signoff-lathe_gsu-850 own-checks-850 handoff-clock-850 signoff-lathe_bank-discard signoff-lathe_gsu-discard \
  own-checks-discard handoff-clock-discard sim-edges-discard
