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

# HAND-OFF SDC
# One SDC for each mode and corner, read from the project's mode SDC with the port budgets written as plain delays
# from the clock's edge, the mean clock arrival at the registers of that corner included. The arrival is measured
# by flow/handoff_sdc.tcl on the routed database and its SPEF, one corner a session. The top is timed with the
# slice's views of its own revision, which sit in the slice's folder beside the top's final folder.
HANDOFF_LOGS = build/handoff_logs
HANDOFF_CORNERS = slow:SS typical:TT fast:FF

# $(call handoff_sdc,LEVEL,FINAL FOLDER,HAND-OFF FOLDER)
define handoff_sdc
	@test -f $(3)/$(1).v || { echo "$(3) holds no hand-off netlist"; exit 1; }
	@rm -f $(3)/$(1)_*.sdc $(3)/$(1)_*.sdc.draft $(3)/SHA256SUMS
	@mkdir -p $(patsubst $(HANDOFF)/%,$(HANDOFF_LOGS)/%,$(3))
	@for mode in func shift; do for corner in $(HANDOFF_CORNERS); do \
	    name=$(1)_$${mode}_$${corner#*:}; log=$(patsubst $(HANDOFF)/%,$(HANDOFF_LOGS)/%,$(3))/$$name.log; \
	    LEVEL=$(1) MODE=$$mode CORNERS=$${corner%:*} FINAL=$(2) SLICE_VIEWS=$(dir $(2))rtu_slice/views \
	        OUT=$(3)/$$name.sdc $(OPENROAD) flow/handoff_sdc.tcl > $$log 2>&1 || { tail -3 $$log; exit 1; }; \
	    grep "^MEAN" $$log; \
	done; done
	@cd $(3) && sha256sum * > SHA256SUMS
endef

# $(call handoff,LEVEL,FINAL FOLDER,VIEWS FOLDER,HAND-OFF FOLDER)
define handoff
	@rm -rf $(4) && mkdir -p $(4)
	@cp $(2)/6_final.gds $(4)/$(1).gds
	@cp $(2)/6_final.v $(4)/$(1).v
	@cp $(2)/6_final.spef $(4)/$(1).spef
	@cp $(3)/$(1).lef $(3)/$(1)_SS.lib $(3)/$(1)_TT.lib $(3)/$(1)_FF.lib $(4)/
	$(call handoff_sdc,$(1),$(2),$(4))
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

# The SDCs alone, again, in hand-off folders that hold the rest.
.PHONY: handoff-sdc eco-handoff-sdc
handoff-sdc: flow/handoff_sdc.tcl
	$(call handoff_sdc,rtu_slice,$(FINAL),$(HANDOFF)/rtu_slice)
	$(call handoff_sdc,shama_rtu,$(TOP_FINAL),$(HANDOFF)/shama_rtu)

eco-handoff-sdc: flow/handoff_sdc.tcl
	$(call handoff_sdc,rtu_slice,$(ECO_SLICE),$(HANDOFF)/eco/rtu_slice)
	$(call handoff_sdc,shama_rtu,$(ECO_TOP),$(HANDOFF)/eco/shama_rtu)

# HAND-OFF SDC TEST
# Each hand-off SDC is read in a plain sta session with the hand-off's netlist and Liberty and the kit's cells, and
# nothing else. It fails on a source line, on any message from read_sdc or check_setup (an unknown command, an
# object that matches nothing, a port without a delay, a register without a clock, an unconstrained endpoint), and
# on a session that does not reach its end. The netlist holds fillers and tap cells, which have no Liberty, so the
# black boxes made for them are the only messages allowed before the SDC.
HANDOFF_READ = $(HANDOFF_LOGS)/read_sdc.tcl
HANDOFF_CASES = tests/cases/handoff
KIT_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM
kit_liberty = $(foreach vt,LVT RVT SLVT,$(KIT_LIBERTY)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIBERTY)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(KIT_LIBERTY)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIBERTY)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz $(KIT_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

$(HANDOFF_READ): flow/handoff.mk
	@mkdir -p $(@D)
	@printf '%s\n' 'suppress_msg 1212' \
	    'foreach library $$::env(LIBERTY) { read_liberty $$library }' \
	    'read_verilog $$::env(NETLIST)' \
	    'link_design $$::env(LEVEL)' \
	    'puts "READ SDC"' \
	    'read_sdc $$::env(SDC)' \
	    'check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks' \
	    'puts "SDC READ"' > $@

# read_sdc LEVEL SDC NETLIST "LIBERTY" LOG [sources [ALLOWED]]: prints the first fault and returns 1, or prints "read
# cleanly". A source line fails unless the sixth argument allows it, and ALLOWED is a pattern of messages allowed.
HANDOFF_READ_SDC = read_sdc() { \
    if [ "$${6:-}" != sources ] && grep -qE '^[[:space:]]*source([[:space:]]|$$)' $$2; then \
        echo "$$2: source line: $$(grep -m1 -nE '^[[:space:]]*source([[:space:]]|$$)' $$2)"; return 1; fi; \
    LEVEL=$$1 SDC=$$2 NETLIST=$$3 LIBERTY="$$4" sta -no_splash -exit $(HANDOFF_READ) > $$5 2>&1; \
    if ! grep -q '^SDC READ$$' $$5; then \
        echo "$$2: session did not finish: $$(grep -m1 -E '^Error' $$5 || tail -1 $$5)"; return 1; fi; \
    message=$$(sed -n '/^READ SDC$$/,/^SDC READ$$/p' $$5 | sed '1d;$$d' | grep -vE "$${7:-^$$}" | grep -m1 .); \
    if [ -n "$$message" ]; then echo "$$2: $$message"; return 1; fi; \
    message=$$(sed '/^READ SDC$$/,$$d' $$5 | grep -E '^(Warning|Error)' | \
        grep -vE '^Warning 198: .* module (FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(L|R|SL) not found' | grep -m1 .); \
    if [ -n "$$message" ]; then echo "$$2: before the SDC: $$message"; return 1; fi; \
    echo "$$2: read cleanly"; }

# $(call handoff_sdc_test,HAND-OFF FOLDER)
define handoff_sdc_test
	@mkdir -p $(HANDOFF_LOGS)/test$(patsubst $(HANDOFF)%,%,$(1))
	@$(HANDOFF_READ_SDC); failed=0; \
	for level in rtu_slice shama_rtu; do for mode in func shift; do for tag in SS TT FF; do \
	    if [ $$level = rtu_slice ]; then macro=$(KIT_LIBERTY)/fakeram7_64x256.lib; \
	    else macro=$(1)/rtu_slice/rtu_slice_$$tag.lib; fi; \
	    test -f $$macro || { echo "$$macro: missing"; failed=1; continue; }; \
	    sdc=$(1)/$$level/$${level}_$${mode}_$$tag.sdc; \
	    test -f $$sdc || { echo "$$sdc: missing"; failed=1; continue; }; \
	    case $$tag in SS) kit="$(call kit_liberty,SS)";; TT) kit="$(call kit_liberty,TT)";; FF) kit="$(call kit_liberty,FF)";; esac; \
	    read_sdc $$level $$sdc $(1)/$$level/$$level.v "$$kit $$macro" \
	        $(HANDOFF_LOGS)/test$(patsubst $(HANDOFF)%,%,$(1))/$${level}_$${mode}_$$tag.log || failed=1; \
	done; done; done; \
	if [ $$failed = 0 ]; then echo "handoff-sdc-test: every SDC of $(1) reads cleanly"; else exit 1; fi
endef

.PHONY: handoff-sdc-test eco-handoff-sdc-test handoff-sdc-test-fails
handoff-sdc-test: $(HANDOFF_READ)
	$(call handoff_sdc_test,$(HANDOFF))

eco-handoff-sdc-test: $(HANDOFF_READ)
	$(call handoff_sdc_test,$(HANDOFF)/eco)

# Each case is one of the slice's SS SDCs with one fault, read with the base slice's hand-off netlist. It must fail,
# and its message must name the fault. shift_port_hold is the shift SDC with test_mode held at its port again.
HANDOFF_CASE_FAULTS = source_line:source arrival_procedure:at_mean_arrival unmatched_port:red_credits \
    budget_removed:set_input_delay shift_port_hold:unconstrained

handoff-sdc-test-fails: $(HANDOFF_READ)
	@mkdir -p $(HANDOFF_LOGS)/cases
	@$(HANDOFF_READ_SDC); failed=0; \
	for fault in $(HANDOFF_CASE_FAULTS); do \
	    name=$${fault%%:*}; word=$${fault#*:}; \
	    test -f $(HANDOFF_CASES)/$$name.sdc || { echo "$(HANDOFF_CASES)/$$name.sdc: missing"; failed=1; continue; }; \
	    if message=$$(read_sdc rtu_slice $(HANDOFF_CASES)/$$name.sdc $(HANDOFF)/rtu_slice/rtu_slice.v \
	        "$(call kit_liberty,SS) $(KIT_LIBERTY)/fakeram7_64x256.lib" $(HANDOFF_LOGS)/cases/$$name.log); then \
	        echo "$$message"; failed=1; continue; fi; \
	    echo "$$message"; \
	    case "$$message" in *$$word*) ;; *) echo "$$name: fails, but not on $$word"; failed=1;; esac; \
	done; \
	if [ $$failed = 1 ]; then echo "handoff-sdc-test-fails: a case read cleanly or failed for another reason"; exit 1; fi; \
	echo "handoff-sdc-test-fails: every case fails on its fault"

# MODE SDC TEST
# Sign-off's mode SDCs are read in the same session, at SS and FF, on each level's synthesized netlist, or on its
# final netlist with MODE_SDC_STAGE=final. They source the budgets and sign-off's arrival procedures, which give
# the budgets against an ideal clock here. Each case is a mode SDC with one fault and must fail on it:
# shift_port_hold_* hold test_mode at its port, which leaves every register behind a clock gate without a clock.
MODE_SDC_STAGE ?= synth
MODE_SDC_NETLIST = $(if $(filter final,$(MODE_SDC_STAGE)),6_final,1_synth).v
# The top's synthesized netlist is read with views of the placed slice where CI builds no final one. Those views
# have no scan arcs, so the func SDC's cut to the slices' scan inputs names no endpoint, and the four scan outputs,
# which come straight from the slices before the top's scan stage, are its only unconstrained endpoints in shift.
MODE_SDC_ALLOWED = $(if $(filter final,$(MODE_SDC_STAGE)),^$$,^Warning 1551: constraints/shama_rtu_func.sdc line [0-9]+, 'u_slice[0-7]/scan_in\[[0-7]\]' is not a valid endpoint\.$$|^Warning: There are 4 unconstrained endpoints\.$$|^  scan_out\[[0-3]\]$$)
MODE_SDC_CASES = tests/cases/mode_sdc
MODE_SDC_CASE_FAULTS = shift_port_hold_rtu_slice:rtu_slice:unconstrained shift_port_hold_shama_rtu:shama_rtu:unconstrained

# mode_read LEVEL CORNER SDC LOG: read_sdc with the level's netlist, the kit's cells and the macro's Liberty
MODE_SDC_READ = $(HANDOFF_READ_SDC); mode_read() { \
    if [ $$1 = rtu_slice ]; then macro=$(KIT_LIBERTY)/fakeram7_64x256.lib; else macro=$(SLICE_VIEWS)/rtu_slice_$$2.lib; fi; \
    case $$2 in SS) kit="$(call kit_liberty,SS)";; FF) kit="$(call kit_liberty,FF)";; esac; \
    if [ $$1 = rtu_slice ]; then allowed='^$$'; else allowed="$(MODE_SDC_ALLOWED)"; fi; \
    read_sdc $$1 $$3 build/$$1/$(MODE_SDC_NETLIST) "$$kit $$macro" $$4 sources "$$allowed"; }

.PHONY: mode-sdc-test mode-sdc-test-fails mode-sdc-test-final
mode-sdc-test-final:
	@$(MAKE) --no-print-directory mode-sdc-test MODE_SDC_STAGE=final

mode-sdc-test: $(HANDOFF_READ)
	@mkdir -p $(HANDOFF_LOGS)/mode_$(MODE_SDC_STAGE)
	@$(MODE_SDC_READ); failed=0; \
	for level in rtu_slice shama_rtu; do \
	    test -f build/$$level/$(MODE_SDC_NETLIST) || { echo "build/$$level/$(MODE_SDC_NETLIST): missing"; failed=1; continue; }; \
	    for mode in func shift; do for corner in SS FF; do \
	        mode_read $$level $$corner constraints/$${level}_$$mode.sdc \
	            $(HANDOFF_LOGS)/mode_$(MODE_SDC_STAGE)/$${level}_$${mode}_$$corner.log || failed=1; \
	    done; done; \
	done; \
	if [ $$failed = 0 ]; then echo "mode-sdc-test: every mode SDC reads cleanly on the $(MODE_SDC_STAGE) netlists"; else exit 1; fi

mode-sdc-test-fails: $(HANDOFF_READ)
	@mkdir -p $(HANDOFF_LOGS)/mode_cases
	@$(MODE_SDC_READ); failed=0; \
	for fault in $(MODE_SDC_CASE_FAULTS); do \
	    name=$${fault%%:*}; level=$${fault#*:}; level=$${level%%:*}; word=$${fault##*:}; \
	    test -f $(MODE_SDC_CASES)/$$name.sdc || { echo "$(MODE_SDC_CASES)/$$name.sdc: missing"; failed=1; continue; }; \
	    if message=$$(mode_read $$level SS $(MODE_SDC_CASES)/$$name.sdc $(HANDOFF_LOGS)/mode_cases/$$name.log); then \
	        echo "$$message"; failed=1; continue; fi; \
	    echo "$$message"; \
	    case "$$message" in *$$word*) ;; *) echo "$$name: fails, but not on $$word"; failed=1;; esac; \
	done; \
	if [ $$failed = 1 ]; then echo "mode-sdc-test-fails: a case read cleanly or failed for another reason"; exit 1; fi; \
	echo "mode-sdc-test-fails: every case fails on its fault"
