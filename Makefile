# Banister-HIST build

# Tools and kit
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

# Yosys's ABC hangs with a long TMPDIR and no terminal
export TMPDIR = /tmp

# Threads for every tool run, and the build folder
NUM_CORES ?= 8
BUILD ?= build

# Partition parameters: empty DECODERS takes the RTL's default
DECODERS ?=
HIST_PARTITION_RTL ?= $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/partition/*.sv))

.PHONY: all ci bench early check-floorplan
all: place-hist_partition

# ---------------------------------------------------------------------------
# Content hashes
#
# A stage is redone when the hash of its inputs changes, whatever the files'
# dates. Each stage leaves a stamp named after its hash; the next stage's hash
# includes that one, so a change ripples down the flow.

hash = $(shell (echo '$(2)'; cat $(1) /dev/null 2>/dev/null) | sha256sum | cut -c1-16)

define orfs
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
	FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=$(NUM_CORES) \
	WORK_HOME=$(abspath $(2)) \
	RESULTS_DIR=$(abspath $(2))/results \
	LOG_DIR=$(abspath $(2))/logs \
	REPORTS_DIR=$(abspath $(2))/reports \
	OBJECTS_DIR=$(abspath $(2))/objects
endef

# ---------------------------------------------------------------------------
# Partition hist_partition, in build/hist_partition (DECODERS=N in decodersN/)

PARTITION := $(BUILD)/hist_partition$(if $(DECODERS),/decoders$(DECODERS))
PARTITION_ORFS = $(call orfs,hist_partition,$(PARTITION)) \
	VERILOG_FILES="$(abspath $(HIST_PARTITION_RTL))" \
	FILL_CONFIG=$(abspath $(PARTITION))/fill.json

partition_hash_synth := $(call hash,$(HIST_PARTITION_RTL) \
	$(wildcard constraints/hist_partition*.sdc) flow/hist_partition/config.mk \
	flow/common/synth.tcl,decoders $(DECODERS))
partition_hash_floorplan := $(call hash,flow/hist_partition/floorplan.tcl \
	flow/hist_partition/macros.tcl flow/hist_partition/rows.tcl \
	flow/hist_partition/pdn.tcl flow/common/scan_replace.tcl \
	flow/common/tracks.tcl flow/common/fastroute.tcl,$(partition_hash_synth))
partition_hash_place := $(call hash,flow/common/scan_stitch.tcl \
	flow/hist_partition/pins.tcl flow/common/place_repair.tcl \
	flow/common/check_place.tcl,$(partition_hash_floorplan))
partition_hash_cts := $(call hash,flow/hist_partition/post_cts.tcl flow/hist_partition/clock_balance.tcl flow/common/clock_delay.tcl flow/common/clock_tree.tcl,$(partition_hash_place))
partition_hash_route := $(call hash,flow/common/route_layers.tcl flow/hist_partition/route_setup.tcl,$(partition_hash_cts))
PARTITION_ECO_HOLD_MARGIN ?= 0.03
PARTITION_ECO_SETUP_MARGIN ?= 0.1
partition_hash_eco := $(call hash,flow/hist_partition/eco.tcl scripts/extract_spef.tcl,$(partition_hash_route) \
	margins $(PARTITION_ECO_HOLD_MARGIN) $(PARTITION_ECO_SETUP_MARGIN))
partition_hash_final := $(call hash,scripts/fill_config.py,$(partition_hash_eco))
partition_hash_abstract := $(call hash,flow/hist_partition/abstract.tcl scripts/extract_spef.tcl,$(partition_hash_final))

PARTITION_STAMP = $(PARTITION)/stamps/$(1)-$(partition_hash_$(1))

.PHONY: synth-hist_partition floorplan-hist_partition place-hist_partition \
	cts-hist_partition route-hist_partition gds-hist_partition \
	picture-hist_partition abstract-hist_partition clean-hist_partition
synth-hist_partition: $(call PARTITION_STAMP,synth)
floorplan-hist_partition: $(call PARTITION_STAMP,floorplan)
place-hist_partition: $(call PARTITION_STAMP,place)
cts-hist_partition: $(call PARTITION_STAMP,cts)
route-hist_partition: $(call PARTITION_STAMP,route)
gds-hist_partition: $(call PARTITION_STAMP,final)

# Run a stage, stop if the constraints named anything that the netlist lacks,
# then stamp it
UNMATCHED = WARNING STA-(0138|0349|0351|0354|0356|0361|0363|0366|0471)\]

define partition_stage
$(call PARTITION_STAMP,$(1)): | $(2)
	rm -f $(PARTITION)/stamps/$(1)-*
	$(5)
	$(PARTITION_ORFS) $(3)
	! grep -E "$(UNMATCHED)" $(PARTITION)/logs/$(4)_*.log
	mkdir -p $(PARTITION)/stamps
	touch $$@
endef

$(eval $(call partition_stage,synth,,do-yosys-canonicalize do-yosys do-1_synth,1))
$(eval $(call partition_stage,floorplan,$(call PARTITION_STAMP,synth),do-floorplan,2))
$(eval $(call partition_stage,place,$(call PARTITION_STAMP,floorplan),do-place,3))
$(eval $(call partition_stage,cts,$(call PARTITION_STAMP,place),do-cts,4))
$(eval $(call partition_stage,route,$(call PARTITION_STAMP,cts),do-route,5))
$(eval $(call partition_stage,final,$(call PARTITION_STAMP,eco),do-finish do-gds,6,\
	python3 scripts/fill_config.py $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json $(PARTITION)/fill.json TopMetal2))

# ECO on the routed database: extract both corners, repair setup and then hold at small margins,
# hold with setup kept, and route what changed (flow/hist_partition/eco.tcl). It reads the route stage's
# 5_3_fillcell.odb and writes 5_route.odb, which the final stage reads.
$(call PARTITION_STAMP,eco): | $(call PARTITION_STAMP,route)
	rm -f $(PARTITION)/stamps/eco-* $(PARTITION)/logs/5_4_eco.log
	mkdir -p $(PARTITION)/eco
	for corner in slow fast; do \
	  EXTRACT_ODB=$(PARTITION)/results/5_3_fillcell.odb EXTRACT_SPEF=$(PARTITION)/eco/$$corner.spef \
	  EXTRACT_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/extract_spef.tcl \
	    > $(PARTITION)/logs/5_4_extract_$$corner.log 2>&1 || exit 1; \
	  grep '^EXTRACT DONE' $(PARTITION)/logs/5_4_extract_$$corner.log || exit 1; \
	done
	$(PARTITION_ORFS) ECO_SPEF_DIR=$(abspath $(PARTITION))/eco ECO_HOLD_MARGIN=$(PARTITION_ECO_HOLD_MARGIN) \
	  ECO_SETUP_MARGIN=$(PARTITION_ECO_SETUP_MARGIN) RUN_SCRIPT=$(abspath flow/hist_partition/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco run
	grep -q '^ECO DONE' $(PARTITION)/logs/5_4_eco.log
	! grep -E "$(UNMATCHED)" $(PARTITION)/logs/5_4_eco.log
	mkdir -p $(PARTITION)/stamps
	touch $@
.PHONY: eco-hist_partition
eco-hist_partition: $(call PARTITION_STAMP,eco)

# Placed layout as a picture, one colour per unit
picture-hist_partition: place-hist_partition
	DATABASE=$(PARTITION)/results/3_place.odb PICTURE=$(PARTITION)/reports/3_place.png \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) scripts/picture.tcl

# Abstract for the top: a LEF and a Liberty view for each corner, each corner in a
# tool run of its own, since with several loaded the fast view would take the slow
# clock-to-output. From the routed partition, flow/hist_partition/abstract.tcl writes
# them with the project's extraction of that corner and without the boundary's driving
# cells. ABSTRACT_SOURCE=4_cts lets the top start before routing, with the flow's own
# abstract of the tree's database.
ABSTRACT_SOURCE ?= 6_final
ifeq ($(ABSTRACT_SOURCE),4_cts)
abstract-hist_partition: cts-hist_partition
	for corner in slow fast typ; do \
	  $(PARTITION_ORFS) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNERS=$$corner do-generate_abstract || exit 1; \
	done
else
abstract-hist_partition: $(call PARTITION_STAMP,abstract)
endif
$(call PARTITION_STAMP,abstract): | $(call PARTITION_STAMP,final)
	rm -f $(PARTITION)/stamps/abstract-* $(PARTITION)/logs/abstract_*.log
	mkdir -p $(PARTITION)/spef
	for corner in slow fast typ; do \
	  EXTRACT_ODB=$(PARTITION)/results/6_final.odb EXTRACT_SPEF=$(PARTITION)/spef/abstract_$$corner.spef \
	  EXTRACT_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/extract_spef.tcl \
	    > $(PARTITION)/logs/abstract_extract_$$corner.log 2>&1 || exit 1; \
	  grep '^EXTRACT DONE' $(PARTITION)/logs/abstract_extract_$$corner.log || exit 1; \
	  $(PARTITION_ORFS) CORNERS=$$corner ABSTRACT_SPEF=$(abspath $(PARTITION))/spef/abstract_$$corner.spef \
	    RUN_SCRIPT=$(abspath flow/hist_partition/abstract.tcl) RUN_LOG_NAME_STEM=abstract_$$corner run; \
	  grep -q "^ABSTRACT DONE $$corner" $(PARTITION)/logs/abstract_$$corner.log || exit 1; \
	done
	mkdir -p $(PARTITION)/stamps
	touch $@

clean-hist_partition:
	rm -rf $(PARTITION)

# Floorplan and scan targets, held on the placed database and the flow settings
check-floorplan: place-hist_partition
	$(PARTITION_ORFS) vars
	RESULTS=$(PARTITION)/results SETTINGS=$(PARTITION)/objects/vars.tcl \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) \
	  -log $(PARTITION)/logs/check_floorplan.log scripts/check_floorplan.tcl

# ---------------------------------------------------------------------------
# Sign-off runs

bench: bench-hist_partition bench-banister_hist
.PHONY: bench-hist_partition bench-banister_hist early-hist_partition
bench-hist_partition:
	signoff run signoff/hist_partition.toml -j $(NUM_CORES) --only lock,design,bench \
	  --out $(BUILD)/signoff-bench/hist_partition
bench-banister_hist:
	signoff run signoff/banister_hist.toml -j $(NUM_CORES) --only lock,design,bench \
	  --out $(BUILD)/signoff-bench/banister_hist

early: early-hist_partition
early-hist_partition: place-hist_partition
	signoff run signoff/hist_partition.toml -j $(NUM_CORES) \
	  --early $(PARTITION)/results/3_place.odb --out $(BUILD)/signoff-early/hist_partition

# Unit testbenches of the crossbar and banks and of the status counters, and the bench's output phase check
# on a copy whose output registers are moved to the other out_clk edge
.PHONY: unit
unit:
	BUILD_DIR=$(abspath $(BUILD))/unit/crossbar_bank tests/run_crossbar_bank.sh
	BUILD_DIR=$(abspath $(BUILD))/unit/status_counters tests/run_status_counters.sh
	BUILD_DIR=$(abspath $(BUILD))/unit/phase_check tests/run_phase_check.sh
	BUILD_DIR=$(abspath $(BUILD))/unit/bank_equiv tests/run_bank_equiv.sh

# What CI runs on every landing: the bench, its mutants and coverage at both levels, the unit
# testbenches and the output phase check, the partition through placement with its floorplan check
# and early sign-off, the top's early sign-off on its synthesized netlist, read with the
# partition's views from its clock tree, and the top's floorplan with its check of the channels
.PHONY: ci ci-bench ci-early-banister_hist ci-floorplan-banister_hist
ci: ci-bench unit place-hist_partition check-floorplan early-hist_partition ci-early-banister_hist \
	ci-floorplan-banister_hist

ci-bench:
	signoff run signoff/hist_partition.toml -j $(NUM_CORES) --only lock,design,bench,mutants,coverage \
	  --out $(BUILD)/signoff-ci/hist_partition
	signoff run signoff/banister_hist.toml -j $(NUM_CORES) --only lock,design,bench,mutants,coverage \
	  --out $(BUILD)/signoff-ci/banister_hist

ci-early-banister_hist:
	$(MAKE) --no-print-directory ABSTRACT_SOURCE=4_cts synth-banister_hist
	signoff run signoff/banister_hist.toml -j $(NUM_CORES) \
	  --early $(BUILD)/banister_hist/results/1_2_yosys.v --out $(BUILD)/signoff-early/banister_hist

ci-floorplan-banister_hist: ci-early-banister_hist
	$(MAKE) --no-print-directory ABSTRACT_SOURCE=4_cts check-floorplan-banister_hist

# Chip top targets, kept with its flow
-include flow/banister_hist/targets.mk

# Seal ring and fill of both levels' GDS
-include flow/common/gds.mk

# Hand-off views and the pinout
-include flow/common/views.mk

# ---------------------------------------------------------------------------
# Full sign-off: both levels to GDS from this checkout, the sign-off command at each level, and the
# project's own checks. Every step runs even when an earlier one fails; the target fails at the end.
SIGNOFF_OUT = $(BUILD)/signoff
OWN_CHECKS = $(BUILD)/own-checks

.PHONY: signoff signoff-hist_partition signoff-banister_hist own-checks
# The partition's sign-off runs while the top is built, and the own checks while the chip's sign-off
# runs, each with its log in the build folder
signoff: fill-hist_partition abstract-hist_partition
	status=0; \
	$(MAKE) --no-print-directory signoff-hist_partition > $(BUILD)/signoff-hist_partition.log 2>&1 & partition=$$!; \
	built=1; \
	$(MAKE) --no-print-directory seal-banister_hist || { status=1; built=0; }; \
	wait $$partition || status=1; \
	tail -n 40 $(BUILD)/signoff-hist_partition.log; \
	if [ $$built -eq 1 ]; then \
	  $(MAKE) --no-print-directory own-checks > $(BUILD)/own-checks.log 2>&1 & checks=$$!; \
	  $(MAKE) --no-print-directory signoff-banister_hist || status=1; \
	  wait $$checks || status=1; \
	  cat $(BUILD)/own-checks.log; \
	fi; \
	exit $$status

# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv, after a change that moves them
SIGNOFF_FLAGS ?=

signoff-hist_partition:
	signoff run signoff/hist_partition.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/hist_partition

signoff-banister_hist:
	signoff run signoff/banister_hist.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/banister_hist


# The project's own checks, each leaving its log in build/own-checks: flat timing across the
# hierarchy and the per-region clock report on both routed levels, the scan shift simulation on
# the final netlists, the four-state reset simulation, the chip testbench's functional runs on the
# flat routed netlists, and the highest layer of the chip's signal wires, which stands in for
# sign-off's routing top_layer item
# Flat timing and the clock report write each level's netlist, with its antenna diodes, from the
# database that they extract.
OWN_VIEWS = TOP_ODB=$(abspath $(TOP))/results/6_final.odb TOP_SPEF_DIR=$(abspath $(TOP))/spef \
	PARTITION_ODB=$(abspath $(PARTITION))/results/6_final.odb PARTITION_SPEF_DIR=$(abspath $(PARTITION))/spef
own-checks:
	mkdir -p $(OWN_CHECKS)
	status=0; \
	$(OWN_VIEWS) scripts/flat_timing.sh $(abspath $(OWN_CHECKS))/flat_timing > $(OWN_CHECKS)/flat_timing.log 2>&1 || status=1; \
	tail -6 $(OWN_CHECKS)/flat_timing.log; \
	$(OWN_VIEWS) scripts/clock_report.sh $(abspath $(OWN_CHECKS))/clock_report > $(OWN_CHECKS)/clock_report.log 2>&1 || status=1; \
	grep '^CLOCK' $(OWN_CHECKS)/clock_report.log; \
	BUILD_DIR=$(abspath $(OWN_CHECKS))/scan_shift tests/run_scan_shift.sh \
	  $(abspath $(PARTITION))/results/6_final.v $(abspath $(TOP))/results/6_final.v > $(OWN_CHECKS)/scan_shift.log 2>&1 || status=1; \
	tail -3 $(OWN_CHECKS)/scan_shift.log; \
	BUILD_DIR=$(abspath $(OWN_CHECKS))/reset_x tests/run_reset_x.sh > $(OWN_CHECKS)/reset_x.log 2>&1 || status=1; \
	grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(OWN_CHECKS)/reset_x.log | tail -1; \
	BUILD_DIR=$(abspath $(OWN_CHECKS))/flat_bench tests/run_flat_bench.sh \
	  $(abspath $(PARTITION))/results/6_final.v $(abspath $(TOP))/results/6_final.v > $(OWN_CHECKS)/flat_bench.log 2>&1 || status=1; \
	tail -n 3 $(OWN_CHECKS)/flat_bench.log; \
	DATABASE=$(TOP)/results/6_final.odb openroad -no_init -no_splash -exit scripts/check_top_layer.tcl \
	  > $(OWN_CHECKS)/top_layer.log 2>&1 || status=1; \
	grep '^TOPLAYER' $(OWN_CHECKS)/top_layer.log; \
	exit $$status
