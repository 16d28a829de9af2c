# TOP BACK END
# Scan, clock tree and routing continue from the placed top in a folder of their own. Keys work as for the other
# stages. The slice views are read at every stage, so their content is part of every key: new views rerun the
# whole back end even where the placed top is unchanged.
TOP_BACKEND = build/top_backend
# The top's extraction encodes straight runs in pieces first (flow/extract.tcl), so its two scripts are inputs too.
TOP_EXTRACT_INPUTS = flow/extract.tcl scripts/segment_wires.py scripts/wire_ops.py scripts/compare_shapes.py
# The stages that route with the trunk in place hold its wide wires and check their clearance (flow/top_hold.tcl).
TOP_HOLD_INPUTS = flow/top_hold.tcl scripts/hold_wide_wires.py scripts/check_wide_clearance.py scripts/wire_ops.py \
    scripts/compare_shapes.py
TOP_BACKEND_INPUTS = flow/libraries.tcl flow/shama_rtu/wire_rc.tcl constraints/shama_rtu.sdc \
    $(SLICE_VIEWS)/rtu_slice.lef $(SLICE_VIEWS)/rtu_slice_SS.lib $(SLICE_VIEWS)/rtu_slice_FF.lib

# $(call top_stage,STAGE,SCRIPT,PREVIOUS STAGE,MORE INPUTS)
define top_stage
$(TOP_BACKEND)/$(1).key: $(TOP_BACKEND)/$(3).key FORCE
	$$(call key,$(2) $(TOP_BACKEND_INPUTS) $(4) $(TOP_BACKEND)/$(3).key)

$(TOP_BACKEND)/$(1).odb: $(TOP_BACKEND)/$(1).key | $(TOP_BACKEND)/$(3).odb
	@mkdir -p $(TOP_BACKEND)/logs
	@echo "shama_rtu: $(1)"
	@LEVEL=shama_rtu BUILD=$(TOP_BACKEND) $(OPENROAD) $(2) > $(TOP_BACKEND)/logs/$(1).log 2>&1 || \
	    { tail -20 $(TOP_BACKEND)/logs/$(1).log; exit 1; }
endef

$(TOP_BACKEND)/place.key: build/shama_rtu/place.key FORCE
	$(call key,build/shama_rtu/place.key)

$(TOP_BACKEND)/place.odb: $(TOP_BACKEND)/place.key | build/shama_rtu/place.odb
	@mkdir -p $(TOP_BACKEND)
	@cp build/shama_rtu/place.odb $@

$(eval $(call top_stage,scan,flow/top_scan.tcl,place,flow/scan_common.tcl))
$(eval $(call top_stage,cts,flow/top_cts.tcl,scan,flow/top_checks.tcl flow/top_tree.tcl flow/top_layers.tcl flow/slack.tcl))

# The clock stage routes the clock nets alone, sets the taps again on their extraction and keeps that extraction
# (clock.spef) for the route stage's timing.
$(eval $(call top_stage,clock,flow/top_clock.tcl,cts,flow/route_checks.tcl flow/top_checks.tcl flow/top_tree.tcl \
    flow/top_layers.tcl $(TOP_EXTRACT_INPUTS) $(TOP_HOLD_INPUTS)))
$(TOP_BACKEND)/clock.spef: $(TOP_BACKEND)/clock.odb
$(eval $(call top_stage,route,flow/top_route.tcl,clock,flow/route_checks.tcl flow/top_checks.tcl flow/top_guides.tcl \
    flow/top_layers.tcl flow/slack.tcl flow/clock_spef_merge.py))
$(eval $(call top_stage,detail,flow/top_detail.tcl,route,$(TOP_HOLD_INPUTS)))

# The ECO stage times the routed top on its extracted parasitics, sets the taps a last time on that extraction,
# splits clock nets over the slew limit, and repairs what is left by incremental routing. With nothing to repair
# it passes the database on unchanged.
#
# The extraction reruns when the detailed route's key or the extraction script's content changes, not their dates.
$(TOP_BACKEND)/extract.key: $(TOP_BACKEND)/detail.key FORCE
	$(call key,$(TOP_EXTRACT_INPUTS) flow/libraries.tcl $(TOP_BACKEND)/detail.key)

$(TOP_BACKEND)/detail.spef: $(TOP_BACKEND)/extract.key | $(TOP_BACKEND)/detail.odb
	@LEVEL=shama_rtu BUILD=$(TOP_BACKEND) SOURCE=detail $(OPENROAD) flow/extract.tcl > $(TOP_BACKEND)/logs/extract.log 2>&1 || \
	    { tail -20 $(TOP_BACKEND)/logs/extract.log; exit 1; }

$(eval $(call top_stage,eco,flow/top_eco.tcl,detail,flow/route_checks.tcl flow/top_guides.tcl flow/top_layers.tcl \
    flow/slack.tcl flow/top_checks.tcl flow/top_tree.tcl $(TOP_HOLD_INPUTS)))
$(TOP_BACKEND)/eco.odb: | $(TOP_BACKEND)/detail.spef

# The guide check of the route stage, seen to fail: one guide added over a slice must be counted.
check-guides-broken: $(TOP_BACKEND)/route.odb
	@mkdir -p $(TOP_BACKEND)/broken_guides
	@ODB=$< OUT=$(TOP_BACKEND)/broken_guides $(OPENROAD) tests/cases/flow/break_guides.tcl \
	    > $(TOP_BACKEND)/logs/break_guides.log 2>&1 || { tail -20 $(TOP_BACKEND)/logs/break_guides.log; exit 1; }
	@grep -E "^(guides inside|the guide check)" $(TOP_BACKEND)/logs/break_guides.log

# FINAL DATABASE AND GDS
# The final stage is the slice's script: it fills the routed top and writes its database, DEF, netlist and SPEF
# where sign-off reads them. The stream merges the slice's own GDS, whose SRAM cells are empty.
TOP_FINAL = build/shama_rtu
TOP_STREAM_LEFS = $(STREAM_LEFS) $(CURDIR)/$(SLICE_VIEWS)/rtu_slice.lef
TOP_STREAM_GDS = $(STREAM_GDS) $(FINAL)/6_final.gds

# The final database is made from the ECO stage (TOP_FINAL_SOURCE = eco, the default) or straight from the
# detailed route (detail). The ECO stage's incremental route ended clean on the tops of 08:30 and 11:53 on
# 2026-12-25 (0 router violations, displacement at most 3.0 um) and cut the slew misses from 596 to 43.
TOP_FINAL_SOURCE ?= eco
$(TOP_BACKEND)/final.key: $(TOP_BACKEND)/$(TOP_FINAL_SOURCE).key FORCE
	$(call key,flow/final.tcl flow/slack.tcl $(TOP_EXTRACT_INPUTS) $(TOP_BACKEND_INPUTS) $(TOP_BACKEND)/$(TOP_FINAL_SOURCE).key)

$(TOP_FINAL)/6_final.odb: $(TOP_BACKEND)/final.key | $(TOP_BACKEND)/$(TOP_FINAL_SOURCE).odb
	@echo "shama_rtu: final"
	@grep -q "^CHECK wide clearance" $(TOP_BACKEND)/reports/$(TOP_FINAL_SOURCE)_clearance.rpt || \
	    { echo "shama_rtu: the $(TOP_FINAL_SOURCE) stage's wide wires are crowded or unchecked"; exit 1; }
	@LEVEL=shama_rtu BUILD=$(TOP_BACKEND) SOURCE=$(TOP_FINAL_SOURCE) $(OPENROAD) flow/final.tcl > $(TOP_BACKEND)/logs/final.log 2>&1 || \
	    { tail -20 $(TOP_BACKEND)/logs/final.log; exit 1; }
	@grep -E "^(slow|fast):" $(TOP_BACKEND)/logs/final.log

$(TOP_FINAL)/6_final.gds: $(TOP_FINAL)/6_final.odb $(FINAL)/6_final.gds
	@echo "shama_rtu: gds"
	$(call stream,shama_rtu,$(TOP_FINAL),$(TOP_STREAM_LEFS),$(TOP_STREAM_GDS),$(TOP_BACKEND)/logs/gds.log)

# WIRE TABLE
# The wire table (flow/shama_rtu/wire_rc.tcl) is fitted on the routed top against the SS extraction of its sign-off
# run, and the estimate check compares the stages' estimates with that extraction. Both are run by hand after a
# sign-off run of the top; the table's generator rewrites the table and runs/wire_correlation.csv.
WIRE_SPEF ?= build/signoff/shama_rtu/parasitics/SS.spef
wire-correlation: $(TOP_FINAL)/6_final.odb
	@ODB=$< SPEF=$(WIRE_SPEF) $(OPENROAD) scripts/wire_correlation.tcl
wire-estimate-check: $(TOP_FINAL)/6_final.odb
	@ODB=$< SPEF=$(WIRE_SPEF) $(OPENROAD) scripts/wire_estimate_check.tcl

# FLOORPLAN AND SCAN TARGETS ON THE ROUTED TOP
check-top-final: $(TOP_FINAL)/6_final.odb
	@LEVEL=shama_rtu ODB=$< $(OPENROAD) scripts/check_floorplan.tcl > $(TOP_BACKEND)/logs/check_floorplan.log 2>&1; \
	    status=$$?; grep -E "^(FAIL|CHECK|[a-z ]+:)" $(TOP_BACKEND)/logs/check_floorplan.log; exit $$status
	@ODB=$< $(OPENROAD) scripts/slvt_share.tcl > $(TOP_BACKEND)/logs/slvt_share.log 2>&1; \
	    status=$$?; grep -E "^(FAIL|CHECK|SLVT)" $(TOP_BACKEND)/logs/slvt_share.log; exit $$status

.PHONY: top-scan top-cts top-clock top-route top-detail top-eco top-final top-gds check-top-final check-guides-broken \
    wire-correlation wire-estimate-check
top-scan: $(TOP_BACKEND)/scan.odb
top-cts: $(TOP_BACKEND)/cts.odb
top-clock: $(TOP_BACKEND)/clock.odb
top-route: $(TOP_BACKEND)/route.odb
top-detail: $(TOP_BACKEND)/detail.odb
top-eco: $(TOP_BACKEND)/eco.odb
top-final: $(TOP_FINAL)/6_final.odb
top-gds: $(TOP_FINAL)/6_final.gds
