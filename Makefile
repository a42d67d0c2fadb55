# wakerobin-eq build

PROJECT_DIR := $(CURDIR)
BUILD_DIR ?= build
FFT_POINTS_PER_CYCLE ?= 4
PYTHON ?= /usr/bin/python3
RTL_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
OPENROAD ?= openroad
SIGNOFF ?= signoff
THREADS ?= 8
PICTURE ?= runs/placed.png

# paths
BUILD_ROOT := $(abspath $(BUILD_DIR))
KIT_DIR := $(BUILD_ROOT)/kit
ORFS_DIR := $(BUILD_ROOT)/orfs
VARIANT := width$(FFT_POINTS_PER_CYCLE)
SYNTH_NETLIST := $(ORFS_DIR)/results/sky130hd/wakerobin_eq/$(VARIANT)/1_2_yosys.v
SYNTH_STAT := $(ORFS_DIR)/reports/sky130hd/wakerobin_eq/$(VARIANT)/synth_stat.txt
ifeq ($(FFT_POINTS_PER_CYCLE),4)
STAGE_DIR := $(BUILD_ROOT)
else
STAGE_DIR := $(BUILD_ROOT)/$(VARIANT)
endif
LOG_DIR := $(STAGE_DIR)/logs
PLACED := $(STAGE_DIR)/detail_place.odb
STITCHED := $(STAGE_DIR)/scan_stitch.odb
KIT_VIEWS := $(KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
FLOW_SETTINGS := flow/settings.tcl flow/open.tcl
CELL_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
             $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
             $(KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
             $(KIT_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef

export FLOW_HOME PDK_ROOT PROJECT_DIR KIT_DIR FFT_POINTS_PER_CYCLE RTL_FILES STAGE_DIR THREADS

.PHONY: all synth cells floorplan place report read-nets flow-ci early check-floorplan check-scan picture routed-picture test test-all signoff signoff-b check-layout model clean revb-rtl
.DELETE_ON_ERROR:

all: place

# SRAM views
$(KIT_VIEWS): flow/kit_views.tcl
	tclsh flow/kit_views.tcl $(KIT_DIR)

# synthesis
synth: $(SYNTH_NETLIST)
	@tclsh flow/count_cells.tcl $(SYNTH_STAT) $(FFT_POINTS_PER_CYCLE)

# Yosys's ABC hangs where TMPDIR is long, so it gets a short one.
# The stock makefile does not know the project's synthesis script, so its
# results are removed first and always made again here.
$(SYNTH_NETLIST): $(RTL_FILES) $(KIT_VIEWS) flow/config.mk $(wildcard flow/synth.tcl) constraints/func.sdc constraints/common.sdc
	rm -rf $(dir $(SYNTH_NETLIST))
	TMPDIR=/tmp $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	  WORK_HOME=$(ORFS_DIR) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(THREADS) \
	  $(SYNTH_NETLIST)

cells:
	$(MAKE) synth FFT_POINTS_PER_CYCLE=4
	$(MAKE) synth FFT_POINTS_PER_CYCLE=2

# physical stages, each from the database before it
define stage
$(STAGE_DIR)/$(1).odb: $(2) flow/$(1).tcl $(FLOW_SETTINGS)
	@mkdir -p $(LOG_DIR)
	STAGE_INPUT=$(2) STAGE_OUTPUT=$$@ $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  -log $(LOG_DIR)/$(1).log flow/$(1).tcl
endef

$(eval $(call stage,floorplan,$(SYNTH_NETLIST)))
$(eval $(call stage,macros,$(STAGE_DIR)/floorplan.odb))
$(eval $(call stage,pins,$(STAGE_DIR)/macros.odb))
$(eval $(call stage,pdn,$(STAGE_DIR)/pins.odb))
$(eval $(call stage,taps,$(STAGE_DIR)/pdn.odb))
$(eval $(call stage,scan_replace,$(STAGE_DIR)/taps.odb))
$(eval $(call stage,global_place,$(STAGE_DIR)/scan_replace.odb))
$(eval $(call stage,sram_capture,$(STAGE_DIR)/global_place.odb))
$(eval $(call stage,scan_stitch,$(STAGE_DIR)/sram_capture.odb))
$(eval $(call stage,detail_place,$(STAGE_DIR)/scan_stitch.odb))

floorplan: $(STAGE_DIR)/taps.odb

place: $(PLACED)

# placed timing in both modes
report: $(PLACED)
	for mode in func shift; do \
	  MODE=$$mode STAGE_INPUT=$(PLACED) STAGE_OUTPUT=$(STAGE_DIR)/report_$$mode \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOG_DIR)/report_$$mode.log flow/report_timing.tcl || exit 1; \
	done

# SRAM read-data nets against the macros' load limit, on the slow
# extraction if SPEF_SLOW names one
READ_NETS_DB ?= $(PLACED)
read-nets: $(READ_NETS_DB)
	@mkdir -p $(LOG_DIR)
	STAGE_INPUT=$(READ_NETS_DB) STAGE_OUTPUT=$(STAGE_DIR)/read_nets SPEF_SLOW=$(SPEF_SLOW) \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOG_DIR)/read_nets.log flow/report_read_nets.tcl

# The flow as CI runs it: through global placement and scan stitching.
# Legal placement and its repair are left to the detailed placement stage.
flow-ci: $(STITCHED)

early: $(STITCHED)
	$(SIGNOFF) run signoff/wakerobin_eq.toml -j $(THREADS) --early $(STITCHED)

# The check must pass on the placed design and fail on each bad case.
FLOORPLAN_DB ?= $(STITCHED)
check-floorplan: $(FLOORPLAN_DB)
	CHECK_DB=$(FLOORPLAN_DB) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
	@for bad in tests/cases/floorplan_*.tcl; do \
	  echo "check-floorplan: $$bad must fail"; \
	  if CHECK_DB=$(FLOORPLAN_DB) CHECK_CASE=$$bad $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl; then \
	    echo "check-floorplan: $$bad passed the check"; exit 1; \
	  fi; \
	done

# layout picture of the placed design
picture: $(PLACED)
	echo "read_db $(PLACED); write_def $(STAGE_DIR)/placed.def" | $(OPENROAD) -exit -no_init
	klayout -zz -r flow/picture.py -rd def_path=$(STAGE_DIR)/placed.def \
	  -rd lefs="$(CELL_LEFS)" -rd png=$(PICTURE) -rd pixels=1200

# layout picture of the routed design, without the filler cells
routed-picture: $(STAGE_DIR)/final.odb
	klayout -zz -r flow/picture.py -rd def_path=$(STAGE_DIR)/final.def \
	  -rd lefs="$(CELL_LEFS)" -rd png=runs/routed.png -rd pixels=1200

# The top-level bench is left to test-all, because sign-off's bench item
# runs the same runs in CI.
test:
	$(PYTHON) tests/model/run_model_tests.py
	for script in tests/unit/run_*.sh tests/unit/seq_run.sh; do sh $$script || exit 1; done
	sh tests/formal/run.sh
	sh tests/eco/run_revb.sh
	sh tests/eco/run_issue_abort.sh
	sh tests/directed/run.sh
	sh tests/width2/run.sh
	sh tests/xprop/run.sh

test-all: test
	sh tests/run_bench.sh
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DB=$(PLACED)

# Sign-off of the routed design and the project's own checks, with
# revision B beside them from the same final database. Revision B runs in
# the background with its own cores and log, which is printed at the end.
# Every step runs, and the target fails at the end if any of them failed.
SIGNOFF_FLAGS ?= --record
SIGNOFF_CORES ?= 8
REVB_THREADS ?= 4
REVB_SIGNOFF_CORES ?= 5
signoff: $(STAGE_DIR)/final.gds $(SYNTH_NETLIST)
	@mkdir -p $(LOG_DIR); status=0; \
	make --no-print-directory signoff-b THREADS=$(REVB_THREADS) SIGNOFF_CORES=$(REVB_SIGNOFF_CORES) \
	  > $(LOG_DIR)/signoff_b.log 2>&1 & revision_b=$$!; \
	$(SIGNOFF) run signoff/wakerobin_eq.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	sh tests/scan/run.sh $(STAGE_DIR)/final.odb || status=1; \
	sh tests/xprop/run.sh || status=1; \
	make --no-print-directory check-layout || status=1; \
	make --no-print-directory check-views || status=1; \
	wait $$revision_b || status=1; \
	echo "signoff: revision B ($(LOG_DIR)/signoff_b.log)"; \
	cat $(LOG_DIR)/signoff_b.log; \
	exit $$status

# Revision B by ECO on revision A's final database: the cell count, the
# sign-off of revision B with its equivalence check, the scan flush on the
# ECO's database and the views. The [frozen] exceptions of revision B's
# sign-off are written from the ECO's changes first (eco/frozen_except.tcl);
# a run that changes them says so, and the file is committed.
# The ECO scripts plan within ECO_BUILD_LIMIT in every step below, since a
# failed ECO is run again by the steps that need its database. It is the
# count's own limit of 250, now that the patch is routed within it; a run
# may raise it to see how far over the limit an ECO would go.
ECO_BUILD_LIMIT ?= 250
signoff-b: $(STAGE_DIR)/final.odb
	@status=0; \
	export ECO_CELL_LIMIT=$(ECO_BUILD_LIMIT); \
	make --no-print-directory synth-revb || status=1; \
	make --no-print-directory eco || status=1; \
	tclsh eco/frozen_except.tcl $(STAGE_DIR)/eco/changes.txt signoff/wakerobin_eq_eco.toml || status=1; \
	git diff --quiet -- signoff/wakerobin_eq_eco.toml 2>/dev/null || echo "signoff-b: the [frozen] exceptions of signoff/wakerobin_eq_eco.toml changed"; \
	make --no-print-directory eco-signoff || status=1; \
	BUILD_DIR=$(ECO_DIR) sh tests/scan/run.sh $(ECO_FINAL).odb || status=1; \
	make --no-print-directory views-b || status=1; \
	exit $$status

# Utilization, outline, clock insertion delay and skew of the routed layout,
# at each corner. A square die must fail the outline check.
check-layout: $(STAGE_DIR)/final.odb
	@status=0; \
	for corner in slow typical fast; do \
	  CHECK_DB=$(STAGE_DIR)/final.odb CHECK_SPEF=$(STAGE_DIR)/final.spef CHECK_CORNER=$$corner \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/check_layout.tcl \
	    > $(LOG_DIR)/check_layout_$$corner.log 2>&1 || status=1; \
	  grep '^check_layout\|^  ' $(LOG_DIR)/check_layout_$$corner.log; \
	done; \
	CHECK_DB=$(STAGE_DIR)/final.odb CHECK_SPEF=$(STAGE_DIR)/final.spef CHECK_CASE=tests/cases/layout_square_die.tcl \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/check_layout.tcl > $(LOG_DIR)/check_layout_case.log 2>&1; \
	if grep -q '^check_layout: FAIL outline' $(LOG_DIR)/check_layout_case.log; then \
	  echo "check-layout: the square die fails the outline check as it must"; \
	else \
	  echo "check-layout: the square die passed the outline check"; status=1; \
	fi; \
	exit $$status

check-scan: $(PLACED)
	sh tests/scan/run.sh $(PLACED)

model:
	sh model/murphi/run.sh

# revision B: a copy of the frozen RTL with the ECO patch applied
REVB_RTL := $(BUILD_ROOT)/revb/rtl

# An ECO patches the RTL of the layout it changes, which REVB_BASE can name
# by commit. The files are given the time of extraction, so that they are
# not older than the worktree's RTL that the rule depends on.
REVB_BASE ?=

revb-rtl:
	rm -rf $(REVB_RTL)
	mkdir -p $(dir $(REVB_RTL))
ifeq ($(REVB_BASE),)
	cp -r rtl $(REVB_RTL)
else
	git archive $(REVB_BASE) rtl | tar -x -m -C $(dir $(REVB_RTL))
endif
	patch -d $(REVB_RTL) -p1 --no-backup-if-mismatch --forward < eco/revision_b.patch

clean:
	rm -rf $(STAGE_DIR)/*.odb $(STAGE_DIR)/*.def $(LOG_DIR) $(ORFS_DIR) $(KIT_DIR)

include flow/backend.mk
include flow/eco.mk
include flow/views.mk
include flow/power.mk
