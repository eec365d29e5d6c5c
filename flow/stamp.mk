# Content stamps: a stage depends on the stamp of its source files, which
# scripts/stamp.py writes again only when their content changes. A checkout
# laid anew beside an existing build/ therefore restarts no stage.
ifndef STAMP_DIR
STAMP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
STAMP_DIR = $(STAMP_ROOT)/build/stamps
STAMP = python3 $(STAMP_ROOT)/scripts/stamp.py

.PHONY: FORCE
FORCE:

# $(1) stamp name, $(2) source files
define content_stamp
$(STAMP_DIR)/$(1).sha: FORCE
	@$(STAMP) $$@ $(2)
endef
endif
