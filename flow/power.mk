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

# power over the whole workload run, beside the window's: a copy of a sign-off configuration without the window,
# run for power alone
POWER_CONFIG ?= signoff/tfa_pwr1.toml
POWER_WHOLE_RUN = $(BUILD)/power/$(basename $(notdir $(POWER_CONFIG)))_whole_run

.PHONY: power-whole-run
power-whole-run:
	mkdir -p $(BUILD)/power
	sed -e '/^from_ns = /d' -e '/^to_ns = /d' $(POWER_CONFIG) > $(POWER_WHOLE_RUN).toml
	grep -q '^workload = ' $(POWER_WHOLE_RUN).toml
	! grep -qE '^(from|to)_ns = ' $(POWER_WHOLE_RUN).toml
	signoff run $(POWER_WHOLE_RUN).toml --only power --out $(POWER_WHOLE_RUN)
