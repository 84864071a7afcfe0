# the floorplan script on a small design with the image's hierarchy and pads
FLOORPLAN_CASES := tests/cases/floorplan
FLOORPLAN_BUILD := $(PINS_BUILD)/floorplan
FLOORPLAN_BROKEN := $(shell sed -n 's/^\(BROKEN_[A-Z_]*\),.*/\1/p' $(FLOORPLAN_CASES)/broken.csv)
# every link of the small case, and the two it lacks
FLOORPLAN_ANCHOR_CASE := $(shell seq 0 21)
FLOORPLAN_PLACE = TRELLIS_DB=$(TRELLIS_DB) FLOORPLAN_ANCHOR_LINKS="$(FLOORPLAN_ANCHOR_CASE)" nextpnr-ecp5 $(NEXTPNR_DEVICE) --json $< --lpf $(FLOORPLAN_CASES)/floorplan_case.lpf \
  --placer static --seed 1 --pre-place $(PNR_FLOORPLAN) --no-route

.PHONY: floorplan-cases

$(FLOORPLAN_BUILD)/case.json: $(FLOORPLAN_CASES)/floorplan_case.sv
	mkdir -p $(@D)
	yosys -q -l $(@D)/case.log -p "read_slang -v $(ECP5_CELLS) $< --top floorplan_case; synth_ecp5 -top floorplan_case -json $@.tmp"
	mv $@.tmp $@

$(FLOORPLAN_BUILD)/BROKEN_%.json: $(FLOORPLAN_CASES)/floorplan_case.sv
	mkdir -p $(@D)
	yosys -q -l $(@D)/BROKEN_$*.log -p "read_slang -v $(ECP5_CELLS) $< --top floorplan_case -D BROKEN_$*; synth_ecp5 -top floorplan_case -json $@.tmp"
	mv $@.tmp $@

# memories and anchors, as in make pnr; each link's FIFO and spy memories must share a row
$(FLOORPLAN_BUILD)/placed.json: $(FLOORPLAN_BUILD)/case.json $(PNR_FLOORPLAN) $(FLOORPLAN_CASES)/floorplan_case.lpf
	$(FLOORPLAN_PLACE) --write $@.tmp --log $(@D)/place.log > $(@D)/place.out 2>&1 \
	  || { grep -h -e ERROR -e Error $(@D)/place.log $(@D)/place.out | head -5; exit 1; }
	mv $@.tmp $@

# A memory moved to another row must be refused by the memory check, each broken
# variant by the floorplan with its message, and a cell outside its region or an
# anchor moved out of its region by the report.
floorplan-cases: $(FLOORPLAN_BUILD)/placed.json $(addprefix $(FLOORPLAN_BUILD)/,$(addsuffix .json,$(FLOORPLAN_BROKEN))) \
                 scripts/memory_sites_check.py scripts/floorplan_report.py
	@test -n "$(FLOORPLAN_BROKEN)" || { echo "error: no variants in $(FLOORPLAN_CASES)/broken.csv"; exit 1; }
	grep "^floorplan: .* memories" $(FLOORPLAN_BUILD)/place.out
	grep "^floorplan: flash clock register flash_clock_.* on X2/Y93/" $(FLOORPLAN_BUILD)/place.out
	$(PYTHON) -c "import json, sys; cells = next(iter(json.load(open(sys.argv[1]))['modules'].values()))['cells']; \
	  bel = cells['flash_clock_TRELLIS_FF_Q']['attributes']['NEXTPNR_BEL']; print('flash clock register placed on', bel); \
	  sys.exit(0 if bel.startswith('X2/Y93/') else 1)" $<
	$(PYTHON) scripts/memory_sites_check.py $< > $(FLOORPLAN_BUILD)/memories.log || { cat $(FLOORPLAN_BUILD)/memories.log; exit 1; }
	tail -n 1 $(FLOORPLAN_BUILD)/memories.log
	$(PYTHON) -c "import json, sys; design = json.load(open(sys.argv[1])); \
	  cells = next(iter(design['modules'].values()))['cells']; \
	  cell = next(cell for name, cell in cells.items() if name.startswith('core.spy.link[3].writer.') and cell['type'] == 'DP16KD'); \
	  cell['attributes']['NEXTPNR_BEL'] = 'X6/Y46/EBR1'; json.dump(design, open(sys.argv[2], 'w'))" \
	  $< $(FLOORPLAN_BUILD)/moved.json
	@if $(PYTHON) scripts/memory_sites_check.py $(FLOORPLAN_BUILD)/moved.json > $(FLOORPLAN_BUILD)/moved.log 2>&1; then \
	  echo "error: a spy memory moved to another row was accepted"; exit 1; fi
	grep "^FAIL  link 3:" $(FLOORPLAN_BUILD)/moved.log
	grep "^floorplan: 80 registers anchored in the bands of 20 receivers; no receiver for link 20 and link 21" \
	  $(FLOORPLAN_BUILD)/place.out
	$(PYTHON) scripts/floorplan_report.py --anchors $< > $(FLOORPLAN_BUILD)/anchors.log \
	  || { cat $(FLOORPLAN_BUILD)/anchors.log; exit 1; }
	tail -n 1 $(FLOORPLAN_BUILD)/anchors.log
	$(PYTHON) -c "import json, sys; design = json.load(open(sys.argv[1])); \
	  cells = next(iter(design['modules'].values()))['cells']; \
	  cell = next(cell for name, cell in sorted(cells.items()) if name.startswith('link[3].receiver.') \
	    and 'FLOORPLAN_ANCHOR' in cell['attributes']); \
	  cell['attributes']['NEXTPNR_BEL'] = 'X64/Y50/SLICEA.FF0'; json.dump(design, open(sys.argv[2], 'w'))" \
	  $< $(FLOORPLAN_BUILD)/anchor_moved.json
	@if $(PYTHON) scripts/floorplan_report.py --anchors $(FLOORPLAN_BUILD)/anchor_moved.json \
	  > $(FLOORPLAN_BUILD)/anchor_moved.log 2>&1; then echo "error: an anchor moved out of its region was accepted"; exit 1; fi
	grep "^FAIL  link\[3\]\.receiver\..* of receiver 3 at (64, 50) is outside" $(FLOORPLAN_BUILD)/anchor_moved.log
	$(PYTHON) scripts/receiver_places.py $< --links 20 > $(FLOORPLAN_BUILD)/receivers.log \
	  || { cat $(FLOORPLAN_BUILD)/receivers.log; exit 1; }
	tail -n 1 $(FLOORPLAN_BUILD)/receivers.log
	$(PYTHON) -c "import json, sys; design = json.load(open(sys.argv[1])); \
	  cells = next(iter(design['modules'].values()))['cells']; \
	  [cell['attributes'].update(NEXTPNR_BEL='X64/Y50/SLICEA.FF0') for name, cell in cells.items() \
	    if name.startswith('link[3].receiver.')]; json.dump(design, open(sys.argv[2], 'w'))" \
	  $< $(FLOORPLAN_BUILD)/receiver_moved.json
	@if $(PYTHON) scripts/receiver_places.py $(FLOORPLAN_BUILD)/receiver_moved.json --links 20 --check 3 \
	  > $(FLOORPLAN_BUILD)/receiver_moved.log 2>&1; then echo "error: a receiver moved from its pad was accepted"; exit 1; fi
	grep "^| 3 | .* | FAIL |$$" $(FLOORPLAN_BUILD)/receiver_moved.log
	@set -e; for variant in $(FLOORPLAN_BROKEN); do \
	  expected=$$(sed -n "s/^$$variant,//p" $(FLOORPLAN_CASES)/broken.csv); \
	  if TRELLIS_DB=$(TRELLIS_DB) FLOORPLAN_ANCHOR_LINKS="$(FLOORPLAN_ANCHOR_CASE)" nextpnr-ecp5 $(NEXTPNR_DEVICE) --json $(FLOORPLAN_BUILD)/$$variant.json \
	    --lpf $(FLOORPLAN_CASES)/floorplan_case.lpf --placer static --seed 1 --pre-place $(PNR_FLOORPLAN) --no-route \
	    --log $(FLOORPLAN_BUILD)/$$variant.place.log > $(FLOORPLAN_BUILD)/$$variant.out 2>&1; then \
	    echo "error: $$variant was accepted by the floorplan"; exit 1; fi; \
	  grep -qF -- "$$expected" $(FLOORPLAN_BUILD)/$$variant.out || { \
	    echo "error: $$variant refused without '$$expected':"; tail -5 $(FLOORPLAN_BUILD)/$$variant.out; exit 1; }; \
	  echo "refused as expected: $$variant"; \
	done
	@if $(PYTHON) scripts/floorplan_report.py $(FLOORPLAN_CASES)/outside_placed.json > $(FLOORPLAN_BUILD)/outside.log 2>&1; then \
	  echo "error: a cell outside its region was accepted"; exit 1; fi
	grep -F "$$($(PYTHON) -c "import json; print(json.load(open('$(FLOORPLAN_CASES)/outside_placed.json'))['expect'])")" \
	  $(FLOORPLAN_BUILD)/outside.log

CI_TARGETS += floorplan-cases
