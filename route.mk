.PHONY: cts route eco vt finish eco-metal eco-candidates views gds image-final signoff

# CLOCK TREE
cts: $(B)/6_cts.odb

$(B)/cts.stamp: $(B)/5_place.odb FORCE
	@$(STAMP) $@ $(COMMON) flow/cts.tcl flow/clock_tree.tcl flow/dcu_func.sdc clock_tree=$(CLOCK_TREE) $<

$(B)/6_cts.odb: $(B)/cts.stamp
	$(call stage,6_cts,$(OPENROAD) flow/cts.tcl)

# ROUTING
route: $(B)/7_route.odb

$(B)/route.stamp: $(B)/6_cts.odb FORCE
	@$(STAMP) $@ $(COMMON) flow/route.tcl flow/dcu_func.sdc $<

$(B)/7_route.odb: $(B)/route.stamp
	$(call stage,7_route,$(OPENROAD) flow/route.tcl)

# ECO AFTER ROUTING
# Clock leaf split, slew, setup and hold repair on the routed database, with only
# the changed nets routed again.
eco: $(B)/7_eco2.odb

$(B)/eco.stamp: $(B)/7_route.odb FORCE
	@$(STAMP) $@ $(COMMON) flow/eco.tcl flow/eco_reroute.tcl flow/dcu_func.sdc $<

$(B)/7_eco.odb: $(B)/eco.stamp
	$(call stage,7_eco,$(OPENROAD) flow/eco.tcl)

# The first pass's own re-route can undo some of its hold repair, so the same
# script runs once more on its result.
$(B)/eco2.stamp: $(B)/7_eco.odb FORCE
	@$(STAMP) $@ $(COMMON) flow/eco.tcl flow/eco_reroute.tcl flow/dcu_func.sdc $<

$(B)/7_eco2.odb: $(B)/eco2.stamp
	$(call stage,7_eco2,ECO_FROM=7_eco ECO_STAGE=7_eco2 $(OPENROAD) flow/eco.tcl)

# VT SWAP
# Leakage recovery and the last hold misses, by swapping cells to a higher Vt of
# the same footprint, with no new routing.
vt: $(B)/7_vt.odb

$(B)/vt.stamp: $(B)/7_eco2.odb FORCE
	@$(STAMP) $@ $(COMMON) flow/eco_vt.tcl flow/dcu_func.sdc $<

$(B)/7_vt.odb: $(B)/vt.stamp
	$(call stage,7_vt,$(OPENROAD) flow/eco_vt.tcl)

# FINAL DATABASE AND GDS
finish: $(B)/8_final.gds

$(B)/finish.stamp: $(B)/7_vt.odb FORCE
	@$(STAMP) $@ $(COMMON) flow/finish.tcl flow/stream_gds.py flow/dcu_func.sdc $<

$(B)/8_final.gds: $(B)/finish.stamp
	$(call stage,8_final,$(OPENROAD) flow/finish.tcl)
	$(call stage,8_gds,klayout -zz -r flow/stream_gds.py -rd def_file=$(B)/8_final.def -rd gds_file=$@)

gds: $(B)/8_final.gds

# METAL-ONLY ECO
# The edit list takes spare cells on the finished base and routes only the nets
# that it changes. Cells, fill and ties keep their places.
eco-metal: $(B)/9_eco_metal.gds

$(B)/eco_metal.stamp: $(B)/8_final.gds FORCE
	@$(STAMP) $@ $(COMMON) flow/eco_metal.tcl flow/routed_database.tcl flow/stream_gds.py flow/dcu_func.sdc $(ECO_EDITS) $(B)/8_final.odb $(B)/8_final.def

$(B)/9_eco_metal.gds: $(B)/eco_metal.stamp
	$(call stage,9_eco_metal,ECO_EDITS=$(ECO_EDITS) $(OPENROAD) flow/eco_metal.tcl)
	$(call stage,9_gds,klayout -zz -r flow/stream_gds.py -rd def_file=$(B)/9_eco_metal.def -rd gds_file=$@)

# The weakest hold endpoints and setup paths of the base, from which the edit list
# is chosen, with the base's checksum that the list must carry.
eco-candidates: $(B)/8_final.gds
	$(OPENROAD) flow/eco_candidates.tcl > $(B)/logs/eco_candidates.log 2>&1 || { tail -20 $(B)/logs/eco_candidates.log; exit 1; }
	@head -40 $(B)/reports/8_final_eco_candidates.txt

# PICTURE OF THE ROUTED LAYOUT
image-final: $(B)/reports/$(RELEASE_STAGE).png

$(B)/image_final.stamp: $(B)/$(RELEASE_STAGE).gds FORCE
	@$(STAMP) $@ flow/layout_image.py $(B)/$(RELEASE_STAGE).def

$(B)/reports/$(RELEASE_STAGE).png: $(B)/image_final.stamp
	$(call stage,image_final,klayout -zz -r flow/layout_image.py -rd def_file=$(B)/$(RELEASE_STAGE).def -rd image=$@ -rd routed=1)

# HAND-OFF VIEWS
# Each Liberty corner is written in a session of its own.
views: $(B)/views/dcu.lef $(B)/views/dcu_shift.sdc $(B)/views/dcu_ss.lib $(B)/views/dcu_ff.lib

$(B)/views.stamp: $(B)/$(RELEASE_STAGE).gds FORCE
	@$(STAMP) $@ $(COMMON) flow/views.tcl flow/dcu_func.sdc flow/dcu_shift.sdc $(B)/$(RELEASE_STAGE).odb

$(B)/views/dcu.lef: $(B)/views.stamp
	$(call stage,views_lef,VIEW=lef_func $(OPENROAD) flow/views.tcl)

$(B)/views/dcu_shift.sdc: $(B)/views.stamp
	$(call stage,views_shift,VIEW=sdc_shift $(OPENROAD) flow/views.tcl)

$(B)/views/dcu_ss.lib: $(B)/views.stamp
	$(call stage,views_ss,VIEW=lib_slow $(OPENROAD) flow/views.tcl)

$(B)/views/dcu_ff.lib: $(B)/views.stamp
	$(call stage,views_ff,VIEW=lib_fast $(OPENROAD) flow/views.tcl)

# SIGN-OFF
# The sign-off runs and the project's own checks run side by side, each into its
# own log, and the target fails if any of them failed. With METAL_ECO=edits, the
# base and the metal-only ECO result are each judged in full, the second also
# against the base by its [frozen] table. The checks call make by name, so that make -n
# does not start them.
SIGNOFF_THREADS ?= 6
ECO_SIGNOFF := $(if $(filter 9_eco_metal,$(RELEASE_STAGE)),signoff run $(ECO_SIGNOFF_CONFIG) --out build/signoff-eco -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS),true)

signoff: views image-final
	@rm -f $(B)/signoff.status $(B)/signoff_eco.status $(B)/checks.status
	@echo "== signoff (logs/signoff.log, logs/signoff_eco.log, logs/checks.log)"
	@{ signoff run $(SIGNOFF_CONFIG) --out build/signoff-full -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
		> $(B)/logs/signoff.log 2>&1; echo $$? > $(B)/signoff.status; } & \
	{ $(ECO_SIGNOFF) > $(B)/logs/signoff_eco.log 2>&1; echo $$? > $(B)/signoff_eco.status; } & \
	{ if [ -f checks.mk ]; then make --no-print-directory -f checks.mk checks CHECK_DATABASE=$(B)/$(RELEASE_STAGE).odb \
		CHECK_SPEF=$(B)/$(RELEASE_STAGE).spef; else true; fi > $(B)/logs/checks.log 2>&1; echo $$? > $(B)/checks.status; } & \
	wait
	@grep -h -e "^PASS\|^FAIL\|^ERROR\|SIGNOFF" $(B)/logs/signoff.log $(B)/logs/signoff_eco.log || true
	@grep -h -e "^PASS\|^FAIL" $(B)/logs/checks.log || true
	@echo "sign-off $$(cat $(B)/signoff.status), ECO sign-off $$(cat $(B)/signoff_eco.status), checks $$(cat $(B)/checks.status)"
	@test "$$(cat $(B)/signoff.status)$$(cat $(B)/signoff_eco.status)$$(cat $(B)/checks.status)" = 000
