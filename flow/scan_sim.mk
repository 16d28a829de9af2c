# SCAN SHIFT SIMULATION
# The slice's gate netlist shifts a pattern through every chain in mode shift. SCAN_SIM_ODB selects a later
# database (SCAN_SIM_ODB=build/rtu_slice/6_final.odb for the final one). The targets name no database as a
# prerequisite, so that they never start the back end, and the script fails when the database is missing.
SCAN_SIM = build/scan_sim
SCAN_SIM_ODB ?= build/backend/scan.odb

.PHONY: scan-sim-slice test-scan-sim
scan-sim-slice:
	@$(PYTHON) scripts/scan_shift_sim.py --level rtu_slice --odb $(SCAN_SIM_ODB) --out $(SCAN_SIM)/rtu_slice \
	    --jobs $(NUM_CORES)

# The same run on a copy whose chains 3 and 5 cross must fail in the trace and in the simulation.
SCAN_SIM_BROKEN = $(SCAN_SIM)/broken
SCAN_SIM_FINDINGS = "FAIL chain 3: scan_out[3] traces back to scan_in[5]" \
    "FAIL chain 3: marker reached scan_out[3] after" "SCAN SHIFT FAIL"

test-scan-sim:
	@mkdir -p $(SCAN_SIM_BROKEN)
	@ODB=$(SCAN_SIM_ODB) OUT=$(SCAN_SIM_BROKEN)/broken.odb $(OPENROAD) tests/cases/flow/break_scan_chain.tcl \
	    > $(SCAN_SIM_BROKEN)/break.log 2>&1 || { tail -5 $(SCAN_SIM_BROKEN)/break.log; exit 1; }
	@if $(PYTHON) scripts/scan_shift_sim.py --level rtu_slice --odb $(SCAN_SIM_BROKEN)/broken.odb \
	    --out $(SCAN_SIM_BROKEN) --jobs $(NUM_CORES) > $(SCAN_SIM_BROKEN)/scan_shift_sim.log 2>&1; then \
	    echo "test-scan-sim: passed crossed chains"; exit 1; fi
	@grep -E "^(FAIL|SCAN SHIFT)" $(SCAN_SIM_BROKEN)/scan_shift_sim.log
	@for finding in $(SCAN_SIM_FINDINGS); do \
	    grep -qF "$$finding" $(SCAN_SIM_BROKEN)/scan_shift_sim.log || { echo "test-scan-sim: no finding '$$finding'"; exit 1; }; \
	done
	@echo "test-scan-sim: fails as expected"

# TOP
# Each cluster chain runs through the top's own segment and the chains of two slices, so the top's run reads every
# slice instance as the slice's final netlist, with the chain table of the slice's own trace. SCAN_SIM_TOP_ODB
# selects the top's database and SCAN_SIM_TOP_SLICE_ODB the slice's. Neither is a prerequisite, as above.
SCAN_SIM_TOP = build/scan_sim_top
SCAN_SIM_TOP_ODB ?= build/shama_rtu/6_final.odb
SCAN_SIM_TOP_SLICE_ODB ?= build/rtu_slice/6_final.odb
SCAN_SIM_TOP_RUN = $(PYTHON) scripts/scan_shift_sim.py --level shama_rtu --clock scan_clk \
    --hold test_mode=1 scan_en=1 rst_n=1 gather_rst_n=1 --block rtu_slice=$(SCAN_SIM_TOP)/rtu_slice --jobs $(NUM_CORES)

.PHONY: scan-sim-top-slice scan-sim-top test-scan-sim-top
scan-sim-top-slice:
	@$(PYTHON) scripts/scan_shift_sim.py --level rtu_slice --odb $(SCAN_SIM_TOP_SLICE_ODB) --out $(SCAN_SIM_TOP)/rtu_slice \
	    --trace-only --jobs $(NUM_CORES)

scan-sim-top: scan-sim-top-slice
	@$(SCAN_SIM_TOP_RUN) --odb $(SCAN_SIM_TOP_ODB) --out $(SCAN_SIM_TOP)/shama_rtu

# The same run on a copy whose cluster chains 1 and 2 cross inside the top's segments must fail in the trace and in
# the simulation.
SCAN_SIM_TOP_BROKEN = $(SCAN_SIM_TOP)/broken
SCAN_SIM_TOP_FINDINGS = "FAIL chain 1: scan_out[1] traces back to scan_in[2]" \
    "FAIL chain 1: marker reached scan_out[1] after" "SCAN SHIFT FAIL"

test-scan-sim-top: scan-sim-top-slice
	@mkdir -p $(SCAN_SIM_TOP_BROKEN)
	@ODB=$(SCAN_SIM_TOP_ODB) OUT=$(SCAN_SIM_TOP_BROKEN)/broken.odb $(OPENROAD) tests/cases/flow/break_top_scan_chain.tcl \
	    > $(SCAN_SIM_TOP_BROKEN)/break.log 2>&1 || { tail -5 $(SCAN_SIM_TOP_BROKEN)/break.log; exit 1; }
	@if $(SCAN_SIM_TOP_RUN) --odb $(SCAN_SIM_TOP_BROKEN)/broken.odb --out $(SCAN_SIM_TOP_BROKEN) \
	    > $(SCAN_SIM_TOP_BROKEN)/scan_shift_sim.log 2>&1; then \
	    echo "test-scan-sim-top: passed crossed chains"; exit 1; fi
	@grep -E "^(FAIL|SCAN SHIFT)" $(SCAN_SIM_TOP_BROKEN)/scan_shift_sim.log
	@for finding in $(SCAN_SIM_TOP_FINDINGS); do \
	    grep -qF "$$finding" $(SCAN_SIM_TOP_BROKEN)/scan_shift_sim.log || \
	        { echo "test-scan-sim-top: no finding '$$finding'"; exit 1; }; \
	done
	@echo "test-scan-sim-top: fails as expected"
