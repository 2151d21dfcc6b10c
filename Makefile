# Douro-JAM implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

LEVEL ?= jam_slice
THREADS ?= 8
ABC_DELAY ?= 800

BUILD := build/$(LEVEL)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs

include flow/common/platform.mk

PYTHON_EXE ?= python3
STREAM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
STREAM_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Levels
RTL_DIR_jam_slice := rtl/slice
RTL_DIR_jam_match := rtl/match
RTL_FILES ?= $(sort $(wildcard $(RTL_DIR_$(LEVEL))/*.v)) $(sort $(wildcard rtl/common/*.v))

SDC_FUNC := constraints/$(LEVEL).func.sdc
SDC_SHIFT := constraints/$(LEVEL).shift.sdc
SETTINGS := flow/partition/$(LEVEL).settings.tcl
COMMON_TCL := flow/common/platform.tcl flow/common/session.tcl flow/common/pins.tcl flow/common/scan.tcl \
  flow/common/checks.tcl flow/common/check_mode.tcl flow/common/reports.tcl
BACKEND_SETTINGS := flow/partition/$(LEVEL).backend.tcl
# A level may build its clock tree and route globally with scripts of its own
CTS_TCL := $(firstword $(wildcard flow/partition/$(LEVEL).cts.tcl) flow/partition/cts.tcl)
GROUTE_TCL := $(firstword $(wildcard flow/partition/$(LEVEL).groute.tcl) flow/partition/groute.tcl)
BACKEND_TCL := $(COMMON_TCL) flow/common/clock.tcl flow/common/repair.tcl $(SETTINGS) $(BACKEND_SETTINGS)

export LEVEL THREADS ABC_DELAY SDC_FUNC SDC_SHIFT SETTINGS BACKEND_SETTINGS
export BUILD_DIR := $(BUILD)

# Router and ECO settings of each level's run of record, so that make signoff rebuilds it; each can
# be given on the command line or in the environment instead. The slice's detailed route hands its
# last markers to the ECO, whose rounds route them again, each route stopping after 21 passes so
# that a marker that the router cannot take goes on to the next round that routes. The match's
# route stops after two passes, from which its router does not converge, and its ECO neither
# repairs nor routes; its markers are kept for sign-off to count. The match's ECO rounds in its
# back-end settings run only with ECO_SKIP_REPAIR=0 ECO_SKIP_DROUTE=0 ECO_DROUTE_END_ITER=1 given
# (run E11): their repair and route took hold and slew closer to the targets but left setup,
# router-rule violations and the DRC sample worse than the run without them.
ROUTE_KEEP_MARKERS_jam_slice := 1
ROUTE_KEEP_MARKERS_jam_match := 1
DROUTE_END_ITER_jam_match := 1
ECO_DROUTE_END_ITER_jam_slice := 20
ECO_SKIP_REPAIR_jam_match := 1
ECO_SKIP_DROUTE_jam_match := 1
ECO_KEEP_MARKERS_jam_match := 1
LEVEL_FLAGS := ROUTE_KEEP_MARKERS DROUTE_END_ITER ECO_SKIP_REPAIR ECO_SKIP_DROUTE ECO_DROUTE_END_ITER \
  ECO_KEEP_MARKERS
define level_default
ifeq ($$(origin $(1)),undefined)
ifneq ($$($(1)_$$(LEVEL)),)
export $(1) := $$($(1)_$$(LEVEL))
endif
endif
endef
$(foreach flag,$(LEVEL_FLAGS),$(eval $(call level_default,$(flag))))

# CPU_SET pins the OpenROAD runs to a set of cores (taskset -c), when given
CPU_SET ?=
OPENROAD := $(if $(CPU_SET),taskset -c $(CPU_SET) )stdbuf -oL openroad -no_init -no_splash -exit

.PHONY: synth floorplan global place cts groute route eco final views ci-place check-floorplan model clean-level FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
global: $(BUILD)/global.odb
place: $(BUILD)/placed.odb
cts: $(BUILD)/cts.odb
groute: $(BUILD)/grouted.odb
route: $(BUILD)/routed.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb
views: $(BUILD)/views/$(LEVEL).slow.lib

# CI takes the slice through global placement, whose checks fail the run
ci-place:
	$(MAKE) global LEVEL=jam_slice

check-floorplan: $(BUILD)/placed.odb
	CHECK_DB=$(BUILD)/placed.odb CHAIN_FILE=$(BUILD)/reports/scan_chains.txt \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

model:
	$(MAKE) -C model/murphi model

clean-level:
	rm -rf $(BUILD)

# Stage stamps follow the content of each stage's inputs
$(STAMPS)/synth.sum: FORCE
	@flow/common/stamp.sh $@ flow/common/synth.tcl flow/common/platform.tcl $(RTL_FILES) \
	  -s "$(LEVEL) $(ABC_DELAY) $(TOOL_VERSIONS)"

$(STAMPS)/floorplan.sum: FORCE
	@flow/common/stamp.sh $@ flow/partition/floorplan.tcl flow/partition/pdn.tcl flow/partition/$(LEVEL).floorplan.tcl \
	  $(SETTINGS) $(SDC_FUNC) $(COMMON_TCL) -s "$(THREADS) $(TOOL_VERSIONS)"

$(STAMPS)/global.sum: FORCE
	@flow/common/stamp.sh $@ flow/partition/global_place.tcl $(SETTINGS) $(SDC_FUNC) $(SDC_SHIFT) $(COMMON_TCL) \
	  $(wildcard flow/partition/$(LEVEL).global.tcl) -s "$(THREADS) $(TOOL_VERSIONS)"

$(STAMPS)/place.sum: FORCE
	@flow/common/stamp.sh $@ flow/partition/place.tcl $(SETTINGS) $(SDC_FUNC) $(COMMON_TCL) \
	  -s "$(THREADS) $(TOOL_VERSIONS)"

$(STAMPS)/cts.sum: FORCE
	@flow/common/stamp.sh $@ $(CTS_TCL) $(wildcard flow/partition/$(LEVEL).clock.tcl) $(BACKEND_TCL) $(SDC_FUNC) -s "$(THREADS) $(TOOL_VERSIONS)"

$(STAMPS)/groute.sum: FORCE
	@flow/common/stamp.sh $@ $(GROUTE_TCL) $(BACKEND_TCL) $(SDC_FUNC) -s "$(THREADS) $(TOOL_VERSIONS)"

$(STAMPS)/route.sum: FORCE
	@flow/common/stamp.sh $@ flow/partition/route.tcl $(BACKEND_TCL) $(SDC_FUNC) -s "$(THREADS) $(TOOL_VERSIONS)"

$(STAMPS)/eco.sum: FORCE
	@flow/common/stamp.sh $@ flow/partition/eco.tcl $(BACKEND_TCL) $(SDC_FUNC) -s "$(THREADS) $(TOOL_VERSIONS)"

$(STAMPS)/final.sum: FORCE
	@flow/common/stamp.sh $@ flow/partition/finish.tcl flow/common/stream.py $(BACKEND_TCL) $(SDC_FUNC) \
	  -s "$(THREADS) $(TOOL_VERSIONS)"

$(STAMPS)/views.sum: FORCE
	@flow/common/stamp.sh $@ flow/partition/views.tcl $(COMMON_TCL) $(SETTINGS) $(SDC_FUNC) $(SDC_SHIFT) \
	  -s "$(TOOL_VERSIONS)"

# Stages
$(BUILD)/synth.v: $(STAMPS)/synth.sum $(LIB_CACHE)/.unpacked
	@mkdir -p $(LOGS)
	@echo "synth: $(LEVEL) from $(words $(RTL_FILES)) files"
	DESIGN_TOP=$(LEVEL) OUT_DIR=$(BUILD) RTL_FILES="$(RTL_FILES)" TMPDIR=/tmp \
	  yosys -q -l $(LOGS)/synth.log -c flow/common/synth.tcl
	@grep -E "Number of cells|Chip area" $(BUILD)/reports/synth_stat.txt | tail -2

$(BUILD)/floorplan.odb: $(BUILD)/synth.v $(STAMPS)/floorplan.sum
	@echo "floorplan: $(LEVEL)"
	$(OPENROAD) flow/partition/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log

$(BUILD)/global.odb: $(BUILD)/floorplan.odb $(STAMPS)/global.sum
	@echo "global placement: $(LEVEL)"
	$(OPENROAD) flow/partition/global_place.tcl 2>&1 | tee $(LOGS)/global_place.log
	CHECK_DB=$@ CHECK_SDC=$(SDC_FUNC) $(OPENROAD) flow/common/check_mode.tcl 2>&1 | tee $(LOGS)/check_func.log
	CHECK_DB=$@ CHECK_SDC=$(SDC_SHIFT) $(OPENROAD) flow/common/check_mode.tcl 2>&1 | tee $(LOGS)/check_shift.log

$(BUILD)/placed.odb: $(BUILD)/global.odb $(STAMPS)/place.sum
	@echo "placement: $(LEVEL)"
	$(OPENROAD) flow/partition/place.tcl 2>&1 | tee $(LOGS)/place.log

$(BUILD)/cts.odb: $(BUILD)/placed.odb $(STAMPS)/cts.sum
	@echo "clock tree: $(LEVEL)"
	$(OPENROAD) $(CTS_TCL) 2>&1 | tee $(LOGS)/cts.log

# Global routing with repair, judged before the detailed routing
$(BUILD)/grouted.odb: $(BUILD)/cts.odb $(STAMPS)/groute.sum
	@echo "global routing: $(LEVEL)"
	$(OPENROAD) $(GROUTE_TCL) 2>&1 | tee $(LOGS)/groute.log

$(BUILD)/routed.odb: $(BUILD)/grouted.odb $(STAMPS)/route.sum
	@echo "detailed routing: $(LEVEL)"
	$(OPENROAD) flow/partition/route.tcl 2>&1 | tee $(LOGS)/route.log

# The ECO passes the routed database on unchanged when nothing is left to repair
$(BUILD)/eco.odb: $(BUILD)/routed.odb $(STAMPS)/eco.sum
	@echo "eco: $(LEVEL)"
	$(OPENROAD) flow/partition/eco.tcl 2>&1 | tee $(LOGS)/eco.log

# Fill, final database, DEF, netlist, parasitics and timing, then the GDS from the DEF
$(BUILD)/final.odb: $(BUILD)/eco.odb $(STAMPS)/final.sum
	@echo "finish: $(LEVEL)"
	$(OPENROAD) flow/partition/finish.tcl 2>&1 | tee $(LOGS)/finish.log
	$(PYTHON_EXE) flow/common/stream.py --def $(BUILD)/final.def --top $(LEVEL) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(STREAM_LEFS) --gds $(STREAM_GDS) \
	  --allow-empty 'fake(ram|regfile).*' --out $(BUILD)/final.gds 2>&1 | tee $(LOGS)/stream.log

# Hand-off views, each Liberty written in a session with one corner loaded
$(BUILD)/views/$(LEVEL).slow.lib: $(BUILD)/final.odb $(STAMPS)/views.sum
	@echo "views: $(LEVEL)"
	@mkdir -p $(BUILD)/views
	for corner in fast typical slow; do \
	  VIEW_CORNER=$$corner $(OPENROAD) flow/partition/views.tcl > $(LOGS)/views_$$corner.log 2>&1 \
	    || { tail -20 $(LOGS)/views_$$corner.log; exit 1; }; \
	  grep "^views:" $(LOGS)/views_$$corner.log; \
	done
	cp $(BUILD)/final.gds $(BUILD)/views/$(LEVEL).gds
	cp $(BUILD)/final.v $(BUILD)/views/$(LEVEL).v
	cp $(BUILD)/final.spef $(BUILD)/views/$(LEVEL).spef
	cp $(SDC_FUNC) $(SDC_SHIFT) $(BUILD)/views/

FORCE:

# Continuous integration
include flow/ci.mk

# Full sign-off of every level
-include flow/signoff.mk
