# FOUR-STATE SIMULATION OF THE NETLISTS
# The lane's netlist runs inside the RTL top, then inside the top's netlist, where mpa_lane
# is a black box. The synthesized netlists are checked, and then the final ones.
FOUR_STATE_LANE_NETLIST ?= $(LANE_RESULTS)/1_2_yosys.v
FOUR_STATE_TOP_NETLIST ?= $(TOP_RESULTS)/1_2_yosys.v
FOUR_STATE_NETLIST_OUT = $(CHECKS_OUT)/four_state_netlist

.PHONY: check-four-state-netlist check-four-state-netlist-lane check-four-state-netlist-top check-four-state-final
checks-a: check-four-state-netlist check-four-state-final
check-four-state-netlist: check-four-state-netlist-lane check-four-state-netlist-top

check-four-state-final:
	$(MAKE) check-four-state-netlist FOUR_STATE_LANE_NETLIST=$(LANE_FINAL)/6_final.v \
	  FOUR_STATE_TOP_NETLIST=$(TOP_FINAL)/6_final.v FOUR_STATE_NETLIST_OUT=$(CHECKS_OUT)/four_state_final

check-four-state-netlist-lane:
	$(PYTHON) scripts/four_state.py --lane-netlist $(FOUR_STATE_LANE_NETLIST) \
	  --out $(FOUR_STATE_NETLIST_OUT)/lane --timeout 3600

check-four-state-netlist-top:
	$(PYTHON) scripts/four_state.py --lane-netlist $(FOUR_STATE_LANE_NETLIST) --top-netlist $(FOUR_STATE_TOP_NETLIST) \
	  --out $(FOUR_STATE_NETLIST_OUT)/top --timeout 3600
