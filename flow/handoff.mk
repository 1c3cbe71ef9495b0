# Hand-off views of madtom_pts for the chip team, base and ECO revisions

HANDOFF_BUILD ?= $(PROJECT_ROOT)/build/handoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_SESSIONS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
TCLSH ?= tclsh

# revisions: routed layout, constraints, and the TM and exporter budgets in ps
HANDOFF_BASE_FINAL ?= $(TOP_FINAL)
HANDOFF_BASE_SDC ?= $(PROJECT_ROOT)/sdc
HANDOFF_BASE_TM_BUDGET ?= 356
HANDOFF_BASE_EXPORTER_BUDGET ?= 311
HANDOFF_ECO_FINAL ?= $(PROJECT_ROOT)/build/eco/final
HANDOFF_ECO_SDC ?= $(PROJECT_ROOT)/sdc
HANDOFF_ECO_TM_BUDGET ?= 462
HANDOFF_ECO_EXPORTER_BUDGET ?= 400
# the project's constraints of each revision and mode, which the comparison times the ports under
HANDOFF_BASE_PROJECT_SDC_func ?= $(HANDOFF_BASE_SDC)/madtom_pts_func.sdc
HANDOFF_BASE_PROJECT_SDC_shift ?= $(HANDOFF_BASE_SDC)/madtom_pts_shift.sdc
HANDOFF_ECO_PROJECT_SDC_func ?= $(PROJECT_ROOT)/sdc/madtom_pts_eco_func.sdc
HANDOFF_ECO_PROJECT_SDC_shift ?= $(HANDOFF_ECO_SDC)/madtom_pts_shift.sdc

HANDOFF_VIEWS_SCRIPT = $(PROJECT_ROOT)/flow/top/views.tcl
HANDOFF_SDC_SCRIPT = $(PROJECT_ROOT)/scripts/handoff_sdc.tcl
HANDOFF_CHECK = $(PYTHON) $(PROJECT_ROOT)/scripts/check_handoff_sdc.py
HANDOFF_LIBS_slow = $(TOP_SLOW_VIEW_LIBS)
HANDOFF_LIBS_typical = $(TOP_TYPICAL_VIEW_LIBS)
HANDOFF_LIBS_fast = $(TOP_FAST_VIEW_LIBS)

# one layout session at a corner: $(call handoff_session,REVISION,VARIABLE,CORNER,SDC,SETTINGS,LOG)
handoff_session = $(TOP_SCRIPT_ENV) TOP_ODB=$(HANDOFF_$(2)_FINAL)/madtom_pts.odb TOP_CORNER=$(3) \
  TOP_CORNER_LIBS='$(HANDOFF_LIBS_$(3))' TOP_PARASITICS=$(HANDOFF_BUILD)/$(1)/extract/madtom_pts.spef TOP_SDC=$(4) $(5) \
  $(top_script) $(HANDOFF_VIEWS_SCRIPT) > $(6) 2>&1 || { tail -20 $(6); exit 1; }

HANDOFF_FILES = madtom_pts.odb madtom_pts.def madtom_pts.gds madtom_pts.lef madtom_pts.v \
  $(foreach corner,$(HANDOFF_CORNERS),madtom_pts_$(corner).lib madtom_pts_$(corner).spef \
    $(foreach mode,$(HANDOFF_MODES),madtom_pts_$(mode)_$(corner).sdc)) \
  pts_slice.lef $(foreach corner,$(HANDOFF_CORNERS),pts_slice_$(corner).lib)

.PHONY: handoff handoff-base handoff-eco handoff-check-bad handoff-compare-base handoff-compare-eco

handoff: handoff-base handoff-eco

# Rules of one revision: $(call handoff_revision,NAME,VARIABLE)
define handoff_revision
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD)/$(1)/logs/views_$(corner).sdc \
  $(HANDOFF_BUILD)/$(1)/views/madtom_pts_$(corner).lib \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_BUILD)/$(1)/logs/arrival_$(mode)_$(corner).txt))

# Without its routed layout a revision stops here, before any session starts: the base's layout
# comes from make top-final and the ECO's from make eco.
$(addprefix $(HANDOFF_BUILD)/$(1)/,madtom_pts.odb madtom_pts.def madtom_pts.gds): $(HANDOFF_BUILD)/$(1)/%: $(HANDOFF_$(2)_FINAL)/%
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_BUILD)/$(1)/pts_slice%: $(SLICE_VIEWS)/pts_slice%
	mkdir -p $$(@D)
	cp $$< $$@

# Parasitics from OpenROAD's extraction on the DEF, as for the flat timing check. The kit has one
# set of extraction rules, so every corner's file holds the same wires.
# The extraction writes into a folder of its own: with this file's own path as its target, the
# sub-make took this rule for it and called itself without end.
$(HANDOFF_BUILD)/$(1)/extract/madtom_pts.spef: $(HANDOFF_$(2)_FINAL)/madtom_pts.def
	$(MAKE) --no-print-directory flat-timing-extract FLAT_BUILD=$$(@D)/openroad FLAT_TOP_DEF=$$< \
	  FLAT_CPU_SET=$$(TOP_CPU_SET) FLAT_THREADS=$$(TOP_THREADS)
	ln -f $$(@D)/openroad/madtom_pts.spef $$@

$(HANDOFF_BUILD)/$(1)/madtom_pts_%.spef: $(HANDOFF_BUILD)/$(1)/extract/madtom_pts.spef
	ln -f $$< $$@

# Mean clock arrivals of each mode and corner, measured through the project's own constraints
$(HANDOFF_BUILD)/$(1)/logs/arrival_%.txt: $(HANDOFF_$(2)_FINAL)/madtom_pts.odb $(HANDOFF_BUILD)/$(1)/extract/madtom_pts.spef $(HANDOFF_VIEWS_SCRIPT) \
  $(HANDOFF_$(2)_SDC)/madtom_pts_func.sdc $(HANDOFF_$(2)_SDC)/madtom_pts_shift.sdc
	mkdir -p $$(@D)
	$$(call handoff_session,$(1),$(2),$$(word 2,$$(subst _, ,$$*)),$(HANDOFF_$(2)_SDC)/madtom_pts_$$(word 1,$$(subst _, ,$$*)).sdc,TOP_VIEWS=$$(@D) TOP_ARRIVALS=$$@.partial,$$(@D)/arrival_$$*.log)
	mv $$@.partial $$@

HANDOFF_$(2)_BUDGETS = -budget tm=$(HANDOFF_$(2)_TM_BUDGET) -budget out=$(HANDOFF_$(2)_EXPORTER_BUDGET)

$(HANDOFF_BUILD)/$(1)/madtom_pts_%.sdc: $(HANDOFF_BUILD)/$(1)/logs/arrival_%.txt $(HANDOFF_SDC_SCRIPT) \
  $(HANDOFF_$(2)_SDC)/madtom_pts_func.sdc $(HANDOFF_$(2)_SDC)/madtom_pts_shift.sdc
	$(TCLSH) $(HANDOFF_SDC_SCRIPT) -sdc $(HANDOFF_$(2)_SDC)/madtom_pts_$$(word 1,$$(subst _, ,$$*)).sdc -arrivals $$< \
	  -title "Hand-off constraints of the $(1) revision at the $$(word 2,$$(subst _, ,$$*)) corner" \
	  $$(if $$(filter func_%,$$*),$$(HANDOFF_$(2)_BUDGETS)) -out $$@

# The timing models come from constraints without driving cells, which the model would count into
# every arc, the clock's included.
$(HANDOFF_BUILD)/$(1)/logs/views_%.sdc: $(HANDOFF_BUILD)/$(1)/logs/arrival_func_%.txt $(HANDOFF_SDC_SCRIPT) \
  $(HANDOFF_$(2)_SDC)/madtom_pts_func.sdc
	$(TCLSH) $(HANDOFF_SDC_SCRIPT) -sdc $(HANDOFF_$(2)_SDC)/madtom_pts_func.sdc -arrivals $$< \
	  -title "Constraints of the $(1) revision at the $$* corner for its timing model, without driving cells" $$(HANDOFF_$(2)_BUDGETS) -no_drivers -out $$@

$(HANDOFF_BUILD)/$(1)/views/madtom_pts_%.lib: $(HANDOFF_BUILD)/$(1)/logs/views_%.sdc $(HANDOFF_$(2)_FINAL)/madtom_pts.odb \
  $(HANDOFF_BUILD)/$(1)/extract/madtom_pts.spef $(HANDOFF_VIEWS_SCRIPT)
	mkdir -p $$(@D)
	$$(call handoff_session,$(1),$(2),$$*,$$<,TOP_VIEWS=$$(@D),$$(<D)/views_$$*.log)

$(HANDOFF_BUILD)/$(1)/views/madtom_pts.lef $(HANDOFF_BUILD)/$(1)/views/madtom_pts.v: $(HANDOFF_BUILD)/$(1)/views/madtom_pts_slow.lib
	test -s $$@

$(HANDOFF_BUILD)/$(1)/madtom_pts_%.lib: $(HANDOFF_BUILD)/$(1)/views/madtom_pts_%.lib
	cp $$< $$@

$(HANDOFF_BUILD)/$(1)/madtom_pts.v: $(HANDOFF_BUILD)/$(1)/views/madtom_pts.v
	cp $$< $$@

# The abstract covers the L's bounding box on every layer, the exporter's notch included, so its
# obstructions are cut back to the die outline.
$(HANDOFF_BUILD)/$(1)/madtom_pts.lef: $(HANDOFF_BUILD)/$(1)/views/madtom_pts.lef $(HANDOFF_BUILD)/$(1)/madtom_pts.def \
  $(PROJECT_ROOT)/scripts/handoff_abstract.py
	$(PYTHON) $(PROJECT_ROOT)/scripts/handoff_abstract.py --def $(HANDOFF_BUILD)/$(1)/madtom_pts.def $$< $$@

handoff-$(1): $(addprefix $(HANDOFF_BUILD)/$(1)/,$(HANDOFF_FILES))
	$(HANDOFF_CHECK) --netlist $(HANDOFF_BUILD)/$(1)/madtom_pts.v $(HANDOFF_BUILD)/$(1)/madtom_pts_*_*.sdc
	cd $(HANDOFF_BUILD)/$(1) && sha256sum $(HANDOFF_FILES) > SHA256SUMS

# Worst port slacks of each mode and corner under the project's constraints and under the hand-off's,
# side by side
$(HANDOFF_BUILD)/$(1)/logs/slack_project_%.txt: $(HANDOFF_$(2)_FINAL)/madtom_pts.odb $(HANDOFF_BUILD)/$(1)/extract/madtom_pts.spef $(HANDOFF_VIEWS_SCRIPT) \
  $(HANDOFF_$(2)_PROJECT_SDC_func) $(HANDOFF_$(2)_PROJECT_SDC_shift)
	mkdir -p $$(@D)
	$$(call handoff_session,$(1),$(2),$$(word 2,$$(subst _, ,$$*)),$$(HANDOFF_$(2)_PROJECT_SDC_$$(word 1,$$(subst _, ,$$*))),TOP_VIEWS=$$(@D) TOP_PORT_SLACK=$$@.partial,$$(@D)/slack_project_$$*.log)
	mv $$@.partial $$@

$(HANDOFF_BUILD)/$(1)/logs/slack_handoff_%.txt: $(HANDOFF_$(2)_FINAL)/madtom_pts.odb $(HANDOFF_BUILD)/$(1)/extract/madtom_pts.spef $(HANDOFF_VIEWS_SCRIPT) $(HANDOFF_BUILD)/$(1)/madtom_pts_%.sdc
	$$(call handoff_session,$(1),$(2),$$(word 2,$$(subst _, ,$$*)),$(HANDOFF_BUILD)/$(1)/madtom_pts_$$*.sdc,TOP_VIEWS=$$(@D) TOP_PORT_SLACK=$$@.partial,$$(@D)/slack_handoff_$$*.log)
	mv $$@.partial $$@

handoff-compare-$(1): $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_BUILD)/$(1)/logs/slack_project_$(session).txt $(HANDOFF_BUILD)/$(1)/logs/slack_handoff_$(session).txt)
	$(PYTHON) $(PROJECT_ROOT)/scripts/compare_port_slack.py $(HANDOFF_BUILD)/$(1)/logs $(HANDOFF_SESSIONS) \
	  | tee $(HANDOFF_BUILD)/$(1)/port_slack.txt
endef

$(eval $(call handoff_revision,base,BASE))
$(eval $(call handoff_revision,eco,ECO))

# The check must fail on a hand-off SDC that sources the sign-off helper, on one that leaves
# out_ready unconstrained, and on one whose reference register the netlist lacks.
HANDOFF_BAD = $(HANDOFF_BUILD)/bad
handoff-check-bad: $(HANDOFF_BUILD)/base/madtom_pts_func_slow.sdc $(HANDOFF_BUILD)/base/madtom_pts.v
	mkdir -p $(HANDOFF_BAD)
	sed '/^# Port budgets count/i source /opt/signoff/sdc.tcl' $< > $(HANDOFF_BAD)/sources.sdc
	grep -v 'get_ports {out_ready}' $< > $(HANDOFF_BAD)/unconstrained.sdc
	sed '/get_ports {ig_ready}/s/_DFF[A-Z_]*\/CLK}/_moved\/CLK}/' $< > $(HANDOFF_BAD)/reference.sdc
	! $(HANDOFF_CHECK) --netlist $(HANDOFF_BUILD)/base/madtom_pts.v $(HANDOFF_BAD)/sources.sdc > $(HANDOFF_BAD)/sources.txt
	! $(HANDOFF_CHECK) --netlist $(HANDOFF_BUILD)/base/madtom_pts.v $(HANDOFF_BAD)/unconstrained.sdc > $(HANDOFF_BAD)/unconstrained.txt
	! $(HANDOFF_CHECK) --netlist $(HANDOFF_BUILD)/base/madtom_pts.v $(HANDOFF_BAD)/reference.sdc > $(HANDOFF_BAD)/reference.txt
	grep -H "not a constraint: source" $(HANDOFF_BAD)/sources.txt
	grep -H "out_ready: no max or min set_input_delay" $(HANDOFF_BAD)/unconstrained.txt
	grep -H "_moved/CLK is no pin of the netlist" $(HANDOFF_BAD)/reference.txt
