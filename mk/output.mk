OUTPUT_BUILD := $(BUILD)/output
OUTPUT_RTL := $(RTL_PKG) rtl/output/line_code_pkg.sv rtl/common/synchronizer.sv \
  rtl/common/reset_synchronizer.sv rtl/output/header_queue.sv rtl/output/header_tail.sv rtl/output/header_multiplexer.sv rtl/output/link_multiplexer.sv \
  rtl/output/half_multiplexer.sv rtl/output/crossbar.sv rtl/output/buffer_memory.sv rtl/output/transmitter.sv rtl/output/output_port.sv
OUTPUT_TB := tb/models/oddrx2f.sv tb/unit/output/output_tb.sv
OUTPUT_SEED ?= 1

.PHONY: output-unit output-tables output-ooc multiplexer-check

# tables, the hand-mapped multiplexer, then the unit testbench at 20 links
output-unit: output-tables multiplexer-check $(OUTPUT_BUILD)/unit.ok

# The hand-mapped link multiplexer against data[select], at every link count
# that the crossbar's halves and the full multiplexer use, and once with a
# swapped PFUMX model, which must fail. Each size is also packed, because the
# packer refuses an L6MUX21 fed by anything but a PFUMX.
MULTIPLEXER_LINKS := 9 10 11 20 21 22
MULTIPLEXER_SOURCES := rtl/output/link_multiplexer.sv tb/unit/output/multiplexer_tb.sv
MULTIPLEXER_CELLS := tb/models/logic_cells.sv
HALF_LINKS   := 9 10 11
HALF_SOURCES := rtl/output/half_multiplexer.sv tb/unit/output/half_multiplexer_tb.sv
HEADER_SOURCES := rtl/output/header_multiplexer.sv tb/unit/output/header_multiplexer_tb.sv

multiplexer-check: $(MULTIPLEXER_SOURCES) $(HALF_SOURCES) $(HEADER_SOURCES) $(MULTIPLEXER_CELLS) \
                   tests/cases/multiplexer/pfumx_swapped.sv
	mkdir -p $(OUTPUT_BUILD)/multiplexer
	@set -e; for links in $(MULTIPLEXER_LINKS); do \
	  iverilog -g2012 -DSYNTHESIS -P multiplexer_tb.LINKS=$$links -o $(OUTPUT_BUILD)/multiplexer/tb$$links \
	    $(MULTIPLEXER_CELLS) $(MULTIPLEXER_SOURCES); \
	  vvp -n $(OUTPUT_BUILD)/multiplexer/tb$$links > $(OUTPUT_BUILD)/multiplexer/tb$$links.log; \
	  cat $(OUTPUT_BUILD)/multiplexer/tb$$links.log; \
	  grep -q '^PASS' $(OUTPUT_BUILD)/multiplexer/tb$$links.log; \
	done
	$(PYTHON) -c "import re, sys; text = open(sys.argv[1]).read(); \
	  sys.stdout.write(re.sub(r'module PFUMX.*?endmodule\n', '', text, flags=re.S))" \
	  $(MULTIPLEXER_CELLS) > $(OUTPUT_BUILD)/multiplexer/cells_without_pfumx.sv
	iverilog -g2012 -DSYNTHESIS -P multiplexer_tb.LINKS=20 -o $(OUTPUT_BUILD)/multiplexer/planted \
	  $(OUTPUT_BUILD)/multiplexer/cells_without_pfumx.sv tests/cases/multiplexer/pfumx_swapped.sv $(MULTIPLEXER_SOURCES)
	vvp -n $(OUTPUT_BUILD)/multiplexer/planted > $(OUTPUT_BUILD)/multiplexer/planted.log
	@if grep -q '^PASS' $(OUTPUT_BUILD)/multiplexer/planted.log || ! grep -q '^FAIL' $(OUTPUT_BUILD)/multiplexer/planted.log; then \
	  echo "error: the swapped PFUMX model was not caught"; exit 1; fi
	grep '^FAIL' $(OUTPUT_BUILD)/multiplexer/planted.log
	@set -e; for links in $(HALF_LINKS); do for merge in 0 1; do \
	  iverilog -g2012 -DSYNTHESIS -P half_multiplexer_tb.LINKS=$$links -P half_multiplexer_tb.MERGE=$$merge \
	    -o $(OUTPUT_BUILD)/multiplexer/half$$links-$$merge $(MULTIPLEXER_CELLS) $(HALF_SOURCES); \
	  vvp -n $(OUTPUT_BUILD)/multiplexer/half$$links-$$merge > $(OUTPUT_BUILD)/multiplexer/half$$links-$$merge.log; \
	  cat $(OUTPUT_BUILD)/multiplexer/half$$links-$$merge.log; \
	  grep -q '^PASS' $(OUTPUT_BUILD)/multiplexer/half$$links-$$merge.log; \
	done; done
	iverilog -g2012 -DSYNTHESIS -P half_multiplexer_tb.LINKS=11 -o $(OUTPUT_BUILD)/multiplexer/half-planted \
	  $(OUTPUT_BUILD)/multiplexer/cells_without_pfumx.sv tests/cases/multiplexer/pfumx_swapped.sv $(HALF_SOURCES)
	vvp -n $(OUTPUT_BUILD)/multiplexer/half-planted > $(OUTPUT_BUILD)/multiplexer/half-planted.log
	@if grep -q '^PASS' $(OUTPUT_BUILD)/multiplexer/half-planted.log || ! grep -q '^FAIL' $(OUTPUT_BUILD)/multiplexer/half-planted.log; then \
	  echo "error: the swapped PFUMX model was not caught in the half multiplexer"; exit 1; fi
	grep '^FAIL' $(OUTPUT_BUILD)/multiplexer/half-planted.log
	@set -e; for links in $(MULTIPLEXER_LINKS); do \
	  yosys -q -p "read_slang -v $(ECP5_CELLS) rtl/output/ecp5_cells.sv rtl/output/link_multiplexer.sv --top link_multiplexer \
	    -G LINKS=$$links -G WIDTH=2; synth_ecp5 -top link_multiplexer -json $(OUTPUT_BUILD)/multiplexer/packed$$links.json"; \
	  nextpnr-ecp5 $(NEXTPNR_DEVICE) --json $(OUTPUT_BUILD)/multiplexer/packed$$links.json --out-of-context --pack-only \
	    --log $(OUTPUT_BUILD)/multiplexer/packed$$links.log > /dev/null 2>&1 \
	    || { echo "error: the multiplexer of $$links links does not pack"; grep ERROR $(OUTPUT_BUILD)/multiplexer/packed$$links.log; exit 1; }; \
	  echo "packed: $$links links"; \
	done
	@set -e; for links in $(HALF_LINKS); do for merge in 0 1; do \
	  yosys -q -p "read_slang -v $(ECP5_CELLS) rtl/output/ecp5_cells.sv rtl/output/half_multiplexer.sv --top half_multiplexer \
	    -G LINKS=$$links -G WIDTH=2 -G MERGE=$$merge; synth_ecp5 -top half_multiplexer -json $(OUTPUT_BUILD)/multiplexer/half$$links-$$merge.json"; \
	  nextpnr-ecp5 $(NEXTPNR_DEVICE) --json $(OUTPUT_BUILD)/multiplexer/half$$links-$$merge.json --out-of-context --pack-only \
	    --log $(OUTPUT_BUILD)/multiplexer/half$$links-$$merge.pack.log > /dev/null 2>&1 \
	    || { echo "error: the half multiplexer of $$links links does not pack"; grep ERROR $(OUTPUT_BUILD)/multiplexer/half$$links-$$merge.pack.log; exit 1; }; \
	  echo "packed: half of $$links links, merge $$merge"; \
	done; done
	iverilog -g2012 -DSYNTHESIS -o $(OUTPUT_BUILD)/multiplexer/header $(MULTIPLEXER_CELLS) $(HEADER_SOURCES)
	vvp -n $(OUTPUT_BUILD)/multiplexer/header > $(OUTPUT_BUILD)/multiplexer/header.log
	cat $(OUTPUT_BUILD)/multiplexer/header.log
	grep -q '^PASS' $(OUTPUT_BUILD)/multiplexer/header.log
	iverilog -g2012 -DSYNTHESIS -o $(OUTPUT_BUILD)/multiplexer/header-planted \
	  $(OUTPUT_BUILD)/multiplexer/cells_without_pfumx.sv tests/cases/multiplexer/pfumx_swapped.sv $(HEADER_SOURCES)
	vvp -n $(OUTPUT_BUILD)/multiplexer/header-planted > $(OUTPUT_BUILD)/multiplexer/header-planted.log
	@if grep -q '^PASS' $(OUTPUT_BUILD)/multiplexer/header-planted.log || ! grep -q '^FAIL' $(OUTPUT_BUILD)/multiplexer/header-planted.log; then \
	  echo "error: the swapped PFUMX model was not caught in the header multiplexer"; exit 1; fi
	grep '^FAIL' $(OUTPUT_BUILD)/multiplexer/header-planted.log
	yosys -q -p "read_slang -v $(ECP5_CELLS) rtl/output/ecp5_cells.sv rtl/output/header_multiplexer.sv --top header_multiplexer \
	  -G WIDTH=2; synth_ecp5 -top header_multiplexer -json $(OUTPUT_BUILD)/multiplexer/header.json"
	nextpnr-ecp5 $(NEXTPNR_DEVICE) --json $(OUTPUT_BUILD)/multiplexer/header.json --out-of-context --pack-only \
	  --log $(OUTPUT_BUILD)/multiplexer/header.pack.log > /dev/null 2>&1 \
	  || { echo "error: the header multiplexer does not pack"; grep ERROR $(OUTPUT_BUILD)/multiplexer/header.pack.log; exit 1; }
	@echo "packed: header multiplexer"

output-tables:
	$(PYTHON) rtl/output/make_line_code.py --check rtl/output/line_code_pkg.sv

$(OUTPUT_BUILD)/unit/Voutput_tb: $(OUTPUT_RTL) $(OUTPUT_TB)
	mkdir -p $(@D)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert \
	  --top-module output_tb -Mdir $(@D) -o Voutput_tb $(OUTPUT_RTL) $(OUTPUT_TB) > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

# the same testbench with the header tail's words planted late, which the
# ports' write-time check must refuse
$(OUTPUT_BUILD)/tail_late/Voutput_tb: $(OUTPUT_RTL) $(OUTPUT_TB)
	mkdir -p $(@D)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert -DTAIL_LATE \
	  --top-module output_tb -Mdir $(@D) -o Voutput_tb $(OUTPUT_RTL) $(OUTPUT_TB) > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

# the same testbench with the ports' lane hold-off cut, so that the lane-mates
# of a burst meet in the crossbar, which its lane check must refuse (the run
# stops at the first error, since the overrun lane never frees its port)
$(OUTPUT_BUILD)/lane_unguarded/Voutput_tb: $(OUTPUT_RTL) $(OUTPUT_TB)
	mkdir -p $(@D)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert -DLANE_UNGUARDED \
	  --top-module output_tb -Mdir $(@D) -o Voutput_tb $(OUTPUT_RTL) $(OUTPUT_TB) > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

# two ports on one tail bus, the crossbar's issue 0 to 6 core cycles after the
# decision, with core and word resets at every step of the tail's writes
$(OUTPUT_BUILD)/tail/Vtail_tb: $(OUTPUT_RTL) tb/models/oddrx2f.sv tb/unit/output/tail_tb.sv
	mkdir -p $(@D)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert \
	  --top-module tail_tb -Mdir $(@D) -o Vtail_tb $(OUTPUT_RTL) tb/models/oddrx2f.sv tb/unit/output/tail_tb.sv > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

TAIL_RUNS := delays:0 delays:3 delays:7 delays:11 word_reset:0 word_reset:5 core_reset:0 core_reset:5

$(OUTPUT_BUILD)/tail.ok: $(OUTPUT_BUILD)/tail/Vtail_tb
	@set -e; for run in $(TAIL_RUNS); do \
	  scenario=$${run%%:*}; offset=$${run##*:}; log=$(OUTPUT_BUILD)/tail/$$scenario-$$offset.log; \
	  timeout 300 $< +scenario=$$scenario +offset=$$offset +verilator+error+limit+100 > $$log 2>&1; status=$$?; \
	  tail -n 1 $$log | grep -v Verilator || true; grep -m 1 '^headers' $$log; \
	  test $$status = 0 && grep -q '^PASS' $$log && ! grep -q '%Error' $$log \
	    || { grep -m 3 '%Error' $$log; echo "error: tail_tb $$scenario, core offset $$offset ns"; exit 1; }; \
	done
	touch $@

$(OUTPUT_BUILD)/unit.ok: $(OUTPUT_BUILD)/unit/Voutput_tb $(OUTPUT_BUILD)/tail_late/Voutput_tb \
                         $(OUTPUT_BUILD)/lane_unguarded/Voutput_tb $(OUTPUT_BUILD)/tail.ok
	timeout 300 $< +verilator+seed+$(OUTPUT_SEED) +verilator+error+limit+100 > $(OUTPUT_BUILD)/unit.log 2>&1; status=$$?; \
	  tail -5 $(OUTPUT_BUILD)/unit.log; test $$status = 0 && grep -q '^PASS' $(OUTPUT_BUILD)/unit.log \
	  && ! grep -m 3 '%Error' $(OUTPUT_BUILD)/unit.log
	timeout 300 $(OUTPUT_BUILD)/tail_late/Voutput_tb +verilator+seed+$(OUTPUT_SEED) +verilator+error+limit+100 \
	  > $(OUTPUT_BUILD)/tail_late.log 2>&1; \
	  if grep -q '^PASS' $(OUTPUT_BUILD)/tail_late.log || ! grep -q 'output_port: tail word' $(OUTPUT_BUILD)/tail_late.log; then \
	    echo "error: the late header tail was not caught"; exit 1; fi
	grep -m 1 'output_port: tail word' $(OUTPUT_BUILD)/tail_late.log
	timeout 300 $(OUTPUT_BUILD)/lane_unguarded/Voutput_tb +verilator+seed+$(OUTPUT_SEED) \
	  > $(OUTPUT_BUILD)/lane_unguarded.log 2>&1; \
	  if grep -q '^PASS' $(OUTPUT_BUILD)/lane_unguarded.log || ! grep -q 'crossbar: processor .* lane still reads' $(OUTPUT_BUILD)/lane_unguarded.log; then \
	    echo "error: the unguarded lane was not caught"; exit 1; fi
	grep -m 1 'crossbar: processor .* lane still reads' $(OUTPUT_BUILD)/lane_unguarded.log
	touch $@

CI_TARGETS += output-unit

# out-of-context figures of the crossbar and one port, outside CI
OUTPUT_OOC := $(OUTPUT_BUILD)/ooc
OUTPUT_CELLS := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v
OUTPUT_CROSSBAR_RTL := $(RTL_PKG) rtl/output/ecp5_cells.sv rtl/output/half_multiplexer.sv \
  rtl/output/crossbar.sv tb/unit/output/crossbar_ooc.sv
OUTPUT_PORT_RTL := $(filter-out rtl/output/link_multiplexer.sv rtl/output/half_multiplexer.sv rtl/output/crossbar.sv,$(OUTPUT_RTL)) \
  rtl/output/ecp5_cells.sv tb/unit/output/output_port_ooc.sv
OUTPUT_NEXTPNR := timeout 3600 nextpnr-ecp5 --85k --package CABGA554 --speed 7 --threads 2

output-ooc: $(OUTPUT_OOC)/crossbar20.log $(OUTPUT_OOC)/crossbar22.log $(OUTPUT_OOC)/port20.log
	grep -H "Max frequency" $^

$(OUTPUT_OOC)/crossbar%.json: $(OUTPUT_CROSSBAR_RTL)
	mkdir -p $(@D)
	yosys -q -l $(@D)/crossbar$*_synth.log -p "read_slang -v $(OUTPUT_CELLS) $(OUTPUT_CROSSBAR_RTL) \
	  --top crossbar_ooc -G LINKS=$*; synth_ecp5 -top crossbar_ooc -json $@.tmp; tee -q -o $(@D)/crossbar$*_stat.txt stat"
	mv $@.tmp $@

$(OUTPUT_OOC)/crossbar%.log: $(OUTPUT_OOC)/crossbar%.json
	$(OUTPUT_NEXTPNR) --out-of-context --freq 107 --json $< --report $(@D)/crossbar$*_report.json --log $@.tmp
	mv $@.tmp $@

$(OUTPUT_OOC)/port%.json: $(OUTPUT_PORT_RTL)
	mkdir -p $(@D)
	yosys -q -l $(@D)/port$*_synth.log -p "read_slang -v $(OUTPUT_CELLS) $(OUTPUT_PORT_RTL) \
	  --top output_port_ooc -G LINKS=$*; synth_ecp5 -top output_port_ooc -json $@.tmp; tee -q -o $(@D)/port$*_stat.txt stat"
	mv $@.tmp $@

# the pad needs a placed pin for ODDRX2F, and the edge clock enters on a plain pin here
$(OUTPUT_OOC)/port%.log: $(OUTPUT_OOC)/port%.json tb/unit/output/output_port_ooc.lpf tb/unit/output/ooc_clocks.py
	$(OUTPUT_NEXTPNR) --json $< --lpf tb/unit/output/output_port_ooc.lpf --lpf-allow-unconstrained \
	  --allow-fabric-eclk --pre-pack tb/unit/output/ooc_clocks.py --report $(@D)/port$*_report.json --log $@.tmp
	mv $@.tmp $@
