# Back-end stages and checks, included by the Makefile. The stages run on four
# threads so that their results repeat exactly.
BACKEND_OPENROAD := openroad -no_init -threads 4 -exit
BACKEND_SETTINGS := $(SETTINGS) flow/parasitics.tcl constraints/pnce_func.sdc constraints/pnce_electrical.sdc

.PHONY: cts groute route eco final views update-views layout-picture worst-paths check-clock check-fanout scan-shift backend-checks backend-check-faults

# STAGE ORDER
# Each stage's input stamp waits for the stage before, so that make signoff
# builds the chain from a clean checkout.
$(OUT)/inputs/cts.sha: $(OUT)/4_place.odb
$(OUT)/inputs/groute.sha: $(OUT)/5_cts.odb
$(OUT)/inputs/route.sha: $(OUT)/6_groute.odb
$(OUT)/inputs/eco.sha: $(OUT)/7_route.odb
$(OUT)/inputs/final.sha: $(OUT)/7_eco.odb

# CLOCK TREE
STAMP_cts := $(OUT)/4_place.odb flow/cts.tcl $(BACKEND_SETTINGS)
$(OUT)/5_cts.odb: $(OUT)/inputs/cts.sha
	$(STAGE) 5_cts $(BACKEND_OPENROAD) flow/cts.tcl
	@cat $(OUT)/reports/cts_slack.txt
cts: $(OUT)/5_cts.odb

# ROUTING
STAMP_groute := $(OUT)/5_cts.odb flow/route.tcl $(BACKEND_SETTINGS)
$(OUT)/6_groute.odb: $(OUT)/inputs/groute.sha
	ROUTE_STAGE=global $(STAGE) 6_groute $(BACKEND_OPENROAD) flow/route.tcl
	@cat $(OUT)/reports/groute_timing.txt
groute: $(OUT)/6_groute.odb

STAMP_route := $(OUT)/6_groute.odb flow/route.tcl $(BACKEND_SETTINGS)
$(OUT)/7_route.odb: $(OUT)/inputs/route.sha
	ROUTE_STAGE=detail $(STAGE) 7_route $(BACKEND_OPENROAD) flow/route.tcl
	@cat $(OUT)/reports/route_summary.txt
route: $(OUT)/7_route.odb

# ECO
STAMP_eco := $(OUT)/7_route.odb flow/eco.tcl flow/extract.tcl $(BACKEND_SETTINGS)
$(OUT)/7_eco.odb: $(OUT)/inputs/eco.sha
	$(STAGE) 7_eco $(BACKEND_OPENROAD) flow/eco.tcl
	@cat $(OUT)/reports/eco_summary.txt
eco: $(OUT)/7_eco.odb

# FINAL VIEWS
STAMP_final := $(OUT)/7_eco.odb flow/finish.tcl flow/extract.tcl flow/stream_gds.py $(SETTINGS)
$(OUT)/8_final.odb: $(OUT)/inputs/final.sha
	FINISH_STEP=final $(STAGE) 8_final $(BACKEND_OPENROAD) flow/finish.tcl
final: $(OUT)/8_final.odb

$(OUT)/8_final_%.sdc: $(OUT)/8_final.odb constraints/pnce_%.sdc constraints/pnce_electrical.sdc
	FINISH_STEP=sdc MODE=$* $(STAGE) 8_sdc_$* $(BACKEND_OPENROAD) flow/finish.tcl
	@cat $(OUT)/reports/final_timing_$*.txt

$(OUT)/pnce_%.lib: $(OUT)/8_final.odb $(BACKEND_SETTINGS)
	FINISH_STEP=model CORNER=$* $(STAGE) 8_model_$* $(BACKEND_OPENROAD) flow/finish.tcl

BACKEND_VIEWS := $(OUT)/8_final.odb $(OUT)/8_final_func.sdc $(OUT)/8_final_shift.sdc \
  $(OUT)/pnce_slow.lib $(OUT)/pnce_fast.lib
views: $(BACKEND_VIEWS)

# LAYOUT PICTURE
# The routed layout with the kit's layer colours, for runs/.
layout-picture: $(OUT)/8_final.odb
	$(PYTHON_EXE) scripts/layout_picture.py $(OUT)/final.gds \
	  $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp $(OUT)/layout.png 1600

# COMMITTED VIEWS
# The abstract and the timing models that chip integration reads are committed
# in views/, copied by this target from the run that the README names; sign-off's rebuilt
# check holds them to the ones that each run builds.
COMMITTED_VIEWS := pnce.lef pnce_slow.lib pnce_fast.lib
update-views: $(BACKEND_VIEWS)
	@mkdir -p views
	for view in $(COMMITTED_VIEWS); do cp $(OUT)/$$view views/$$view; done

# CHECKS
# Clock latency, skew, boundary window and clock-path slew, at each corner and mode.
check-clock: $(OUT)/8_final.odb
	@status=0; for mode in func shift; do for corner in slow fast; do \
	  CHECK_CORNER=$$corner CHECK_DB=$(OUT)/8_final.odb CHECK_SDC=constraints/pnce_$$mode.sdc \
	    CHECK_SPEF=$(OUT)/8_final_$$corner.spef $(BACKEND_OPENROAD) scripts/check_clock.tcl \
	    > $(OUT)/logs/check_clock_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(core_clk|reg_clk|FAIL|PASS|no set)' $(OUT)/logs/check_clock_$${mode}_$$corner.log; \
	done; done; exit $$status

check-fanout: $(OUT)/8_final.odb
	FANOUT_DB=$(OUT)/8_final.odb $(BACKEND_OPENROAD) scripts/check_fanout.tcl > $(OUT)/logs/check_fanout.log 2>&1; \
	  status=$$?; grep -E '^(u_|[0-9]+ registers|FAIL|PASS)' $(OUT)/logs/check_fanout.log; exit $$status

# WORST PATHS
# The worst setup (slow) and hold (fast) path of each path class in each mode,
# on the final database with sign-off's own extraction, after make signoff.
SIGNOFF_SPEF_slow := build/signoff/pnce/parasitics/slow_1p08V_125C.spef
SIGNOFF_SPEF_fast := build/signoff/pnce/parasitics/fast_1p32V_m40C.spef
worst-paths: $(OUT)/8_final.odb
	@status=0; for mode in func shift; do for corner in slow fast; do \
	  spef=$(SIGNOFF_SPEF_slow); [ $$corner = fast ] && spef=$(SIGNOFF_SPEF_fast); \
	  WP_CORNER=$$corner WP_MODE=$$mode WP_DB=$(OUT)/8_final.odb WP_SPEF=$$spef \
	    WP_OUT=$(OUT)/reports/worst_paths_$${mode}_$$corner.txt $(BACKEND_OPENROAD) scripts/worst_paths.tcl \
	    > $(OUT)/logs/worst_paths_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(FAIL|PASS)' $(OUT)/logs/worst_paths_$${mode}_$$corner.log || { echo "FAIL worst_paths $$mode $$corner: no verdict"; status=1; }; \
	done; done; exit $$status

# POWER RECORD
# After make signoff: sign-off's power split by class, unit and clock level, and
# the clock gates' duties and the hold multiplexers on the workload.
SIGNOFF_DIR := build/signoff/pnce
POWER_DIR := $(OUT)/reports/power
TYPICAL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
power-record: $(OUT)/8_final.odb
	@mkdir -p $(POWER_DIR)
	BREAKDOWN_SIGNOFF=$(SIGNOFF_DIR) BREAKDOWN_BASE=$(OUT) BREAKDOWN_OUT=$(POWER_DIR) \
	  $(BACKEND_OPENROAD) scripts/power_breakdown.tcl > $(OUT)/logs/power_breakdown.log 2>&1 || \
	  { tail -n 5 $(OUT)/logs/power_breakdown.log; exit 1; }
	python3 scripts/enable_groups.py --netlist $(OUT)/8_final.v --liberty $(TYPICAL_LIB) \
	  $(foreach lib,$(wildcard $(SIGNOFF_DIR)/power/macro*.lib),--macro-liberty $(lib)) \
	  --activity $(SIGNOFF_DIR)/activity/activity.tcl --power $(SIGNOFF_DIR)/power/instances.tsv \
	  --period 7.272 --out $(POWER_DIR)/enable_groups

scan-shift: $(OUT)/8_final.odb
	scripts/run_scan_shift.sh $(OUT)/8_final.v $(OUT)/scan_shift

backend-checks: check-clock check-fanout scan-shift

BACKEND_FINAL := $(BACKEND_VIEWS) backend-checks

# CHECK FAULTS
# Each check must fail on a damaged input, with its own message.
FAULT_DIR := $(TEST_DIR)/backend_faults
backend-check-faults: $(OUT)/8_final.odb
	@mkdir -p $(FAULT_DIR)
	@set -e; for fault in late_register merged_copies; do \
	  FAULT=$$fault FINAL_DB=$(OUT)/8_final.odb FAULT_DB=$(FAULT_DIR)/$$fault.odb \
	    $(BACKEND_OPENROAD) tests/cases/backend_faults.tcl > $(FAULT_DIR)/$$fault.make.log 2>&1; \
	done
	@if CHECK_CORNER=slow CHECK_DB=$(FAULT_DIR)/late_register.odb \
	    $(BACKEND_OPENROAD) scripts/check_clock.tcl > $(FAULT_DIR)/late_register.log 2>&1; then \
	  echo "clock check passed a register behind twenty delay cells"; exit 1; fi
	@grep -q 'FAIL check_clock: core_clk insertion' $(FAULT_DIR)/late_register.log
	@echo "fault late_register caught: $$(grep -m1 'FAIL check_clock' $(FAULT_DIR)/late_register.log)"
	@if CHECK_CORNER=slow CHECK_DB=$(OUT)/8_final.odb CHECK_SPEF=$(OUT)/8_final_slow.spef \
	    CHECK_SDC=tests/cases/clock_slew_limit.sdc \
	    $(BACKEND_OPENROAD) scripts/check_clock.tcl > $(FAULT_DIR)/tight_clock_slew.log 2>&1; then \
	  echo "clock check passed a 10 ps clock slew limit"; exit 1; fi
	@grep -q 'FAIL check_clock: core_clk slew .* over 0.01' $(FAULT_DIR)/tight_clock_slew.log
	@echo "fault tight_clock_slew caught: $$(grep -m1 'FAIL check_clock' $(FAULT_DIR)/tight_clock_slew.log)"
	@printf 'source constraints/pnce_func.sdc\nset_case_analysis 0 [get_ports reg_clk]\n' > $(FAULT_DIR)/stopped_clock.sdc
	@if CHECK_CORNER=slow CHECK_DB=$(OUT)/8_final.odb CHECK_SPEF=$(OUT)/8_final_slow.spef \
	    CHECK_SDC=$(FAULT_DIR)/stopped_clock.sdc \
	    $(BACKEND_OPENROAD) scripts/check_clock.tcl > $(FAULT_DIR)/stopped_clock.log 2>&1; then \
	  echo "clock check passed a clock tree without slew figures"; exit 1; fi
	@grep -q 'FAIL check_clock: reg_clk slew not read at' $(FAULT_DIR)/stopped_clock.log
	@echo "fault stopped_clock caught: $$(grep -m1 'FAIL check_clock' $(FAULT_DIR)/stopped_clock.log)"
	@if FANOUT_DB=$(FAULT_DIR)/merged_copies.odb \
	    $(BACKEND_OPENROAD) scripts/check_fanout.tcl > $(FAULT_DIR)/merged_copies.log 2>&1; then \
	  echo "fanout check passed merged broadcast copies"; exit 1; fi
	@grep -q 'FAIL check_fanout: .* leaf pins' $(FAULT_DIR)/merged_copies.log
	@echo "fault merged_copies caught: $$(grep -m1 'FAIL check_fanout' $(FAULT_DIR)/merged_copies.log)"
	@awk '/\.SCD\(/ && ++count == 400 { sub(/\.SCD\([^)]*\)/, ".SCD(1'"'"'b0)") } { print }' \
	  $(OUT)/8_final.v > $(FAULT_DIR)/cut_chain.v
	@if scripts/run_scan_shift.sh $(FAULT_DIR)/cut_chain.v $(FAULT_DIR)/cut_chain > $(FAULT_DIR)/cut_chain.log 2>&1; then \
	  echo "scan shift passed a cut chain"; exit 1; fi
	@grep -q 'SCAN FAIL' $(FAULT_DIR)/cut_chain.log
	@echo "fault cut_chain caught: $$(grep -m1 'SCAN FAIL' $(FAULT_DIR)/cut_chain.log)"
