# SLVT share at both levels and the top's static IR drop on the final databases

OWN_CHECKS_BUILD ?= $(PROJECT_ROOT)/build/own_checks

.PHONY: vt-share vt-share-bad ir-check ir-check-bad

# SLVT share

VT_SHARE_LIMIT = 25
VT_SHARE = $(PYTHON) $(PROJECT_ROOT)/scripts/check_vt_share.py --block 'fakeram*' --block pts_slice

vt-share:
	$(VT_SHARE) --limit $(VT_SHARE_LIMIT) $(SLICE_FINAL)/pts_slice.v
	$(VT_SHARE) --limit $(VT_SHARE_LIMIT) $(TOP_FINAL)/madtom_pts.v

# The check must fail on the slice at a limit of 0%, on a copy of the top's netlist with every
# buffer made SLVT, and on a copy with a flavour that the kit does not have.
VT_BAD = $(OWN_CHECKS_BUILD)/vt_bad
vt-share-bad:
	mkdir -p $(VT_BAD)
	! $(VT_SHARE) --limit 0 $(SLICE_FINAL)/pts_slice.v > $(VT_BAD)/limit_0.txt
	sed -E 's/^(\s*BUFx\w+)_ASAP7_75t_[RL] /\1_ASAP7_75t_SL /' $(TOP_FINAL)/madtom_pts.v > $(VT_BAD)/slvt_buffers.v
	! $(VT_SHARE) --limit $(VT_SHARE_LIMIT) $(VT_BAD)/slvt_buffers.v > $(VT_BAD)/slvt_buffers.txt
	sed -E '0,/^(\s*INVx\w+)_ASAP7_75t_R /s//\1_ASAP7_75t_XL /' $(TOP_FINAL)/madtom_pts.v > $(VT_BAD)/unknown_flavour.v
	! $(VT_SHARE) --limit $(VT_SHARE_LIMIT) $(VT_BAD)/unknown_flavour.v > $(VT_BAD)/unknown_flavour.txt
	grep -H "^FAIL SLVT share" $(VT_BAD)/limit_0.txt $(VT_BAD)/slvt_buffers.txt
	grep -H "^FAIL cell" $(VT_BAD)/unknown_flavour.txt

# top IR drop

# The slice's abstract carries no power. Its own sign-off run (R9) measured 26.3 mW in the workload,
# the five SRAM macros at 4 mW each included, and every slice instance draws that at the top.
export TOP_SLICE_POWER_MW = 26.3
TOP_IR_LIMIT_PCT = $(shell sed -n 's/^ir_drop_pct *= *\([0-9.]*\).*/\1/p' $(PROJECT_ROOT)/signoff/madtom_pts.limits.toml)
TOP_IR_DB ?= $(TOP_FINAL)/madtom_pts.odb
TOP_IR = $(OWN_CHECKS_BUILD)/ir
TOP_IR_SUPPLY = 0.7

# $(call top_ir,FOLDER,SLICE_POWER_MW)
top_ir = $(TOP_SCRIPT_ENV) TOP_SUPPLY=$(TOP_IR_SUPPLY) TOP_SLICE_POWER_MW=$(2) TOP_IR_LIMIT_PCT=$(TOP_IR_LIMIT_PCT) \
  TOP_ODB=$(TOP_IR_DB) TOP_REPORT=$(1) $(top_script) $(PROJECT_ROOT)/flow/top/ir.tcl > $(1)/ir.log 2>&1

# bump points from the same database, so that the check reads nothing of another build
$(TOP_IR)/bumps_VDD.csv: $(TOP_IR_DB) $(PROJECT_ROOT)/flow/top/bumps.tcl
	mkdir -p $(@D)
	$(TOP_SCRIPT_ENV) TOP_SUPPLY=$(TOP_IR_SUPPLY) TOP_ODB=$(TOP_IR_DB) TOP_REPORT=$(@D) \
	  $(top_script) $(PROJECT_ROOT)/flow/top/bumps.tcl \
	  > $(@D)/bumps.log 2>&1 || { tail -20 $(@D)/bumps.log; exit 1; }
	grep -E "^V(DD|SS): [1-9]" $(@D)/bumps.log

ir-check: $(TOP_IR)/bumps_VDD.csv
	test -n "$(TOP_IR_LIMIT_PCT)"
	$(call top_ir,$(TOP_IR),$(TOP_SLICE_POWER_MW)) || { tail -20 $(TOP_IR)/ir.log; exit 1; }
	grep -E "instances of|^V(DD|SS) worst|^PASS" $(TOP_IR)/ir.log

# The check must fail with every slice drawing ten times its power.
ir-check-bad: $(TOP_IR)/bumps_VDD.csv
	test -n "$(TOP_IR_LIMIT_PCT)"
	mkdir -p $(TOP_IR)_bad
	cp $(TOP_IR)/bumps_VDD.csv $(TOP_IR)/bumps_VSS.csv $(TOP_IR)_bad/
	! $(call top_ir,$(TOP_IR)_bad,$(shell awk 'BEGIN { print 10 * $(TOP_SLICE_POWER_MW) }'))
	grep -E "instances of|^V(DD|SS) worst|^FAIL" $(TOP_IR)_bad/ir.log
	grep -q "^FAIL static IR drop" $(TOP_IR)_bad/ir.log
