CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHECKS_SCRIPTS = $(CHECKS_ROOT)/scripts/checks
CHECKS_BAD = $(CHECKS_ROOT)/build/checks/bad

# sign-off output folders of the three levels; build/checks/first-pass holds
# stand-ins made from the first back-end pass by check-first-pass-inputs
CHECKS_INPUTS ?= $(CHECKS_ROOT)/build/signoff
CHECKS_LEVELS = --tile $(CHECKS_INPUTS)/mud_tile --head $(CHECKS_INPUTS)/mud_head --top $(CHECKS_INPUTS)/mud_top

.PHONY: check-xstate check-loop check-slvt check-outline check-own check-own-bad
.PHONY: check-flat-timing check-scan-shift check-scan-inputs check-clock-tree check-ir-share check-utilization check-slvt-final
.PHONY: check-signoff check-first-pass-inputs check-signoff-eco

check-xstate:
	python3 $(CHECKS_SCRIPTS)/xstate.py

check-loop:
	python3 $(CHECKS_SCRIPTS)/loop.py

check-slvt:
	python3 $(CHECKS_SCRIPTS)/slvt.py

check-outline:
	python3 $(CHECKS_SCRIPTS)/outline.py

# every check runs and prints its figures before the verdict
check-own:
	@status=0; \
	for check in xstate loop slvt outline; do \
	  python3 $(CHECKS_SCRIPTS)/$$check.py || status=1; \
	done; exit $$status

# final results
check-flat-timing:
	python3 $(CHECKS_SCRIPTS)/flat_timing.py $(CHECKS_LEVELS)

check-scan-shift:
	python3 $(CHECKS_SCRIPTS)/scan_shift.py $(CHECKS_LEVELS)

# the premise of the functional mode's setup false path from the scan inputs
check-scan-inputs:
	python3 $(CHECKS_SCRIPTS)/scan_inputs.py $(CHECKS_LEVELS)

check-clock-tree:
	python3 $(CHECKS_SCRIPTS)/clock_tree.py $(CHECKS_LEVELS)

check-ir-share:
	python3 $(CHECKS_SCRIPTS)/ir_share.py $(CHECKS_LEVELS)

# The top's outline, channels and west strip are read from its signed-off
# layout: make signoff places the top in its back end only, so a clean build
# has no front-end placement of the top.
check-utilization:
	python3 $(CHECKS_SCRIPTS)/outline.py --final --top $(CHECKS_INPUTS)/mud_top/layout/final.odb \
	  --tile-final $(CHECKS_INPUTS)/mud_tile/layout/final.odb \
	  --head-final $(CHECKS_INPUTS)/mud_head/layout/final.odb

check-slvt-final:
	python3 $(CHECKS_SCRIPTS)/slvt.py --final --tile $(CHECKS_INPUTS)/mud_tile/layout/final.v \
	  --head $(CHECKS_INPUTS)/mud_head/layout/final.v --top $(CHECKS_INPUTS)/mud_top/layout/final.v

# every own check, on the final results of make signoff
# The checks write to folders of their own and run four at a time, each
# one's output printed whole when it ends (45 min one after another in the
# clean-checkout run of 60f8ab8). -k lets every check run to its verdict;
# make then fails if any failed.
SIGNOFF_CHECKS = check-flat-timing check-clock-tree check-scan-shift check-scan-inputs check-xstate check-loop \
  check-utilization check-slvt-final check-ir-share
check-signoff:
	@$(MAKE) --no-print-directory -k -j4 --output-sync=target $(SIGNOFF_CHECKS)

# the same own checks on the ECO revision: its sign-off runs' folders, the
# patched RTL standing in for the base's files, and outputs of their own
ECO_CHECKS_INPUTS ?= $(CHECKS_ROOT)/build/signoff-eco
ECO_CHECKS_OUT = $(CHECKS_ROOT)/build/checks-eco
ECO_CHECKS_LEVELS = --tile $(ECO_CHECKS_INPUTS)/mud_tile --head $(ECO_CHECKS_INPUTS)/mud_head --top $(ECO_CHECKS_INPUTS)/mud_top
ECO_CHECKS_RTL = $(sort $(wildcard $(CHECKS_ROOT)/build/eco/tree/rtl/*/*.sv))
ECO_SIGNOFF_CHECKS = check-eco-flat-timing check-eco-clock-tree check-eco-scan-shift check-eco-scan-inputs check-eco-xstate \
  check-eco-loop check-eco-utilization check-eco-slvt-final check-eco-ir-share check-eco-flops \
  check-eco-top-frozen check-eco-reserve-used
.PHONY: $(ECO_SIGNOFF_CHECKS)

check-signoff-eco:
	@test -n "$(ECO_CHECKS_RTL)" || { echo "check-signoff-eco: no patched RTL in build/eco/tree (make eco-tree)"; exit 1; }
	@$(MAKE) --no-print-directory -k -j4 --output-sync=target $(ECO_SIGNOFF_CHECKS)

check-eco-flat-timing:
	python3 $(CHECKS_SCRIPTS)/flat_timing.py $(ECO_CHECKS_LEVELS) --out $(ECO_CHECKS_OUT)/flat_timing

check-eco-clock-tree:
	python3 $(CHECKS_SCRIPTS)/clock_tree.py $(ECO_CHECKS_LEVELS) --out $(ECO_CHECKS_OUT)/clock_tree

check-eco-scan-shift:
	python3 $(CHECKS_SCRIPTS)/scan_shift.py $(ECO_CHECKS_LEVELS) --out $(ECO_CHECKS_OUT)/scan_shift

check-eco-scan-inputs:
	python3 $(CHECKS_SCRIPTS)/scan_inputs.py $(ECO_CHECKS_LEVELS) --out $(ECO_CHECKS_OUT)/scan_inputs

check-eco-xstate:
	@test -n "$(ECO_CHECKS_RTL)" || { echo "check-eco-xstate: no patched RTL in build/eco/tree (make eco-tree)"; exit 1; }
	python3 $(CHECKS_SCRIPTS)/xstate.py --replace $(ECO_CHECKS_RTL) --out $(ECO_CHECKS_OUT)/xstate

check-eco-loop:
	@test -n "$(ECO_CHECKS_RTL)" || { echo "check-eco-loop: no patched RTL in build/eco/tree (make eco-tree)"; exit 1; }
	python3 $(CHECKS_SCRIPTS)/loop.py --replace $(ECO_CHECKS_RTL) --out $(ECO_CHECKS_OUT)/loop

check-eco-utilization:
	python3 $(CHECKS_SCRIPTS)/outline.py --final --top $(ECO_CHECKS_INPUTS)/mud_top/layout/final.odb \
	  --tile-final $(ECO_CHECKS_INPUTS)/mud_tile/layout/final.odb \
	  --head-final $(ECO_CHECKS_INPUTS)/mud_head/layout/final.odb

check-eco-slvt-final:
	python3 $(CHECKS_SCRIPTS)/slvt.py --final --tile $(ECO_CHECKS_INPUTS)/mud_tile/layout/final.v \
	  --head $(ECO_CHECKS_INPUTS)/mud_head/layout/final.v --top $(ECO_CHECKS_INPUTS)/mud_top/layout/final.v

check-eco-ir-share:
	python3 $(CHECKS_SCRIPTS)/ir_share.py $(ECO_CHECKS_LEVELS)

check-first-pass-inputs:
	python3 $(CHECKS_ROOT)/tests/checks/first_pass_inputs.py

# each check must fail on its generated bad input, with the fault's own message
check-own-bad:
	python3 $(CHECKS_ROOT)/tests/checks/make_bad_inputs.py --inputs $(CHECKS_INPUTS)
	@status=0; \
	run() { name=$$1; expect=$$2; shift 2; \
	  if "$$@" > $(CHECKS_BAD)/$$name.out 2>&1; then echo "$$name passed a bad input"; status=1; \
	  elif grep -Eq "$$expect" $(CHECKS_BAD)/$$name.out; then echo "$$name failed its bad input, as it must"; \
	  else echo "$$name failed, but not on the planted fault (see $(CHECKS_BAD)/$$name.out)"; status=1; fi; }; \
	run xstate 'reg_ack .*FAIL' python3 $(CHECKS_SCRIPTS)/xstate.py --replace $(CHECKS_BAD)/mud_reg_port.sv --out $(CHECKS_BAD)/xstate; \
	run loop 'longest spacing 20 .*FAIL' python3 $(CHECKS_SCRIPTS)/loop.py --replace $(CHECKS_BAD)/mud_re_sequencer.sv --out $(CHECKS_BAD)/loop; \
	run slvt 'mud_tile: 40.0% .*FAIL' python3 $(CHECKS_SCRIPTS)/slvt.py --tile $(CHECKS_BAD)/slvt_heavy.v; \
	run outline 'u_head to .*: 21.880 um .*FAIL' python3 $(CHECKS_SCRIPTS)/outline.py --top $(CHECKS_BAD)/outline_top.odb; \
	run utilization 'mud_tile utilization placed: 5[0-9]\.[0-9]% .*FAIL' python3 $(CHECKS_SCRIPTS)/outline.py \
	  --tile $(CHECKS_ROOT)/build/mud_head/results/asap7/mud_head/base/3_place.odb; \
	run utilization-final 'mud_tile utilization final: .* FAIL' python3 $(CHECKS_SCRIPTS)/outline.py --final \
	  --tile-final $(CHECKS_INPUTS)/mud_head/layout/final.odb --head-final $(CHECKS_INPUTS)/mud_head/layout/final.odb; \
	run ir-share 'mud_top VSS: 2.700% .*FAIL' python3 $(CHECKS_SCRIPTS)/ir_share.py \
	  --tile $(CHECKS_BAD)/ir/mud_tile --head $(CHECKS_BAD)/ir/mud_head --top $(CHECKS_BAD)/ir/mud_top; \
	run ir-missing 'mud_head VSS: no drop figure .*FAIL' python3 $(CHECKS_SCRIPTS)/ir_share.py \
	  --tile $(CHECKS_BAD)/ir/mud_tile --head $(CHECKS_BAD)/ir/mud_head_no_vss --top $(CHECKS_BAD)/ir/mud_top_within; \
	run scan-shift 'mud_tile chain [0-3]: the pattern does not come out' python3 $(CHECKS_SCRIPTS)/scan_shift.py \
	  --levels mud_tile --netlist mud_tile=$(CHECKS_BAD)/scan_broken.v --out $(CHECKS_BAD)/scan_shift; \
	run clock-tree 'mud_head func typical clk slew: .*FAIL' \
	  python3 $(CHECKS_SCRIPTS)/clock_tree.py --levels mud_head --modes func --corners typical \
	  --head $(CHECKS_BAD)/clock_tree/mud_head --out $(CHECKS_BAD)/clock_tree; \
	run flat-timing 'func slow setup: WNS -.*FAIL' python3 $(CHECKS_SCRIPTS)/flat_timing.py $(CHECKS_LEVELS) \
	  --modes func --sdc func=$(CHECKS_BAD)/mud_top_func_600ps.sdc --out $(CHECKS_BAD)/flat_timing; \
	if grep -Eq 'func slow core reset setup: .*FAIL' $(CHECKS_BAD)/flat-timing.out; then \
	  echo "flat-timing's core reset margin failed its bad input, as it must"; \
	else echo "flat-timing's core reset margin did not fail at 600 ps (see $(CHECKS_BAD)/flat-timing.out)"; status=1; fi; \
	run scan-inputs 'SE is not at 0 under case analysis: [1-9][0-9]* .*FAIL' python3 $(CHECKS_SCRIPTS)/scan_inputs.py \
	  $(CHECKS_LEVELS) --sdc $(CHECKS_ROOT)/constraints/mud_top_shift.sdc --out $(CHECKS_BAD)/scan_inputs; \
	run flat-missing 'missing .*absent.*FAIL' python3 $(CHECKS_SCRIPTS)/flat_timing.py \
	  --tile $(CHECKS_BAD)/absent --head $(CHECKS_INPUTS)/mud_head --top $(CHECKS_INPUTS)/mud_top --out $(CHECKS_BAD)/flat_missing; \
	exit $$status
