# register transfers met by a core reset, on release 1.2, release 1.3 as first landed, release 1.3 and its netlists
RESET_TRANSFER_DIR := $(BUILD)/resetxfer
RESET_TRANSFER_PERIODS := 6.25 7.2727
RESET_TRANSFER_PHASES := 0 3.1 7.7 13.3
RESET_TRANSFER_FIRST_COMMIT := f06dc36
RESET_TRANSFER_FIRST = $(RESET_TRANSFER_DIR)/first/src
RESET_TRANSFER_PLUSARGS :=
RESET_TRANSFER_NETLIST_PLUSARGS :=

# sources of each design, and the release label that the bench prints
RESET_TRANSFER_DESIGNS := r12 first s160 synth final area1
reset_transfer_label_r12 := 1.2
reset_transfer_label_first := 1.3-first
reset_transfer_label_s160 := 1.3
reset_transfer_label_synth := 1.3-synth
reset_transfer_label_final := 1.3-final
reset_transfer_label_area1 := 1.4-final
reset_transfer_rtl_r12 = $(PWR_SRC)/rtl
reset_transfer_rtl_first = $(RESET_TRANSFER_FIRST)/s160/rtl
reset_transfer_rtl_s160 = $(S160)/rtl
reset_transfer_netlist_synth = $(S160_DIR)/synth/$(TOP).v
reset_transfer_netlist_final = $(S160_DIR)/final/$(TOP).v
reset_transfer_netlist_area1 = $(AREA1_DIR)/final/$(TOP).v

$(RESET_TRANSFER_FIRST)/extracted:
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $(RESET_TRANSFER_FIRST_COMMIT) $(S160)/rtl | tar -x -C $(@D)
	touch $@

# file lists; the netlists take the probes by their flat names
$(RESET_TRANSFER_DIR)/r12/files.f: $(PWR_SRC)/applied
$(RESET_TRANSFER_DIR)/first/files.f: $(RESET_TRANSFER_FIRST)/extracted
$(RESET_TRANSFER_DIR)/s160/files.f: $(S160_RTL_FILES)

$(foreach design,r12 first s160,$(RESET_TRANSFER_DIR)/$(design)/files.f): $(RESET_TRANSFER_DIR)/%/files.f:
	$(call check_inputs,$(KIT_CELL_MODELS) $(KIT_MODELS))
	mkdir -p $(@D)
	printf '%s\n' tests/reset_transfer_tb.sv $(KIT_CELL_MODELS) $(KIT_MODELS) \
	    $(sort $(wildcard $(reset_transfer_rtl_$*)/*.sv)) > $@.new
	grep -q 'tfa_top.sv$$' $@.new
	mv $@.new $@

# a netlist is never built from here, so a missing one fails
$(foreach design,synth final area1,$(RESET_TRANSFER_DIR)/$(design)/files.f): $(RESET_TRANSFER_DIR)/%/files.f: FORCE
	$(call check_inputs,$(reset_transfer_netlist_$*) $(KIT_CELL_MODELS) $(KIT_MODELS))
	mkdir -p $(@D)
	printf '%s\n' +define+RESET_TRANSFER_NETLIST tests/reset_transfer_tb.sv $(KIT_CELL_MODELS) $(KIT_MODELS) \
	    $(reset_transfer_netlist_$*) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# one run: design, period, cfg_clk phase and expectation
# The records of a run are kept apart from the simulator's own lines, and a run without its final line fails.
# $(call reset_transfer_rule,DESIGN,PERIOD,PHASE,EXPECT)
define reset_transfer_rule
$(RESET_TRANSFER_DIR)/$(1)/$(2)/$(3)/$(4)/records.txt: $(RESET_TRANSFER_DIR)/$(1)/files.f tests/reset_transfer_tb.sv \
	$$(reset_transfer_netlist_$(1))
	rm -rf $$(@D)
	mkdir -p $$(@D)
	@status=0; $$(call simulate,$$<,reset_transfer_tb,+release=$$(reset_transfer_label_$(1)) +period_ns=$(2) \
	    +cfg_phase_ns=$(3) +expect=$(4) $$(RESET_TRANSFER_PLUSARGS) \
	    $$(if $$(filter synth final area1,$(1)),$$(RESET_TRANSFER_NETLIST_PLUSARGS))) > $$(@D)/sim.log 2>&1 || status=$$$$?; \
	grep -E '^(TRIAL|RESET_TRANSFER|ERROR)' $$(@D)/sim.log > $$@.new || true; \
	if [ $$$$status -ne 0 ] || ! grep -q '^RESET_TRANSFER ' $$@.new; then \
	    tail -n 20 $$(@D)/sim.log; echo "FAIL: run $(1) $(2) ns phase $(3) did not finish (exit $$$$status)"; exit 1; \
	fi; \
	mv $$@.new $$@; grep '^RESET_TRANSFER ' $$@
endef

$(foreach design,$(RESET_TRANSFER_DESIGNS),$(foreach period,$(RESET_TRANSFER_PERIODS),$(foreach phase,$(RESET_TRANSFER_PHASES),\
	$(foreach expect,none spec,$(eval $(call reset_transfer_rule,$(design),$(period),$(phase),$(expect)))))))

reset_transfer_records = $(foreach period,$(RESET_TRANSFER_PERIODS),$(foreach phase,$(RESET_TRANSFER_PHASES),\
	$(RESET_TRANSFER_DIR)/$(1)/$(period)/$(phase)/$(2)/records.txt))

# every record of a run with +expect=spec must pass
reset_transfer_pass = @for file in $(1); do grep -q '^RESET_TRANSFER PASS' $$file \
	|| { echo "FAIL: $$file"; grep -v 'broken=none' $$file | grep -m5 '^TRIAL'; exit 1; }; done

.PHONY: reset-transfer-r12 reset-transfer-first reset-transfer-s160 reset-transfer-netlists reset-transfer-area1 \
	reset-transfer-table
reset-transfer-r12: $(call reset_transfer_records,r12,none) $(call reset_transfer_records,r12,spec)
reset-transfer-first: $(call reset_transfer_records,first,none) $(call reset_transfer_records,first,spec)
reset-transfer-s160: $(call reset_transfer_records,s160,spec)
	$(call reset_transfer_pass,$^)
reset-transfer-netlists: $(call reset_transfer_records,synth,spec) $(call reset_transfer_records,final,spec)
	$(call reset_transfer_pass,$^)

# release 1.4's final netlist at its clock
reset-transfer-area1: $(foreach phase,$(RESET_TRANSFER_PHASES),$(RESET_TRANSFER_DIR)/area1/6.25/$(phase)/spec/records.txt)
	$(call reset_transfer_pass,$^)

# outcome table by phase row and the offsets where release 1.2 and release 1.3 differ
RESET_TRANSFER_TABLE := $(RESET_TRANSFER_DIR)/table.txt
reset_transfer_table_expect = $(if $(filter s160,$(1)),spec,none)
RESET_TRANSFER_TABLE_RUNS = $(foreach design,r12 first s160,$(foreach file,$(call reset_transfer_records,$(design),$(call \
	reset_transfer_table_expect,$(design))),--run $(design)=$(file)))

reset-transfer-table: $(call reset_transfer_records,r12,none) $(call reset_transfer_records,first,none) \
	$(call reset_transfer_records,s160,spec) scripts/reset_transfer.py
	$(PYTHON) scripts/reset_transfer.py $(RESET_TRANSFER_TABLE_RUNS) --compare r12 s160 --compare first s160 \
	    --out $(RESET_TRANSFER_TABLE)
	cat $(RESET_TRANSFER_TABLE)

# continuous integration: release 1.3 at both periods against the specification
.PHONY: check-reset-transfer check-reset-transfer-selftest
check-reset-transfer: reset-transfer-s160

# the request synchronizer given back its core reset, in a copy of the release-1.3 sources, must fail on a write
# acknowledged before the reset that lands again after it; so must release 1.3 as first landed at 6.25 ns
RESET_TRANSFER_SELFTEST := $(RESET_TRANSFER_DIR)/selftest
RESET_TRANSFER_FAULT_FILE := tfa_regs.sv
RESET_TRANSFER_FAULT_FROM := \.rst_n    (1'b1),
RESET_TRANSFER_FAULT_TO := .rst_n    (rst_n),

check-reset-transfer-selftest: $(RESET_TRANSFER_DIR)/first/6.25/0/spec/records.txt
	rm -rf $(RESET_TRANSFER_SELFTEST)
	mkdir -p $(RESET_TRANSFER_SELFTEST)
	cp -r $(S160)/rtl $(RESET_TRANSFER_SELFTEST)/rtl
	sed -i "s/$(RESET_TRANSFER_FAULT_FROM)/$(RESET_TRANSFER_FAULT_TO)/" $(RESET_TRANSFER_SELFTEST)/rtl/$(RESET_TRANSFER_FAULT_FILE)
	test "$$(grep -c -F "$(RESET_TRANSFER_FAULT_TO)" $(RESET_TRANSFER_SELFTEST)/rtl/$(RESET_TRANSFER_FAULT_FILE))" = 1
	printf '%s\n' tests/reset_transfer_tb.sv $(KIT_CELL_MODELS) $(KIT_MODELS) > $(RESET_TRANSFER_SELFTEST)/files.f
	ls $(RESET_TRANSFER_SELFTEST)/rtl/*.sv >> $(RESET_TRANSFER_SELFTEST)/files.f
	$(call simulate,$(RESET_TRANSFER_SELFTEST)/files.f,reset_transfer_tb,+release=fault +period_ns=6.25 +expect=spec \
	    +kinds=write_setting) > $(RESET_TRANSFER_SELFTEST)/sim.log 2>&1
	@for file in $(RESET_TRANSFER_SELFTEST)/sim.log $<; do \
	    grep -q '^RESET_TRANSFER FAIL' $$file || { echo "FAIL: the check passed $$file"; exit 1; }; \
	    grep -q 'broken=.*acknowledged_again' $$file || { echo "FAIL: no acknowledged write landing again in $$file"; exit 1; }; \
	    echo "fault found: $$(grep -m1 '^RESET_TRANSFER' $$file)"; \
	done

# releases 1.0 to 1.2 against the specification, and their sources as signed off
# The signed-off sources serve a request still high after a core reset again, so they must fail on an acknowledged
# write landing again; the mended ones have release 1.3's handshake and must pass.
RESET_TRANSFER_SIGNED_COMMIT := 01779ba
RESET_TRANSFER_SIGNED = $(RESET_TRANSFER_DIR)/signed/src
RESET_TRANSFER_EARLY := r10 r11 r12
RESET_TRANSFER_EARLY_SIGNED := $(addsuffix -signed,$(RESET_TRANSFER_EARLY))
reset_transfer_label_r10 := 1.0
reset_transfer_label_r11 := 1.1
reset_transfer_label_r10-signed := 1.0-signed
reset_transfer_label_r11-signed := 1.1-signed
reset_transfer_label_r12-signed := 1.2-signed
reset_transfer_rtl_r10 = rtl
reset_transfer_rtl_r11 = $(ECO_SRC)/rtl
reset_transfer_rtl_r10-signed = $(RESET_TRANSFER_SIGNED)/rtl
reset_transfer_rtl_r11-signed = $(RESET_TRANSFER_SIGNED)/eco1/rtl
reset_transfer_rtl_r12-signed = $(RESET_TRANSFER_SIGNED)/pwr1/rtl

# sources of every release at a commit, with the patches of releases 1.1 and 1.2 applied as flow/eco.mk and
# flow/pwr1.mk do, in FOLDER/rtl, eco1/rtl, pwr1/rtl, s160/rtl and l6/rtl
# $(call extract_releases,COMMIT,FOLDER)
define extract_releases
	rm -rf $(2)
	mkdir -p $(2)/eco1
	git archive $(1) rtl eco pwr1 s160 l6 | tar -x -C $(2)
	cp -r $(2)/rtl $(2)/eco1/
	patch -p1 --no-backup-if-mismatch -s -d $(2)/eco1 < $(2)/eco/rtl.patch
	cp -r $(2)/eco1/rtl $(2)/pwr1/
	patch -p1 --no-backup-if-mismatch -s -d $(2)/pwr1 < $(2)/pwr1/rtl.patch
	! find $(2) -name '*.rej' -o -name '*.orig' | grep .
endef

$(RESET_TRANSFER_SIGNED)/extracted:
	$(call extract_releases,$(RESET_TRANSFER_SIGNED_COMMIT),$(@D))
	touch $@

$(RESET_TRANSFER_DIR)/r10/files.f: $(RTL_FILES)
$(RESET_TRANSFER_DIR)/r11/files.f: $(ECO_SRC)/applied
$(foreach design,$(RESET_TRANSFER_EARLY_SIGNED),$(RESET_TRANSFER_DIR)/$(design)/files.f): $(RESET_TRANSFER_SIGNED)/extracted

$(foreach design,r10 r11 $(RESET_TRANSFER_EARLY_SIGNED),$(RESET_TRANSFER_DIR)/$(design)/files.f): \
	$(RESET_TRANSFER_DIR)/%/files.f:
	$(call check_inputs,$(KIT_CELL_MODELS) $(KIT_MODELS))
	mkdir -p $(@D)
	printf '%s\n' tests/reset_transfer_tb.sv $(KIT_CELL_MODELS) $(KIT_MODELS) \
	    $(sort $(wildcard $(reset_transfer_rtl_$*)/*.sv)) > $@.new
	grep -q 'tfa_top.sv$$' $@.new
	mv $@.new $@

$(foreach design,r10 r11 $(RESET_TRANSFER_EARLY_SIGNED),$(foreach period,$(RESET_TRANSFER_PERIODS),\
	$(foreach phase,$(RESET_TRANSFER_PHASES),$(eval $(call reset_transfer_rule,$(design),$(period),$(phase),spec)))))

# GAIN_START written with 0xDD8B, rst_n alone low for 3 cycles from the cycle after the access, with the host
# still holding reg_req: GAIN_START must read its reset value 0x1000 after the reset. The case is a mode of the
# read-reset bench, and each run starts the write at every clk edge of the repeat length.
$(foreach design,$(RESET_TRANSFER_EARLY) $(RESET_TRANSFER_EARLY_SIGNED),$(RESET_TRANSFER_DIR)/$(design)/gain_start.f): \
	$(RESET_TRANSFER_DIR)/%/gain_start.f: $(RESET_TRANSFER_DIR)/%/files.f
	sed 's|^tests/reset_transfer_tb.sv$$|tests/read_reset_tb.sv|' $< > $@.new
	grep -q '^tests/read_reset_tb.sv$$' $@.new
	mv $@.new $@

# $(call reset_transfer_gain_start_rule,DESIGN,PERIOD,PHASE)
define reset_transfer_gain_start_rule
$(RESET_TRANSFER_DIR)/$(1)/$(2)/$(3)/gain_start/records.txt: $(RESET_TRANSFER_DIR)/$(1)/gain_start.f tests/read_reset_tb.sv
	rm -rf $$(@D)
	mkdir -p $$(@D)
	@status=0; $$(call simulate,$$<,read_reset_tb,+release=$$(reset_transfer_label_$(1)) +period_ns=$(2) \
	    +cfg_phase_ns=$(3) +case=gain_start) > $$(@D)/sim.log 2>&1 || status=$$$$?; \
	grep -E '^(CASE|GAIN_START_RESET|ERROR)' $$(@D)/sim.log > $$@.new || true; \
	if [ $$$$status -ne 0 ] || ! grep -q '^GAIN_START_RESET ' $$@.new; then \
	    tail -n 20 $$(@D)/sim.log; echo "FAIL: run $(1) $(2) ns phase $(3) did not finish (exit $$$$status)"; exit 1; \
	fi; \
	mv $$@.new $$@; grep '^GAIN_START_RESET ' $$@
endef

$(foreach design,$(RESET_TRANSFER_EARLY) $(RESET_TRANSFER_EARLY_SIGNED),$(foreach period,$(RESET_TRANSFER_PERIODS),\
	$(foreach phase,$(RESET_TRANSFER_PHASES),$(eval $(call reset_transfer_gain_start_rule,$(design),$(period),$(phase))))))

reset_transfer_gain_start_records = $(foreach period,$(RESET_TRANSFER_PERIODS),$(foreach phase,$(RESET_TRANSFER_PHASES),\
	$(RESET_TRANSFER_DIR)/$(1)/$(period)/$(phase)/gain_start/records.txt))

reset_transfer_gain_start_pass = @for file in $(1); do grep -q '^GAIN_START_RESET PASS' $$file \
	|| { echo "FAIL: $$file"; awk '/^(CASE|ERROR)/ && !/broken=none/ && shown++ < 5' $$file; exit 1; }; done

.PHONY: reset-transfer-1.0 reset-transfer-1.1 reset-transfer-1.2 reset-transfer-signed-selftest
reset-transfer-1.0: $(call reset_transfer_records,r10,spec) $(call reset_transfer_gain_start_records,r10)
	$(call reset_transfer_pass,$(call reset_transfer_records,r10,spec))
	$(call reset_transfer_gain_start_pass,$(call reset_transfer_gain_start_records,r10))
reset-transfer-1.1: $(call reset_transfer_records,r11,spec) $(call reset_transfer_gain_start_records,r11)
	$(call reset_transfer_pass,$(call reset_transfer_records,r11,spec))
	$(call reset_transfer_gain_start_pass,$(call reset_transfer_gain_start_records,r11))
reset-transfer-1.2: $(call reset_transfer_records,r12,spec) $(call reset_transfer_gain_start_records,r12)
	$(call reset_transfer_pass,$(call reset_transfer_records,r12,spec))
	$(call reset_transfer_gain_start_pass,$(call reset_transfer_gain_start_records,r12))

# every run on the signed-off sources must fail, the transfers on an acknowledged write landing again
reset-transfer-signed-selftest: $(foreach design,$(RESET_TRANSFER_EARLY_SIGNED),\
	$(call reset_transfer_records,$(design),spec) $(call reset_transfer_gain_start_records,$(design)))
	@for file in $(foreach design,$(RESET_TRANSFER_EARLY_SIGNED),$(call reset_transfer_records,$(design),spec)); do \
	    grep -q '^RESET_TRANSFER FAIL' $$file || { echo "FAIL: the check passed $$file"; exit 1; }; \
	    grep -q '^TRIAL.*broken=.*acknowledged_again' $$file \
	        || { echo "FAIL: no acknowledged write landing again in $$file"; exit 1; }; \
	done
	@for file in $(foreach design,$(RESET_TRANSFER_EARLY_SIGNED),$(call reset_transfer_gain_start_records,$(design))); do \
	    grep -q '^GAIN_START_RESET FAIL' $$file || { echo "FAIL: the case passed $$file"; exit 1; }; \
	done
	@for design in $(RESET_TRANSFER_EARLY_SIGNED); do \
	    echo "$$design: $$(cat $(RESET_TRANSFER_DIR)/$$design/*/*/spec/records.txt | grep -c '^TRIAL.*acknowledged_again')" \
	        "trials with an acknowledged write landing again," \
	        "$$(cat $(RESET_TRANSFER_DIR)/$$design/*/*/gain_start/records.txt | grep -c '^CASE.*acknowledged_again')" \
	        "GAIN_START cases"; \
	done
