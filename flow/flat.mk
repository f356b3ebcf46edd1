# Flat timing of the slice across both levels, from the sign-off runs' layouts

FLAT_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
FLAT_ROOT := $(abspath $(dir $(FLAT_MAKEFILE))/..)
FLAT_DIR := $(FLAT_ROOT)/build/flat
FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF
FLAT_TIMEOUT ?= 3600

# netlists and parasitics as signoff leaves them
FLAT_TOP_NETLIST ?= build/signoff/lwaftr_top/layout/final.v
FLAT_BANK_NETLIST ?= build/signoff/lwaftr_bank/layout/final.v
FLAT_TOP_SPEF_SS ?= build/signoff/lwaftr_top/parasitics/SS.spef
FLAT_TOP_SPEF_FF ?= build/signoff/lwaftr_top/parasitics/FF.spef
FLAT_BANK_SPEF_SS ?= build/signoff/lwaftr_bank/parasitics/SS.spef
FLAT_BANK_SPEF_FF ?= build/signoff/lwaftr_bank/parasitics/FF.spef

# ESTIMATE=1 lets a level go without parasitics, and FLAT_CLOCKS=ideal then
# stands in for a tree that is not built yet. Such a run always exits non-zero.
ESTIMATE ?= 0
FLAT_CLOCKS ?= propagated

FLAT_STA = FLAT_DIR=$(FLAT_DIR) FLAT_ESTIMATE=$(ESTIMATE) FLAT_CLOCKS=$(FLAT_CLOCKS) \
  timeout $(FLAT_TIMEOUT) sta -no_init -threads 1 -exit $(FLAT_ROOT)/scripts/flat_timing.tcl

.PHONY: flat-timing flat-force
flat-force:

# Four single-threaded sessions run side by side, then the summary reads
# their sections.
flat-timing:
	@rm -f $(FLAT_DIR)/flat_timing.rpt
	$(MAKE) --no-print-directory -f $(FLAT_MAKEFILE) -j4 $(FLAT_SESSIONS:%=$(FLAT_DIR)/%/crossings.txt)
	cd $(FLAT_ROOT) && FLAT_STEP=summary $(FLAT_STA)

# one mode and corner
$(FLAT_DIR)/%/crossings.txt: flat-force
	@mkdir -p $(FLAT_DIR)
	@echo "flat timing: $* session, log in $(FLAT_DIR)/$*.log"
	@cd $(FLAT_ROOT) && FLAT_STEP=session \
	  FLAT_MODE=$(firstword $(subst _, ,$*)) FLAT_CORNER=$(lastword $(subst _, ,$*)) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
	  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(lastword $(subst _, ,$*))) \
	  FLAT_BANK_SPEF=$(FLAT_BANK_SPEF_$(lastword $(subst _, ,$*))) \
	  $(FLAT_STA) > $(FLAT_DIR)/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ]; then \
	  grep -E '^(Error|flat timing)' $(FLAT_DIR)/$*.log | tail -n 5; \
	  [ $$status -ne 124 ] || echo "flat timing: $* session timed out after $(FLAT_TIMEOUT) s"; \
	  echo "flat timing: $* session failed (exit $$status)"; \
	  exit 1; \
	fi
	@test -s $@
