SHELL     := /bin/bash
.SHELLFLAGS := -o pipefail -ec
PYTHON    ?= python3
JOBS      ?= 3
FLOW_JOBS ?= 8
SIGNOFF_JOBS ?= $(FLOW_JOBS)
SIGNOFF   ?= signoff
OUT       ?= build/checks

LEVELS := hsr_part hsr_top

.DEFAULT_GOAL := help

include flow/checks.mk

.PHONY: ci ci-flow ci-part-checks ci-part-early ci-top-early flow-part part-checks flow-top \
        early-hsr_part early-hsr_top function kill-latency model-test vectors vectors-check model flow-ci early own-checks \
        signoff build-hsr_part build-hsr_top views clean help throughput

help:
	@echo "make ci         the CI test: function checks, model self-test, hsr_part to global placement, early checks"
	@echo "make model      the Murphi protocol models (outside CI)"
	@echo "make throughput the workload run's blocks per cycle over seeds 1 to 8 (outside CI)"
	@echo "make signoff    every level to GDS, then the sign-off command and the own scripts"
	@echo "make views      hand-off views of both levels"

# CI
# The function checks of both levels run beside the partition flow. Once the partition is placed, its checks and
# the own checks on bad inputs, its early sign-off, and the top's synthesis and early sign-off run side by side
# (serially they took 16 of the 18 minutes of the flow's branch on a loaded machine). The top's function checks,
# whose mutants take longest, get FUNCTION_TOP_JOBS threads.
FUNCTION_TOP_JOBS ?= 5
ci:
	$(MAKE) -j4 --output-sync=target ci-function-hsr_part ci-function-hsr_top JOBS_hsr_top=$(FUNCTION_TOP_JOBS) \
	  ci-flow kill-latency
	@echo "CI PASS"

ci-flow:
	$(MAKE) -j1 model-test vectors-check flow-part
	$(MAKE) -j3 --output-sync=target ci-part-checks ci-part-early ci-top-early

ci-part-checks:
	$(MAKE) -j1 part-checks own-checks

ci-part-early: early-hsr_part

ci-top-early:
	$(MAKE) -j1 flow-top early-hsr_top

ci-function-%:
	$(SIGNOFF) run signoff/$*.toml -j $(or $(JOBS_$*),$(JOBS)) --only lock,design,bench,coverage,mutants --out $(OUT)/$*.function | tail -40

# FUNCTION
# Lock, bench, coverage and mutants on both levels; the partition is tested where it stands.
function: ci-function-hsr_part ci-function-hsr_top

# The kill-mask latency check watches the partition's issue and write stages, which the sign-off bench may not
# reach, so it binds into its own build of the bench.
kill-latency:
	$(PYTHON) tb/kill_latency.py --out $(OUT)/kill_latency | tail -15

# The workload run's figure on vectors of seeds 1 to 8, at the PARTITIONS that hsr_top sets. It runs outside CI.
throughput:
	$(PYTHON) tb/throughput.py --out $(OUT)/throughput

# MODEL
model-test:
	$(PYTHON) model/hsr_model.py --self-test

vectors:
	$(PYTHON) model/gen_vectors.py --out tests/cases

# The committed vectors must equal what the model writes now.
vectors-check:
	rm -rf $(OUT)/vectors
	$(PYTHON) model/gen_vectors.py --out $(OUT)/vectors
	diff -r -q tests/cases $(OUT)/vectors

model:
	$(MAKE) -C model/murphi

# FLOW THROUGH PLACEMENT
flow-ci:
	$(MAKE) -j1 flow-part part-checks flow-top

flow-part:
	$(MAKE) -C flow BLOCK=hsr_part NUM_CORES=$(FLOW_JOBS) synth floorplan place

part-checks:
	$(MAKE) -C flow BLOCK=hsr_part NUM_CORES=$(FLOW_JOBS) check-placed check-floorplan

flow-top:
	NUM_CORES=$(FLOW_JOBS) flow/hsr_top/part_views.sh 3_place
	$(MAKE) -C flow BLOCK=hsr_top NUM_CORES=$(FLOW_JOBS) synth

# EARLY SIGN-OFF
early:
	$(MAKE) -j1 early-hsr_part early-hsr_top

early-hsr_part:
	$(SIGNOFF) run signoff/hsr_part.toml -j $(JOBS) --early build/hsr_part/results/asap7/hsr_part/base/3_place.odb \
	  --out $(OUT)/hsr_part.early | tail -25

early-hsr_top:
	$(SIGNOFF) run signoff/hsr_top.toml -j $(JOBS) --early build/hsr_top/results/asap7/hsr_top/base/1_2_yosys.v \
	  --out $(OUT)/hsr_top.early | tail -25

# OWN CHECKS ON BAD INPUTS
# Each own check is fed a broken input and must fail on it.
own-checks:
	$(MAKE) -C flow BLOCK=hsr_part check-bad

# FULL BUILD
# Every flow stage, views step and sign-off run is a step of scripts/stage.sh, which keeps a step's earlier result
# when nothing it reads has changed, so that a build stopped at a session's end goes on from its last finished step.
# The partition builds at FLOW_JOBS threads. Its sign-off runs beside the top's build, which reads only the
# partition's views, at PART_SIGNOFF_JOBS; the top builds at TOP_JOBS, the cores left. The top's sign-off (at
# TOP_JOBS) and the own scripts follow. Each sign-off run writes its figures to runs/signoff.csv. Every level's
# sign-off and every own script run, and the target fails at the end if any of them failed. Each level builds in a
# make of its own at -j1, and the partition's sign-off runs beside the top's build as a shell job: under a shared
# jobserver the flow's ECO target ran the final report and the GDS merge side by side, and the merge read the
# report's DEF before it was written (release-1).
TOP_JOBS          ?= 14
FLOW_HOME         ?= /opt/orfs/flow
PART_SIGNOFF_JOBS ?= 1
STAGE             := scripts/stage.sh
PART_FLOW          = $(MAKE) -C flow BLOCK=hsr_part NUM_CORES=$(FLOW_JOBS)
TOP_FLOW           = $(MAKE) -C flow BLOCK=hsr_top NUM_CORES=$(TOP_JOBS)
signoff:
	$(MAKE) -j1 build-hsr_part
	@status=0; \
	$(MAKE) signoff-level-hsr_part SIGNOFF_JOBS=$(PART_SIGNOFF_JOBS) & part=$$!; \
	$(MAKE) -j1 build-hsr_top || status=1; \
	wait $$part || status=1; \
	$(MAKE) signoff-level-hsr_top SIGNOFF_JOBS=$(TOP_JOBS) || status=1; \
	$(MAKE) -k own-scripts || status=1; \
	$(MAKE) check-bad-scripts CHECK_BAD_PART_ODB=build/hsr_part/results/asap7/hsr_part/base/3_place.odb || status=1; \
	exit $$status

build-hsr_part:
	$(STAGE) part-synth flow "" $(PART_FLOW) synth
	$(STAGE) part-floorplan flow part-synth $(PART_FLOW) floorplan
	$(STAGE) part-place flow part-floorplan $(PART_FLOW) place
	$(STAGE) part-cts flow part-place $(PART_FLOW) cts
	$(STAGE) part-grt flow part-cts $(PART_FLOW) grt
	$(STAGE) part-detail-route flow part-grt $(PART_FLOW) detail-route
	$(STAGE) part-final flow part-detail-route $(PART_FLOW) final
	$(STAGE) part-eco eco part-final $(PART_FLOW) eco
	@# A last round repairs slew, hold and setup on the first round's own route without sizing the clock again: the
	@# first round's route left one 97-pin select net in u_input at 382 ps against 320 ps (release-2).
	$(STAGE) part-eco-fix eco part-eco $(PART_FLOW) eco HSR_ECO_REPAIR='design hold setup' HSR_ECO_CLOCK_TRIM=
	$(STAGE) part-views flow part-eco-fix $(PART_FLOW) views
	@# The top is laid out on the views of the partition's database after its ECO, one corner a session.
	$(STAGE) part-abstract flow part-eco env NUM_CORES=$(FLOW_JOBS) flow/hsr_top/part_views.sh 6_final

build-hsr_top:
	$(STAGE) top-synth flow part-abstract $(TOP_FLOW) synth
	$(STAGE) top-floorplan flow top-synth $(TOP_FLOW) floorplan
	$(STAGE) top-place flow top-floorplan $(TOP_FLOW) place
	$(STAGE) top-cts flow top-place $(TOP_FLOW) cts
	$(STAGE) top-grt flow top-cts $(TOP_FLOW) grt
	$(STAGE) top-detail-route flow top-grt $(TOP_FLOW) detail-route
	$(STAGE) top-final flow top-detail-route $(TOP_FLOW) final
	$(STAGE) top-eco eco top-final $(TOP_FLOW) eco
	@# A second round repairs hold on the first round's own extraction, after its clock changes were routed: two
	@# shift links read -2.2 ps at FF in sign-off after the first (top-signoff-7).
	$(STAGE) top-eco-hold eco top-eco $(TOP_FLOW) eco HSR_ECO_REPAIR=hold
	@# A last round repairs slew, setup and hold without sizing the clock again: after the hold round, whose route
	@# takes the wires off the nets around its cells, sign-off read 26 scan-enable pins of one station leaf up to
	@# 336 ps against 320 ps and a partition's chain input -19.3 ps of setup in func at SS (release-1).
	$(STAGE) top-eco-fix eco top-eco-hold $(TOP_FLOW) eco HSR_ECO_REPAIR='design setup hold' HSR_ECO_CLOCK_TRIM=
	@# The top is laid out on the abstract written after the partition's first ECO round, and its outline and pins
	@# are those of every later round. The partition's views and the GDS merged into the top's are then written
	@# again from the partition's final database, which the top's sign-off and the own scripts read.
	$(STAGE) part-final-abstract flow "part-eco-fix top-eco-fix" env NUM_CORES=$(FLOW_JOBS) flow/hsr_top/part_views.sh 6_final
	$(STAGE) top-gds flow part-final-abstract $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	  FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=flow/hsr_top/config.mk WORK_HOME=build/hsr_top NUM_CORES=$(TOP_JOBS) do-gds
	$(STAGE) top-views flow top-gds $(TOP_FLOW) views

signoff-level-hsr_part: STEPS_BEFORE = part-eco-fix
signoff-level-hsr_top:  STEPS_BEFORE = part-eco-fix top-gds
signoff-level-%:
	$(STAGE) signoff-$* signoff "$(STEPS_BEFORE)" $(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/$* \
	  | tail -40

# HAND-OFF VIEWS
# Each level's views go to build/views/LEVEL and are read back against its final database.
views:
	$(MAKE) -C flow BLOCK=hsr_part NUM_CORES=$(FLOW_JOBS) views
	$(MAKE) -C flow BLOCK=hsr_top NUM_CORES=$(FLOW_JOBS) views

clean:
	rm -rf $(OUT)
