# Scan shift simulation of both levels (Icarus)

SCAN_BANK_NETLIST ?= build/bank/final.v
SCAN_TOP_NETLIST ?= build/top/final.v
PYTHON ?= python3
BUILD ?= build
SCAN_OUT ?= $(BUILD)/scan

scan-flush: scan-flush-bank scan-flush-top

scan-flush-bank:
	$(PYTHON) scripts/scan_flush.py --top lwaftr_bank --out $(SCAN_OUT)/bank \
	  $(SCAN_BANK_NETLIST)

# The bank netlist is linked for all four instances, so every top chain runs
# through two bank chains.
scan-flush-top:
	$(PYTHON) scripts/scan_flush.py --top lwaftr_top --out $(SCAN_OUT)/top \
	  $(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST)

.PHONY: scan-flush scan-flush-bank scan-flush-top
