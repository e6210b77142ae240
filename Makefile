FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD ?= build/flow
LANES ?=
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

ROOT := $(CURDIR)
WORK := $(ROOT)/$(BUILD)
# The scripts read WORK as their own scratch folder.
unexport WORK
RESULTS := $(WORK)/results/ihp-sg13g2/spf/base
REPORTS := $(WORK)/reports/ihp-sg13g2/spf/base
STAMPS := $(WORK)/stamps

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/config.mk \
	WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) SPF_ROOT=$(ROOT) \
	RTL_FILES="$(abspath $(RTL_FILES))" LANES=$(LANES)

# STAGE INPUTS
SYNTH_INPUTS = $(RTL_FILES) constraints/func.sdc flow/config.mk flow/synth.tcl
FLOORPLAN_INPUTS = flow/rc.tcl flow/floorplan.tcl flow/macros.tcl flow/post_floorplan.tcl flow/ties.tcl flow/scan.tcl flow/pdn.tcl \
	flow/tracks.tcl flow/fastroute.tcl
PLACE_INPUTS = flow/slices.tcl flow/scan_chains.tcl flow/pins.tcl flow/pin_plan.csv flow/port_registers.tcl flow/port_release.tcl flow/place.tcl
CTS_INPUTS = flow/pre_cts.tcl flow/post_cts.tcl
GRT_INPUTS = flow/pre_grt.tcl flow/diodes.tcl

.PHONY: synth floorplan place cts grt route final gds early check-floorplan check-flow pin-plan \
	pin-plan-check FORCE

# PIN PLAN
# flow/pin_plan.csv and its table in the documents are written from the rules in scripts/pin_plan.py.
pin-plan:
	python3 scripts/pin_plan.py

pin-plan-check:
	python3 scripts/pin_plan.py --check

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
grt: $(STAMPS)/grt.done
route: $(STAMPS)/route.done
final: $(STAMPS)/final.done
gds: $(STAMPS)/gds.done

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its stage's inputs changes, so a stage reruns on a
# change of content and never on a file's date alone. Each make writes its own temporary file, since
# the sign-off target runs an ECO beside the checks of the database before it and both hash the
# same stamps.
define content_stamp
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) && echo "$(3)"; } | sha256sum > $$@.new.$$$$$$$$; \
	if cmp -s $$@.new.$$$$$$$$ $$@; then rm -f $$@.new.$$$$$$$$; else mv -f $$@.new.$$$$$$$$ $$@; fi
endef

$(eval $(call content_stamp,synth,$(SYNTH_INPUTS),LANES=$(LANES) RTL_FILES=$(RTL_FILES)))
$(eval $(call content_stamp,floorplan,$(FLOORPLAN_INPUTS),DIE_AREA=$(DIE_AREA) CORE_AREA=$(CORE_AREA)))
$(eval $(call content_stamp,place,$(PLACE_INPUTS),))
$(eval $(call content_stamp,cts,$(CTS_INPUTS),))
$(eval $(call content_stamp,grt,$(GRT_INPUTS),))

# STAGES
$(STAMPS)/synth.done: $(STAMPS)/synth.sha
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/synth.done $(STAMPS)/floorplan.sha
	$(ORFS) do-floorplan
	touch $@

$(STAMPS)/place.done: $(STAMPS)/floorplan.done $(STAMPS)/place.sha
	$(ORFS) do-place
	touch $@

$(STAMPS)/cts.done: $(STAMPS)/place.done $(STAMPS)/cts.sha
	$(ORFS) do-cts
	touch $@

$(STAMPS)/grt.done: $(STAMPS)/cts.done $(STAMPS)/grt.sha
	$(ORFS) do-grt
	touch $@

$(STAMPS)/route.done: $(STAMPS)/grt.done
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# The routed database timed as sign-off times it: its extraction, its scaling and its mode
SIGNOFF_VIEW = VIEW=extracted SIGNOFF_MODE=func openroad -threads $(NUM_CORES) -exit -no_init -no_splash \
	scripts/timing_correlation.tcl

$(STAMPS)/final.done: $(STAMPS)/route.done
	$(ORFS) do-finish
	rm -f $(REPORTS)/6_signoff_view.rpt
	ODB=$(RESULTS)/6_final.odb WORK_DIR=$(RESULTS) OUT=$(REPORTS)/6_signoff_view.tsv \
	  PATHS=$(REPORTS)/6_signoff_view.rpt $(SIGNOFF_VIEW) > $(WORK)/logs/ihp-sg13g2/spf/base/6_signoff_view.log
	touch $@

$(STAMPS)/gds.done: $(STAMPS)/final.done
	$(ORFS) do-gds
	touch $@

# CHECKS
early: $(STAMPS)/place.done
	signoff run signoff/spf.toml --early $(RESULTS)/3_place.odb

check-floorplan: $(STAMPS)/place.done
	ODB=$(RESULTS)/3_place.odb CONFIG=flow/config.mk openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

check-flow: $(STAMPS)/place.done
	scripts/check_flow_log.sh $(WORK)

FORCE:

# PROJECT CHECKS
SIGNOFF_J ?= 8
PYTHON_EXE ?= python3

.PHONY: model-check bench mutants coverage lanes-check frame384 fourstate ci check-final \
	scan-shift clock-report layout-report size-report own-checks signoff picture selftest-checks eco patch

model-check:
	python3 scripts/model_selftest.py

bench:
	signoff run signoff/spf.toml --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_J)

mutants:
	signoff run signoff/spf.toml --only mutants --out build/signoff/mutants -j $(SIGNOFF_J)

coverage:
	signoff run signoff/spf.toml --only coverage --out build/signoff/coverage -j $(SIGNOFF_J)

lanes-check:
	scripts/lanes_check.sh 13 21

# The test command of the README: function first, coverage included since the RTL freeze, the strict
# antenna check on its drawn cases, then the flow through global placement with its own checks and the
# early sign-off run on the placed database.
ci: model-check pin-plan-check antenna-cases bench mutants coverage fourstate place check-flow early check-floorplan

# ECO
# Repairs the routed database with its extracted parasitics, then the eco variant takes the final
# report and the GDS from it.
ECO_RESULTS := $(WORK)/results/ihp-sg13g2/spf/eco

eco: $(STAMPS)/eco.done

ECO_REPORTS := $(WORK)/reports/ihp-sg13g2/spf/eco

$(eval $(call content_stamp,eco,flow/eco.tcl flow/eco_probe.tcl flow/extract.tcl flow/clock_align.tcl flow/diodes.tcl \
	scripts/timing_correlation.tcl,))

$(STAMPS)/eco.done: $(STAMPS)/gds.done $(STAMPS)/eco.sha
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(RESULTS)/slices.tsv $(RESULTS)/scan_chains.tsv $(ECO_RESULTS)/
	rm -f $(ECO_REPORTS)/6_signoff_view.rpt
	ODB=$(ECO_RESULTS)/6_final.odb WORK_DIR=$(ECO_RESULTS) OUT=$(ECO_REPORTS)/6_signoff_view.tsv \
	  PATHS=$(ECO_REPORTS)/6_signoff_view.rpt $(SIGNOFF_VIEW) > $(WORK)/logs/ihp-sg13g2/spf/eco/6_signoff_view.log
	touch $@

# GDS PATCHES
# Metal patches on the final GDS for the notches that the kit's deck finds and the detailed router's
# rules leave out, one row each in flow/drc_patches.csv, written for the database that make builds
# from this checkout. The patch stage fails when a patch does not land on exactly one polygon.
$(eval $(call content_stamp,patch,flow/gds_patch.py flow/drc_patches.csv,))

patch: $(STAMPS)/patch.done

$(STAMPS)/patch.done: $(STAMPS)/eco.done $(STAMPS)/patch.sha
	$(PYTHON_EXE) flow/gds_patch.py $(ECO_RESULTS)/6_1_merged.gds flow/drc_patches.csv $(ECO_RESULTS)/6_final.gds
	touch $@

# FINAL DATABASE CHECKS
# The checks read the eco variant's final database as it stands and never start the flow, so a check
# of a released layout cannot rebuild it. make signoff builds the database first.
FINAL := $(ECO_RESULTS)
FINAL_ODB = $(FINAL)/6_final.odb

# RTL checks
frame384:
	SOURCES=. WORK=$(WORK)/scripts/frame384 scripts/frame384.sh

fourstate:
	SOURCES=. WORK=$(WORK)/scripts/fourstate scripts/fourstate.sh

check-final:
	ODB=$(FINAL_ODB) CONFIG=flow/config.mk openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# ODB names another stage's database, for example make scan-shift ODB=$(RESULTS)/3_place.odb.
ODB ?= $(FINAL_ODB)

scan-shift:
	scripts/scan_shift.sh $(ODB)

clock-report:
	ODB=$(FINAL_ODB) SPEF_SLOW=$(FINAL)/extracted.slow.spef SPEF_FAST=$(FINAL)/extracted.fast.spef \
	  openroad -exit -no_init -no_splash scripts/clock_report.tcl

# Tap wire and CLK slew of every clock gate at the slow corner
.PHONY: gate-wires
gate-wires:
	ODB=$(FINAL_ODB) SPEF_SLOW=$(FINAL)/extracted.slow.spef \
	  openroad -exit -no_init -no_splash scripts/gate_clock_wires.tcl

layout-report:
	ODB=$(FINAL_ODB) openroad -exit -no_init -no_splash scripts/layout_report.tcl

# Antenna check of the final GDS with the kit's deck made strict, so that a diode or driver protects
# a gate only from the metal step that joins it. Each item is named by its instance in the database.
.PHONY: antenna-strict antenna-cases
antenna-strict:
	ODB=$(FINAL_ODB) WORK=$(WORK)/scripts/antenna_strict scripts/antenna_strict.sh $(FINAL)/6_final.gds

# The bad case must fail on Ant.b, the good case must pass, and the margin case must pass with its
# ratio of 210 listed as a note.
ANTENNA_CASES = $(WORK)/tests/antenna

antenna-cases:
	$(PYTHON_EXE) tests/cases/antenna/make_cases.py $(ANTENNA_CASES)
	@failed=""; \
	for name in bad good margin; do \
	  log=$(ANTENNA_CASES)/$$name.log; \
	  WORK=$(ANTENNA_CASES)/$$name scripts/antenna_strict.sh $(ANTENNA_CASES)/$$name.gds > $$log 2>&1; \
	  status=$$?; \
	  grep -m1 -E '^(FAIL|NOTE) Ant' $$log; \
	  echo "$$name: exit $$status, $$(tail -n 1 $$log)"; \
	  case $$name:$$status in \
	    bad:0) failed="$$failed bad" ;; \
	    bad:*) grep -q '^FAIL Ant\.b_Metal3 ratio' $$log && grep -q '^ANTENNA STRICT FAIL: .*Ant\.b_Metal3' $$log \
	      || failed="$$failed bad" ;; \
	    good:0) ;; \
	    margin:0) grep -q '^NOTE Ant\.b_Metal3 ratio 2[01][0-9]\.' $$log || failed="$$failed margin" ;; \
	    *) failed="$$failed $$name" ;; \
	  esac; \
	done; \
	if [ -n "$$failed" ]; then echo "ANTENNA CASES FAIL:$$failed, logs in $(ANTENNA_CASES)"; exit 1; fi; \
	echo "ANTENNA CASES PASS"

# Cells by unit from synthesis and by class from the final database, for the specification's Size section
size-report:
	ODB=$(FINAL_ODB) NETLIST=$(RESULTS)/1_2_yosys.v WORK=$(WORK)/size scripts/size_report.sh

# Each own check on a bad input, which it must fail
selftest-checks:
	scripts/selftest_checks.sh $(WORK)

# The routed block's picture in runs/, drawn from the GDS
picture:
	$(PYTHON_EXE) scripts/layout_picture.py $(FINAL)/6_final.gds runs/routed.png \
	  $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

# SIGN-OFF
# The full run rebuilds the layout to GDS, runs the sign-off command, then every own check, and fails
# when any of them fails. Each own check runs even after an earlier one failed.
OWN_CHECKS = check-final scan-shift clock-report layout-report antenna-strict fourstate frame384

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"

# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run.
signoff: $(STAMPS)/patch.done
	@status=0; \
	signoff run signoff/spf.toml -D flow=$(notdir $(BUILD)) -j $(SIGNOFF_J) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# HAND-OFF VIEWS
# GDS, LEF with antenna data, Liberty of both modes at both corners, netlists, SPEF, SDC of both modes
# and the slice script, from the final database into the build folder. The hand-off is done once every
# view reads back, and the netlist's timing with the hand-off SDC agrees with sign-off's run on the same
# database (SIGNOFF_OUT, written by make signoff).
HANDOFF = $(WORK)/handoff
HANDOFF_RUN = ODB=$(FINAL_ODB) OUT=$(HANDOFF) FLOW_HOME=$(FLOW_HOME) \
	openroad -threads $(NUM_CORES) -exit -no_init -no_splash
SIGNOFF_OUT ?= $(ROOT)/build/signoff/spf

.PHONY: handoff handoff-views read-views

handoff:
	$(MAKE) --no-print-directory handoff-views
	SIGNOFF_OUT=$(SIGNOFF_OUT) scripts/read_views.sh $(HANDOFF)

handoff-views:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(FINAL)/6_final.gds $(HANDOFF)/spf.gds
	$(HANDOFF_RUN) flow/handoff.tcl
	MODE=func $(HANDOFF_RUN) flow/handoff_sdc.tcl
	MODE=shift $(HANDOFF_RUN) flow/handoff_sdc.tcl
	MODE=func CORNER=slow $(HANDOFF_RUN) flow/handoff_model.tcl
	MODE=func CORNER=fast $(HANDOFF_RUN) flow/handoff_model.tcl
	MODE=shift CORNER=slow $(HANDOFF_RUN) flow/handoff_model.tcl
	MODE=shift CORNER=fast $(HANDOFF_RUN) flow/handoff_model.tcl

read-views:
	SIGNOFF_OUT=$(SIGNOFF_OUT) scripts/read_views.sh $(HANDOFF)

# One set of hand-off views against another, both folders under the build folder, for example
# make view-compare VIEW_BASE=handoff_a VIEW_NEW=handoff: LEF, slice script, SDC lines, and the largest
# change of each timing model's arcs by port (doc/integration.rst).
.PHONY: view-compare
view-compare:
	@[ -n "$(VIEW_BASE)" ] && [ -n "$(VIEW_NEW)" ] || { echo "VIEW COMPARE FAIL: give VIEW_BASE and VIEW_NEW"; exit 1; }
	$(PYTHON_EXE) scripts/view_compare.py $(WORK)/$(VIEW_BASE) $(WORK)/$(VIEW_NEW)
