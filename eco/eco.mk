ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_TREE := $(ECO_ROOT)/build/eco/tree
ECO_PATCHES = $(sort $(wildcard $(ECO_ROOT)/eco/*.patch))
ECO_SOURCES := rtl tb model tests designs

.PHONY: eco-tree eco-designs

# The tree is rebuilt from scratch every time, so its content follows only
# the checkout and the patches. patch runs without fuzz and stops at the
# first hunk that does not apply.
eco-tree:
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cd $(ECO_ROOT) && cp -R $(ECO_SOURCES) $(ECO_TREE)/
	find $(ECO_TREE) -name __pycache__ -prune -exec rm -rf {} +
	@set -e; for patch in $(ECO_PATCHES); do \
	  echo "applying $$(basename $$patch)"; \
	  patch -d $(ECO_TREE) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -i $$patch; \
	done
	python3 $(ECO_ROOT)/eco/design_json.py --check

# sign-off design descriptions of the ECO revision, from the base ones
eco-designs:
	python3 $(ECO_ROOT)/eco/design_json.py

.PHONY: eco-cases eco-model-test

# the ECO cases in tests/cases, from the patched generator
eco-cases: eco-tree
	cd $(ECO_TREE) && python3 model/gen_cases.py --output $(ECO_ROOT)/tests/cases

eco-model-test: eco-tree
	cd $(ECO_TREE) && python3 model/test_model.py
	cd $(ECO_TREE) && python3 model/gen_cases.py --output $(ECO_ROOT)/tests/cases --check
