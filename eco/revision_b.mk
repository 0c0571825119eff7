# Revision B: the hold and transition ECO on revision A's routed database,
# in five rounds, then its GDS and hand-off views. Revision A's stages are
# not run again unless their inputs changed.

REVISION_B = $(BUILD)/revision_b
REVISION_B_FINAL = $(REVISION_B)/6_5_eco
REVISION_B_CONSTRAINTS = $(wildcard eco/constraints/*.sdc)
eco_round = BUILD=$(REVISION_B) REVISION_A=$(BUILD) ECO_INPUT=$(1) ECO_OUTPUT=$(2) \
  $(LAYOUT) eco/hold_slew.tcl > $(REVISION_B)/$(2).log 2>&1 || { tail -20 $(REVISION_B)/$(2).log; exit 1; }

.PHONY: eco-b gds-b views-b

eco-b: $(REVISION_B_FINAL).odb $(REVISION_B)/images/route.png
gds-b: $(REVISION_B)/rs_frame_dec.gds
views-b: $(REVISION_B)/rs_frame_dec.gds $(foreach corner,slow typ fast,$(REVISION_B)/views/rs_frame_dec_$(corner).lib)

# One round of the ECO: $(call eco_b_round,STAGE,INPUT), INPUT without its ending
define eco_b_round
$(REVISION_B)/stamps/$(1): $(2).odb eco/hold_slew.tcl $(REVISION_B_CONSTRAINTS) flow/scenes.tcl flow/parasitics.tcl flow/timing_classes.tcl flow/row_fill.tcl flow/kit.tcl $(CONSTRAINTS) FORCE
	@$$(call stamp)
$(REVISION_B)/$(1).odb: $(REVISION_B)/stamps/$(1)
	$$(call eco_round,$(2),$(1))
	grep '^eco:' $(REVISION_B)/$(1).log
	cat $(REVISION_B)/reports/$(1)_slack.txt
endef

# Five rounds: each takes the one before with its new wires extracted,
# since a net that the router leads round a crowded area shows its
# transition only then. From revision A, the pins over the limit after
# each round fell from 269 to 35, 13, 6 and none.
$(eval $(call eco_b_round,6_1_eco,$(BUILD)/5_4_eco))
$(eval $(call eco_b_round,6_2_eco,$(REVISION_B)/6_1_eco))
$(eval $(call eco_b_round,6_3_eco,$(REVISION_B)/6_2_eco))
$(eval $(call eco_b_round,6_4_eco,$(REVISION_B)/6_3_eco))
$(eval $(call eco_b_round,6_5_eco,$(REVISION_B)/6_4_eco))

$(REVISION_B)/rs_frame_dec.gds: $(REVISION_B_FINAL).odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(REVISION_B_FINAL).def $@ > $(REVISION_B)/gds.log 2>&1 || { tail -20 $(REVISION_B)/gds.log; exit 1; }
	cat $(REVISION_B)/gds.log

$(REVISION_B)/views/rs_frame_dec_func.sdc: $(REVISION_B_FINAL).odb flow/abstract.tcl flow/parasitics.tcl $(CONSTRAINTS) $(REVISION_B_CONSTRAINTS)
	mkdir -p $(@D)
	DATABASE=$(REVISION_B_FINAL).odb CONSTRAINTS=eco/constraints BUILD=$(REVISION_B) $(LAYOUT) flow/abstract.tcl > $(@D)/abstract.log 2>&1 \
	  || { tail -20 $(@D)/abstract.log; exit 1; }
$(REVISION_B)/views/rs_frame_dec_%.lib: $(REVISION_B)/views/rs_frame_dec_func.sdc flow/timing_model.tcl
	DATABASE=$(REVISION_B_FINAL).odb CORNER=$* BUILD=$(REVISION_B) $(LAYOUT) flow/timing_model.tcl > $(@D)/timing_model_$*.log 2>&1 \
	  || { tail -20 $(@D)/timing_model_$*.log; exit 1; }

$(REVISION_B)/images/route.png: $(REVISION_B_FINAL).odb flow/image.tcl
	mkdir -p $(@D)
	$(call picture,$(REVISION_B_FINAL).def,$@,$(@D)/route.log)

# Revision B against revision A: the layout netlists, scan included, and
# the area of the hold cells that revision B added
REVISION_B_CHECKS = $(CHECKS)/revision_b
.PHONY: equivalence-b hold-area-b clock-cells-b
# (EQUIVALENCE_B_A and EQUIVALENCE_B_B name the two databases, so that the
# levels of a later metal fix pair the same way: equivalence-b1)
EQUIVALENCE_B_A ?= $(BUILD)/5_4_eco.odb
EQUIVALENCE_B_B ?= $(REVISION_B_FINAL).odb
equivalence-b: $(EQUIVALENCE_B_B) $(EQUIVALENCE_B_A)
	rm -rf $(REVISION_B_CHECKS)/equivalence
	mkdir -p $(REVISION_B_CHECKS)/equivalence/in
	DATABASE=$(EQUIVALENCE_B_A) NETLIST=$(REVISION_B_CHECKS)/equivalence/in/revision_a.v \
	  $(call layout,flow/write_netlist.tcl,$(REVISION_B_CHECKS)/netlist_a.log)
	DATABASE=$(EQUIVALENCE_B_B) NETLIST=$(REVISION_B_CHECKS)/equivalence/in/revision_b.v \
	  $(call layout,flow/write_netlist.tcl,$(REVISION_B_CHECKS)/netlist_b.log)
	cp $(EQUIVALENCE_LIBERTY) $(REVISION_B_CHECKS)/equivalence/in/
	cd $$(realpath $(REVISION_B_CHECKS)/equivalence) && $(EQUIVALENCE) $(CURDIR)/$(EQUIVALENCE_REVISION_B_JOB) > run.log 2>&1; \
	  status=$$?; grep Verdict run.log || tail -3 run.log; exit $$status

hold-area-b: $(REVISION_B_FINAL).odb $(BUILD)/5_4_eco.odb
	python3 eco/hold_area.py $(BUILD)/5_4_eco.def $(REVISION_B_FINAL).def

# the ECO's guard on the clock cells, on revision A's routed database
clock-cells-b: $(BUILD)/5_4_eco.odb
	mkdir -p $(REVISION_B_CHECKS)
	DATABASE=$(BUILD)/5_4_eco.odb $(LAYOUT) tests/eco/clock_cells.tcl > $(REVISION_B_CHECKS)/clock_cells.log 2>&1; \
	  status=$$?; grep '^clock cells' $(REVISION_B_CHECKS)/clock_cells.log || tail -5 $(REVISION_B_CHECKS)/clock_cells.log; exit $$status

# Revision B's clock nets against revision A's: pins, wires, and the typical
# corner's capacitance and coupling entries from the hand-off SPEF. It reads
# the files as they stand, reports and does not judge (runs/clock_shift_b.rst).
.PHONY: clock-nets-b
clock-nets-b:
	mkdir -p $(REVISION_B_CHECKS)
	python3 eco/clock_nets.py $(BUILD)/5_4_eco.def $(REVISION_B_FINAL).def \
	  $(BUILD)/views/rs_frame_dec_typ.spef $(REVISION_B)/views/rs_frame_dec_typ.spef \
	  > $(REVISION_B_CHECKS)/clock_nets.txt
	head -5 $(REVISION_B_CHECKS)/clock_nets.txt

# Arrivals along the SRAM clock branch of both revisions at one corner
# (STAGE_CORNER, slow by default), one session each, side by side. It
# reports and does not judge.
STAGE_CORNER ?= slow
.PHONY: sram-clock-stages-b
sram-clock-stages-b:
	mkdir -p $(REVISION_B_CHECKS)
	CORNER=$(STAGE_CORNER) VIEWS=$(BUILD)/views DATABASE=$(BUILD)/5_4_eco.odb \
	  REPORT=$(REVISION_B_CHECKS)/sram_clock_stages_a_$(STAGE_CORNER).tsv \
	  $(LAYOUT) eco/sram_clock_stages.tcl > $(REVISION_B_CHECKS)/sram_clock_stages_a.log 2>&1 || \
	  { tail -5 $(REVISION_B_CHECKS)/sram_clock_stages_a.log; exit 1; }
	CORNER=$(STAGE_CORNER) VIEWS=$(REVISION_B)/views DATABASE=$(REVISION_B_FINAL).odb \
	  REPORT=$(REVISION_B_CHECKS)/sram_clock_stages_b_$(STAGE_CORNER).tsv \
	  $(LAYOUT) eco/sram_clock_stages.tcl > $(REVISION_B_CHECKS)/sram_clock_stages_b.log 2>&1 || \
	  { tail -5 $(REVISION_B_CHECKS)/sram_clock_stages_b.log; exit 1; }
	python3 eco/compare_stages.py $(REVISION_B_CHECKS)/sram_clock_stages_a_$(STAGE_CORNER).tsv \
	  $(REVISION_B_CHECKS)/sram_clock_stages_b_$(STAGE_CORNER).tsv | tee $(REVISION_B_CHECKS)/sram_clock_stages_$(STAGE_CORNER).txt
