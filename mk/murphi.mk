MURPHI_DIR := build/murphi
MURPHI_TIMEOUT := 300
RUMUR_FLAGS := --threads 2 --colour off
MURPHI_CFLAGS := -O2 -mcx16

# GENERATE AND COMPILE

$(MURPHI_DIR)/%.c: model/murphi/%.m
	@mkdir -p $(MURPHI_DIR)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MURPHI_DIR)/%.c: $(MURPHI_DIR)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MURPHI_DIR)/%: $(MURPHI_DIR)/%.c
	$(CC) $(MURPHI_CFLAGS) -o $@ $< -lpthread

# KNOWN BAD VARIANTS

$(MURPHI_DIR)/access_pipeline_early.m: model/murphi/access_pipeline.m
	@mkdir -p $(MURPHI_DIR)
	sed 's/^  EARLY_READ: false;/  EARLY_READ: true; /' $< > $@
	grep -q '^  EARLY_READ: true;' $@

$(MURPHI_DIR)/page_protocol_any_header.m: model/murphi/page_protocol.m
	@mkdir -p $(MURPHI_DIR)
	sed 's/^  MATCH_HEADER: true; /  MATCH_HEADER: false;/' $< > $@
	grep -q '^  MATCH_HEADER: false;' $@

# RUNS

# $(1) verifier, $(2) error it must report, or empty when it must pass
define murphi_run
	@start=$$(date +%s); \
	timeout $(MURPHI_TIMEOUT) $(MURPHI_DIR)/$(1) > $(MURPHI_DIR)/$(1).log 2>&1; status=$$?; \
	states=$$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' $(MURPHI_DIR)/$(1).log | tail -n 1); \
	echo "$(1): exit $$status, $${states:-no} states, $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 124 ]; then echo "$(1): timed out after $(MURPHI_TIMEOUT) s"; exit 1; fi; \
	if [ -z "$(2)" ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MURPHI_DIR)/$(1).log || [ "$${states:-0}" -eq 0 ]; then \
	    echo "$(1): failed, see $(MURPHI_DIR)/$(1).log"; exit 1; \
	  fi; \
	else \
	  if [ $$status -eq 0 ] || ! grep -qF '$(2)' $(MURPHI_DIR)/$(1).log; then \
	    echo "$(1): did not report '$(2)', see $(MURPHI_DIR)/$(1).log"; exit 1; \
	  fi; \
	fi
endef

model: $(MURPHI_DIR)/access_pipeline $(MURPHI_DIR)/page_protocol \
       $(MURPHI_DIR)/access_pipeline_early $(MURPHI_DIR)/page_protocol_any_header
	$(call murphi_run,access_pipeline,)
	$(call murphi_run,page_protocol,)
	$(call murphi_run,access_pipeline_early,access read a word other than the last one written)
	$(call murphi_run,page_protocol_any_header,load word taken under the wrong page number)

.PHONY: model
.PRECIOUS: $(MURPHI_DIR)/%.c $(MURPHI_DIR)/%.m
