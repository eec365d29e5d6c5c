VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS_BAD = $(VIEWS_ROOT)/build/views/work/bad
VIEWS_SCRIPTS = $(VIEWS_ROOT)/scripts/views

# Own check of the written SDCs on bad inputs: the base tile's func SDC at SS with
# its first input delay dropped, and the committed SDC, which needs the
# sign-off SDC procedures. Each must fail, on its own fault.
.PHONY: check-views-sdc-bad
check-views-sdc-bad:
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)
	python3 $(VIEWS_SCRIPTS)/write_sdc.py --revision base --level mud_tile --mode func --corner slow \
	  --out $(VIEWS_BAD)/mud_tile_func_slow.sdc --work $(VIEWS_BAD)/work
	awk '/^set_input_delay/ && !dropped { dropped = 1; next } { print }' \
	  $(VIEWS_BAD)/mud_tile_func_slow.sdc > $(VIEWS_BAD)/dropped.sdc
	@status=0; \
	port=$$(grep -m1 '^set_input_delay' $(VIEWS_BAD)/mud_tile_func_slow.sdc | sed 's/.*get_ports {\([^}]*\)}.*/\1/'); \
	run() { name=$$1; sdc=$$2; expect=$$3; \
	  if python3 $(VIEWS_SCRIPTS)/check_sdc.py --revision base --level mud_tile --mode func --corner slow --sdc $$sdc \
	    --work $(VIEWS_BAD)/work > $(VIEWS_BAD)/$$name.out 2>&1; then \
	    echo "check_sdc $$name passed a bad input"; status=1; \
	  elif grep -qF -- "$$expect" $(VIEWS_BAD)/$$name.out; then \
	    echo "check_sdc $$name failed its bad input, as it must: $$(grep -F -m1 -- "$$expect" $(VIEWS_BAD)/$$name.out)"; \
	  else echo "check_sdc $$name failed, but not on the planted fault (see $(VIEWS_BAD)/$$name.out)"; status=1; fi; }; \
	run dropped $(VIEWS_BAD)/dropped.sdc "    $$port "; \
	run procedures $(VIEWS_ROOT)/constraints/mud_tile_func.sdc "needs the sign-off SDC procedures"; \
	exit $$status
