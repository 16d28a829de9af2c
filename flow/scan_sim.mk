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
