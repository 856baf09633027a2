# Scan shift simulation of a gate-level netlist through every chain

SCAN_DIR ?= $(BUILD)/scan_sim
SCAN_NETLIST ?= $(BUILD)/flow/final/pds_slice.v
SCAN_MODELS := $(sort $(wildcard tb/models/*.v))
SCAN_BENCH := tb/scan/scan_shift_tb.sv
SCAN_SEED ?= 1
SCAN_TIMEOUT ?= 900
OPENROAD ?= openroad

# Cell models from the Liberty files and LEFs that the flow reads. Cells
# with an own model in tb/models are left out.
$(SCAN_DIR)/cells.v: scripts/checks/scan_cells.py flow/pds_slice/setup.tcl $(SCAN_MODELS)
	@mkdir -p $(@D)
	$(PYTHON) scripts/checks/scan_cells.py \
		--liberty $$(echo 'source flow/pds_slice/setup.tcl; puts $$slow_libs' | tclsh) \
		--lef $$(echo 'source flow/pds_slice/setup.tcl; puts $$cell_lefs' | tclsh) \
		--skip $$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $(SCAN_MODELS)) \
		--verilog $@.new --summary $(SCAN_DIR)/cells.json > $(SCAN_DIR)/cells.log 2>&1 \
		|| { cat $(SCAN_DIR)/cells.log; exit 1; }
	@mv $@.new $@

# The log is removed first, so that a run that stops early leaves no old verdict
scan-sim:
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_DIR)/scan_shift.log
	@$(MAKE) --no-print-directory $(SCAN_DIR)/cells.v \
		|| { echo "FAIL scan shift: no cell models ($(SCAN_DIR)/cells.log)" | tee $(SCAN_DIR)/scan_shift.log; exit 1; }
	$(PYTHON) scripts/checks/scan_shift.py --netlist $(SCAN_NETLIST) \
		--cells $(SCAN_DIR)/cells.json --library $(SCAN_DIR)/cells.v --models $(SCAN_MODELS) \
		--bench $(SCAN_BENCH) --work $(SCAN_DIR) --log $(SCAN_DIR)/scan_shift.log \
		--seed $(SCAN_SEED) --timeout $(SCAN_TIMEOUT)

# Netlist of the placed database, to develop against before the final one
scan-netlist:
	@test -f $(BUILD)/flow/place/pds_slice.odb || { echo "no placed database $(BUILD)/flow/place/pds_slice.odb"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@echo 'read_db $(BUILD)/flow/place/pds_slice.odb; write_verilog $(SCAN_DIR)/pds_slice.v' > $(SCAN_DIR)/write_netlist.tcl
	$(OPENROAD) -no_init -exit $(SCAN_DIR)/write_netlist.tcl > $(SCAN_DIR)/write_netlist.log 2>&1 \
		|| { tail -n 20 $(SCAN_DIR)/write_netlist.log; exit 1; }

.PHONY: scan-sim scan-netlist
