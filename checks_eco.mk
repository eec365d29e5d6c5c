ECO_CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# sign-off output folders of the partitions, as make signoff writes them
ECO_RESERVE_INPUTS ?= $(or $(CHECKS_INPUTS),$(ECO_CHECKS_ROOT)/build/signoff)
ECO_RESERVE_OUT ?= $(ECO_CHECKS_ROOT)/build/checks/eco_reserve
ECO_RESERVE = openroad -no_splash -no_init -threads 4 -exit $(ECO_CHECKS_ROOT)/scripts/checks/eco_reserve.tcl

.PHONY: check-eco-reserve check-eco-reserve-bad doc-pins

# setup slack and free sites at the two ECO sites, on the signed-off head and tile
# A level passes only on its own PASS line, so a crash or a cut-off log fails.
check-eco-reserve:
	@mkdir -p $(ECO_RESERVE_OUT)
	@status=0; \
	for level in mud_head mud_tile; do \
	  log=$(ECO_RESERVE_OUT)/$$level.log; \
	  ECO_LEVEL=$$level ECO_INPUTS=$(ECO_RESERVE_INPUTS)/$$level ECO_OUT=$(ECO_RESERVE_OUT) $(ECO_RESERVE) > $$log 2>&1; \
	  code=$$?; \
	  grep '^eco_reserve' $$log; \
	  if [ $$code -ne 0 ] || ! grep -q "^eco_reserve $$level: PASS" $$log; then \
	    echo "eco_reserve $$level: did not pass (exit $$code, log $$log)"; status=1; \
	  fi; \
	done; exit $$status

# The same measurement on the ECO revision's sign-off folders, where the ECO
# logic stands in the two stages: there the plan's reserves (320 ps and
# 60 ps) no longer apply, and the stage must meet setup (0 ps), with the room
# bar as on the base.
ECO_RESERVE_ECO_INPUTS ?= $(ECO_CHECKS_ROOT)/build/signoff-eco
.PHONY: check-eco-reserve-used
check-eco-reserve-used:
	@mkdir -p $(ECO_RESERVE_OUT)/eco
	@status=0; \
	for level in mud_head mud_tile; do \
	  log=$(ECO_RESERVE_OUT)/eco/$$level.log; \
	  ECO_LEVEL=$$level ECO_INPUTS=$(ECO_RESERVE_ECO_INPUTS)/$$level ECO_OUT=$(ECO_RESERVE_OUT)/eco ECO_MIN_SLACK_PS=0 \
	    $(ECO_RESERVE) > $$log 2>&1; \
	  code=$$?; \
	  grep '^eco_reserve' $$log; \
	  if [ $$code -ne 0 ] || ! grep -q "^eco_reserve $$level: PASS" $$log; then \
	    echo "eco_reserve $$level (ECO revision): did not pass (exit $$code, log $$log)"; status=1; \
	  fi; \
	done; exit $$status

# the check must fail on a raised setup plan, a raised room plan and a missing SPEF
check-eco-reserve-bad:
	@rm -rf $(ECO_RESERVE_OUT)/bad
	@mkdir -p $(ECO_RESERVE_OUT)/bad/no_spef/timing/func
	@ln -s $(ECO_RESERVE_INPUTS)/mud_tile/layout $(ECO_RESERVE_OUT)/bad/no_spef/layout
	@ln -s $(ECO_RESERVE_INPUTS)/mud_tile/timing/func/SS $(ECO_RESERVE_OUT)/bad/no_spef/timing/func/SS
	@status=0; \
	run() { name=$$1; expect=$$2; shift 2; \
	  if env "$$@" $(ECO_RESERVE) > $(ECO_RESERVE_OUT)/bad/$$name.out 2>&1; then echo "$$name passed a bad input"; status=1; \
	  elif grep -Eq "$$expect" $(ECO_RESERVE_OUT)/bad/$$name.out; then echo "$$name failed its bad input, as it must"; \
	  else echo "$$name failed, but not on the planted fault (see $(ECO_RESERVE_OUT)/bad/$$name.out)"; status=1; fi; }; \
	run setup 'mud_head ECO 1 setup at SS .* against 600 ps +FAIL' \
	  ECO_LEVEL=mud_head ECO_INPUTS=$(ECO_RESERVE_INPUTS)/mud_head ECO_MIN_SLACK_PS=600; \
	run room 'mud_tile ECO 2 room within 20 um .* against 10000\.0 um2 .* +FAIL' \
	  ECO_LEVEL=mud_tile ECO_INPUTS=$(ECO_RESERVE_INPUTS)/mud_tile ECO_MIN_FREE_UM2=10000; \
	run missing 'mud_tile: missing input .*/no_spef/parasitics/SS\.spef +FAIL' \
	  ECO_LEVEL=mud_tile ECO_INPUTS=$(ECO_RESERVE_OUT)/bad/no_spef; \
	exit $$status

# pin order of every level, from the LEF views that tile-views, head-views and top-views write
doc-pins:
	@for level in mud_tile mud_head mud_top; do \
	  dir=$$level; test $$level = mud_tile && dir=mud_tile_fix; \
	  python3 $(ECO_CHECKS_ROOT)/scripts/pin_table.py $(ECO_CHECKS_ROOT)/build/backend/$$dir/views/$$level.lef \
	    $(ECO_CHECKS_ROOT)/doc/generated/$${level}_pins.rst || exit 1; \
	done
