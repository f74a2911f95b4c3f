# Top stages after placement

TOP_DIR       = $(BUILD)/dcs_top
TOP_SHIFT_SDC = $(SDC_DIR)/dcs_top_shift.sdc
TOP_VIEWS     = $(PART_VIEWS)/dcs_part.lef $(PART_VIEWS)/dcs_part_slow.lib \
                $(PART_VIEWS)/dcs_part_fast.lib
PART_GDS      = $(BUILD)/dcs_part/6_final.gds

# The tree is balanced against the partitions' insertion in their Liberty
# views and offsets the observation registers by the port budgets, so it
# reruns when the abstract or the limits change.
$(eval $(call stage_rule,dcs_top,cts,top_cts,$(TOP_DIR)/3_place.odb,4_cts.odb,$(TOP_SDC) $(TOP_VIEWS) $(PART_VIEWS)/dcs_part_typical.lib $(KIT)/clock_cells.txt $(SCRIPTS)/top_trunk.tcl $(SCRIPTS)/top_margins.tcl $(DCS_ROOT)/signoff/dcs_top.limits.toml))
$(eval $(call stage_rule,dcs_top,grt,top_grt,$(TOP_DIR)/4_cts.odb,5_1_grt.odb,$(TOP_SDC) $(TOP_VIEWS)))
$(eval $(call stage_rule,dcs_top,route,top_route,$(TOP_DIR)/5_1_grt.odb,5_route.odb,$(TOP_SDC) $(TOP_VIEWS)))
# The ECO repairs hold, slew, capacitance and setup on the routed wires at
# every corner, routes the whole design again and fails while any router
# violation remains.
$(eval $(call stage_rule,dcs_top,eco,top_eco,$(TOP_DIR)/5_route.odb,5_1_eco.odb,$(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_VIEWS) $(PART_VIEWS)/dcs_part_typical.lib $(SCRIPTS)/top_margins.tcl))

# The last setup, slew and hold misses are mended by swapping cells to a
# twin of another threshold, which changes no wire (top_vt.tcl); the final
# stage reads this database.
$(TOP_DIR)/.vt.stamp: FORCE | $(TOP_DIR)/5_1_eco.odb
	@$(call stamp,$@,$(TOP_DIR)/5_1_eco.odb $(TOP_DIR)/5_1_eco.spef $(SCRIPTS)/top_vt.tcl $(SCRIPTS)/common.tcl $(TOP_SDC) $(TOP_VIEWS),$(THREADS))

$(TOP_DIR)/5_2_vt.odb: $(TOP_DIR)/.vt.stamp
	@echo "== dcs_top: vt"
	cd $(DCS_ROOT) && DCS_LEVEL=dcs_top DCS_IN=$(TOP_DIR)/5_1_eco.odb DCS_SPEF=$(TOP_DIR)/5_1_eco.spef \
		DCS_OUT=$@ $(OPENROAD) $(SCRIPTS)/top_vt.tcl 2>&1 | tee $(TOP_DIR)/5_2_vt.log

top-vt: $(TOP_DIR)/5_2_vt.odb
.PHONY: top-vt

# Pins still over the slew limit at the end of a long two-pin wire get a
# repeater halfway along it, and only the split nets are routed again
# (top_drv.tcl); the final stage reads this database.
$(TOP_DIR)/.drv.stamp: FORCE | $(TOP_DIR)/5_2_vt.odb
	@$(call stamp,$@,$(TOP_DIR)/5_2_vt.odb $(TOP_DIR)/5_1_eco.spef $(SCRIPTS)/top_drv.tcl $(SCRIPTS)/common.tcl $(TOP_SDC) $(TOP_VIEWS),$(THREADS))

$(TOP_DIR)/5_3_drv.odb: $(TOP_DIR)/.drv.stamp
	@echo "== dcs_top: drv"
	cd $(DCS_ROOT) && DCS_LEVEL=dcs_top DCS_IN=$(TOP_DIR)/5_2_vt.odb DCS_SPEF=$(TOP_DIR)/5_1_eco.spef \
		DCS_OUT=$@ $(OPENROAD) $(SCRIPTS)/top_drv.tcl 2>&1 | tee $(TOP_DIR)/5_3_drv.log

top-drv: $(TOP_DIR)/5_3_drv.odb
.PHONY: top-drv

# Paths across the partition boundary that miss when the top is timed flat,
# with every partition's final netlist and SPEF, get threshold swaps and
# stronger sizes (setup), buffers (hold) and repeater chains to partition
# pins on top cells; only the changed nets are routed again (top_flat.tcl).
TOP_FUNC_SCAN_SDC = $(SDC_DIR)/dcs_top_func_scan.sdc
FLAT_INPUTS = $(BUILD)/dcs_part/6_final.v $(BUILD)/dcs_part/6_final_SS.spef $(BUILD)/dcs_part/6_final_FF.spef

$(TOP_DIR)/.flat.stamp: FORCE | $(TOP_DIR)/5_3_drv.odb
	@$(call stamp,$@,$(TOP_DIR)/5_3_drv.odb $(TOP_DIR)/5_3_drv.spef $(SCRIPTS)/top_flat.tcl $(SCRIPTS)/top_flat_find.tcl $(SCRIPTS)/top_drv.tcl $(SCRIPTS)/common.tcl $(TOP_SDC) $(TOP_FUNC_SCAN_SDC) $(TOP_VIEWS) $(FLAT_INPUTS) $(KIT)/dont_use.txt,$(THREADS))

$(TOP_DIR)/5_4_flat.odb: $(TOP_DIR)/.flat.stamp
	@echo "== dcs_top: flat"
	cd $(DCS_ROOT) && DCS_LEVEL=dcs_top DCS_IN=$(TOP_DIR)/5_3_drv.odb DCS_SPEF=$(TOP_DIR)/5_3_drv.spef \
		DCS_OUT=$@ $(OPENROAD) $(SCRIPTS)/top_flat.tcl 2>&1 | tee $(TOP_DIR)/5_4_flat.log

top-flat: $(TOP_DIR)/5_4_flat.odb
.PHONY: top-flat

# A second pass of threshold swaps (top_vt.tcl) on the flat-timed ECO's
# routed database and SPEF: it swaps one cell a round on the worst path of
# each endpoint, and so reaches an endpoint that many paths of nearly one
# slack converge on, which the flat-timed ECO's search, one swap judged on
# the endpoint's slack, leaves. It changes no wire. The clock insertion
# ECO reads this database.
$(TOP_DIR)/.vt2.stamp: FORCE | $(TOP_DIR)/5_4_flat.odb
	@$(call stamp,$@,$(TOP_DIR)/5_4_flat.odb $(TOP_DIR)/5_4_flat.spef $(SCRIPTS)/top_vt.tcl $(SCRIPTS)/common.tcl $(TOP_SDC) $(TOP_VIEWS),$(THREADS))

$(TOP_DIR)/5_5_vt.odb: $(TOP_DIR)/.vt2.stamp
	@echo "== dcs_top: vt2"
	cd $(DCS_ROOT) && DCS_LEVEL=dcs_top DCS_IN=$(TOP_DIR)/5_4_flat.odb DCS_SPEF=$(TOP_DIR)/5_4_flat.spef \
		DCS_OUT=$@ $(OPENROAD) $(SCRIPTS)/top_vt.tcl 2>&1 | tee $(TOP_DIR)/5_5_vt.log

top-vt2: $(TOP_DIR)/5_5_vt.odb
.PHONY: top-vt2

# The clock insertion ECO (top_clock.tcl) gives the trunk's roots, H nodes
# and taps smaller output stages, which reach every partition pin and
# register group about 21 ps earlier at SS, and routes their nets again;
# the final stage reads this database.
$(TOP_DIR)/.clock.stamp: FORCE | $(TOP_DIR)/5_5_vt.odb
	@$(call stamp,$@,$(TOP_DIR)/5_5_vt.odb $(TOP_DIR)/5_4_flat.spef $(SCRIPTS)/top_clock.tcl $(SCRIPTS)/top_drv.tcl $(SCRIPTS)/common.tcl $(TOP_SDC) $(TOP_VIEWS),$(THREADS))

$(TOP_DIR)/5_6_clock.odb: $(TOP_DIR)/.clock.stamp
	@echo "== dcs_top: clock"
	cd $(DCS_ROOT) && DCS_LEVEL=dcs_top DCS_IN=$(TOP_DIR)/5_5_vt.odb DCS_SPEF=$(TOP_DIR)/5_4_flat.spef \
		DCS_OUT=$@ $(OPENROAD) $(SCRIPTS)/top_clock.tcl 2>&1 | tee $(TOP_DIR)/5_6_clock.log

top-clock: $(TOP_DIR)/5_6_clock.odb
.PHONY: top-clock

$(eval $(call stage_rule,dcs_top,finish,finish,$(TOP_DIR)/5_6_clock.odb,6_final.odb,$(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_VIEWS) $(PART_GDS)))
