# Physical flow from the clock tree to the final views

FLOW_LAYOUT_SETUP := $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/setup_layout.tcl \
	$(FLOW_LIB) flow/lib/corners.tcl flow/lib/guides.tcl flow/lib/reroute.tcl flow/lib/trunks.tcl \
	scripts/checks/padding.tcl

$(FLOW_DIR)/cts/key: $(FLOW_DIR)/place/$(FLOW_TOP).odb FORCE
	$(call flow_key,$< $(FLOW_SCRIPTS)/cts.tcl $(FLOW_SDC) $(FLOW_LAYOUT_SETUP))

$(FLOW_DIR)/cts/$(FLOW_TOP).odb: $(FLOW_DIR)/cts/key
	$(call flow_run,cts,$(OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/cts.tcl)

cts: $(FLOW_DIR)/cts/$(FLOW_TOP).odb

.PHONY: cts

$(FLOW_DIR)/grt/key: $(FLOW_DIR)/cts/$(FLOW_TOP).odb FORCE
	$(call flow_key,$< $(FLOW_SCRIPTS)/grt.tcl $(FLOW_SDC) $(FLOW_LAYOUT_SETUP))

$(FLOW_DIR)/grt/$(FLOW_TOP).odb: $(FLOW_DIR)/grt/key
	$(call flow_run,grt,$(OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/grt.tcl)

$(FLOW_DIR)/route/key: $(FLOW_DIR)/grt/$(FLOW_TOP).odb FORCE
	$(call flow_key,$< $(FLOW_SCRIPTS)/route.tcl $(FLOW_LAYOUT_SETUP))

$(FLOW_DIR)/route/$(FLOW_TOP).odb: $(FLOW_DIR)/route/key
	$(call flow_run,route,$(OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/route.tcl)

# Repair on extracted parasitics and a new detailed route, a stage of its own
# so that a change to it leaves the detailed route alone. The second repair
# stage runs the same sessions on the repair stage's new route, and
# passes it through unchanged when its extraction shows nothing to repair.
# REPAIR_ROUTE selects the route of the repair (flow/pds_slice/repair.tcl):
# full (the default), every signal net routed again; or incremental, only
# the changed nets, the nets with a non-default rule and the nets over new
# or resized cells, with the extraction and a check of the written database
# in sessions of their own. On run 031's layout the incremental route
# stopped on DRT-1231, its retry in the same session kept 3,596 markers and
# the check session stopped on DRT-1231 too; the full route ended with none.
REPAIR_ROUTE ?= full
FLOW_REPAIR := $(FLOW_SCRIPTS)/repair_extract.tcl $(FLOW_SCRIPTS)/repair.tcl $(FLOW_SCRIPTS)/repair_route.tcl \
	$(FLOW_SCRIPTS)/repair_check.tcl scripts/checks/route_markers.py $(FLOW_SDC) $(FLOW_LAYOUT_SETUP)
ifeq ($(filter full incremental,$(REPAIR_ROUTE)),)
$(error REPAIR_ROUTE is $(REPAIR_ROUTE), not full or incremental)
endif

# repair_stage: the sessions of one repair stage (1: stage before, 2: stage)
define repair_stage
$(if $(filter incremental,$(REPAIR_ROUTE)),$(call flow_run,repair_extract,REPAIR_FROM=$(1) REPAIR_STAGE=$(2) $(OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/repair_extract.tcl))
	$(call flow_run,repair,REPAIR_FROM=$(1) REPAIR_STAGE=$(2) REPAIR_ROUTE=$(REPAIR_ROUTE) $(OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/repair.tcl)
	$(call flow_run,repair_route,REPAIR_STAGE=$(2) REPAIR_ROUTE=$(REPAIR_ROUTE) $(OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/repair_route.tcl)
$(if $(filter incremental,$(REPAIR_ROUTE)),$(call repair_check,$(2)))
endef

# repair_check: the incremental route's check of its written database
# (flow/pds_slice/repair_check.tcl), once with each net's own rule and once
# with the default rules, and the sorting of its markers. The
# check is needed only when the stage routed: repair_route.tcl removes
# drc.rpt first and writes it only when it routes, and a stage that passed
# the database on unchanged has no route to check.
define repair_check
	@if [ -f $(@D)/drc.rpt ]; then \
		echo "flow: repair_check ($(@D)/repair_check.log, $(@D)/repair_check_default.log)"; start=$$(date +%s); \
		REPAIR_STAGE=$(1) REPAIR_CHECK_RULE=net $(OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/repair_check.tcl \
			> $(@D)/repair_check.log 2>&1 \
			|| { tail -n 30 $(@D)/repair_check.log; rm -f $@; echo "flow: repair_check failed"; exit 1; }; \
		REPAIR_STAGE=$(1) REPAIR_CHECK_RULE=default $(OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/repair_check.tcl \
			> $(@D)/repair_check_default.log 2>&1 \
			|| { tail -n 30 $(@D)/repair_check_default.log; rm -f $@; echo "flow: repair_check failed"; exit 1; }; \
		$(PYTHON) scripts/checks/route_markers.py $(@D)/check.def $(@D)/check.rpt \
			--default-report $(@D)/check_default.rpt > $(@D)/route_markers.log 2>&1; \
		status=$$?; cat $(@D)/route_markers.log; \
		if [ $$status -ne 0 ]; then rm -f $@; echo "flow: repair_check failed"; exit 1; fi; \
		echo "flow: repair_check done in $$(( $$(date +%s) - start )) s"; \
	else \
		echo "flow: repair_check: $(@D) passed its database on unchanged"; \
	fi
endef

$(FLOW_DIR)/repair/key: $(FLOW_DIR)/route/$(FLOW_TOP).odb FORCE
	$(call flow_key,$< $(FLOW_REPAIR),&& echo repair_route $(REPAIR_ROUTE))

$(FLOW_DIR)/repair/$(FLOW_TOP).odb: $(FLOW_DIR)/repair/key
	$(call repair_stage,route,repair)

$(FLOW_DIR)/repair2/key: $(FLOW_DIR)/repair/$(FLOW_TOP).odb FORCE
	$(call flow_key,$< $(FLOW_REPAIR),&& echo repair_route $(REPAIR_ROUTE))

$(FLOW_DIR)/repair2/$(FLOW_TOP).odb: $(FLOW_DIR)/repair2/key
	$(call repair_stage,repair,repair2)

# ECO on the second repair stage's routed database (flow/pds_slice/eco.tcl):
# near-critical nets with many loads over a wide box get one buffer per
# group of nearby loads, and repair_route.tcl routes every signal net
# again, as in the repair stages. With no such net, the database passes on
# unchanged.
FLOW_ECO := $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/repair_route.tcl $(FLOW_SDC) $(FLOW_LAYOUT_SETUP)

$(FLOW_DIR)/eco/key: $(FLOW_DIR)/repair2/$(FLOW_TOP).odb FORCE
	$(call flow_key,$< $(FLOW_ECO))

$(FLOW_DIR)/eco/$(FLOW_TOP).odb: $(FLOW_DIR)/eco/key
	$(call flow_run,eco,$(OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/eco.tcl)
	$(call flow_run,eco_route,REPAIR_STAGE=eco REPAIR_ROUTE=full $(OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/repair_route.tcl)

$(FLOW_DIR)/final/key: $(FLOW_DIR)/eco/$(FLOW_TOP).odb FORCE
	$(call flow_key,$< $(FLOW_SCRIPTS)/final.tcl $(FLOW_SDC) $(FLOW_LAYOUT_SETUP))

$(FLOW_DIR)/final/$(FLOW_TOP).odb: $(FLOW_DIR)/final/key
	$(call flow_run,final,$(OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/final.tcl)

$(FLOW_DIR)/final/$(FLOW_TOP).v $(FLOW_DIR)/final/$(FLOW_TOP).def: $(FLOW_DIR)/final/$(FLOW_TOP).odb

# GDS
# The cells stream from the kit's GDS. The fakeram macros have no layout,
# so they stay empty cells (black boxes at sign-off).
FLOW_KIT := $(FLOW_HOME)/platforms/asap7
FLOW_GDS_LEFS := $(FLOW_KIT)/lef/asap7_tech_1x_201209.lef \
	$(foreach tag,L R SL,$(FLOW_KIT)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	$(FLOW_KIT)/lef/fakeram_256x128.lef $(FLOW_KIT)/lef/fakeram7_256x32.lef
FLOW_CELL_GDS := $(foreach tag,L R SL,$(FLOW_KIT)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

$(FLOW_DIR)/final/klayout.lyt: $(FLOW_KIT)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(FLOW_GDS_LEFS) --reference-dir $(@D)

$(FLOW_DIR)/final/$(FLOW_TOP).gds: $(FLOW_DIR)/final/$(FLOW_TOP).def $(FLOW_DIR)/final/klayout.lyt
	@echo "flow: gds ($(@D)/gds.log)"
	@GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(FLOW_TOP) \
		-rd in_def=$< -rd in_files="$(FLOW_CELL_GDS)" -rd seal_file="" -rd layer_map="" \
		-rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt \
		-r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 \
		|| { tail -n 30 $(@D)/gds.log; rm -f $@; echo "flow: gds failed"; exit 1; }
	@test -s $@ || { echo "flow: no gds"; exit 1; }

grt: $(FLOW_DIR)/grt/$(FLOW_TOP).odb
route: $(FLOW_DIR)/route/$(FLOW_TOP).odb
repair: $(FLOW_DIR)/repair/$(FLOW_TOP).odb
repair2: $(FLOW_DIR)/repair2/$(FLOW_TOP).odb
eco: $(FLOW_DIR)/eco/$(FLOW_TOP).odb
final: $(FLOW_DIR)/final/$(FLOW_TOP).odb
gds: $(FLOW_DIR)/final/$(FLOW_TOP).gds

.PHONY: grt route repair repair2 eco final gds

# IR feed points for sign-off, generated by the power-grid stage
POWER_SOURCES := signoff/pds_slice.power.toml
define power_sources_text
	{ echo "# IR feed points: the M9 straps under each bump pad (50 um bump grid, 16 um pads)."; \
	  echo "# Generated by flow/pds_slice/pdn.tcl (make pdn, then make power-sources); do not edit."; \
	  echo "[power]"; cat $(FLOW_DIR)/pdn/power_sources.toml; }
endef

power-sources: $(FLOW_DIR)/pdn/$(FLOW_TOP).odb
	@$(power_sources_text) > $(POWER_SOURCES)

power-sources-check: $(FLOW_DIR)/pdn/$(FLOW_TOP).odb
	@$(power_sources_text) | diff -q - $(POWER_SOURCES) > /dev/null \
		&& echo "PASS power sources: $(POWER_SOURCES) matches the power grid" \
		|| { echo "FAIL power sources: $(POWER_SOURCES) differs from the power grid (make power-sources)"; exit 1; }

.PHONY: power-sources power-sources-check

# Hand-off views: mk/views.mk

# Layout picture of the routed database
$(FLOW_DIR)/final/$(FLOW_TOP).png: $(FLOW_DIR)/final/$(FLOW_TOP).odb
	@echo 'source flow/lib/picture.tcl; save_routed_picture $< $@; exit' > $(@D)/picture.tcl
	@QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash $(@D)/picture.tcl > $(@D)/picture.log 2>&1
	@test -s $@ || { cat $(@D)/picture.log; echo "flow: no picture"; exit 1; }

final-picture: $(FLOW_DIR)/final/$(FLOW_TOP).png

.PHONY: final-picture
