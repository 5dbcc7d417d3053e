# ============================================================================
# pipe.mk
# Layout flow of the telemetry_pipe partition
# ============================================================================

PIPE     := telemetry_pipe
PIPE_DIR := $(BUILD)/$(PIPE)

$(eval $(call synthesis_rules,$(PIPE),designs/$(PIPE).json,constraints/$(PIPE)_func.sdc,stack_extractor hop_reducer metric_bank pipe_config))
