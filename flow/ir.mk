# Static IR drop by the project's own analysis, included by the top Makefile

# The specification takes 1.8 mW a bank. The cells count at the power that
# the sign-off power check measured on the same database (its power_mw less
# macro_power_mw), read from the whole run's report unless IR_CELL_MW is
# given. The SPEF is optional and only shapes how the cells' power is shared
# out.
IR_ODB ?= $(FLOW_RESULTS)/6_final.odb
IR_SDC ?= $(basename $(IR_ODB)).sdc
IR_SPEF ?= $(wildcard $(basename $(IR_ODB)).spef)
IR_BANK_MW ?= 1.8
IR_POWER_REPORT ?= $(BUILD)/signoff/full/report.json
IR_CELL_MW ?=
IR_OUT ?= $(FLOW_WORK)/ir

IR_RUN = env ULM_IR_ODB=$(IR_ODB) ULM_IR_SDC=$(IR_SDC) ULM_IR_SPEF="$(IR_SPEF)" \
  ULM_IR_BANK_MW=$(IR_BANK_MW) ULM_IR_CELL_MW=$$cell_mw ULM_IR_OUT=$(IR_OUT)

.PHONY: ir-check ir-check-fails

ir-check: $(FLOW_OBJECTS)/vars.tcl
	cell_mw="$(IR_CELL_MW)"; \
	if [ -z "$$cell_mw" ]; then \
	  cell_mw=$$(python3 $(FLOW_ROOT)/scripts/power_figure.py $(IR_POWER_REPORT)) || exit 1; \
	fi; \
	echo "ir: cells at $$cell_mw mW"; \
	$(IR_RUN) ULM_IR_STEP=load $(FLOW_OPENROAD) $(FLOW_ROOT)/scripts/ir_check.tcl && \
	$(IR_RUN) ULM_IR_STEP=solve $(FLOW_OPENROAD) $(FLOW_ROOT)/scripts/ir_check.tcl

# The check must fail with 100 mW in every bank.
ir-check-fails: $(FLOW_OBJECTS)/vars.tcl
	@if $(MAKE) --no-print-directory ir-check IR_BANK_MW=100 IR_SPEF= IR_OUT=$(IR_OUT)/fails \
	    > $(FLOW_WORK)/ir_fails.log 2>&1; then \
	  echo "the ir check passed 100 mW a bank"; exit 1; \
	fi
	@grep "^FAIL ir VDD" $(FLOW_WORK)/ir_fails.log || { echo "the ir check failed for another reason"; exit 1; }
