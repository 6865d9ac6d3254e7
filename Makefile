FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= build/dcu
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
THREADS ?= 8
# CLOCK_TREE=stock rebuilds release 1.0's clock tree and scan order.
CLOCK_TREE ?= designed
# SPARES=clusters adds the spare cell clusters after global placement.
SPARES ?= clusters
# METAL_ECO=edits releases the metal-only ECO of eco/edits.tsv on the finished base.
# The list names its base by checksum, so it runs only on the base that it was
# chosen on (release 1.2.1, 634bb4a); the released database is otherwise 8_final.
METAL_ECO ?= none
ECO_EDITS ?= eco/edits.tsv
RELEASE_STAGE := $(if $(filter edits,$(METAL_ECO)),9_eco_metal,8_final)
SIGNOFF_CONFIG ?= signoff/dcu.toml
ECO_SIGNOFF_CONFIG ?= signoff/dcu_eco.toml
SIGNOFF_FLAGS ?=

export FLOW_HOME BUILD_DIR RTL_FILES THREADS CLOCK_TREE SPARES RELEASE_STAGE
export TMPDIR := /tmp
SHELL := /bin/bash

B := $(BUILD_DIR)
STAMP := python3 scripts/stamp.py
OPENROAD := openroad -no_init -exit
COMMON := flow/common.tcl

# Each stage runs when the hash of its inputs changes, not their dates. A stamp is
# remade on every call and rewritten only when its hash differs.
define stage
	@mkdir -p $(B)/logs $(B)/reports
	@echo "== $(1)"
	@start=$$(date +%s); \
	$(2) > $(B)/logs/$(1).log 2>&1 || { tail -20 $(B)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(B)/reports/stage_times.txt
endef

.PHONY: test ci all flow synth floorplan pdn global_place place image check-floorplan ci-flow clean-flow FORCE

all: place image check-floorplan

flow: place

# SYNTHESIS
synth: $(B)/1_synth.v

$(B)/synth.stamp: FORCE
	@$(STAMP) $@ flow/synth.tcl flow/abc_speed.script $(RTL_FILES)

$(B)/1_synth.v: $(B)/synth.stamp
	$(call stage,1_synth,yosys -c flow/synth.tcl)

# FLOORPLAN
floorplan: $(B)/2_floorplan.odb

$(B)/floorplan.stamp: $(B)/1_synth.v FORCE
	@$(STAMP) $@ $(COMMON) flow/floorplan.tcl flow/scan_swap.tcl flow/dcu_func.sdc $<

$(B)/2_floorplan.odb: $(B)/floorplan.stamp
	$(call stage,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

# POWER GRID
pdn: $(B)/3_pdn.odb

$(B)/pdn.stamp: $(B)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(COMMON) flow/pdn.tcl $<

$(B)/3_pdn.odb: $(B)/pdn.stamp
	$(call stage,3_pdn,$(OPENROAD) flow/pdn.tcl)

# GLOBAL PLACEMENT AND SCAN STITCH
global_place: $(B)/4_global_place.odb

$(B)/global_place.stamp: $(B)/3_pdn.odb FORCE
	@$(STAMP) $@ $(COMMON) flow/global_place.tcl flow/scan_stitch.tcl flow/dcu_func.sdc clock_tree=$(CLOCK_TREE) $<

$(B)/4_global_place.odb: $(B)/global_place.stamp
	$(call stage,4_global_place,$(OPENROAD) flow/global_place.tcl)

# DETAILED PLACEMENT AND REPAIR
place: $(B)/5_place.odb

$(B)/place.stamp: $(B)/4_global_place.odb FORCE
	@$(STAMP) $@ $(COMMON) flow/place.tcl flow/dcu_func.sdc $(if $(filter clusters,$(SPARES)),flow/spares.tcl spares=$(SPARES)) $<

$(B)/5_place.odb: $(B)/place.stamp
	$(call stage,5_place,$(OPENROAD) flow/place.tcl)

# PICTURE
image: $(B)/reports/5_place.png

$(B)/image.stamp: $(B)/5_place.odb FORCE
	@$(STAMP) $@ flow/layout_image.py $(B)/5_place.def

$(B)/reports/5_place.png: $(B)/image.stamp
	$(call stage,image,klayout -zz -r flow/layout_image.py -rd def_file=$(B)/5_place.def -rd image=$@)

# CHECKS
check-floorplan: $(B)/5_place.odb
	openroad -python -exit scripts/check_floorplan.py $< 2>&1 | tee $(B)/reports/check_floorplan.txt | tail -25; \
	test $${PIPESTATUS[0]} -eq 0

# The CI part stops at global placement, where the chains are stitched and every
# constraint, tap and macro can be judged.
ci-flow: $(B)/4_global_place.odb
	openroad -python -exit scripts/check_floorplan.py $(B)/4_global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(B)/4_global_place.odb --out build/signoff-early -j $(THREADS)

clean-flow:
	rm -rf $(B)
include route.mk
include formal.mk

# TESTBENCH, COVERAGE AND MUTANTS
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-test -j 4

# CI: the function checks and the flow through global placement, side by side
ci: test ci-flow
include handoff.mk
