MUTANTS_TABLE      := tests/mutants/table.csv
MUTANTS_TABLE_LONG := tests/mutants/table_long.csv
MUTANTS            := $(PYTHON) scripts/mutants.py --build $(BUILD)

.PHONY: mutants mutants-long mutants-cases

# every row of the committed table must be caught by the CI check that reads its line.
# The rows' runs on the unchanged tree share the build folder with make test, so they
# wait for the CI targets whose products they reuse. Started earlier, the run of
# pinout-check began a second synthesis into the file that synth was writing.
MUTANTS_AFTER := lint synth pinout-check skeleton flow-check output-unit builder-unit link-unit

mutants: mutants-cases $(MUTANTS_AFTER)
	$(MUTANTS) run --table $(MUTANTS_TABLE)

# the longer table, outside CI
mutants-long: mutants-cases
	$(MUTANTS) run --table $(MUTANTS_TABLE_LONG) --minimum 0

# the locator on lines that were moved, rewritten and deleted
mutants-cases:
	$(PYTHON) scripts/mutants.py cases --cases tests/cases/mutants

CI_TARGETS += mutants
