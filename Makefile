DESIGN := recon_tile
BUILD ?= build/$(DESIGN)
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
THREADS ?= 8
PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
ifndef RTL_FILES
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
FUNC_SDC := constraints/func.sdc

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
export OUT_DIR := $(BUILD)
export THREADS
export FUNC_SDC
export RTL_FILES

FLOW_LIB := flow/recon_tile/setup.tcl $(sort $(wildcard flow/lib/*.tcl))
SYNTH_INPUTS := $(RTL_FILES) flow/synth.tcl $(FLOW_LIB)
FLOORPLAN_INPUTS := flow/recon_tile/floorplan.tcl flow/merge_clock_gates.tcl flow/recon_tile/pdn.tcl $(FUNC_SDC) $(FLOW_LIB)
GPL_INPUTS := flow/recon_tile/gpl.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/layout_image.py $(FUNC_SDC) $(FLOW_LIB)
PLACE_INPUTS := flow/recon_tile/place.tcl flow/reset_feeds.tcl flow/layout_image.py $(FUNC_SDC) $(FLOW_LIB)
CTS_INPUTS := flow/recon_tile/cts.tcl flow/clone_clock_gates.tcl flow/scan_restitch.tcl $(FUNC_SDC) $(FLOW_LIB)
REPAIR_INPUTS := flow/recon_tile/cts_repair.tcl flow/enable_trees.tcl flow/clone_clock_gates.tcl flow/report_units.tcl flow/layout_image.py $(FUNC_SDC) $(FLOW_LIB)
GRT_INPUTS := flow/recon_tile/grt.tcl flow/report_units.tcl $(FUNC_SDC) $(FLOW_LIB)
ROUTE_INPUTS := flow/recon_tile/route.tcl $(FLOW_LIB)
EXTRACT_INPUTS := flow/recon_tile/extract.tcl $(FLOW_LIB)
ECO_INPUTS := flow/recon_tile/eco.tcl $(FUNC_SDC) $(FLOW_LIB)
ECO_ROUTE_INPUTS := flow/recon_tile/eco_route.tcl $(FLOW_LIB)
SWAP_INPUTS := flow/recon_tile/eco_swap.tcl $(FUNC_SDC) $(FLOW_LIB)
FINAL_INPUTS := flow/recon_tile/final.tcl flow/report_units.tcl flow/gds.sh $(FUNC_SDC) $(FLOW_LIB)
VIEWS_INPUTS := flow/recon_tile/views.tcl $(FUNC_SDC) $(FLOW_LIB)
SOURCES_INPUTS := flow/power_sources.tcl
# the Vt ECO starts from the closed database, which joins its stamp by content
VT_INPUTS := eco/vt/vt_swap.tcl flow/gds.sh $(BUILD)/final.odb $(BUILD)/final.spef $(FUNC_SDC) $(FLOW_LIB)
# the delivered database: the Vt ECO's, from which the views, the scan shift and the project's checks are made
DELIVERED := $(BUILD)/vt
# settings that change a stage's result join its stamp
export ROUTE_END_ITER ?=
ROUTE_SETTINGS := $(if $(ROUTE_END_ITER),ROUTE_END_ITER=$(ROUTE_END_ITER))
# the final stage starts from the repaired route with the threshold swaps;
# FINAL_FROM=5_route.odb takes the route as the router left it, 5_eco.odb the repaired route alone
export FINAL_FROM ?= 5_eco_swap.odb
FINAL_SETTINGS := $(if $(filter-out 5_eco_swap.odb,$(FINAL_FROM)),FINAL_FROM=$(FINAL_FROM))

OPENROAD := openroad -exit -no_init -no_splash
# stage name, command, log
STAGE = start=$$(date +%s); echo "$(1)"; $(2) > $(3) 2>&1; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(BUILD)/stage_times.txt; \
	if [ $$status -ne 0 ]; then tail -30 $(3); echo "$(1) failed, see $(3)"; fi; exit $$status

.PHONY: all synth floorplan gpl place cts grt route eco final views vt_eco signoff ci check_floorplan check_layout clock_report region_report power_sources check_power_sources clean FORCE
all: final

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
gpl: $(BUILD)/3_gpl.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_grt.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_eco_swap.odb
final: $(BUILD)/final.gds $(BUILD)/final.png
views: $(BUILD)/views/recon_tile.lef
vt_eco: $(BUILD)/vt/final.gds $(BUILD)/vt/final.spef

# a stage reruns when the content of its inputs changes, never for a date alone
$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D) $(LOGS)
	@sha256sum $($(shell echo $* | tr a-z A-Z)_INPUTS) > $@.new
	@if [ -n "$($(shell echo $* | tr a-z A-Z)_SETTINGS)" ]; then echo "$($(shell echo $* | tr a-z A-Z)_SETTINGS)" >> $@.new; fi
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/1_synth.v: $(STAMPS)/synth.sha256
	@$(call STAGE,synth,yosys -c flow/synth.tcl,$(LOGS)/1_synth.log)

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(STAMPS)/floorplan.sha256
	@$(call STAGE,floorplan,$(OPENROAD) flow/recon_tile/floorplan.tcl,$(LOGS)/2_floorplan.log)

# the drop analysis's feed points lie on the M9 straps that the floorplan's grid gives
$(BUILD)/power_sources.toml: $(BUILD)/2_floorplan.odb $(STAMPS)/sources.sha256
	@$(call STAGE,power sources,env SOURCES_DB=$(BUILD)/2_floorplan.odb SOURCES_FILE=$@ $(OPENROAD) flow/power_sources.tcl,$(LOGS)/2_power_sources.log)

# the sign-off configuration includes a committed copy, which must equal the one just built
power_sources: $(BUILD)/power_sources.toml
	cp $< signoff/power_sources.toml
check_power_sources: $(BUILD)/power_sources.toml
	@cmp $< signoff/power_sources.toml || { echo "signoff/power_sources.toml is stale: run make power_sources"; exit 1; }

$(BUILD)/3_gpl.odb: $(BUILD)/2_floorplan.odb $(STAMPS)/gpl.sha256
	@$(call STAGE,gpl,$(OPENROAD) flow/recon_tile/gpl.tcl,$(LOGS)/3_gpl.log)
	$(PYTHON) flow/layout_image.py $(BUILD)/3_gpl.boxes $(BUILD)/3_gpl.png 1000

$(BUILD)/3_place.odb: $(BUILD)/3_gpl.odb $(STAMPS)/place.sha256
	@$(call STAGE,place,$(OPENROAD) flow/recon_tile/place.tcl,$(LOGS)/3_place.log)
	$(PYTHON) flow/layout_image.py $(BUILD)/3_place.boxes $(BUILD)/3_place.png 1000

$(BUILD)/4_1_tree.odb: $(BUILD)/3_place.odb $(STAMPS)/cts.sha256
	@$(call STAGE,cts,$(OPENROAD) flow/recon_tile/cts.tcl,$(LOGS)/4_1_tree.log)

$(BUILD)/4_cts.odb: $(BUILD)/4_1_tree.odb $(STAMPS)/repair.sha256
	@$(call STAGE,cts repair,$(OPENROAD) flow/recon_tile/cts_repair.tcl,$(LOGS)/4_cts.log)
	$(PYTHON) flow/layout_image.py $(BUILD)/4_cts.boxes $(BUILD)/4_cts.png 1000

$(BUILD)/5_grt.odb: $(BUILD)/4_cts.odb $(STAMPS)/grt.sha256
	@$(call STAGE,grt,$(OPENROAD) flow/recon_tile/grt.tcl,$(LOGS)/5_grt.log)

$(BUILD)/5_route.odb: $(BUILD)/5_grt.odb $(STAMPS)/route.sha256
	@$(call STAGE,route,$(OPENROAD) flow/recon_tile/route.tcl,$(LOGS)/5_route.log)

# the repair after routing works on the route's extracted parasitics, routes the nets that it touched again globally
# and keeps the guides of all; the block is then routed again in detail in a session of its own
$(BUILD)/5_route.spef: $(BUILD)/5_route.odb $(STAMPS)/extract.sha256
	@$(call STAGE,extract,$(OPENROAD) flow/recon_tile/extract.tcl,$(LOGS)/5_extract.log)

$(BUILD)/5_eco_grt.odb: $(BUILD)/5_route.spef $(STAMPS)/eco.sha256
	@$(call STAGE,eco,$(OPENROAD) flow/recon_tile/eco.tcl,$(LOGS)/5_eco.log)

$(BUILD)/5_eco.odb: $(BUILD)/5_eco_grt.odb $(STAMPS)/eco_route.sha256
	@$(call STAGE,eco route,$(OPENROAD) flow/recon_tile/eco_route.tcl,$(LOGS)/5_eco_route.log)

# threshold swaps on the extraction of the repaired route, of clock buffers on early branches and for setup and slew;
# no cell moves and no wire changes
$(BUILD)/5_eco_swap.odb: $(BUILD)/5_eco.odb $(STAMPS)/swap.sha256
	@$(call STAGE,eco extract,env ECO_SWAP_STEP=extract $(OPENROAD) flow/recon_tile/eco_swap.tcl,$(LOGS)/5_eco_extract.log)
	@$(call STAGE,eco skew,env ECO_SWAP_STEP=skew $(OPENROAD) flow/recon_tile/eco_swap.tcl,$(LOGS)/5_eco_skew.log)
	@$(call STAGE,eco swap,env ECO_SWAP_STEP=swap $(OPENROAD) flow/recon_tile/eco_swap.tcl,$(LOGS)/5_eco_swap.log)
	@$(call STAGE,eco apply,env ECO_SWAP_STEP=apply $(OPENROAD) flow/recon_tile/eco_swap.tcl,$(LOGS)/5_eco_apply.log)

$(BUILD)/final.odb: $(BUILD)/$(FINAL_FROM) $(STAMPS)/final.sha256
	@$(call STAGE,final,$(OPENROAD) flow/recon_tile/final.tcl,$(LOGS)/6_final.log)

$(BUILD)/final.gds: $(BUILD)/final.odb
	@$(call STAGE,gds,flow/gds.sh $(BUILD),$(LOGS)/6_gds.log)

# picture of the routed layout (M3, M4 and M7), committed under runs/
$(BUILD)/final.png: $(BUILD)/final.gds flow/gds_image.py
	$(PYTHON) flow/gds_image.py $(BUILD)/final.gds $@ 1000

# hand-off views of the delivered database: abstract, timing models at SS and FF, each corner in a session of its own
$(BUILD)/views/recon_tile.lef: $(DELIVERED)/final.gds $(DELIVERED)/final.spef $(STAMPS)/views.sha256
	@mkdir -p $(BUILD)/views
	@$(call STAGE,views ss,env VIEW_CORNER=ss VIEW_FROM=$(notdir $(DELIVERED)) $(OPENROAD) flow/recon_tile/views.tcl,$(LOGS)/7_views_ss.log)
	@$(call STAGE,views ff,env VIEW_CORNER=ff VIEW_FROM=$(notdir $(DELIVERED)) $(OPENROAD) flow/recon_tile/views.tcl,$(LOGS)/7_views_ff.log)

# leakage recovery on the closed database: cells move to a higher threshold of the same footprint where slack allows;
# the stamp reads the closed database, so that is built first
$(STAMPS)/vt.sha256: $(BUILD)/final.odb
$(BUILD)/vt/final.odb: $(STAMPS)/vt.sha256
	@mkdir -p $(BUILD)/vt
	@$(call STAGE,vt eco,env VT_START_DB=$(BUILD)/final.odb VT_OUT_DB=$@ $(OPENROAD) eco/vt/vt_swap.tcl,$(LOGS)/8_vt_eco.log)

# the hand-off's parasitics, from the ECO's own database
$(BUILD)/vt/final.spef: $(BUILD)/vt/final.odb $(STAMPS)/extract.sha256
	@$(call STAGE,vt extract,env EXTRACT_DB=vt/final.odb $(OPENROAD) flow/recon_tile/extract.tcl,$(LOGS)/8_vt_extract.log)

$(BUILD)/vt/final.gds: $(BUILD)/vt/final.odb
	@$(call STAGE,vt gds,flow/gds.sh $(BUILD)/vt,$(LOGS)/8_vt_gds.log)

# the floorplan and scan targets are held on the globally placed database, which CI reaches
check_floorplan: $(BUILD)/3_gpl.odb
	PLACE_DB=$(BUILD)/3_gpl.odb $(OPENROAD) scripts/check_floorplan.tcl

ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/$(DESIGN).function
	tests/fourstate/run.sh
	tests/fourstate/selftest.sh
	$(MAKE) gpl
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_gpl.odb --out build/signoff/$(DESIGN).early
	$(MAKE) check_floorplan
	scripts/scan_shift.sh --out build/scan_shift $(BUILD)/3_gpl.v
	scripts/scan_shift.sh --selftest --out build/scan_shift_selftest $(BUILD)/3_gpl.v

# every result from the sources, the whole sign-off of the closed database and of the Vt ECO's, each with
# --record, one after the other, since two runs side by side outgrow the machine's memory, then the project's own
# checks on the delivered database; each check runs even when one before it fails, and the target fails at the end
# naming every check that failed
SIGNOFF_JOBS ?= 14
signoff: final views check_power_sources
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) --out build/signoff/$(DESIGN) --record
	signoff run signoff/$(DESIGN)_vt.toml -j $(SIGNOFF_JOBS) --out build/signoff/$(DESIGN)_vt --record
	@failed=; \
	scripts/scan_shift.sh $(DELIVERED)/final.v || failed="$$failed scan_shift"; \
	for check in check_layout clock_report region_report; do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	tests/fourstate/run.sh || failed="$$failed fourstate"; \
	if [ -n "$$failed" ]; then echo "project checks failed:$$failed"; exit 1; fi; \
	echo "project checks passed: scan_shift check_layout clock_report region_report fourstate"

# utilization, outline, pin sides and Vt mix of the delivered database; clock latency and skew at SS and FF
check_layout: $(DELIVERED)/final.odb
	LAYOUT_DB=$(DELIVERED)/final.odb VT_ECO=1 $(OPENROAD) scripts/check_layout.tcl
# placement utilization in 40 um regions, a report for the design review rather than a check
region_report: $(DELIVERED)/final.odb
	REGION_DB=$(DELIVERED)/final.odb $(OPENROAD) scripts/region_utilization.tcl
clock_report: $(DELIVERED)/final.spef
	CLOCK_DB=$(DELIVERED)/final.odb SPEF=$(DELIVERED)/final.spef $(OPENROAD) scripts/clock_report.tcl

clean:
	rm -rf $(BUILD)/1_synth.v $(BUILD)/*.odb $(BUILD)/*.spef $(BUILD)/final.* $(BUILD)/views $(STAMPS)
