# Release 1.1, frame-good flag: hand-off views of levels a1 and b1 from
# their metal-fix databases, their read-back checks, and their comparison
# with release 1.0's views. Level a1 takes revision A's constraints and b1
# revision B's, as the 1.0 rules do. The checks and the comparison read the
# views as they stand and never start the flow.

VIEWS_1_1_CHECKS = $(CHECKS)/release_1_1
LEVEL_VIEW_CORNERS = slow typ fast

.PHONY: views-a1 views-b1 check-lef-a1 check-lef-b1 check-liberty-a1 check-liberty-b1 \
  check-netlist-a1 check-netlist-b1 check-spef-a1 check-spef-b1 check-views-1-1 \
  compare-views-a1 compare-views-b1 compare-views-1-1 test-compare-views-1-1

views-a1: $(LEVEL_A1)/rs_frame_dec.gds $(foreach corner,$(LEVEL_VIEW_CORNERS),$(LEVEL_A1)/views/rs_frame_dec_$(corner).lib)
views-b1: $(LEVEL_B1)/rs_frame_dec.gds $(foreach corner,$(LEVEL_VIEW_CORNERS),$(LEVEL_B1)/views/rs_frame_dec_$(corner).lib)

# Abstract, netlist, parasitics and constraints, then Liberty one corner a
# session: $(call level_views,LEVEL_FOLDER,CONSTRAINT_FOLDER,CONSTRAINT_FILES)
define level_views
$(1)/views/rs_frame_dec_func.sdc: $(1)/7_1_metal_fix.odb flow/abstract.tcl flow/parasitics.tcl $(3)
	mkdir -p $$(@D)
	DATABASE=$(1)/7_1_metal_fix.odb CONSTRAINTS=$(2) BUILD=$(1) $$(LAYOUT) flow/abstract.tcl > $$(@D)/abstract.log 2>&1 \
	  || { tail -20 $$(@D)/abstract.log; exit 1; }
$(1)/views/rs_frame_dec_%.lib: $(1)/views/rs_frame_dec_func.sdc flow/timing_model.tcl
	DATABASE=$(1)/7_1_metal_fix.odb CORNER=$$* BUILD=$(1) $$(LAYOUT) flow/timing_model.tcl > $$(@D)/timing_model_$$*.log 2>&1 \
	  || { tail -20 $$(@D)/timing_model_$$*.log; exit 1; }
endef
$(eval $(call level_views,$(LEVEL_A1),constraints,$(CONSTRAINTS)))
$(eval $(call level_views,$(LEVEL_B1),eco/constraints,$(CONSTRAINTS) $(REVISION_B_CONSTRAINTS)))

# Read-back checks of one level with the 1.0 check scripts:
# $(call level_checks,LEVEL,LEVEL_FOLDER)
define level_checks
check-lef-$(1):
	$$(PYTHON) tests/views/check_lef.py $(2)/views/rs_frame_dec.lef $(2)/7_1_metal_fix.def $$(VIEW_NOTES)
check-spef-$(1):
	$$(PYTHON) tests/views/check_spef.py $(2)/views/rs_frame_dec.v $$(foreach corner,$$(VIEW_CORNERS),$(2)/views/rs_frame_dec_$$(corner).spef)
check-liberty-$(1):
	$$(call check_liberty,$(2)/views,$(2)/7_1_metal_fix.odb,$$(VIEW_LIB_NET_WORK)/liberty_$(1))
check-netlist-$(1):
	$$(call check_netlist,$(2)/views,$(2)/7_1_metal_fix.def,$$(VIEW_LIB_NET_WORK)/netlist_$(1))
endef
$(eval $(call level_checks,a1,$(LEVEL_A1)))
$(eval $(call level_checks,b1,$(LEVEL_B1)))

check-views-1-1: check-lef-a1 check-spef-a1 check-liberty-a1 check-netlist-a1 \
  check-lef-b1 check-spef-b1 check-liberty-b1 check-netlist-b1

# One comparison with its report: $(call compare_run,KIND,RELEASE_1_0,RELEASE_1_1,REPORT)
compare_run = $(PYTHON) eco/compare_views.py $(1) $(2) $(3) > $(4) 2>&1; result=$$?; cat $(4); \
  if [ $$result -ne 0 ]; then status=1; fi;

# A level against release 1.0: the LEF; then at each corner the clock
# insertion delay, one session a corner as make insertion-delay runs it for
# 1.0 (with constraints/func.sdc at both revisions), and every Liberty table.
# Every step runs, and status is 1 if any failed.
# $(call compare_level,LEVEL,LEVEL_FOLDER,RELEASE_1_0_VIEWS,RELEASE_1_0_REVISION)
define compare_level
mkdir -p $(VIEWS_1_1_CHECKS); \
$(call compare_run,lef,$(3)/rs_frame_dec.lef,$(2)/views/rs_frame_dec.lef,$(VIEWS_1_1_CHECKS)/compare_$(1)_lef.txt) \
for corner in $(LEVEL_VIEW_CORNERS); do \
  report=$(VIEWS_1_1_CHECKS)/insertion_delay_$(1)_$$corner.txt; \
  rm -f $$report; \
  CORNER=$$corner VIEWS=$(2)/views DATABASE=$(2)/7_1_metal_fix.odb REPORT=$$report \
    $(LAYOUT) flow/insertion_delay.tcl > $(VIEWS_1_1_CHECKS)/insertion_delay_$(1)_$$corner.log 2>&1 \
    || { echo "FAIL: insertion delay session of $(1) at $$corner, see $(VIEWS_1_1_CHECKS)/insertion_delay_$(1)_$$corner.log"; \
         tail -5 $(VIEWS_1_1_CHECKS)/insertion_delay_$(1)_$$corner.log; }; \
  $(call compare_run,insertion,$(CHECKS)/insertion_delay_$(4)_$$corner.txt,$$report,$(VIEWS_1_1_CHECKS)/compare_$(1)_insertion_$$corner.txt) \
  $(call compare_run,liberty,$(3)/rs_frame_dec_$$corner.lib,$(2)/views/rs_frame_dec_$$corner.lib,$(VIEWS_1_1_CHECKS)/compare_$(1)_liberty_$$corner.txt) \
done;
endef

compare-views-a1:
	@status=0; $(call compare_level,a1,$(LEVEL_A1),$(BUILD)/views,a) exit $$status
compare-views-b1:
	@status=0; $(call compare_level,b1,$(LEVEL_B1),$(REVISION_B)/views,b) exit $$status
compare-views-1-1:
	@status=0; $(call compare_level,a1,$(LEVEL_A1),$(BUILD)/views,a) \
	  $(call compare_level,b1,$(LEVEL_B1),$(REVISION_B)/views,b) exit $$status

# damaged copies of level a1's views and of 1.0's insertion delay report
# must fail the comparison, and undamaged ones pass
test-compare-views-1-1:
	PYTHON=$(PYTHON) LIBERTY=$(LEVEL_A1)/views/rs_frame_dec_slow.lib LEF=$(LEVEL_A1)/views/rs_frame_dec.lef \
	  INSERTION=$(CHECKS)/insertion_delay_a_slow.txt WORK=$(VIEWS_1_1_CHECKS)/test tests/views/test_compare_views.sh
