# Power on the bench's workload

POWER_STAGE ?= final
POWER_DB ?= $(STAGE_DIR)/$(POWER_STAGE).odb
POWER_DIR ?= $(STAGE_DIR)/power/$(POWER_STAGE)

# Routed stages are extracted at typical, the others estimated.
ifneq ($(filter detail_route repair_routed% electrical final,$(POWER_STAGE)),)
POWER_SPEF ?= $(POWER_DIR)/typical.spef
endif

.PHONY: power power-place power-cts power-final check-power

power-place:
	@$(MAKE) --no-print-directory power POWER_STAGE=detail_place

power-cts:
	@$(MAKE) --no-print-directory power POWER_STAGE=cts

power-final:
	@$(MAKE) --no-print-directory power POWER_STAGE=final

power: $(POWER_DIR)/power.txt
	@cat $(POWER_DIR)/breakdown.txt

$(POWER_DIR)/netlist.v: $(POWER_DB) flow/power_netlist.tcl $(FLOW_SETTINGS)
	@mkdir -p $(POWER_DIR)
	STAGE_INPUT=$< STAGE_OUTPUT=$@ $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  -log $(POWER_DIR)/netlist.log flow/power_netlist.tcl

$(POWER_DIR)/workload.saif: $(POWER_DIR)/netlist.v flow/power_activity.sh flow/power_dump.sv \
    flow/power_primitives.v tb/wakerobin_eq_tb.sv
	sh flow/power_activity.sh $< $@

# Extract with the kit's nominal rules. The finish stage's typical SPEF
# comes from the platform's own rules.
$(POWER_DIR)/typical.spef: $(POWER_DB) flow/extract.tcl $(FLOW_SETTINGS)
	@mkdir -p $(POWER_DIR)
	EXTRACT_CORNER=typical STAGE_INPUT=$< STAGE_OUTPUT=$@ $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  -log $(POWER_DIR)/extract.log flow/extract.tcl

$(POWER_DIR)/power.txt: $(POWER_DIR)/workload.saif $(POWER_SPEF) $(KIT_VIEWS) flow/report_power.tcl \
    $(FLOW_SETTINGS) constraints/func.sdc constraints/common.sdc
	POWER_SAIF=$< POWER_SPEF=$(POWER_SPEF) STAGE_INPUT=$(POWER_DB) STAGE_OUTPUT=$@ \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(POWER_DIR)/power.log flow/report_power.tcl

# The report must fail on each bad case and pass on the stage's own activity.
check-power: $(POWER_DIR)/power.txt
	@mkdir -p $(POWER_DIR)/cases; status=0; \
	for bad in tests/cases/power_*.tcl; do \
	  name=$$(basename $$bad .tcl); \
	  echo "check-power: $$bad must fail"; \
	  if POWER_CASE=$$bad POWER_SAIF=$(POWER_DIR)/workload.saif POWER_SPEF=$(POWER_SPEF) STAGE_INPUT=$(POWER_DB) \
	      STAGE_OUTPUT=$(POWER_DIR)/cases/$$name/power.txt $(OPENROAD) -exit -no_init -threads $(THREADS) \
	      flow/report_power.tcl > $(POWER_DIR)/cases/$$name.log 2>&1; then \
	    echo "check-power: $$bad passed the report"; status=1; \
	  else \
	    grep -h '^Error' $(POWER_DIR)/cases/$$name.log | sed 's/^/  /'; \
	  fi; \
	done; \
	rm -f $(POWER_DIR)/cases/*/*.saif; \
	grep -h '^annotated' $(POWER_DIR)/power.txt | sed 's/^/check-power: good activity, /'; \
	exit $$status
