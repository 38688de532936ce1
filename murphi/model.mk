model_dir := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
model_root := $(patsubst %/,%,$(dir $(abspath $(model_dir))))
model_build := $(model_root)/build/murphi
model_cases := $(model_root)/tests/cases/murphi

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_THREADS ?= 2
MODEL_SECONDS := 300

# slot pipeline at a second depth, with bank 1 half used as at 96
model_depths := 7 6

model_faults := slot_pipeline_no_bypass ring_crossing_no_seen_low
slot_pipeline_no_bypass.expect := second word accepted for one release time
ring_crossing_no_seen_low.expect := request withdrawn during its access

.PHONY: model model-faults model-tool

model-tool:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }

# build and run one verifier: source, name, threads
define model_verifier
	$(RUMUR) --threads $(3) --output $(model_build)/$(2).c $(1) >$(model_build)/$(2).rumur.log
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(model_build)/$(2) $(model_build)/$(2).c -lpthread
	status=0; start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $(model_build)/$(2) >$(model_build)/$(2).log 2>&1 || status=$$?; \
	echo "$$(( $$(date +%s) - start )) s" >$(model_build)/$(2).time; \
	echo $$status >$(model_build)/$(2).status
endef

model: model-tool
	@mkdir -p $(model_build)
	@set -e; for depth in $(model_depths); do \
	  sed "s/^  DEPTH: 7;/  DEPTH: $$depth;/" $(model_dir)/slot_pipeline.m >$(model_build)/slot_pipeline_$$depth.m; \
	done
	@set -e; \
	$(foreach depth,$(model_depths),$(call model_verifier,$(model_build)/slot_pipeline_$(depth).m,slot_pipeline_$(depth),$(MODEL_THREADS));) \
	$(call model_verifier,$(model_dir)/ring_crossing.m,ring_crossing,$(MODEL_THREADS))
	@failed=0; \
	for name in $(foreach depth,$(model_depths),slot_pipeline_$(depth)) ring_crossing; do \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(model_build)/$$name.log | tail -1); \
	  if [ "$$(cat $(model_build)/$$name.status)" = 0 ] && grep -q "No error found" $(model_build)/$$name.log; then \
	    echo "model: $$name passed, $$states, $$(cat $(model_build)/$$name.time)"; \
	  else \
	    echo "model: $$name FAILED (exit $$(cat $(model_build)/$$name.status)), see $(model_build)/$$name.log"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# each broken variant must give a counterexample with its own message
model-faults: model-tool
	@mkdir -p $(model_build)
	@set -e; \
	$(foreach fault,$(model_faults),$(call model_verifier,$(model_cases)/$(fault).m,$(fault),1);)
	@failed=0; \
	$(foreach fault,$(model_faults), \
	if [ "$$(cat $(model_build)/$(fault).status)" != 0 ] && grep -q "$($(fault).expect)" $(model_build)/$(fault).log; then \
	  echo "model-faults: $(fault) fails as expected: $($(fault).expect)"; \
	else \
	  echo "model-faults: $(fault) did not fail with \"$($(fault).expect)\", see $(model_build)/$(fault).log"; \
	  failed=1; \
	fi;) \
	exit $$failed
