# where router1 spends its effort: one more seed of make pnr, with the router's
# debug output read as it is written, since it runs to tens of gigabytes; the
# seed may miss a clock, so only the reading of its output decides the status
ROUTER_SEED ?= 5

.PHONY: router-activity
router-activity: $(SYNTH_JSON) $(LPF) $(PNR_FLOORPLAN) scripts/router_activity.py
	mkdir -p $(PNR_DIR)/activity
	{ TRELLIS_DB=$(TRELLIS_DB) timeout $(PNR_TIMEOUT) \
	  nextpnr-ecp5 $(NEXTPNR_DEVICE) --json $(SYNTH_JSON) --lpf $(LPF) --seed $(ROUTER_SEED) --placer static \
	  --router router1 --threads $(PNR_THREADS) --pre-place $(PNR_FLOORPLAN) --debug-router 2>&1; \
	  echo "nextpnr status $$?"; } | $(PYTHON) scripts/router_activity.py --output $(PNR_DIR)/activity/seed$(ROUTER_SEED).md
	cat $(PNR_DIR)/activity/seed$(ROUTER_SEED).md
