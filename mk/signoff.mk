# Full sign-off from a clean checkout: every level to GDS, sign-off of the lane group and then the top, and the checks
# of our own on the final layouts. Every part runs, and the target fails if any part did.

SIGNOFF_BUILDS := gds-lane_group views-lane_group gds-dcmp
SIGNOFF_CHECKS := $(foreach level,$(LEVELS),check-floorplan-final-$(level)) \
  $(foreach level,$(LEVELS),scan-shift-final-$(level) reset-xcheck-final-$(level) vt-share-final-$(level)) \
  flat-timing port-clock ir-share ir-lane_group ir-dcmp

# A whole sign-off run takes about 36 GB, so the levels run one at a time.
.PHONY: signoff
signoff:
	@failed=""; mkdir -p $(BUILD)/signoff; \
	$(foreach target,$(SIGNOFF_BUILDS),$(MAKE) --no-print-directory $(target) || failed="$$failed $(target)";) \
	$(foreach level,$(LEVELS),echo "sign-off of $(level)"; \
	  signoff run -j $(NUM_CORES) signoff/$(level).toml --out $(BUILD)/signoff/$(level) > $(BUILD)/signoff/$(level).log 2>&1 \
	  || failed="$$failed signoff-$(level)"; tail -4 $(BUILD)/signoff/$(level).log;) \
	$(foreach target,$(SIGNOFF_CHECKS),echo "$(target)"; $(MAKE) --no-print-directory $(target) || failed="$$failed $(target)";) \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi; echo "signoff passed"
