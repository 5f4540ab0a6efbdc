# clock tree, routing, finishing and views, each stage reading the database
# of the stage before
.PHONY: cts global-route route-repair route eco electrical finish views views-check

# PLACED= starts from the placement as it stands, without bringing the
# stages before it up to date.
PLACED ?= place

cts: $(PLACED)
	$(call stage,4_cts,flow/setup.tcl flow/wire_estimates.tcl flow/wire_rc.tcl flow/summary.tcl flow/cts.tcl constraints/tdu_func.sdc $(FLOW_BUILD)/3_2_place.hash,\
	  $(OPENROAD) flow/cts.tcl)

# global route, which stops on overflow, then repair and antennas on the
# global routes, then detailed route
global-route: cts
	$(call stage,5_1_global_route,flow/setup.tcl flow/wire_estimates.tcl flow/wire_rc.tcl flow/summary.tcl flow/global_route.tcl constraints/tdu_func.sdc $(FLOW_BUILD)/4_cts.hash,\
	  $(OPENROAD) flow/global_route.tcl)

route-repair: global-route
	$(call stage,5_2_repair,flow/setup.tcl flow/wire_estimates.tcl flow/wire_rc.tcl flow/summary.tcl flow/route_repair.tcl constraints/tdu_func.sdc $(FLOW_BUILD)/5_1_global_route.hash,\
	  $(OPENROAD) flow/route_repair.tcl)

route: route-repair
	$(call stage,5_route,flow/setup.tcl flow/wire_estimates.tcl flow/wire_rc.tcl flow/summary.tcl flow/route.tcl flow/trunk_layers.tcl flow/sram_antennas.tcl constraints/tdu_func.sdc $(FLOW_BUILD)/5_2_repair.hash,\
	  $(OPENROAD) flow/route.tcl)

# repair on the extracted wires, with the changed nets routed again
eco: route
	$(call stage,5_3_eco,flow/setup.tcl flow/wire_estimates.tcl flow/wire_rc.tcl flow/summary.tcl flow/eco.tcl flow/eco_opens.tcl flow/trunk_layers.tcl flow/extract.tcl constraints/tdu_func.sdc $(FLOW_BUILD)/5_route.hash,\
	  $(OPENROAD) flow/eco.tcl)

# the last slew and load misses on the extracted wires, by drivers sized up
# in place and their nets routed again
electrical: eco
	$(call stage,5_4_electrical,flow/setup.tcl flow/wire_estimates.tcl flow/wire_rc.tcl flow/summary.tcl flow/electrical.tcl flow/eco_opens.tcl flow/trunk_layers.tcl flow/extract.tcl constraints/tdu_func.sdc $(FLOW_BUILD)/5_3_eco.hash,\
	  $(OPENROAD) flow/electrical.tcl)

# fill, the final database and DEF, and the GDS, which must have nothing on
# TopMetal2
finish: electrical
	$(call stage,6_final,flow/setup.tcl flow/wire_estimates.tcl flow/wire_rc.tcl flow/summary.tcl flow/finish.tcl flow/stream.sh constraints/tdu_func.sdc $(FLOW_BUILD)/5_4_electrical.hash,\
	  $(OPENROAD) flow/finish.tcl && flow/stream.sh && python3 scripts/no_topmetal2.py $(FLOW_BUILD)/6_final.gds)

# hand-off views: GDS, abstract, netlist, Liberty and SPEF of each corner
# in a session of its own, then the SDC of each mode. FINISHED= takes the
# final database as it stands, without bringing the stages before it up to
# date.
FINISHED ?= finish
export VIEWS_DIR ?= build/views
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift

# The stage keeps its hash and log in the views folder rather than in
# FLOW_BUILD, so that another VIEWS_DIR is written afresh and the flow
# build is only read.
views: $(FINISHED)
	@mkdir -p $(VIEWS_DIR)
	$(subst $(FLOW_BUILD)/7_views,$(VIEWS_DIR)/7_views,$(call stage,7_views,flow/views.tcl scripts/spare_report.tcl constraints/tdu_func.sdc constraints/tdu_shift.sdc $(FLOW_BUILD)/6_final.hash,\
	  cp $(FLOW_BUILD)/6_final.gds $(VIEWS_DIR)/tdu.gds && \
	  for corner in $(VIEW_CORNERS); do VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl || exit 1; done && \
	  for mode in $(VIEW_MODES); do VIEW_MODE=$$mode $(OPENROAD) flow/views.tcl || exit 1; done && \
	  CHECK_DB=$(FLOW_BUILD)/6_final.odb SPARE_OUT=$(VIEWS_DIR)/spares $(OPENROAD) scripts/spare_report.tcl && \
	  cp $(VIEWS_DIR)/spares/islands.csv $(VIEWS_DIR)/tdu_spares.csv))

# The views read back as the SoC reads them, in a fresh session for each
# corner and mode. It reads VIEWS_DIR as it stands, so a delivered folder
# can be checked, and fails on a missing file or a failed read.
VIEWS_CHECK_DIR ?= $(VIEWS_DIR)-check
views-check:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@for corner in $(VIEW_CORNERS); do \
	  for mode in $(VIEW_MODES); do \
	    log=$(VIEWS_CHECK_DIR)/$${corner}_$$mode.log; \
	    VIEW_CORNER=$$corner VIEW_MODE=$$mode $(OPENROAD) flow/read_views.tcl > $$log 2>&1 \
	      || { tail -n 20 $$log; echo "views-check: $$corner $$mode failed, log in $$log"; exit 1; }; \
	    grep "^views:" $$log; \
	  done; \
	done

# runs/route.png, the routed design
.PHONY: route-image
route-image: finish
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/route_image.tcl > $(FLOW_BUILD)/route_image.log 2>&1

# Metal-only change of the final database, in a folder of its own:
# make metal-eco CHANGE=eco/NAME.tcl writes build/metal/NAME/6_final.odb,
# .def and .gds. METAL_BASE= names another base build, and FINISHED= takes
# the base as it stands. The stage runs in a second make, so that the base's
# stages keep their own FLOW_BUILD.
METAL_BASE ?= $(FLOW_BUILD)
METAL_ROOT ?= build/metal
METAL_DIR = $(METAL_ROOT)/$(basename $(notdir $(CHANGE)))
.PHONY: metal-eco metal-stage

metal-eco: $(FINISHED)
	@test -n "$(CHANGE)" || { echo "usage: make metal-eco CHANGE=eco/NAME.tcl"; exit 1; }
	@test -f $(METAL_BASE)/6_final.odb -a -f $(METAL_BASE)/6_final.def || { echo "metal-eco: no 6_final.odb and .def in $(METAL_BASE)"; exit 1; }
	@$(MAKE) --no-print-directory metal-stage FLOW_BUILD=$(METAL_DIR) METAL_BASE=$(METAL_BASE) CHANGE=$(CHANGE)

metal-stage:
	$(call stage,6_metal,flow/setup.tcl flow/wire_estimates.tcl flow/wire_rc.tcl flow/summary.tcl flow/metal_eco.tcl flow/metal_route.tcl flow/eco_opens.tcl flow/trunk_layers.tcl flow/extract.tcl flow/stream.sh scripts/metal_diff.py constraints/tdu_func.sdc $(CHANGE) $(METAL_BASE)/6_final.hash,\
	  METAL_BASE=$(METAL_BASE) METAL_CHANGE=$(CHANGE) $(OPENROAD) flow/metal_eco.tcl && \
	  python3 scripts/metal_diff.py $(METAL_BASE)/6_final.def $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_metal_nets.txt && \
	  flow/stream.sh && python3 scripts/no_topmetal2.py $(FLOW_BUILD)/6_final.gds)
