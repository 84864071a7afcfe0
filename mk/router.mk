# where router1 spends its effort: one more seed of make pnr, with the router's
# debug output read as it is written, since it runs to tens of gigabytes; the
# seed may miss a clock, so only the reading of its output decides the status
ROUTER_SEED ?= 5

.PHONY: router-activity
router-activity: $(SYNTH_JSON) $(LPF) $(PNR_FLOORPLAN) scripts/router_activity.py
	mkdir -p $(PNR_DIR)/activity
	{ $(PNR_ENV) timeout $(PNR_TIMEOUT) \
	  nextpnr-ecp5 $(NEXTPNR_DEVICE) --json $(SYNTH_JSON) --lpf $(LPF) --seed $(ROUTER_SEED) --placer static \
	  --router router1 --threads $(PNR_THREADS) --pre-place $(PNR_FLOORPLAN) --debug-router 2>&1; \
	  echo "nextpnr status $$?"; } | $(PYTHON) scripts/router_activity.py --output $(PNR_DIR)/activity/seed$(ROUTER_SEED).md
	cat $(PNR_DIR)/activity/seed$(ROUTER_SEED).md

# routing demand against the device, from router2's first iterations: the overuse
# of an early iteration compares netlists and placements long before routing ends
CONGESTION_SEED       ?= 6
CONGESTION_ITERATIONS ?= 5
CONGESTION_DIR        := $(PNR_DIR)/congestion/seed$(CONGESTION_SEED)

.PHONY: router-congestion congestion-cases
router-congestion: $(SYNTH_JSON) $(LPF) $(PNR_FLOORPLAN) scripts/router_congestion.py
	rm -rf $(CONGESTION_DIR) && mkdir -p $(CONGESTION_DIR)
	$(PNR_ENV) $(PYTHON) scripts/router_congestion.py --iterations $(CONGESTION_ITERATIONS) \
	  --heatmap $(CONGESTION_DIR)/heatmap --log $(CONGESTION_DIR)/nextpnr.log --output $(CONGESTION_DIR)/summary.md -- \
	  nextpnr-ecp5 $(NEXTPNR_DEVICE) --json $(SYNTH_JSON) --lpf $(LPF) --seed $(CONGESTION_SEED) --placer static \
	  --router router2 --threads $(PNR_THREADS) --pre-place $(PNR_FLOORPLAN) --router2-heatmap $(CONGESTION_DIR)/heatmap
	cat $(CONGESTION_DIR)/summary.md

# the summary is written from a good heatmap, and an unparsed line, a router that
# stops early and one that hangs past the time-out each fail
CONGESTION_CASE_DIR := $(PINS_BUILD)/congestion-cases
congestion-cases: scripts/router_congestion.py tests/cases/congestion/fake_nextpnr.sh
	rm -rf $(CONGESTION_CASE_DIR) && mkdir -p $(CONGESTION_CASE_DIR)
	CONGESTION_CASE=good CONGESTION_PREFIX=$(CONGESTION_CASE_DIR)/good $(PYTHON) scripts/router_congestion.py \
	  --iterations 3 --heatmap $(CONGESTION_CASE_DIR)/good --log $(CONGESTION_CASE_DIR)/good.log \
	  --output $(CONGESTION_CASE_DIR)/good.md -- tests/cases/congestion/fake_nextpnr.sh
	grep -q "^| crossbar | 12 |" $(CONGESTION_CASE_DIR)/good.md
	grep -q "^| bus fifo_read_data | 7 |" $(CONGESTION_CASE_DIR)/good.md
	grep -q "^| 3 | 3,000 | 33 | 40 |" $(CONGESTION_CASE_DIR)/good.md
	@set -e; for case in unparsed:unparsed:3:: early:good:2:: hang:good:1:1:; do \
	  name=$${case%%:*}; rest=$${case#*:}; heatmap=$${rest%%:*}; rest=$${rest#*:}; written=$${rest%%:*}; rest=$${rest#*:}; hang=$${rest%%:*}; \
	  if CONGESTION_CASE=$$heatmap CONGESTION_PREFIX=$(CONGESTION_CASE_DIR)/$$name CONGESTION_ITERATIONS_WRITTEN=$$written \
	    CONGESTION_HANG=$$hang $(PYTHON) scripts/router_congestion.py --iterations 3 --timeout 20 \
	    --heatmap $(CONGESTION_CASE_DIR)/$$name --log $(CONGESTION_CASE_DIR)/$$name.log \
	    --output $(CONGESTION_CASE_DIR)/$$name.md -- tests/cases/congestion/fake_nextpnr.sh \
	    > $(CONGESTION_CASE_DIR)/$$name.out 2>&1; then \
	    echo "error: congestion case $$name was accepted"; exit 1; fi; \
	  echo "refused as expected: $$name: $$(cat $(CONGESTION_CASE_DIR)/$$name.out)"; \
	done

CI_TARGETS += congestion-cases
