# ============================================================================
# Makefile
# Synthesis, layout and checks of every level
# ============================================================================

BUILD := build
FORCE:
.PHONY: FORCE

include flow/common/asap7.mk
include tools/tools.mk
include flow/pipe/pipe.mk
-include flow/top/top.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: ci-pipe
.PHONY: ci
