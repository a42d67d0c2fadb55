# Revision B: synthesis and the physical ECO on the routed revision A

REVB_VARIANT := revb
REVB_RTL_FILES := $(addprefix $(REVB_RTL)/,$(notdir $(RTL_FILES)))
REVB_NETLIST := $(ORFS_DIR)/results/sky130hd/wakerobin_eq/$(REVB_VARIANT)/1_2_yosys.v
REVB_STAT := $(ORFS_DIR)/reports/sky130hd/wakerobin_eq/$(REVB_VARIANT)/synth_stat.txt

.PHONY: synth-revb

# patched copy of the RTL
$(REVB_RTL_FILES) &: $(RTL_FILES) eco/revision_b.patch
	make --no-print-directory revb-rtl

# Same configuration as revision A, in a variant folder of its own.
$(REVB_NETLIST): $(REVB_RTL_FILES) $(KIT_VIEWS) flow/config.mk $(wildcard flow/synth.tcl) constraints/func.sdc constraints/common.sdc
	rm -rf $(dir $(REVB_NETLIST))
	TMPDIR=/tmp $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	  WORK_HOME=$(ORFS_DIR) FLOW_VARIANT=$(REVB_VARIANT) NUM_CORES=$(THREADS) \
	  RTL_FILES="$(REVB_RTL_FILES)" FFT_POINTS_PER_CYCLE=4 \
	  $(REVB_NETLIST)

synth-revb: $(SYNTH_NETLIST) $(REVB_NETLIST)
	@tclsh flow/count_cells.tcl $(SYNTH_STAT) 4 "revision A"
	@tclsh flow/count_cells.tcl $(REVB_STAT) 4 "revision B"

# The ECO runs on a routed revision-A database and both synthesized
# netlists, each of which can be given on make's command line.
ECO_START_DB ?= $(FINAL).odb
ECO_START_NETLIST ?= $(SYNTH_NETLIST)
ECO_NETLIST ?= $(REVB_NETLIST)
ECO_DIR := $(STAGE_DIR)/eco
ECO_ROUTED := $(ECO_DIR)/routed
ECO_TIMED := $(ECO_DIR)/timed4
ECO_FINAL := $(ECO_DIR)/final
ECO_THREADS ?= 4
ECO_ANTENNA_ROUNDS ?= 3

.PHONY: eco eco-gds eco-equiv eco-signoff

$(ECO_ROUTED).odb: $(ECO_START_DB) $(ECO_START_NETLIST) $(ECO_NETLIST) eco/revision_b.tcl flow/clear_access.tcl $(FLOW_SETTINGS)
	@mkdir -p $(ECO_DIR)/logs
	STAGE_INPUT=$(abspath $(ECO_START_DB)) STAGE_OUTPUT=$@ THREADS=$(ECO_THREADS) \
	  ECO_START_NETLIST=$(abspath $(ECO_START_NETLIST)) ECO_NETLIST=$(abspath $(ECO_NETLIST)) \
	  $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) -log $(ECO_DIR)/logs/revision_b.log eco/revision_b.tcl

# Setup repair of the routed ECO on its own extraction at the slow and fast
# corners, within the cell limit (eco/timing.tcl, which exits with 2 where
# no endpoint misses), and the route of what it changed, in two rounds: an
# old cell that the first round resizes keeps only the drive that fits in
# its place, so the second repairs on the extraction of the first's routes.
# A third round repairs what the second's routes leave under the margin (on
# run R6's ECO the second round left an estimate of +0.032 ns, on an
# extraction that its own route then changed); where nothing is under the
# margin it copies the database unchanged. A fourth round does the same
# for the third's routes, which on R12's ECO took back what its estimate
# had gained. A round whose buffering stops exits with 3, and runs again
# without buffering.
define eco_timing_round
$(ECO_DIR)/$(2)_slow.spef $(ECO_DIR)/$(2)_fast.spef &: $(ECO_DIR)/$(2).odb flow/extract.tcl $(FLOW_SETTINGS)
	for corner in slow fast; do \
	  THREADS=$(ECO_THREADS) EXTRACT_CORNER=$$$$corner STAGE_INPUT=$$< STAGE_OUTPUT=$(ECO_DIR)/$(2)_$$$$corner.spef \
	    $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) -log $(ECO_DIR)/logs/extract_$(2)_$$$$corner.log flow/extract.tcl || exit 1; \
	done

$(ECO_DIR)/$(1).odb: $(ECO_DIR)/$(2).odb $(ECO_DIR)/$(2)_slow.spef $(ECO_DIR)/$(2)_fast.spef eco/timing.tcl \
    flow/clear_access.tcl flow/route_changes.sh flow/route_changes.tcl flow/clear_stuck.tcl $(FLOW_SETTINGS)
	THREADS=$(ECO_THREADS) ECO_REPORT=$(ECO_DIR)/revision_b.rpt ECO_TIMING_REPORTS="$(3)" \
	SPEF_SLOW=$(ECO_DIR)/$(2)_slow.spef SPEF_FAST=$(ECO_DIR)/$(2)_fast.spef \
	STAGE_INPUT=$$< STAGE_OUTPUT=$(ECO_DIR)/$(1)_unrouted.odb $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) \
	  -log $(ECO_DIR)/logs/$(1).log eco/timing.tcl; \
	status=$$$$?; \
	if [ $$$$status -eq 3 ]; then \
	  ECO_NO_BUFFERING=1 THREADS=$(ECO_THREADS) ECO_REPORT=$(ECO_DIR)/revision_b.rpt ECO_TIMING_REPORTS="$(3)" \
	  SPEF_SLOW=$(ECO_DIR)/$(2)_slow.spef SPEF_FAST=$(ECO_DIR)/$(2)_fast.spef \
	  STAGE_INPUT=$$< STAGE_OUTPUT=$(ECO_DIR)/$(1)_unrouted.odb $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) \
	    -log $(ECO_DIR)/logs/$(1)_sized.log eco/timing.tcl; \
	  status=$$$$?; \
	fi; \
	if [ $$$$status -eq 0 ]; then \
	  THREADS=$(ECO_THREADS) LOG_DIR=$(ECO_DIR)/logs sh flow/route_changes.sh $(ECO_DIR)/$(1)_unrouted.odb $$@ $(1) || exit 1; \
	elif [ $$$$status -eq 2 ]; then \
	  cp $$< $$@; \
	else \
	  exit 1; \
	fi
endef
$(eval $(call eco_timing_round,timed,routed,))
$(eval $(call eco_timing_round,timed2,timed,$(ECO_DIR)/reports/timed.rpt))
$(eval $(call eco_timing_round,timed3,timed2,$(ECO_DIR)/reports/timed.rpt $(ECO_DIR)/reports/timed2.rpt))
$(eval $(call eco_timing_round,timed4,timed3,$(ECO_DIR)/reports/timed.rpt $(ECO_DIR)/reports/timed2.rpt $(ECO_DIR)/reports/timed3.rpt))

# Antenna diodes on the routed ECO, then fill. Its own session, because
# repair_antennas crashed in the ECO's session after the sweep.
$(ECO_FINAL).odb: $(ECO_TIMED).odb eco/antennas.tcl flow/clear_access.tcl $(FLOW_SETTINGS)
	STAGE_INPUT=$< STAGE_OUTPUT=$@ THREADS=$(ECO_THREADS) ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) \
	  $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) -log $(ECO_DIR)/logs/antennas.log eco/antennas.tcl

# same stream method as the revision-A GDS
$(ECO_FINAL).gds: $(ECO_FINAL).odb
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt --output $(ECO_FINAL).lyt \
	  --lef-files $(CELL_LEFS) --reference-dir $(ECO_DIR)
	klayout -zz -r $(FLOW_HOME)/util/def2stream.py \
	  -rd design_name=wakerobin_eq -rd tech_file=$(ECO_FINAL).lyt -rd layer_map= \
	  -rd in_def=$(ECO_FINAL).def -rd in_files="$(FINAL_GDS_FILES)" -rd seal_file= \
	  -rd out_file=$@

# Count the cells that the ECO added, removed, resized and moved against
# the start database. A moved copy of the result must fail the count.
ECO_COUNT = COUNT_START_DB=$(abspath $(ECO_START_DB)) COUNT_DB=$(ECO_FINAL).odb \
  $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) eco/count_changes.tcl

eco: $(ECO_FINAL).odb
	@cat $(ECO_DIR)/revision_b.rpt | sed -n '1,/^added/p'
	@COUNT_LIST=$(ECO_DIR)/changes.txt $(ECO_COUNT) > $(ECO_DIR)/logs/count_changes.log 2>&1; \
	status=$$?; grep '^count_changes' $(ECO_DIR)/logs/count_changes.log; exit $$status
	@echo "eco: tests/cases/eco_moved_cells.tcl must fail the count"
	@if COUNT_CASE=tests/cases/eco_moved_cells.tcl $(ECO_COUNT) > $(ECO_DIR)/logs/count_case.log 2>&1; then \
	  echo "eco: the moved copy passed the count"; exit 1; \
	fi; grep '^count_changes: FAIL' $(ECO_DIR)/logs/count_case.log

eco-gds: $(ECO_FINAL).gds

# The ECO netlist must equal revision B, and the unpatched revision-A
# netlist must fail the same check.
ECO_BAD_NETLIST ?= $(basename $(ECO_START_DB)).v

eco-equiv: $(ECO_FINAL).odb $(ECO_NETLIST)
	sh eco/check_equiv.sh $(ECO_NETLIST) $(ECO_FINAL).v $(ECO_DIR)/equiv_final
	@echo "eco-equiv: $(ECO_BAD_NETLIST) must fail"
	@if sh eco/check_equiv.sh $(ECO_NETLIST) $(ECO_BAD_NETLIST) $(ECO_DIR)/equiv_bad; then \
	  echo "eco-equiv: $(ECO_BAD_NETLIST) passed the check"; exit 1; \
	fi

# Sign-off of revision B, then its equivalence check. Both run, and the
# target fails at the end if either failed.
eco-signoff: $(ECO_FINAL).gds $(ECO_NETLIST)
	@status=0; \
	$(SIGNOFF) run signoff/wakerobin_eq_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	make --no-print-directory eco-equiv || status=1; \
	exit $$status
