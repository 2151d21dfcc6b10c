# Continuous integration

CI_JOBS ?= 7
CI_LEVELS := jam_slice jam_match jam_top

.PHONY: ci ci-steps ci-model ci-four-state ci-signoff ci-slice ci-floorplan ci-early

# Run the sign-off checks beside the slice flow: 7 cores for signoff and 8 threads for OpenROAD
ci:
	$(MAKE) -j 4 --output-sync=line ci-steps
	@echo "ci: every step passed"

ci-steps: ci-model ci-four-state ci-signoff ci-slice ci-floorplan ci-early ci-clock-table

# the hand-off clock table's row check, on a complete table and on one without the match's SRAMs
ci-clock-table:
	@echo "ci: clock table row check"
	scripts/check_clock_table.sh tests/cases/clock_table_complete.csv
	! scripts/check_clock_table.sh tests/cases/clock_table_no_match_srams.csv

# reference model self-test
ci-model:
	@echo "ci: reference model self-test"
	python3 model/jam_model.py --self-test

# four-state reset simulation
ci-four-state:
	@echo "ci: four-state reset simulation"
	bash tests/four_state/run.sh
	@echo "ci: slice numbers tied at the top"
	scripts/static_inputs.sh

# bench, coverage and mutants at every level
ci-signoff:
	@for level in $(CI_LEVELS); do \
	  echo "ci: signoff lock,design,bench,coverage,mutants on $$level"; \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) \
	    --out build/signoff/$$level.ci || exit 1; \
	done

# slice through global placement, with its constraint checks
ci-slice:
	@echo "ci: slice flow through global placement"
	$(MAKE) global LEVEL=jam_slice

# floorplan and scan targets on the slice after detailed placement, which honours the halos
ci-floorplan: ci-slice
	@echo "ci: detailed placement of the slice"
	$(MAKE) place LEVEL=jam_slice
	@echo "ci: floorplan and scan targets of the slice"
	LEVEL=jam_slice SETTINGS=flow/partition/jam_slice.settings.tcl CHECK_DB=build/jam_slice/placed.odb \
	  CHAIN_FILE=build/jam_slice/reports/scan_chains.txt \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# constraints and taps before routing, every level
# The top is synthesized into a folder of its own, so that the top's flow keeps its netlist.
ci-early: ci-floorplan
	@echo "ci: early sign-off of the placed slice"
	signoff run signoff/jam_slice.toml --early build/jam_slice/global.odb --out build/signoff/jam_slice.early
	$(MAKE) synth LEVEL=jam_match
	@echo "ci: early sign-off of the synthesized match"
	signoff run signoff/jam_match.toml --early build/jam_match/synth.v --out build/signoff/jam_match.early
	@echo "ci: synthesis of the top with the partitions as black boxes from their RTL ports"
	@mkdir -p build/ci/jam_top/logs build/ci/jam_top/views
	TOP_BUILD=build/ci/jam_top TOP_VIEWS=build/ci/jam_top/views TOP_ABC_DELAY=800 TMPDIR=/tmp \
	  TOP_PARTITION_RTL="rtl/slice/jam_slice.v rtl/match/jam_match.v" \
	  TOP_RTL="$(sort $(wildcard rtl/top/*.v)) rtl/common/jam_clock_gate.v rtl/common/jam_reset_sync.v" \
	  yosys -q -l build/ci/jam_top/logs/synth.log -c flow/top/synth.tcl
	@echo "ci: early sign-off of the synthesized top"
	signoff run signoff/jam_top.toml --early build/ci/jam_top/synth.v --out build/signoff/jam_top.early
