# release 1.5 bench: the derivative bench at four lanes beside release 1.3's own bench, the derivative bench at six
# lanes on the release-1.5 RTL, and the record stream of one input stream at both lane counts
include tools/l6_bench.mk

L6_BENCH_DIR = $(L6_DIR)/bench
L6_BENCH := $(L6)/tb/tfa_tb.sv
L6_BENCH_MODELS = $(KIT_CELL_MODELS) $(KIT_MODELS)
L6_STREAM_BENCH := tests/record_stream_tb.sv
L6_ABORT_CYCLES := 6

# runs and clock period as sign-off applies them to release 1.3
L6_BENCH_CONFIG := $(S160)/tfa_$(S160).json
L6_BENCH_RUNS = $(shell $(PYTHON) -c 'import json; bench = json.load(open("$(L6_BENCH_CONFIG)"))["bench"]; \
	print(" ".join(run.lstrip("+").replace(" +", ",") for run in bench["plusargs"]))')
L6_BENCH_PERIOD = $(shell $(PYTHON) -c 'import json; \
	print(json.load(open("$(L6_BENCH_CONFIG)"))["clocks"][0]["period_ns"])')

# frame period of the lanes, 32 ceil(16 / LANES)
l6_frame_cycles = $(shell echo $$((32 * ((16 + $(1) - 1) / $(1)))))
L6_FRAME_CYCLES = $(call l6_frame_cycles,$(L6_LANES))

# every run of a bench, one log each, and summary.txt with each run's FIGURE lines and last line
# $(call l6_bench_all,FOLDER,FILES,LANES): an empty LANES leaves the bench at its own default
l6_bench_all = rm -rf $(1) && mkdir -p $(1) && printf '%s\n' $(L6_BENCH_MODELS) $(2) > $(1)/files.f && \
	test -n '$(L6_BENCH_RUNS)' -a -n '$(L6_BENCH_PERIOD)' && \
	for run in $(L6_BENCH_RUNS); do \
	    plusargs="+$$(echo $$run | sed 's/$(comma)/ +/g') +period_ns=$(L6_BENCH_PERIOD)"; \
	    status=0; \
	    $(if $(3),$(call simulate_parameter,$(1)/files.f,tfa_tb,LANES=$(3),$$plusargs), \
	        $(call simulate,$(1)/files.f,tfa_tb,$$plusargs)) > $(1)/$$run.log 2> $(1)/$$run.err || status=$$?; \
	    grep '^FIGURE ' $(1)/$$run.log | sed "s/^/$$run: /" >> $(1)/summary.txt || true; \
	    echo "$$run: last $$(tail -n 1 $(1)/$$run.log)" >> $(1)/summary.txt; \
	    echo "$$run: exit $$status" >> $(1)/summary.txt; \
	done

# two summaries with every run in them and the same verdicts and figures
# $(call l6_same_runs,REFERENCE,OTHER)
l6_same_runs = test $$(grep -c ': last ' $(1)) -eq $(words $(L6_BENCH_RUNS)) && diff $(1) $(2)

# every run of a summary ended with BENCH PASS and exit 0
l6_bench_passed = test $$(grep -c ': last BENCH PASS$$' $(1)) -eq $(words $(L6_BENCH_RUNS)) && \
	test $$(grep -c ': exit 0$$' $(1)) -eq $(words $(L6_BENCH_RUNS))

# the workload's frame period, and one abort latency in the runs abort and stall
# $(call l6_bench_figures,SUMMARY,FRAME_CYCLES)
l6_bench_figures = grep -x 'test=workload: FIGURE frame_cycles $(2)' $(1) && \
	test $$(grep -cE '^test=(abort|stall)[^:]*: FIGURE abort_cycles $(L6_ABORT_CYCLES)$$' $(1)) -eq 2 && \
	test $$(grep -c 'FIGURE abort_cycles' $(1)) -eq 2

.PHONY: l6-bench l6-bench-four l6-bench-six l6-record-stream l6-bench-selftest
l6-bench: l6-bench-four l6-bench-six l6-record-stream

l6-bench-four: $(S160_SRC)/applied
	$(call check_inputs,$(L6_BENCH_MODELS) $(S160_SRC)/tb/tfa_tb.sv $(L6_BENCH))
	$(call l6_bench_all,$(L6_BENCH_DIR)/four/release13,$(S160_RTL_FILES) $(S160_SRC)/tb/tfa_tb.sv,)
	$(call l6_bench_all,$(L6_BENCH_DIR)/four/derivative,$(S160_RTL_FILES) $(L6_BENCH),4)
	$(call l6_same_runs,$(L6_BENCH_DIR)/four/release13/summary.txt,$(L6_BENCH_DIR)/four/derivative/summary.txt)
	$(call l6_bench_passed,$(L6_BENCH_DIR)/four/derivative/summary.txt)
	$(call l6_bench_figures,$(L6_BENCH_DIR)/four/derivative/summary.txt,$(call l6_frame_cycles,4))
	@echo "PASS: $(words $(L6_BENCH_RUNS)) runs of the derivative bench at four lanes equal release 1.3's bench"

l6-bench-six: $(S160_SRC)/applied
	$(call check_inputs,$(L6_BENCH_MODELS) $(L6_BENCH))
	$(call l6_bench_all,$(L6_BENCH_DIR)/six,$(L6_RTL_FILES) $(L6_BENCH),$(L6_LANES))
	cat $(L6_BENCH_DIR)/six/summary.txt
	$(call l6_bench_passed,$(L6_BENCH_DIR)/six/summary.txt)
	$(call l6_bench_figures,$(L6_BENCH_DIR)/six/summary.txt,$(L6_FRAME_CYCLES))
	@echo "PASS: $(words $(L6_BENCH_RUNS)) runs of the derivative bench at $(L6_LANES) lanes"

# every committed case and four random sweeps, played with frames at the cases' spacing on release 1.3 at four lanes
# and on release 1.5, and at the six-lane frame period on release 1.5; every result beat and drive sample must be equal
L6_STREAM_SEEDS := 4 5 7 11
L6_STREAMS = $(sort $(basename $(basename $(notdir $(wildcard tests/cases/*.stim.hex))))) \
	$(addprefix random,$(L6_STREAM_SEEDS))

# $(call l6_stream_run,FOLDER,LANES,PLUSARGS): one stream to FOLDER/NAME.rec and FOLDER/NAME.drive
l6_stream_run = status=0; \
	$(call simulate_parameter,$(1)/files.f,record_stream_tb,LANES=$(2),$$stream_args $(3) +out=$(1)/$$stream) \
	    > $(1)/$$stream.log 2> $(1)/$$stream.err || status=$$?; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(1)/$$stream.log)" != "RECORD STREAM DONE" ]; then \
	    tail -n 5 $(1)/$$stream.log; echo "FAIL: stream $$stream in $(1) (exit $$status)"; exit 1; \
	fi

# $(call l6_same_stream,REFERENCE,OTHER): both result streams and drive streams equal
l6_same_stream = { cmp $(1).rec $(2).rec && cmp $(1).drive $(2).drive; }

l6-record-stream: $(S160_SRC)/applied
	$(call check_inputs,$(L6_BENCH_MODELS) $(L6_STREAM_BENCH))
	rm -rf $(L6_BENCH_DIR)/stream
	mkdir -p $(L6_BENCH_DIR)/stream/four $(L6_BENCH_DIR)/stream/six $(L6_BENCH_DIR)/stream/six_full
	printf '%s\n' $(L6_BENCH_MODELS) $(S160_RTL_FILES) $(L6_STREAM_BENCH) > $(L6_BENCH_DIR)/stream/four/files.f
	printf '%s\n' $(L6_BENCH_MODELS) $(L6_RTL_FILES) $(L6_STREAM_BENCH) > $(L6_BENCH_DIR)/stream/six/files.f
	cp $(L6_BENCH_DIR)/stream/six/files.f $(L6_BENCH_DIR)/stream/six_full/files.f
	test -n '$(L6_STREAMS)'
	for stream in $(L6_STREAMS); do \
	    case $$stream in \
	        random*) stream_args="+case=random +seed=$${stream#random}";; \
	        *) stream_args="+case=$$stream";; \
	    esac; \
	    $(call l6_stream_run,$(L6_BENCH_DIR)/stream/four,4,); \
	    $(call l6_stream_run,$(L6_BENCH_DIR)/stream/six,$(L6_LANES),); \
	    $(call l6_stream_run,$(L6_BENCH_DIR)/stream/six_full,$(L6_LANES),+frame_cycles=$(L6_FRAME_CYCLES)); \
	    for other in six six_full; do \
	        $(call l6_same_stream,$(L6_BENCH_DIR)/stream/four/$$stream,$(L6_BENCH_DIR)/stream/$$other/$$stream) \
	            || { echo "FAIL: stream $$stream differs in $$other"; exit 1; }; \
	    done; \
	    echo "$$stream: $$(wc -l < $(L6_BENCH_DIR)/stream/four/$$stream.rec) result beats," \
	        "$$(wc -l < $(L6_BENCH_DIR)/stream/four/$$stream.drive) drive samples, equal in all three runs"; \
	done | tee $(L6_BENCH_DIR)/stream/summary.txt
	test $$(cat $(L6_BENCH_DIR)/stream/four/*.rec | wc -l) -gt 0
	@echo "PASS: $(words $(L6_STREAMS)) streams, $$(cat $(L6_BENCH_DIR)/stream/four/*.rec | wc -l) result beats equal"

# the comparisons must fail on a figure changed in one run, on a run left out, on a failed run, on a second abort
# latency, on a stream run that found no case or met overruns, and on one result beat changed
l6-bench-selftest:
	$(call check_inputs,$(L6_BENCH_DIR)/four/release13/summary.txt $(L6_BENCH_DIR)/four/derivative/summary.txt \
	    $(L6_BENCH_DIR)/stream/four/workload.rec $(L6_BENCH_DIR)/stream/six/workload.rec)
	rm -rf $(L6_BENCH_DIR)/selftest
	mkdir -p $(L6_BENCH_DIR)/selftest
	awk '!done && / FIGURE / { $$NF = $$NF + 1; done = 1 } { print }' $(L6_BENCH_DIR)/four/derivative/summary.txt \
	    > $(L6_BENCH_DIR)/selftest/figure.txt
	! cmp -s $(L6_BENCH_DIR)/selftest/figure.txt $(L6_BENCH_DIR)/four/derivative/summary.txt
	if $(call l6_same_runs,$(L6_BENCH_DIR)/four/release13/summary.txt,$(L6_BENCH_DIR)/selftest/figure.txt); then \
	    echo "FAIL: a changed FIGURE passed the four-lane comparison"; exit 1; fi
	grep -v '^test=settle: ' $(L6_BENCH_DIR)/four/release13/summary.txt > $(L6_BENCH_DIR)/selftest/missing.txt
	if $(call l6_same_runs,$(L6_BENCH_DIR)/selftest/missing.txt,$(L6_BENCH_DIR)/selftest/missing.txt); then \
	    echo "FAIL: a summary without one run passed the four-lane comparison"; exit 1; fi
	sed 's/^\(test=peaks: last \).*/\1BENCH FAIL/' $(L6_BENCH_DIR)/four/derivative/summary.txt \
	    > $(L6_BENCH_DIR)/selftest/verdict.txt
	if $(call l6_bench_passed,$(L6_BENCH_DIR)/selftest/verdict.txt); then \
	    echo "FAIL: a summary with BENCH FAIL passed as all runs passed"; exit 1; fi
	sed 's/^\(test=stall[^:]*: FIGURE abort_cycles\) .*/\1 7/' $(L6_BENCH_DIR)/four/derivative/summary.txt \
	    > $(L6_BENCH_DIR)/selftest/abort.txt
	if $(call l6_bench_figures,$(L6_BENCH_DIR)/selftest/abort.txt,$(call l6_frame_cycles,4)); then \
	    echo "FAIL: a second abort latency passed the figure check"; exit 1; fi
	mkdir -p $(L6_BENCH_DIR)/selftest/stream
	cp $(L6_BENCH_DIR)/stream/four/files.f $(L6_BENCH_DIR)/selftest/stream/
	if ( stream=missing; stream_args=+case=missing; $(call l6_stream_run,$(L6_BENCH_DIR)/selftest/stream,4,) ); then \
	    echo "FAIL: a stream run on a missing case passed"; exit 1; fi
	if ( stream=overrun; stream_args="+case=random +seed=4"; \
	    $(call l6_stream_run,$(L6_BENCH_DIR)/selftest/stream,4,+frame_cycles=$(L6_FRAME_CYCLES)) ); then \
	    echo "FAIL: a stream with overruns at four lanes passed"; exit 1; fi
	cp $(L6_BENCH_DIR)/stream/four/workload.drive $(L6_BENCH_DIR)/selftest/workload.drive
	awk 'NR == 5 { $$2 = substr($$2, 1, 15) (substr($$2, 16) == "0" ? "1" : "0") } { print }' \
	    $(L6_BENCH_DIR)/stream/four/workload.rec > $(L6_BENCH_DIR)/selftest/workload.rec
	test $$(diff $(L6_BENCH_DIR)/selftest/workload.rec $(L6_BENCH_DIR)/stream/four/workload.rec | grep -c '^<') -eq 1
	if $(call l6_same_stream,$(L6_BENCH_DIR)/selftest/workload,$(L6_BENCH_DIR)/stream/six/workload); then \
	    echo "FAIL: a result stream with one beat changed passed the record comparison"; exit 1; fi
	@echo "PASS: every comparison failed on its bad input"
