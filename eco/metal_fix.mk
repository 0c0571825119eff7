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

# sign-off's early checks (constraints at every mode and corner) on each
# level's layout
.PHONY: early-a1 early-b1
early-a1: $(LEVEL_A1)/7_1_metal_fix.odb
	signoff run signoff/rs_frame_dec_a1.toml --early $(LEVEL_A1)/7_1_metal_fix.def --out $(SIGNOFF_OUT)/early-a1
early-b1: $(LEVEL_B1)/7_1_metal_fix.odb
	signoff run signoff/rs_frame_dec_b1.toml --early $(LEVEL_B1)/7_1_metal_fix.def --out $(SIGNOFF_OUT)/early-b1

# whole sign-offs of the two levels, one at a time: with their records
# (--record, into runs/signoff.csv), or with SIGNOFF_BARS=--release in the
# release run. With --release, a level that has a row in signoff/pending
# runs without it (nothing may be open under the release bars, so its
# verdict is OPEN at best), and the step says so.
SIGNOFF_BARS ?= --record
level_bars = $(if $(and $(filter --release,$(SIGNOFF_BARS)),$(shell grep -s '^$(1):' signoff/pending)),,$(SIGNOFF_BARS))
level_bars_note = $(if $(and $(filter --release,$(SIGNOFF_BARS)),$(if $(call level_bars,$(1)),,x)),echo "$(1): signoff/pending holds a row for it and it runs without --release";)
.PHONY: signoff-a1 signoff-b1
signoff-a1: $(LEVEL_A1)/rs_frame_dec.gds frame-good-sources $(FRAME_GOOD)/synth/synth.v
	@$(call level_bars_note,rs_frame_dec-a1) true
	signoff run signoff/rs_frame_dec_a1.toml -D build=$(BUILD) -j $(SIGNOFF_CORES) $(call level_bars,rs_frame_dec-a1) --out $(SIGNOFF_OUT)/rs_frame_dec-a1
signoff-b1: $(LEVEL_B1)/rs_frame_dec.gds frame-good-sources $(FRAME_GOOD)/synth/synth.v
	@$(call level_bars_note,rs_frame_dec-b1) true
	signoff run signoff/rs_frame_dec_b1.toml -D build=$(BUILD) -j $(SIGNOFF_CORES) $(call level_bars,rs_frame_dec-b1) --out $(SIGNOFF_OUT)/rs_frame_dec-b1

# The own checks of release 1.0 on the two levels, each in a folder of its
# own under $(CHECKS): the patched RTL against 1.1's synthesised netlist and
# a1's layout netlist against that (equivalence-a1), b1's layout netlist
# against a1's, register by register (equivalence-b1), and the scan flush
# of each level's layout netlist (scan-flush-a1, scan-flush-b1).
.PHONY: equivalence-a1 equivalence-b1 scan-flush-a1 scan-flush-b1
equivalence-a1: $(LEVEL_A1)/7_1_metal_fix.odb $(FRAME_GOOD)/synth/synth.v $(FRAME_GOOD)/rtl/out_unit.sv
	$(MAKE) --no-print-directory equivalence CHECKS=$(CHECKS)/level_a1 LAST_DATABASE=$(LEVEL_A1)/7_1_metal_fix.odb \
	  SYNTH_NETLIST=$(FRAME_GOOD)/synth/synth.v STAGES=$(FRAME_GOOD)/synth/stages RTL="$(FRAME_GOOD_RTL)"
equivalence-b1: $(LEVEL_A1)/7_1_metal_fix.odb $(LEVEL_B1)/7_1_metal_fix.odb
	$(MAKE) --no-print-directory equivalence-b REVISION_B_CHECKS=$(CHECKS)/level_b1 \
	  EQUIVALENCE_B_A=$(LEVEL_A1)/7_1_metal_fix.odb EQUIVALENCE_B_B=$(LEVEL_B1)/7_1_metal_fix.odb
scan-flush-a1: $(LEVEL_A1)/7_1_metal_fix.odb
	$(MAKE) --no-print-directory scan-flush CHECKS=$(CHECKS)/level_a1 LAST_DATABASE=$(LEVEL_A1)/7_1_metal_fix.odb
scan-flush-b1: $(LEVEL_B1)/7_1_metal_fix.odb
	$(MAKE) --no-print-directory scan-flush CHECKS=$(CHECKS)/level_b1 LAST_DATABASE=$(LEVEL_B1)/7_1_metal_fix.odb

# Release 1.0's layouts, rebuilt from this checkout, against the SHA-256
# sums of the DEFs of release 1.0 (commit 2c15f9c), from which both levels
# start
RELEASE_1_0_A_SHA256 ?= 95dad433eb1a751d85704a01b74bfeb055d958a64f321b2ddb1425df1a4f50ba
RELEASE_1_0_B_SHA256 ?= 3a936d4960d08763ce25f91833812414a88074d25e9c959d729447f4c115a37a
.PHONY: checksums-1-0 hold-area-b1
checksums-1-0: $(BUILD)/5_4_eco.odb $(REVISION_B_FINAL).odb
	printf '%s  %s\n' $(RELEASE_1_0_A_SHA256) $(BUILD)/5_4_eco.def $(RELEASE_1_0_B_SHA256) $(REVISION_B_FINAL).def | sha256sum -c

# revision B's hold cells against revision A's, between the two levels
hold-area-b1: $(LEVEL_A1)/7_1_metal_fix.odb $(LEVEL_B1)/7_1_metal_fix.odb
	python3 eco/hold_area.py $(LEVEL_A1)/7_1_metal_fix.def $(LEVEL_B1)/7_1_metal_fix.def
