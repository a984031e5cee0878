# ============================================================================
# unit.mk
# Unit testbenches on the RTL
# ============================================================================

UNIT            ?= $(dir $(FLOW))unit
SIM_RUN         ?= tools/simulate.sh
SMP_BENCH       := tests/unit/smp_buffer_tb.sv
SMP_RTL         := rtl/demod_pkg.sv rtl/clock_gate.sv rtl/mbist_collar.sv rtl/sram_512x64.sv \
                   rtl/smp_buffer.sv
SMP_MUTANT_SED  ?= tests/cases/mutant_smp_buffer_60.sed
SMP_MUTANT      := $(UNIT)/smp_buffer_60
UNIT_BENCHES    := back_end boundary_cells ctrl dechirp fft_engine host_tx smp_rx tap_mbist
UNIT_TARGETS    := $(addprefix unit-tests-,$(UNIT_BENCHES))

.PHONY: unit-tests unit-tests-case unit-tests-all unit-tests-back_end-case unit-tests-boundary_cells-case \
        $(UNIT_TARGETS)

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

# ----------------------------------------------------------------------------
# Other units on the full RTL
# ----------------------------------------------------------------------------
$(UNIT_TARGETS): unit-tests-%: $(RTL) tests/unit/%_tb.sv
	$(SIM_RUN) $(UNIT)/$*/rtl.log $*_tb $(RTL) tests/unit/$*_tb.sv
	grep -x 'UNIT PASS' $(UNIT)/$*/rtl.log

unit-tests-all: unit-tests $(UNIT_TARGETS)

# ----------------------------------------------------------------------------
# Readback queue of two
# ----------------------------------------------------------------------------
# Eight readbacks on consecutive cycles must all reach the record FIFO while
# it has room. With a queue of two entries the back-end bench must fail.
BACK_END_CASE := $(UNIT)/readback_depth_two

unit-tests-back_end-case: $(RTL) tests/unit/back_end_tb.sv tests/cases/readback_depth_two.sed
	rm -rf $(BACK_END_CASE)
	mkdir -p $(BACK_END_CASE)
	cp -r rtl $(BACK_END_CASE)/rtl
	sed -f tests/cases/readback_depth_two.sed rtl/dec_record_writer.sv > $(BACK_END_CASE)/rtl/dec_record_writer.sv
	if cmp -s rtl/dec_record_writer.sv $(BACK_END_CASE)/rtl/dec_record_writer.sv; then \
	    echo "readback_depth_two.sed changes nothing in rtl/dec_record_writer.sv"; exit 1; fi
	if $(SIM_RUN) $(BACK_END_CASE)/sim.log back_end_tb $(addprefix $(BACK_END_CASE)/,$(RTL)) \
	    tests/unit/back_end_tb.sv; then \
	    echo "back-end bench passed a readback queue of two"; exit 1; \
	elif grep 'readback records: [0-9]* received, expected 9' $(BACK_END_CASE)/sim.log; then \
	    echo "back-end bench failed the readback queue of two, as it must"; \
	else \
	    echo "back-end bench failed, but not on the readback burst: see $(BACK_END_CASE)/sim.log"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Boundary output cell updating on the rising edge
# ----------------------------------------------------------------------------
# The update stage must load on the falling edge of tck in Update-DR. Moved
# to the rising edge, a driven pin changes half a period late and the cell
# bench must fail.
BOUNDARY_CASE := $(UNIT)/boundary_update_rising

unit-tests-boundary_cells-case: $(RTL) tests/unit/boundary_cells_tb.sv tests/cases/boundary_update_rising.sed
	rm -rf $(BOUNDARY_CASE)
	mkdir -p $(BOUNDARY_CASE)
	cp -r rtl $(BOUNDARY_CASE)/rtl
	sed -f tests/cases/boundary_update_rising.sed rtl/boundary_output_cell.sv \
	    > $(BOUNDARY_CASE)/rtl/boundary_output_cell.sv
	if cmp -s rtl/boundary_output_cell.sv $(BOUNDARY_CASE)/rtl/boundary_output_cell.sv; then \
	    echo "boundary_update_rising.sed changes nothing in rtl/boundary_output_cell.sv"; exit 1; fi
	if $(SIM_RUN) $(BOUNDARY_CASE)/sim.log boundary_cells_tb $(addprefix $(BOUNDARY_CASE)/,$(RTL)) \
	    tests/unit/boundary_cells_tb.sv; then \
	    echo "boundary cell bench passed an update stage that loads on the rising edge"; exit 1; \
	elif grep -q '^ERROR .*output pin after the falling edge' $(BOUNDARY_CASE)/sim.log; then \
	    echo "boundary cell bench failed the update stage that loads on the rising edge, as it must"; \
	else \
	    echo "boundary cell bench did not fail on the update edge: see $(BOUNDARY_CASE)/sim.log"; exit 1; \
	fi
