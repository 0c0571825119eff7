# rs_frame_dec: synthesis, layout, GDS and hand-off views

BUILD ?= build/flow
TOP = rs_frame_dec
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC = constraints/func.sdc
CONSTRAINTS = $(wildcard constraints/*.sdc)

include tools/tools.mk

.PHONY: synth floorplan place cts grt route eco gds views clean FORCE
FORCE:

synth: $(BUILD)/synth/synth.v
floorplan: $(BUILD)/2_5_spares.odb $(BUILD)/images/floorplan.png
place: $(BUILD)/3_2_place.odb $(BUILD)/images/place.png
cts: $(BUILD)/4_1_cts.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_4_eco.odb $(BUILD)/images/route.png
gds: $(BUILD)/rs_frame_dec.gds
views: $(BUILD)/rs_frame_dec.gds $(foreach corner,slow typ fast,$(BUILD)/views/rs_frame_dec_$(corner).lib)

# Each stage reruns when the content of its inputs changes: the stamp below
# is rewritten, and its date moved, only when their checksums differ.
stamp = mkdir -p $(@D) && sha256sum $(filter-out FORCE,$^) > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/stamps/synth: $(RTL) tools/synth.tcl $(CONSTRAINTS) FORCE
	@$(call stamp)
$(BUILD)/synth/synth.v: $(BUILD)/stamps/synth
	mkdir -p $(@D)
	$(call synthesize,$(@D),$(SDC),$(TOP),$(RTL)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep FLOW-040 $(@D)/synth.log

# floorplan, pins, scan flops, power grid and spare cells
$(BUILD)/stamps/2_1_floorplan: $(BUILD)/synth/synth.v flow/floorplan.tcl flow/kit.tcl $(CONSTRAINTS) FORCE
	@$(call stamp)
$(BUILD)/2_1_floorplan.odb: $(BUILD)/stamps/2_1_floorplan
	$(call layout,flow/floorplan.tcl,$(BUILD)/2_1_floorplan.log)
	grep '^floorplan:' $(BUILD)/2_1_floorplan.log

$(BUILD)/stamps/2_2_pins: $(BUILD)/2_1_floorplan.odb flow/pins.tcl flow/kit.tcl FORCE
	@$(call stamp)
$(BUILD)/2_2_pins.odb: $(BUILD)/stamps/2_2_pins
	$(call layout,flow/pins.tcl,$(BUILD)/2_2_pins.log)

$(BUILD)/stamps/2_3_scan: $(BUILD)/2_2_pins.odb flow/scan_insert.tcl flow/kit.tcl FORCE
	@$(call stamp)
$(BUILD)/2_3_scan.odb: $(BUILD)/stamps/2_3_scan
	$(call layout,flow/scan_insert.tcl,$(BUILD)/2_3_scan.log)
	grep '^scan:' $(BUILD)/2_3_scan.log

$(BUILD)/stamps/2_4_grid: $(BUILD)/2_3_scan.odb flow/power_grid.tcl flow/kit.tcl FORCE
	@$(call stamp)
$(BUILD)/2_4_grid.odb: $(BUILD)/stamps/2_4_grid
	$(call layout,flow/power_grid.tcl,$(BUILD)/2_4_grid.log)

$(BUILD)/stamps/2_5_spares: $(BUILD)/2_4_grid.odb flow/spares.tcl flow/kit.tcl FORCE
	@$(call stamp)
$(BUILD)/2_5_spares.odb: $(BUILD)/stamps/2_5_spares
	$(call layout,flow/spares.tcl,$(BUILD)/2_5_spares.log)
	grep '^spares:' $(BUILD)/2_5_spares.log

# chains, then placement
$(BUILD)/stamps/3_1_stitched: $(BUILD)/2_5_spares.odb flow/scan_stitch.tcl flow/kit.tcl $(CONSTRAINTS) FORCE
	@$(call stamp)
$(BUILD)/3_1_stitched.odb: $(BUILD)/stamps/3_1_stitched
	$(call layout,flow/scan_stitch.tcl,$(BUILD)/3_1_stitched.log)
	grep '^scan: [0-9]' $(BUILD)/3_1_stitched.log

$(BUILD)/stamps/3_2_place: $(BUILD)/3_1_stitched.odb flow/place.tcl flow/timing_classes.tcl flow/row_fill.tcl flow/kit.tcl $(CONSTRAINTS) FORCE
	@$(call stamp)
$(BUILD)/3_2_place.odb: $(BUILD)/stamps/3_2_place
	$(call layout,flow/place.tcl,$(BUILD)/3_2_place.log)
	cat $(BUILD)/reports/place_classes.txt $(BUILD)/reports/place_row_fill.txt

# clock trees and repair at both corners
$(BUILD)/stamps/4_1_cts: $(BUILD)/3_2_place.odb flow/cts.tcl flow/scenes.tcl flow/timing_classes.tcl flow/row_fill.tcl flow/kit.tcl $(CONSTRAINTS) FORCE
	@$(call stamp)
$(BUILD)/4_1_cts.odb: $(BUILD)/stamps/4_1_cts
	$(call layout,flow/cts.tcl,$(BUILD)/4_1_cts.log)
	grep '^cts:' $(BUILD)/4_1_cts.log
	cat $(BUILD)/reports/cts_slack.txt $(BUILD)/reports/cts_hold_cells.txt

# global route with repair and antenna diodes, then detailed route and fill
$(BUILD)/stamps/5_1_grt: $(BUILD)/4_1_cts.odb flow/global_route.tcl flow/scenes.tcl flow/timing_classes.tcl flow/kit.tcl $(CONSTRAINTS) FORCE
	@$(call stamp)
$(BUILD)/5_1_grt.odb: $(BUILD)/stamps/5_1_grt
	$(call layout,flow/global_route.tcl,$(BUILD)/5_1_grt.log)
	grep '^global route:' $(BUILD)/5_1_grt.log
	cat $(BUILD)/reports/grt_slack.txt

$(BUILD)/stamps/5_2_route: $(BUILD)/5_1_grt.odb flow/route.tcl flow/scenes.tcl flow/parasitics.tcl flow/timing_classes.tcl flow/kit.tcl $(CONSTRAINTS) FORCE
	@$(call stamp)
$(BUILD)/5_2_route.odb: $(BUILD)/stamps/5_2_route
	$(call layout,flow/route.tcl,$(BUILD)/5_2_route.log)
	grep '^route:' $(BUILD)/5_2_route.log
	cat $(BUILD)/reports/route_slack.txt

# ECO on the routed database for the last timing and slew misses, in two
# rounds: a net that the router leads far round shows only once extracted
$(BUILD)/stamps/5_3_eco: $(BUILD)/5_2_route.odb flow/eco.tcl flow/scenes.tcl flow/parasitics.tcl flow/timing_classes.tcl flow/row_fill.tcl flow/kit.tcl $(CONSTRAINTS) FORCE
	@$(call stamp)
$(BUILD)/5_3_eco.odb: $(BUILD)/stamps/5_3_eco
	ECO_INPUT=5_2_route ECO_OUTPUT=5_3_eco $(call layout,flow/eco.tcl,$(BUILD)/5_3_eco.log)
	grep '^eco:' $(BUILD)/5_3_eco.log
	cat $(BUILD)/reports/5_3_eco_slack.txt

$(BUILD)/stamps/5_4_eco: $(BUILD)/5_3_eco.odb flow/eco.tcl flow/scenes.tcl flow/parasitics.tcl flow/timing_classes.tcl flow/row_fill.tcl flow/kit.tcl $(CONSTRAINTS) FORCE
	@$(call stamp)
$(BUILD)/5_4_eco.odb: $(BUILD)/stamps/5_4_eco
	ECO_INPUT=5_3_eco ECO_OUTPUT=5_4_eco $(call layout,flow/eco.tcl,$(BUILD)/5_4_eco.log)
	grep '^eco:' $(BUILD)/5_4_eco.log
	cat $(BUILD)/reports/5_4_eco_slack.txt

# GDS: the routed DEF with the cells' and SRAMs' layouts
PYTHON_EXE ?= python3
$(BUILD)/rs_frame_dec.gds: $(BUILD)/5_4_eco.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(BUILD)/5_4_eco.def $@ > $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }
	cat $(BUILD)/gds.log

# abstract, netlist, parasitics and constraints, then Liberty one corner a session
$(BUILD)/views/rs_frame_dec_func.sdc: $(BUILD)/5_4_eco.odb flow/abstract.tcl flow/parasitics.tcl $(CONSTRAINTS)
	mkdir -p $(@D)
	$(call layout,flow/abstract.tcl,$(BUILD)/views/abstract.log)
$(BUILD)/views/rs_frame_dec_%.lib: $(BUILD)/views/rs_frame_dec_func.sdc flow/timing_model.tcl
	CORNER=$* $(call layout,flow/timing_model.tcl,$(BUILD)/views/timing_model_$*.log)

# pictures
$(BUILD)/images/floorplan.png: $(BUILD)/2_5_spares.odb flow/image.tcl
	mkdir -p $(@D)
	$(call picture,$(BUILD)/2_5_spares.def,$@,$(@D)/floorplan.log)
$(BUILD)/images/place.png: $(BUILD)/3_2_place.odb flow/image.tcl
	mkdir -p $(@D)
	$(call picture,$(BUILD)/3_2_place.def,$@,$(@D)/place.log)
$(BUILD)/images/route.png: $(BUILD)/5_4_eco.odb flow/image.tcl
	mkdir -p $(@D)
	$(call picture,$(BUILD)/5_4_eco.def,$@,$(@D)/route.log)

clean:
	rm -rf $(BUILD)

include eco/revision_b.mk

include tests/tests.mk

include checks.mk

include tests/mutants/mutants.mk

include tests/views/views_lef_spef.mk

include tests/views/views_lib_net.mk

include tests/layout/layout.mk

# release 1.1: the frame-good flag's patched sources, benches and metal fix
include eco/frame_good.mk

include eco/metal_fix.mk

include eco/views_1_1.mk

# every view check's damaged copies must fail, and the real views pass
.PHONY: test-view-checks
test-view-checks: test-view-checks-lef-spef test-view-checks-lib-net
