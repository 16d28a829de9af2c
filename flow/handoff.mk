# HAND-OFF
# Everything chip integration takes from each level, collected from the final databases under build/handoff. The
# top's abstract and Liberty are written from its final database, one corner a session, as the slice's are.
HANDOFF = build/handoff
TOP_VIEWS = build/shama_rtu/views

$(TOP_VIEWS)/shama_rtu_SS.lib $(TOP_VIEWS)/shama_rtu.lef &: $(TOP_FINAL)/6_final.odb flow/top_views.tcl
	@mkdir -p $(TOP_VIEWS)
	@LEVEL=shama_rtu CORNERS=slow $(OPENROAD) flow/top_views.tcl > $(TOP_BACKEND)/logs/views_slow.log 2>&1 || \
	    { tail -5 $(TOP_BACKEND)/logs/views_slow.log; exit 1; }
$(TOP_VIEWS)/shama_rtu_TT.lib: $(TOP_FINAL)/6_final.odb flow/top_views.tcl
	@LEVEL=shama_rtu CORNERS=typical $(OPENROAD) flow/top_views.tcl > $(TOP_BACKEND)/logs/views_typical.log 2>&1 || \
	    { tail -5 $(TOP_BACKEND)/logs/views_typical.log; exit 1; }
$(TOP_VIEWS)/shama_rtu_FF.lib: $(TOP_FINAL)/6_final.odb flow/top_views.tcl
	@LEVEL=shama_rtu CORNERS=fast $(OPENROAD) flow/top_views.tcl > $(TOP_BACKEND)/logs/views_fast.log 2>&1 || \
	    { tail -5 $(TOP_BACKEND)/logs/views_fast.log; exit 1; }

# $(call handoff,LEVEL,FINAL FOLDER,VIEWS FOLDER,HAND-OFF FOLDER)
define handoff
	@rm -rf $(4) && mkdir -p $(4)
	@cp $(2)/6_final.gds $(4)/$(1).gds
	@cp $(2)/6_final.v $(4)/$(1).v
	@cp $(2)/6_final.spef $(4)/$(1).spef
	@cp $(3)/$(1).lef $(3)/$(1)_SS.lib $(3)/$(1)_TT.lib $(3)/$(1)_FF.lib $(4)/
	@for mode in func shift; do \
	    { echo "# constraints/$(1)_$$mode.sdc for hand-off, with the project's own sourced files inlined (flow/handoff.mk)"; \
	    awk '/^source constraints\//{while ((getline line < $$2) > 0) print line; close($$2); next} {print}' \
	        constraints/$(1)_$$mode.sdc; } > $(4)/$(1)_$$mode.sdc; \
	done
	@cd $(4) && sha256sum * > SHA256SUMS
	@echo "$(1): hand-off of $$(ls $(4) | wc -l) files in $(4)"
endef

.PHONY: handoff handoff-slice handoff-top top-views
handoff-slice: $(FINAL)/6_final.gds $(SLICE_VIEWS)/rtu_slice.lef $(SLICE_VIEWS)/rtu_slice_SS.lib \
    $(SLICE_VIEWS)/rtu_slice_TT.lib $(SLICE_VIEWS)/rtu_slice_FF.lib
	$(call handoff,rtu_slice,$(FINAL),$(SLICE_VIEWS),$(HANDOFF)/rtu_slice)

top-views: $(TOP_VIEWS)/shama_rtu.lef $(TOP_VIEWS)/shama_rtu_SS.lib $(TOP_VIEWS)/shama_rtu_TT.lib $(TOP_VIEWS)/shama_rtu_FF.lib

handoff-top: $(TOP_FINAL)/6_final.gds top-views
	$(call handoff,shama_rtu,$(TOP_FINAL),$(TOP_VIEWS),$(HANDOFF)/shama_rtu)

handoff: handoff-slice handoff-top
