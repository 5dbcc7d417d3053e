# ============================================================================
# bench.mk
# E0 testbench, patched from D1's
# ============================================================================
# E0 builds D1's RTL. Its testbench is D1's with eco/e0/tb.patch applied to a
# copy under build/e0, so tb/ and eco/d1/tb.patch stay as released and A0 to
# D1 keep the bench that signed them off.

E0_SOURCE := $(BUILD)/e0
E0_TB     := $(patsubst tb/%,$(E0_SOURCE)/tb/%,$(wildcard tb/*.sv tb/models/*.sv))

$(E0_SOURCE)/tb.stamp: FORCE
	@python3 flow/common/stamp.py $@ $(wildcard tb/*.sv tb/models/*.sv) eco/d1/tb.patch eco/e0/tb.patch

$(E0_TB) &: $(E0_SOURCE)/tb.stamp $(D1_TB)
	@rm -rf $(E0_SOURCE)/tb
	@mkdir -p $(E0_SOURCE)
	@cp -r $(D1_SOURCE)/tb $(E0_SOURCE)/tb
	@patch --quiet --no-backup-if-mismatch -d $(E0_SOURCE) -p1 < eco/e0/tb.patch

e0-source: d1-source $(E0_TB)
.PHONY: e0-source
