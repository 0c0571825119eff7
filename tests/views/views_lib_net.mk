# Read-back checks of the Liberty views and of the netlist with its SDC, both revisions.
# They read the views as they stand and never start the flow. Each corner
# and side, and each mode, runs in its own layout session; every one runs,
# and the target fails if any of them failed.

BUILD ?= build/flow
PYTHON ?= python3
VIEW_LIB_CORNERS = slow typ fast
VIEW_LIB_MODES = func shift_bcast shift_serial
VIEW_LIB_NET_WORK ?= build/checks/views

.PHONY: check-liberty check-liberty-b check-netlist check-netlist-b test-view-checks-lib-net

# one session: $(call view_session,LOG,ENVIRONMENT,SCRIPT)
view_session = $(2) $(LAYOUT) $(3) > $(1) 2>&1; result=$$?; \
  grep -e '^views:' -e '^FAIL' $(1) | head -40; \
  if [ $$result -ne 0 ]; then \
    grep -q '^views:' $(1) || { echo "views: $(3) FAIL: session ended with $$result, see $(1)"; tail -5 $(1); }; \
    status=1; \
  fi;

# $(call check_liberty,VIEWS,DATABASE,WORK)
define check_liberty
rm -rf $(3)
mkdir -p $(3)
@status=0; \
for corner in $(VIEW_LIB_CORNERS); do \
  for side in flat model compare; do \
    $(call view_session,$(3)/liberty_$${corner}_$$side.log,VIEWS=$(1) DATABASE=$(2) CORNER=$$corner SIDE=$$side WORK=$(3),tests/views/check_liberty.tcl) \
  done; \
done; \
exit $$status
endef

# $(call check_netlist,VIEWS,DEF,WORK)
define check_netlist
rm -rf $(3)
mkdir -p $(3)
@status=0; \
for mode in $(VIEW_LIB_MODES); do \
  $(call view_session,$(3)/sdc_$$mode.log,VIEWS=$(1) MODE=$$mode,tests/views/check_netlist_sdc.tcl) \
done; \
$(call view_session,$(3)/netlist.log,PYTHON=$(PYTHON) VIEWS=$(1) MODE=netlist DEF=$(2) WORK=$(3),tests/views/check_netlist_sdc.tcl) \
exit $$status
endef

check-liberty:
	$(call check_liberty,$(BUILD)/views,$(BUILD)/5_4_eco.odb,$(VIEW_LIB_NET_WORK)/liberty)

check-liberty-b:
	$(call check_liberty,$(BUILD)/revision_b/views,$(BUILD)/revision_b/6_5_eco.odb,$(VIEW_LIB_NET_WORK)/liberty_b)

check-netlist:
	$(call check_netlist,$(BUILD)/views,$(BUILD)/5_4_eco.def,$(VIEW_LIB_NET_WORK)/netlist)

check-netlist-b:
	$(call check_netlist,$(BUILD)/revision_b/views,$(BUILD)/revision_b/6_5_eco.def,$(VIEW_LIB_NET_WORK)/netlist_b)

# damaged copies of revision A's views must fail, the views themselves pass
test-view-checks-lib-net:
	PYTHON=$(PYTHON) LAYOUT="$(LAYOUT)" VIEWS=$(BUILD)/views DATABASE=$(BUILD)/5_4_eco.odb DEF=$(BUILD)/5_4_eco.def \
	  tests/views/test_lib_net.sh
