# MODEL CHECKING

RUMUR ?= rumur
MODEL_DIR := build/model
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300

# Each run is a model, optionally with one constant changed. A run with an
# expected error must stop on exactly that error, so that every check is seen
# to fail once.
MODEL_RUNS := \
  tile_protocol \
  tile_protocol.no_cancel \
  slice_pipeline \
  slice_pipeline.no_drain \
  slice_pipeline.no_reserve \
  slice_pipeline.no_forward \
  slice_pipeline.short_wait

tile_protocol.no_cancel_SET := CANCEL_ON_LINK_DOWN false
tile_protocol.no_cancel_EXPECT := response beat that the slice does not expect|request credit returned beyond the grant
slice_pipeline.no_drain_SET := DRAIN_BEFORE_MISS false
slice_pipeline.no_drain_EXPECT := write to a slot that is not resident
slice_pipeline.no_reserve_SET := SPILL_RESERVE false
slice_pipeline.no_reserve_EXPECT := spill full at P3
slice_pipeline.no_forward_SET := P3_FORWARD false
slice_pipeline.no_forward_EXPECT := bank state differs from the quads in order
slice_pipeline.short_wait_SET := WAIT_LIMIT 5
slice_pipeline.short_wait_EXPECT := quad held in P0 beyond the limit

MODEL_RESULTS := $(addprefix $(MODEL_DIR)/,$(addsuffix .result,$(MODEL_RUNS)))

.PHONY: model model-tool
model: $(MODEL_RESULTS)
	@cat $(MODEL_RESULTS)

model-tool:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: $(RUMUR) not found; install the Debian package rumur" >&2; exit 1; }

$(foreach run,$(MODEL_RUNS),$(eval $(MODEL_DIR)/$(run).result: murphi/$(firstword $(subst ., ,$(run))).m))

$(MODEL_DIR)/%.result: murphi/model.mk | model-tool
	@mkdir -p $(MODEL_DIR)
	@rm -f $@
	@source=murphi/$(firstword $(subst ., ,$*)).m; \
	set -- $($*_SET); \
	if [ $$# -eq 2 ]; then \
	  sed -E "s/^( *$$1: )[^;]*;/\1$$2;/" $$source > $(MODEL_DIR)/$*.m; \
	  grep -Eq "^ *$$1: $$2;" $(MODEL_DIR)/$*.m || { echo "model $*: constant $$1 not found" >&2; exit 1; }; \
	else \
	  cp $$source $(MODEL_DIR)/$*.m; \
	fi
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$*.c $(MODEL_DIR)/$*.m
	cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$*.bin $(MODEL_DIR)/$*.c -lpthread
	@status=0; \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$*.bin > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	explored=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(MODEL_DIR)/$*.log | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: stopped at the $(MODEL_TIME_LIMIT) s limit" >&2; exit 1; \
	elif [ -z "$($*_EXPECT)" ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$*.log; then \
	    grep -A2 'error trace for' $(MODEL_DIR)/$*.log >&2; \
	    echo "model $*: failed (exit $$status), see $(MODEL_DIR)/$*.log" >&2; exit 1; \
	  fi; \
	  echo "model $*: no error, $$explored" > $@; \
	else \
	  found=$$(grep -A2 'error trace for' $(MODEL_DIR)/$*.log | sed -n '3s/^[[:space:]]*//p'); \
	  if [ $$status -ne 1 ] || ! echo "$$found" | grep -Eq '$($*_EXPECT)'; then \
	    echo "model $*: expected an error matching '$($*_EXPECT)', got exit $$status and '$$found'" >&2; exit 1; \
	  fi; \
	  echo "model $*: found as expected ($$found), $$explored" > $@; \
	fi
