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

# Levels
RTL_DIR_jam_slice := rtl/slice
RTL_DIR_jam_match := rtl/match
RTL_FILES ?= $(sort $(wildcard $(RTL_DIR_$(LEVEL))/*.v)) $(sort $(wildcard rtl/common/*.v))

SDC_FUNC := constraints/$(LEVEL).func.sdc
SDC_SHIFT := constraints/$(LEVEL).shift.sdc
SETTINGS := flow/partition/$(LEVEL).settings.tcl
COMMON_TCL := flow/common/platform.tcl flow/common/session.tcl flow/common/pins.tcl flow/common/scan.tcl \
  flow/common/checks.tcl flow/common/check_mode.tcl flow/common/reports.tcl

export LEVEL THREADS ABC_DELAY SDC_FUNC SDC_SHIFT SETTINGS
export BUILD_DIR := $(BUILD)

# CPU_SET pins the OpenROAD runs to a set of cores (taskset -c), when given
CPU_SET ?=
OPENROAD := $(if $(CPU_SET),taskset -c $(CPU_SET) )openroad -no_init -no_splash -exit

.PHONY: synth floorplan global place ci-place check-floorplan model clean-level FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
global: $(BUILD)/global.odb
place: $(BUILD)/placed.odb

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
	  -s "$(THREADS) $(TOOL_VERSIONS)"

$(STAMPS)/place.sum: FORCE
	@flow/common/stamp.sh $@ flow/partition/place.tcl $(SETTINGS) $(SDC_FUNC) $(COMMON_TCL) \
	  -s "$(THREADS) $(TOOL_VERSIONS)"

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

FORCE:

# Continuous integration
include flow/ci.mk
