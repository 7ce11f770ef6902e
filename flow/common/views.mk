# Hand-off views of both levels, in build/views

VIEWS = $(BUILD)/views

# The views come from the final stages alone. Their stamps are checked and never built, so
# that a build of other sources stops the target instead of starting a stage.
VIEWS_STAMPS = PARTITION_FINAL_STAMP=$(call PARTITION_STAMP,final) \
	PARTITION_FILL_STAMP=$(call PARTITION_STAMP,fill) \
	PARTITION_ABSTRACT_STAMP=$(call PARTITION_STAMP,abstract) \
	TOP_FINAL_STAMP=$(call TOP_STAMP,final) \
	TOP_SEAL_STAMP=$(call TOP_STAMP,seal)

.PHONY: views pinout
views:
	$(VIEWS_STAMPS) PARTITION_DIR=$(PARTITION) TOP_DIR=$(TOP) THREADS=$(NUM_CORES) UNMATCHED='$(UNMATCHED)' \
	  scripts/views.sh $(VIEWS)

# Write the routed chip's pinout into doc/pinout.rst, after an intended change of the pads
pinout:
	@test -f $(call TOP_STAMP,final) || { echo "pinout: no stamp $(call TOP_STAMP,final), the chip is not built for this checkout"; exit 1; }
	TOP_ODB=$(TOP)/results/6_final.odb PARTITION_LIB=$(PARTITION)/results/hist_partition_slow.lib \
	  scripts/pinout.sh doc/pinout.rst
