# TOP BACK END
# Scan, clock tree and routing continue from the placed top in a folder of their own. Keys work as for the other
# stages. The slice views are read at every stage, so their content is part of every key: new views rerun the
# whole back end even where the placed top is unchanged.
TOP_BACKEND = build/top_backend
TOP_BACKEND_INPUTS = flow/libraries.tcl constraints/shama_rtu.sdc \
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
$(eval $(call top_stage,cts,flow/top_cts.tcl,scan,flow/top_checks.tcl flow/slack.tcl))
$(eval $(call top_stage,route,flow/top_route.tcl,cts,flow/route_checks.tcl flow/top_checks.tcl flow/slack.tcl))

.PHONY: top-scan top-cts top-route
top-scan: $(TOP_BACKEND)/scan.odb
top-cts: $(TOP_BACKEND)/cts.odb
top-route: $(TOP_BACKEND)/route.odb
