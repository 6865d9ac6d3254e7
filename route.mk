.PHONY: cts route eco vt finish views gds image-final signoff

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

# PICTURE OF THE ROUTED LAYOUT
image-final: $(B)/reports/8_final.png

$(B)/image_final.stamp: $(B)/8_final.gds FORCE
	@$(STAMP) $@ flow/layout_image.py $(B)/8_final.def

$(B)/reports/8_final.png: $(B)/image_final.stamp
	$(call stage,image_final,klayout -zz -r flow/layout_image.py -rd def_file=$(B)/8_final.def -rd image=$@ -rd routed=1)

# HAND-OFF VIEWS
# Each Liberty corner is written in a session of its own.
views: $(B)/views/dcu.lef $(B)/views/dcu_shift.sdc $(B)/views/dcu_ss.lib $(B)/views/dcu_ff.lib

$(B)/views.stamp: $(B)/8_final.gds FORCE
	@$(STAMP) $@ $(COMMON) flow/views.tcl flow/dcu_func.sdc flow/dcu_shift.sdc $(B)/8_final.odb

$(B)/views/dcu.lef: $(B)/views.stamp
	$(call stage,views_lef,VIEW=lef_func $(OPENROAD) flow/views.tcl)

$(B)/views/dcu_shift.sdc: $(B)/views.stamp
	$(call stage,views_shift,VIEW=sdc_shift $(OPENROAD) flow/views.tcl)

$(B)/views/dcu_ss.lib: $(B)/views.stamp
	$(call stage,views_ss,VIEW=lib_slow $(OPENROAD) flow/views.tcl)

$(B)/views/dcu_ff.lib: $(B)/views.stamp
	$(call stage,views_ff,VIEW=lib_fast $(OPENROAD) flow/views.tcl)

# SIGN-OFF
# The project's own checks run even when sign-off fails, and the target then fails.
# The checks' line is kept apart from the sign-off run, since make -n executes
# every line that holds $(MAKE).
signoff: views image-final
	-signoff run $(SIGNOFF_CONFIG) --out build/signoff-full -j $(THREADS) $(SIGNOFF_FLAGS); echo $$? > $(B)/signoff.status
	@if [ -f checks.mk ]; then $(MAKE) --no-print-directory -f checks.mk checks CHECK_DATABASE=$(B)/8_final.odb CHECK_SPEF=$(B)/8_final.spef; fi
	@test "$$(cat $(B)/signoff.status)" = 0
