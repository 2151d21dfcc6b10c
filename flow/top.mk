# Top-level flow, from synthesis to GDS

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
# Hand-off views, from the ECO's database, netlist and GDS, which sign-off reads
TOP_HANDOFF ?= $(TOP_BUILD)/handoff
TOP_HANDOFF_SOURCE ?= $(TOP_BUILD)/eco
TOP_THREADS ?= 4
TOP_CPUS ?= 0-3
TOP_PYTHON ?= $(or $(PYTHON_EXE),python3)
TOP_ABC_DELAY ?= 800
TOP_DROUTE_ITERATIONS ?= 64
TOP_ALLOW_OVERFLOW ?= 0
# The ECO swaps threshold flavors in place by default; 0 repairs and routes the whole top again
TOP_ECO_SWAP_ONLY ?= 1
TOP_RTL ?= $(sort $(wildcard rtl/top/*.v)) rtl/common/jam_clock_gate.v rtl/common/jam_reset_sync.v
TOP_SDC_FUNC := constraints/jam_top.func.sdc
TOP_SDC_SHIFT := constraints/jam_top.shift.sdc

# Layouts merged into the GDS: the cells of every flavor and the GDS beside each partition's views.
# A partition whose views have no GDS yet (a placed partition's abstract) gets the outline and pins
# of its LEF, and the log says so. The SRAMs stay empty cells, as in the partitions' own GDS.
TOP_PARTITION_GDS = $(foreach p,jam_slice jam_match,$(wildcard $(VIEWS_$(p))/$(p).gds))
TOP_PARTITION_ABSTRACTS = $(foreach p,jam_slice jam_match,$(if $(wildcard $(VIEWS_$(p))/$(p).gds),,$(VIEWS_$(p))/$(p).lef))
TOP_GDS_FILES = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TOP_PARTITION_GDS)
TOP_GDS_ARGS = --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach p,jam_slice jam_match,$(VIEWS_$(p))/$(p).lef) \
  --gds $(TOP_GDS_FILES) \
  --allow-empty 'fake(ram|regfile).*' $(if $(TOP_PARTITION_ABSTRACTS),--abstract-lef $(TOP_PARTITION_ABSTRACTS))

# Partition databases that the abstracts are written from
PARTITION_ODB_jam_slice ?= build/jam_slice/placed.odb
PARTITION_ODB_jam_match ?= build/jam_match/placed.odb

# Views of each partition: its own hand-off views once it is routed, else abstracts that the top
# writes from its placed database
VIEWS_jam_slice ?= $(if $(wildcard build/jam_slice/views/jam_slice.lef),build/jam_slice/views,$(TOP_VIEWS))
VIEWS_jam_match ?= $(if $(wildcard build/jam_match/views/jam_match.lef),build/jam_match/views,$(TOP_VIEWS))

export TOP_BUILD TOP_VIEWS TOP_ABC_DELAY TOP_DROUTE_ITERATIONS TOP_ALLOW_OVERFLOW TOP_ECO_SWAP_ONLY TOP_SDC_FUNC TOP_SDC_SHIFT VIEWS_jam_slice VIEWS_jam_match

# OpenROAD runs pinned to its own cores, with its log beside the stage
TOP_OPENROAD = LEVEL=jam_top BUILD_DIR=$(TOP_BUILD) THREADS=$(TOP_THREADS) \
  taskset -c $(TOP_CPUS) openroad -threads $(TOP_THREADS) -no_init -no_splash -exit
TOP_TOOL_VERSIONS := $(shell yosys -V 2>/dev/null | head -1) $(shell openroad -version 2>/dev/null | tail -1)
TOP_FLOW_TCL := flow/common/platform.tcl flow/common/session.tcl flow/common/checks.tcl \
  flow/common/reports.tcl flow/common/scan.tcl flow/top/session.tcl

.PHONY: top-views top-synth top-floorplan top-pdn top-place top-cts top-route top-final top-eco top-handoff FORCE

TOP_VIEW_FILES := $(foreach p,jam_slice jam_match,$(VIEWS_$(p))/$(p).lef $(VIEWS_$(p))/$(p).slow.lib $(VIEWS_$(p))/$(p).fast.lib)

top-views: $(TOP_VIEW_FILES)
top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/placed.odb
top-cts: $(TOP_BUILD)/cts.odb
top-route: $(TOP_BUILD)/routed.odb
top-final: $(TOP_BUILD)/final.gds
top-eco: $(TOP_BUILD)/eco/final.gds
top-handoff: $(TOP_HANDOFF)/jam_top.slow.lib $(TOP_HANDOFF)/jam_top.clock.SS.csv

# Partition abstracts, the LEF and the slow view in one session, the fast and the typical view each in
# another
.SECONDEXPANSION:
$(TOP_VIEWS)/%.lef $(TOP_VIEWS)/%.slow.lib: $$(PARTITION_ODB_$$*) constraints/%.func.sdc flow/top/abstract.tcl $(LIB_CACHE)/.unpacked
	@mkdir -p $(TOP_VIEWS) $(TOP_LOGS)
	@echo "abstract: $* at the slow corner"
	PARTITION=$* PARTITION_ODB=$< PARTITION_SDC=constraints/$*.func.sdc CORNER=slow \
	  $(TOP_OPENROAD) flow/top/abstract.tcl > $(TOP_LOGS)/abstract_$*_slow.log 2>&1

$(TOP_VIEWS)/%.fast.lib: $$(PARTITION_ODB_$$*) constraints/%.func.sdc flow/top/abstract.tcl $(LIB_CACHE)/.unpacked
	@mkdir -p $(TOP_VIEWS) $(TOP_LOGS)
	@echo "abstract: $* at the fast corner"
	PARTITION=$* PARTITION_ODB=$< PARTITION_SDC=constraints/$*.func.sdc CORNER=fast \
	  $(TOP_OPENROAD) flow/top/abstract.tcl > $(TOP_LOGS)/abstract_$*_fast.log 2>&1

$(TOP_VIEWS)/%.typical.lib: $$(PARTITION_ODB_$$*) constraints/%.func.sdc flow/top/abstract.tcl $(LIB_CACHE)/.unpacked
	@mkdir -p $(TOP_VIEWS) $(TOP_LOGS)
	@echo "abstract: $* at the typical corner"
	PARTITION=$* PARTITION_ODB=$< PARTITION_SDC=constraints/$*.func.sdc CORNER=typical \
	  $(TOP_OPENROAD) flow/top/abstract.tcl > $(TOP_LOGS)/abstract_$*_typical.log 2>&1

# Stage stamps follow the content of each stage's inputs
$(TOP_STAMPS)/synth.sum: FORCE $(TOP_VIEW_FILES)
	@flow/common/stamp.sh $@ flow/top/synth.tcl flow/common/platform.tcl $(TOP_RTL) \
	  $(VIEWS_jam_slice)/jam_slice.slow.lib $(VIEWS_jam_match)/jam_match.slow.lib -s "$(TOP_ABC_DELAY) $(TOP_TOOL_VERSIONS)"

$(TOP_STAMPS)/floorplan.sum: FORCE $(TOP_VIEW_FILES)
	@flow/common/stamp.sh $@ flow/top/floorplan.tcl $(TOP_FLOW_TCL) $(TOP_SDC_FUNC) $(TOP_VIEW_FILES) -s "$(TOP_TOOL_VERSIONS)"

$(TOP_STAMPS)/pdn.sum: FORCE
	@flow/common/stamp.sh $@ flow/top/pdn.tcl $(TOP_FLOW_TCL) -s "$(TOP_TOOL_VERSIONS)"

$(TOP_STAMPS)/place.sum: FORCE $(TOP_VIEW_FILES)
	@flow/common/stamp.sh $@ flow/top/place.tcl $(TOP_FLOW_TCL) $(TOP_SDC_FUNC) $(TOP_VIEW_FILES) -s "$(TOP_TOOL_VERSIONS)"

$(TOP_STAMPS)/cts.sum: FORCE $(TOP_VIEW_FILES)
	@flow/common/stamp.sh $@ flow/top/cts.tcl flow/top/clock.tcl $(TOP_FLOW_TCL) $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) $(TOP_VIEW_FILES) \
	  -s "$(TOP_TOOL_VERSIONS)"

$(TOP_STAMPS)/route.sum: FORCE $(TOP_VIEW_FILES)
	@flow/common/stamp.sh $@ flow/top/route.tcl $(TOP_FLOW_TCL) $(TOP_SDC_FUNC) $(TOP_VIEW_FILES) -s "$(TOP_TOOL_VERSIONS)"

$(TOP_STAMPS)/droute.sum: FORCE $(TOP_VIEW_FILES)
	@flow/common/stamp.sh $@ flow/top/droute.tcl $(TOP_FLOW_TCL) $(TOP_SDC_FUNC) $(TOP_VIEW_FILES) \
	  -s "$(TOP_DROUTE_ITERATIONS) $(TOP_TOOL_VERSIONS)"

$(TOP_STAMPS)/final.sum: FORCE
	@flow/common/stamp.sh $@ flow/top/final.tcl flow/top/clock.tcl $(TOP_FLOW_TCL) $(TOP_SDC_FUNC) $(TOP_VIEW_FILES) -s "$(TOP_TOOL_VERSIONS)"

$(TOP_STAMPS)/eco.sum: FORCE
	@flow/common/stamp.sh $@ flow/top/eco.tcl $(TOP_FLOW_TCL) $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) \
	  -s "$(TOP_ECO_SWAP_ONLY) $(TOP_TOOL_VERSIONS)"

# Stages
$(TOP_BUILD)/synth.v: $(TOP_STAMPS)/synth.sum $(LIB_CACHE)/.unpacked
	@mkdir -p $(TOP_LOGS)
	@echo "synth: jam_top from $(words $(TOP_RTL)) files, partitions from $(VIEWS_jam_slice) and $(VIEWS_jam_match)"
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

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/placed.odb $(TOP_STAMPS)/cts.sum
	@echo "clock tree: jam_top, log in $(TOP_LOGS)/cts.log"
	$(TOP_OPENROAD) flow/top/cts.tcl > $(TOP_LOGS)/cts.log 2>&1
	@grep -E "^(cts|clock table|branch|jam_|u_|top |insertion|skew)" $(TOP_LOGS)/cts.log

$(TOP_BUILD)/grouted.odb: $(TOP_BUILD)/cts.odb $(TOP_STAMPS)/route.sum
	@echo "global routing: jam_top, log in $(TOP_LOGS)/route.log"
	$(TOP_OPENROAD) flow/top/route.tcl > $(TOP_LOGS)/route.log 2>&1
	@grep "^route" $(TOP_LOGS)/route.log

# Detailed routing starts only without overflow, unless TOP_ALLOW_OVERFLOW=1
$(TOP_BUILD)/routed.odb: $(TOP_BUILD)/grouted.odb $(TOP_STAMPS)/droute.sum
	@echo "detailed routing: jam_top, log in $(TOP_LOGS)/droute.log"
	$(TOP_OPENROAD) flow/top/droute.tcl > $(TOP_LOGS)/droute.log 2>&1 || { grep "^droute" $(TOP_LOGS)/droute.log; exit 1; }
	@grep "^droute" $(TOP_LOGS)/droute.log

# Final database, netlist and DEF, then the GDS with the partitions' layouts merged in
$(TOP_BUILD)/final.odb: $(TOP_BUILD)/routed.odb $(TOP_STAMPS)/final.sum
	@echo "final: jam_top, log in $(TOP_LOGS)/final.log"
	$(TOP_OPENROAD) flow/top/final.tcl > $(TOP_LOGS)/final.log 2>&1
	@grep "^final" $(TOP_LOGS)/final.log

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb flow/top/gds.py $(TOP_GDS_FILES)
	@echo "gds: jam_top, log in $(TOP_LOGS)/gds.log"
	taskset -c $(TOP_CPUS) $(TOP_PYTHON) flow/top/gds.py --def $(TOP_BUILD)/final.def --top jam_top $(TOP_GDS_ARGS) \
	  --out $@ > $(TOP_LOGS)/gds.log 2>&1 || { tail -5 $(TOP_LOGS)/gds.log; exit 1; }
	@grep "^gds" $(TOP_LOGS)/gds.log

# Scripted ECO on the routed database, in a folder of its own
# TOP_ECO_SWAP_ONLY=1 swaps threshold flavors in place, with no placement or routing.
$(TOP_BUILD)/eco/final.odb: $(TOP_BUILD)/final.odb $(TOP_STAMPS)/eco.sum flow/top/relink.tcl
	@mkdir -p $(TOP_BUILD)/eco
	@echo "eco: jam_top, log in $(TOP_LOGS)/eco.log"
	$(TOP_OPENROAD) flow/top/eco.tcl > $(TOP_LOGS)/eco.log 2>&1
	@grep "^eco" $(TOP_LOGS)/eco.log
	$(if $(filter $(TOP_VIEWS),$(VIEWS_jam_slice) $(VIEWS_jam_match)),@echo "eco: the database keeps the top's abstracts",\
	  $(TOP_OPENROAD) flow/top/relink.tcl > $(TOP_LOGS)/relink.log 2>&1 || { tail -5 $(TOP_LOGS)/relink.log; exit 1; })
	@grep -h "^relink" $(TOP_LOGS)/relink.log 2>/dev/null || true

$(TOP_BUILD)/eco/final.gds: $(TOP_BUILD)/eco/final.odb flow/top/gds.py $(TOP_GDS_FILES)
	taskset -c $(TOP_CPUS) $(TOP_PYTHON) flow/top/gds.py --def $(TOP_BUILD)/eco/final.def --top jam_top $(TOP_GDS_ARGS) \
	  --out $@ > $(TOP_LOGS)/eco_gds.log 2>&1 || { tail -5 $(TOP_LOGS)/eco_gds.log; exit 1; }
	@grep "^gds" $(TOP_LOGS)/eco_gds.log

# Hand-off views, each Liberty from a session with one corner and the partitions' views of it
# The SPEF is the finish's, which matches the ECO's database only while the ECO swaps cells in
# place, so the rule stops when TOP_ECO_SWAP_ONLY is 0.
TOP_HANDOFF_VIEWS := $(foreach p,jam_slice jam_match,$(foreach corner,slow typical fast,$(VIEWS_$(p))/$(p).$(corner).lib))

$(TOP_HANDOFF)/jam_top.slow.lib: $(TOP_HANDOFF_SOURCE)/final.odb $(TOP_HANDOFF_SOURCE)/final.v $(TOP_HANDOFF_SOURCE)/final.gds \
    $(TOP_BUILD)/final.spef $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) $(TOP_HANDOFF_VIEWS) \
    flow/top/handoff.tcl flow/common/session.tcl flow/common/platform.tcl flow/top/session.tcl
	@[ "$(TOP_HANDOFF_SOURCE)" != $(TOP_BUILD)/eco ] || [ "$(TOP_ECO_SWAP_ONLY)" = 1 ] \
	  || { echo "handoff: the ECO routed nets again, so the finish's SPEF does not match it"; exit 1; }
	@mkdir -p $(TOP_HANDOFF) $(TOP_LOGS)
	for corner in fast typical slow; do \
	  echo "handoff: jam_top at the $$corner corner, log in $(TOP_LOGS)/handoff_$$corner.log"; \
	  HANDOFF_CORNER=$$corner HANDOFF_DB=$(TOP_HANDOFF_SOURCE)/final.odb HANDOFF_SPEF=$(TOP_BUILD)/final.spef \
	    TOP_HANDOFF=$(TOP_HANDOFF) $(TOP_OPENROAD) flow/top/handoff.tcl > $(TOP_LOGS)/handoff_$$corner.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/handoff_$$corner.log; exit 1; }; \
	  grep "^handoff:" $(TOP_LOGS)/handoff_$$corner.log; \
	done
	cp $(TOP_HANDOFF_SOURCE)/final.v $(TOP_HANDOFF)/jam_top.v
	cp $(TOP_HANDOFF_SOURCE)/final.gds $(TOP_HANDOFF)/jam_top.gds
	cp $(TOP_BUILD)/final.spef $(TOP_HANDOFF)/jam_top.spef
	cp $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) $(TOP_HANDOFF)/

# Clock table by partition instance and sink group at SS and FF, from the netlists and parasitics of
# every level's sign-off run. The own check's verdict on the table's targets does not stop the
# hand-off, but a corner that it did not finish does.
TOP_CLOCK_TABLE := $(TOP_HANDOFF)/clock_table

$(TOP_HANDOFF)/jam_top.clock.SS.csv: scripts/clock_table.sh scripts/clock_table.tcl scripts/check_clock_table.sh scripts/own_levels.tcl $(TOP_SDC_FUNC) \
    $(foreach level,jam_slice jam_match jam_top,build/signoff/$(level).full/report.json)
	@mkdir -p $(TOP_HANDOFF) $(TOP_LOGS)
	@echo "handoff: clock table, log in $(TOP_LOGS)/handoff_clock.log"
	CLOCK_OUT=$(TOP_CLOCK_TABLE) taskset -c $(TOP_CPUS) scripts/clock_table.sh > $(TOP_LOGS)/handoff_clock.log 2>&1 || true
	@grep -E "^CLOCK_TABLE (PASS|FAIL)" $(TOP_LOGS)/handoff_clock.log
	for corner in FF SS; do \
	  grep -q "^clock_table: $$corner done" $(TOP_CLOCK_TABLE)/$$corner.log \
	    || { echo "handoff: the clock table did not finish at $$corner"; exit 1; }; \
	  cp $(TOP_CLOCK_TABLE)/clock_table.$$corner.csv $(TOP_HANDOFF)/jam_top.clock.$$corner.csv; \
	  cp $(TOP_CLOCK_TABLE)/clock_table.$$corner.rst $(TOP_HANDOFF)/jam_top.clock.$$corner.rst; \
	  scripts/check_clock_table.sh $(TOP_HANDOFF)/jam_top.clock.$$corner.csv \
	    || { rm -f $(TOP_HANDOFF)/jam_top.clock.$$corner.csv; exit 1; }; \
	done

FORCE:
