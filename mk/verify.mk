VERIFY_BUILD := $(BUILD)/verification

VERIFY_RTL := $(RTL_PKG) rtl/control/register_pkg.sv $(filter-out $(RTL_PKG),$(wildcard rtl/common/*.sv)) \
              $(wildcard rtl/builder/*.sv) $(wildcard rtl/output/*.sv) $(wildcard rtl/spy/*.sv) \
              rtl/control/core_registers.sv rtl/top/concentrator.sv
VERIFY_MODELS := tb/models/oddrx2f.sv tb/models/clock_buffers.sv tb/models/ddr_x1.sv
VERIFY_CHECKERS := tb/assertions/assertion_pkg.sv tb/assertions/builder_checker.sv \
                   tb/assertions/crossbar_checker.sv tb/assertions/fifo_checker.sv \
                   tb/assertions/output_checker.sv tb/assertions/buffer_checker.sv tb/assertions/queue_checker.sv
VERIFY_BENCH := tb/ref/dmx_ref_pkg.sv $(VERIFY_CHECKERS) tb/assertions/bind.sv tb/assertions/buffer_bind.sv \
                tb/assertions/queue_bind.sv \
                tb/core/line_code_pkg.sv tb/core/core_monitor.sv tb/core/core_tb.sv
VERIFY_VERILATOR := verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
                    -Wno-TIMESCALEMOD
VERIFY_CASES := $(wildcard tests/cases/core/*.txt) tests/known_misses.txt

.PHONY: verify verify-long verify-build

verify-build: $(VERIFY_BUILD)/core20/core_tb $(VERIFY_BUILD)/core22/core_tb $(VERIFY_BUILD)/checker/checker_tb

verify: verify-build
	$(PYTHON) tb/core/run_cases.py --suite ci --build $(VERIFY_BUILD)

# every long case at the link count given, its logs kept apart from those of the other count
verify-long: $(VERIFY_BUILD)/core$(LINKS)/core_tb $(VERIFY_BUILD)/checker/checker_tb
	$(PYTHON) tb/core/run_cases.py --suite long --build $(VERIFY_BUILD) --links $(LINKS) \
	  --logs $(LINKS_BUILD)/verification/logs --limit 36000 --jobs 10

$(VERIFY_BUILD)/core%/core_tb: $(VERIFY_RTL) $(VERIFY_MODELS) $(VERIFY_BENCH) tb/core/scenarios.svh
	mkdir -p $(@D)
	$(VERIFY_VERILATOR) -GLINKS=$* --top-module core_tb -Itb/core --Mdir $(@D) -o $(@F) \
	  $(VERIFY_RTL) $(VERIFY_MODELS) $(VERIFY_BENCH) > $(@D).log 2>&1 \
	  || { grep -A4 '%Error' $(@D).log | head -40; exit 1; }

$(VERIFY_BUILD)/checker/checker_tb: $(RTL_PKG) $(VERIFY_CHECKERS) tb/assertions/checker_tb.sv
	mkdir -p $(@D)
	$(VERIFY_VERILATOR) --top-module checker_tb --Mdir $(@D) -o $(@F) \
	  $(RTL_PKG) $(VERIFY_CHECKERS) tb/assertions/checker_tb.sv > $(@D).log 2>&1 \
	  || { grep -A4 '%Error' $(@D).log | head -40; exit 1; }

CI_TARGETS += verify
