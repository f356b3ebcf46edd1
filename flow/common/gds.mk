# GDS of a level: its routed DEF streamed by KLayout with the kit's layer
# template, merged with the standard cells' layouts and any further layouts.
#
# $(call level_gds,DIR,DESIGN,EXTRA_LEFS,EXTRA_GDS)
# reads DIR/final.def and writes DIR/final.gds. The kit ships no layout for
# its SRAM models, so their cells stay empty; every other empty cell fails.
# $(call stage_gds,DIR,DESIGN,EXTRA_LEFS,EXTRA_GDS,NAME) does the same for
# DIR/NAME.def and DIR/NAME.gds, with the log logs/NAME_gds.log.

KIT_DIR = $(FLOW_HOME)/platforms/asap7
KIT_TECH_LEF = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
KIT_CELL_LEFS = $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_CELL_GDS = $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

define stage_gds
	rm -f $(1)/$(5).gds $(1)/klayout.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(KIT_DIR)/KLayout/asap7.lyt --output $(1)/klayout.lyt \
	  --lef-files $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(3) \
	  --reference-dir $(1)
	set -o pipefail; GDS_ALLOW_EMPTY='fakeram.*|fakeregfile.*' klayout -zz \
	  -rd design_name=$(2) -rd in_def=$(1)/$(5).def \
	  -rd in_files="$(KIT_CELL_GDS) $(4)" -rd seal_file="" \
	  -rd out_file=$(1)/$(5).gds -rd tech_file=$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(1)/logs/$(5)_gds.log
	test -f $(1)/$(5).gds
endef

define level_gds
$(call stage_gds,$(1),$(2),$(3),$(4),final)
endef
