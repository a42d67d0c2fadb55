# Hand-off views of both revisions

VIEWS_DIR := $(BUILD_ROOT)/views
REVISION_A_DB ?= $(FINAL).odb
REVISION_B_DB ?= $(ECO_FINAL).odb
REVISION_A_GDS ?= $(basename $(REVISION_A_DB)).gds
REVISION_B_GDS ?= $(basename $(REVISION_B_DB)).gds
VIEW_CORNERS := slow:ss_100C_1v60 typical:tt_025C_1v80 fast:ff_n40C_1v95
VIEW_NAMES := $(foreach corner,$(VIEW_CORNERS),$(word 2,$(subst :, ,$(corner))))
VIEW_SUFFIXES := .gds .lef .v _pg.v _func.sdc _shift.sdc $(foreach name,$(VIEW_NAMES),_$(name).spef _$(name).lib)

.PHONY: views views-a views-b check-views FORCE

views: views-a views-b

FORCE:

# Views of one revision: $(1) target, $(2) variable prefix, $(3) label,
# $(4) folder, $(5) the steps that make the database and the GDS.
#
# The views hang on a record of the database's and the GDS's checksums, not
# on the files, so that make never starts the flow or the ECO to remake
# them. A missing database or GDS fails the target.
define revision_views
$(2)_DIR := $(VIEWS_DIR)/$(4)
$(2)_FILES := $$(addprefix $$($(2)_DIR)/wakerobin_eq,$(VIEW_SUFFIXES))
$(2)_SOURCES := $$($(2)_DIR)/sources.sha256

$(1): $$($(2)_FILES)
	tclsh scripts/check_views.tcl $$($(2)_DIR)
	@echo "$(1): $(3) views in $$($(2)_DIR)"
	@cat $$($(2)_SOURCES)

$$($(2)_SOURCES): FORCE
	@for file in $$($(2)_DB) $$($(2)_GDS); do \
	  test -f $$$$file || { echo "$(1): $(3) has no $$$$file (made by $(5)), so its views are not built"; exit 1; }; \
	done
	@mkdir -p $$($(2)_DIR)/logs
	@sha256sum $$(abspath $$($(2)_DB) $$($(2)_GDS)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$($(2)_DIR)/wakerobin_eq.gds: $$($(2)_SOURCES)
	cp $$($(2)_GDS) $$@

$$($(2)_DIR)/wakerobin_eq.lef $$($(2)_DIR)/wakerobin_eq.v $$($(2)_DIR)/wakerobin_eq_pg.v &: $$($(2)_SOURCES) flow/views_abstract.tcl $(FLOW_SETTINGS)
	STAGE_INPUT=$$($(2)_DB) STAGE_OUTPUT=$$($(2)_DIR)/wakerobin_eq.lef \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) -log $$($(2)_DIR)/logs/abstract.log flow/views_abstract.tcl

$$(foreach name,$(VIEW_NAMES),$$($(2)_DIR)/wakerobin_eq_$$(name).spef) &: $$($(2)_SOURCES) flow/extract.tcl $(FLOW_SETTINGS)
	for pair in $(VIEW_CORNERS); do \
	  corner=$$$${pair%%:*}; name=$$$${pair#*:}; \
	  EXTRACT_CORNER=$$$$corner STAGE_INPUT=$$($(2)_DB) STAGE_OUTPUT=$$($(2)_DIR)/wakerobin_eq_$$$$name.spef \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) -log $$($(2)_DIR)/logs/extract_$$$$corner.log flow/extract.tcl || exit 1; \
	done

$$($(2)_DIR)/wakerobin_eq_func.sdc $$($(2)_DIR)/wakerobin_eq_shift.sdc &: $$($(2)_SOURCES) \
    $$(foreach name,$(VIEW_NAMES),$$($(2)_DIR)/wakerobin_eq_$$(name).spef) $(KIT_VIEWS) \
    constraints/func.sdc constraints/shift.sdc constraints/common.sdc flow/views_sdc.tcl $(FLOW_SETTINGS)
	for mode in func shift; do \
	  MODE=$$$$mode STAGE_INPUT=$$($(2)_DB) STAGE_OUTPUT=$$($(2)_DIR)/wakerobin_eq_$$$$mode.sdc \
	  SPEF_SLOW=$$($(2)_DIR)/wakerobin_eq_ss_100C_1v60.spef \
	  SPEF_TYPICAL=$$($(2)_DIR)/wakerobin_eq_tt_025C_1v80.spef \
	  SPEF_FAST=$$($(2)_DIR)/wakerobin_eq_ff_n40C_1v95.spef \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) -log $$($(2)_DIR)/logs/sdc_$$$$mode.log flow/views_sdc.tcl || exit 1; \
	done

$$(foreach name,$(VIEW_NAMES),$$($(2)_DIR)/wakerobin_eq_$$(name).lib) &: $$($(2)_SOURCES) $$($(2)_DIR)/wakerobin_eq_func.sdc \
    $$(foreach name,$(VIEW_NAMES),$$($(2)_DIR)/wakerobin_eq_$$(name).spef) $(KIT_VIEWS) flow/views_liberty.tcl $(FLOW_SETTINGS)
	for pair in $(VIEW_CORNERS); do \
	  corner=$$$${pair%%:*}; name=$$$${pair#*:}; \
	  VIEW_CORNER=$$$$corner STAGE_INPUT=$$($(2)_DB) STAGE_OUTPUT=$$($(2)_DIR)/wakerobin_eq_$$$$name.lib \
	  SPEF=$$($(2)_DIR)/wakerobin_eq_$$$$name.spef SDC=$$($(2)_DIR)/wakerobin_eq_func.sdc \
	  VIEWS_SDC=$$($(2)_DIR)/logs/func_$$$$name.sdc \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) -log $$($(2)_DIR)/logs/liberty_$$$$corner.log flow/views_liberty.tcl || exit 1; \
	done
endef

# The check must pass on revision A's views and fail on each bad case.
check-views: views-a
	@for bad in tests/cases/views_*.tcl; do \
	  echo "check-views: $$bad must fail"; \
	  if tclsh scripts/check_views.tcl $(REVISION_A_DIR) $$bad > $(REVISION_A_DIR)/logs/check_$$(basename $$bad .tcl).log; then \
	    echo "check-views: $$bad passed the check"; exit 1; \
	  fi; \
	  grep -A1 '^check_views: FAIL' $(REVISION_A_DIR)/logs/check_$$(basename $$bad .tcl).log; \
	done

$(eval $(call revision_views,views-a,REVISION_A,revision A,revision_a,make gds))
$(eval $(call revision_views,views-b,REVISION_B,revision B,revision_b,make eco and make eco-gds))
