# unit, top module, source, link count, clocks at their aims in MHz
OOC_UNITS := crossbar-20 crossbar-22 builder receiver sequencer transmitter

ooc_top_crossbar-20    := crossbar
ooc_source_crossbar-20 := rtl/output/crossbar.sv
ooc_links_crossbar-20  := 20
ooc_clocks_crossbar-20 := clock_core=107

ooc_top_crossbar-22    := crossbar
ooc_source_crossbar-22 := rtl/output/crossbar.sv
ooc_links_crossbar-22  := 22
ooc_clocks_crossbar-22 := clock_core=107

ooc_top_builder        := event_builder
ooc_source_builder     := rtl/builder/event_builder.sv
ooc_links_builder      := 20
ooc_clocks_builder     := clock=107

ooc_top_receiver       := link_receiver
ooc_source_receiver    := rtl/link/link_receiver.sv
ooc_links_receiver     := 20
ooc_clocks_receiver    := clock_word=160

# the sequencer of the larger side at 22 links
ooc_top_sequencer      := link_sequencer
ooc_source_sequencer   := rtl/link/link_sequencer.sv
ooc_links_sequencer    := 11
ooc_clocks_sequencer   := clock=160

# the whole output port with its header queue, and the release run's flip-flop mapping
ooc_top_transmitter    := transmit_path
ooc_source_transmitter := rtl/output/output_port.sv
ooc_links_transmitter  := 20
ooc_clocks_transmitter := clock_core=107 clock_word=160
ooc_synth_transmitter  := synth_ecp5 -top transmit_path -run :map_ffs; dfflegalize $(subst $$,$$$$,$(SYNTH_FLOPS)); \
  synth_ecp5 -top transmit_path -run map_ffs:

# nextpnr may miss a unit's aim and still write its report, which ooc_result.py judges.
# The gearing and delay cells need pins, so they are cut out and their fabric nets become unit ports.
OOC_CUT := t:DELAYF t:IDDRX2F t:ODDRX2F t:IDDRX1F t:ODDRX1F

define ooc_unit
$(OOC_DIR)/$(1)/unit.json: $(RTL_SOURCES) flow/ooc/transmit_path.sv
	@test -f $(ooc_source_$(1)) || { echo "error: $(ooc_source_$(1)) does not exist"; exit 1; }
	mkdir -p $$(@D)
	yosys -q -l $$(@D)/synth.log -p "read_slang -v $(ECP5_CELLS) $(RTL_SOURCES) flow/ooc/transmit_path.sv --top $(ooc_top_$(1)) -G LINKS=$(ooc_links_$(1)); \
	  $(or $(ooc_synth_$(1)),synth_ecp5 -top $(ooc_top_$(1))); select -set cut $(OOC_CUT); expose @cut %ci1; delete @cut; \
	  setundef -undriven -expose; opt_clean -purge; tee -o $$(@D)/stat.txt stat; write_json $$@.tmp"
	mv $$@.tmp $$@

$(OOC_DIR)/$(1)/result.md: $(OOC_DIR)/$(1)/unit.json flow/ooc/clocks.py scripts/ooc_result.py
	OOC_CLOCKS="$(ooc_clocks_$(1))" nextpnr-ecp5 $(NEXTPNR_DEVICE) --json $$< --out-of-context \
	  --pre-pack flow/ooc/clocks.py --placer static --seed 1 --timing-allow-fail --report $$(@D)/report.json --log $$(@D)/nextpnr.log > /dev/null 2>&1 \
	  || { grep -h ERROR $$(@D)/nextpnr.log; exit 1; }
	$(PYTHON) scripts/ooc_result.py --unit $(1) --clocks "$(ooc_clocks_$(1))" --report $$(@D)/report.json > $$@.tmp; \
	  status=$$$$?; mv $$@.tmp $$@; exit $$$$status
endef

$(foreach unit,$(OOC_UNITS),$(eval $(call ooc_unit,$(unit))))
