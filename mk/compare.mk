# Two synthesized netlists compared cell for cell (scripts/netlist_compare.py):
# make netlist-compare NETLIST_BEFORE=... [NETLIST_AFTER=...] tells whether a
# change of the RTL left the ports, cells, connections and named nets
# unchanged. Attributes are listed by key but not compared, though place and
# route reads some of them (PULLMODE, syn_useioff, the PLL's settings), so a
# listed key other than src needs reading.
NETLIST_AFTER ?= $(SYNTH_JSON)
NETLIST_COMPARE_DIR := $(BUILD)/netlist-compare

.PHONY: netlist-compare netlist-compare-cases

netlist-compare: $(NETLIST_AFTER)
	@test -n "$(NETLIST_BEFORE)" || { echo "error: NETLIST_BEFORE names the netlist to compare with"; exit 1; }
	$(PYTHON) scripts/netlist_compare.py $(NETLIST_BEFORE) $(NETLIST_AFTER)

# the same netlist with other source lines passes; a changed LUT, connection,
# reset value or a missing cell is refused, and so is a file that is not there.
# The cases are base.json with the edits of plant.py, written into the build.
netlist-compare-cases: scripts/netlist_compare.py tests/cases/netlist_compare/base.json tests/cases/netlist_compare/plant.py
	@mkdir -p $(NETLIST_COMPARE_DIR)
	$(PYTHON) tests/cases/netlist_compare/plant.py tests/cases/netlist_compare/base.json $(NETLIST_COMPARE_DIR)/cases
	@set -e; base=tests/cases/netlist_compare/base.json; cases=$(NETLIST_COMPARE_DIR)/cases; \
	$(PYTHON) scripts/netlist_compare.py $$base $$cases/source_lines.json > $(NETLIST_COMPARE_DIR)/source_lines.log \
	  || { echo "error: source_lines refused"; cat $(NETLIST_COMPARE_DIR)/source_lines.log; exit 1; }; \
	grep -q "^same logic: 2 cells.*src on 2$$" $(NETLIST_COMPARE_DIR)/source_lines.log; \
	echo "passed as expected: source_lines"; \
	for planted in lut_init connection reset_value missing_cell; do \
	  status=0; $(PYTHON) scripts/netlist_compare.py $$base $$cases/$$planted.json \
	    > $(NETLIST_COMPARE_DIR)/$$planted.log || status=$$?; \
	  test $$status = 1 || { echo "error: $$planted gave exit $$status, expected 1"; cat $(NETLIST_COMPARE_DIR)/$$planted.log; exit 1; }; \
	  grep -q "^DIFFERENT: 1 differences" $(NETLIST_COMPARE_DIR)/$$planted.log; \
	  echo "refused as expected: $$planted"; \
	done; \
	status=0; $(PYTHON) scripts/netlist_compare.py $$base $$cases/absent.json > $(NETLIST_COMPARE_DIR)/absent.log || status=$$?; \
	test $$status = 2 || { echo "error: a missing file gave exit $$status, expected 2"; exit 1; }; \
	echo "refused as expected: a missing file"

CI_TARGETS += netlist-compare-cases
