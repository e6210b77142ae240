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
GRT_INPUTS = flow/pre_grt.tcl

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

.PHONY: model-check bench mutants coverage lanes-check frame384 fourstate trace-compare ci check-final \
	scan-shift clock-report layout-report size-report own-checks signoff picture selftest-checks eco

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

# Every output port of the patched copy's RTL (NEW_SRC, the motion copy unless given) against that of
# REF (release 1.2 unless given), cycle by cycle over the working tree's bench runs. Only REVISION may
# differ, in csr_rdata bits 15:8 while they hold a CONFIG read. SELFTEST=delay delays out_tvalid and
# SELFTEST=config sets CONFIG bit 16 in the copy, and each must fail.
trace-compare: motion-src
	scripts/trace_compare.sh

# ECO SOURCES
# Release 1.2's sources with an ECO's patch applied, in a copy under build/ that the ECO's sign-off
# configuration names.
MOTION_SRC := build/motion_src
MOTION_SOURCES := $(shell find rtl tb model tests -type f | sort) design.json scripts/model_selftest.py eco/motion.patch \
  scripts/eco_apply.sh

.PHONY: motion-src motion-bench

$(eval $(call content_stamp,motion_src,$(MOTION_SOURCES),))

$(MOTION_SRC)/applied: $(STAMPS)/motion_src.sha
	scripts/eco_apply.sh eco/motion.patch $(MOTION_SRC)
	touch $@

motion-src: $(MOTION_SRC)/applied

motion-bench: $(MOTION_SRC)/applied
	signoff run signoff/spf_motion.toml --only design,bench --out build/signoff/motion_bench -j $(SIGNOFF_J)

# The test command of the README: function first, coverage included since the RTL freeze, then the
# flow through global placement with its own checks and the early sign-off run on the placed database.
# motion-bench applies the ECO patch to a copy and runs the patched bench.
ci: model-check pin-plan-check spare-plan-check bench motion-bench mutants coverage fourstate place check-flow early check-floorplan

# ECO
# Repairs the routed database with its extracted parasitics, then the eco variant takes the final
# report and the GDS from it.
ECO_RESULTS := $(WORK)/results/ihp-sg13g2/spf/eco

eco: $(STAMPS)/eco.done

ECO_REPORTS := $(WORK)/reports/ihp-sg13g2/spf/eco

$(eval $(call content_stamp,eco,flow/eco.tcl flow/eco_probe.tcl flow/extract.tcl flow/clock_align.tcl scripts/timing_correlation.tcl,))

$(STAMPS)/eco.done: $(STAMPS)/gds.done $(STAMPS)/eco.sha
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(RESULTS)/slices.tsv $(RESULTS)/scan_chains.tsv $(ECO_RESULTS)/
	rm -f $(ECO_REPORTS)/6_signoff_view.rpt
	ODB=$(ECO_RESULTS)/6_final.odb WORK_DIR=$(ECO_RESULTS) OUT=$(ECO_REPORTS)/6_signoff_view.tsv \
	  PATHS=$(ECO_REPORTS)/6_signoff_view.rpt $(SIGNOFF_VIEW) > $(WORK)/logs/ihp-sg13g2/spf/eco/6_signoff_view.log
	touch $@

# MOTION ECO
# Revision 1 on release 1.2's final database: the patched RTL's synthesis for the equivalence check, a
# synthesis of the changed logic alone (eco/motion_delta.sv on the patched spf_motion), and the ECO
# that adds it to the database as the motion variant.
MOTION_RESULTS := $(WORK)/results/ihp-sg13g2/spf/motion
MOTION_REPORTS := $(WORK)/reports/ihp-sg13g2/spf/motion
MOTION_DELTA_WORK := $(WORK)/motion_delta
MOTION_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(MOTION_SRC)/design.json"))["files"]))')

.PHONY: motion-synth motion-delta motion-eco

$(eval $(call content_stamp,motion_eco,eco/motion.tcl eco/motion_probe.tcl eco/motion_delta.sv flow/pre_grt.tcl flow/rc.tcl \
  scripts/timing_correlation.tcl,))

# The patched RTL's own stamp, so that a change of the patch's bench alone leaves the layout be
$(STAMPS)/motion_rtl.sha: $(MOTION_SRC)/applied FORCE
	@sha256sum $(MOTION_SRC)/rtl/*.sv | sed 's| $(MOTION_SRC)/| |' | sha256sum > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv -f $@.new.$$$$ $@; fi

$(STAMPS)/motion_synth.done: $(STAMPS)/motion_rtl.sha $(STAMPS)/synth.sha
	$(ORFS) FLOW_VARIANT=motion RTL_FILES="$(abspath $(MOTION_RTL))" do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(STAMPS)/motion_delta.done: $(STAMPS)/motion_rtl.sha $(STAMPS)/motion_eco.sha $(STAMPS)/synth.sha
	rm -rf $(MOTION_DELTA_WORK)
	$(ORFS) WORK_HOME=$(MOTION_DELTA_WORK) DESIGN_NAME=spf_motion_delta \
	  VERILOG_FILES="$(abspath $(MOTION_SRC)/rtl/spf_pkg.sv $(MOTION_SRC)/rtl/spf_motion.sv eco/motion_delta.sv)" \
	  do-yosys-canonicalize do-yosys
	mkdir -p $(MOTION_RESULTS)
	yosys -q -p "read_liberty -lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib; \
	  read_verilog $(MOTION_DELTA_WORK)/results/ihp-sg13g2/spf/base/1_2_yosys.v; write_json $(MOTION_RESULTS)/motion_delta.json"
	cp $(MOTION_DELTA_WORK)/reports/ihp-sg13g2/spf/base/synth_stat.txt $(MOTION_RESULTS)/motion_delta_stat.txt
	touch $@

$(STAMPS)/motion.done: $(STAMPS)/eco.done $(STAMPS)/motion_delta.done $(STAMPS)/motion_synth.done
	mkdir -p $(MOTION_RESULTS) $(MOTION_REPORTS) $(WORK)/logs/ihp-sg13g2/spf/motion
	$(ORFS) FLOW_VARIANT=motion run RUN_SCRIPT=$(ROOT)/eco/motion.tcl MOTION_START=$(ECO_RESULTS)/6_final.odb \
	  MOTION_DELTA=$(MOTION_RESULTS)/motion_delta.json
	$(ORFS) FLOW_VARIANT=motion do-6_report do-gds
	cp $(RESULTS)/slices.tsv $(MOTION_RESULTS)/
	rm -f $(MOTION_REPORTS)/6_signoff_view.rpt
	ODB=$(MOTION_RESULTS)/6_final.odb WORK_DIR=$(MOTION_RESULTS) OUT=$(MOTION_REPORTS)/6_signoff_view.tsv \
	  PATHS=$(MOTION_REPORTS)/6_signoff_view.rpt $(SIGNOFF_VIEW) > $(WORK)/logs/ihp-sg13g2/spf/motion/6_signoff_view.log
	touch $@

motion-synth: $(STAMPS)/motion_synth.done
motion-delta: $(STAMPS)/motion_delta.done
motion-eco: $(STAMPS)/motion.done

# SPARE CELLS
# Release 1.3's final database with the motion logic's setup margin repaired and the spare clusters of
# eco/spare_clusters.csv added, as the spare variant. The function is release 1.3's.
SPARE_RESULTS := $(WORK)/results/ihp-sg13g2/spf/spare
SPARE_REPORTS := $(WORK)/reports/ihp-sg13g2/spf/spare

.PHONY: spare-eco spare-plan spare-plan-check

spare-plan:
	python3 scripts/spare_plan.py

spare-plan-check:
	python3 scripts/spare_plan.py --check

$(eval $(call content_stamp,spare_eco,eco/spare.tcl eco/motion_probe.tcl scripts/cell_names.tcl eco/spare_clusters.csv eco/spare_cells.csv \
  flow/pre_grt.tcl flow/rc.tcl scripts/timing_correlation.tcl,))

$(STAMPS)/spare.done: $(STAMPS)/motion.done $(STAMPS)/spare_eco.sha
	mkdir -p $(SPARE_RESULTS) $(SPARE_REPORTS) $(WORK)/logs/ihp-sg13g2/spf/spare
	$(ORFS) FLOW_VARIANT=spare run RUN_SCRIPT=$(ROOT)/eco/spare.tcl SPARE_START=$(MOTION_RESULTS)/6_final.odb SPARE_BASE=$(ECO_RESULTS)/6_final.odb \
	  SPARE_SPEF_SLOW=$(MOTION_RESULTS)/extracted.slow.spef SPARE_SPEF_FAST=$(MOTION_RESULTS)/extracted.fast.spef
	$(ORFS) FLOW_VARIANT=spare do-6_report do-gds
	cp $(RESULTS)/slices.tsv $(MOTION_RESULTS)/scan_chains.tsv $(SPARE_RESULTS)/
	rm -f $(SPARE_REPORTS)/6_signoff_view.rpt
	ODB=$(SPARE_RESULTS)/6_final.odb WORK_DIR=$(SPARE_RESULTS) OUT=$(SPARE_REPORTS)/6_signoff_view.tsv \
	  PATHS=$(SPARE_REPORTS)/6_signoff_view.rpt $(SIGNOFF_VIEW) > $(WORK)/logs/ihp-sg13g2/spf/spare/6_signoff_view.log
	touch $@

spare-eco: $(STAMPS)/spare.done

# FINAL DATABASE CHECKS
# The checks read the eco variant, release 1.2's database, or with VARIANT=motion or VARIANT=spare
# that ECO's database and the patched sources.
VARIANT ?= eco
ifeq ($(VARIANT),motion)
FINAL := $(MOTION_RESULTS)
FINAL_STAMP := $(STAMPS)/motion.done
CHECK_SOURCES := $(MOTION_SRC)
SOURCES_STAMP := $(MOTION_SRC)/applied
else ifeq ($(VARIANT),spare)
FINAL := $(SPARE_RESULTS)
FINAL_STAMP := $(STAMPS)/spare.done
CHECK_SOURCES := $(MOTION_SRC)
SOURCES_STAMP := $(MOTION_SRC)/applied
else
FINAL := $(ECO_RESULTS)
FINAL_STAMP := $(FINAL_STAMP)
CHECK_SOURCES := .
SOURCES_STAMP :=
endif
FINAL_ODB = $(FINAL)/6_final.odb

# RTL checks, on the sources of the variant
frame384: $(SOURCES_STAMP)
	SOURCES=$(CHECK_SOURCES) WORK=$(WORK)/scripts/frame384_$(VARIANT) scripts/frame384.sh

fourstate: $(SOURCES_STAMP)
	SOURCES=$(CHECK_SOURCES) WORK=$(WORK)/scripts/fourstate_$(VARIANT) scripts/fourstate.sh


check-final: $(FINAL_STAMP)
	ODB=$(FINAL_ODB) CONFIG=flow/config.mk openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# ODB names another stage's database, for example make scan-shift ODB=$(RESULTS)/3_place.odb.
ODB ?= $(FINAL_ODB)

scan-shift: $(FINAL_STAMP)
	scripts/scan_shift.sh $(ODB)

clock-report: $(FINAL_STAMP)
	ODB=$(FINAL_ODB) SPEF_SLOW=$(FINAL)/extracted.slow.spef SPEF_FAST=$(FINAL)/extracted.fast.spef \
	  openroad -exit -no_init -no_splash scripts/clock_report.tcl

# Tap wire and CLK slew of every clock gate at the slow corner. The target reads the final database as
# it stands and has no eco stamp to wait for, so a report on a released layout never starts the ECO.
.PHONY: gate-wires
gate-wires: $(FINAL_STAMP)
	ODB=$(FINAL_ODB) SPEF_SLOW=$(FINAL)/extracted.slow.spef \
	  openroad -exit -no_init -no_splash scripts/gate_clock_wires.tcl

layout-report: $(FINAL_STAMP)
	ODB=$(FINAL_ODB) openroad -exit -no_init -no_splash scripts/layout_report.tcl

# Cells by unit from synthesis and by class from the final database, for the specification's Size section
size-report: $(FINAL_STAMP)
	ODB=$(FINAL_ODB) NETLIST=$(RESULTS)/1_2_yosys.v WORK=$(WORK)/size scripts/size_report.sh

# Each own check on a bad input, which it must fail
selftest-checks: motion-src
	scripts/selftest_checks.sh $(WORK)

# The routed block's picture in runs/, drawn from the GDS
picture: $(FINAL_STAMP)
	$(PYTHON_EXE) scripts/layout_picture.py $(FINAL)/6_final.gds runs/routed.png \
	  $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

# The motion ECO's database around its change, its own cells framed in red
# Wire of the motion ECO against release 1.2's final database, by kind of new net (runs/motion_eco.rst)
.PHONY: motion-wire
motion-wire: $(STAMPS)/motion.done
	BASE=$(ECO_RESULTS)/6_final.odb ODB=$(MOTION_RESULTS)/6_final.odb \
	  openroad -python -exit -no_init -no_splash scripts/motion_wire.py

.PHONY: motion-picture
motion-picture: $(STAMPS)/motion.done
	ODB=$(MOTION_RESULTS)/6_final.odb OUT=$(MOTION_RESULTS)/motion_marks.txt openroad -exit -no_init -no_splash \
	  scripts/motion_marks.tcl
	MARKS=$(MOTION_RESULTS)/motion_marks.txt $(PYTHON_EXE) scripts/layout_picture.py $(MOTION_RESULTS)/6_final.gds \
	  runs/motion_eco.png $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp 0 150 2700 800

# Spare clusters, their reach and free clock and scan enable slots. eco/spare_used.txt lists the
# spares that a later change takes.
.PHONY: spare-check margin-report
spare-check: $(FINAL_STAMP)
	ODB=$(FINAL_ODB) CLUSTERS=eco/spare_clusters.csv CELLS=eco/spare_cells.csv USED=eco/spare_used.txt \
	  openroad -exit -no_init -no_splash scripts/spare_check.tcl

# Worst setup paths through the motion logic and overall, on sign-off's extraction of the database
margin-report: $(FINAL_STAMP)
	ODB=$(FINAL_ODB) SPEF=$(FINAL)/extracted.slow.spef openroad -exit -no_init -no_splash scripts/margin_report.tcl

# The spare ECO's database, its spare clusters and repair buffers framed in red
.PHONY: spare-picture
spare-picture: $(STAMPS)/spare.done
	ODB=$(SPARE_RESULTS)/6_final.odb OUT=$(SPARE_RESULTS)/spare_marks.txt PATTERNS="spare_* motion_margin_* margin_*" GROUP="^(spare_c[0-9]+)_" \
	  openroad -exit -no_init -no_splash scripts/motion_marks.tcl
	MARKS=$(SPARE_RESULTS)/spare_marks.txt $(PYTHON_EXE) scripts/layout_picture.py $(SPARE_RESULTS)/6_final.gds \
	  runs/spare_cells.png $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

# SIGN-OFF
# The full run rebuilds the layout to GDS, runs the sign-off command, then every own check, and fails
# when any of them fails. Each own check runs even after an earlier one failed.
OWN_CHECKS = check-final scan-shift clock-report layout-report fourstate frame384 \
  $(if $(filter spare,$(VARIANT)),spare-check)

own-checks: $(FINAL_STAMP)
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check VARIANT=$(VARIANT) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL ($(VARIANT)):$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS ($(VARIANT))"

# Each database is signed off while the next ECO runs beside it: release 1.2's, the motion ECO's and
# the spare ECO's. SIGNOFF_ARGS=--record renews runs/signoff.csv from this run.
signoff: $(STAMPS)/eco.done
	@status=0; \
	mkdir -p $(WORK)/logs; \
	$(MAKE) --no-print-directory motion-eco > $(WORK)/logs/motion_eco.log 2>&1 & motion=$$!; \
	signoff run signoff/spf.toml -D flow=$(notdir $(BUILD)) -j $(SIGNOFF_J) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks VARIANT=eco || status=1; \
	wait $$motion || { status=1; echo "motion ECO failed, see $(WORK)/logs/motion_eco.log"; }; \
	tail -5 $(WORK)/logs/motion_eco.log; \
	$(MAKE) --no-print-directory spare-eco > $(WORK)/logs/spare_eco.log 2>&1 & spare=$$!; \
	signoff run signoff/spf_motion.toml -D flow=$(notdir $(BUILD)) -j $(SIGNOFF_J) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks VARIANT=motion || status=1; \
	wait $$spare || { status=1; echo "spare ECO failed, see $(WORK)/logs/spare_eco.log"; }; \
	tail -5 $(WORK)/logs/spare_eco.log; \
	signoff run signoff/spf_spare.toml -D flow=$(notdir $(BUILD)) -j $(SIGNOFF_J) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks VARIANT=spare || status=1; \
	exit $$status

# HAND-OFF VIEWS
# GDS, LEF with antenna data, Liberty of both modes at both corners, netlists, SPEF, SDC of both modes
# and the slice script, from the final database into the build folder. The hand-off is done once every
# view reads back. VARIANT=motion or VARIANT=spare hands off that ECO's database into handoff_VARIANT.
HANDOFF = $(WORK)/handoff$(if $(filter-out eco,$(VARIANT)),_$(VARIANT))
HANDOFF_RUN = ODB=$(FINAL_ODB) OUT=$(HANDOFF) FLOW_HOME=$(FLOW_HOME) \
	openroad -threads $(NUM_CORES) -exit -no_init -no_splash

.PHONY: handoff handoff-views read-views

handoff: $(FINAL_STAMP)
	$(MAKE) --no-print-directory handoff-views VARIANT=$(VARIANT)
	scripts/read_views.sh $(HANDOFF)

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
	scripts/read_views.sh $(HANDOFF)

# Each ECO's LEF must equal release 1.2's, so that the chip team keeps its abstract.
LEF_VARIANTS ?= motion spare
.PHONY: lef-compare
lef-compare:
	@for variant in $(LEF_VARIANTS); do \
	  lef=$(WORK)/handoff_$$variant/spf.lef; \
	  for file in $(WORK)/handoff/spf.lef $$lef; do \
	    [ -s $$file ] || { echo "LEF COMPARE FAIL: no $$file (make handoff, make handoff VARIANT=$$variant)"; exit 1; }; \
	  done; \
	  if cmp -s $(WORK)/handoff/spf.lef $$lef; then \
	    echo "LEF COMPARE PASS: the $$variant ECO's LEF equals release 1.2's"; \
	  else \
	    diff $(WORK)/handoff/spf.lef $$lef | head -20; \
	    echo "LEF COMPARE FAIL: the $$variant ECO's LEF differs from release 1.2's"; exit 1; \
	  fi; \
	done

# One set of hand-off views against another, release 1.2's against the motion ECO's unless VIEW_BASE
# and VIEW_NEW say otherwise: LEF, slice script, SDC lines, and the largest change of each timing
# model's arcs by port (doc/integration.rst).
.PHONY: view-compare
VIEW_BASE ?= handoff
VIEW_NEW ?= handoff_motion
view-compare:
	$(PYTHON_EXE) scripts/view_compare.py $(WORK)/$(VIEW_BASE) $(WORK)/$(VIEW_NEW)
