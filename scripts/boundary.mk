# ============================================================================
# boundary.mk
# BSDL description and the gate-level boundary-scan runs
# ============================================================================

CHECKS        ?= build/checks
CHECK_STAGE   ?= final
CHECK_NETLIST ?= $(FLOW)/$(CHECK_STAGE)/$(TOP).v
RESET_BENCH   ?= scripts/reset_known_tb.sv
SIM_RUN       ?= tools/simulate.sh
PYTHON        ?= python3

BSDL_DIR      := $(FLOW)/bsdl
BSDL          := $(BSDL_DIR)/$(TOP).bsd
BSDL_PARAMS   := $(BSDL_DIR)/$(TOP).extest.txt
BOUNDARY      := $(CHECKS)/boundary
BOUNDARY_LINE := '^(boundary|FIGURE)'

.PHONY: bsdl bsdl-params boundary-extest boundary-extest-case reset-known-tap-unused

checks: boundary-extest reset-known-tap-unused
checks-cases: boundary-extest-case

# ----------------------------------------------------------------------------
# BSDL description
# ----------------------------------------------------------------------------
# Written from the pin list and the pads of the chip top, then read back
# through the BSDL parser into the parameters of the EXTEST run.
bsdl: $(BSDL)

bsdl-params: $(BSDL_PARAMS)

$(BSDL): doc/boundary_scan.csv rtl/alnwick_demod.sv scripts/bsdl.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/bsdl.py write $@

$(BSDL_PARAMS): $(BSDL) scripts/bsdl.py
	$(PYTHON) scripts/bsdl.py params $< $@

# ----------------------------------------------------------------------------
# EXTEST on the netlist
# ----------------------------------------------------------------------------
# Length, cell order, opcodes and IDCODE come from the description, so a
# wrong description fails on the netlist.
boundary-extest: $(CHECK_NETLIST) $(BSDL_PARAMS) scripts/boundary_tb.sv
	status=0; \
	$(SIM_RUN) $(BOUNDARY)/$(CHECK_STAGE).log boundary_tb $(CHECK_NETLIST) scripts/boundary_tb.sv \
	    +params=$(BSDL_PARAMS) > /dev/null || status=$$?; \
	grep -E $(BOUNDARY_LINE) $(BOUNDARY)/$(CHECK_STAGE).log; \
	if [ $$status -ne 0 ]; then echo "boundary EXTEST run failed, see $(BOUNDARY)/$(CHECK_STAGE).log"; fi; \
	exit $$status

# A description with cells 22 and 23 swapped must fail on those two cells
# and on no other.
boundary-extest-case: $(CHECK_NETLIST) $(BSDL) scripts/boundary_tb.sv tests/cases/bsdl_cells_swapped.awk
	mkdir -p $(BOUNDARY)
	awk -f tests/cases/bsdl_cells_swapped.awk $(BSDL) > $(BOUNDARY)/cells_swapped.bsd
	if cmp -s $(BSDL) $(BOUNDARY)/cells_swapped.bsd; then \
	    echo "bsdl_cells_swapped.awk changes nothing in $(BSDL)"; exit 1; fi
	$(PYTHON) scripts/bsdl.py params $(BOUNDARY)/cells_swapped.bsd $(BOUNDARY)/cells_swapped.txt
	if $(SIM_RUN) $(BOUNDARY)/case.log boundary_tb $(CHECK_NETLIST) scripts/boundary_tb.sv \
	    +params=$(BOUNDARY)/cells_swapped.txt > /dev/null; then \
	    echo "boundary EXTEST run passed a description with cells 22 and 23 swapped"; exit 1; \
	elif grep -q '^boundary cell 22 .* FAIL$$' $(BOUNDARY)/case.log \
	    && grep -q '^boundary cell 23 .* FAIL$$' $(BOUNDARY)/case.log \
	    && [ $$(grep -c '^boundary cell [0-9]* .* FAIL$$' $(BOUNDARY)/case.log) -eq 2 ]; then \
	    grep '^boundary cell .* FAIL$$' $(BOUNDARY)/case.log; \
	    echo "boundary EXTEST run failed the description with cells 22 and 23 swapped, as it must"; \
	else \
	    echo "boundary EXTEST run failed, but not on cells 22 and 23 alone: see $(BOUNDARY)/case.log"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Power-up with the TAP unused
# ----------------------------------------------------------------------------
# The four-state reset check with trst_n high and tck low throughout. The
# outputs are expected to stay unknown, which is why trst_n must be held low
# from power-up. This run reports its outcome and never fails the build; it
# fails only when the simulation gives no outcome.
reset-known-tap-unused: $(CHECK_NETLIST) $(RESET_BENCH)
	$(SIM_RUN) $(CHECKS)/reset_known/tap_unused_$(CHECK_STAGE).log reset_known_tb \
	    $(CHECK_NETLIST) $(RESET_BENCH) +tap_unused > /dev/null || true
	grep '^reset with the TAP unused' $(CHECKS)/reset_known/tap_unused_$(CHECK_STAGE).log \
	    || { echo "the reset check with the TAP unused gave no outcome"; exit 1; }
	@echo "reset-known-tap-unused reports the outcome above and does not fail the build on it"
