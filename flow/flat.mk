# FLAT TIMING
# OpenSTA times the cluster flat: the top's netlist with every u_slice instance linked to the slice's own netlist,
# the top's SPEF, and the slice's SPEF read under each instance. Each mode and corner has a session of its own.
# The inputs are no prerequisites, so that the target never starts the back end, and the script fails on a
# missing one.
FLAT = build/flat
FLAT_TOP_NETLIST ?= build/shama_rtu/6_final.v
FLAT_TOP_SPEF ?= build/shama_rtu/6_final.spef
FLAT_SLICE_NETLIST ?= build/rtu_slice/6_final.v
FLAT_SLICE_SPEF ?= build/rtu_slice/6_final.spef
FLAT_THREADS ?= $(NUM_CORES)
FLAT_SESSIONS = func:slow func:fast shift:slow shift:fast

# A development run takes the top's netlist from a placed database (FLAT_DEVELOPMENT_ODB) and reads no top SPEF.
# Its verdict is PARTIAL at best, and it never passes.
FLAT_DEVELOPMENT_ODB ?=
FLAT_DEVELOPMENT = $(FLAT)/development

# $(call flat_session,MODE,CORNER,OUT,SETTINGS)
define flat_session
MODE=$(1) CORNER=$(2) OUT=$(3) $(4) sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl \
    > $(3).log 2>&1
endef

FLAT_INPUTS = TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
    SLICE_SPEF=$(FLAT_SLICE_SPEF)
ifneq ($(FLAT_DEVELOPMENT_ODB),)
FLAT_INPUTS = DEVELOPMENT=1 TOP_NETLIST=$(FLAT_DEVELOPMENT)/shama_rtu.v TOP_SPEF= SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
    SLICE_SPEF=$(FLAT_SLICE_SPEF)
endif

.PHONY: flat-timing test-flat-timing
flat-timing:
	@mkdir -p $(FLAT)
ifneq ($(FLAT_DEVELOPMENT_ODB),)
	@echo "flat-timing: DEVELOPMENT RUN on the placed top $(FLAT_DEVELOPMENT_ODB), without the top's SPEF"
	@mkdir -p $(FLAT_DEVELOPMENT) && rm -f $(FLAT_DEVELOPMENT)/shama_rtu.v
	@test -f $(FLAT_DEVELOPMENT_ODB) || { echo "FAIL no database $(FLAT_DEVELOPMENT_ODB)"; exit 1; }
	@echo "write_verilog $(FLAT_DEVELOPMENT)/shama_rtu.v" | \
	    openroad -no_init -threads $(FLAT_THREADS) -db $(FLAT_DEVELOPMENT_ODB) -exit \
	    > $(FLAT_DEVELOPMENT)/write_verilog.log 2>&1 || { tail -5 $(FLAT_DEVELOPMENT)/write_verilog.log; exit 1; }
endif
	@failed=0; rm -f $(FLAT)/summary.rpt; \
	for session in $(FLAT_SESSIONS); do \
	    mode=$${session%:*}; corner=$${session#*:}; rm -rf $(FLAT)/$${mode}_$${corner}; \
	    $(call flat_session,$$mode,$$corner,$(FLAT)/$${mode}_$${corner},$(FLAT_INPUTS)) || failed=$$((failed + 1)); \
	    grep -E "^(FAIL|FLAT TIMING|(func|shift) (slow|fast) )" $(FLAT)/$${mode}_$${corner}.log; \
	    cat $(FLAT)/$${mode}_$${corner}/summary.rpt >> $(FLAT)/summary.rpt 2>/dev/null; \
	done; \
	if [ $$failed -eq 0 ]; then echo "FLAT TIMING PASS in all $(words $(FLAT_SESSIONS)) sessions"; \
	else echo "FLAT TIMING: $$failed of $(words $(FLAT_SESSIONS)) sessions did not pass"; exit 1; fi

# Flat timing must fail without the slice's SPEF, on a slice netlist with a cell that no Liberty file holds, and on
# a top SPEF with a net that the netlist lacks and a line that does not parse. Every case stops before the slices'
# SPEF is read, so an eight-instance top without ports and empty files stand in for the other inputs.
FLAT_CASES = $(FLAT)/cases
FLAT_CASE_INPUTS = TOP_NETLIST=tests/cases/flow/flat_top.v TOP_SPEF=tests/cases/flow/flat_top_unparsed.spef \
    SLICE_SPEF=$(FLAT_CASES)/slice.spef

# $(call flat_failure,NAME,SETTINGS,FINDINGS)
define flat_failure
	@if $(call flat_session,func,slow,$(FLAT_CASES)/$(1),$(2)); then \
	    echo "test-flat-timing: $(1) passed"; exit 1; fi
	@grep -E "^(FAIL|FLAT TIMING)" $(FLAT_CASES)/$(1).log
	@for finding in $(3); do \
	    grep -qF "$$finding" $(FLAT_CASES)/$(1).log || { echo "test-flat-timing: $(1) has no finding '$$finding'"; exit 1; }; \
	done
	@echo "test-flat-timing: $(1) fails as expected"
endef

test-flat-timing:
	@rm -rf $(FLAT_CASES) && mkdir -p $(FLAT_CASES)
	@test -f $(FLAT_SLICE_NETLIST) || { echo "test-flat-timing: no slice netlist $(FLAT_SLICE_NETLIST)"; exit 1; }
	@touch $(FLAT_CASES)/slice.spef
	$(call flat_failure,missing_spef,$(FLAT_CASE_INPUTS) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	    SLICE_SPEF=$(FLAT_CASES)/none.spef,"FAIL no slice SPEF")
	@sed '0,/^ INVx1_ASAP7_75t_R /s// INVx1_ASAP7_75t_Q /' $(FLAT_SLICE_NETLIST) > $(FLAT_CASES)/unlinked.v
	$(call flat_failure,unlinked,$(FLAT_CASE_INPUTS) SLICE_NETLIST=$(FLAT_CASES)/unlinked.v,\
	    "module INVx1_ASAP7_75t_Q not found" "shama_rtu did not link")
	$(call flat_failure,unparsed,$(FLAT_CASE_INPUTS) SLICE_NETLIST=$(FLAT_SLICE_NETLIST),\
	    "net no_such_net not found" "syntax error")
