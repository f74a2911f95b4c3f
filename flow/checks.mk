# Project checks

CHECK_DIR = $(BUILD)/checks

# latest stitched view of each level
SCAN_PART_DESIGN ?= $(firstword $(wildcard $(BUILD)/dcs_part/6_final.v) $(BUILD)/dcs_part/3_place.odb)
SCAN_TOP_DESIGN  ?= $(firstword $(wildcard $(BUILD)/dcs_top/6_final.v) $(BUILD)/dcs_top/3_place.odb)

FLAT_MODES   = func shift
FLAT_CORNERS = SS FF

.PHONY: check-reset-x check-scan-part check-scan-top flat-timing check-cells check-cells-part \
	check-cells-top

check-reset-x:
	mkdir -p $(CHECK_DIR)
	cd $(DCS_ROOT) && DCS_CHECK_DIR=$(CHECK_DIR) bash scripts/check_reset_x.sh all \
		2>&1 | tee $(CHECK_DIR)/reset_x.log

check-scan-part:
	mkdir -p $(CHECK_DIR)
	cd $(DCS_ROOT) && DCS_CHECK_DIR=$(CHECK_DIR) bash scripts/check_scan.sh part $(SCAN_PART_DESIGN) \
		2>&1 | tee $(CHECK_DIR)/scan_part.log

check-scan-top:
	mkdir -p $(CHECK_DIR)
	cd $(DCS_ROOT) && DCS_CHECK_DIR=$(CHECK_DIR) bash scripts/check_scan.sh top $(SCAN_TOP_DESIGN) \
		$(SCAN_PART_DESIGN) 2>&1 | tee $(CHECK_DIR)/scan_top.log

# Each mode and corner is timed in a run of sta of its own, as in sign-off,
# on FLAT_THREADS threads.
FLAT_THREADS ?= $(THREADS)

flat-timing:
	mkdir -p $(CHECK_DIR)/flat_timing
	cd $(DCS_ROOT) && status=0; \
	for mode in $(FLAT_MODES); do \
		for corner in $(FLAT_CORNERS); do \
			run=top_$${mode}_$$corner; \
			DCS_MODE=$$mode DCS_CORNER=$$corner DCS_FLAT_DIR=$(CHECK_DIR)/flat_timing/$$run \
				timeout 3600 sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl \
				2>&1 | tee $(CHECK_DIR)/flat_timing/$$run.log || status=1; \
		done; \
	done; \
	grep -H "^flat_timing: \(PASS\|FAIL\)$$" $(CHECK_DIR)/flat_timing/top_*.log; \
	exit $$status

# SLVT share and the cell list, on each level's final netlist
check-cells: check-cells-part check-cells-top

check-cells-part: $(BUILD)/kit/dont_use.txt
	mkdir -p $(CHECK_DIR)
	cd $(DCS_ROOT) && python3 scripts/check_cells.py --allowed $(BUILD)/kit/allowed.txt \
		$(BUILD)/dcs_part/6_final.v 2>&1 | tee $(CHECK_DIR)/cells_part.log

check-cells-top: $(BUILD)/kit/dont_use.txt
	mkdir -p $(CHECK_DIR)
	cd $(DCS_ROOT) && python3 scripts/check_cells.py --allowed $(BUILD)/kit/allowed.txt --macro dcs_part \
		$(BUILD)/dcs_top/6_final.v 2>&1 | tee $(CHECK_DIR)/cells_top.log

# Partition views against flat timing at every partition pin, setup at SS
# and hold at FF. VIEW_BUILD holds dcs_part and dcs_top, this build's by
# default. The four timing runs go THREADS at a time, one thread each. Flat
# timing searches a pin in one to two seconds, so u_part4 alone took 24 to
# 30 minutes at THREADS=2, and VIEW_INSTANCES=all needs about 2.5 hours.
VIEW_BUILD ?= $(BUILD)
VIEW_INSTANCES ?= u_part4

.PHONY: view-accuracy
view-accuracy:
	mkdir -p $(CHECK_DIR)/view_accuracy
	cd $(DCS_ROOT) && DCS_VIEW_BUILD=$(VIEW_BUILD) DCS_VIEW_DIR=$(CHECK_DIR)/view_accuracy DCS_VIEW_JOBS=$(THREADS) \
		DCS_VIEW_INSTANCES="$(VIEW_INSTANCES)" \
		timeout 10800 sta -no_init -no_splash -threads 1 -exit scripts/view_accuracy.tcl \
		2>&1 | tee $(CHECK_DIR)/view_accuracy.log
