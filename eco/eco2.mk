# ECO 2 on release 2.0's final database, included by the Makefile. The patched
# copy of the sources lives in build/eco2/src and the ECO's database and views in
# build/eco2.
ECO := build/eco2
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_OPENROAD := openroad -no_init -threads 4 -exit
ECO_STAGE := BUILD_DIR=$(ECO) $(STAGE)

.PHONY: eco2-worst-paths eco2-floorplan-fault eco2-source eco2-synth eco2-lock-design-bench eco2 update-eco2-views eco2-check-clock eco2-check-fanout eco2-scan-shift eco2-pin-order eco2-floorplan eco2-xcheck eco2-latency eco2-checks eco2-signoff

# PATCHED COPY
# The committed tree without build/, eco/, runs/ and views/, with the patches
# applied. design.json beside it names the copy's files from the project's root.
STAMP_eco2_source := $(ECO_PATCHES) eco/source.py $(filter-out runs/% views/% eco/% README.md,$(shell git ls-files 2>/dev/null || find . -path ./build -prune -o -path ./.git -prune -o -type f -print | sed 's|^\./||'))
$(ECO)/design.json: $(ECO)/inputs/eco2_source.sha
	python3 eco/source.py $(ECO_SRC) $@ $(ECO_PATCHES)
eco2-source: $(ECO)/design.json

$(ECO)/inputs/%.sha: FORCE
	@$(HASH) $@ $(STAMP_$*)

eco2-lock-design-bench: $(ECO)/design.json
	$(SIGNOFF) run signoff/pnce_eco2.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/eco2_lock_design_bench

# SYNTHESIS
# The frozen synthesis script and settings, on the patched copy. Its netlist is
# the reference that the patch is written from and that equiv compares with.
STAMP_eco2_synth := $(ECO)/design.json $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')) \
  flow/synth.tcl flow/register_names.py flow/abc.script $(SETTINGS) $(SDC)
$(ECO)/inputs/eco2_synth.sha: $(ECO)/design.json
$(ECO)/1_synth.v: $(ECO)/inputs/eco2_synth.sha
	DESIGN_JSON=$(ECO)/design.json $(ECO_STAGE) eco2_synth $(YOSYS) -c flow/synth.tcl
	$(ECO_STAGE) eco2_synth_report $(OPENROAD) flow/synth_report.tcl
	@cat $(ECO)/reports/synth_summary.txt
eco2-synth: $(ECO)/1_synth.v

# TAP NETS
# The nets that equal the STATUS write and read decodes, found by evaluating
# release 2.0's final netlist.
SLOW_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STAMP_eco2_taps := $(OUT)/8_final.v eco/find_taps.py
$(ECO)/inputs/eco2_taps.sha: $(OUT)/8_final.v
$(ECO)/eco_taps.tcl: $(ECO)/inputs/eco2_taps.sha
	@mkdir -p $(ECO)/reports
	python3 eco/find_taps.py $(OUT)/8_final.v $(SLOW_LIB) $@ | tee $(ECO)/reports/eco_taps.txt

# PATCH
# Spares taken, pins moved off the tie nets, and the wires of nets that lost a
# pin trimmed back to the pins that stay.
ECO_TOP_LAYER := Metal3
STAMP_eco2_patch := $(OUT)/8_final.odb $(ECO)/eco_taps.tcl eco/patch.tcl eco/wires.tcl flow/scan.tcl $(SETTINGS)
$(ECO)/inputs/eco2_patch.sha: $(OUT)/8_final.odb $(ECO)/eco_taps.tcl
$(ECO)/eco_patch.odb: $(ECO)/inputs/eco2_patch.sha
	ECO_START=$(OUT)/8_final.odb ECO_TAPS=$(ECO)/eco_taps.tcl $(ECO_STAGE) eco2_patch $(ECO_OPENROAD) eco/patch.tcl
	@cat $(ECO)/reports/eco_patch.txt

# BRANCH ROUTES
# Routed in a scratch copy of the design with every other wire held, on
# Metal1 to ECO_TOP_LAYER, and written into the database.
STAMP_eco2_route := $(ECO)/eco_patch.odb eco/route.tcl eco/wires.tcl flow/settings.tcl
$(ECO)/inputs/eco2_route.sha: $(ECO)/eco_patch.odb
$(ECO)/eco_branch_wires.tcl: $(ECO)/inputs/eco2_route.sha
	ECO_TOP_LAYER=$(ECO_TOP_LAYER) $(ECO_STAGE) eco2_route $(ECO_OPENROAD) eco/route.tcl
	@grep 'branch router' $(ECO)/logs/eco2_route.log

STAMP_eco2_splice := $(ECO)/eco_branch_wires.tcl eco/splice.tcl eco/wires.tcl $(SETTINGS)
$(ECO)/inputs/eco2_splice.sha: $(ECO)/eco_branch_wires.tcl
$(ECO)/eco_routed.odb: $(ECO)/inputs/eco2_splice.sha
	ECO_TOP_LAYER=$(ECO_TOP_LAYER) $(ECO_STAGE) eco2_splice $(ECO_OPENROAD) eco/splice.tcl
	@tail -n 1 $(ECO)/reports/eco_splice.txt

# TIMING OF THE PATCH
# Extraction and both corners on the routed patch. The last violations, if any,
# are mended here with spare buffers; with none the database passes on as it is.
STAMP_eco2_timing := $(ECO)/eco_routed.odb eco/timing.tcl flow/extract.tcl $(BACKEND_SETTINGS)
$(ECO)/inputs/eco2_timing.sha: $(ECO)/eco_routed.odb
$(ECO)/7_eco.odb: $(ECO)/inputs/eco2_timing.sha
	ECO_DB=$(ECO)/eco_routed.odb ECO_TIMING_REPORT=$(ECO)/reports/eco_timing.txt \
	  $(ECO_STAGE) eco2_timing $(ECO_OPENROAD) eco/timing.tcl
	@head -n 3 $(ECO)/reports/eco_timing.txt
	cp $(ECO)/eco_routed.odb $@

# FINAL VIEWS
# Release 2.0's finishing script, on the ECO's build folder.
STAMP_eco2_final := $(ECO)/7_eco.odb flow/finish.tcl flow/extract.tcl flow/stream_gds.py $(SETTINGS)
$(ECO)/inputs/eco2_final.sha: $(ECO)/7_eco.odb
$(ECO)/8_final.odb: $(ECO)/inputs/eco2_final.sha
	FINISH_STEP=final $(ECO_STAGE) eco2_final $(ECO_OPENROAD) flow/finish.tcl

$(ECO)/8_final_%.sdc: $(ECO)/8_final.odb constraints/pnce_%.sdc constraints/pnce_electrical.sdc
	FINISH_STEP=sdc MODE=$* $(ECO_STAGE) eco2_sdc_$* $(ECO_OPENROAD) flow/finish.tcl
	@cat $(ECO)/reports/final_timing_$*.txt

$(ECO)/pnce_%.lib: $(ECO)/8_final.odb $(BACKEND_SETTINGS)
	FINISH_STEP=model CORNER=$* $(ECO_STAGE) eco2_model_$* $(ECO_OPENROAD) flow/finish.tcl

ECO_VIEWS := $(ECO)/8_final.odb $(ECO)/8_final_func.sdc $(ECO)/8_final_shift.sdc $(ECO)/pnce_slow.lib $(ECO)/pnce_fast.lib
eco2: $(ECO)/1_synth.v $(ECO_VIEWS)

# Release 2.1's abstract and timing models stand beside release 2.0's.
update-eco2-views: $(ECO_VIEWS)
	@mkdir -p views/eco2
	for view in $(COMMITTED_VIEWS); do cp $(ECO)/$$view views/eco2/$$view; done

# CHECKS
eco2-check-clock: $(ECO)/8_final.odb
	@status=0; for mode in func shift; do for corner in slow fast; do \
	  CHECK_CORNER=$$corner CHECK_DB=$(ECO)/8_final.odb CHECK_SDC=constraints/pnce_$$mode.sdc \
	    CHECK_SPEF=$(ECO)/8_final_$$corner.spef $(BACKEND_OPENROAD) scripts/check_clock.tcl \
	    > $(ECO)/logs/check_clock_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(core_clk|reg_clk|FAIL|PASS|no set)' $(ECO)/logs/check_clock_$${mode}_$$corner.log; \
	done; done; exit $$status

eco2-check-fanout: $(ECO)/8_final.odb
	FANOUT_DB=$(ECO)/8_final.odb $(BACKEND_OPENROAD) scripts/check_fanout.tcl > $(ECO)/logs/check_fanout.log 2>&1; \
	  status=$$?; grep -E '^(u_|[0-9]+ registers|FAIL|PASS)' $(ECO)/logs/check_fanout.log; exit $$status

eco2-scan-shift: $(ECO)/8_final.odb
	scripts/run_scan_shift.sh $(ECO)/8_final.v $(ECO)/scan_shift

eco2-pin-order: $(ECO)/8_final.odb
	@mkdir -p $(ECO)/flowtest
	PIN_DB=$< PIN_ORDER=$(ECO)/flowtest/pin_order_final.txt $(OPENROAD) scripts/pin_order.tcl
	diff -q doc/pin_order.txt $(ECO)/flowtest/pin_order_final.txt || \
	  { echo "doc/pin_order.txt differs from the ECO layout's pins"; exit 1; }

# The floorplan and scan check on the final database, with the spares that the
# ECO took listed; the reserved strip is judged on the placed database only.
eco2-floorplan: $(OUT)/2_floorplan.odb $(ECO)/8_final.odb
	FLOORPLAN_DB=$(OUT)/2_floorplan.odb PLACED_DB=$(ECO)/8_final.odb SPARES_USED=eco/spares_used.txt RESERVED_SITES=0 \
	  $(OPENROAD) scripts/check_floorplan.tcl | grep -E '^(ok|FAIL|FLOORPLAN)'; exit $${PIPESTATUS[0]}

# A used spare left off the list must fail the check.
eco2-floorplan-fault: $(OUT)/2_floorplan.odb $(ECO)/8_final.odb
	@mkdir -p $(ECO)/flowtest
	tail -n +2 eco/spares_used.txt > $(ECO)/flowtest/spares_used_short.txt
	@if FLOORPLAN_DB=$(OUT)/2_floorplan.odb PLACED_DB=$(ECO)/8_final.odb SPARES_USED=$(ECO)/flowtest/spares_used_short.txt \
	    RESERVED_SITES=0 $(OPENROAD) scripts/check_floorplan.tcl > $(ECO)/flowtest/spares_used_short.log 2>&1; then \
	  echo "floorplan check passed with $$(head -n 1 eco/spares_used.txt) left off the list"; exit 1; fi
	@grep -q "$$(head -n 1 eco/spares_used.txt) input .* is not tied" $(ECO)/flowtest/spares_used_short.log || \
	  { echo "floorplan check failed without naming $$(head -n 1 eco/spares_used.txt)"; exit 1; }
	@echo "fault unlisted_spare caught: $$(grep -m1 'is not tied' $(ECO)/flowtest/spares_used_short.log)"

# The X check and the write-back latency run in the patched copy, on its RTL.
eco2-xcheck: $(ECO)/design.json
	$(MAKE) -C $(ECO_SRC) xcheck
eco2-latency: $(ECO)/design.json
	$(MAKE) -C $(ECO_SRC) latency

ECO_CHECKS := eco2-floorplan eco2-floorplan-fault eco2-pin-order eco2-xcheck eco2-latency eco2-check-clock eco2-check-fanout eco2-scan-shift
eco2-checks: $(ECO_CHECKS)

# SIGN-OFF
eco2-signoff: eco2
	$(SIGNOFF) run signoff/pnce_eco2.toml -j $(THREADS) --out build/signoff/pnce_eco2

# WORST PATHS
# As make worst-paths, on release 2.1's final database and sign-off's extraction
# of it, after make eco2-signoff.
ECO_SPEF_slow := build/signoff/pnce_eco2/parasitics/slow_1p08V_125C.spef
ECO_SPEF_fast := build/signoff/pnce_eco2/parasitics/fast_1p32V_m40C.spef
eco2-worst-paths: $(ECO)/8_final.odb
	@status=0; for mode in func shift; do for corner in slow fast; do \
	  spef=$(ECO_SPEF_slow); [ $$corner = fast ] && spef=$(ECO_SPEF_fast); \
	  WP_CORNER=$$corner WP_MODE=$$mode WP_DB=$(ECO)/8_final.odb WP_SPEF=$$spef \
	    WP_OUT=$(ECO)/reports/worst_paths_$${mode}_$$corner.txt $(BACKEND_OPENROAD) scripts/worst_paths.tcl \
	    > $(ECO)/logs/worst_paths_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(FAIL|PASS)' $(ECO)/logs/worst_paths_$${mode}_$$corner.log || { echo "FAIL worst_paths $$mode $$corner: no verdict"; status=1; }; \
	done; done; exit $$status
