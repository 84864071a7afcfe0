LINKS ?= 22
BUILD ?= build
PYTHON ?= python3

# results that depend on the link count, kept apart so that 20 and 22 links never overwrite each other
LINKS_BUILD := $(BUILD)/links$(LINKS)

RTL_PKG := rtl/common/dmx_pkg.sv

# each file in mk/ adds its targets and appends the ones CI runs to CI_TARGETS
CI_TARGETS :=
include $(sort $(wildcard mk/*.mk))

# the targets run side by side, each one's output printed whole when it ends, and
# the longest chains start first so that they never wait for a job slot. Each line
# carries the seconds since the start, which for a target's output is its end.
CI_JOBS  ?= 12
CI_FIRST := sim-top sim-bench synth synth-22 verify
CI_ORDER := $(filter $(CI_FIRST),$(CI_TARGETS)) $(filter-out $(CI_FIRST),$(CI_TARGETS))

# CI runs at 20 links, with synthesis, pack and the pinout check at 22 links
# as well (synth-22, pack-22, pinout-check-22)
CI_LINKS := 20

.PHONY: test
test:
	@mkdir -p $(BUILD)
	@{ $(MAKE) --no-print-directory LINKS=$(CI_LINKS) -j$(CI_JOBS) --output-sync=target $(CI_ORDER) 2>&1; \
	   echo $$? > $(BUILD)/test.status; } | $(PYTHON) scripts/ci_times.py
	@status=$$(cat $(BUILD)/test.status); echo "exit status $$status"; exit $$status
