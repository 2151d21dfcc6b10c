# Full sign-off of every level

SIGNOFF_JOBS ?= 4
SIGNOFF_RESULTS := build/signoff/summary
SIGNOFF_CPUS ?=
SIGNOFF_TASKSET := $(if $(SIGNOFF_CPUS),taskset -c $(SIGNOFF_CPUS) )
OWN_THREADS ?= 2
export OWN_THREADS

.PHONY: signoff own-checks own-check-steps own-checks-trial own-checks-faults signoff-summary

# Run a step, keep its log and status, and go on whatever the result
define signoff_step
	@echo "signoff: $(1)"
	@set +e; echo $(1) >> $(SIGNOFF_RESULTS)/steps; \
	  ( $(2) ) > $(SIGNOFF_RESULTS)/$(1).log 2>&1; echo $$? > $(SIGNOFF_RESULTS)/$(1).status; \
	  tail -n 2 $(SIGNOFF_RESULTS)/$(1).log
endef

# Sign-off configurations of ECOs, which are built by the top's ECO target
ECO_CONFIGS := $(filter-out %.limits.toml signoff/jam_slice.toml signoff/jam_match.toml signoff/jam_top.toml,$(wildcard signoff/*.toml))

# Settings of the top's latest run (T5): 8 threads, and detailed routing in four passes although
# global routing leaves overflow, for a database that is known to stay dirty (jam_top:routing in
# signoff/pending). Each can be given on the command line. The rebuild reads the partitions' final
# views from the start, where T5 was routed on abstracts of their global-routed databases and took
# the final views only in its ECO.
TOP_RECORD_FLAGS ?= TOP_THREADS=8 TOP_CPUS=0-7 TOP_ALLOW_OVERFLOW=1 TOP_DROUTE_ITERATIONS=3

# Every level from its sources to GDS, the sign-off command on each level, partitions first,
# then on each ECO, then the own checks. Every step runs, and the summary fails if any of them failed.
signoff:
	@rm -rf $(SIGNOFF_RESULTS)
	@mkdir -p $(SIGNOFF_RESULTS)
	$(call signoff_step,build_jam_slice,$(MAKE) final views LEVEL=jam_slice)
	$(call signoff_step,build_jam_match,$(MAKE) final views LEVEL=jam_match)
	$(call signoff_step,build_jam_top,$(MAKE) -f flow/top.mk top-final top-eco $(TOP_RECORD_FLAGS))
	$(call signoff_step,signoff_jam_slice,$(SIGNOFF_TASKSET)signoff run signoff/jam_slice.toml -j $(SIGNOFF_JOBS) --out build/signoff/jam_slice.full)
	$(call signoff_step,signoff_jam_match,$(SIGNOFF_TASKSET)signoff run signoff/jam_match.toml -j $(SIGNOFF_JOBS) --out build/signoff/jam_match.full)
	$(call signoff_step,signoff_jam_top,$(SIGNOFF_TASKSET)signoff run signoff/jam_top.toml -j $(SIGNOFF_JOBS) --out build/signoff/jam_top.full)
	$(if $(ECO_CONFIGS),$(call signoff_step,build_eco,$(MAKE) -f flow/top.mk top-eco))
	@set +e; for config in $(ECO_CONFIGS); do \
	  step=signoff_$$(basename $$config .toml); echo "signoff: $$step"; echo $$step >> $(SIGNOFF_RESULTS)/steps; \
	  ( $(SIGNOFF_TASKSET)signoff run $$config -j $(SIGNOFF_JOBS) --out build/signoff/$$(basename $$config .toml).full ) \
	    > $(SIGNOFF_RESULTS)/$$step.log 2>&1; echo $$? > $(SIGNOFF_RESULTS)/$$step.status; tail -n 2 $(SIGNOFF_RESULTS)/$$step.log; \
	done
	@$(MAKE) --no-print-directory own-check-steps
	@$(MAKE) --no-print-directory signoff-summary

# The own checks alone, on the views that a sign-off run or the flow left
own-checks:
	@rm -rf $(SIGNOFF_RESULTS)
	@mkdir -p $(SIGNOFF_RESULTS)
	@$(MAKE) --no-print-directory own-check-steps
	@$(MAKE) --no-print-directory signoff-summary

own-check-steps:
	$(call signoff_step,four_state,$(SIGNOFF_TASKSET)bash tests/four_state/run.sh)
	$(call signoff_step,static_inputs,$(SIGNOFF_TASKSET)scripts/static_inputs.sh)
	$(call signoff_step,scan_shift,$(SIGNOFF_TASKSET)tests/scan_shift/run.sh jam_top)
	$(call signoff_step,flat_timing,$(SIGNOFF_TASKSET)scripts/flat_timing.sh)
	$(call signoff_step,clock_table,$(SIGNOFF_TASKSET)scripts/clock_table.sh)
	$(call signoff_step,hold_buffers,$(SIGNOFF_TASKSET)scripts/own_check.sh hold_buffers scripts/hold_buffers.tcl)
	$(call signoff_step,slvt_share,$(SIGNOFF_TASKSET)scripts/own_check.sh slvt_share scripts/slvt_share.tcl)
	$(call signoff_step,floorplan_figures,$(SIGNOFF_TASKSET)scripts/own_check.sh floorplan_figures scripts/floorplan_figures.tcl)
	$(call signoff_step,port_buffers,$(SIGNOFF_TASKSET)scripts/own_check.sh port_buffers scripts/port_buffers.tcl)
	$(call signoff_step,top_trace,$(SIGNOFF_TASKSET)scripts/top_trace.sh)

# One line for each step: its verdict line, or its status when it printed none. Only SIGNOFF PASS
# and the own checks' PASS count, so SIGNOFF OPEN fails here although the command exits with 0.
signoff-summary:
	@[ -s $(SIGNOFF_RESULTS)/steps ] || { echo "signoff: no step ran"; exit 1; }
	@set +e; \
	while read -r step; do \
	  status=$$(cat $(SIGNOFF_RESULTS)/$$step.status 2>/dev/null || echo missing); \
	  verdict=$$(grep -aE "^(SIGNOFF|[A-Z_]+) (PASS|FAIL|OPEN|PARTIAL|ERROR)" $(SIGNOFF_RESULTS)/$$step.log | tail -n 1); \
	  case $$step in build_*) verdict="BUILD $$([ "$$status" = 0 ] && echo PASS || echo FAIL)" ;; esac; \
	  [ -n "$$verdict" ] || verdict="no verdict"; \
	  [ "$$status" = 0 ] || verdict="$$verdict (exit $$status)"; \
	  printf "%-20s %s\n" $$step "$$verdict"; \
	done < $(SIGNOFF_RESULTS)/steps | tee $(SIGNOFF_RESULTS)/summary.txt; \
	if grep -qvE "^[a-z_]+ +[A-Z_]+ PASS([^(]*)$$" $(SIGNOFF_RESULTS)/summary.txt; then \
	  echo "signoff: some steps failed, logs in $(SIGNOFF_RESULTS)"; exit 1; \
	fi; \
	echo "signoff: every step passed"

# Trial views written from the latest database of each level, with parasitics estimated from
# placement, so that the own checks run before anything is routed. Their figures are estimates.
TRIAL_DIR := build/own_checks/trial
latest_odb = $(firstword $(wildcard $(foreach stage,final eco routed cts placed,build/$(1)/$(stage).odb)))
TRIAL_ENV := $(foreach level,jam_slice jam_match jam_top,OWN_DIR_$(level)=$(TRIAL_DIR)/$(level))

own-checks-trial:
	@mkdir -p $(TRIAL_DIR)
	@for level in jam_slice jam_match jam_top; do \
	  case $$level in \
	    jam_slice) database="$(call latest_odb,jam_slice)" ;; \
	    jam_match) database="$(call latest_odb,jam_match)" ;; \
	    jam_top) database="$(call latest_odb,jam_top)" ;; \
	  esac; \
	  [ -n "$$database" ] || { echo "own-checks-trial: no database for $$level"; exit 1; }; \
	  TRIAL_DB=$$database TRIAL_OUT=$(TRIAL_DIR)/$$level TRIAL_VIEWS=build/jam_top/views \
	    $(SIGNOFF_TASKSET)openroad -threads $(OWN_THREADS) -no_init -no_splash -exit scripts/trial_views.tcl \
	    > $(TRIAL_DIR)/$$level.log 2>&1 || { cat $(TRIAL_DIR)/$$level.log; exit 1; }; \
	  grep "^trial_views" $(TRIAL_DIR)/$$level.log; \
	done
	@$(MAKE) --no-print-directory own-checks $(TRIAL_ENV)

# Bad inputs: damaged copies of the views, on which each own check must fail
FAULT_DIR := build/own_checks/faults

# Run a check that must fail; a pass or a run without a verdict is an error
define fault_run
	@echo "fault: $(1)"
	@set +e; ( $(2) ) > $(FAULT_DIR)/$(1).log 2>&1; status=$$?; \
	  verdict=$$(grep -aE "^[A-Z_]+ (PASS|FAIL)" $(FAULT_DIR)/$(1).log | tail -n 1); \
	  echo "  $$verdict"; \
	  case $$verdict in *" FAIL"*) [ "$$status" != 0 ] || { echo "fault: $(1) printed FAIL with exit 0"; exit 1; } ;; \
	    *) echo "fault: $(1) was not caught, log in $(FAULT_DIR)/$(1).log"; exit 1 ;; esac
endef

own-checks-faults:
	@rm -rf $(FAULT_DIR)
	@mkdir -p $(FAULT_DIR)
	@echo "fault: swap flops 10 and 11 of the slice's chain 0 in a copy of its chain file"
	@chains=$${CHAINS_jam_slice:-build/jam_slice/reports/scan_chains.txt}; \
	  [ -z "$${OWN_DIR_jam_slice:-}" ] || [ -n "$${CHAINS_jam_slice:-}" ] || chains=$$OWN_DIR_jam_slice/scan_chains.txt; \
	  awk '/^chain /{chain++} {if (chain == 1 && ++row == 11) {held = $$0; next} print; if (chain == 1 && row == 12) print held}' \
	  $$chains > $(FAULT_DIR)/swapped_chains.txt
	$(call fault_run,scan_order,CHAINS_jam_slice=$(FAULT_DIR)/swapped_chains.txt SCAN_OUT=$(FAULT_DIR)/scan_order $(SIGNOFF_TASKSET)tests/scan_shift/run.sh jam_slice)
	@echo "fault: tie the first scan input in a copy of the slice's netlist low"
	@netlist=$${NETLIST_jam_slice:-$${OWN_DIR_jam_slice:-build/signoff/jam_slice.full}/layout/final.v}; \
	  sed -e "0,/\.SI(/s/\.SI([^)]*)/.SI(1'b0)/" $$netlist > $(FAULT_DIR)/tied_si.v
	$(call fault_run,scan_broken,NETLIST_jam_slice=$(FAULT_DIR)/tied_si.v SCAN_OUT=$(FAULT_DIR)/scan_broken $(SIGNOFF_TASKSET)tests/scan_shift/run.sh jam_slice)
	@echo "fault: raise every resistance in a copy of the top's slow parasitics a thousandfold"
	@spef=$${SPEF_jam_top_SS:-$${OWN_DIR_jam_top:-build/signoff/jam_top.full}/parasitics/SS.spef}; \
	  awk '/^\*[A-Z_]+/{section = $$1} section == "*RES" && NF == 4 {$$4 = $$4 * 1000} {print}' $$spef \
	  > $(FAULT_DIR)/top_resistive.spef
	$(call fault_run,flat_timing,SPEF_jam_top_SS=$(FAULT_DIR)/top_resistive.spef FLAT_MODES=shift FLAT_CORNERS=SS FLAT_OUT=$(FAULT_DIR)/flat_timing $(SIGNOFF_TASKSET)scripts/flat_timing.sh)
	$(call fault_run,clock_table,SPEF_jam_top_SS=$(FAULT_DIR)/top_resistive.spef CLOCK_CORNERS=SS CLOCK_OUT=$(FAULT_DIR)/clock_table $(SIGNOFF_TASKSET)scripts/clock_table.sh)
	@echo "fault: name cells of the match hold<N> up to 9% of its cell area, in a copy of its database"
	@DAMAGE=hold DAMAGE_LEVEL=jam_match DAMAGE_OUT=$(FAULT_DIR)/hold.odb \
	  $(SIGNOFF_TASKSET)openroad -threads 1 -no_init -no_splash -exit scripts/damage_copy.tcl | grep "^damage_copy"
	$(call fault_run,hold_buffers,ODB_jam_match=$(FAULT_DIR)/hold.odb OWN_OUT=$(FAULT_DIR)/own $(SIGNOFF_TASKSET)scripts/own_check.sh hold_buffers scripts/hold_buffers.tcl)
	@echo "fault: swap two cells in five of the top to SLVT, in a copy of its database"
	@DAMAGE=slvt DAMAGE_LEVEL=jam_top DAMAGE_OUT=$(FAULT_DIR)/slvt.odb \
	  $(SIGNOFF_TASKSET)openroad -threads 1 -no_init -no_splash -exit scripts/damage_copy.tcl | grep "^damage_copy"
	$(call fault_run,slvt_share,ODB_jam_top=$(FAULT_DIR)/slvt.odb OWN_OUT=$(FAULT_DIR)/own $(SIGNOFF_TASKSET)scripts/own_check.sh slvt_share scripts/slvt_share.tcl)
	@echo "fault: move u_slice3 6 um east, in a copy of the top's database"
	@DAMAGE=channel DAMAGE_LEVEL=jam_top DAMAGE_OUT=$(FAULT_DIR)/channel.odb \
	  $(SIGNOFF_TASKSET)openroad -threads 1 -no_init -no_splash -exit scripts/damage_copy.tcl | grep "^damage_copy"
	$(call fault_run,floorplan_figures,ODB_jam_top=$(FAULT_DIR)/channel.odb OWN_OUT=$(FAULT_DIR)/own $(SIGNOFF_TASKSET)scripts/own_check.sh floorplan_figures scripts/floorplan_figures.tcl)
	@echo "fault: take the buffer off the slice's rx_data[0], in a copy of its database"
	@DAMAGE=port DAMAGE_LEVEL=jam_slice DAMAGE_OUT=$(FAULT_DIR)/port.odb \
	  $(SIGNOFF_TASKSET)openroad -threads 1 -no_init -no_splash -exit scripts/damage_copy.tcl | grep "^damage_copy"
	$(call fault_run,port_buffers,ODB_jam_slice=$(FAULT_DIR)/port.odb OWN_OUT=$(FAULT_DIR)/own $(SIGNOFF_TASKSET)scripts/own_check.sh port_buffers scripts/port_buffers.tcl)
	@echo "fault: tie u_slice1's slice number to 0 in a copy of the top's RTL"
	@sed -e "s/\.slice_id(2'd1)/.slice_id(2'd0)/" rtl/top/jam_top.v > $(FAULT_DIR)/jam_top_tied.v
	@python3 -c 'import json, sys; d = json.load(open("designs/jam_top.json")); d["files"] = [sys.argv[1] if f == "rtl/top/jam_top.v" else f for f in d["files"]]; json.dump(d, open(sys.argv[2], "w"))' \
	  $(FAULT_DIR)/jam_top_tied.v $(FAULT_DIR)/jam_top_tied.json
	$(call fault_run,static_inputs,STATIC_DESIGN=$(FAULT_DIR)/jam_top_tied.json STATIC_OUT=$(FAULT_DIR)/static_inputs $(SIGNOFF_TASKSET)scripts/static_inputs.sh)
	@$(MAKE) --no-print-directory four-state-fault
	@$(MAKE) --no-print-directory floorplan-check-fault
	@$(MAKE) --no-print-directory top-trace-faults
	@echo "fault: every bad input was caught"

.PHONY: four-state-fault floorplan-check-fault

# A copy of the slice's control RTL in which the valid marker line has no reset. The line is 34
# stages deep and holds its unknown bits through reset, so tx<g>_valid must be reported unknown.
four-state-fault:
	@mkdir -p $(FAULT_DIR)
	@echo "fault: take the reset off valid_tap, which drives tx_valid, in a copy of jam_slice_control.v"
	@sed -e "/valid_tap <= {DEPTH{1'b0}};/d" rtl/slice/jam_slice_control.v > $(FAULT_DIR)/jam_slice_control_unreset.v
	@if cmp -s rtl/slice/jam_slice_control.v $(FAULT_DIR)/jam_slice_control_unreset.v; then \
	  echo "fault: no reset of valid_tap found in rtl/slice/jam_slice_control.v"; exit 1; fi
	@python3 -c 'import json, sys; d = json.load(open("designs/jam_top.json")); d["files"] = [sys.argv[1] if f == "rtl/slice/jam_slice_control.v" else f for f in d["files"]]; json.dump(d, open(sys.argv[2], "w"))' \
	  $(FAULT_DIR)/jam_slice_control_unreset.v $(FAULT_DIR)/jam_slice_control_unreset.json
	$(call fault_run,four_state,FOUR_STATE_DESIGN=$(FAULT_DIR)/jam_slice_control_unreset.json $(SIGNOFF_TASKSET)bash tests/four_state/run.sh)
	@grep -q "^four_state: cycle [0-9]* tx0_valid is x" $(FAULT_DIR)/four_state.log \
	  || { echo "fault: four_state names no unknown tx0_valid"; exit 1; }
	@grep -m 1 "^four_state: cycle [0-9]* tx0_valid is x" $(FAULT_DIR)/four_state.log | sed -e "s/^/  /"

# The placed slice with one SRAM turned to R0, checked as CI checks it. The floorplan check ends
# with "check_floorplan: N misses" rather than a NAME FAIL line, and prints one FAIL line per miss.
FLOORPLAN_ODB = $(or $(PLACED_ODB_jam_slice),build/jam_slice/placed.odb)
FLOORPLAN_CHAINS = $(or $(CHAINS_jam_slice),build/jam_slice/reports/scan_chains.txt)

floorplan-check-fault:
	@mkdir -p $(FAULT_DIR)
	@echo "fault: turn one SRAM to R0 in a copy of the placed slice's database"
	@ODB_jam_slice=$(FLOORPLAN_ODB) DAMAGE=orient DAMAGE_LEVEL=jam_slice DAMAGE_OUT=$(FAULT_DIR)/orient.odb \
	  $(SIGNOFF_TASKSET)openroad -threads 1 -no_init -no_splash -exit scripts/damage_copy.tcl \
	  | grep "^damage_copy" | tee $(FAULT_DIR)/orient.damage
	@echo "fault: check_floorplan"
	@set +e; LEVEL=jam_slice SETTINGS=flow/partition/jam_slice.settings.tcl CHECK_DB=$(FAULT_DIR)/orient.odb \
	  CHAIN_FILE=$(FLOORPLAN_CHAINS) $(SIGNOFF_TASKSET)openroad -threads 1 -no_init -no_splash -exit \
	  scripts/check_floorplan.tcl > $(FAULT_DIR)/check_floorplan.log 2>&1; status=$$?; \
	  macro=$$(sed -n -e "s/^damage_copy: \(.*\) turned from .*/\1/p" $(FAULT_DIR)/orient.damage); \
	  [ -n "$$macro" ] || { echo "fault: no SRAM was turned"; exit 1; }; \
	  verdict=$$(grep -aE "^check_floorplan: ([0-9]+ misses|all items met)$$" $(FAULT_DIR)/check_floorplan.log | tail -n 1); \
	  echo "  $$verdict"; grep -a "^FAIL " $(FAULT_DIR)/check_floorplan.log | sed -e "s/^/  /"; \
	  case $$verdict in *" misses") [ "$$status" != 0 ] || { echo "fault: check_floorplan missed with exit 0"; exit 1; } ;; \
	    *) echo "fault: check_floorplan was not caught, log in $(FAULT_DIR)/check_floorplan.log"; exit 1 ;; esac; \
	  grep -qF "FAIL macro $$macro:" $(FAULT_DIR)/check_floorplan.log \
	    || { echo "fault: check_floorplan names no miss on $$macro"; exit 1; }

# Wiring trace of the top level
.PHONY: top-trace top-trace-faults
TRACE_GDS = $(or $(GDS_jam_top),$(if $(OWN_DIR_jam_top),$(OWN_DIR_jam_top)/final.gds,build/jam_top/eco/final.gds))
TRACE_DAMAGE = $(SIGNOFF_TASKSET)$(PYTHON_EXE) scripts/top_trace_damage.py --gds $(TRACE_GDS) \
  --database $(FAULT_DIR)/top_trace.tsv --technology $(PLATFORM_DIR)/KLayout/asap7.lyt

top-trace:
	$(SIGNOFF_TASKSET)scripts/top_trace.sh

# Copies of the top's GDS with one M4 wire of a two-pin net cut, and with the M4 wires of two such
# nets on neighbouring tracks joined. Each run must fail and name the damaged nets in its findings.
top-trace-faults:
	@mkdir -p $(FAULT_DIR)
	@TRACE_EXPORT=$(FAULT_DIR)/top_trace.tsv $(SIGNOFF_TASKSET)openroad -threads 1 -no_init -no_splash -exit \
	  scripts/top_trace_export.tcl | grep "^top_trace_export"
	@echo "fault: cut one M4 wire of a two-pin net in a copy of the top's GDS"
	@$(TRACE_DAMAGE) open --out $(FAULT_DIR)/top_trace_open.gds --nets $(FAULT_DIR)/top_trace_open.nets
	$(call fault_run,top_trace_open,GDS_jam_top=$(FAULT_DIR)/top_trace_open.gds TRACE_OUT=$(FAULT_DIR)/top_trace_open $(SIGNOFF_TASKSET)scripts/top_trace.sh)
	@net=$$(cat $(FAULT_DIR)/top_trace_open.nets); grep -q "^open.$$net: " $(FAULT_DIR)/top_trace_open/findings.txt \
	  || { echo "fault: top_trace_open names no open on $$net"; exit 1; }
	@echo "fault: join the M4 wires of two nets that the layout does not short, in a copy of the top's GDS"
	@echo "fault: trace of the undamaged GDS, for the nets that it shorts already"
	@TRACE_OUT=$(FAULT_DIR)/top_trace_clean $(SIGNOFF_TASKSET)scripts/top_trace.sh > $(FAULT_DIR)/top_trace_clean.log 2>&1 || true; \
	  grep -aE "^TOP_TRACE (PASS|FAIL)" $(FAULT_DIR)/top_trace_clean.log \
	  || { echo "fault: the undamaged trace gave no verdict"; exit 1; }
	@$(TRACE_DAMAGE) short --out $(FAULT_DIR)/top_trace_short.gds --nets $(FAULT_DIR)/top_trace_short.nets \
	  --avoid $(FAULT_DIR)/top_trace_clean/findings.txt
	$(call fault_run,top_trace_short,GDS_jam_top=$(FAULT_DIR)/top_trace_short.gds TRACE_OUT=$(FAULT_DIR)/top_trace_short $(SIGNOFF_TASKSET)scripts/top_trace.sh)
	@set -- $$(cat $(FAULT_DIR)/top_trace_short.nets); grep "^short" $(FAULT_DIR)/top_trace_short/findings.txt \
	  | grep " $$1 at " | grep -q " $$2 at " || { echo "fault: top_trace_short names no short of $$1 and $$2"; exit 1; }
