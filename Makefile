SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME ?= /opt/orfs/flow
export TDU_ROOT := $(CURDIR)

# Design sources, from design.json when it exists. RTL_COMMIT=REV takes
# them from that commit instead of the working tree.
export FLOW_BUILD ?= build/flow
SOURCE_ROOT := $(CURDIR)
ifneq ($(RTL_COMMIT),)
SOURCE_ROOT := $(CURDIR)/$(FLOW_BUILD)/source
$(shell rm -rf $(SOURCE_ROOT) && mkdir -p $(SOURCE_ROOT) && git archive $(RTL_COMMIT) rtl design.json | tar -x -C $(SOURCE_ROOT))
endif
ifneq ($(wildcard $(SOURCE_ROOT)/design.json),)
TDU_VERILOG_FILES ?= $(addprefix $(SOURCE_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(SOURCE_ROOT)/design.json"))["files"]))'))
else
TDU_VERILOG_FILES ?= $(sort $(wildcard $(SOURCE_ROOT)/rtl/*.sv))
endif
export TDU_VERILOG_FILES

.PHONY: all
all: place

# flow
# Synthesis is OpenROAD-flow-scripts; every later stage is one of our own
# OpenROAD scripts, reading the database of the stage before.

OPENROAD := openroad -no_init -threads 8 -exit

# core outline in um, frozen with the RTL
CORE_WIDTH ?= 2806.56
CORE_HEIGHT ?= 1871.10
export CORE_WIDTH CORE_HEIGHT
FLOW_SETTINGS = $(CORE_WIDTH) $(CORE_HEIGHT)

# A stage runs again only when the content hash of its inputs, with the
# stage before it and FLOW_SETTINGS, differs from the one kept beside its
# output. $(call stage,NAME,INPUT FILES,COMMAND)
define stage
	@mkdir -p $(FLOW_BUILD)
	@hash=$$( (cat $(2); echo "$(FLOW_SETTINGS)") | sha256sum | cut -d' ' -f1); \
	if [ "$$(cat $(FLOW_BUILD)/$(1).hash 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(FLOW_BUILD)/$(1).hash; \
	  echo "$(1): running, log in $(FLOW_BUILD)/$(1).log"; \
	  ( $(3) ) > $(FLOW_BUILD)/$(1).log 2>&1 || { tail -n 40 $(FLOW_BUILD)/$(1).log; exit 1; }; \
	  echo $$hash > $(FLOW_BUILD)/$(1).hash; \
	fi
endef

# synthesis
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=8
ORFS_RESULTS = results/ihp-sg13g2/tdu/base

.PHONY: synth cells synth-slots
synth:
	$(call stage,1_synth,flow/config.mk flow/instances.tcl constraints/tdu_func.sdc $(TDU_VERILOG_FILES),\
	  rm -rf $(FLOW_BUILD)/orfs && \
	  $(ORFS) WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/orfs synth && \
	  cp $(FLOW_BUILD)/orfs/$(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/1_synth.v && \
	  tclsh flow/instances.tcl $(FLOW_BUILD)/orfs/$(ORFS_RESULTS)/1_1_yosys_canonicalize.rtlil $(FLOW_BUILD)/instances.txt)

cells: synth
	@$(OPENROAD) flow/count_cells.tcl | grep -v "^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components"

# Cell count at another SLOTS, for choosing its value only; the design is
# always synthesised with the RTL's own default.
synth-slots:
	@test -n "$(SLOTS)" || { echo "usage: make synth-slots SLOTS=N"; exit 1; }
	rm -rf $(FLOW_BUILD)/slots-$(SLOTS)
	$(ORFS) WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/slots-$(SLOTS) SLOTS=$(SLOTS) synth > $(FLOW_BUILD)/slots-$(SLOTS).log 2>&1
	cp $(FLOW_BUILD)/slots-$(SLOTS)/$(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/slots-$(SLOTS)/1_synth.v
	@FLOW_BUILD=$(FLOW_BUILD)/slots-$(SLOTS) $(OPENROAD) flow/count_cells.tcl | grep -v "^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components"

# floorplan, scan replacement and power grid
.PHONY: floorplan scan pdn
floorplan: synth
	$(call stage,2_1_floorplan,flow/setup.tcl flow/wire_estimates.tcl flow/wire_rc.tcl flow/floorplan.tcl constraints/tdu_func.sdc $(FLOW_BUILD)/1_synth.hash,\
	  $(OPENROAD) flow/floorplan.tcl)

scan: floorplan
	$(call stage,2_2_scan,flow/setup.tcl flow/wire_estimates.tcl flow/wire_rc.tcl flow/scan.tcl $(FLOW_BUILD)/2_1_floorplan.hash,\
	  $(OPENROAD) flow/scan.tcl)

pdn: scan
	$(call stage,2_3_pdn,flow/setup.tcl flow/wire_estimates.tcl flow/wire_rc.tcl flow/pdn.tcl $(FLOW_BUILD)/2_2_scan.hash,\
	  $(OPENROAD) flow/pdn.tcl)

# placement: global placement and scan stitching, then repair and detailed
# placement
.PHONY: global-place place report image
global-place: pdn
	$(call stage,3_1_global_place,flow/setup.tcl flow/wire_estimates.tcl flow/wire_rc.tcl flow/place.tcl flow/capture.tcl flow/spares.tcl flow/clone.tcl flow/stitch.tcl constraints/tdu_func.sdc $(FLOW_BUILD)/2_3_pdn.hash,\
	  $(OPENROAD) flow/place.tcl)

place: global-place
	$(call stage,3_2_place,flow/setup.tcl flow/wire_estimates.tcl flow/wire_rc.tcl flow/repair.tcl flow/ties.tcl flow/clone_slack.tcl constraints/tdu_func.sdc $(FLOW_BUILD)/3_1_global_place.hash,\
	  $(OPENROAD) flow/repair.tcl && $(OPENROAD) flow/clone_slack.tcl)

report: place
	$(call stage,3_3_report,flow/setup.tcl flow/wire_estimates.tcl flow/wire_rc.tcl flow/report_groups.tcl constraints/tdu_func.sdc $(FLOW_BUILD)/3_2_place.hash,\
	  $(OPENROAD) flow/report_groups.tcl)
	@sed -n '/^setup,/,$$p' $(FLOW_BUILD)/3_3_report.log

# runs/clones.rst, the registers cloned from placed timing, RUN=name
RUN ?= $(notdir $(FLOW_BUILD))
.PHONY: clone-table
clone-table: place
	python3 scripts/clone_table.py $(FLOW_BUILD)/clones.csv --repaired $(FLOW_BUILD)/clones_repair.csv --run $(RUN) --output runs/clones.rst

image: place
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl > $(FLOW_BUILD)/image.log 2>&1

# feed points for sign-off's drop analysis, as a [power] table
.PHONY: power-sources
power-sources: pdn
	$(OPENROAD) flow/power_sources.tcl > $(FLOW_BUILD)/power_sources.log 2>&1
	@tail -n 2 $(FLOW_BUILD)/power_sources.log

# flow checks

.PHONY: check-placed check-placed-fault early
# CHECKED_STAGE=global-place checks the database after global placement and
# stitching, which is where continuous integration stops.
CHECKED_STAGE ?= place
CHECKED_DB = $(FLOW_BUILD)/$(if $(filter global-place,$(CHECKED_STAGE)),3_1_global_place,3_2_place).odb

check-placed: $(CHECKED_STAGE)
	PLACED_DB=$(CHECKED_DB) $(OPENROAD) flow/check_placed.tcl

# The same check on a copy of the placed design with one SRAM turned over;
# it must fail.
check-placed-fault: $(CHECKED_STAGE)
	mkdir -p $(FLOW_BUILD)/faults
	PLACED_DB=$(CHECKED_DB) $(OPENROAD) tests/cases/rotated_sram.tcl > $(FLOW_BUILD)/faults/rotated_sram.log 2>&1
	@if PLACED_DB=$(FLOW_BUILD)/faults/rotated_sram.odb $(OPENROAD) flow/check_placed.tcl > $(FLOW_BUILD)/faults/check.log 2>&1; then \
	  echo "check_placed passed a rotated SRAM"; exit 1; \
	else \
	  grep FAIL $(FLOW_BUILD)/faults/check.log; echo "check_placed failed on the rotated SRAM, as it must"; \
	fi

early: global-place
	signoff run signoff/tdu.toml --early $(FLOW_BUILD)/3_1_global_place.odb --out build/signoff/early

# tests

.PHONY: test model-test formal ci-flow
# the README's test command: the model's own tests, then sign-off's function
# checks (bench, coverage and mutants) on the RTL
test: model-test formal
	signoff run signoff/tdu.toml --only lock,design,bench,coverage,mutants --out build/signoff/test

# proofs that the mutants left by a seeded draw change no output; each
# proof also has a task on a weakened harness that must fail
FORMAL = labeler close_reset line_start
formal:
	@mkdir -p build/formal
	for proof in $(FORMAL); do \
	  (cd tests/formal && sby -f --prefix ../../build/formal/$$proof $$proof.sby > ../../build/formal/$$proof.log 2>&1) \
	    || { tail -n 20 build/formal/$$proof.log; exit 1; }; \
	  echo "$$proof: every task as expected"; \
	done

model-test:
	python3 -m pytest -q model

# vectors for the bench, from the reference model
.PHONY: cases
cases:
	python3 model/gen_cases.py

# the flow through global placement with its checks, as continuous
# integration runs it
ci-flow:
	$(MAKE) check-placed check-placed-fault early CHECKED_STAGE=global-place
	$(MAKE) check-spares fault-spares SPARE_DB=$(FLOW_BUILD)/3_1_global_place.odb

include flow/back.mk
include scripts/checks.mk

# every stage from the sources, the hand-off views read back, the whole
# sign-off run with its figures recorded, and the project's own checks
# beside it; it takes hours, so it is not part of CI
SIGNOFF_FLAGS ?= --record
.PHONY: signoff
signoff: views
	status=0; \
	$(MAKE) views-check || status=1; \
	$(MAKE) -k own-checks own-faults ROUTED_SPEF=$(VIEWS_DIR)/tdu_slow.spef LATENCY_NETLIST=$(VIEWS_DIR)/tdu.v \
	  > build/own-checks.log 2>&1 & own=$$!; \
	signoff run signoff/tdu.toml -D build=$(FLOW_BUILD) --out build/signoff/full $(SIGNOFF_FLAGS) || status=1; \
	python3 scripts/power_groups.py build/signoff/full/power/instances.tsv | tee build/power_groups.txt || status=1; \
	wait $$own || status=1; \
	cat build/own-checks.log; \
	exit $$status
