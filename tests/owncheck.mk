# Own checks on real inputs and on damaged copies of them

# Each check must pass on the real input and fail on every damaged copy with
# the error that the damage should give, so that a check failing for some
# other reason (a crash, a missing tool) is not taken for a good result.
OWNCHECK_OUT ?= $(BUILD)/owncheck
OWNCHECK_BANK_ODB ?= build/bank/grt.odb
OWNCHECK_TOP_ODB ?= build/top/placed.odb
OWNCHECK_TOP_NETLIST ?= build/top/placed.v
OWNCHECK_MISSING = $(OWNCHECK_OUT)/missing
OWNCHECK_DAMAGE = OWNCHECK_OUT=$(OWNCHECK_OUT) OWNCHECK_BANK_ODB=$(OWNCHECK_BANK_ODB) \
  OWNCHECK_BANK_PLACED=$(OWNCHECK_BANK_PLACED) openroad -no_init -no_splash -threads 1 -exit tests/owncheck/damage.tcl
OWNCHECK_BANK_PLACED ?= build/bank/placed.odb
OWNCHECK_CASES = good si_shared si_swap clock_open access_bypass slvt ir_good ir_over ir_rail \
  flat_good flat_hold_ss grid_cut

owncheck-bad: owncheck-scan owncheck-access owncheck-targets owncheck-ir owncheck-flat owncheck-grid owncheck-pacing \
  owncheck-spacing
	@echo "owncheck: every check passed on its real input and failed on each damaged one"

owncheck-inputs:
	mkdir -p $(OWNCHECK_OUT)
	for case in $(OWNCHECK_CASES); do OWNCHECK_CASE=$$case $(OWNCHECK_DAMAGE) || exit 1; done
	sed '/^ lwaftr_bank u_bank3 /,/);$$/d' $(OWNCHECK_TOP_NETLIST) > $(OWNCHECK_OUT)/top_no_bank3.v

# scan flush
owncheck-scan: owncheck-inputs
	$(PYTHON) scripts/scan_flush.py --top lwaftr_bank --out $(OWNCHECK_OUT)/scan_good $(OWNCHECK_OUT)/bank_good.v
	! $(PYTHON) scripts/scan_flush.py --top lwaftr_bank --out $(OWNCHECK_OUT)/scan_si_shared \
	  $(OWNCHECK_OUT)/bank_si_shared.v > $(OWNCHECK_OUT)/scan_si_shared.log
	grep -H 'feeds 2 scan inputs' $(OWNCHECK_OUT)/scan_si_shared.log
	! $(PYTHON) scripts/scan_flush.py --top lwaftr_bank --out $(OWNCHECK_OUT)/scan_si_swap \
	  $(OWNCHECK_OUT)/bank_si_swap.v > $(OWNCHECK_OUT)/scan_si_swap.log
	grep -H 'scan flops are on no chain' $(OWNCHECK_OUT)/scan_si_swap.log
	! $(PYTHON) scripts/scan_flush.py --top lwaftr_bank --out $(OWNCHECK_OUT)/scan_clock_open \
	  $(OWNCHECK_OUT)/bank_clock_open.v > $(OWNCHECK_OUT)/scan_clock_open.log
	grep -H 'is x at cycle [0-9]*, after the flush' $(OWNCHECK_OUT)/scan_clock_open.log

# bank access latency
owncheck-access: owncheck-inputs
	$(PYTHON) scripts/check_targets.py --top $(OWNCHECK_TOP_NETLIST) --bank $(OWNCHECK_OUT)/bank_good.v \
	  > $(OWNCHECK_OUT)/access_good.log
	tail -n 1 $(OWNCHECK_OUT)/access_good.log
	! $(PYTHON) scripts/check_targets.py --top $(OWNCHECK_TOP_NETLIST) --bank $(OWNCHECK_OUT)/bank_access_bypass.v \
	  > $(OWNCHECK_OUT)/access_bypass.log
	grep -H '^FAIL access/u_bank0/up_req/up_res: 5 to 6 stages' $(OWNCHECK_OUT)/access_bypass.log
	! $(PYTHON) scripts/check_targets.py --top $(OWNCHECK_OUT)/top_no_bank3.v --bank $(OWNCHECK_OUT)/bank_good.v \
	  > $(OWNCHECK_OUT)/access_no_bank3.log
	grep -H '^FAIL access: cannot be measured: the top instantiates' $(OWNCHECK_OUT)/access_no_bank3.log

# Vt mix, utilization and channels
owncheck-targets: owncheck-inputs
	TARGETS_BANK_ODB=$(OWNCHECK_BANK_ODB) TARGETS_TOP_ODB=$(OWNCHECK_TOP_ODB) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/check_targets.tcl > $(OWNCHECK_OUT)/targets_good.log
	tail -n 1 $(OWNCHECK_OUT)/targets_good.log
	! TARGETS_BANK_ODB=$(OWNCHECK_OUT)/bank_slvt.odb TARGETS_TOP_ODB=$(OWNCHECK_TOP_ODB) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/check_targets.tcl > $(OWNCHECK_OUT)/targets_slvt.log
	grep -H '^FAIL slvt/lwaftr_bank' $(OWNCHECK_OUT)/targets_slvt.log
	! TARGETS_BANK_ODB=$(OWNCHECK_BANK_ODB) TARGETS_TOP_ODB=$(OWNCHECK_MISSING)/top.odb \
	  openroad -no_init -no_splash -threads 1 -exit scripts/check_targets.tcl > $(OWNCHECK_OUT)/targets_no_top.log
	grep -H '^FAIL channels: cannot read the database' $(OWNCHECK_OUT)/targets_no_top.log

# IR drop sum
owncheck-ir: owncheck-inputs
	$(PYTHON) scripts/ir_sum.py --top $(OWNCHECK_OUT)/ir_good_top.json --bank $(OWNCHECK_OUT)/ir_good_bank.json
	! $(PYTHON) scripts/ir_sum.py --top $(OWNCHECK_OUT)/ir_over_top.json --bank $(OWNCHECK_OUT)/ir_over_bank.json \
	  > $(OWNCHECK_OUT)/ir_over.log
	grep -H '^FAIL ir-sum/VDD: top 1.2 % + bank 2 % = 3.2 %' $(OWNCHECK_OUT)/ir_over.log
	! $(PYTHON) scripts/ir_sum.py --top $(OWNCHECK_OUT)/ir_rail_top.json --bank $(OWNCHECK_OUT)/ir_rail_bank.json \
	  > $(OWNCHECK_OUT)/ir_rail.log
	grep -H '^FAIL ir/lwaftr_bank: the ir check gives no drop/VSS' $(OWNCHECK_OUT)/ir_rail.log

# Flat timing: missing inputs, and sections in which only hold at SS fails
owncheck-flat: owncheck-inputs
	FLAT_DIR=$(OWNCHECK_OUT)/flat_good FLAT_STEP=summary \
	  sta -no_init -threads 1 -exit scripts/flat_timing.tcl > $(OWNCHECK_OUT)/flat_good.log 2>&1
	grep -H '^FLAT TIMING PASS' $(OWNCHECK_OUT)/flat_good.log
	! FLAT_DIR=$(OWNCHECK_OUT)/flat_hold_ss FLAT_STEP=summary \
	  sta -no_init -threads 1 -exit scripts/flat_timing.tcl > $(OWNCHECK_OUT)/flat_hold_ss.log 2>&1
	grep -H '^func  SS hold  worst     -3.0 ps' $(OWNCHECK_OUT)/flat_hold_ss.log
	grep -H '^FLAT TIMING FAIL: negative slack in 1 of 8 checks' $(OWNCHECK_OUT)/flat_hold_ss.log
	! FLAT_DIR=$(OWNCHECK_OUT)/flat FLAT_STEP=session FLAT_MODE=func FLAT_CORNER=SS \
	  FLAT_TOP_NETLIST=$(OWNCHECK_MISSING)/top.v FLAT_BANK_NETLIST=$(OWNCHECK_MISSING)/bank.v \
	  FLAT_TOP_SPEF=$(OWNCHECK_MISSING)/top.spef FLAT_BANK_SPEF=$(OWNCHECK_MISSING)/bank.spef \
	  sta -no_init -threads 1 -exit scripts/flat_timing.tcl > $(OWNCHECK_OUT)/flat_session.log 2>&1
	grep -H 'top netlist .* is missing or empty' $(OWNCHECK_OUT)/flat_session.log
	! FLAT_DIR=$(OWNCHECK_OUT)/flat FLAT_STEP=summary \
	  sta -no_init -threads 1 -exit scripts/flat_timing.tcl > $(OWNCHECK_OUT)/flat_summary.log 2>&1
	grep -H 'section of the func SS session .* is missing or empty' $(OWNCHECK_OUT)/flat_summary.log

# Supply grid of the placed bank, with one row's VDD rail cut from the straps
owncheck-grid: owncheck-inputs
	! CHECK_ODB=$(OWNCHECK_OUT)/bank_grid_cut.odb openroad -no_init -threads 6 -exit scripts/check_floorplan.tcl \
	  > $(OWNCHECK_OUT)/grid_cut.log 2>&1
	grep -H '^FAIL supply/VDD: check_power_grid stopped: PSM-0069' $(OWNCHECK_OUT)/grid_cut.log
	grep -H '^PASS supply/VSS' $(OWNCHECK_OUT)/grid_cut.log
	grep -H '^FLOORPLAN CHECK FAIL (1)' $(OWNCHECK_OUT)/grid_cut.log

# Metal spacing: small layouts with every gap at 18 nm, with an M3 line end
# 10 nm from a wire's side, and with a 12 nm notch on M2; and a missing file
owncheck-spacing:
	mkdir -p $(OWNCHECK_OUT)
	$(PYTHON_EXE) tests/owncheck/spacing_cases.py $(OWNCHECK_OUT)
	$(PYTHON_EXE) scripts/check_spacing.py --gds $(OWNCHECK_OUT)/spacing_good.gds --top top \
	  > $(OWNCHECK_OUT)/spacing_good.log
	grep -H '^SPACING CHECK PASS' $(OWNCHECK_OUT)/spacing_good.log
	! $(PYTHON_EXE) scripts/check_spacing.py --gds $(OWNCHECK_OUT)/spacing_end.gds --top top \
	  > $(OWNCHECK_OUT)/spacing_end.log
	grep -H '^FAIL spacing/M3: 1 gaps under 18 nm .* (0.209, 1.095) 10.0 nm' $(OWNCHECK_OUT)/spacing_end.log
	! $(PYTHON_EXE) scripts/check_spacing.py --gds $(OWNCHECK_OUT)/spacing_notch.gds --top top \
	  > $(OWNCHECK_OUT)/spacing_notch.log
	grep -H '^FAIL spacing/M2: 1 gaps under 18 nm .* 12.0 nm' $(OWNCHECK_OUT)/spacing_notch.log
	! $(PYTHON_EXE) scripts/check_spacing.py --gds $(OWNCHECK_MISSING)/top.gds --top top \
	  > $(OWNCHECK_OUT)/spacing_missing.log
	grep -H '^FAIL spacing: .* is missing or empty' $(OWNCHECK_OUT)/spacing_missing.log

# Held read swap in the merge. The bench stands in for the engine and starts
# two READs with opposite swaps. The engine's 32 cycles and the shortest safe
# spacing of 11 must pass, and 10 must fire the merge's assertion.
PACING_OUT = $(OWNCHECK_OUT)/pacing
PACING_FILES = rtl/lwaftr_pkg.sv rtl/lwaftr_h3_pkg.sv rtl/lwaftr_hash.sv rtl/lwaftr_ingress.sv \
  rtl/lwaftr_merge.sv tests/pacing/lwaftr_pacing_tb.sv

owncheck-pacing:
	mkdir -p $(PACING_OUT)
	verilator --binary --timing -Wno-fatal --top-module lwaftr_pacing_tb -Irtl -Mdir $(PACING_OUT)/obj \
	  -o lwaftr_pacing_tb $(PACING_FILES) > $(PACING_OUT)/build.log 2>&1
	for gap in 32 11; do \
	  $(PACING_OUT)/obj/lwaftr_pacing_tb +gap=$$gap > $(PACING_OUT)/gap$$gap.log 2>&1 || exit 1; \
	  ! grep -H 'Error' $(PACING_OUT)/gap$$gap.log || exit 1; \
	  grep -H '^PACING DONE' $(PACING_OUT)/gap$$gap.log || exit 1; \
	done
	! $(PACING_OUT)/obj/lwaftr_pacing_tb +gap=10 > $(PACING_OUT)/gap10.log 2>&1
	grep -H 'held read swap changed between T0 and T6 of a READ' $(PACING_OUT)/gap10.log

.PHONY: owncheck-bad owncheck-inputs owncheck-scan owncheck-access owncheck-targets owncheck-ir owncheck-flat
.PHONY: owncheck-grid owncheck-spacing
.PHONY: owncheck-pacing
