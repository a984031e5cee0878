# ============================================================================
# cases.mk
# Generated testbench cases against their generator
# ============================================================================

CASES_BUILD ?= $(dir $(FLOW))cases

.PHONY: check-cases check-cases-case

# ----------------------------------------------------------------------------
# Committed cases
# ----------------------------------------------------------------------------
# The generator writes every case again at the channel count of the RTL, and
# each generated folder must equal the committed one, file for file.
$(CASES_BUILD)/generated/stamp: model/gen_cases.py $(wildcard model/alnwick/*.py) rtl/demod_pkg.sv
	rm -rf $(@D)
	mkdir -p $(CASES_BUILD)
	python3 model/gen_cases.py --out $(@D) > $(CASES_BUILD)/generate.log
	touch $@

check-cases: $(CASES_BUILD)/generated/stamp
	scripts/compare_cases.sh tests/cases $(CASES_BUILD)/generated

# The comparison must fail on a committed workload written at six channels.
check-cases-case: $(CASES_BUILD)/generated/stamp
	rm -rf $(CASES_BUILD)/six_channels
	mkdir -p $(CASES_BUILD)/six_channels
	for folder in $(CASES_BUILD)/generated/*/; do \
	    cp -r tests/cases/$$(basename $$folder) $(CASES_BUILD)/six_channels/; done
	rm -rf $(CASES_BUILD)/six_channels/workload
	python3 model/gen_cases.py --channels 6 --out $(CASES_BUILD)/six_channels workload > /dev/null
	if scripts/compare_cases.sh $(CASES_BUILD)/six_channels $(CASES_BUILD)/generated; then \
	    echo "the case comparison passed a workload generated at six channels"; exit 1; \
	else \
	    echo "the case comparison failed the workload generated at six channels, as it must"; \
	fi
