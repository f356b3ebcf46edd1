# Anole-LWAFTR build: RTL checks, flow stages of both levels, sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help

PYTHON ?= python3
BUILD := build
SIGNOFF_OUT := $(BUILD)/signoff-runs

help:
	@echo "make ci        checks that run on every landing"
	@echo "make lint      Verilator lint of the RTL"
	@echo "make bench     signoff design and bench checks of both levels"
	@echo "make model     Murphi models of the update protocol (outside CI)"
	@echo "make signoff   every level to GDS, the whole sign-off and the own checks (hours)"
	@echo "make handoff   views of both levels from the routed results, each read back"
	@echo "make port-budgets HANDOFF_RUN='runs ...'   port-budget reports in reports/"

$(BUILD):
	mkdir -p $(BUILD)

lint: | $(BUILD)
	verilator --lint-only -Wall -Wno-fatal --top-module lwaftr_top \
	  $(shell $(PYTHON) -c 'import json;print(" ".join(json.load(open("designs/lwaftr_top.json"))["files"]))') \
	  tb/macros/fakeram_256x128.v tb/macros/fakeram7_2048x39.v tb/macros/fakeregfile_64x64.v

bench: | $(BUILD)
	signoff run signoff/lwaftr_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/top-bench
	signoff run signoff/lwaftr_bank.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bank-bench

# checks on every landing
CI_OUT := $(BUILD)/ci

ci: | $(BUILD)
	$(MAKE) -j3 ci-top-function ci-bank-function ci-flow

ci-top-function: | $(BUILD)
	signoff run signoff/lwaftr_top.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/top-function

ci-bank-function: | $(BUILD)
	signoff run signoff/lwaftr_bank.toml --only lock,design,bench,mutants -j 3 --out $(CI_OUT)/bank-function

ci-flow: | $(BUILD)
	$(MAKE) bank-place
	$(MAKE) bank-check
	signoff run signoff/lwaftr_bank.toml --early build/bank/placed.def --out $(CI_OUT)/bank-early
	$(MAKE) top-synth
	signoff run signoff/lwaftr_top.toml --early build/top/1_2_yosys.v --out $(CI_OUT)/top-early

# Whole sign-off from a clean checkout: both levels to GDS, the command on
# each, then the project's own checks. Every step runs, and the target fails
# at the end if any of them failed.
OWN_CHECKS := scan-flush xcheck flat-timing targets ir-sum spacing

signoff: | $(BUILD)
	@failed=""; \
	$(MAKE) bank-gds bank-abstract || failed="$$failed bank-layout"; \
	signoff run signoff/lwaftr_bank.toml || failed="$$failed signoff-bank"; \
	$(MAKE) top-gds || failed="$$failed top-layout"; \
	signoff run signoff/lwaftr_top.toml || failed="$$failed signoff-top"; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

include model/model.mk
include tests/xcheck.mk
include tests/scan.mk
include tests/owncheck.mk
include flow/common/gds.mk
include flow/bank.mk
include flow/top.mk
include flow/flat.mk
include flow/targets.mk
include flow/handoff.mk

.PHONY: help lint bench signoff ci ci-top-function ci-bank-function ci-flow
