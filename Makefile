# Hauyne-DPC build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR := /tmp

FLOW_OUT ?= build/flow
OPENROAD := openroad -no_init -exit
YOSYS := yosys
KLAYOUT := klayout -zz
SIGNOFF := signoff
CONFIG := signoff/dpc.toml

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LIBRARY := flow/lib.tcl flow/settings.tcl
CONSTRAINTS := $(wildcard constraints/*.sdc)
$(foreach name,FLOW_SDC FLOW_KEEP_BUFFERS FLOW_NETLIST FLOW_WIDTH FLOW_SETTINGS FLOW_DESIGN,\
	$(if $(filter undefined,$(origin $(name))),,$(eval export $(name))))

.PHONY: all synth floorplan scan pins grid place cts groute route finish gds picture trial signoff views xcheck xcheck-bad scan-check scan-check-bad \
	ci ci-bench ci-flow ci-early check-floorplan check-floorplan-bad FORCE

all: place

# Each stage keeps a digest of its inputs and reruns only when the digest
# changes, so a touched but unchanged file rebuilds nothing.
define digest
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: $(notdir $(basename $@)) inputs changed"; fi
endef

define stage
	@echo "make: $(1) in $(FLOW_OUT)"
	FLOW_OUT=$(FLOW_OUT) $(OPENROAD) flow/$(1).tcl > $(FLOW_OUT)/$(1).log 2>&1 || { tail -20 $(FLOW_OUT)/$(1).log; exit 1; }
	@grep '^flow:' $(FLOW_OUT)/$(1).log || true
endef

# synthesis, or the floorplan trial's netlist
ifeq ($(TRIAL),1)
$(FLOW_OUT)/synth.sum: FORCE
	$(call digest,rtl/dpc.sv flow/trial_netlist.tcl)

$(FLOW_OUT)/synth.v: $(FLOW_OUT)/synth.sum
	tclsh flow/trial_netlist.tcl $@
else
$(FLOW_OUT)/synth.sum: FORCE
	$(call digest,design.json $(RTL) flow/synth.tcl flow/settings.tcl)

$(FLOW_OUT)/synth.v: $(FLOW_OUT)/synth.sum
	@echo "make: synthesis in $(FLOW_OUT)"
	FLOW_OUT=$(FLOW_OUT) $(YOSYS) -c flow/synth.tcl > $(FLOW_OUT)/synth.log 2>&1 || { tail -20 $(FLOW_OUT)/synth.log; exit 1; }
	@grep '^synthesis:' $(FLOW_OUT)/synth.log
endif

$(FLOW_OUT)/floorplan.sum: FORCE | $(FLOW_OUT)/synth.v
	$(call digest,$(FLOW_OUT)/synth.v flow/floorplan.tcl $(LIBRARY))

$(FLOW_OUT)/floorplan.odb: $(FLOW_OUT)/floorplan.sum
	$(call stage,floorplan)

$(FLOW_OUT)/scan.sum: FORCE | $(FLOW_OUT)/floorplan.odb
	$(call digest,$(FLOW_OUT)/floorplan.sum flow/scan.tcl $(LIBRARY))

$(FLOW_OUT)/scan.odb: $(FLOW_OUT)/scan.sum
	$(call stage,scan)

$(FLOW_OUT)/pins.sum: FORCE | $(FLOW_OUT)/scan.odb
	$(call digest,$(FLOW_OUT)/scan.sum flow/pins.tcl $(LIBRARY))

$(FLOW_OUT)/pins.odb: $(FLOW_OUT)/pins.sum
	$(call stage,pins)

$(FLOW_OUT)/grid.sum: FORCE | $(FLOW_OUT)/pins.odb
	$(call digest,$(FLOW_OUT)/pins.sum flow/grid.tcl $(LIBRARY))

$(FLOW_OUT)/grid.odb: $(FLOW_OUT)/grid.sum
	$(call stage,grid)

$(FLOW_OUT)/place.sum: FORCE | $(FLOW_OUT)/grid.odb
	$(call digest,$(FLOW_OUT)/grid.sum flow/place.tcl flow/scan_chains.tcl $(CONSTRAINTS) $(LIBRARY))

$(FLOW_OUT)/place.odb: $(FLOW_OUT)/place.sum
	$(call stage,place)

$(FLOW_OUT)/cts.sum: FORCE | $(FLOW_OUT)/place.odb
	$(call digest,$(FLOW_OUT)/place.sum flow/cts.tcl $(CONSTRAINTS) $(LIBRARY))

$(FLOW_OUT)/cts.odb: $(FLOW_OUT)/cts.sum
	$(call stage,cts)

# The floorplan trial routes its untimed placement, the design its clock tree.
ROUTE_FROM := $(if $(filter 1,$(TRIAL)),place,cts)

$(FLOW_OUT)/groute.sum: FORCE | $(FLOW_OUT)/$(ROUTE_FROM).odb
	$(call digest,$(FLOW_OUT)/$(ROUTE_FROM).sum flow/groute.tcl $(LIBRARY))

$(FLOW_OUT)/groute.odb: $(FLOW_OUT)/groute.sum
	$(call stage,groute)

$(FLOW_OUT)/route.sum: FORCE | $(FLOW_OUT)/groute.odb
	$(call digest,$(FLOW_OUT)/groute.sum flow/route.tcl $(LIBRARY))

$(FLOW_OUT)/route.odb: $(FLOW_OUT)/route.sum
	$(call stage,route)

$(FLOW_OUT)/finish.sum: FORCE | $(FLOW_OUT)/route.odb
	$(call digest,$(FLOW_OUT)/route.sum flow/finish.tcl $(CONSTRAINTS) $(LIBRARY))

$(FLOW_OUT)/final.odb: $(FLOW_OUT)/finish.sum
	$(call stage,finish)

$(FLOW_OUT)/final.gds: $(FLOW_OUT)/final.odb flow/gds.py
	@echo "make: GDS in $(FLOW_OUT)"
	FLOW_OUT=$(FLOW_OUT) $(KLAYOUT) -r flow/gds.py > $(FLOW_OUT)/gds.log 2>&1 || { tail -20 $(FLOW_OUT)/gds.log; exit 1; }
	@grep '^gds:' $(FLOW_OUT)/gds.log

# layout picture of the placed design
doc/layout.png: $(FLOW_OUT)/place.odb scripts/layout_picture.tcl scripts/layout_picture.py
	FLOW_OUT=$(FLOW_OUT) $(OPENROAD) scripts/layout_picture.tcl > $(FLOW_OUT)/picture.log 2>&1 || { tail -20 $(FLOW_OUT)/picture.log; exit 1; }
	FLOW_OUT=$(FLOW_OUT) $(KLAYOUT) -r scripts/layout_picture.py -rd output=$@ >> $(FLOW_OUT)/picture.log 2>&1 || { tail -20 $(FLOW_OUT)/picture.log; exit 1; }
	@grep '^picture:' $(FLOW_OUT)/picture.log

synth: $(FLOW_OUT)/synth.v
floorplan: $(FLOW_OUT)/floorplan.odb
scan: $(FLOW_OUT)/scan.odb
pins: $(FLOW_OUT)/pins.odb
grid: $(FLOW_OUT)/grid.odb
place: $(FLOW_OUT)/place.odb
cts: $(FLOW_OUT)/cts.odb
groute: $(FLOW_OUT)/groute.odb
route: $(FLOW_OUT)/route.odb
finish: $(FLOW_OUT)/final.odb
gds: $(FLOW_OUT)/final.gds
picture: doc/layout.png

# Floorplan trial: the 16 macros, their capture registers and the channel
# buses, through global routing, with the channel and corridor report.
trial:
	$(MAKE) TRIAL=1 FLOW_OUT=build/flow/trial FLOW_SDC=none FLOW_KEEP_BUFFERS=1 FLOW_WIDTH=2400 build/flow/trial/groute.odb
	FLOW_OUT=build/flow/trial $(OPENROAD) scripts/channel_report.tcl | tee build/flow/trial/channel_report.txt

# Hand-off views and the sign-off run are not written yet.
views signoff:
	@echo "make: '$@' needs the hand-off views and the sign-off run, which the flow does not have yet"
	@exit 1

# floorplan and scan targets held against the placed design
check-floorplan: $(FLOW_OUT)/place.odb
	FLOW_OUT=$(FLOW_OUT) $(OPENROAD) scripts/check_floorplan.tcl

# the same check on a database with a ring macro turned away from its channel
check-floorplan-bad: $(FLOW_OUT)/place.odb
	@echo "make: expecting check_floorplan to fail on tests/cases/floorplan_turned_macro.tcl"
	@if FLOW_OUT=$(FLOW_OUT) FLOORPLAN_CASE=tests/cases/floorplan_turned_macro.tcl \
		$(OPENROAD) scripts/check_floorplan.tcl; then \
		echo "make: check_floorplan passed a bad floorplan"; exit 1; \
	else echo "make: check_floorplan failed as it should"; fi

# Continuous integration runs every part and fails at the end if one failed.
# The function checks include coverage and mutants now that every bench run passes.
CI_FUNCTION := lock,design,bench,coverage,mutants

ci:
	@status=0; for target in ci-bench ci-flow ci-early check-floorplan check-floorplan-bad xcheck xcheck-bad scan-check scan-check-bad; do \
		echo "make: ci: $$target"; $(MAKE) --no-print-directory $$target || { echo "make: ci: $$target failed"; status=1; }; \
	done; exit $$status

# four-state check of the control outputs after reset, and its bad input
xcheck: $(FLOW_OUT)/synth.v
	tests/xcheck/run_xcheck.sh $(FLOW_OUT)/synth.v

xcheck-bad: $(FLOW_OUT)/synth.v
	@mkdir -p build/xcheck_bad
	perl -0p tests/cases/xcheck_unreset.pl $(FLOW_OUT)/synth.v > build/xcheck_bad/synth.v
	@echo "make: expecting the four-state check to fail on tests/cases/xcheck_unreset.pl"
	@if XCHECK_OUT=build/xcheck_bad tests/xcheck/run_xcheck.sh build/xcheck_bad/synth.v; then \
		echo "make: the four-state check passed a register without reset"; exit 1; \
	else echo "make: the four-state check failed as it should"; fi

# scan shift through every chain of the placed database, and a broken chain
scan-check: $(FLOW_OUT)/place.odb
	SCAN_OUT=build/scan tests/scan/run_scan.sh $(FLOW_OUT)/place.odb $(FLOW_OUT)/scan_chains.txt

scan-check-bad: $(FLOW_OUT)/place.odb
	@echo "make: expecting the scan check to fail on tests/cases/scan_broken_chain.tcl"
	@if SCAN_CASE=tests/cases/scan_broken_chain.tcl SCAN_OUT=build/scan_bad \
		tests/scan/run_scan.sh $(FLOW_OUT)/place.odb $(FLOW_OUT)/scan_chains.txt; then \
		echo "make: the scan check passed a broken chain"; exit 1; \
	else echo "make: the scan check failed as it should"; fi

ci-bench:
	$(SIGNOFF) run $(CONFIG) --only $(CI_FUNCTION) --out build/signoff-bench

# The placement stage itself stops on an illegal placement, macros included,
# and on an unconnected supply pin; a name in the flow's constraints that
# matches nothing stops it here. ci-early judges every mode's constraints.
ci-flow: $(FLOW_OUT)/place.odb
	@if grep -E '\[WARNING STA-[0-9]+\] .* not found' $(FLOW_OUT)/place.log; then \
		echo "make: a constraint matches nothing"; exit 1; fi
	@echo "make: flow through global placement is clean"

ci-early: $(FLOW_OUT)/place.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_OUT)/place.odb --out build/signoff-early

FORCE:
