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
include model/murphi/model.mk
include scripts/checks.mk

help:
	@echo "make test          reference model self-test and case check"
	@echo "make cases         regenerate tests/cases from the reference model"
	@echo "make sim           testbench runs in the simulator"
	@echo "make synth         synthesis of both levels"
	@echo "make lathe_bank-layout   bank floorplan, grid and placement, picture and floorplan check"
	@echo "make model         Murphi models of the handshake and the accumulate pipeline"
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

.PHONY: help test test-model cases ci
