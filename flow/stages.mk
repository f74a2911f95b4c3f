# Stages after placement

PART_SHIFT_SDC = $(SDC_DIR)/dcs_part_shift.sdc

$(eval $(call stage_rule,dcs_part,cts,cts,$(BUILD)/dcs_part/3_place.odb,4_cts.odb,$(PART_SDC) $(KIT)/clock_cells.txt $(SCRIPTS)/part_trunk.tcl))
$(eval $(call stage_rule,dcs_part,route,route,$(BUILD)/dcs_part/4_cts.odb,5_route.odb,$(PART_SDC)))
# The ECO repairs the routed database (clock branches, port buffers,
# electrical, setup and hold on the extracted wires) and routes every signal
# net again; the final stage reads its database (runs/part-eco-3.rst).
$(eval $(call stage_rule,dcs_part,eco,eco,$(BUILD)/dcs_part/5_route.odb,5_1_eco.odb,$(PART_SDC) $(PART_SHIFT_SDC) $(KIT)/clock_cells.txt))
# The last setup misses are mended by swapping cells on their paths to their
# SLVT twins, which share the layout, so that no wire changes.
$(BUILD)/dcs_part/.vt.stamp: FORCE | $(BUILD)/dcs_part/5_1_eco.odb
	@$(call stamp,$@,$(BUILD)/dcs_part/5_1_eco.odb $(BUILD)/dcs_part/5_1_eco.spef $(SCRIPTS)/vt_swap.tcl $(SCRIPTS)/common.tcl $(PART_SDC),$(THREADS))

$(BUILD)/dcs_part/5_2_vt.odb: $(BUILD)/dcs_part/.vt.stamp
	@echo "== dcs_part: vt"
	cd $(DCS_ROOT) && DCS_LEVEL=dcs_part DCS_IN=$(BUILD)/dcs_part/5_1_eco.odb DCS_SPEF=$(BUILD)/dcs_part/5_1_eco.spef \
		DCS_OUT=$@ $(OPENROAD) $(SCRIPTS)/vt_swap.tcl 2>&1 | tee $(BUILD)/dcs_part/5_2_vt.log

part-vt: $(BUILD)/dcs_part/5_2_vt.odb

$(eval $(call stage_rule,dcs_part,finish,finish,$(BUILD)/dcs_part/5_2_vt.odb,6_final.odb,$(PART_SDC) $(PART_SHIFT_SDC)))

# The GDS, DEF, netlist and SPEF come with the final database.
part-gds: part-finish

# view_rule(level, file, corner)
# Hand-off views from the final database, one openroad run each. A Liberty
# view reads its own corner's SPEF.
define view_rule
$(BUILD)/$(1)/.view_$(3).stamp: FORCE | $(BUILD)/$(1)/6_final.odb
	@$$(call stamp,$$@,$(BUILD)/$(1)/6_final.odb $(SCRIPTS)/abstract.tcl $(SCRIPTS)/common.tcl $(SDC_DIR)/$(1)_func.sdc,$(THREADS))

$(BUILD)/$(1)/$(2): $(BUILD)/$(1)/.view_$(3).stamp
	@echo "== $(1): view $(2)"
	cd $(DCS_ROOT) && DCS_LEVEL=$(1) DCS_IN=$(BUILD)/$(1)/6_final.odb DCS_OUT=$$@ DCS_CORNER=$(3) \
		$(if $(filter LEF,$(3)),,DCS_SPEF=$(BUILD)/$(1)/6_final_$(3).spef) \
		$(OPENROAD) $(SCRIPTS)/abstract.tcl 2>&1 | tee $(BUILD)/$(1)/$(basename $(2)).log
endef

$(eval $(call view_rule,dcs_part,dcs_part.lef,LEF))
$(eval $(call view_rule,dcs_part,dcs_part_slow.lib,SS))
$(eval $(call view_rule,dcs_part,dcs_part_typical.lib,TT))
$(eval $(call view_rule,dcs_part,dcs_part_fast.lib,FF))

part-abstract: $(foreach view,dcs_part.lef dcs_part_slow.lib dcs_part_typical.lib dcs_part_fast.lib,$(BUILD)/dcs_part/$(view))

.PHONY: part-cts part-route part-eco part-vt part-finish part-gds part-abstract

# view_table_rule(file, corner)
# Views with slew tables, written into tables/ beside the scalar views, from
# the same database and SPEF. The data transitions are the kit's own axis,
# up to the 320 ps slew limit. VIEW_PART names another partition build.
VIEW_PART ?= $(BUILD)/dcs_part
VIEW_TABLES ?= $(VIEW_PART)/tables
VIEW_SLEWS ?= 5 10 20 40 80 160 320
VIEW_CLOCK_SLEWS ?= 5 10 20 40

define view_table_rule
$(VIEW_TABLES)/.$(2).stamp: FORCE | $(VIEW_PART)/6_final.odb
	@$$(call stamp,$$@,$(VIEW_PART)/6_final.odb $(VIEW_PART)/6_final_$(2).spef $(SCRIPTS)/view_tables.tcl $(SCRIPTS)/view_merge.py $(SCRIPTS)/view_check.tcl $(SCRIPTS)/common.tcl $(SDC_DIR)/dcs_part_func.sdc,$(THREADS) $(VIEW_SLEWS) / $(VIEW_CLOCK_SLEWS))

$(VIEW_TABLES)/$(1): $(VIEW_TABLES)/.$(2).stamp
	@echo "== dcs_part: view $(1) with slew tables"
	cd $(DCS_ROOT) && DCS_LEVEL=dcs_part DCS_IN=$(VIEW_PART)/6_final.odb DCS_SPEF=$(VIEW_PART)/6_final_$(2).spef \
		DCS_OUT=$$@.new DCS_CORNER=$(2) DCS_VIEW_SLEWS="$(VIEW_SLEWS)" DCS_VIEW_CLOCK_SLEWS="$(VIEW_CLOCK_SLEWS)" \
		$(OPENROAD) $(SCRIPTS)/view_tables.tcl 2>&1 | tee $(VIEW_TABLES)/$(basename $(1)).log
	cd $(DCS_ROOT) && DCS_LEVEL=dcs_top DCS_ABSTRACT=$(VIEW_TABLES) DCS_CORNER=$(2) DCS_VIEW=$$@.new \
		$(OPENROAD) $(SCRIPTS)/view_check.tcl 2>&1 | tee $(VIEW_TABLES)/$(basename $(1))_check.log
	cd $(DCS_ROOT) && DCS_VIEW=$$@.new sta -no_init -no_splash -threads 1 -exit $(SCRIPTS)/view_check.tcl \
		2>&1 | tee -a $(VIEW_TABLES)/$(basename $(1))_check.log
	! grep -i -E "warning|error" $(VIEW_TABLES)/$(basename $(1))_check.log
	mv $$@.new $$@
endef

$(eval $(call view_table_rule,dcs_part_slow.lib,SS))
$(eval $(call view_table_rule,dcs_part_typical.lib,TT))
$(eval $(call view_table_rule,dcs_part_fast.lib,FF))

part-view-tables: $(foreach view,dcs_part_slow.lib dcs_part_typical.lib dcs_part_fast.lib,$(VIEW_TABLES)/$(view))

.PHONY: part-view-tables
