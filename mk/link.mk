LINK_BUILD   := $(BUILD)/link
LINK_TABLES  := rtl/link/make_code_tables.py
LINK_RTL     := $(RTL_PKG) rtl/link/link_pkg.sv rtl/link/link_code_pkg.sv rtl/common/synchronizer.sv \
                rtl/link/link_gearbox.sv rtl/link/link_decoder.sv rtl/link/link_framer.sv \
                rtl/link/link_phase.sv rtl/link/link_receiver.sv rtl/link/link_sequencer.sv
LINK_MODELS  := tb/models/delayf.sv tb/models/iddrx2f.sv tb/models/clock_buffers.sv
# The testbench holds a whole side, eleven receivers, and the C++ of that
# builds in half the time at these levels while running about as fast.
LINK_VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
                  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"

# one run each: test name and plusargs
LINK_PHASES      := 0 520 1040 1560
LINK_PHASES_LONG := 0 173 347 520 693 866 1040 1213 1386 1560 1733 1906
LINK_RUNS        := $(foreach phase,$(LINK_PHASES),acquire-$(phase)) drift-up drift-down errors abort lost reset
LINK_RUNS_LONG   := $(foreach phase,$(LINK_PHASES_LONG),acquire-$(phase)) drift-up drift-down drift-up-long \
                    errors abort lost reset

link_args_drift-up      := +test=drift +drift_ps=2300 +windows=80
link_args_drift-down    := +test=drift +drift_ps=-2300 +windows=80 +phase_ps=1000
link_args_drift-up-long := +test=drift +drift_ps=4500 +windows=160 +seed=7 +jitter_ps=50
link_args_errors        := +test=errors +phase_ps=700
link_args_abort         := +test=abort +windows=6 +phase_ps=300
link_args_lost          := +test=lost +phase_ps=1300
link_args_reset         := +test=reset +phase_ps=900
$(foreach phase,$(LINK_PHASES_LONG),$(eval link_args_acquire-$(phase) := +test=acquire +phase_ps=$(phase) +seed=$(phase)))

.PHONY: link-unit link-unit-long link-tables link-decoder link-dropped link-ooc

link-unit: link-tables link-decoder link-dropped $(foreach run,$(LINK_RUNS),$(LINK_BUILD)/runs/$(run).pass)
	@echo "link-unit: $(words $(LINK_RUNS)) receiver runs passed"

link-unit-long: link-tables link-decoder link-dropped $(foreach run,$(LINK_RUNS_LONG),$(LINK_BUILD)/runs/$(run).pass)
	@echo "link-unit-long: $(words $(LINK_RUNS_LONG)) receiver runs passed"

# the committed package must be what the script writes
link-tables: $(LINK_BUILD)/tables.ok

$(LINK_BUILD)/tables.ok: $(LINK_TABLES) rtl/link/link_code_pkg.sv
	mkdir -p $(@D)
	$(PYTHON) $(LINK_TABLES) --package $(LINK_BUILD)/link_code_pkg.sv \
	  --vectors $(LINK_BUILD)/vectors.hex --encoder $(LINK_BUILD)/encoder.hex
	diff -u rtl/link/link_code_pkg.sv $(LINK_BUILD)/link_code_pkg.sv
	touch $@

$(LINK_BUILD)/vectors.hex $(LINK_BUILD)/encoder.hex: $(LINK_BUILD)/tables.ok

# every code group in both disparities
link-decoder: $(LINK_BUILD)/decoder.pass

$(LINK_BUILD)/decoder/Vlink_decoder_tb: $(LINK_RTL) tb/unit/link/link_decoder_tb.sv
	$(LINK_VERILATOR) --Mdir $(@D) --top-module link_decoder_tb -o $(@F) \
	  $(RTL_PKG) rtl/link/link_code_pkg.sv rtl/link/link_decoder.sv tb/unit/link/link_decoder_tb.sv > $(@D).log 2>&1 \
	  || { tail -20 $(@D).log; exit 1; }

$(LINK_BUILD)/decoder.pass: $(LINK_BUILD)/decoder/Vlink_decoder_tb $(LINK_BUILD)/vectors.hex
	$< +vectors=$(LINK_BUILD)/vectors.hex > $(LINK_BUILD)/decoder.log 2>&1 || true
	@tail -1 $(LINK_BUILD)/decoder.log
	@grep -q '^PASS' $(LINK_BUILD)/decoder.log && ! grep -q FAIL $(LINK_BUILD)/decoder.log
	touch $@

# receiver through the delay and sampler models
$(LINK_BUILD)/receiver/Vlink_receiver_tb: $(LINK_RTL) $(LINK_MODELS) tb/unit/link/link_receiver_tb.sv
	$(LINK_VERILATOR) --Mdir $(@D) --top-module link_receiver_tb -o $(@F) \
	  $(LINK_RTL) $(LINK_MODELS) tb/unit/link/link_receiver_tb.sv > $(@D).log 2>&1 \
	  || { tail -20 $(@D).log; exit 1; }

$(LINK_BUILD)/runs/%.pass: $(LINK_BUILD)/receiver/Vlink_receiver_tb $(LINK_BUILD)/encoder.hex
	mkdir -p $(@D)
	timeout 600 $< +encoder=$(LINK_BUILD)/encoder.hex $(link_args_$*) > $(LINK_BUILD)/runs/$*.log 2>&1 || true
	@grep -E '^(PASS|FAIL)' $(LINK_BUILD)/runs/$*.log || echo "$*: no verdict (crash or time-out)"
	@grep -q '^PASS' $(LINK_BUILD)/runs/$*.log && ! grep -q FAIL $(LINK_BUILD)/runs/$*.log
	touch $@

# a K27.7 stream without commas through framers, the concentrator and the
# register file: LINK_DROPPED must equal the fragments cut
LINK_DROPPED_RTL := $(RTL_PKG) rtl/control/register_pkg.sv $(filter-out $(RTL_PKG),$(wildcard rtl/common/*.sv)) \
                    $(wildcard rtl/builder/*.sv) $(wildcard rtl/output/*.sv) $(wildcard rtl/spy/*.sv) \
                    rtl/link/link_framer.sv rtl/control/core_registers.sv rtl/top/concentrator.sv
LINK_DROPPED_RUNS := paced fast

link_dropped_args_paced := +symbols=2000
link_dropped_args_fast  := +symbols=3000 +fast

link-dropped: $(foreach run,$(LINK_DROPPED_RUNS),$(LINK_BUILD)/dropped/$(run).pass)

$(LINK_BUILD)/dropped/Vdropped_count_tb: $(LINK_DROPPED_RTL) tb/models/oddrx2f.sv tb/models/ddr_x1.sv tb/models/clock_buffers.sv \
                                         tb/unit/link/dropped_count_tb.sv
	mkdir -p $(@D)
	$(LINK_VERILATOR) --Mdir $(@D) --top-module dropped_count_tb -o $(@F) \
	  $(LINK_DROPPED_RTL) tb/models/oddrx2f.sv tb/models/ddr_x1.sv tb/models/clock_buffers.sv tb/unit/link/dropped_count_tb.sv \
	  > $(@D).log 2>&1 || { grep -A4 '%Error' $(@D).log | head -40; exit 1; }

$(LINK_BUILD)/dropped/%.pass: $(LINK_BUILD)/dropped/Vdropped_count_tb
	timeout 600 $< $(link_dropped_args_$*) > $(LINK_BUILD)/dropped/$*.log 2>&1 || true
	@grep -E '^(link|PASS|FAIL)' $(LINK_BUILD)/dropped/$*.log || echo "dropped $*: no verdict (crash or time-out)"
	@grep -q '^PASS' $(LINK_BUILD)/dropped/$*.log && ! grep -q FAIL $(LINK_BUILD)/dropped/$*.log
	touch $@

# out of context at a third above the word clock: one receiver and the
# sequencer of the larger side, 11 links (10 and link 20)
LINK_OOC       := $(LINK_BUILD)/ooc
LINK_OOC_UNITS := receiver sequencer
LINK_LUT_LIMIT := 12000

link_ooc_top_receiver  := link_receiver
link_ooc_args_receiver :=
link_ooc_clock_receiver := clock_word=160
link_ooc_top_sequencer  := link_sequencer
link_ooc_args_sequencer := -G LINKS=11
link_ooc_clock_sequencer := clock=160

link-ooc: $(LINK_OOC)/summary.md
	cat $<

define link_ooc_unit
$(LINK_OOC)/$(1)/unit.json: $(LINK_RTL)
	mkdir -p $$(@D)
	yosys -q -l $$(@D)/synth.log -p "read_slang -v $$(ECP5_CELLS) $(LINK_RTL) --top $(link_ooc_top_$(1)) $(link_ooc_args_$(1)); \
	  synth_ecp5 -top $(link_ooc_top_$(1)); select -set cut t:DELAYF t:IDDRX2F; expose @cut %ci1; delete @cut; \
	  setundef -undriven -expose; opt_clean -purge; tee -o $$(@D)/stat.txt stat; write_json $$@.tmp"
	mv $$@.tmp $$@

# nextpnr writes its report even when the aim is missed, and the summary judges it
$(LINK_OOC)/$(1)/report.json: $(LINK_OOC)/$(1)/unit.json flow/ooc/clocks.py
	OOC_CLOCKS="$(link_ooc_clock_$(1))" nextpnr-ecp5 $$(NEXTPNR_DEVICE) --json $$< --out-of-context \
	  --pre-pack flow/ooc/clocks.py --placer static --seed 1 --timing-allow-fail --detailed-timing-report \
	  --report $$@.tmp --log $$(@D)/nextpnr.log > /dev/null 2>&1 || { grep -h ERROR $$(@D)/nextpnr.log; exit 1; }
	mv $$@.tmp $$@
endef

$(foreach unit,$(LINK_OOC_UNITS),$(eval $(call link_ooc_unit,$(unit))))

# both clocks at their aim, and 20 receivers with two sequencers inside the
# resource table's figure for the link receivers
$(LINK_OOC)/summary.md: $(foreach unit,$(LINK_OOC_UNITS),$(LINK_OOC)/$(unit)/report.json) scripts/ooc_result.py
	{ echo "| unit | LUT4 | FF | EBR | clocks, achieved / aim |"; echo "|---|---|---|---|---|"; } > $@.tmp
	status=0; \
	$(foreach unit,$(LINK_OOC_UNITS),$(PYTHON) scripts/ooc_result.py --unit $(unit) --clocks "$(link_ooc_clock_$(unit))" \
	  --report $(LINK_OOC)/$(unit)/report.json >> $@.tmp || status=1;) \
	$(PYTHON) -c 'import json, sys; cells = [json.load(open(f))["utilization"]["TRELLIS_COMB"]["used"] for f in sys.argv[1:3]]; \
	  total = 20 * cells[0] + 2 * cells[1]; print(f"\n20 receivers and 2 sequencers: {total} logic cells, limit $(LINK_LUT_LIMIT)"); \
	  sys.exit(0 if total <= $(LINK_LUT_LIMIT) else 1)' \
	  $(LINK_OOC)/receiver/report.json $(LINK_OOC)/sequencer/report.json >> $@.tmp || status=1; \
	mv $@.tmp $@; test $$status -eq 0 || { cat $@; rm -f $@; exit 1; }

CI_TARGETS += link-unit
