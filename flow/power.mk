# streaming power by class, unit, clock gate and register, from a sign-off run's power table and activity
POWER_SIGNOFF_DIR ?= $(BUILD)/signoff/pwr1
POWER_NETLIST ?= $(BUILD)/pwr1/final/$(TOP).v
POWER_OUT ?= $(BUILD)/power/$(notdir $(POWER_SIGNOFF_DIR))

.PHONY: power-report
power-report:
	@mkdir -p $(dir $(POWER_OUT))
	$(PYTHON) scripts/power_breakdown.py $(POWER_SIGNOFF_DIR) --netlist $(POWER_NETLIST) \
		--tsv $(POWER_OUT).tsv.new > $(POWER_OUT).rst.new || { rm -f $(POWER_OUT).*.new; exit 1; }
	mv $(POWER_OUT).tsv.new $(POWER_OUT).tsv
	mv $(POWER_OUT).rst.new $(POWER_OUT).rst
	@echo "power-report: $(POWER_OUT).rst and $(POWER_OUT).tsv"
