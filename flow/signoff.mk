SIGNOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIGNOFF_OUT = $(SIGNOFF_ROOT)/build/signoff
VIEWS_OUT = $(SIGNOFF_ROOT)/build/views

# options of every sign-off run: make signoff SIGNOFF_FLAGS=--release makes
# each level's run of both revisions the release run, each in its own
# folder, so that the release needs no second pass over the same results
# (a release run of the head took 280 s against 215 s for its plain run)
SIGNOFF_FLAGS ?=

# every level of both revisions to GDS, then the sign-off command at each
# level and the own checks
# The two partitions are built side by side (eleven and four threads), the
# top on twelve, and their sign-off runs overlap the top's build, which needs
# only their views.
# The top's run comes after them, because its levels check reads their
# reports. The two tops' runs go one after the other: side by side, with
# about 20 GB each, the kernel ended the base top's run for memory in the
# clean-checkout run of 485e922. The views, which read the builds only, are
# written beside the base top's run, and the base's own checks, which read
# its reports, beside the ECO top's run (about 10 GB next to 20 GB); in the
# clean-checkout run of 00530c1 the three tasks took 18 and 13 minutes after
# the two tops' runs. Their output is kept in a log each and printed when
# they end. A failing level does not stop the others, and the target fails
# at the end if any build, run or check failed.
.PHONY: signoff signoff-levels signoff-level signoff-eco-level views
signoff:
	@mkdir -p $(SIGNOFF_OUT) $(ECO_SIGNOFF_OUT)
	@status=0; \
	$(MAKE) tile-fix & tile=$$!; \
	$(MAKE) head-views || status=1; \
	wait $$tile || status=1; \
	test $$status = 0 || { echo "signoff: a partition did not build"; exit 1; }; \
	$(MAKE) top-views & top=$$!; \
	$(MAKE) signoff-level LEVEL=mud_tile || status=1; \
	$(MAKE) signoff-level LEVEL=mud_head || status=1; \
	$(MAKE) eco-tile eco-head || status=1; \
	$(MAKE) signoff-eco-level LEVEL=mud_tile || status=1; \
	$(MAKE) signoff-eco-level LEVEL=mud_head || status=1; \
	wait $$top || { echo "signoff: the top did not build"; exit 1; }; \
	$(MAKE) eco-top || status=1; \
	$(MAKE) views > $(SIGNOFF_OUT)/views.log 2>&1 & views=$$!; \
	$(MAKE) signoff-level LEVEL=mud_top || status=1; \
	$(MAKE) check-signoff > $(SIGNOFF_OUT)/check-signoff.log 2>&1 & checks=$$!; \
	$(MAKE) signoff-eco-level LEVEL=mud_top || status=1; \
	wait $$checks || status=1; \
	cat $(SIGNOFF_OUT)/check-signoff.log; \
	$(MAKE) check-signoff-eco || status=1; \
	wait $$views || status=1; \
	cat $(SIGNOFF_OUT)/views.log; \
	exit $$status

# the sign-off command at every level on results that exist, then the own checks
signoff-levels:
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	for level in mud_tile mud_head mud_top; do \
	  $(MAKE) signoff-level LEVEL=$$level || status=1; \
	done; \
	$(MAKE) check-signoff || status=1; \
	exit $$status

signoff-level:
	@test -n "$(LEVEL)" || { echo "signoff-level needs LEVEL"; exit 1; }
	signoff run signoff/$(LEVEL).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(LEVEL)

# the ECO revision's runs read its own results, with the base's routed
# databases as the start of their frozen check
ECO_SIGNOFF_OUT = $(SIGNOFF_ROOT)/build/signoff-eco
ECO_SIGNOFF_DEFS_mud_tile = -D variant=eco -D synth=build/eco/synth/mud_tile/results/asap7/mud_tile/base \
  -D routed=build/eco/backend/mud_tile/results/asap7/mud_tile/base
ECO_SIGNOFF_DEFS_mud_head = -D variant=eco -D synth=build/eco/synth/mud_head/results/asap7/mud_head/base \
  -D routed=build/eco/backend/mud_head/results/asap7/mud_head/base
ECO_SIGNOFF_DEFS_mud_top = -D variant=eco -D synth=build/eco/backend/mud_top/results/asap7/mud_top/base \
  -D routed=build/eco/backend/mud_top/results/asap7/mud_top/base \
  -D tile=build/eco/backend/mud_tile -D head=build/eco/backend/mud_head -D reports=build/signoff-eco
signoff-eco-level:
	@test -n "$(ECO_SIGNOFF_DEFS_$(LEVEL))" || { echo "signoff-eco-level needs LEVEL"; exit 1; }
	signoff run signoff/$(LEVEL).toml $(ECO_SIGNOFF_DEFS_$(LEVEL)) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT)/$(LEVEL)

# hand-off views of every level and revision in build/views/REVISION/LEVEL:
# GDS, LEF, Liberty by corner, netlist, SPEF and a stand-alone SDC for each
# mode, each SDC checked against the committed one
# The views are taken from the finished builds of make signoff and make eco,
# and nothing is built here, so that the signed-off results are never
# rebuilt under their views. A missing file fails the target before anything
# is written. VIEWS_REVISIONS=base delivers the base revision alone.
VIEWS_REVISIONS ?= base eco
views:
	python3 $(SIGNOFF_ROOT)/scripts/views/hand_off.py --revisions $(VIEWS_REVISIONS) --out $(VIEWS_OUT) \
	  --work $(VIEWS_OUT)/work
