# Release 1.1, frame-good flag: the patched RTL and its synthesis, the
# comparison of the two synthesised netlists, and the metal fix on each
# revision's release 1.0 database (levels a1 and b1).

FRAME_GOOD = $(BUILD)/frame_good
FRAME_GOOD_RTL = $(addprefix $(FRAME_GOOD)/,$(RTL))
LEVEL_A1 = $(FRAME_GOOD)/a1
LEVEL_B1 = $(FRAME_GOOD)/b1
METAL_FIX_SCRIPTS = eco/metal_fix.sh eco/metal_fix.tcl eco/metal_route.tcl eco/route_exclusions.py \
  eco/splice_nets.py flow/kit.tcl

.PHONY: frame-good-synth frame-good-compare metal-fix-a1 metal-fix-b1 gds-a1 gds-b1

# the RTL with eco/frame_good_rtl.patch, in a copy
$(FRAME_GOOD)/stamps/rtl: $(RTL) eco/frame_good_rtl.patch FORCE
	@$(call stamp)
$(FRAME_GOOD)/rtl/out_unit.sv: $(FRAME_GOOD)/stamps/rtl
	rm -rf $(FRAME_GOOD)/rtl
	mkdir -p $(FRAME_GOOD)
	cp -r rtl $(FRAME_GOOD)/rtl
	patch -p0 -d $(FRAME_GOOD) --no-backup-if-mismatch -i $(abspath eco/frame_good_rtl.patch)
	touch $@

# synthesis of the patched RTL with release 1.0's script and constraints
frame-good-synth: $(FRAME_GOOD)/synth/synth.v
$(FRAME_GOOD)/stamps/synth: $(FRAME_GOOD)/rtl/out_unit.sv tools/synth.tcl $(CONSTRAINTS) FORCE
	@$(call stamp)
$(FRAME_GOOD)/synth/synth.v: $(FRAME_GOOD)/stamps/synth
	mkdir -p $(@D)
	$(call synthesize,$(@D),$(SDC),$(TOP),$(FRAME_GOOD_RTL)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep FLOW-040 $(@D)/synth.log

# Release 1.0's netlist against 1.1's: the same registers, and the register
# inputs whose logic changed (the fix's reference)
FRAME_GOOD_COMPARE = $(FRAME_GOOD)/compare
frame-good-compare: $(FRAME_GOOD)/synth/synth.v $(BUILD)/synth/synth.v eco/compare_netlists.py
	rm -rf $(FRAME_GOOD_COMPARE)
	mkdir -p $(FRAME_GOOD_COMPARE)/in
	cp $(BUILD)/synth/synth.v $(FRAME_GOOD_COMPARE)/in/release_1_0.v
	cp $(FRAME_GOOD)/synth/synth.v $(FRAME_GOOD_COMPARE)/in/release_1_1.v
	cp $(EQUIVALENCE_LIBERTY) $(FRAME_GOOD_COMPARE)/in/
	cd $$(realpath $(FRAME_GOOD_COMPARE)) && eqcheck in/release_1_0.v in/release_1_1.v --top $(TOP) \
	  $(addprefix --lib in/,$(notdir $(EQUIVALENCE_LIBERTY))) --paired --clock core_clk --clock demod_clk \
	  --report compare.json --log compare.log --threads 4 --wall 1800 > run.log 2>&1; \
	  status=$$?; cat run.log; test $$status -eq 1
	python3 eco/compare_netlists.py $(FRAME_GOOD_COMPARE)/in/release_1_0.v $(FRAME_GOOD_COMPARE)/in/release_1_1.v \
	  $(FRAME_GOOD_COMPARE)/compare.json | tee $(FRAME_GOOD_COMPARE)/netlist_compare.txt

# The metal fix of one level: $(call metal_fix_level,RELEASE_1_0_ODB,LEVEL_FOLDER,REVISION)
define metal_fix_level
$(2)/stamps/7_1_metal_fix: $(1) $(FRAME_GOOD)/synth/synth.v $(METAL_FIX_SCRIPTS) FORCE
	@$$(call stamp)
$(2)/7_1_metal_fix.def: $(2)/stamps/7_1_metal_fix
	BUILD=$(BUILD) eco/metal_fix.sh $(1) $(2)
$(2)/stamps/7_1_check: $(2)/7_1_metal_fix.def eco/metal_check.tcl flow/scenes.tcl flow/parasitics.tcl \
  flow/timing_classes.tcl $(CONSTRAINTS) eco/constraints/revision_b.sdc FORCE
	@$$(call stamp)
$(2)/7_1_metal_fix.odb: $(2)/stamps/7_1_check
	BUILD=$(BUILD) FIX_OUTPUT=$(2) REVISION=$(3) $$(LAYOUT) eco/metal_check.tcl > $(2)/7_1_check.log 2>&1 \
	  || { tail -40 $(2)/7_1_check.log; exit 1; }
	grep '^metal_check:' $(2)/7_1_check.log
	cat $(2)/reports/slack.txt $(2)/reports/patch_paths.tsv
$(2)/rs_frame_dec.gds: $(2)/7_1_metal_fix.odb flow/gds.py
	$$(PYTHON_EXE) flow/gds.py $(2)/7_1_metal_fix.def $$@ > $(2)/gds.log 2>&1 || { tail -20 $(2)/gds.log; exit 1; }
	cat $(2)/gds.log
$(2)/images/route.png: $(2)/7_1_metal_fix.odb flow/image.tcl
	mkdir -p $$(@D)
	$$(call picture,$(2)/7_1_metal_fix.def,$$@,$$(@D)/route.log)
endef
$(eval $(call metal_fix_level,$(BUILD)/5_4_eco.odb,$(LEVEL_A1),a))
$(eval $(call metal_fix_level,$(REVISION_B_FINAL).odb,$(LEVEL_B1),b))

metal-fix-a1: $(LEVEL_A1)/7_1_metal_fix.odb
metal-fix-b1: $(LEVEL_B1)/7_1_metal_fix.odb
gds-a1: $(LEVEL_A1)/rs_frame_dec.gds
gds-b1: $(LEVEL_B1)/rs_frame_dec.gds

# sign-off groups of level a1 that need only the patched sources (the design
# description, bench, coverage and mutants of release 1.1)
.PHONY: signoff-sources-1-1
signoff-sources-1-1: frame-good-sources $(FRAME_GOOD)/rtl/out_unit.sv
	signoff run signoff/rs_frame_dec_a1.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/sources_1_1

# whole sign-offs of the two levels, one at a time: with their records
# (--record, into runs/signoff.csv), or with SIGNOFF_BARS=--release in the
# release run
SIGNOFF_BARS ?= --record
.PHONY: signoff-a1 signoff-b1
signoff-a1: $(LEVEL_A1)/rs_frame_dec.gds frame-good-sources $(FRAME_GOOD)/synth/synth.v
	signoff run signoff/rs_frame_dec_a1.toml -D build=$(BUILD) -j $(SIGNOFF_CORES) $(SIGNOFF_BARS) --out $(SIGNOFF_OUT)/rs_frame_dec-a1
signoff-b1: $(LEVEL_B1)/rs_frame_dec.gds frame-good-sources $(FRAME_GOOD)/synth/synth.v
	signoff run signoff/rs_frame_dec_b1.toml -D build=$(BUILD) -j $(SIGNOFF_CORES) $(SIGNOFF_BARS) --out $(SIGNOFF_OUT)/rs_frame_dec-b1
