# Pelister-MUD build: placed databases of every level, benches and checks
SHELL := /bin/bash
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_HOME ?= /opt/orfs/flow
export PYTHON_EXE ?= /opt/eda/bin/python
LEVELS := mud_tile mud_head mud_top
CHECKS ?= lock,design,bench
SO := build/signoff-runs

.PHONY: all place bench early ci cases model-test
all: place

include flow/partitions.mk
include flow/top.mk
include checks.mk
include checks_eco.mk
include eco/eco.mk
include flow/eco.mk
include flow/backend.mk
include flow/signoff.mk
include flow/views.mk

# the top is placed against the placed partitions' abstracts
place:
	$(MAKE) tile-place
	$(MAKE) head-place
	$(MAKE) tile-abstract head-abstract
	$(MAKE) top-place

# sign-off groups that need only the sources, one output folder a level
bench:
	@mkdir -p $(SO)
	@status=0; for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only $(CHECKS) --out $(SO)/$$level-$(subst $(comma),-,$(CHECKS)) || status=1; \
	done; exit $$status

comma := ,

# constraints and taps before routing, on the placed partitions and the top
early:
	@mkdir -p $(SO)
	signoff run signoff/mud_tile.toml --early $(tile_RESULTS)/3_6_place_repair_timing.odb --out $(SO)/mud_tile-early
	signoff run signoff/mud_head.toml --early $(head_RESULTS)/3_6_place_repair_timing.odb --out $(SO)/mud_head-early
	signoff run signoff/mud_top.toml --early $(TOP_RESULTS)/3_6_place_repair_timing.odb --out $(SO)/mud_top-early

# reference model and its cases
model-test:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

cases:
	python3 model/gen_cases.py

ci:
	bash scripts/ci.sh
