SIGNOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIGNOFF_OUT = $(SIGNOFF_ROOT)/build/signoff
VIEWS_OUT = $(SIGNOFF_ROOT)/build/views

# every level to GDS, then the sign-off command at each level and the own checks
# The partitions' runs come first, because the top's levels check reads their
# reports. A failing level does not stop the others, and the target fails at
# the end if any run or check failed.
.PHONY: signoff signoff-levels views
signoff:
	$(MAKE) tile-final head-final
	$(MAKE) tile-views head-views
	$(MAKE) top-final top-views
	$(MAKE) signoff-levels

signoff-levels:
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	for level in mud_tile mud_head mud_top; do \
	  signoff run signoff/$$level.toml --out $(SIGNOFF_OUT)/$$level || status=1; \
	done; \
	$(MAKE) check-signoff || status=1; \
	exit $$status

# hand-off views of every level: GDS, LEF, Liberty, netlist, SPEF, SDC
# ASAP7 has one set of RC rules, so one SPEF serves every corner.
views:
	$(MAKE) tile-views head-views top-views
	@for level in mud_tile mud_head mud_top; do \
	  work=$(SIGNOFF_ROOT)/build/backend/$$level; \
	  results=$$work/results/asap7/$$level/base; \
	  mkdir -p $(VIEWS_OUT)/$$level || exit 1; \
	  for file in $$results/6_final.gds $$results/6_final.v $$results/6_final.sdc $$results/6_final.spef \
	    $$work/views/$$level.lef $$work/views/$${level}_slow.lib $$work/views/$${level}_typ.lib \
	    $$work/views/$${level}_fast.lib; do \
	    test -f $$file || { echo "missing view $$file"; exit 1; }; \
	    cp $$file $(VIEWS_OUT)/$$level/ || exit 1; \
	  done; \
	done
	@echo "views in $(VIEWS_OUT)"
