# Layout pictures of the final databases

PICTURES_TOP_DB ?= build/dpdc_top/6_final.odb
PICTURES_CHAN_DB ?= build/dpdc_chan/6_final.odb
PICTURES_DIR ?= build/pictures

# The pictures read the final databases as they stand and never start a layout run, so the target
# is phony and the scripts check their own inputs. The viewer renders off screen, without a display.
# $(1) level, $(2) database
define picture
	@echo "pictures: $(1), log $(PICTURES_DIR)/$(1).log"
	@QT_QPA_PLATFORM=offscreen IN_DB=$(2) OUT_DIR=$(PICTURES_DIR) \
	  openroad -exit -no_init scripts/pictures/$(1).tcl > $(PICTURES_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(PICTURES_DIR)/$(1).log; echo "pictures: $(1) FAILED"; exit 1; }
	@grep '^pictures: ' $(PICTURES_DIR)/$(1).log
endef

.PHONY: pictures
pictures:
	@mkdir -p $(PICTURES_DIR)
	$(call picture,dpdc_top,$(PICTURES_TOP_DB))
	$(call picture,dpdc_chan,$(PICTURES_CHAN_DB))
