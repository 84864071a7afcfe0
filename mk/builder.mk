BUILDER_OUT    := $(BUILD)/builder
BUILDER_COMMON := rtl/common/dmx_pkg.sv rtl/common/synchronizer.sv \
                  rtl/common/reset_synchronizer.sv
BUILDER_RTL    := rtl/builder/equal_groups.sv rtl/builder/event_builder.sv rtl/builder/alignment_fifo.sv \
                  rtl/builder/timing_unit.sv rtl/builder/clock_monitor.sv rtl/builder/reset_control.sv
BUILDER_MODELS := tb/models/ddr_x1.sv
BUILDER_TESTS  := event_builder alignment_fifo fifo_traffic timing_unit recovery

.PHONY: builder-unit builder-timing builder-fifo-timing equal-check

# unit testbenches; the runs are short, so the C++ is compiled without optimization
builder-unit: equal-check $(BUILDER_TESTS:%=$(BUILDER_OUT)/%.pass)

# the hand-mapped compare against cell models at the builder's widths, and once
# with a LUT4 model whose inputs are swapped, which must fail
EQUAL_WIDTHS  := 12 20 32
EQUAL_SOURCES := rtl/builder/equal_groups.sv tb/unit/builder/equal_groups_tb.sv

equal-check: $(EQUAL_SOURCES) tb/models/logic_cells.sv tests/cases/equal_groups/lut4_swapped.sv
	@mkdir -p $(BUILDER_OUT)/equal
	@set -e; for width in $(EQUAL_WIDTHS); do \
	  iverilog -g2012 -DSYNTHESIS -P equal_groups_tb.WIDTH=$$width -o $(BUILDER_OUT)/equal/tb$$width \
	    tb/models/logic_cells.sv $(EQUAL_SOURCES); \
	  vvp -n $(BUILDER_OUT)/equal/tb$$width > $(BUILDER_OUT)/equal/tb$$width.log; \
	  grep '^PASS' $(BUILDER_OUT)/equal/tb$$width.log || { cat $(BUILDER_OUT)/equal/tb$$width.log; exit 1; }; \
	done
	iverilog -g2012 -DSYNTHESIS -o $(BUILDER_OUT)/equal/planted tests/cases/equal_groups/lut4_swapped.sv $(EQUAL_SOURCES)
	vvp -n $(BUILDER_OUT)/equal/planted > $(BUILDER_OUT)/equal/planted.log
	@if grep -q '^PASS' $(BUILDER_OUT)/equal/planted.log || ! grep -q '^FAIL' $(BUILDER_OUT)/equal/planted.log; then \
	  echo "error: the swapped LUT4 model was not caught"; exit 1; fi
	grep '^FAIL' $(BUILDER_OUT)/equal/planted.log

$(BUILDER_OUT)/%.pass: tb/unit/builder/tb_%.sv $(BUILDER_COMMON) $(BUILDER_RTL) $(BUILDER_MODELS)
	@mkdir -p $(BUILDER_OUT)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 -CFLAGS -O0 \
	  -Mdir $(BUILDER_OUT)/$*.obj -o tb --top-module tb_$* \
	  $(BUILDER_COMMON) $(BUILDER_RTL) $(BUILDER_MODELS) $< > $(BUILDER_OUT)/$*.build.log 2>&1 \
	  || { tail -20 $(BUILDER_OUT)/$*.build.log; exit 1; }
	$(BUILDER_OUT)/$*.obj/tb > $(BUILDER_OUT)/$*.log 2>&1 || { cat $(BUILDER_OUT)/$*.log; exit 1; }
	@grep '^FAIL' $(BUILDER_OUT)/$*.log; grep '^PASS tb_$*' $(BUILDER_OUT)/$*.log
	@touch $@

CI_TARGETS += builder-unit

# event builder and one alignment FIFO, each alone and out of context
builder-timing: $(BUILDER_OUT)/event_builder.timing $(BUILDER_OUT)/alignment_fifo.timing

$(BUILDER_OUT)/event_builder.timing: rtl/common/dmx_pkg.sv rtl/output/ecp5_cells.sv rtl/builder/equal_groups.sv \
                                     rtl/builder/event_builder.sv
	@mkdir -p $(BUILDER_OUT)
	yosys -q -l $(BUILDER_OUT)/event_builder.yosys.log \
	  -p 'read_slang $^ --top event_builder' \
	  -p 'synth_ecp5 -top event_builder -json $(BUILDER_OUT)/event_builder.json'
	timeout 1200 nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
	  --freq 107 --threads 2 --seed 1 --json $(BUILDER_OUT)/event_builder.json \
	  -l $(BUILDER_OUT)/event_builder.nextpnr.log
	{ grep -E '(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD):' $(BUILDER_OUT)/event_builder.nextpnr.log; \
	  grep '^Info: Max frequency' $(BUILDER_OUT)/event_builder.nextpnr.log | tail -1; } > $@.new
	grep -q PASS $@.new && mv $@.new $@ && cat $@

# each FIFO clock is aimed a third above its own frequency, and the logic
# cells are held to the 400 LUTs a link of the resource table
builder-fifo-timing: $(BUILDER_OUT)/alignment_fifo.timing

CI_TARGETS += builder-fifo-timing

BUILDER_FIFO_CLOCKS := clock_word=160 clock_core=107
BUILDER_FIFO_CELLS  := 400

$(BUILDER_OUT)/alignment_fifo.timing: rtl/common/dmx_pkg.sv rtl/common/synchronizer.sv \
                                      rtl/common/reset_synchronizer.sv rtl/builder/alignment_fifo.sv \
                                      flow/ooc/clocks.py
	@mkdir -p $(BUILDER_OUT)
	rm -f $@
	yosys -q -l $(BUILDER_OUT)/alignment_fifo.yosys.log \
	  -p 'read_slang $(filter %.sv,$^) --top alignment_fifo' \
	  -p 'synth_ecp5 -top alignment_fifo -json $(BUILDER_OUT)/alignment_fifo.json'
	OOC_CLOCKS="$(BUILDER_FIFO_CLOCKS)" timeout 1200 nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
	  --out-of-context --pre-pack flow/ooc/clocks.py --threads 2 --seed 1 \
	  --json $(BUILDER_OUT)/alignment_fifo.json -l $(BUILDER_OUT)/alignment_fifo.nextpnr.log > /dev/null 2>&1 \
	  || { grep -E '^ERROR' $(BUILDER_OUT)/alignment_fifo.nextpnr.log; exit 1; }
	{ grep -E '(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD):' $(BUILDER_OUT)/alignment_fifo.nextpnr.log; \
	  grep '^Info: Max frequency' $(BUILDER_OUT)/alignment_fifo.nextpnr.log | tail -2; } > $@.new
	cat $@.new
	test $$(grep -c PASS $@.new) -eq 2
	cells=$$(sed -n 's/.*TRELLIS_COMB: *\([0-9]*\)\/.*/\1/p' $@.new); \
	  test -n "$$cells" && test "$$cells" -le $(BUILDER_FIFO_CELLS) \
	  || { echo "alignment_fifo: $${cells:-no} logic cells against $(BUILDER_FIFO_CELLS)"; exit 1; }
	mv $@.new $@
