# Equivalence of the ECO revision's netlist with the frozen base netlist (eqcheck)

ifndef CHECKS_MK
include $(dir $(lastword $(MAKEFILE_LIST)))checks.mk
endif

ECO_EQ_DIR := $(EQCHECK_BUILD)/eco
ECO_EQ_BAD_DIR := $(EQCHECK_BUILD)/eco_bad
ECO_EQ_WALL ?= 1800

$(ECO_EQ_DIR)/in/frozen.v: $(TOP_FINAL)/madtom_pts.v
	mkdir -p $(@D)
	cp $< $@

$(ECO_EQ_DIR)/in/eco.v: $(ECO_FINAL)/madtom_pts.gds
	mkdir -p $(@D)
	cp $(ECO_FINAL)/madtom_pts.v $@

# Both netlists hold the same registers, scan chains included, so they are compared register by
# register in every mode, with the slices at their pins.
eco_eq_job = $(PYTHON) $(TOOLS_DIR)/eqcheck_job.py job --top madtom_pts --paired \
  --reference in/frozen.v --netlist in/eco.v $(addprefix --lib ,$(TOP_SYNTH_LIBS)) \
  --clock clk --clock ring_clk --threads $(CHECK_THREADS) --wall $(ECO_EQ_WALL) -o $(1)/job.yaml

.PHONY: eco-equiv eco-equiv-bad

eco-equiv: $(ECO_EQ_DIR)/in/frozen.v $(ECO_EQ_DIR)/in/eco.v
	$(call eco_eq_job,$(ECO_EQ_DIR))
	$(call slice_eq_run,$(ECO_EQ_DIR)); test "$$status" -eq 0

# The check must find the ECO's first port buffer turned into an inverter.
eco-equiv-bad: $(ECO_EQ_DIR)/in/frozen.v $(ECO_EQ_DIR)/in/eco.v
	rm -rf $(ECO_EQ_BAD_DIR)
	mkdir -p $(ECO_EQ_BAD_DIR)/in
	cp $(ECO_EQ_DIR)/in/frozen.v $(ECO_EQ_BAD_DIR)/in/
	sed -E '0,/^ BUFx12f_ASAP7_75t_L (tm_\w+_port_buffer) /s// INVx8_ASAP7_75t_L \1 /' \
	  $(ECO_EQ_DIR)/in/eco.v > $(ECO_EQ_BAD_DIR)/in/eco.v
	! cmp -s $(ECO_EQ_DIR)/in/eco.v $(ECO_EQ_BAD_DIR)/in/eco.v
	$(call eco_eq_job,$(ECO_EQ_BAD_DIR))
	$(call slice_eq_run,$(ECO_EQ_BAD_DIR)); test "$$status" -eq 1
