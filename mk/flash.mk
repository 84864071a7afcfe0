FLASH_DIR    := $(LINKS_BUILD)/flash
FLASH_CONFIG ?= $(LINKS_BUILD)/timing/pnr/seed1/design.config
FLASH_CASES  := $(sort $(wildcard tests/cases/flash/*.sh))
FLASH_CHECK   = $(PYTHON) scripts/flash_image_check.py --specification doc/specification.rst \
                  --trellis-db $(TRELLIS_DB) --device LFE5U-85F

# layout, 128 Mbit
FLASH_BYTES    := 16777216
UPDATE_BASE    := 0x000000
CONFIG_SECTOR  := 0x3F0000
GOLDEN_BASE    := 0x400000
FLASH_USERCODE_update := 0x444D5855
FLASH_USERCODE_golden := 0x444D5847

# what a failed load reads from the last 256 bytes, 16 bytes in as ecpmulti places it:
# preamble, control register 0, and a jump that reads on with SPI command 0x03 from the golden base
JUMP_ADDRESS  := $(shell printf '\\%03o\\%03o\\%03o' $$(($(GOLDEN_BASE) >> 16 & 255)) \
                   $$(($(GOLDEN_BASE) >> 8 & 255)) $$(($(GOLDEN_BASE) & 255)))
JUMP_PREAMBLE := \377\377\275\263\377\377\377\377
JUMP_CONTROL  := \042\000\000\000\000\000\000\000
JUMP_COMMAND  := \176\000\000\000\003$(JUMP_ADDRESS)

.PHONY: flash flash-cases

flash: $(FLASH_DIR)/design/flash.bin
	cat $(FLASH_DIR)/design/check.log

$(FLASH_CONFIG):
	@echo "error: $@ does not exist; make pnr writes it in a full-size run of over an hour"; exit 1

# both images from one routed design, told apart by USERCODE, each starting a reload at the update
FLASH_PACK = ecppack --usercode $$(($(FLASH_USERCODE_$*))) --bootaddr $$(($(UPDATE_BASE)))

$(FLASH_DIR)/design/%.bit: $(FLASH_CONFIG)
	mkdir -p $(@D)
	$(FLASH_PACK) $< $@

$(FLASH_DIR)/skeleton/%.bit: $(BUILD)/timing/skeleton/skeleton/report.json
	mkdir -p $(@D)
	$(FLASH_PACK) $(<D)/design.config $@

.SECONDARY: $(foreach source,design skeleton,$(addprefix $(FLASH_DIR)/$(source)/,update.bit golden.bit))

# each image after 256 bytes of 0xFF, as ecpmulti places them
$(FLASH_DIR)/%/flash.bin: $(FLASH_DIR)/%/update.bit $(FLASH_DIR)/%/golden.bit \
                          scripts/flash_image_check.py doc/specification.rst
	head -c $(FLASH_BYTES) /dev/zero | tr '\000' '\377' > $@.tmp
	dd if=$(@D)/update.bit of=$@.tmp bs=256 seek=$$(($(UPDATE_BASE) / 256 + 1)) conv=notrunc status=none
	dd if=$(@D)/golden.bit of=$@.tmp bs=256 seek=$$(($(GOLDEN_BASE) / 256 + 1)) conv=notrunc status=none
	printf '$(JUMP_PREAMBLE)$(JUMP_CONTROL)$(JUMP_COMMAND)' \
	  | dd of=$@.tmp bs=1 seek=$$(($(FLASH_BYTES) - 256 + 16)) conv=notrunc status=none
	$(FLASH_CHECK) --image $@.tmp > $(@D)/check.log 2>&1; status=$$?; cat $(@D)/check.log; exit $$status
	mv $@.tmp $@

# ecpmulti takes a golden image only with two other inputs, so the update goes in twice.
# It rewrites every BOOTADDR into a ring, which the check must refuse.
$(FLASH_DIR)/skeleton/ecpmulti.bin: $(FLASH_DIR)/skeleton/update.bit $(FLASH_DIR)/skeleton/golden.bit
	ecpmulti --flashsize $$(($(FLASH_BYTES) / 131072)) --input $(@D)/update.bit --input $(@D)/update.bit \
	  --address 0x800000 --golden $(@D)/golden.bit --goldenaddr $(GOLDEN_BASE) --output $@.tmp \
	  > $(@D)/ecpmulti.log 2>&1 || { tail -5 $(@D)/ecpmulti.log; exit 1; }
	mv $@.tmp $@

# every bad image must be refused for the finding its recipe names, and the jump
# written here must be the one that ecpmulti writes
flash-cases: $(FLASH_DIR)/skeleton/flash.bin $(FLASH_DIR)/skeleton/ecpmulti.bin
	cmp -n 24 -i $$(($(FLASH_BYTES) - 256 + 16)):$$(($(FLASH_BYTES) - 256 + 16)) $^
	@test -n "$(FLASH_CASES)" || { echo "error: no cases in tests/cases/flash"; exit 1; }
	@set -e; for case in $(FLASH_CASES); do \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  test -n "$$expected" || { echo "error: $$case names no expected finding"; exit 1; }; \
	  rm -f $(FLASH_DIR)/case.bin; \
	  FLASH_BYTES=$(FLASH_BYTES) UPDATE_BASE=$(UPDATE_BASE) CONFIG_SECTOR=$(CONFIG_SECTOR) \
	  GOLDEN_BASE=$(GOLDEN_BASE) UPDATE_USERCODE=$(FLASH_USERCODE_update) \
	    sh -e $$case $(FLASH_DIR)/skeleton $(FLASH_DIR)/case.bin \
	    $(BUILD)/timing/skeleton/skeleton/design.config; \
	  if $(FLASH_CHECK) --image $(FLASH_DIR)/case.bin > $(FLASH_DIR)/case.log 2>&1; then \
	    echo "error: $$case was accepted"; exit 1; fi; \
	  grep -qF -- "FAIL: $$expected" $(FLASH_DIR)/case.log || { \
	    echo "error: $$case refused without '$$expected':"; cat $(FLASH_DIR)/case.log; exit 1; }; \
	  echo "refused as expected: $$case"; \
	done; rm -f $(FLASH_DIR)/case.bin

CI_TARGETS += flash-cases
