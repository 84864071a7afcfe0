LINKS ?= 20
BUILD ?= build
PYTHON ?= python3

# results that depend on the link count, kept apart so that 20 and 22 links never overwrite each other
LINKS_BUILD := $(BUILD)/links$(LINKS)

RTL_PKG := rtl/common/dmx_pkg.sv

# each file in mk/ adds its targets and appends the ones CI runs to CI_TARGETS
CI_TARGETS :=
include $(sort $(wildcard mk/*.mk))

# the targets run side by side, each one's output printed whole when it ends
CI_JOBS ?= 8

.PHONY: test
test:
	$(MAKE) --no-print-directory -j$(CI_JOBS) --output-sync=target $(CI_TARGETS)
