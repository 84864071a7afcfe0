PINS_BUILD     := $(BUILD)/timing
DESIGN_BUILD   := $(LINKS_BUILD)/timing
TRELLIS_DB     ?= /usr/local/share/trellis/database
ECP5_CELLS     := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v
NEXTPNR_DEVICE := --85k --package CABGA554 --speed 7

LPF            := constraints/driffield_mux.lpf
PINOUT_FROZEN  := constraints/pinout_frozen.csv
CLOCK_DOMAINS  := constraints/clock_domains.csv
CROSSINGS      := constraints/crossings.csv

# packages first, then every other source under rtl/
RTL_PACKAGES   := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(shell find rtl -name '*_pkg.sv')))
RTL_SOURCES    := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(shell find rtl -name '*.sv')))

SYNTH_JSON     := $(DESIGN_BUILD)/synth/driffield_mux.json
SKELETON_JSON  := $(PINS_BUILD)/skeleton/skeleton.json

PINOUT_CHECK   := $(PYTHON) scripts/pinout_check.py --lpf-frozen $(PINOUT_FROZEN) --trellis-db $(TRELLIS_DB) \
                    --spares doc/pinout.rst --spare-pairs 3
PINOUT_CASES   := $(sort $(wildcard tests/cases/pinout/*.lpf))

.PHONY: pinout-check pinout-check-22 pinout-cases

pinout-check: $(DESIGN_BUILD)/pinout-check.ok pinout-cases

# the whole table at this link count is printed, and every pin must match the frozen one
$(DESIGN_BUILD)/pinout-check.ok: $(SYNTH_JSON) $(LPF) $(PINOUT_FROZEN) doc/pinout.rst scripts/pinout_check.py
	$(PINOUT_CHECK) --links $(LINKS) --design $(SYNTH_JSON) --lpf $(LPF)
	touch $@

# the skeleton is built here first, so that the two link counts never build it at once
pinout-check-22: synth-22 $(SKELETON_JSON)
	$(MAKE) --no-print-directory LINKS=22 pinout-check

# every bad constraint file must be refused, and for the reason named in its first line
pinout-cases: $(SKELETON_JSON) scripts/pinout_check.py $(PINOUT_FROZEN) doc/pinout.rst
	@test -n "$(PINOUT_CASES)" || { echo "error: no cases in tests/cases/pinout"; exit 1; }
	@mkdir -p $(DESIGN_BUILD)
	@set -e; for lpf in $(PINOUT_CASES); do \
	  expected=$$(sed -n '1s/^# expect: //p' $$lpf); \
	  test -n "$$expected" || { echo "error: $$lpf has no '# expect:' line"; exit 1; }; \
	  if $(PINOUT_CHECK) --links $(LINKS) --design $(SKELETON_JSON) --lpf $$lpf > $(DESIGN_BUILD)/case.log 2>&1; then \
	    echo "error: $$lpf was accepted"; exit 1; fi; \
	  grep -qF -- "$$expected" $(DESIGN_BUILD)/case.log || { \
	    echo "error: $$lpf refused without '$$expected':"; cat $(DESIGN_BUILD)/case.log; exit 1; }; \
	  echo "refused as expected: $$lpf"; \
	done

CI_TARGETS += pinout-check pinout-check-22
