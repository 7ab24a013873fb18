# ============================================================================
# releases.mk
# Rebuilds and checksums of every release
# ============================================================================

# ----------------------------------------------------------------------------
# Release 1.2's top
# ----------------------------------------------------------------------------
# The top is rebuilt by a make of its own with TOP_RELEASE=1.2, on release
# 1.1's partition. A copy of its GDS with one shape moved by one unit must
# fail.
RELEASE_1_2_SUMS  := eco/release_1_2.sha256
RELEASE_GOALS     := release-1.2 check-release-1.2 check-release-1.2-fails release-1.2-checksums \
                     release-1.3 check-release-1.3 check-release-1.3-fails release-1.3-checksums releases

ifneq ($(TOP_RELEASE),)
ifneq ($(filter $(RELEASE_GOALS),$(MAKECMDGOALS)),)
$(error $(filter $(RELEASE_GOALS),$(MAKECMDGOALS)) must run without TOP_RELEASE)
endif
endif
RELEASE_1_2_FILES := trm_top_1_2/final/trm_top.def trm_top_1_2/final/trm_top.v trm_top_1_2/final/trm_top.gds

.PHONY: release-1.2 check-release-1.2 check-release-1.2-fails release-1.2-checksums
release-1.2:
	$(MAKE) --no-print-directory top-layout TOP_RELEASE=1.2

check-release-1.2: release-1.2
	$(LAYOUT_DIGEST) --root $(BUILD) --check $(RELEASE_1_2_SUMS)

check-release-1.2-fails: release-1.2
	rm -rf $(BUILD)/checks/release_1_2_fault && mkdir -p $(BUILD)/checks/release_1_2_fault/trm_top_1_2/final
	$(PYTHON) tests/cases/bad_gds_shift.py $(BUILD)/trm_top_1_2/final/trm_top.gds \
	    $(BUILD)/checks/release_1_2_fault/trm_top_1_2/final/trm_top.gds
	grep 'trm_top_1_2/final/trm_top.gds' $(RELEASE_1_2_SUMS) > $(BUILD)/checks/release_1_2_fault/sums
	scripts/expect_fail.sh "trm_top_1_2/final/trm_top.gds: FAILED" \
	    $(LAYOUT_DIGEST) --root $(BUILD)/checks/release_1_2_fault --check $(BUILD)/checks/release_1_2_fault/sums

release-1.2-checksums: release-1.2
	$(LAYOUT_DIGEST) --root $(BUILD) $(RELEASE_1_2_FILES)

# ----------------------------------------------------------------------------
# Release 1.3's partition and top
# ----------------------------------------------------------------------------
# Both levels are rebuilt by makes of their own, the top with
# TOP_RELEASE=1.3 on release 1.3's partition. The checksums were taken on a
# working build whose layouts equal those of release 1.3's release run
# (commit d67b9e6, part-21 and top-31). A copy of the top's GDS with one
# shape moved by one unit must fail.
RELEASE_1_3_SUMS  := eco/release_1_3.sha256
RELEASE_1_3_FILES := trm_part_1_3/final/trm_part.def trm_part_1_3/final/trm_part.v trm_part_1_3/final/trm_part.gds \
                     trm_top_1_3/final/trm_top.def trm_top_1_3/final/trm_top.v trm_top_1_3/final/trm_top.gds
RELEASE_1_3_FAULT := $(BUILD)/checks/release_1_3_fault

.PHONY: release-1.3 check-release-1.3 check-release-1.3-fails release-1.3-checksums
release-1.3:
	$(MAKE) --no-print-directory part13-layout
	$(MAKE) --no-print-directory top-layout TOP_RELEASE=1.3

check-release-1.3: release-1.3
	$(LAYOUT_DIGEST) --root $(BUILD) --check $(RELEASE_1_3_SUMS)

check-release-1.3-fails: release-1.3
	rm -rf $(RELEASE_1_3_FAULT) && mkdir -p $(RELEASE_1_3_FAULT)/trm_top_1_3/final
	$(PYTHON) tests/cases/bad_gds_shift.py $(BUILD)/trm_top_1_3/final/trm_top.gds \
	    $(RELEASE_1_3_FAULT)/trm_top_1_3/final/trm_top.gds
	grep 'trm_top_1_3/final/trm_top.gds' $(RELEASE_1_3_SUMS) > $(RELEASE_1_3_FAULT)/sums
	scripts/expect_fail.sh "trm_top_1_3/final/trm_top.gds: FAILED" \
	    $(LAYOUT_DIGEST) --root $(RELEASE_1_3_FAULT) --check $(RELEASE_1_3_FAULT)/sums

release-1.3-checksums: release-1.3
	$(LAYOUT_DIGEST) --root $(BUILD) $(RELEASE_1_3_FILES)

# ----------------------------------------------------------------------------
# Every release
# ----------------------------------------------------------------------------
# Releases 1.0 to 1.3 rebuilt from this checkout and held to their release
# runs' checksums, each check with its bad copy.
RELEASE_CHECKS := check-release-1.0 check-release-1.0-fails check-release-1.1 check-release-1.1-fails \
                  check-release-1.2 check-release-1.2-fails check-release-1.3 check-release-1.3-fails

.PHONY: releases
releases: $(RELEASE_CHECKS)
