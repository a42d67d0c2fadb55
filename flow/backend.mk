# Back end: clock tree to final views

FINAL := $(STAGE_DIR)/final
SRAM_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds
FINAL_GDS_FILES := $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds \
                   $(SRAM_GDS)/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
                   $(SRAM_GDS)/sky130_sram_1kbyte_1rw1r_32x256_8.gds

.PHONY: cts route final gds routed-report

$(eval $(call stage,cts,$(PLACED)))
$(STAGE_DIR)/cts.odb: flow/port_registers.tcl
$(eval $(call stage,repair_timing,$(STAGE_DIR)/cts.odb))
$(eval $(call stage,global_route,$(STAGE_DIR)/repair_timing.odb))
$(eval $(call stage,detail_route,$(STAGE_DIR)/global_route.odb))

# extraction of a routed database at the slow and fast corners
$(STAGE_DIR)/%_slow.spef $(STAGE_DIR)/%_fast.spef: $(STAGE_DIR)/%.odb flow/extract.tcl $(FLOW_SETTINGS)
	@mkdir -p $(LOG_DIR)
	for corner in slow fast; do \
	  EXTRACT_CORNER=$$corner STAGE_INPUT=$< STAGE_OUTPUT=$(STAGE_DIR)/$*_$$corner.spef \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOG_DIR)/extract_$*_$$corner.log flow/extract.tcl || exit 1; \
	done

# Repair on the extracted routes, in four rounds. A round repairs on the
# extraction of the routes before it and routes only what it changed. The
# first round's new nets are timed without wires, and on run R1 it left
# -0.800 ns and a 395 fF net that it had made, so the second round repairs
# on the extraction of the first round's routes. On run R2 the second
# round left 45 slew pins on the scan enable's tree, 5 pins just over their
# limits, diodes from its antenna rounds, and one port register 0.783 ns
# late, so a third round repairs those on the second round's extraction.
# On run R3 the third round left 4 slew and 1 capacitance pins on nets that
# it had changed, and one net over the antenna rule whose diodes did not
# count, so a fourth round repairs on the third round's extraction.
# The rounds after the first mend antennas. Each first buffers the pins
# over the rule that diodes cannot mend (flow/antenna_pins.tcl, which exits
# with 2 where there are none) and routes them, then adds diodes in up to
# three rounds of diodes and routing (flow/antenna_rounds.sh). Each route
# runs in sessions of its own (flow/route_changes.sh). On run R6 the route
# of the first diode round stopped with DRT-1231 when it ran in the diodes'
# session, where it could not be tried again.
define repair_round
$(STAGE_DIR)/$(1).odb: $(STAGE_DIR)/$(2).odb $(STAGE_DIR)/$(2)_slow.spef $(STAGE_DIR)/$(2)_fast.spef \
    flow/repair_routed.tcl flow/port_registers.tcl flow/clear_access.tcl flow/route_changes.sh flow/route_changes.tcl flow/clear_stuck.tcl \
    flow/antenna_pins.tcl flow/antenna_rounds.sh flow/antenna_diodes.tcl flow/antennas.tcl $(FLOW_SETTINGS)
	@mkdir -p $(LOG_DIR)
	SPEF_SLOW=$(STAGE_DIR)/$(2)_slow.spef SPEF_FAST=$(STAGE_DIR)/$(2)_fast.spef \
	STAGE_INPUT=$$< STAGE_OUTPUT=$(STAGE_DIR)/$(1)_unrouted.odb $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  -log $(LOG_DIR)/$(1).log flow/repair_routed.tcl
	LOG_DIR=$(LOG_DIR) sh flow/route_changes.sh $(STAGE_DIR)/$(1)_unrouted.odb $(STAGE_DIR)/$(1)_routed.odb $(1)
	antenna_input=$(STAGE_DIR)/$(1)_routed.odb; \
	if [ $(3) -gt 0 ]; then \
	  STAGE_INPUT=$$$$antenna_input STAGE_OUTPUT=$(STAGE_DIR)/$(1)_pins.odb $(OPENROAD) -exit -no_init -threads $(THREADS) \
	    -log $(LOG_DIR)/$(1)_pins.log flow/antenna_pins.tcl; \
	  status=$$$$?; \
	  if [ $$$$status -eq 0 ]; then \
	    LOG_DIR=$(LOG_DIR) sh flow/route_changes.sh $(STAGE_DIR)/$(1)_pins.odb $(STAGE_DIR)/$(1)_pins_routed.odb $(1)_pins || exit 1; \
	    antenna_input=$(STAGE_DIR)/$(1)_pins_routed.odb; \
	  elif [ $$$$status -ne 2 ]; then \
	    exit 1; \
	  fi; \
	fi; \
	LOG_DIR=$(LOG_DIR) sh flow/antenna_rounds.sh $$$$antenna_input $$@ $(1) $(3)
endef

$(eval $(call repair_round,repair_routed,detail_route,0))
$(eval $(call repair_round,repair_routed2,repair_routed,3))
$(eval $(call repair_round,repair_routed3,repair_routed2,3))
$(eval $(call repair_round,repair_routed4,repair_routed3,3))

# The last slew and capacitance misses on the fourth round's extraction,
# mended by a larger driver or a buffer beside it (flow/fix_electrical.tcl,
# which exits with 2 where there are none), routed and checked for antennas.
$(STAGE_DIR)/electrical.odb: $(STAGE_DIR)/repair_routed4.odb $(STAGE_DIR)/repair_routed4_slow.spef $(STAGE_DIR)/repair_routed4_fast.spef \
    flow/fix_electrical.tcl flow/clear_access.tcl flow/route_changes.sh flow/route_changes.tcl flow/clear_stuck.tcl flow/antenna_rounds.sh flow/antenna_diodes.tcl flow/antennas.tcl $(FLOW_SETTINGS)
	@mkdir -p $(LOG_DIR)
	antenna_input=$<; \
	SPEF_SLOW=$(STAGE_DIR)/repair_routed4_slow.spef SPEF_FAST=$(STAGE_DIR)/repair_routed4_fast.spef \
	STAGE_INPUT=$< STAGE_OUTPUT=$(STAGE_DIR)/electrical_unrouted.odb $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  -log $(LOG_DIR)/electrical.log flow/fix_electrical.tcl; \
	status=$$?; \
	if [ $$status -eq 0 ]; then \
	  LOG_DIR=$(LOG_DIR) sh flow/route_changes.sh $(STAGE_DIR)/electrical_unrouted.odb $(STAGE_DIR)/electrical_routed.odb electrical || exit 1; \
	  antenna_input=$(STAGE_DIR)/electrical_routed.odb; \
	elif [ $$status -ne 2 ]; then \
	  exit 1; \
	fi; \
	LOG_DIR=$(LOG_DIR) sh flow/antenna_rounds.sh $$antenna_input $@ electrical 3
ROUTED := electrical

# timing of the repaired routes on their own extraction
routed-report: $(STAGE_DIR)/$(ROUTED)_slow.spef $(STAGE_DIR)/$(ROUTED)_fast.spef
	SPEF_SLOW=$(STAGE_DIR)/$(ROUTED)_slow.spef SPEF_FAST=$(STAGE_DIR)/$(ROUTED)_fast.spef \
	STAGE_INPUT=$(STAGE_DIR)/$(ROUTED).odb STAGE_OUTPUT=$(STAGE_DIR)/routed_report \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOG_DIR)/routed_report.log flow/report_routed.tcl

$(FINAL).odb: $(STAGE_DIR)/$(ROUTED).odb flow/finish.tcl $(FLOW_SETTINGS)
	@mkdir -p $(LOG_DIR)
	STAGE_INPUT=$< STAGE_OUTPUT=$@ $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  -log $(LOG_DIR)/finish.log flow/finish.tcl

# The technology file names the LEFs relative to the DEF's folder, or the
# stream loses its vias with only a warning.
$(FINAL).gds: $(FINAL).odb
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt --output $(FINAL).lyt \
	  --lef-files $(CELL_LEFS) --reference-dir $(STAGE_DIR)
	klayout -zz -r $(FLOW_HOME)/util/def2stream.py \
	  -rd design_name=wakerobin_eq -rd tech_file=$(FINAL).lyt -rd layer_map= \
	  -rd in_def=$(FINAL).def -rd in_files="$(FINAL_GDS_FILES)" -rd seal_file= \
	  -rd out_file=$@

cts: $(STAGE_DIR)/cts.odb
route: $(STAGE_DIR)/detail_route.odb
final: $(FINAL).odb
gds: $(FINAL).gds
