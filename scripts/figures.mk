# ============================================================================
# figures.mk
# Failing clock case of the layout figures
# ============================================================================

.PHONY: layout-figures-clock-case

checks-cases: layout-figures-clock-case

# A database whose sample clock multiplexer has lost its test input must
# fail in capture mode.
layout-figures-clock-case: $(CHECK_DEF)
	mkdir -p $(CHECKS)/figures
	if FIGURES_DEF=$(CHECK_DEF) FIGURES_DIR=$(CHECKS)/figures FIGURES_CASE=tests/cases/figures_capture_mux.tcl \
	    $(OPENROAD_RUN) scripts/layout_figures.tcl > $(CHECKS)/figures/clock_case.log 2>&1; then \
	    echo "layout figures passed a capture mode without the sample clock"; exit 1; \
	elif grep -q '^MISSING mode capture: ' $(CHECKS)/figures/clock_case.log; then \
	    grep -E $(LAYOUT_LINES) $(CHECKS)/figures/clock_case.log; \
	    echo "layout figures failed capture mode without the sample clock, as they must"; \
	else \
	    echo "layout figures failed, but not in capture mode: see $(CHECKS)/figures/clock_case.log"; exit 1; \
	fi
