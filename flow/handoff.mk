# Hand-off views of both levels, from the routed results that make signoff
# leaves, each read back by the tool that consumes it
#
# Nothing here rebuilds a layout: a missing routed result stops the target.
# Every view depends on a stamp holding the hash of those results and of the
# scripts and constraints, so the views are written again when either changes.

HANDOFF_DIR := build/handoff
HANDOFF_LEVELS := lwaftr_bank lwaftr_top
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_TIMEOUT ?= 3600

# routed results of each level
HANDOFF_LAYOUT_lwaftr_bank := build/bank
HANDOFF_LAYOUT_lwaftr_top := build/top
HANDOFF_INPUTS := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_LAYOUT_$(level))/,final.odb final.def final.spef final.gds))

# The bank's models come from the same constraints as the committed views.
HANDOFF_MODEL_SDC_lwaftr_bank := flow/bank/abstract.sdc
HANDOFF_MODEL_SDC_lwaftr_top := flow/handoff/lwaftr_top_model.sdc

HANDOFF_SOURCES := flow/handoff.mk $(filter-out flow/handoff/report.tcl,$(wildcard flow/handoff/*.tcl flow/handoff/*.sdc)) \
  $(HANDOFF_MODEL_SDC_lwaftr_bank) $(wildcard constraints/*.sdc)

HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF_DIR)
HANDOFF_OPENROAD = timeout $(HANDOFF_TIMEOUT) openroad -no_init -no_splash -threads 2 -exit
HANDOFF_STA = timeout $(HANDOFF_TIMEOUT) sta -no_init -no_splash -threads 1 -exit

# $(call handoff_run,LOG,COMMAND): a session with its log, whose failure
# shows the log's last errors
define handoff_run
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "handoff: $(notdir $(1))"
	@$(2) > $(1) 2>&1 || { grep -E '^(Error|\[ERROR|handoff)' $(1) | tail -n 5; \
	  echo "handoff: $(notdir $(1)) failed, log in $(1)"; exit 1; }
endef

.PHONY: handoff handoff-force handoff-views handoff-bad port-budgets
handoff-force:

# views, read-back and the model check
HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),\
  $(addprefix $(HANDOFF_DIR)/$(level)/$(level),.gds .def .spef .lef .v _pg.v \
    $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=_%.sdc)))
HANDOFF_READBACK := $(foreach level,$(HANDOFF_LEVELS),\
  $(foreach view,layout netlist netlist_pg,$(HANDOFF_DIR)/readback/$(level)_$(view).ok) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/timing/$(level)_$(mode)_%/ports.txt)))
HANDOFF_COMPARE := $(HANDOFF_DIR)/compare/liberty_vs_flat.rpt

handoff:
	$(MAKE) --no-print-directory -j2 handoff-views
	@cat $(HANDOFF_COMPARE)
	@echo "handoff: views of $(HANDOFF_LEVELS) in $(HANDOFF_DIR), each read back"

handoff-views: $(HANDOFF_VIEWS) $(HANDOFF_READBACK) $(HANDOFF_COMPARE)

# Inputs: every routed result must be there, and the stamp changes with them
$(HANDOFF_DIR)/inputs.stamp: handoff-force
	@missing=""; \
	for file in $(HANDOFF_INPUTS); do [ -s $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then \
	  echo "handoff: routed results missing or empty:$$missing"; \
	  echo "handoff: run make signoff first, since make handoff never rebuilds a layout"; \
	  exit 1; \
	fi
	@mkdir -p $(HANDOFF_DIR)
	@hash=$$(sha256sum $(HANDOFF_INPUTS) $(HANDOFF_SOURCES) | cut -d' ' -f1 | sha256sum | cut -d' ' -f1); \
	if [ ! -f $@ ] || [ "$$(cat $@)" != "$$hash" ]; then echo $$hash > $@; fi

# Views of one level: $(1) level
define handoff_level
# copied as routed
$(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).def $(HANDOFF_DIR)/$(1)/$(1).spef: $(HANDOFF_DIR)/inputs.stamp
	@mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(HANDOFF_LAYOUT_$(1))/final$$(suffix $$@) $$@

# LEF abstract and netlists
$(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_pg.v &: $(HANDOFF_DIR)/inputs.stamp
	$$(call handoff_run,$(HANDOFF_DIR)/logs/$(1)_abstract.log,\
	  $(HANDOFF_ENV) HANDOFF_LEVEL=$(1) HANDOFF_LAYOUT=$(HANDOFF_LAYOUT_$(1)) \
	  $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl)
	test -s $(HANDOFF_DIR)/$(1)/$(1).lef -a -s $(HANDOFF_DIR)/$(1)/$(1).v -a -s $(HANDOFF_DIR)/$(1)/$(1)_pg.v

# LEF with DEF, and each netlist, read back in OpenROAD
$(HANDOFF_DIR)/readback/$(1)_layout.ok: $(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).def $(HANDOFF_READBACK_NEEDS_$(1))
$(HANDOFF_DIR)/readback/$(1)_netlist.ok: $(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_READBACK_NEEDS_$(1))
$(HANDOFF_DIR)/readback/$(1)_netlist_pg.ok: $(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1)_pg.v $(HANDOFF_READBACK_NEEDS_$(1))
$(HANDOFF_DIR)/readback/$(1)_%.ok:
	@mkdir -p $(HANDOFF_DIR)/readback
	@rm -f $$@
	$$(call handoff_run,$(HANDOFF_DIR)/logs/$(1)_readback_$$*.log,\
	  $(HANDOFF_ENV) HANDOFF_LEVEL=$(1) HANDOFF_VIEW=$$* $(HANDOFF_OPENROAD) flow/handoff/readback.tcl)
	test -s $$@
endef

HANDOFF_READBACK_NEEDS_lwaftr_bank :=
HANDOFF_READBACK_NEEDS_lwaftr_top := $(HANDOFF_DIR)/lwaftr_bank/lwaftr_bank.lef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# Liberty, one session a corner with only that corner loaded. The top reads
# each bank by the bank's model of the same corner.
$(HANDOFF_DIR)/lwaftr_bank/lwaftr_bank_%.lib: $(HANDOFF_DIR)/inputs.stamp
	$(call handoff_run,$(HANDOFF_DIR)/logs/lwaftr_bank_liberty_$*.log,\
	  $(HANDOFF_ENV) HANDOFF_LEVEL=lwaftr_bank HANDOFF_CORNER=$* HANDOFF_LAYOUT=$(HANDOFF_LAYOUT_lwaftr_bank) \
	  HANDOFF_MODEL_SDC=$(HANDOFF_MODEL_SDC_lwaftr_bank) $(HANDOFF_OPENROAD) flow/handoff/liberty.tcl)
	test -s $@

$(HANDOFF_DIR)/lwaftr_top/lwaftr_top_%.lib: $(HANDOFF_DIR)/inputs.stamp $(HANDOFF_DIR)/lwaftr_bank/lwaftr_bank_%.lib
	$(call handoff_run,$(HANDOFF_DIR)/logs/lwaftr_top_liberty_$*.log,\
	  $(HANDOFF_ENV) HANDOFF_LEVEL=lwaftr_top HANDOFF_CORNER=$* HANDOFF_LAYOUT=$(HANDOFF_LAYOUT_lwaftr_top) \
	  HANDOFF_MODEL_SDC=$(HANDOFF_MODEL_SDC_lwaftr_top) $(HANDOFF_OPENROAD) flow/handoff/liberty.tcl)
	test -s $@

# SDC of each mode, and each level read back in OpenSTA at every mode and
# corner: $(1) level, $(2) mode
define handoff_mode
$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc: $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).spef $(HANDOFF_TIMING_NEEDS_$(1))
	$$(call handoff_run,$(HANDOFF_DIR)/logs/$(1)_sdc_$(2).log,\
	  $(HANDOFF_ENV) HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) $(HANDOFF_STA) flow/handoff/sdc.tcl)
	test -s $$@

$(HANDOFF_DIR)/timing/$(1)_$(2)_%/ports.txt: $(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc $(HANDOFF_TIMING_NEEDS_$(1))
	$$(call handoff_run,$(HANDOFF_DIR)/logs/$(1)_timing_$(2)_$$*.log,\
	  $(HANDOFF_ENV) HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$$* $(HANDOFF_STA) flow/handoff/timing.tcl)
	test -s $$@
endef

HANDOFF_TIMING_NEEDS_lwaftr_bank :=
HANDOFF_TIMING_NEEDS_lwaftr_top := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/lwaftr_bank/lwaftr_bank_%.lib)
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(level),$(mode)))))

# The slice's model against flat timing, at SS and FF. The model is also
# read at TT, which reads back that view.
HANDOFF_FLAT_INPUTS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/$(level).v $(HANDOFF_DIR)/$(level)/$(level).spef)

$(HANDOFF_DIR)/compare/flat_%/ports.txt: $(HANDOFF_FLAT_INPUTS)
	$(call handoff_run,$(HANDOFF_DIR)/logs/compare_flat_$*.log,\
	  $(HANDOFF_ENV) HANDOFF_STEP=ports HANDOFF_CORNER=$* $(HANDOFF_STA) flow/handoff/flat.tcl)
	test -s $@

$(HANDOFF_DIR)/compare/model_%/ports.txt: $(HANDOFF_DIR)/lwaftr_top/lwaftr_top_%.lib $(HANDOFF_DIR)/lwaftr_top/lwaftr_top.v
	$(call handoff_run,$(HANDOFF_DIR)/logs/compare_model_$*.log,\
	  $(HANDOFF_ENV) HANDOFF_CORNER=$* $(HANDOFF_STA) flow/handoff/model.tcl)
	test -s $@

$(HANDOFF_COMPARE): $(HANDOFF_DIR)/compare/flat_SS/ports.txt $(HANDOFF_DIR)/compare/flat_FF/ports.txt \
    $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/compare/model_%/ports.txt)
	$(HANDOFF_ENV) tclsh flow/handoff/report.tcl compare

# Port-budget reports, committed under reports/ with the name of the run
# whose layouts they read (HANDOFF_RUN)
HANDOFF_RUN ?=
HANDOFF_REPORTS := reports
HANDOFF_FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF

port-budgets:
	@[ -n "$(HANDOFF_RUN)" ] || { echo "port-budgets: name the run of the layouts, as in HANDOFF_RUN='runs top-signoff and bank-signoff'"; exit 1; }
	$(MAKE) --no-print-directory -j2 handoff-views $(HANDOFF_FLAT_SESSIONS:%=$(HANDOFF_DIR)/flat/%/budgets.txt)
	@mkdir -p $(HANDOFF_REPORTS)
	$(HANDOFF_ENV) HANDOFF_RUN="$(HANDOFF_RUN)" HANDOFF_REPORTS=$(HANDOFF_REPORTS) tclsh flow/handoff/report.tcl budgets

$(HANDOFF_DIR)/flat/%/budgets.txt: $(HANDOFF_FLAT_INPUTS) $(HANDOFF_MODES:%=$(HANDOFF_DIR)/lwaftr_top/lwaftr_top_%.sdc)
	$(call handoff_run,$(HANDOFF_DIR)/logs/flat_$*.log,\
	  $(HANDOFF_ENV) HANDOFF_STEP=budgets HANDOFF_MODE=$(firstword $(subst _, ,$*)) \
	  HANDOFF_CORNER=$(lastword $(subst _, ,$*)) $(HANDOFF_STA) flow/handoff/flat.tcl)
	test -s $@

# Each read-back check fails on a damaged copy of a bank view with the error
# that the damage should give. The other views of a case are links to the
# good ones in $(HANDOFF_DIR).
HANDOFF_BAD := build/handoff-bad
HANDOFF_BAD_CASES := lef_pin spef_net sdc_port pg_supply

handoff-bad: handoff-views
	rm -rf $(HANDOFF_BAD)
	for case in missing $(HANDOFF_BAD_CASES); do \
	  mkdir -p $(HANDOFF_BAD)/$$case/lwaftr_bank $(HANDOFF_BAD)/$$case/readback; \
	  ln -s $(CURDIR)/$(HANDOFF_DIR)/lwaftr_bank/* $(HANDOFF_BAD)/$$case/lwaftr_bank/; \
	done
	! $(MAKE) --no-print-directory HANDOFF_DIR=$(HANDOFF_BAD)/missing HANDOFF_LAYOUT_lwaftr_bank=$(HANDOFF_BAD)/none \
	  $(HANDOFF_BAD)/missing/inputs.stamp > $(HANDOFF_BAD)/missing.log 2>&1
	grep -H 'routed results missing or empty: $(HANDOFF_BAD)/none/final.odb' $(HANDOFF_BAD)/missing.log
	rm $(HANDOFF_BAD)/lef_pin/lwaftr_bank/lwaftr_bank.lef
	sed '/^  PIN up_req_valid$$/,/^  END up_req_valid$$/d' $(HANDOFF_DIR)/lwaftr_bank/lwaftr_bank.lef \
	  > $(HANDOFF_BAD)/lef_pin/lwaftr_bank/lwaftr_bank.lef
	! HANDOFF_DIR=$(HANDOFF_BAD)/lef_pin HANDOFF_LEVEL=lwaftr_bank HANDOFF_VIEW=layout \
	  $(HANDOFF_OPENROAD) flow/handoff/readback.tcl > $(HANDOFF_BAD)/lef_pin.log 2>&1
	grep -H 'pins of lwaftr_bank.lef and lwaftr_bank.def differ' $(HANDOFF_BAD)/lef_pin.log
	rm $(HANDOFF_BAD)/spef_net/lwaftr_bank/lwaftr_bank.spef
	awk '/^\*D_NET/ && !done {skip = 1} !skip {print} skip && /^\*END/ {skip = 0; done = 1}' \
	  $(HANDOFF_DIR)/lwaftr_bank/lwaftr_bank.spef > $(HANDOFF_BAD)/spef_net/lwaftr_bank/lwaftr_bank.spef
	! HANDOFF_DIR=$(HANDOFF_BAD)/spef_net HANDOFF_LEVEL=lwaftr_bank HANDOFF_MODE=func HANDOFF_CORNER=SS \
	  $(HANDOFF_STA) flow/handoff/timing.tcl > $(HANDOFF_BAD)/spef_net.log 2>&1
	grep -H 'drivers with loads have no parasitics' $(HANDOFF_BAD)/spef_net.log
	rm $(HANDOFF_BAD)/sdc_port/lwaftr_bank/lwaftr_bank_func.sdc
	grep -v 'set_output_delay .*up_res_valid' $(HANDOFF_DIR)/lwaftr_bank/lwaftr_bank_func.sdc \
	  > $(HANDOFF_BAD)/sdc_port/lwaftr_bank/lwaftr_bank_func.sdc
	! HANDOFF_DIR=$(HANDOFF_BAD)/sdc_port HANDOFF_LEVEL=lwaftr_bank HANDOFF_MODE=func HANDOFF_CORNER=SS \
	  $(HANDOFF_STA) flow/handoff/timing.tcl > $(HANDOFF_BAD)/sdc_port.log 2>&1
	grep -H 'unconstrained endpoint' $(HANDOFF_BAD)/sdc_port.log
	rm $(HANDOFF_BAD)/pg_supply/lwaftr_bank/lwaftr_bank_pg.v
	sed '0,/\.VDD(VDD),/s///' $(HANDOFF_DIR)/lwaftr_bank/lwaftr_bank_pg.v \
	  > $(HANDOFF_BAD)/pg_supply/lwaftr_bank/lwaftr_bank_pg.v
	! HANDOFF_DIR=$(HANDOFF_BAD)/pg_supply HANDOFF_LEVEL=lwaftr_bank HANDOFF_VIEW=netlist_pg \
	  $(HANDOFF_OPENROAD) flow/handoff/readback.tcl > $(HANDOFF_BAD)/pg_supply.log 2>&1
	grep -H 'supply pins in lwaftr_bank_pg.v are open' $(HANDOFF_BAD)/pg_supply.log
	@echo "handoff-bad: every read-back check failed on its damaged view"
