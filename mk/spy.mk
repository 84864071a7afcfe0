SPY_BUILD  := $(BUILD)/spy
SPY_COMMON := $(RTL_PKG) rtl/common/synchronizer.sv rtl/common/reset_synchronizer.sv
SPY_RTL    := rtl/output/ecp5_cells.sv rtl/output/link_multiplexer.sv rtl/output/buffer_memory.sv rtl/spy/spy_writer.sv \
              rtl/spy/event_spy.sv rtl/spy/spy_buffers.sv
SPY_TB     := tb/unit/spy/tb_spy.sv tb/unit/spy/spy_tests.svh

.PHONY: spy-unit spy-synth spy-planted spy-cells

# the testbench prints PASS tb_spy, or FAIL lines and a count of failed checks
spy-unit: $(SPY_BUILD)/spy.pass

$(SPY_BUILD)/spy.pass: $(SPY_COMMON) $(SPY_RTL) $(SPY_TB)
	@mkdir -p $(SPY_BUILD)
	yosys -q -l $(SPY_BUILD)/elaborate.log -p "read_slang $(SPY_COMMON) $(SPY_RTL) --top spy_buffers"
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 -CFLAGS -O1 \
	  -Itb/unit/spy -Mdir $(SPY_BUILD)/obj -o tb --top-module tb_spy \
	  $(SPY_COMMON) $(SPY_RTL) tb/unit/spy/tb_spy.sv > $(SPY_BUILD)/build.log 2>&1 \
	  || { tail -30 $(SPY_BUILD)/build.log; exit 1; }
	timeout 600 $(SPY_BUILD)/obj/tb > $(SPY_BUILD)/spy.log 2>&1 || { tail -40 $(SPY_BUILD)/spy.log; exit 1; }
	@! grep -m 20 -E '^FAIL|%Error' $(SPY_BUILD)/spy.log
	@grep '^tb_spy:' $(SPY_BUILD)/spy.log
	grep -x 'PASS tb_spy' $(SPY_BUILD)/spy.log
	@touch $@

CI_TARGETS += spy-unit

# the spy alone through synth_ecp5, for its cell counts
spy-synth: $(SPY_BUILD)/synth/stat.txt

$(SPY_BUILD)/synth/stat.txt: $(SPY_COMMON) $(SPY_RTL)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log -p "read_slang $(SPY_COMMON) $(SPY_RTL) --top spy_buffers -G LINKS=$(LINKS); \
	  synth_ecp5 -top spy_buffers; tee -q -o $@.tmp stat"
	mv $@.tmp $@
	grep -E '^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|CCU2C|PFUMX|L6MUX21|TRELLIS_DPR16X4|MULT18X18D)$$' $@

# each planted fault must make the testbench fail; a fault whose text is not
# found exactly once stops the run
spy-planted: $(SPY_BUILD)/planted.ok

$(SPY_BUILD)/planted.ok: tb/unit/spy/planted_faults.txt $(SPY_COMMON) $(SPY_RTL) $(SPY_TB)
	@rm -rf $(SPY_BUILD)/planted && mkdir -p $(SPY_BUILD)/planted
	@set -e; number=0; grep -v '^#' $< | while IFS='	' read -r file text replacement; do \
	  number=$$((number + 1)); directory=$(SPY_BUILD)/planted/$$number; mkdir -p $$directory; \
	  $(PYTHON) -c 'import sys; source = open(sys.argv[1]).read(); \
	    assert source.count(sys.argv[2]) == 1, "fault text not found once"; \
	    open(sys.argv[4], "w").write(source.replace(sys.argv[2], sys.argv[3]))' \
	    "$$file" "$$text" "$$replacement" $$directory/$$(basename $$file); \
	  sources=$$(echo $(SPY_COMMON) $(SPY_RTL) | sed "s|$$file|$$directory/$$(basename $$file)|"); \
	  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 -CFLAGS -O1 \
	    -Itb/unit/spy -Mdir $$directory/obj -o tb --top-module tb_spy \
	    $$sources tb/unit/spy/tb_spy.sv > $$directory/build.log 2>&1; \
	  if timeout 600 $$directory/obj/tb > $$directory/run.log 2>&1 && grep -qx 'PASS tb_spy' $$directory/run.log; then \
	    echo "fault $$number in $$file was not caught"; exit 1; \
	  fi; \
	  echo "fault $$number in $$file caught: $$(grep -m1 -E '^FAIL|Error' $$directory/run.log)"; \
	done
	@touch $@

# spy_buffers alone, placed and routed with each writer's memory on the site
# that the image's floorplan gives it; nextpnr may miss an aim and still write
# the report that ooc_result.py judges
SPY_OOC        := $(SPY_BUILD)/ooc
SPY_OOC_SEEDS  ?= 1 2
SPY_OOC_CLOCKS := clock_core=107 clock_word_left=160 clock_word_right=160

.PHONY: spy-ooc

spy-ooc: $(foreach seed,$(SPY_OOC_SEEDS),$(SPY_OOC)/seed$(seed)/result.md)
	cat $^

$(SPY_OOC)/unit.json: $(SPY_COMMON) $(SPY_RTL)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log -p "read_slang $(SPY_COMMON) $(SPY_RTL) --top spy_buffers -G LINKS=$(LINKS); \
	  synth_ecp5 -top spy_buffers; tee -q -o $(@D)/stat.txt stat; write_json $@.tmp"
	$(PYTHON) -c "import json, re, sys; cells = json.load(open(sys.argv[1]))['modules']['spy_buffers']['cells']; \
	  found = sum(1 for name, cell in cells.items() if re.match(r'link\[[0-9]+\]\.writer\.', name) \
	    and cell['type'] == 'DP16KD' and cell['parameters'].get('REGMODE_B') == 'OUTREG'); \
	  print(f'{found} writer memories read through their output register'); sys.exit(found != $(LINKS))" $@.tmp
	mv $@.tmp $@

$(SPY_OOC)/seed%/result.md: $(SPY_OOC)/unit.json flow/ooc/clocks.py flow/ooc/spy_sites.py scripts/ooc_result.py $(LPF)
	@mkdir -p $(@D)
	OOC_CLOCKS="$(SPY_OOC_CLOCKS)" SPY_LPF=$(LPF) TRELLIS_DB=$(TRELLIS_DB) nextpnr-ecp5 $(NEXTPNR_DEVICE) --json $< \
	  --out-of-context --pre-pack flow/ooc/clocks.py --pre-place flow/ooc/spy_sites.py --placer static --seed $* \
	  --timing-allow-fail --report $(@D)/report.json --log $(@D)/nextpnr.log > $(@D)/nextpnr.out 2>&1 \
	  || { grep -h -e ERROR -e Error $(@D)/nextpnr.log $(@D)/nextpnr.out | head -5; exit 1; }
	test $$(grep -c "^spy sites: link" $(@D)/nextpnr.out) -eq $(LINKS) || { echo "error: not every spy memory was placed"; exit 1; }
	$(PYTHON) scripts/ooc_result.py --unit spy-seed$* --clocks "$(SPY_OOC_CLOCKS)" --report $(@D)/report.json > $@.tmp; \
	  status=$$?; mv $@.tmp $@; cat $@; exit $$status

# the same testbench on the sources as synthesis reads them, with models of the
# cells placed by hand, so that the writers' DP16KD in its 36-bit form is run
spy-cells: $(SPY_BUILD)/cells.pass

$(SPY_BUILD)/cells.pass: $(SPY_COMMON) $(SPY_RTL) $(SPY_TB) tb/models/dp16kd.sv tb/models/logic_cells.sv
	@mkdir -p $(SPY_BUILD)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 -CFLAGS -O1 -DSYNTHESIS \
	  -Itb/unit/spy -Mdir $(SPY_BUILD)/cells -o tb --top-module tb_spy \
	  $(SPY_COMMON) $(filter-out rtl/output/ecp5_cells.sv,$(SPY_RTL)) tb/models/logic_cells.sv tb/models/dp16kd.sv \
	  tb/unit/spy/tb_spy.sv > $(SPY_BUILD)/cells-build.log 2>&1 || { tail -30 $(SPY_BUILD)/cells-build.log; exit 1; }
	timeout 600 $(SPY_BUILD)/cells/tb > $(SPY_BUILD)/cells.log 2>&1 || { tail -40 $(SPY_BUILD)/cells.log; exit 1; }
	@! grep -m 20 -E '^FAIL|%Error' $(SPY_BUILD)/cells.log
	@grep '^tb_spy:' $(SPY_BUILD)/cells.log
	grep -x 'PASS tb_spy' $(SPY_BUILD)/cells.log
	@touch $@

CI_TARGETS += spy-cells
