# Each unit's top, sources, parameters and clocks at their aims in MHz. The longest
# runs come first so that they never wait at the end for a job slot.
OOC_UNITS   := crossbar spy builder transmitter control timing fifo receiver sequencer
OOC_SEEDS   ?= 1 2 3
OOC_RUN     := $(OOC_DIR)/links$(LINKS)
OOC_TIMEOUT ?= 3600

OOC_READ       := -v $(ECP5_CELLS) $(RTL_SOURCES) flow/ooc/transmit_path.sv
OOC_SIDE_LINKS := $(shell echo $$((($(LINKS) + 1) / 2)))

ooc_top_crossbar       := crossbar
ooc_source_crossbar    := rtl/output/crossbar.sv
ooc_clocks_crossbar    := clock_core=107

# spy buffers with the event spy, each writer's memory on its site in the image
ooc_top_spy            := spy_buffers
ooc_source_spy         := rtl/spy/spy_buffers.sv
ooc_clocks_spy         := clock_core=107 clock_word_left=160 clock_word_right=160
ooc_place_spy          := --pre-place flow/ooc/spy_sites.py
ooc_environment_spy    := SPY_LPF=$(LPF) TRELLIS_DB=$(TRELLIS_DB)
ooc_depends_spy        := flow/ooc/spy_sites.py $(LPF)

ooc_top_builder        := event_builder
ooc_source_builder     := rtl/builder/event_builder.sv
ooc_clocks_builder     := clock=107

# the whole output port with its header queue, and the release run's flip-flop mapping
ooc_top_transmitter    := transmit_path
ooc_source_transmitter := rtl/output/output_port.sv
ooc_clocks_transmitter := clock_core=107 clock_word=160
ooc_synth_transmitter  := synth_ecp5 -top transmit_path -run :map_ffs; dfflegalize $(subst $$,$$$$,$(SYNTH_FLOPS)); \
  synth_ecp5 -top transmit_path -run map_ffs:

# the ethernet logic and register file as control-ooc builds them
ooc_top_control        := control_port_ooc
ooc_source_control     := rtl/control/control_port.sv
ooc_read_control       := $(CONTROL_COMMON) $(filter-out rtl/control/io_cells.sv,$(CONTROL_RTL)) \
                          tb/unit/control/control_ooc.sv tb/unit/control/control_port_ooc.sv
ooc_clocks_control     := $(CONTROL_OOC_CLOCKS)
ooc_synth_control      := hierarchy -top control_port_ooc; proc; flatten; tribuf -formal; synth_ecp5 -top control_port_ooc

ooc_top_timing         := timing_unit
ooc_source_timing      := rtl/builder/timing_unit.sv
ooc_clocks_timing      := clock=107

# one link's alignment FIFO
ooc_top_fifo           := alignment_fifo
ooc_source_fifo        := rtl/builder/alignment_fifo.sv
ooc_parameters_fifo    :=
ooc_clocks_fifo        := clock_word=160 clock_core=107

ooc_top_receiver       := link_receiver
ooc_source_receiver    := rtl/link/link_receiver.sv
ooc_parameters_receiver :=
ooc_clocks_receiver    := clock_word=160

# the sequencer of the larger side
ooc_top_sequencer      := link_sequencer
ooc_source_sequencer   := rtl/link/link_sequencer.sv
ooc_parameters_sequencer := -G LINKS=$(OOC_SIDE_LINKS)
ooc_clocks_sequencer   := clock=160

# The gearing and delay cells need pins, so they are cut out and their fabric nets become unit ports.
OOC_CUT := t:DELAYF t:IDDRX2F t:ODDRX2F t:IDDRX1F t:ODDRX1F

ooc_read       = $(or $(ooc_read_$(1)),$(OOC_READ))
ooc_parameters = $(if $(filter undefined,$(origin ooc_parameters_$(1))),-G LINKS=$(LINKS),$(ooc_parameters_$(1)))

# A new netlist removes the unit's old reports, and a failed run leaves none, so the
# summary never reads a report of other logic. nextpnr may miss an aim and still
# write its report, which ooc_result.py judges.
define ooc_unit
$(OOC_RUN)/$(1)/unit.json: $(filter-out -v $(ECP5_CELLS),$(call ooc_read,$(1)))
	@test -n "$(ooc_top_$(1))" -a -f "$(ooc_source_$(1))" || { echo "error: unit $(1) has no top or no source"; exit 1; }
	rm -rf $$(@D) && mkdir -p $$(@D)
	yosys -q -l $$(@D)/synth.log -p "read_slang $(call ooc_read,$(1)) --top $(ooc_top_$(1)) $(call ooc_parameters,$(1)); \
	  $(or $(ooc_synth_$(1)),synth_ecp5 -top $(ooc_top_$(1))); select -set cut $(OOC_CUT); expose @cut %ci1; delete @cut; \
	  setundef -undriven -expose; opt_clean -purge; tee -o $$(@D)/stat.txt stat; write_json $$@.tmp"
	mv $$@.tmp $$@

$(OOC_RUN)/$(1)/seed%/report.json: $(OOC_RUN)/$(1)/unit.json flow/ooc/clocks.py $(ooc_depends_$(1))
	rm -rf $$(@D) && mkdir -p $$(@D)
	start=$$$$(date +%s); \
	OOC_CLOCKS="$(ooc_clocks_$(1))" $(ooc_environment_$(1)) timeout $(OOC_TIMEOUT) nextpnr-ecp5 $(NEXTPNR_DEVICE) \
	  --json $$< --out-of-context --pre-pack flow/ooc/clocks.py $(ooc_place_$(1)) --placer static --seed $$* \
	  --timing-allow-fail --report $$@.tmp --log $$(@D)/nextpnr.log > $$(@D)/nextpnr.out 2>&1 \
	  || { echo "$(1) seed $$*: nextpnr failed"; grep -h -m5 ERROR $$(@D)/nextpnr.log $$(@D)/nextpnr.out; exit 1; }; \
	echo $$$$(($$$$(date +%s) - start)) > $$(@D)/seconds
	mv $$@.tmp $$@
endef

$(foreach unit,$(OOC_UNITS),$(eval $(call ooc_unit,$(unit))))

OOC_REPORTS := $(foreach unit,$(OOC_UNITS),$(foreach seed,$(OOC_SEEDS),$(OOC_RUN)/$(unit)/seed$(seed)/report.json))

# the judge on reports written for the purpose, one good and the rest each failing
OOC_CASES := tests/cases/ooc

.PHONY: ooc-cases

ooc-cases: scripts/ooc_result.py
	$(PYTHON) scripts/ooc_result.py --unit good --clocks "clock_core=107 clock_word=160" --seeds "1 2" \
	  --directory $(OOC_CASES)/good
	@for unit in missing-clock missed-aim missing-seed not-built; do \
	  if $(PYTHON) scripts/ooc_result.py --unit $$unit --clocks "clock_core=107 clock_word=160" --seeds "1 2" \
	    --directory $(OOC_CASES)/$$unit; then echo "error: case $$unit passed"; exit 1; fi; \
	done

CI_TARGETS += ooc-cases
