LINKS ?= 20
BUILD ?= build
PYTHON ?= python3

# results that depend on the link count, kept apart so that 20 and 22 links never overwrite each other
LINKS_BUILD := $(BUILD)/links$(LINKS)

RTL_PKG := rtl/common/dmx_pkg.sv

# each file in mk/ adds its targets and appends the ones CI runs to CI_TARGETS
CI_TARGETS :=
include $(sort $(wildcard mk/*.mk))

# the targets run side by side, each one's output printed whole when it ends, and
# the longest chains start first so that they never wait for a job slot
CI_JOBS  ?= 8
CI_FIRST := sim-top sim-bench synth synth-22 verify
CI_ORDER := $(filter $(CI_FIRST),$(CI_TARGETS)) $(filter-out $(CI_FIRST),$(CI_TARGETS))
CI_TIMES := $(BUILD)/ci-times

.PHONY: test $(addprefix ci-,$(CI_TARGETS)) $(addprefix ci-start-,$(CI_TARGETS))
test:
	@rm -rf $(CI_TIMES) && mkdir -p $(CI_TIMES) && date +%s > $(CI_TIMES)/start
	@$(MAKE) --no-print-directory -j$(CI_JOBS) --output-sync=target $(addprefix ci-,$(CI_ORDER)); status=$$?; \
	  echo "CI targets, seconds from the start of make test:"; \
	  cat $(CI_TIMES)/*.time 2>/dev/null | sort -rn -k 2; \
	  echo "make test: $$(( $$(date +%s) - $$(cat $(CI_TIMES)/start) )) s, exit status $$status"; exit $$status

# A target's start is taken when make first turns to it, just before its prerequisites.
$(addprefix ci-start-,$(CI_TARGETS)): ci-start-%:
	@mkdir -p $(CI_TIMES) && date +%s > $(CI_TIMES)/$*.start

$(addprefix ci-,$(CI_TARGETS)): ci-%: ci-start-% %
	@now=$$(date +%s); begin=$$(cat $(CI_TIMES)/$*.start); origin=$$(cat $(CI_TIMES)/start 2>/dev/null || echo $$begin); \
	  printf '%-22s %5d s, from %5d to %5d\n' $* $$((now - begin)) $$((begin - origin)) $$((now - origin)) \
	  | tee $(CI_TIMES)/$*.time
