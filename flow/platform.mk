# REDUCED KIT
# The 64x256 SRAM is withdrawn, so every view of it is left out of the copy
# that all stages read. Nothing else in the kit changes.
KIT_SOURCE   := $(FLOW_HOME)/platforms/asap7
KIT_DIR      := $(BUILD)/platform/asap7
KIT_WITHDRAWN := fakeram7_64x256

$(KIT_DIR)/.copied: $(BUILD)/platform/inputs.sha
	rm -rf $(KIT_DIR) $(KIT_DIR).partial
	mkdir -p $(dir $(KIT_DIR))
	cp -r $(KIT_SOURCE) $(KIT_DIR).partial
	find $(KIT_DIR).partial -name '$(KIT_WITHDRAWN).*' -print -delete
	test -z "$$(find $(KIT_DIR).partial -name '$(KIT_WITHDRAWN).*')"
	mv $(KIT_DIR).partial $(KIT_DIR)
	cp $< $@

$(BUILD)/platform/inputs.sha: flow/platform.mk FORCE
	$(call record_inputs,flow/platform.mk,$(shell cd $(KIT_SOURCE) && find . -type f -printf '%P %s\n' | sort | sha256sum))
