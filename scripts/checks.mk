SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_BUILD ?= build/flow
CHECKS_BUILD := build/checks
CHECK_OPENROAD := openroad -no_init -threads 4 -exit
CHECK_QUIET := sed -u '/^OpenROAD [0-9]\|^Features included\|^This program is licensed\|^Components of this program\|ORD-0030\|STA-1212/d'

# inputs, each replaceable on the command line
ROUTED_DB ?= $(FLOW_BUILD)/6_final.odb
ROUTED_SPEF ?=
FINAL_GDS ?= $(FLOW_BUILD)/6_final.gds
PLACED_DB ?= $(FLOW_BUILD)/3_2_place.odb
FLOORPLAN_DB ?= $(FLOW_BUILD)/2_1_floorplan.odb
LATENCY_NETLIST ?= $(FLOW_BUILD)/1_synth.v
CORRELATION_DB ?= $(FLOW_BUILD)/5_route.odb
CORRELATION_SPEF ?= $(FLOW_BUILD)/5_route.slow.spef
CORRELATION_REPAIR_DB ?= $(FLOW_BUILD)/5_2_repair.odb
WIRE_RC ?= flow/wire_rc.tcl
WIRE_FIT_DB ?= $(FLOW_BUILD)/5_route.odb
WIRE_FIT_SPEF ?= $(FLOW_BUILD)/5_route.slow.spef
WIRE_FIT_RUN ?= $(basename $(notdir $(WIRE_FIT_DB)))
WIRE_FIT_OUT ?= flow/wire_rc.tcl

# A fault target runs its check on a bad input and passes only when the
# check fails for the reason given. $(call expect_failure,NAME,COMMAND,REASON)
define expect_failure
	@mkdir -p $(CHECKS_BUILD)
	@if ( $(2) ) > $(CHECKS_BUILD)/$(1).log 2>&1; then \
	  cat $(CHECKS_BUILD)/$(1).log; echo "$(1): the check passed a faulty input"; exit 1; \
	elif ! tail -n 1 $(CHECKS_BUILD)/$(1).log | grep -q "^FAIL .*$(3)"; then \
	  tail -n 5 $(CHECKS_BUILD)/$(1).log; echo "$(1): the check failed for another reason"; exit 1; \
	else \
	  tail -n 1 $(CHECKS_BUILD)/$(1).log; echo "$(1): the check failed, as it must"; \
	fi
endef

.PHONY: own-checks own-faults check-antenna-strict fault-antenna-strict wire-correlation
.PHONY: check-clock-tree check-stage-balance check-latency check-scan-shift check-four-state check-topmetal2 check-utilization
.PHONY: fault-clock-tree fault-stage-balance fault-latency fault-scan-shift fault-four-state fault-topmetal2 fault-utilization
.PHONY: wire-fit fault-wire-fit fault-metal-diff check-reset-pin fault-reset-pin

own-checks: check-utilization check-four-state check-latency check-scan-shift check-clock-tree check-stage-balance check-topmetal2 check-spares check-capture check-reset-pin

own-faults: fault-utilization fault-four-state fault-latency fault-scan-shift fault-clock-tree fault-stage-balance fault-topmetal2 fault-spares fault-capture fault-reset-pin

# clock tree and stage balance, on the routed database
check-clock-tree:
	@mkdir -p $(CHECKS_BUILD)
	CHECK_DB=$(ROUTED_DB) CHECK_SPEF=$(ROUTED_SPEF) $(CHECK_OPENROAD) scripts/clock_tree.tcl 2>&1 | $(CHECK_QUIET) | tee $(CHECKS_BUILD)/clock_tree.log

# the placed database has an ideal clock
fault-clock-tree:
	$(call expect_failure,clock_tree-fault,CHECK_DB=$(PLACED_DB) $(CHECK_OPENROAD) scripts/clock_tree.tcl,no clock tree is built)

check-stage-balance:
	@mkdir -p $(CHECKS_BUILD)
	CHECK_DB=$(ROUTED_DB) CHECK_SPEF=$(ROUTED_SPEF) CHECK_INSTANCES=$(FLOW_BUILD)/instances.txt $(CHECK_OPENROAD) scripts/stage_balance.tcl 2>&1 | $(CHECK_QUIET) | tee $(CHECKS_BUILD)/stage_balance.log

# the range stage listed under instance names that the design does not have
fault-stage-balance:
	$(call expect_failure,stage_balance-fault,CHECK_DB=$(PLACED_DB) CHECK_INSTANCES=tests/cases/own/instances_renamed.txt $(CHECK_OPENROAD) scripts/stage_balance.tcl,tdu_range has no timed endpoint)

# paths from rst_n to the synchronizer within the SDC's bound, the second
# stage's clear arc included, on the routed database
check-reset-pin:
	@mkdir -p $(CHECKS_BUILD)
	CHECK_DB=$(ROUTED_DB) CHECK_SPEF=$(ROUTED_SPEF) $(CHECK_OPENROAD) scripts/reset_pin.tcl 2>&1 | $(CHECK_QUIET) | tee $(CHECKS_BUILD)/reset_pin.log

# the same layout against an SDC whose bound is 0.2 ns
fault-reset-pin:
	@mkdir -p $(CHECKS_BUILD)/reset_pin-fault
	sed 's/^set_max_delay [0-9.]* \(.*rst_n\)/set_max_delay 0.2 \1/' constraints/tdu_func.sdc > $(CHECKS_BUILD)/reset_pin-fault/tight.sdc
	$(call expect_failure,reset_pin-fault,CHECK_DB=$(ROUTED_DB) CHECK_SPEF=$(ROUTED_SPEF) CHECK_SDC=$(CHECKS_BUILD)/reset_pin-fault/tight.sdc $(CHECK_OPENROAD) scripts/reset_pin.tcl,need more than the bound of 0.2 ns)

# latency through a gate-level netlist
check-latency:
	python3 scripts/latency.py $(LATENCY_NETLIST)

fault-latency:
	$(call expect_failure,latency-fault,python3 scripts/latency.py --extra-register $(LATENCY_NETLIST),does not follow its input)

# scan shift through the netlist of the final database, with the tree, the
# repair and ECO buffers in place
check-scan-shift:
	python3 scripts/scan_shift.py $(ROUTED_DB)

fault-scan-shift:
	$(call expect_failure,scan_shift-fault,python3 scripts/scan_shift.py --cut-chain 3 $(ROUTED_DB),chain 3 with rst_n 0)

# four-state reset check of the RTL
check-four-state:
	scripts/four_state.sh

fault-four-state:
	$(call expect_failure,four_state-fault,scripts/four_state.sh tests/cases/own/output_reset_removed.patch,X or Z)

# TopMetal2 in the final GDS
check-topmetal2:
	python3 scripts/no_topmetal2.py $(FINAL_GDS)

fault-topmetal2:
	@python3 tests/cases/own/topmetal2_gds.py $(CHECKS_BUILD)/no_topmetal2 > /dev/null
	@python3 scripts/no_topmetal2.py $(CHECKS_BUILD)/no_topmetal2/clean.gds | tail -n 1
	$(call expect_failure,topmetal2-fault,python3 scripts/no_topmetal2.py $(CHECKS_BUILD)/no_topmetal2/topmetal2.gds,in the top cell)
	$(call expect_failure,topmetal2-own-cell-fault,python3 scripts/no_topmetal2.py $(CHECKS_BUILD)/no_topmetal2/own_cell.gds,cells not from the kit)

# starting utilization
check-utilization:
	@mkdir -p $(CHECKS_BUILD)
	CHECK_DB=$(FLOORPLAN_DB) $(CHECK_OPENROAD) scripts/utilization.tcl 2>&1 | $(CHECK_QUIET) | tee $(CHECKS_BUILD)/utilization.log

fault-utilization:
	@mkdir -p $(CHECKS_BUILD)
	FLOORPLAN_DB=$(FLOORPLAN_DB) $(CHECK_OPENROAD) tests/cases/own/small_core.tcl > $(CHECKS_BUILD)/small_core.log 2>&1
	$(call expect_failure,utilization-fault,CHECK_DB=$(CHECKS_BUILD)/utilization-fault/small_core.odb $(CHECK_OPENROAD) scripts/utilization.tcl,is outside 52)

# Antennas without credit for a diode that only a higher metal joins: a probe
# of the final GDS beside sign-off, not one of the own checks (14 minutes).
check-antenna-strict:
	scripts/antenna_strict.sh $(FINAL_GDS) $(CHECKS_BUILD)/antenna_strict

fault-antenna-strict:
	@python3 tests/cases/own/antenna_gds.py $(CHECKS_BUILD)/antenna_strict-fault > /dev/null
	$(call expect_failure,antenna_strict-fault,scripts/antenna_strict.sh $(CHECKS_BUILD)/antenna_strict-fault/antenna.gds $(CHECKS_BUILD)/antenna_strict-fault,is over 220)

# Wire figures for the placement and global-route estimates, fitted to the
# extraction of a routed database. Not one of the own checks.
wire-fit:
	@mkdir -p $(CHECKS_BUILD)/wire_fit
	WIRE_FIT_DB=$(WIRE_FIT_DB) WIRE_FIT_CSV=$(CHECKS_BUILD)/wire_fit/nets.csv $(CHECK_OPENROAD) scripts/wire_fit.tcl 2>&1 | $(CHECK_QUIET) | tee $(CHECKS_BUILD)/wire_fit.log
	python3 scripts/wire_fit.py $(CHECKS_BUILD)/wire_fit/nets.csv $(WIRE_FIT_SPEF) --database $(WIRE_FIT_DB) --run "$(WIRE_FIT_RUN)" --output $(WIRE_FIT_OUT) | tee -a $(CHECKS_BUILD)/wire_fit.log

# a SPEF with a header and no net
fault-wire-fit:
	@mkdir -p $(CHECKS_BUILD)/wire_fit-fault
	@printf '%s\n' net,type,Metal1_um,Metal2_um,Metal3_um,Metal4_um,Metal5_um,TopMetal1_um,TopMetal2_um,Via1,Via2,Via3,Via4,TopVia1,TopVia2,multi_cut_vias,cuts_in_multi,patches,wide_um,virtual_paths,pins \
	  clk,CLOCK,0,0,36.42,0,0,0,0,1,1,0,0,0,0,0,0,1,0,0,2 > $(CHECKS_BUILD)/wire_fit-fault/nets.csv
	$(call expect_failure,wire_fit-fault,python3 scripts/wire_fit.py $(CHECKS_BUILD)/wire_fit-fault/nets.csv tests/cases/own/wire_fit_empty.spef,no usable net)

# The tree stage stops when its estimates are not on the fitted clock
# figure. The same check on the built tree, with the fitted figure and with
# the platform's.
TREE_DB ?= $(FLOW_BUILD)/4_1_tree.odb
.PHONY: check-clock-estimate fault-clock-estimate
check-clock-estimate:
	@mkdir -p $(CHECKS_BUILD)
	CHECK_DB=$(TREE_DB) $(CHECK_OPENROAD) tests/cases/own/clock_estimate.tcl 2>&1 | $(CHECK_QUIET) | tee $(CHECKS_BUILD)/clock_estimate.log

fault-clock-estimate:
	$(call expect_failure,clock_estimate-fault,CHECK_DB=$(TREE_DB) WIRE_FIGURES=platform $(CHECK_OPENROAD) tests/cases/own/clock_estimate.tcl,not on the fitted clock figure)
	$(call expect_failure,clock_estimate-resistance-fault,CHECK_DB=$(TREE_DB) WIRE_FIGURES=platform-resistance $(CHECK_OPENROAD) tests/cases/own/clock_estimate.tcl,1 clock estimates are not on the fitted clock figure)

# Placement and global-route estimates against the extracted routed wires,
# with the platform's wire figures and the fitted ones of WIRE_RC when that
# file exists: a probe beside sign-off, not one of the own checks (1 minute).
CORRELATION_BUILD := $(CHECKS_BUILD)/wire_correlation

wire-correlation:
	@rm -rf $(CORRELATION_BUILD)
	@mkdir -p $(CORRELATION_BUILD)
	CHECK_DB=$(CORRELATION_REPAIR_DB) WIRE_RC=$(WIRE_RC) CORRELATION_OUT=$(CORRELATION_BUILD) $(CHECK_OPENROAD) scripts/wire_correlation.tcl 2>&1 | $(CHECK_QUIET) | tee $(CORRELATION_BUILD)/global.log
	CHECK_DB=$(CORRELATION_DB) CHECK_SPEF=$(CORRELATION_SPEF) WIRE_RC=$(WIRE_RC) CORRELATION_OUT=$(CORRELATION_BUILD) $(CHECK_OPENROAD) scripts/wire_correlation.tcl 2>&1 | $(CHECK_QUIET) | tee $(CORRELATION_BUILD)/routed.log
	python3 scripts/wire_correlation.py $(CORRELATION_BUILD) | tee $(CORRELATION_BUILD)/summary.txt

# Capture registers of the SRAM read data, all 512 bits on the final
# database with its extraction.
# check-capture fails when a capture flop lies farther than CAPTURE_LIMIT um
# from its SRAM pin.
CAPTURE_SPEF ?= $(if $(ROUTED_SPEF),$(ROUTED_SPEF),$(VIEWS_DIR)/tdu_slow.spef)
CAPTURE_LIMIT ?= 30
.PHONY: capture-report check-capture fault-capture
capture-report:
	@mkdir -p $(CHECKS_BUILD)/capture
	CHECK_DB=$(ROUTED_DB) CHECK_SPEF=$(CAPTURE_SPEF) CAPTURE_OUT=$(CHECKS_BUILD)/capture $(CHECK_OPENROAD) scripts/capture_report.tcl 2>&1 | $(CHECK_QUIET) | tee $(CHECKS_BUILD)/capture_report.log

check-capture:
	@mkdir -p $(CHECKS_BUILD)/capture
	CHECK_DB=$(ROUTED_DB) CHECK_SPEF=$(CAPTURE_SPEF) CAPTURE_OUT=$(CHECKS_BUILD)/capture CAPTURE_LIMIT=$(CAPTURE_LIMIT) $(CHECK_OPENROAD) scripts/capture_report.tcl 2>&1 | $(CHECK_QUIET) | tee $(CHECKS_BUILD)/capture_report.log

fault-capture:
	@mkdir -p $(CHECKS_BUILD)/capture-fault
	CAPTURE_DB=$(ROUTED_DB) CAPTURE_FAULT_OUT=$(CHECKS_BUILD)/capture-fault $(CHECK_OPENROAD) tests/cases/own/capture_moved.tcl > $(CHECKS_BUILD)/capture_moved.log 2>&1
	$(call expect_failure,capture-fault,CHECK_DB=$(CHECKS_BUILD)/capture-fault/capture_moved.odb CHECK_SPEF=$(CAPTURE_SPEF) CAPTURE_OUT=$(CHECKS_BUILD)/capture-fault CAPTURE_LIMIT=$(CAPTURE_LIMIT) $(CHECK_OPENROAD) scripts/capture_report.tcl,farther than)

# Spare-cell islands on a placed or final database, with the SPEF when
# SPARE_SPEF names one. The fault takes every spare out of the same database.
SPARE_DB ?= $(ROUTED_DB)
SPARE_SPEF ?= $(ROUTED_SPEF)
SPARE_LIMIT ?= 200
.PHONY: check-spares fault-spares
check-spares:
	@mkdir -p $(CHECKS_BUILD)/spares
	CHECK_DB=$(SPARE_DB) CHECK_SPEF=$(SPARE_SPEF) SPARE_LIMIT=$(SPARE_LIMIT) SPARE_OUT=$(CHECKS_BUILD)/spares $(CHECK_OPENROAD) scripts/spare_report.tcl 2>&1 | $(CHECK_QUIET) | tee $(CHECKS_BUILD)/spare_report.log

fault-spares:
	@mkdir -p $(CHECKS_BUILD)/spare_report-fault
	SPARE_DB=$(SPARE_DB) SPARE_FAULT_OUT=$(CHECKS_BUILD)/spare_report-fault $(CHECK_OPENROAD) tests/cases/own/spares_removed.tcl > $(CHECKS_BUILD)/spares_removed.log 2>&1
	$(call expect_failure,spare_report-fault,CHECK_DB=$(CHECKS_BUILD)/spare_report-fault/no_spares.odb SPARE_OUT=$(CHECKS_BUILD)/spare_report-fault $(CHECK_OPENROAD) scripts/spare_report.tcl,no spare islands)

# metal-only change: the change's DEF against its base with no net listed,
# so that the rerouted nets must be found. It needs a metal-eco build.
METAL_CHECK_DIR ?= build/metal/rehearsal
METAL_CHECK_BASE ?= $(FLOW_BUILD)
fault-metal-diff:
	$(call expect_failure,metal_diff-fault,python3 scripts/metal_diff.py $(METAL_CHECK_BASE)/6_final.def $(METAL_CHECK_DIR)/6_final.def /dev/null,nets outside the change differ)
