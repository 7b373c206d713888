# ============================================================================
# model.mk : Murphi models of the lane link and RMW pipeline
# ============================================================================
# Kept out of the ci target, because the full set takes about four minutes.

MODEL_DIR     := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --deadlock-detection off --colour off

# Models that must pass, and variants that must reach their error
MODEL_PASS := link rmw rmw_no_w2 rmw_readout_gap
MODEL_FAIL := rmw_no_write_through rmw_shift_on_write

# Variant switches, as constant and value
SWITCH.rmw_no_w2            := USE_W2 false
SWITCH.rmw_readout_gap      := READOUT_GAP 3
SWITCH.rmw_no_write_through := WRITE_THROUGH false
SWITCH.rmw_shift_on_write   := SHIFT_ON_WRITE true

EXPECT.rmw_no_write_through := port B reads the row port A writes
EXPECT.rmw_shift_on_write   := written sum differs from reference

model: $(foreach name,$(MODEL_PASS) $(MODEL_FAIL),$(MODEL_DIR)/$(name).result)
	@cat $^

# ----------------------------------------------------------------------------
# Sources and verifiers
# ----------------------------------------------------------------------------
define model_rules
$(MODEL_DIR)/$(1).m: model/$(firstword $(subst _, ,$(1))).m model/model.mk
	@mkdir -p $$(@D)
	$(if $(SWITCH.$(1)),sed -e 's/^\(  $(word 1,$(SWITCH.$(1))) *:\) [^;]*;/\1 $(word 2,$(SWITCH.$(1)));/' $$< > $$@,cp $$< $$@)
	$(if $(SWITCH.$(1)),grep -q '^  $(word 1,$(SWITCH.$(1))) *: $(word 2,$(SWITCH.$(1)));' $$@)
endef
$(foreach name,$(MODEL_PASS) $(MODEL_FAIL),$(eval $(call model_rules,$(name))))

# Rumur comes from the Debian package of the same name.
$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	@command -v rumur > /dev/null || { echo "rumur not found (apt-get install rumur)" >&2; exit 1; }
	rumur --quiet $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# A verifier exits non-zero when it finds an error. A failing variant must
# stop on its own error message and no other.
$(foreach name,$(MODEL_PASS),$(MODEL_DIR)/$(name).result): $(MODEL_DIR)/%.result: $(MODEL_DIR)/%.verifier
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1 || \
	  { tail -40 $(MODEL_DIR)/$*.log; exit 1; }
	printf '%-22s pass     %s\n' $* "$$(grep 'rules fired in' $(MODEL_DIR)/$*.log | sed 's/^[[:space:]]*//')" > $@

$(foreach name,$(MODEL_FAIL),$(MODEL_DIR)/$(name).result): $(MODEL_DIR)/%.result: $(MODEL_DIR)/%.verifier
	if timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1; then \
	  echo "$* was expected to fail" >&2; exit 1; fi
	grep -A2 'error trace for the error' $(MODEL_DIR)/$*.log | grep -q '$(EXPECT.$*)' || \
	  { tail -40 $(MODEL_DIR)/$*.log; exit 1; }
	printf '%-22s fails    %s (%s)\n' $* '$(EXPECT.$*)' \
	  "$$(grep 'rules fired in' $(MODEL_DIR)/$*.log | sed 's/^[[:space:]]*//')" > $@
