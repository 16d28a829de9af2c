FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON ?= python3
PLACE_DENSITY ?= 0.60
export FLOW_HOME NUM_CORES PLACE_DENSITY

OPENROAD = openroad -threads $(NUM_CORES) -exit -no_init

.PHONY: all flow ci ci-flow model slice top slice-views check-flow test-flow-checks reset-sim stall-final eco-trial feed-points ir-split pictures clean-flow FORCE
.DELETE_ON_ERROR:

all: flow

# SOURCES
# RTL comes from the design descriptions, so that synthesis reads what sign-off reads.
SLICE_DESIGN ?= designs/rtu_slice.json
TOP_DESIGN ?= designs/shama_rtu.json
design_rtl = $(filter rtl/%,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))
SLICE_RTL = $(call design_rtl,$(SLICE_DESIGN))
TOP_RTL = $(call design_rtl,$(TOP_DESIGN))

# STAGE KEYS
# A stage reruns when the hash of its inputs changes, never because of a file date. Each key holds the hash of the
# stage's own files and settings and the key of the stage before it.
# The hash is written to a file named after the shell's process, and renamed only when it changed, so that two makes
# side by side (make signoff runs its steps in parallel) can check the same key.
define key
@mkdir -p $(@D) && { cat $(1); echo '$(2)'; } | sha256sum > $@.$$$$.new && \
    if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

# $(call stage,LEVEL,STAGE,SCRIPT,PREVIOUS STAGE,PREVIOUS OUTPUT,MORE INPUTS,SETTINGS)
define stage
build/$(1)/$(2).key: build/$(1)/$(4).key FORCE
	$$(call key,$(3) $(6) build/$(1)/$(4).key,$(7))

build/$(1)/$(2).odb: build/$(1)/$(2).key | $(5)
	@mkdir -p build/$(1)/logs
	@echo "$(1): $(2)"
	@LEVEL=$(1) $(OPENROAD) $(3) > build/$(1)/logs/$(2).log 2>&1 || { tail -20 build/$(1)/logs/$(2).log; exit 1; }
endef

# SYNTHESIS
# ORFS synthesizes each level. DONT_USE_CELLS goes on the command line because the platform overwrites it, and
# DFFHQx4 is left out because it has no scan twin. ORFS runs one job at a time, since its synthesis steps share
# files and broke under the jobs of make ci.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
orfs = $(MAKE) --no-print-directory --jobs 1 -C $(FLOW_HOME) \
    WORK_HOME=$(CURDIR)/build/$(1)/orfs \
    DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
    PROJECT_ROOT=$(CURDIR) \
    NUM_CORES=$(NUM_CORES) \
    DONT_USE_CELLS='$(DONT_USE)' \
    VERILOG_FILES='$(addprefix $(CURDIR)/,$(2))'

build/%/1_synth.v: build/%/synth.key
	@echo "$*: synthesis"
	@rm -rf build/$*/orfs && mkdir -p build/$*/logs
	@$(call orfs,$*,$(if $(filter rtu_slice,$*),$(SLICE_RTL),$(TOP_RTL))) synth > build/$*/logs/synth.log 2>&1 || \
	    { tail -20 build/$*/logs/synth.log; exit 1; }
	@cp build/$*/orfs/results/asap7/$*/base/1_2_yosys.v $@
	@grep "Chip area for top" build/$*/orfs/reports/asap7/$*/base/synth_stat.txt

# SLICE
SLICE_SDC = constraints/rtu_slice.sdc constraints/rtu_slice_budgets.sdc

build/rtu_slice/synth.key: FORCE
	$(call key,$(SLICE_RTL) flow/rtu_slice/config.mk constraints/rtu_slice_budgets.sdc,$(DONT_USE))

$(eval $(call stage,rtu_slice,floorplan,flow/rtu_slice/floorplan.tcl,synth,build/rtu_slice/1_synth.v,$(wildcard flow/rtu_slice/outline.tcl)))
$(eval $(call stage,rtu_slice,macros,flow/rtu_slice/macros.tcl,floorplan,build/rtu_slice/floorplan.odb))
$(eval $(call stage,rtu_slice,pins,flow/rtu_slice/pins.tcl,macros,build/rtu_slice/macros.odb))
$(eval $(call stage,rtu_slice,power,flow/rtu_slice/power.tcl,pins,build/rtu_slice/pins.odb))
$(eval $(call stage,rtu_slice,place,flow/place.tcl,power,build/rtu_slice/power.odb,flow/libraries.tcl $(SLICE_SDC),$(PLACE_DENSITY)))

build/rtu_slice/reports/place_timing.rpt: build/rtu_slice/place.odb flow/timing.tcl
	@echo "rtu_slice: timing"
	@LEVEL=rtu_slice $(OPENROAD) flow/timing.tcl > build/rtu_slice/logs/timing.log 2>&1 || \
	    { tail -20 build/rtu_slice/logs/timing.log; exit 1; }
	@cat $@ build/rtu_slice/logs/timing.log | grep -E "^(worst slack|tns)"

slice: build/rtu_slice/reports/place_timing.rpt

# SLICE VIEWS
# The top sees each slice through an abstract LEF and one Liberty view a corner, each written in a session of its own.
SLICE_VIEWS = build/rtu_slice/views
# The views are written again when the content of their inputs changes, not their dates: their key holds
# flow/abstract.tcl, the libraries, the SDC and the key of the database they come from (the final database once it
# exists, else the placed slice), so a fresh checkout of unchanged files keeps them.
SLICE_VIEWS_SOURCE = $(if $(wildcard build/rtu_slice/6_final.odb),build/backend/final.key,build/rtu_slice/place.key)
$(SLICE_VIEWS)/views.key: $(SLICE_VIEWS_SOURCE) FORCE
	$(call key,flow/abstract.tcl flow/libraries.tcl $(SLICE_SDC) $(SLICE_VIEWS_SOURCE))
$(SLICE_VIEWS)/rtu_slice_SS.lib $(SLICE_VIEWS)/rtu_slice.lef &: $(SLICE_VIEWS)/views.key | build/rtu_slice/place.odb
	@LEVEL=rtu_slice CORNERS=slow $(OPENROAD) flow/abstract.tcl > build/rtu_slice/logs/views_slow.log 2>&1
$(SLICE_VIEWS)/rtu_slice_TT.lib: $(SLICE_VIEWS)/views.key | build/rtu_slice/place.odb
	@LEVEL=rtu_slice CORNERS=typical $(OPENROAD) flow/abstract.tcl > build/rtu_slice/logs/views_typical.log 2>&1
$(SLICE_VIEWS)/rtu_slice_FF.lib: $(SLICE_VIEWS)/views.key | build/rtu_slice/place.odb
	@LEVEL=rtu_slice CORNERS=fast $(OPENROAD) flow/abstract.tcl > build/rtu_slice/logs/views_fast.log 2>&1

slice-views: $(SLICE_VIEWS)/rtu_slice.lef $(SLICE_VIEWS)/rtu_slice_SS.lib $(SLICE_VIEWS)/rtu_slice_TT.lib $(SLICE_VIEWS)/rtu_slice_FF.lib

# TOP
build/shama_rtu/synth.key: FORCE | slice-views
	$(call key,$(TOP_RTL) flow/shama_rtu/config.mk constraints/shama_rtu.sdc $(SLICE_VIEWS)/rtu_slice.lef $(SLICE_VIEWS)/rtu_slice_SS.lib,$(DONT_USE))

$(eval $(call stage,shama_rtu,floorplan,flow/shama_rtu/floorplan.tcl,synth,build/shama_rtu/1_synth.v))
$(eval $(call stage,shama_rtu,macros,flow/shama_rtu/macros.tcl,floorplan,build/shama_rtu/floorplan.odb))
$(eval $(call stage,shama_rtu,pins,flow/shama_rtu/pins.tcl,macros,build/shama_rtu/macros.odb))
$(eval $(call stage,shama_rtu,power,flow/shama_rtu/power.tcl,pins,build/shama_rtu/pins.odb))
$(eval $(call stage,shama_rtu,place,flow/top_place.tcl,power,build/shama_rtu/power.odb,flow/place.tcl flow/shama_rtu/place_seed.tcl flow/shama_rtu/wire_rc.tcl flow/libraries.tcl constraints/shama_rtu.sdc $(SLICE_VIEWS)/rtu_slice_FF.lib,$(PLACE_DENSITY)))

build/shama_rtu/reports/place_timing.rpt: build/shama_rtu/place.odb flow/timing.tcl
	@echo "shama_rtu: timing"
	@LEVEL=shama_rtu $(OPENROAD) flow/timing.tcl > build/shama_rtu/logs/timing.log 2>&1 || \
	    { tail -20 build/shama_rtu/logs/timing.log; exit 1; }
	@grep -E "^(worst slack|tns)" $@

top: build/shama_rtu/reports/place_timing.rpt

flow: slice top

# CHECKS
# The placed design against the constraints, the legality of the macros and the supplies, then against the floorplan
# and scan targets and the SLVT share.
check-flow-%: build/%/place.odb
	@LEVEL=$* ODB=$< $(OPENROAD) scripts/check_placed.tcl > build/$*/logs/check_placed.log 2>&1; \
	    status=$$?; grep -E "^(FAIL|CHECK)" build/$*/logs/check_placed.log; exit $$status
	@LEVEL=$* ODB=$< $(OPENROAD) scripts/check_floorplan.tcl > build/$*/logs/check_floorplan.log 2>&1; \
	    status=$$?; grep -E "^(FAIL|CHECK|[a-z ]+:)" build/$*/logs/check_floorplan.log; exit $$status
	@LEVEL=$* ODB=$< $(OPENROAD) scripts/slvt_share.tcl > build/$*/logs/slvt_share.log 2>&1; \
	    status=$$?; grep -E "^(FAIL|CHECK|SLVT)" build/$*/logs/slvt_share.log; exit $$status
	$(if $(filter rtu_slice,$*),@LEVEL=$* ODB=$< REPORT=build/$*/reports/place_stall.rpt $(OPENROAD) scripts/check_stall.tcl \
	    > build/$*/logs/check_stall.log 2>&1; status=$$?; grep -E "^(FAIL|CHECK)" build/$*/logs/check_stall.log; exit $$status)

check-flow: check-flow-rtu_slice check-flow-shama_rtu

# CHECK TESTS
# Every check must fail on a broken copy of the placed slice, with each of the findings expected of it.
FLOW_CASES = tests/cases/flow
CASES = build/rtu_slice/cases
# The wide-wire scripts' cases are small databases of the kit's technology alone (tests/cases/flow/wide_wires.py).
WIDE_CASES = $(CASES)/wide
TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
OPENROAD_PYTHON = openroad -python -exit

# $(call expect_failure,NAME,COMMAND,FINDINGS)
define expect_failure
	@if $(2) > $(CASES)/$(1).log 2>&1; then echo "$(1): passed a broken input"; exit 1; fi
	@for finding in $(3); do \
	    grep -q "$$finding" $(CASES)/$(1).log || { echo "$(1): no finding '$$finding'"; exit 1; }; \
	done
	@echo "$(1): fails as expected"
endef

test-flow-checks: build/rtu_slice/place.odb
	@mkdir -p $(CASES)
	@for case in floorplan placed slvt; do \
	    ODB=$< OUT=$(CASES)/$$case.odb $(OPENROAD) $(FLOW_CASES)/break_$$case.tcl > $(CASES)/break_$$case.log 2>&1 || exit 1; \
	done
	$(call expect_failure,check_floorplan,LEVEL=rtu_slice ODB=$(CASES)/floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl,\
	    "not MY" "not flush with the core's east edge" "out of order")
	$(call expect_failure,check_placed,LEVEL=rtu_slice ODB=$(CASES)/placed.odb SDC=$(FLOW_CASES)/unmatched.sdc \
	    $(OPENROAD) scripts/check_placed.tcl,\
	    "constraint matches nothing" "check_setup" "overlap" "off the tracks" "supply pins are not on")
	$(call expect_failure,slvt_share,ODB=$(CASES)/slvt.odb $(OPENROAD) scripts/slvt_share.tcl,"more than 28%")
	$(call expect_failure,check_stall,LEVEL=rtu_slice ODB=$< EXTRA_SDC=$(FLOW_CASES)/slow_stall.sdc \
	    $(OPENROAD) scripts/check_stall.tcl,"below 150")
	$(call expect_failure,ir_split,$(PYTHON) scripts/ir_split.py $(FLOW_CASES)/ir_split/slice.json \
	    $(FLOW_CASES)/ir_split/top_over.json,"above its share" "together")
	$(call expect_failure,hold_classes,ODB=$< $(OPENROAD) scripts/hold_classes.tcl,"no hold buffer")
	$(call expect_failure,ir_split_missing,$(PYTHON) scripts/ir_split.py $(FLOW_CASES)/ir_split/slice.json \
	    $(FLOW_CASES)/ir_split/top_missing.json,"no ir_drop_pct")
	$(call expect_failure,ir_split_level,$(PYTHON) scripts/ir_split.py $(FLOW_CASES)/ir_split/slice.json \
	    $(FLOW_CASES)/ir_split/top_from_slice.json,"not of shama_rtu")
	$(call expect_failure,ir_split_error,$(PYTHON) scripts/ir_split.py $(FLOW_CASES)/ir_split/slice.json \
	    $(FLOW_CASES)/ir_split/top_ir_error.json,"ended as error")
	@$(PYTHON_EXE) scripts/compare_shapes.py $(FLOW_CASES)/shapes_same.json > $(CASES)/compare_shapes_same.log 2>&1 || \
	    { echo "compare_shapes: failed a segmented run with its shapes unchanged"; exit 1; }
	$(call expect_failure,compare_shapes,$(PYTHON_EXE) scripts/compare_shapes.py $(FLOW_CASES)/shapes_moved.json,\
	    "differs on M7")
	$(call expect_failure,compare_shapes_empty,$(PYTHON_EXE) scripts/compare_shapes.py $(FLOW_CASES)/shapes_empty.json,\
	    "no re-encoded net")
	@TECH_LEF=$(TECH_LEF) OUT=$(WIDE_CASES) $(OPENROAD_PYTHON) $(FLOW_CASES)/wide_wires.py > $(CASES)/wide_wires.log 2>&1 || \
	    { tail -5 $(CASES)/wide_wires.log; exit 1; }
	@ODB=$(WIDE_CASES)/wide_clean.odb $(OPENROAD_PYTHON) scripts/check_wide_clearance.py > $(CASES)/wide_clean.log 2>&1 || \
	    { echo "check_wide_clearance: failed a wide wire with its neighbour 0.2 um away"; exit 1; }
	$(call expect_failure,wide_short,ODB=$(WIDE_CASES)/wide_short.odb $(OPENROAD_PYTHON) scripts/check_wide_clearance.py,\
	    "1 shorts")
	$(call expect_failure,wide_spacing,ODB=$(WIDE_CASES)/wide_spacing.odb $(OPENROAD_PYTHON) \
	    scripts/check_wide_clearance.py,"1 closer than 0.072 um")
	$(call expect_failure,wide_clearance_none,ODB=$(WIDE_CASES)/wide_none.odb $(OPENROAD_PYTHON) \
	    scripts/check_wide_clearance.py,"no wide segment")
	@MODE=hold ODB=$(WIDE_CASES)/wide_clean.odb OUT_ODB=$(WIDE_CASES)/held.odb $(OPENROAD_PYTHON) scripts/hold_wide_wires.py \
	    > $(CASES)/wide_hold.log 2>&1 && MODE=release ODB=$(WIDE_CASES)/held.odb OUT_ODB=$(WIDE_CASES)/released.odb \
	    BEFORE_SHAPES=$(WIDE_CASES)/held.odb.shapes.json $(OPENROAD_PYTHON) scripts/hold_wide_wires.py >> $(CASES)/wide_hold.log 2>&1 \
	    && $(PYTHON_EXE) scripts/compare_shapes.py $(WIDE_CASES)/released.odb.shapes.json >> $(CASES)/wide_hold.log 2>&1 || \
	    { echo "hold_wide_wires: the hold and release of a clean wide wire failed"; tail -3 $(CASES)/wide_hold.log; exit 1; }
	$(call expect_failure,wide_hold_twice,MODE=hold ODB=$(WIDE_CASES)/held.odb OUT_ODB=$(WIDE_CASES)/twice.odb \
	    $(OPENROAD_PYTHON) scripts/hold_wide_wires.py,"held already")
	$(call expect_failure,wide_hold_none,MODE=hold ODB=$(WIDE_CASES)/wide_none.odb OUT_ODB=$(WIDE_CASES)/none.odb \
	    $(OPENROAD_PYTHON) scripts/hold_wide_wires.py,"no net to hold")
	$(call expect_failure,wide_release_lost,MODE=release ODB=$(WIDE_CASES)/wide_lost.odb OUT_ODB=$(WIDE_CASES)/lost.odb \
	    $(OPENROAD_PYTHON) scripts/hold_wide_wires.py,"has lost its wide segments")
	$(call expect_failure,wide_release_unheld,MODE=release ODB=$(WIDE_CASES)/wide_clean.odb \
	    OUT_ODB=$(WIDE_CASES)/unheld.odb $(OPENROAD_PYTHON) scripts/hold_wide_wires.py,"no net to release")

# STALL RESERVE ON THE ROUTED SLICE
stall-final: build/rtu_slice/6_final.odb
	@mkdir -p build/final_checks
	@LEVEL=rtu_slice ODB=$< SPEF=build/rtu_slice/6_final.spef PROPAGATED=1 REPORT=build/final_checks/stall.rpt \
	    $(OPENROAD) scripts/check_stall.tcl > build/final_checks/stall.log 2>&1; status=$$?; \
	    grep -E "^(FAIL|CHECK)" build/final_checks/stall.log; exit $$status

# SCAN INPUT PATHS OF THE SLICE
# The top cuts the clk paths into the slices' scan_in pins. This proves on the slice's final netlist that each of
# those ports reaches only SI pins of scan flops selected by scan_en, and fails for a flop whose select is moved.
SCAN_IN_ODB ?= build/rtu_slice/6_final.odb

.PHONY: check-scan-in-path check-scan-in-path-top test-check-scan-in-path
check-scan-in-path: $(SCAN_IN_ODB)
	@mkdir -p build/final_checks
	@ODB=$< $(OPENROAD) scripts/check_scan_in_path.tcl > build/final_checks/scan_in_path.log 2>&1; status=$$?; \
	    grep -E "^(FAIL|CHECK)|Error" build/final_checks/scan_in_path.log; exit $$status

# The top's func SDC cuts the setup paths from its own scan_in ports on the same proof, on the top's final database.
check-scan-in-path-top: build/shama_rtu/6_final.odb
	@mkdir -p build/final_checks
	@ODB=$< $(OPENROAD) scripts/check_scan_in_path.tcl > build/final_checks/scan_in_path_top.log 2>&1; status=$$?; \
	    grep -E "^(FAIL|CHECK)|Error" build/final_checks/scan_in_path_top.log; exit $$status

test-check-scan-in-path: $(SCAN_IN_ODB)
	@mkdir -p build/final_checks
	@if MUTATE=select ODB=$< $(OPENROAD) scripts/check_scan_in_path.tcl > build/final_checks/scan_in_path_bad.log 2>&1; \
	    then echo "test-check-scan-in-path: a moved select passed"; exit 1; fi
	@grep -q "not from scan_en" build/final_checks/scan_in_path_bad.log || \
	    { echo "test-check-scan-in-path: no finding 'not from scan_en'"; exit 1; }
	@echo "test-check-scan-in-path: a moved select fails as expected"

# ECO TRIAL
# The ECO's window compare and two flops are placed once on a copy of the base database, with every base cell locked,
# and the stall reserve is checked again with their loads. It must also fail for a patch that outgrows 150 cells.
ECO_BASE ?= build/rtu_slice/6_final.odb
ECO_TRIAL = build/eco_trial

eco-trial: $(ECO_BASE) flow/eco_trial.tcl
	@mkdir -p $(ECO_TRIAL)
	@LEVEL=rtu_slice ODB=$(ECO_BASE) OUT=$(ECO_TRIAL)/trial.odb $(OPENROAD) flow/eco_trial.tcl > $(ECO_TRIAL)/trial.log 2>&1; \
	    status=$$?; grep -E "^(FAIL|CHECK)" $(ECO_TRIAL)/trial.log; exit $$status
	@LEVEL=rtu_slice ODB=$(ECO_TRIAL)/trial.odb PROPAGATED=1 REPORT=$(ECO_TRIAL)/stall.rpt $(OPENROAD) scripts/check_stall.tcl \
	    > $(ECO_TRIAL)/stall.log 2>&1; status=$$?; grep -E "^(FAIL|CHECK)" $(ECO_TRIAL)/stall.log; exit $$status
	@if LEVEL=rtu_slice ODB=$(ECO_BASE) OUT=$(ECO_TRIAL)/oversized.odb COPIES=3 $(OPENROAD) flow/eco_trial.tcl \
	    > $(ECO_TRIAL)/oversized.log 2>&1; then echo "eco-trial: passed a patch of three compare blocks"; exit 1; fi
	@grep -q "more than 150" $(ECO_TRIAL)/oversized.log || { echo "eco-trial: no finding 'more than 150'"; exit 1; }
	@echo "eco-trial: an oversized patch fails as expected"

# IR SPLIT
# The static drops of the slice's and the top's whole sign-off runs, added.
ir-split:
	@$(PYTHON) scripts/ir_split.py build/signoff/rtu_slice/report.json build/signoff/shama_rtu/report.json

# SLICE FEED POINTS
# The slice's IR run is fed where the placed top's M7 straps cross its M6 supply pins.
feed-points: build/shama_rtu/power.odb build/rtu_slice/power.odb scripts/slice_feed_points.tcl
	@OUT=signoff/rtu_slice.sources.toml $(OPENROAD) scripts/slice_feed_points.tcl > build/shama_rtu/logs/feed_points.log 2>&1 || \
	    { tail -5 build/shama_rtu/logs/feed_points.log; exit 1; }
	@grep "^#" signoff/rtu_slice.sources.toml

# FOUR-STATE RESET CHECK
# Icarus runs the cluster's RTL with unknown start values. It must pass with the resets applied, and must fail
# when no reset is applied.
reset-sim:
	@scripts/reset_x_sim.sh build/reset_x
	@if scripts/reset_x_sim.sh build/reset_x_fault +no_reset > /dev/null; then \
	    echo "reset-sim: passed with no reset applied"; exit 1; fi
	@echo "reset-sim: fails as expected with no reset applied"

include flow/scan_sim.mk
include flow/flat.mk

# MODEL CHECKING
# The Murphi models run outside CI (apt package rumur).
model:
	bash model/murphi/run.sh

# CI
# The slice, the main partition, through global and detailed placement with its checks.
ci-flow: slice check-flow-rtu_slice test-flow-checks

# Every step of a landing runs in one make, side by side, and leaves build/ci/STEP.pass when it passed. A signoff
# run passes only with exit status 0, no FAIL or ERROR line and the verdict SIGNOFF PARTIAL. The top is checked
# early on its synthesized netlist, since CI places only the slice.
CI = build/ci
CI_JOBS ?= 8
CI_STEPS = function-slice function-top place-slice checks-slice check-tests early-slice synth-top early-top reset-x \
    signoff-steps mode-sdc
FUNCTION_CHECKS = lock,design,bench,mutants,coverage

# $(call signoff_step,ARGUMENTS)
define signoff_step
	@signoff run $(1) > $(CI)/$(basename $(@F)).log 2>&1; status=$$?; \
	    grep -E "^(PASS|FAIL|ERROR|OPEN|SIGNOFF| +(fail|error))" $(CI)/$(basename $(@F)).log; \
	    if [ $$status -ne 0 ] || grep -qE "^(FAIL|ERROR)" $(CI)/$(basename $(@F)).log || \
	        ! tail -1 $(CI)/$(basename $(@F)).log | grep -q "^SIGNOFF PARTIAL"; then exit 1; fi
	@touch $@
	@echo "CI PASS $(basename $(@F)) at $$(( $$(date +%s) - $$(cat $(CI)/start) )) s"
endef

define pass_step
	@touch $@
	@echo "CI PASS $(basename $(@F)) at $$(( $$(date +%s) - $$(cat $(CI)/start) )) s"
endef

$(CI)/function-slice.pass:
	$(call signoff_step,signoff/rtu_slice.toml --only $(FUNCTION_CHECKS) --out build/signoff/ci_slice)

$(CI)/function-top.pass:
	$(call signoff_step,signoff/shama_rtu.toml --only $(FUNCTION_CHECKS) --out build/signoff/ci_top)

$(CI)/place-slice.pass: build/rtu_slice/reports/place_timing.rpt
	$(pass_step)

$(CI)/checks-slice.pass: check-flow-rtu_slice
	$(pass_step)

$(CI)/check-tests.pass: test-flow-checks
	$(pass_step)

$(CI)/reset-x.pass: reset-sim
	$(pass_step)

$(CI)/signoff-steps.pass: test-signoff-steps
	$(pass_step)

$(CI)/early-slice.pass: build/rtu_slice/place.odb
	$(call signoff_step,signoff/rtu_slice.toml --early $<)

$(CI)/synth-top.pass: build/shama_rtu/1_synth.v
	$(pass_step)

$(CI)/early-top.pass: build/shama_rtu/1_synth.v
	$(call signoff_step,signoff/shama_rtu.toml --early $<)

$(CI)/mode-sdc.pass: build/rtu_slice/1_synth.v build/shama_rtu/1_synth.v
	@$(MAKE) --no-print-directory mode-sdc-test mode-sdc-test-fails
	$(pass_step)

ci:
	@rm -rf $(CI) && mkdir -p $(CI) && date +%s > $(CI)/start
	@$(MAKE) --no-print-directory --keep-going --jobs $(CI_JOBS) --output-sync=target \
	    $(addprefix $(CI)/,$(addsuffix .pass,$(CI_STEPS))) || true
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if [ -f $(CI)/$$step.pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "CI FAIL $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed in $$(( $$(date +%s) - $$(cat $(CI)/start) )) s"; \
	test $$failed -eq 0

# SIGN-OFF
# Every level from a clean checkout, then the sign-off command on the slice and on the top, our own checks, the ECO
# revision at both levels and the hand-off views of both revisions. The steps run in two lanes (below), and each
# leaves build/signoff/steps/STEP.log, and STEP.pass when it passed. A step runs even when one before it failed, and
# the last line counts the steps that failed. Every back-end stage keeps its own pinned thread count, so the results
# do not depend on SIGNOFF_JOBS.
SIGNOFF_OUT = build/signoff
SIGNOFF_STEPS = slice-gds slice-views signoff-slice top-gds signoff-top eco eco-signoff-top stall-final \
    check-scan-in-path eco-trial scan-sim-final reset-sim flat-timing scan-sim-top check-scan-in-path-top \
    eco-top-layout-test handoff handoff-sdc-test handoff-sdc-test-fails mode-sdc-test-final ir-split eco-handoff \
    eco-handoff-sdc-test
SIGNOFF_JOBS ?= 3
# Cores of each sign-off run. The two top runs go side by side at seven cores each (as the runs of 05:16 on
# 2026-12-26 did, in memory), with the slice's lane beside them; a slice run takes six.
SIGNOFF_TOP_CORES ?= 7
SIGNOFF_SLICE_CORES ?= 6
STEPS = $(SIGNOFF_OUT)/steps

# Three lanes, one a job: the top's lane (its back end and its sign-off run), the ECO top's lane (its run and
# hand-off, beside the base top's run once the top's GDS and the ECO slice are made), and the slice's lane, every
# other step one after another in the order below. Each step waits for the steps whose results it reads, and a step
# of a lane also for the one before it, so that the top's lane, the longest, never waits for a free job. In the
# release run of 1.0 the two top runs of about 1.5 h each followed one another in one lane. The top's run reads the
# slice's report in its levels and power checks, so the slice's run comes first in its lane.
TOP_LANE = slice-views top-gds signoff-top
ECO_TOP_LANE = eco-signoff-top eco-handoff eco-handoff-sdc-test
SLICE_LANE = slice-views signoff-slice eco stall-final check-scan-in-path eco-trial scan-sim-final reset-sim \
    flat-timing scan-sim-top check-scan-in-path-top eco-top-layout-test handoff handoff-sdc-test \
    handoff-sdc-test-fails mode-sdc-test-final ir-split
# $(call lane,STEPS): each step waits for the one before it
lane = $(if $(word 2,$(1)),$(eval $(STEPS)/$(word 2,$(1)).done: $(STEPS)/$(word 1,$(1)).done)$(call lane,$(wordlist 2,$(words $(1)),$(1))))
$(STEPS)/slice-views.done: $(STEPS)/slice-gds.done
$(call lane,$(TOP_LANE))
$(call lane,$(ECO_TOP_LANE))
$(call lane,$(SLICE_LANE))
# Each top run reads its slice's report, and the top's results come from the top's lane.
$(STEPS)/signoff-top.done: $(STEPS)/signoff-slice.done
$(STEPS)/eco-signoff-top.done: $(STEPS)/eco.done $(STEPS)/top-gds.done
$(STEPS)/flat-timing.done $(STEPS)/scan-sim-top.done $(STEPS)/check-scan-in-path-top.done \
    $(STEPS)/eco-top-layout-test.done $(STEPS)/handoff.done: $(STEPS)/top-gds.done
$(STEPS)/ir-split.done: $(STEPS)/signoff-top.done

$(STEPS)/%.done:
	@mkdir -p $(@D); start=$$(date +%s); echo "== $* from $$(date -u +%H:%M)"; \
	if $(MAKE) --no-print-directory $* > $(@D)/$*.log 2>&1; then result=PASS; touch $(@D)/$*.pass; else result=FAIL; fi; \
	tail -n 4 $(@D)/$*.log | sed 's/^/    /'; \
	echo "SIGNOFF STEP $$result $* in $$(( $$(date +%s) - start )) s"; touch $@

.PHONY: signoff signoff-slice signoff-top scan-sim-final test-signoff-steps
signoff-slice:
	@signoff run signoff/rtu_slice.toml -j $(SIGNOFF_SLICE_CORES) --out $(SIGNOFF_OUT)/rtu_slice > $(SIGNOFF_OUT)/rtu_slice.log 2>&1; \
	    status=$$?; tail -1 $(SIGNOFF_OUT)/rtu_slice.log; exit $$status

signoff-top:
	@signoff run signoff/shama_rtu.toml -j $(SIGNOFF_TOP_CORES) --out $(SIGNOFF_OUT)/shama_rtu > $(SIGNOFF_OUT)/shama_rtu.log 2>&1; \
	    status=$$?; tail -1 $(SIGNOFF_OUT)/shama_rtu.log; exit $$status

scan-sim-final:
	@$(MAKE) --no-print-directory scan-sim-slice SCAN_SIM_ODB=build/rtu_slice/6_final.odb

signoff:
	@rm -rf $(STEPS) && mkdir -p $(STEPS) && date +%s > $(STEPS)/start
	@$(MAKE) --no-print-directory --keep-going --jobs $(SIGNOFF_JOBS) $(addprefix $(STEPS)/,$(addsuffix .done,$(SIGNOFF_STEPS))) || true
	@failed=0; for step in $(SIGNOFF_STEPS); do \
	    if [ -f $(STEPS)/$$step.pass ]; then echo "SIGNOFF STEP PASS $$step"; \
	    else echo "SIGNOFF STEP FAIL $$step"; failed=$$((failed + 1)); fi; \
	done; echo "$$failed of $(words $(SIGNOFF_STEPS)) steps failed in $$(( $$(date +%s) - $$(cat $(STEPS)/start) )) s"; \
	test $$failed -eq 0

# The count must fail on a step that fails and on one that is missing, and a step must still run after one before
# it failed.
SIGNOFF_TEST = build/signoff_test
test-signoff-steps:
	@rm -rf $(SIGNOFF_TEST)
	@if $(MAKE) --no-print-directory signoff SIGNOFF_OUT=$(SIGNOFF_TEST) \
	    SIGNOFF_STEPS="signoff-test-fails signoff-test-after no-such-step" > $(SIGNOFF_TEST).log 2>&1; then \
	    echo "test-signoff-steps: passed failing steps"; exit 1; fi
	@grep -E "^(SIGNOFF STEP|[0-9]+ of)" $(SIGNOFF_TEST).log
	@for finding in "SIGNOFF STEP FAIL signoff-test-fails" "SIGNOFF STEP PASS signoff-test-after" \
	    "SIGNOFF STEP FAIL no-such-step" "2 of 3 steps failed"; do \
	    grep -qF "$$finding" $(SIGNOFF_TEST).log || { echo "test-signoff-steps: no finding '$$finding'"; exit 1; }; \
	done
	@echo "test-signoff-steps: fails as expected"

.PHONY: signoff-test-fails signoff-test-after
signoff-test-fails:
	@false
signoff-test-after:
	@test -f $(SIGNOFF_TEST)/steps/signoff-test-fails.done
$(SIGNOFF_TEST)/steps/signoff-test-after.done: $(SIGNOFF_TEST)/steps/signoff-test-fails.done

# PICTURES
# KLayout draws each placed level from a DEF, with cells coloured by unit.
PYTHON_EXE ?= python3
# The top's extraction checks its segmented copy with the klayout module (flow/extract.tcl).
export PYTHON_EXE
PICTURES = build/rtu_slice/reports/place.png build/shama_rtu/reports/place.png

build/rtu_slice/reports/%.png: build/rtu_slice/%.odb scripts/write_def.tcl scripts/picture.py
	@mkdir -p $(@D)
	@ODB=$< DEF=$(@:.png=.def) $(OPENROAD) scripts/write_def.tcl > build/rtu_slice/logs/picture.log 2>&1
	@$(PYTHON_EXE) scripts/picture.py rtu_slice $(@:.png=.def) $@

build/shama_rtu/reports/%.png: build/shama_rtu/%.odb scripts/write_def.tcl scripts/picture.py
	@mkdir -p $(@D)
	@ODB=$< DEF=$(@:.png=.def) $(OPENROAD) scripts/write_def.tcl > build/shama_rtu/logs/picture.log 2>&1
	@$(PYTHON_EXE) scripts/picture.py shama_rtu $(@:.png=.def) $@

pictures: $(PICTURES)

clean-flow:
	rm -rf build/rtu_slice build/shama_rtu

FORCE:

include flow/backend.mk
include flow/top_backend.mk
include flow/handoff.mk

include eco/eco.mk
