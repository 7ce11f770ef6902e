# Hand-off views of both levels, in build/views

.PHONY: pinout

# Write the routed chip's pinout into doc/pinout.rst, after an intended change of the pads
pinout:
	@test -f $(call TOP_STAMP,final) || { echo "pinout: no stamp $(call TOP_STAMP,final), the chip is not built for this checkout"; exit 1; }
	TOP_ODB=$(TOP)/results/6_final.odb PARTITION_LIB=$(PARTITION)/results/hist_partition_slow.lib \
	  scripts/pinout.sh doc/pinout.rst
