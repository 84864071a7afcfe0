IO_BUDGET_DIR   := $(LINKS_BUILD)/timing/io-budget
IO_BUDGET_RUN   ?= $(LINKS_BUILD)/timing/pnr
IO_BUDGET_SEEDS ?= 1 2 3 4
IO_BUDGET_CASES := $(sort $(wildcard tests/cases/io_budget/*.json))
IO_BUDGET_CHECK  = $(PYTHON) scripts/io_budget_check.py --interface doc/interface.rst \
                     --domains constraints/clock_domains.csv

.PHONY: io-budget io-budget-cases

# pin paths of every seed of the last full-size run against the interface timing budgets
io-budget:
	@mkdir -p $(IO_BUDGET_DIR)
	@status=0; for seed in $(IO_BUDGET_SEEDS); do \
	  run=$(IO_BUDGET_RUN)/seed$$seed; \
	  if test ! -f $$run/report.json || test ! -f $$run/routed.json; then \
	    echo "error: $$run has no report.json and routed.json; make pnr writes them in a full-size run"; \
	    status=1; continue; fi; \
	  $(IO_BUDGET_CHECK) --links $(LINKS) --report $$run/report.json --routed $$run/routed.json \
	    > $(IO_BUDGET_DIR)/seed$$seed.txt 2>&1 || status=1; \
	  grep -h '^FAIL' $(IO_BUDGET_DIR)/seed$$seed.txt || true; \
	  echo "seed $$seed: $$(tail -n 1 $(IO_BUDGET_DIR)/seed$$seed.txt)"; \
	done; exit $$status

# the excerpt of run 7 must pass, and every planted fault must be refused for the reason it names
io-budget-cases: scripts/io_budget_check.py doc/interface.rst tests/cases/io_budget/plant.py
	@test -n "$(IO_BUDGET_CASES)" || { echo "error: no cases in tests/cases/io_budget"; exit 1; }
	@set -e; for recipe in $(IO_BUDGET_CASES); do \
	  case=$(IO_BUDGET_DIR)/cases/$$(basename $$recipe .json); \
	  $(PYTHON) tests/cases/io_budget/plant.py $$recipe $$case; \
	  expected=$$($(PYTHON) -c "import json, sys; print(json.load(open(sys.argv[1]))['expect'])" $$recipe); \
	  shows=$$($(PYTHON) -c "import json, sys; print(json.load(open(sys.argv[1])).get('shows', ''))" $$recipe); \
	  if $(IO_BUDGET_CHECK) --links 20 --report $$case/report.json --routed $$case/routed.json \
	    > $$case/check.log 2>&1; then status=pass; else status=refused; fi; \
	  if test "$$expected" = pass; then \
	    test $$status = pass || { echo "error: $$recipe was refused:"; grep -v '^pass\|^not' $$case/check.log; exit 1; }; \
	    grep -qF -- "$$shows" $$case/check.log || { echo "error: $$recipe passed without '$$shows'"; exit 1; }; \
	    echo "passed as expected: $$recipe ($$(tail -n 1 $$case/check.log))"; \
	  else \
	    test $$status = refused || { echo "error: $$recipe was accepted"; exit 1; }; \
	    grep -qF -- "$$expected" $$case/check.log || { \
	      echo "error: $$recipe refused without '$$expected':"; grep -v '^pass\|^not' $$case/check.log; exit 1; }; \
	    if grep -q '^io budget:' $$case/check.log && ! grep -q ', 1 FAIL,' $$case/check.log; then \
	      echo "error: $$recipe failed on more than its planted fault:"; grep '^FAIL' $$case/check.log; exit 1; fi; \
	    echo "refused as expected: $$recipe"; \
	  fi; \
	done

CI_TARGETS += io-budget-cases
