# Engine bench at more contexts

ENGINE_CONTEXTS_DIR ?= $(BUILD_DIR)/engine_contexts

.PHONY: ctr_engine-contexts

# Every engine run on copies of the RTL at CONTEXTS = 2, 3 and 4, with the shadow and prefetch probes. The
# switch run at CONTEXTS = 2 must fail when told to expect prefetch reads.
ctr_engine-contexts:
	bash tests/engine_contexts.sh $(ENGINE_CONTEXTS_DIR)
