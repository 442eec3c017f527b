# lockstep simulation of release 1.2 against release 1.1
# Both designs run side by side on the same clocks, resets and inputs, and every output port is compared in every cycle
# of both clocks. The release-1.1 copy is renamed so that both elaborate together; the SRAM macros and the clock gate
# cell keep their names, because both copies use the same models.
LOCKSTEP_DIR := $(PWR_DIR)/lockstep
LOCKSTEP_RTL = $(PWR_SRC)/rtl
LOCKSTEP_REF_RTL = $(ECO_SRC)/rtl
LOCKSTEP_PREFIX := ref_
LOCKSTEP_KEEP = RM_IHPSG13_* $(CLOCK_GATE_CELL)
LOCKSTEP_SEED := 1
LOCKSTEP_CYCLES := 300000
LOCKSTEP_OUT = $(LOCKSTEP_DIR)/seed$(LOCKSTEP_SEED)
LOCKSTEP_MODELS = $(KIT_CELL_MODELS) $(KIT_MODELS)
LOCKSTEP_PLUSARGS :=
LOCKSTEP_SIM = $(call simulate,$(LOCKSTEP_OUT)/files.f,lockstep_tb,+seed=$(LOCKSTEP_SEED) +cycles=$(LOCKSTEP_CYCLES) \
	$(LOCKSTEP_PLUSARGS))

.PHONY: check-pwr1-lockstep check-pwr1-lockstep-selftest
check-pwr1-lockstep: $(PWR_SRC)/applied $(ECO_SRC)/applied
	$(call check_inputs,$(LOCKSTEP_MODELS))
	rm -rf $(LOCKSTEP_OUT)
	mkdir -p $(LOCKSTEP_OUT)
	$(PYTHON) scripts/lockstep.py --source $(LOCKSTEP_REF_RTL) --out $(LOCKSTEP_OUT)/ref --prefix $(LOCKSTEP_PREFIX) \
	    $(foreach name,$(LOCKSTEP_KEEP),--keep '$(name)') --file-list $(LOCKSTEP_OUT)/ref.f
	ls $(LOCKSTEP_RTL)/*.sv > $(LOCKSTEP_OUT)/new.f
	cat <(printf '%s\n' tests/lockstep_tb.sv $(LOCKSTEP_MODELS)) $(LOCKSTEP_OUT)/new.f $(LOCKSTEP_OUT)/ref.f \
	    > $(LOCKSTEP_OUT)/files.f
	@status=0; $(LOCKSTEP_SIM) > $(LOCKSTEP_OUT)/sim.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^LOCKSTEP PASS' $(LOCKSTEP_OUT)/sim.log; then \
	    grep -E '^(MISMATCH|LOCKSTEP|FATAL|ERROR)' $(LOCKSTEP_OUT)/sim.log || tail -n 20 $(LOCKSTEP_OUT)/sim.log; \
	    echo "FAIL lockstep of $(LOCKSTEP_RTL) against $(LOCKSTEP_REF_RTL), seed $(LOCKSTEP_SEED) (exit $$status)"; \
	    exit 1; \
	fi; \
	grep '^LOCKSTEP' $(LOCKSTEP_OUT)/sim.log

# one bit of the drive register's input inverted in a copy of the release-1.2 sources must fail on drv_data first
LOCKSTEP_SELFTEST := $(LOCKSTEP_DIR)/selftest
LOCKSTEP_FAULT_FILE := tfa_drive.sv
LOCKSTEP_FAULT_FROM := drv_data <= data_next;
LOCKSTEP_FAULT_TO := drv_data <= data_next ^ 24'h000100;
LOCKSTEP_FAULT_PORT := drv_data

check-pwr1-lockstep-selftest: $(PWR_SRC)/applied $(ECO_SRC)/applied
	rm -rf $(LOCKSTEP_SELFTEST)
	mkdir -p $(LOCKSTEP_SELFTEST)
	cp -r $(LOCKSTEP_RTL) $(LOCKSTEP_SELFTEST)/rtl
	sed -i "s/$(LOCKSTEP_FAULT_FROM)/$(LOCKSTEP_FAULT_TO)/" $(LOCKSTEP_SELFTEST)/rtl/$(LOCKSTEP_FAULT_FILE)
	test "$$(grep -c -F "$(LOCKSTEP_FAULT_TO)" $(LOCKSTEP_SELFTEST)/rtl/$(LOCKSTEP_FAULT_FILE))" = 1
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-pwr1-lockstep LOCKSTEP_RTL=$(LOCKSTEP_SELFTEST)/rtl \
	    LOCKSTEP_OUT=$(LOCKSTEP_SELFTEST)/run > $(LOCKSTEP_SELFTEST)/check.log 2>&1; then \
	    echo "FAIL: the lockstep check passed a changed $(LOCKSTEP_FAULT_PORT)"; exit 1; \
	fi; \
	first=$$(grep -m1 '^MISMATCH' $(LOCKSTEP_SELFTEST)/check.log || true); \
	case "$$first" in \
	"MISMATCH $(LOCKSTEP_FAULT_PORT) "*) echo "planted fault found: $$first";; \
	*) echo "FAIL: the lockstep check failed without a first mismatch on $(LOCKSTEP_FAULT_PORT)"; \
	    tail -n 20 $(LOCKSTEP_SELFTEST)/check.log; exit 1;; \
	esac
