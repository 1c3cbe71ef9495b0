# SLVT share at both levels on the final netlists

OWN_CHECKS_BUILD ?= $(PROJECT_ROOT)/build/own_checks

.PHONY: vt-share vt-share-bad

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
