murphi_dir := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
murphi_root := $(patsubst %/,%,$(dir $(abspath $(murphi_dir))))
murphi_build := $(murphi_root)/build/murphi
murphi_cases := $(murphi_root)/tests/cases/murphi

RUMUR ?= rumur
MURPHI_CC ?= cc
MURPHI_CFLAGS := -std=c11 -O2 -mcx16
MURPHI_THREADS ?= 2
MURPHI_SECONDS := 300

# slot pipeline at a second depth, with bank 1 half used as at 96
murphi_depths := 7 6

murphi_faults := slot_pipeline_no_bypass ring_crossing_no_seen_low
slot_pipeline_no_bypass.expect := second word accepted for one release time
ring_crossing_no_seen_low.expect := request withdrawn during its access

.PHONY: model model-faults murphi-tool

murphi-tool:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }

# build and run one verifier: source, name, threads
define murphi_verifier
	$(RUMUR) --threads $(3) --output $(murphi_build)/$(2).c $(1) >$(murphi_build)/$(2).rumur.log
	$(MURPHI_CC) $(MURPHI_CFLAGS) -o $(murphi_build)/$(2) $(murphi_build)/$(2).c -lpthread
	status=0; start=$$(date +%s); \
	timeout $(MURPHI_SECONDS) $(murphi_build)/$(2) >$(murphi_build)/$(2).log 2>&1 || status=$$?; \
	echo "$$(( $$(date +%s) - start )) s" >$(murphi_build)/$(2).time; \
	echo $$status >$(murphi_build)/$(2).status
endef

model: murphi-tool
	@mkdir -p $(murphi_build)
	@set -e; for depth in $(murphi_depths); do \
	  sed "s/^  DEPTH: 7;/  DEPTH: $$depth;/" $(murphi_dir)/slot_pipeline.m >$(murphi_build)/slot_pipeline_$$depth.m; \
	done
	@set -e; \
	$(foreach depth,$(murphi_depths),$(call murphi_verifier,$(murphi_build)/slot_pipeline_$(depth).m,slot_pipeline_$(depth),$(MURPHI_THREADS));) \
	$(call murphi_verifier,$(murphi_dir)/ring_crossing.m,ring_crossing,$(MURPHI_THREADS))
	@failed=0; \
	for name in $(foreach depth,$(murphi_depths),slot_pipeline_$(depth)) ring_crossing; do \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(murphi_build)/$$name.log | tail -1); \
	  if [ "$$(cat $(murphi_build)/$$name.status)" = 0 ] && grep -q "No error found" $(murphi_build)/$$name.log; then \
	    echo "model: $$name passed, $$states, $$(cat $(murphi_build)/$$name.time)"; \
	  else \
	    echo "model: $$name FAILED (exit $$(cat $(murphi_build)/$$name.status)), see $(murphi_build)/$$name.log"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# each broken variant must give a counterexample with its own message
model-faults: murphi-tool
	@mkdir -p $(murphi_build)
	@set -e; \
	$(foreach fault,$(murphi_faults),$(call murphi_verifier,$(murphi_cases)/$(fault).m,$(fault),1);)
	@failed=0; \
	$(foreach fault,$(murphi_faults), \
	if [ "$$(cat $(murphi_build)/$(fault).status)" != 0 ] && grep -q "$($(fault).expect)" $(murphi_build)/$(fault).log; then \
	  echo "model-faults: $(fault) fails as expected: $($(fault).expect)"; \
	else \
	  echo "model-faults: $(fault) did not fail with \"$($(fault).expect)\", see $(murphi_build)/$(fault).log"; \
	  failed=1; \
	fi;) \
	exit $$failed
