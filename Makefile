# ============================================================================
# Makefile : build, test and sign-off targets of ROOIBOS-DFU
# ============================================================================

SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CORES ?= 8

.PHONY: all model bench function early-slice early-top early ci signoff clean

all: ci

include flow/flow.mk
include checks/checks.mk

# ----------------------------------------------------------------------------
# Protocol models, outside CI
# ----------------------------------------------------------------------------

model:
	$(MAKE) -C model

# ----------------------------------------------------------------------------
# Bench alone, outside signoff
# ----------------------------------------------------------------------------

bench:
	tb/run.sh

# ----------------------------------------------------------------------------
# Function checks of signoff
# ----------------------------------------------------------------------------

FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

function:
	signoff run signoff/dfu_top.toml -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out build/ci/dfu_top_function

# ----------------------------------------------------------------------------
# Constraints and taps before routing
# ----------------------------------------------------------------------------

early-slice: build/dfu_slice/3_1_global_place.odb
	signoff run signoff/dfu_slice.toml -j $(SIGNOFF_CORES) --early $< --out build/ci/dfu_slice_early

early-top: build/dfu_top/1_synth.v build/dfu_slice/dfu_slice_floorplan.lef
	signoff run signoff/dfu_top.toml -j $(SIGNOFF_CORES) --early build/dfu_top/1_synth.v \
	  -D slice_lef=build/dfu_slice/dfu_slice_floorplan.lef --out build/ci/dfu_top_early

early: early-slice early-top

# ----------------------------------------------------------------------------
# Sign-off of both levels
# ----------------------------------------------------------------------------

# The slice is judged first, because the top's levels check reads its run.
# The runs go one after another: a dirty top's run alone took over 30 GB.
signoff: layout
	@failed=""; \
	signoff run signoff/dfu_slice.toml -j $(SIGNOFF_CORES) || failed="$$failed dfu_slice"; \
	signoff run signoff/dfu_top.toml -j $(SIGNOFF_CORES) || failed="$$failed dfu_top"; \
	$(MAKE) --no-print-directory checks || failed="$$failed checks"; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: function bench ci-flow early

clean:
	rm -rf build/ci build/tb build/model
