# every result of a release, rebuilt from the checkout
RELEASE_DIR := $(LINKS_BUILD)/release

# The routed steps run in order in one make, because the interface budgets and
# the flash image are taken from the routed design, and the simulations in a
# second make beside it, so that place and route never waits for a job slot.
RELEASE_ROUTED      := io-budget flash
RELEASE_SIMULATIONS := sim-top-full sim-long sim-load-check verify-long coverage netlist-smoke fourstate
RELEASE_STEPS       := synth pinout-check pnr $(RELEASE_ROUTED) $(RELEASE_SIMULATIONS)
RELEASE_JOBS        ?= 6

.PHONY: release
release:
	rm -rf $(RELEASE_DIR) && mkdir -p $(RELEASE_DIR)
	-$(MAKE) --no-print-directory $(RELEASE_DIR)/synth.status
	-$(MAKE) --no-print-directory -k $(addprefix $(RELEASE_DIR)/,$(addsuffix .status,pinout-check pnr $(RELEASE_ROUTED))) & \
	  $(MAKE) --no-print-directory -k -j$(RELEASE_JOBS) $(addprefix $(RELEASE_DIR)/,$(addsuffix .status,$(RELEASE_SIMULATIONS))); \
	  wait
	@{ echo "Release steps at $(LINKS) links"; echo; echo "| step | result | log |"; echo "|---|---|---|"; \
	  for step in $(RELEASE_STEPS); do \
	    status=$$(cat $(RELEASE_DIR)/$$step.status 2>/dev/null || echo "not run"); \
	    if test "$$status" = 0; then result=passed; else result="FAILED ($$status)"; fi; \
	    echo "| $$step | $$result | $(RELEASE_DIR)/$$step.log |"; \
	  done; } > $(RELEASE_DIR)/summary.md
	cat $(RELEASE_DIR)/summary.md
	@! grep -q "FAILED" $(RELEASE_DIR)/summary.md

# a step's status is its make exit code, kept so that one failure stops no other step
$(RELEASE_DIR)/%.status:
	-$(MAKE) --no-print-directory $* > $(RELEASE_DIR)/$*.log 2>&1; echo $$? > $@

$(addprefix $(RELEASE_DIR)/,$(addsuffix .status,$(RELEASE_ROUTED))): $(RELEASE_DIR)/pnr.status

# one synthesis serves the routed design and the netlist smoke test
$(RELEASE_DIR)/pnr.status $(RELEASE_DIR)/netlist-smoke.status $(RELEASE_DIR)/pinout-check.status: $(RELEASE_DIR)/synth.status

# and one top-level testbench build serves the top-level simulations, which would otherwise build it at once
$(RELEASE_DIR)/sim-top-full.status $(RELEASE_DIR)/sim-long.status $(RELEASE_DIR)/sim-load-check.status: \
  $(RELEASE_DIR)/sim-top-build.status
