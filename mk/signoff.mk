SIGNOFF_BUILD := $(LINKS_BUILD)/signoff
ECP5_LIBRARY  := $(shell yosys-config --datdir 2>/dev/null)/ecp5

.PHONY: fourstate fourstate-short netlist-smoke coverage

# lists of the simulation and verification files are set in later make files
.SECONDEXPANSION:

# four-state run of the whole top in Icarus, every input at rest
FOURSTATE_BUILD  := $(SIGNOFF_BUILD)/fourstate
FOURSTATE_MODELS := tb/models/clock_buffers.sv tb/models/ddr_x1.sv tb/models/delayf.sv tb/models/ehxplll.sv \
                    tb/models/iddrx2f.sv tb/models/io_buffers.sv tb/models/oddrx2f.sv
FOURSTATE_TB     := tb/fourstate/unknown_check.sv tb/fourstate/fourstate_tb.sv

fourstate: $(FOURSTATE_BUILD)/long/fourstate.pass
fourstate-short: $(FOURSTATE_BUILD)/short/fourstate.pass $(FOURSTATE_BUILD)/rejected.ok

# The long run forces the stable time of the crossing clock to 20 us and lasts
# about ten minutes. The short run in CI forces 2 us and stops 2 us after the
# last reset is released.
FOURSTATE_ARGS_long  :=
FOURSTATE_ARGS_short := +stable_time=50 +after_us=2

# A design that Icarus cannot elaborate fails here, with the first errors shown.
$(FOURSTATE_BUILD)/%/fourstate.pass: $(RTL_SOURCES) $(FOURSTATE_MODELS) $(FOURSTATE_TB)
	@mkdir -p $(@D)
	@rm -f $@
	@iverilog -g2012 -P fourstate_tb.LINKS=$(LINKS) -s fourstate_tb -o $(@D)/fourstate.vvp \
	  $(RTL_SOURCES) $(FOURSTATE_MODELS) $(FOURSTATE_TB) > $(@D)/build.log 2>&1 \
	  || { grep -v -e 'constant selects' -e 'cannot be synthesized' $(@D)/build.log | head -30; \
	       echo "fourstate: Icarus could not elaborate the design"; echo "0 passed, 1 failed"; exit 1; }
	-@timeout 1800 vvp -n $(@D)/fourstate.vvp $(FOURSTATE_ARGS_$*) > $(@D)/run.log 2>&1
	@grep -E '^(PASS|FAIL|resets)' $(@D)/run.log || true
	@grep -qE '^[0-9]+ passed, [0-9]+ failed$$' $(@D)/run.log \
	  || { tail -5 $(@D)/run.log; echo "fourstate: no verdict (crash or time-out)"; echo "0 passed, 1 failed"; exit 1; }
	@grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(@D)/run.log
	@grep -qE '^[0-9]+ passed, 0 failed$$' $(@D)/run.log
	@touch $@

# a construct that Icarus rejects must stop the same command
$(FOURSTATE_BUILD)/rejected.ok: tests/cases/fourstate/rejected_construct.sv
	@mkdir -p $(@D)
	@if iverilog -g2012 -o $(@D)/rejected.vvp $< > $(@D)/rejected.log 2>&1; then \
	  echo "error: Icarus elaborated $<"; exit 1; fi
	@echo "refused as expected: $<"
	@touch $@

CI_TARGETS += fourstate-short

# smoke scenario of the top-level testbench on the synthesized netlist
NETLIST_BUILD    := $(SIGNOFF_BUILD)/netlist
NETLIST_SCENARIO := tests/cases/top/smoke.txt
NETLIST_LIMIT    ?= 21600
# block RAM, clocking, delay and gearing cells, which the Yosys library declares without behaviour
NETLIST_MODELS   := tb/models/clock_buffers.sv tb/models/ddr_x1.sv tb/models/delayf.sv tb/models/dp16kd.sv \
                    tb/models/ehxplll.sv tb/models/iddrx2f.sv tb/models/oddrx2f.sv
NETLIST_LIBRARY  := common_sim.vh ccu2c_sim.vh cells_ff.vh cells_io.vh
NETLIST_TB       := $(RTL_PKG) tb/netlist/tristate.sv tb/netlist/driffield_mux.sv tb/ref/dmx_ref_pkg.sv \
                    tb/top/testbench_code_pkg.sv tb/top/bench_pkg.sv tb/top/link_sender.sv tb/top/event_decoder.sv \
                    tb/top/spi_flash.sv tb/top/mdio_phy.sv tb/netlist/board_access.sv tb/top/top_tb.sv

netlist-smoke: $(NETLIST_BUILD)/smoke.pass

# the netlist's top is renamed, so that the wrapper can carry the LINKS parameter,
# and its pad cells take the model of tb/netlist/tristate.sv
$(NETLIST_BUILD)/netlist.v: $(SYNTH_JSON)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/convert.log -p "read_json $<; rename driffield_mux driffield_mux_netlist; \
	  chtype -map TRELLIS_IO netlist_pad; \
	  write_verilog -noattr $@.tmp"
	mv $@.tmp $@

# cells_sim.v is left out, because its DP16KD is an empty black box that reads
# zero. common_sim.vh includes the flip-flop and I/O files, so NO_INCLUDES is
# set and the two files are read once on their own.
$(NETLIST_BUILD)/Vtop_tb: $(NETLIST_BUILD)/netlist.v $(NETLIST_MODELS) $(NETLIST_TB)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --timescale 1ps/1ps \
	  -GLINKS=$(LINKS) -DNETLIST_LINKS=$(LINKS) -DNO_INCLUDES -I$(ECP5_LIBRARY) --top-module top_tb \
	  -Mdir $(NETLIST_BUILD)/obj -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
	  $(addprefix $(ECP5_LIBRARY)/,$(NETLIST_LIBRARY)) $(NETLIST_MODELS) $(NETLIST_BUILD)/netlist.v $(NETLIST_TB) \
	  > $(NETLIST_BUILD)/build.log 2>&1 \
	  || { grep -E '^%Error' $(NETLIST_BUILD)/build.log | head -30; echo "0 passed, 1 failed"; exit 1; }
	cp $(NETLIST_BUILD)/obj/Vtop_tb $@.new && mv $@.new $@

$(NETLIST_BUILD)/smoke.pass: $(NETLIST_BUILD)/Vtop_tb $(NETLIST_SCENARIO)
	@rm -f $@
	-timeout $(NETLIST_LIMIT) $< +scenarios=$(NETLIST_SCENARIO) > $(NETLIST_BUILD)/smoke.log 2>&1
	@grep -E "^(RESULT|MISMATCH|busy low|not checked|scenario .*(latency|matched)|%Error|%Fatal)" $(NETLIST_BUILD)/smoke.log | head -40 || true
	@passed=$$(grep -c "^RESULT .* PASS$$" $(NETLIST_BUILD)/smoke.log); \
	  echo "$$passed passed, $$((1 - passed)) failed"; test $$passed -eq 1
	@touch $@

# line coverage of the concentrator cases in CI, the top-level scenarios and the
# unit testbenches of the link, control and spy units
COVERAGE_BUILD := $(SIGNOFF_BUILD)/coverage
COVERAGE_FLAGS := --coverage-line

coverage: $(COVERAGE_BUILD)/report.txt

# Each binary is called through a script that gives every run its own data
# file, because the case runner starts two runs at once in one folder.
$(COVERAGE_BUILD)/core%/core_tb: $$(VERIFY_RTL) $$(VERIFY_MODELS) $$(VERIFY_BENCH) tb/core/scenarios.svh
	mkdir -p $(@D) $(COVERAGE_BUILD)/data
	$(VERIFY_VERILATOR) $(COVERAGE_FLAGS) -GLINKS=$* --top-module core_tb -Itb/core --Mdir $(@D) -o core_tb.bin \
	  $(VERIFY_RTL) $(VERIFY_MODELS) $(VERIFY_BENCH) > $(@D).log 2>&1 \
	  || { grep -A4 '%Error' $(@D).log | head -40; exit 1; }
	printf '#!/bin/sh\nexec %s "+verilator+coverage+file+%s/core$*-$$$$.dat" "$$@"\n' \
	  "$(abspath $(@D))/core_tb.bin" "$(abspath $(COVERAGE_BUILD))/data" > $@
	chmod +x $@

# a failed build leaves no binary, so an old one is never run
$(COVERAGE_BUILD)/top/Vtop_tb: $$(TOP_RTL) $$(TOP_TB)
	mkdir -p $(@D)
	rm -f $@
	$(VERILATOR) $(SIM_VERILATOR_FLAGS) $(COVERAGE_FLAGS) --timescale 1ps/1ps -GLINKS=$(LINKS) --top-module top_tb \
	  -Mdir $(@D)/obj $^ > $(@D)/build.log 2>&1 || { grep -E '^%Error' $(@D)/build.log | head -30; exit 1; }
	cp $(@D)/obj/Vtop_tb $@.new && mv $@.new $@

# The flash window, the configuration sector, MDIO and most of the spy are
# reached by no top-level scenario, only by these unit testbenches.
COVERAGE_UNIT_FLAGS := --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD $(COVERAGE_FLAGS)

$(COVERAGE_BUILD)/control/tb: $$(CONTROL_COMMON) $$(CONTROL_RTL) $$(CONTROL_TB)
	mkdir -p $(@D)
	rm -f $@
	verilator $(COVERAGE_UNIT_FLAGS) -Itb/unit/control -Mdir $(@D)/obj -o tb --top-module tb_control \
	  $(CONTROL_COMMON) $(CONTROL_RTL) $(CONTROL_MODELS) $(CONTROL_BENCH) > $(@D)/build.log 2>&1 \
	  || { grep -E '^%Error' $(@D)/build.log | head -30; exit 1; }
	cp $(@D)/obj/tb $@.new && mv $@.new $@

$(COVERAGE_BUILD)/spy/tb: $$(SPY_COMMON) $$(SPY_RTL) $$(SPY_TB)
	mkdir -p $(@D)
	rm -f $@
	verilator $(COVERAGE_UNIT_FLAGS) -CFLAGS -O1 -Itb/unit/spy -Mdir $(@D)/obj -o tb --top-module tb_spy \
	  $(SPY_COMMON) $(SPY_RTL) tb/unit/spy/tb_spy.sv > $(@D)/build.log 2>&1 \
	  || { grep -E '^%Error' $(@D)/build.log | head -30; exit 1; }
	cp $(@D)/obj/tb $@.new && mv $@.new $@

$(COVERAGE_BUILD)/link/tb: $$(LINK_RTL) $$(LINK_MODELS) tb/unit/link/link_receiver_tb.sv
	mkdir -p $(@D)
	rm -f $@
	verilator $(COVERAGE_UNIT_FLAGS) -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" -Mdir $(@D)/obj -o tb \
	  --top-module link_receiver_tb $(LINK_RTL) $(LINK_MODELS) tb/unit/link/link_receiver_tb.sv > $(@D)/build.log 2>&1 \
	  || { grep -E '^%Error' $(@D)/build.log | head -30; exit 1; }
	cp $(@D)/obj/tb $@.new && mv $@.new $@

COVERAGE_UNITS      := $(COVERAGE_BUILD)/control/tb $(COVERAGE_BUILD)/spy/tb $(COVERAGE_BUILD)/link/tb
COVERAGE_UNIT_DATA  := control spy $(addprefix link-,$(LINK_RUNS))
COVERAGE_UNIT_LIMIT ?= 600

# Every top-level simulation of make sim-top runs here, side by side, each with
# its own data file.
COVERAGE_POWER_UP := $(sort $(wildcard tests/cases/top/power_up_*.txt))
COVERAGE_GROUPS  := short resets losses monitor flash $(patsubst tests/cases/top/%.txt,%,$(COVERAGE_POWER_UP))
coverage_short   = $(SHORT_SCENARIOS)
coverage_resets  = $(RESET_SCENARIOS)
coverage_losses  = $(LOSS_SCENARIOS)
coverage_monitor = $(MONITOR_SCENARIOS)
coverage_flash   = $(FLASH_SCENARIOS)
$(foreach scenario,$(COVERAGE_POWER_UP),$(eval coverage_$(patsubst tests/cases/top/%.txt,%,$(scenario)) = $(scenario)))

# A failing case, scenario or unit run still leaves its data, and its verdict is
# shown. Verilator writes the data only at the end of a run, so a run that times
# out or stops with $fatal leaves none, and a top-level or unit run without data
# fails the target. The testbench's own figure, the concentrator cases and the
# top-level scenarios, is the one judged; the figure with the unit testbenches
# of the link, control and spy units is shown beside it.
$(COVERAGE_BUILD)/report.txt: $(COVERAGE_BUILD)/core20/core_tb $(COVERAGE_BUILD)/core22/core_tb $(COVERAGE_UNITS) \
                              $$(LINK_BUILD)/encoder.hex scripts/coverage_report.py $$(VERIFY_CASES) \
                              $$(wildcard tests/cases/top/*.txt) $$(TOP_RTL) $$(TOP_TB)
	rm -rf $(COVERAGE_BUILD)/data $(COVERAGE_BUILD)/units $(COVERAGE_BUILD)/logs
	mkdir -p $(COVERAGE_BUILD)/data $(COVERAGE_BUILD)/units
	-$(PYTHON) tb/core/run_cases.py --suite ci --build $(COVERAGE_BUILD) --only '^(?!checker_)'
	-$(MAKE) --no-print-directory $(COVERAGE_BUILD)/top/Vtop_tb
	-cd $(COVERAGE_BUILD)/data && { $(foreach group,$(COVERAGE_GROUPS),timeout $(SCENARIO_LIMIT) \
	  $(abspath $(COVERAGE_BUILD))/top/Vtop_tb +scenarios=$(subst $(space),$(comma),$(abspath $(coverage_$(group)))) \
	  +verilator+coverage+file+$(abspath $(COVERAGE_BUILD))/data/top-$(group).dat > $(abspath $(COVERAGE_BUILD))/top-$(group).log 2>&1 &) wait; }
	@for group in $(COVERAGE_GROUPS); do \
	  echo "top level, $$group: $$(grep -E '^[0-9]+ passed' $(COVERAGE_BUILD)/top-$$group.log || echo 'no verdict')"; done
	-timeout $(COVERAGE_UNIT_LIMIT) $(COVERAGE_BUILD)/control/tb +verilator+coverage+file+$(COVERAGE_BUILD)/units/control.dat \
	  > $(COVERAGE_BUILD)/units/control.log 2>&1
	-timeout $(COVERAGE_UNIT_LIMIT) $(COVERAGE_BUILD)/spy/tb +verilator+coverage+file+$(COVERAGE_BUILD)/units/spy.dat \
	  > $(COVERAGE_BUILD)/units/spy.log 2>&1
	-$(foreach run,$(LINK_RUNS),timeout $(COVERAGE_UNIT_LIMIT) $(COVERAGE_BUILD)/link/tb +encoder=$(LINK_BUILD)/encoder.hex \
	  $(link_args_$(run)) +verilator+coverage+file+$(COVERAGE_BUILD)/units/link-$(run).dat \
	  > $(COVERAGE_BUILD)/units/link-$(run).log 2>&1;)
	@for name in $(COVERAGE_UNIT_DATA); do \
	  echo "$$name: $$(grep -m1 -E '^(PASS|FAIL)' $(COVERAGE_BUILD)/units/$$name.log || echo 'no verdict')"; done
	@missing=0; for data in $(addprefix data/top-,$(COVERAGE_GROUPS)) $(addprefix units/,$(COVERAGE_UNIT_DATA)); do \
	  test -s $(COVERAGE_BUILD)/$$data.dat || { echo "coverage: no $$data.dat (crash or time-out)"; missing=1; }; \
	done; test $$missing -eq 0 || { echo "0 passed, 1 failed"; exit 1; }
	-verilator_coverage --write-info $(COVERAGE_BUILD)/with-units.info $(COVERAGE_BUILD)/data/*.dat $(COVERAGE_BUILD)/units/*.dat
	-$(PYTHON) scripts/coverage_report.py --info $(COVERAGE_BUILD)/with-units.info --sources rtl --minimum 90 \
	  > $(COVERAGE_BUILD)/with-units.txt
	@grep -E '^(total|[0-9]+ passed)' $(COVERAGE_BUILD)/with-units.txt | sed 's/^/with the unit testbenches: /'
	verilator_coverage --write-info $(COVERAGE_BUILD)/merged.info $(COVERAGE_BUILD)/data/*.dat \
	  || { echo "coverage: no data to merge"; echo "0 passed, 1 failed"; exit 1; }
	$(PYTHON) scripts/coverage_report.py --info $(COVERAGE_BUILD)/merged.info --sources rtl --minimum 90 > $@.tmp; \
	  status=$$?; cat $@.tmp; test $$status -eq 0
	mv $@.tmp $@
