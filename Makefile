FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
LONG_CORES ?= 8
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_DONT_USE = $(shell sed -n 's/^export PCU_DONT_USE *= *//p' flow/config.mk)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ARGS)

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/pcu/base

.PHONY: synth floorplan place cts route eco final gds floorplan-check

synth:
	$(ORFS) synth
	RESULTS_DIR=$(FLOW_RESULTS) openroad -exit -no_init -no_splash flow/scan_swap.tcl

floorplan place: synth
cts: place
route: cts
final gds: route

floorplan:
	$(ORFS) floorplan

# The clock tree step reads 3_place.odb, so the placement after timing repair takes that name.
place:
	$(ORFS) place
	$(ORFS) NUM_CORES=$(LONG_CORES) place_repair_timing
	cmp -s $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb || \
	  cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb

# The tree step builds and hooks up the tree; balance, scan order and repair follow in a
# session of their own, which writes 4_cts.odb.
# The session after the tree runs only when the tree is newer than its last run: run again,
# it would rewrite 4_cts.odb, and every later stage, the post-route stage's database too,
# would be built again.
TREE_POST_DONE = $(FLOW_RESULTS)/4_2_tree_post.done

cts:
	$(ORFS) NUM_CORES=$(LONG_CORES) cts
	if [ ! -e $(TREE_POST_DONE) ] || [ $(FLOW_RESULTS)/4_1_cts.odb -nt $(TREE_POST_DONE) ]; then \
	  $(ORFS) NUM_CORES=$(LONG_CORES) run RUN_SCRIPT=$(CURDIR)/flow/tree_post.tcl RUN_LOG_NAME_STEM=4_2_tree_post && \
	  touch $(TREE_POST_DONE); \
	fi

route:
	$(ORFS) NUM_CORES=$(LONG_CORES) route

# Post-route repair of what the routed, extracted database still misses. Each round rewrites
# 5_route.odb only when it changed something and came out better, and the routed original is
# kept beside it. Each round repairs the nets that the one before added, on their own
# extracted wires, and what a round that repaired the clock gave back. In run Z1 the third
# round ended at -7.75 ps on one endpoint and the fourth at +12.27 ps. The last round repairs
# hold to 4 ps for the recovery's goal, and the flavour pass then swaps flavours alone,
# which keeps every wire.
ECO_ROUNDS ?= 4
ECO_LAST_HOLD_MARGIN ?= 4
ECO_SCRIPT ?= $(CURDIR)/flow/eco.tcl

eco:
	rm -f $(FLOW_RESULTS)/5_4_eco_unjudged.txt
	for round in $$(seq $(ECO_ROUNDS)); do \
	  PCU_ECO_ROUND=$$round PCU_ECO_ROUNDS=$(ECO_ROUNDS) PCU_ECO_LAST_HOLD_MARGIN=$(ECO_LAST_HOLD_MARGIN) \
	    $(ORFS) NUM_CORES=$(LONG_CORES) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco_$$round || exit 1; \
	done
	$(ORFS) NUM_CORES=$(LONG_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco_flavour.tcl RUN_LOG_NAME_STEM=5_5_eco_flavour

# The final stage writes the closed database, without leakage recovery.
final:
	$(ORFS) NUM_CORES=$(LONG_CORES) PCU_VT_RECOVER=0 finish

# LEAKAGE RECOVERY
# The closed database goes through the final report once more, in a work folder of its own,
# with the recovery in the report's hook, so the recovered database gets its own netlist,
# parasitics, IR report and GDS beside the closed one.
RECOVER_WORK ?= $(CURDIR)/build/recovered
RECOVER_RESULTS = $(RECOVER_WORK)/results/asap7/pcu/base
.PHONY: recover recover-report

recover:
	rm -rf $(RECOVER_WORK)/results $(RECOVER_WORK)/logs $(RECOVER_WORK)/reports $(RECOVER_WORK)/objects
	mkdir -p $(RECOVER_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(RECOVER_RESULTS)/6_1_fill.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(RECOVER_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(RECOVER_RESULTS)/6_final.sdc
	$(MAKE) --no-print-directory recover-report FLOW_WORK=$(RECOVER_WORK)

recover-report:
	$(ORFS) NUM_CORES=$(LONG_CORES) PCU_VT_RECOVER=1 do-6_report do-gds

gds:
	$(ORFS) gds

# HAND-OFF VIEWS
# Each corner's timing model is written in a session of its own, since with both corners
# loaded the fast model takes the slow clock-to-output. views-check reads every view back.
.PHONY: views views-check

views:
	for corner in slow fast; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl CORNERS=$$corner RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done

VIEWS_DIR ?= $(FLOW_RESULTS)/views

# The port slacks of the views' plain SDC are held to those of the sign-off run of the same
# database, so the check takes that run's folder.
views-check:
	FLOW_HOME=$(FLOW_HOME) VIEWS_SIGNOFF=$(SIGNOFF_DIR) sh tests/views/check.sh $(VIEWS_DIR)

# TOP-LEVEL CHECK
# One copy of the block between stand-ins for its neighbors is timed at SS and FF, once with
# the timing models and once with the netlist and its parasitics. The target fails when a
# boundary path misses, the two views disagree by more than 5 ps or a stand-in uses more
# than its budget.
.PHONY: top-check

top-check:
	FLOW_HOME=$(FLOW_HOME) sh tests/top/check.sh $(VIEWS_DIR)

# SIGN-OFF
# The flow is rebuilt from synthesis to the closed database, leakage is recovered on it, the
# views come from the recovered database, and each database has a sign-off configuration of
# its own. Every check and every measurement runs, and the target fails if any of them fails.
# The closed database is signed off while the recovery runs on its copy.
.PHONY: signoff clean-flow

clean-flow:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
	rm -rf $(RECOVER_WORK)/results $(RECOVER_WORK)/logs $(RECOVER_WORK)/reports $(RECOVER_WORK)/objects

RECOVERED = FLOW_WORK=$(RECOVER_WORK)

# SIGNOFF_FLAGS passes --release or --record to both sign-off runs.
SIGNOFF_FLAGS ?=
OWN_CHECKS = xcheck scan-flush vt-mix clock-report utilization views-check top-check throughput power-ss

signoff: clean-flow
	$(MAKE) route
	$(MAKE) eco
	$(MAKE) final
	status=0; \
	signoff run signoff/pcu.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) >$(FLOW_WORK)/signoff_closed.log 2>&1 & closed=$$!; \
	$(MAKE) recover && $(MAKE) views $(RECOVERED) || status=1; \
	wait $$closed || status=1; \
	cat $(FLOW_WORK)/signoff_closed.log; \
	signoff run signoff/pcu_recovered.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) vt-mix || status=1; \
	$(FLOORPLAN_CHECK) || status=1; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) $$target $(RECOVERED) || status=1; \
	done; \
	exit $$status

FLOORPLAN_CHECK = PCU_RESULTS=$(FLOW_RESULTS) openroad -exit -no_init -no_splash -threads $(NUM_CORES) tests/floorplan_check.tcl

floorplan-check: place
	$(FLOORPLAN_CHECK)

.PHONY: xcheck

xcheck:
	sh tests/xcheck/run.sh

# MEASUREMENTS
# Each takes its database from a variable, so that an earlier stage or another run can be measured.
SCAN_ODB        ?= $(FLOW_RESULTS)/6_final.odb
SCAN_NETLIST    ?=
VT_ODB          ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_ODB       ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_SDC       ?= flow/flow.sdc
CLOCK_SPEF      ?= $(FLOW_RESULTS)/6_final.spef
CLOCK_CORNER    ?= slow
UTILIZATION_ODB ?= $(FLOW_RESULTS)/6_final.odb
POWER_ODB       ?= $(FLOW_RESULTS)/6_final.odb
POWER_SPEF      ?= $(FLOW_RESULTS)/6_final.spef
POWER_ACTIVITY  ?= build/signoff/pcu_recovered/activity/activity.tcl
POWER_CORNER    ?= slow
SIGNOFF_DIR     ?= build/signoff/pcu_recovered
MEASURE_THREADS ?= 3

MEASURE = openroad -exit -no_init -no_splash -threads $(MEASURE_THREADS)

.PHONY: scan-flush vt-mix clock-report utilization

scan-flush:
	FLOW_HOME=$(FLOW_HOME) SCAN_THREADS=$(MEASURE_THREADS) sh tests/scan/flush.sh $(SCAN_ODB) $(SCAN_NETLIST)

vt-mix:
	MEASURE_ODB=$(VT_ODB) $(MEASURE) tests/measure/vt_mix.tcl

clock-report:
	MEASURE_ODB=$(CLOCK_ODB) CLOCK_SDC=$(CLOCK_SDC) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$(CLOCK_CORNER) \
	FLOW_HOME=$(FLOW_HOME) $(MEASURE) tests/measure/clock_report.tcl

utilization:
	MEASURE_ODB=$(UTILIZATION_ODB) $(MEASURE) tests/measure/utilization.tcl

.PHONY: power-ss

power-ss:
	MEASURE_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_CORNER=$(POWER_CORNER) \
	FLOW_HOME=$(FLOW_HOME) $(MEASURE) tests/measure/power.tcl

.PHONY: throughput

throughput:
	$(PYTHON) tests/measure/throughput.py $(SIGNOFF_DIR)

# PICTURE
# The standard cells of a database by unit, its macros and a key, as a PNG for the README.
PICTURE_ODB ?= $(FLOW_RESULTS)/6_final.odb
PICTURE_PNG ?= $(FLOW_WORK)/reports/asap7/pcu/base/units.png
PICTURE_WIDTH ?= 1600

.PHONY: picture

picture:
	mkdir -p $(dir $(PICTURE_PNG))
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_PNG=$(PICTURE_PNG) PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  openroad -python -exit -no_init -no_splash -threads 1 flow/unit_picture.py

# CONTINUOUS INTEGRATION
PYTHON ?= /usr/bin/python3
SIGNOFF_CORES ?= 8

.PHONY: ci model-test cases-check bench early

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

# The case files are generated; they must equal what the generator writes now.
cases-check:
	$(PYTHON) model/gen_cases.py
	git diff --exit-code --stat -- tests/cases

bench:
	signoff run signoff/pcu.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES)

early: place
	signoff run signoff/pcu.toml --early $(FLOW_RESULTS)/3_place.odb -j $(SIGNOFF_CORES)

ci: model-test cases-check xcheck bench floorplan-check early
