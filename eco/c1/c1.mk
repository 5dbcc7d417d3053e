# ============================================================================
# c1.mk
# C1 functional ECO of the C0 layouts
# ============================================================================
# C1 is the C0 database of each level with the counter-write change made by
# a scripted round. Its RTL is the released RTL with eco/c1/rtl.patch
# applied to a copy in build/c1/rtl; rtl/ itself stays as released.

C1_PERIOD := 888.9
C1_SOURCE := $(BUILD)/c1

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

C1_RTL := $(patsubst rtl/%,$(C1_SOURCE)/rtl/%,$(wildcard rtl/*.sv))

$(C1_SOURCE)/rtl.stamp: FORCE
	@python3 flow/common/stamp.py $@ $(wildcard rtl/*.sv) eco/c1/rtl.patch

$(C1_RTL) &: $(C1_SOURCE)/rtl.stamp
	@rm -rf $(C1_SOURCE)/rtl
	@mkdir -p $(C1_SOURCE)
	@cp -r rtl $(C1_SOURCE)/rtl
	@patch --quiet --no-backup-if-mismatch -d $(C1_SOURCE) -p1 < eco/c1/rtl.patch

c1-source: $(C1_RTL)
.PHONY: c1-source
