# CHANNELS written while a frame's estimates stream, on every release
# Each run writes the control channel with the core's access in every cycle of a range around the estimates of the
# test's frame, and each point's records must equal those of the old or of the new control channel alone.
CTRL_CHANNEL_DIR := $(BUILD)/ctrlchannel
CTRL_CHANNEL_RELEASES := 1.0 1.1 1.2 1.3 1.5
CTRL_CHANNEL_LIMIT_S := 900

ctrl_channel_period_1.0 := 7.2727
ctrl_channel_period_1.1 := 7.2727
ctrl_channel_period_1.2 := 7.2727
ctrl_channel_period_1.3 := 6.25
ctrl_channel_period_1.5 := 6.25

# settings of the release in $* of a rule below
ctrl_channel_period = $(ctrl_channel_period_$*)
ctrl_channel_lanes = $(if $(filter 1.5,$*),$(L6_LANES),4)

# sources of the tree; releases 1.1 and 1.2 are patched copies, listed once they exist
ctrl_channel_source_1.1 := $(ECO_SRC)/applied
ctrl_channel_source_1.2 := $(PWR_SRC)/applied
ctrl_channel_files_1.0 = $(RTL_FILES)
ctrl_channel_files_1.1 = $(ECO_RTL_FILES)
ctrl_channel_files_1.2 = $(PWR_RTL_FILES)
ctrl_channel_files_1.3 = $(S160_RTL_FILES)
ctrl_channel_files_1.5 = $(L6_RTL_FILES)

# the releases as signed off, whose dwell controller follows CHANNELS within a frame, from git with the patches of
# releases 1.1 and 1.2
CTRL_CHANNEL_BEFORE_COMMIT := 01779ba
CTRL_CHANNEL_BEFORE := $(CTRL_CHANNEL_DIR)/before
CTRL_CHANNEL_BEFORE_SRC := $(CTRL_CHANNEL_BEFORE)/src

$(CTRL_CHANNEL_BEFORE)/extracted:
	rm -rf $(@D)
	mkdir -p $(CTRL_CHANNEL_BEFORE_SRC) $(@D)/r11 $(@D)/r12
	git archive $(CTRL_CHANNEL_BEFORE_COMMIT) rtl eco $(PWR) $(S160) $(L6) | tar -x -C $(CTRL_CHANNEL_BEFORE_SRC)
	cp -r $(CTRL_CHANNEL_BEFORE_SRC)/rtl $(@D)/r11/
	patch -p1 --no-backup-if-mismatch -s -d $(@D)/r11 < $(CTRL_CHANNEL_BEFORE_SRC)/eco/rtl.patch
	cp -r $(@D)/r11/rtl $(@D)/r12/
	patch -p1 --no-backup-if-mismatch -s -d $(@D)/r12 < $(CTRL_CHANNEL_BEFORE_SRC)/$(PWR)/rtl.patch
	! find $(@D) -name '*.rej' -o -name '*.orig' | grep .
	touch $@

ctrl_channel_before_l6 = $(CTRL_CHANNEL_BEFORE_SRC)/$(L6)/rtl
ctrl_channel_before_s160 = $(CTRL_CHANNEL_BEFORE_SRC)/$(S160)/rtl
ctrl_channel_before_files_1.0 = $(wildcard $(CTRL_CHANNEL_BEFORE_SRC)/rtl/*.sv)
ctrl_channel_before_files_1.1 = $(wildcard $(CTRL_CHANNEL_BEFORE)/r11/rtl/*.sv)
ctrl_channel_before_files_1.2 = $(wildcard $(CTRL_CHANNEL_BEFORE)/r12/rtl/*.sv)
ctrl_channel_before_files_1.3 = $(wildcard $(ctrl_channel_before_s160)/*.sv)
ctrl_channel_before_files_1.5 = $(filter-out $(addprefix $(ctrl_channel_before_s160)/,$(notdir \
	$(wildcard $(ctrl_channel_before_l6)/*.sv))),$(wildcard $(ctrl_channel_before_s160)/*.sv)) \
	$(wildcard $(ctrl_channel_before_l6)/*.sv)

# one run of the bench; a run without its summary line fails, whatever it printed before
# $(call ctrl_channel_run,RTL_FILES,PERIOD,LANES,OUT)
define ctrl_channel_run
	$(call check_inputs,$(KIT_CELL_MODELS) $(KIT_MODELS))
	rm -rf $(4)
	mkdir -p $(4)
	printf '%s\n' $(call list_parameter,LANES=$(3)) tests/ctrl_channel_tb.sv $(KIT_CELL_MODELS) $(KIT_MODELS) \
	    $(sort $(1)) > $(4)/files.f
	test "$$(grep -c -E '/tfa_(top|dwell|regs).sv$$' $(4)/files.f)" = 3
	@status=0; timeout $(CTRL_CHANNEL_LIMIT_S) $(call simulate,$(4)/files.f,ctrl_channel_tb,+period_ns=$(2)) \
	    > $(4)/sim.log 2>&1 || status=$$?; \
	grep -E '^(CTRL_CHANNEL|REFERENCE|ESTIMATES|TRIAL|ERROR)' $(4)/sim.log > $(4)/trials.txt || true; \
	{ grep -E '^(CTRL_CHANNEL|ERROR)' $(4)/trials.txt | head -n 20 || true; }; \
	if [ $$status -ne 0 ] || ! tail -n 1 $(4)/trials.txt | grep -q -E '^CTRL_CHANNEL (PASS|FAIL) trials'; then \
	    tail -n 20 $(4)/sim.log; echo "FAIL: $(4) did not finish (exit $$status)"; exit 1; \
	fi

endef

# every trial must land on the old or the new channel's records
# $(call ctrl_channel_pass,OUT)
ctrl_channel_pass = @grep -q -x 'CTRL_CHANNEL PASS trials [0-9]* misses 0 errors 0' $(1)/trials.txt \
	|| { echo "FAIL: $(1)/trials.txt"; grep -m 10 -E ' MISS$$|^ERROR' $(1)/trials.txt; exit 1; }

# the signed-off sources must miss in both scenarios, with no fault of the bench itself
# $(call ctrl_channel_caught,OUT)
ctrl_channel_caught = @grep -q -x 'CTRL_CHANNEL FAIL trials [0-9]* misses [1-9][0-9]* errors 0' $(1)/trials.txt \
	|| { echo "FAIL: the bench did not fail cleanly on the signed-off sources, $(1)/trials.txt"; exit 1; }; \
	if grep -q -E '^CTRL_CHANNEL [0-9]+-[0-9]+ misses at none$$' $(1)/trials.txt; then \
	    echo "FAIL: a scenario passed on the signed-off sources"; exit 1; \
	fi; \
	echo "fault found: $$(grep -E '^CTRL_CHANNEL [0-9]+-[0-9]+ misses' $(1)/trials.txt | paste -sd ';')"

.PHONY: ctrl-channel ctrl-channel-before ctrl-channel-selftest $(addprefix ctrl-channel-,$(CTRL_CHANNEL_RELEASES)) \
	$(addprefix ctrl-channel-before-,$(CTRL_CHANNEL_RELEASES))

$(foreach release,$(CTRL_CHANNEL_RELEASES),$(eval ctrl-channel-$(release): $(ctrl_channel_source_$(release))))
$(addprefix ctrl-channel-,$(CTRL_CHANNEL_RELEASES)): ctrl-channel-%:
	$(call ctrl_channel_run,$(ctrl_channel_files_$*),$(ctrl_channel_period),$(ctrl_channel_lanes),$(CTRL_CHANNEL_DIR)/$*)
	$(call ctrl_channel_pass,$(CTRL_CHANNEL_DIR)/$*)

ctrl-channel: $(addprefix ctrl-channel-,$(CTRL_CHANNEL_RELEASES))

$(addprefix ctrl-channel-before-,$(CTRL_CHANNEL_RELEASES)): ctrl-channel-before-%: $(CTRL_CHANNEL_BEFORE)/extracted
	$(call ctrl_channel_run,$(ctrl_channel_before_files_$*),$(ctrl_channel_period),$(ctrl_channel_lanes),$(<D)/$*)
	$(call ctrl_channel_caught,$(<D)/$*)

ctrl-channel-before: $(addprefix ctrl-channel-before-,$(CTRL_CHANNEL_RELEASES))

# release 1.3 as signed off
ctrl-channel-selftest: ctrl-channel-before-1.3
