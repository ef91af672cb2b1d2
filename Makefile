SHELL := bash
.DELETE_ON_ERROR:
include flow/config.mk
export BUILD_DIR

RTL := design.json $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SETTINGS := flow/settings.tcl flow/open.tcl
SDC := constraints/pnce_func.sdc constraints/pnce_shift.sdc constraints/pnce_electrical.sdc
STAGE := scripts/run_stage.sh
HASH := scripts/hash_inputs.sh
OUT := $(BUILD_DIR)

.PHONY: pin-order check-pin-order check-pin-order-final latency formal formal-faults all synth floorplan pdn global_place place check-floorplan check-floorplan-faults \
  xcheck xcheck-fault power-sources check-power-sources early lock-design-bench ci signoff validate clean FORCE
all: place

# INPUT STAMPS
# A stamp is rewritten only when the hashes of its inputs change, so a stage is
# redone on content and not on dates.
$(OUT)/inputs/%.sha: FORCE
	@$(HASH) $@ $(STAMP_$*)

# SYNTHESIS
STAMP_synth := $(RTL) flow/synth.tcl flow/register_names.py flow/abc.script flow/synth_report.tcl $(SETTINGS) $(SDC)
$(OUT)/1_synth.v: $(OUT)/inputs/synth.sha
	$(STAGE) 1_synth $(YOSYS) -c flow/synth.tcl
	$(STAGE) 1_synth_report $(OPENROAD) flow/synth_report.tcl
	@cat $(OUT)/reports/synth_summary.txt
synth: $(OUT)/1_synth.v

# FLOORPLAN
STAMP_floorplan := $(OUT)/1_synth.v flow/floorplan.tcl flow/spares.tcl flow/scan.tcl $(SETTINGS) $(SDC)
$(OUT)/inputs/floorplan.sha: $(OUT)/1_synth.v
$(OUT)/2_floorplan.odb: $(OUT)/inputs/floorplan.sha
	$(STAGE) 2_floorplan $(OPENROAD) flow/floorplan.tcl
	@cat $(OUT)/reports/floorplan.txt
floorplan: $(OUT)/2_floorplan.odb

# POWER GRID
STAMP_pdn := $(OUT)/2_floorplan.odb flow/pdn.tcl $(SETTINGS)
$(OUT)/inputs/pdn.sha: $(OUT)/2_floorplan.odb
$(OUT)/3_pdn.odb: $(OUT)/inputs/pdn.sha
	$(STAGE) 3_pdn $(OPENROAD) flow/pdn.tcl
pdn: $(OUT)/3_pdn.odb

# GLOBAL PLACEMENT AND SCAN
STAMP_global_place := $(OUT)/3_pdn.odb flow/global_place.tcl flow/scan.tcl flow/ties.tcl flow/parasitics.tcl $(SETTINGS) $(SDC)
$(OUT)/inputs/global_place.sha: $(OUT)/3_pdn.odb
$(OUT)/4_1_global_place.odb: $(OUT)/inputs/global_place.sha
	$(STAGE) 4_1_global_place $(OPENROAD) flow/global_place.tcl
global_place: $(OUT)/4_1_global_place.odb

# PLACEMENT
STAMP_place := $(OUT)/4_1_global_place.odb flow/place.tcl flow/clone.tcl flow/path_classes.tcl flow/parasitics.tcl rtl/pnce_pkg.sv $(SETTINGS) $(SDC)
$(OUT)/inputs/place.sha: $(OUT)/4_1_global_place.odb
$(OUT)/4_place.odb: $(OUT)/inputs/place.sha
	$(STAGE) 4_place $(OPENROAD) flow/place.tcl
	@cat $(OUT)/reports/place_timing.txt
place: $(OUT)/4_place.odb

# FLOORPLAN AND SCAN CHECK
# The keep-outs hold only once cells are legalized, so the check reads the
# detailed placement.
PLACED_DB ?= $(OUT)/4_place.odb
check-floorplan: $(OUT)/2_floorplan.odb $(PLACED_DB)
	FLOORPLAN_DB=$(OUT)/2_floorplan.odb PLACED_DB=$(PLACED_DB) \
	  $(OPENROAD) scripts/check_floorplan.tcl | grep -E '^(ok|FAIL|FLOORPLAN)'; exit $${PIPESTATUS[0]}

# Every damaged copy of the placed database must fail the check with its own message.
FAULTS := rotated_macro moved_pin cut_chain plain_flop topmetal2 signal_topmetal2 \
  clocked_spare unchained_flop missing_spare_group open_spare_input
check-floorplan-faults: $(OUT)/2_floorplan.odb $(PLACED_DB)
	@mkdir -p $(TEST_DIR)/faults
	for fault in $(FAULTS); do \
	  FAULT=$$fault PLACED_DB=$(PLACED_DB) FAULT_DB=$(TEST_DIR)/faults/$$fault.odb \
	    $(OPENROAD) tests/cases/floorplan_faults.tcl > $(TEST_DIR)/faults/$$fault.make.log 2>&1 || exit 1; \
	  if FLOORPLAN_DB=$(OUT)/2_floorplan.odb PLACED_DB=$(TEST_DIR)/faults/$$fault.odb \
	      $(OPENROAD) scripts/check_floorplan.tcl > $(TEST_DIR)/faults/$$fault.log 2>&1; then \
	    echo "check passed a database with fault $$fault"; exit 1; fi; \
	  expected=$$(sed -n "s/^# $$fault: //p" tests/cases/floorplan_faults.tcl); \
	  grep -qF -- "$$expected" $(TEST_DIR)/faults/$$fault.log || { echo "fault $$fault failed without '$$expected'"; exit 1; }; \
	  echo "fault $$fault caught: $$expected"; \
	done

# X CHECK
# Icarus does not read every SystemVerilog construct of the RTL, so it runs on
# the design as Yosys elaborates it. Processes become flops and multiplexers
# there, which pass an unknown select on at least as far as the RTL would.
$(TEST_DIR)/xcheck_rtl.v: $(RTL) scripts/elaborate_rtl.tcl flow/settings.tcl
	@mkdir -p $(@D)
	ELABORATED=$@ $(YOSYS) -q -c scripts/elaborate_rtl.tcl
XCHECK_SOURCES := $(TEST_DIR)/xcheck_rtl.v tb/xcheck_tb.sv
XCHECK_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(foreach size,32 48 16,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x$(size)_c2_bm_bist.v) \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$(TEST_DIR)/xcheck.vvp: $(XCHECK_SOURCES)
	@mkdir -p $(@D)
	$(IVERILOG) -g2012 -gno-assertions -gno-specify -DFUNCTIONAL -o $@ -s xcheck_tb $(XCHECK_SOURCES) $(XCHECK_MODELS)
xcheck: $(TEST_DIR)/xcheck.vvp
	vvp -n $< | tee $(TEST_DIR)/xcheck.log | tail -n 5; grep -q '^XCHECK PASS' $(TEST_DIR)/xcheck.log
# Without a reset every control output stays unknown, which the check must report.
xcheck-fault: $(TEST_DIR)/xcheck.vvp
	vvp -n $< +skip_reset > $(TEST_DIR)/xcheck_fault.log; \
	  if grep -q '^XCHECK PASS' $(TEST_DIR)/xcheck_fault.log; then echo "x check passed without reset"; exit 1; fi; \
	  grep -q '^XCHECK FAIL' $(TEST_DIR)/xcheck_fault.log && echo "x check caught the missing reset"

# POWER FEED POINTS
power-sources: $(OUT)/3_pdn.odb
	PDN_DB=$< POWER_TOML=signoff/pnce.power.toml $(OPENROAD) scripts/power_sources.tcl
# PIN ORDER
# The committed list is what the owners of the FFT, the demapper and the chip buses read.
pin-order: $(OUT)/4_place.odb
	PIN_DB=$< PIN_ORDER=doc/pin_order.txt $(OPENROAD) scripts/pin_order.tcl
check-pin-order: $(OUT)/4_place.odb
	@mkdir -p $(TEST_DIR)
	PIN_DB=$< PIN_ORDER=$(TEST_DIR)/pin_order.txt $(OPENROAD) scripts/pin_order.tcl
	diff -q doc/pin_order.txt $(TEST_DIR)/pin_order.txt || \
	  { echo "doc/pin_order.txt is stale: run make pin-order"; exit 1; }
# The same list read from the final routed database, which the hand-off views come from.
check-pin-order-final: $(OUT)/8_final.odb
	@mkdir -p $(TEST_DIR)
	PIN_DB=$< PIN_ORDER=$(TEST_DIR)/pin_order_final.txt $(OPENROAD) scripts/pin_order.tcl
	diff -q doc/pin_order.txt $(TEST_DIR)/pin_order_final.txt || \
	  { echo "doc/pin_order.txt differs from the final layout's pins"; exit 1; }

check-power-sources: $(OUT)/3_pdn.odb
	@mkdir -p $(TEST_DIR)
	PDN_DB=$< POWER_TOML=$(TEST_DIR)/pnce.power.toml $(OPENROAD) scripts/power_sources.tcl
	diff -q signoff/pnce.power.toml $(TEST_DIR)/pnce.power.toml || \
	  { echo "signoff/pnce.power.toml does not match the grid: run make power-sources"; exit 1; }

# SIGN-OFF
validate:
	$(SIGNOFF) validate signoff/pnce.toml
lock-design-bench:
	$(SIGNOFF) run signoff/pnce.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/lock_design_bench
early: $(OUT)/4_place.odb
	$(SIGNOFF) run signoff/pnce.toml --early $(OUT)/4_place.odb -j $(THREADS) --out build/signoff/early

ci: validate lock-design-bench place check-power-sources check-pin-order early check-floorplan check-floorplan-faults xcheck xcheck-fault

# WRITE-BACK LATENCY
# Tone read to channel write-back in 22 cycles, on the RTL with the kit's models.
latency:
	BUILD=$(CURDIR)/$(TEST_DIR)/latency tb/unit/run_latency.sh

# CLOCK GATE PROOFS
formal:
	tb/formal/run_formal.sh
formal-faults:
	tb/formal/run_formal.sh --faults

-include flow/backend.mk
# The command and each of the project's own checks run whatever the command
# says, so that one call reports every miss.
SIGNOFF_CHECKS := check-floorplan check-pin-order check-pin-order-final xcheck latency backend-checks
signoff: place $(BACKEND_VIEWS)
	@status=0; \
	$(SIGNOFF) run signoff/pnce.toml -j $(THREADS) --out build/signoff/pnce || status=1; \
	$(MAKE) -k $(SIGNOFF_CHECKS) || status=1; \
	exit $$status

clean:
	rm -rf $(OUT) $(TEST_DIR)/faults $(TEST_DIR)/xcheck*

FORCE:
