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

# stage inputs, hashed: a stage reruns when their content changes;
# synthesis reads the sources, constraints and views that the flow itself resolves
synth_INPUTS = flow/$(1)/setup.mk $(shell $(call ORFS,$(1)) print-VERILOG_FILES print-SDC_FILE \
               print-ADDITIONAL_LEFS print-ADDITIONAL_LIBS | sed 's/^[A-Z_]*://')
floorplan_INPUTS = flow/$(1)/config.mk $(wildcard flow/$(1)/*.tcl) $(FLOW_LIB_FILES)

# hash of the input files, the settings and the stage before
define stamp_recipe
	@mkdir -p $(dir $@)
	@{ echo '$(5)'; cat $(3) /dev/null; cat $(4) /dev/null; } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

.PHONY: FORCE
FORCE:

define block_rules
$(call STAMPS,$(1))/synth.hash: FORCE
	$$(call stamp_recipe,synth,$(1),$$(call synth_INPUTS,$(1)),,$$(DONT_USE_CELLS) $$($(1)_SOURCES))

$(call STAMPS,$(1))/floorplan.hash: $(call STAMPS,$(1))/synth.hash FORCE
	$$(call stamp_recipe,floorplan,$(1),$$(call floorplan_INPUTS,$(1)),$$<,$$($(1)_ARGS))

$(call STAMPS,$(1))/synth.done: $(call STAMPS,$(1))/synth.hash
	rm -f $(call RESULTS,$(1))/clock_period.txt
	$$(call ORFS,$(1)) clean_synth
	$$(call ORFS,$(1)) do-yosys-canonicalize do-yosys do-1_synth
	cp $$< $$@

$(call STAMPS,$(1))/floorplan.done: $(call STAMPS,$(1))/floorplan.hash $(call STAMPS,$(1))/synth.done
	$$(call ORFS,$(1)) clean_floorplan clean_place
	$$(call ORFS,$(1)) do-floorplan
	cp $$< $$@

$(call STAMPS,$(1))/gp.done: $(call STAMPS,$(1))/floorplan.done
	$$(call ORFS,$(1)) clean_place
	$$(call ORFS,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $$< $$@

$(call STAMPS,$(1))/place.done: $(call STAMPS,$(1))/gp.done
	$$(call ORFS,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $$< $$@

.PHONY: synth-$(1) floorplan-$(1) gp-$(1) place-$(1) gui-$(1)
synth-$(1): $(call STAMPS,$(1))/synth.done
floorplan-$(1): $(call STAMPS,$(1))/floorplan.done
gp-$(1): $(call STAMPS,$(1))/gp.done
place-$(1): $(call STAMPS,$(1))/place.done
gui-$(1):
	$$(call ORFS,$(1)) gui_$$(or $$(STAGE),3_place)
endef

$(foreach block,$(BLOCKS),$(eval $(call block_rules,$(block))))

# engine views for the top, from the latest placed database as it stands (the
# detailed placement if newer, else the global placement of ci-place); one session
# a corner, since with both loaded the fast view takes the slow clock-to-output
ENGINE_PLACED = $(if $(shell test $(call RESULTS,dbf_engine)/3_place.odb -nt \
                  $(call RESULTS,dbf_engine)/3_3_place_gp.odb && echo yes),3_place,3_3_place_gp)

.PHONY: views-dbf_engine
views-dbf_engine:
	test -f $(call RESULTS,dbf_engine)/$(ENGINE_PLACED).odb
	$(call ORFS,dbf_engine) ABSTRACT_SOURCE=$(ENGINE_PLACED) CORNERS=slow TIMING_MODEL=1 do-generate_abstract
	$(call ORFS,dbf_engine) ABSTRACT_SOURCE=$(ENGINE_PLACED) CORNERS=fast TIMING_MODEL=1 do-generate_abstract
	$(call ORFS,dbf_engine) ABSTRACT_SOURCE=$(ENGINE_PLACED) CORNERS=typical TIMING_MODEL=1 do-generate_abstract
	mkdir -p build/weta_dbf/views
	cp $(addprefix $(call RESULTS,dbf_engine)/dbf_engine,.lef _slow.lib _fast.lib _typical.lib) build/weta_dbf/views/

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
