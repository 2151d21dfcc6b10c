# Top-level flow, from synthesis to placement

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

ifndef PLATFORM_LIB_DIR
include flow/common/platform.mk
endif

TOP_BUILD ?= build/jam_top
TOP_LOGS := $(TOP_BUILD)/logs
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_VIEWS ?= $(TOP_BUILD)/views
TOP_THREADS ?= 4
TOP_CPUS ?= 0-3
TOP_ABC_DELAY ?= 800
TOP_RTL ?= $(sort $(wildcard rtl/top/*.v)) rtl/common/jam_clock_gate.v rtl/common/jam_reset_sync.v
TOP_SDC_FUNC := constraints/jam_top.func.sdc
TOP_SDC_SHIFT := constraints/jam_top.shift.sdc

# Partition databases that the abstracts are written from
PARTITION_ODB_jam_slice ?= build/jam_slice/placed.odb
PARTITION_ODB_jam_match ?= build/jam_match/placed.odb

export TOP_BUILD TOP_VIEWS TOP_ABC_DELAY TOP_SDC_FUNC TOP_SDC_SHIFT

# OpenROAD runs pinned to its own cores, with its log beside the stage
TOP_OPENROAD = LEVEL=jam_top BUILD_DIR=$(TOP_BUILD) THREADS=$(TOP_THREADS) \
  taskset -c $(TOP_CPUS) openroad -threads $(TOP_THREADS) -no_init -no_splash -exit
TOP_TOOL_VERSIONS := $(shell yosys -V 2>/dev/null | head -1) $(shell openroad -version 2>/dev/null | tail -1)
TOP_FLOW_TCL := flow/common/platform.tcl flow/common/session.tcl flow/common/checks.tcl \
  flow/common/reports.tcl flow/common/scan.tcl flow/top/session.tcl

.PHONY: top-views top-synth top-floorplan top-pdn top-place FORCE

TOP_VIEW_FILES := $(foreach p,jam_slice jam_match,$(TOP_VIEWS)/$(p).lef $(TOP_VIEWS)/$(p).slow.lib $(TOP_VIEWS)/$(p).fast.lib)

top-views: $(TOP_VIEW_FILES)
top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/placed.odb

# Partition abstracts, the LEF and the slow view in one session and the fast view in another
.SECONDEXPANSION:
$(TOP_VIEWS)/%.lef $(TOP_VIEWS)/%.slow.lib: $$(PARTITION_ODB_$$*) constraints/%.func.sdc flow/top/abstract.tcl
	@mkdir -p $(TOP_VIEWS) $(TOP_LOGS)
	@echo "abstract: $* at the slow corner"
	PARTITION=$* PARTITION_ODB=$< PARTITION_SDC=constraints/$*.func.sdc CORNER=slow \
	  $(TOP_OPENROAD) flow/top/abstract.tcl > $(TOP_LOGS)/abstract_$*_slow.log 2>&1

$(TOP_VIEWS)/%.fast.lib: $$(PARTITION_ODB_$$*) constraints/%.func.sdc flow/top/abstract.tcl
	@mkdir -p $(TOP_VIEWS) $(TOP_LOGS)
	@echo "abstract: $* at the fast corner"
	PARTITION=$* PARTITION_ODB=$< PARTITION_SDC=constraints/$*.func.sdc CORNER=fast \
	  $(TOP_OPENROAD) flow/top/abstract.tcl > $(TOP_LOGS)/abstract_$*_fast.log 2>&1

# Stage stamps follow the content of each stage's inputs
$(TOP_STAMPS)/synth.sum: FORCE $(TOP_VIEW_FILES)
	@flow/common/stamp.sh $@ flow/top/synth.tcl flow/common/platform.tcl $(TOP_RTL) \
	  $(TOP_VIEWS)/jam_slice.slow.lib $(TOP_VIEWS)/jam_match.slow.lib -s "$(TOP_ABC_DELAY) $(TOP_TOOL_VERSIONS)"

$(TOP_STAMPS)/floorplan.sum: FORCE $(TOP_VIEW_FILES)
	@flow/common/stamp.sh $@ flow/top/floorplan.tcl $(TOP_FLOW_TCL) $(TOP_SDC_FUNC) $(TOP_VIEW_FILES) -s "$(TOP_TOOL_VERSIONS)"

$(TOP_STAMPS)/pdn.sum: FORCE
	@flow/common/stamp.sh $@ flow/top/pdn.tcl $(TOP_FLOW_TCL) -s "$(TOP_TOOL_VERSIONS)"

$(TOP_STAMPS)/place.sum: FORCE
	@flow/common/stamp.sh $@ flow/top/place.tcl $(TOP_FLOW_TCL) $(TOP_SDC_FUNC) -s "$(TOP_TOOL_VERSIONS)"

# Stages
$(TOP_BUILD)/synth.v: $(TOP_STAMPS)/synth.sum $(LIB_CACHE)/.unpacked
	@mkdir -p $(TOP_LOGS)
	@echo "synth: jam_top from $(words $(TOP_RTL)) files, partitions from $(TOP_VIEWS)"
	TOP_RTL="$(TOP_RTL)" TMPDIR=/tmp yosys -q -l $(TOP_LOGS)/synth.log -c flow/top/synth.tcl
	@grep -E "cells$$|Chip area" $(TOP_BUILD)/reports/synth_stat.txt | head -2

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.v $(TOP_STAMPS)/floorplan.sum
	@echo "floorplan: jam_top, log in $(TOP_LOGS)/floorplan.log"
	$(TOP_OPENROAD) flow/top/floorplan.tcl > $(TOP_LOGS)/floorplan.log 2>&1
	@grep "^floorplan:" $(TOP_LOGS)/floorplan.log

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/floorplan.odb $(TOP_STAMPS)/pdn.sum
	@echo "power grid: jam_top, log in $(TOP_LOGS)/pdn.log"
	$(TOP_OPENROAD) flow/top/pdn.tcl > $(TOP_LOGS)/pdn.log 2>&1
	@grep "^pdn:" $(TOP_LOGS)/pdn.log

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/pdn.odb $(TOP_STAMPS)/place.sum
	@echo "placement: jam_top, log in $(TOP_LOGS)/place.log"
	$(TOP_OPENROAD) flow/top/place.tcl > $(TOP_LOGS)/place.log 2>&1
	@grep "^place:" $(TOP_LOGS)/place.log

FORCE:
