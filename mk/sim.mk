# simulation models of the ECP5 primitives, testbenches and their runs

SIM_BUILD   := $(BUILD)/testbench
TOP_BUILD   := $(LINKS_BUILD)/testbench/top
SIM_JOBS    ?= 2
VERILATOR   ?= verilator
IVERILOG    ?= iverilog
VVP         ?= vvp

ECP5_MODELS := $(filter-out tb/models/models_tb.sv,$(sort $(wildcard tb/models/*.sv)))

# string parameters compare at different widths, and the models use run-time delays
SIM_VERILATOR_FLAGS := --binary --timing -j $(SIM_JOBS) -Wno-WIDTHEXPAND -Wno-ZERODLY -Wno-fatal

# Verilator compiles the C++ in as many groups as -j gives, and the group holding the
# testbench's initial process sets the build time, so the two top-level builds take four.
TOP_JOBS            ?= 4
TOP_VERILATOR_FLAGS := $(subst -j $(SIM_JOBS),-j $(TOP_JOBS),$(SIM_VERILATOR_FLAGS))

# model self-check, in Verilator and Icarus
$(SIM_BUILD)/models/Vmodels_tb: $(ECP5_MODELS) tb/models/models_tb.sv
	@mkdir -p $(SIM_BUILD)/models
	$(VERILATOR) $(SIM_VERILATOR_FLAGS) --top-module models_tb -Mdir $(SIM_BUILD)/models/obj $^ > $(SIM_BUILD)/models/build.log 2>&1 || (tail -30 $(SIM_BUILD)/models/build.log; exit 1)
	cp $(SIM_BUILD)/models/obj/Vmodels_tb $@.new && mv $@.new $@

$(SIM_BUILD)/models/models.vvp: $(ECP5_MODELS) tb/models/models_tb.sv
	@mkdir -p $(SIM_BUILD)/models
	$(IVERILOG) -g2012 -s models_tb -o $@ $^

.PHONY: sim-models
sim-models: $(SIM_BUILD)/models/Vmodels_tb $(SIM_BUILD)/models/models.vvp
	$(SIM_BUILD)/models/Vmodels_tb > $(SIM_BUILD)/models/verilator.log 2>&1 || (cat $(SIM_BUILD)/models/verilator.log; exit 1)
	grep -E "^models: [0-9]+ checks, 0 failed" $(SIM_BUILD)/models/verilator.log
	$(VVP) -n $(SIM_BUILD)/models/models.vvp > $(SIM_BUILD)/models/icarus.log 2>&1 || (cat $(SIM_BUILD)/models/icarus.log; exit 1)
	grep -E "^models: [0-9]+ checks, 0 failed" $(SIM_BUILD)/models/icarus.log

CI_TARGETS += sim-models

# reference model against hand-worked cases
$(SIM_BUILD)/ref/Vref_tb: $(RTL_PKG) tb/ref/dmx_ref_pkg.sv tb/ref/ref_tb.sv
	@mkdir -p $(SIM_BUILD)/ref
	$(VERILATOR) $(SIM_VERILATOR_FLAGS) --timescale 1ps/1ps --top-module ref_tb -Mdir $(SIM_BUILD)/ref/obj $^ > $(SIM_BUILD)/ref/build.log 2>&1 || (tail -30 $(SIM_BUILD)/ref/build.log; exit 1)
	cp $(SIM_BUILD)/ref/obj/Vref_tb $@.new && mv $@.new $@

.PHONY: sim-ref
sim-ref: $(SIM_BUILD)/ref/Vref_tb
	$< > $(SIM_BUILD)/ref/run.log 2>&1 || (cat $(SIM_BUILD)/ref/run.log; exit 1)
	grep -E "^reference model: [0-9]+ checks, 0 failed" $(SIM_BUILD)/ref/run.log

CI_TARGETS += sim-ref

# link senders against the event decoders, without the design
BENCH_SOURCES := $(RTL_PKG) tb/top/testbench_code_pkg.sv tb/top/bench_pkg.sv tb/top/link_sender.sv tb/top/event_decoder.sv

$(SIM_BUILD)/loopback/Vloopback_tb: $(BENCH_SOURCES) tb/top/loopback_tb.sv
	@mkdir -p $(SIM_BUILD)/loopback
	$(VERILATOR) $(SIM_VERILATOR_FLAGS) --timescale 1ps/1ps --top-module loopback_tb -Mdir $(SIM_BUILD)/loopback/obj $^ > $(SIM_BUILD)/loopback/build.log 2>&1 || (tail -30 $(SIM_BUILD)/loopback/build.log; exit 1)
	cp $(SIM_BUILD)/loopback/obj/Vloopback_tb $@.new && mv $@.new $@

.PHONY: sim-loopback
sim-loopback: $(SIM_BUILD)/loopback/Vloopback_tb
	$< > $(SIM_BUILD)/loopback/run.log 2>&1 || (tail -20 $(SIM_BUILD)/loopback/run.log; exit 1)
	grep -E "^loopback: [0-9]+ fragments checked, 0 failed" $(SIM_BUILD)/loopback/run.log

CI_TARGETS += sim-loopback

# top-level testbench on the design, one run per scenario file
TOP_RTL := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(shell find rtl -name '*_pkg.sv'))) \
           $(filter-out %_pkg.sv,$(sort $(shell find rtl -name '*.sv')))
RESET_CHECKERS := tb/assertions/assertion_pkg.sv tb/assertions/reset_checkers.sv
TOP_TB  := $(ECP5_MODELS) tb/ref/dmx_ref_pkg.sv $(filter-out $(RTL_PKG),$(BENCH_SOURCES)) $(RESET_CHECKERS) \
           tb/assertions/reset_bind.sv tb/assertions/buffer_checker.sv tb/assertions/buffer_bind.sv \
           tb/assertions/queue_checker.sv tb/assertions/queue_bind.sv tb/top/board_access.sv tb/top/spi_flash.sv tb/top/mdio_phy.sv tb/top/top_tb.sv

RESET_SCENARIOS := $(sort $(wildcard tests/cases/top/recovery_reset_*.txt))
# A miss in a trigger scenario can leave the H1 counts of the image and the
# model apart for the rest of the simulation, so those scenarios run last.
LOSS_SCENARIOS  := $(sort $(wildcard tests/cases/top/recovery_loss_*.txt)) \
                   $(sort $(wildcard tests/cases/top/recovery_trigger_*.txt))
MONITOR_SCENARIOS := tests/cases/top/counters.txt tests/cases/top/spy_capture.txt \
                     tests/cases/top/replay_delayed_duplicate.txt tests/cases/top/skew_timeout_pair.txt \
                     tests/cases/top/start_run.txt
FLASH_SCENARIOS := tests/cases/top/configuration_sector.txt tests/cases/top/flash_access.txt \
                   tests/cases/top/phy_management.txt
# the first scenario of a run gives the configuration sector of its power-up, so each power_up_ scenario runs alone
POWER_UP_SCENARIOS := $(sort $(wildcard tests/cases/top/power_up_*.txt))
# each stress window is followed by the scenario that checks the window after it
LOST_SCENARIOS  := $(patsubst %,tests/cases/top/lost_fragment_%.txt,one two three four)
CALIBRATION_SCENARIOS := $(patsubst %,tests/cases/top/%.txt,window_worst_case window_worst_case_next \
                           window_worst_case_top window_worst_case_top_next)
SHORT_SCENARIOS := $(sort $(filter-out tests/cases/top/long_% tests/cases/top/recovery_% tests/cases/top/power_up_% \
                     tests/cases/top/load_% $(MONITOR_SCENARIOS) $(FLASH_SCENARIOS) $(LOST_SCENARIOS) \
                     $(CALIBRATION_SCENARIOS),$(wildcard tests/cases/top/*.txt)))
# The reference board issues the events that one arrival completes two crossings
# apart and sends each four crossings after its issue, so the event behind four
# lost fragments leaves it 12 crossings after its arrival, the whole budget.
BENCH_SCENARIOS := $(sort $(SHORT_SCENARIOS) $(filter-out %/lost_fragment_four.txt,$(LOST_SCENARIOS)) \
                     $(CALIBRATION_SCENARIOS))
LONG_SCENARIOS  := $(sort $(wildcard tests/cases/top/long_*.txt))
SCENARIO_LIMIT  ?= 3600
LONG_LIMIT      ?= 36000

$(TOP_BUILD)/Vtop_tb: $(TOP_RTL) $(TOP_TB)
	@mkdir -p $(TOP_BUILD)
	$(VERILATOR) $(TOP_VERILATOR_FLAGS) --timescale 1ps/1ps -GLINKS=$(LINKS) --top-module top_tb -Mdir $(TOP_BUILD)/obj $^ > $(TOP_BUILD)/build.log 2>&1 || (grep -E '^%Error' $(TOP_BUILD)/build.log | head -30; exit 1)
	cp $(TOP_BUILD)/obj/Vtop_tb $@.new && mv $@.new $@

# One simulation powers up the board once and runs the scenarios in turn. A scenario
# passes only with its own RESULT line, so a crash or a time-out fails the rest. A
# failed scenario listed in tests/known_misses.txt is a known miss and does not
# fail the target, and a listed scenario that passes does. A line "name@22:" lists
# a miss at that link count only.
comma := ,
empty :=
space := $(empty) $(empty)

define run_scenarios
	@mkdir -p $(TOP_BUILD)
	-timeout $(2) $(TOP_BUILD)/Vtop_tb +scenarios=$(subst $(space),$(comma),$(strip $(1))) > $(TOP_BUILD)/$(3).log 2>&1
	@grep -E "^(RESULT|MISMATCH|scenario .*(latency|matched|covered|link load:)|%Error|%Fatal)" $(TOP_BUILD)/$(3).log | head -80 || true
	@total=$(words $(1)); passed=$$(grep -c "^RESULT .* PASS$$" $(TOP_BUILD)/$(3).log); missed=0; \
	for name in $$(sed -n 's/^RESULT \([A-Za-z0-9_]*\) FAIL$$/\1/p' $(TOP_BUILD)/$(3).log); do \
	  if grep -qE "^$$name(@$(LINKS))?:" tests/known_misses.txt; then missed=$$((missed + 1)); echo "known miss: $$(grep -E "^$$name(@$(LINKS))?:" tests/known_misses.txt)"; fi; \
	done; \
	listed=0; \
	for name in $$(sed -n 's/^RESULT \([A-Za-z0-9_]*\) PASS$$/\1/p' $(TOP_BUILD)/$(3).log); do \
	  if grep -qE "^$$name(@$(LINKS))?:" tests/known_misses.txt; then listed=$$((listed + 1)); echo "$$name passes but is listed as a known miss: remove it from the list"; fi; \
	done; \
	failed=$$((total - passed)); echo "$$passed passed, $$failed failed"; \
	if [ $$missed -gt 0 ]; then echo "known misses among them: $$missed"; fi; \
	if [ $$listed -gt 0 ]; then echo "listed misses that passed: $$listed"; fi; \
	test $$failed -eq $$missed && test $$listed -eq 0
endef

# the testbench against its reference board: every scenario must pass, and a
# planted data error must be reported. The board has no register port, no
# domain resets and no receivers, so the recovery scenarios run on the design only.
$(SIM_BUILD)/bench/Vtop_tb: $(RTL_PKG) $(TOP_TB) tb/top/reference_board.sv
	@mkdir -p $(SIM_BUILD)/bench
	$(VERILATOR) $(TOP_VERILATOR_FLAGS) --timescale 1ps/1ps --top-module top_tb -Mdir $(SIM_BUILD)/bench/obj \
	  $(RTL_PKG) tb/ref/dmx_ref_pkg.sv $(filter-out $(RTL_PKG),$(BENCH_SOURCES)) tb/top/reference_board.sv \
	  tb/top/spi_flash.sv tb/top/mdio_phy.sv tb/top/top_tb.sv \
	  > $(SIM_BUILD)/bench/build.log 2>&1 || (grep -E '^%Error' $(SIM_BUILD)/bench/build.log | head -30; exit 1)
	cp $(SIM_BUILD)/bench/obj/Vtop_tb $@.new && mv $@.new $@

.PHONY: sim-bench
sim-bench: $(SIM_BUILD)/bench/Vtop_tb
	timeout 900 $< +no_register_port +scenarios=$(subst $(space),$(comma),$(strip $(BENCH_SCENARIOS))) > $(SIM_BUILD)/bench/run.log 2>&1 || true
	grep -E "^(RESULT|[0-9]+ passed)" $(SIM_BUILD)/bench/run.log
	grep -q "^$(words $(BENCH_SCENARIOS)) passed, 0 failed" $(SIM_BUILD)/bench/run.log
	timeout 900 $< +no_register_port +plant_error +scenarios=tests/cases/top/smoke.txt > $(SIM_BUILD)/bench/planted.log 2>&1 || true
	grep -E "^MISMATCH smoke: .* link 5 word 3 " $(SIM_BUILD)/bench/planted.log
	grep -q "^0 passed, 1 failed" $(SIM_BUILD)/bench/planted.log

CI_TARGETS += sim-bench

# CI runs the scenarios below, at least one of every group but the lost-fragment
# and calibration groups, and make sim-top-full (part of make release) runs every
# scenario of every group
TOP_GROUPS       := short resets losses monitor flash
FULL_GROUPS      := $(TOP_GROUPS) lost calibration
top_ci_short     := backlog faults
top_ci_resets    := recovery_reset_core
top_ci_losses    := recovery_loss_clock
top_ci_monitor   := replay_delayed_duplicate
top_ci_flash     := configuration_sector
top_ci_power_up  := power_up_bad_crc
top_full_short   := $(SHORT_SCENARIOS)
top_full_resets  := $(RESET_SCENARIOS)
top_full_losses  := $(LOSS_SCENARIOS)
top_full_monitor := $(MONITOR_SCENARIOS)
top_full_flash   := $(FLASH_SCENARIOS)
top_full_lost    := $(LOST_SCENARIOS)
top_full_calibration := $(CALIBRATION_SCENARIOS)

POWER_UP_RUNS      := $(patsubst tests/cases/top/%.txt,sim-top-%,$(POWER_UP_SCENARIOS))
LONG_RUNS          := $(patsubst tests/cases/top/%.txt,sim-long-%,$(LONG_SCENARIOS))
TOP_RUNS           := $(addprefix sim-top-,$(TOP_GROUPS))
TOP_FULL_RUNS      := $(addprefix sim-top-full-,$(FULL_GROUPS))

.PHONY: sim-top sim-top-full sim-top-build sim-long sim-top-lost sim-top-calibration $(TOP_RUNS) $(TOP_FULL_RUNS) \
        $(POWER_UP_RUNS) $(LONG_RUNS)

sim-top: $(TOP_RUNS) $(addprefix sim-top-,$(top_ci_power_up))

sim-top-full: $(TOP_FULL_RUNS) $(POWER_UP_RUNS)

sim-top-build: $(TOP_BUILD)/Vtop_tb

# simulations side by side, each with its own power-up
$(TOP_RUNS): sim-top-%: $(TOP_BUILD)/Vtop_tb
	$(call run_scenarios,$(patsubst %,tests/cases/top/%.txt,$(top_ci_$*)),$(SCENARIO_LIMIT),$*)

$(TOP_FULL_RUNS): sim-top-full-%: $(TOP_BUILD)/Vtop_tb
	$(call run_scenarios,$(top_full_$*),$(SCENARIO_LIMIT),full-$*)

sim-top-lost: sim-top-full-lost

sim-top-calibration: sim-top-full-calibration

$(POWER_UP_RUNS): sim-top-%: $(TOP_BUILD)/Vtop_tb
	$(call run_scenarios,tests/cases/top/$*.txt,600,$*)

# the long scenarios side by side, each with its own power-up
sim-long: $(LONG_RUNS)

$(LONG_RUNS): sim-long-%: $(TOP_BUILD)/Vtop_tb
	$(call run_scenarios,tests/cases/top/$*.txt,$(LONG_LIMIT),$*)

CI_TARGETS += sim-top

# the output link load check in one simulation: the run at 1 MHz must pass it,
# and the run at 800 kHz and the run without accepts must each fail on it
LOAD_SCENARIOS := tests/cases/top/load_rate.txt tests/cases/top/load_rate_800.txt tests/cases/top/load_no_events.txt

.PHONY: sim-load-check
sim-load-check: $(TOP_BUILD)/Vtop_tb
	-timeout $(SCENARIO_LIMIT) $< +scenarios=$(subst $(space),$(comma),$(LOAD_SCENARIOS)) > $(TOP_BUILD)/load.log 2>&1
	@grep -E "^(RESULT|MISMATCH|scenario .*link load|[0-9]+ passed)" $(TOP_BUILD)/load.log || true
	grep -q "^RESULT load_rate PASS$$" $(TOP_BUILD)/load.log
	grep -q "^MISMATCH load_rate_800: output link load: mean .* differs" $(TOP_BUILD)/load.log
	test $$(grep -c "^MISMATCH load_rate_800:" $(TOP_BUILD)/load.log) -eq 1
	grep -q "^MISMATCH load_no_events: output link load: not measured" $(TOP_BUILD)/load.log
	grep -q "^1 passed, 2 failed$$" $(TOP_BUILD)/load.log

# the reset checkers bound into the top-level testbench, each seen to fail on its planted case
$(SIM_BUILD)/checkers/Vreset_checker_tb: $(RTL_PKG) $(RESET_CHECKERS) tb/assertions/reset_checker_tb.sv
	@mkdir -p $(SIM_BUILD)/checkers
	$(VERILATOR) $(SIM_VERILATOR_FLAGS) --timescale 1ps/1ps --top-module reset_checker_tb -Mdir $(SIM_BUILD)/checkers/obj $^ > $(SIM_BUILD)/checkers/build.log 2>&1 || (grep -E '^%Error' $(SIM_BUILD)/checkers/build.log | head -30; exit 1)
	cp $(SIM_BUILD)/checkers/obj/Vreset_checker_tb $@.new && mv $@.new $@

.PHONY: sim-reset-checkers
sim-reset-checkers: $(SIM_BUILD)/checkers/Vreset_checker_tb
	$< > $(SIM_BUILD)/checkers/run.log 2>&1 || (cat $(SIM_BUILD)/checkers/run.log; exit 1)
	grep -E "^(MISSED|reset checkers)" $(SIM_BUILD)/checkers/run.log
	grep -qE "^reset checkers: [0-9]+ checks, 0 failed" $(SIM_BUILD)/checkers/run.log

CI_TARGETS += sim-reset-checkers
