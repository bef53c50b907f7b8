# Gate-level simulations in Icarus, included by the top Makefile

SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SIM_WORK ?= $(SIM_ROOT)/build/sim
SIM_RESULTS ?= $(SIM_ROOT)/build/flow/results/asap7/ulm/base
SIM_KIT ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS := $(SIM_WORK)/cells.v

# The scan check writes the netlist of SCAN_ODB unless SCAN_NETLIST names one.
SCAN_ODB ?= $(SIM_RESULTS)/6_final.odb
SCAN_NETLIST ?=
SCAN_SIM_NETLIST = $(or $(SCAN_NETLIST),$(SIM_WORK)/scan/ulm.v)

# Icarus cannot parse the RTL, so the reset check runs on the synthesized netlist.
XRESET_NETLIST ?= $(SIM_RESULTS)/1_2_yosys.v

.PHONY: sim-cells scan-netlist scan-sim scan-sim-fails xreset-sim xreset-sim-fails

sim-cells:
	@test -d "$(SIM_KIT)" || { echo "sim: no cell models at $(SIM_KIT)"; exit 1; }
	@mkdir -p $(SIM_WORK)
	$(SIM_ROOT)/scripts/sim_cells.sh $(SIM_KIT) $(SIM_ROOT)/tb/ulm_icg_model.v $(SIM_CELLS)

scan-netlist:
ifeq ($(SCAN_NETLIST),)
	@test -f "$(SCAN_ODB)" || { echo "scan-sim: no database at $(SCAN_ODB)"; exit 1; }
	@mkdir -p $(SIM_WORK)/scan
	rm -f $(SIM_WORK)/scan/ulm.v
	env ULM_NETLIST_ODB=$(SCAN_ODB) ULM_NETLIST_OUT=$(SIM_WORK)/scan/ulm.v \
	  openroad -exit -no_init $(SIM_ROOT)/scripts/write_netlist.tcl > $(SIM_WORK)/scan/netlist.log 2>&1 \
	  || { cat $(SIM_WORK)/scan/netlist.log; exit 1; }
	@test -s $(SIM_WORK)/scan/ulm.v || { echo "scan-sim: no netlist written from $(SCAN_ODB)"; exit 1; }
else
	@test -f "$(SCAN_NETLIST)" || { echo "scan-sim: no netlist at $(SCAN_NETLIST)"; exit 1; }
endif

scan-sim: sim-cells scan-netlist
	$(SIM_ROOT)/scripts/scan_sim.sh $(SCAN_SIM_NETLIST) $(SIM_CELLS) $(SIM_WORK)/scan

# The check must fail on a netlist in which chain 0 runs into chain 1.
scan-sim-fails: sim-cells scan-netlist
	@mkdir -p $(SIM_WORK)/scan_bad
	python3 $(SIM_ROOT)/scripts/check_scan.py break $(SCAN_SIM_NETLIST) $(SIM_WORK)/scan_bad/ulm.v --chain 0
	@if $(SIM_ROOT)/scripts/scan_sim.sh $(SIM_WORK)/scan_bad/ulm.v $(SIM_CELLS) $(SIM_WORK)/scan_bad \
	    > $(SIM_WORK)/scan_bad.log 2>&1; then \
	  echo "scan-sim passed a netlist with chain 0 broken"; exit 1; \
	fi
	@grep -E '^ +0 .*FAIL .*starts at scan_in\[1\].*no single delay of scan_in\[0\] matches' $(SIM_WORK)/scan_bad.log \
	  && grep -E '^flops: .*, [1-9][0-9]* on no chain' $(SIM_WORK)/scan_bad.log \
	  && grep -E '^scan-sim: .* FAIL$$' $(SIM_WORK)/scan_bad.log \
	  || { echo "scan-sim failed on the broken netlist for another reason, see $(SIM_WORK)/scan_bad.log"; exit 1; }

xreset-sim: sim-cells
	$(SIM_ROOT)/scripts/xreset_sim.sh $(XRESET_NETLIST) $(SIM_CELLS) $(SIM_WORK)/xreset

# The check must fail on a netlist whose tag valid bits hold their value in reset.
xreset-sim-fails: sim-cells
	@test -f "$(XRESET_NETLIST)" || { echo "xreset-sim: no netlist at $(XRESET_NETLIST)"; exit 1; }
	@mkdir -p $(SIM_WORK)/xreset_bad
	python3 $(SIM_ROOT)/scripts/tag_flops.py break $(XRESET_NETLIST) $(SIM_WORK)/xreset_bad/ulm.v
	@if $(SIM_ROOT)/scripts/xreset_sim.sh $(SIM_WORK)/xreset_bad/ulm.v $(SIM_CELLS) $(SIM_WORK)/xreset_bad \
	    > $(SIM_WORK)/xreset_bad.log 2>&1; then \
	  echo "xreset-sim passed tag valid bits without reset"; exit 1; \
	fi
	@grep -E '^FAIL mid-traffic, last cycle of reset, cycle [0-9]+: tag valid bits' $(SIM_WORK)/xreset_bad.log \
	  && grep -E '^xreset-sim: .* FAIL$$' $(SIM_WORK)/xreset_bad.log \
	  || { echo "xreset-sim failed on the broken netlist for another reason, see $(SIM_WORK)/xreset_bad.log"; exit 1; }
