# ============================================================================
# bench.mk
# E0 RTL and testbench, patched from D1's
# ============================================================================
# E0's RTL is D1's with eco/e0/rtl.patch (the metric bank's forced idle
# slots), and its testbench is D1's with eco/e0/tb.patch, each applied to a
# copy under build/e0. rtl/, tb/ and the D1 patches stay as released, so A0
# to D1 keep the RTL and the bench that signed them off.

E0_SOURCE := $(BUILD)/e0
E0_RTL    := $(patsubst rtl/%,$(E0_SOURCE)/rtl/%,$(wildcard rtl/*.sv))
E0_TB     := $(patsubst tb/%,$(E0_SOURCE)/tb/%,$(wildcard tb/*.sv tb/models/*.sv))

$(E0_SOURCE)/rtl.stamp: FORCE
	@python3 flow/common/stamp.py $@ $(wildcard rtl/*.sv) eco/c1/rtl.patch eco/d1/rtl.patch eco/e0/rtl.patch

$(E0_RTL) &: $(E0_SOURCE)/rtl.stamp $(D1_RTL)
	@rm -rf $(E0_SOURCE)/rtl
	@mkdir -p $(E0_SOURCE)
	@cp -r $(D1_SOURCE)/rtl $(E0_SOURCE)/rtl
	@patch --quiet --no-backup-if-mismatch -d $(E0_SOURCE) -p1 < eco/e0/rtl.patch

$(E0_SOURCE)/tb.stamp: FORCE
	@python3 flow/common/stamp.py $@ $(wildcard tb/*.sv tb/models/*.sv) eco/d1/tb.patch eco/e0/tb.patch

$(E0_TB) &: $(E0_SOURCE)/tb.stamp $(D1_TB)
	@rm -rf $(E0_SOURCE)/tb
	@mkdir -p $(E0_SOURCE)
	@cp -r $(D1_SOURCE)/tb $(E0_SOURCE)/tb
	@patch --quiet --no-backup-if-mismatch -d $(E0_SOURCE) -p1 < eco/e0/tb.patch

e0-source: d1-source $(E0_RTL) $(E0_TB)
.PHONY: e0-source
