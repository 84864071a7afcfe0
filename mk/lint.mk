LINT_MODELS = $(sort $(filter-out %_tb.sv,$(wildcard tb/models/*.sv)))

.PHONY: lint lint-verilator lint-slang

lint: lint-verilator lint-slang

# primitives come from the simulation models, which are not linted here
lint-verilator:
	mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall -Wno-fatal --timing -GLINKS=$(LINKS) --top-module driffield_mux \
	  $(RTL_SOURCES) -v $(LINT_MODELS) > $(BUILD)/lint/verilator.log 2>&1; \
	  status=$$?; grep -E '^%(Error|Warning)' $(BUILD)/lint/verilator.log | sort | uniq -c | sort -rn | head -40; \
	  test $$status -eq 0 && ! grep -q '^%Error' $(BUILD)/lint/verilator.log

lint-slang:
	mkdir -p $(BUILD)/lint
	yosys -q -l $(BUILD)/lint/slang.log -p "read_slang -G LINKS=$(LINKS) --top driffield_mux \
	  $(RTL_SOURCES) -v $$(yosys-config --datdir)/ecp5/cells_bb.v; hierarchy -check -top driffield_mux"

CI_TARGETS += lint

# shared package functions, four-state
.PHONY: package-unit
package-unit:
	mkdir -p $(BUILD)/package
	iverilog -g2012 -o $(BUILD)/package/package_tb.vvp $(RTL_PKG) tb/unit/common/package_tb.sv
	vvp -n $(BUILD)/package/package_tb.vvp | tee $(BUILD)/package/run.log
	grep -q '^package: [0-9]* passed, 0 failed' $(BUILD)/package/run.log

CI_TARGETS += package-unit

# device, pins and no allow options in every place-and-route command
.PHONY: flow-check
flow-check: scripts/flow_check.py mk/pins.mk mk/pnr.mk
	$(PYTHON) scripts/flow_check.py skeleton pack pnr pack-22 --makefiles mk/pins.mk mk/pnr.mk
	@for listing in tests/cases/flow/*.txt; do \
	  if $(PYTHON) scripts/flow_check.py --commands $$listing > /dev/null; then \
	    echo "error: $$listing was accepted"; exit 1; fi; \
	  echo "refused as expected: $$listing"; \
	done

CI_TARGETS += flow-check

# every document parses without a warning
.PHONY: doc-check
doc-check:
	$(PYTHON) scripts/doc_check.py $(sort $(wildcard doc/*.rst))

CI_TARGETS += doc-check
