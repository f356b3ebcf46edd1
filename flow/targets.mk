# Targets that sign-off does not measure: Vt mix, bank utilization, channels,
# bank access latency, and the IR drop of both levels together

TARGETS_BANK_ODB ?= build/bank/final.odb
TARGETS_TOP_ODB ?= build/top/final.odb
TARGETS_BANK_NETLIST ?= build/bank/final.v
TARGETS_TOP_NETLIST ?= build/top/final.v
IR_TOP_REPORT ?= build/signoff/lwaftr_top/report.json
IR_BANK_REPORT ?= build/signoff/lwaftr_bank/report.json

.PHONY: targets ir-sum

# Both scripts always run, so one failure does not hide the other's results.
targets:
	@status=0; \
	TARGETS_BANK_ODB=$(TARGETS_BANK_ODB) TARGETS_TOP_ODB=$(TARGETS_TOP_ODB) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/check_targets.tcl || status=1; \
	python3 scripts/check_targets.py --top $(TARGETS_TOP_NETLIST) --bank $(TARGETS_BANK_NETLIST) || status=1; \
	exit $$status

ir-sum:
	python3 scripts/ir_sum.py --top $(IR_TOP_REPORT) --bank $(IR_BANK_REPORT)

# Minimum spacing on M1 to M3 over each level's whole GDS, line ends and
# landing pads included: the sign-off deck drops those gaps and reads only
# some windows of a large die. Both levels always run.
SPACING_BANK_GDS ?= build/bank/final.gds
SPACING_TOP_GDS ?= build/top/final.gds
SPACING_OUT ?= $(BUILD)/spacing

.PHONY: spacing
spacing:
	@mkdir -p $(SPACING_OUT); status=0; \
	$(PYTHON_EXE) scripts/check_spacing.py --gds $(SPACING_BANK_GDS) --top lwaftr_bank \
	  --report $(SPACING_OUT)/lwaftr_bank.txt || status=1; \
	$(PYTHON_EXE) scripts/check_spacing.py --gds $(SPACING_TOP_GDS) --top lwaftr_top \
	  --report $(SPACING_OUT)/lwaftr_top.txt || status=1; \
	exit $$status
