CROSSING_CHECK := $(PYTHON) scripts/crossings_check.py --domains $(CLOCK_DOMAINS)
PRODUCT_CROSSINGS := $(CROSSING_CHECK) --table $(CROSSINGS) --specification doc/specification.rst
SKELETON_CROSSINGS := $(CROSSING_CHECK) --table flow/skeleton/crossings.csv
TIMING_CELLS   := $(TRELLIS_DB)/ECP5/timing/speed_7/cells.json
HOLD_CHECK     := $(PYTHON) scripts/hold_check.py --domains $(CLOCK_DOMAINS) --database $(TIMING_CELLS)
HOLD_CASES     := $(sort $(wildcard tests/cases/hold/*_report.json))
CROSSING_CASES := $(sort $(wildcard tests/cases/crossings/*_report.json))

.PHONY: synth pack synth-22 pack-22 skeleton pnr ooc hold-cases FORCE

# A stage reruns when its command line or tool version changes, not only its input
# files. The command file is compared when make reads this file rather than by a rule,
# so that the check takes no job slot and synthesis starts at once in make test. The
# stage writes the file before its tool runs (mv keeps the output's time), and the file stays a prerequisite so
# that the planted-fault runs copy it into their build folders.
same_text     = $(if $(subst x$(1),,x$(2))$(subst x$(2),,x$(1)),,same)
stage_command = $(DESIGN_BUILD)/$(1).command
stage_changed = $(call stage_command,$(1)) $(if $(call same_text,$(COMMAND_$(1)),$(file < $(call stage_command,$(1)))),,FORCE)

$(DESIGN_BUILD)/%.command: ;

# synthesis of the real top
# A sync reset shared by fewer than 32 flip-flops is unmapped into their D logic,
# because every tile's eight flip-flops share one LSR net, so each small group keeps
# tiles' flip-flop sites from other logic; the receivers and ports had a dozen each.
SYNTH_FLOPS   := -cell \$$_DFF_?_ 01 -cell \$$_DFF_?P?_ r -cell \$$_SDFF_?P?_ r -cell \$$_DFFE_??_ 01 \
                 -cell \$$_DFFE_?P??_ r -cell \$$_SDFFE_?P??_ r -cell \$$_DLATCH_?_ x -minsrst 32
SYNTH_SCRIPT  := synth_ecp5 -top driffield_mux -run :map_ffs; dfflegalize $(SYNTH_FLOPS); synth_ecp5 -top driffield_mux -run map_ffs:
COMMAND_synth := $(shell yosys -V 2>/dev/null) read_slang -v $(ECP5_CELLS) $(RTL_SOURCES) --top driffield_mux -G LINKS=$(LINKS); $(SYNTH_SCRIPT)

synth: $(SYNTH_JSON)

$(SYNTH_JSON): $(RTL_SOURCES) $(call stage_changed,synth)
	@test -f rtl/top/driffield_mux.sv || { echo "error: rtl/top/driffield_mux.sv does not exist"; exit 1; }
	mkdir -p $(@D)
	@echo '$(COMMAND_synth)' > $(call stage_command,synth)
	yosys -q -l $(@D)/synth.log -p "read_slang -v $(ECP5_CELLS) $(RTL_SOURCES) --top driffield_mux -G LINKS=$(LINKS); $(SYNTH_SCRIPT) -json $@.tmp"
	mv $@.tmp $@

# packing on the frozen pins
pack: $(DESIGN_BUILD)/pack/pack.log

$(DESIGN_BUILD)/pack/pack.log: $(SYNTH_JSON) $(LPF)
	mkdir -p $(@D)
	nextpnr-ecp5 $(NEXTPNR_DEVICE) --json $(SYNTH_JSON) --lpf $(LPF) --pack-only --log $@.tmp > /dev/null 2>&1 \
	  || { grep -h ERROR $@.tmp; exit 1; }
	mv $@.tmp $@

# the 22-link image, in its own folder beside the 20-link one
synth-22:
	$(MAKE) --no-print-directory LINKS=22 synth

pack-22: synth-22
	$(MAKE) --no-print-directory LINKS=22 pack

# clock skeleton: every pair with its gearing, routed on the frozen pins
SKELETON_DIR     := $(PINS_BUILD)/skeleton
SKELETON_SOURCES := $(RTL_PKG) rtl/top/clocking.sv flow/skeleton/skeleton.sv

skeleton: $(SKELETON_DIR)/skeleton.ok

$(SKELETON_JSON): $(SKELETON_SOURCES)
	mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log -p "read_slang -v $(ECP5_CELLS) $(SKELETON_SOURCES) --top skeleton; synth_ecp5 -top skeleton -json $@.tmp"
	mv $@.tmp $@

$(SKELETON_DIR)/planted.json: $(SKELETON_SOURCES) flow/skeleton/planted_gate.v
	mkdir -p $(@D)
	yosys -q -l $(@D)/planted-synth.log -p "read_verilog flow/skeleton/planted_gate.v; read_slang -v $(ECP5_CELLS) $(SKELETON_SOURCES) --top skeleton -D PLANT_LONG_ROUTE; setattr -mod -set keep_hierarchy 1 planted_gate; synth_ecp5 -top skeleton -json $@.tmp"
	mv $@.tmp $@

$(SKELETON_DIR)/%/report.json: $(SKELETON_DIR)/%.json $(LPF)
	mkdir -p $(@D)
	nextpnr-ecp5 $(NEXTPNR_DEVICE) --json $< --lpf $(LPF) --seed 1 \
	  --report $@.tmp --detailed-timing-report --textcfg $(@D)/design.config --write $(@D)/routed.json --log $(@D)/nextpnr.log > /dev/null 2>&1 \
	  || { grep -h ERROR $(@D)/nextpnr.log; exit 1; }
	ecppack $(@D)/design.config $(@D)/design.bit
	mv $@.tmp $@

# the planted long route on one pointer bit must be caught
$(SKELETON_DIR)/skeleton.ok: $(SKELETON_DIR)/skeleton/report.json $(SKELETON_DIR)/planted/report.json \
                             flow/skeleton/crossings.csv $(CLOCK_DOMAINS) scripts/crossings_check.py \
                             scripts/hold_check.py $(HOLD_CASES) $(wildcard tests/cases/crossings/*)
	$(PINOUT_CHECK) --design $(SKELETON_JSON) --lpf $(LPF)
	$(SKELETON_CROSSINGS) --netlist $(SKELETON_JSON) --report $(SKELETON_DIR)/skeleton/report.json
	$(HOLD_CHECK) --report $(SKELETON_DIR)/skeleton/report.json --routed $(SKELETON_DIR)/skeleton/routed.json
	@if $(SKELETON_CROSSINGS) --netlist $(SKELETON_DIR)/planted.json --report $(SKELETON_DIR)/planted/report.json \
	  > $(SKELETON_DIR)/planted.log 2>&1; then \
	  echo "error: planted long route was not caught"; exit 1; fi
	grep "FAIL" $(SKELETON_DIR)/planted.log
	@set -e; for report in $(sort $(wildcard tests/cases/pinout/*.json)); do \
	  expected=$$($(PYTHON) -c "import json, sys; print(json.load(open(sys.argv[1]))['expect'])" $$report); \
	  if $(SKELETON_CROSSINGS) --netlist $(SKELETON_JSON) --report $$report > $(SKELETON_DIR)/case.log 2>&1; then \
	    echo "error: $$report was accepted"; exit 1; fi; \
	  grep -qF -- "$$expected" $(SKELETON_DIR)/case.log || { \
	    echo "error: $$report refused without '$$expected':"; cat $(SKELETON_DIR)/case.log; exit 1; }; \
	  echo "refused as expected: $$report"; \
	done
	$(MAKE) --no-print-directory hold-cases crossing-cases
	touch $@

# every bad timing report must fail the hold check, for the reason it names
hold-cases: scripts/hold_check.py
	@test -n "$(HOLD_CASES)" || { echo "error: no cases in tests/cases/hold"; exit 1; }
	@set -e; for report in $(HOLD_CASES); do \
	  expected=$$($(PYTHON) -c "import json, sys; print(json.load(open(sys.argv[1]))['expect'])" $$report); \
	  if $(HOLD_CHECK) --report $$report --routed tests/cases/hold/routed.json > $(PINS_BUILD)/hold-case.log 2>&1; then \
	    echo "error: $$report was accepted"; exit 1; fi; \
	  grep -qF -- "$$expected" $(PINS_BUILD)/hold-case.log || { \
	    echo "error: $$report refused without '$$expected':"; cat $(PINS_BUILD)/hold-case.log; exit 1; }; \
	  echo "refused as expected: $$report"; \
	done

# every crossing case must pass or be refused as its report says, against its own netlist excerpt
.PHONY: crossing-cases
crossing-cases: scripts/crossings_check.py $(CLOCK_DOMAINS)
	@test -n "$(CROSSING_CASES)" || { echo "error: no cases in tests/cases/crossings"; exit 1; }
	@mkdir -p $(PINS_BUILD)
	@set -e; for report in $(CROSSING_CASES); do \
	  expected=$$($(PYTHON) -c "import json, sys; print(json.load(open(sys.argv[1]))['expect'])" $$report); \
	  if $(CROSSING_CHECK) --table tests/cases/crossings/table.csv --netlist $${report%_report.json}_netlist.json \
	    --report $$report > $(PINS_BUILD)/crossing-case.log 2>&1; then status=pass; else status=refused; fi; \
	  if test "$$expected" = pass; then \
	    test $$status = pass || { echo "error: $$report was refused:"; cat $(PINS_BUILD)/crossing-case.log; exit 1; }; \
	    echo "passed as expected: $$report"; \
	  else \
	    test $$status = refused || { echo "error: $$report was accepted"; exit 1; }; \
	    grep -qF -- "$$expected" $(PINS_BUILD)/crossing-case.log || { \
	      echo "error: $$report refused without '$$expected':"; cat $(PINS_BUILD)/crossing-case.log; exit 1; }; \
	    echo "refused as expected: $$report"; \
	  fi; \
	done

# every crossing of the synthesized netlist against the table, before any delay is known
.PHONY: crossing-check
crossing-check: $(SYNTH_JSON) $(CROSSINGS) $(CLOCK_DOMAINS) scripts/crossings_check.py doc/specification.rst
	$(PRODUCT_CROSSINGS) --netlist $(SYNTH_JSON)

# full size, four seeds side by side, the committed seed first
PNR_DIR     := $(DESIGN_BUILD)/pnr
PNR_SEEDS   ?= 1 2 3 4
# a limit on run time, not a target: run 25's seed 1 routed in 10,616 s beside the release
# simulations and its seed 4 was stopped unrouted at three hours
PNR_TIMEOUT ?= 5h
PNR_THREADS ?= 1
# router1 routed runs 13 to 17. router2 was tried again in run 21 and its overuse stopped
# falling after five iterations, on that netlist and on run 17's, which router1 routed.
PNR_ROUTER  ?= router1
PNR_REPORTS := $(foreach seed,$(PNR_SEEDS),$(PNR_DIR)/seed$(seed)/report.json)
PNR_FLOORPLAN := flow/pnr/floorplan.py
# the links whose receivers the floorplan anchors in their bands beside their pads
# (doc/floorplan.rst, Anchors); empty for memories and the flash clock register only,
# as up to run 29, and 20 21 in runs 31 to 33
PNR_ANCHOR_LINKS ?= 0 7 9 10 17 19 20 21
PNR_ENV     := TRELLIS_DB=$(TRELLIS_DB) FLOORPLAN_ANCHOR_LINKS="$(PNR_ANCHOR_LINKS)"
COMMAND_pnr := $(shell nextpnr-ecp5 --version 2>&1 | head -1) $(NEXTPNR_DEVICE) --placer static --router $(PNR_ROUTER) --threads $(PNR_THREADS) --pre-place $(PNR_FLOORPLAN) anchors $(PNR_ANCHOR_LINKS)

pnr:
	$(MAKE) --no-print-directory $(SYNTH_JSON)
	-$(MAKE) --no-print-directory -k -j$(words $(PNR_SEEDS)) $(PNR_REPORTS)
	-$(MAKE) --no-print-directory $(PNR_DIR)/summary.md
	cat $(PNR_DIR)/summary.md
	tail -n 1 $(PNR_DIR)/summary.md | grep -q "Release criterion: met"

# nextpnr exits with an error when a clock misses, after writing its report, so the
# status is kept and judged in the summary; a seed with no report has not finished
$(PNR_DIR)/seed%/report.json: $(SYNTH_JSON) $(LPF) $(PNR_FLOORPLAN) $(call stage_changed,pnr)
	mkdir -p $(@D)
	rm -f $(@D)/design.config $(@D)/design.bit $(@D)/routed.json $(@D)/pack.status
	@echo '$(COMMAND_pnr)' > $(call stage_command,pnr)
	start=$$(date +%s); $(PNR_ENV) timeout $(PNR_TIMEOUT) \
	  nextpnr-ecp5 $(NEXTPNR_DEVICE) --json $(SYNTH_JSON) --lpf $(LPF) --seed $* --placer static --router $(PNR_ROUTER) --threads $(PNR_THREADS) \
	  --pre-place $(PNR_FLOORPLAN) \
	  --report $@.tmp --detailed-timing-report --write $(@D)/routed.json --textcfg $(@D)/design.config \
	  --log $(@D)/nextpnr.log > /dev/null 2>&1; echo $$? > $(@D)/status; echo $$(( $$(date +%s) - start )) > $(@D)/seconds
	if test -f $(@D)/design.config; then ecppack $(@D)/design.config $(@D)/design.bit; echo $$? > $(@D)/pack.status; \
	  else echo "no bitstream configuration" > $(@D)/pack.status; fi
	@test -f $@.tmp || { echo "error: seed $* wrote no report (status $$(cat $(@D)/status))"; \
	  grep -h ERROR $(@D)/nextpnr.log | head -5; exit 1; }
	mv $@.tmp $@

$(PNR_DIR)/seed%/hold.md: $(PNR_DIR)/seed%/report.json scripts/hold_check.py $(CLOCK_DOMAINS)
	$(HOLD_CHECK) --report $< --routed $(@D)/routed.json --output $@.tmp > /dev/null; \
	  echo $$? > $(@D)/hold.status; mv $@.tmp $@

$(PNR_DIR)/seed%/crossings.txt: $(PNR_DIR)/seed%/report.json scripts/crossings_check.py $(CROSSINGS) \
                                $(CLOCK_DOMAINS) doc/specification.rst
	$(PRODUCT_CROSSINGS) --netlist $(SYNTH_JSON) --report $< > $@.tmp 2>&1; echo $$? > $(@D)/crossings.status; \
	  mv $@.tmp $@

# a seed without a report is summarized as failed rather than run again here
PNR_FINISHED = $(patsubst %/report.json,%,$(wildcard $(PNR_REPORTS)))

$(PNR_DIR)/summary.md: $(foreach seed,$(PNR_FINISHED),$(seed)/hold.md $(seed)/crossings.txt) \
                       scripts/pnr_summary.py scripts/pnr_placement_png.py
	status=0; \
	$(PYTHON) scripts/pnr_summary.py --domains $(CLOCK_DOMAINS) --output $@.tmp \
	  $(foreach seed,$(PNR_SEEDS),$(PNR_DIR)/seed$(seed)) || { test $$? = 3 || status=1; }; \
	$(PYTHON) scripts/pnr_placement_png.py $(PNR_DIR)/seed$(firstword $(PNR_SEEDS))/routed.json \
	  $(PNR_DIR)/placement.png > $(PNR_DIR)/placement.txt || status=1; \
	test -f $@.tmp || { echo "error: no summary written"; exit 1; }; \
	mv $@.tmp $@; test $$status = 0 || echo "Release criterion: NOT MET (a summary step failed)" >> $@

# each receiver's place against its pad on every routed seed; the anchored receivers
# of the image must lie within 20 tiles, the others are reported
PNR_ANCHORED := $(foreach link,$(PNR_ANCHOR_LINKS),$(if $(filter $(link),$(shell seq 0 $$(($(LINKS) - 1)))),$(link)))

.PHONY: receiver-places
receiver-places: scripts/receiver_places.py
	@status=0; for seed in $(PNR_SEEDS); do \
	  if ! test -f $(PNR_DIR)/seed$$seed/routed.json; then echo "error: seed $$seed has no routed netlist"; status=1; continue; fi; \
	  $(PYTHON) scripts/receiver_places.py $(PNR_DIR)/seed$$seed/routed.json --links $(LINKS) --check $(PNR_ANCHORED) \
	    > $(PNR_DIR)/seed$$seed/receivers.md || status=1; \
	  echo "seed $$seed: $$(tail -n 1 $(PNR_DIR)/seed$$seed/receivers.md)"; \
	done; exit $$status

# out-of-context unit runs, about a third faster than their clocks
OOC_DIR := $(PINS_BUILD)/ooc

ooc:
	mkdir -p $(OOC_RUN)
	-$(MAKE) --no-print-directory -k -j2 $(OOC_REPORTS)
	@status=0; { $(PYTHON) scripts/ooc_result.py --header --seeds "$(OOC_SEEDS)"; \
	  $(foreach unit,$(OOC_UNITS),$(PYTHON) scripts/ooc_result.py --unit $(unit) --clocks "$(ooc_clocks_$(unit))" \
	    --seeds "$(OOC_SEEDS)" --directory $(OOC_RUN)/$(unit) || status=1;) } > $(OOC_RUN)/summary.md; \
	  cat $(OOC_RUN)/summary.md; exit $$status

include flow/ooc/units.mk

CI_TARGETS += synth pack synth-22 pack-22 skeleton crossing-check
