# Seal ring and fill of both levels

GDS_FILL = scripts/gds_fill.py
GDS_SEALRING = scripts/gds_sealring.sh

.PHONY: fill-hist_partition seal-banister_hist

# Partition: device fill, and metal fill up to TopMetal1 only, because the top's TopMetal2
# straps run over the partitions and fill there would break TM2Fil.c
partition_hash_fill := $(call hash,$(GDS_FILL),$(partition_hash_final))
fill-hist_partition: $(call PARTITION_STAMP,fill)

$(call PARTITION_STAMP,fill): | $(call PARTITION_STAMP,final)
	rm -f $(PARTITION)/stamps/fill-*
	klayout -b -r $(GDS_FILL) \
	  -rd input=$(PARTITION)/results/6_final.gds \
	  -rd output=$(PARTITION)/results/hist_partition.gds \
	  -rd top_layer=TopMetal1 -rd threads=$(NUM_CORES)
	mkdir -p $(PARTITION)/stamps
	touch $@

# Chip top: the kit's seal ring, and fill outside the partitions, which carry their own
top_hash_seal := $(call hash,$(GDS_FILL) $(GDS_SEALRING),$(top_hash_final))
seal-banister_hist: $(call TOP_STAMP,seal)

$(call TOP_STAMP,seal): | $(call TOP_STAMP,final)
	rm -f $(TOP)/stamps/seal-*
	$(GDS_SEALRING) $(TOP)/results/6_final.def $(TOP)/objects/sealring.gds
	klayout -b -r $(GDS_FILL) \
	  -rd input=$(TOP)/results/6_final.gds \
	  -rd sealring=$(TOP)/objects/sealring.gds \
	  -rd output=$(TOP)/results/banister_hist.gds \
	  -rd top_layer=TopMetal2 -rd threads=$(NUM_CORES)
	mkdir -p $(TOP)/stamps
	touch $@

# The chip's GDS takes in the filled partition, so the top finishes after the partition's fill
ifeq ($(abspath $(TOP_PARTITION_VIEWS)),$(abspath $(PARTITION)/results))
$(call TOP_STAMP,final): $(call PARTITION_STAMP,fill)
endif

# Pictures of both levels' final GDS, Metal2 to TopMetal2, and of the chip's readout region and south
# pads, Metal2 to Metal4, in build/pictures; the run records commit copies of them
.PHONY: layout-pictures
layout-pictures:
	@test -f $(call PARTITION_STAMP,fill) || { echo "layout-pictures: the partition's fill stage is not built for this checkout"; exit 1; }
	@test -f $(call TOP_STAMP,seal) || { echo "layout-pictures: the chip's seal stage is not built for this checkout"; exit 1; }
	mkdir -p $(BUILD)/pictures
	klayout -n sg13g2 -zz -r scripts/layout_picture.py -rd gds=$(PARTITION)/results/hist_partition.gds \
	  -rd picture=$(BUILD)/pictures/hist_partition-layout.png -rd size=1200
	klayout -n sg13g2 -zz -r scripts/layout_picture.py -rd gds=$(TOP)/results/banister_hist.gds \
	  -rd picture=$(BUILD)/pictures/banister_hist-layout.png -rd size=1200
	klayout -n sg13g2 -zz -r scripts/layout_picture.py -rd gds=$(TOP)/results/banister_hist.gds \
	  -rd picture=$(BUILD)/pictures/banister_hist-readout.png -rd size=1200 \
	  -rd layers="10/0 30/0 50/0" -rd window="400 100 2300 1800"
	DATABASE=$(PARTITION)/results/6_final.odb PICTURE=$(BUILD)/pictures/hist_partition-clock-tree.png \
	  openroad -no_init -no_splash -exit scripts/clock_tree_picture.tcl
