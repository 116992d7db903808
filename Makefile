FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BLOCKS := dbf_engine weta_dbf

# the platform sets DONT_USE_CELLS with '=', so only the command line can extend it;
# DFFHQx4 has no scan twin
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# per-block overrides from the command line: sources, constraints, or any flow
# variable in ENGINE_ARGS / TOP_ARGS (for instance DIE_AREA and CORE_AREA)
dbf_engine_SOURCES = $(if $(ENGINE_VERILOG),VERILOG_FILES="$(ENGINE_VERILOG)") \
                     $(if $(ENGINE_SDC),SDC_FILE=$(ENGINE_SDC))
weta_dbf_SOURCES = $(if $(TOP_VERILOG),VERILOG_FILES="$(TOP_VERILOG)") \
                   $(if $(TOP_SDC),SDC_FILE=$(TOP_SDC))
dbf_engine_ARGS = $(ENGINE_ARGS)
weta_dbf_ARGS = $(TOP_ARGS)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/build/$(1) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  $($(1)_SOURCES) $($(1)_ARGS)

RESULTS = build/$(1)/results/asap7/$(1)/base
LOGS = build/$(1)/logs/asap7/$(1)/base
STAMPS = build/$(1)/stamp

FLOW_LIB_FILES = $(wildcard flow/lib/*.tcl)

# stage inputs, hashed: a stage reruns when their content changes or the stage
# before it reran; synthesis reads the sources, constraints and views that the
# flow itself resolves
synth_INPUTS = flow/$(1)/setup.mk $(shell $(call ORFS,$(1)) print-VERILOG_FILES print-SDC_FILE \
               print-ADDITIONAL_LEFS print-ADDITIONAL_LIBS | sed 's/^[A-Z_]*://')
floorplan_INPUTS = flow/$(1)/config.mk $(wildcard flow/$(1)/*.tcl) \
                   $(addprefix flow/lib/,floorplan.tcl pins.tcl tapcell.tcl scan.tcl scan_swap.tcl fastroute.tcl)
gp_INPUTS = $(addprefix flow/lib/,scan_stitch.tcl scan_gate.tcl supply.tcl)
place_INPUTS = flow/lib/evict.tcl
cts_INPUTS = $(addprefix flow/lib/,cts_pre.tcl cts_post.tcl) $(shell $(call ORFS,$(1)) print-SDC_FILE | sed 's/^[A-Z_]*://')
grt_INPUTS = $(wildcard flow/lib/grt_$(1).tcl)
route_INPUTS = $(wildcard flow/lib/route_*.tcl)
final_INPUTS = $(wildcard flow/lib/final_*.tcl)

# hash of the input files, the settings and the stage before
define stamp_recipe
	@mkdir -p $(dir $@)
	@new=$@.$$$$$$$$; { echo '$(5)'; cat $(3) /dev/null; cat $(4) /dev/null; } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$@ changed"; fi
endef

.PHONY: FORCE
FORCE:

# stage name, stage before, ORFS steps
define stage_rule
$(call STAMPS,$(1))/$(2).hash: $(call STAMPS,$(1))/$(3).hash FORCE
	$$(call stamp_recipe,$(2),$(1),$$(call $(2)_INPUTS,$(1)),$$<,$$($(1)_ARGS))

$(call STAMPS,$(1))/$(2).done: $(call STAMPS,$(1))/$(2).hash $(call STAMPS,$(1))/$(3).done
	$$(call ORFS,$(1)) $(4)
	cp $$< $$@

.PHONY: $(2)-$(1)
$(2)-$(1): $(call STAMPS,$(1))/$(2).done
endef

define block_rules
$(call STAMPS,$(1))/synth.hash: FORCE
	$$(call stamp_recipe,synth,$(1),$$(call synth_INPUTS,$(1)),,$$(DONT_USE_CELLS) $$($(1)_SOURCES))

$(call STAMPS,$(1))/synth.done: $(call STAMPS,$(1))/synth.hash
	rm -f $(call RESULTS,$(1))/clock_period.txt
	$$(call ORFS,$(1)) clean_synth
	$$(call ORFS,$(1)) do-yosys-canonicalize do-yosys do-1_synth
	cp $$< $$@

.PHONY: synth-$(1) gui-$(1)
synth-$(1): $(call STAMPS,$(1))/synth.done
gui-$(1):
	$$(call ORFS,$(1)) gui_$$(or $$(STAGE),3_place)

$(call stage_rule,$(1),floorplan,synth,clean_floorplan clean_place do-floorplan)
$(call stage_rule,$(1),gp,floorplan,clean_place do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
$(call stage_rule,$(1),place,gp,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
$(call stage_rule,$(1),cts,place,clean_cts do-cts)
$(call stage_rule,$(1),grt,cts,clean_route $($(1)_GRT_STEPS))
$(call stage_rule,$(1),route,grt,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
$(call STAMPS,$(1))/eco.hash: $(call STAMPS,$(1))/route.hash FORCE
	$$(call stamp_recipe,eco,$(1),flow/lib/eco.tcl flow/lib/eco_drc.tcl flow/lib/eco_swap.py flow/lib/scan_gate.tcl,$$<,$$($(1)_ARGS) $$($(1)_ECO) | $$($(1)_ECO2) | $$($(1)_ECO3))

# one round, or two or three when the level sets the later rounds' steps in
# $(1)_ECO2 and $(1)_ECO3; the last round writes 5_route.odb
$(call STAMPS,$(1))/eco.done: $(call STAMPS,$(1))/eco.hash $(call STAMPS,$(1))/route.done
	$$(call ORFS,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_1 \
	  ECO_ROUND=1 ECO_IN=5_3_fillcell.odb ECO_OUT=$$(if $$($(1)_ECO2),5_4_eco_1.odb,5_route.odb) $$($(1)_ECO)
	$$(if $$($(1)_ECO2),$$(call ORFS,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_2 \
	  ECO_ROUND=2 ECO_IN=5_4_eco_1.odb ECO_OUT=$$(if $$($(1)_ECO3),5_4_eco_2.odb,5_route.odb) $$($(1)_ECO2))
	$$(if $$($(1)_ECO3),$$(call ORFS,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_3 \
	  ECO_ROUND=3 ECO_IN=5_4_eco_2.odb ECO_OUT=5_route.odb $$($(1)_ECO3))
	cp $$< $$@

.PHONY: eco-$(1)
eco-$(1): $(call STAMPS,$(1))/eco.done

$(call stage_rule,$(1),final,eco,do-finish do-gds)
endef

# the ECO stage's steps by level (flow/lib/eco.tcl). The engine's round is a
# setup repair by threshold swaps, sizing and pin swaps: the scan gate and the
# slew margin that its first round gave before now come in the flow
# (SCAN_GATE_OUTPUTS, SLEW_MARGIN in flow/dbf_engine/config.mk). Every signal
# net is routed again from the global route's guides (ECO_REROUTE=all): a swap
# that kept every wire left 607 nets open at sign-off's routing check, each
# named one at a swapped cell (runs/engine_route_5.rst), and routing only the
# 5,954 nets at 2,476 swapped cells among the wires left in place kept 4,558
# violations through 64 iterations (runs/engine_eco_4.rst), while each round
# that routed every signal net ended with none in 2.5 to 2.9 hours
# (runs/engine_eco_2.rst, runs/engine_eco_3.rst). The round's 40 ps setup
# margin covers the 27 ps by which its own reading of the port path from
# win_out_ready was better than sign-off's in run engine_route_5. No setup
# repair at the top, whose misses come from its floorplan and tree
# (runs/top_route_4.rst) and are not an ECO's to mend
dbf_engine_ECO = ECO_DESIGN=0 ECO_SETUP=1 ECO_SETUP_MOVES=vt_swap,sizeup,swap ECO_SETUP_MARGIN=40 ECO_HOLD=0 ECO_REROUTE=all
# The engine's second round, on the routed and extracted database of the
# first, so that it judges the paths on the wires that sign-off reads: the
# first round repairs on the wires of the route before it and then routes
# every signal net again; on the new wires one path missed by 6.4 ps at SS
# through seven low-threshold cells (line_mode to a filter line's adder,
# runs/engine_eco_5.rst). Threshold swaps alone, routing no net, served in
# run engine_eco_6; on the RTL of runs/rtl_h266_fixes.rst the first round
# left -4.76 ps at an SRAM's address pin, which swaps alone did not move in
# 64 iterations, and the repair's last pass then sized three buffers up
# (run engine_rebuild_2). So the round sizes too, and routes every signal
# net again as the first round does: routing only the 147 nets at the cells
# that it changed met a pin without an access point (DRT-1231) at untouched
# scan flops three times in a row, about 20 min of routing each
# (run engine_rebuild_2)
dbf_engine_ECO2 = ECO_SCAN_GATE=0 ECO_DESIGN=0 ECO_SETUP=1 ECO_SETUP_MOVES=vt_swap,sizeup,swap ECO_SETUP_MARGIN=20 ECO_HOLD=0 ECO_REROUTE=all
# The engine's third round swaps the driver of each net past the slew limit
# to SLVT and routes nothing: after the second round's route, one net of 100
# loads behind a BUFx10 read 321 ps at FF against the Liberty's 320 ps
# (run engine_rebuild_2)
dbf_engine_ECO3 = ECO_SCAN_GATE=0 ECO_SLEW_VT=1 ECO_DESIGN=0 ECO_SETUP=0 ECO_HOLD=0 ECO_REROUTE=none
weta_dbf_ECO = ECO_SETUP=0

# the global route's steps by level: the flow's own, or the level's script
# (flow/lib/grt_weta_dbf.tcl), whose reason is in its header
dbf_engine_GRT_STEPS = do-5_1_grt
weta_dbf_GRT_STEPS = run RUN_SCRIPT=$(CURDIR)/flow/lib/grt_weta_dbf.tcl RUN_LOG_NAME_STEM=5_1_grt

$(foreach block,$(BLOCKS),$(eval $(call block_rules,$(block))))

# the engine's abstract leaves M6 open between its straps, its grid's only layer
dbf_engine_OPEN_LAYER = M6

# Liberty views, one session a corner and mode, and the LEF abstract: level,
# source stage, folder, modes. Without modes the views take the flow's reading
# of the constraints, which the top's own flow needs from the engine
define views_recipe
	for mode in $(or $(4),flow); do \
	  for corner in slow typical fast; do \
	    $(call ORFS,$(1)) run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl \
	      RUN_LOG_NAME_STEM=views$(if $(4),_$${mode})_$$corner \
	      CORNERS=$$corner VIEW_CORNER=$$corner VIEW_SOURCE=$(2) VIEW_DIR=$(3) $(if $(4),VIEW_MODE=$$mode) \
	      VIEW_SDC=$(CURDIR)/constraints/$(1).sdc VIEW_OPEN_LAYER=$($(1)_OPEN_LAYER) || exit 1; \
	  done; \
	done
endef

# engine views for the top from the routed engine, with its GDS for the merge
VIEW_DIR = $(CURDIR)/build/weta_dbf/views

.PHONY: views-dbf_engine views-early-dbf_engine handoff
views-dbf_engine: $(call STAMPS,dbf_engine)/final.done
	$(call views_recipe,dbf_engine,6_final,$(VIEW_DIR))
	cp $(call RESULTS,dbf_engine)/6_final.gds $(VIEW_DIR)/dbf_engine.gds

# views from the engine's global route, so that the top can run while the
# engine routes; its figures then rest on the engine's estimated parasitics
.PHONY: views-grt-dbf_engine
views-grt-dbf_engine: $(call STAMPS,dbf_engine)/grt.done
	$(call views_recipe,dbf_engine,5_1_grt,$(VIEW_DIR))

# the routed engine's GDS beside the views from its global route, for a top
# that ran on those views while the engine routed; sign-off then reads views
# written from the routed engine (make views-dbf_engine after the top's run)
.PHONY: views-gds-dbf_engine
views-gds-dbf_engine: $(call STAMPS,dbf_engine)/final.done
	cp $(call RESULTS,dbf_engine)/6_final.gds $(VIEW_DIR)/dbf_engine.gds

# early views from the global placement, for the top's synthesis in CI
views-early-dbf_engine: $(call STAMPS,dbf_engine)/gp.done
	$(call views_recipe,dbf_engine,3_3_place_gp,$(VIEW_DIR))

# the block's hand-off: GDS, LEF, Liberty by mode, netlist, SPEF and
# constraints
HANDOFF_DIR = $(CURDIR)/build/handoff

handoff: $(call STAMPS,weta_dbf)/final.done
	$(call views_recipe,weta_dbf,6_final,$(HANDOFF_DIR),func shift)
	cp $(addprefix $(call RESULTS,weta_dbf)/6_final,.gds .v .spef) $(HANDOFF_DIR)/
	cp constraints/weta_dbf.sdc /opt/signoff/sdc.tcl $(HANDOFF_DIR)/

# the bumps' feed points for sign-off's drop analysis, from the top's grid
.PHONY: bumps
bumps: $(call STAMPS,weta_dbf)/floorplan.done
	openroad -python -exit scripts/bump_sources.py $(call RESULTS,weta_dbf)/2_floorplan.odb signoff/weta_dbf.bumps.toml

# sign-off of both levels from the sources: the engine to GDS and its run, its
# views, then the top to GDS and its run, then the project's own checks of the
# layout; every step runs, and the target fails if any did
SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-dbf_engine signoff-weta_dbf signoff-checks
signoff:
	status=0; \
	$(MAKE) signoff-dbf_engine || status=1; \
	$(MAKE) views-dbf_engine && $(MAKE) signoff-weta_dbf || status=1; \
	$(MAKE) signoff-checks || status=1; \
	exit $$status

signoff-dbf_engine: final-dbf_engine
	signoff run signoff/dbf_engine.toml -j $(SIGNOFF_JOBS)

signoff-weta_dbf: final-weta_dbf
	signoff run signoff/weta_dbf.toml -j $(SIGNOFF_JOBS)

signoff-checks:
	bash scripts/layout_checks.sh

# checks of a placed level, in the flow's environment
.PHONY: check-placed-% check-floorplan-%
check-placed-%:
	$(call ORFS,$*) run RUN_SCRIPT=$(CURDIR)/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed
check-floorplan-%:
	$(call ORFS,$*) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan

# every landing check; its engine step is ci-place
.PHONY: ci
ci:
	bash scripts/ci_checks.sh

# CI: the engine to global placement, then its checks
.PHONY: ci-place
ci-place: gp-dbf_engine
	status=0; \
	$(MAKE) check-placed-dbf_engine CHECK_PLACED_ODB=$(CURDIR)/build/dbf_engine/placed.odb || status=1; \
	$(MAKE) check-floorplan-dbf_engine CHECK_ODB=$(CURDIR)/build/dbf_engine/placed.odb || status=1; \
	exit $$status

.PHONY: clean-%
clean-%:
	rm -rf build/$*/results build/$*/logs build/$*/reports build/$*/objects build/$*/stamp
