# Hand-off views of both levels, from the routed results that make signoff
# leaves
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

HANDOFF_SOURCES := flow/handoff.mk $(wildcard flow/handoff/*.tcl flow/handoff/*.sdc) \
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

.PHONY: handoff handoff-force handoff-views
handoff-force:

# views, read-back and the model check
HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),\
  $(addprefix $(HANDOFF_DIR)/$(level)/$(level),.gds .def .spef .lef .v _pg.v \
    $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=_%.sdc)))

handoff:
	$(MAKE) --no-print-directory -j2 handoff-views
	@echo "handoff: views of $(HANDOFF_LEVELS) in $(HANDOFF_DIR)"

handoff-views: $(HANDOFF_VIEWS)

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
endef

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

# SDC of each mode: $(1) level, $(2) mode
define handoff_mode
$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc: $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).spef $(HANDOFF_TIMING_NEEDS_$(1))
	$$(call handoff_run,$(HANDOFF_DIR)/logs/$(1)_sdc_$(2).log,\
	  $(HANDOFF_ENV) HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) $(HANDOFF_STA) flow/handoff/sdc.tcl)
	test -s $$@
endef

HANDOFF_TIMING_NEEDS_lwaftr_bank :=
HANDOFF_TIMING_NEEDS_lwaftr_top := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/lwaftr_bank/lwaftr_bank_%.lib)
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(level),$(mode)))))
