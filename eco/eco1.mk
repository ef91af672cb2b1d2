# ECO 1 on release 1.1's routed database, included by the Makefile. The patched
# copy of the sources lives in build/eco1/src and the ECO's database and views in
# build/eco1. Every stage runs on four threads, so that its results repeat.
ECO := build/eco1
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch eco/cases.patch
ECO_OPENROAD := openroad -no_init -threads 4 -exit
ECO_STAGE := BUILD_DIR=$(ECO) $(STAGE)

.PHONY: eco1-source eco1 eco1-views eco1-checks eco1-check-clock eco1-check-fanout eco1-scan-shift \
  eco1-pin-order eco1-floorplan eco1-xcheck eco1-latency eco1-lock-design-bench eco1-signoff

# PATCHED COPY
# The committed tree is copied without build/ and .git, and the patches are
# applied to the copy. design.json beside it names the copy's files from the
# project's root.
ECO_COPIED := $(shell git ls-files 2>/dev/null | grep -v '^eco/' || find . -path ./build -prune -o -path ./.git -prune -o -type f -print | sed 's|^\./||' | grep -v '^eco/')
STAMP_eco1_source := $(ECO_PATCHES) eco/design_json.py $(filter-out runs/% README.md,$(ECO_COPIED))
$(ECO)/design.json: $(ECO)/inputs/eco1_source.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	@tar -cf - $(filter-out runs/% README.md,$(ECO_COPIED)) | tar -xf - -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 eco/design_json.py $(ECO_SRC) $@
eco1-source: $(ECO)/design.json

$(ECO)/inputs/%.sha: FORCE
	@$(HASH) $@ $(STAMP_$*)

# SYNTHESIS
# The frozen synthesis script and settings, on the patched copy.
STAMP_eco1_synth := $(ECO)/design.json $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')) \
  flow/synth.tcl flow/register_names.py flow/abc.script $(SETTINGS) $(SDC)
$(ECO)/inputs/eco1_synth.sha: $(ECO)/design.json
$(ECO)/1_synth.v: $(ECO)/inputs/eco1_synth.sha
	DESIGN_JSON=$(ECO)/design.json $(ECO_STAGE) eco1_synth $(YOSYS) -c flow/synth.tcl
	$(ECO_STAGE) eco1_synth_report $(OPENROAD) flow/synth_report.tcl
	@cat $(ECO)/reports/synth_summary.txt

# PATCH CONES
# The changed registers are the new common phase error registers and the read
# data register, whose multiplexer gained two addresses.
ECO_ADDED := u_regs.cpe_*
ECO_CHANGED := u_regs.core_rdata*
ECO_JSON_LIBS := $(foreach lib,$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach size,32 48 16,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x$(size)_c2_bm_bist_slow_1p08V_125C.lib),read_liberty -lib $(lib);)
STAMP_eco1_cones := $(ECO)/1_synth.v $(OUT)/1_synth.v eco/cones.py
$(ECO)/inputs/eco1_cones.sha: $(ECO)/1_synth.v $(OUT)/1_synth.v
$(ECO)/patch_data.tcl: $(ECO)/inputs/eco1_cones.sha
	@mkdir -p $(ECO)/reports
	$(YOSYS) -q -p "$(ECO_JSON_LIBS) read_verilog $(ECO)/1_synth.v; write_json $(ECO)/synth_new.json"
	$(YOSYS) -q -p "$(ECO_JSON_LIBS) read_verilog $(OUT)/1_synth.v; write_json $(ECO)/synth_release.json"
	python3 eco/cones.py $(ECO)/synth_new.json $(ECO)/synth_release.json '$(ECO_CHANGED)' '$(ECO_ADDED)' $@ | tee $(ECO)/reports/eco_cones.txt

# PATCH, SCAN, CLOCK AND FUNCTIONAL REPAIR
STAMP_eco1_patch := $(ECO)/patch_data.tcl $(OUT)/8_final.odb \
  eco/patch.tcl eco/common.tcl flow/scan.tcl $(BACKEND_SETTINGS)
$(ECO)/inputs/eco1_patch.sha: $(ECO)/patch_data.tcl $(OUT)/8_final.odb
$(ECO)/eco_2_func.odb: $(ECO)/inputs/eco1_patch.sha
	ECO_START=$(OUT)/8_final.odb $(ECO_STAGE) eco1_patch $(ECO_OPENROAD) eco/patch.tcl
	@grep -v '^removed\|^clock' $(ECO)/reports/eco_patch.txt

# SHIFT-MODE REPAIR
STAMP_eco1_shift := $(ECO)/eco_2_func.odb eco/shift.tcl eco/common.tcl constraints/pnce_shift.sdc $(BACKEND_SETTINGS)
$(ECO)/inputs/eco1_shift.sha: $(ECO)/eco_2_func.odb
$(ECO)/eco_3_shift.odb: $(ECO)/inputs/eco1_shift.sha
	$(ECO_STAGE) eco1_shift $(ECO_OPENROAD) eco/shift.tcl
	@cat $(ECO)/reports/eco_shift.txt

# ROUTING
STAMP_eco1_route := $(ECO)/eco_3_shift.odb eco/route.tcl eco/common.tcl $(SETTINGS)
$(ECO)/inputs/eco1_route.sha: $(ECO)/eco_3_shift.odb
$(ECO)/eco_5_route.odb: $(ECO)/inputs/eco1_route.sha
	$(ECO_STAGE) eco1_route $(ECO_OPENROAD) eco/route.tcl
	@cat $(ECO)/reports/eco_route.txt

# LAST VIOLATIONS
# A repair on the routed database with its own extraction, passed on unchanged
# when nothing fails.
STAMP_eco1_fix := $(ECO)/eco_5_route.odb eco/fix.tcl eco/common.tcl flow/extract.tcl $(BACKEND_SETTINGS)
$(ECO)/inputs/eco1_fix.sha: $(ECO)/eco_5_route.odb
$(ECO)/7_eco.odb: $(ECO)/inputs/eco1_fix.sha
	$(ECO_STAGE) eco1_fix $(ECO_OPENROAD) eco/fix.tcl
	@cat $(ECO)/reports/eco_fix.txt

# FINAL VIEWS
# The release's finishing script, on the ECO's build folder.
STAMP_eco1_final := $(ECO)/7_eco.odb flow/finish.tcl flow/extract.tcl flow/stream_gds.py $(SETTINGS)
$(ECO)/inputs/eco1_final.sha: $(ECO)/7_eco.odb
$(ECO)/8_final.odb: $(ECO)/inputs/eco1_final.sha
	FINISH_STEP=final $(ECO_STAGE) eco1_final $(ECO_OPENROAD) flow/finish.tcl

$(ECO)/8_final_%.sdc: $(ECO)/8_final.odb constraints/pnce_%.sdc constraints/pnce_electrical.sdc
	FINISH_STEP=sdc MODE=$* $(ECO_STAGE) eco1_sdc_$* $(ECO_OPENROAD) flow/finish.tcl
	@cat $(ECO)/reports/final_timing_$*.txt

$(ECO)/pnce_%.lib: $(ECO)/8_final.odb $(BACKEND_SETTINGS)
	FINISH_STEP=model CORNER=$* $(ECO_STAGE) eco1_model_$* $(ECO_OPENROAD) flow/finish.tcl

ECO_VIEWS := $(ECO)/8_final.odb $(ECO)/8_final_func.sdc $(ECO)/8_final_shift.sdc $(ECO)/pnce_slow.lib $(ECO)/pnce_fast.lib
eco1: $(ECO_VIEWS)

# The committed views of release 1.2 stand beside release 1.1's.
update-eco1-views: $(ECO_VIEWS)
	@mkdir -p views/eco1
	for view in $(COMMITTED_VIEWS); do cp $(ECO)/$$view views/eco1/$$view; done

# CHECKS
eco1-check-clock: $(ECO)/8_final.odb
	@status=0; for mode in func shift; do for corner in slow fast; do \
	  CHECK_CORNER=$$corner CHECK_DB=$(ECO)/8_final.odb CHECK_SDC=constraints/pnce_$$mode.sdc \
	    CHECK_SPEF=$(ECO)/8_final_$$corner.spef $(BACKEND_OPENROAD) scripts/check_clock.tcl \
	    > $(ECO)/logs/check_clock_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(core_clk|reg_clk|FAIL|PASS|no set)' $(ECO)/logs/check_clock_$${mode}_$$corner.log; \
	done; done; exit $$status

eco1-check-fanout: $(ECO)/8_final.odb
	FANOUT_DB=$(ECO)/8_final.odb $(BACKEND_OPENROAD) scripts/check_fanout.tcl > $(ECO)/logs/check_fanout.log 2>&1; \
	  status=$$?; grep -E '^(u_|[0-9]+ registers|FAIL|PASS)' $(ECO)/logs/check_fanout.log; exit $$status

eco1-scan-shift: $(ECO)/8_final.odb
	scripts/run_scan_shift.sh $(ECO)/8_final.v $(ECO)/scan_shift

eco1-pin-order: $(ECO)/8_final.odb
	@mkdir -p $(ECO)/flowtest
	PIN_DB=$< PIN_ORDER=$(ECO)/flowtest/pin_order_final.txt $(OPENROAD) scripts/pin_order.tcl
	diff -q doc/pin_order.txt $(ECO)/flowtest/pin_order_final.txt || \
	  { echo "doc/pin_order.txt differs from the ECO layout's pins"; exit 1; }

eco1-floorplan: $(OUT)/2_floorplan.odb $(ECO)/8_final.odb
	FLOORPLAN_DB=$(OUT)/2_floorplan.odb PLACED_DB=$(ECO)/8_final.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl | grep -E '^(ok|FAIL|FLOORPLAN)'; exit $${PIPESTATUS[0]}

# The X check and the write-back latency run in the patched copy, on its RTL.
eco1-xcheck: $(ECO)/design.json
	$(MAKE) -C $(ECO_SRC) xcheck
eco1-latency: $(ECO)/design.json
	$(MAKE) -C $(ECO_SRC) latency

ECO_CHECKS := eco1-floorplan eco1-pin-order eco1-xcheck eco1-latency eco1-check-clock eco1-check-fanout eco1-scan-shift
eco1-checks: $(ECO_CHECKS)

# SIGN-OFF
eco1-lock-design-bench: $(ECO)/design.json
	$(SIGNOFF) run signoff/pnce_eco1.toml --only lock,design,bench -j $(THREADS) --out build/signoff/eco1_lock_design_bench
eco1-signoff: $(ECO_VIEWS)
	$(SIGNOFF) run signoff/pnce_eco1.toml -j $(THREADS) --out build/signoff/pnce_eco1
