CONTROL_BUILD  := $(BUILD)/control
CONTROL_COMMON := $(RTL_PKG) rtl/control/register_pkg.sv rtl/common/synchronizer.sv \
                  rtl/common/reset_synchronizer.sv rtl/common/handshake_synchronizer.sv
CONTROL_RTL    := rtl/control/rgmii_receive.sv rtl/control/rgmii_transmit.sv rtl/control/frame_receive.sv \
                  rtl/control/host_engine.sv rtl/control/flash_spi.sv rtl/control/flash_config.sv \
                  rtl/control/mdio_master.sv rtl/control/register_master.sv rtl/output/ecp5_cells.sv \
                  rtl/output/link_multiplexer.sv rtl/output/buffer_memory.sv rtl/control/core_registers.sv \
                  rtl/control/control_port.sv rtl/control/io_cells.sv
CONTROL_MODELS := tb/models/ddr_x1.sv tb/models/clock_buffers.sv tb/models/io_buffers.sv \
                  tb/models/delayf.sv
CONTROL_BENCH  := tb/unit/control/spi_flash_model.sv tb/unit/control/mdio_phy_model.sv tb/unit/control/tb_control.sv
CONTROL_TB     := $(CONTROL_MODELS) $(CONTROL_BENCH) tb/unit/control/control_tests.svh tb/unit/control/flash_tests.svh

.PHONY: control-unit control-ooc control-planted

# the testbench prints PASS tb_control or stops with $fatal
control-unit: $(CONTROL_BUILD)/control.pass

$(CONTROL_BUILD)/control.pass: $(CONTROL_COMMON) $(CONTROL_RTL) $(CONTROL_TB)
	@mkdir -p $(CONTROL_BUILD)
	yosys -q -l $(CONTROL_BUILD)/elaborate.log -p "read_slang $(CONTROL_COMMON) $(CONTROL_RTL) \
	  -v $$(yosys-config --datdir)/ecp5/cells_bb.v --top control_port"
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j 2 \
	  -Itb/unit/control -Mdir $(CONTROL_BUILD)/obj -o tb --top-module tb_control \
	  $(CONTROL_COMMON) $(CONTROL_RTL) $(CONTROL_MODELS) $(CONTROL_BENCH) \
	  > $(CONTROL_BUILD)/build.log 2>&1 || { tail -30 $(CONTROL_BUILD)/build.log; exit 1; }
	timeout 300 $(CONTROL_BUILD)/obj/tb > $(CONTROL_BUILD)/control.log 2>&1 \
	  || { tail -40 $(CONTROL_BUILD)/control.log; exit 1; }
	@! grep '^FAIL' $(CONTROL_BUILD)/control.log
	@grep '^core reset sweep' $(CONTROL_BUILD)/control.log
	grep -x 'PASS tb_control' $(CONTROL_BUILD)/control.log
	@touch $@

CI_TARGETS += control-unit

# each planted fault must make the testbench fail; a fault whose text is not
# found exactly once stops the run
control-planted: $(CONTROL_BUILD)/planted.ok

$(CONTROL_BUILD)/planted.ok: tb/unit/control/planted_faults.txt $(CONTROL_COMMON) $(CONTROL_RTL) $(CONTROL_TB)
	@rm -rf $(CONTROL_BUILD)/planted && mkdir -p $(CONTROL_BUILD)/planted
	@set -e; number=0; grep -v '^#' $< | while IFS='	' read -r file text replacement; do \
	  number=$$((number + 1)); directory=$(CONTROL_BUILD)/planted/$$number; mkdir -p $$directory; \
	  $(PYTHON) -c 'import sys; source = open(sys.argv[1]).read(); \
	    assert source.count(sys.argv[2]) == 1, "fault text not found once"; \
	    open(sys.argv[4], "w").write(source.replace(sys.argv[2], sys.argv[3]))' \
	    "$$file" "$$text" "$$replacement" $$directory/$$(basename $$file); \
	  sources=$$(echo $(CONTROL_COMMON) $(CONTROL_RTL) | sed "s|$$file|$$directory/$$(basename $$file)|"); \
	  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j 2 \
	    -Itb/unit/control -Mdir $$directory/obj -o tb --top-module tb_control \
	    $$sources $(CONTROL_MODELS) $(CONTROL_BENCH) > $$directory/build.log 2>&1; \
	  if timeout 300 $$directory/obj/tb > $$directory/run.log 2>&1 && grep -qx 'PASS tb_control' $$directory/run.log; then \
	    echo "fault $$number in $$file was not caught"; exit 1; \
	  fi; \
	  echo "fault $$number in $$file caught: $$(grep -m1 -E '^FAIL|Fatal' $$directory/run.log)"; \
	done
	@touch $@

# ethernet logic and register file out of context, a third above their clocks; the
# target fails while any clock misses its aim. tribuf turns the open-drain outputs
# into logic, which nextpnr accepts out of context.
CONTROL_OOC_CLOCKS := clock_ethernet=167 rgmii_rx_clock=167 clock_core=107 clock_monitor=34

# one seed a run; CONTROL_OOC_SEED picks another
CONTROL_OOC_SEED ?= 1

control-ooc: $(CONTROL_BUILD)/ooc/control-$(CONTROL_OOC_SEED).log

$(CONTROL_BUILD)/ooc/control.json: $(CONTROL_COMMON) $(CONTROL_RTL) tb/unit/control/control_ooc.sv mk/control.mk
	@mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log -p "read_slang $(CONTROL_COMMON) $(filter-out rtl/control/io_cells.sv,$(CONTROL_RTL)) tb/unit/control/control_ooc.sv \
	  --top control_ooc; hierarchy -top control_ooc; proc; flatten; tribuf -formal; \
	  synth_ecp5 -top control_ooc -json $@.tmp; tee -q -o $(@D)/stat.txt stat"
	mv $@.tmp $@

$(CONTROL_BUILD)/ooc/control-%.log: $(CONTROL_BUILD)/ooc/control.json flow/ooc/clocks.py
	OOC_CLOCKS="$(CONTROL_OOC_CLOCKS)" timeout 1800 nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
	  --out-of-context --threads 2 --seed $* --json $< --pre-pack flow/ooc/clocks.py \
	  --report $(@D)/report-$*.json --log $@.tmp > /dev/null
	mv $@.tmp $@
	grep -E 'Max frequency for clock|TRELLIS_COMB|TRELLIS_FF|DP16KD' $@ | tail -8
