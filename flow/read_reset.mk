# register reads met by a core reset at sub-cycle offsets from each clk edge of the transfer, on every release and on
# the sources of every release as signed off
READ_RESET_DIR := $(BUILD)/readreset

# A release that clears the acknowledge with the core reset hands the host a read captured just before the reset
# only where a cfg_clk edge falls between the capture and the reset. At 19.5 ns one falls 0.41 ns after the capture
# edge of a read at 7.2727 ns.
READ_RESET_PHASES := 0 3.1 7.7 13.3 19.5
READ_RESET_SIGNED_COMMIT := 01779ba
READ_RESET_SIGNED = $(READ_RESET_DIR)/signed

# designs, the release label that the bench prints, their clock period and sources
# Release 1.4 has the RTL and clock of release 1.3, so its target takes the runs of release 1.3.
READ_RESET_DESIGNS := r10 r11 r12 r13 r15
READ_RESET_SIGNED_DESIGNS := $(addsuffix -signed,$(READ_RESET_DESIGNS))
read_reset_label_r10 := 1.0
read_reset_label_r11 := 1.1
read_reset_label_r12 := 1.2
read_reset_label_r13 := 1.3
read_reset_label_r15 := 1.5
read_reset_period_r10 := 7.2727
read_reset_period_r11 := 7.2727
read_reset_period_r12 := 7.2727
read_reset_period_r13 := 6.25
read_reset_period_r15 := 6.25
$(foreach design,$(READ_RESET_DESIGNS),\
	$(eval read_reset_label_$(design)-signed := $(read_reset_label_$(design))-signed)\
	$(eval read_reset_period_$(design)-signed := $(read_reset_period_$(design))))

read_reset_files_r10 = $(RTL_FILES)
read_reset_files_r11 = $(ECO_RTL_FILES)
read_reset_files_r12 = $(PWR_RTL_FILES)
read_reset_files_r13 = $(S160_RTL_FILES)
read_reset_files_r15 = $(L6_RTL_FILES)
read_reset_files_r10-signed = $(sort $(wildcard $(READ_RESET_SIGNED)/rtl/*.sv))
read_reset_files_r11-signed = $(sort $(wildcard $(READ_RESET_SIGNED)/eco1/rtl/*.sv))
read_reset_files_r12-signed = $(sort $(wildcard $(READ_RESET_SIGNED)/pwr1/rtl/*.sv))
read_reset_files_r13-signed = $(sort $(wildcard $(READ_RESET_SIGNED)/s160/rtl/*.sv))
read_reset_files_r15-signed = $(sort $(filter-out $(addprefix $(READ_RESET_SIGNED)/s160/rtl/,\
	$(notdir $(wildcard $(READ_RESET_SIGNED)/l6/rtl/*.sv))),$(read_reset_files_r13-signed)) \
	$(wildcard $(READ_RESET_SIGNED)/l6/rtl/*.sv))

# sources as signed off, extracted as in flow/reset_transfer.mk
$(READ_RESET_SIGNED)/extracted:
	$(call extract_releases,$(READ_RESET_SIGNED_COMMIT),$(@D))
	touch $@

# file lists
$(READ_RESET_DIR)/r10/files.f: $(RTL_FILES)
$(READ_RESET_DIR)/r11/files.f: $(ECO_SRC)/applied
$(READ_RESET_DIR)/r12/files.f: $(PWR_SRC)/applied
$(READ_RESET_DIR)/r13/files.f: $(S160_RTL_FILES)
$(READ_RESET_DIR)/r15/files.f: $(L6_RTL_FILES)
$(foreach design,$(READ_RESET_SIGNED_DESIGNS),$(READ_RESET_DIR)/$(design)/files.f): $(READ_RESET_SIGNED)/extracted

$(foreach design,$(READ_RESET_DESIGNS) $(READ_RESET_SIGNED_DESIGNS),$(READ_RESET_DIR)/$(design)/files.f): \
	$(READ_RESET_DIR)/%/files.f:
	$(call check_inputs,$(KIT_CELL_MODELS) $(KIT_MODELS))
	mkdir -p $(@D)
	printf '%s\n' tests/read_reset_tb.sv $(KIT_CELL_MODELS) $(KIT_MODELS) $(read_reset_files_$*) > $@.new
	test "$$(grep -c '/tfa_top.sv$$' $@.new)" = 1
	mv $@.new $@

# one run: design, period and cfg_clk phase
# The records of a run are kept apart from the simulator's own lines, and a run without its final line fails.
# $(call read_reset_rule,DESIGN,PERIOD,PHASE)
define read_reset_rule
$(READ_RESET_DIR)/$(1)/$(2)/$(3)/records.txt: $(READ_RESET_DIR)/$(1)/files.f tests/read_reset_tb.sv
	rm -rf $$(@D)
	mkdir -p $$(@D)
	@status=0; $$(call simulate,$$<,read_reset_tb,+release=$$(read_reset_label_$(1)) +period_ns=$(2) \
	    +cfg_phase_ns=$(3) +case=reads) > $$(@D)/sim.log 2>&1 || status=$$$$?; \
	grep -E '^(TRIAL|KIND|READ_RESET|ERROR)' $$(@D)/sim.log > $$@.new || true; \
	if [ $$$$status -ne 0 ] || ! grep -q '^READ_RESET ' $$@.new; then \
	    tail -n 20 $$(@D)/sim.log; echo "FAIL: run $(1) $(2) ns phase $(3) did not finish (exit $$$$status)"; exit 1; \
	fi; \
	mv $$@.new $$@; grep '^READ_RESET ' $$@
endef

$(foreach design,$(READ_RESET_DESIGNS) $(READ_RESET_SIGNED_DESIGNS),$(foreach phase,$(READ_RESET_PHASES),\
	$(eval $(call read_reset_rule,$(design),$(read_reset_period_$(design)),$(phase)))))

read_reset_records = $(foreach phase,$(READ_RESET_PHASES),\
	$(READ_RESET_DIR)/$(1)/$(read_reset_period_$(1))/$(phase)/records.txt)

# every run must pass
read_reset_pass = @for file in $(1); do grep -q '^READ_RESET PASS' $$file \
	|| { echo "FAIL: $$file"; awk '/^(ERROR|TRIAL)/ && !/broken=none/ && shown++ < 5' $$file; exit 1; }; \
	grep '^READ_RESET ' $$file; done

.PHONY: read-reset read-reset-1.0 read-reset-1.1 read-reset-1.2 read-reset-1.3 read-reset-1.4 read-reset-1.5 \
	read-reset-selftest
read-reset-1.0: $(call read_reset_records,r10)
	$(call read_reset_pass,$^)
read-reset-1.1: $(call read_reset_records,r11)
	$(call read_reset_pass,$^)
read-reset-1.2: $(call read_reset_records,r12)
	$(call read_reset_pass,$^)
read-reset-1.3: $(call read_reset_records,r13)
	$(call read_reset_pass,$^)
read-reset-1.4: $(call read_reset_records,r13)
	@echo "release 1.4 has the RTL and clock of release 1.3"
	$(call read_reset_pass,$^)
read-reset-1.5: $(call read_reset_records,r15)
	$(call read_reset_pass,$^)
read-reset: read-reset-1.0 read-reset-1.1 read-reset-1.2 read-reset-1.3 read-reset-1.4 read-reset-1.5

# the sources as signed off: every release must fail on a read acknowledged with data loaded within the window of
# a core reset
read-reset-selftest: $(foreach design,$(READ_RESET_SIGNED_DESIGNS),$(call read_reset_records,$(design)))
	@for design in $(READ_RESET_SIGNED_DESIGNS); do \
	    files=$$(ls $(READ_RESET_DIR)/$$design/*/*/records.txt); \
	    grep -q '^READ_RESET FAIL' $$files || { echo "FAIL: the check passed $$design"; exit 1; }; \
	    grep -q 'broken=.*load_near_reset' $$files || { echo "FAIL: no read near a reset in $$design"; exit 1; }; \
	    echo "fault found in $$design: $$(cat $$files | grep -c '^TRIAL.*broken=.*load_near_reset') trials"; \
	done
