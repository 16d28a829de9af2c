# ECO REVISION
# The window compare of the ECO is built on the routed base slice. Its RTL and bench are patched copies under
# build/eco_patch, so that the base's own sources and database stay as they are.
ECO = build/eco_patch
ECO_SLICE = $(ECO)/rtu_slice
ECO_TOP = $(ECO)/shama_rtu
ECO_BASE = build/rtu_slice/6_final.odb
ECO_THREADS ?= 4
ECO_OPENROAD = openroad -threads $(ECO_THREADS) -exit -no_init

.PHONY: eco eco-sources eco-synth eco-slice eco-gds eco-views eco-count eco-count-test eco-stall eco-scan-sim \
    eco-ungrouped eco-signoff-slice eco-signoff-top

# PATCHED RTL
# The patch applies to a fresh copy of rtl/ whenever the RTL or the patch changes.
$(ECO)/rtl.key: FORCE
	$(call key,$(sort $(wildcard rtl/*.v)) eco/rtl.patch)

$(ECO)/rtl/rtu_bank_scheduler.v: $(ECO)/rtl.key
	@rm -rf $(ECO)/rtl && mkdir -p $(ECO) && cp -r rtl $(ECO)/rtl
	@patch -d $(ECO) -p1 --quiet --no-backup-if-mismatch < eco/rtl.patch

# PATCHED BENCH
# The ECO's bench reads its cases from a copy of tests/cases that also holds the ECO's own cases.
$(ECO)/tests.key: FORCE
	$(call key,tb/shama_rtu_tb.sv eco/bench.patch eco/eco_cases.py model/gen_cases.py model/rtu_reference.py \
	    $(sort $(wildcard tests/cases/*.hex)))

$(ECO)/tb/shama_rtu_tb.sv: $(ECO)/tests.key
	@rm -rf $(ECO)/tb $(ECO)/tests && mkdir -p $(ECO)/tests && cp -r tb $(ECO)/tb && cp -r tests/cases $(ECO)/tests/cases
	@patch -d $(ECO) -p1 --quiet --no-backup-if-mismatch < eco/bench.patch
	@$(PYTHON) eco/eco_cases.py --out $(ECO)/tests/cases

eco-sources: $(ECO)/rtl/rtu_bank_scheduler.v $(ECO)/tb/shama_rtu_tb.sv

# SYNTHESIS OF THE PATCHED RTL
# Sign-off proves the ECO's netlist against this synthesis. It runs as the base's does, in a work folder of its own.
ECO_SLICE_RTL = $(patsubst rtl/%,$(ECO)/rtl/%,$(SLICE_RTL))

# Synthesis reruns when the content of the patched RTL, the slice's synthesis settings or its budgets changes.
$(ECO_SLICE)/synth.key: $(ECO)/rtl.key FORCE
	$(call key,$(ECO)/rtl.key flow/rtu_slice/config.mk constraints/rtu_slice_budgets.sdc,$(DONT_USE))

$(ECO_SLICE)/1_synth.v: $(ECO_SLICE)/synth.key | $(ECO)/rtl/rtu_bank_scheduler.v
	@echo "rtu_slice-eco: synthesis"
	@rm -rf $(ECO)/orfs && mkdir -p $(ECO_SLICE)/logs
	@$(MAKE) --no-print-directory --jobs 1 -C $(FLOW_HOME) WORK_HOME=$(CURDIR)/$(ECO)/orfs \
	    DESIGN_CONFIG=$(CURDIR)/flow/rtu_slice/config.mk PROJECT_ROOT=$(CURDIR) NUM_CORES=$(ECO_THREADS) \
	    DONT_USE_CELLS='$(DONT_USE)' VERILOG_FILES='$(addprefix $(CURDIR)/,$(ECO_SLICE_RTL))' synth \
	    > $(ECO_SLICE)/logs/synth.log 2>&1 || { tail -20 $(ECO_SLICE)/logs/synth.log; exit 1; }
	@cp $(ECO)/orfs/results/asap7/rtu_slice/base/1_2_yosys.v $@
	@grep "Chip area for top" $(ECO)/orfs/reports/asap7/rtu_slice/base/synth_stat.txt

eco-synth: $(ECO_SLICE)/1_synth.v

# LAYOUT
# One session on the base's final database: the patch's gates, legalization with every base cell locked, an
# incremental global route for the nets that the patch touches, a detailed route of the whole slice along the
# guides, fill and the routed database with its parasitics, in a folder of its own. The base's final stage key is
# read into the ECO's key, so a new base reruns the ECO. The base is no prerequisite, so that a make of the ECO
# never starts a base stage.
ECO_ROUTE = $(ECO)/route

$(ECO_ROUTE)/layout.key: FORCE
	$(call key,eco/layout.tcl eco/window_gates.tcl flow/libraries.tcl flow/route_checks.tcl flow/slack.tcl \
	    $(SLICE_SDC) $(wildcard $(BACKEND)/final.key))

$(ECO_ROUTE)/6_final.odb: $(ECO_ROUTE)/layout.key
	@test -f $(ECO_BASE) || { echo "rtu_slice-eco: no base database $(ECO_BASE), run make slice-final first"; exit 1; }
	@echo "rtu_slice-eco: layout"
	@mkdir -p $(ECO_SLICE)/logs
	@LEVEL=rtu_slice BASE=$(ECO_BASE) OUT=$(ECO_ROUTE) $(ECO_OPENROAD) eco/layout.tcl > $(ECO_SLICE)/logs/layout.log 2>&1 || \
	    { tail -20 $(ECO_SLICE)/logs/layout.log; exit 1; }
	@grep -E "^(window gates|ECO|router violations|antenna violations|slow|fast):" $(ECO_SLICE)/logs/layout.log

# HOLD
# The routed slice is timed again on its own SPEF, and a hold miss is mended there without new wires. The result
# is the ECO's final database.
$(ECO_SLICE)/hold.key: $(ECO_ROUTE)/layout.key FORCE
	$(call key,eco/hold.tcl flow/libraries.tcl flow/slack.tcl $(SLICE_SDC) $(ECO_ROUTE)/layout.key)

$(ECO_SLICE)/6_final.odb: $(ECO_SLICE)/hold.key | $(ECO_ROUTE)/6_final.odb
	@echo "rtu_slice-eco: hold"
	@mkdir -p $(ECO_SLICE)/logs
	@LEVEL=rtu_slice ROUTE=$(ECO_ROUTE) OUT=$(ECO_SLICE) $(ECO_OPENROAD) eco/hold.tcl > $(ECO_SLICE)/logs/hold.log 2>&1 || \
	    { tail -20 $(ECO_SLICE)/logs/hold.log; exit 1; }
	@grep -E "^(hold|swapped|slow|fast):" $(ECO_SLICE)/logs/hold.log

eco-slice: $(ECO_SLICE)/6_final.odb

$(ECO_SLICE)/6_final.gds: $(ECO_SLICE)/6_final.odb
	@echo "rtu_slice-eco: gds"
	$(call stream,rtu_slice,$(ECO_SLICE),$(STREAM_LEFS),$(STREAM_GDS),$(ECO_SLICE)/logs/gds.log)

eco-gds: $(ECO_SLICE)/6_final.gds

# SLICE VIEWS
# The top's ECO revision reads the ECO slice through its own abstract and Liberty, one corner a session.
ECO_VIEWS = $(ECO_SLICE)/views

$(ECO_VIEWS)/rtu_slice_SS.lib $(ECO_VIEWS)/rtu_slice.lef &: $(ECO_SLICE)/6_final.odb eco/abstract.tcl $(SLICE_SDC)
	@SLICE=$(ECO_SLICE) CORNERS=slow LEVEL=rtu_slice $(ECO_OPENROAD) eco/abstract.tcl > $(ECO_SLICE)/logs/views_slow.log 2>&1
$(ECO_VIEWS)/rtu_slice_TT.lib: $(ECO_SLICE)/6_final.odb eco/abstract.tcl $(SLICE_SDC)
	@SLICE=$(ECO_SLICE) CORNERS=typical LEVEL=rtu_slice $(ECO_OPENROAD) eco/abstract.tcl > $(ECO_SLICE)/logs/views_typical.log 2>&1
$(ECO_VIEWS)/rtu_slice_FF.lib: $(ECO_SLICE)/6_final.odb eco/abstract.tcl $(SLICE_SDC)
	@SLICE=$(ECO_SLICE) CORNERS=fast LEVEL=rtu_slice $(ECO_OPENROAD) eco/abstract.tcl > $(ECO_SLICE)/logs/views_fast.log 2>&1

eco-views: $(ECO_VIEWS)/rtu_slice.lef $(ECO_VIEWS)/rtu_slice_SS.lib $(ECO_VIEWS)/rtu_slice_TT.lib \
    $(ECO_VIEWS)/rtu_slice_FF.lib

# ECO TARGETS
# The ECO database against the base's: cells added or moved, macros, the clock tree and the leaves of new flops.
eco-count: $(ECO_SLICE)/6_final.odb
	@BASE=$(ECO_BASE) ECO=$< $(ECO_OPENROAD) eco/count_cells.tcl > $(ECO_SLICE)/logs/count.log 2>&1; \
	    status=$$?; grep -E "^(FAIL|CHECK)" $(ECO_SLICE)/logs/count.log; exit $$status

# The count must fail on a copy of the ECO database with 91 more cells, a moved macro, a moved clock tree cell and
# a flop on a new clock net.
ECO_CASES = $(ECO)/cases
ECO_COUNT_FINDINGS = "more than 150" "macro" "clock tree cell" "no leaf"

eco-count-test: $(ECO_SLICE)/6_final.odb
	@mkdir -p $(ECO_CASES)
	@ODB=$< OUT=$(ECO_CASES)/broken.odb $(ECO_OPENROAD) eco/break_eco.tcl > $(ECO_CASES)/break.log 2>&1 || \
	    { tail -5 $(ECO_CASES)/break.log; exit 1; }
	@if BASE=$(ECO_BASE) ECO=$(ECO_CASES)/broken.odb $(ECO_OPENROAD) eco/count_cells.tcl > $(ECO_CASES)/count.log 2>&1; then \
	    echo "eco-count-test: passed a broken ECO"; exit 1; fi
	@for finding in $(ECO_COUNT_FINDINGS); do \
	    grep -q "^FAIL.*$$finding" $(ECO_CASES)/count.log || { echo "eco-count-test: no finding '$$finding'"; exit 1; }; \
	done
	@echo "eco-count-test: fails as expected"

# The stall reserve of the base, measured again on the ECO slice with its extracted parasitics.
eco-stall: $(ECO_SLICE)/6_final.odb
	@LEVEL=rtu_slice ODB=$< SPEF=$(ECO_SLICE)/6_final.spef PROPAGATED=1 REPORT=$(ECO_SLICE)/reports/stall.rpt \
	    $(ECO_OPENROAD) scripts/check_stall.tcl > $(ECO_SLICE)/logs/stall.log 2>&1; status=$$?; \
	    grep -E "^(FAIL|CHECK)" $(ECO_SLICE)/logs/stall.log; exit $$status

# The chains are traced again and shifted on the ECO's netlist.
eco-scan-sim:
	@$(MAKE) --no-print-directory scan-sim-slice SCAN_SIM=$(ECO)/scan_sim SCAN_SIM_ODB=$(ECO_SLICE)/6_final.odb \
	    NUM_CORES=$(ECO_THREADS)

# UNGROUPED CASES
# The lost-update and window cases, both taken from counterexamples of the Murphi pipeline model, must fail on the
# base RTL and pass on the ECO's RTL and on its final netlist, in Verilator with the TT Liberty's cells in every
# slice instance.
ECO_UNGROUPED = $(ECO)/ungrouped
ECO_UNGROUPED_RUN = $(PYTHON) eco/ungrouped_sim.py --jobs $(ECO_THREADS)

eco-ungrouped: eco-sources
	@$(ECO_UNGROUPED_RUN) --rtl rtl --expect fail --out $(ECO_UNGROUPED)/base
	@$(ECO_UNGROUPED_RUN) --rtl $(ECO)/rtl --expect pass --out $(ECO_UNGROUPED)/eco
	@$(ECO_UNGROUPED_RUN) --rtl $(ECO)/rtl --odb $(ECO_SLICE)/6_final.odb --expect pass --out $(ECO_UNGROUPED)/eco_netlist

# SIGN-OFF
eco-signoff-slice: eco-sources
	@mkdir -p $(SIGNOFF_OUT)
	@signoff run signoff/rtu_slice-eco.toml -j $(SIGNOFF_SLICE_CORES) --out $(SIGNOFF_OUT)/rtu_slice-eco > $(SIGNOFF_OUT)/rtu_slice-eco.log 2>&1; \
	    status=$$?; tail -1 $(SIGNOFF_OUT)/rtu_slice-eco.log; exit $$status

eco-signoff-top: eco-sources $(ECO_TOP)/6_final.gds
	@mkdir -p $(SIGNOFF_OUT)
	@signoff run signoff/shama_rtu-eco.toml -j $(SIGNOFF_TOP_CORES) --out $(SIGNOFF_OUT)/shama_rtu-eco > $(SIGNOFF_OUT)/shama_rtu-eco.log 2>&1; \
	    status=$$?; tail -1 $(SIGNOFF_OUT)/shama_rtu-eco.log; exit $$status

# THE TOP'S ECO REVISION
# The top keeps the base's netlist, placement, tree and wiring. Its database is the base top's final layout read
# again on the ECO slice's abstract, whose outline and pins must be the base slice's; its GDS is that layout
# streamed with the ECO slice's GDS in each slice instance, and its views are written from the base top's final
# database timed with the ECO slice's views, one corner a session. Its SPEF is the base top's. The layout is read
# from the base's DEF, which holds the router's encoding, so its straight runs are encoded in pieces again, as in
# the base's final database (flow/extract.tcl).
ECO_TOP_VIEWS = $(ECO_TOP)/views
ECO_TOP_STREAM_LEFS = $(STREAM_LEFS) $(CURDIR)/$(ECO_VIEWS)/rtu_slice.lef
ECO_TOP_LAYOUT = BASE=$(TOP_FINAL) SLICE_LEF=$(ECO_VIEWS)/rtu_slice.lef $(ECO_OPENROAD) eco/top_layout.tcl

$(ECO_TOP)/6_final.odb: $(TOP_FINAL)/6_final.odb $(ECO_VIEWS)/rtu_slice.lef eco/top_layout.tcl scripts/segment_wires.py \
    scripts/wire_ops.py scripts/compare_shapes.py
	@echo "shama_rtu-eco: layout"
	@mkdir -p $(ECO_TOP)/logs
	@OUT=$(ECO_TOP) $(ECO_TOP_LAYOUT) > $(ECO_TOP)/logs/layout.log 2>&1 || { grep -E "^FAIL" $(ECO_TOP)/logs/layout.log; \
	    tail -5 $(ECO_TOP)/logs/layout.log; exit 1; }
	@grep -E "^ECO top" $(ECO_TOP)/logs/layout.log
	@ODB=$@ OUT_ODB=$(ECO_TOP)/6_final_segmented.odb openroad -python -exit scripts/segment_wires.py \
	    > $(ECO_TOP)/logs/segment.log 2>&1 || { tail -5 $(ECO_TOP)/logs/segment.log; exit 1; }
	@$(PYTHON_EXE) scripts/compare_shapes.py $(ECO_TOP)/6_final_segmented.odb.shapes.json | tail -1
	@mv $(ECO_TOP)/6_final_segmented.odb $@ && rm -f $(ECO_TOP)/6_final_segmented.odb.shapes.json
	@ln -sfn ../../shama_rtu/6_final.spef $(ECO_TOP)/6_final.spef

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.odb $(ECO_SLICE)/6_final.gds
	@echo "shama_rtu-eco: gds"
	$(call stream,shama_rtu,$(ECO_TOP),$(ECO_TOP_STREAM_LEFS),$(STREAM_GDS) $(ECO_SLICE)/6_final.gds,$(ECO_TOP)/logs/gds.log)

# The layout must stop on an ECO slice abstract whose pin has moved.
eco-top-layout-test: $(ECO_VIEWS)/rtu_slice.lef
	@mkdir -p $(ECO_CASES)
	@awk '/^ *PIN /{pin++} pin == 3 && /^ *RECT / && !done {$$2 = $$2 + 0.1; $$4 = $$4 + 0.1; done = 1} {print}' $< \
	    > $(ECO_CASES)/moved_pin.lef
	@if OUT=$(ECO_CASES)/top_layout SLICE_LEF=$(ECO_CASES)/moved_pin.lef BASE=$(TOP_FINAL) $(ECO_OPENROAD) \
	    eco/top_layout.tcl > $(ECO_CASES)/top_layout.log 2>&1; then echo "eco-top-layout-test: passed a moved pin"; exit 1; fi
	@grep -E "^(FAIL|ECO top)" $(ECO_CASES)/top_layout.log
	@grep -q "^FAIL ECO top: the ECO slice's abstract lacks" $(ECO_CASES)/top_layout.log || \
	    { echo "eco-top-layout-test: no finding"; exit 1; }
	@echo "eco-top-layout-test: fails as expected"

# $(call eco_top_view,CORNER)
define eco_top_view
	@mkdir -p $(ECO_TOP)/logs
	@LEVEL=shama_rtu CORNERS=$(1) VIEWS=$(ECO_TOP_VIEWS) SLICE_VIEWS=$(ECO_VIEWS) $(OPENROAD) flow/top_views.tcl \
	    > $(ECO_TOP)/logs/views_$(1).log 2>&1 || { tail -5 $(ECO_TOP)/logs/views_$(1).log; exit 1; }
endef

ECO_SLICE_LIBS = $(ECO_VIEWS)/rtu_slice_SS.lib $(ECO_VIEWS)/rtu_slice_TT.lib $(ECO_VIEWS)/rtu_slice_FF.lib
$(ECO_TOP_VIEWS)/shama_rtu_SS.lib $(ECO_TOP_VIEWS)/shama_rtu.lef &: $(TOP_FINAL)/6_final.odb flow/top_views.tcl $(ECO_SLICE_LIBS)
	$(call eco_top_view,slow)
$(ECO_TOP_VIEWS)/shama_rtu_TT.lib: $(TOP_FINAL)/6_final.odb flow/top_views.tcl $(ECO_SLICE_LIBS)
	$(call eco_top_view,typical)
$(ECO_TOP_VIEWS)/shama_rtu_FF.lib: $(TOP_FINAL)/6_final.odb flow/top_views.tcl $(ECO_SLICE_LIBS)
	$(call eco_top_view,fast)

.PHONY: eco-top-gds eco-top-views eco-handoff eco-top-layout-test
eco-top-gds: $(ECO_TOP)/6_final.gds
eco-top-views: $(ECO_TOP_VIEWS)/shama_rtu.lef $(ECO_TOP_VIEWS)/shama_rtu_SS.lib $(ECO_TOP_VIEWS)/shama_rtu_TT.lib \
    $(ECO_TOP_VIEWS)/shama_rtu_FF.lib

# HAND-OFF
# Each level of the ECO revision under build/handoff/eco, as the base's are under build/handoff.
eco-handoff: $(ECO_SLICE)/6_final.gds eco-views eco-top-gds eco-top-views
	$(call handoff,rtu_slice,$(ECO_SLICE),$(ECO_VIEWS),$(HANDOFF)/eco/rtu_slice)
	$(call handoff,shama_rtu,$(ECO_TOP),$(ECO_TOP_VIEWS),$(HANDOFF)/eco/shama_rtu)

# Every step of the ECO slice in order. The top's ECO revision follows the routed base top (eco-signoff-top).
ECO_STEPS = eco-sources eco-synth eco-slice eco-gds eco-views eco-count eco-count-test eco-stall eco-scan-sim \
    eco-ungrouped eco-signoff-slice

eco:
	@failed=0; for step in $(ECO_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then echo "ECO STEP PASS $$step"; \
	    else echo "ECO STEP FAIL $$step"; failed=$$((failed + 1)); fi; \
	done; echo "$$failed of $(words $(ECO_STEPS)) ECO steps failed"; test $$failed -eq 0
