# Read-back checks of the LEF abstract and the SPEF corners of both revisions.
# They read the views as they stand and never start the flow.

BUILD ?= build/flow
PYTHON ?= python3
VIEW_NOTES ?= doc/integration.rst
VIEW_CORNERS = slow typ fast

.PHONY: check-lef check-lef-b check-spef check-spef-b test-view-checks-lef-spef

check-lef:
	$(PYTHON) tests/views/check_lef.py $(BUILD)/views/rs_frame_dec.lef $(BUILD)/5_4_eco.def $(VIEW_NOTES)

check-lef-b:
	$(PYTHON) tests/views/check_lef.py $(BUILD)/revision_b/views/rs_frame_dec.lef $(BUILD)/revision_b/6_5_eco.def $(VIEW_NOTES)

check-spef:
	$(PYTHON) tests/views/check_spef.py $(BUILD)/views/rs_frame_dec.v $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/rs_frame_dec_$(corner).spef)

check-spef-b:
	$(PYTHON) tests/views/check_spef.py $(BUILD)/revision_b/views/rs_frame_dec.v $(foreach corner,$(VIEW_CORNERS),$(BUILD)/revision_b/views/rs_frame_dec_$(corner).spef)

# damaged copies of revision A's views must fail, the views themselves pass
test-view-checks-lef-spef:
	PYTHON=$(PYTHON) VIEWS=$(BUILD)/views DEF=$(BUILD)/5_4_eco.def NOTES=$(VIEW_NOTES) tests/views/test_lef_spef.sh
