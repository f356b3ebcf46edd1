# Bank partition: synthesis, floorplan, placement and views
#
# A stage reruns when the content of its inputs changes. Each stage has a
# stamp file holding the hash of its inputs, rewritten only when that hash
# differs, so file dates alone never trigger a rebuild.

BANK_DIR := build/bank
BANK_THREADS := 6

# The ORFS settings stay in the sub-make, so that none of them reaches the
# environment of other targets. The RTL list is read from the design file.
BANK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/lwaftr_bank.json"))["files"]))')

BANK_OPENROAD = openroad -no_init -threads $(BANK_THREADS) -exit
BANK_ORFS = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/bank/config.mk \
  WORK_HOME=$(CURDIR)/$(BANK_DIR)/orfs \
  NUM_CORES=$(BANK_THREADS) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'
BANK_ORFS_RESULTS = $(BANK_DIR)/orfs/results/asap7/lwaftr_bank/base
BANK_ORFS_REPORTS = $(BANK_DIR)/orfs/reports/asap7/lwaftr_bank/base

BANK_SDC = constraints/lwaftr_bank_ports.sdc constraints/lwaftr_bank_drivers.sdc \
  constraints/lwaftr_bank_func.sdc constraints/lwaftr_bank_shift.sdc flow/bank/abstract.sdc
BANK_SYNTH_INPUTS = $(BANK_RTL) flow/bank/config.mk flow/bank/synth.tcl
BANK_FLOORPLAN_INPUTS = $(BANK_DIR)/synth.v flow/bank/config.mk flow/bank/floorplan.tcl \
  flow/bank/pdn.tcl flow/bank/settings.tcl flow/common/load.tcl flow/common/scan.tcl \
  $(BANK_SDC)
BANK_PLACE_INPUTS = $(BANK_DIR)/floorplan.odb flow/bank/place.tcl flow/bank/settings.tcl flow/common/load.tcl \
  flow/common/scan.tcl $(BANK_SDC)
BANK_CTS_INPUTS = $(BANK_DIR)/placed.odb flow/bank/cts.tcl flow/bank/settings.tcl flow/common/load.tcl $(BANK_SDC)
BANK_GRT_INPUTS = $(BANK_DIR)/cts.odb flow/bank/grt.tcl flow/bank/settings.tcl flow/common/load.tcl \
  flow/common/corners.tcl $(BANK_SDC)
BANK_ROUTE_INPUTS = $(BANK_DIR)/grt.odb flow/bank/route.tcl flow/bank/settings.tcl flow/common/load.tcl \
  flow/common/corners.tcl $(BANK_SDC)
BANK_ECO_INPUTS = $(BANK_DIR)/routed.odb flow/bank/eco.tcl flow/common/eco.tcl flow/bank/settings.tcl \
  flow/common/load.tcl flow/common/corners.tcl $(BANK_SDC)
BANK_ABSTRACT_INPUTS = $(BANK_DIR)/final.odb $(BANK_DIR)/final.spef flow/bank/abstract.tcl flow/bank/settings.tcl flow/common/load.tcl $(BANK_SDC)

# hash stamp: $(1) stamp file, $(2) input files
define bank_stamp
	@mkdir -p $(dir $(1))
	@hash=$$(sha256sum $(2) | cut -d' ' -f1 | sha256sum | cut -d' ' -f1); \
	if [ ! -f $(1) ] || [ "$$(cat $(1))" != "$$hash" ]; then echo $$hash > $(1); fi
endef

.PHONY: bank-synth bank-floorplan bank-place bank-cts bank-grt bank-route bank-eco bank-gds bank-abstract bank-views bank-views-grt bank-check bank-force
bank-force:

bank-synth: $(BANK_DIR)/synth.v
bank-floorplan: $(BANK_DIR)/floorplan.odb
bank-place: $(BANK_DIR)/placed.odb
bank-cts: $(BANK_DIR)/cts.odb
bank-grt: $(BANK_DIR)/grt.odb
bank-route: $(BANK_DIR)/routed.odb
bank-eco: $(BANK_DIR)/final.odb
bank-gds: $(BANK_DIR)/final.gds
bank-abstract: $(BANK_DIR)/lwaftr_bank.lef

# synthesis
$(BANK_DIR)/synth.stamp: bank-force
	$(call bank_stamp,$@,$(BANK_SYNTH_INPUTS))

$(BANK_DIR)/synth.v: $(BANK_DIR)/synth.stamp
	$(BANK_ORFS) clean_synth
	$(BANK_ORFS) $(CURDIR)/$(BANK_ORFS_RESULTS)/1_2_yosys.v
	cp $(BANK_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(BANK_ORFS_REPORTS)/synth_stat.txt $(BANK_DIR)/synth_stat.txt

# floorplan, scan replacement, taps and power grid
$(BANK_DIR)/floorplan.stamp: $(BANK_DIR)/synth.v bank-force
	$(call bank_stamp,$@,$(BANK_FLOORPLAN_INPUTS))

$(BANK_DIR)/floorplan.odb: $(BANK_DIR)/floorplan.stamp
	@mkdir -p $(BANK_DIR)/logs $(BANK_DIR)/reports
	rm -f $@
	set -o pipefail; $(BANK_OPENROAD) flow/bank/floorplan.tcl 2>&1 | tee $(BANK_DIR)/logs/floorplan.log
	test -f $@

# placement and scan stitching
$(BANK_DIR)/place.stamp: $(BANK_DIR)/floorplan.odb bank-force
	$(call bank_stamp,$@,$(BANK_PLACE_INPUTS))

$(BANK_DIR)/placed.odb: $(BANK_DIR)/place.stamp
	rm -f $@
	set -o pipefail; $(BANK_OPENROAD) flow/bank/place.tcl 2>&1 | tee $(BANK_DIR)/logs/place.log
	test -f $@

# clock tree, with setup and hold repair at SS and FF
$(BANK_DIR)/cts.stamp: $(BANK_DIR)/placed.odb bank-force
	$(call bank_stamp,$@,$(BANK_CTS_INPUTS))

$(BANK_DIR)/cts.odb: $(BANK_DIR)/cts.stamp
	rm -f $@
	set -o pipefail; $(BANK_OPENROAD) flow/bank/cts.tcl 2>&1 | tee $(BANK_DIR)/logs/cts.log
	test -f $@

# global route and repair
$(BANK_DIR)/grt.stamp: $(BANK_DIR)/cts.odb bank-force
	$(call bank_stamp,$@,$(BANK_GRT_INPUTS))

$(BANK_DIR)/grt.odb: $(BANK_DIR)/grt.stamp
	rm -f $@
	set -o pipefail; $(BANK_OPENROAD) flow/bank/grt.tcl 2>&1 | tee $(BANK_DIR)/logs/grt.log
	test -f $@

# detailed route and fill
$(BANK_DIR)/route.stamp: $(BANK_DIR)/grt.odb bank-force
	$(call bank_stamp,$@,$(BANK_ROUTE_INPUTS))

$(BANK_DIR)/routed.odb: $(BANK_DIR)/route.stamp
	rm -f $@
	set -o pipefail; $(BANK_OPENROAD) flow/bank/route.tcl 2>&1 | tee $(BANK_DIR)/logs/route.log
	test -f $@

# timing ECO on the routed database
$(BANK_DIR)/eco.stamp: $(BANK_DIR)/routed.odb bank-force
	$(call bank_stamp,$@,$(BANK_ECO_INPUTS))

$(BANK_DIR)/final.odb: $(BANK_DIR)/eco.stamp
	rm -f $@
	set -o pipefail; $(BANK_OPENROAD) flow/bank/eco.tcl 2>&1 | tee $(BANK_DIR)/logs/eco.log
	test -f $@

# GDS: the routed DEF streamed with the kit's cell layouts. The SRAM models
# have no layout and stay empty cells, as the kit ships them.
$(BANK_DIR)/final.gds: $(BANK_DIR)/final.odb flow/common/gds.mk
	$(call level_gds,$(BANK_DIR),lwaftr_bank,$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef)

# abstract and timing views for the top
$(BANK_DIR)/abstract.stamp: $(BANK_DIR)/final.odb bank-force
	$(call bank_stamp,$@,$(BANK_ABSTRACT_INPUTS))

$(BANK_DIR)/lwaftr_bank.lef: $(BANK_DIR)/abstract.stamp
	rm -f $@
	for corner in SS TT FF; do \
	  BANK_CORNER=$$corner $(BANK_OPENROAD) flow/bank/abstract.tcl > $(BANK_DIR)/logs/abstract_$$corner.log 2>&1 || exit 1; \
	  test -f $(BANK_DIR)/lwaftr_bank_$$corner.lib || exit 1; \
	done
	test -f $@

# floorplan and scan targets on the placed database
bank-check: $(BANK_DIR)/placed.odb
	$(BANK_OPENROAD) scripts/check_floorplan.tcl

# Refresh the committed views that the top reads
BANK_VIEW_FILES = lwaftr_bank.lef lwaftr_bank_SS.lib lwaftr_bank_TT.lib lwaftr_bank_FF.lib
bank-views: $(BANK_DIR)/lwaftr_bank.lef
	mkdir -p views/lwaftr_bank
	cp $(addprefix $(BANK_DIR)/,$(BANK_VIEW_FILES)) views/lwaftr_bank/

# Views from the global-route database, for the top before the bank is routed
bank-views-grt: $(BANK_DIR)/grt.odb
	mkdir -p views/lwaftr_bank
	for corner in SS TT FF; do \
	  BANK_CORNER=$$corner $(BANK_OPENROAD) flow/bank/abstract_grt.tcl > $(BANK_DIR)/logs/abstract_grt_$$corner.log 2>&1 || exit 1; \
	done
