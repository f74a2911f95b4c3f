# Plecotus-DCS physical flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DCS_ROOT  := $(abspath .)
FLOW_HOME ?= /opt/orfs/flow
BUILD     := $(DCS_ROOT)/build
THREADS   ?= 8
# The detailed router's threads at both levels: a speed setting, since the
# router wrote the same routes on different counts (runs/flow-speed-1.rst);
# see dcs_route_threads in flow/scripts/common.tcl.
ROUTE_THREADS ?= 14

export TMPDIR := /tmp
export DCS_ROOT FLOW_HOME THREADS ROUTE_THREADS

# kit and constraints
# Until the cell list and the project SDC exist, the flow runs on the copies
# under build/flow, so that the stages can be brought up on their own.
KIT ?= $(if $(wildcard $(DCS_ROOT)/flow/cell_list.tcl),$(BUILD)/kit,$(BUILD)/flow/kit)
SDC_DIR ?= $(if $(wildcard $(DCS_ROOT)/flow/sdc/dcs_part_func.sdc),$(DCS_ROOT)/flow/sdc,$(BUILD)/flow/sdc)
export KIT SDC_DIR

# The platform overwrites DONT_USE_CELLS, so it is passed on make's command
# line. DFFHQx4 has no scan twin and must never be mapped. The list is read
# when a recipe runs (rules written by $(call) escape it as $$(DONT_USE)), so
# that a clean build, which makes the kit first, passes the whole list.
DONT_USE = $(shell cat $(KIT)/dont_use.txt 2>/dev/null) DFFHQx4_ASAP7_75t_*

OPENROAD = openroad -exit -no_init -no_splash -threads $(THREADS)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(THREADS) \
	DCS_ROOT=$(DCS_ROOT) DONT_USE_CELLS="$(DONT_USE)"

SCRIPTS = $(DCS_ROOT)/flow/scripts

# stamp(file, inputs, settings)
# Rewrite the stamp only when the hash of a stage's inputs changes, so that a
# stage reruns on a change of content and not of a timestamp.
stamp = mkdir -p $(dir $(1)) && { sha256sum $(2) | cut -c1-64; echo '$(3)'; } > $(1).$$$$$$$$ && \
	{ cmp -s $(1).$$$$$$$$ $(1) && rm $(1).$$$$$$$$ || mv $(1).$$$$$$$$ $(1); }

.PHONY: all part top part-flow top-flow signoff ci-flow clean-part clean-top FORCE
all: part-place top-place

# ---------------------------------------------------------------------------
# kit

$(BUILD)/kit/dont_use.txt: $(wildcard $(DCS_ROOT)/flow/cell_list.tcl)
	cd $(DCS_ROOT) && tclsh flow/cell_list.tcl $(BUILD)/kit

ifeq ($(KIT),$(BUILD)/kit)
KIT_FILES = $(BUILD)/kit/dont_use.txt
endif

# ---------------------------------------------------------------------------
# synthesis

RTL = $(sort $(wildcard $(DCS_ROOT)/rtl/*.sv))

# The partition reads only its own sources, so that a change at the top does
# not rerun its synthesis.
PART_RTL = $(sort $(addprefix $(DCS_ROOT)/,$(shell python3 -c \
	"import json; print(' '.join(json.load(open('$(DCS_ROOT)/designs/dcs_part.json'))['files']))")))

# MAC_UNITS=N runs on a copy of the package with that value
ifneq ($(MAC_UNITS),)
PART_PKG = $(BUILD)/flow/pkg/mac$(MAC_UNITS)/dcs_pkg.sv
PART_SYNTH_DIR = $(BUILD)/flow/mac$(MAC_UNITS)
else
PART_SYNTH_DIR = $(BUILD)/dcs_part
endif

$(BUILD)/flow/pkg/mac%/dcs_pkg.sv: $(DCS_ROOT)/rtl/dcs_pkg.sv
	mkdir -p $(@D)
	sed -E 's/(parameter +int +MAC_UNITS *= *)[0-9]+/\1$*/' $< > $@
	grep -q 'MAC_UNITS = $*;' $@

# synth_rule(level, output dir, sdc, extra ORFS arguments, sources)
define synth_rule
$(2)/.synth.stamp: FORCE | $(KIT_FILES) $(PART_PKG)
	@$$(call stamp,$$@,$(5) $(PART_PKG) $(DCS_ROOT)/flow/$(1)/config.mk $(3) $(KIT)/dont_use.txt,$$(DONT_USE) $(4))

$(2)/1_synth.v: $(2)/.synth.stamp
	rm -rf $(2)/orfs && mkdir -p $(2)
	@echo "== $(1): synthesis into $(2)"
	$$(ORFS) DESIGN_CONFIG=$(DCS_ROOT)/flow/$(1)/config.mk WORK_HOME=$(2)/orfs \
		DCS_RTL="$(5)" SDC_FILE=$(3) $(4) $(2)/orfs/results/asap7/$(1)/base/1_2_yosys.v \
		> $(2)/1_synth.log 2>&1
	cp $(2)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@
	cp $(2)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(2)/1_synth_stat.txt
	$(if $(filter dcs_part,$(1)),cd $(DCS_ROOT) && DCS_LEVEL=$(1) DCS_NETLIST=$$@ \
		$(OPENROAD) $(SCRIPTS)/count_cells.tcl 2>&1 | tee $(2)/1_synth_cells.log,\
		grep -E "cells$$$$|Chip area" $(2)/1_synth_stat.txt | tail -2 | tee $(2)/1_synth_cells.log)
endef

$(eval $(call synth_rule,dcs_part,$(PART_SYNTH_DIR),$(SDC_DIR)/dcs_part_func.sdc,$(if $(PART_PKG),DCS_PKG=$(PART_PKG)),$(PART_RTL)))
$(eval $(call synth_rule,dcs_top,$(BUILD)/dcs_top,$(SDC_DIR)/dcs_top_func.sdc,,$(RTL)))

part-synth: $(PART_SYNTH_DIR)/1_synth.v
top-synth: $(BUILD)/dcs_top/1_synth.v

# Each value in its own folder, two at a time at most.
part-mac-sweep:
	$(MAKE) MAC_UNITS=2 part-synth & $(MAKE) MAC_UNITS=3 part-synth; wait
	$(MAKE) MAC_UNITS=4 part-synth
	grep -H "cells" $(BUILD)/flow/mac*/1_synth_cells.log

# ---------------------------------------------------------------------------
# layout stages

# stage_rule(level, stage, script, input, output, extra inputs)
# The extra inputs are hashed into the stamp. Those that are the
# partition's views are also order-only prerequisites, so that a parallel
# make from an empty build never starts a top stage before the views that
# it reads exist (the top's floorplan did, in the first run of
# runs/flow-speed-1.rst).
PART_VIEW_FILES = $(addprefix $(BUILD)/dcs_part/,dcs_part.lef dcs_part_slow.lib dcs_part_typical.lib \
	dcs_part_fast.lib)

define stage_rule
$(BUILD)/$(1)/.$(2).stamp: FORCE | $(4) $(filter $(PART_VIEW_FILES),$(6))
	@$$(call stamp,$$@,$(4) $(SCRIPTS)/$(3).tcl $(SCRIPTS)/common.tcl $(6),$(THREADS))

$(BUILD)/$(1)/$(5): $(BUILD)/$(1)/.$(2).stamp
	@echo "== $(1): $(2)"
	cd $(DCS_ROOT) && DCS_LEVEL=$(1) DCS_IN=$(4) DCS_OUT=$$@ \
		$(OPENROAD) $(SCRIPTS)/$(3).tcl 2>&1 | tee $(BUILD)/$(1)/$(basename $(5)).log

$(subst dcs_,,$(1))-$(2): $(BUILD)/$(1)/$(5)
endef

PART_SDC = $(SDC_DIR)/dcs_part_func.sdc
TOP_SDC  = $(SDC_DIR)/dcs_top_func.sdc
PART_VIEWS = $(BUILD)/dcs_part
PIN_SCRIPTS = $(SCRIPTS)/pins.tcl $(SCRIPTS)/pin_plan.tcl

$(eval $(call stage_rule,dcs_part,floorplan,floorplan,$(BUILD)/dcs_part/1_synth.v,2_floorplan.odb,$(PART_SDC) $(SCRIPTS)/scan_swap.tcl $(SCRIPTS)/check_sdc.tcl $(PIN_SCRIPTS)))
$(eval $(call stage_rule,dcs_part,pdn,pdn,$(BUILD)/dcs_part/2_floorplan.odb,2_pdn.odb,$(PIN_SCRIPTS)))
$(eval $(call stage_rule,dcs_part,place,place,$(BUILD)/dcs_part/2_pdn.odb,3_place.odb,$(PART_SDC) $(SCRIPTS)/scan_stitch.tcl))

# The top places its partitions from the routed partition's LEF and Liberty
# views (flow/stages.mk).
$(eval $(call stage_rule,dcs_top,floorplan,floorplan,$(BUILD)/dcs_top/1_synth.v,2_floorplan.odb,$(TOP_SDC) $(SCRIPTS)/crossings.tcl $(PART_VIEWS)/dcs_part.lef $(PART_VIEWS)/dcs_part_slow.lib $(SCRIPTS)/scan_swap.tcl $(SCRIPTS)/check_sdc.tcl $(PIN_SCRIPTS)))
$(eval $(call stage_rule,dcs_top,pdn,top_pdn,$(BUILD)/dcs_top/2_floorplan.odb,2_pdn.odb,$(PIN_SCRIPTS) $(SCRIPTS)/crossings.tcl))
$(eval $(call stage_rule,dcs_top,place,top_place,$(BUILD)/dcs_top/2_pdn.odb,3_place.odb,$(TOP_SDC) $(SCRIPTS)/crossings.tcl $(PART_VIEWS)/dcs_part_slow.lib $(SCRIPTS)/scan_stitch.tcl))

part-flow: part-place
top-flow: top-place

# The top's IR feed points, one of each rail on a 50 um array on its M9
# straps, read from its grid; the fragment is committed with the script.
ir-sources: $(BUILD)/dcs_top/2_pdn.odb
	cd $(DCS_ROOT) && DCS_IN=$< DCS_OUT=signoff/dcs_top.sources.toml \
		$(OPENROAD) scripts/ir_sources.tcl

# clock tree, routing, finishing and the hand-off views of both levels
include $(DCS_ROOT)/flow/stages.mk
include $(DCS_ROOT)/flow/stages_top.mk
include $(DCS_ROOT)/flow/checks.mk
include $(DCS_ROOT)/flow/handoff.mk

# ---------------------------------------------------------------------------
# checks

part-check: $(BUILD)/dcs_part/3_place.odb
	cd $(DCS_ROOT) && DCS_LEVEL=dcs_part DCS_IN=$< DCS_MODE=placed \
		$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/dcs_part/check_floorplan.log

top-check: $(BUILD)/dcs_top/3_place.odb
	cd $(DCS_ROOT) && DCS_LEVEL=dcs_top DCS_IN=$< DCS_MODE=placed \
		$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/dcs_top/check_floorplan.log

# CI: synthesis and the partition through global placement, in a folder of
# its own so that it never disturbs the canonical databases
CI_DIR = $(BUILD)/flow/ci

ci-flow:
	@echo "== ci-flow: partition synthesis"
	$(MAKE) --no-print-directory part-synth
	mkdir -p $(CI_DIR)
	@echo "== ci-flow: constraints"
	for mode in func shift; do \
		cd $(DCS_ROOT) && DCS_LEVEL=dcs_part DCS_NETLIST=$(BUILD)/dcs_part/1_synth.v \
		DCS_SDC=$(SDC_DIR)/dcs_part_$$mode.sdc $(OPENROAD) $(SCRIPTS)/check_sdc.tcl \
		2>&1 | tee $(CI_DIR)/check_sdc_$$mode.log || exit 1; done
	@echo "== ci-flow: floorplan"
	cd $(DCS_ROOT) && DCS_LEVEL=dcs_part DCS_IN=$(BUILD)/dcs_part/1_synth.v DCS_OUT=$(CI_DIR)/2_floorplan.odb \
		$(OPENROAD) $(SCRIPTS)/floorplan.tcl 2>&1 | tee $(CI_DIR)/2_floorplan.log
	@echo "== ci-flow: power grid"
	cd $(DCS_ROOT) && DCS_LEVEL=dcs_part DCS_IN=$(CI_DIR)/2_floorplan.odb DCS_OUT=$(CI_DIR)/2_pdn.odb \
		$(OPENROAD) $(SCRIPTS)/pdn.tcl 2>&1 | tee $(CI_DIR)/2_pdn.log
	@echo "== ci-flow: global placement"
	cd $(DCS_ROOT) && DCS_LEVEL=dcs_part DCS_IN=$(CI_DIR)/2_pdn.odb DCS_OUT=$(CI_DIR)/3_gpl.odb DCS_PLACE_STOP=global \
		$(OPENROAD) $(SCRIPTS)/place.tcl 2>&1 | tee $(CI_DIR)/3_gpl.log
	@echo "== ci-flow: floorplan rules"
	cd $(DCS_ROOT) && DCS_LEVEL=dcs_part DCS_IN=$(CI_DIR)/3_gpl.odb DCS_MODE=global \
		$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(CI_DIR)/check_floorplan.log
	@echo "== ci-flow: passed"

# Rebuild both levels from the sources, then run the sign-off and the
# project's own checks. Every step runs (make -k), and the target fails if
# any failed. The work is laid out so that the top's stages and its
# sign-off are never kept waiting:
#   - while the top's stages run, the partition's sign-off (SIGNOFF_PART_JOBS
#     cores) and then the partition's checks;
#   - once the top is finished, the top's sign-off (SIGNOFF_TOP_JOBS cores),
#     the top's scan check (one core) and the other top checks, whose flat
#     timing runs on FLAT_THREADS.
# Each sign-off's log is build/signoff/LEVEL.log. SIGNOFF_JOBS sets both
# sign-offs when they are run on their own.
SIGNOFF_JOBS ?= 7
SIGNOFF_PART_JOBS ?= $(SIGNOFF_JOBS)
SIGNOFF_TOP_JOBS ?= 10
PART_CHECKS = check-reset-x check-scan-part part-check check-cells-part
TOP_CHECKS = top-check check-cells-top flat-timing
SIGNOFF_CHECKS = $(PART_CHECKS) check-scan-top $(TOP_CHECKS)

signoff:
	$(MAKE) --no-print-directory -k -j 4 signoff-part-then-checks signoff-top-wide \
		signoff-top-scan signoff-top-checks

signoff-part: part-finish part-abstract
	mkdir -p $(BUILD)/signoff
	signoff run signoff/dcs_part.toml --out $(BUILD)/signoff/dcs_part -j $(SIGNOFF_PART_JOBS) \
		2>&1 | tee $(BUILD)/signoff/dcs_part.log

signoff-top: part-finish part-abstract top-finish
	mkdir -p $(BUILD)/signoff
	signoff run signoff/dcs_top.toml --out $(BUILD)/signoff/dcs_top -j $(SIGNOFF_JOBS) \
		2>&1 | tee $(BUILD)/signoff/dcs_top.log

# the parts of make signoff; each runs its steps one after another, each
# whether or not the one before passed
signoff-part-then-checks: part-finish part-abstract
	status=0; $(MAKE) --no-print-directory signoff-part || status=1; \
	for check in $(PART_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

signoff-top-wide: part-finish part-abstract top-finish
	$(MAKE) --no-print-directory signoff-top SIGNOFF_JOBS=$(SIGNOFF_TOP_JOBS)

signoff-top-scan: part-finish part-abstract top-finish
	$(MAKE) --no-print-directory check-scan-top

signoff-top-checks: part-finish part-abstract top-finish
	status=0; \
	for check in $(TOP_CHECKS); do $(MAKE) --no-print-directory $$check FLAT_THREADS=4 || status=1; done; \
	exit $$status

# every project check, one after another
signoff-checks: part-finish part-abstract top-finish
	status=0; \
	for check in $(SIGNOFF_CHECKS); do \
		$(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

.PHONY: signoff-part signoff-top signoff-checks signoff-part-then-checks signoff-top-wide \
	signoff-top-scan signoff-top-checks

# ---------------------------------------------------------------------------
# pictures

part-image: $(BUILD)/dcs_part/3_place.odb
	cd $(DCS_ROOT) && DCS_LEVEL=dcs_part DCS_IN=$< DCS_OUT=runs/dcs_part_place.png $(OPENROAD) $(SCRIPTS)/image.tcl

top-image: $(BUILD)/dcs_top/3_place.odb
	cd $(DCS_ROOT) && DCS_LEVEL=dcs_top DCS_IN=$< DCS_OUT=runs/dcs_top_place.png $(OPENROAD) $(SCRIPTS)/image.tcl

# routed pictures from the GDS: the level's own wires on M2 to M7, each
# instance as its outline
PYTHON_EXE ?= python3

part-route-image: $(BUILD)/dcs_part/6_final.gds
	$(PYTHON_EXE) $(SCRIPTS)/gds_image.py $< runs/dcs_part_route.png 1200

top-route-image: $(BUILD)/dcs_top/6_final.gds
	$(PYTHON_EXE) $(SCRIPTS)/gds_image.py $< runs/dcs_top_route.png 1600

clean-part:
	rm -rf $(BUILD)/dcs_part
clean-top:
	rm -rf $(BUILD)/dcs_top

FORCE:
