# Checks of the layout that sign-off does not make

CHECKS = build/checks
LAST_DATABASE := $(lastword $(sort $(wildcard $(BUILD)/[3-9]_*.odb)))
SLOW_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: scan-flush check-targets equivalence clock-report timing-compare

# Netlist of the last layout stage. The checks take the layout as it
# stands, so they never start the flow.
$(CHECKS)/netlist.v: FORCE
	@test -n "$(LAST_DATABASE)" || { echo "no placed database under $(BUILD)"; exit 1; }
	mkdir -p $(@D)
	DATABASE=$(LAST_DATABASE) NETLIST=$@ $(call layout,flow/write_netlist.tcl,$(CHECKS)/netlist.log)

$(CHECKS)/cells.v: $(SLOW_CELLS)
	mkdir -p $(@D)
	$(call cell_models,$<,$@) > $(CHECKS)/cells.log 2>&1 || { cat $(CHECKS)/cells.log; exit 1; }

scan-flush: $(CHECKS)/netlist.v $(CHECKS)/cells.v
	NETLIST=$(CHECKS)/netlist.v CELL_MODELS=$(CHECKS)/cells.v WORK=$(CHECKS)/scan \
	  NETLIST_SIMULATOR='$(NETLIST_SIMULATOR)' tests/scan/run_scan_flush.sh > $(CHECKS)/scan_flush.log 2>&1; \
	  status=$$?; cat $(CHECKS)/scan_flush.log; exit $$status

# Floorplan, spare-cell and scan targets of a placed or routed design. A
# level with a metal fix names its list of the spares that the fix uses,
# which the check holds the DEF's spare connections to; with no list every
# spare must be unused. On a routed DEF the fillers are left out of the
# utilisation and the row fill, and the fence boxes come from
# $(BUILD)/reports/fences.txt.
# $(call targets,DATABASE,SPARES_USED,FOLDER)
targets = test -f "$(1)" || { echo "no database $(1)"; exit 1; }; \
  mkdir -p $(3); \
  CHECKS=$(3) DATABASE=$(1) SPARES_USED=$(2) BUILD=$(BUILD) $(LAYOUT) flow/check_targets.tcl > $(3)/targets.log 2>&1; \
  status=$$?; grep -e '^targets:' -e '^TARGETS' -e '^Error' $(3)/targets.log; exit $$status

TARGETS_DATABASE ?= $(BUILD)/3_2_place.odb
check-targets:
	@$(call targets,$(TARGETS_DATABASE),,$(CHECKS))

# release 1.1's levels, each with its metal fix's list
.PHONY: check-targets-a1 check-targets-b1 test-check-targets
check-targets-a1:
	@$(call targets,$(LEVEL_A1)/7_1_metal_fix.def,$(LEVEL_A1)/reports/spares_used.tsv,$(CHECKS)/targets_a1)

check-targets-b1:
	@$(call targets,$(LEVEL_B1)/7_1_metal_fix.def,$(LEVEL_B1)/reports/spares_used.tsv,$(CHECKS)/targets_b1)

# Damaged copies of level a1's spare list and DEF, made in the folder
# below, must fail the line of their damage (spare lines, utilisation and
# row fill with counted fillers, row fill with no fences file, scan trace
# behind a delay cell and without a lockup latch), and the level itself
# pass every line (tests/spares/test_check_targets.sh).
test-check-targets:
	DEF=$(LEVEL_A1)/7_1_metal_fix.def LIST=$(LEVEL_A1)/reports/spares_used.tsv BUILD=$(BUILD) \
	  LAYOUT='$(LAYOUT)' WORK=$(CHECKS)/test_check_targets tests/spares/test_check_targets.sh

# Equivalence of the last layout netlist to the RTL in functional mode, in
# two proofs: the synthesized netlist against the RTL, guided by synthesis's
# stages, then the layout netlist against the synthesized one register by
# register. The checker takes no path through a symbolic link, so it runs in
# the real folder with its inputs in in/. The scan outputs leave every copy,
# and the layout copy has its scan data pins tied low, which changes nothing
# while scan_en is held low.
SRAM_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
EQUIVALENCE_LIBERTY = $(SLOW_CELLS) \
  $(SRAM_LIBERTY)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_LIBERTY)/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
SYNTH_NETLIST ?= $(BUILD)/synth/synth.v
STAGES ?= $(BUILD)/synth/stages
EQUIVALENCE_DIR = $(CHECKS)/equivalence
without_scan_out = perl -0pe 's/,\s*scan_out\s*\)\s*;/);/; s/^(\s*)output\s*\[3:0\]\s*scan_out;/$$1wire [3:0] scan_out;/m' $(1) > $(2) && \
  ! grep -qE '^\s*output\s.*scan_out' $(2)
equivalence: $(CHECKS)/netlist.v
	@test -f $(SYNTH_NETLIST) -a -d $(STAGES) || { echo "no synthesized netlist $(SYNTH_NETLIST) with stages $(STAGES)"; exit 1; }
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	cp $(EQUIVALENCE_LIBERTY) $(EQUIVALENCE_DIR)/in/
	cp -rl $(STAGES) $(EQUIVALENCE_DIR)/in/stages
	$(call reference,$(TOP),$(EQUIVALENCE_LIBERTY),scan_out,$(EQUIVALENCE_DIR)/in/ref.v,$(RTL)) > $(EQUIVALENCE_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	$(call without_scan_out,$(SYNTH_NETLIST),$(EQUIVALENCE_DIR)/in/synth.v)
	$(call without_scan_out,$(CHECKS)/netlist.v,$(EQUIVALENCE_DIR)/scan.v)
	perl -pe 's/\.SCD\([^()]*\)/.SCD(1\x27b0)/g' $(EQUIVALENCE_DIR)/scan.v > $(EQUIVALENCE_DIR)/in/net.v
	test $$(grep -c '\.SCD(' $(EQUIVALENCE_DIR)/scan.v) -eq $$(grep -c "\.SCD(1'b0)" $(EQUIVALENCE_DIR)/in/net.v)
	cd $$(realpath $(EQUIVALENCE_DIR)) && $(EQUIVALENCE) $(CURDIR)/$(EQUIVALENCE_JOB) > rtl_run.log 2>&1; \
	  status=$$?; grep Verdict rtl_run.log || tail -3 rtl_run.log; exit $$status
	cd $$(realpath $(EQUIVALENCE_DIR)) && $(EQUIVALENCE) $(CURDIR)/$(EQUIVALENCE_LAYOUT_JOB) > layout_run.log 2>&1; \
	  status=$$?; grep Verdict layout_run.log || tail -3 layout_run.log; exit $$status

# Clock trees of the last stage from the clock tree on. SRAM_LEAD and
# SRAM_SLEW in the environment change the SRAM clock bounds.
CLOCK_DATABASE ?= $(lastword $(sort $(wildcard $(BUILD)/[4-9]_*.odb)))
clock-report:
	@test -f "$(CLOCK_DATABASE)" || { echo "no clock-tree database under $(BUILD)"; exit 1; }
	mkdir -p $(CHECKS)
	REPORT=$(CHECKS)/clock_report.txt DATABASE=$(CLOCK_DATABASE) $(call layout,flow/clock_report.tcl,$(CHECKS)/clock_report.log)
	cat $(CHECKS)/clock_report.txt

# The flow's own timing of a routed stage (slack table, the ten worst setup
# and hold endpoints of each scene with full clock paths, serial shift
# beside broadcast shift), for comparison with sign-off's; TIMING_ENDPOINTS
# may name a file of further endpoints. It reports and does not judge.
TIMING_STAGE ?= 5_4_eco
timing-compare:
	@test -f "$(BUILD)/$(TIMING_STAGE).odb" || { echo "no database $(BUILD)/$(TIMING_STAGE).odb"; exit 1; }
	mkdir -p $(CHECKS)/timing_compare
	TIMING_INPUT=$(TIMING_STAGE) TIMING_OUT=$(CHECKS)/timing_compare $(call layout,flow/timing_compare.tcl,$(CHECKS)/timing_compare.log)
	cat $(CHECKS)/timing_compare/slack.txt

# Clock insertion delay of each revision at each corner, one corner a
# session, from the hand-off views' parasitics: figures for the chip's
# clock balancing (doc/integration.rst). It reports and does not judge.
.PHONY: insertion-delay
insertion-delay:
	mkdir -p $(CHECKS)
	for corner in slow typ fast; do \
	  CORNER=$$corner VIEWS=$(BUILD)/views DATABASE=$(BUILD)/5_4_eco.odb REPORT=$(CHECKS)/insertion_delay_a_$$corner.txt \
	    $(LAYOUT) flow/insertion_delay.tcl > $(CHECKS)/insertion_delay_a_$$corner.log 2>&1 || { tail -5 $(CHECKS)/insertion_delay_a_$$corner.log; exit 1; }; \
	  CORNER=$$corner VIEWS=$(BUILD)/revision_b/views DATABASE=$(BUILD)/revision_b/6_5_eco.odb REPORT=$(CHECKS)/insertion_delay_b_$$corner.txt \
	    $(LAYOUT) flow/insertion_delay.tcl > $(CHECKS)/insertion_delay_b_$$corner.log 2>&1 || { tail -5 $(CHECKS)/insertion_delay_b_$$corner.log; exit 1; }; \
	done
	cat $(CHECKS)/insertion_delay_[ab]_*.txt
