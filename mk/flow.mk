# Physical flow through placement, on Yosys and OpenROAD
#
# Each stage has a key file with the checksums of its inputs and the tool
# versions. The key is rewritten only when its content changes, so a stage
# reruns when an input's content changes and never for a newer date alone.

FLOW_DIR := $(BUILD)/flow
export FLOW_BUILD := $(FLOW_DIR)
FLOW_TOP := pds_slice
FLOW_SCRIPTS := flow/pds_slice

# The stages key on the library files that they use. The picture and
# congestion procedures serve reports only.
FLOW_LIB := $(addprefix flow/lib/,netlist.tcl padding.tcl pins.tcl stage.tcl)
FLOW_SETUP := $(FLOW_SCRIPTS)/setup.tcl $(FLOW_LIB)
FLOW_SDC := constraints/pds_slice.func.sdc
OPENROAD ?= openroad
YOSYS ?= yosys

# RTL: design.json's list, or every file in rtl/ with the package first
FLOW_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null \
	|| echo rtl/pds_pkg.sv $(filter-out rtl/pds_pkg.sv,$(sort $(wildcard rtl/*.sv))))
export FLOW_RTL

# key: checksums of the files given, and the tool versions
define flow_key
	@mkdir -p $(@D)
	@{ sha256sum $(1) && $(YOSYS) -V && $(OPENROAD) -version $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run: a tool on a stage script, its log kept beside the stage's database
define flow_run
	@mkdir -p $(@D)
	@echo "flow: $(1) ($(@D)/$(1).log)"
	@start=$$(date +%s); \
	if $(2) > $(@D)/$(1).log 2>&1; then \
		echo "flow: $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -n 30 $(@D)/$(1).log; rm -f $@; echo "flow: $(1) failed"; exit 1; \
	fi
endef

# Synthesis keys on its own settings only, so that a floorplan setting
# does not send the design through synthesis again
FLOW_SYNTH_SETTINGS := design flavors macro_masters slow_libs synth_period_ps dont_use flop_lib \
	tie_high tie_low synth_buffer

$(FLOW_DIR)/synth/key: FORCE
	$(call flow_key,$(FLOW_RTL) $(FLOW_SCRIPTS)/synth.tcl scripts/register_names.py,&& echo 'source $(FLOW_SCRIPTS)/setup.tcl; \
		foreach name {$(FLOW_SYNTH_SETTINGS)} {puts "$$name [set $$name]"}' | tclsh)

$(FLOW_DIR)/synth/$(FLOW_TOP).v: $(FLOW_DIR)/synth/key
	$(call flow_run,synth,$(YOSYS) -c $(FLOW_SCRIPTS)/synth.tcl)

$(FLOW_DIR)/floorplan/key: $(FLOW_DIR)/synth/$(FLOW_TOP).v FORCE
	$(call flow_key,$< $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/scan.tcl $(FLOW_SETUP))

$(FLOW_DIR)/floorplan/$(FLOW_TOP).odb: $(FLOW_DIR)/floorplan/key
	$(call flow_run,floorplan,$(OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/floorplan.tcl)

$(FLOW_DIR)/pdn/key: $(FLOW_DIR)/floorplan/$(FLOW_TOP).odb FORCE
	$(call flow_key,$< $(FLOW_SCRIPTS)/pdn.tcl $(FLOW_SETUP))

$(FLOW_DIR)/pdn/$(FLOW_TOP).odb: $(FLOW_DIR)/pdn/key
	$(call flow_run,pdn,$(OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/pdn.tcl)

# CI places without timing to stay near its time budget
FLOW_PLACE_TIMING ?= 1
export FLOW_PLACE_TIMING

$(FLOW_DIR)/place/key: $(FLOW_DIR)/pdn/$(FLOW_TOP).odb FORCE
	$(call flow_key,$< $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/scan.tcl $(FLOW_SDC) $(FLOW_SETUP),&& echo timing $(FLOW_PLACE_TIMING))

$(FLOW_DIR)/place/$(FLOW_TOP).odb: $(FLOW_DIR)/place/key
	$(call flow_run,place,$(OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/place.tcl)

# Layout picture of the placed database
$(FLOW_DIR)/place/$(FLOW_TOP).png: $(FLOW_DIR)/place/$(FLOW_TOP).odb
	@echo 'source flow/lib/picture.tcl; save_layout_picture $< $@; exit' > $(@D)/picture.tcl
	@QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash $(@D)/picture.tcl > $(@D)/picture.log 2>&1
	@test -s $@ || { cat $(@D)/picture.log; echo "flow: no picture"; exit 1; }

# Global-route congestion of the placed database, routes not kept
$(FLOW_DIR)/place/congestion.log: $(FLOW_DIR)/place/$(FLOW_TOP).odb
	@echo 'source $(FLOW_SCRIPTS)/setup.tcl; foreach file [lsort [glob flow/lib/*.tcl]] {source $$file}; \
		report_congestion place' > $(@D)/congestion.tcl
	$(call flow_run,congestion,$(OPENROAD) -no_init -exit $(@D)/congestion.tcl)

# Static IR estimate of the placed database, with the chip's feed points,
# one session for each supply
$(FLOW_DIR)/place/ir_%.rpt: $(FLOW_DIR)/place/$(FLOW_TOP).odb $(FLOW_SCRIPTS)/ir.tcl
	$(call flow_run,ir_$*,IR_NET=$* $(OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/ir.tcl)

synth: $(FLOW_DIR)/synth/$(FLOW_TOP).v
floorplan: $(FLOW_DIR)/floorplan/$(FLOW_TOP).odb
pdn: $(FLOW_DIR)/pdn/$(FLOW_TOP).odb
place: $(FLOW_DIR)/place/$(FLOW_TOP).odb
place-picture: $(FLOW_DIR)/place/$(FLOW_TOP).png
place-congestion: $(FLOW_DIR)/place/congestion.log
place-ir: $(FLOW_DIR)/place/ir_VDD.rpt $(FLOW_DIR)/place/ir_VSS.rpt

# Own checks on the placed database and the flow's settings
FLOW_CHECKS := floorplan slvt padding reserved_tracks

checks-place: $(FLOW_DIR)/place/$(FLOW_TOP).odb
	@failed=0; \
	for check in $(FLOW_CHECKS); do \
		timeout 600 $(OPENROAD) -no_init -no_splash -exit scripts/checks/$$check.tcl \
			> $(FLOW_DIR)/place/check_$$check.log 2>&1; \
		code=$$?; \
		grep -E '^(PASS|FAIL)' $(FLOW_DIR)/place/check_$$check.log \
			|| echo "FAIL $$check: no verdict (exit $$code, $(FLOW_DIR)/place/check_$$check.log)"; \
		if [ $$code -ne 0 ] || ! grep -q '^PASS' $(FLOW_DIR)/place/check_$$check.log \
			|| grep -q '^FAIL' $(FLOW_DIR)/place/check_$$check.log; then failed=1; fi; \
	done; \
	exit $$failed

flow-ci:
	@$(MAKE) --no-print-directory place checks-place FLOW_PLACE_TIMING=0

FORCE:

.PHONY: synth floorplan pdn place place-picture place-congestion place-ir checks-place flow-ci FORCE
