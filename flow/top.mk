# lwaftr_top: synthesis, floorplan, placement and early sign-off
#
# Each stage keeps a stamp with the hash of its inputs, rewritten only when
# the hash changes, so a stage reruns on a change of content and never on a
# change of date alone. A stamp also waits for the stage before it, whose
# output is among its inputs.

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_BUILD := $(TOP_ROOT)/build/top
TOP_SCRATCH := $(TOP_ROOT)/build/flow-top
# The bank's views are committed, so that the top builds without routing the
# bank first. make bank-views refreshes them, and sign-off holds them to the
# views that the routed bank gives (rebuilt).
TOP_BANK_VIEWS ?= $(TOP_ROOT)/views/lwaftr_bank
TOP_BANK_BUILD := $(TOP_ROOT)/build/bank
# setup.tcl pins every stage up to the global route at four threads
# (set_thread_count), which is what this count gives OpenROAD's command line
# too; the detailed route pins its own count (route.tcl).
TOP_THREADS := 4

# DFFHQx4 has no scan twin. The platform overwrites DONT_USE_CELLS, so it is
# given on the command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/top/config.mk \
  WORK_HOME=$(TOP_SCRATCH)/orfs \
  RESULTS_DIR=$(TOP_BUILD) \
  LOG_DIR=$(TOP_BUILD)/logs \
  REPORTS_DIR=$(TOP_BUILD)/reports \
  OBJECTS_DIR=$(TOP_SCRATCH)/objects \
  BANK_VIEWS=$(TOP_BANK_VIEWS) \
  NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS='$(TOP_DONT_USE)'
TOP_OPENROAD = cd $(TOP_ROOT) && BANK_VIEWS=$(TOP_BANK_VIEWS) \
  openroad -no_init -no_splash -threads $(TOP_THREADS) -exit

TOP_RTL = $(addprefix $(TOP_ROOT)/,$(shell python3 -c \
  'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_ROOT)/designs/lwaftr_top.json))
TOP_SDC = $(TOP_ROOT)/constraints/lwaftr_top_func.sdc $(TOP_ROOT)/constraints/lwaftr_top_shift.sdc
TOP_BANK_ABSTRACT = $(TOP_BANK_VIEWS)/lwaftr_bank.lef $(wildcard $(TOP_BANK_VIEWS)/lwaftr_bank_*.lib)
TOP_SYNTH_INPUTS = $(TOP_RTL) $(TOP_ROOT)/flow/top/config.mk $(TOP_ROOT)/flow/top/synth.tcl \
  $(TOP_SDC) $(TOP_BANK_ABSTRACT)
TOP_FLOORPLAN_INPUTS = $(TOP_BUILD)/1_2_yosys.v $(TOP_ROOT)/flow/top/setup.tcl \
  $(TOP_ROOT)/flow/top/floorplan.tcl $(TOP_ROOT)/flow/top/pdn.tcl $(TOP_ROOT)/flow/common/scan.tcl \
  $(TOP_SDC) $(TOP_BANK_ABSTRACT)
TOP_PLACE_INPUTS = $(TOP_BUILD)/2_floorplan.odb $(TOP_ROOT)/flow/top/setup.tcl \
  $(TOP_ROOT)/flow/top/place.tcl $(TOP_ROOT)/flow/common/scan.tcl $(TOP_ROOT)/flow/top/scan.tcl \
  $(TOP_ROOT)/flow/top/reports.tcl $(TOP_SDC)
TOP_CTS_INPUTS = $(TOP_BUILD)/placed.odb $(TOP_ROOT)/flow/top/setup.tcl $(TOP_ROOT)/flow/top/cts.tcl \
  $(TOP_ROOT)/flow/top/clock_balance.tcl $(TOP_ROOT)/flow/top/reports.tcl $(TOP_SDC)
TOP_GRT_INPUTS = $(TOP_BUILD)/cts.odb $(TOP_ROOT)/flow/top/setup.tcl $(TOP_ROOT)/flow/top/grt.tcl \
  $(TOP_ROOT)/flow/top/clock_balance.tcl $(TOP_ROOT)/flow/common/corners.tcl $(TOP_SDC) $(TOP_BANK_ABSTRACT)
TOP_ECO_INPUTS = $(TOP_BUILD)/routed.odb $(TOP_ROOT)/flow/top/setup.tcl $(TOP_ROOT)/flow/top/eco.tcl \
  $(TOP_ROOT)/flow/common/eco.tcl $(TOP_ROOT)/flow/common/corners.tcl $(TOP_SDC)
TOP_ROUTE_INPUTS = $(TOP_BUILD)/grt.odb $(TOP_ROOT)/flow/top/setup.tcl $(TOP_ROOT)/flow/top/route.tcl \
  $(TOP_ROOT)/flow/common/corners.tcl $(TOP_SDC)

# hash stamp: $(1) stamp file, $(2) input files, $(3) settings text
define top_stamp
	@mkdir -p $(dir $(1))
	@hash=$$( { sha256sum $(2); echo '$(3)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ ! -f $(1) ] || [ "$$(cat $(1))" != "$$hash" ]; then echo $$hash > $(1); fi
endef

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-gds top-check top-force
top-force:

top-synth: $(TOP_BUILD)/1_2_yosys.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-place: $(TOP_BUILD)/placed.odb
top-cts: $(TOP_BUILD)/cts.odb
top-grt: $(TOP_BUILD)/grt.odb
top-route: $(TOP_BUILD)/routed.odb
top-eco: $(TOP_BUILD)/final.odb
top-gds: $(TOP_BUILD)/final.gds

# synthesis
$(TOP_BUILD)/synth.stamp: top-force
	$(call top_stamp,$@,$(TOP_SYNTH_INPUTS),$(TOP_DONT_USE))

# The two steps run as separate makes, so a parallel parent never starts
# the second before the first has written its RTLIL.
$(TOP_BUILD)/1_2_yosys.v: $(TOP_BUILD)/synth.stamp
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) do-yosys-canonicalize
	$(TOP_ORFS) do-yosys
	test -s $@

# floorplan, scan replacement, taps and power grid
$(TOP_BUILD)/floorplan.stamp: top-force $(TOP_BUILD)/1_2_yosys.v
	$(call top_stamp,$@,$(TOP_FLOORPLAN_INPUTS))

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/2_floorplan.log flow/top/floorplan.tcl
	test -s $@

# placement, scan stitching and repair
$(TOP_BUILD)/place.stamp: top-force $(TOP_BUILD)/2_floorplan.odb
	$(call top_stamp,$@,$(TOP_PLACE_INPUTS))

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/place.stamp
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/3_place.log flow/top/place.tcl
	test -s $@

# clock tree, with setup and hold repair at SS and FF
$(TOP_BUILD)/cts.stamp: top-force $(TOP_BUILD)/placed.odb
	$(call top_stamp,$@,$(TOP_CTS_INPUTS))

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.stamp
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/4_cts.log flow/top/cts.tcl
	test -s $@

# global route and repair
$(TOP_BUILD)/grt.stamp: top-force $(TOP_BUILD)/cts.odb
	$(call top_stamp,$@,$(TOP_GRT_INPUTS))

$(TOP_BUILD)/grt.odb: $(TOP_BUILD)/grt.stamp
	rm -f $@
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/5_grt.log flow/top/grt.tcl
	test -s $@

# detailed route and fill
$(TOP_BUILD)/route.stamp: top-force $(TOP_BUILD)/grt.odb
	$(call top_stamp,$@,$(TOP_ROUTE_INPUTS))

$(TOP_BUILD)/routed.odb: $(TOP_BUILD)/route.stamp
	rm -f $@
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/5_route.log flow/top/route.tcl
	test -s $@

# timing ECO on the routed database
$(TOP_BUILD)/eco.stamp: top-force $(TOP_BUILD)/routed.odb
	$(call top_stamp,$@,$(TOP_ECO_INPUTS))

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.stamp
	rm -f $@ $(TOP_BUILD)/final.odb
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/6_eco.log flow/top/eco.tcl
	test -s $@

# Spacing fix: the ECO's database streamed, its gaps under 18 nm on M1 to M3
# listed by the own spacing check (exit 1 when it finds any; the list must
# end with its "complete" line), and the supply stacks at those gaps removed
TOP_GDS_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram7_2048x39.lef fakeregfile_64x64.lef) \
  $(TOP_BANK_VIEWS)/lwaftr_bank.lef
TOP_FIX_INPUTS = $(TOP_BUILD)/eco_spacing.txt $(TOP_BUILD)/eco.odb $(TOP_ROOT)/flow/top/setup.tcl \
  $(TOP_ROOT)/flow/top/fix.tcl

$(TOP_BUILD)/eco.gds: $(TOP_BUILD)/eco.odb $(BANK_DIR)/final.gds $(TOP_ROOT)/flow/common/gds.mk
	$(call stage_gds,$(TOP_BUILD),lwaftr_top,$(TOP_GDS_LEFS),$(TOP_BANK_BUILD)/final.gds,eco)

$(TOP_BUILD)/eco_spacing.txt: $(TOP_BUILD)/eco.gds $(TOP_ROOT)/scripts/check_spacing.py
	rm -f $@
	cd $(TOP_ROOT) && { $(PYTHON_EXE) scripts/check_spacing.py --gds $< --top lwaftr_top --report $@ \
	  > $(TOP_BUILD)/logs/eco_spacing.log; test $$? -le 1; }
	cat $(TOP_BUILD)/logs/eco_spacing.log
	grep -q '^# complete:' $@

$(TOP_BUILD)/fix.stamp: top-force $(TOP_BUILD)/eco_spacing.txt
	$(call top_stamp,$@,$(TOP_FIX_INPUTS))

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/fix.stamp
	rm -f $@
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/7_fix.log flow/top/fix.tcl
	test -s $@

# GDS, with the banks' own layout
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(BANK_DIR)/final.gds $(TOP_ROOT)/flow/common/gds.mk
	$(call level_gds,$(TOP_BUILD),lwaftr_top,$(TOP_GDS_LEFS),$(TOP_BANK_BUILD)/final.gds)

# constraints and taps against the specification's limits
top-check: $(TOP_BUILD)/placed.odb
	cd $(TOP_ROOT) && signoff run signoff/lwaftr_top.toml --early build/top/placed.odb --out build/flow-top/early
