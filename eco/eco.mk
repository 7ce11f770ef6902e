# Release 1.1 ECO: scan outputs held low outside test mode
#
# Release 1.0's RTL, flow and constraints stay as they are. The patches below are applied to a
# copy of the sources in build/banister_hist_eco/src, whose top is synthesized again, and
# eco/scan_out_gate.tcl adds the new gates to release 1.0's final routed chip database. The
# release's ECO router (flow/banister_hist/eco_route.tcl) then routes only the nets that changed
# and holds every other wire, and the chip is finished, filled and sealed as release 1.0 was.

ECO := $(BUILD)/banister_hist_eco
ECO_SOURCE := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/test.patch eco/constraints.patch
ECO_COPIED := rtl tb tests constraints scripts design.json
ECO_TOP_RTL = $(sort $(wildcard $(ECO_SOURCE)/rtl/lib/*.sv)) $(sort $(wildcard $(ECO_SOURCE)/rtl/top/*.sv))
ECO_ORFS = $(call orfs,banister_hist,$(ECO)) \
	VERILOG_FILES="$(abspath $(ECO_TOP_RTL))" \
	SDC_FILE=$(abspath $(ECO_SOURCE))/constraints/banister_hist.sdc \
	PAD_RING_RTL=$(abspath $(ECO_SOURCE))/rtl/top/pad_ring.sv \
	PARTITION_VIEWS=$(abspath $(TOP_PARTITION_VIEWS)) \
	PARTITION_GDS=$(abspath $(TOP_PARTITION_VIEWS))/hist_partition.gds

eco_hash_source := $(call hash,$(ECO_PATCHES) eco/design_paths.py \
	$(sort $(shell find $(filter-out design.json,$(ECO_COPIED)) -type f)) design.json,)
# Synthesis reads only the patched RTL and constraints, so a change to the copied tests or scripts
# copies the sources again without a new synthesis and routing
eco_hash_synth := $(call hash,eco/rtl.patch eco/constraints.patch $(sort $(shell find rtl constraints -type f)) \
	flow/banister_hist/config.mk flow/common/synth.tcl flow/banister_hist/pad_nets.tcl $(wildcard $(TOP_PARTITION_FILES)),)
eco_hash_route := $(call hash,eco/scan_out_gate.tcl eco/antenna_diodes.tcl eco/eco_cells.tcl \
	flow/banister_hist/eco_route.tcl flow/banister_hist/eco_nets.tcl,\
	$(eco_hash_synth) $(top_hash_final))
eco_hash_final := $(call hash,,$(eco_hash_route))
eco_hash_seal := $(call hash,$(GDS_FILL) $(GDS_SEALRING),$(eco_hash_final) $(call PARTITION_STAMP,fill))

ECO_STAMP = $(ECO)/stamps/$(1)-$(eco_hash_$(1))

.PHONY: eco-source eco-synth eco-route eco-final eco-seal
eco-source: $(call ECO_STAMP,source)
eco-synth: $(call ECO_STAMP,synth)
eco-route: $(call ECO_STAMP,route)
eco-final: $(call ECO_STAMP,final)
eco-seal: $(call ECO_STAMP,seal)

# Copy the sources and apply the patches, stopping on any hunk that does not apply
$(call ECO_STAMP,source):
	rm -rf $(ECO_SOURCE) $(ECO)/stamps/source-*
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -d $(ECO_SOURCE) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 eco/design_paths.py design.json $(ECO_SOURCE) > $(ECO_SOURCE)/design.json
	mkdir -p $(ECO)/stamps
	touch $@

# Synthesize the patched top as release 1.0's was, against the same partition views
$(call ECO_STAMP,synth): | $(call ECO_STAMP,source) top-partition-views
	rm -f $(ECO)/stamps/synth-*
	$(ECO_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	! grep -E "$(UNMATCHED)" $(ECO)/logs/1_*.log
	touch $@

# Add the gates to release 1.0's final database, then route what changed. The router holds every
# other net's wire, and an attempt that finds a held wire in a violation lists it and ends; the
# next attempt routes it too. A round that leaves a gate over the antenna rule puts a diode beside
# it, and the next round routes the nets that changed again, holding the rest as the last round
# routed them. Three rounds at most.
$(call ECO_STAMP,route): | $(call ECO_STAMP,synth) $(call TOP_STAMP,final)
	rm -f $(ECO)/stamps/route-* $(ECO)/logs/5_eco_*.log
	rm -rf $(ECO)/eco
	mkdir -p $(ECO)/eco $(ECO)/results
	$(ECO_ORFS) ECO_START=$(abspath $(TOP))/results/6_final.odb ECO_NETLIST=$(abspath $(ECO))/results/1_synth.odb \
	  ECO_OUTPUT=$(abspath $(ECO))/eco/edit_r1.odb ECO_REPORT=$(abspath $(ECO))/eco/cells.txt \
	  RUN_SCRIPT=$(abspath eco/scan_out_gate.tcl) RUN_LOG_NAME_STEM=5_eco_gates run
	grep -q '^ECO GATES DONE' $(ECO)/logs/5_eco_gates.log
	for round in 1 2 3; do \
	  if [ $$round -eq 1 ]; then reference=$(abspath $(TOP))/results/6_final.odb; \
	  else reference=$(abspath $(ECO))/eco/routed_r$$((round - 1)).odb; fi; \
	  for attempt in 1 2 3 4; do \
	    $(ECO_ORFS) ECO_INPUT=$(abspath $(ECO))/eco/edit_r$$round.odb ECO_REFERENCE=$$reference \
	      ECO_OUTPUT=$(abspath $(ECO))/eco/routed_r$$round.odb ECO_RELEASE=$(abspath $(ECO))/eco/release_r$$round.txt \
	      RUN_SCRIPT=$(abspath flow/banister_hist/eco_route.tcl) \
	      RUN_LOG_NAME_STEM=5_eco_route_r$${round}_$$attempt run || exit 1; \
	    grep -q '^ECO ROUTE DONE' $(ECO)/logs/5_eco_route_r$${round}_$$attempt.log && break; \
	    grep -q '^ECO ROUTE RELEASE' $(ECO)/logs/5_eco_route_r$${round}_$$attempt.log || exit 1; \
	  done; \
	  test -f $(ECO)/eco/routed_r$$round.odb || exit 1; \
	  cp $(ECO)/reports/5_5_eco_nets.txt $(ECO)/eco/nets_r$$round.txt; \
	  $(ECO_ORFS) ECO_INPUT=$(abspath $(ECO))/eco/routed_r$$round.odb ECO_OUTPUT=$(abspath $(ECO))/eco/edit_r$$((round + 1)).odb \
	    ECO_REPORT=$(abspath $(ECO))/eco/cells.txt ECO_ANTENNAS=$(abspath $(ECO))/eco/antennas_r$$round.rpt \
	    RUN_SCRIPT=$(abspath eco/antenna_diodes.tcl) RUN_LOG_NAME_STEM=5_eco_diodes_r$$round run || exit 1; \
	  if grep -q '^ECO ANTENNAS CLEAN' $(ECO)/logs/5_eco_diodes_r$$round.log; then \
	    cp $(ECO)/eco/routed_r$$round.odb $(ECO)/results/5_route.odb; \
	    break; \
	  fi; \
	  grep -q '^ECO DIODES' $(ECO)/logs/5_eco_diodes_r$$round.log || exit 1; \
	done
	test -f $(ECO)/results/5_route.odb || { echo "eco: gates over the antenna rule after three rounds"; exit 1; }
	cp $(ECO_SOURCE)/constraints/banister_hist.sdc $(ECO)/results/5_route.sdc
	! grep -E "$(UNMATCHED)" $(ECO)/logs/5_eco_*.log
	touch $@

# Finish and stream out as release 1.0's final stage does, then fill and seal
$(call ECO_STAMP,final): | $(call ECO_STAMP,route) $(call PARTITION_STAMP,fill)
	rm -f $(ECO)/stamps/final-*
	$(ECO_ORFS) do-finish do-gds
	! grep -E "$(UNMATCHED)" $(ECO)/logs/6_*.log
	touch $@

$(call ECO_STAMP,seal): | $(call ECO_STAMP,final)
	rm -f $(ECO)/stamps/seal-*
	$(GDS_SEALRING) $(ECO)/results/6_final.def $(ECO)/objects/sealring.gds
	klayout -b -r $(GDS_FILL) \
	  -rd input=$(ECO)/results/6_final.gds \
	  -rd sealring=$(ECO)/objects/sealring.gds \
	  -rd output=$(ECO)/results/banister_hist.gds \
	  -rd top_layer=TopMetal2 -rd threads=$(NUM_CORES)
	touch $@

.PHONY: clean-eco
clean-eco:
	rm -rf $(ECO)

# Hand-off views of the ECO chip, from the patched copy, whose constraints they carry. The pinout
# is checked against the committed one, which the ECO leaves unchanged.
.PHONY: views-eco
views-eco: | $(call ECO_STAMP,source)
	mkdir -p $(ECO_SOURCE)/doc
	cp doc/pinout.rst $(ECO_SOURCE)/doc/pinout.rst
	PARTITION_FINAL_STAMP=$(abspath $(call PARTITION_STAMP,final)) \
	PARTITION_FILL_STAMP=$(abspath $(call PARTITION_STAMP,fill)) \
	PARTITION_ABSTRACT_STAMP=$(abspath $(call PARTITION_STAMP,abstract)) \
	TOP_FINAL_STAMP=$(abspath $(call ECO_STAMP,final)) TOP_SEAL_STAMP=$(abspath $(call ECO_STAMP,seal)) \
	PARTITION_DIR=$(abspath $(PARTITION)) TOP_DIR=$(abspath $(ECO)) THREADS=$(NUM_CORES) UNMATCHED='$(UNMATCHED)' \
	REPOSITORY=$(CURDIR) $(ECO_SOURCE)/scripts/views.sh $(abspath $(BUILD))/views-eco

# Pictures of the ECO chip in build/pictures: the whole chip, and the west edge where the gates sit,
# with every shape that differs from release 1.0 in red
.PHONY: layout-pictures-eco
layout-pictures-eco:
	@test -f $(call TOP_STAMP,seal) || { echo "layout-pictures-eco: release 1.0's seal stage is not built for this checkout"; exit 1; }
	@test -f $(call ECO_STAMP,seal) || { echo "layout-pictures-eco: the ECO's seal stage is not built for this checkout"; exit 1; }
	mkdir -p $(BUILD)/pictures
	klayout -n sg13g2 -zz -r scripts/layout_picture.py -rd gds=$(ECO)/results/banister_hist.gds \
	  -rd picture=$(BUILD)/pictures/banister_hist_eco-layout.png -rd size=1200
	klayout -zz -r scripts/layout_change_picture.py -rd before=$(TOP)/results/banister_hist.gds \
	  -rd after=$(ECO)/results/banister_hist.gds -rd picture=$(BUILD)/pictures/banister_hist_eco-west.png \
	  -rd window="300 1340 560 1920" -rd size=700
