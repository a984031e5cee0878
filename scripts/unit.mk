# ============================================================================
# unit.mk
# Unit testbench of the sample buffer
# ============================================================================

UNIT            ?= $(dir $(FLOW))unit
SIM_RUN         ?= tools/simulate.sh
SMP_BENCH       := tests/unit/smp_buffer_tb.sv
SMP_RTL         := rtl/demod_pkg.sv rtl/clock_gate.sv rtl/mbist_collar.sv rtl/sram_512x64.sv \
                   rtl/smp_buffer.sv
SMP_MUTANT_SED  ?= tests/cases/mutant_smp_buffer_60.sed
SMP_MUTANT      := $(UNIT)/smp_buffer_60

.PHONY: unit-tests unit-tests-case

# ----------------------------------------------------------------------------
# Sample buffer on the RTL
# ----------------------------------------------------------------------------
unit-tests: $(SMP_RTL) $(SMP_BENCH)
	$(SIM_RUN) $(UNIT)/smp_buffer/rtl.log smp_buffer_tb $(SMP_RTL) $(SMP_BENCH)
	grep -x 'UNIT PASS' $(UNIT)/smp_buffer/rtl.log

# ----------------------------------------------------------------------------
# Held flag left out of reset
# ----------------------------------------------------------------------------
# The mutant writes the held word to address 0 in the first clock of reset.
# The bench must fail on its read-back of address 0 after that reset. A script
# that changes nothing fails, so that a moved line is never taken for a kill.
unit-tests-case: $(SMP_RTL) $(SMP_BENCH) $(SMP_MUTANT_SED)
	rm -rf $(SMP_MUTANT)
	mkdir -p $(SMP_MUTANT)
	cp -r rtl $(SMP_MUTANT)/rtl
	sed -f $(SMP_MUTANT_SED) rtl/smp_buffer.sv > $(SMP_MUTANT)/rtl/smp_buffer.sv
	if cmp -s rtl/smp_buffer.sv $(SMP_MUTANT)/rtl/smp_buffer.sv; then \
	    echo "$(notdir $(SMP_MUTANT_SED)) changes nothing in rtl/smp_buffer.sv"; exit 1; fi
	diff rtl/smp_buffer.sv $(SMP_MUTANT)/rtl/smp_buffer.sv > $(SMP_MUTANT)/mutant.diff || true
	if $(SIM_RUN) $(SMP_MUTANT)/sim.log smp_buffer_tb $(addprefix $(SMP_MUTANT)/,$(SMP_RTL)) \
	    $(SMP_BENCH); then \
	    echo "sample buffer bench passed the held flag left out of reset"; exit 1; \
	elif grep '^ERROR edge [0-9]*: address 0 reads .* after a reset with a word held' \
	    $(SMP_MUTANT)/sim.log; then \
	    echo "sample buffer bench failed the held flag left out of reset, as it must"; \
	else \
	    echo "sample buffer bench failed, but not on address 0 after the reset: see $(SMP_MUTANT)/sim.log"; \
	    exit 1; \
	fi
