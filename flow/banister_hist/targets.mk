# Chip top banister_hist, in build/banister_hist
#
# The top reads hist_partition as an abstract (LEF and one Liberty view a
# corner) from TOP_PARTITION_VIEWS, by default the partition's own results,
# where abstract-hist_partition writes it.

TOP := $(BUILD)/banister_hist
TOP_PARTITION_VIEWS ?= $(PARTITION)/results
TOP_PARTITION_FILES = $(addprefix $(TOP_PARTITION_VIEWS)/hist_partition,.lef _slow.lib _fast.lib _typ.lib)
TOP_RTL = $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_ORFS = $(call orfs,banister_hist,$(TOP)) \
	VERILOG_FILES="$(abspath $(TOP_RTL))" \
	PARTITION_VIEWS=$(abspath $(TOP_PARTITION_VIEWS)) \
	PARTITION_GDS=$(abspath $(TOP_PARTITION_VIEWS))/hist_partition.gds

top_hash_synth := $(call hash,$(TOP_RTL) $(wildcard $(TOP_PARTITION_FILES)) \
	constraints/banister_hist.sdc flow/banister_hist/config.mk \
	flow/common/synth.tcl flow/banister_hist/pad_nets.tcl,)
top_hash_floorplan := $(call hash,flow/banister_hist/floorplan.tcl \
	flow/banister_hist/pad_ring.tcl flow/banister_hist/pdn.tcl \
	flow/banister_hist/pad_straps.tcl flow/banister_hist/scan.tcl \
	flow/banister_hist/pad_repeaters.tcl \
	flow/common/tracks.tcl flow/common/fastroute.tcl,$(top_hash_synth))
top_hash_place := $(call hash,flow/banister_hist/post_global_place.tcl flow/banister_hist/scan_chains.tcl flow/banister_hist/place_repair.tcl \
	flow/common/check_place.tcl,$(top_hash_floorplan))
top_hash_cts := $(call hash,flow/banister_hist/clock_trunk.tcl flow/banister_hist/post_cts.tcl flow/common/clock_tree.tcl \
	flow/banister_hist/clock_balance.tcl flow/common/clock_delay.tcl \
	flow/banister_hist/hold_repair.tcl,$(top_hash_place))
top_hash_route := $(call hash,flow/banister_hist/route_setup.tcl flow/banister_hist/partition_antennas.tcl \
	flow/common/route_layers.tcl,$(top_hash_cts))
top_hash_eco := $(call hash,flow/banister_hist/eco_repair.tcl flow/banister_hist/eco_route.tcl \
	flow/banister_hist/eco_nets.tcl flow/banister_hist/eco_antennas.tcl flow/banister_hist/eco_clock.tcl \
	flow/common/clock_delay.tcl scripts/extract_spef.tcl constraints/banister_hist.shift.sdc,$(top_hash_route) \
	$(TOP_ECO_MARGINS) $(TOP_ECO_MARGINS_LATER) rounds $(TOP_ECO_ROUNDS))
# The final stage merges the partition's filled GDS (flow/common/gds.mk)
top_hash_final := $(call hash,scripts/gds_fill.py,$(top_hash_eco) $(call PARTITION_STAMP,final))

TOP_STAMP = $(TOP)/stamps/$(1)-$(top_hash_$(1))

.PHONY: synth-banister_hist floorplan-banister_hist place-banister_hist cts-banister_hist \
	route-banister_hist gds-banister_hist picture-banister_hist early-banister_hist clean-banister_hist
synth-banister_hist: $(call TOP_STAMP,synth)
floorplan-banister_hist: $(call TOP_STAMP,floorplan)
place-banister_hist: $(call TOP_STAMP,place)
cts-banister_hist: $(call TOP_STAMP,cts)
route-banister_hist: $(call TOP_STAMP,route)
gds-banister_hist: $(call TOP_STAMP,final)

# Run a stage, stop if the constraints named anything that the netlist lacks, then stamp it
define top_stage
$(call TOP_STAMP,$(1)): | $(2)
	rm -f $(TOP)/stamps/$(1)-*
	$(TOP_ORFS) $(3)
	$(5)
	! grep -E "$(UNMATCHED)" $(TOP)/logs/$(4)_*.log
	mkdir -p $(TOP)/stamps
	touch $$@
endef

# Read the partition's abstract: build it from the partition's own results when they are the source,
# again whenever the partition's run is newer, and stop before synthesis when any view is missing
ifeq ($(abspath $(TOP_PARTITION_VIEWS)),$(abspath $(PARTITION)/results))
$(TOP_PARTITION_FILES) &: $(call PARTITION_STAMP,$(if $(filter 4_cts,$(ABSTRACT_SOURCE)),cts,abstract))
	$(MAKE) --no-print-directory abstract-hist_partition
endif
$(call TOP_STAMP,synth): $(wildcard $(TOP_PARTITION_FILES)) | top-partition-views
.PHONY: top-partition-views
top-partition-views: $(if $(filter $(abspath $(PARTITION)/results),$(abspath $(TOP_PARTITION_VIEWS))),$(TOP_PARTITION_FILES))
	@for view in $(TOP_PARTITION_FILES); do \
	  test -f $$view || { echo "banister_hist: partition view $$view is missing"; exit 1; }; \
	done

$(eval $(call top_stage,synth,,do-yosys-canonicalize do-yosys do-1_synth,1))
$(eval $(call top_stage,floorplan,$(call TOP_STAMP,synth),do-floorplan,2))
$(eval $(call top_stage,place,$(call TOP_STAMP,floorplan),do-place,3))
$(eval $(call top_stage,cts,$(call TOP_STAMP,place),do-cts,4,$$(TOP_HOLD_REPAIR)))
$(eval $(call top_stage,route,$(call TOP_STAMP,cts),do-route,5))
$(eval $(call top_stage,final,$(call TOP_STAMP,eco),do-finish do-gds,6))

# ECO on the routed top, in rounds on the database that the last round routed: extract both corners,
# buffer the gates over the antenna rule (flow/banister_hist/eco_antennas.tcl), balance the readout
# region's clock (flow/banister_hist/eco_clock.tcl), repair slew, load and setup at the slow corner
# and then hold one corner and one mode a run (flow/banister_hist/eco_repair.tcl), and route only
# what changed (flow/banister_hist/eco_route.tcl). The rounds end when one makes no edit, or with
# the last round, whose edits are then left undone and listed, so that the last round's figures are
# always those of 5_route.odb, which the final stage reads.
# The first round repairs to the full margins, and later rounds to half of them, so that a path
# that the first round repaired and its rerouted neighbours moved a little makes no edit again. The
# readout clock is balanced again in later rounds only past 0.40 ns, since each antenna buffer on a
# clock net that a round routes moves it by a few tens of picoseconds.
# The region's delay cells may end their subtrees 0.03 ns past its target in the first round and
# 0.08 ns in later ones: at 0.03 ns throughout, routing moved the region's latest sinks by that much
# from round to round, and a trial's sixth round still took a delay cell out. Eight rounds at most.
TOP_ECO_MARGINS = ECO_SLEW_MARGIN=25 ECO_CAP_MARGIN=25 ECO_SETUP_MARGIN=0.1 ECO_HOLD_MARGIN=0.05 ECO_CLOCK_TRIGGER=0.30 \
	ECO_CLOCK_OVERSHOOT=0.03
TOP_ECO_MARGINS_LATER = ECO_SLEW_MARGIN=12 ECO_CAP_MARGIN=12 ECO_SETUP_MARGIN=0.05 ECO_HOLD_MARGIN=0.025 ECO_CLOCK_TRIGGER=0.40 \
	ECO_CLOCK_OVERSHOOT=0.08
TOP_ECO_ROUNDS = 8
TOP_ECO = $(abspath $(TOP))/eco
TOP_ECO_LOG = $(abspath $(TOP))/logs/5_4_r$${round}
TOP_ECO_SESSION = FLOW_HOME=$(FLOW_HOME) DONT_USE_CELLS='sg13g2_IOPad*' PARTITION_VIEWS=$(abspath $(TOP_PARTITION_VIEWS)) \
	openroad -no_init -no_splash -exit -threads $(NUM_CORES)
# top_eco_repair SDC CORNER STEPS
top_eco_repair = env $$margins ECO_CORNER=$(2) ECO_SDC=constraints/$(1).sdc ECO_STEPS="$(3)" \
	ECO_INPUT=$(TOP_ECO)/edit.odb ECO_OUTPUT=$(TOP_ECO)/edit.odb ECO_SPEF=$(TOP_ECO)/$(2).spef \
	$(TOP_ECO_SESSION) -log $(TOP_ECO_LOG)_$(1)_$(2)_$(firstword $(3)).log flow/banister_hist/eco_repair.tcl \
	&& grep -q '^ECO REPAIR DONE' $(TOP_ECO_LOG)_$(1)_$(2)_$(firstword $(3)).log
$(call TOP_STAMP,eco): | $(call TOP_STAMP,route)
	rm -f $(TOP)/stamps/eco-* $(TOP)/logs/5_4_*.log $(TOP)/logs/5_5_*.log
	rm -rf $(TOP_ECO)
	mkdir -p $(TOP_ECO)
	cp $(TOP)/results/5_3_fillcell.odb $(TOP_ECO)/routed.odb
	round=1; \
	while :; do \
	  if [ $$round -eq 1 ]; then margins="$(TOP_ECO_MARGINS)"; else margins="$(TOP_ECO_MARGINS_LATER)"; fi; \
	  for corner in slow fast; do \
	    EXTRACT_ODB=$(TOP_ECO)/routed.odb EXTRACT_SPEF=$(TOP_ECO)/$$corner.spef \
	    EXTRACT_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/extract_spef.tcl \
	      > $(TOP_ECO_LOG)_extract_$$corner.log 2>&1 || exit 1; \
	    grep '^EXTRACT DONE' $(TOP_ECO_LOG)_extract_$$corner.log || exit 1; \
	  done; \
	  ECO_INPUT=$(TOP_ECO)/routed.odb ECO_OUTPUT=$(TOP_ECO)/edit.odb ECO_REPORT=$(TOP_ECO)/antennas_r$$round.rpt \
	    $(TOP_ECO_SESSION) -log $(TOP_ECO_LOG)_antennas.log flow/banister_hist/eco_antennas.tcl && \
	    grep -q '^ECO ANTENNAS DONE' $(TOP_ECO_LOG)_antennas.log || exit 1; \
	  ECO_INPUT=$(TOP_ECO)/edit.odb ECO_OUTPUT=$(TOP_ECO)/edit.odb ECO_SPEF=$(TOP_ECO)/slow.spef \
	    ECO_SDC=constraints/banister_hist.sdc env $$margins $(TOP_ECO_SESSION) -log $(TOP_ECO_LOG)_clock.log \
	    flow/banister_hist/eco_clock.tcl && grep -q '^ECO CLOCK DONE' $(TOP_ECO_LOG)_clock.log || exit 1; \
	  $(call top_eco_repair,banister_hist,slow,design setup) || exit 1; \
	  $(call top_eco_repair,banister_hist,fast,hold) || exit 1; \
	  $(call top_eco_repair,banister_hist,slow,hold) || exit 1; \
	  $(call top_eco_repair,banister_hist.shift,fast,hold) || exit 1; \
	  $(call top_eco_repair,banister_hist.shift,slow,hold) || exit 1; \
	  edits=$$(cat $(TOP_ECO_LOG)_*.log | awk '/^ECO EDITS / {sum += $$3} END {print sum + 0}'); \
	  echo "ECO round $$round: $$edits edits"; \
	  if [ $$edits -eq 0 ]; then break; fi; \
	  if [ $$round -ge $(TOP_ECO_ROUNDS) ]; then \
	    echo "ECO: $$edits edits still in round $$round, left undone; the database that round $$round judged stands"; \
	    break; \
	  fi; \
	  for attempt in 1 2 3 4; do \
	    $(TOP_ORFS) ECO_INPUT=$(TOP_ECO)/edit.odb ECO_REFERENCE=$(TOP_ECO)/routed.odb \
	      ECO_OUTPUT=$(TOP_ECO)/routed_next.odb ECO_RELEASE=$(TOP_ECO)/release_r$$round.txt \
	      RUN_SCRIPT=$(abspath flow/banister_hist/eco_route.tcl) \
	      RUN_LOG_NAME_STEM=5_5_eco_route_r$${round}_$$attempt run || exit 1; \
	    grep -q '^ECO ROUTE DONE' $(TOP)/logs/5_5_eco_route_r$${round}_$$attempt.log && break; \
	    grep -q '^ECO ROUTE RELEASE' $(TOP)/logs/5_5_eco_route_r$${round}_$$attempt.log || exit 1; \
	  done; \
	  test -f $(TOP_ECO)/routed_next.odb || exit 1; \
	  mv $(TOP_ECO)/routed_next.odb $(TOP_ECO)/routed.odb; \
	  round=$$((round + 1)); \
	done
	! grep -E "$(UNMATCHED)" $(TOP)/logs/5_4_*.log
	cp $(TOP_ECO)/routed.odb $(TOP)/results/5_route.odb
	mkdir -p $(TOP)/stamps
	touch $@
.PHONY: eco-banister_hist
eco-banister_hist: $(call TOP_STAMP,eco)

# Hold repair at each corner alone, on the tree's database, each in a tool run of its own, first with
# the flow's constraints and then with the shift mode's, where every register takes the core clock
TOP_HOLD_REPAIR = for sdc in constraints/banister_hist.sdc constraints/banister_hist.shift.sdc; do \
	  for corner in fast slow; do \
	  RESULTS_DIR=$(abspath $(TOP))/results FLOW_HOME=$(FLOW_HOME) HOLD_CORNER=$$corner \
	  PARTITION_VIEWS=$(abspath $(TOP_PARTITION_VIEWS)) FLOW_SDC=$$sdc \
	  DONT_USE_CELLS='sg13g2_IOPad*' HOLD_SLACK_MARGIN=0.2 \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) \
	  -log $(abspath $(TOP))/logs/4_2_hold_$$(basename $$sdc .sdc)_$$corner.log \
	  flow/banister_hist/hold_repair.tcl || exit 1; \
	  done; \
	done

# The chip's GDS holds the partition's, so the top finishes only on a routed partition
ifeq ($(abspath $(TOP_PARTITION_VIEWS)),$(abspath $(PARTITION)/results))
$(call TOP_STAMP,final): $(call PARTITION_STAMP,final)
endif

# Placed layout as a picture
picture-banister_hist: place-banister_hist
	DATABASE=$(TOP)/results/3_place.odb PICTURE=$(TOP)/reports/3_place.png \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) scripts/picture.tcl

clean-banister_hist:
	rm -rf $(TOP)

# The channels between the partitions on the chip's floorplan
.PHONY: check-floorplan-banister_hist
check-floorplan-banister_hist: floorplan-banister_hist
	DATABASE=$(TOP)/results/2_floorplan.odb openroad -no_init -no_splash -exit -threads $(NUM_CORES) \
	  -log $(TOP)/logs/check_chip_floorplan.log scripts/check_chip_floorplan.tcl
	grep -q '^CHIPFLOOR PASS' $(TOP)/logs/check_chip_floorplan.log

# Constraints in every mode, on the placed top
early-banister_hist: place-banister_hist
	signoff run signoff/banister_hist.toml -j $(NUM_CORES) \
	  --early $(TOP)/results/3_place.odb --out $(BUILD)/signoff-early/banister_hist
