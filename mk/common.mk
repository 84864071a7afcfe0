# pulse synchronizer with each side reset alone, four-state, at three clock phases
SYNCHRONIZER_BUILD := $(BUILD)/synchronizer
SYNCHRONIZER_SOURCES := $(RTL_PKG) $(filter-out $(RTL_PKG),$(wildcard rtl/common/*.sv)) \
                        tb/unit/common/pulse_synchronizer_tb.sv
SYNCHRONIZER_PHASES := 0.0 1234.5 5000.0

.PHONY: synchronizer-unit
synchronizer-unit:
	mkdir -p $(SYNCHRONIZER_BUILD)
	iverilog -g2012 -s pulse_synchronizer_tb -o $(SYNCHRONIZER_BUILD)/pulse_synchronizer_tb.vvp \
	  $(SYNCHRONIZER_SOURCES)
	@status=0; for phase in $(SYNCHRONIZER_PHASES); do \
	  vvp -n $(SYNCHRONIZER_BUILD)/pulse_synchronizer_tb.vvp +phase=$$phase > $(SYNCHRONIZER_BUILD)/run_$$phase.log 2>&1; \
	  grep -E '^(pulse_synchronizer|FAIL|[0-9a-z ]+: counted)' $(SYNCHRONIZER_BUILD)/run_$$phase.log | head -20; \
	  grep -q '^pulse_synchronizer: [0-9]* passed, 0 failed' $(SYNCHRONIZER_BUILD)/run_$$phase.log || status=1; \
	done; exit $$status

CI_TARGETS += synchronizer-unit
