FLOW := build/flow
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
OPENROAD := openroad -no_init -no_splash -exit
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)

SYNTH_INPUTS = design.json $(RTL) flow/synth.tcl
FLOORPLAN_INPUTS = $(FLOW)/synth.v flow/setup.tcl flow/scan.tcl flow/floorplan.tcl
PDN_INPUTS = $(FLOW)/floorplan.odb flow/setup.tcl flow/pdn.tcl
PLACE_INPUTS = $(FLOW)/pdn.odb flow/setup.tcl flow/scan.tcl flow/place.tcl constraints/func.sdc

.PHONY: synth floorplan pdn place check_floorplan clean_flow

# a stage runs again only when the content of its inputs differs from its last run
define stage
	@mkdir -p $(FLOW)
	@hash=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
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
	$(call stage,synth,$(SYNTH_INPUTS),$(FLOW)/synth.v,yosys -q -l $(FLOW)/synth.log -c flow/synth.tcl)

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(FLOW)/floorplan.odb,$(OPENROAD) -log $(FLOW)/floorplan.log flow/floorplan.tcl)

pdn: floorplan
	$(call stage,pdn,$(PDN_INPUTS),$(FLOW)/pdn.odb,$(OPENROAD) -log $(FLOW)/pdn.log flow/pdn.tcl)

place: pdn
	$(call stage,place,$(PLACE_INPUTS),$(FLOW)/place.odb,$(OPENROAD) -log $(FLOW)/place.log flow/place.tcl)

check_floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

clean_flow:
	rm -rf $(FLOW)

.PHONY: check-scan check-x check-clocks

NETLIST ?= $(FLOW)/final.v
CLOCK_DB ?= $(FLOW)/final.odb

check-scan:
	scripts/scan_flush $(NETLIST)

check-x:
	scripts/xcheck

check-clocks:
	scripts/clock_report.tcl $(CLOCK_DB)

.PHONY: ci ci-function ci-flow ci-early ci-model

SIGNOFF_CORES ?= 8

# continuous integration: function checks, the flow through placement with
# its gate, early sign-off on the placed database and the floorplan check
ci: ci-model ci-function ci-flow ci-early check_floorplan
	@echo "ci: 5 passed, 0 failed"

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
VARIANT ?= base
HANDOFF := build/handoff/$(VARIANT)
LATE = FLOW_OUT=$(abspath $(FLOW)) FLOW_SDC=$(abspath $(SDC))
CTS_INPUTS = $(FLOW)/place.odb $(SDC) flow/corners.tcl flow/cts.tcl
ROUTE_INPUTS = $(FLOW)/cts.odb $(SDC) flow/corners.tcl flow/route.tcl
REPAIR_INPUTS = $(FLOW)/routed.odb $(FLOW)/routed.spef $(SDC) flow/corners.tcl flow/repair.tcl
FINISH_INPUTS = $(FLOW)/repaired.odb $(SDC) flow/corners.tcl flow/finish.tcl flow/stream.py flow/picture.py
HANDOFF_INPUTS = $(FLOW)/final.odb $(FLOW)/final.gds $(SDC) flow/corners.tcl flow/handoff.tcl
corner_slow := slow_1p08V_125C
corner_typ := typ_1p20V_25C
corner_fast := fast_1p32V_m40C

.PHONY: cts route repair finish handoff handoff-slow handoff-typ handoff-fast

cts: place
	$(call stage,cts,$(CTS_INPUTS),$(FLOW)/cts.odb,$(LATE) FLOW_THREADS=4 $(OPENROAD) -log $(FLOW)/cts.log flow/cts.tcl)

route: cts
	$(call stage,route,$(ROUTE_INPUTS),$(FLOW)/routed.odb,$(LATE) FLOW_THREADS=8 $(OPENROAD) -log $(FLOW)/route.log flow/route.tcl)

# repair on extracted wires as a scripted change of the routed database
repair: route
	$(call stage,repair,$(REPAIR_INPUTS),$(FLOW)/repaired.odb,$(LATE) FLOW_THREADS=8 $(OPENROAD) -log $(FLOW)/repair.log flow/repair.tcl)

finish: repair
	$(call stage,finish,$(FINISH_INPUTS),$(FLOW)/final.gds,$(LATE) FLOW_THREADS=4 $(OPENROAD) -log $(FLOW)/finish.log flow/finish.tcl)

# one corner a session, see flow/handoff.tcl
handoff-slow handoff-typ handoff-fast: handoff-%: finish
	$(call stage,handoff_$(VARIANT)_$*,$(HANDOFF_INPUTS),$(HANDOFF)/damson_eq_$(corner_$*).lib,$(LATE) FLOW_THREADS=4 HANDOFF_CORNER=$* HANDOFF_OUT=$(abspath $(HANDOFF)) $(OPENROAD) -log $(FLOW)/handoff_$*.log flow/handoff.tcl)

handoff: handoff-slow handoff-typ handoff-fast
	cp $(FLOW)/final.gds $(HANDOFF)/damson_eq.gds
	cp $(FLOW)/final.v $(HANDOFF)/damson_eq.v
	cp constraints/func.sdc constraints/shift.sdc $(HANDOFF)/

.PHONY: signoff

# the whole sign-off: every stage to GDS, the command's full run and the
# project's own checks; every check runs even after one fails
signoff: finish
	@failed=0; \
	signoff run signoff/damson_eq.toml -j $(SIGNOFF_CORES) || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory check-scan NETLIST=$(FLOW)/final.v || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory check-x || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory check-clocks CLOCK_DB=$(FLOW)/final.odb || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory check_floorplan || failed=$$((failed + 1)); \
	scripts/log_gate $(FLOW)/place.log || failed=$$((failed + 1)); \
	echo "signoff: $$failed of 6 failed"; \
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
	@hash=$$(sha256sum $(call ECO_INPUTS,$(1)) | sha256sum | cut -c1-64); \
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
	signoff run signoff/damson_eq.toml -D variant=$* -D design=build/$*/design.json -j $(SIGNOFF_CORES) \
	  --out build/signoff/$*
