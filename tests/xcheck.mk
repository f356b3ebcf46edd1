# Four-state simulation of the top after reset (Icarus)

XCHECK_OUT = $(BUILD)/xcheck
XCHECK_RTL ?= rtl
XCHECK_FILES = $(patsubst rtl/%,$(XCHECK_RTL)/%,$(shell $(PYTHON) -c \
  'import json;print(" ".join(json.load(open("designs/lwaftr_top.json"))["files"]))'))

# A run that stops early without a verdict also exits 0, so the pass line is
# required as well.
xcheck:
	mkdir -p $(XCHECK_OUT)
	rm -f $(XCHECK_OUT)/lwaftr_xcheck.vvp $(XCHECK_OUT)/lwaftr_xcheck.log
	iverilog -g2012 -o $(XCHECK_OUT)/lwaftr_xcheck.vvp -s lwaftr_xcheck_tb \
	  $(XCHECK_FILES) tb/macros/*.v tests/xcheck/lwaftr_xcheck_tb.sv
	set -o pipefail; timeout 600 vvp -n $(XCHECK_OUT)/lwaftr_xcheck.vvp | tee $(XCHECK_OUT)/lwaftr_xcheck.log
	grep -q '^XCHECK PASS$$' $(XCHECK_OUT)/lwaftr_xcheck.log

.PHONY: xcheck
