# Judgement of the last layout stage of each flow that CI runs, from the
# reports that the stage wrote (flow/judge_layout.py): setup and hold slack
# in every scene, slew, capacitance and fanout violators against the
# level's limits, the detailed router's markers and unrouted signal nets,
# each failing unless signoff/pending lists it as layout/LEVEL/KIND. The
# targets read the stage's reports as they stand and never start the flow.

JUDGE = python3 flow/judge_layout.py

.PHONY: judge-a judge-b judge-a1 judge-b1 judge-layout test-judge-layout

# $(call judge_level,LEVEL,SLACK,ELECTRICAL,DRC,DEF)
judge_level = $(JUDGE) $(1) --slack $(2) --electrical $(3) --drc $(4) --def $(5) --pending signoff/pending

# revision A: the second ECO round
judge-a:
	$(call judge_level,rs_frame_dec,$(BUILD)/reports/5_4_eco_slack.txt,$(BUILD)/reports/5_4_eco_electrical.txt,\
	  $(BUILD)/reports/5_4_eco_drc.rpt,$(BUILD)/5_4_eco.def)

# revision B: the ECO's last round
judge-b:
	$(call judge_level,rs_frame_dec-b,$(REVISION_B)/reports/6_5_eco_slack.txt,$(REVISION_B)/reports/6_5_eco_electrical.txt,\
	  $(REVISION_B)/reports/6_5_eco_drc.rpt,$(REVISION_B_FINAL).def)

# release 1.1: the metal fix of each level, timed by eco/metal_check.tcl
judge-a1:
	$(call judge_level,rs_frame_dec-a1,$(LEVEL_A1)/reports/slack.txt,$(LEVEL_A1)/reports/electrical.txt,\
	  $(LEVEL_A1)/reports/route_drc.rpt,$(LEVEL_A1)/7_1_metal_fix.def)

judge-b1:
	$(call judge_level,rs_frame_dec-b1,$(LEVEL_B1)/reports/slack.txt,$(LEVEL_B1)/reports/electrical.txt,\
	  $(LEVEL_B1)/reports/route_drc.rpt,$(LEVEL_B1)/7_1_metal_fix.def)

judge-layout: judge-a judge-b judge-a1 judge-b1

# Damaged copies of revision A's last-stage reports and DEF must fail the
# judgement of their damage, and the reports themselves pass
# (tests/layout/test_judge_layout.sh).
test-judge-layout:
	LEVEL=rs_frame_dec SLACK=$(BUILD)/reports/5_4_eco_slack.txt ELECTRICAL=$(BUILD)/reports/5_4_eco_electrical.txt \
	  DRC=$(BUILD)/reports/5_4_eco_drc.rpt DEF=$(BUILD)/5_4_eco.def PENDING=signoff/pending \
	  WORK=$(CHECKS)/test_judge_layout tests/layout/test_judge_layout.sh
