FLOW := build/flow
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
OPENROAD := openroad -no_init -no_splash -exit
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)

SYNTH_INPUTS = design.json $(RTL) flow/synth.tcl
FLOORPLAN_INPUTS = $(FLOW)/synth.v flow/setup.tcl flow/scan.tcl flow/floorplan.tcl
PDN_INPUTS = $(FLOW)/floorplan.odb flow/setup.tcl flow/pdn.tcl
PLACE_INPUTS = $(FLOW)/pdn.odb flow/setup.tcl flow/scan.tcl flow/guide.tcl flow/place.tcl constraints/func.sdc

.PHONY: synth floorplan pdn place check_floorplan clean_flow

# a stage runs again only when the content of its inputs differs from its last run
define stage
	@mkdir -p $(FLOW)
	@hash=$$(sha256sum $(2) | cut -c1-64 | sha256sum | cut -c1-64); \
	if [ -f $(3) ] && [ "$$hash" = "$$(cat $(FLOW)/$(1).hash 2>/dev/null)" ]; then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $(FLOW)/$(1).hash; \
	  start=$$(date +%s); \
	  $(4) > $(FLOW)/$(1).out 2>&1 || { tail -20 $(FLOW)/$(1).out; echo "$(1): failed, see $(FLOW)/$(1).log"; exit 1; }; \
	  echo "$(1): $$(( $$(date +%s) - $$start )) s"; \
	  echo $$hash > $(FLOW)/$(1).hash; \
	fi
endef

synth:
	$(call stage,synth,$(SYNTH_INPUTS),$(FLOW)/synth.v,FLOW_OUT=$(abspath $(FLOW)) yosys -q -l $(FLOW)/synth.log -c flow/synth.tcl)

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(FLOW)/floorplan.odb,FLOW_OUT=$(abspath $(FLOW)) $(OPENROAD) -log $(FLOW)/floorplan.log flow/floorplan.tcl)

pdn: floorplan
	$(call stage,pdn,$(PDN_INPUTS),$(FLOW)/pdn.odb,FLOW_OUT=$(abspath $(FLOW)) $(OPENROAD) -log $(FLOW)/pdn.log flow/pdn.tcl)

place: pdn
	$(call stage,place,$(PLACE_INPUTS),$(FLOW)/place.odb,FLOW_OUT=$(abspath $(FLOW)) $(OPENROAD) -log $(FLOW)/place.log flow/place.tcl)

check_floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

clean_flow:
	rm -rf $(FLOW)

.PHONY: check-scan check-x check-clocks check-rate check-alpha check-window check-reset-race

NETLIST ?= $(FLOW)/final.v
CLOCK_DB ?= $(FLOW)/final.odb
CLOCK_SPEF ?= $(basename $(CLOCK_DB))

check-scan:
	scripts/scan_flush $(NETLIST)

check-x:
	scripts/xcheck

# every size that the specification offers at the line rate, and the next size refused
check-rate:
	scripts/line_rate

check-alpha:
	scripts/alpha_update

# combiner window accesses around channel 0's first-tap updates, LANES = 3 and 4
check-window:
	scripts/window_update

check-reset-race:
	scripts/reset_race

# extracted wires of each corner: CLOCK_SPEF_slow.spef, _typ.spef and _fast.spef
check-clocks:
	FLOW_THREADS=2 scripts/clock_report.tcl $(CLOCK_DB) $(CLOCK_SPEF)

.PHONY: ci ci-function ci-own ci-flow ci-early ci-model

SIGNOFF_CORES ?= 8
# the two ECO revisions' runs side by side
ECO_SIGNOFF_CORES ?= 7

# continuous integration: function checks, the flow through placement with
# its gate, early sign-off on the placed database and the floorplan check
ci: ci-model ci-function ci-own ci-flow ci-early check_floorplan
	@echo "ci: 6 passed, 0 failed"

# own simulations: line rate of each offered size, one ALPHA per detect update, first-tap
# updates beside window accesses, reset races
ci-own: check-rate check-alpha check-window check-reset-race

ci-model:
	python3 tests/test_model.py
	python3 model/gen_cases.py --check

ci-function:
	signoff run signoff/damson_eq.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci-function

ci-flow: place
	scripts/log_gate $(FLOW)/place.log

ci-early: place
	signoff run signoff/damson_eq.toml --early $(FLOW)/place.odb -j $(SIGNOFF_CORES) --out build/signoff/ci-early

# after placement: clock tree, routing, finish and the hand-off views
SDC ?= constraints/func.sdc
LATE = FLOW_OUT=$(abspath $(FLOW)) FLOW_SDC=$(abspath $(SDC))
CTS_INPUTS = $(FLOW)/place.odb $(SDC) flow/corners.tcl flow/cts.tcl
ROUTE_INPUTS = $(FLOW)/cts.odb $(SDC) flow/corners.tcl flow/route.tcl
REPAIR_INPUTS = $(FLOW)/routed.odb $(FLOW)/routed.spef $(SDC) flow/corners.tcl flow/repair.tcl flow/skew.tcl
REPAIR2_INPUTS = $(FLOW)/repaired.odb $(FLOW)/repaired.spef $(SDC) flow/corners.tcl flow/repair.tcl flow/skew.tcl
REPAIR3_INPUTS = $(FLOW)/repaired2.odb $(FLOW)/repaired2.spef $(SDC) flow/corners.tcl flow/repair.tcl flow/skew.tcl
REPAIR4_INPUTS = $(FLOW)/repaired3.odb $(FLOW)/repaired3.spef $(SDC) flow/corners.tcl flow/repair.tcl flow/skew.tcl
HOLD_INPUTS = $(FLOW)/repaired4.odb $(FLOW)/repaired4.spef $(SDC) flow/corners.tcl flow/hold.tcl
FINISH_INPUTS = $(FLOW)/holdfixed.odb $(SDC) flow/corners.tcl flow/finish.tcl flow/stream.py flow/picture.py
corner_slow := slow_1p08V_125C
corner_typ := typ_1p20V_25C
corner_fast := fast_1p32V_m40C

.PHONY: cts route repair repair2 repair3 repair4 hold finish

cts: place
	$(call stage,cts,$(CTS_INPUTS),$(FLOW)/cts.odb,$(LATE) FLOW_THREADS=4 $(OPENROAD) -log $(FLOW)/cts.log flow/cts.tcl)

route: cts
	$(call stage,route,$(ROUTE_INPUTS),$(FLOW)/routed.odb,$(LATE) FLOW_THREADS=8 $(OPENROAD) -log $(FLOW)/route.log flow/route.tcl)

# repair on extracted wires as a scripted change of the routed database
repair: route
	$(call stage,repair,$(REPAIR_INPUTS),$(FLOW)/repaired.odb,$(LATE) FLOW_THREADS=8 $(OPENROAD) -log $(FLOW)/repair.log flow/repair.tcl)

# further rounds, each on the last round's extraction
repair2: repair
	$(call stage,repair2,$(REPAIR2_INPUTS),$(FLOW)/repaired2.odb,$(LATE) REPAIR_FROM=repaired REPAIR_TO=repaired2 FLOW_THREADS=8 $(OPENROAD) -log $(FLOW)/repair2.log flow/repair.tcl)

repair3: repair2
	$(call stage,repair3,$(REPAIR3_INPUTS),$(FLOW)/repaired3.odb,$(LATE) REPAIR_FROM=repaired2 REPAIR_TO=repaired3 FLOW_THREADS=8 $(OPENROAD) -log $(FLOW)/repair3.log flow/repair.tcl)

# a last round that reads the slow corner's wires 2% heavier for slew and load
repair4: repair3
	$(call stage,repair4,$(REPAIR4_INPUTS),$(FLOW)/repaired4.odb,$(LATE) REPAIR_FROM=repaired3 REPAIR_TO=repaired4 REPAIR_DETECT=1.02 FLOW_THREADS=8 $(OPENROAD) -log $(FLOW)/repair4.log flow/repair.tcl)

# hold misses that the rounds leave on the last extraction, each mended by a cell of its own
hold: repair4
	$(call stage,hold,$(HOLD_INPUTS),$(FLOW)/holdfixed.odb,$(LATE) FLOW_THREADS=8 $(OPENROAD) -log $(FLOW)/hold.log flow/hold.tcl)

finish: hold
	$(call stage,finish,$(FINISH_INPUTS),$(FLOW)/final.gds,$(LATE) FLOW_THREADS=4 $(OPENROAD) -log $(FLOW)/finish.log flow/finish.tcl)

# hand-off views of a revision, taken from the folder of its final layout: the
# flow's own for base, the ECO stages' for eco and eco2, or FINAL=folder
VARIANT ?= base
FINAL_base := $(FLOW)
FINAL_eco := build/eco
FINAL_eco2 := build/eco2
FINAL ?= $(FINAL_$(VARIANT))
HANDOFF := build/handoff/$(VARIANT)
HANDOFF_WORK := build/handoff/$(VARIANT)_work
HANDOFF_RUN = FLOW_OUT=$(abspath $(FINAL)) HANDOFF_OUT=$(abspath $(HANDOFF)) HANDOFF_WORK=$(abspath $(HANDOFF_WORK)) FLOW_THREADS=2
FINAL_FILES := final.odb final.gds final.v final_slow.spef final_typ.spef final_fast.spef
# the flow builds its own folder first, and an ECO stage leaves its own
HANDOFF_BUILD := $(if $(filter $(FLOW),$(FINAL)),finish)

.PHONY: handoff handoff-inputs handoff-sdc handoff-lef handoff-slow handoff-typ handoff-fast

handoff-inputs: $(HANDOFF_BUILD)
	@test -n "$(FINAL)" || { echo "handoff: no final layout folder for VARIANT=$(VARIANT)"; exit 1; }
	@for file in $(FINAL_FILES); do test -f $(FINAL)/$$file || { echo "handoff: missing $(FINAL)/$$file"; exit 1; }; done
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)

# standalone constraints by mode, then one corner a session for the timing views
handoff-sdc: handoff-inputs
	$(HANDOFF_RUN) HANDOFF_MODE=func $(OPENROAD) -log $(HANDOFF_WORK)/sdc_func.log flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_func.out 2>&1 || { tail -20 $(HANDOFF_WORK)/sdc_func.out; exit 1; }
	$(HANDOFF_RUN) HANDOFF_MODE=shift $(OPENROAD) -log $(HANDOFF_WORK)/sdc_shift.log flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_shift.out 2>&1 || { tail -20 $(HANDOFF_WORK)/sdc_shift.out; exit 1; }
	@if grep -n 'source' $(HANDOFF)/func.sdc $(HANDOFF)/shift.sdc; then echo "handoff: an SDC sources a script"; exit 1; fi
	@if grep -nE '(^|[[:space:]{"'"'"'])/' $(HANDOFF)/func.sdc $(HANDOFF)/shift.sdc; then echo "handoff: an SDC names a path"; exit 1; fi

handoff-slow handoff-typ handoff-fast: handoff-%: handoff-sdc
	$(HANDOFF_RUN) HANDOFF_CORNER=$* $(OPENROAD) -log $(HANDOFF_WORK)/liberty_$*.log flow/handoff.tcl > $(HANDOFF_WORK)/liberty_$*.out 2>&1 || { tail -20 $(HANDOFF_WORK)/liberty_$*.out; exit 1; }
	cp $(FINAL)/final_$*.spef $(HANDOFF)/damson_eq_$(corner_$*).spef

handoff-lef: handoff-inputs
	$(HANDOFF_RUN) $(OPENROAD) -log $(HANDOFF_WORK)/lef.log flow/handoff_lef.tcl > $(HANDOFF_WORK)/lef.out 2>&1 || { tail -20 $(HANDOFF_WORK)/lef.out; exit 1; }
	$(HANDOFF_RUN) openroad -python -no_init -no_splash -exit flow/handoff_antenna.py > $(HANDOFF_WORK)/antenna.out 2>&1 || { tail -20 $(HANDOFF_WORK)/antenna.out; exit 1; }
	scripts/check_abstract.tcl $(HANDOFF)/damson_eq.lef

handoff: handoff-slow handoff-typ handoff-fast handoff-lef
	scripts/check_views $(HANDOFF)/damson_eq_$(corner_slow).lib $(HANDOFF)/damson_eq_$(corner_typ).lib $(HANDOFF)/damson_eq_$(corner_fast).lib
	cp $(FINAL)/final.gds $(HANDOFF)/damson_eq.gds
	cp $(FINAL)/final.v $(HANDOFF)/damson_eq.v

.PHONY: signoff

# the whole sign-off of both revisions: every stage to GDS, the command's full run, the hand-off
# views and the project's own checks on the base; the ECO stages build meanwhile, and then each
# ECO revision gets its full run, the scan flush of its netlist, its views and the floorplan check
# of its final layout against its start layout. Every check runs even after one fails
REVISIONS := eco2 eco

signoff: finish
	@failed=0; \
	mkdir -p build; \
	$(MAKE) --no-print-directory eco ECO_THREADS=4 > build/eco_stages.out 2>&1 & stages=$$!; \
	signoff run signoff/damson_eq.toml -j $(SIGNOFF_CORES) || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory check-scan NETLIST=$(FLOW)/final.v || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory check-x || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory check-rate || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory check-alpha || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory check-window || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory check-reset-race || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory check-clocks CLOCK_DB=$(FLOW)/final.odb || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory handoff VARIANT=base || failed=$$((failed + 1)); \
	PLACED_DB=$(abspath $(FLOW)/final.odb) HANDOFF_LEF=$(abspath build/handoff/base/damson_eq.lef) \
	  $(MAKE) --no-print-directory check_floorplan || failed=$$((failed + 1)); \
	scripts/log_gate $(FLOW)/place.log || failed=$$((failed + 1)); \
	wait $$stages || { tail -20 build/eco_stages.out; failed=$$((failed + 1)); }; \
	cat build/eco_stages.out; \
	for revision in $(REVISIONS); do \
	  signoff run signoff/damson_eq.toml -D variant=$$revision -D design=build/$$revision/design.json -D sources=build/$$revision/src \
	    -j $(ECO_SIGNOFF_CORES) --out build/signoff/$$revision > build/signoff_$$revision.out 2>&1 & \
	  eval "run_$$revision=$$!"; \
	done; \
	$(foreach revision,$(REVISIONS),start_$(revision)=$(abspath $(ECO_START_$(revision)));) \
	for revision in $(REVISIONS); do \
	  eval "wait \$$run_$$revision" || failed=$$((failed + 1)); \
	  tail -40 build/signoff_$$revision.out; \
	  $(MAKE) --no-print-directory check-scan NETLIST=build/$$revision/final.v || failed=$$((failed + 1)); \
	  $(MAKE) --no-print-directory handoff VARIANT=$$revision || failed=$$((failed + 1)); \
	  eval "start=\$$start_$$revision"; \
	  PLACED_DB=$(abspath build/$$revision/final.odb) HANDOFF_LEF=$(abspath build/handoff/$$revision/damson_eq.lef) START_DB=$$start \
	    $(MAKE) --no-print-directory check_floorplan || failed=$$((failed + 1)); \
	done; \
	echo "signoff: $$failed of 20 failed"; \
	test $$failed -eq 0

.PHONY: eco2 eco signoff-eco2 signoff-eco

# functional ECOs as scripts on the closed database: eco2 on the base, eco on eco2's result.
# Each stage patches a copy of the sources, synthesizes it with flow/synth.tcl and carries the
# difference into the start database. ECO_BASE names the stage that builds the start, and may
# be left empty where the start database is given (FLOW pointing at a copy)
ECO2_PATCH ?= eco/eco2.patch
ECO1_PATCH ?= eco/eco1.patch
ECO_BASE ?= finish
ECO_THREADS ?= 2
ECO_PATCHES_eco2 = $(ECO2_PATCH)
ECO_PATCHES_eco = $(ECO2_PATCH) $(ECO1_PATCH)
ECO_START_eco2 = $(FLOW)/final.odb
ECO_START_eco = build/eco2/final.odb
ECO_SCRIPTS = flow/synth.tcl flow/corners.tcl flow/eco_setup.tcl flow/eco.tcl flow/eco_finish.tcl \
  flow/eco_diff.py flow/eco_design.py flow/stream.py flow/picture.py
ECO_INPUTS = design.json $(RTL) $(SDC) $(ECO_SCRIPTS) $(ECO_START_$(1)) $(ECO_START_$(1):.odb=.spef) \
  $(ECO_PATCHES_$(1))

define eco_stage
	@mkdir -p build/$(1)
	@hash=$$(sha256sum $(call ECO_INPUTS,$(1)) | cut -c1-64 | sha256sum | cut -c1-64); \
	if [ -f build/$(1)/final.gds ] && [ "$$hash" = "$$(cat build/$(1)/$(1).hash 2>/dev/null)" ]; then \
	  echo "$(1): up to date"; \
	else \
	  rm -f build/$(1)/$(1).hash build/$(1)/final.gds; \
	  start=$$(date +%s); \
	  ( rm -rf build/$(1)/src && mkdir -p build/$(1)/src \
	    && git ls-files -z | xargs -0 cp --parents -t build/$(1)/src \
	    && for patch in $(ECO_PATCHES_$(1)); do patch -p1 -s -d build/$(1)/src < $$patch || exit 1; done \
	    && python3 flow/eco_design.py build/$(1)/src build/$(1)/design.json \
	    && FLOW_OUT=$(abspath build/$(1)) yosys -q -l build/$(1)/synth.log -c build/$(1)/src/flow/synth.tcl \
	    && FLOW_SDC=$(abspath build/$(1)/src/$(SDC)) FLOW_OUT=$(abspath build/$(1)) FLOW_THREADS=$(ECO_THREADS) ECO_NAME=$(1) \
	      ECO_START=$(abspath $(ECO_START_$(1))) ECO_SYNTH=$(abspath build/$(1)/synth.v) \
	      $(OPENROAD) -log build/$(1)/eco.log flow/eco.tcl \
	    && FLOW_SDC=$(abspath build/$(1)/src/$(SDC)) FLOW_OUT=$(abspath build/$(1)) FLOW_THREADS=$(ECO_THREADS) \
	      $(OPENROAD) -log build/$(1)/eco_finish.log flow/eco_finish.tcl \
	  ) > build/$(1)/$(1).out 2>&1 || { tail -20 build/$(1)/$(1).out; echo "$(1): failed, see build/$(1)/$(1).out"; exit 1; }; \
	  echo "$(1): $$(( $$(date +%s) - $$start )) s"; \
	  echo $$hash > build/$(1)/$(1).hash; \
	fi
endef

eco2: $(ECO_BASE)
	$(call eco_stage,eco2)

eco: eco2
	$(call eco_stage,eco)

# sign-off of an ECO revision: variant selects signoff/damson_eq.VARIANT.toml, and design the
# description of the patched sources
signoff-eco2 signoff-eco: signoff-%: %
	signoff run signoff/damson_eq.toml -D variant=$* -D design=build/$*/design.json -D sources=build/$*/src -j $(SIGNOFF_CORES) \
	  --out build/signoff/$*
