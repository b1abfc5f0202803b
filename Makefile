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

.PHONY: all synth floorplan scan pins grid place cts groute route finish gds picture routed-picture trial signoff views xcheck xcheck-bad scan-check scan-check-bad antenna-check antenna-check-bad \
	ci ci-bench ci-flow ci-early unit-crossings check-floorplan check-floorplan-bad FORCE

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
	$(call digest,$(FLOW_OUT)/$(ROUTE_FROM).sum flow/groute.tcl flow/block_diodes.tcl $(LIBRARY))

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

# Timing ECO on the routed layout, in rounds (flow/eco.sh): sign-off's
# parasitics of the finished layout (its [files] are build/flow's), hold
# repair in the shift mode, repair in the functional mode, a detailed route of
# the nets that changed and fill, until nothing is left to repair or a round
# gains nothing; then the drivers of the nets still over a slew or
# capacitance limit on sign-off's parasitics are sized up (flow/eco_slew.sh);
# then GDS again. It runs once for each routed database.
.PHONY: eco
eco: $(FLOW_OUT)/eco.done
$(FLOW_OUT)/eco.done: $(FLOW_OUT)/route.odb flow/eco.sh flow/eco_lib.tcl flow/eco_clock.tcl flow/eco_shift.tcl flow/eco.tcl flow/block_diodes.tcl \
		flow/eco_slew.sh flow/eco_slew.tcl | $(FLOW_OUT)/final.gds
	@echo "make: ECO in $(FLOW_OUT)"
	FLOW_OUT=$(FLOW_OUT) flow/eco.sh
	FLOW_OUT=$(FLOW_OUT) flow/eco_slew.sh
	FLOW_OUT=$(FLOW_OUT) $(KLAYOUT) -r flow/gds.py > $(FLOW_OUT)/gds_eco.log 2>&1 || { tail -20 $(FLOW_OUT)/gds_eco.log; exit 1; }
	@grep '^gds:' $(FLOW_OUT)/gds_eco.log
	@touch $@

# Clock power breakdown of the signed-off layout, from sign-off's power run
# (virus) and the drop maps' power run (sustained)
.PHONY: clock-power
clock-power:
	@mkdir -p build/clock_power
	@for run in virus:build/signoff/dpc/power sustained:$(DROP_OUT)/sustained/power; do \
		CLOCK_POWER_DIR=$${run#*:} CLOCK_POWER_ODB=build/signoff/dpc/layout/final.odb \
		CLOCK_POWER_REPORT=build/clock_power/$${run%%:*}.txt $(OPENROAD) -threads 4 scripts/clock_power.tcl \
			> build/clock_power/$${run%%:*}.log 2>&1 || { tail -5 build/clock_power/$${run%%:*}.log; exit 1; }; \
		grep '^clock_power:' build/clock_power/$${run%%:*}.log | tail -1; \
	done

# picture of the routed layout, drawn from the GDS
doc/layout_routed.png: $(FLOW_OUT)/final.gds scripts/routed_picture.py
	$(KLAYOUT) -r scripts/routed_picture.py -rd gds=$(FLOW_OUT)/final.gds -rd output=$@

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
routed-picture: doc/layout_routed.png

# Floorplan trial: the 16 macros, their capture registers and the channel
# buses, through global routing, with the channel and corridor report.
trial:
	$(MAKE) TRIAL=1 FLOW_OUT=build/flow/trial FLOW_SDC=none FLOW_KEEP_BUFFERS=1 FLOW_WIDTH=2400 build/flow/trial/groute.odb
	FLOW_OUT=build/flow/trial $(OPENROAD) scripts/channel_report.tcl | tee build/flow/trial/channel_report.txt

# Hand-off views of the final database. Each OpenROAD session has a digest of
# its own inputs: the abstract and netlist, one session for each corner
# (timing model and parasitics) and one for each mode (constraints).
VIEWS_OUT := $(FLOW_OUT)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift bist
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/dpc_$(corner).spef)
VIEW_FILES := $(VIEWS_OUT)/dpc.gds $(VIEWS_OUT)/dpc.lef $(VIEWS_OUT)/dpc.v $(VIEW_SPEFS) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/dpc_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS_OUT)/dpc_$(mode).sdc)
.PRECIOUS: $(VIEWS_OUT)/corner_%.sum $(VIEWS_OUT)/mode_%.sum

define view
	@echo "make: $(1) views in $(VIEWS_OUT)"
	FLOW_OUT=$(FLOW_OUT) $(3) $(OPENROAD) flow/$(2).tcl > $(VIEWS_OUT)/$(1).log 2>&1 || { tail -20 $(VIEWS_OUT)/$(1).log; exit 1; }
	@grep '^flow:' $(VIEWS_OUT)/$(1).log || true
endef

$(VIEWS_OUT)/abstract.sum: FORCE | $(FLOW_OUT)/final.odb
	$(call digest,$(FLOW_OUT)/final.odb flow/views.tcl $(LIBRARY))

$(VIEWS_OUT)/dpc.lef $(VIEWS_OUT)/dpc.v &: $(VIEWS_OUT)/abstract.sum
	$(call view,abstract,views)

$(VIEWS_OUT)/corner_%.sum: FORCE | $(FLOW_OUT)/final.odb
	$(call digest,$(FLOW_OUT)/final.odb flow/views_corner.tcl $(CONSTRAINTS) $(LIBRARY))

$(VIEWS_OUT)/dpc_%.lib $(VIEWS_OUT)/dpc_%.spef: $(VIEWS_OUT)/corner_%.sum
	$(call view,corner_$*,views_corner,VIEW_CORNER=$*)

$(VIEWS_OUT)/mode_%.sum: FORCE | $(VIEW_SPEFS)
	$(call digest,$(FLOW_OUT)/final.odb $(VIEW_SPEFS) flow/views_mode.tcl $(CONSTRAINTS) $(LIBRARY))

$(VIEWS_OUT)/dpc_%.sdc: $(VIEWS_OUT)/mode_%.sum
	$(call view,mode_$*,views_mode,VIEW_MODE=$*)

# Link the GDS again whenever it is not the final one, since the parts after
# gds take final.gds as old and a link to an earlier GDS would stand.
$(VIEWS_OUT)/dpc.gds: $(FLOW_OUT)/final.gds FORCE
	@mkdir -p $(@D)
	@if ! [ $< -ef $@ ]; then ln -f $< $@; echo "make: linked $@ to $<"; fi

views: $(VIEW_FILES)
	@echo "make: hand-off views in $(VIEWS_OUT): $(notdir $(VIEW_FILES))"

# Sign-off from the sources: the flow to GDS, the ECO, the views, then the
# sign-off command in full beside the project's own checks of the final
# results, which read the same files and write only their own folders. Every
# part runs even after one has failed, and builds what it can (make -k). Its
# result and time go to build/signoff_times.txt, and the target fails at the
# end if any part failed. A dry run (make -n) lists the commands and records
# nothing.
SIGNOFF_PARTS := gds eco views views-check
SIGNOFF_BESIDE := signoff-run
SIGNOFF_CHECKS := scan-check-final xcheck xcheck-final check-floorplan clock-report hold-buffers drop-maps antenna-check
SIGNOFF_TIMES := $(if $(findstring n,$(firstword -$(MAKEFLAGS))),/dev/null,build/signoff_times.txt)
SIGNOFF_LOG := build/signoff_run.log

# The parts after gds take its results as they are, so that a stage that
# failed there is not started again by each of them.
SIGNOFF_KEEP := $(foreach file,synth.v floorplan.odb scan.odb pins.odb grid.odb place.odb cts.odb groute.odb \
	route.odb final.odb final.gds,-o $(FLOW_OUT)/$(file))

.PHONY: signoff-run scan-check-final xcheck-final

define signoff_part
	echo "make: signoff: $(1)"; start=$$(date +%s); result=pass; \
	$(MAKE) --no-print-directory -k $(2) $(1) || { result=fail; echo "make: signoff: $(1) failed"; }; \
	printf '%-18s %-7s %d\n' $(1) $$result $$(($$(date +%s) - start)) >> $(SIGNOFF_TIMES); \
	[ $$result = pass ]
endef

signoff:
	@mkdir -p $(dir $(SIGNOFF_TIMES))
	@echo "# make signoff at $$(git describe --always --dirty), started $$(date -u '+%Y-%m-%d %H:%M UTC')" > $(SIGNOFF_TIMES)
	@printf '%-18s %-7s %s\n' part result seconds >> $(SIGNOFF_TIMES)
	@status=0; begin=$$(date +%s); keep=; for part in $(SIGNOFF_PARTS); do \
		$(call signoff_part,$$part,$$keep) || status=1; keep="$(SIGNOFF_KEEP)"; \
	done; \
	echo "make: signoff: $(SIGNOFF_BESIDE) beside the checks, its output in $(SIGNOFF_LOG)"; \
	( $(call signoff_part,$(SIGNOFF_BESIDE),$(SIGNOFF_KEEP)) ) > $(SIGNOFF_LOG) 2>&1 & beside=$$!; \
	for part in $(SIGNOFF_CHECKS); do \
		$(call signoff_part,$$part,$(SIGNOFF_KEEP)) || status=1; \
	done; \
	wait $$beside || status=1; tail -40 $(SIGNOFF_LOG); \
	printf '%-18s %-7s %d\n' total $$([ $$status -eq 0 ] && echo pass || echo fail) $$(($$(date +%s) - begin)) >> $(SIGNOFF_TIMES); \
	cat $(SIGNOFF_TIMES); exit $$status

# The full run records its main figures in runs/signoff.csv (commit it with
# the run's record), which the record check holds later runs to.
signoff-run:
	$(SIGNOFF) run $(CONFIG) --record

# scan shift through every chain of the final database
scan-check-final: $(FLOW_OUT)/final.odb
	SCAN_OUT=build/scan_final tests/scan/run_scan.sh $(FLOW_OUT)/final.odb $(FLOW_OUT)/scan_chains.txt

# four-state check of the control outputs on the final netlist
xcheck-final: $(VIEWS_OUT)/dpc.v
	XCHECK_OUT=build/xcheck_final tests/xcheck/run_xcheck.sh $(VIEWS_OUT)/dpc.v

# floorplan and scan targets held against the placed design
check-floorplan: $(FLOW_OUT)/place.odb
	FLOW_OUT=$(FLOW_OUT) $(OPENROAD) scripts/check_floorplan.tcl

# the same check on bad databases: a ring macro turned away from its channel,
# and an outline too wide for the placed design
check-floorplan-bad: $(FLOW_OUT)/place.odb
	@for case in tests/cases/floorplan_*.tcl; do \
		echo "make: expecting check_floorplan to fail on $$case"; \
		if FLOW_OUT=$(FLOW_OUT) FLOORPLAN_CASE=$$case $(OPENROAD) scripts/check_floorplan.tcl; then \
			echo "make: check_floorplan passed a bad floorplan"; exit 1; \
		else echo "make: check_floorplan failed as it should"; fi; \
	done

# Strict antenna check of the final GDS, with the metal and gates inside the
# SRAM macros (scripts/antenna_check.sh); about half an hour
.PHONY: antenna-check antenna-check-bad
ANTENNA_OUT ?= build/antenna

antenna-check: $(FLOW_OUT)/final.gds
	scripts/antenna_check.sh $(FLOW_OUT)/final.gds dpc $(ANTENNA_OUT)/final

# The same check on probe layouts built from the kit's cells
# (scripts/antenna_probe.py): it must fail on an inverter whose input carries
# a Metal1 plate at a ratio of 360, on that gate alone, and pass the probes at
# a ratio of 210 and with a diode on the plate.
antenna-check-bad:
	@mkdir -p $(ANTENNA_OUT)/probe
	$(DROP_PYTHON) scripts/antenna_probe.py $(ANTENNA_OUT)/probe/bad.gds over stand diode
	$(DROP_PYTHON) scripts/antenna_probe.py $(ANTENNA_OUT)/probe/good.gds stand diode
	@echo "make: expecting the antenna check to fail on probe_over"
	@if ANTENNA_THREADS=2 scripts/antenna_check.sh $(ANTENNA_OUT)/probe/bad.gds antenna_probe $(ANTENNA_OUT)/probe/bad; then \
		echo "make: the antenna check passed a gate at a ratio of 360"; exit 1; fi
	@faults=$$(grep '^fault' $(ANTENNA_OUT)/probe/bad/antenna_report.txt | awk '{print $$6}' | sort -u | tr '\n' ' '); \
	if [ "$$faults" != "probe_over " ]; then \
		echo "make: the antenna check named faults in '$$faults', not in probe_over alone"; exit 1; fi
	@echo "make: the antenna check failed as it should, on probe_over alone"
	ANTENNA_THREADS=2 scripts/antenna_check.sh $(ANTENNA_OUT)/probe/good.gds antenna_probe $(ANTENNA_OUT)/probe/good
	@grep -q '^stands .* cell probe_stand ' $(ANTENNA_OUT)/probe/good/antenna_report.txt || \
		{ echo "make: the antenna check did not list probe_stand as standing"; exit 1; }
	@if grep -q 'probe_diode' $(ANTENNA_OUT)/probe/good/antenna_report.txt; then \
		echo "make: the antenna check flagged the gate with a diode"; exit 1; fi
	@echo "make: the antenna check passed the probes at 210 and with a diode"

# Continuous integration runs every part and fails at the end if one failed.
# The function checks include coverage and mutants now that every bench run passes.
CI_FUNCTION := lock,design,bench,coverage,mutants

ci:
	@status=0; for target in ci-bench unit-crossings ci-flow ci-early check-floorplan check-floorplan-bad xcheck xcheck-bad scan-check scan-check-bad hot-spots-bad antenna-check-bad; do \
		echo "make: ci: $$target"; $(MAKE) --no-print-directory $$target || { echo "make: ci: $$target failed"; status=1; }; \
	done; exit $$status

# crossing unit tests with path delays: LINE_NUMBER readback, MBIST status
unit-crossings:
	tests/unit/crossings.sh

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

# clock insertion delay, skew and slew in every mode at both corners, and a
# branch held back by delay cells, on which the report must fail
CLOCK_DB ?= $(FLOW_OUT)/final.odb
.PHONY: clock-report clock-report-bad

clock-report: $(CLOCK_DB)
	scripts/clock_report.sh $(CLOCK_DB)

clock-report-bad: $(CLOCK_DB)
	@echo "make: expecting the clock report to fail on tests/cases/clock_delayed_branch.tcl"
	@if CLOCK_CASE=tests/cases/clock_delayed_branch.tcl CLOCK_MODES=func CLOCK_CORNERS=slow \
		CLOCK_OUT=build/clock_report_bad scripts/clock_report.sh $(CLOCK_DB); then \
		echo "make: the clock report passed a delayed branch"; exit 1; \
	else echo "make: the clock report failed as it should"; fi

# IR drop maps of the virus and sustained workloads, and a cut voltage file.
# The maps are drawn even when a run misses the drop limit, and the target
# fails at the end.
.PHONY: drop-maps drop-maps-bad hold-buffers hold-buffers-bad
DROP_PYTHON := $(or $(PYTHON_EXE),python3)
DROP_OUT ?= build/drop
DROP_MAPS ?= $(DROP_OUT)
DROP_CASE_RUN ?= $(DROP_OUT)/virus

drop-maps: $(FLOW_OUT)/final.odb
	@status=0; for workload in virus sustained; do \
		echo "make: power and ir of the $$workload workload"; \
		$(SIGNOFF) run $(CONFIG) -D workload=$$workload --only power,ir --out $(DROP_OUT)/$$workload || status=1; \
		$(DROP_PYTHON) scripts/drop_map.py $(DROP_OUT)/$$workload $(DROP_MAPS)/drop_$$workload.png --workload $$workload || status=1; \
	done; exit $$status

drop-maps-bad:
	tests/cases/drop_truncated_csv.sh $(DROP_CASE_RUN) $(DROP_OUT)/bad
	@echo "make: expecting drop_map.py to fail on tests/cases/drop_truncated_csv.sh"
	@if $(DROP_PYTHON) scripts/drop_map.py $(DROP_OUT)/bad $(DROP_OUT)/bad/drop.png --workload bad; then \
		echo "make: drop_map.py passed a cut voltage file"; exit 1; \
	else echo "make: drop_map.py failed as it should"; fi

# hold repair cells against the standard-cell area, and too many of them
HOLD_STAGE ?= final

hold-buffers: $(FLOW_OUT)/$(HOLD_STAGE).odb
	FLOW_OUT=$(FLOW_OUT) HOLD_STAGE=$(HOLD_STAGE) $(OPENROAD) scripts/hold_buffers.tcl

hold-buffers-bad: $(FLOW_OUT)/$(HOLD_STAGE).odb
	@echo "make: expecting hold_buffers to fail on tests/cases/hold_buffers_excess.tcl"
	@if FLOW_OUT=$(FLOW_OUT) HOLD_STAGE=$(HOLD_STAGE) HOLD_CASE=tests/cases/hold_buffers_excess.tcl \
		$(OPENROAD) scripts/hold_buffers.tcl; then \
		echo "make: hold_buffers passed too many hold cells"; exit 1; \
	else echo "make: hold_buffers failed as it should"; fi

FORCE:

# logic cells and registers by unit, from a synthesis that keeps the hierarchy
.PHONY: unit-cells
unit-cells:
	$(YOSYS) -q -c scripts/unit_cells.tcl

# hand-off view read-back, and the drop maps' hot spots
include mk/views_check.mk
include mk/hot_spots.mk
