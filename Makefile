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
	@echo "make signoff   every level to GDS and the whole sign-off (hours)"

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
	$(MAKE) bank-abstract
	$(MAKE) top-synth
	signoff run signoff/lwaftr_top.toml --early build/top/1_2_yosys.v --out $(CI_OUT)/top-early

# The stages after placement (clock tree, routing, GDS) are not written yet,
# so the full sign-off cannot run and says so.
signoff:
	@echo "make signoff: the flow ends at placement; clock tree, routing and GDS are not built yet"
	@exit 1

-include model/model.mk
-include tests/xcheck.mk
-include flow/bank.mk
-include flow/top.mk

.PHONY: help lint bench signoff ci ci-top-function ci-bank-function ci-flow
