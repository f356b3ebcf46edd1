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
